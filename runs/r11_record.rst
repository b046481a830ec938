r11: sign-off figures recorded again
====================================

On the build of r10 (commit ba737bd, unchanged), ``signoff run signoff/loess_tpg.toml -j 8 --record`` ran the whole
sign-off again in 44 minutes and wrote the moved figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  29 checks, in both modes; N/A frozen, rebuilt, levels, faults, record (figures written, not compared)
   SIGNOFF PASS loess_tpg
   synth_cells 40076   setup_slack_ns 1.8356   hold_slack_ns 0.0941   wire_length_um 3.5268e+06   power_mw 181.89

The figures equal those of r10 to the last digit, so the flow repeated exactly on the same build.
