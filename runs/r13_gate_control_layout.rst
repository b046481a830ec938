r13: layout of the triplicated gate control, global routing and clock latency
==============================================================================

The RTL change for review finding F1 (third case) carries the supervisor's enable and kill to the roots in three
copies. The layout flow ran on the synthesized netlist of 2893b47 (``make flow-route``, six threads, 3 minutes), with
the settings of r12. Detailed routing was clean. Global routing ended with 5 gcell edges above the adjusted capacity
(3 after the repair rounds), all in the top channel over pair 2's high macro, against 292 on r12: the new synthesis
moved the logic that had crowded the gap between macro columns 2 and 3.

Global routing
--------------

The five edges lie over the accept queue of the event builder (``u_event_builder.u_queue``, 16 entries with their
read multiplexers), which the placer put in the top channel next to the fast-command input. The router stops its
rounds once every edge above the adjusted capacity still has free tracks (GRT-9010), so a last few edges one track
into the reserve remain. Each change below was judged at global routing on the placement of this run (the first
global route, before the repair rounds):

.. list-table::
   :header-rows: 1

   * - Change
     - Edges above capacity
     - Kept
   * - none (30 congestion rounds)
     - 5
     - 
   * - 100 congestion rounds
     - 5, the router stops on its own rule
     - no
   * - a region keeping the event builder in the middle channel, where its SRAM ports face
     - 12,216 edges, 7,798 short of tracks: the builder's nets do not fit the channel
     - no
   * - soft blockages 15 um deep over the write ports of the top row
     - 13
     - no
   * - padding of 2 sites each side of the accept queue's 562 cells
     - 5 (4 with the next change)
     - no
   * - met1 reserve 0.25 instead of 0.3, met3 0.05 instead of 0.1
     - 1
     - yes
   * - met1 0.2, met3 0.05
     - 2
     - no
   * - region adjustment 0 over the macro gaps
     - 738: the router takes a region adjustment off the capacity and cannot give any back
     - no

Clock latency
-------------

At the slow corner every clk_core register clock arrives within 0.15 ns of the others, so the insertion delay is
the depth of the whole tree, not a few late leaves: port and root mux 0.36 ns, root gate 0.36 to 0.40 ns, then 9 to
11 levels of about 0.3 ns each. The tree is balanced to the SRAMs' clock pins, and these lie farthest from the
roots: the bottom row's clk0 pins face south-west, and pair 0's low macro has its clk0 3,140 um (Manhattan) from the
clk_core pin, where no register is farther than 2,250 um from the roots. Built without the SRAM clock pins, the
register tree has 2.39 to 2.55 ns at the slow corner (flow estimate), against 3.10 to 3.25 ns with them. Three
ways of giving the SRAMs their clock afterwards were tried on this placement (flow estimate, slow corner):

.. list-table::
   :header-rows: 1

   * - SRAM clock pins joined
     - Registers (ns)
     - SRAM pins (ns)
     - Kept
   * - balanced by the tree builder (r12 settings)
     - 3.10 to 3.16
     - 2.96 to 3.19
     - yes
   * - to the nearest leaf net
     - 2.39 to 2.79
     - 2.45 to 2.95, skew 0.56 ns
     - no: skew at the limit before routing
   * - to the nearest leaf net through a clkbuf_16 at the leaf
     - 2.39 to 2.55
     - 2.72 to 3.10, skew 0.71 ns
     - no
   * - from the tree net with the best estimate, through a chain of clkbuf_16 every 300 or 400 um
     - 2.44 to 2.90
     - 2.56 to 4.07
     - no: each chain stage costs about 0.3 ns at ss, more than the estimate

A chain stage of the kit's strongest clock buffer costs about 0.3 ns at ss per 300 to 400 um, so a pin 3 mm from
the clock pin is reached in about 3 ns at best, the root mux and gate included. Moving the far clock pins, for
example by mirroring the first column's low macro so that its port-0 control pins face the gap between columns 1
and 2, would change the floorplan's pin channels and was not tried. r14 takes up the tree builder's leaf clusters
instead.

After the review fixes (G1 to G6, 9ea29c2)
------------------------------------------

The review of the triplicated gate control changed the monitor and the roots again (1b01985, 9ea29c2). Synthesis of
9ea29c2 gives 39,643 cells, and the layout from it with the same settings (``make flow-final``, eight threads) met
timing at the flow's estimate (+0.473 ns setup at ss, +0.070 ns hold at ff), with a core tree of 11 levels and 3.34
to 3.39 ns at ss. Its global routing ended with 585 gcell edges above capacity (782 tracks), all vertical, in the gap
between macro columns 2 and 3 along the top row (x = 1,480 to 1,540 um): the hot spot of r10 to r12 came back in
full. The raw writer's registers stand in the top channel west of this gap, so the write data of pair 2's low
macro and of both pair-3 macros, which lie east of it, and the event builder's nets between the top and the middle
channel all take this gap, with chains of repair buffers in it (121 of the 158 cells in the gap on r12). r14 widens
the gap.
