r22: release 1.3, the metal-only attempts on release 1.2's spare cells and the ECO with new cells
=================================================================================================

Release 1.3 puts the supervisor's vote request into three copies (plan, Fix of release 1.3). We tried it first as a
metal-only ECO on release 1.2's final database, with 42 of its spare cells. This run rebuilt releases 1.0, 1.1 and
1.2 from a clean build folder (``make flow-final eco-final eco2-final NUM_CORES=8``), built the 1.3 layout with
``make eco3-synth eco3-final``, ran the sign-off command on releases 1.2 and 1.3 and the own checks on 1.3, and then
tried a second metal-only plan. The first attempt's layout was built from a23e079. The later commits up to 3336270
change only the planner's reports and outputs, not its pin moves, and the sources' comments, not the synthesized
netlist (sha256 8c4275a1ee8d before and after). The second attempt is 9d32e37.

The first metal-only layout meets every target but the electrical limits: 130 pins exceed the 0.5 ns transition
limit at ss. The second attempt left 52. The count in the plan (Electrical limits and the outcome of the metal-only
attempts) shows that the clusters in reach lack the long-reach drivers, so release 1.3 was then made as an ECO with
new cells, whose sign-off closes the record.

Releases 1.0 to 1.2 rebuilt unchanged
-------------------------------------

.. code-block:: text

   release hashes: build/loess_tpg/final.def e28082479c6f4e39 (release run e28082479c6f4e39) same
   release hashes: build/loess_tpg/results/sky130hd/loess_tpg/base/6_final.v d2a637a643545d3f (release run d2a637a643545d3f) same
   release hashes: build/eco1/final.def ae8d00598900d689 (release run ae8d00598900d689) same
   release hashes: build/loess_tpg/results/sky130hd/loess_tpg/eco1/6_final.v c9d3b5a7afe036f7 (release run c9d3b5a7afe036f7) same
   release hashes: build/eco2/final.def 2c3a4410b6b75a19 (release run 2c3a4410b6b75a19) same
   release hashes: build/loess_tpg/results/sky130hd/loess_tpg/eco2/6_final.v 5c5a3cb52e2d85da (release run 5c5a3cb52e2d85da) same

r21 recorded the DEF hash of release 1.2 to 12 digits (``2c3a4410b6b7``), and this rebuild gave the same DEF, so
``runs/release12_hashes.txt`` takes both full hashes from this run. The layout chain took 13 minutes on 8 threads.

The ECO stage
-------------

The planner took 42 spares in five clusters and planned 200 pin moves, 54 nets cut and 100 joined, 44 of them new.
Its estimate of the wire was 12,462.8 um. The stage then ran its three router sessions:

.. code-block:: text

   [INFO FLW-0995] ECO: 200 pin moves, 141 nets to route again
   def trim: 35 nets cut back (0 keep wiring), 6 routed again instead
   [INFO FLW-0997] ECO: 62941 nets held as 1028711 fixed shapes, 106 nets to route
   Total wire length on LAYER met1 = 413 um.
   Total wire length on LAYER met2 = 11041 um.
   Total wire length on LAYER met3 = 10736 um.
   def splice: 106 nets take their routed wiring
   [INFO ANT-0002] Found 0 net violations.

The 79 violations that the routing session reports lie between port nets and the notch on held shapes, on none of
the routed nets. The wiring report of the stage compares the final DEF with release 1.2's:

.. code-block:: text

   Layer    Wire before (um)  Wire after (um)  Added (um)  Cuts before  Cuts after  Nets changed
   li1                   0.0              0.0         0.0            0           0           135
   mcon                  0.0              0.0         0.0          723         732           115
   met1               3258.3            413.2     -2845.2            0           0           141
   via                   0.0              0.0         0.0          903         875           132
   met2               3562.2          11042.0      7479.8            0           0           140
   via2                  0.0              0.0         0.0          102        1164           111
   met3               1345.6          10736.8      9391.2            0           0           111
   via3                  0.0              0.0         0.0            8           0             1
   met4                139.4              0.0      -139.4            0           0             1
   Layers that changed: li1 mcon met1 via met2 via2 met3 via3 met4
   Layers unchanged: via4 met5
   Nets changed on via3: net20608
   Nets changed on met4: net20608

141 nets changed their wiring, the 106 that the router routed and the 35 that were cut back. The only change on via3
and met4 is the removal of net20608's old wiring there, the core tree D net that the three kept core-side flip-flops
leave; nothing is added above met3.

A trial with met1 and met2 alone (``ECO_ROUTING_LAYERS=met1-met2``, variant ``eco3_m2``) routed the same 106 nets
without a violation, with the same worst slack at both corners (+1.366 ns setup at ss, +0.099 ns hold at ff in the
flow's report). It still changed met3 and via2 on 29 nets, whose old met3 wiring goes with the rest of the net when
it is routed again, and it put 11,325 um of the new wire on met1, against 413 um with met3 allowed. met3 therefore
changes either way, and the stage keeps met1 to met3.

Sign-off of the first metal-only layout
---------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 67 s
   PASS  bench        15 of 15 items passed, 286 s
   PASS  crossings    14 of 14 items passed, 521 s
   PASS  coverage     3 of 3 items passed, 605 s
   PASS  placement    4 of 4 items passed, 704 s
   PASS  frozen       11 of 11 items passed, 825 s
   PASS  antenna      1 of 1 items passed, 951 s
   PASS  parasitics   3 of 3 items passed, 979 s
   FAIL  electrical   9 of 19 items passed, 980 s
           fail slew/func/ss_100C_1v60: 130 pins over; worst spare_58_0_mux2_1/S 3.006 ns (at most 0.5), spare_49_0_nor2_0/Y 3.005 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 8 pins over; worst spare_49_0_nor2_0/Y 105.6 fF (at most 50.36), spare_48_0_nor2_0/Y 99.32 fF (at most 50.36)
           fail slew/func/tt_025C_1v80: 48 pins over; worst spare_58_0_mux2_1/S 1.668 ns (at most 0.5), spare_49_0_nor2_0/Y 1.668 ns (at most 0.5)
           fail slew/func/ff_n40C_1v95: 29 pins over; worst spare_58_0_mux2_1/S 1.059 ns (at most 0.5), spare_49_0_nor2_0/Y 1.059 ns (at most 0.5)
   PASS  slack        48 of 48 items passed, 992 s
   PASS  corners      12 of 12 items passed, 995 s
   PASS  gatesim      18 of 18 items passed, 1016 s
   PASS  grid         7 of 7 items passed, 1034 s
   PASS  equiv        6 of 6 items passed, 1181 s
   PASS  macros       7 of 7 items passed, 1237 s
   PASS  power        6 of 6 items passed, 1241 s
   PASS  clocks       13 of 13 items passed, 1421 s
   PASS  constrained  19 of 19 items passed, 1421 s
   PASS  exceptions   3 of 3 items passed, 1421 s
   PASS  sdc          23 of 23 items passed, 1422 s
   PASS  rtl          7 of 7 items passed, 1467 s
   PASS  ir           2 of 2 items passed, 1536 s
   PASS  routing      6 of 6 items passed, 1558 s
   PASS  mutants      2 of 2 items passed, 1709 s
   PASS  lvs          10 of 10 items passed, 2592 s
   PASS  drc          3 of 3 items passed, 4343 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for loess_tpg_eco3: run once with --record, and commit it
   SIGNOFF FAIL loess_tpg_eco3 (not signed off): 30 passed; failed: electrical, record; not applicable: levels, faults

The same misses repeat in shift mode. The record check has no figures of release 1.3 to compare with, since none
is recorded before a layout of it passes. The goals hold: cell area 674,744.63 um2 (1.2's bound 674,744.64, no cell
added, removed, moved or resized) and no missed vote. The equivalence proves the final netlist, with its spare registers and the
inverted acknowledge copies, equal to the synthesized 1.3 netlist, and the frozen comparison with release 1.2's DEF
passes with net20608 as its one exception on via3 and met4. The worst nets are long runs between clusters driven by
X1 cells: ref_vote_quiet (nor2_1, 517 um of wire, 98.4 fF extracted), ref_vote_request_next (nor2_1, 518 um, 88.9 fF),
ref_vote_pending_agree (nor2_1, 497 um, 90.0 fF) and ref_vote_idle (nor2_1, 445 um, 67.3 fF). A nor2_1 reaches 0.5 ns
at ss with about 16 fF. The copy-A outputs are over too (ref_vote_error_q 0.74 ns and u_sync_vote_ref.stage2 1.13 ns
in the flow's report), since every usable spare lies 146 to 177 um from those flip-flops.

The second attempt
------------------

The second attempt (9d32e37) gave the planner the kit's drive at 0.45 ns for every driver, an estimate of every final
net's load (Steiner length at 0.2 fF/um and the pins), a cost on each net over its driver's reach, optional buffers
from the spares, a reset net of the copy's letter chosen with load margin, and scan links scored by load. Dead cells
of the old request logic beside copy A (load_slew26084, rebuffer4424, u_config_regs._2511_, _4489_ and remap29511)
became repeaters for copy A's outputs.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Layout (flow's final report at ss)
     - Pins over 0.5 ns
     - Worst (ns)
     - Over capacitance
     - Setup ss, hold ff (ns)
   * - first attempt
     - 97
     - 2.89
     - 8
     - +1.366, +0.099
   * - second attempt, first try
     - not reached
     - not reached
     - not reached
     - stage stopped on 3 antenna violations
   * - second attempt, second try
     - 52
     - 2.81
     - 4
     - +1.366, +0.100

The flow's report counts fewer pins than the sign-off command (97 against 130 for the first attempt). The copy-A
outputs were no longer over, but the search still placed connected logic in different clusters: ref_vote_idle
(nor2_1 from cluster 49 to 48, about 460 um) at 2.81 ns, ref_vote_quiet at 2.05 ns, the acknowledge vote at 1.75 ns.
Worked through by hand, the count showed why: the cluster that holds the request copies, or the next-state logic,
always needs one long-reach driver more than its gate part holds (plan, Electrical limits and the outcome of the
metal-only attempts). That ends the metal-only attempts. The second attempt's plan was not taken through the sign-off
command.

Own checks on the first metal-only layout
-----------------------------------------

.. code-block:: text

   utilization on the L: 46.26% (3.598 of 7.778 mm2)
   floorplan check: PASS                      (chain balance 1: 1463 1463 1463 1463 1463 1462, 139, 116)
   scan flops in chains: 9032, outside them: 0, spare flops: 149
   notch check: PASS
   reset tree check: PASS                     (with the register map: 21 copies on their own trees, count on core D)
   SCAN SHIFT PASS
   SCAN SHIFT SELF-TEST PASS
   FOUR STATE PASS
   reset timing check: PASS                   (6,908 pins, ref tree D given as unloaded)
   reset timing unloaded self-test: PASS (release 1.2's ref tree D fails the setting)
   spare cell check: PASS
   clock tree check: FAIL                     (skew and insertion delay pass; 11 leaves shift more than estimated)
   clock tree self-test: PASS                 (13 of 13 bad inputs caught)
   VOTE COUNT ECO3-RTL FAIL: 4 known misses (review K3), no other failure
   VOTE COUNT ECO3-SYNTH FAIL: 4 known misses (review K3), no other failure
   VOTE COUNT ECO3-FINAL FAIL: 4 known misses (review K3), no other failure
   vote count eco3-release12: 29 of 29 cases named miscounted
   VOTE COUNT ECO3-RELEASE12 PASS: fails as expected
   RESTART RECORD PASS
   UPSET RECORD PASS
   WINDOW RECORD PASS

The vote-count bench first ran its 262 cases on the 1.3 RTL and both netlists without a miscount. The four cases of
review K3 were then added (2fe60c4): for each request, a request whose synchronizer copies split by one core edge and
are frozen by a clk_core stop, with one upset of a second stage and a second disagreement in the stop, and the mirror
case. Each counts one where the specification counts two (for example ``sup_split_stop_ack_upset: CNT_VOTE 10
before, 11 after, counted 1, expected 2 to 2``), on the RTL and both netlists, and the other 262 still pass. The four
stay in as known misses, so the check fails. The same change made the bench's vote of the supervisor's acknowledge
invert copy C as well as copy A, as the RTL does. It had inverted copy A only, which no earlier case noticed because
their copies agreed whenever the bench read the vote. On release 1.2's netlist the two readout cases miscount too and
joined the named cases; the supervisor case does not, because the single request has no copy to split. The restart
record, the upset record and the window case ran on the 1.3 final netlist with the 1.3 sources. The
reset-timing check is told that u_reset_ref.u_sync_d releases no pin in release 1.3, since the fix moves every clear
of ref tree D onto tree A, and its self-test fails the same setting on release 1.2's layout.

Clock leaves against the plan's estimate
----------------------------------------

The clock-tree check timed release 1.2's layout and the 1.3 layout in func mode at every corner and compared the
arrival of every sink that stays on each of the 15 leaves that gained a spare flip-flop. A leaf fails when it moved by
more than the plan's estimate plus the larger of 10 ps and half the estimate. Skew and insertion delay hold in every
domain (clk_core 0.449 and 3.152 ns, clk_ref 0.154 and 1.599 ns, clk_ro 0.048 and 1.381 ns, clk_scan 0.449 and
3.203 ns at ss), but 11 leaves fail at ss and 5 at tt:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Leaf
     - Estimate (ps)
     - Limit (ps)
     - Worst shift at ss (ps)
     - Verdict
   * - clknet_leaf_0__3137_
     - 45.2
     - 67.8
     - 52.7
     - pass
   * - clknet_leaf_1__3137_
     - 48.9
     - 73.3
     - 67.2
     - pass
   * - clknet_leaf_2__3137_
     - 18.2
     - 28.2
     - 31.5
     - fail
   * - clknet_leaf_3__3137_
     - 74.1
     - 111.1
     - 71.1
     - pass
   * - clknet_leaf_4__3137_
     - 21.5
     - 32.2
     - 36.3
     - fail
   * - clknet_leaf_5__3137_
     - 31.7
     - 47.5
     - 55.1
     - fail
   * - clknet_leaf_6__3137_
     - 29.5
     - 44.2
     - 47.1
     - fail
   * - clknet_leaf_7__3137_
     - 27.9
     - 41.8
     - 41.1
     - pass
   * - clknet_leaf_307__3134_
     - 8.3
     - 18.3
     - 31.6
     - fail
   * - clknet_leaf_311__3134_
     - 5.2
     - 15.2
     - 25.4
     - fail
   * - clknet_leaf_312__3134_
     - 5.7
     - 15.7
     - 26.0
     - fail
   * - clknet_leaf_342__3134_
     - 5.7
     - 15.7
     - 31.5
     - fail
   * - clknet_leaf_343__3134_
     - 18.2
     - 28.2
     - 35.6
     - fail
   * - clknet_leaf_356__3134_
     - 4.2
     - 14.2
     - 33.3
     - fail
   * - clknet_leaf_407__3134_
     - 11.0
     - 21.0
     - 27.5
     - fail

On average the leaves moved by 40.0 ps at ss against 23.7 ps estimated (1.69 times), 1.04 times at tt and 0.65 times
at ff. Three things that the plan's method leaves out account for it. The new nets couple onto the clk_core trunk
(clknet_0__3134_ gains 8.8 fF of coupling to ref_vote_ack_b), so every clk_core sink moved by a median of 11 ps,
and unlisted leaves under the same parents moved by 12.7 to 21.3 ps. Each leaf that gains a sink is routed again
whole and gained 6 to 11 fF where the estimate counted 1.4 to 5 fF of wire, although the slope of 1.06 to 1.22 ps for
each fF of extracted capacitance matches the plan's 1.15. The clk_ref leaves are driven by clkinv_8, not by the
clkbuf_16 and buf_12 that the method assumes. The breakdown comes from scratch scripts beside the check and is not
part of it.

Release 1.2 and the first metal-only layout of 1.3 side by side
----------------------------------------------------------------

Release 1.2's figures are from r21 and those of the 1.3 layout from this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (r21)
     - Release 1.3, metal-only layout (r22)
   * - Setup at ss, func and shift (ns)
     - +1.451, +2.081
     - +1.451, +2.079
   * - Hold at ff and ss (ns)
     - +0.079, +0.298
     - +0.081, +0.295
   * - Pins over the transition limit at ss, tt, ff
     - 0, 0, 0
     - 130, 48, 29 (worst 3.006 ns at ss)
   * - Worst recovery and removal on the reset-tree pins (ns)
     - +3.595, +0.079 (6,893 pins)
     - +3.557, +0.081 (6,908 pins)
   * - Skew and insertion delay, worst, own check (ns)
     - 0.449, 3.196
     - 0.449, 3.203 (clk_ref skew 0.154)
   * - Static IR drop
     - 0.58%
     - 0.58% (10.5 mV)
   * - Power, workload at tt (mW)
     - 182.67
     - 182.78
   * - Cell area (um2), placed cells
     - 674,744.63, 61,189
     - 674,744.63, 61,189
   * - Wire length (um), nets rerouted
     - 3,485,141
     - 3,499,027, 141
   * - Scan chains (flip-flops)
     - 1,462, 1,462, 1,462, 1,461, 1,461, 1,462, 139, 108
     - 1,463 five times, 1,462, 139, 116
   * - Spare cells used, left
     - none, 1,158
     - 42, 1,116
   * - DRC, LVS, antennas, router violations
     - 0, match, 0, 0
     - 0, match, 0, 0
   * - Vote-count cases on the final netlist, missed
     - 74, 0
     - 262 with the supervisor's, 0

.. image:: ../doc/images/loess_tpg_release13_metal.png
   :alt: Routed layout of the first metal-only attempt of release 1.3, with the 42 used spares marked

The picture is drawn by ``checks/layout_picture.py --used`` from the first attempt's final DEF (sha256 2c5a7f309a21),
with the 42 used spares as framed cyan squares in clusters 36, 48, 49, 57 and 58 around the inner corner.

Release 1.3 with new cells
--------------------------

The count closed the metal-only attempts, and release 1.3 was then built as an ECO with new cells (plan, Release 1.3
with new cells): ``flow/scripts/eco3_cells.py`` writes the same gate-level fix in the edit form of release 1.1's ECO
stage, and ``make eco3n-final`` runs that stage on release 1.2's final database.

.. code-block:: text

   eco cells: 42 new cells, 21 pins of kept cells reconnected, 44 new nets
   [INFO FLW-0949] ECO: 7 unloaded cells and 7 empty nets removed
   [INFO FLW-0952] ECO: repair added load_slew35015 (sky130_fd_sc_hd__buf_4)     (17 buffers in all)
   [INFO FLW-0950] ECO: 118 nets to route again
   [INFO ANT-0002] Found 0 net violations.

On the first layout the sign-off electrical check still counted 33 pins over the transition limit at ss, the worst
0.566 ns, all on one scan-enable net. Each new flip-flop had taken the scan enable of the flip-flop after it in its
chain, and the balance of the core chains put two of them in chains that pass up to 720 um away, whose enable net
then ran out to them. The stage now moves each new flip-flop's scan enable to the nearest net of the scan-enable
tree once the cell is placed (eco3_cells.py names the candidates, as it does for the clock and reset), and the
second layout passed the electrical check (19 of 19) and the flow's final report showed no slew or capacitance
violation, with setup +1.366 ns at ss and hold +0.099 ns at ff.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  bench        15 of 15 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 424 s
   PASS  antenna      1 of 1 items passed, 463 s
   PASS  crossings    14 of 14 items passed, 532 s
   PASS  gatesim      18 of 18 items passed, 637 s
   PASS  placement    4 of 4 items passed, 731 s
   PASS  frozen       6 of 6 items passed, 754 s
   PASS  electrical   19 of 19 items passed, 770 s
   PASS  parasitics   3 of 3 items passed, 776 s
   PASS  slack        48 of 48 items passed, 783 s
   PASS  mutants      2 of 2 items passed, 786 s
   PASS  corners      12 of 12 items passed, 787 s
   PASS  grid         7 of 7 items passed, 817 s
   PASS  power        6 of 6 items passed, 923 s
   PASS  macros       7 of 7 items passed, 1066 s
   PASS  exceptions   3 of 3 items passed, 1265 s
   PASS  clocks       13 of 13 items passed, 1269 s
   PASS  constrained  19 of 19 items passed, 1271 s
   PASS  sdc          23 of 23 items passed, 1274 s
   PASS  ir           2 of 2 items passed, 1513 s
   PASS  routing      6 of 6 items passed, 1547 s
   PASS  rtl          7 of 7 items passed, 1562 s
   PASS  lvs          10 of 10 items passed, 2452 s
   PASS  drc          3 of 3 items passed, 4225 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS loess_tpg_eco3: 31 passed; not applicable: levels, faults, record

The stage's wiring against release 1.2's DEF, from ``flow/scripts/eco_wiring_report.py`` run by hand on the two DEFs:

.. code-block:: text

   met1               3040.1           3991.0       950.9            0           0           137
   met2               3157.1           5009.4      1852.2            0           0           132
   met3               2141.0           2512.3       371.3            0           0            64
   met4                199.9            893.5       693.6            0           0            18
   Layers that changed: li1 mcon met1 via met2 via2 met3 via3 met4
   Layers unchanged: via4 met5

The run wrote release 1.3's main figures to ``runs/signoff.csv`` (``--record``), so its record check had nothing to
compare yet. The frozen comparison with release 1.2's DEF counts 60 cells added, 7 removed, none moved or resized,
and 137 nets routed again.

Own checks on release 1.3:

.. code-block:: text

   utilization on the L: 46.27% (3.599 of 7.778 mm2)
   floorplan check: PASS                      (chain balance 1: 1463 1463 1463 1463 1463 1462, 139, 116)
   scan flops in chains: 9032, outside them: 0, spare flops: 164
   notch check: PASS
   register copies 1345, cells on their reset paths 269, cells shared between copies 0
   reset tree check: PASS                     (with the register map of the new cells)
   self-test: 24 of 24 mutations caught
   clock tree check: PASS                     (skew 0.449 ns, insertion 3.202 ns worst, at ss)
   SCAN SHIFT PASS
   FOUR STATE PASS
   reset timing check: PASS                   (6,908 pins; recovery +3.584 ns, removal +0.080 ns worst)
   spare cell check: PASS                     (all 1,158 spares unused, ref tree D given as unloaded)
   self-test: 22 of 22 cases caught
   RESTART RECORD PASS
   UPSET RECORD PASS
   WINDOW SUMMARY trials 403 failed 0 setup_errors 0
   VOTE COUNT ECO3-FINAL FAIL: 4 known misses (review K3), no other failure
   VOTE COUNT ECO3-RELEASE12 PASS: fails as expected
   release hashes: PASS                       (releases 1.0, 1.1 and 1.2)
   reset timing unloaded self-test: PASS (release 1.2's ref tree D fails the setting)
   spare unloaded self-test: PASS (release 1.2's ref tree D fails the setting)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (r21)
     - Release 1.3 with new cells (r22)
   * - Setup at ss, func and shift (ns)
     - +1.451, +2.081
     - +1.451, +2.080
   * - Hold at ff and ss (ns)
     - +0.079, +0.298
     - +0.079, +0.297
   * - Worst recovery and removal (ns)
     - +3.595, +0.079 (6,893 pins)
     - +3.584, +0.080 (6,908 pins)
   * - Skew and insertion delay, worst (ns)
     - 0.449, 3.196
     - 0.449, 3.202 (clk_ref skew 0.113)
   * - Static IR drop, power at tt
     - 0.58%, 182.67 mW
     - 0.58%, 182.72 mW
   * - Cell area (um2), placed cells
     - 674,744.63, 61,189
     - 675,444.05, 61,242
   * - Wire length (um)
     - 3,485,141
     - 3,489,009
   * - DRC, LVS, antennas, router violations
     - 0, match, 0, 0
     - 0, match, 0, 0

Not run in r22: the sign-off command on the second attempt's layout; ``make signoff`` of the four releases from a
clean checkout with the release bars, and so its time; the leaf comparison of the clock-tree check on the layout with
new cells, which has no estimate to compare with; the protocol models (unchanged).
