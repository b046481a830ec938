r02: trial placement on the L floorplan
=======================================

Synthesis, floorplan, macro placement, taps, power grid, scan swap, first global placement, chain stitching,
timing-driven global placement with repair and detailed placement, from commit 1eb983e with eight threads. The
whole run took about one minute.

.. code-block:: text

   slow  setup  wns    0.622 ns  tns      0.000 ns
   fast  hold   wns    0.054 ns  tns      0.000 ns
   cells 60785, cell area 652905 um2, taps 73563 um2, macros 2845385 um2
   utilization 47.6% of the L die (7.510 mm2), 48.4% of the L core (7.375 mm2)

Scan flops, clock gates, OCV derates and uncertainty are in; the clock is ideal. Placed setup slack at ss is positive,
inside the aim of 5% of the period (-0.62 ns). The floorplan check passed: no row, cell, pin or strap in the notch,
macros in their columns and orientations, pins on their edges, eight chains (six of 1,457 to 1,458 flops on clk_core,
115 on clk_ro, 61 on clk_ref).

Two settings were decided in earlier runs of the same flow on the five-tap netlist.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS at ss
     - Cells after placement
   * - timing-driven, with repair (kept)
     - +0.37 to +0.86 ns
     - about 63,600
   * - not timing-driven
     - -0.93 ns
     - 50,575
   * - timing-driven, no repair inside placement
     - -0.81 ns
     - 50,758

Timing-driven placement adds about 21,000 buffers and inverter pairs, mostly on the sample bus that fans out from the
west edge to the fifteen linearizers and the raw writer. We keep it for this trial. The buffer count is the first thing
to look at when the clock tree and routing come in.

With column 1 flush against the core's west edge, the drivers of the 14 west-facing address pins of column 1 had no
rows within reach and sat 149 to 206 um from their pins, against the 30 um that the macro's 40 ps slew limit needs. A
strip of 40.48 um (88 sites) west of column 1 put every driver within 14 um of its pin and raised setup WNS from
+0.37 to +0.70 ns. Column 1 now stands on that strip, and the floorplan check holds it there.

Not run: clock tree, routing, parasitic extraction, and the sign-off timing at every corner.
