`timescale 1ns/1ps

// Upsets of the core clock monitor with clk_core at exactly twice clk_ref and a core edge in every sampling window,
// while the root's counter copies stand out of step. The design runs alone with idle inputs.

// A synchronizer first stage that samples an edge in its window may resolve to the count before or after that edge.
// The case forces the first stage to the count before the edge where its pattern says so, from just after the
// clk_ref edge to the next one. Upsets are forced as in upset_injector.sv.
`ifdef UPSET_NETLIST
`define UPSET_RELEASE #0.001;
`else
`define UPSET_RELEASE
`endif

`define UPSET(q, clock, clear) \
  begin \
    upset_value = ~q; \
    force q = upset_value; \
    @(posedge clock or negedge clear); \
    `UPSET_RELEASE \
    release q; \
  end

`define HOLD(q0, q1, value0, value1) \
  begin \
    force q0 = value0; \
    force q1 = value1; \
    @(posedge clk_ref); \
    `UPSET_RELEASE \
    release q0; \
    release q1; \
  end

module upset_window;

  localparam real REF_HALF = 12.475;
  localparam real CORE_HIGH = 6.238;
  localparam real CORE_LOW = 6.237;
  localparam real RO_HIGH = 7.812;
  localparam real RO_LOW = 7.813;
  localparam int SAMPLES = 6;
  localparam int RANDOM_TRIALS = 400;
  localparam int OPEN_EDGES = 8;
  localparam int SETTLE_CYCLES = 6;
  localparam int OBSERVE_CYCLES = 12;
  localparam int MAX_REPORTS = 20;

  // Upset kinds
  localparam int NONE = 0;
  localparam int STAGE1 = 1;
  localparam int STAGE2 = 2;
  localparam int PREVIOUS = 3;
  localparam int COUNTER = 4;
  localparam int STATE = 5;

  logic clk_core = 1'b0;
  logic clk_ro = 1'b0;
  logic clk_ref = 1'b0;
  logic rst_n = 1'b0;
  bit core_stop = 1'b0;
  logic upset_value;
  logic hold_a0;
  logic hold_a1;
  logic hold_b0;
  logic hold_b1;
  logic hold_c0;
  logic hold_c1;

  wire [23:0] trig_word;
  wire trig_valid;
  wire trig_busy;
  wire [31:0] ro_data;
  wire ro_valid;
  wire ro_sop;
  wire ro_eop;
  wire [7:0] scan_out;

  loess_tpg dut (
    .clk_core    (clk_core),
    .clk_ro      (clk_ro),
    .clk_ref     (clk_ref),
    .clk_scan    (1'b0),
    .rst_core_n  (rst_n),
    .rst_ro_n    (rst_n),
    .rst_ref_n   (rst_n),
    .pll_lock    (1'b1),
    .ser_trained (1'b1),
    .smp_data    (210'd0),
    .smp_frame   (1'b0),
    .fc_data     (8'h00),
    .trig_word   (trig_word),
    .trig_valid  (trig_valid),
    .trig_busy   (trig_busy),
    .ro_data     (ro_data),
    .ro_valid    (ro_valid),
    .ro_sop      (ro_sop),
    .ro_eop      (ro_eop),
    .ro_ready    (1'b1),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  `include "window_targets.svh"

  // Clocks
  // Every clk_ref rising edge comes 1 ps after a clk_core rising edge, inside any first stage's window.
  initial begin
    #(5.0);
    forever begin
      #(REF_HALF);
      clk_ref = ~clk_ref;
    end
  end

  // A stop leaves out whole pulses, so the phase against clk_ref holds across it.
  initial begin
    #(4.999);
    forever begin
      clk_core = !core_stop;
      #(CORE_HIGH);
      clk_core = 1'b0;
      #(CORE_LOW);
    end
  end

  initial begin
    #(2.9);
    forever begin
      #(RO_LOW);
      clk_ro = 1'b1;
      #(RO_HIGH);
      clk_ro = 1'b0;
    end
  end

  // Gate watches
  wire core_gate;
  wire ro_gate;
  wire ref_gate;

`ifdef UPSET_NETLIST
  assign core_gate = dut.\u_root_core.u_gate.u_cell .GCLK;
  assign ro_gate = dut.\u_root_ro.u_gate.u_cell .GCLK;
  assign ref_gate = dut.\u_root_ref.u_gate.u_cell .GCLK;
`else
  assign core_gate = dut.u_root_core.u_gate.gclk;
  assign ro_gate = dut.u_root_ro.u_gate.gclk;
  assign ref_gate = dut.u_root_ref.u_gate.gclk;
`endif

  upset_gate_watch #(.PERIOD_PS(12475)) u_core (
    .port_clock (clk_core),
    .gate_clock (core_gate)
  );

  upset_gate_watch #(.PERIOD_PS(15625)) u_ro (
    .port_clock (clk_ro),
    .gate_clock (ro_gate)
  );

  upset_gate_watch #(.PERIOD_PS(24950)) u_ref (
    .port_clock (clk_ref),
    .gate_clock (ref_gate)
  );

  wire core_restart = `WINDOW_RESTART;
  int restart_pulses = 0;

  always @(posedge core_restart)
    restart_pulses++;

  // Gray steps
  function automatic int step_of(logic [1:0] code);
    case (code)
      2'b00: return 0;
      2'b01: return 1;
      2'b11: return 2;
      default: return 3;
    endcase
  endfunction

  // The bit whose flip moves a count one step on, or one step back
  function automatic int forward_bit(logic [1:0] code);
    return (code == 2'b00 || code == 2'b11) ? 0 : 1;
  endfunction

  function automatic int backward_bit(logic [1:0] code);
    return (code == 2'b01 || code == 2'b10) ? 0 : 1;
  endfunction

  // One trial
  // position: the step of each counter copy at the first sample, after the edge in its window. resolve: bit j set
  // when that copy's first stage takes the count before the edge at sample j. The upset starts 2 ps after the
  // clk_ref edge of its sample.
  typedef struct {
    string name;
    int position [3];
    bit [SAMPLES-1:0] resolve [3];
    int upset_kind;
    int upset_copy;
    int upset_bit;
    int upset_sample;
  } trial_t;

  int trials = 0;
  int failed_trials = 0;
  int setup_errors = 0;
  int reports = 0;

  function automatic bit gates_open();
    return u_core.open(OPEN_EDGES) && u_ro.open(OPEN_EDGES) && u_ref.open(OPEN_EDGES);
  endfunction

  task automatic wait_ref(int cycles);
    repeat (cycles) @(posedge clk_ref);
  endtask

  // Moves one counter copy a step on (or back) with an upset just after a core edge, then lets the synchronizers
  // and the previous samples take the new count.
  task automatic shift_copy(int copy, bit forward);
    logic [1:0] code;
    @(posedge clk_ref);
    #(1.0);
    code = counter_copy(copy);
    fork
      upset_flop(COUNTER, copy, forward ? forward_bit(code) : backward_bit(code));
    join_none
    wait_ref(SETTLE_CYCLES);
  endtask

  task automatic place_copies(input trial_t trial, output bit placed);
    int steps [3];
    int delta;
    int wait_cycles;
    realtime edge_time;

    // Copy A to the right parity, then B and C against A
    @(posedge clk_ref);
    #(0.5);
    if ((step_of(counter_copy(0)) - trial.position[0]) % 2 != 0)
      shift_copy(0, 1'b1);
    for (int copy = 1; copy < 3; copy++) begin
      @(posedge clk_ref);
      #(0.5);
      delta = ((trial.position[copy] - trial.position[0]) - (step_of(counter_copy(copy)) - step_of(counter_copy(0))));
      delta = ((delta % 4) + 4) % 4;
      if (delta == 3)
        shift_copy(copy, 1'b0);
      for (int step = 0; step < delta && delta < 3; step++)
        shift_copy(copy, 1'b1);
    end

    // First sample where copy A stands at its position
    @(posedge clk_ref);
    edge_time = $realtime;
    #(0.5);
    wait_cycles = step_of(counter_copy(0)) == trial.position[0] ? 2 : 1;
    for (int copy = 0; copy < 3; copy++)
      steps[copy] = (step_of(counter_copy(copy)) + 2 * wait_cycles) % 4;
    placed = 1'b1;
    for (int copy = 0; copy < 3; copy++)
      if (steps[copy] != trial.position[copy])
        placed = 1'b0;
    #(edge_time + wait_cycles * REF_HALF * 2.0 - 0.5 - $realtime);
  endtask

  task automatic run_trial(input trial_t trial);
    bit placed;
    logic [1:0] earlier [3];
    int restarts_before;

    while (!gates_open())
      wait_ref(1);
    restarts_before = restart_pulses;
    u_core.start();
    u_ro.start();
    u_ref.start();
    place_copies(trial, placed);
    if (!placed) begin
      setup_errors++;
      $display("WINDOW ERROR %s: the counter copies could not be placed", trial.name);
    end

    // Samples
    // place_copies returns 0.5 ns before the first sample's core edge.
    for (int sample = 0; sample < SAMPLES; sample++) begin
      for (int copy = 0; copy < 3; copy++)
        earlier[copy] = counter_copy(copy);
      @(posedge clk_ref);
      #(0.002);
      for (int copy = 0; copy < 3; copy++) begin
        automatic int held = copy;
        automatic logic [1:0] value = earlier[copy];
        if (trial.resolve[copy][sample])
          fork
            hold_stage1(held, value);
          join_none
      end
      if (trial.upset_kind != NONE && trial.upset_sample == sample)
        fork
          upset_flop(trial.upset_kind, trial.upset_copy, trial.upset_bit);
        join_none
      #(REF_HALF * 2.0 - 0.002 - 0.5);
    end

    wait_ref(OBSERVE_CYCLES);
    u_core.finish();
    u_ro.finish();
    u_ref.finish();
    #(0.002);
    trials++;
    if (u_core.faults() + u_ro.faults() + u_ref.faults() > 0 || restart_pulses != restarts_before) begin
      failed_trials++;
      reports++;
      if (reports <= MAX_REPORTS)
        $display("WINDOW VIOLATION %s at %0.3f ns: %s; %s; %s; %0d restart pulses", trial.name, $realtime,
                 u_core.describe("clk_core"), u_ro.describe("clk_ro"), u_ref.describe("clk_ref"),
                 restart_pulses - restarts_before);
    end else begin
      $display("WINDOW TRIAL %s passed", trial.name);
    end
  endtask

  // Supervisor vote error during a stop
  // An upset of one state copy of the core monitor while clk_core is stopped must add exactly one to CNT_VOTE once
  // clk_core runs through its gate again.
  int vote_errors = 0;

  task automatic vote_during_stop();
    logic [15:0] count_before;
    while (!gates_open())
      wait_ref(1);
    count_before = `WINDOW_VOTE_COUNT;
    core_stop = 1'b1;
    wait_ref(12);
    upset_flop(STATE, 0, 0);
    wait_ref(8);
    core_stop = 1'b0;
    while (!gates_open())
      wait_ref(1);
    wait_ref(4);
    if (`WINDOW_VOTE_COUNT !== count_before + 16'd1) begin
      vote_errors++;
      $display("WINDOW VIOLATION vote_error_during_stop: CNT_VOTE went from %0d to %0d", count_before,
               `WINDOW_VOTE_COUNT);
    end else begin
      $display("WINDOW TRIAL vote_error_during_stop passed, CNT_VOTE %0d", `WINDOW_VOTE_COUNT);
    end
  endtask

  // Fixed cases
  // Copy C one step behind, copy B and C take the count before the edge at sample 3, and A's bit 0 is upset at
  // its second stage when it holds that sample. The vote of the three counts shows no movement twice.
  function automatic trial_t upset_case();
    trial_t trial;
    trial.name = "late_copy_and_synchronizer_upset";
    trial.position = '{0, 0, 3};
    trial.resolve = '{6'b000000, 6'b001000, 6'b001000};
    trial.upset_kind = STAGE2;
    trial.upset_copy = 0;
    trial.upset_bit = 0;
    trial.upset_sample = 4;
    return trial;
  endfunction

  // Copy A one step ahead and C one step behind, no upset at all
  function automatic trial_t metastability_case();
    trial_t trial;
    trial.name = "copies_on_both_sides";
    trial.position = '{1, 0, 3};
    trial.resolve = '{6'b000000, 6'b001000, 6'b001000};
    trial.upset_kind = NONE;
    trial.upset_copy = 0;
    trial.upset_bit = 0;
    trial.upset_sample = 0;
    return trial;
  endfunction

  // Random cases
  // Each copy at any step, every first stage resolving at random, and at most one upset of a first or second
  // stage, a previous sample or a counter copy.
  function automatic trial_t random_case(int index);
    trial_t trial;
    trial.name = $sformatf("random_%0d", index);
    for (int copy = 0; copy < 3; copy++) begin
      trial.position[copy] = $urandom_range(3);
      trial.resolve[copy] = $urandom_range(2 ** SAMPLES - 1);
    end
    trial.upset_kind = $urandom_range(COUNTER);
    trial.upset_copy = $urandom_range(2);
    trial.upset_bit = $urandom_range(1);
    trial.upset_sample = $urandom_range(SAMPLES - 1);
    return trial;
  endfunction

  initial begin
    automatic int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(300.0);
    rst_n = 1'b1;
    vote_during_stop();
    run_trial(upset_case());
    run_trial(metastability_case());
    for (int index = 0; index < RANDOM_TRIALS; index++)
      run_trial(random_case(index));
    trials++;
    failed_trials += vote_errors;
    $display("WINDOW SUMMARY trials %0d failed %0d setup_errors %0d", trials, failed_trials, setup_errors);
    if (failed_trials == 0 && setup_errors == 0 && trials == RANDOM_TRIALS + 3)
      $display("WINDOW PASS");
    else
      $display("WINDOW FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    $display("WINDOW ERROR watchdog at %0.3f ns", $realtime);
    $display("WINDOW FAIL");
    $finish;
  end

endmodule
