r20: the ECO stage of release 1.2 on the release 1.1 database
==============================================================

Release 1.2 adds spare cells for later metal-only fixes and puts the 22 flip-flops of the readout vote request into
the scan chains, with release 1.1's function. Every layout below was made by ``make eco2-final`` from a copy of
release 1.1's ``6_final.odb``, whose final DEF and netlist hash as in r19 (``release11-unchanged``), and wrote only
the flow variant ``eco2``. The stage takes under a minute on 8 threads and the flow's final report and GDS about two
more, so each idea was judged on the routed layout and its sign-off.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Layout
     - Cells added
     - Setup at ss (ns)
     - What it showed
   * - one unit of 18 spares with five tie cells in each of 60 clusters, covered at 300 um
     - 1,587
     - -0.134 (final report)
     - The chain balance moved only the last buffer of a scan-out path onto the new chain end, which then drove
       1.3 mm of wire (0.48 pF, 3.5 ns of slew at ss); the old path's repair buffers drove nothing.
   * - the whole path to the port moved with the chain end
     - 1,587
     - +1.369
     - The legalizer moved the cells of cluster 44, in the densest part of the west arm, up to 70 um (64.8 um from
       the cluster's mean against the plan's 60).
   * - clusters covered at 280 um and moved up to 20 um to free space, 64 clusters, 71 units
     - 1,633
     - +1.367
     - Spread 47.2 um at most. The spare-cell check found clusters up to 1,776 um from any clk_core leaf and 3.1 mm
       from the clk_ro and clk_ref trees, where a spare flip-flop could never be clocked within the skew target.
   * - flip-flop parts only within 200 um of a clock leaf (41 parts in 34 clusters), gate parts everywhere
     - 1,393
     - +1.367
     - Sign-off (first run below): equivalence and frozen failures.
   * - scan enable traced to scan_en, frozen excepts for moved cells only
     - 1,393
     - +1.367
     - Sign-off (second run): 17 slew and 1 capacitance pins over their limits.
   * - block moves between neighbours, chain ends kept
     - 1,393
     - +1.366
     - Sign-off (third run): every check passed; this is the release 1.2 layout.

The setup figures are the flow's final report at ss, which reads about 0.08 ns below the sign-off command.

Sign-off runs
-------------

The first run (layout four) failed two checks, and was stopped once they were known:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed
         fail listed: 5 frozen.except names that match no change: u_ro_vote.copy_a[0]$_DFF_PP0_, ...
   FAIL  equiv        5 of 6 items passed
         fail registers: 3 of 9018 registers' next states differ from the synthesised netlist:
         u_ro_vote.u_request_sync_a.stage1, u_ro_vote.u_request_sync_a.stage2, u_ro_vote.u_request_sync_c.stage2

Five swapped flip-flops had stayed at their old places, and the frozen placement counts only moved cells, so the
except list now takes the moved ones alone (17). The three flip-flops nearest the clock roots had taken their SCE
from the root clock gates' scan_mode net, the nearest net with an SCE pin on it. With scan_mode free and scan_en at
0 they loaded SCD, and in a capture cycle they would have shifted. The stage now takes only nets that reach SCE pins
of scan flip-flops and trace back to scan_en through buffers and inverter pairs (review table, J7).

The second run (layout five) passed equivalence and the frozen comparison and failed the electrical check:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 17 pins over; worst rebuffer7052/A 1.601 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_sample_input.raw_copy[143]$_DFF_PP0_/Q 124 fF

To balance the chains, the stage had moved the boundary between two chains along the chain order, taking the
scan-in and scan-out paths to the new ends. Those paths hold repair buffers placed along the old route to the
south-edge ports, and the new end flip-flop sat up to 600 um from the first of them. Four nets were hit. The stage now
moves a block of flip-flops from near the boundary into the other chain between two neighbours there, keeps every
chain's first and last flip-flop, and moves only SCD pins (J8). Of the blocks and places within 400 chain places of
the boundary it takes the one whose longest new hop is shortest:

.. code-block:: text

   [INFO FLW-0972] ECO: 2 flip-flops from place 96 of chain 1 to place 1061 of chain 0, longest new hop  21.4 um
   [INFO FLW-0972] ECO: 4 flip-flops from place 3 of chain 2 to place 1455 of chain 1, longest new hop  23.6 um
   [INFO FLW-0972] ECO: 5 flip-flops from place 1444 of chain 2 to place 7 of chain 3, longest new hop  25.2 um
   [INFO FLW-0972] ECO: 2 flip-flops from place 1138 of chain 3 to place 238 of chain 4, longest new hop  16.9 um
   [INFO FLW-0972] ECO: 1 flip-flops from place 1106 of chain 4 to place 375 of chain 5, longest new hop  16.2 um

The main figures of layout six were recorded (``signoff run --record`` on the figure checks alone, since a release
run may not record), and the third run checked it with the release bars. Its result and the own checks are in r21,
which rebuilt the same layout from a clean checkout.

The stage
---------

.. code-block:: text

   [INFO FLW-0964] ECO: 22 flip-flops swapped for scan flip-flops
   [INFO FLW-0976] ECO: chain 0 now has 1462 flip-flops     (chains 1 to 5: 1462 1462 1461 1461 1462)
   [INFO FLW-0976] ECO: chain 6 now has 139 flip-flops
   [INFO FLW-0976] ECO: chain 7 now has 108 flip-flops
   [INFO FLW-0979] ECO: 1393 spare and tie cells in 64 clusters
   [INFO FLW-0980] ECO: 482 nets to route again
   [INFO FLW-0986] ECO: 0 other cells added

The 22 swapped flip-flops (16 sdfrtp_1, 6 sdfstp_1) went into chain 6 (12 on clk_ro, adding 0 to 38 um of scan
wire each before legalization) and chain 2 (10 on clk_core, 0 to 11 um). 17 of them moved, by up to 24 um. The
detailed router finished with no violation and the antenna check found none, so no repair round ran.

Not checked in r20: the stage's own timing of the new scan hops (the sign-off command times them in shift mode).
