=========================
LOESS-TPG integration
=========================

LOESS-TPG is a hard block of the front-end ASIC in sky130hd. It is an L of 7.78 mm2 (bounding box 3775 x 2704 um) that wraps the northeast notch
where the PLL, the link receiver and the serializers sit, and it takes its three clocks from them. These notes say
what the chip must provide: the clock and status behaviour of the PLL and the serializer, the notch, the pins and
supplies, and the views that the block hands over. Port behaviour is specified in the interface specification.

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

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Edge
     - Ports, in order from the inner corner or from the low end
     - Layer, pitch
   * - West edge (x = 0)
     - smp_frame, smp_data[209:0], centred on y = 1354
     - met3, 2.72 um
   * - Notch, west-facing edge (x = 1975)
     - clk_core, clk_ref, clk_scan, rst_core_n, rst_ref_n, pll_lock from y = 1374, then fc_data[7:0], trig_valid,
       trig_busy, trig_word[23:0] from y = 1454
     - met3, 10 um
   * - Notch, north-facing edge (y = 1354)
     - clk_ro, rst_ro_n, ser_trained from x = 1995, then ro_ready, ro_valid, ro_sop, ro_eop, ro_data[31:0] from
       x = 2055
     - met2, 10 um
   * - South edge (y = 0)
     - scan_mode, scan_en, then scan_in[i] beside scan_out[i] for i = 0 to 7, centred on x = 1975
     - met2, 10 um

Each pin is 1.6 um long, on a routing track, inside the die with one end on its edge. The LEF abstract gives the exact
positions.

Port timing
===========

The budgets are counted from the mean clock arrival at the block's registers. The minimum delay is 0 ns on every data
port. Each input is assumed to be driven by a sky130_fd_sc_hd__buf_4 and each output to carry 20 fF.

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
   * - scan_in, scan_out (shift mode)
     - clk_scan
     - input, output
     - 10.0 ns

pll_lock, ser_trained and the three resets are asynchronous. Inside the block each reaches only its own synchronizers,
placed at the pin.

Clocks and status
=================

clk_core (80.16 MHz) comes from the PLL, clk_ro (64.0 MHz) from the readout serializer and clk_ref (40.08 MHz) from
the link receiver. The block gates clk_core and clk_ro at their roots for a clean stop and restart, and it
supervises them from clk_ref. It therefore needs the following of the clock sources.

* clk_ref runs whenever the block is powered. The supervisor runs on it, and without it stops are not handled.
* clk_core and clk_ro stop and restart with whole pulses. No high or low phase may be shorter than half a period,
  because the root synchronizers see every pulse, and in an unwarned stop so does the core until the gate closes.
* Every stop lasts at least 8 clk_ref cycles (200 ns), counted from the last edge before the stop to the first edge
  after it. A pause longer than one clk_ref cycle may be taken for a stop, so it must then last the full 200 ns. The
  plan derives this from the activity monitor's worst response. A shorter stop could let the monitor clear the root's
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

Resets
======

rst_core_n, rst_ro_n and rst_ref_n are active low. They may be asserted and released at any time, in any order, and
with any clock stopped. Each is asserted asynchronously and released inside the block by its domain's own
synchronizers, so the release of a reset whose clock is stopped takes effect at that clock's second edge. A reset of
one domain alone has the outcome given in the interface specification.

Inside the block, a reset net runs from a synchronizer's output to the clear and set pins that it releases, and
recovery and removal are timed on every one of them at every corner in both modes, with no timing exception on any.
The port nets themselves are asynchronous inputs of the synchronizers and are held to 2 ns from the pin to the
synchronizers' clear pins, with no hold check. The supervisor's kill nets into the clock roots are bounded in the
same way, at one core period (the plan, section Resets).

Supplies
========

The block has one supply pair. Its met5 straps (1.6 um wide, 27.2 um pitch) run east to west across the L, about
10 um inside the die edge, and each strap is a pin over its whole length. In the layout the nets are named VDD and
VSS, and the chip connects them to vccd1 and vssd1, the supplies that the SRAM macros use inside the block. The chip
must join every strap at its west end and every strap of the south band also at its east end, and it brings no
supply into the notch. The block's static IR drop is computed with exactly those feed points, and it is held to 3%
per rail with 6 mW per macro. The chip's grid drop adds
to it, so the chip's share of the chip-level budget must leave the block's 3% intact.

Test
====

In shift mode (scan_mode = scan_en = 1) every register is clocked by clk_scan through the clock roots, every root gate
is open and the reset synchronizers are bypassed. There are eight chains, six in the clk_core tree, one in the clk_ro
tree and one in the clk_ref tree, from scan_in[i] to scan_out[i]. The functional inputs must be held steady and the
functional outputs masked while the chains shift. The SRAM macros are deselected in scan mode.

Scan mode must be left with rst_ref_n asserted. The supervisor's kill flops sit on the clk_ref chain and may hold a
pattern bit, and the kill that scan mode blocks would otherwise clear a running root the moment scan_mode falls.
Asserting rst_ref_n clears them, and releasing it afterwards restarts the supervisor as after any ref reset.

Hand-off views
==============

``make handoff`` builds the views from the routed database into ``build/loess_tpg/handoff/`` and fails unless each
one reads back in OpenROAD, OpenSTA and KLayout and agrees with the routed DEF. The LEF abstract and the Liberty
views are also committed in ``handoff/``. Each says in its first line that it is generated and by which script, and
the sign-off compares the committed copies with the views just built. After a new layout, ``make handoff-update``
builds, checks and copies them there.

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

The figures below are at the smallest clock slew and load of each table, from the views of the r12 layout.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Arc
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clk_core to trig_valid, late
     - 5.318 ns
     - 2.762 ns
     - 1.795 ns
   * - clk_core to trig_valid, early
     - 5.079 ns
     - 2.660 ns
     - 1.722 ns
   * - scan_in setup to clk_scan, worst bit
     - 0.085 ns
     - -0.062 ns
     - -0.129 ns
   * - scan_in hold to clk_scan, worst bit
     - 2.125 ns
     - 1.177 ns
     - 0.803 ns
   * - clk_scan to scan_out, over the eight bits
     - 5.284 to 6.440 ns
     - 2.842 to 3.452 ns
     - 1.845 to 2.268 ns

On-chip variation
-----------------

The block is signed off with a 5% on-chip derate, early and late, on cells and nets. In the views it is inside the
setup, hold, minimum period and pulse width values, but not inside the clock-to-output arcs, because the timer writes
those without it. The chip applies it to them with a cell delay derate on the block's instance, or with a global one
that also covers the instance, for example::

    set_timing_derate -early 0.95 -cell_delay [get_cells u_loess_tpg]
    set_timing_derate -late 1.05 -cell_delay [get_cells u_loess_tpg]

A cell check derate (-cell_check) must not be set on the instance, because it would count the derate twice in the
setup and hold values. With the two lines above, OpenSTA reads clk_core to trig_valid at ss as 5.583 ns late and
4.825 ns early, against 5.318 and 5.079 ns without them.

The hand-off extraction reads about 6% more capacitance at ss than the sign-off command's, so the sign-off figures
stay the reference for the block. The README says which run the views come from.
