r12: make signoff from a clean checkout, signed off
===================================================

A clean clone of commit 5a415fe (the RTL with the F1 change, the figures of r11 in ``runs/signoff.csv`` and the
clock tree self-test that finds its leaf by pattern) ran ``make signoff NUM_CORES=8`` in 57 minutes.

.. code-block:: text

   PASS  30 checks in both modes, record 18 of 18 included; N/A frozen, rebuilt, levels, faults
   SIGNOFF PASS loess_tpg: 30 passed
   setup_slack_ns 1.8356   hold_slack_ns 0.0941   synth_cells 40076   wire_length_um 3.5268e+06   power_mw 181.89

   floorplan check: PASS        utilization on the L: 46.17% (3.591 of 7.778 mm2)
   notch check: PASS
   reset tree check: PASS       register copies 1242, cells shared between copies 0
   clock tree check: PASS       shift ss_100C_1v60 clk_scan 8957 sinks, skew 0.417 ns, insertion 3.459 ns
   SCAN SHIFT PASS
   FOUR STATE PASS              rtl, synth and final
   RESTART RECORD PASS          rtl, synth and final
   self-tests                   floorplan 8 of 8, notch 2 of 2, reset trees 10 of 10, clock tree 6 of 6,
                                scan shift, four-state and restart record caught their bad inputs

Every figure equals that of r10 and r11. Global routing ended as in r10, with 292 gcell edges above the adjusted
capacity, all with free tracks. This is the run that signs the design off.

``make handoff`` then ran on the same build in 3 min 43 s, and its check passed: every view reads back, the Liberty
views give clk_core to trig_valid 5.19 ns at ss and 1.79 ns at ff (late, rising), and the stand-alone func SDC reads
in the timer on the hand-off extraction.
