r09: make signoff from a clean checkout
=======================================

A clean clone of commit 538cde7 ran ``make signoff NUM_CORES=8``: synthesis and the layout to GDS, the whole
sign-off command into ``build/signoff/full``, then every own check and its self-test. It took 49 minutes, of which
DRC took 35.

.. code-block:: text

   PASS  lock, design, size, structure, bench, equiv, crossings, coverage, gatesim, rtl, mutants
   PASS  antenna, placement, grid, macros, routing, ir, lvs, drc (3 of 3, 2096 s)
   PASS  parasitics, electrical (19 of 19), corners, slack (45 of 45), power, clocks, constrained, sdc, exceptions
   PASS  goals, record (18 of 18)
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS loess_tpg: 30 passed
   setup_slack_func_ss_100C_1v60_ns 1.119   hold_slack_func_ff_n40C_1v95_ns 0.081
   ir_drop_pct 0.579 (VDD, 10.4 mV)   power_mw 180.6   drc_violations 0   router_violations 0

   floorplan check: PASS        utilization on the L: 46.13% (3.588 of 7.778 mm2)
   notch check: PASS            layers searched: 52, layers with shapes in the notch: 0
   reset tree check: PASS       register copies 1236, cells shared between copies 0
   clock tree check: PASS       shift ss_100C_1v60 clk_scan 8951 sinks, skew 0.314 ns, insertion 3.315 ns
   SCAN SHIFT PASS              eight chains, each at exactly its length
   FOUR STATE PASS              rtl, synth and final
   RESTART RECORD PASS          rtl, synth and final: 714 kHz, 11 cycles, 11 crossings, 20 + 20 stops
   self-tests                   floorplan 8 of 8, notch 2 of 2, reset trees 10 of 10, clock tree 6 of 6,
                                scan shift 4 caught, four-state 1 caught, restart record caught

Every figure equals that of r07, and the layout picture drawn from this run's DEF is byte for byte the one of r07,
so the flow repeats exactly with the pinned thread count. Global routing again ended with 5 gcell edges one track
into the adjusted capacity (r08). The hand-off views are outside ``make signoff``. ``make handoff`` was run afterwards on the same build, at commit
2be8464, and its check passed in 2 min 40 s: every view reads back, the Liberty views give clk_core to trig_valid
4.85 ns at ss and 1.69 ns at ff (late, rising), and the stand-alone func SDC gives +1.015 ns of setup slack at ss on
the hand-off extraction. The protocol models (``make model``) were not run.
