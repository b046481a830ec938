r23: release 1.4, the repair of four faults of release 1.3 as an ECO with new cells
===================================================================================

Release 1.4 repairs the age rule, trig_busy at a gate reopening, a ref reset inside an unwarned stop and the
untimed release of the kill (review M1 to M4). This run wrote the RTL and testbench patches, showed each new
testbench run failing on release 1.3 and passing on 1.4, had the change reviewed (N1 and N2), built the ECO on
release 1.3's final database (``make eco4-final``), ran the sign-off command on it with ``--record`` and then with
the release bars, and ran the own checks. Releases 1.0 to 1.3 were rebuilt from a clean build folder first
(``make flow-final eco-final eco2-final eco3-synth eco3n-final NUM_CORES=8``, 13 minutes). Six layouts of 1.4 were
built before the final one; each failure below named the next fix. The final layout is built from 59679d0.

The faults on release 1.3
-------------------------

The three new runs of the testbench fail on release 1.3's RTL and pass on 1.4's (the simulator, one run each):

.. code-block:: text

   age_burst, 1.3:   MISMATCH at 535760.663 ns: event 390 (accept at crossing 21013, latency 86): word 0 expected
                     a8186000 got aa186bfc mask fffff000
                     NOTE: latency 86, first halves, 4 cycles after busy: 9 accepts, trig_busy seen 12 cycles after
                     the first, last accept 4 cycles after it, FAILED with 1 mismatches
   reopen_busy, 1.3: MISMATCH at 19999.012 ns: trig_busy low at 2 port edges, the first 12 cycles after an accept at
                     edge 1528 and 10 edges after clk_core restarted (room rule at latency 64, clk_core stopped after
                     edge a+1)
   ref_stop, 1.3:    MISMATCH at 19459.887 ns: trig_valid=1 trig_busy=0 while the core gate must be closed (clk_core
                     stopped, rst_ref_n low from 31 to 616 ns after its last edge, restart at 345 ns)
                     MISMATCH at 62481.913 ns: ro_valid while the readout gate must be closed (clk_ro stopped, ...)
   all three, 1.4:   BENCH PASS

age_burst fails on 1.3 at the band tops 29, 48-49, 67-69, 86-89, 105-109, 124-129 and 143-149 and passes at the 28
latencies on 1.4. reopen_busy fails on 1.3 for closures after a+1 and a+2, by a stop or by pll_lock, and passes for
all sixteen cases on 1.4. ref_stop fails on 1.3 in six of eight clk_core cases and six of eight clk_ro cases, and
passes on 1.4 with its 30 later cases of ref resets from 50 to 400 ns with both clocks running (recovery 10 to 11
crossings up to 150 ns, 18 to 19 from 180 ns). The latency run fails on 1.3 only because its bursts moved to 149.
The other runs pass on both. On 1.4 the sign-off command's bench and gate-level runs pass all 12 runs.

The fourth fault is in the constraints. The reset-timing check with its new kill rule fails on release 1.3's layout
on every kill copy (``reset-timing-kill-self-test``):

.. code-block:: text

   kill: func ss_100C_1v60: kill u_supervisor.u_core.u_kill.copy_a$_DFF_PP0_ clears
   u_root_core.activity_a[0]$_DFF_PP0_/RESET_B, which is not a kill synchronizer of its own letter

Review and the layouts that failed
----------------------------------

The independent review of the change (N1 and N2 in the review table) found two minor faults: a runt on all three watch
resets when a ref reset low across eight clk_ref edges fills the delay line at the release edge, and a threshold of
about eight cycles where the plan said ten. Both were fixed before the final layout.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Layout
     - What failed
     - Fix
   * - 99ead91
     - Sign-off: equivalence and rtl found trig_busy different from the synthesized netlist; 80 pins over 0.5 ns at
       ss, the SCE pins of the 33 new clk_ref flip-flops (1.114 ns) and the D pins of the kill synchronizers, tied
       to a far constant net of release 1.3
     - the planner copies the cone of an output whose signature changed, gives each constant pin its own tie cell,
       and feeds the added registers' scan enable through buffers of their own
   * - second
     - final report: hold -0.811 ns at ff, removal of the root flip-flops from the kill synchronizers, which took
       the root net ahead of the gate as their clock (0.16 ns of latency against 1.13 ns); the repair merged the
       tie cells of three copies into one
     - a new clock pin takes only a net that reaches flip-flop clock pins; the stage holds the new tie cells
   * - third
     - 30 pins over 0.5 ns at ss, 33 SCE pins behind one buf_2 (0.997 ns)
     - at most eight flip-flops for each buf_4
   * - a83aded
     - electrical, slack and equivalence pass; then review N1 changed the watch reset
     - one flop drives each watch reset
   * - fifth
     - scan shift failed on chain 7, all 2,845 bits unknown: the watch reset, no longer held by scan mode, cleared
       the monitors' copies while the delay lines shifted scan data
     - the watch reset is ORed with scan_mode
   * - 6e30b37
     - the first sign-off run found 3 pins at 0.508 ns of slew at ss on new nets
     - the stage's slew margin for release 1.4 goes from 20% to 25% (30% added 195 buffers)
   * - 59679d0
     - final layout
     -

The final ECO
-------------

.. code-block:: text

   registers added 48, removed 1, changed 128
   gates copied 139, nets created 187, layout nets used 82
   outputs changed 1: trig_busy
   [INFO FLW-0949] ECO: 73 unloaded cells and 74 empty nets removed
   [INFO FLW-0950] ECO: 500 nets to route again

The repair added 104 buffers (82 buf_1). The 48 added registers are the 12 kill-synchronizer stages, the 3 hold flops,
the 30 delay-line flops and the 3 reopen_busy flops; the one removed is the builder's fourth age-limit bit. The chains
end at 1,464, 1,464, 1,465, 1,464, 1,464 and 1,464 on clk_core, 145 on clk_ro and 149 on clk_ref, with 2,396 um of scan
wire added (1,068 um for reopen_busy[0]). The flow's final report gives setup +1.366 ns at ss and hold +0.064 ns at
ff. The picture in the README (``doc/images/loess_tpg_routed.png``) marks the 187 planned cells.

Sign-off
--------

The first whole run on the final layout, ``signoff run signoff/loess_tpg_eco4.toml --record -j 8`` (36 minutes),
passed every check and wrote release 1.4's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 74 changes
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS loess_tpg_eco4: 31 passed; not applicable: levels, faults, record

The worst slacks are setup +1.451 ns (func, ss), hold +0.082 ns (func, ff), removal +0.061 ns (ff, into
u_sync_vote_ack.stage1 from ref tree A) and, on the roots' new reset nets, removal +0.219 ns at ss from
u_root_core.u_kill_sync_c.stage2. The static drop is 0.57% (10.3 mV), DRC finds 0 violations and LVS matches.

The second run, ``signoff run signoff/loess_tpg_eco4.toml --release -j 8`` (38 minutes), compared every figure
with that record and applied the release bars:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS loess_tpg_eco4: 32 passed; not applicable: levels, faults

Own checks
----------

All on the final layout of 59679d0 and its netlists, with the sources patched for release 1.4:

.. code-block:: text

   utilization on the L: 46.30% (3.601 of 7.778 mm2)              floorplan check: PASS
   notch check: PASS
   register copies 1345, cells on their reset paths 338, cells shared between copies 0
   reset tree check: PASS (self-test: 24 of 24 mutations caught)
   scan shift: 8 chains of 1464 1464 1465 1464 1464 1464 145 149 flops          SCAN SHIFT PASS
   FOUR STATE PASS (RTL, synthesized and final netlists)
   spare cell check: PASS (1,158 spares unused and tied; self-test: 22 of 22 cases caught)
   clock tree check: PASS, skew 0.449 ns (clk_core, ss), insertion 3.209 ns (clk_scan in shift, ss), clk_core 3.149 ns
   reset timing check: PASS, 6,940 reset-tree pins in func and shift at ss, tt and ff, no exception matching one;
   worst recovery +3.568 ns (clk_core, ss), worst removal +0.061 ns (clk_ref, ff); the 27 root flip-flops behind
   the kill synchronizers and the 90 monitor copies behind the watch resets among them, worst recovery +11.188 ns,
   worst removal +0.063 ns (u_root_core.u_enable_sync_c.stage2, ff)
   restart record, final netlist: 20 + 20 stops, recovery 12 crossings, gates reopen 137 to 172 ns after the
   restart (within 7 crossings), no gated pulse shorter than half a period, 0 words lost or repeated: PASS
   UPSET RECORD PASS, WINDOW RECORD PASS (403 trials, 0 failed), on the final netlist
   vote count, RTL, synthesized and final netlists: 4 known misses (review K3), no other failure
   scan kill proof: PASS; its self-test on a root whose kill_a_n ignores scan_mode: PASS
   reset timing kill self-test: PASS (release 1.3's kill copies fail the rule)

Releases 1.3 and 1.4
--------------------

From ``runs/signoff.csv`` (r22 for release 1.3, r23 for release 1.4) and the own checks of each run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup slack, func at ss (ns)
     - +1.451
     - +1.451
   * - Hold and removal slack at ff (ns)
     - +0.079
     - +0.061
   * - Cell area (um2)
     - 675,444
     - 677,630
   * - Power, workload at tt (mW)
     - 182.7
     - 180.6
   * - Wire length (um)
     - 3,489,010
     - 3,501,800
   * - Timed endpoints
     - 54,143
     - 54,347
   * - Reset-tree pins timed for recovery and removal
     - 6,908 (the 27 root clears not among them)
     - 6,940 (with the 27 root clears and 90 monitor clears)
   * - Skew / insertion delay, worst (ns)
     - 0.449 / 3.202
     - 0.449 / 3.209
   * - Utilization on the L
     - 46.27%
     - 46.30%
   * - Scan flip-flops in chains
     - 9,032
     - 9,079
   * - Sustained accept rate in the sign-off bench (kHz)
     - 718
     - 696
   * - Recovery after a restart (crossings)
     - 11
     - 12

Not run or still open
---------------------

The restart and upset records ran on the final netlist only; the RTL and the synthesized netlist of 1.4 ran the
bench and the four-state check. The vote-count cases of review K3 still miscount, as in release 1.3. The testbench
does not check that release 1.4 raises trig_busy no earlier than the age rule needs, and age_burst covers 28
latencies of the 140. The restart figures of a ref reset are measured by ref_stop and derived in the plan; the plan's
figure for a long ref reset (21 crossings) was not reached, and the bench saw 19 at most.
