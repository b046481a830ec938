# Release 1.3 changes wiring alone: every cell, pin and port of release 1.2 stays, and the wiring on via3 and above
# stays as it was, but for one net.

[frozen]
start = "build/eco2/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["via3", "met4", "via4", "met5"]
except = ["net20608"]
reason = "net20608 is a core reset tree D net that the three kept core-side flip-flops of the request (u_sync_vote_ref.stage1, stage2 and ref_vote_error_seen) leave for tree A. Its met1 runs over their reset pins, so it cannot be cut back and is routed again, on met1 to met3 like every changed net. Its old met4 wire and via3 cuts are removed, and nothing is added on those layers."
