r16: make signoff from a clean checkout of ec5e628
==================================================

A clean clone of ec5e628 ran ``make signoff NUM_CORES=8``: synthesis and the layout flow to GDS, the hand-off views
and their read-back, the whole sign-off command with the release bars, then the project's own checks and their
self-tests. It took 64 minutes. The layout is the one of r14 (layout c) and r15: synthesis, clock tree
(9 levels, 2.79 to 2.98 ns at the flow's estimate) and routing came out the same, and the committed LEF and Liberty
views matched the ones built (``rebuilt``, 7 of 7).

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  slack        48 of 48 items passed
   PASS  mutants      2 of 2 items passed    (27 of 30 and 17 of 20, 2 and 3 more proved equivalent)
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2392 s
   PASS  record       18 of 18 items passed
   SIGNOFF PASS loess_tpg: 31 passed; not applicable: frozen, levels, faults

Sign-off figures: setup +1.452 ns at ss in func and +2.082 ns in shift, hold +0.083 ns at ff in func and +0.092 ns
in shift, 39,633 cells after synthesis and 59,748 placed, IR drop 0.58% (10.5 mV) at tt, power 182.5 mW at tt,
coverage 99.16% of lines and 99.07% of branches, no DRC violation.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization and floorplan
     - 46.09% of the L (3.585 of 7.778 mm2), gaps 60.26, 87.86, 60.26 and 60.26 um, eight chains
   * - notch
     - no shape of the GDS in the notch, on the block's GDS and on the hand-off GDS
   * - reset trees
     - 0 shared cells over 1,302 register copies; every kill copy clears only its own root copies
   * - reset timing
     - 6,873 reset-tree pins timed, 0 matched by any exception (tables below)
   * - clock tree
     - insertion 3.139 ns (clk_core, func, ss) and 3.191 ns (clk_scan, shift, ss), skew 0.449 ns
   * - scan shift
     - eight chains (1,460 to 1,461 flip-flops on clk_core, 127 on clk_ro, 108 on clk_ref) shifted through
   * - four-state reset run
     - RTL, synthesized and routed netlists
   * - restart record
     - 20 + 20 stops on the RTL and both netlists, 714 kHz, 11 cycles of latency, 11 crossings of recovery, shortest
       gated phases equal to the port's (``restart_record.rst``)
   * - upset record
     - 123 flops, four phases, RTL and both netlists, 0 violations, CNT_VOTE 54 for 54 upsets of counted copies
   * - upset window case
     - 403 trials on the RTL and both netlists, 0 failed; the monitor that voted the counts fails 42
   * - scan kill proof
     - proved; the root without scan_mode in its clear fails
   * - hand-off views
     - read back and passing; the bad views of the self-test caught

Every self-test but one failed its bad inputs as required. The scan shift self-test missed its swap of two
neighbouring flip-flops in chain 0 (``two_flops_swapped``): the random stream of seed 1 left both with the same bit,
so the flop check could not tell the order, and ``make signoff`` ended with that one error. The check gained a
second pass with alternating bits (410c206), which caught the swap on this layout (4 of 4 broken copies), and r17
repeats the whole run from a clean checkout.

Reset nets
----------

A reset net runs from a reset synchronizer's output to the clear and set pins that it releases. Worst slack in ns
over the reset-tree pins, each timed from its own synchronizer (``reset-timing``, on the routed layout with the
sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - Mode
     - Domain
     - Pins
     - Recovery ss / tt / ff
     - Removal ss / tt / ff
   * - func
     - clk_core
     - 6,666
     - +3.617 / +7.571 / +9.181
     - +0.901 / +0.448 / +0.258
   * - func
     - clk_ro
     - 107
     - +12.982 / +13.955 / +14.358
     - +0.344 / +0.172 / +0.092
   * - func
     - clk_ref
     - 100
     - +22.316 / +23.189 / +23.536
     - +0.417 / +0.217 / +0.132
   * - shift
     - clk_core trees on clk_scan
     - 6,666
     - +30.317 / +34.271 / +35.880
     - +0.901 / +0.448 / +0.258
   * - shift
     - clk_ro trees on clk_scan
     - 107
     - +36.626 / +37.599 / +38.002
     - +0.344 / +0.172 / +0.092
   * - shift
     - clk_ref trees on clk_scan
     - 100
     - +36.915 / +37.788 / +38.135
     - +0.417 / +0.217 / +0.132

.. list-table::
   :header-rows: 1

   * - Mode
     - Exceptions
     - Reset-tree pins matched
   * - func
     - 20: case analysis on scan_mode, scan_en and scan_in, the false path to scan_out, the reset-port and status
       bounds with their hold cuts, the six clock-pair bounds with their hold cuts
     - 0 each
   * - shift
     - 10: case analysis on the root muxes' select and the gates' test enable and on scan_en, the functional port
       false paths, the reset-port and status bounds with their hold cuts, the kill bound with its hold cut
     - 0 each

The asynchronous inputs of the synchronizers are listed apart: the three reset ports reach only the clear pins of
their own four synchronizers (8 pins each) and are held to 2 ns with no hold check; the six kill copies reach the
clear pins of their own root copies (5 in the core root, 4 in the readout root) and are held to one core period,
12.475 ns, with no hold check (worst +11.257 ns at ss). The full tables, with every exception by line, are in
``r17_reset_timing.rst``, written by ``checks/reset_timing.py`` in r17, which gave the same figures.

Not run
-------

The protocol models (``make model``) were not run. Global routing ended with 3 gcell edges above the adjusted
capacity, all with free tracks (r14).
