r05: first whole sign-off
=========================

The layout of commit eecdccf (first outline, 3775 x 2633 um) was rebuilt from a clean build folder with ``make
flow-final`` on eight threads (3 min 16 s from synthesis to GDS) and judged by the whole sign-off command,
``signoff run signoff/loess_tpg.toml -j 8``, in both modes. The run took 41 minutes, DRC alone 36 of them.

.. code-block:: text

   PASS  bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
   PASS  placement, macros, grid, routing, antenna, power, ir, drc, lvs
   PASS  corners, parasitics, slack (48 of 48), clocks, electrical, sdc, constrained, exceptions, goals
   ERROR record       runs/signoff.csv has no row for loess_tpg: run once with --record, and commit it
   N/A   frozen, rebuilt, levels, faults
   setup_slack_func_ss_100C_1v60_ns 1.120   hold_slack_func_ff_n40C_1v95_ns 0.065
   hold_slack_shift_ff_n40C_1v95_ns 0.114   clock_latency_ns 3.190   clock_skew_ns 0.199
   drc_violations 0   router_violations 0   power_mw 181.1   ir_drop_pct 0.05
   lines_percent 99.41   branches_percent 99.27   mutants_percent 93.3   control_mutants_percent 80.0

Every check that judges the design passed, and the only failure was the missing record of figures, which a run with
``--record`` writes. The IR drop of 0.05% is not a useful figure: the grid was fed over the whole length of every
met5 strap, because all of them are block pins. From r07 on, the feed points are the straps' outer ends.

The project's own checks found four faults that the command passed, each now in the review table:

- The reset-tree check, extended to follow each synchronizer's data input, found one tie cell driving the first
  stage of all eight synchronizers of the core and ref banks (L2). Repair had merged the ties that the flow had
  given each load. Each first stage now keeps a tie of its own, held by dont_touch.
- The scan shift simulation on the routed netlist lost the patterns of chains 3 and 6. The supervisor's kill flops,
  on chain 7, cleared the root flops asynchronously while pattern bits passed through them (L3).
- The four-state reset simulation saw trig_valid and trig_busy unknown for the whole run on both netlists. After a
  ref reset the kill lasted one cycle, and the supervisor judged an activity sample taken before the clear (L4).
- Global routing ended with 7 gcell edges one track above the adjusted capacity, all with free tracks, most of them
  in the top channel under the notch (y = 1152 to 1187 um). The frozen outline puts its extra height into that
  channel (r06, r07).

The clock tree check on this layout gave 0.207 ns of skew and 3.265 ns of insertion at ss in shift, the worst of
all corners and modes (0.188 ns and 3.220 ns for clk_core in func).
