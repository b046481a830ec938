r01: first synthesis and the tap count
======================================

We synthesized the whole block at the slow corner with every register kept (the A, B and C copies and the
synchronizer stages must survive), at each legal tap count, from the RTL of commit 777a63f. The flow's own estimate
of the clock is in the last column.

.. list-table::
   :header-rows: 1

   * - FIR_TAPS
     - Cells
     - Registers
     - Estimated spare at 12.475 ns
   * - 4
     - 39,735
     - 8,922
     - 0.009 ns
   * - 5
     - 41,825
     - 9,258
     - 0.16 ns
   * - 6
     - 43,383
     - 9,597
     - 0.13 ns

Four taps come nearest 40,000 cells, so FIR_TAPS is 4. By unit at four taps:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - u_trigger
     - 25,620
   * - u_event_builder
     - 4,109
   * - u_config_regs
     - 3,349
   * - u_raw_writer
     - 1,740
   * - u_async_fifo
     - 802
   * - u_raw_buffer
     - 778
   * - u_mem_bist
     - 592
   * - u_readout
     - 529
   * - u_sample_input
     - 486
   * - u_event_buffer
     - 470
   * - u_fast_cmd
     - 447
   * - supervisor, roots, reset banks
     - 151
   * - top level
     - 662

The trigger path is larger than the first estimate (21,000). The coefficient store alone takes about 9,700 cells: 2,537
flip-flops with reset, their write enables, and the selection and read-back multiplexers. The event builder (about
4,100 against 3,500) carries a 16-entry accept queue and a CRC-16 over 64 bits a cycle.

Note: a later fix in the raw writer (commit e1398b9) added one register, and the synthesis of commit 1eb983e gives
39,879 cells.
