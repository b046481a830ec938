r19: make signoff from a clean checkout, releases 1.0 and 1.1
==============================================================

A clean clone of e48960a ran ``make signoff NUM_CORES=8`` in 131 minutes and exited 0. It rebuilt release 1.0 from
its sources to GDS and its hand-off views, ran the sign-off command on it with the release bars and every own check
and self-test, then built release 1.1 by the ECO on release 1.0's final database, its hand-off views, the ECO's
sign-off configuration with the release bars and the own checks on the ECO's layout and netlists. Both
configurations gave SIGNOFF PASS.

Release 1.0 rebuilt unchanged
-----------------------------

.. code-block:: text

   release hashes: build/loess_tpg/final.def e28082479c6f4e39 (release run e28082479c6f4e39) same
   release hashes: build/loess_tpg/results/sky130hd/loess_tpg/base/6_final.v d2a637a643545d3f (release run d2a637a643545d3f) same
   release hashes: PASS

The sign-off of release 1.0 gave the lines of r17 again, with the same figures (``SIGNOFF PASS loess_tpg: 31
passed; not applicable: frozen, levels, faults``; DRC took 2,372 s).

The ECO
-------

.. code-block:: text

   registers added 22, removed 2, changed 0
     removed  u_sync_vote_ro.stage1
     removed  u_sync_vote_ro.stage2
     u_ro_vote.count takes the output net of u_sync_vote_ro.stage2
   gates copied 12, nets created 34, layout nets used 10
     scan bridge u_async_fifo.u_write_handshake.u_state.copy_b[1]$_DFF_PP1_/SCD to net2716
     scan bridge u_fast_cmd.hold_xing[11]$_DFF_PP0_/SCD to _3102_
   [INFO FLW-0949] ECO: 1 unloaded cells and 2 empty nets removed
   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0038] Inserted 17 buffers in 17 nets.
   [INFO FLW-0950] ECO: 82 nets to route again

The ECO's final DEF hashes to ``ae8d00598900``, the same as the development layout of r18. The ECO stage destroyed
the wiring of 82 nets; the detailed router also rerouted neighbours, so the sign-off command's frozen comparison
counts 103 nets rerouted.

Sign-off of release 1.1
-----------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  bench        15 of 15 items passed, 250 s
   PASS  crossings    14 of 14 items passed, 334 s
   PASS  frozen       6 of 6 items passed, 413 s
   PASS  placement    4 of 4 items passed, 492 s
   PASS  coverage     3 of 3 items passed, 511 s
   PASS  gatesim      18 of 18 items passed, 570 s
   PASS  grid         7 of 7 items passed, 578 s
   PASS  antenna      1 of 1 items passed, 590 s
   PASS  parasitics   3 of 3 items passed, 614 s
   PASS  electrical   19 of 19 items passed, 614 s
   PASS  corners      12 of 12 items passed, 623 s
   PASS  slack        48 of 48 items passed, 624 s
   PASS  macros       7 of 7 items passed, 670 s
   PASS  power        6 of 6 items passed, 693 s
   PASS  rtl          7 of 7 items passed, 837 s
   PASS  clocks       13 of 13 items passed, 880 s
   PASS  constrained  19 of 19 items passed, 880 s
   PASS  exceptions   3 of 3 items passed, 880 s
   PASS  sdc          23 of 23 items passed, 880 s
   PASS  ir           2 of 2 items passed, 946 s
   PASS  routing      6 of 6 items passed, 998 s
   PASS  mutants      2 of 2 items passed, 1151 s
   PASS  lvs          10 of 10 items passed, 1496 s
   PASS  drc          3 of 3 items passed, 2717 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS loess_tpg_eco1: 32 passed; not applicable: levels, faults

Both releases side by side
--------------------------

Figures of the sign-off command (``build/signoff/full`` and ``build/signoff/eco1_full`` of this run) and of the own
checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells after synthesis (logic cells)
     - 39,633 (39,068)
     - 39,875 (39,313), patched RTL synthesized again
   * - Cells added, removed, resized, moved (frozen comparison)
     - 
     - 51, 3, 0, 0
   * - Nets rerouted
     - 
     - 103
   * - Cell area
     - 661,437 um2
     - 662,089 um2
   * - Setup, func at ss
     - +1.452 ns
     - +1.452 ns
   * - Setup, shift at ss
     - +2.082 ns
     - +2.081 ns
   * - Hold, func at ff
     - +0.083 ns
     - +0.066 ns (removal at ``u_ro_vote.copy_c[0]`` from readout tree C)
   * - Hold, shift at ff
     - +0.092 ns
     - +0.066 ns
   * - Hold, func at ss
     - +0.344 ns
     - +0.276 ns
   * - Timed endpoints
     - 53,933
     - 54,009
   * - Power at tt (workload), of which SRAMs
     - 182.54 mW, 100.79 mW
     - 182.64 mW, 100.80 mW
   * - Static IR drop
     - 0.58% (10.47 mV)
     - 0.58% (10.48 mV)
   * - Wire length
     - 3,469,604 um
     - 3,472,131 um
   * - Skew, insertion (own check, worst at ss)
     - 0.449 ns, 3.191 ns
     - 0.449 ns, 3.192 ns
   * - Reset-tree pins timed, worst recovery, worst removal
     - 6,873, +3.617 ns, +0.092 ns
     - 6,893, +3.608 ns, +0.066 ns; no exception matches one (``r19_reset_timing.rst``)
   * - Register copies on trees A, B, C
     - 1,302
     - 1,323
   * - Utilization of the L
     - 46.09%
     - 46.10%
   * - Coverage, lines and branches
     - 99.16%, 99.07%
     - 99.01%, 98.88%
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20 (the same survivors)
   * - Accept rate, trigger latency, recovery (sign-off bench)
     - 718 kHz, 11 cycles, 11 crossings
     - 718 kHz, 11 cycles, 11 crossings
   * - Missed vote disagreements (vote-count cases)
     - 14 missed, 25 of 62 cases miscounted
     - 0 missed, 0 of 74 cases miscounted, on the RTL and both netlists
   * - Scan chains
     - 1,460, 1,460, 1,461, 1,460, 1,460, 1,461, 127, 108
     - chain 3 with 1,458; 22 flip-flops outside the chains

Own checks of release 1.1
-------------------------

.. code-block:: text

   utilization on the L: 46.10% (3.585 of 7.778 mm2)
   floorplan check: PASS
   notch check: PASS
   register copies 1323, cells on their reset paths 267, cells shared between copies 0
   reset tree check: PASS
   shift  ss_100C_1v60  clk_scan  9037   2.743   3.192   0.449    3.192         PASS     3.353        0.748
   clock tree check: PASS
   SCAN SHIFT PASS
   FOUR STATE PASS
   reset timing check: PASS
   vote count final: VOTE SUMMARY cases 74 miscounts 0 late 0 gate_violations 0 errors 0 applied 62 counted 65 missed 0
   vote count release10: first failure: VOTE MISCOUNT core_stop_readout_a: CNT_VOTE 6 before, 6 after, counted 0, expected 1 to 1
   VOTE COUNT RELEASE10 PASS: fails as expected
   VOTE COUNT SELF-TEST PASS
   RESTART RECORD PASS
   UPSET RECORD PASS
   WINDOW SUMMARY trials 403 failed 0 setup_errors 0

The restart record of release 1.1 (``restart_record_eco1.rst``) ran the workload with 20 stops of each clock, 10 of
each meeting the readout idle, on the patched RTL and both ECO netlists: 936 kHz outside the drained intervals, a
trigger latency of 11 cycles, recovery within 11 crossings, and no gated pulse shorter than the port's. The upset
record flipped the 123 flops of the gate control at four phases on the three designs with no violation. In the
vote-count summary, "applied" adds up the least count that each case allows and "counted" what CNT_VOTE gained, so
the cases whose count may be zero or one (a reset just after the upset) can make "counted" the larger.

Not run
-------

The protocol models (``make model``) were not run; they do not change with this release. The equivalence target of
CI (``make equivalence``, the placed netlist of release 1.0) was not run here, and the sign-off command's own
equivalence checks of both final netlists passed.
