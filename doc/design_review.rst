==========================
LOESS-TPG design review
==========================

Before design work started, the plan was given with the requirements, and nothing else, to reviewers who had no
part in it. Three reads looked at ordinary operation, at limits, errors and mode changes, and at the budgets, and a
fourth covered the whole plan. Each worked concrete cases through the plan and reported only faults it could show
with a failing case, checked against the plan and the macro's LEF and Liberty. The plan was then fixed. A second
review of the fixed plan found five more cases. Every fix below is in the plan and the interface specification.

The tests are the testbench runs, named by their plusarg (``+test=NAME``), the message and pipeline models run by
``make model``, the project's own check scripts, and the checks of the sign-off command. A test marked planned does
not exist yet. Results are recorded in ``runs/``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The header must carry the accepted crossing's trigger word, but no past trigger words were stored. Keeping 256
       of them in flip-flops costs about 12,000 cells.
     - serious
     - trig(n) goes into pair 3's spare bits in the rows of crossing n+8, which the builder reads. Accepts come at
       least 10 crossings after their crossing.
     - test=latency (bursts at L = 10 and 160), every run checks word 1 against the port
   * - R2
     - Busy left room for one more event. With 11 events buffered, accepts in three consecutive crossings arrive
       before busy reaches the pin, and the third finds no slot.
     - serious
     - Busy covers every accept that can arrive in the round trip, plus one (F - P < 5). Trigger rules TR1 to TR3
       are specified, and an accept dropped anyway is counted and flagged.
     - test=latency (accepts on consecutive crossings with ro_ready low)
   * - R3
     - Queued accepts age while the builder works. Twelve accepts in a row at L = 128 put the last five beyond the
       256-crossing depth, and busy ignored age.
     - serious
     - Busy also follows the age rule L + 20 (P + 4) > 249. The supported L is 10 to 160.
     - test=latency (bursts at 10, 64 and 160, and at 150 with a slow receiver), test=workload
   * - R4
     - While a root gate is closed and the outside clock runs (ref reset, reopen wait, warned stop), ro_valid stays
       high on a frozen word and is taken again at every edge, trig_valid repeats a stale word and trig_busy stays
       low.
     - serious
     - The enable flop of each root forces trig_valid low, trig_busy high and ro_valid low while the gate is closed.
     - test=workload (20 stops of each clock, warned and unwarned, every word checked once)
   * - R5
     - A 64-cycle reopen wait used 64 crossings of the 16-crossing recovery budget, and the start of the count was
       not defined.
     - serious
     - The gate opens after two clk_ref cycles of good status, the first gated edge comes within six crossings, and
       recovery is counted from the port clock's first edge. Words in flight at a stop are dropped.
     - test=workload (FIGURE restart_recovery_crossings, limit 16), netlist restart record planned
   * - R6
     - A core reset alone cleared only the FIFO write pointer. The read side then saw a fill of up to 29 in a
       16-word FIFO and sent stale words, and a readout reset alone sent words 32 to 34 twice.
     - serious
     - Each reset reaches the other side through a handshake (see S4). The readout pads a cut event from its own
       count, and the drain resumes at the next event boundary.
     - test=resets, make model (both models), make unit-tests (readout resets swept around the FIFO reopen)
   * - R7
     - After a core reset, BIST or power-up a requested crossing can hold an older valid codeword, or BIST's all-0 or
       all-1 background, which passes SEC-DED unflagged.
     - serious
     - The raw writer counts crossings written since the last break, and the builder flags every older crossing
       as stale.
     - test=bist (event right after BIST), test=resets (an accept on the first edge after a core reset is ignored,
       and the next one builds event 0 from stale rows, checked against the model); a netlist run from random SRAM
       contents is planned
   * - R8
     - The reset port net fed all four synchronizers, so a port or repair buffer on it would be one cell shared by
       the A, B and C trees.
     - serious
     - The port net reaches only the four synchronizers, placed at the pin, through one buffer each (see L1). The
       disjointness check starts at the reset pin.
     - checks/reset_trees.py on the placed and routed layouts (no shared cell over 1,236 copies); its self-test
       fails on ten bad layouts, a planted shared buffer and a shared tie among them
   * - R9
     - A PLL that stops its clock at once leaves the enable synchronizer at 1, so the first edges after relock pass
       the gate before the supervisor has judged the clock.
     - serious
     - The activity monitor on clk_ref clears the enable synchronizer asynchronously after two cycles without an
       edge. The sources need only stop and restart with whole pulses.
     - test=workload (unwarned stops), test=orbit (short pulses before the status rises)
   * - R10
     - A ref reset alone closed both gates for at least 68 crossings, while the plan said nothing was lost.
     - serious
     - The reopen wait is shorter (R5), outputs are forced while closed (R4), and the specification states what a
       ref reset loses.
     - test=resets (ref reset alone in mid-traffic)
   * - R11
     - The latency table had three spare cycles that did not exist. Counted as register levels, the look-ahead and a
       copy register put the trigger word at 15 to 18.
     - serious
     - Each pin drives two input registers, cycles are register levels, and the look-ahead sits inside the peak
       finder. trig_word is registered in cycle 11.
     - test=workload (FIGURE trig_latency_cycles, limit 15), every run checks the latency of each word
   * - R12
     - clk_scan entered on the south edge, 1.6 mm from the roots, so its insertion reached about 3.65 ns and the three
       trees differed by about 1.4 ns at ss in shift mode.
     - serious
     - clk_scan enters beside clk_core. In shift mode the trees are balanced to one latency and judged over all
       clk_scan sinks. Chains stay inside one tree.
     - skew and insertion script, both modes, every corner (planned)
   * - R13
     - Seven of nine port-1 address pins face away from the middle channel, and the 40 ps slew limit on address and
       mask pins cannot be met from a distant driver.
     - serious
     - Every address and mask pin has its own buf_8, placed by script beside the pin.
     - sign-off electrical check at ss on the SRAM pins, floorplan check script (planned)
   * - R14
     - Packet bytes carried raw 8-bit data, so a pedestal or CRC byte equal to the accept code decoded as an accept.
     - minor
     - Bit 7 separates commands from packet bytes.
     - test=packets (payloads equal to every command code, no spurious accept)
   * - R15
     - A packet cut by a clock stop could be completed by the tail of a later packet and pass CRC-8 once in 256.
     - minor
     - The assembler is cleared on a restart (see also S3).
     - test=packets (restart in mid-packet)
   * - R16
     - After a clk_core stop the header's bunch number is wrong until the next BC0, without a flag.
     - minor
     - Headers and STATUS[3] flag the bunch number as unsynchronized until the next BC0.
     - test=orbit

The first review found these sound: the uncertainty figures, the L area and the 46% estimate, the SEC-DED sizing, the
78-word format, the half-cycle SRAM read, the multiply and tower-sum cycles, the port budgets, the readout capacity,
the FIFO depth and the static IR drop estimate. It did not reach the routing capacity of the 60 um gaps, input hold
fixing at ff, scan chain balance, the interlock between BIST and the drain, an upset in an enable synchronizer, or a
glitch of the clock mux on entry to scan mode. These stay open for the layouts and the later reviews.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - trig_busy watched the age of the oldest queued accept. The newest accept waits longest behind the others,
       so it went stale first while busy stayed low.
     - serious
     - The age rule is taken over the newest accept that can still arrive, behind every queued accept and every
       accept in flight. Release 1.4 counts one accept more than the first fix did (L + 20 (P + 5) > 249, L up to
       149), because five accepts can follow the last low decision (row M1).
     - test=latency (bursts at L = 149 with a slow receiver, no stale flag), test=age_burst
   * - S2
     - Accepts already in flight when trig_busy rose were dropped, although room had been reserved for them, because
       busy itself was the drop condition.
     - serious
     - Busy and the drop are separate. An accept is dropped only when no slot is left beyond the reserve (F - P < 1),
       the queue is full, BIST is pending or it is the second of its crossing.
     - make model (message model, accepts after busy), test=latency, test=workload (CNT_DROPPED checked against
       the bench's own count)
   * - S3
     - After a restart in the middle of a packet the assembler could stay misaligned, so later packets were
       assembled from the wrong bytes.
     - serious
     - Packet bytes carry a start mark in bit 6 and six payload bits. After a clear the assembler discards bytes
       until a start mark.
     - test=packets (restart in mid-packet, a start byte cut by a restart)
   * - S4
     - A reset of one domain cleared FIFO state asynchronously that live logic in the other domain was still
       sampling.
     - serious
     - A reset handshake, in which the side in reset raises a level and each side clears its own pointer on its own
       clock. The FIFO reopens only when both sides have seen the handshake complete. The pipeline model then found
       a stale acknowledge that reopened one side early, closed by a hold level and a wait for a low acknowledge.
     - make model (both models, resets at any edge and either clock stopped), make unit-tests (the stale
       acknowledge swept over 322 alignments), test=resets
   * - S5
     - The activity monitor could clear a root's enable synchronizer asynchronously after the clock had already
       restarted.
     - serious
     - An integration rule that a stopped clock stays stopped at least 8 clk_ref cycles (200 ns), derived from the
       monitor's worst response.
     - test=workload (unwarned stops of clk_core and clk_ro of exactly 200 ns, and stops of 210 to 600 ns); a
       testbench check that the kill never meets a running clock is planned

Findings of the first full layout runs
======================================

These cases were not found by review. They came from the project's own checks and the sign-off command on the first
routed layouts, and each changed the plan or the RTL, so they are kept here with the review's cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Sign-off asks for a buffer behind every digital input port, and the plan kept the reset port nets free of
       buffers. One buffer for all four synchronizers would be a cell shared by the A, B and C trees.
     - serious
     - Each reset port drives one buffer for each synchronizer's clear pin, placed at the pin.
     - sign-off electrical (port buffers); checks/reset_trees.py on the routed layout
   * - L2
     - Repair merged the tie cells of neighbouring loads, so one tie drove the first-stage data pins of every
       reset synchronizer of the core and ref banks. An upset on that net could hold the A, B and C trees in reset
       together, although the tie is on no path from a reset pin.
     - serious
     - Each first stage gets a tie cell of its own, held by dont_touch. The reset-tree check also follows each
       synchronizer's data input.
     - checks/reset_trees.py (fails on the layout of run r05, passes from r06; bad layout synchronizers_share_tie)
   * - L3
     - During a scan shift the supervisor's kill flops, which sit on chain 7, carried pattern bits and cleared the
       root flops of the core and readout chains asynchronously. Chains 3 and 6 lost their patterns.
     - serious
     - Scan mode blocks the kill at the clock root, as it bypasses the reset synchronizers.
     - make scan-shift on the routed netlist (all eight chains)
   * - L4
     - After a ref reset the kill lasted one clk_ref cycle, and the supervisor then judged an activity sample
       taken before the clear. On a netlist started from unknown state that sample stayed unknown and the gates
       never opened. In silicon, with clk_core stopped during the reset, it could open the gate for a cycle.
     - serious
     - The reset sets the kill flop, so the root is held cleared through the reset and for two cycles after it.
     - make four-state (RTL, synthesized and routed netlists); test=resets (ref reset alone)

Review of the changes at RTL freeze
===================================

The changed parts of the plan (the frozen outline, the reset port buffers and ties, and the supervisor's kill with
its scan block and its behaviour through a ref reset) were given with the requirements, and nothing else, to a
reviewer who had no part in them. The findings and what became of them are below. F9 is a later change for the
third case of F1, reviewed on its own with the findings G1 to G6 in the next section.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The fix of L4 set the kill flop by the ref reset. A ref reset that falls just before a clk_core edge, with the
       gate open, clears the enable synchronizer at once, the gate's latch can close on a falling enable, and the
       gated pulse is cut short in all three copies at once.
     - serious
     - The kill flop is reset to 0 again, and the enable falls at the reset, so a running gate closes through its
       synchronizer during the synchronized reset of at least two clk_ref cycles. The L4 fault is mended instead by a
       third kill cycle after a reset, so the activity synchronizers hold cleared samples when the monitor leaves
       KILL.
     - test=resets (ref reset alone in mid-traffic), make four-state (all three designs), restart record
   * - F2
     - The plan did not say that scan mode blocks the kill at the root, nor how scan mode is left.
     - serious
     - The plan states the block. The integration notes require leaving scan mode with rst_ref_n asserted, which
       clears the kill flops.
     - make scan-shift on the routed netlist
   * - F3
     - With a ref reset ending as clk_core restarts, the gate reopens later than after a plain restart, and the plan's
       figure left no margin.
     - minor
     - The plan counts the ref reset's own recovery, at most 18 crossings from the release, and says that the
       16-crossing limit is for restarts with the supervisor out of reset.
     - test=resets reports 17 crossings after a ref reset
   * - F4
     - The reset port nets and the kill nets are timed by a maximum delay with the hold check cut, so recovery and
       removal are not reported on those clear pins.
     - serious
     - No change. The port nets are asynchronous inputs ending on the synchronizers' first stages, and the kill nets
       change only while their clock is stopped or its gate closed. Every synchronized reset net carries recovery
       and removal with no exception. The reason is written in the plan and the constraints, and the customer's
       reading of "every reset net" is asked for in the integration notes' open points.
     - sign-off slack (recovery and removal on every synchronized reset net), sign-off exceptions
   * - F5
     - The four synchronizers of a domain can release on different edges, so copy A of a register can leave reset
       a cycle before B and C, and CNT_VOTE counts one mismatch after a clean reset.
     - minor
     - Specified: a reset is over when the last synchronizer releases, and CNT_VOTE may count one at a release.
     - by reading only; the bench releases all four on one edge
   * - F6
     - The forcing gates of the A, B and C synchronizers share the scan_mode net.
     - minor
     - No change. A transient there can only hold the trees out of reset, never clear a copy. The plan says so.
     - checks/reset_trees.py traces from the reset pins only
   * - F7
     - The utilization had no stated basis, and on the core's L it is 46.9%.
     - minor
     - The plan states the die's L as the basis and gives the core figure.
     - floorplan check (46.13% on the die's L, held within 1.5 points)
   * - F8
     - 10.207 / 3.775 is 2703.8, not 2703.9, and the macro top edges lie 0.65 and 0.49 um above the routing grid,
       not near 0.8 um.
     - minor
     - Corrected in the plan.
     -
   * - F9
     - Third case of F1: the enable and the kill left the supervisor from single flops after the vote, and the
       status and activity synchronizers and each root's enable synchronizer were single. One upset on any of
       them while the port clock ran closed the gate for a few cycles, and on the kill flop it could cut a pulse
       at the gate. A lost clk_core pulse moves the logic against the crossing phase.
     - serious
     - Every register of the monitor is held in three copies on trees A, B and C, and enable and kill go to the
       roots as three copies. Each root has three enable synchronizers, each cleared by its own kill copy alone,
       and a kept majority cell at the gate's enable pin. The restart register and the activity counter are
       triplicated and voted. The gate's own latch stays single, exposed during the high phase.
     - make upset-record (tests/upset: 123 registers upset at four phases of the port clock in mid-workload, on
       the RTL and both netlists, no violation in r17), its self-test on the single-flop root and monitor;
       checks/reset_trees.py (kill copy X clears only root copies X, four bad excerpts). Reviewed, with findings G1
       to G6.

Review of the triplicated gate control
======================================

The change of F9 (the triplicated supervisor, enable synchronizers, restart registers and activity counters) was
given with the requirements, the plan and the changed files, and nothing else, to a reviewer who had no part in it.
G1, G4 and G5 were fixed in the RTL, with the plan and the interface specification brought up to date. G2, G3 and G6
were fixed in the text alone: the plan and, for G2, the reason of the kill crossing in the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - clk_core is exactly twice clk_ref, so a core edge can sit in the sampling window at every sample, and each
       counter copy resolves it on its own. With copy C a step behind, one upset of a synchronizer's second stage
       made the bitwise vote of the three counts show no movement twice, and the monitor killed a running clock.
       With copies on both sides of the others, the window alone did it.
     - serious
     - Each counter copy has its own previous sample on its own reset tree, cleared in KILL, and the movement of
       the three copies is voted. A copy moves one to three steps per sample whatever its offset. The previous
       samples left the CNT_VOTE count.
     - upset window case on the RTL and both netlists (two fixed trials and 400 random ones, no violation in
       r17); its self-test, where the monitor that voted the counts fails both fixed trials; upset record on the RTL
       and both netlists (r17); checks/reset_trees.py (previous copies and monitor synchronizers on
       their own trees, three bad excerpts)
   * - G2
     - After a ref reset the kill copies are released while the supervised clock may run, against the plan's
       argument that the kill always meets a stopped clock. Copies A and B of the counter can then step one edge
       before C, which is where the offset of G1 comes from.
     - minor
     - No change beyond G1. The plan and the kill crossing's reason say that the kill can be released against a
       running root after a ref reset, and why it is safe: the enable synchronizer copies already hold 0, and a
       counter copy one step late is tolerated by the per-copy movement vote.
     - test=resets (ref reset alone in mid-traffic); upset window case (copies placed out of step)
   * - G3
     - The residual window left out the scan_mode net, which drives all three root muxes and the gate cells' test
       enables, a transient at the majority cell that adds a pulse to a closed gate, and the clk_ref gate, whose
       constant enable makes its latch a window on the clock of every supervisor copy.
     - minor
     - The plan lists all three, with the latch windows of 6.238, 7.812 and 12.475 ns (half of each period).
       The clk_ref root keeps its gate cell.
     - by reading
   * - G4
     - Triplicated flops with no load were held by keep: the restart copies of the clk_ro root and the enable
       synchronizers, vote, counter and restart copies of the clk_ref root, whose enable is constant.
     - minor
     - clock_root builds its restart copies only with HAS_RESTART, which the clk_ro root clears. The clk_ref root
       is free_clock_root, the scan mux and a gate cell with its enable tied high, kept for the balance of the
       trees.
     - upset record target list (123 registers, none left in the clk_ref root); synthesis (8,997 flip-flops, two
       majority cells)
   * - G5
     - The supervisor's vote error was a one-cycle clk_ref pulse sampled on the gated core clock, so an upset in
       the supervisor while the core gate was closed was never counted.
     - minor
     - The error is a request on clk_ref, held until an acknowledge returns from the core side, and counts once
       in CNT_VOTE when clk_core first sees it. The interface specification says how CNT_VOTE counts it.
     - upset window case, trial vote_error_during_stop (one state copy upset during a clk_core stop adds exactly
       one to CNT_VOTE on the RTL and both netlists, none on the RTL of 08addca); upset record on the RTL and both
       netlists (CNT_VOTE equals the 54 upsets of counted copies in every run, r17)
   * - G6
     - The plan said the synchronized ref reset lasts at least two clk_ref cycles. It lasts the reset pulse plus
       a little more than one cycle.
     - minor
     - Corrected in the plan, with the time from the enable falling to the kill rising (at least two clk_ref
       cycles) against the two root cycles that close the gate.
     - by reading


Review of the release 1.1 change
================================

Release 1.1 adds a crossing and a handshake (the readout vote request), so it got the same review. The requirements,
the plan, the interface specification and the RTL patch were given, and nothing else, to a reviewer who had no part
in the change. H1 was found before that, while the interface specification was written, and the reviewer saw its
fix. H1 and H2 were fixed in the RTL patch, with the plan and the interface specification brought up to date. H3 and
H4 were fixed in the text alone.

The cases named below are those of the vote-count testbench (``tests/vote_count``, added by the test patch of release
1.1 and run by ``make vote-count`` on the patched RTL and both netlists).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The acknowledge synchronizers left the readout reset at 0, while the core side could still hold the last
       request (during a clk_core stop, or for a few core cycles after a short readout reset). A request raised just
       after the reset took that stale acknowledge and fell before the core side saw it, so its count was lost.
     - serious
     - The acknowledge synchronizers leave the readout reset at 1, so no request rises until the true acknowledge
       has fallen. A disagreement in the meantime waits in the pending flag and counts once after that.
     - stale_ack_readout_a and stale_ack_handshake_b (the request counted, clk_core stopped, a readout reset
       during the stop and an upset in the first or second clk_ro cycle after its release, two counts in all); the
       patch before the fix (``tests/cases/vote_count/ack_from_seen_released_0.patch``) fails stale_ack_readout_a in
       ``make vote-count-self-test``
   * - H2
     - The acknowledge came from the seen copies. With a request taken by the synchronizers but not yet by the seen
       copies when clk_core stopped, a readout reset during the stop let the acknowledge fall, and a new
       disagreement raised the next request before the restart. The synchronizers' second stage never went low
       between the two requests, and the second count was lost.
     - serious
     - Each acknowledge synchronizer takes the second stage of its own request synchronizer. The request falls only
       once the core side holds it in a register that a clk_core stop keeps, and the acknowledge stays up while the
       core side holds any request from the second stage on.
     - taken_not_seen_readout_c and taken_not_seen_handshake_a (the request in the second stage but not in the seen
       copies at a clk_core stop, a readout reset during the stop and an upset after it, two counts); the patch
       before the fix (``tests/cases/vote_count/ack_from_seen.patch``) fails taken_not_seen_readout_c in ``make
       vote-count-self-test``
   * - H3
     - The bound of 106.1 ns, a readout reset 125 ns after an upset (one, already counted) and a core reset 150 ns
       after it (none after the release) hold only when no handshake is in progress. A second disagreement held in
       the pending flag was counted up to about 315 ns later, a readout reset 161 ns after it gave zero, and a core
       reset 161 ns after it gave one after the release.
     - documentation
     - These rows hold for a disagreement that meets no request or acknowledge, with limits recomputed for the new
       acknowledge path (56.2 ns for a readout reset, 125 ns for a core reset). A disagreement in the pending flag
       is counted within 278.0 ns, once after a readout reset 228.1 ns or more after it, and not again after a core
       reset 296.9 ns or more after it. The plan derives the limits.
     - ro_reset_long_before_a to _c (readout reset 10 to 30 core cycles after the upset, one),
       ro_reset_just_before_a to _c (0 to 2 core cycles, zero or one), core_reset_long_before_a to _c (40 core
       cycles, none), core_reset_just_before_a to _c (0 to 4 core cycles, zero or one); next_cycle_two_registers,
       next_cycle_two_copies, next_cycle_six and core_stop_three for counts through the pending flag (two);
       pending_ro_reset_late_a to _c (readout reset 230 ns after the second upset, two), pending_ro_reset_early
       (107 ns, one or two), pending_core_reset_late_a to _c (298 to 308 ns, none after the release) and
       pending_core_reset_early (110 ns, zero to two)
   * - H4
     - Every readout disagreement was said to raise the request at the second clk_ro edge. A disagreement of the
       request and pending copies goes straight into the next state and raises it at the first.
     - documentation
     - Worded in the interface specification and the plan.
     - running_request_a to _c and core_stop_request_b count one for an upset of a request copy; the edge by
       reading

The review found these sound: the crossing structure (one flop into each first stage), the 22 new flip-flops with
21 on trees A, B and C and the count register on tree D, a single upset of every new flop, clock stops at every
phase of the handshake, resets of either domain at every phase and with the copies released one edge apart, bursts
(two counts per handshake at most), and freedom from deadlock from any state, including the state a scan shift leaves.

Review of the release 1.2 change
================================

Release 1.2 adds spare cells and puts the vote request's flip-flops into the scan chains, so it got the same review.
The requirements, the plan, the integration notes of release 1.1 and the change (the spare planner, the ECO stage, the
spare rules, the sign-off configuration with its frozen table, and the stage's reports on the first layout) were given,
and nothing else, to a reviewer who had no part in it. J1 and J2 were reported as serious. J7 and J8 came from the
sign-off command on the first layouts of the stage and are listed here with the review's findings, since they led to
the same kind of fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The stage marked the spare gates and tie cells dont_touch before it connected the supplies. In OpenROAD a
       dont_touch cell may be skipped by the supply connection, and 1,229 cells would then be off VDD and VSS in the
       database, its netlist and its LVS.
     - serious
     - On this layout the supply pins of the spare gates and tie cells were found on VDD and VSS in the database, so
       the router's supply connection had taken them. The stage now marks every spare and tie cell only after the
       supply connection, and stops unless each one has VPWR and VPB on VDD and VGND and VNB on VSS.
     - the stage's check (error FLW-985); the sign-off command's grid and LVS checks on the 1.2 layout
   * - J2
     - The plan put the clock load of a spare flip-flop 200 um from a leaf at about 10 ps. The kit's tables give
       about 1.1 ps for each fF on the clkbuf_16 and buf_12 leaf drivers, so 42 fF is about 46 ps, and three copies of
       a triplicated register on one leaf about 0.14 ns, close to the skew margin of 0.151 ns.
     - serious
     - The plan now derives the load from the Liberty tables and measures to the nearest point of a leaf net, not its
       driver. A triplicated fix takes three leaves where the cluster has them, and the clock-tree check on the fixed
       layout decides. The spare-cell check lists, for every cluster, the distance to the nearest cell on a leaf net
       of each clock tree and on a net of each reset tree.
     - ``make spare-check`` (its table in the integration notes, Spare cells); ``make clock-tree-check`` after any fix
   * - J3
     - The check that no chain ends on a synchronizer's first stage read database names without their escaped
       brackets, so a first stage with a bit index would pass.
     - minor
     - The pattern takes the escaped and the plain form. The balance moves now keep every chain's last flip-flop, so
       no chain end changes.
     - the floorplan check's first-stage rule on the final DEF (``make utilization-check``), which reads the DEF's
       names
   * - J4
     - The boundary moves were said to keep every hop, but each made three new hops, and neither their length nor
       their hold was reported.
     - minor
     - The plan says what the moves do. The stage reports every new hop with its length (25.2 um at most on the 1.2
       layout), and the sign-off timing of shift mode checks their hold.
     - the stage's report (FLW-987); the sign-off command's hold slack in shift at ff
   * - J5
     - A move of the first flip-flops of a chain behind another chain's rising-edge flip-flops would lose a bit if
       they were falling-edge.
     - minor
     - The design has no falling-edge flip-flop in any chain, and the moves keep every chain's first and last
       flip-flop in place.
     - ``make scan-shift`` on the 1.2 netlist, which shifts a pattern through every chain and compares every bit
   * - J6
     - Two clear flip-flops and the set flip-flop of a part do not make a triplicated register that resets to 1: the
       copies leave reset as 0, 0, 1.
     - minor
     - The plan gives the construction with three clear flip-flops holding the inverted value and two inverters of
       the gate part.
     - by reading
   * - J7
     - On the first layout the stage took the scan enable of three swapped flip-flops from the nearest net that
       reached an SCE pin, which was the root clock gates' scan_mode net. The equivalence check found their next
       states differ with scan_en at 0.
     - serious
     - Only nets that reach SCE pins of scan flip-flops and trace back to scan_en through the scan-enable tree's
       buffers and inverter pairs are taken.
     - the sign-off command's equivalence check on the 1.2 layout
   * - J8
     - On the second layout the balance moves took the port paths of the scan outputs along with the chain ends. A
       flip-flop then drove a repair buffer of the old end's path up to 600 um away, with 1.6 ns of slew at ss.
     - serious
     - The moves keep each chain's first and last flip-flop, move only SCD pins, and take the block and place with
       the shortest longest hop within 400 chain places of the boundary.
     - the sign-off command's electrical check on the 1.2 layout; the stage's hop report

The review also found these minor points, each fixed in the text or the scripts: the spare buf_4's delay into 60 fF
is 0.33 to 0.43 ns at ss, not well under 0.3 ns; the cells of a cluster lie within 60 um of its mean, so copies lie up
to 120 um apart and a flip-flop's tie cell is in its cluster rather than beside it; the area formula's rounding; the
frozen-table script now accepts a stage that moved no swapped cell; every target of the Makefile runs in order, since
the releases build on each other's databases; and the spare flip-flops are now dont_touch as well, so that a sweep of
unloaded cells keeps them. It found sound the spare counts, parts and areas, the second units, the regions, the swap
(every connection kept, each copy on its own reset tree), the frozen except list, the separation of the reset trees
now and after the fixes the plan describes, the choice of scan enable (after J7), the parity of inverters in the
chains, and the chain bookkeeping and lengths.

Review of the release 1.3 change
================================

Release 1.3 puts the supervisor's vote request into three copies by a metal-only ECO on release 1.2's layout, so it
got the same review. The requirements, the plan with its section on the fix, the integration notes and the change
(the RTL patch, the gate-level patch, the planner and its outputs, the ECO stage's scripts and the sign-off
configuration with its frozen table) were given, and nothing else, to a reviewer who had no part in it. The reviewer
worked the cases by hand and from the kit's Liberty tables, and ran no tool. K1 and K3 are serious.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The planner minimizes wire alone, and the spares are X1 cells in clusters 290 to 470 um apart. A nor2_1 reaches
       0.5 ns of output transition at ss with about 16 fF, yet ref_vote_request_next, ref_vote_idle, ref_vote_quiet
       and ref_vote_pending_agree each run at least 300 um between clusters. The kept copy-A flip-flops lie 146 to
       177 um from the nearest usable spare, at the limit of an sdfrtp_1's drive.
     - serious
     - Confirmed on the first layout: the sign-off command counts 130 pins over the 0.5 ns limit at ss (the worst
       3.006 ns at spare_58_0_mux2_1/S) and 8 over the Liberty capacitance limit (105.6 fF against 50.36 fF at
       spare_49_0_nor2_0/Y). A second attempt with a drive model in the planner and repeaters from spares and dead
       cells of the old logic still left 52 pins over at ss. The count in the plan (Electrical limits and the outcome
       of the metal-only attempts) shows that the clusters in reach lack the long-reach drivers, so release 1.3 is to
       be made as an ECO with new cells, which is not yet built.
     - the sign-off command's electrical check on the 1.3 layout (r22)
   * - K2
     - The clock estimate assumes that a leaf keeps its wiring and gains a branch, but the stage routes every leaf
       that gains a sink again whole. It also leaves out the clock-pin slew, and takes its margins from r17 and r19
       rather than from release 1.2's layout.
     - minor
     - The clock-tree check measures the arrival of every leaf that gained a sink on the 1.3 layout against release
       1.2's and against the estimate, and the sign-off command judges clock slew. The margins are taken from r21.
     - the clock-tree check with its leaf comparison; the sign-off command's clock check
   * - K3
     - A request whose synchronizer copies split by one core edge, as any asynchronous sample may, and are then
       frozen by a clk_core stop (second stages 1, 1, 0) is acknowledged and falls. A disagreement in the stop sets
       the pending flag, and an upset of the second stage of copy A (now 0, 1, 0) drops the acknowledge vote, so the
       pending flag raises the next request before the core side has counted the first. At the restart the two
       count once. The mirror case withdraws a request before any core edge took it. The readout request of release
       1.1 has the same structure and the same case.
     - serious
     - Not fixed in release 1.3. The fix that the review proposes holds a new request back while the supervisor's
       core enable is low and for a few clk_ref cycles after it rises, so that the first gated edges resolve a frozen
       split first. It needs a new patch and is open.
     - the vote-count cases sup_split_stop_ack_upset, sup_split_stop_request_withdrawn, ro_split_stop_ack_upset and
       ro_split_stop_request_withdrawn, each counting one for two on the 1.3 RTL and netlists, kept as known misses
   * - K4
     - Chain 7 runs the acknowledge synchronizers of copies C, B and C on one scan-enable net, and copy C holds the
       acknowledge inverted. A transient on that net at a clk_ref edge makes copies B and C wrong together, and the
       vote drops for a cycle. The scan input of u_reset_ref.u_sync_c.stage1 now comes from ref_vote_error_q_c,
       usually 0, so a transient there pulses ref tree C into reset.
     - minor
     - Seen on the metal-only layout. On the layouts with new cells (releases 1.3 and 1.4) the acknowledge
       synchronizers of copies A, B and C take three different scan-enable nets, and u_reset_ref.u_sync_c.stage1
       takes its scan input from u_reset_ref.u_sync_b.stage1. The insertion order should still keep copies of one
       register off one scan-enable net in later ECOs.
     - the final DEFs of releases 1.3 and 1.4, read in r23 (no check of its own)
   * - K5
     - The configuration has no target of its own for the supervisor request: its bench goal is the readout
       request's.
     - minor
     - The sign-off bench runs at most twelve runs of 40 seconds together, and the supervisor cases take several
       minutes, so they run in the project's own vote-count check on the 1.3 RTL and both netlists (262 cases, no
       miscount) and on release 1.2's netlist (27 named cases, each miscounts). The README names that check as the
       target.
     - vote-count-eco3, vote-count-release12
   * - K6
     - The planner leaves out spares whose tie nets run on met4 without naming them, prints the chain lengths only
       to the log, and calls a weighted cost the wire of the fix.
     - minor
     - Its report now lists every spare that it leaves out with the reason, the chain lengths before and after, and
       the wire apart from the weighted cost.
     - the planner's report
   * - K7
     - The stated reason for copy C's inverted acknowledge (only two set spares within reach) was wrong: five are in
       the six clusters, and three of them within 200 um of a clk_ref leaf.
     - minor
     - The plan, the RTL comment and the crossing's reason now give the count of three, of which copy B takes two.
     - by reading
   * - K8
     - For the next tapeout: one buf_4 and two inv_2 a cluster cannot carry a triplicated fix whose clusters lie 290
       to 470 um apart, and no flip-flop part lies within 146 um of the supervisor's and the request's flip-flops.
     - serious
     - The plan proposes more long-reach drivers in each gate part, flip-flop parts beside the control flip-flops, and
       clusters of one domain's control within about 150 um of each other (plan, Electrical limits and the outcome of
       the metal-only attempts).
     - the spare-cell check and the planner's drive model on the next spare population

K8 was not one of the reviewer's findings. It follows from K1 and from the two attempts, and is listed here for the
next spare population.

The review found sound the gate equations against the RTL, the next-state logic against the readout request, the
polarity of the inverted copies, every copy's reset tree and the count on core tree D, the chain lengths and ends,
the ECO stage's checks, the frozen table and its one exception, and the arithmetic of the clock estimate. It did not
reach the layout's geometry, the measured skew and hold, or the equivalence run.

Faults of release 1.3
=====================

Four points of the specification and the requirements failed on release 1.3, three of them in simulation of its RTL
and one in its constraints. Release 1.4 repairs them as one ECO with new cells on the 1.3 layout. Each new bench run
fails on release 1.3 and passes on release 1.4 (run r23).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The age rule counted one build short. With L = 86, an idle block and ro_ready high, accepts on the first half
       of nine consecutive crossings (trig_busy first seen high at edge a + 12, the last accept at a + 16 as TR3
       allows) were all taken, and the ninth event read crossing n + 2 as stale (header 0xAA0087AD, word 76 =
       0xC000C000). The same burst gave stale events at L = 29, 48-49, 67-69, 86-89, 105-109, 124-129 and 143-149.
     - serious
     - Five accepts can follow the last decision that leaves trig_busy low, in either half, so the rule counts
       P + 5 builds (L + 20 (P + 5) > 249). L is supported up to 149, since at 150 and above trig_busy never falls
       (plan, Age rule and Accept latency range).
     - test=age_burst (28 latencies from 10 to 149, first halves, second halves and a second half then first
       halves, at the TR3 limit), test=latency at L = 149
   * - M2
     - trig_busy showed its value from before a gate closure for two samples at the reopening. With L = 64 and
       ro_ready low, eight events waiting and a ninth accept at edge a, a stop after a + 1 or a + 2 gave trig_busy = 0
       at the first two samples after the reopening, 11 and more port cycles after the accept. The same happened with
       a single accept at L = 160.
     - serious
     - The restart cycle and the three gated cycles after it are forced busy (reopen_busy in loess_tpg), and the
       interface states that the four cycles of the reflection rule are port-clock cycles.
     - test=reopen_busy (stops and pll_lock closures after a + 1 to a + 4, room and age rules)
   * - M3
     - A ref reset inside an unwarned stop let the restarted clock through the gate. clk_core stopped at t0,
       rst_ref_n fell at t0 + 31 ns for 585 ns and clk_core ran again at t0 + 345 ns: the first restarted edge gave
       trig_valid = 1 with a word from before the stop, and two gated edges passed without the restart handling. The
       same on clk_ro gave ro_valid = 1. The ref reset had cleared the kill before the monitor raised it.
     - serious
     - A ref reset clears only the enable copies at once and holds the monitors closed, and the monitors go on
       watching their clocks for the first ten clk_ref edges of the reset, so a stopped clock is still killed. A ref
       reset of 8 clk_ref cycles or more then clears them (plan, Supervisor).
     - test=ref_stop (ref resets 5 to 130 ns into stops of clk_core and clk_ro, restarts inside and after the
       reset), make four-state, the restart and upset records on release 1.4
   * - M4
     - Recovery and removal were not timed on the 27 root flip-flops that the kill clears, because the kill reached
       their clear pins straight from clk_ref under the crossing bound, while the README reported them met on every
       reset net. After a ref reset the kill is released against a running root.
     - serious
     - Each kill copy enters a reset synchronizer of its own on the root clock, which releases those flip-flops in
       step with the clock, so their clears are reset nets with no exception (plan, Clock roots and Resets).
     - make reset-timing with the kill rule on release 1.4, its kill self-test on release 1.3's layout, the sign-off
       slack check


Review of the release 1.4 change
================================

The repair of M1 to M4 changes the supervisor's reset and the roots' clears, which is a change of the architecture.
The requirements, the plan with its changed sections, and the RTL patch with the RTL after it were given, and nothing
else, to a reviewer who had no part in them. Cases were worked by hand and in simulations outside the repository
(random ref resets and stops, single upsets, the age rule against a worst-case trigger system, and power-up in four
states). No serious fault was found. The age rule, the reopen forcing, the watch and kill under resets and upsets,
and the restart figures were found sound. N3 was found in the reading of the documents that followed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Each watch reset was the OR of the reset tree and the delay line's last stage. A ref reset low across exactly
       eight clk_ref edges fills the line at the edge where the tree is released, and the line's flop is faster than
       the tree, so all three watch resets were asserted for about 0.6 ns at once. That is a runt clear of every
       monitor copy, which timing does not see.
     - minor
     - Each watch reset is the inverted output of the line's last flop alone, released one edge after the hold. The
       monitors leave a long ref reset two clk_ref cycles after the reset tree is released, and trig_valid is back
       within 21 crossings of the release
       (plan, Supervisor and Restart timing). The three watch nets are listed among the reset nets.
     - test=ref_stop (resets of 50 to 400 ns with both clocks running, at three phases), make reset-timing (watch
       trees timed for recovery and removal)
   * - N2
     - The hold lasts until the third edge after rst_ref_n rises and the delay line counts those edges too, so ref
       resets from about 8 cycles already cleared the monitors, while the plan said ten cycles. A 224.6 ns reset took
       the long path, 17 crossings and not 12.
     - minor
     - The plan and the interface specification state what the RTL does: a ref reset of 8 clk_ref cycles or more
       always clears the monitors, one shorter than 5 never does, and one in between may. The recovery bound is 12
       crossings below 5 cycles and 21 otherwise.
     - test=ref_stop (recovery 10 to 11 crossings at 150 ns and below, 18 to 19 from 180 ns)
   * - N3
     - Leaving scan mode with rst_ref_n asserted cleared the supervisor's kill flops at once until release 1.3. The
       kill flops are now cleared by the watch resets, which scan mode holds released and a ref reset asserts only
       after ten clk_ref edges, so a kill flop that holds a pattern bit when scan_mode falls clears a root that runs.
     - minor
     - The integration notes ask that clk_core and clk_ro stay stopped while rst_ref_n stays asserted for twelve
       clk_ref cycles after scan mode is left. The block cannot enforce it, so it stands among the open points.
     - by reading only; the scan shift check covers shift, not the exit
