`timescale 1ns/1ps

// Reset from an all-X start, then every control output must stay 0 or 1

module four_state_tb;

  localparam realtime CORE_PERIOD = 12.475;
  localparam realtime RO_PERIOD = 15.625;
  localparam realtime REF_PERIOD = 24.95;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime DRIVE_DELAY = 2.0;

  // Reset timing
  // The gates open about 8 clk_ref cycles after rst_ref_n rises and the first gated edges follow within two
  // crossings, so the settle time leaves a wide margin before the check window.
  localparam realtime RESET_START = 1.0;
  localparam realtime RESET_RELEASE = 1000.5;
  localparam realtime SETTLE = 2000.0;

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

  initial begin
    clk_scan = 1'b0;
    forever #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;
  end

  // Inputs on clk_core
  // smp_frame alternates from the first edge on, and fc_data carries idle bytes unless a read is queued.
  byte unsigned command_bytes [$];

  initial begin
    smp_data = '0;
    smp_frame = 1'b1;
    fc_data = 8'h00;
    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
      smp_frame = ~smp_frame;
      fc_data = (command_bytes.size() > 0) ? command_bytes.pop_front() : 8'h00;
    end
  end

  // Control outputs
  localparam int CONTROL_COUNT = 13;

  logic [CONTROL_COUNT-1:0] control;
  assign control = {scan_out, ro_eop, ro_sop, ro_valid, trig_busy, trig_valid};

  function automatic string control_name(int index);
    string name;
    case (index)
      0: name = "trig_valid";
      1: name = "trig_busy";
      2: name = "ro_valid";
      3: name = "ro_sop";
      4: name = "ro_eop";
      default: name = $sformatf("scan_out[%0d]", index - 5);
    endcase
    while (name.len() < 12)
      name = {name, " "};
    return name;
  endfunction

  // Unknowns
  // Every control bit is looked at on every change and on every rising edge of each clock. Before the window
  // opens, the time from which each bit stays known is kept as information only.
  bit window_open;
  bit seen_unknown [CONTROL_COUNT];
  realtime known_from [CONTROL_COUNT];
  int window_unknowns [CONTROL_COUNT];
  realtime first_window_unknown [CONTROL_COUNT];

  function automatic void look_at_controls();
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if ($isunknown(control[index])) begin
        seen_unknown[index] = 1'b1;
        known_from[index] = -1.0;
        if (window_open) begin
          if (window_unknowns[index] == 0)
            first_window_unknown[index] = $realtime;
          window_unknowns[index]++;
        end
      end else if (seen_unknown[index] && known_from[index] < 0.0) begin
        known_from[index] = $realtime;
      end
    end
  endfunction

  initial begin
    #0.1;
    look_at_controls();
  end

  always @(control) look_at_controls();
  always @(posedge clk_core) look_at_controls();
  always @(posedge clk_ro) look_at_controls();
  always @(posedge clk_ref) look_at_controls();

  // Activity in the window
  int window_core_cycles;
  int trig_valid_pulses;
  int trig_busy_cycles;

  always @(posedge clk_core) begin
    if (window_open) begin
      window_core_cycles++;
      if (trig_valid === 1'b1)
        trig_valid_pulses++;
      if (trig_busy === 1'b1)
        trig_busy_cycles++;
    end
  end

  // Data outputs
  logic [23:0] trig_word_unknown;
  logic [31:0] ro_data_unknown;
  logic [23:0] trig_word_ever_unknown = '0;
  logic [31:0] ro_data_ever_unknown = '0;

  function automatic logic [31:0] unknown_bits(logic [31:0] value);
    logic [31:0] mask;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      mask[bit_index] = $isunknown(value[bit_index]);
    return mask;
  endfunction

  always @(posedge clk_core)
    if (window_open)
      trig_word_ever_unknown |= 24'(unknown_bits({8'h00, trig_word}));

  always @(posedge clk_ro)
    if (window_open)
      ro_data_ever_unknown |= unknown_bits(ro_data);

  // Register read
  // A STATUS read after the window shows that the readout gate opened and that a packet leaves with known
  // control bits. The reply word is 0x5 in [31:28], the address in [25:16] and the data in [15:0].
  localparam logic [31:0] STATUS_REPLY_MASK = 32'hF3FF_0000;
  localparam logic [31:0] STATUS_REPLY = 32'h5010_0000;
  localparam int READ_CYCLES = 200;
  int reply_words;
  logic [31:0] reply_word;
  bit reply_sop_eop;

  always @(posedge clk_ro) begin
    if (window_open && ro_valid === 1'b1 && ro_ready === 1'b1) begin
      reply_words++;
      reply_word = ro_data;
      reply_sop_eop = (ro_sop === 1'b1) && (ro_eop === 1'b1);
    end
  end

  // Watchdog
  initial begin
    #1_000_000;
    $display("four-state run did not finish in time");
    $display("FOUR STATE FAIL");
    $fatal(1, "time-out");
  end

  initial begin
    int window_cycles;
    int status_delay;
    int failures;
    string netlist;

    if (!$value$plusargs("cycles=%d", window_cycles))
      window_cycles = 800;
    if (!$value$plusargs("netlist=%s", netlist))
      netlist = "design";

    // Functional mode
    // Both status inputs are high from the start unless +status_delay=N raises them N ns after the release.
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ro_ready = 1'b1;
    if (!$value$plusargs("status_delay=%d", status_delay))
      status_delay = 0;
    pll_lock = (status_delay == 0);
    ser_trained = (status_delay == 0);
    if (status_delay > 0)
      fork
        begin
          #(RESET_RELEASE + status_delay);
          pll_lock = 1'b1;
          ser_trained = 1'b1;
        end
      join_none

    // The reset ports fall from X at RESET_START, so a falling edge reaches every asynchronous clear.
    #(RESET_START);
    rst_core_n = 1'b0;
    rst_ro_n = 1'b0;
    rst_ref_n = 1'b0;
    #(RESET_RELEASE - RESET_START);
    rst_core_n = 1'b1;
    rst_ro_n = 1'b1;
    rst_ref_n = 1'b1;
    #(SETTLE);

    // Check window
    window_open = 1'b1;
    look_at_controls();
    repeat (window_cycles) @(posedge clk_core);
    #(DRIVE_DELAY + 1.0);
    trig_word_unknown = 24'(unknown_bits({8'h00, trig_word}));
    ro_data_unknown = unknown_bits(ro_data);

    // STATUS read
    command_bytes = '{8'hE0, 8'h90, 8'h80, 8'h80, 8'h80, 8'h92};
    repeat (READ_CYCLES) @(posedge clk_core);
    window_open = 1'b0;

    // Report
    $display("four-state %s: reset from %0.1f to %0.1f ns, window from %0.1f ns, %0d idle core cycles and %0d with a read",
             netlist, RESET_START, RESET_RELEASE, RESET_RELEASE + SETTLE, window_cycles, READ_CYCLES);
    if (status_delay > 0)
      $display("pll_lock and ser_trained rise %0d ns after the release", status_delay);
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (window_unknowns[index] > 0) begin
        failures++;
        $display("%s FAIL, unknown %0d times in the window, first at %0.3f ns", control_name(index),
                 window_unknowns[index], first_window_unknown[index]);
      end else if (!seen_unknown[index]) begin
        $display("%s PASS, never unknown", control_name(index));
      end else begin
        $display("%s PASS, known from %0.3f ns (%0.3f ns %s the release)", control_name(index),
                 known_from[index], (known_from[index] < RESET_RELEASE) ? RESET_RELEASE - known_from[index]
                 : known_from[index] - RESET_RELEASE, (known_from[index] < RESET_RELEASE) ? "before" : "after");
      end
    end
    $display("trig_valid high in %0d and trig_busy high in %0d of the %0d core cycles of the window", trig_valid_pulses,
             trig_busy_cycles, window_core_cycles);
    $display("trig_word unknown bits: %0d of 24 after the idle cycles (mask %06h), %0d at some edge of the window (%06h)",
             $countones(trig_word_unknown), trig_word_unknown, $countones(trig_word_ever_unknown),
             trig_word_ever_unknown);
    $display("ro_data unknown bits: %0d of 32 after the idle cycles (mask %08h), %0d at some edge of the window (%08h)",
             $countones(ro_data_unknown), ro_data_unknown, $countones(ro_data_ever_unknown), ro_data_ever_unknown);

    // The window proves nothing unless the core gate opened and the readout sent the reply.
    if (trig_valid_pulses == 0) begin
      failures++;
      $display("no trig_valid in the window, so the core gate never opened");
    end
    if (reply_words != 1 || !reply_sop_eop || $isunknown(reply_word)
        || (reply_word & STATUS_REPLY_MASK) != STATUS_REPLY) begin
      failures++;
      $display("STATUS read: %0d words, last %08h, sop and eop %0b, expected one word %08h in the mask %08h",
               reply_words, reply_word, reply_sop_eop, STATUS_REPLY, STATUS_REPLY_MASK);
    end else begin
      $display("STATUS read: reply %08h with ro_sop and ro_eop", reply_word);
    end

    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $error("%0d four-state checks failed", failures);
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
