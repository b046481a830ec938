r15: figures recorded on the layout of r14
==========================================

The RTL and layout changes of r13 and r14 moved the main figures beyond the 2% that the sign-off's record allows, so
they were recorded again on the layout of r14 (layout c, 6e8ccb9), with every check that makes a figure::

   signoff run signoff/loess_tpg.toml --record --only lock,design,bench,size,placement,routing,power,corners,
     parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals -j 8 --out build/signoff/record

All 16 checks passed (SIGNOFF PARTIAL, since the run left out the others), and ``runs/signoff.csv`` was written
from it (f0fcbcc). The whole sign-off of this layout, with the record check against these figures, is r16.

.. code-block:: text

   figures: bench_accept_khz=718 bench_trig_latency_cycles=11 bench_restart_recovery_crossings=11 synth_cells=39633
   die_area_um2=1.0208e+07 core_area_um2=1.0069e+07 cell_area_um2=6.6144e+05 wire_length_um=3.4696e+06
   power_mw=182.54 period_ns=12.475 setup_slack_ns=1.452 hold_slack_ns=0.08252 timed_endpoints=53933 exceptions=30
   excepted_endpoints=1025 max_delays_ns=14.475

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (recorded before)
     - r15
   * - cells after synthesis
     - 40,076
     - 39,633
   * - setup slack at ss, func (ns)
     - +1.836
     - +1.452
   * - hold slack at ff, func (ns)
     - +0.094
     - +0.083
   * - cell area (um2)
     - 667,620
     - 661,437
   * - wire length (um)
     - 3.527e6
     - 3.470e6
   * - power at tt (mW)
     - 181.9
     - 182.5
   * - timed endpoints, exceptions
     - 46,701, 28
     - 53,933, 30

The timed endpoints grew by the reset-tree pins that the shift constraints now time (1295a84), and the two new
exceptions are the shift-mode bound and hold cut of the kill. On the same build the clock tree check, run with the
parasitics of this run, gave 3.139 ns insertion and 0.449 ns skew for clk_core in func at ss, and 3.191 ns and
0.449 ns for clk_scan in shift; it first failed on two antenna-load buffers whose outputs have no net, which it
counted as clock drivers without parasitics, and was corrected to list such outputs apart (ec5e628).
