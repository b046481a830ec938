r17: make signoff from a clean checkout, release 1.0
====================================================

A clean clone of 410c206 ran ``make signoff NUM_CORES=8`` in 62 minutes. It differs from the run of r16 only
in the scan shift check's second pass, so synthesis, layout, the hand-off views and every figure came out as in r16
(``runs/r16_make_signoff.rst`` gives them in full, with the reset-net tables).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  bench        15 of 15 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  crossings    12 of 12 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 215 s
   PASS  antenna      1 of 1 items passed, 291 s
   PASS  grid         7 of 7 items passed, 310 s
   PASS  placement    4 of 4 items passed, 370 s
   PASS  macros       7 of 7 items passed, 372 s
   PASS  parasitics   3 of 3 items passed, 373 s
   PASS  electrical   19 of 19 items passed, 374 s
   PASS  corners      12 of 12 items passed, 374 s
   PASS  slack        48 of 48 items passed, 375 s
   PASS  gatesim      18 of 18 items passed, 438 s
   PASS  power        6 of 6 items passed, 496 s
   PASS  constrained  19 of 19 items passed, 578 s
   PASS  exceptions   3 of 3 items passed, 578 s
   PASS  clocks       13 of 13 items passed, 578 s
   PASS  sdc          23 of 23 items passed, 578 s
   PASS  rtl          7 of 7 items passed, 663 s
   PASS  routing      6 of 6 items passed, 673 s
   PASS  ir           2 of 2 items passed, 735 s
   PASS  mutants      2 of 2 items passed, 873 s
   PASS  lvs          10 of 10 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 2190 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS loess_tpg: 31 passed; not applicable: frozen, levels, faults

Own checks and self-tests
-------------------------

.. code-block:: text

   hand-off check: PASS
   notch check: PASS
   utilization on the L: 46.09% (3.585 of 7.778 mm2)
   floorplan check: PASS
   notch check: PASS
   reset tree check: PASS
   clock tree check: PASS
   SCAN SHIFT PASS
   FOUR STATE PASS
   RESTART RECORD PASS
   UPSET RECORD PASS
   UPSET RECORD PASS
   UPSET RECORD PASS
   WINDOW RECORD PASS
   WINDOW RECORD PASS
   WINDOW RECORD PASS
   reset timing check: PASS
   scan kill proof: PASS
   WINDOW SELF-TEST PASS: the old design fails 42 of 403 trials, 2 of them the two fixed cases
   self-test: 9 of 9 mutations caught
   self-test: 2 of 2 bad copies caught
   self-test: 17 of 17 mutations caught
   self-test: 6 of 6 bad inputs caught
   clock tree self-test: PASS
   SCAN SHIFT SELF-TEST PASS
   FOUR STATE SELF-TEST PASS
   SELF-TEST PASS: the record failed, with probe violations in 2 of 2 runs
   SELF-TEST PASS: the record failed, on 1 failures matching 'no STOP line for clk_ro 7$'
   upset self-test: the single-flop design fails with violations
   self-test: 3 of 3 bad inputs caught
   reset timing self-test: PASS
   scan kill proof self-test: PASS (the broken root fails)
   self-test: 23 of 23 bad views caught
   hand-off self-test: PASS

Release bars
------------

The sign-off run was made with ``--release`` (``make signoff-run``), so an open item would have failed it; none was
open, and ``signoff/pending`` has no rows. The hand-off views were built and read back (``hand-off check: PASS``)
before the run, and the committed LEF and Liberty views matched them (``rebuilt``, 7 of 7).

The scan shift self-test, which missed its swap in r16, caught 4 of 4 broken copies (``SCAN SHIFT SELF-TEST PASS``).
The final DEF, the clock tree table and the reset-net tables are the same as in r16; the reset-net tables of this
run are in ``r17_reset_timing.rst``, the restart record in ``restart_record.rst`` (both generated from this run), and
the pin and chain tables of the integration notes were written from its DEF.

Not run: the protocol models (``make model``).
