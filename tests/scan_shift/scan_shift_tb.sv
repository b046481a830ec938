`timescale 1ns/1ps

// Scan shift through all eight chains of the stitched netlist

module scan_shift_tb;

  `include "scan_chains.svh"

  // Every chain is filled once and then compared for at least its own length again, so every flop passes
  // compared bits.
  localparam int SHIFT_CYCLES = 2 * LONGEST_CHAIN + 64;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime CORE_PERIOD = 12.475;
  localparam realtime RO_PERIOD = 15.625;
  localparam realtime REF_PERIOD = 24.95;

  logic clk_core;
  logic clk_ro;
  logic clk_ref;
  logic clk_scan;
  logic rst_core_n;
  logic rst_ro_n;
  logic rst_ref_n;
  logic pll_lock;
  logic ser_trained;
  logic [209:0] smp_data;
  logic smp_frame;
  logic [7:0] fc_data;
  logic [23:0] trig_word;
  logic trig_valid;
  logic trig_busy;
  logic [31:0] ro_data;
  logic ro_valid;
  logic ro_sop;
  logic ro_eop;
  logic ro_ready;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  loess_tpg dut (
    .clk_core    (clk_core),
    .clk_ro      (clk_ro),
    .clk_ref     (clk_ref),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .rst_ro_n    (rst_ro_n),
    .rst_ref_n   (rst_ref_n),
    .pll_lock    (pll_lock),
    .ser_trained (ser_trained),
    .smp_data    (smp_data),
    .smp_frame   (smp_frame),
    .fc_data     (fc_data),
    .trig_word   (trig_word),
    .trig_valid  (trig_valid),
    .trig_busy   (trig_busy),
    .ro_data     (ro_data),
    .ro_valid    (ro_valid),
    .ro_sop      (ro_sop),
    .ro_eop      (ro_eop),
    .ro_ready    (ro_ready),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // The functional clocks keep running, so a root mux that let its port clock through would show.
  initial begin
    clk_scan = 1'b0;
    forever #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;
  end

  initial begin
    clk_core = 1'b0;
    #1.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_ro = 1'b0;
    #2.9;
    forever #(RO_PERIOD / 2) clk_ro = ~clk_ro;
  end

  initial begin
    clk_ref = 1'b0;
    #4.7;
    forever #(REF_PERIOD / 2) clk_ref = ~clk_ref;
  end

  // Pattern
  // Each chain gets its own stream, so a link taken from another chain shows as well as a short or long chain.
  logic pattern [CHAIN_COUNT][SHIFT_CYCLES];
  logic observed [CHAIN_COUNT][SHIFT_CYCLES];

  function automatic void make_pattern(int unsigned seed);
    int unsigned state;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = seed ^ (32'h9E37_79B9 * (chain + 1));
      if (state == 0)
        state = 32'h1;
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[31];
      end
    end
  endfunction

  // Alternating bits, so that every two neighbours of a chain end the shift with different bits and a swap of two
  // flip-flops shows in the flop check whatever the random stream left in them.
  function automatic void make_alternating();
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++)
        pattern[chain][cycle] = 1'((cycle + chain) % 2);
  endfunction

  // Shift
  // scan_in changes on the falling edge of clk_scan and scan_out is read 5 ns before the next rising edge. The value
  // read in cycle t is then the bit that entered the chain in cycle t - length.
  task automatic shift();
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(SCAN_PERIOD / 2 - 5.0);
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        observed[chain][cycle] = scan_out[chain];
    end
  endtask

  // Checks
  int failed_chains;

  task automatic check_outputs();
    int length;
    int compared;
    int unknown;
    int wrong;
    int first_bad;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      length = CHAIN_LENGTH[chain];
      compared = 0;
      unknown = 0;
      wrong = 0;
      first_bad = -1;
      for (int cycle = length; cycle < SHIFT_CYCLES; cycle++) begin
        compared++;
        if ($isunknown(observed[chain][cycle]))
          unknown++;
        else if (observed[chain][cycle] !== pattern[chain][cycle - length])
          wrong++;
        else
          continue;
        if (first_bad < 0)
          first_bad = cycle;
      end
      if (unknown == 0 && wrong == 0) begin
        $display("chain %0d: PASS, %0d flops, %0d bits compared at a delay of %0d cycles", chain, length, compared,
                 length);
      end else begin
        failed_chains++;
        $display("chain %0d: FAIL, %0d flops, %0d of %0d bits wrong and %0d unknown, first at cycle %0d%s", chain,
                 length, wrong, compared, unknown, first_bad, delay_hint(chain));
      end
    end
  endtask

  // The delay at which scan_out does follow scan_in, if any, to tell a short or long chain from a broken one
  function automatic string delay_hint(int chain);
    bit follows;
    for (int delay = 1; delay <= LONGEST_CHAIN + 8; delay++) begin
      follows = 1'b1;
      for (int cycle = SHIFT_CYCLES - 256; cycle < SHIFT_CYCLES; cycle++) begin
        if (observed[chain][cycle] !== pattern[chain][cycle - delay]) begin
          follows = 1'b0;
          break;
        end
      end
      if (follows)
        return $sformatf(", the last 256 bits follow scan_in at a delay of %0d", delay);
    end
    return $sformatf(", and no delay up to %0d makes scan_out follow scan_in", LONGEST_CHAIN + 8);
  endfunction

  // After the shift, flop k of a chain (0 next to scan_in) holds the bit shifted in k + 1 cycles before the end.
  // This ties the chain order of the listing to the netlist, which scan_out alone cannot do.
  task automatic check_flops();
    int wrong;
    int first_bad;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      wrong = 0;
      first_bad = -1;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if (chain_state[chain][position] !== pattern[chain][SHIFT_CYCLES - 1 - position]) begin
          wrong++;
          if (first_bad < 0)
            first_bad = position;
        end
      end
      if (wrong > 0) begin
        failed_chains++;
        $display("chain %0d: FAIL, %0d of %0d flops hold other bits than the listed order gives, first %s (place %0d)",
                 chain, wrong, CHAIN_LENGTH[chain], CHAIN_FLOP_NAME[CHAIN_START[chain] + first_bad], first_bad);
      end
    end
  endtask

  // Watchdog
  initial begin
    #(SCAN_PERIOD * (2 * SHIFT_CYCLES + 200));
    $display("scan shift did not finish in time");
    $display("SCAN SHIFT FAIL");
    $fatal(1, "time-out");
  end

  initial begin
    int unsigned seed;
    string lengths;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    make_pattern(seed);

    // Shift mode
    // The reset ports stay released so that no reset reaches a flop, whatever scan_mode does.
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    rst_core_n = 1'b1;
    rst_ro_n = 1'b1;
    rst_ref_n = 1'b1;
    pll_lock = 1'b1;
    ser_trained = 1'b1;
    smp_data = '0;
    smp_frame = 1'b0;
    fc_data = 8'h00;
    ro_ready = 1'b1;

    lengths = "";
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      lengths = {lengths, $sformatf(" %0d", CHAIN_LENGTH[chain])};
    $display("scan shift: %0d chains of%s flops, %0d cycles of %0.1f ns, seed %0d", CHAIN_COUNT, lengths, SHIFT_CYCLES,
             SCAN_PERIOD, seed);
    shift();
    @(posedge clk_scan);
    #2.0;
    read_chain_flops();
    check_outputs();
    check_flops();

    $display("scan shift: second pass with alternating bits");
    make_alternating();
    shift();
    @(posedge clk_scan);
    #2.0;
    read_chain_flops();
    check_outputs();
    check_flops();

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("%0d chain checks failed", failed_chains);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
