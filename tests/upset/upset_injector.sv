`timescale 1ns/1ps

// Single upsets in the clock supervisor and the clock roots, compiled as another top beside loess_tpg_tb.
// The targets come from upset_targets.svh, which upset_record.py writes for the design under test.

// An upset holds the flop's output at the inverted value until its next active edge or clear. In the RTL the force
// ends at that edge, before the flop's own non-blocking assignment lands, so the flop then takes its D input. The
// netlists' cell models drive Q from a state of their own, which takes D at the edge, so there the force ends 1 ps
// after the edge.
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

`define UPSET_UNCLEARED(q, clock) \
  begin \
    upset_value = ~q; \
    force q = upset_value; \
    @(posedge clock); \
    `UPSET_RELEASE \
    release q; \
  end

module upset_injector;

  localparam int CORE = 0;
  localparam int READOUT = 1;
  localparam int REFERENCE = 2;
  localparam int PHASES = 4;
  localparam int OPEN_EDGES = 8;
  localparam int MAX_TRIES = 20;
  localparam int MAX_REPORTS = 20;
  localparam real OBSERVE_NS = 250.0;
  localparam int ACCEPT_RANDOM = 1;

  logic upset_value;

  `include "upset_targets.svh"

  // Gate outputs
  wire core_gate;
  wire ro_gate;
  wire ref_gate;

`ifdef UPSET_NETLIST
  assign core_gate = loess_tpg_tb.dut.\u_root_core.u_gate.u_cell .GCLK;
  assign ro_gate = loess_tpg_tb.dut.\u_root_ro.u_gate.u_cell .GCLK;
  assign ref_gate = loess_tpg_tb.dut.\u_root_ref.u_gate.u_cell .GCLK;
`else
  assign core_gate = loess_tpg_tb.dut.u_root_core.u_gate.gclk;
  assign ro_gate = loess_tpg_tb.dut.u_root_ro.u_gate.gclk;
  assign ref_gate = loess_tpg_tb.dut.u_root_ref.u_gate.gclk;
`endif

  // Edge counters
  upset_gate_watch #(.PERIOD_PS(12475)) u_core (
    .port_clock (loess_tpg_tb.clk_core),
    .gate_clock (core_gate)
  );

  upset_gate_watch #(.PERIOD_PS(15625)) u_ro (
    .port_clock (loess_tpg_tb.clk_ro),
    .gate_clock (ro_gate)
  );

  upset_gate_watch #(.PERIOD_PS(24950)) u_ref (
    .port_clock (loess_tpg_tb.clk_ref),
    .gate_clock (ref_gate)
  );

  // Restart pulses
  // The core restart pulse marks a break for the trigger path and the raw writer, so one that rises while the gate
  // stays open is a fault.
  wire core_restart = `UPSET_CORE_RESTART;
  int restart_pulses = 0;

  always @(posedge core_restart)
    restart_pulses++;

  // Conditions
  // A stop begins with a stop request or with the status falling. A window that meets either is set aside and the
  // target is tried again later.
  wire clocks_running = !loess_tpg_tb.core_stop_request && !loess_tpg_tb.core_stopped
                        && !loess_tpg_tb.ro_stop_request && !loess_tpg_tb.ro_stopped
                        && loess_tpg_tb.pll_lock === 1'b1 && loess_tpg_tb.ser_trained === 1'b1;
  wire traffic = loess_tpg_tb.accept_mode == ACCEPT_RANDOM;

  function automatic bit gates_open();
    return u_core.open(OPEN_EDGES) && u_ro.open(OPEN_EDGES) && u_ref.open(OPEN_EDGES);
  endfunction

  bit observing = 1'b0;
  bit window_void = 1'b0;

  always @(clocks_running)
    if (observing && !clocks_running)
      window_void = 1'b1;

  // Results per target
  int phase = 0;
  int injected [TARGETS];
  int tries [TARGETS];
  int violations [TARGETS];
  int set_aside = 0;
  int voted_upsets = 0;
  int voted_completed = 0;
  int reports = 0;

  function automatic real phase_offset(int domain);
    real period = domain == CORE ? 12.475 : domain == READOUT ? 15.625 : 24.950;
    case (phase)
      0: return 0.1;
      1: return period / 4.0;
      2: return period / 2.0 + 0.1;
      default: return period * 3.0 / 4.0;
    endcase
  endfunction

  task automatic wait_port_edge(int domain);
    case (domain)
      CORE: @(posedge loess_tpg_tb.clk_core);
      READOUT: @(posedge loess_tpg_tb.clk_ro);
      default: @(posedge loess_tpg_tb.clk_ref);
    endcase
  endtask

  function automatic void report(int index, string text);
    violations[index]++;
    reports++;
    if (reports <= MAX_REPORTS)
      $display("UPSET VIOLATION %s (copy %s, phase %0d) at %0.3f ns: %s", target_name[index], target_copy[index],
               phase, $realtime, text);
  endfunction

  // One upset and its window
  task automatic inject(int index, output bit completed);
    int restarts_before;
    wait_port_edge(target_domain[index]);
    #(phase_offset(target_domain[index]));
    completed = 1'b0;
    if (!clocks_running || !gates_open())
      return;
    tries[index]++;
    window_void = 1'b0;
    restarts_before = restart_pulses;
    u_core.start();
    u_ro.start();
    u_ref.start();
    observing = 1'b1;
    if (target_voted[index])
      voted_upsets++;
    upset_target(index);
    #(OBSERVE_NS);
    observing = 1'b0;
    u_core.finish();
    u_ro.finish();
    u_ref.finish();
    #0.002;
    if (window_void) begin
      set_aside++;
      return;
    end
    completed = 1'b1;
    injected[index]++;
    if (target_voted[index])
      voted_completed++;
    if (u_core.faults() > 0)
      report(index, u_core.describe("clk_core"));
    if (u_ro.faults() > 0)
      report(index, u_ro.describe("clk_ro"));
    if (u_ref.faults() > 0)
      report(index, u_ref.describe("clk_ref"));
    if (restart_pulses != restarts_before)
      report(index, $sformatf("%0d core restart pulses while the gate stayed open", restart_pulses - restarts_before));
  endtask

  // Every target in turn while the workload runs
  initial begin
    bit completed;
    if (!$value$plusargs("upset_phase=%d", phase) || phase < 0 || phase >= PHASES)
      $display("UPSET ERROR no +upset_phase=0..%0d given", PHASES - 1);
    wait (traffic);
    for (int index = 0; index < TARGETS; index++) begin
      completed = 1'b0;
      while (!completed && tries[index] < MAX_TRIES) begin
        while (!(traffic && clocks_running && gates_open()))
          #(5.0);
        inject(index, completed);
      end
      if (!traffic)
        break;
    end
  end

  // Verdict
  final begin
    int missing = 0;
    int failed = 0;
    int total_violations = 0;
    for (int index = 0; index < TARGETS; index++) begin
      if (injected[index] == 0)
        missing++;
      if (violations[index] > 0)
        failed++;
      total_violations += violations[index];
      $display("UPSET FLOP %s copy %s clock %s phase %0d injected %0d tries %0d violations %0d", target_name[index],
               target_copy[index], target_domain[index] == CORE ? "clk_core"
               : target_domain[index] == READOUT ? "clk_ro" : "clk_ref", phase, injected[index], tries[index],
               violations[index]);
    end
    $display("UPSET SUMMARY phase %0d targets %0d not_injected %0d set_aside %0d voted %0d voted_completed %0d flops_failed %0d violations %0d",
             phase, TARGETS, missing, set_aside, voted_upsets, voted_completed, failed, total_violations);
    if (missing == 0 && total_violations == 0)
      $display("UPSET PASS");
    else
      $display("UPSET FAIL");
  end

endmodule
