r21: make signoff from a clean checkout, releases 1.0, 1.1 and 1.2
===================================================================

A clean clone of 0b86936 ran ``make signoff NUM_CORES=8`` in 194 minutes and exited 0. It rebuilt release 1.0 from
its sources to GDS and its hand-off views, ran the sign-off command on it with the release bars and every own check
and self-test, then built release 1.1 by its ECO on 1.0's final database and release 1.2 by its ECO on 1.1's final
database, each with its hand-off views read back, its sign-off configuration run with the release bars and the own
checks on its layout and netlists. All three configurations gave SIGNOFF PASS.

Releases 1.0 and 1.1 rebuilt unchanged
--------------------------------------

.. code-block:: text

   release hashes: build/loess_tpg/final.def e28082479c6f4e39 (release run e28082479c6f4e39) same
   release hashes: build/loess_tpg/results/sky130hd/loess_tpg/base/6_final.v d2a637a643545d3f (release run d2a637a643545d3f) same
   release hashes: build/eco1/final.def ae8d00598900d689 (release run ae8d00598900d689) same
   release hashes: build/loess_tpg/results/sky130hd/loess_tpg/eco1/6_final.v c9d3b5a7afe036f7 (release run c9d3b5a7afe036f7) same

Both gave the sign-off lines of their release runs again (``SIGNOFF PASS loess_tpg: 31 passed``, ``SIGNOFF PASS
loess_tpg_eco1: 32 passed``). The final DEF of release 1.2 hashes to ``2c3a4410b6b7``, the same as the layout of r20.

The ECO of release 1.2
----------------------

.. code-block:: text

   [INFO FLW-0964] ECO: 22 flip-flops swapped for scan flip-flops
   [INFO FLW-0972] ECO: 2 flip-flops from place 96 of chain 1 to place 1061 of chain 0, longest new hop  21.4 um
   [INFO FLW-0972] ECO: 4 flip-flops from place 3 of chain 2 to place 1455 of chain 1, longest new hop  23.6 um
   [INFO FLW-0972] ECO: 5 flip-flops from place 1444 of chain 2 to place 7 of chain 3, longest new hop  25.2 um
   [INFO FLW-0972] ECO: 2 flip-flops from place 1138 of chain 3 to place 238 of chain 4, longest new hop  16.9 um
   [INFO FLW-0972] ECO: 1 flip-flops from place 1106 of chain 4 to place 375 of chain 5, longest new hop  16.2 um
   [INFO FLW-0979] ECO: 1393 spare and tie cells in 64 clusters
   [INFO FLW-0980] ECO: 482 nets to route again
   [INFO FLW-0986] ECO: 0 other cells added

The sign-off command's frozen comparison with release 1.1's final DEF counts 1,393 cells added, 0 removed, 22 resized
(the swapped flip-flops), 17 moved (swapped flip-flops, by up to 24 um, each excepted by name) and 900 nets rerouted,
the 482 that the stage unrouted and neighbours that the detailed router moved.

Spare cells by region and type
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 14 14 14

   * - Region
     - Clusters
     - Gate parts
     - Flip-flop parts
     - Spare cells
     - Tie cells
     - Logic cells served
   * - Inner corner
     - 4
     - 4
     - 4
     - 72
     - 20
     - 5,286
   * - West edge
     - 3
     - 3
     - 1
     - 46
     - 7
     - 632
   * - West arm
     - 18
     - 25
     - 25
     - 450
     - 125
     - 44,109
   * - Under the notch
     - 4
     - 4
     - 2
     - 64
     - 12
     - 1,623
   * - Middle channel
     - 16
     - 16
     - 8
     - 256
     - 48
     - 6,616
   * - Band
     - 19
     - 19
     - 1
     - 270
     - 23
     - 1,530
   * - Total
     - 64
     - 71
     - 41
     - 1,158
     - 235
     - 59,796

By type: 123 sdfrtp_1 and 41 sdfstp_1 in the flip-flop parts; 71 maj3_1, 142 each of xor2_1, mux2_1, nand2_1,
nor2_1 and inv_2, 71 each of a21oi_1, o21ai_1 and buf_4 in the gate parts; 235 conb_1. Every logic cell lies within
274.6 um of a cluster holding every gate type and every flip-flop within 273.6 um of one holding spare flip-flops
(rules 300 um). The spare-cell check passed, and its self-test caught 22 of 22 bad layouts.

Sign-off of release 1.2
-----------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  bench        15 of 15 items passed, 160 s
   PASS  frozen       6 of 6 items passed, 435 s
   PASS  coverage     3 of 3 items passed, 524 s
   PASS  antenna      1 of 1 items passed, 548 s
   PASS  grid         7 of 7 items passed, 603 s
   PASS  gatesim      18 of 18 items passed, 634 s
   PASS  crossings    14 of 14 items passed, 668 s
   PASS  parasitics   3 of 3 items passed, 670 s
   PASS  macros       7 of 7 items passed, 672 s
   PASS  electrical   19 of 19 items passed, 672 s
   PASS  slack        48 of 48 items passed, 697 s
   PASS  corners      12 of 12 items passed, 697 s
   PASS  placement    4 of 4 items passed, 714 s
   PASS  power        6 of 6 items passed, 763 s
   PASS  rtl          7 of 7 items passed, 884 s
   PASS  clocks       13 of 13 items passed, 920 s
   PASS  constrained  19 of 19 items passed, 920 s
   PASS  sdc          23 of 23 items passed, 921 s
   PASS  exceptions   3 of 3 items passed, 921 s
   PASS  ir           2 of 2 items passed, 992 s
   PASS  routing      6 of 6 items passed, 1060 s
   PASS  mutants      2 of 2 items passed, 1194 s
   PASS  lvs          10 of 10 items passed, 1505 s
   PASS  drc          3 of 3 items passed, 2752 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS loess_tpg_eco2: 32 passed; not applicable: levels, faults

Releases 1.1 and 1.2 side by side
---------------------------------

Release 1.1's figures are from r19 and release 1.2's from this run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 (r19)
     - Release 1.2 (r21)
   * - Setup at ss, func and shift (ns)
     - +1.452, +2.081
     - +1.451, +2.081
   * - Hold at ff and ss (ns)
     - +0.066, +0.276
     - +0.079, +0.298
   * - Worst recovery and removal on the reset-tree pins (ns)
     - +3.608, +0.066 (6,893 pins)
     - +3.595, +0.079 (6,893 pins)
   * - Skew and insertion delay, worst (ns)
     - 0.449, 3.192
     - 0.449, 3.196
   * - Static IR drop
     - 0.58%
     - 0.58%
   * - Power, workload at tt (mW)
     - 182.64
     - 182.67
   * - Cell area (um2), placed cells
     - 662,088.75, 59,796
     - 674,744.63, 61,189
   * - Utilization on the L
     - 46.10%
     - 46.26%
   * - Wire length (um)
     - 3,472,131
     - 3,485,141
   * - Scan chains (flip-flops)
     - 1,460, 1,460, 1,461, 1,458, 1,460, 1,461, 127, 108; 22 outside
     - 1,462, 1,462, 1,462, 1,461, 1,461, 1,462, 139, 108; none outside
   * - DRC, LVS, antennas, router violations
     - 0, match, 0, 0
     - 0, match, 0, 0
   * - Vote-count cases on the final netlist, missed
     - 74, 0
     - 74, 0

The hold at ff rose by 13 ps, because the worst pin, the removal check of u_ro_vote.copy_c[0], now sits on a scan
flip-flop legalized 18 um from its old place. The swap and the spares cost nothing at setup: the new scan
multiplexers are on the vote request's short paths.

Own checks on release 1.2
-------------------------

.. code-block:: text

   utilization on the L: 46.26% (3.598 of 7.778 mm2)
   floorplan check: PASS                      (chain balance 1: 1462 1462 1462 1461 1461 1462, 139, 108)
   scan flops in chains: 9017, outside them: 0, spare flops: 164
   notch check: PASS
   register copies 1323, cells on their reset paths 267, cells shared between copies 0
   reset tree check: PASS
   clock tree check: PASS                     (not counted: 164 spare flip-flops, whose clock pins are tied)
   SCAN SHIFT PASS
   FOUR STATE PASS
   reset timing check: PASS
   spare cell check: PASS
   self-test: 22 of 22 cases caught
   chain balance self-test: PASS (release 1.1's chains fail the rule)
   final    four-state  5.7    936  11  11  20/20  6.238/7.812/12.475  6.237/7.813/12.475  PASS
   final    two-state   159.9  936  11  11  20/20  6.238/7.812/12.475  6.237/7.813/12.475  PASS
   RESTART RECORD PASS
   UPSET SUMMARY phase 0 targets 123 not_injected 0 set_aside 15 voted 54 voted_completed 48 flops_failed 0 violations 0
   UPSET RECORD PASS
   WINDOW SUMMARY trials 403 failed 0 setup_errors 0
   vote count final: VOTE SUMMARY cases 74 miscounts 0 late 0 gate_violations 0 errors 0 applied 62 counted 65 missed 0
   release hashes: PASS                       (release 1.0, then release 1.1)
   release hashes self-test: PASS

The restart lines give, per simulator, the seconds, the accept rate (kHz), the trigger latency (core cycles), the
worst recovery (crossings), the stops of each clock and the shortest high and low phases at the gate outputs (ns), as
in the restart record of release 1.1.

The layout picture of the README is drawn from the final DEF of release 1.2 (sha256 2c3a4410b6b7, the same file in
r20 and r21).

Not run in r21: the protocol models (outside CI, unchanged since r17), the restart record on the RTL and the
synthesized netlist of release 1.2, which are release 1.1's and ran in this run under release 1.1.
