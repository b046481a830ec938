r04: first clock tree and route
===============================

The placed design of commit ca8aae6 was taken through clock tree synthesis, repair in func and shift at the slow and
fast corners, global routing, antenna repair, detailed routing and the GDS, with the settings of commit 13323e3. The
whole flow, from synthesis to GDS, took about 3.5 minutes on eight threads. The RTL has changed since (the FIFO
handshake fix of d6aaf81 adds eight flip-flops), so these figures are to be measured again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at ss
     - Hold at ff
     - Global-route overflow
     - Router DRC
     - Antennas
   * - clock tree
     - +0.89 ns
     - +0.10 ns
     - 
     - 
     - 
   * - global route
     - +0.97 ns
     - +0.10 ns
     - 9 tracks on 9 edges
     - 
     - 226 before repair, 43 diodes and repeaters
   * - detailed route
     - 
     - 
     - 
     - 0, plus 79 markers at the notch-edge pins
     - 0
   * - final, flow extraction
     - +1.005 ns
     - +0.101 ns
     - 
     - 
     - 

Sign-off on that layout, ``--only slack,clocks,electrical`` and then ``--only routing,antenna``:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing, antenna
   setup_slack_func_ss_100C_1v60_ns 1.106   hold_slack_func_ff_n40C_1v95_ns 0.058
   hold_slack_shift_ff_n40C_1v95_ns 0.095   clock_latency_ns 3.365   clock_skew_ns 0.393
   port_skew_ns 0.181   clock_slew_ps 120.9

Problems met on the way, each with its cause and fix:

- The core tree first reached 4.1 ns at ss with up to 20 levels. Its skew bound of 0.25 ns lay below the tree
  builder's own reserve for routing (about 0.44 ns), so it padded every branch. A bound of 0.5 ns with clusters of 40
  sinks within 200 um gave 8 or 9 levels and about 3.1 ns before routing.
- Clock trunk nets reached 0.51 ns of slew at sign-off (limit 0.5 ns). Tree cells now drive at most 70% of their
  load limit, which brings the worst trunk near 0.3 ns.
- Global routing overflowed by 465 tracks on met2 in the 60 um gap between SRAM columns 2 and 3, since the macros
  block met1 to met4 and every vertical wire passes through the gaps. Layer adjustments of 0.3, 0.2, 0.1 and 0.1 on
  met1 to met4 brought it to 9 tracks.
- The scan-enable tree had 1.3 ns of slew, because the flow held the test inputs constant and repair never saw those
  nets. Electrical repair now runs with the test inputs free.
- Synthesis gave all 40 write-mask drivers one tie cell, whose net crossed the die at 1.06 ns of slew. Each driver now
  gets its own tie cell beside it.
- Sign-off asks for a buffer at each switching port, and the reset ports had none. Each reset port now feeds one
  buffer for each of its four synchronizers, so no cell is shared between the A, B and C trees. The plan asks for no
  buffer on the reset port net at all. This is open until the reset-tree trace script judges it.

Open: the 9 tracks of global-route overflow above the top SRAM row in the west arm (x 400 to 830 um), where placement
is up to 72% full beside the entrance to a column gap. Detailed routing was clean, but detailed routing started with
that overflow. Insertion delay at ss is 3.36 ns against the 3.5 ns target. Not run: equivalence of the routed netlist,
crossings, DRC, LVS, IR drop, power, metal fill and the whole sign-off.
