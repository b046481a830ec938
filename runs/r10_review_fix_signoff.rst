r10: make signoff after the review fix
======================================

Review finding F1 changed the supervisor's kill (commit dbccce8, six more flip-flops). A clean clone of ba737bd then
ran ``make signoff NUM_CORES=8``, which took 59 minutes.

.. code-block:: text

   PASS  every check but one, in both modes: slack 45 of 45, drc 3 of 3 (2668 s), lvs, gatesim, coverage, mutants
   FAIL  record       15 of 18 items passed
           fail setup_slack_ns: 1.8356, recorded as 1.1186 (within 0.249)
           fail synth_cells: 40076, recorded as 39249 (within 785)
           fail wire_length_um: 3.5268e+06, recorded as 3.349e+06 (within 6.7e+04)
   setup_slack_func_ss_100C_1v60_ns 1.836   hold_slack_func_ff_n40C_1v95_ns 0.094
   clock_latency_ns 3.394   clock_skew_ns 0.250   ir_drop_pct 0.577   power_mw 181.9

The six flip-flops moved synthesis more than their size: 40,076 cells against 39,249, with setup slack at ss up from
+1.119 to +1.836 ns and 5% more wire. Every figure stays within its limit, but three moved beyond the 2% that the
record allows, so the figures were recorded again on the same build (r11).

The own checks all passed: utilization 46.17%, notch clean, reset trees disjoint over 1,242 register copies, the
clock tree at every corner (worst skew 0.417 ns for clk_core and clk_scan at ss, worst insertion 3.459 ns for
clk_scan at ss, 41 ps inside the limit), the scan shift through all eight chains, the four-state reset run and the
restart record (714 kHz, 11 cycles, 11 crossings, 20 + 20 stops) on the RTL and both netlists. Of the self-tests,
the clock tree's stopped before it ran: its recipe named one register whose leaf driver had to be a buffer, and the
rebuilt tree drives that leaf from an inverter. The recipe now finds the first buffer-driven leaf by pattern and
passes on this layout and on r07 (6 of 6 bad inputs caught, commit after ba737bd).

Global routing of this layout ends with 292 gcell edges above the adjusted capacity (350 tracks), all vertical and
all with free tracks, in the 60 um gap between macro columns 2 and 3 over both rows (x = 1250 to 1750 um). Detailed
routing is clean. The hot spot of r07 lay elsewhere and was five edges. The nets that cross this gap most are the
raw buffer's address and control nets of pairs 2 and 3, with chains of repair buffers on them. It has not been
worked on.
