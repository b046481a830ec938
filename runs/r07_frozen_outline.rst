r07: whole sign-off on the frozen outline
=========================================

The layout of commit 9a24cf0 (RTL freeze at bcdc8f5, outline 3775 x 2704 um, one held tie per reset synchronizer)
was built from synthesis to GDS with ``make flow-final`` on six threads in about five minutes, and judged by
``signoff run signoff/loess_tpg.toml -j 8 --record`` in both modes. The run took 40 minutes and wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, design, size, structure, bench, equiv, coverage, crossings, gatesim, rtl, mutants
   PASS  grid, placement, macros, antenna, routing, ir, lvs, drc (3 of 3, 2384 s)
   PASS  parasitics, electrical (19 of 19), slack (45 of 45), corners, clocks, sdc, constrained, exceptions, goals
   N/A   frozen, rebuilt, levels, faults; record (16 figures written to runs/signoff.csv)
   SIGNOFF PASS loess_tpg
   setup_slack_func_ss_100C_1v60_ns 1.119   setup_slack_shift_ss_100C_1v60_ns 2.107
   hold_slack_func_ff_n40C_1v95_ns 0.081    hold_slack_shift_ff_n40C_1v95_ns 0.112
   clock_latency_ns 3.191   clock_skew_ns 0.314   port_skew_ns 0.183   clock_slew_ps 128.6
   drc_violations 0   router_violations 0   power_mw 180.6   placed_cells 59400   synth_cells 39249

This run fed the supply grid over the whole length of its met5 straps, which gave 0.05% of drop. The same layout
was then judged with ``--only power,ir`` and the feed points of ``signoff/loess_tpg.sources.toml`` at the straps'
outer ends (commit 7620a50): 0.58% on VDD at a clock buffer near the inner corner (10.4 mV), 0.57% on VSS, against
the 3% limit.

The own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization and floorplan targets (final DEF)
     - PASS, 46.13% of the L (3.588 of 7.778 mm2), eight chains of 1458, 1459, 1458, 1459, 1458, 1459, 119 and 61
   * - Notch on the GDS
     - PASS, 52 layers searched, no shape in the notch
   * - Reset trees
     - PASS, 1,236 register copies, no shared cell
   * - Clock tree, mean arrival
     - PASS, worst skew 0.314 ns and insertion 3.315 ns (shift at ss); clk_core 0.227 ns and 3.249 ns at ss
   * - Scan shift, routed netlist
     - PASS, every chain at exactly its length, no unknown bit
   * - Four-state reset
     - PASS on the RTL, the synthesized and the routed netlist
   * - Restart record
     - PASS on the RTL and both netlists, in four and two states: 714 kHz, latency 11 cycles, recovery 11
       crossings, 20 stops of each clock (10 warned), shortest gate phases equal to the port's

Before the RTL fixes of bcdc8f5 the scan shift lost chains 3 and 6, and the four-state run failed on both netlists
(r05). The clock tree check judges the mean of the early and late arrival. The spread from the earliest early to
the latest late arrival, with the 5% derate, is 0.63 ns in shift at ss, over the 0.6 ns that the mean is held to.
