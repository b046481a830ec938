r06: RTL freeze on the first outline
====================================

The RTL of commit bcdc8f5 (the kill fixes of review cases L3 and L4) and the held reset synchronizer ties of
e39289d were taken to GDS on the first outline, 3775 x 2633 um, to measure the area that the frozen outline is
derived from. ``make flow-final`` on six threads, from synthesis, took about five minutes. The sign-off command was
not run on this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (eecdccf)
     - r06 (bcdc8f5)
   * - Standard cells, taps and macros
     - 3.583 mm2
     - 3.577 mm2
   * - Utilization on the L (7.510 mm2)
     - 47.71%
     - 47.64%
   * - Setup slack at ss, flow extraction
     - +0.97 ns
     - +1.17 ns
   * - Global-route edges above adjusted capacity
     - 7
     - 10
   * - Reset-tree check
     - FAIL (one tie on eight synchronizers)
     - PASS (12 held ties)

The frozen outline follows from the 3.577 mm2: 7.777 mm2 of L at 46%, so 3775 x 2704 um with the notch unchanged.
The plan gives the derivation. The global-route hot spots lay in the top channel under the notch, mostly within
60 um of the top macro row's upper edge, and the extra 71 um of height goes into the band below the notch.
