`timescale 1ns/1ps

// Phase widths at the outputs of the three root clock gates, compiled as a second top beside loess_tpg_tb

module gate_pulse_probe;

  // Gate outputs
  // In the RTL the probe takes the output port of clock_gate, which is the cell's GCLK pin. The synthesized and
  // final netlists are flat and keep each cell's instance path as one escaped name.
  wire core_gate;
  wire ro_gate;
  wire ref_gate;

`ifdef PROBE_NETLIST
  assign core_gate = loess_tpg_tb.dut.\u_root_core.u_gate.u_cell .GCLK;
  assign ro_gate = loess_tpg_tb.dut.\u_root_ro.u_gate.u_cell .GCLK;
  assign ref_gate = loess_tpg_tb.dut.\u_root_ref.u_gate.u_cell .GCLK;
`else
  assign core_gate = loess_tpg_tb.dut.u_root_core.u_gate.gclk;
  assign ro_gate = loess_tpg_tb.dut.u_root_ro.u_gate.gclk;
  assign ref_gate = loess_tpg_tb.dut.u_root_ref.u_gate.gclk;
`endif

  // Meters
  // The limits are half a period rounded down to the 1 ps precision of the bench, which drives the clk_core and
  // clk_ro phases as 6.238/6.237 ns and 7.812/7.813 ns.
  gate_phase_meter #(.NAME("clk_core"), .PERIOD_PS(12475)) u_core (
    .port_clock (loess_tpg_tb.clk_core),
    .gate_clock (core_gate)
  );

  gate_phase_meter #(.NAME("clk_ro"), .PERIOD_PS(15625)) u_ro (
    .port_clock (loess_tpg_tb.clk_ro),
    .gate_clock (ro_gate)
  );

  gate_phase_meter #(.NAME("clk_ref"), .PERIOD_PS(24950)) u_ref (
    .port_clock (loess_tpg_tb.clk_ref),
    .gate_clock (ref_gate)
  );

  // Verdict
  final begin
    int violations;
    violations = u_core.summarize() + u_ro.summarize() + u_ref.summarize();
    if (violations == 0)
      $display("PROBE PASS");
    else
      $display("PROBE FAIL %0d violations", violations);
  end

endmodule

// Phase meter for one clock at its gate output, with the port clock beside it for comparison.
// A phase is timed between two level changes. A change that leaves the level where it was means a pulse of no
// width went by within one time step, which zero-delay simulation gives for a gate that passes a clipped edge.

module gate_phase_meter #(
  parameter string NAME = "clk",
  parameter int PERIOD_PS = 10000
) (
  input wire port_clock,
  input wire gate_clock
);

  localparam int LIMIT_PS = PERIOD_PS / 2;
  localparam int MAX_REPORTS = 10;

  int pulses = 0;
  int gaps = 0;
  int short_high = 0;
  int short_low = 0;
  int glitches = 0;
  int unknown = 0;
  int unknown_at_start = 0;
  int violations = 0;
  longint min_high_ps = -1;
  longint min_low_ps = -1;
  longint max_low_ps = -1;

  int port_pulses = 0;
  int port_stops = 0;
  int warned_stops = 0;
  int unwarned_stops = 0;
  int port_pulses_at_close = 0;
  longint shortest_stop_ps = -1;
  longint port_min_high_ps = -1;
  longint port_min_low_ps = -1;

  // Gate output
  logic gate_level = 1'b0;
  logic gate_seen = 1'b0;
  longint gate_edge_ps = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void report(string text);
    violations++;
    if (violations <= MAX_REPORTS)
      $display("PROBE VIOLATION %s at %0.3f ns: %s", NAME, $realtime, text);
  endfunction

  always @(gate_clock) begin
    automatic longint now = now_ps();
    automatic longint width = now - gate_edge_ps;
    if (gate_clock !== 1'b0 && gate_clock !== 1'b1) begin
      // A four-state run starts the gate latch at X, which gives unknown pulses until the enable is cleared. Only
      // an unknown after the first whole pulse counts, and one before it restarts the measurement.
      if (pulses > 0) begin
        unknown++;
        report($sformatf("output %b", gate_clock));
      end else begin
        unknown_at_start++;
        gate_seen = 1'b0;
      end
    end else if (!gate_seen) begin
      gate_seen = 1'b1;
      gate_level = gate_clock;
      gate_edge_ps = now;
    end else if (gate_clock == gate_level) begin
      glitches++;
      report($sformatf("pulse of no width, output back at %b", gate_clock));
    end else begin
      if (gate_clock) begin
        // The low phase before the first pulse is not a phase of the gated clock
        if (pulses > 0) begin
          if (min_low_ps < 0 || width < min_low_ps)
            min_low_ps = width;
          if (width > max_low_ps)
            max_low_ps = width;
          if (width * 2 > PERIOD_PS * 3)
            gaps++;
          if (width < LIMIT_PS) begin
            short_low++;
            report($sformatf("low phase %0.3f ns, limit %0.3f ns", width / 1000.0, LIMIT_PS / 1000.0));
          end
        end
        pulses++;
      end else if (pulses > 0) begin
        port_pulses_at_close = port_pulses;
        if (min_high_ps < 0 || width < min_high_ps)
          min_high_ps = width;
        if (width < LIMIT_PS) begin
          short_high++;
          report($sformatf("high phase %0.3f ns, limit %0.3f ns", width / 1000.0, LIMIT_PS / 1000.0));
        end
      end
      gate_level = gate_clock;
      gate_edge_ps = now;
    end
  end

  // Port clock
  logic port_level = 1'b0;
  logic port_seen = 1'b0;
  longint port_edge_ps = 0;

  always @(port_clock) begin
    automatic longint now = now_ps();
    automatic longint width = now - port_edge_ps;
    if ((port_clock === 1'b0 || port_clock === 1'b1) && port_clock !== port_level) begin
      if (port_seen && port_pulses > 0) begin
        if (port_clock) begin
          if (port_min_low_ps < 0 || width < port_min_low_ps)
            port_min_low_ps = width;
          // A stop is warned when the port clock still pulsed after the gate had closed
          if (width * 2 > PERIOD_PS * 3) begin
            port_stops++;
            if (shortest_stop_ps < 0 || width < shortest_stop_ps)
              shortest_stop_ps = width;
            if (port_pulses > port_pulses_at_close)
              warned_stops++;
            else
              unwarned_stops++;
          end
        end else if (port_min_high_ps < 0 || width < port_min_high_ps) begin
          port_min_high_ps = width;
        end
      end
      if (port_clock)
        port_pulses++;
      port_seen = 1'b1;
      port_level = port_clock;
      port_edge_ps = now;
    end
  end

  // Summary
  // A gate that never pulsed, or a clock whose phases were never measured, is a failure of the probe.
  function automatic int summarize();
    if (pulses < 2 || min_high_ps < 0 || min_low_ps < 0)
      report($sformatf("%0d pulses seen at the gate output", pulses));
    $display("PROBE %s pulses %0d gaps %0d min_high_ns %0.3f min_low_ns %0.3f max_low_ns %0.3f limit_ns %0.3f",
             NAME, pulses, gaps, min_high_ps / 1000.0, min_low_ps / 1000.0, max_low_ps / 1000.0,
             LIMIT_PS / 1000.0);
    $display("PROBE %s short_high %0d short_low %0d no_width %0d unknown %0d unknown_at_start %0d", NAME,
             short_high, short_low, glitches, unknown, unknown_at_start);
    $display("PROBE %s port_pulses %0d port_stops %0d warned %0d unwarned %0d shortest_stop_ns %0.3f", NAME,
             port_pulses, port_stops, warned_stops, unwarned_stops, shortest_stop_ps / 1000.0);
    $display("PROBE %s port_min_high_ns %0.3f port_min_low_ns %0.3f", NAME, port_min_high_ps / 1000.0,
             port_min_low_ps / 1000.0);
    return violations;
  endfunction

endmodule
