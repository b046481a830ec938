r08: global-route hot spots on the frozen outline
=================================================

On the frozen outline (r07) global routing ends with 5 gcell edges one track above the adjusted capacity, on met1
and met3, and the router reports that all of them have free tracks (GRT-9010, 0 edges short of tracks). Detailed
routing is clean. Three of the five lie within 20 um above the top row's upper edge over column 1, one in the middle
channel and one beside the clock roots.

The layout picture shows the logic packed into the lower half of the west arm and the top channel, next to the
sample pins and the macros' write ports, while the upper half of the arm stays almost empty. Three placement changes
and one global-routing setting were tried from the same synthesized netlist, each through global routing (``make
flow-route`` with the variable on the command line, or an edited copy of the setup script; none is committed):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges above adjusted capacity
     - Where
   * - r07
     - none (macro halo 4 um, density 0.50, placement not routability driven)
     - 5
     - above column 1's top edge, middle channel, clock roots
   * - r08a
     - macro halo 8 um, to keep cells off the pin edges
     - 3
     - 27 to 75 um above the top row at column 2, in linearizer 0 and raw writer nets
   * - r08b
     - placement density 0.40, to spread the arm's logic
     - 21
     - inside the gap between columns 2 and 3
   * - r08c
     - macro halo 8 um and routability-driven placement
     - 8
     - top channel
   * - r08d
     - met1 adjustment 0.25 instead of 0.3, one more met1 track per gcell
     - 3
     - top channel

A lower density spread the logic into the gaps between the macros, where the soft blockages only hold back the
global placer, and made the hot spots worse. The halo and the routability-driven placement moved them by a few edges
either way, which is within the spread between runs of the same settings (5 to 10 edges over r05 to r07). Even with one more met1 track in every gcell three edges stay one track over. The router ends its extra rounds as
soon as every edge above its adjusted capacity still has free tracks (GRT-9010), so a last edge or few one track into
the reserve is where it stops rather than a shortage of tracks: no run had an edge short of tracks. No change was
kept. The remaining edges are local datapath clusters (linearizer 0, raw writer) one track into the reserve that the
adjustments hold back, and detailed routing completes them with no violation.
