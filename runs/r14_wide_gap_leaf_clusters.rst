r14: the wide gap and the leaf clusters
=======================================

The layout of r13 after the review fixes (9ea29c2) ended global routing with 585 gcell edges above capacity in the
gap between macro columns 2 and 3. Two more layouts were made from the same synthesized netlist with ``make
flow-final`` on eight threads, about 3.5 minutes each, changing one thing at a time.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Global routing, edges above capacity
     - Core tree (flow estimate, ss)
     - Setup, hold (flow, ns)
   * - r13, 9ea29c2
     - r12 settings
     - 585 edges, 782 tracks, in the gap between columns 2 and 3
     - 11 levels, 3.34 to 3.39 ns
     - +0.473, +0.070
   * - b, 6af0d99
     - that gap 27.6 um wider, met1 and met3 reserves 0.25 and 0.05
     - 4 edges, 5 tracks
     - 11 levels, 3.54 to 3.62 ns
     - +1.720, +0.093
   * - c, 6e8ccb9
     - leaf clusters of 30 sinks within 150 um instead of 40 within 200 um
     - 3 edges, 3 tracks
     - 9 levels, 2.79 to 2.98 ns
     - +1.369, +0.099

Gap between columns 2 and 3
---------------------------

The gap was widened from 60.26 to 87.86 um by moving columns 3 to 5 east by 30 met4 pitches, which leaves 30 um
east of column 5 for the drivers of its east-facing address pins. Tried first on the netlist of r13's second
layout, the wider gap with the smaller met1 and met3 reserves ended with 4 edges, none of them in the gap. What
stays is a few edges one track into the reserve over local datapath (linearizers 1 and 2 on layout c), which the
router leaves once every such edge still has free tracks (GRT-9010). No further change was made for them, and
detailed routing is clean.

Leaf clusters
-------------

Layout b met timing, but its core tree came out 0.2 ns later than r13's second layout, with nothing changed
in the clock settings. The builder was then run alone on the placement of layout b with eight leaf-cluster
settings (``clock_tree_synthesis`` from the placed database, flow estimate at ss, latest register or SRAM clock pin):

.. list-table::
   :header-rows: 1

   * - Sinks, span (um)
     - Levels
     - Latest clock pin (ns)
   * - 24, 120
     - 14
     - 3.85
   * - 30, 150
     - 9
     - 2.98
   * - 30, 200
     - 11
     - 3.28
   * - 32, 160
     - 12
     - 3.37
   * - 36, 180
     - 11
     - 3.34
   * - 40, 200
     - 11
     - 3.62
   * - 50, 250
     - 11
     - 3.08
   * - 64, 300
     - 10
     - 3.19

The depth does not follow the setting, and on r13's placement the order was different (40 within 200 um gave
3.17 ns there, 64 within 300 um 3.25 ns). Building the four main settings one after another in one session and
keeping the best does not work either: each build starts from the previous tree and gave other figures (30 within
150 um came out at 3.11 to 3.27 ns as the fourth build). The flow takes 30 sinks within 150 um, the shallowest tree
on this placement, and the clock tree check on the routed layout judges the result. A change of netlist or
placement can move the depth again, so the setting is checked at every sign-off and not taken as a property of
the design.
