=================
LOESS-TPG plan
=================

LOESS-TPG is the calorimeter trigger-primitive generator and readout buffer of the front-end ASIC. It reads
30 crystal channels, six strips of five, at the 40.08 MHz crossing rate, and sends out one 24-bit trigger word per
crossing at a fixed latency. It also keeps the raw samples of the last 256 crossings, so that an accept from the
trigger system can read five crossings out as one 78-word event on the readout link. The core runs at twice the
crossing rate, so every datapath unit serves two channels or two strips, one in each half of the crossing.

The block is one flat level, ``loess_tpg``, in sky130hd with ten sky130_sram_2kbyte_1rw1r_32x512_8 macros. Its outline
is an L around a fixed northeast notch that holds the PLL, the link receiver and the serializers. This page is the
specification of the design: units, memories, clocks, triplication and floorplan, with the sizes and margins derived.
What is seen at the ports and registers is specified in the interface specification, and what the chip must provide
in the integration notes.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - clk_core, from the PLL
     - 80.16 MHz (12.475 ns), stops on loss of lock
   * - clk_ro, from the readout serializer
     - 64.0 MHz (15.625 ns), stops while the link retrains
   * - clk_ref, from the link receiver
     - 40.08 MHz (24.950 ns), free-running
   * - clk_scan
     - 25 MHz (40.0 ns), scan shift only
   * - Trigger latency
     - at most 15 core cycles after the input registers
   * - Sustained accept rate
     - 500 kHz average
   * - Recovery after a clock restart
     - trigger latency back to its fixed value within 16 crossings
   * - Utilization of the L
     - 46%
   * - Cell count
     - about 40,000 plus the ten macros
   * - Setup, hold
     - setup at ss 1.60 V 100 C, hold at ss and ff, 3% of the period and 50 ps of uncertainty
   * - Skew, insertion delay
     - 0.6 ns and 3.5 ns per domain
   * - Static IR drop
     - 3% per rail, at 6 mW per macro
   * - Outline
     - 3775 x 2704 um bounding box, 10.208 mm2, with the notch of 1800 x 1350 um (frozen, see Area)

The RTL is frozen at commit bcdc8f5. Its last changes came from the first full layout runs (cases L3 and L4 of the
review table). After freeze, an RTL change needs a reason from a report, a review finding or a failing test, and the
outline derived from the frozen RTL (see Area) stands as a target. Four changes have been made since. The first, at
dbccce8, is for review finding F1 (the supervisor's kill after a ref reset) and adds six flip-flops. The second, at
db00b60, is for the third case of F1 (a single upset on the gate control path, review case F9). It holds every
register of the supervisor and of each root's enable path in three copies (see Single upsets) and adds 62
flip-flops and three majority cells. The third, at b4b4ac2, makes the crossing index count sampled crossings only
when a stop falls between the two halves of a crossing, as the interface specification requires (Sampling and
counters). It adds no flip-flop. The fourth, at 1b01985, is for the review of F9 (cases G1 to G6). Each counter
copy gets its own previous sample in the monitor, the roots are built without the copies that nothing reads, and a
supervisor vote error is held until clk_core counts it. Synthesis gives 8,997 flip-flops against 8,999 at
23ceeea, and two majority cells instead of three.

Release 1.0 was signed off at 82d48e5, from the layout built at 410c206 (run r17). Release 1.1 changes the function so
that CNT_VOTE counts every vote disagreement of the readout domain (see Vote error collection). It is an ECO on the
routed database of release 1.0. rtl/ and tb/ stay as in release 1.0, so that make still rebuilds that database. The
RTL change is a patch in eco/ that make applies to a copy of the sources. It adds the module vote_request, whose 22
flip-flops replace the two of the plain synchronizer, and a scripted ECO on the routed 1.0 database adds the new
cells. The ECO has a sign-off configuration of its own with the same limits.

Release 1.2 has exactly the function of release 1.1. It is an ECO on the routed database of release 1.1 that adds a
population of spare cells for later metal-only fixes (see Spare cells) and puts the 22 flip-flops of vote_request
into the scan chains, so that every functional flip-flop is in a chain again. Neither release 1.0 nor release 1.1
changes, and both still rebuild from their own sources.

Release 1.3 holds the supervisor's vote request in three copies with voted feedback, as release 1.1 holds the
readout's. Releases 1.0 to 1.2 held it in single flip-flops, so an upset of one of them could add a count to CNT_VOTE
or lose one. The fix is made in metal and vias alone on the routed database of release 1.2, from its spare cells
(see Fix of release 1.3). Its RTL change is a second patch in eco/, applied after release 1.1's, and releases 1.0 to
1.2 still rebuild from their own sources. The metal-only layout missed the electrical limits, so release 1.3 is made
with new cells.

Release 1.4 repairs the age rule, trig_busy at a gate reopening, a ref reset inside an unwarned stop, and the
release of the kill, which is now timed on the root clocks (see Release 1.4). It is an ECO with new cells on the
routed database of release 1.3, with a third RTL patch and constraints of its own.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Unit (module)
     - Count
     - Clock
     - Job
   * - sample_input
     - 1
     - core
     - input registers, two per pin (one for the trigger path, one for the raw buffer), crossing index
   * - coef_store
     - 1
     - core
     - pedestal, gain and shift for 30 channels and 3 gain ranges in flip-flops, one parity bit per field
   * - linearizer
     - 15
     - core
     - subtract pedestal, multiply by gain, shift, saturate to 16 bits
   * - strip_adder
     - 3
     - core
     - sum of five channels, adder k serves strips k and k+3
   * - fir_filter
     - 3
     - core
     - FIR_TAPS-tap filter per strip, one delay line holds both strips
   * - peak_finder
     - 3
     - core
     - local maximum against the next crossing, peak threshold, fine-grain threshold
   * - tower_sum
     - 1
     - core
     - sum of the six strips, error bit, trig_word
   * - fast_cmd
     - 1
     - core
     - command decode, bunch counter, packet assembly and CRC-8 check
   * - config_regs
     - 1
     - core
     - triplicated control registers, error counters, register replies
   * - raw_writer, raw_buffer
     - 1, 1
     - core
     - SEC-DED encoding into four codewords per half-crossing, eight macros in four pairs
   * - event_builder
     - 1
     - core
     - accept queue of 16, reads and decodes five crossings, writes 78 words two at a time
   * - event_buffer
     - 1
     - core
     - two macros holding 13 event slots, and the drain that reads them into the FIFO
   * - async_fifo
     - 1
     - core to ro
     - 16 words with start and end marks, Gray pointers, reset handshake
   * - vote_request
     - 1
     - ro to core
     - request that carries readout vote errors to CNT_VOTE (release 1.1)
   * - readout
     - 1
     - ro
     - valid/ready output register, padding of a cut event
   * - mem_bist
     - 1
     - core
     - March C- test of all ten macros
   * - clock_supervisor
     - 1
     - ref
     - one gate controller (clock_monitor) each for clk_core and clk_ro
   * - clock_root, free_clock_root, reset_bank
     - 2, 1, 3
     - each
     - scan mux, root gate and enable synchronizers (clk_core, clk_ro), scan mux and always-open gate (clk_ref),
       four reset synchronizers per domain

FIR_TAPS is the sizing parameter of the design. It may be 4 to 6 and was set after the first full synthesis to the
value that brings the cell count nearest 40,000. That synthesis (slow corner, every register kept) gave 39,735 cells
at four taps, 41,825 at five and 43,383 at six, so FIR_TAPS is 4. One tap moves the total by about 1,800 cells, most
of it in the filters' multipliers and the triplicated weight registers.

Trigger path
------------

Cycles are register levels, counted from the cycle in which the first half of crossing n sits in the input registers
(cycle 0). The second half follows one cycle behind through the same units.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Unit
     - Registered in this cycle
   * - 0
     - sample_input
     - samples and frame bit, with the coefficients of each channel selected by gain code and half
   * - 1
     - linearizer
     - sample minus pedestal, clipped at zero, and the parity of the three fields
   * - 2
     - linearizer
     - product with the gain
   * - 3
     - linearizer
     - product shifted right and saturated to 16 bits
   * - 4
     - strip_adder
     - strip sum, saturated, and the filter weights of that strip
   * - 5
     - fir_filter
     - FIR_TAPS tap products
   * - 6
     - fir_filter
     - sum, shifted right by 7, saturated
   * - 7
     - peak_finder
     - rise flag f(n) > f(n-1)
   * - 8
     - peak_finder
     - f(n) held while f(n+1) leaves the filter
   * - 9
     - peak_finder
     - peak and fine-grain flags of n, with f(n)
   * - 10
     - tower_sum
     - partial sum of strips 0 to 2
   * - 11
     - tower_sum
     - strips 3 to 5 added, trig_word and trig_valid

The peak finder needs f(n+1), which arrives two cycles after f(n) because the filter alternates between two strips.
That look-ahead is cycles 7 to 9. trig_word(n) is registered in cycle 11, so the latency is 11 core cycles against the
limit of 15. The four spare cycles are a margin for wire stages that layout may need on the paths from the west-edge
sample pins and to the trigger pins on the notch. Any stage added later is counted against them.

Raw path and event building
---------------------------

The raw copy of the input registers is encoded into a write register (cycle 1), and port 0 of the eight raw macros
takes it at the end of cycle 1, so a row is in the macro two edges after its half was captured. The raw path carries
no latency target, and extra stages only move the write address offset.

The event builder runs a fixed 44-step schedule per event. Steps 0 and 1 read the two trigger rows of crossing n+8,
and ten reads between steps 2 and 35 fetch the sample rows of crossings n-2 to n+2. Decoded rows pass through a row
and carry register that cuts them into groups of four 16-bit samples, so that two event words are written per cycle.
The header and trailer are written last, once the stale, double-error and CRC results are known. The next event may
start at step 40, so events start at most 40 cycles (20 crossings) apart.

The drain reads one word per cycle from the event buffer into the 16-word async FIFO and stalls only when the FIFO
has fewer than three free entries (two reads in flight and the one being issued). The readout pops one word per
clk_ro cycle while ro_ready is high.

Memories
========

All ten macros are sky130_sram_2kbyte_1rw1r_32x512_8 (683.10 x 416.54 um, 512 x 32). Both ports of every macro are on
clk_core, port 0 for writes and port 1 for reads. Each macro sits in the wrapper ``sram_512x32``, which holds the BIST
muxes, deselects both ports in scan mode, registers the read data, and drives every address and mask pin from its own
buf_8 cell. The macro's Liberty allows only 40 ps of slew on those pins, so the floorplan places each driver beside
its pin.

The macro gives read data after the falling edge of the cycle that follows the read request. The wrapper registers it
at the next rising edge, so dout1 is valid two cycles after re1. The half-cycle path from the macro output to that
register rests on the macro's typical-only timing view, which the constraints derate by 10%, so its slack remains an
estimate.

Raw buffer
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Organisation
   * - Macros
     - eight, as four pairs, low macro codeword[31:0], high macro codeword[63:32]
   * - Row address
     - {crossing index[7:0], half}
   * - Pair p, p = 0 to 2
     - channels 4p to 4p+3 of the half (56 data bits)
   * - Pair 3
     - channels 12 to 14 (42 bits), the trigger bits and their present flag
   * - Depth
     - 512 rows / 2 halves = 256 crossings (6.39 us)

Fifteen 14-bit samples make 210 bits per half-crossing, which fill four codewords of 57 data bits with 18 bits to
spare, 15 of them in pair 3. Each codeword is an extended Hamming (64,57) code with six check bits at the power-of-two
positions and an overall parity bit in bit 0.

The event header carries the trigger word of the accepted crossing, and storing 256 past trigger words in flip-flops
would cost about 12,000 cells. Instead, trig(n) is written into pair 3's spare bits in the rows of crossing n+8,
12 bits in each half, with a present flag. trig(n) leaves the tower sum during crossing n+5, and a three-entry history
in the raw writer holds it until those rows are written.

A row is valid only if it has been written since the last break (core reset, clk_core restart or end of BIST). The
raw writer counts the crossings written whole since the last break, saturating at 256, and the builder zeroes and
flags any row older than that count or 254 or more crossings behind the newest sampled crossing. The two crossings
below 256 are a guard for the rows being written while the builder reads.

Event buffer
------------

An event covers crossings n-2 to n+2, which is 5 x 2 halves x 15 channels = 150 samples of 16 bits, or 75 words. Two
header words and one trailer make 78 words in all. The two event macros hold 1,024 words, and 1024 / 78 = 13.1, so the
buffer has 13 slots. Word w of slot s is in macro w mod 2 at row 39s + w/2, which uses rows 0 to 506. Slots are kept
by a count of complete events rather than by pointer comparison, because the read and write slot pointers are equal
both when the buffer is empty and when it is full.

Sizes and margins
=================

Area
----

Utilization is counted as standard cells, taps and macros over the area of the die's L, without fill and decap cells.
Over the core's L, about 10 um smaller on every edge (7.648 mm2), the same cells give 46.9%.

The outline was frozen at RTL freeze (commit bcdc8f5) from the routed area of that RTL on the first outline of 3775 x
2633 um (run r06). The width stays at 3775 um, because the five macro columns with their 60 um gaps and the west
strip already fill it. The height takes the rest, and it goes into the south band, since the notch keeps its
1800 x 1350 um. The congestion of the first routed layouts lay in the top channel under the notch, which the taller
band widens from about 130 to 200 um.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Value
   * - Standard cells and taps, routed (r06)
     - 0.732 mm2
   * - Ten macros
     - 10 x 683.10 x 416.54 um = 2.845 mm2
   * - Placed area
     - 3.577 mm2
   * - L at 46%
     - 3.577 / 0.46 = 7.777 mm2
   * - Notch
     - 1800 x 1350 um = 2.430 mm2
   * - Bounding box
     - 7.777 + 2.430 = 10.207 mm2
   * - Height at a width of 3775 um
     - 10.207 / 3.775 = 2703.8 um, rounded up to 2704 um
   * - Frozen outline
     - 3775 x 2704 um = 10.208 mm2 bounding box, 7.778 mm2 of L
   * - South band and west arm
     - 3775 x 1354 um and 1975 x 1350 um

The macros take 37% of the L before any logic is placed, so the cell area decides whether the outline holds. The
layout rebuilt on the frozen outline measures 46.13% (run r07), because its repair cells differ a little from those
of r06. The first outline, sized from the cell estimate, was 3775 x 2633 um with 7.510 mm2 of L, and the placed
design reached 47.6% on it (run r02).

Cell budget
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Unit
     - Cells
   * - Trigger path (coefficient store, 15 linearizers, strip adders, filters, peak finders, tower sum)
     - 25,620
   * - Event builder (accept queue, four decoders, packing, CRC-16)
     - 4,109
   * - Configuration registers and counters
     - 3,349
   * - Raw writer (four encoders)
     - 1,740
   * - Raw buffer (eight SRAM wrappers, 176 pin drivers)
     - 778
   * - Asynchronous FIFO
     - 802
   * - BIST
     - 592
   * - Readout
     - 529
   * - Input registers and crossing counter
     - 486
   * - Event buffer and drain (two SRAM wrappers)
     - 470
   * - Fast commands
     - 447
   * - Supervisor, clock roots, reset synchronizers
     - 151
   * - Top-level glue (output gating, vote-error collection)
     - 662
   * - Total at FIR_TAPS = 4
     - 39,735

The counts are from the first full synthesis at the slow corner, with every register kept, before scan and layout
buffering (the record is in the run table under ``runs/``).

Trigger latency
---------------

Eleven register levels, as in the cycle table, give trig_latency_cycles = 11 against the limit of 15.

Busy round trip and the room rule
---------------------------------

Let P be the accepts queued plus the events being built, and F the free event slots. An accept is reflected in
trig_busy at most 4 core cycles after it is captured, and the trigger system stops within 4 core cycles of seeing
trig_busy high (rule TR3). Both counts are cycles of the port clock, which the trigger system sees. When trig_busy is
seen high at an edge e, the decision behind it counted the accepts captured up to e - 4, and accepts can still be
captured up to e + 4. After the last decision that leaves trig_busy low, accepts can therefore be captured from
e - 4 to e + 4, and at one accept per crossing there are at most five of them, when the first falls in a second half
and the other four in the first halves of the next crossings. Each needs a free slot, and an accept is taken while
F - P >= 1, so busy must be high whenever F - P < 5. In the RTL the accept reaches trig_busy after 3 gated cycles,
one inside the bound.

A gate closure stretches that count, because the port clock runs on while the gated cycles stop. An accept captured
one or two gated cycles before a closure has not reached trig_busy_q when the gate closes, and the register still
shows its older value when the gate reopens. The restart cycle and the three gated cycles after it are therefore
forced busy at the output, so that trig_busy is high at every port sample from the fourth after the accept on, across
the closure.

Age rule
--------

A queued accept ages while the events ahead of it are built. Building an event takes about 39 cycles of reads and
writes (19.5 crossings), and events start at most 40 cycles apart, so we count 20 crossings per event. Let P0 be the
count of the last decision that leaves trig_busy low. As in the room rule, five accepts can follow it: the one that
raises the count, captured four cycles before trig_busy is first seen high, and four more in the cycles that TR3
still allows, in either half. The newest of them is therefore build P0 + 5, its own included, and finishes within
20 (P0 + 5) crossings. Its oldest crossing n - 2 is then at most L + 2 + 20 (P0 + 5) crossings old, plus 2 crossings
for the 4-cycle lag of the count behind the port. A row is stale at 254 crossings (256 rows less the guard of two),
so the age must stay at or below 253. For the count P of any decision that leaves trig_busy low:

::

   L + 20 (P + 5) + 2 + 2 <= 253, or L + 20 (P + 5) <= 249

trig_busy is therefore high when L + 20 (P + 5) > 249. The RTL compares P with (149 - L) / 20, which is the same
rule.

Accept latency range
--------------------

The builder reads the trigger rows of crossing n + 8. Counting the first half of crossing n as cycle 2n, the second
of those rows sits in the input registers in cycle 2n + 17 and is in the macro from cycle 2n + 19. An accept captured
in the first half of crossing n + L is decoded and queued, and with the builder idle its second trigger-row read comes
in cycle 2 (n + L) + 5 at the earliest. That read must not come before the write, so 2L + 5 >= 19, or L >= 7. We
specify L >= 10, which keeps three crossings of margin for later changes to either pipeline.

The age rule sets the upper end. With no event outstanding, L + 100 <= 249 allows L up to 149, and we support L up
to 149. The rule has no margin beyond those in its terms, which are 20 crossings counted per build against 19.5 and
the full lag of the count. At L = 149 trig_busy rises as soon as one event is outstanding, and at L = 150 and above
it does not fall. At the reset value L = 64 the rule allows P up to 4 (64 + 20 x 9 = 244), so bursts are absorbed
there.

Readout capacity
----------------

An event takes 78 clk_ro cycles, so the readout can send 64.0 MHz / 78 = 820 kHz of events against the required
500 kHz average, 61% of the link. The builder can start an event every 40 core cycles, 2.0 MHz, and the raw buffer
is read 12 times per event, so neither limits the rate. The register replies are single words and are ignored in
this count.

Restart timing
--------------

After a stop, the gate opens only when the supervisor has seen good status and a moving activity counter in two
consecutive clk_ref cycles. The worst case counted from the port clock's first edge after the restart:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - clk_ref cycles
     - core cycles
   * - Kill synchronizers release the counter copies, two core edges after the restart
     - 1
     -
   * - First clk_ref edge that reliably samples the moving counter
     - 1
     -
   * - Second synchronizer stage
     - 1
     -
   * - Second consecutive good sample
     - 1
     -
   * - Supervisor enable register
     - 1
     -
   * - Enable synchronizer on the root clock, one edge lost to metastability
     -
     - 3
   * - Latch gate passes the next edge
     -
     - 1
   * - Total
     - 5 crossings
     - 2 crossings

The first gated edge therefore comes at most 7 crossings after the port clock's first edge. The first whole crossing
is captured at that edge or one cycle later, and its trigger word appears 11 cycles after that, so trig_valid returns
at the fixed latency at most 7 + 0.5 + 5.5 = 13 crossings after the first edge, 3 inside the limit of 16. The first
row comes from the kill synchronizers, which hold the counters cleared for two root edges after a restart.

After a ref reset that clears the monitors (possible from 5 clk_ref cycles, certain from 8, see Supervisor) the
supervisor starts in its kill state, so the gates reopen later. The reset synchronizer takes 2 clk_ref cycles, the
hold 1 and the watch reset 1 more, the kill state 3, the kill synchronizers' release of the counters 1, the first
reliable sample of the moving counter 2 and its second stage 1, the two good samples 1 more and the enable register 1,
so the enable rises at most 13 clk_ref cycles after rst_ref_n rises, and the first gated edge follows within 2
crossings. trig_valid is back at the fixed latency at most 13 + 2 + 0.5 + 5.5 = 21 crossings after rst_ref_n rises,
also when clk_core restarts at the same moment. A ref reset shorter than 5 cycles leaves the monitors watching, and
the enable rises at the fourth clk_ref edge after rst_ref_n rises (two for the reset synchronizer, one for the hold
and one for the enable register), so trig_valid is back within 4 + 2 + 0.5 + 5.5 = 12 crossings. The limit of 16
crossings is for a restart of clk_core with clk_ref running and the supervisor out of reset; a ref reset is a reset of
the supervisor, and its own figure is the one given here.

Minimum stop
------------

When a clock stops without warning, the activity monitor closes its gate and clears the root's enable synchronizer
asynchronously (the kill). Counted from the last edge before the stop, in clk_ref cycles:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - By the end of cycle
   * - First reliable sample of the last counter value
     - 1
   * - Second synchronizer stage
     - 2
   * - Last movement seen
     - 3
   * - First comparison without movement
     - 4
   * - Second comparison without movement, kill registered
     - 5
   * - Kill held for two cycles and released
     - 7

The kill rises at most 5 clk_ref cycles after the last edge and is released 2 cycles later. A clock that restarted
before the kill rose would have its enable synchronizer cleared while it runs, which can cut a gated pulse. The
release is timed on the root clock by the kill synchronizers (Clock roots), so a clock that restarts while the kill is
high has the root's flops held cleared until two root edges after the kill falls, and its gate stays closed until the
supervisor reopens it. Every stop must last at least 8 clk_ref cycles (8 x 24.95 ns = 200 ns), the rule of release
1.0, which leaves three cycles over the kill's rise. This is a rule on the PLL and the serializer, stated in the
integration notes, because the block cannot enforce it. A ref reset that falls inside a stop does not clear the
monitor before it has killed that clock (see Supervisor).

Clocks, resets and restart
==========================

Clock roots
-----------

Each of the three functional clocks enters a clock_root. The root passes the port clock, or clk_scan when scan_mode
is 1, through a mux cell (the ungated root) and then through a latch clock gate (sky130_fd_sc_hd__sdlclkp_4, test
enable on scan_mode) into the domain's tree. The supervisor sends the gate enable as three copies (A, B and C), and
the root takes each copy through a two-flop synchronizer of its own on the ungated root clock. A majority cell
(sky130_fd_sc_hd__maj3_2, instantiated in ``majority_gate`` and kept by synthesis) drives the gate's enable pin from
the three synchronized copies. One complex gate holds its output while a single input changes and the other two
agree, which logic built by synthesis from separate gates would not promise. Its output is the root's gate_open.

The same root clock runs the domain's reset synchronizers and a 2-bit Gray activity counter that the supervisor
reads. The counter is held in three copies that each step on their own, and the supervisor judges the movement of
each copy on its own (see Supervisor), so a copy that an upset or a late release has moved needs no realignment.
The clk_core root also gives a one-cycle restart pulse that ends with the first gated edge after the gate opens.
Each of its three copies delays its own synchronizer's output, and gate_open with the vote of the delayed copies
gives the pulse. Nothing uses a restart of clk_ro, so that root is built without the copies (parameter
HAS_RESTART of clock_root).

clk_ref never stops, and its root (free_clock_root) holds only the scan mux and a gate cell whose enable is tied
high. The gate cell is kept so that the clk_ref tree starts from the same two cells as the gated trees, which are
balanced with it in shift mode.

The kill also comes as three copies. Each kill copy enters a reset synchronizer of its own on the ungated root clock
(``u_kill_sync_a`` to ``_c``, the reset_sync of the reset banks). The kill clears the synchronizer at once, and its
output releases the root's flops two root edges after the kill falls, so the clear nets behind it are synchronized
reset nets like the domains' own, timed for recovery and removal (Resets). Kill synchronizer A clears enable
synchronizer A, counter copy A and restart copy A and nothing else, and so on for B and C. These are 15 flip-flops in
the clk_core root and 12 in the clk_ro root. While scan_mode is 1 the root ignores every kill copy, each through a
gate of its own, because the kill flops sit on a scan chain and would otherwise clear the root's flops in the middle
of a shift, and the synchronizer's scan bypass holds its output released.

Every flop that a kill synchronizer clears is thus an enable synchronizer stage, a restart copy fed straight from
that synchronizer, or a counter copy fed from itself. The sign-off's crossing check requires this structure of the
flops behind each kill. On the synthesized netlist of 9e75b45, where the counter copies stepped from their vote
and the restart copies took gate_open, it failed the kill entries.

The reset synchronizers and the enable synchronizers are ordinary sinks of the tree and are balanced with its leaves. In
shift mode every register is clocked by clk_scan through the three roots, and the three trees are balanced to one
latency, so that skew and insertion delay can be judged over all clk_scan sinks together.

Supervisor
----------

The supervisor on clk_ref has one clock_monitor per supervised clock. It synchronizes the status input (pll_lock or
ser_trained) and the three copies of the activity counter. Each copy is moving when its sample differs from that
copy's previous sample, and the counter is moving when at least two copies are.

Every register of the monitor is held in three copies, on reset trees A, B and C for the enable copies and on the
watch resets A, B and C for the others (see below). The status input has three
two-flop synchronizers, every bit of every counter copy has its own, and the state machine reads the bitwise vote
of the three status samples. When the status changes, the copies may resolve it on different edges, and the vote
then gives the old or the new value, as a single synchronizer would. The state is a tmr_reg. Each counter copy has
its previous sample on the reset tree of its own letter, loaded from its own synchronizers and cleared to 00 in KILL.
Enable and kill leave from ``tmr_fanout``, three flops each that load the same next value and go to the root
separately, never through a voter, because a synchronizer's first stage and an asynchronous clear must each see one
register. CNT_VOTE counts a disagreement of the state, enable and kill copies, but not of the synchronizers, whose
copies may differ for one cycle whenever their input changes, nor of the previous samples, which differ whenever the
counter copies stand apart. A supervisor disagreement is held as a request on clk_ref until the core side has seen
it, so it is counted even when it comes while clk_core is stopped or its gate closed (the interface specification,
CNT_VOTE). The request is held in three copies since release 1.3 (see Fix of release 1.3).

The movement is voted per copy, not by voting the three counts bit by bit, because the copies need not stand on
the same count. clk_core runs at exactly twice clk_ref, so with a fixed phase a core edge can fall in the first
stages' sampling window at every sample, and each copy then resolves its changing bit to the old or the new count
on its own. Take copy C one step behind A and B, and let the bitwise vote read 01 at one sample. At the next, A and
B take the new count 00 and C the old count 11, and an upset of A's bit 0 in its second stage makes A read 01: the
vote is 01 again. At the sample after, A and B read 01 and C 00, and the vote is once more 01. Two samples without
movement close the gate and kill the running clock, which drops about 16 gated pulses and raises a false restart.
With copy A a step ahead and C a step behind, the window alone gives the same result without any upset. Against
its own previous sample a copy moves one to three steps per clk_ref cycle at clk_core and one or two at clk_ro,
whatever its offset and however its samples resolve, and never four, which the 2-bit Gray code would show as none.
One upset of a synchronizer stage or a previous sample spoils the movement of one copy for at most two comparisons,
and the other two copies outvote it.

.. list-table::
   :header-rows: 1
   :widths: 15 50 15

   * - State
     - Leaves when
     - To
   * - OPEN
     - no movement in two consecutive samples
     - KILL
   * - OPEN
     - status low, or the hold
     - CLOSED
   * - CLOSED
     - no movement in two consecutive samples
     - KILL
   * - CLOSED
     - status high and moving in two consecutive cycles, and no hold
     - OPEN
   * - KILL
     - after two cycles, three after a watch reset
     - STOPPED
   * - STOPPED
     - status high and moving in two consecutive cycles, and no hold
     - OPEN

The enable is high only in OPEN, and the kill, which clears the root's kill synchronizers and through them its enable
synchronizers and activity counters, only in KILL. A warned stop (status falls first) closes the gate through the
synchronizer before the clock stops. An unwarned stop is caught by the activity monitor, and the kill keeps the first
edges after the restart out of the core, because the synchronizer would otherwise still hold 1.

A ref reset clears the three enable copies at once. Three hold flops (hold_a to hold_c in clock_supervisor), set by
the reset trees A, B and C and cleared one edge after the reset ends, are voted into a hold that moves OPEN to CLOSED
and keeps CLOSED and STOPPED from opening. The watch resets clear everything else in the monitors: the synchronizers,
the previous samples, the state and the kill copies. Each watch reset is the inverted output of the last flop of a
delay line of its own letter, WATCH_CYCLES = 10 flops on clk_ref that shift in the hold and have no reset, because
they must count inside the reset, and scan mode holds it released. The monitors thus go on watching both clocks
through the first ten clk_ref edges of a ref reset. The watch reset is asserted at the tenth edge after rst_ref_n
falls (the eleventh when the line's first stage misses the first edge) if the hold is still up, and released one edge
after the hold, since the line clears behind it. The hold lasts until the third edge after rst_ref_n rises, so a ref
reset of 8 clk_ref cycles (200 ns) or more always clears the monitors, one shorter than 5 cycles (125 ns) never does,
and one in between may or may not. The watch reset comes from one flop and not from a gate that also takes the reset
tree, because such a gate could glitch when the line fills at the edge where the tree is released.

This matters for a clock that stops without warning just before the ref reset, or while its gate is closing. Its
enable synchronizers still hold 1, so without a kill its first edges after the restart would pass the gate, with
outputs not forced and no restart pulse. A monitor cleared at once by the reset would lose the kill that it was about
to raise, for example with a ref reset 31 ns after the last clk_core edge and a restart 345 ns after it. Ten edges
cover these cases. A running clock's gate closes through its enable synchronizers within three root edges of the
enable's fall (37.4 ns at clk_core, 46.9 ns at clk_ro, one edge lost to metastability), and a clock that stops before
that is killed within 5 clk_ref cycles of its last edge (Minimum stop). That kill is registered at most 46.9 + 5 x
24.95 = 171.7 ns after rst_ref_n falls, by its seventh clk_ref edge. The watch reset is asserted at the tenth edge at
the earliest, so each such kill lasts at least two cycles. A clock that stops after its gate has closed holds 0 in its
synchronizers, and the enable stays low through the reset, so it can restart at any time inside the reset and no edge
reaches the core.

A ref reset that clears the monitors leaves them in KILL. The kill rises at the first edge after the watch reset ends,
when every enable synchronizer has held 0 for at least ten clk_ref cycles or sees no edge, so it cuts no pulse, and
the kill synchronizers release the roots in step with their clocks. From reset the kill lasts two cycles, and the
monitor leaves KILL one cycle later than after a stop, once the activity synchronizers hold samples taken after the
clear. A ref reset that does not clear them leaves the monitors watching. They have sampled status and movement
through the reset, so they reopen the gates at the first edge after the hold ends. Either way the core gate reopens
through its restart pulse, so both restarts behave as after a stop. The delay lines are defined only once a reset has
lasted ten edges, so rst_ref_n must be held for at least twelve clk_ref cycles (300 ns) at power-up (integration
notes).

The counter copies may leave their kill synchronizers' clear one edge apart, so copies A and B can take their first
step one edge before C and stand a step apart until the next kill. The per-copy movement vote above tolerates that
offset.

Outputs while a gate is closed
------------------------------

The gate_open of each root, the majority of its enable synchronizers, also gates the outputs. trig_valid is ANDed with
the core root's and trig_busy ORed with its inverse, and ro_valid is ANDed with the readout root's. A receiver whose
own clock still runs therefore never takes a frozen word twice, and the trigger system holds its accepts while the
core gate is closed.

Restart
-------

State is held through a stop. The restart pulse marks a break for the units that depend on continuity. The trigger
path drops the words in flight and restarts its error-bit history, the raw writer restarts its valid count, the
packet assembler is cleared, and the bunch number becomes unsynchronized until the next BC0.

Single upsets
-------------

An upset of any one flip-flop of the supervisor or of a root's enable path, while the port clock runs, leaves the
gated clock as it is: no pulse is cut short, dropped or added, and no restart pulse rises. Each register is held in
three copies, and the vote of the other two carries the gate while one copy is wrong. A copy's wrong value lasts
until its next edge or clear, except in a counter copy, which stays a step off and is still voted right. No register
on the path is left single.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Register
     - Copies
     - An upset of one copy
   * - status synchronizers (monitor)
     - 3, two stages each
     - outvoted for one clk_ref cycle
   * - activity synchronizers (monitor)
     - 3 per counter bit
     - outvoted for one clk_ref cycle
   * - previous samples (monitor)
     - 3, one per counter copy
     - that copy's movement is wrong for one comparison, and the other two outvote it
   * - state (monitor)
     - tmr_reg
     - outvoted and rewritten at the next clk_ref edge
   * - enable (monitor)
     - 3, tmr_fanout
     - one root synchronizer copy is wrong for at most one clk_ref cycle and two root cycles, and the majority
       cell holds
   * - kill (monitor)
     - 3, tmr_fanout
     - clears one synchronizer, counter and restart copy until the next clk_ref edge, and the majority cell and
       the votes hold
   * - enable synchronizers (root)
     - 3, two stages each
     - outvoted by the majority cell
   * - activity counter (root)
     - 3, each stepping on its own
     - the copy stays one step off until the next kill, and its own movement shows from the next sample on
   * - restart register (root)
     - 3, each after its own synchronizer
     - outvoted

With single registers, as before this change, an upset of the status synchronizer, the enable flop, the kill flop
or the enable synchronizer closed the gate for a few cycles, and one of the restart register raised a false
restart. The activity counter, its synchronizers and the previous sample were nearly safe alone, because an upset
there shows as one sample without movement and the monitor needs two in a row to kill. An upset of an activity
synchronizer's second stage, though, spoils two comparisons (the sample and, one cycle later, the previous
sample), and with a metastable neighbouring sample both can show no movement. The counter also needs a clear, and
clearing it from one kill copy alone would leave that copy as a single point. All three are triplicated for these
reasons.

The upset record (``tests/upset``, ``make upset-record``) upsets each of the 123 registers of this path at four
phases of its port clock while the workload runs, and checks the gate outputs, the restart pulse and the bench's
words and latency. Its window case (``make upset-window``) sets clk_core so that an edge falls in every sampling
window, places the counter copies out of step and lets each first stage resolve either way, with at most one upset.

What remains single is the clock path itself: the mux cell, the gate cell and the tree. The latch inside
sky130_fd_sc_hd__sdlclkp holds the enable while the root clock is high and follows it while the clock is low. An
upset of that latch in the high phase ends the gated pulse at once (a flip to 0), or starts a pulse part of the way
into the high phase of a closed gate (a flip to 1), and the latch takes the enable again at the falling edge. In the
low phase the enable drives the latch and the gated clock is low, so an upset there has no effect. The window is
therefore the high phase, half of every period: 6.238 ns of 12.475 ns for clk_core, 7.812 ns of 15.625 ns for
clk_ro and 12.475 ns of 24.950 ns for clk_ref. One latch per root stays exposed for 50% of the time. The clk_ref
latch matters more than the others, because its enable is tied high and its gated clock runs every copy of the
supervisor. A flip to 0 in its high phase cuts a clk_ref pulse for all three copies at once, and a register whose
clock pin sees the runt pulse may or may not take its data. Before the triplication the same latches were exposed,
and besides them six single flip-flops on each supervised clock's path (two status synchronizer stages, enable,
kill and two enable synchronizer stages) could close the gate at any time.

Three more points are shared by the copies. The scan_mode net drives the select of all three root muxes and the
test enable (SCE) of all three gate cells. A transient on it in functional mode switches the muxes to clk_scan,
which is low, so a pulse that it meets is cut short at all three roots. One that holds at a rising edge also reaches
the latch of a closed gate through SCE, and a running clock then passes a whole pulse. A transient at the
majority cell's output reaches the latch only while the clock is low, and only one that still holds at the rising
edge matters: it drops the next pulse of an open gate or adds one to a closed gate. A transient in the monitor's
shared next-state logic that meets a clk_ref edge loads the same wrong value into all three enable or kill copies, as
in every tmr_reg of the design, whose copies share one next-state logic.

Resets
------

Each domain has its own reset port and a reset_bank of four synchronizers on its ungated root clock. A, B and C drive
the three copies of every triplicated register and D drives everything else. The port net reaches only the four
synchronizers, placed at the pin. Sign-off asks for a buffer behind every digital input port, so the port net
drives four buffers, one for each synchronizer's clear pin, and no cell is shared between the A, B and C trees
from the pin onwards. Each synchronizer's first stage also has a tie cell of its own, because one tie shared by
the four first stages would be a common point of the trees. In scan mode the synchronizer outputs are forced
inactive, so the tester holds every register out of reset. The forcing gates of A, B and C share the scan_mode net,
but a transient there can only hold the trees out of reset, never clear a copy.

A reset net is the net from a reset synchronizer's output, or from the last flop of a watch delay line, through its
scan bypass gate and the buffers of its tree, to the clear and set pins that it releases. There are twelve for the
trees A, B, C and D of clk_core, clk_ro and clk_ref, six from the kill synchronizers of the clk_core and clk_ro roots,
which clear the 27 flip-flops of the roots' enable synchronizers, restart copies and activity counters, and three from
the supervisor's watch delay lines, which clear the clock monitors' copies of their letter. The reset that a domain
carries into the other side of the async FIFO is a handshake of levels through two-flop synchronizers, and the far
side clears its own pointer from its own tree, so no reset net crosses between clocks. Every reset net is timed for
recovery and removal at every corner (ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95) in both modes, and no timing
exception matches any of them. For this reason shift mode holds scan_mode at the root muxes and root gates only, not
at its port, because a constant at the port would pass the bypass gates and remove every check on the trees. The port
is timed as a scan input instead. ``make reset-timing`` measures this on the routed layout and fails if any exception
matches a reset-tree pin or any such pin lacks either check.

Two other kinds of net clear registers asynchronously. They are the asynchronous inputs of synchronizers, so they are
bounded as crossings, with the reason in the SDC and a ``[[crossing]]`` entry in the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Nets
     - Clear pins
     - Bound
   * - rst_core_n, rst_ro_n, rst_ref_n
     - both stages of the port's four reset synchronizers, placed at the pin
     - at most 2 ns from the port (``set_max_delay -ignore_clock_latency``), hold check cut, in both modes
   * - the supervisor's kill copies, on clk_ref
     - both stages of the three kill synchronizers of the clk_core root and of the clk_ro root
     - at most 12.475 ns, the bound of every crossing from clk_ref, hold check cut, in both modes (in shift mode by
       a bound of its own on the kill synchronizers' clear pins, since all registers are then on clk_scan)

A release on a port net or a kill net that meets a clock edge is absorbed by the synchronizer's second stage.

The four synchronizers of a domain can release on different edges, one cycle apart, because the port's release is
asynchronous. A triplicated register whose copy A leaves reset one cycle before B and C is outvoted for that cycle,
and CNT_VOTE can count that one mismatch. A reset is over when the last of the four has released, and the first cycle
after a reset is counted from that edge.

Each domain's reset also reaches the other side of the async FIFO through a handshake. The side in reset raises a
level. The other side stops transfers, clears its own pointer on its own clock and answers with a level of its own.
The FIFO reopens only after both sides have seen the handshake complete, so neither side ever samples a pointer that
the other side is clearing, and a stopped clock on either side only delays the reopening.

Triplication
============

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Triplicated (tmr_reg)
     - Not triplicated
   * - every rw control register
     - datapath and pipeline registers
   * - every state-machine state register
     - coefficients (parity per field)
   * - crossing index, bunch number, event number
     - FIFO storage and Gray pointers
   * - accept queue pointers, FIFO handshake states
     - accept queue storage
   * - every register of the supervisor, the enable synchronizers and activity counters of the clk_core and clk_ro
       roots, the clk_core root's restart register
     - error counters
   * - request, pending, synchronizer and seen flops of the readout vote request (release 1.1) and of the
       supervisor's vote request (release 1.3)
     - the count registers of the two vote requests

A tmr_reg holds three copies and computes the next state from the majority vote, so a flipped copy is rewritten at
the next edge. Its mismatch output feeds CNT_VOTE. Control is triplicated because an upset there persists, as a
wrong setting or a hung state machine, while an upset in the datapath spoils one trigger word or one event, and the
stored samples have SEC-DED. The coefficients are 2,520 bits, the largest register set in the design, and
triplicating them would add two flip-flops and a voter per bit, about 7,500 cells. Parity detects an upset instead,
marks the trigger words that used it and counts it, and the configuration system rewrites the coefficient. The same
split of triplicated control and unprotected datapath is described in Low-power SEE hardening techniques and error
rate evaluation in 65nm readout ASICs (section SEE hardening at RTL level).

The three copies of a register are reset by the A, B and C trees, which share no cell, so one transient on a reset
net clears at most one copy. Synthesis keeps every copy, because merging equal registers would fold the three into
one.

The two vote requests are control state, so their request and pending flags, their synchronizers and their seen flops
are held in three copies on trees A, B and C of their own domains, the readout's since release 1.1 and the
supervisor's since release 1.3. Releases 1.0 to 1.2 held the supervisor's request in single flip-flops on the D trees
of clk_ref and clk_core. The requirements triplicate control registers and state machines with voted feedback, and a
request can wait through a whole clock stop, so an upset of a single flop there would lose a count or add one. The
request and pending copies load their next state from the vote of all three. The seen copies load the vote of the
three request synchronizers, so a flipped copy is rewritten at the next edge in both cases. The synchronizer copies
carry no feedback and are voted where they are read, and each acknowledge synchronizer reads the second stage of its
own request synchronizer. The one-cycle count registers and CNT_VOTE stay single on core tree D, like the other error
counters. A count register holds a request's count for one core cycle only, so an upset there adds or drops one count,
as an upset in the counter's own path does. The reset-tree check must cover the copies on trees A, B and C in each ECO
layout, the 21 new flops of release 1.1 and the 21 flip-flops of the supervisor's request in release 1.3, as it
covers every other copy.

Vote error collection
---------------------

Every triplicated register has a mismatch output. Those of the core domain are ORed into one signal that
config_regs registers and adds to CNT_VOTE, so a core disagreement steps the counter at the second core edge after
it, and disagreements in one core cycle count one. The supervisor's and the readout's mismatches are registered in
their own domain before they cross, so a combinational glitch of a voter is never counted. A supervisor mismatch
then raises a request on clk_ref that waits for the core side (see Supervisor). That request works as the readout's
below, with clk_ref in place of clk_ro, but the supervisor's mismatch enters its next state directly, as the copies'
own mismatch does. It is held in three copies since release 1.3, while releases 1.0 to 1.2 held it in single
flip-flops (see Fix of release 1.3).

In release 1.0 the registered readout mismatch (ro_vote_error_q) crossed through one two-flop synchronizer on the
gated core clock, so a mismatch that came and went while the core gate was closed was lost. Release 1.1 replaces
that synchronizer with vote_request, a four-phase handshake in three copies.

1. ro_vote_error_q, or a disagreement of the request and pending copies, raises the request at the next clk_ro edge
   when neither the request nor its acknowledge is up. Otherwise it sets the pending flag. The copies' own mismatch
   enters the next state without a register, so it raises the request one clk_ro edge earlier than a readout
   mismatch does.
2. Each request copy crosses to clk_core through a two-flop synchronizer of its own, on core tree A, B or C. The
   seen copies load the vote of the three second stages, and a request that is new to them sets the count register
   for one cycle.
3. The second stage of each request synchronizer also crosses back to clk_ro through a two-flop synchronizer of its
   own, on readout tree A, B or C, as the acknowledge. When the vote of the three acknowledges is up, the request
   falls. Once the acknowledge has fallen too, a pending flag raises the next request and clears.

The acknowledge is taken from the second stage and not from the seen copies. The request then falls only once the core
side holds it in a register that keeps it through a stop of clk_core, and the seen copies take it from there at the next
core edge whatever the readout side does. The acknowledge also stays up as long as the core side holds any request from
the second stage on, so a new request never rises while the second stage still holds the old one. An acknowledge taken
from the seen copies lost a count. With the request in the second stage but not yet in the seen copies when clk_core
stopped, a readout reset during the stop let the acknowledge fall, a new disagreement raised the next request, and the
second stage never went low between the two requests.

The count register also takes a disagreement of the seen copies. The synchronizer copies are not compared, because
they may resolve a rising request one edge apart. Both directions are ordinary synchronizer crossings and fall under
the bound between the functional clocks (see Timing exceptions).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - clk_ro edges
     - core edges
   * - ro_vote_error_q registered
     - 1
     -
   * - Request raised
     - 1
     -
   * - Request synchronizer, one edge lost to metastability
     -
     - 3
   * - Seen copies and count register
     -
     - 1
   * - Step register in config_regs
     -
     - 1
   * - CNT_VOTE
     -
     - 1

With both clocks running and no handshake in progress, CNT_VOTE therefore steps at most 2 x 15.625 + 6 x 12.475 =
106.1 ns after the disagreement. The handshake is counted in clk_ro edges after the request rose, because the
readout side acts only at its own edges.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step, one edge lost to metastability in each synchronizer
     - clk_ro edges
     - Total
   * - Second stage holds the request (third core edge, 37.4 ns), first acknowledge stage takes it
     - 3
     - 3
   * - Acknowledge up
     - 2
     - 5
   * - Request falls
     - 1
     - 6
   * - Second stage drops the request, first acknowledge stage takes it
     - 3
     - 9
   * - Acknowledge down
     - 2
     - 11
   * - Next request raised by the pending flag
     - 1
     - 12

Without a lost edge the request falls at the third or fourth clk_ro edge. The pending flag thus raises its request at
most 12 x 15.625 = 187.5 ns after the request before it rose. That request rose at most one clk_ro period after a
disagreement that sets the pending flag, so CNT_VOTE counts the disagreement at most 13 x 15.625 + 6 x 12.475 = 278.0 ns
after it. Disagreements during a handshake share the one pending flag, so a burst counts two per handshake at most. A
request waits through a stop of either clock and is counted once, because the core side counts only a request that is
new to its seen copies.

The readout reset clears the request and pending copies and sets the acknowledge synchronizers to 1. The core reset
clears the request synchronizers, the seen copies and the count. A request that the first synchronizer stage has not
taken at a readout reset is lost, and one still up and unacknowledged when a core reset is released is taken again and
counted in the cleared counter. The acknowledge synchronizers leave the readout reset at 1, not 0, because the core side
may still hold the last request in the second stage (during a clk_core stop, or for a few core cycles after a short
readout reset). An acknowledge synchronizer that started at 0 would take that stale acknowledge and withdraw the next
request before the core side saw it. Starting at 1, the readout side waits until the second stage has dropped the old
request and the true acknowledge has fallen, and a disagreement in the meantime waits in the pending flag. A request
that only the first stage holds through a clk_core stop is counted at the restart, together with a request raised after
a readout reset in the stop. The bounds above hold for a disagreement that meets no reset. The interface specification
(CNT_VOTE) gives the outcome of each reset case and its time limits.

Timing exceptions
=================

The constraints (``constraints/loess_tpg_func.sdc`` and ``constraints/loess_tpg_shift.sdc``, and their copies in
``constraints/eco4`` for release 1.4, which differ in the kill's bound in shift and in comments) hold no blanket
false path and no clock group. Each exception carries its reason beside it in the SDC. The classes are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Exception
     - Why it holds
   * - case analysis on scan_mode, scan_en and scan_in
     - They select the mode. In func scan_mode and scan_en are 0 at the ports. In shift scan_en is 1 at the port and
       scan_mode is held at 1 only on the root muxes' select and the gates' test enable, so that the reset
       synchronizers' scan bypass does not make the reset trees constant and their recovery and removal stay timed.
       scan_mode itself is then timed as a scan input.
   * - set_max_delay with the hold check cut, from the supervisor's kill flops to the reset pins of the roots'
       kill synchronizers, in shift
     - An exception inside one clock (clk_scan). Each root flop is cleared only through a clear net that is held
       released while scan_mode is 1, which ``checks/scan_kill_proof.tcl`` proves on the RTL, so the kill cannot
       reach a reset pin in shift. The bound keeps the kill's functional crossing bound.
   * - set_max_delay with the hold check cut, between every pair of functional clocks
     - The three functional clocks are asynchronous. Every crossing goes through a two-flop synchronizer or is
       a FIFO word qualified by a synchronized Gray pointer, so only the delay up to the first stage matters. It is
       bounded to one core period.
   * - set_max_delay with the hold check cut, from the reset ports and from pll_lock and ser_trained
     - These inputs are asynchronous. Each reaches only the clear pins (resets) or the first stage (status) of its
       synchronizers, which release or sample on their own clock.
   * - false paths from the functional inputs and to the functional outputs in shift
     - An exception inside one clock (clk_scan). With scan_en at 1 every flip-flop of the design is a scan
       flip-flop that captures its scan input, so no functional input reaches a captured data pin, and the tester
       ignores the functional outputs while the chains shift. Shift mode times the scan paths alone.
   * - false path to scan_out in func
     - An exception inside each functional clock. With scan_en at 0 no flip-flop takes its scan input and scan_out
       shows the last register of each chain, which nothing outside reads in func. The chain outputs are timed in
       shift, where the tester reads them.

Floorplan
=========

Outline
-------

The die is the L with vertices (0, 0), (3775, 0), (3775, 1354), (1975, 1354), (1975, 2704) and (0, 2704) in um, frozen
at RTL freeze (see Area). The notch above (1975, 1354) belongs to the PLL, the link receiver and the serializers, and
no shape of ours on any layer, power straps included, enters it. Metal over the PLL's inductor would shift its
frequency. The core area is the same L, about 10 um inside every edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Content
   * - South band, 3775 x 1354 um
     - two rows of five macros, with a bottom channel of at least 100 um, a middle channel of at least 200 um and a
       top channel of about 190 um under the notch
   * - Bottom channel
     - encoders and write registers of the bottom raw macros, beside their port-0 pins
   * - Middle channel
     - event builder, decoders and BIST, facing every raw read port and the event macros' write ports
   * - Top channel
     - write registers of the upper raw macros (columns 1 to 3), and under the notch the event macros' read data,
       drain, async FIFO and readout, beside the readout pins
   * - West arm, 1975 x 1350 um
     - trigger path from the sample pins to the trigger pins, coefficient store, configuration, clock roots and
       supervisor near the inner corner

Macros
------

Column 1 stands 40.48 um off the core's west edge, because its port-0 address pins face west and their drivers must
sit within about 30 um of them. Flush with the edge, the nearest free rows were 149 to 206 um away. The column pitch
is 743.36 um (683.10 um plus 60 um, rounded up to the met4 pitch of 0.92 um), and the gap between columns 2 and 3 is
27.6 um (30 met4 pitches) wider, 87.86 um, so the five columns end at x = 3734.7 um and leave 30 um east of column 5
for the drivers of its east-facing address pins. The raw writer's registers sit in the top channel west of that
gap, so the write data of pair 2's low macro and of both pair-3 macros, and the event builder's nets to the top
channel, cross the top row there. At 60 um that gap ended global routing with up to 585 gcell edges above capacity
(runs r13 and r14).
The rows stand at y = 115.41 and 736.25 um, each on a met3 track offset. Their top edges lie 0.65 and 0.49 um above
the 6.9 um global routing grid, the nearest to 0.8 um among the eleven track positions tried.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Column
     - Bottom row (R0)
     - Top row
   * - 1
     - raw pair 0 low
     - raw pair 0 high (MX)
   * - 2
     - raw pair 1 low
     - raw pair 1 high (MX)
   * - 3
     - raw pair 2 low
     - raw pair 2 high (MX)
   * - 4
     - raw pair 3 low
     - event even (R0)
   * - 5
     - raw pair 3 high
     - event odd (R0)

Port 0's data pins are on the macro's south edge and port 1's on its north edge. Mirroring the upper raw macros puts
their write ports on the top channel and their read ports on the middle channel, so every raw read port faces the
middle channel together with the event macros' write ports, and the event macros' read ports face the top channel.
Soft blockages over the gaps keep the placer's logic out while the pin drivers and repair buffers can still go
there. Seven of the nine port-1 address pins are on the east and south edges of the macro, away from the middle
channel, which is why every address driver is placed by script beside its pin.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Edge
     - Ports
     - Layer, pitch
   * - West edge
     - smp_frame, smp_data[209:0], centred on the height of the inner corner (y = 1354 um), over about 574 um
     - met3, 2.72 um
   * - Notch, west-facing edge
     - clk_core, clk_ref, clk_scan, rst_core_n, rst_ref_n, pll_lock next to the inner corner, then fc_data[7:0],
       trig_valid, trig_busy, trig_word[23:0]
     - met3, 10 um
   * - Notch, north-facing edge
     - clk_ro, rst_ro_n, ser_trained next to the inner corner, then ro_ready, ro_valid, ro_sop, ro_eop, ro_data[31:0]
     - met2, 10 um
   * - South edge
     - scan_mode, scan_en, scan_in[i] beside scan_out[i], below the inner corner
     - met2, 10 um

clk_scan enters beside clk_core so that its insertion delay matches the functional trees in shift mode. Scan chains
stay inside one tree, six on clk_core, one on clk_ro and one on clk_ref, and never end on a synchronizer's first
stage.

Power and routing
-----------------

Signals use met1 to met4. The power grid has met1 rails, vertical met4 straps (1.6 um wide, 27.14 um pitch) and
horizontal met5 straps (1.6 um, 27.2 um pitch) that end in pins at the die edge. The met5 straps cross the macros,
whose obstructions stop at met4, and connect to the macros' supply pins, which run upright on met4 along their east
and west edges. The static IR drop target is 3% of 1.60 V per rail, 48 mV, with 6 mW per macro.

Spare cells
===========

Release 1.2 carries spare gates and flip-flops across the layout, so that a fault found after tapeout can be fixed by
a change of metal and vias alone. They serve no function in release 1.2. Their inputs are tied, their outputs drive
nothing, and the sign-off equivalence proves the 1.2 layout equal to the netlist of release 1.1 with them in place.
Release 1.3 is the first such fix and takes 42 of them (see Fix of release 1.3).
They are not logic added to reach a size: they are held out of the cell budget, and a target on the cell area keeps
their number to the one derived here. Every cell of the layout therefore still serves the function, either now or
as the reserve from which a later fix of the function is built without new base layers.

Likely fixes
------------

The fixes that this design's structure makes likely set the mix.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fix
     - Cells it needs
   * - A triplicated control register, added or with a new reset value
     - three flip-flops with asynchronous clear (or set) on reset trees A, B and C, a majority cell, two XOR2 for
       its mismatch term
   * - A synchronizer stage
     - one or two flip-flops of the wanted reset value on the receiving clock
   * - A missed qualifier or an inverted enable in a control cone
     - NAND2, NOR2, an inverter, AOI21 or OAI21
   * - A select in a data path
     - MUX2
   * - A parity or compare bit
     - XOR2
   * - A long new net
     - a buffer

Every control register of the layout is a sdfrtp_1 or sdfstp_1 after the scan swap, so the spare flip-flops are the
same two cells. A fix that takes one can keep full scan by wiring its SCD and SCE in metal as well.

A spare flip-flop is of use only where a clock tree leaf is near, because a long clock wire would spend the skew
margin. The 1.1 layout has flip-flop clock leaves over the west arm, the inner corner and parts of the middle channel,
and none over most of the band, whose logic is address drivers and repair buffers. A unit therefore has a gate part,
which every cluster holds, and a flip-flop part, which a cluster holds only where a flip-flop clock leaf driver lies
within 200 um of it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Cell
     - Gate part
     - Flip-flop part
     - For
   * - sky130_fd_sc_hd__sdfrtp_1
     -
     - 3
     - a triplicated register, or two synchronizer stages
   * - sky130_fd_sc_hd__sdfstp_1
     -
     - 1
     - a register or synchronizer stage that resets to 1
   * - sky130_fd_sc_hd__maj3_1
     - 1
     -
     - the voter of a triplicated register
   * - sky130_fd_sc_hd__xor2_1
     - 2
     -
     - a mismatch term, a parity or compare bit
   * - sky130_fd_sc_hd__mux2_1
     - 2
     -
     - a data-path select
   * - sky130_fd_sc_hd__nand2_1, nor2_1, inv_2
     - 2 each
     -
     - control-cone gates
   * - sky130_fd_sc_hd__a21oi_1, o21ai_1
     - 1 each
     -
     - control-cone gates
   * - sky130_fd_sc_hd__buf_4
     - 1
     -
     - a long new net
   * - sky130_fd_sc_hd__conb_1
     - 1
     - 4
     - tie cells, one for the gates and one for each flip-flop

A gate part is 14 cells of 90.1 um2 with its tie cell of 3.8 um2, 93.8 um2 in all. A flip-flop part is four cells of
127.6 um2 with four tie cells of 15.0 um2, 142.6 um2 in all.

Clusters
--------

A unit is placed as one cluster. Every logic cell of the layout lies within 300 um of a cluster, measured from the
cell's origin to the mean position of the cluster's spare cells along x plus y. Every cluster holds every gate type,
so 300 um is also the distance to the nearest spare gate of each type. Every flip-flop of the design lies within
300 um of a cluster with a flip-flop part. A new net of 300 um on met2 and met3 is about 60 fF, which a spare buf_4
drives in 0.33 to 0.43 ns at the slow corner (the Liberty table, by input slew), a small part of any period here.
A tighter rule would mostly add clusters to the column gaps between
the macros, which hold a few hundred drivers and repair buffers over long distances and are the least likely place
for a fix.

The clusters are computed from the final DEF of release 1.1 by ``flow/scripts/spare_plan.py``. It covers the logic
cells from the densest point outwards, always adding a cluster at the cell farthest from the clusters so far, until
every cell is within 280 um. Each cluster then moves to the mean of the cells that it serves for as long as the cover
still holds. Last, it moves by up to 20 um to the nearest 40 x 40 um window that holds twice its area in fill cells,
so that the legalizer keeps the cluster together in the dense parts of the west arm. A cluster that serves more than
2,500 logic cells gets a second unit. On the 1.1 layout this gives 64 clusters with 71 gate parts and 41 flip-flop
parts, 1,158 spare cells (1.9% of the 59,796 logic cells) and 235 tie cells. The regions follow the data flow.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Region
     - Where (um)
     - Logic
   * - Inner corner
     - within 400 of the notch corner (1975, 1354), along x plus y
     - clock roots, reset synchronizers, supervisor, configuration
   * - West edge
     - x below 300, above the top macro row
     - sample input registers
   * - West arm
     - the rest of the arm above the top macro row
     - linearizers, adders, filters, peak finders, tower sum, coefficient store
   * - Under the notch
     - x from 1975, above the top macro row
     - drain, async FIFO, readout
   * - Middle channel
     - between the two macro rows
     - event builder, decoders, BIST
   * - Band
     - the bottom channel and the column gaps
     - write registers, encoders, address drivers

The clusters by region, with the logic cells they serve, and the distance from each cluster to the nearest leaf of
each clock tree and the nearest net of each reset tree, are in the integration notes (Spare cells).

Tie-off
-------

Each spare flip-flop has a tie cell of its own in its cluster. Its LO output holds CLK, D, SCD and SCE low, and its HI
output holds RESET_B (or SET_B) inactive. The gates of a unit share one tie cell, with every input on LO. No spare
output is connected. A tie cell for every flip-flop means that a fix which takes a flip-flop cuts only the wires of
that flip-flop's own tie cell, and two flip-flops of one cluster that a fix puts on trees A and B can never meet
through a shared tie net. A fix that takes a gate cuts that gate's input wires back to the shared tie net and leaves
the other gates tied.

Every spare and tie cell is marked dont_touch in the database once it is on the supplies, so that a later repair or a
sweep of unloaded logic keeps it. That holds for the spare flip-flops too. A dont_touch flip-flop stops the clock tree
builder, but no tree is built on this database again, and a later run that did build one would lift the mark on the
spare flip-flops first. The spare flip-flops are in no scan chain, because they hold no state of the function. A
fix that takes one puts it into a chain (see below).

Using a spare flip-flop
-----------------------

A later fix connects a spare flip-flop to a clock and a reset in metal, without touching the base layers.

- Clock: CLK is cut from its tie and joined to a leaf net of the wanted domain's tree where that net is nearest, at
  its driver or at the clock pin of a flip-flop on it. The leaves are driven by clkbuf_16 and buf_12 cells with about
  21 clock pins each, whose delay at the slow corner grows by 1.1 to 1.2 ps for each fF of load (Liberty tables). A
  spare flip-flop 70 um from the leaf net adds about 14 fF of wire and 2.3 fF of pin, which moves that leaf's arrival
  by about 20 ps. The skew margin is 0.151 ns (0.449 ns against 0.6 ns, run r19) and the insertion-delay margin
  0.308 ns (3.192 ns against 3.5 ns). Three copies of a triplicated register on one leaf would move it by about
  60 ps, so they take three different leaves where the cluster has them. The three clusters that serve the isolated
  flip-flops of the middle channel lie up to 200 um from a leaf net, about 45 ps for one spare. The clock-tree check
  on the fixed layout decides in every case.
- Reset: RESET_B or SET_B is cut from its tie and joined to the nearest net of one reset tree of that domain, tree A,
  B or C for a copy of a triplicated register by its letter and tree D for any other register. Only one tree's net
  reaches the pin, so the trees stay disjoint. Joining a reset net adds load, which delays the release a little and
  helps removal, while recovery has more than 3.6 ns of margin.
- Scan: SCE is joined to the nearest scan_en net and SCD to the previous flip-flop's output in the nearest hop of a
  chain on the same clock tree, so that the chain stays inside one tree.
- A triplicated register takes the three sdfrtp_1 of one flip-flop part, each on its own reset tree, and the majority
  cell of the same unit. One that must reset to 1 stores the inverted value in the same three clear flip-flops: one
  inverter of the gate part on the next-state input, and one on the majority cell's output, since the majority of
  the inverted copies is the inverse of the majority. The mismatch terms need no change. The sdfstp_1 serves a single
  register or a synchronizer stage that resets to 1.

Trees A, B and C reach only the triplicated registers, which sit in the control logic of the west arm, the inner
corner and the event builder, and the clk_ro and clk_ref trees stay near the inner corner. A triplicated fix or a fix
in the readout or ref domain can therefore use only the clusters near those trees. The spare-cell check gives, for
every cluster, the distance to the nearest cell on a leaf net of each clock tree and on a net of each reset tree, so
that a fix can pick its cluster beforehand (integration notes, Spare cells).

After any such fix the clock-tree, reset-tree, reset-timing and scan checks run again on the changed layout, as for
every release.

The cells of a cluster lie within 60 um of its mean position, so the three copies of a spare triplicated register
lie up to 120 um apart (70 um at most in the 1.2 layout), about as far as copies that the placer put near each other
in the rest of the layout. Triplication here guards against single upsets and reset transients, not against one
particle that crosses two neighbouring cells.

Scan of the vote request
------------------------

The 22 flip-flops of vote_request are swapped for their scan twins (dfrtp_1 to sdfrtp_1, dfstp_1 to sdfstp_1) and
legalized near their old places. Each is inserted into the hop of a chain on its own clock tree where it adds the
least wire, the 12 on clk_ro into chain 6 and the 10 on clk_core into the core chains. The swapped flip-flops keep
their clock, reset and data nets, and take SCE from the nearest scan_en net that already reaches the SCE pins of scan
flip-flops, traced back to the port. The root clock gates' SCE pins carry scan_mode and are never taken.

The core chains are then balanced so that the six differ by one flip-flop at most, as the stitching of release 1.0
made them. Chain k + 1 starts where chain k ends in the order the chains follow across the layout, so a block of
consecutive flip-flops near that boundary moves from one chain into the other, between two neighbours there. Each
chain keeps its first and last flip-flop, and with them the paths from and to its scan ports, so no chain can come to
end on a synchronizer's first stage. Only SCD pins move. Each move makes three new hops, and of the blocks and places
within 400 chain places of the boundary the stage takes the one whose longest new hop is shortest. The stage reports
every new hop with its length, and the sign-off timing of shift mode checks their hold.

Area target
-----------

The cell area of release 1.2 may exceed that of release 1.1 by the spare cells with their tie cells and the scan
swap, and no more. The swap adds 6.256 um2 for each of 16 sdfrtp_1 and 7.5072 um2 for each of six sdfstp_1,
145.1392 um2 in all. With G gate parts and F flip-flop parts the bound is the cell area of release 1.1 plus
93.84 G + 142.6368 F + 145.1392 um2. On the 1.1 layout (G = 71, F = 41) that is 662,088.7456 + 12,510.7488 +
145.1392 = 674,744.6336 um2, which the sign-off configuration of release 1.2 holds as a goal (674,744.64). No repair
cell or antenna diode is allowed for: the stage adds none and reports any cell it adds beyond the spares and the
swapped flip-flops, so one would fail the goal and be seen. The goal bounds the area from above, and the spare-cell
check holds the exact count of every spare and tie cell.

Fix of release 1.3
==================

Release 1.3 holds the supervisor's vote request in three copies with voted feedback, and it is built in metal and
vias alone on the routed database of release 1.2. Copy A keeps the request's flip-flops of release 1.2 under their
names. Copies B and C, their voters and the new next-state logic take spare cells from clusters around the inner
corner. No cell is added or removed, so the cell area stays that of release 1.2.

The RTL change is ``eco/rtl_release13.patch``, applied after release 1.1's patch. Its gate-level form,
``flow/eco3_patch.toml``, lists every flip-flop and gate of the fix by type and by the nets that it connects, the
inputs of existing cells that move, the clusters that the fix may draw on and the spares that it must leave alone. The
patch planner (``flow/scripts/eco3_plan.py``) maps it onto the final DEF of release 1.2. It gives each flip-flop and
gate the spare of its type that makes the least wire, joins each spare flip-flop to a clock leaf and a reset tree net
of its domain and letter, and inserts it into a scan chain of its own clock tree. The ECO stage applies the planner's
pin moves and routes the changed nets. The figures in this section are from the planner's report of the ECO stage
(``build/eco3/plan``) unless another source is named.

Three copies
------------

Each copy sits on the reset tree of its letter in its own clock domain. The count register stays single on core
tree D.

.. list-table::
   :header-rows: 1
   :widths: 22 9 12 19 19 19

   * - Register
     - Clock
     - Reset trees
     - Copy A
     - Copy B
     - Copy C
   * - request
     - clk_ref
     - ref A, B, C
     - ref_vote_error_q
     - ref_vote_error_q_b
     - ref_vote_error_q_c
   * - pending flag
     - clk_ref
     - ref A, B, C
     - ref_vote_pending
     - ref_vote_pending_b
     - ref_vote_pending_c
   * - acknowledge synchronizer, two stages
     - clk_ref
     - ref A, B, C
     - u_sync_vote_ack, inverted
     - u_sync_vote_ack_b
     - u_sync_vote_ack_c, inverted
   * - request synchronizer, two stages
     - clk_core
     - core A, B, C
     - u_sync_vote_ref
     - u_sync_vote_ref_b
     - u_sync_vote_ref_c
   * - seen flag
     - clk_core
     - core A, B, C
     - ref_vote_error_seen
     - ref_vote_error_seen_b
     - ref_vote_error_seen_c
   * - count register
     - clk_core
     - core D
     - ref_vote_count
     -
     -

Releases 1.0 to 1.2 held the request in the flip-flops of copy A alone, on ref tree D and core tree D, and counted
the first core cycle of a synchronized request without a count register.

The request works as the readout's does (see Vote error collection), with clk_ref in place of clk_ro. A disagreement
of the supervisor's state, enable or kill copies, or of the request and pending copies among themselves, raises the
request at the next clk_ref edge when neither the vote of the request copies nor that of the acknowledges is up, and
sets the pending flag otherwise. The three request copies and the three pending copies load one next state, computed
from the votes of the request, pending and acknowledge copies, so a flipped copy is rewritten at the next clk_ref
edge. Each request copy crosses to clk_core through a two-flop synchronizer of its own. The seen copies load the vote
of the three second stages, and the count register is set for one core cycle when that vote is up and the vote of
the seen copies is not, or when the seen copies disagree. The second stage of each request synchronizer also crosses
back to clk_ref through the acknowledge synchronizer of its letter, and the vote of the three acknowledges lets the
request fall.

The acknowledge synchronizers must leave a ref reset with the acknowledge up, as the readout's do. Copy A keeps
release 1.2's u_sync_vote_ack, whose flip-flops clear to 0. Copy B takes two sdfstp spares, which set, and copy C is
built like copy A from sdfrtp spares. Of the five sdfstp spares available in the six clusters, only those of clusters
48, 49 and 58 lie within 200 um of a clk_ref leaf (integration notes, Spare cells), and copies B and C would need
four. Copies A and C therefore hold the acknowledge inverted. One inverter takes the second stage of the request
synchronizer to the first acknowledge stage, and another takes the synchronizer's output to the vote, so a clear to 0
means an acknowledge of 1 and all three copies leave a ref reset with the acknowledge up. An inverter has one input,
so the crossing still enters a plain two-flop synchronizer.

Every flip-flop of the request except the count register is one of three copies. Each copy feeds the next stage of its
own letter, and every decision is taken on a vote of three. An upset of a request, pending or seen copy is therefore a
disagreement like that of any other triplicated register. It counts once, and the copy is rewritten from the vote at
the next edge of its clock. An upset of a synchronizer stage is outvoted until it has left the synchronizer, and it
counts nothing. A clock stop changes neither. clk_ref never stops, and while clk_core is stopped or its gate closed
every core-side copy keeps its value. A flipped one stays outvoted until the first gated edge rewrites it or moves it
on. The request stays up through the stop, because its acknowledge comes from the second stages, which do not move
either. Each direction of the handshake has three synchronizers, so a single flipped stage, even one held through a
stop, can neither acknowledge a request that the core side has not taken nor hold back the acknowledge of one that it
has, as long as the three copies of each stage agreed when the stop came. They may not: a request that the
synchronizer copies took one core edge apart, frozen by a stop with the second stages at 1, 1, 0, is acknowledged by
the two copies that hold it, and an upset of one of those two then drops the acknowledge vote while the core side has
not counted the request. A second disagreement in the stop then counts once with the first (review K3). The readout
request has the same case, and the fix is open. The count register is single, like the readout's, and an upset there
adds or drops one count. The interface specification (CNT_VOTE) gives the count and the time limits of every case,
with clock stops and resets, and the vote-count bench runs these cases with each flip-flop of the request upset in
turn.

Spare cells taken
-----------------

The planner takes 42 spare cells, 15 flip-flops and 27 gates, from clusters 36, 48, 49, 57 and 58. Cluster 50 gives
none. It places the spares to the least cost, which is the wire counted along x plus y over the bounding box of each
net together with the clock and reset taps, with each clock tap counted four times so that a spare flip-flop sits near
its leaf. The wire of the chosen placement is 12,462.8 um by that count with each tap counted once, and its cost is
15,930.1 um.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 56

   * - Spare
     - Cluster
     - Type
     - Role
   * - ``spare_58_0_sdfrtp_1``
     - 58
     - sdfrtp
     - ref_vote_error_q_b, clk_ref, ref tree B
   * - ``spare_58_0_sdfrtp_0``
     - 58
     - sdfrtp
     - ref_vote_error_q_c, clk_ref, ref tree C
   * - ``spare_36_0_sdfrtp_0``
     - 36
     - sdfrtp
     - ref_vote_pending_b, clk_ref, ref tree B
   * - ``spare_36_0_sdfrtp_2``
     - 36
     - sdfrtp
     - ref_vote_pending_c, clk_ref, ref tree C
   * - ``spare_49_0_sdfstp_0``
     - 49
     - sdfstp
     - u_sync_vote_ack_b.stage1, clk_ref, ref tree B
   * - ``spare_48_0_sdfstp_0``
     - 48
     - sdfstp
     - u_sync_vote_ack_b.stage2, clk_ref, ref tree B
   * - ``spare_49_0_sdfrtp_0``
     - 49
     - sdfrtp
     - u_sync_vote_ack_c.stage1, clk_ref, ref tree C
   * - ``spare_49_0_sdfrtp_2``
     - 49
     - sdfrtp
     - u_sync_vote_ack_c.stage2, clk_ref, ref tree C
   * - ``spare_57_0_sdfrtp_1``
     - 57
     - sdfrtp
     - u_sync_vote_ref_b.stage1, clk_core, core tree B
   * - ``spare_57_0_sdfrtp_2``
     - 57
     - sdfrtp
     - u_sync_vote_ref_b.stage2, clk_core, core tree B
   * - ``spare_58_0_sdfrtp_2``
     - 58
     - sdfrtp
     - u_sync_vote_ref_c.stage1, clk_core, core tree C
   * - ``spare_49_0_sdfrtp_1``
     - 49
     - sdfrtp
     - u_sync_vote_ref_c.stage2, clk_core, core tree C
   * - ``spare_48_0_sdfrtp_2``
     - 48
     - sdfrtp
     - ref_vote_error_seen_b, clk_core, core tree B
   * - ``spare_48_0_sdfrtp_1``
     - 48
     - sdfrtp
     - ref_vote_error_seen_c, clk_core, core tree C
   * - ``spare_57_0_sdfrtp_0``
     - 57
     - sdfrtp
     - ref_vote_count, clk_core, core tree D
   * - ``spare_48_0_inv_1``
     - 48
     - inv
     - ``ref_vote_ack_a``, acknowledge of copy A, from u_sync_vote_ack
   * - ``spare_58_0_inv_1``
     - 58
     - inv
     - ``ref_vote_taken_n_a``, second stage of u_sync_vote_ref inverted, into u_sync_vote_ack
   * - ``spare_49_0_inv_1``
     - 49
     - inv
     - ``ref_vote_ack_c``, acknowledge of copy C, from u_sync_vote_ack_c
   * - ``spare_49_0_inv_0``
     - 49
     - inv
     - ``ref_vote_taken_n_c``, second stage of u_sync_vote_ref_c inverted, into u_sync_vote_ack_c
   * - ``spare_58_0_maj3_0``
     - 58
     - maj3
     - ``ref_vote_request``, vote of the request copies
   * - ``spare_36_0_maj3_0``
     - 36
     - maj3
     - ``ref_vote_pending_voted``, vote of the pending copies
   * - ``spare_48_0_maj3_0``
     - 48
     - maj3
     - ``ref_vote_ack``, vote of the acknowledges
   * - ``spare_58_0_xor2_1``
     - 58
     - xor2
     - ``ref_vote_request_ab``, request copies A and B differ
   * - ``spare_58_0_xor2_0``
     - 58
     - xor2
     - ``ref_vote_request_bc``, request copies B and C differ
   * - ``spare_36_0_xor2_1``
     - 36
     - xor2
     - ``ref_vote_pending_ab``, pending copies A and B differ
   * - ``spare_36_0_xor2_0``
     - 36
     - xor2
     - ``ref_vote_pending_bc``, pending copies B and C differ
   * - ``spare_58_0_nor2_1``
     - 58
     - nor2
     - ``ref_vote_request_agree``, request copies agree
   * - ``spare_36_0_nor2_1``
     - 36
     - nor2
     - ``ref_vote_pending_agree``, pending copies agree
   * - ``spare_58_0_nand2_0``
     - 58
     - nand2
     - ``ref_vote_copies_differ``, request or pending copies differ
   * - ``spare_49_0_nor2_0``
     - 49
     - nor2
     - ``ref_vote_quiet``, neither the voted pending flag nor a supervisor disagreement
   * - ``spare_58_0_mux2_1``
     - 58
     - mux2
     - ``ref_vote_raise``, voted pending flag, supervisor disagreement or copies differing
   * - ``spare_58_0_nor2_0``
     - 58
     - nor2
     - ``ref_vote_idle``, no request up and none to raise
   * - ``spare_48_0_nor2_0``
     - 48
     - nor2
     - ``ref_vote_request_next``, next state of the request copies
   * - ``spare_58_0_o21ai_0``
     - 58
     - o21ai
     - ``ref_vote_pending_next_n``, next state of the pending copies, inverted
   * - ``spare_58_0_inv_0``
     - 58
     - inv
     - ``ref_vote_pending_next``, next state of the pending copies
   * - ``spare_49_0_maj3_0``
     - 49
     - maj3
     - ``ref_vote_taken``, vote of the request synchronizers
   * - ``spare_48_0_xor2_1``
     - 48
     - xor2
     - ``ref_vote_seen_ab``, seen copies A and B differ
   * - ``spare_48_0_xor2_0``
     - 48
     - xor2
     - ``ref_vote_seen_bc``, seen copies B and C differ
   * - ``spare_48_0_mux2_1``
     - 48
     - mux2
     - ``ref_vote_seen``, vote of the seen copies
   * - ``spare_48_0_mux2_0``
     - 48
     - mux2
     - ``ref_vote_new``, request taken and not yet seen
   * - ``spare_48_0_nor2_1``
     - 48
     - nor2
     - ``ref_vote_seen_agree``, seen copies agree
   * - ``spare_57_0_mux2_0``
     - 57
     - mux2
     - ``ref_vote_count_next``, next state of the count register

Kept cells
----------

The seven flip-flops of release 1.2 become copy A. They keep their cells, clock leaves and scan links, and each moves
from tree D to tree A of its domain, the four on clk_ref from ref tree D and the three on clk_core from core tree D.
Four of them also take a new data input.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - Register
     - Clock leaf
     - Reset before
     - Reset after
     - D input
   * - ref_vote_error_q
     - clknet_leaf_0__3137_
     - ref D (``_3812_``)
     - ref A (``net5381``)
     - ``ref_vote_request_next``
   * - ref_vote_pending
     - clknet_leaf_0__3137_
     - ref D (``_3812_``)
     - ref A (``net5381``)
     - ``ref_vote_pending_next``
   * - u_sync_vote_ack.stage1
     - clknet_leaf_0__3137_
     - ref D (``_3812_``)
     - ref A (``net5381``)
     - ``ref_vote_taken_n_a``
   * - u_sync_vote_ack.stage2
     - clknet_leaf_0__3137_
     - ref D (``_3812_``)
     - ref A (``net5381``)
     - unchanged
   * - u_sync_vote_ref.stage1
     - clknet_leaf_333__3134_
     - core D (``net20608``)
     - core A (``net25768``)
     - unchanged
   * - u_sync_vote_ref.stage2
     - clknet_leaf_333__3134_
     - core D (``net20608``)
     - core A (``net25768``)
     - unchanged
   * - ref_vote_error_seen
     - clknet_leaf_359__3134_
     - core D (``net20608``)
     - core A (``net25768``)
     - ``ref_vote_taken``

Two gates of release 1.2 change inputs. remap29511, an inverter of ref_vote_pending in the old next-state logic,
takes the LO tie net of cluster 36 instead. The gate _4486_ (net ``_3809_``), which gave the pending flag or a
supervisor disagreement, then gives the supervisor disagreement alone, and the new raise term reads it. remap30085, an
a2111o_1 in the sum of the core vote errors, had the old first-cycle term (request synchronized and not yet seen) on
A1 and A2, and takes ref_vote_count on both. The old next-state gates stay in place, because a metal-only fix removes
no cell, and five nets are left without loads: ``_3811_``, ``_3812_``, ``_3813_``, ``u_config_regs._0895_`` and
``net26076``.

Nets cut and joined
-------------------

The planner's 200 pin moves cut 54 nets and join 100, of which 44 are new. A net is cut where it loses a pin and
joined where it gains one, so a net that does both is in both counts.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Change
     - Group
     - Nets
   * - cut
     - tie nets of the 15 spare flip-flops, LO and HI (30)
     - ``spare_36_0_tie_sdfrtp_0_hi``, ``spare_36_0_tie_sdfrtp_0_lo``, ``spare_36_0_tie_sdfrtp_2_hi``,
       ``spare_36_0_tie_sdfrtp_2_lo``, ``spare_48_0_tie_sdfrtp_1_hi``, ``spare_48_0_tie_sdfrtp_1_lo``,
       ``spare_48_0_tie_sdfrtp_2_hi``, ``spare_48_0_tie_sdfrtp_2_lo``, ``spare_48_0_tie_sdfstp_0_hi``,
       ``spare_48_0_tie_sdfstp_0_lo``, ``spare_49_0_tie_sdfrtp_0_hi``, ``spare_49_0_tie_sdfrtp_0_lo``,
       ``spare_49_0_tie_sdfrtp_1_hi``, ``spare_49_0_tie_sdfrtp_1_lo``, ``spare_49_0_tie_sdfrtp_2_hi``,
       ``spare_49_0_tie_sdfrtp_2_lo``, ``spare_49_0_tie_sdfstp_0_hi``, ``spare_49_0_tie_sdfstp_0_lo``,
       ``spare_57_0_tie_sdfrtp_0_hi``, ``spare_57_0_tie_sdfrtp_0_lo``, ``spare_57_0_tie_sdfrtp_1_hi``,
       ``spare_57_0_tie_sdfrtp_1_lo``, ``spare_57_0_tie_sdfrtp_2_hi``, ``spare_57_0_tie_sdfrtp_2_lo``,
       ``spare_58_0_tie_sdfrtp_0_hi``, ``spare_58_0_tie_sdfrtp_0_lo``, ``spare_58_0_tie_sdfrtp_1_hi``,
       ``spare_58_0_tie_sdfrtp_1_lo``, ``spare_58_0_tie_sdfrtp_2_hi``, ``spare_58_0_tie_sdfrtp_2_lo``
   * - cut
     - shared LO tie nets of the gates, one per cluster (5)
     - ``spare_36_0_tie_gates_lo``, ``spare_48_0_tie_gates_lo``, ``spare_49_0_tie_gates_lo``,
       ``spare_57_0_tie_gates_lo``, ``spare_58_0_tie_gates_lo``
   * - cut
     - old inputs of the kept cells (7)
     - ``_3123_``, ``_3811_``, ``_3813_``, ``net26076``, ``net4416``, ``ref_vote_pending``, ``u_config_regs._0895_``
   * - cut
     - reset tree D nets that copy A leaves (2)
     - ``_3812_``, ``net20608``
   * - cut and joined
     - scan links that pass a pin on to a spare (10)
     - ``_1333_``, ``_3048_``, ``net27136``, ``u_event_builder._0190_``, ``u_event_builder._0405_``,
       ``u_raw_writer.trigger_history\[2\]\[0\]``, ``u_reset_ref.u_sync_b.stage1``,
       ``u_supervisor.u_core.u_activity_sync_b_1.stage1``, ``u_supervisor.u_ro.u_status_sync_a.stage1``,
       ``u_trigger.g_peak\[1\].u_peak_finder.value_d2\[12\]``
   * - joined
     - new nets of the fix (42) and of two HI tie outputs (2)
     - ``ref_vote_ack``, ``ref_vote_ack_a``, ``ref_vote_ack_b``, ``ref_vote_ack_b_stage1``, ``ref_vote_ack_c``,
       ``ref_vote_ack_n_c``, ``ref_vote_ack_n_c_stage1``, ``ref_vote_copies_differ``, ``ref_vote_count``,
       ``ref_vote_count_next``, ``ref_vote_error_q_b``, ``ref_vote_error_q_c``, ``ref_vote_error_seen_b``,
       ``ref_vote_error_seen_c``, ``ref_vote_error_sync_b``, ``ref_vote_error_sync_c``, ``ref_vote_idle``,
       ``ref_vote_new``, ``ref_vote_pending_ab``, ``ref_vote_pending_agree``, ``ref_vote_pending_b``,
       ``ref_vote_pending_bc``, ``ref_vote_pending_c``, ``ref_vote_pending_next``, ``ref_vote_pending_next_n``,
       ``ref_vote_pending_voted``, ``ref_vote_quiet``, ``ref_vote_raise``, ``ref_vote_request``,
       ``ref_vote_request_ab``, ``ref_vote_request_agree``, ``ref_vote_request_bc``, ``ref_vote_request_next``,
       ``ref_vote_seen``, ``ref_vote_seen_ab``, ``ref_vote_seen_agree``, ``ref_vote_seen_bc``,
       ``ref_vote_sync_b_stage1``, ``ref_vote_sync_c_stage1``, ``ref_vote_taken``, ``ref_vote_taken_n_a``,
       ``ref_vote_taken_n_c``, ``spare_57_0_tie_gates_hi``, ``spare_58_0_tie_gates_hi``
   * - joined
     - clock leaves (15)
     - ``clknet_leaf_0__3137_``, ``clknet_leaf_1__3137_``, ``clknet_leaf_2__3137_``, ``clknet_leaf_307__3134_``,
       ``clknet_leaf_311__3134_``, ``clknet_leaf_312__3134_``, ``clknet_leaf_342__3134_``, ``clknet_leaf_343__3134_``,
       ``clknet_leaf_356__3134_``, ``clknet_leaf_3__3137_``, ``clknet_leaf_407__3134_``, ``clknet_leaf_4__3137_``,
       ``clknet_leaf_5__3137_``, ``clknet_leaf_6__3137_``, ``clknet_leaf_7__3137_``
   * - joined
     - reset tree nets (14)
     - ``net20671``, ``net21026``, ``net21073``, ``net21152``, ``net21187``, ``net23857``, ``net25763``, ``net25768``,
       ``net5371``, ``net5372``, ``net5373``, ``net5375``, ``net5377``, ``net5381``
   * - joined
     - scan-enable nets (10)
     - ``net1672``, ``net1690``, ``net1697``, ``net1720``, ``net29045``, ``net29140``, ``net29153``, ``net29162``,
       ``net29257``, ``net29264``
   * - joined
     - existing signals that gain loads (7)
     - ``_3123_``, ``_3130_``, ``_3809_``, ``ref_vote_error_q``, ``ref_vote_error_seen``, ``ref_vote_pending``,
       ``spare_36_0_tie_gates_lo``

Need and availability
---------------------

The patch table names six clusters near the supervisor's flip-flops, the core side and the clk_ref tree: 36, 48, 49
and 58 in the inner corner, 57 in the west arm and 50 under the notch. Each holds one gate part and one flip-flop
part (integration notes, Spare cells). The planner leaves out the three spares that the patch table blocks and every
spare with a tie net on met4 (see Spares that could not be used).

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Type
     - Need
     - Held by the six clusters
     - Available to the planner
   * - sdfrtp
     - 13
     - 18
     - 16
   * - sdfstp
     - 2
     - 6
     - 5
   * - maj3
     - 4
     - 6
     - 6
   * - xor2
     - 6
     - 12
     - 12
   * - mux2
     - 4
     - 12
     - 11
   * - nand2
     - 1
     - 12
     - 12
   * - nor2
     - 6
     - 12
     - 11
   * - inv
     - 5
     - 12
     - 12
   * - a21oi
     - 0
     - 6
     - 6
   * - o21ai
     - 1
     - 6
     - 6
   * - buf
     - 0
     - 6
     - 6
   * - total
     - 42
     - 108
     - 103

No type runs short. The tightest are sdfrtp (13 of 16), maj3 (4 of 6) and sdfstp (2 of 5).

Metal and via layers
--------------------

Every pin of a sky130hd cell, spares included, is drawn on li1 and reached through mcon to met1, so a new net starts
and ends on met1. Between its pins it must cross release 1.2's routing. The ECO stage routes the changed nets on met1
to met3 (with via1 and via2), while every other net is held as a fixed obstacle. The frozen table of the sign-off
configuration holds via3, met4, via4 and met5 as in release 1.2, so the power grid (the met4 and met5 straps) and the
existing upper wiring stay where they were. The one exception is net20608, the core tree D net that the three kept
core-side flip-flops leave. Its met1 runs over their reset pins, so it cannot be cut back and is routed again on met1
to met3, and its old met4 wire and via3 cuts are removed. Nothing is added on via3 or above. Of the nets that the fix
changes, net20608 is the only one with wiring on met4 in release 1.2.

No smaller set of layers can carry the fix. The pins need mcon and met1, and the new wires must cross release 1.2's
met1 wiring, so via1 and met2 are needed too. Every net that gains a pin is routed again whole, and 29 of those nets
have met3 wire and via2 cuts in release 1.2, which go with the rest of the net. met3 and via2 therefore change even
when the router may not use them. A trial of the ECO stage with met1 and met2 alone (run r22) routed all 106 nets
without a violation and with the same slack at both corners, but it still changed met3 and via2 on those 29 nets,
and it put 11.3 mm of the new wire on met1, against 0.4 mm with met3 allowed. Allowing met3 changes no further mask
and keeps met1 free for pin access, so the stage routes on met1 to met3.

Clock load
----------

Each spare flip-flop is joined to a clock leaf net of its domain, and the planner estimates the load that it adds by
the method of Using a spare flip-flop. The wire runs from the spare to the nearest clock pin on the leaf at 0.2 fF
per um, each spare adds a clock pin of 2.3 fF, and the leaf driver's delay grows by 1.15 ps for each fF at the slow
corner (the planner's settings in the patch table). The planner puts each spare on the leaf whose arrival it moves
least, counting what the spares before it have added there, and here no leaf gains more than one.

.. list-table::
   :header-rows: 1
   :widths: 30 28 14 14 14

   * - Leaf
     - Flip-flop added
     - Wire (um)
     - Load (fF)
     - Shift (ps)
   * - ``clknet_leaf_0__3137_``
     - ref_vote_error_q_c
     - 185.0
     - 39.3
     - 45.2
   * - ``clknet_leaf_1__3137_``
     - u_sync_vote_ack_b.stage2
     - 200.9
     - 42.5
     - 48.9
   * - ``clknet_leaf_2__3137_``
     - ref_vote_pending_c
     - 67.6
     - 15.8
     - 18.2
   * - ``clknet_leaf_3__3137_``
     - ref_vote_error_q_b
     - 310.5
     - 64.4
     - 74.1
   * - ``clknet_leaf_4__3137_``
     - ref_vote_pending_b
     - 82.1
     - 18.7
     - 21.5
   * - ``clknet_leaf_5__3137_``
     - u_sync_vote_ack_b.stage1
     - 126.4
     - 27.6
     - 31.7
   * - ``clknet_leaf_6__3137_``
     - u_sync_vote_ack_c.stage2
     - 116.8
     - 25.7
     - 29.5
   * - ``clknet_leaf_7__3137_``
     - u_sync_vote_ack_c.stage1
     - 109.9
     - 24.3
     - 27.9
   * - ``clknet_leaf_307__3134_``
     - ref_vote_count
     - 24.8
     - 7.3
     - 8.3
   * - ``clknet_leaf_311__3134_``
     - u_sync_vote_ref_b.stage2
     - 11.0
     - 4.5
     - 5.2
   * - ``clknet_leaf_312__3134_``
     - ref_vote_error_seen_b
     - 13.3
     - 5.0
     - 5.7
   * - ``clknet_leaf_342__3134_``
     - u_sync_vote_ref_b.stage1
     - 13.5
     - 5.0
     - 5.7
   * - ``clknet_leaf_343__3134_``
     - u_sync_vote_ref_c.stage1
     - 67.6
     - 15.8
     - 18.2
   * - ``clknet_leaf_356__3134_``
     - ref_vote_error_seen_c
     - 6.9
     - 3.7
     - 4.2
   * - ``clknet_leaf_407__3134_``
     - u_sync_vote_ref_c.stage2
     - 36.3
     - 9.6
     - 11.0

The clk_core spares lie 6.9 to 67.6 um from their leaves and move them by 18.2 ps at most. The clk_ref leaves are
farther from the clusters, and the eight clk_ref spares lie 67.6 to 310.5 um from theirs. The largest estimate,
74.1 ps on ``clknet_leaf_3__3137_`` for ref_vote_error_q_b in cluster 58, is about half the skew margin of 0.151 ns
and well above the 20 ps of the 70 um example in Using a spare flip-flop.

These figures are estimates made before layout. The clock-tree check of release 1.3 measures the arrival of each of
these leaves on the routed 1.3 layout against release 1.2's, compares the shift with the estimate, and its measured
figure is the one that counts against the skew and insertion-delay limits.

Scan
----

Each spare flip-flop joins a scan chain of its own clock tree in metal, as in Using a spare flip-flop. It is inserted
into a hop of the chain. Its SCD takes the hop's link net, the flip-flop after it takes the spare's output on SCD,
and its SCE joins the scan-enable net of that flip-flop. Each spare goes into the hop where it adds the least wire. The
eight clk_ref spares go into chain 7, the only chain of that tree, and the seven clk_core spares into the core chains,
split so that the six stay within one flip-flop of each other. Chain 6 (clk_ro) does not change. The lengths of
release 1.2 are those of its scan-chain report.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 20 20

   * - Chain
     - Clock tree
     - Release 1.2
     - Spares added
     - Release 1.3
   * - 0
     - clk_core
     - 1,462
     - 1
     - 1,463
   * - 1
     - clk_core
     - 1,462
     - 1
     - 1,463
   * - 2
     - clk_core
     - 1,462
     - 1
     - 1,463
   * - 3
     - clk_core
     - 1,461
     - 2
     - 1,463
   * - 4
     - clk_core
     - 1,461
     - 2
     - 1,463
   * - 5
     - clk_core
     - 1,462
     - 0
     - 1,462
   * - 6
     - clk_ro
     - 139
     - 0
     - 139
   * - 7
     - clk_ref
     - 108
     - 8
     - 116

Loading every chain takes 1,463 clk_scan cycles, one more than in release 1.2, and the chain definitions of the test
program change with release 1.3. The spares go into these hops.

.. list-table::
   :header-rows: 1
   :widths: 20 18 7 43 12

   * - Register
     - Spare
     - Chain
     - Inserted between
     - Wire added (um)
   * - ref_vote_error_seen_c
     - ``spare_48_0_sdfrtp_1``
     - 0
     - ``u_event_builder.u_queue.entries\[3\]\[4\]$_DFFE_PP_`` and
       ``u_event_builder.u_queue.entries\[0\]\[0\]$_DFFE_PP_``
     - 115.0
   * - ref_vote_error_seen_b
     - ``spare_48_0_sdfrtp_2``
     - 1
     - ``u_event_builder.u_queue.entries\[11\]\[3\]$_DFFE_PP_`` and
       ``u_event_builder.u_queue.entries\[9\]\[3\]$_DFFE_PP_``
     - 0.0
   * - u_sync_vote_ref_c.stage2
     - ``spare_49_0_sdfrtp_1``
     - 2
     - ``u_async_fifo.storage\[6\]\[24\]$_DFFE_PP_`` and ``u_async_fifo.u_write_handshake.req_level$_DFF_PP0_``
     - 0.0
   * - ref_vote_count
     - ``spare_57_0_sdfrtp_0``
     - 3
     - ``u_config_regs.u_fg.copy_c\[9\]$_DFF_PP1_`` and ``u_fast_cmd.pkt_data\[0\]$_DFFE_PP0P_``
     - 5.4
   * - u_sync_vote_ref_c.stage1
     - ``spare_58_0_sdfrtp_2``
     - 3
     - ``u_raw_writer.trigger_history\[2\]\[0\]$_DFFE_PP_`` and ``u_raw_writer.trigger_history\[2\]\[1\]$_DFFE_PP_``
     - 128.7
   * - u_sync_vote_ref_b.stage1
     - ``spare_57_0_sdfrtp_1``
     - 4
     - ``spare_57_0_sdfrtp_2`` and ``u_trigger.g_peak\[1\].u_peak_finder.value_d1\[13\]$_DFF_PP0_``
     - 136.0
   * - u_sync_vote_ref_b.stage2
     - ``spare_57_0_sdfrtp_2``
     - 4
     - ``u_trigger.g_peak\[1\].u_peak_finder.value_d2\[12\]$_DFF_PP0_`` and ``spare_57_0_sdfrtp_1``
     - 25.1
   * - ref_vote_error_q_b
     - ``spare_58_0_sdfrtp_1``
     - 7
     - ``u_reset_ref.u_sync_b.stage1$_DFF_PN0_`` and ``spare_58_0_sdfrtp_0``
     - 0.0
   * - ref_vote_error_q_c
     - ``spare_58_0_sdfrtp_0``
     - 7
     - ``spare_58_0_sdfrtp_1`` and ``u_reset_ref.u_sync_c.stage1$_DFF_PN0_``
     - 250.2
   * - ref_vote_pending_b
     - ``spare_36_0_sdfrtp_0``
     - 7
     - ``u_supervisor.u_core.u_state.copy_c\[2\]$_DFF_PP0_`` and ``spare_36_0_sdfrtp_2``
     - 157.8
   * - ref_vote_pending_c
     - ``spare_36_0_sdfrtp_2``
     - 7
     - ``spare_36_0_sdfrtp_0`` and ``u_supervisor.u_core.previous_c\[0\]$_DFF_PP0_``
     - 0.0
   * - u_sync_vote_ack_b.stage1
     - ``spare_49_0_sdfstp_0``
     - 7
     - ``spare_49_0_sdfrtp_0`` and ``spare_49_0_sdfrtp_2``
     - 1.8
   * - u_sync_vote_ack_b.stage2
     - ``spare_48_0_sdfstp_0``
     - 7
     - ``u_supervisor.u_core.u_activity_sync_b_1.stage1$_DFF_PP0_`` and
       ``u_supervisor.u_core.u_activity_sync_b_0.stage1$_DFF_PP0_``
     - 388.2
   * - u_sync_vote_ack_c.stage1
     - ``spare_49_0_sdfrtp_0``
     - 7
     - ``u_supervisor.u_ro.u_status_sync_a.stage1$_DFF_PP0_`` and ``spare_49_0_sdfstp_0``
     - 217.1
   * - u_sync_vote_ack_c.stage2
     - ``spare_49_0_sdfrtp_2``
     - 7
     - ``spare_49_0_sdfstp_0`` and ``u_supervisor.u_ro.u_status_sync_b.stage1$_DFF_PP0_``
     - 16.3

The new hops add 1,441.6 um of wire in all, and the longest addition is 388.2 um, for u_sync_vote_ack_b.stage2 in
chain 7. The sign-off timing of shift mode checks the hold of every new hop, as for release 1.2.

Spares that could not be used
-----------------------------

Five spares of the six clusters could not be used. The output pins of three of them are covered by release 1.2's
met1 on every track, so the router finds no access to them while the other nets are held. The patch table blocks
them:

- spare_36_0_sdfstp_0 (Q)
- spare_36_0_nor2_0 (Y)
- spare_36_0_mux2_0 (X)

Two sdfrtp spares, spare_36_0_sdfrtp_1 and spare_48_0_sdfrtp_0, have tie nets wired on met4, as spare_36_0_sdfstp_0
has as well. A fix cuts the tie nets of every spare that it takes, and cutting these would change the frozen upper
layers, so the planner leaves the spares out. Cluster 36 lost four of its 18 spares in these two ways and cluster 48
one.

The lesson for a later spare population is that a spare counts only if its output can be reached and its ties can be
cut without touching the layers above met3. The routing of the release that places the spares should keep a met1
access point free over every spare output and keep the tie nets below via3, and the spare-cell check should count a
spare that fails either as missing.

Electrical limits and the outcome of the metal-only attempts
-------------------------------------------------------------

The plan above keeps the fix's function, its copies and its reset trees, but it does not close the design's
electrical limits (0.5 ns of transition and the Liberty capacitance limits at every corner). The spares are X1 cells,
and the clusters that hold them lie 290 to 470 um apart, while the kept copy-A flip-flops lie 146 to 177 um from the
nearest usable spare anywhere in the layout. From the kit's ss tables, with 0.2 fF for each um of wire, the reach of
each driver at 0.5 ns is about:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Driver
     - Reach (um)
   * - nor2_1, xor2_1, o21ai_1, a21oi_1
     - 40 to 55
   * - maj3_1, nand2_1, mux2_1
     - 125 to 150
   * - sdfrtp_1 (Q)
     - 155 to 165
   * - inv_2
     - 315
   * - buf_4
     - 540

Every cluster has one buf_4 and two inv_2, so it can drive at most three nets to another cluster.

The first attempt is the plan above, which minimizes wire alone. Its layout passes every other check of the sign-off
command but the record, which waits for a layout of release 1.3 that passes. The electrical check counts 130 pins over
the transition limit at ss (the worst 3.006 ns, at the select of the raise multiplexer, driven by a nor2_1 over 517 um
of wire) and 8 over the capacitance limit (run r22). The second attempt gave the planner the drive model above and a
cost on every net over its driver's reach, with optional buffers from the spares and with dead cells of the old
request logic beside copy A (load_slew26084, rebuffer4424, u_config_regs._2511_, _4489_ and remap29511) taken as
repeaters for copy A's outputs. Its best layout still left 52 pins over the limit at ss in the flow's final report,
the worst 2.81 ns (run r22).

The count then shows why no arrangement of these clusters can close the limits. The request copies B and C need two
of the three sdfrtp of a cluster, so neither synchronizer pair of the core side fits beside them, and the copies must
send ref_vote_error_q_b and _c out of that cluster, take request_next back to copy A's D pin at least 146 um away, and
either send the pending next state to pending copies that cannot fit there or send the request vote and its
mismatch term out. That is four nets of 146 um or more from one cluster, against its three long-reach drivers. Cluster
36 has one more path, through its mux2 into remap29511, but copy A then loses that repeater, and 36's inverters reach
no other cluster. The count holds for each of the four clusters that can take clk_ref flip-flops (36, 48, 49 and 58).
With the request copies in two clusters, request_next spans two clusters at least 300 um apart and the acknowledge
copy B's two sdfstp sit in clusters at least 398 um apart, and each of the arrangements worked through (next state in
58, in 48, in 49, or each copy beside its synchronizer pair) is short of at least one long-reach driver. That second
case was worked through by hand for those arrangements, not searched exhaustively.

The spares within reach therefore cannot build this fix within the electrical limits, and release 1.3 is made as an
ECO with new cells on release 1.2's database, as release 1.1 was on release 1.0 (see Release 1.3 with new cells).

For the next tapeout, the spare mix should give each cluster more long-reach drivers (two buf_4 and two more inv_2
in place of an a21oi and an o21ai, for example), place flip-flop parts beside the supervisor's and the vote
request's flip-flops rather than only within 200 um of a clock leaf, and keep clusters that serve one domain's
control within about 150 um of each other, so that a triplicated fix can keep each vote and its copies in one
cluster.

Release 1.3 with new cells
--------------------------

The release takes the same gate-level fix, the same kept flip-flops and the same reset trees, but builds the fix
from new cells. flow/scripts/eco3_cells.py writes the fix in the edit form of release 1.1's ECO stage: 42 new cells
(13 sdfrtp_1 and 2 sdfstp_1 named after their registers, and the 27 gates) and one conb_1 for the constants, 21 pins of
kept cells reconnected (the copy-A inputs, the two edited gates, the scan links and the copy-A clears moved to trees
A), and for each new flip-flop the clock leaves and the reset-tree nets of its letter among which the stage picks the
nearest once the cell is placed. The stage places each new cell at the mean of what it connects to, legalizes the new
cells alone with every cell of the start locked, repairs the new logic's slew and load with every cell of the start
held, and routes only the nets whose pins changed. The spares stay as they are in release 1.2, all of them unused.

The stage swept seven cells of the old request logic that drove only what the fix replaces (_4487_, _4488_,
_4489_, _4490_, hold34771, load_slew26084 and u_config_regs._2511_), and the repair added 17 buffers. The sign-off
configuration's frozen table lists the seven, and its goal on the cell area allows release 1.2's area, the 43 new
cells at their planned masters and 20 buf_4 for the repair (675,560.42 um2).

Each new flip-flop joins a chain of its tree at the link nearest to its estimated place, with the six core chains
kept within one flip-flop of each other (1,463 five times and 1,462) and chain 7 from 108 to 116, as in the
metal-only layout. The balance sends two of the core flip-flops into chains that pass farther away, which adds 298
and 718 um of scan wire.

The metal-only points of the sections above (the spare table, the nets cut and joined, the layers) describe the
attempt, which the record of r22 keeps. The scheme, the kept flip-flops and their trees, and the scan are the
release's.

Release 1.4
===========

Release 1.4 repairs four faults of release 1.3 (review table, M1 to M4): the age rule counts P + 5 builds and L goes
up to 149 (Age rule, Accept latency range), trig_busy is forced high in the restart cycle and the three gated cycles
after a reopening (Busy round trip and the room rule), a ref reset lets the clock monitors watch through its first ten
clk_ref edges (Supervisor), and each kill copy reaches its root through a kill synchronizer, so that the roots'
clears are timed reset nets (Clock roots, Resets). The RTL and bench changes are patches on release 1.3's
(``eco/rtl_release14.patch``, ``eco/bench_release14.patch``), and the constraints of release 1.4 stand in
``constraints/eco4``.

The repair adds 48 flip-flops: the 12 stages of the six kill synchronizers, the three hold flops and the 30 stages of
the three delay lines on clk_ref, and the three reopen_busy flops. The 33 new clk_ref flip-flops alone are more than
the spares near the clk_ref tree could give (integration notes, Spare cells), so the release is an ECO with new cells
on release 1.3's final database, as 1.1 and 1.3 were. A new layout of the whole block was not needed, because every
change is local to the supervisor, the roots, the builder's busy limits and one output, and an ECO keeps the rest of
release 1.3 as it was signed off, its spare cells included.

The ECO is planned by release 1.1's planner (``flow/scripts/eco_plan.py``), which compares release 1.3's final
netlist with the synthesized netlist of the 1.4 RTL by random simulation. A register that the layout lacks is added,
one whose input pins changed their signature is changed, and the cones behind those pins, and behind any output
whose signature changed (trig_busy), are copied from the new netlist until they reach a net that the layout already
has. For release 1.4 the planner also leaves the spare cells and ref tree D's unloaded synchronizer as they are, gives
each constant pin a tie cell of its own (a layout net of the same constant may lie far away, and one tie must not
serve the three copies of a synchronizer), and puts the added registers into the scan chains. Each becomes its scan
twin and joins a chain of its clock at the link that adds the least wire, with the added registers split so that one
clock's chains differ by at most one flip-flop, and each scan-enable net reaches the added registers through new
buffers that drive eight at most. The plan adds 48 registers, removes one (the builder's fourth age-limit bit, which
the new limit does not need), changes the pins of 128, and copies 139 cells (117 gates of the new logic and of
trig_busy's output, 9 tie cells and 13 scan-enable buffers).

The stage is release 1.1's (``flow/scripts/eco.tcl``). Every cell of the start stays where it is, the new cells are
placed at the mean of what they connect to and legalized alone, the clock and reset pins take the nearest leaf of
their tree, the new logic is repaired with every cell of the start held, and only the nets whose pins changed are
routed again. The repair leaves the new tie cells as they are, and works with a slew margin of 25% (20% for the
earlier releases), because at 20% three new nets routed to 0.508 ns at ss. A new clock pin takes only a leaf that
reaches flip-flop clock pins, since the root net before the gate also has a clock pin (the gate's) and would give the
new flip-flops a clock a nanosecond early. The stage swept 74 cells of the old logic (the frozen table lists them),
added 104 repair buffers, and routed 500 nets again.

The core chains end at 1,465 once and 1,464 five times, chain 6 (clk_ro) at 145 and chain 7 (clk_ref) at 149. The
balance sends five of the nine core flip-flops into chains that pass away from the inner corner, which adds up to
1,068 um of scan wire for one of them and 2,396 um for all 48.
