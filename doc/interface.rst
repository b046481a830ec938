======================
LOESS-TPG interface
======================

This is what the outside world sees of ``loess_tpg``: the ports, the fast-command stream and its configuration
packets, the registers, the trigger word and trig_busy, and the readout stream with its events and register replies.
The design behind it is described in the plan. Everything here can be checked from the ports. The text describes
release 1.3, and the release notes at the end give what releases 1.0 to 1.2 did differently.

Clocks and ports
================

.. list-table::
   :header-rows: 1
   :widths: 15 18 67

   * - Clock
     - Period
     - Use
   * - clk_core
     - 12.475 ns
     - all datapath and both ports of the ten SRAM macros. A crossing lasts two core cycles.
   * - clk_ro
     - 15.625 ns
     - readout side of the async FIFO and the readout output registers
   * - clk_ref
     - 24.950 ns
     - free-running, clock supervisor
   * - clk_scan
     - 40.0 ns
     - scan shift only, selected in every clock root when scan_mode = 1

The three functional clocks are asynchronous to each other. In functional mode scan_mode and scan_en are 0. The
module has one parameter, FIR_TAPS (4 to 6, default 4).

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 11 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core, clk_ro, clk_ref, clk_scan
     - in
     - 1
     -
     - clocks
   * - rst_core_n, rst_ro_n, rst_ref_n
     - in
     - 1
     - async
     - active-low resets of the three domains, asserted asynchronously, released by the domain's own synchronizers
   * - pll_lock
     - in
     - 1
     - async
     - PLL status for clk_core
   * - ser_trained
     - in
     - 1
     - async
     - serializer status for clk_ro
   * - smp_data
     - in
     - 210
     - clk_core
     - field i = smp_data[14i+13 : 14i] = {gain[1:0], adc[11:0]}, channel i when smp_frame = 1, channel i+15 when
       smp_frame = 0
   * - smp_frame
     - in
     - 1
     - clk_core
     - 1 in the cycle that carries channels 0 to 14 (first half), alternating 1, 0, 1, 0
   * - fc_data
     - in
     - 8
     - clk_core
     - one fast-command byte per core cycle
   * - trig_word
     - out
     - 24
     - clk_core
     - trigger word
   * - trig_valid
     - out
     - 1
     - clk_core
     - high for one cycle per crossing when trig_word carries a new word
   * - trig_busy
     - out
     - 1
     - clk_core
     - accepts should stop
   * - ro_data
     - out
     - 32
     - clk_ro
     - readout word
   * - ro_valid, ro_sop, ro_eop
     - out
     - 1
     - clk_ro
     - word valid, first word of a packet, last word of a packet
   * - ro_ready
     - in
     - 1
     - clk_ro
     - the receiver takes the word at an edge where ro_valid and ro_ready are both 1
   * - scan_mode, scan_en
     - in
     - 1
     -
     - test mode, shift enable
   * - scan_in
     - in
     - 8
     - clk_scan
     - chain inputs
   * - scan_out
     - out
     - 8
     - clk_scan
     - chain outputs, 0 until the chains are stitched in layout

Every output comes from a register. trig_valid, trig_busy and ro_valid also pass one gate with the clock root's
enable, so that they are forced while a root gate is closed (see Clock stops).

Sampling and counters
=====================

At every clk_core edge with the core gate open, the block captures smp_data, smp_frame and fc_data together. A
sampled crossing is a pair of captured cycles, the first half (smp_frame = 1) and then the second half. The crossing
index X counts sampled crossings (12 bits, wrapping). A fast-command byte captured in either half of crossing X
belongs to crossing X.

A gate closure can fall between the two halves of a crossing. Its first half is then not part of a sampled crossing
and is not counted, so the first crossing sampled after the restart takes the index that the cut crossing had, and
the crossings sampled before and after the stop have consecutive indices. A command byte captured in the first half
of a cut crossing belongs to that index. An accept there carries that half's bunch number and unsynchronized flag
in its event header, in place of the index's. The flag is the one from before the stop. The first capture after a
restart can also be a second half whose first half came before the gate opened. It is not part of a sampled crossing
either, and a command byte in it belongs to the last crossing sampled before the stop.

The bunch number has 12 bits. A BC0 captured in crossing X gives X bunch number 0, and later crossings count up and
wrap from 3563 to 0. The bunch counter counts the first half of a cut crossing, so a BC0 there gives the first
crossing after the restart number 1, unsynchronized. After a core reset or a clk_core restart the bunch number keeps
counting (after a core reset the first crossing sampled has bunch number 1, and after a restart it goes on from where
it stopped) but is unsynchronized, which the event header and STATUS[3] show, until the next BC0.

The event number has 12 bits. Every accept that is taken (not dropped) gets the current value, which then increments.
ECR sets it to 0, so the next accept taken gets number 0. A core reset also sets it to 0.

Fast commands
=============

A byte with bit 7 = 0 is a command. A byte with bit 7 = 1 is one slice of a configuration packet. No packet byte can
therefore decode as a command, and a command is never delayed by a packet.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Command
   * - 0x00
     - idle
   * - 0x01
     - BC0, the crossing gets bunch number 0
   * - 0x02
     - accept (see Accepts and trig_busy)
   * - 0x03
     - ECR, event counter reset
   * - 0x04 to 0x7F
     - ignored, as idle

Configuration packets
---------------------

A packet byte is {1, start, payload[5:0]}. A packet is six packet bytes, the first with start = 1 and the other five
with start = 0. Command bytes may come anywhere between the packet bytes and do not disturb the packet. Byte k
(k = 0 to 5) carries P[35-6k : 30-6k] of the 36-bit payload

::

   P = {op[1:0], addr[9:0], data[15:0], crc[7:0]}

crc is CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial value 0x00, no reflection and no final XOR, computed
over P[35:8] (28 bits), most significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - op
     - Action when the CRC is good
   * - 01
     - register write of data to addr
   * - 10
     - register read of addr, answered by a reply word in the readout stream
   * - 00, 11
     - none

For example, writing 20 (0x0014) to ACCEPT_LATENCY gives P[35:8] = 0x4000014, crc = 0x34, and the bytes
``D0 80 80 81 90 B4``. Reading STATUS gives crc = 0x12 and the bytes ``E0 90 80 80 80 92``.

The assembler follows these rules:

* After a core reset or a clk_core restart it discards packet bytes until one with start = 1. A packet cut by the
  restart is discarded without being counted.
* A byte with start = 1 always begins a new packet. A packet that it cuts short (fewer than six bytes) is discarded
  and counted in CNT_CRC.
* A packet byte with start = 0 while no packet is open is discarded and not counted.
* A packet with a bad CRC is discarded and counted in CNT_CRC.

A write takes effect so that every crossing whose first half is captured 6 or more core cycles after the packet's last
byte uses the new value. Units may switch sooner, never later. A register read answers with the value left by every
earlier packet. It returns the value that the register holds after the third core edge following the capture of the
packet's last byte.

Registers
=========

Registers have a 10-bit address and 16-bit data. Unlisted addresses read 0 and ignore writes, and so do writes to
read-only registers. Control registers (TMR) are triplicated with voted feedback. Coefficients are held with one
even-parity bit per field.

.. list-table::
   :header-rows: 1
   :widths: 16 17 11 42 14

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ACCEPT_LATENCY
     - rw, TMR
     - [7:0] accept latency L in crossings, supported 10 to 149
     - 64
   * - 0x001
     - PEAK_THRESHOLD
     - rw, TMR
     - [15:0]
     - 0
   * - 0x002
     - FG_THRESHOLD
     - rw, TMR
     - [15:0]
     - 0xFFFF
   * - 0x003
     - INJECT
     - rw, TMR
     - [15] arm, [14] target (0 codeword, 1 coefficient), [13:12] pair p, [11:6] bit a, [5:0] bit b
     - 0
   * - 0x004
     - INJECT_ROW
     - rw, TMR
     - [8] half h, [7:0] crossing row X[7:0]
     - 0
   * - 0x005
     - COMMAND
     - w, pulse
     - [0] start BIST, [1] clear every counter, CNT_EVENTS included. Reads 0.
     -
   * - 0x010
     - STATUS
     - r
     - [0] BIST pending or running, [1] BIST done since reset, [2] BIST passed on every macro, [3] bunch number
       unsynchronized, [4] FIFO closed by a reset handshake
     - 0x0008
   * - 0x011
     - BIST_FAIL
     - r
     - [9:0] fail flag per macro, 2p for the low and 2p+1 for the high macro of raw pair p, 8 event even, 9 event
       odd
     - 0
   * - 0x012
     - CNT_CORRECTED
     - r
     - codewords corrected by the event builder
     - 0
   * - 0x013
     - CNT_DOUBLE
     - r
     - codewords with an uncorrectable error
     - 0
   * - 0x014
     - CNT_PARITY
     - r
     - half-crossings in which a linearizer used a coefficient with bad parity
     - 0
   * - 0x015
     - CNT_DROPPED
     - r
     - accepts dropped
     - 0
   * - 0x016
     - CNT_CRC
     - r
     - packets discarded, bad CRC or cut
     - 0
   * - 0x017
     - CNT_VOTE
     - r
     - disagreements of triplicated registers, counted as given below the table
     - 0
   * - 0x018
     - CNT_EVENTS
     - r
     - events written to the event buffer, wrapping
     - 0
   * - 0x019
     - CNT_LOST
     - r
     - events abandoned by the drain after a readout reset
     - 0
   * - 0x100 + 8s + t
     - WEIGHT
     - rw, TMR
     - [7:0] filter weight of strip s (0 to 5), tap t (0 to FIR_TAPS-1)
     - 0
   * - 0x200 + 16c + 4r + f
     - COEF
     - rw, parity
     - channel c (0 to 29), gain range r (0 to 2), field f: 0 pedestal [11:0], 1 gain [9:0], 2 shift [2:0]
     - 0

The counters have 16 bits. All but CNT_EVENTS saturate at 0xFFFF. They are cleared by a core reset and by
COMMAND[1]. STATUS[3] is 1 from reset until the first BC0, and STATUS[4] is 1 after a core or readout reset until the
FIFO has reopened.

CNT_VOTE
--------

CNT_VOTE counts one for every core cycle in which a triplicated register of the core domain has a disagreeing copy,
or in which a request from the readout or the supervisor domain is counted. Disagreements and requests that fall in
the same core cycle count one together. A single upset of one copy is one disagreement, because the voted feedback
rewrites the copy at the next edge of its clock.

A disagreement of a triplicated register on clk_ro (in the readout or the read side of the FIFO) raises a request at
the second clk_ro edge after it. A disagreement of the request and pending copies themselves raises it at the first
edge, because their mismatch goes straight into the next state. The request is held in three copies until the core
side has taken it and its acknowledge has come back, and the core side counts it once. CNT_VOTE steps at the fifth
core edge after the request rises, or at the sixth when the synchronizer takes the request one edge late. When no
request or acknowledge is up and both clocks run, that is at most two clk_ro periods and six core periods (106.1 ns)
after the disagreement.

The acknowledge comes back from the second stage of the core side's synchronizers. The request falls at the third to
sixth clk_ro edge after it rose, and the acknowledge falls at the second to fifth clk_ro edge after the request. The
next request can rise at the following edge, at most 12 clk_ro periods (187.5 ns) after the last one rose. A
disagreement that comes while a request or its acknowledge is up sets one pending flag, which raises the next request
once the acknowledge has fallen. The disagreements within one handshake therefore count two at most. A disagreement that
waits in the pending flag steps CNT_VOTE at most 13 clk_ro periods and six core periods (278.0 ns) after it, with both
clocks running.

The table gives the count of one upset with no other request or acknowledge up, unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Readout disagreement
     - CNT_VOTE
   * - One upset of one readout copy, both clocks running
     - Exactly one, within 106.1 ns.
   * - The same while a request or its acknowledge is up
     - One, through the pending flag, within 278.0 ns. It counts together with any other disagreement already
       waiting there.
   * - The same while clk_core is stopped or the core gate is closed
     - Exactly one, after the restart. The request waits, and CNT_VOTE steps at the fifth gated core edge after the
       restart.
   * - The same while clk_ro is stopped or the readout gate is closed
     - Exactly one, after the clk_ro restart. The upset copy keeps its value until the first gated clk_ro edge,
       which rewrites it, and the request rises at the second.
   * - The same while both clocks are stopped
     - Exactly one, once both clocks run again.
   * - One upset of a request or pending copy
     - Counted like any readout disagreement, but from the first clk_ro edge after the upset. It raises a request,
       or sets the pending flag while a request or its acknowledge is up.
   * - One upset of a seen copy on the core side
     - One, at the third core edge after the upset.
   * - One upset of a synchronizer stage of the request or the acknowledge
     - None. The vote of the other two copies holds.
   * - The request synchronizer's copies split by one core edge and frozen by a clk_core stop (second stages 1, 1,
       0), the request acknowledged and fallen, a new disagreement in the stop, and one upset of the second stage of
       copy A
     - One for the two disagreements. The upset drops the acknowledge vote, so the pending flag raises the next
       request before the core side has counted the first, and at the restart the two count once. This is a known
       fault of the scheme, not yet fixed.
   * - Two or more disagreements within one handshake
     - Two at most, one for the request and one for the pending flag.

A reset of either domain can meet a request or its acknowledge. The core reset clears CNT_VOTE and the core side of
the request (its synchronizers, seen copies and count). The readout reset clears the readout registers and the
request and pending copies, and sets the acknowledge synchronizers to 1. The times below run from the disagreement to
the assertion of the reset, with both clocks running unless a stop is named. A single disagreement is one that met
no request or acknowledge, and a pending one is one that waited in the pending flag.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Reset meets
     - CNT_VOTE
   * - Core reset, upset of a readout copy during it
     - Exactly one, after the release. The request waits in the readout domain.
   * - Core reset 125 ns (eight clk_ro periods) or more after a single disagreement
     - None after the release. The request has been counted and has fallen, and the count is cleared with the
       counter.
   * - Core reset less than 125 ns after a single disagreement
     - Zero or one after the release.
   * - Core reset 296.9 ns (19 clk_ro periods) or more after a pending disagreement
     - None after the release.
   * - Core reset less than 296.9 ns after a pending disagreement
     - Zero to two after the release, one for a request still up and one for the pending flag.
   * - Readout reset, upset of a readout copy during it
     - None. The copies are held in reset, so they never disagree.
   * - Readout reset 56.2 ns (two clk_ro and two core periods) or more after a single disagreement
     - One. The first synchronizer stage has taken the request, and the core side counts it.
   * - Readout reset less than 56.2 ns after a single disagreement
     - Zero or one. A request that the first synchronizer stage has not taken is discarded. For example, an upset
       during a clk_core stop followed by a readout reset before the restart counts zero.
   * - Readout reset 228.1 ns (13 clk_ro and two core periods) or more after a pending disagreement
     - One.
   * - Readout reset less than 228.1 ns after a pending disagreement
     - Zero or one. The reset clears the pending flag.
   * - Readout reset while the second synchronizer stage or the seen copies hold a request (for example during a
       clk_core stop)
     - That request counts one, at the restart if it has not counted before. The acknowledge synchronizers leave
       reset at 1 and follow the second stage, so no request rises until the core side has dropped the old one and
       the acknowledge has fallen. Disagreements in the meantime wait in the pending flag and count exactly one,
       after that.
   * - Readout reset while only the first synchronizer stage holds a request (during a clk_core stop)
     - That request counts one at the restart. If a disagreement raises a new request before the restart, the two
       count one together, because the first stage still holds the old request when the new one reaches it.
   * - Release of either reset
     - Can add one, because the three copies of a register may leave reset one edge apart.

A disagreement of the supervisor's state, enable or kill copies (on clk_ref) raises a request of the same kind, with
clk_ref in place of clk_ro. The disagreement goes straight into the request's next state, so the request rises at the
first clk_ref edge after it, as for a disagreement of the request and pending copies. The supervisor's previous samples
and synchronizer stages are not counted. The request and pending copies are reset by trees A, B and C of clk_ref, the
synchronizers and seen copies by trees A, B and C of clk_core, and the count pulse by core tree D. The acknowledge
synchronizers of copies A and C hold the acknowledge inverted. They clear to 0, which means acknowledge 1, so all three
copies leave a ref reset with the acknowledge up, as copy B does.

CNT_VOTE steps at the fifth core edge after the request rises, or at the sixth when the synchronizer takes the request
one edge late. When no request or acknowledge is up and clk_core runs through its gate, that is at most one clk_ref
period and six core periods (99.8 ns) after the disagreement. The request falls at the third to fifth clk_ref edge
after it rose, and the acknowledge falls at the second to fourth clk_ref edge after the request. The next request can
rise at the following edge, at most 10 clk_ref periods (249.5 ns) after the last one rose. A disagreement that waits in
the pending flag steps CNT_VOTE at most 10 clk_ref periods and six core periods (324.4 ns) after it, with clk_core
running through its gate. clk_ref never stops, and a stop of clk_ro does not affect this request.

As for the readout, the table gives the count of one upset with no other request or acknowledge up, unless a row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Supervisor disagreement
     - CNT_VOTE
   * - One upset of one supervisor copy (state, enable or kill), clk_core running through its gate
     - Exactly one, within 99.8 ns.
   * - The same while a request or its acknowledge is up
     - One, through the pending flag, within 324.4 ns. It counts together with any other disagreement already
       waiting there.
   * - The same while clk_core is stopped or the core gate is closed
     - Exactly one, after the restart. The request waits, and CNT_VOTE steps at the fifth gated core edge after the
       restart.
   * - The same while clk_ro is stopped or the readout gate is closed
     - Exactly one, within 99.8 ns.
   * - One upset of a request or pending copy
     - Counted as a supervisor disagreement. It raises a request, or sets the pending flag while a request or its
       acknowledge is up.
   * - One upset of a seen copy on the core side
     - One, at the third core edge after the upset.
   * - One upset of a synchronizer stage of the request or the acknowledge
     - None. The vote of the other two copies holds.
   * - The request synchronizer's copies split by one core edge and frozen by a clk_core stop (second stages 1, 1,
       0), the request acknowledged and fallen, a new disagreement in the stop, and one upset of the second stage of
       copy A
     - One for the two disagreements. The upset drops the acknowledge vote, so the pending flag raises the next
       request before the core side has counted the first, and at the restart the two count once. This is a known
       fault of the scheme, not yet fixed.
   * - Two or more disagreements within one handshake
     - Two at most, one for the request and one for the pending flag.

The core reset acts on this request as on the readout's. The ref reset clears the request and pending copies, and sets
the acknowledge synchronizers to 1. It also closes the core gate until the restart (see Resets), so a count that the
core side has not completed when the gate closes comes after the restart. The times below run from the disagreement to
the assertion of the reset, with clk_core running through its gate unless a stop is named.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Reset meets
     - CNT_VOTE
   * - Core reset, upset of a supervisor copy during it
     - Exactly one, after the release. The request waits on clk_ref.
   * - Core reset 149.7 ns (six clk_ref periods) or more after a single disagreement
     - None after the release. The request has been counted and has fallen, and the count is cleared with the
       counter.
   * - Core reset less than 149.7 ns after a single disagreement
     - Zero or one after the release.
   * - Core reset 374.3 ns (15 clk_ref periods) or more after a pending disagreement
     - None after the release.
   * - Core reset less than 374.3 ns after a pending disagreement
     - Zero to two after the release, one for a request still up and one for the pending flag.
   * - Ref reset, upset of a supervisor copy during it
     - None. The copies are held in reset, so they never disagree.
   * - Ref reset 49.9 ns (one clk_ref and two core periods) or more after a single disagreement
     - One. The first synchronizer stage has taken the request, and the core side counts it.
   * - Ref reset less than 49.9 ns after a single disagreement
     - Zero or one. A request that the first synchronizer stage has not taken is discarded. For example, an upset
       during a clk_core stop followed by a ref reset before the restart counts zero.
   * - Ref reset 274.5 ns (10 clk_ref and two core periods) or more after a pending disagreement
     - One.
   * - Ref reset less than 274.5 ns after a pending disagreement
     - Zero or one. The reset clears the pending flag.
   * - Ref reset while the second synchronizer stage or the seen copies hold a request (for example during a
       clk_core stop)
     - That request counts one, at the restart if it has not counted before. The acknowledge synchronizers leave
       reset at 1 and follow the second stage, so no request rises until the core side has dropped the old one and
       the acknowledge has fallen. Disagreements in the meantime wait in the pending flag and count exactly one,
       after that.
   * - Ref reset while only the first synchronizer stage holds a request (clk_core stopped or the core gate closed)
     - That request counts one at the restart. If a disagreement raises a new request before the restart, the two
       count one together, because the first stage still holds the old request when the new one reaches it.
   * - Release of either reset
     - Can add one, because the three copies of a register may leave reset one edge apart.

The triplication does not cover the count pulse register of either request, the register that collects every vote
error ahead of CNT_VOTE, or CNT_VOTE itself. They are single flip-flops on core tree D, and an upset of a pulse or
collecting register can add or lose one count, while an upset of CNT_VOTE changes its value. The register on clk_ro
that takes the readout disagreement ahead of its request is single too, and an upset there can also add or lose one
count.

Error injection
---------------

With INJECT.arm = 1 the next matching write is corrupted once, and arm then clears by itself.

* With the codeword target (INJECT[14] = 0), when the raw writer next writes the row of INJECT_ROW (crossing row
  X[7:0], half h), it flips bits a and b of the 64-bit codeword of pair p, a single flip when a = b.
* With the coefficient target (INJECT[14] = 1), the next COEF write stores its field with data bit a flipped when a is
  below the field width, or with its parity bit flipped otherwise.

A read returns the value as stored, so a flipped coefficient reads back flipped. For example, INJECT = 0x80C3 flips
codeword bit 3 of pair 0, which holds data bit 0 (bit 0 of the ADC value of channel 0 in half 0, or of channel 15 in
half 1). The event then shows the four samples of that pair and half-crossing as corrected. INJECT = 0x80C5 flips
bits 3 and 5 of the same codeword, a double error that zeroes and flags the four samples of that pair.

BIST
----

A write of COMMAND[0] requests a March C- test of all ten macros. The request waits, with STATUS[0] = 1 and trig_busy
high, until the accept queue is empty, no event is being built and the event buffer has been drained into the FIFO.
The test then runs on every macro in parallel, writing through port 0 and reading through port 1, with all-0 and
all-1 backgrounds. It takes at most 12,000 core cycles. When it ends, STATUS[0] = 0, STATUS[1] = 1,
STATUS[2] = 1 if no macro failed, and BIST_FAIL holds a flag per failing macro. The end of BIST is a break, so every
raw row written before it is stale. The raw writer does not write during BIST. A second request while one is pending
or running is ignored.

Trigger word
============

For each sample of channel c in half h with gain code g and ADC value adc, the gain range is r = g for g < 3 and r = 2
for g = 3, and

::

   diff = max(adc - ped[c][r], 0)
   lin  = min((diff * gain[c][r]) >> shift[c][r], 65535)

A sample whose pedestal, gain or shift field fails parity still uses the stored values but carries a parity mark.
Strip s holds channels 5s to 5s+4, strips 0 to 2 in the first half and 3 to 5 in the second.

::

   x_s(n)     = min(sum of the five lin of strip s, 65535)
   f_s(n)     = min((sum over t = 0 .. FIR_TAPS-1 of w[s][t] * x_s(n-t)) >> 7, 65535)
   peak_s(n)  = f_s(n) > f_s(n-1) and f_s(n) >= f_s(n+1) and f_s(n) >= PEAK_THRESHOLD
   fg(n)      = f_s(n) >= FG_THRESHOLD for some strip s
   tower(n)   = min(sum over s of f_s(n), 65535)
   err(n)     = 1 if any crossing n-FIR_TAPS .. n+1 was not sampled since the last break,
                or any sample of those crossings carried a parity mark

A break here is a core reset or a clk_core restart, and history from before a break counts as not sampled.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - trig_word bits
     - Content
   * - [23:8]
     - tower(n)
   * - [7:2]
     - peak_5(n) in bit 7 down to peak_0(n) in bit 2
   * - [1]
     - fg(n)
   * - [0]
     - err(n)

Cycle 0 is the cycle in which the first half of crossing n sits in the input registers. trig_word(n) is registered in
cycle 11, the cycle in which the second half of crossing n+5 sits in the input registers, and trig_valid is high in
that cycle only. trig_word keeps its value in the next cycle too. The latency trig_latency_cycles = 11 is counted from
the edge that captures the first half of crossing n to the edge that launches trig_word(n).

trig_valid comes for every sampled crossing, except that words whose cycle 11 would fall after a stop began are
dropped, and nothing comes during a reset. After a restart or a reset release, the first crossing sampled gives
trig_valid again at the fixed latency, with err = 1 because of its history.

Accepts and trig_busy
=====================

An accept captured in crossing X requests the event of crossing n = X - L, with L = ACCEPT_LATENCY, and the event
covers crossings n-2 to n+2.

The trigger system must obey three rules, and with them no accept is dropped and every event is read out intact:

* TR1: at most one accept per crossing.
* TR2: L is 10 to 149 and does not change while accepts are queued.
* TR3: once trig_busy = 1 is seen at an edge of the port clock clk_core, no accept is captured more than 4 cycles of
  that clock after that edge, until trig_busy = 0 is seen again.

Let P be the accepts queued plus the events being built, and F the free event slots (13 in an empty buffer). An accept
is taken if F - P >= 1, the accept queue (16 entries) has room, no BIST is pending or running, and it is the first
accept of its crossing. Otherwise it is dropped, CNT_DROPPED increments, and the event of the next accept taken
carries the dropped flag. An accept on the first half of a crossing cut by a stop and one in the first crossing
sampled after the restart both count as first accepts, so both are taken.

trig_busy = 1 when any of these holds:

* F - P < 5
* L + 20 (P + 5) > 249
* a BIST is pending or running
* the core domain is in reset
* the core gate is closed, or the core is in its restart cycle or one of the three gated cycles after it

trig_busy reflects an accept at most 4 cycles of the port clock clk_core after the accept is captured, also when the
core gate closes and reopens in between, and falls at the latest at the first core edge after its last condition
clears. It falls one edge later at the end of a core reset, and when a change of L clears the age condition, because
L reaches the age condition through a register that a core reset sets to busy. The plan derives both thresholds.

Raw buffer codewords
====================

The raw samples are visible only through the event, but the codeword layout defines what error injection does.
Each codeword is an extended Hamming (64,57) code. Bit 0 is the even parity over all 64 bits. Bits 1 to 63 are Hamming
positions, with the check bits at positions 1, 2, 4, 8, 16 and 32 (even parity over the positions whose index has that
bit set) and data bits d[0] to d[56] at the other positions in increasing order (d0 at 3, d1 at 5, d2 at 6, d3 at 7,
d4 at 9 and so on). The low macro of a pair holds codeword[31:0] and the high macro codeword[63:32].

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pair
     - Data of half h of crossing X
   * - 0, 1, 2
     - d[14k+13 : 14k] = field 4p+k (k = 0 to 3), d[56] = 0
   * - 3
     - d[14k+13 : 14k] = field 12+k (k = 0 to 2), d[54] present flag, d[53:42] trigger bits, d[56:55] = 0

The trigger bits in the rows of crossing X belong to trig(X-8), with bits [11:0] in the half-0 row and [23:12] in
the half-1 row. The present flag is 1 if trig(X-8) was computed, also when a stop kept it from the port, and otherwise
d[54:42] = 0.

The builder decodes each codeword it reads:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Syndrome and parity
     - Result
   * - syndrome 0, parity good
     - clean
   * - parity wrong
     - single error, corrected, also when it is in bit 0 or a check bit
   * - syndrome not 0, parity good
     - double error, data zeroed

A crossing is stale when it was sampled before the last break (core reset, clk_core restart, end of BIST), or when it
is 254 or more crossings older than the newest sampled crossing when it is read.

Events
======

An event is 78 words.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Content
   * - 0
     - [31:28] 0xA, [27] the accept's crossing had an unsynchronized bunch number, [26] an accept was dropped since
       the previous accept taken, [25] some crossing of the event or a trigger row is stale, [24] some codeword had a
       double error, [23:12] event number, [11:0] bunch number of the accept's crossing less L, modulo 3564
   * - 1
     - [31] trigger word missing (not produced, stale or double error), [30] trigger word corrected, [29:24] 0,
       [23:0] trig_word(n), 0 when missing
   * - 2 to 76
     - word k holds sample 2k-4 in [31:16] and sample 2k-3 in [15:0]
   * - 77
     - [31] cut, [30:24] corrected codewords in this event, [23:16] double-error codewords in this event, [15:0]
       CRC-16

Sample i = 30j + 15h + f belongs to crossing n-2+j (j = 0 to 4), half h, field f, which is channel f + 15h. Word 2
thus holds channels 0 and 1 of crossing n-2, and word 76 holds channels 28 and 29 of crossing n+2. Each sample
carries the status of its own pair's codeword.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Sample
     - [15]
     - [14]
     - [13:0]
   * - clean
     - 0
     - 0
     - {gain[1:0], adc[11:0]}
   * - corrected
     - 0
     - 1
     - corrected {gain, adc}
   * - double error
     - 1
     - 0
     - 0
   * - stale
     - 1
     - 1
     - 0

The trailer counts cover the 40 sample-row reads and the 2 trigger-row reads of the event, at most 42 codewords, so
they never saturate. The CRC-16 has polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR, and is
computed over words 0 to 76, each fed most significant bit first.

Readout stream
==============

Packets leave in order on ro_data. An event is 78 words with ro_sop on word 0 and ro_eop on word 77. A register reply
is one word with ro_sop and ro_eop both 1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reply bits
     - Content
   * - [31:28]
     - 0x5
   * - [27:26]
     - 0
   * - [25:16]
     - address
   * - [15:0]
     - data

ro_data, ro_sop and ro_eop hold while ro_valid = 1 and ro_ready = 0. A cut event (see Resets) is padded to 78 words
with words of 0 and the trailer 0x80000000.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Meeting
     - Outcome
   * - Configuration write against the unit that reads the register
     - Crossings captured 6 or more core cycles after the last byte use the new value. Earlier crossings may use the
       old value, the new one, or, for crossings still in the trigger pipeline when the write lands, the old value in
       some stages and the new one in later stages. The order is free inside that window. An accept uses the
       ACCEPT_LATENCY in force when it is taken.
   * - Accept against a BIST request or a running BIST
     - An accept captured while the BIST is pending or running is dropped, counted and flagged in the event of the
       next accept taken.
       Accepts taken before the request are built and drained first, because BIST waits for an empty builder and
       buffer. Accepts in flight when COMMAND[0] lands find no reserve, so the trigger system should hold accepts
       before it requests a BIST.
   * - Register reply against an event
     - A reply never splits an event. It leaves between events, after the event being drained and before any event
       that has not begun draining. One reply waits at a time. A read packet that arrives while a reply waits, or
       while the previous read is being looked up, is ignored and not counted.
   * - Raw write against a read of the same crossing
     - They never meet on live data. With L >= 10 the trigger rows of n+8 are written before they are read, and any
       row that is being written or not yet written when it is read, or is 254 or more crossings old, is stale. Its
       data are never used and its samples read as stale.
   * - Event buffer write against the drain, full
     - At 13 complete events F = 0, so every accept is dropped and no slot is written. The slot being drained counts
       as full until the read of its last word has been issued, so the builder never writes a slot that is still
       being read.
   * - Event buffer write against the drain, empty
     - The drain reads only complete slots. A slot becomes visible to the drain one cycle after the builder marks it
       complete, so the drain never reads a slot that is being written.
   * - Two accepts in one crossing
     - The second is dropped and counted (TR1).
   * - BC0 and an accept in one crossing
     - The crossing has bunch number 0 whichever half carries each byte.
   * - ECR and an accept in one crossing
     - Capture order decides. An accept captured before the ECR continues the old numbering, and the first accept
       taken after it gets number 0.
   * - COMMAND[1] against a counter increment
     - The clear wins, and an increment in the same cycle is lost.
   * - INJECT write while armed
     - The new value replaces the armed injection.

Clock stops
===========

A gate closes when its status input (pll_lock for clk_core, ser_trained for clk_ro) falls, which is a warned stop, or
when the supervisor sees the clock stop, which is an unwarned stop. It reopens when status is high and the clock has
been running for two consecutive clk_ref cycles, and the first gated edge then comes at most 7 crossings after the
port clock's first edge. The minimum length of a stop, and what the PLL and the serializer must do around it, are
given in the integration notes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - While the core gate is closed
     - trig_valid = 0 and trig_busy = 1 at the ports. Samples and commands are not captured. State is held, and the
       readout goes on sending what the FIFO holds.
   * - First gated core edge after the reopen (restart)
     - Trigger words in flight are dropped. trig_valid returns with the first crossing sampled, at the fixed latency,
       with err = 1 while its history reaches back before the restart. The packet assembler is cleared. The bunch
       number becomes unsynchronized until the next BC0. All rows written before the restart become stale, including
       those of accepts queued before the stop. Events already in the buffer are kept.
   * - While the readout gate is closed
     - ro_valid = 0 at the port. The output register holds its word, the FIFO and then the event buffer fill, and
       trig_busy rises by the room rule. No word is lost.
   * - Readout restart
     - The readout presents the same word again, so no word is lost or repeated.
   * - clk_ref
     - Must not stop. The supervisor runs on it.

Resets
======

Each reset is released by the domain's own synchronizers two edges of the domain's root clock after the port rises
(three if the release meets the first edge's setup window), and the first transfer is taken at the next edge. No port
takes a transfer while the logic behind it is in reset. During a core reset trig_valid = 0, trig_busy = 1 and fc_data
and smp_data are ignored, and during a readout reset ro_valid = 0 and ro_ready is ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Outcome
   * - rst_core_n
     - Clears the trigger path, the packet assembler, every register and counter, the accept queue, the builder, the
       event buffer slots, the drain and the write side of the FIFO. Events in the buffer and words in the FIFO are
       lost. The readout pads the event in flight (ro_sop sent, ro_eop not yet) with words of 0 up to word 76 and
       the trailer 0x80000000, then waits until the FIFO reopens. The read side may still pass on words whose
       pointer it saw before it learnt of the reset. An accept captured before the synchronizers release the core
       (the first two core edges after rst_core_n rises) is ignored and not counted. The first one after that is
       taken, and its event is stale because its crossings were sampled before the reset.
   * - rst_ro_n
     - Clears the readout and the read side of the FIFO, and the event in flight is dropped (the receiver has seen
       its ro_sop and never sees its ro_eop). The words in the FIFO are discarded. The drain abandons the rest of the
       event it is reading and counts it in CNT_LOST, or keeps it if none of its words had been read. An event whose
       last word had already entered the FIFO is lost without a count, because the write side cannot know which words
       the readout had taken. A register reply already in the FIFO is lost too. Events not yet begun stay in the
       buffer and leave complete after the FIFO reopens. Their event numbers show which events were lost or cut.
   * - rst_ref_n
     - Both gates close, with the outputs forced as for a stop, until the supervisor has seen status and activity
       again. A gate whose clock runs passes at most three more edges of its root clock after rst_ref_n falls, and
       its outputs are forced at every later edge. A clock that is stopped, or that stops or restarts while
       rst_ref_n is low, gets no gated edge until the supervisor reopens its gate after the reset. The first gated
       edges come at most 6 crossings after rst_ref_n rises when the reset lasted less than 5 clk_ref cycles
       (125 ns), and at most 15 after a longer one, which may clear the supervisor's monitors (from 8 cycles it
       always does). Samples and commands of those crossings are lost, and both restarts behave as after a stop. At
       power-up rst_ref_n must be held for at least twelve clk_ref cycles.

The FIFO reopens after a reset handshake. Each side sends three levels from plain flip-flops through two-flop
synchronizers: request, acknowledge and hold. A reset sets its side's hold level at once. The other side sees hold,
stops transfers, clears its own pointer on its own clock and acknowledges. The side that was reset raises its
request only after it has seen the peer's acknowledge low at two successive edges, and drops hold one edge after its
request completes, so a stale acknowledge from an earlier handshake can never reopen it. The FIFO opens only after
both sides have seen the handshake complete. While it is closed STATUS[4] = 1. A stopped clock on either side only
delays the reopening. The protocol models of the event path check this handshake.

Release notes
=============

This specification describes release 1.4. Release 1.3 differs from it in three points of its function, each a fault of
release 1.3. In release 1.3 ACCEPT_LATENCY is supported up to 160 and the age condition reads L + 20 (P + 4) > 249,
which lets a burst at the TR1 and TR3 limits read stale rows. trig_busy is not forced in the restart cycle and the
three gated cycles after a reopening, so it can show its value from before a closure for two samples. A ref reset that
falls inside an unwarned stop, before the supervisor has killed the stopped root, lets the clock that restarts inside
the reset pass two gated edges with the outputs not forced. Release 1.4 also asks that rst_ref_n be held for twelve
clk_ref cycles at power-up, and that clk_core and clk_ro stay stopped for twelve clk_ref cycles of ref reset after
scan mode is left (integration notes). Release 1.2 (commit 0b86936) has the function of release 1.1 (commit e48960a),
and release 1.3 differs from them only in the supervisor's vote request. Releases 1.0 to 1.2 held it in single
flip-flops on the D trees of clk_ref and clk_core: a request and a pending flag, one two-flop synchronizer each way
and one seen flop. An upset of one of them could add a count or lose one, and a request reached CNT_VOTE one core edge
sooner than in release 1.3. Release 1.3 keeps these flip-flops as copy A. The text of releases 1.1 and 1.2 for the
supervisor read as follows.

   A disagreement of the supervisor's state, enable or kill copies (on clk_ref) raises a request that is held until
   clk_core runs through its gate, and counts one when the core side first sees it. Further supervisor disagreements
   that come while a request and its acknowledge are up count one more between them. For example, an upset of one
   state copy during a stop of clk_core adds one to CNT_VOTE at the first gated edge after the restart. The
   supervisor's previous samples and synchronizer stages are not counted.

Release 1.0 (commit 82d48e5) differs from release 1.1 only in how CNT_VOTE counts a disagreement of the readout
registers, which it took through a plain two-flop synchronizer on the gated core clock. Its text for CNT_VOTE began as
follows and went on with the supervisor's text above.

   CNT_VOTE counts one for every core cycle in which a triplicated register of the core or readout domain has a
   disagreeing copy. A release of a reset can add one, because the three copies may leave reset one edge apart. A
   readout disagreement reaches the count through a synchronizer on the gated core clock, so one that comes and goes
   while the core gate is closed is not counted.
