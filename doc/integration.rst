=========================
LOESS-TPG integration
=========================

LOESS-TPG is a hard block of the front-end ASIC in sky130hd. It is an L of 7.78 mm2 (bounding box 3775 x 2704 um) that
wraps the northeast notch where the PLL, the link receiver and the serializers sit, and it takes its three clocks from
them. These notes say what the chip must provide: the clock and status behaviour of the PLL and the serializer, the
notch, the pins and supplies, and the views that the block hands over. Port behaviour is specified in the interface
specification.

Outline and notch
=================

The die is the L with vertices (0, 0), (3775, 0), (3775, 1354), (1975, 1354), (1975, 2704) and (0, 2704) in um. The
notch is the 1800 x 1350 um rectangle from (1975, 1354) to (3775, 2704). It belongs to the PLL, the link receiver and
the serializers, and the block has no shape in it on any layer, power straps included, because metal over the PLL's
inductor would shift its frequency. The chip must keep its own routing to the block's pins on the notch edges inside
the notch.

The block routes signals on met1 to met4 and its power grid on met4 and met5, with met5 straps across the whole L, so
the chip routes nothing over the block.

Pins
====

The samples enter on the west edge, centred on the height of the inner corner. Clocks, resets and pll_lock sit next
to the inner corner on the notch's west-facing edge, near the clock roots, followed by the fast commands and the
trigger outputs. The readout uses the notch's north-facing edge, with clk_ro, rst_ro_n and ser_trained first, and the
scan ports are on the south edge below the inner corner, with scan_in[i] beside scan_out[i].

Every signal pin is 1.6 um long, on a routing track, inside the die with one end on its edge. In the table below
the centre is the coordinate along the edge (y on the west and the notch's west-facing edge, x on the other two) in
die coordinates, and the width is measured along the edge. For a bus it is given for the lowest and the highest bit.
The supply rows list the met5 straps that carry VDD and VSS (section Supplies).

.. include:: pin_table.rst

The tables are written by ``checks/pin_table.py`` from the routed DEF of the release layout (r17), whose name and
checksum stand in their first line. ``make pin-table PIN_TABLE_RUN=<run>`` writes them again from a new layout, and
it fails if the DEF is missing or any port of the RTL top has no placed pin on an edge. The LEF abstract stays the
reference for the shapes.

Port timing
===========

The budgets below are the time that the chip may use outside the block, counted from the clock edge as it arrives at
the block's registers, taken as the mean of the early and late arrival. The block's own clock tree is therefore not
part of any budget, and the chip must launch and capture with its clock arriving at about the same time as the
block's (the insertion delay is up to 3.5 ns, section Open points). The hand-off SDC names the register that this
edge is taken from on the layout. The minimum delay is 0 ns on every data port. Each input is assumed to be driven
by a sky130_fd_sc_hd__buf_4 and each output to carry 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 35 20 20 25

   * - Ports
     - Clock
     - Direction
     - Maximum delay outside the block
   * - smp_data, smp_frame
     - clk_core
     - input
     - 5.6 ns
   * - fc_data
     - clk_core
     - input
     - 6.2 ns
   * - trig_word, trig_valid, trig_busy
     - clk_core
     - output
     - 5.0 ns
   * - ro_ready
     - clk_ro
     - input
     - 7.8 ns
   * - ro_data, ro_valid, ro_sop, ro_eop
     - clk_ro
     - output
     - 6.3 ns
   * - scan_in, scan_mode (shift mode)
     - clk_scan
     - input
     - 10.0 ns
   * - scan_out (shift mode)
     - clk_scan
     - output
     - 10.0 ns

pll_lock, ser_trained and the three resets are asynchronous. Inside the block each reaches only its own synchronizers,
placed at the pin.

Clocks and status
=================

The block gates clk_core and clk_ro at their roots for a clean stop and restart, and it supervises them from clk_ref.
The three functional clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 18 32

   * - Clock
     - Period
     - Source
     - Status input
     - Stops
   * - clk_core
     - 12.475 ns
     - PLL
     - pll_lock
     - on loss of lock
   * - clk_ro
     - 15.625 ns
     - readout serializer
     - ser_trained
     - while the link retrains
   * - clk_ref
     - 24.950 ns
     - link receiver
     -
     - never
   * - clk_scan
     - 40.0 ns
     - tester
     -
     - held low in functional mode

The block needs the following of the clock sources.

* clk_ref runs whenever the block is powered. The supervisor runs on it, and without it stops are not handled.
* clk_core and clk_ro stop and restart with whole pulses. No high or low phase may be shorter than half a period,
  because the root synchronizers see every pulse, and in an unwarned stop so does the core until the gate closes.
* Every stop lasts at least 8 clk_ref cycles (200 ns), counted from the last edge before the stop to the first edge
  after it. A pause longer than one clk_ref cycle may be taken for a stop, so it must then last the full 200 ns. The
  plan derives this from the activity monitor's worst response. A shorter stop could let the kill clear the root's
  enable synchronizer after the clock has restarted.
* For a warned stop, the PLL drops pll_lock (the serializer drops ser_trained) and keeps the clock running at least
  5 clk_ref cycles (125 ns) longer, so that the gate has closed before the last edge. The status needs three clk_ref
  cycles to reach the enable and the root synchronizer three clock cycles to close the gate, 112 ns for clk_core and
  122 ns for clk_ro. A source that stops sooner, or without dropping its status, is handled as an unwarned stop.
* The status input is high again no later than the clock's first edge after a restart. The gate opens two clk_ref
  cycles after both are seen, and the recovery within 16 crossings is counted from that first edge, so a later status
  rise delays the recovery by the same time.
* A status input that stays low while its clock runs keeps that domain's gate closed, with the outputs forced as for
  a stop. This is how the serializer holds the readout during link training.
* clk_scan is held low whenever scan_mode is 0. A transient on scan_mode then switches the root muxes to a low
  clock, which can cut a pulse short but never adds one.

After a restart the first gated edge comes at most 7 crossings after the clock's first edge, and trig_valid is back
at the fixed latency at most 13 crossings after it (the plan, section Restart timing). The restart record measured
12 crossings on the final netlist of release 1.4 (r23), against the limit of 16. After a ref reset, trig_valid
returns at most 21 crossings after rst_ref_n rises, and at most 12 after a ref reset shorter than 5 clk_ref cycles,
which leaves the supervisor's clock monitors running.

Resets
======

rst_core_n, rst_ro_n and rst_ref_n are active low. They may be asserted and released at any time, in any order, and
with any clock stopped. Each is asserted asynchronously and released inside the block by its domain's own
synchronizers, so the release of a reset whose clock is stopped takes effect at that clock's second edge (the third
if the release meets the first edge's setup window), and the first transfer is taken at the next edge. While a
domain is in reset, no port of that domain takes a transfer. A reset pulse must last at least four cycles of its
domain's clock, the shortest pulse that the testbench drives on rst_core_n and rst_ro_n. The testbench also drives
rst_ref_n pulses down to two clk_ref cycles (50 ns), which behave as specified. At power-up rst_ref_n must be held
for at least twelve clk_ref cycles (300 ns). The supervisor's clock monitors watch their clocks through the first ten
clk_ref edges of a ref reset and are cleared by a ref reset of 8 clk_ref cycles or more, and their delay lines, which
have no reset, are defined once a ref reset has lasted ten edges.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Reset
     - Clock
     - At the ports during the reset, and what it clears
   * - rst_core_n
     - clk_core
     - trig_valid = 0, trig_busy = 1, smp_data, smp_frame and fc_data are ignored. Clears the trigger path, the
       configuration, the buffers and the write side of the FIFO, so the chip must configure the block again. The
       readout pads the event in flight to 78 words and marks it cut.
   * - rst_ro_n
     - clk_ro
     - ro_valid = 0, ro_ready is ignored. Clears the readout and the read side of the FIFO and drops the event in
       flight.
   * - rst_ref_n
     - clk_ref
     - Closes both root gates, with the outputs forced as for a stop, until the supervisor has seen status and
       activity again. A running clock's gate passes at most three more root edges, and a clock that stops or
       restarts inside the reset gets no gated edge before the reopening. The first gated edges come at most 6
       crossings after rst_ref_n rises, or 15 after a reset of 5 clk_ref cycles or more.

The interface specification gives the outcome of each reset alone in full.

Inside the block, a reset net runs from a synchronizer's output to the clear and set pins that it releases, and
recovery and removal are timed on every one of them at every corner in both modes, with no timing exception on any.
The reset nets include the clears of the 27 root flip-flops behind the kill synchronizers and those of the clock
monitors behind the watch resets. The port nets themselves are asynchronous inputs of the synchronizers and are held
to 2 ns from the pin to the synchronizers' clear pins, with no hold check. The supervisor's kill copies enter the kill
synchronizers of the clock roots and are bounded in the same way, at one core period (the plan, section Resets).

Supplies
========

The block has one supply pair. Its met5 straps (1.6 um wide, 27.2 um pitch) run east to west across the L, about
10 um inside the die edge, and each strap is a pin over its whole length. In the layout the nets are named VDD and
VSS, and the chip connects them to vccd1 and vssd1, the supplies that the SRAM macros use inside the block. The chip
must join every strap at its west end and every strap of the south band also at its east end, and it brings no
supply into the notch. The straps in the west arm end at the notch and are fed from the west only. In the LEF
abstract these feed points are the supply pins: the last 10 um of every strap at its outer end, 147 for VDD and 148
for VSS. Their positions are in the supply rows of the pin table and in ``signoff/loess_tpg.sources.toml``.

The block's static IR drop is computed with exactly those feed points and 6 mW per macro. It is 0.58% on VDD
(10.5 mV at tt) and 0.57% on VSS on the release layout (run r17). The
requirement of 3% per rail holds for the drop from the chip's supply pads to the block's cells, so the chip's grid
and the block share it, because their drops add. On the r17 figure the chip's grid may drop at most 2.42% up to the
feed points.

Test
====

In shift mode (scan_mode = scan_en = 1) every register is clocked by clk_scan (40 ns) through the clock roots, every
root gate is open and the reset synchronizers are bypassed. There are eight chains, six in the clk_core tree, one in
the clk_ro tree and one in the clk_ref tree, from scan_in[i] to scan_out[i]. Falling-edge flip-flops lead their
chain. The functional inputs must be held steady and the functional outputs masked while the chains shift. The SRAM
macros are deselected in scan mode. Loading every chain takes as many clk_scan cycles as the longest chain below.

.. include:: scan_chains.rst

The chain lengths are traced by ``checks/pin_table.py`` from scan_in[i] to scan_out[i] through the routed DEF, with
each flip-flop's clock traced back to its root. They come from the current build and equal its stitching report.

Every functional flip-flop is in a chain. Release 1.1 had left the 22 flip-flops of the readout vote request
(``u_ro_vote``) outside the chains. Release 1.2 swaps them for scan flip-flops and inserts each into the chain hop
of its own clock tree nearest to it, 12 on clk_ro into chain 6 and 10 on clk_core into the core chains. The
boundaries between consecutive core chains then moved along the chain order, so the six core chains differ by one
flip-flop at most, as in release 1.0. The chain definitions of the test program therefore change with release 1.2.
Release 1.3 inserts its 15 new flip-flops into the chains of their own trees, 7 on clk_core into the core chains,
which again differ by one flip-flop at most, and 8 on clk_ref into chain 7. The chain definitions change again with
release 1.3, and the table above is the 1.3 layout's. The 164 spare flip-flops (section Spare cells) are in no
chain. Their SCE and SCD pins are tied low, so they hold no pattern and load no chain.

Scan mode is entered by raising scan_mode, with clk_scan low, and then scan_en for the shift. Raising scan_mode
switches every root to clk_scan, blocks the supervisor's kill and holds every register out of reset, so the
functional clocks may keep running. Only shift is timed. Capture cycles (scan_mode = 1, scan_en = 0) belong to
neither mode of the block's constraints.

Scan mode must be left with rst_ref_n asserted and with clk_core and clk_ro stopped, and rst_ref_n must then stay
asserted for at least twelve clk_ref cycles before either clock runs again. The supervisor's kill flops sit on the
clk_ref chain and may hold a pattern bit, and the kill that scan mode blocks would otherwise clear a running root the
moment scan_mode falls. The kill flops are cleared by the monitors' watch resets, which a ref reset asserts only once
it has lasted ten clk_ref edges, so until then the roots' clocks must not run. Releasing rst_ref_n afterwards
restarts the supervisor as after any ref reset. The other registers still hold pattern data, so the chip also resets
clk_core and clk_ro before functional use.

Spare cells
===========

Release 1.2 carries spare gates and flip-flops for fixes in metal and vias alone (plan, section Spare cells). Each
cluster holds one or two gate parts (a majority cell, two XOR2, two MUX2, two NAND2, two NOR2, two inverters, an
AOI21, an OAI21 and a buf_4 on one tie cell), and clusters within 200 um of a flip-flop clock leaf also a flip-flop
part (three sdfrtp_1 and one sdfstp_1, each on a tie cell of its own). Spare cells are named
``spare_CLUSTER_UNIT_TYPE_INDEX`` and their tie cells ``spare_CLUSTER_UNIT_tie_...``. Their outputs are open, their
inputs tied low, clears and sets tied high, and clocks tied low. An unused spare serves no function, and its
stuck-at faults cannot be tested, as with any spare population.

Release 1.3 first tried to build the three copies of the supervisor's vote request from 42 of them in metal and vias
alone, and that layout missed the transition limit on the long nets between clusters (plan, Electrical limits and the
outcome of the metal-only attempts). Release 1.3 is built from new cells instead and leaves every spare unused and
tied, so the spares serve the next fix as they stood in release 1.2, and release 1.4, also built with new cells,
leaves them so too. The tables below come from the spare-cell check on the 1.4 layout. The distances are along x plus
y, from the cluster's mean position to the nearest cell of each tree. A fix that needs a flip-flop on a tree picks a
cluster near that tree from the last table, and should first check the drive of each net between clusters (same
section of the plan). Release 1.3 moved every clear of reset tree D of clk_ref onto tree A, so that tree has no load
and is left out of the distances.

.. include:: spare_cells.rst

SRAM timing
===========

The ten SRAM macros (sky130_sram_2kbyte_1rw1r_32x512_8) have a Liberty view at tt_025C_1v80 only, and every corner
uses it. The block's constraints derate the macros' delays by 10%, early and late (0.90 and 1.10), twice the 5% of
the cells, at every corner. Every path that starts or ends at a macro is therefore an estimate at ss and ff, and so
are the power and the IR drop, which take the macros' power from the same view or from the 6 mW per macro of the
requirement. Every port is registered inside the block, so no port path passes through a macro and the port timing
of the hand-off views does not rest on these estimates. The block's internal slack does.

Hand-off views
==============

``make handoff`` builds the views of the releases from their routed databases, release 1.0 into
``build/loess_tpg/handoff/``, release 1.1 into ``build/eco1/handoff/``, release 1.2 into ``build/eco2/handoff/``,
release 1.3 into ``build/eco3n/handoff/`` and release 1.4 into ``build/eco4/handoff/``, and fails unless each one reads
back in OpenROAD, OpenSTA and KLayout and agrees with its routed DEF. The LEF abstract and the Liberty views are also
committed, release 1.0's in ``handoff/``, release 1.1's in ``handoff/eco1/``, release 1.2's in ``handoff/eco2/``,
release 1.3's in ``handoff/eco3/`` and release 1.4's in ``handoff/eco4/``. The releases have the same pins, outline
and obstructions. Release 1.3's views come from its layout with new cells (``build/eco3n``), and release 1.4's SDC
copies are taken from ``constraints/eco4``. The detailed router
rerouted a few port nets beside each ECO's cells (ro_data[1] and ro_sop in 1.1, smp_data[32] among others in 1.2),
whose antenna areas in the LEF differ slightly, and the timing views differ by the small changes of the rerouted nets.
Each chain of release 1.2 starts and ends on the same flip-flops as in release 1.1. Each view says in its first line
that it is generated and by which script, and the sign-off compares the committed copies with the views just built.
After a new layout, ``make handoff-update`` (``make eco-handoff-update`` for release 1.1, ``make eco2-handoff-update``
for release 1.2, ``make eco3n-handoff-update`` for release 1.3, ``make eco4-handoff-update`` for release 1.4) builds,
checks and copies them there.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - ``loess_tpg.gds``, the final layout with the ten SRAM macros merged in and the pins also on the drawing
       datatype. No shape lies in the notch on any layer.
   * - LEF
     - ``loess_tpg.lef``. LEF has only a rectangular SIZE, so SIZE is the 3775 x 2704 um bounding box and the L is
       drawn by the obstructions. They cover the L on li1 to met5, stop at the notch on every layer, and leave each
       pin open with its layer's spacing around it. The signal pins are the routed layout's own shapes. VDD and VSS
       are pins only where the chip must join them (section Supplies): the last 10 um of every met5 strap at its
       outer end, 147 for VDD and 148 for VSS. The rest of each strap lies under the met5 obstruction.
   * - Liberty
     - ``loess_tpg_CORNER.lib`` for the functional mode and ``loess_tpg_shift_CORNER.lib`` for scan shift, at
       ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - Netlist
     - ``loess_tpg.v`` and ``loess_tpg.pg.v`` (with supply pins), the routed cells with the SRAM macros as instances
       and the antenna diodes that the parasitics load
   * - SPEF
     - ``loess_tpg_CORNER.spef``, extracted from the final layout with the kit's maximum, nominal and minimum RC
       rules for ss, tt and ff
   * - SDC
     - ``loess_tpg_func.sdc`` and ``loess_tpg_shift.sdc``, copies of the block's constraints that name the register
       the port budgets are counted from on this layout, instead of computing it with a helper script

The SDC copies read in any timer. The hand-off check reads each in an OpenSTA session with no environment, that
loads only the cell and SRAM Liberty files, the hand-off netlist and the ss parasitics.

Timing views
------------

Each view is written in a session that loads one corner alone, from the mode's SDC copy without its
set_driving_cell, so that the chip's own drivers are not counted twice. The views describe the block's clock trees
by clock tree path arcs on the clock pins, so the chip must time the block with propagated clocks. With ideal
clocks, OpenSTA subtracts the tree from every clock-to-output arc. Each clock-to-output arc comes twice: the group
with an sdf_cond holds the early delay, and the other the late one.

The functional views time every port but clk_scan, scan_mode, scan_en and scan_in. The shift views hold for
scan_mode and scan_en at 1, and time scan_in (setup and hold) and scan_out on clk_scan. The timer leaves out false
paths that end at a port, so the functional views give scan_out the clock of its chain, and the shift views give the
functional outputs clk_scan. The block's SDC cuts those paths, and the chip must cut them too.

The figures below are at the smallest clock slew and load of each table, from the committed views of the release
layout (r17). Late is the larger of rise and fall in the late arcs, early the smaller in the early arcs, and a
setup or hold figure is the larger of rise and fall over the eight scan inputs.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Arc
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_core to trig_valid, late
     - 5.585 ns
     - 2.854 ns
     - 1.822 ns
   * - clk_core to trig_valid, early
     - 4.483 ns
     - 2.392 ns
     - 1.568 ns
   * - scan_in setup to clk_scan, worst bit
     - 0.490 ns
     - 0.212 ns
     - 0.063 ns
   * - scan_in hold to clk_scan, worst bit
     - 1.806 ns
     - 0.976 ns
     - 0.660 ns
   * - clk_scan to scan_out, over the eight bits
     - 4.520 to 5.467 ns
     - 2.385 to 2.965 ns
     - 1.553 to 1.973 ns

On-chip variation
-----------------

The block is signed off with a 5% on-chip derate, early and late, on cells and nets. In the views it is inside the
setup, hold, minimum period and pulse width values, but not inside the clock-to-output arcs, because the timer writes
those without it. The chip applies it to them with a cell delay derate on the block's instance, or with a global one
that also covers the instance, for example::

    set_timing_derate -early 0.95 -cell_delay [get_cells u_loess_tpg]
    set_timing_derate -late 1.05 -cell_delay [get_cells u_loess_tpg]

A cell check derate (-cell_check) must not be set on the instance, because it would count the derate twice in the
setup and hold values. With the two lines above, OpenSTA read clk_core to trig_valid at ss on the views of r12 as
5.583 ns late and 4.825 ns early, against 5.318 and 5.079 ns without them (about 5% either way).

The hand-off extraction reads about 6% more capacitance at ss than the sign-off command's, so the sign-off figures
stay the reference for the block. The README says which run the views come from.

Open points
===========

Each figure below names its run. r17 is the release run of release 1.0 and r21 that of release 1.2. r22 built
release 1.3, first as a metal-only layout, which is not released, and then with new cells.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Point
     - Figure
     - Run
   * - Clock insertion delay, limit 3.5 ns at every corner. The core tree's depth moves with the tree builder's
       leaf-cluster setting but not in step with it, so a new layout of the block may come out deeper.
     - 3.191 ns worst (clk_scan in shift at ss), clk_core 3.139 ns, skew 0.449 ns. With the 5% derate the latest
       late arrival is 3.352 ns and the spread from the earliest early arrival 0.748 ns.
     - r17
   * - Global routing ends with gcell edges one track above the adjusted capacity, all with free tracks, over local
       datapath; detailed routing is clean
     - 3 edges
     - r17
   * - Mutants that survive the testbench, with their reasons in the README
     - 3 of 30 and 3 of 20 control mutants survive; 2 and 3 more are proved equivalent by the sign-off command
     - r17
   * - A readout vote error that comes and goes while the core gate is closed is not counted in CNT_VOTE
     -
     -
   * - The residual single-upset window of the clock gating: the gate cell's latch while its clock is high, the
       scan_mode net, the majority cell's output and the clk_ref gate (plan, section Single upsets)
     - half of each period (6.238, 7.812 and 12.475 ns)
     -
   * - The clock-to-output arcs of the Liberty views hold no on-chip variation, so the chip applies the 5% derate to
       the instance (section On-chip variation)
     - clk_core to trig_valid at ss 5.585 ns late without the derate
     - r17 views
   * - The timer drops false paths that end at a port, so the views give scan_out a functional clock and the
       functional outputs clk_scan. The chip must cut both, as the block's SDC does.
     -
     - r17 views
   * - The hand-off extraction reads more capacitance than the sign-off command's
     - about 6% at ss
     - r12
   * - The SRAM macros have a typical view only, so their timing at ss and ff, the power and the IR drop are
       estimates (section SRAM timing)
     - 10% derate on the macros at every corner
     -
   * - Capture cycles (scan_mode = 1, scan_en = 0) are timed in neither mode
     -
     -
   * - A spare flip-flop joined to a clock leaf moves that leaf's arrival by more than the plan's estimate (about
       1.1 ps for each fF of wire and pin at ss) gives. The estimate leaves out the coupling of the new nets onto the
       clock trunk, the wire of a leaf routed again whole, and the clkinv_8 drivers of the clk_ref leaves, and a fix
       must run the clock-tree check with its leaf comparison.
     - on the 1.3 metal-only layout, 40.0 ps on average at ss against 23.7 ps estimated over 15 leaves; skew 0.449 ns
       and insertion delay 3.203 ns stay within their limits
     - r22
   * - Few clusters with spare flip-flops lie near all three core reset trees A, B and C, or near the clk_ro and
       clk_ref trees (section Spare cells)
     - 15 of 34, and 4 of 34
     - r21
   * - The spare cells' stuck-at faults cannot be tested, and the unused spare flip-flops are in no chain
     - 1,158 spare cells in releases 1.2 and 1.3
     - r21, r22
   * - The spares could not carry release 1.3 in metal alone within the transition and capacitance limits. They are
       X1 cells in clusters 290 to 470 um apart, and the count shows that the clusters in reach lack the long-reach
       drivers (plan, Electrical limits and the outcome of the metal-only attempts), so a triplicated fix of this
       size needs new cells.
     - 130 pins over 0.5 ns at ss, worst 3.006 ns; 8 over the capacitance limit
     - r22
   * - A request of either vote request whose synchronizer copies split by one core edge and are frozen by a clk_core
       stop, followed by an upset of one second stage and a second disagreement in the stop, counts once for two
       (review K3)
     - 4 vote-count cases count one for two
     - r22, r23
   * - Two rules of release 1.4 that the block cannot enforce: rst_ref_n held for twelve clk_ref cycles at power-up,
       and clk_core and clk_ro kept stopped for twelve clk_ref cycles of ref reset after scan mode is left (sections
       Resets and Test; review N3)
     -
     - r23
