r03: first runs of the top-level testbench
==========================================

The testbench was written from the specification while the RTL was written, and first ran on the whole design with
commit 777a63f. Every run failed. Three faults were in the design and one in the testbench.

.. list-table::
   :header-rows: 1

   * - First mismatch
     - Cause
     - Fix
   * - every event: trigger word halves swapped, sample words one row off
     - The event builder decoded raw-buffer data one cycle after the read request. The SRAM wrapper registers the
       macro's read data (given after the falling edge), so it is valid two cycles after the request.
     - One more stage for the read's control bits (92d12c0). Start-to-start stays at 40 cycles.
   * - ``trig_valid 9 edges after the restart carries ffff8e, the word of crossing 1442 from before the gate closed``
     - In the cycle before the first gated edge after a reopen, the trigger-word register still held the word
       launched at the edge that closed the gate, and the root's enable no longer forced trig_valid low.
     - trig_valid is also forced low during the restart cycle (bb53142).
   * - ``event 32 word 1: expected 00ffff56, got 00ffff22`` (workload, seed 5)
     - A reopen on a second-half edge captured a lone second half, and the raw writer wrote it into the row of the last
       crossing before the stop, over that crossing's samples and the trigger bits kept in pair 3.
     - Only a second half whose first half was captured in the cycle before is written (e1398b9). A directed run with
       28 restarts overwrote 6 rows before and none after.
   * - ``trig_valid=0 trig_busy=0 during core reset`` at 793 ns, every run
     - Testbench: the reset ports were asserted before any clock edge, so the synchronizers' outputs started low
       without falling and registers took their reset values only at their first clock edge.
     - The ports are released with clocks running for six clk_ref edges before they are asserted (ba72933).

After these fixes all eight runs pass under ``signoff run --only lock,design,bench`` (commit ba72933):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed
   FIGURE accept_khz 715
   FIGURE trig_latency_cycles 11
   FIGURE restart_recovery_crossings 11

The eight runs take 3.2 s of simulation together. Outside the sign-off command, every run also passed from all-zero,
all-one and random register starts (RTL only), and with FIR_TAPS set to 5 and 6 in a scratch copy.

The first mutant run on commit 1eb983e caught 25 of 30 mutants over all modules (85% needed) and passed the control
mutants. The survivors were a header trigger-word bit, a missing reset in one copy of a triplicated register, a
syndrome constant of the SEC-DED decoder, the parity mark of one linearizer and a counter's saturation value.

Not run: gate-level simulation, coverage.
