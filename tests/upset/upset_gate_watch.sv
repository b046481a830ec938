`timescale 1ns/1ps

// Gate watch for one root: while a window is open, every rising edge of the port clock must pass the gate in the
// same time step, the gate must give no edge of its own, and no gated phase may be shorter than half a period.

module upset_gate_watch #(
  parameter int PERIOD_PS = 10000
) (
  input wire port_clock,
  input wire gate_clock
);

  localparam int LIMIT_PS = PERIOD_PS / 2;

  int open_edges = 0;
  int port_edges = 0;
  int gate_edges = 0;
  int missing = 0;
  int added = 0;
  int short_phases = 0;
  longint shortest_ps = -1;
  bit active = 1'b0;

  realtime port_rise = -1.0;
  realtime gate_rise = -1.0;
  realtime gate_change = -1.0;

  // Zero-delay cells pass a port edge in the same time step, in either order of the two processes, so each edge is
  // paired with the other clock's 1 ps later.
  always @(posedge port_clock) begin
    automatic realtime now = $realtime;
    automatic bit counted = active;
    port_rise = now;
    if (counted)
      port_edges++;
    #0.001;
    if (gate_rise == now) begin
      open_edges++;
    end else begin
      open_edges = 0;
      if (counted)
        missing++;
    end
  end

  always @(posedge gate_clock) begin
    automatic realtime now = $realtime;
    automatic bit counted = active;
    gate_rise = now;
    if (counted)
      gate_edges++;
    #0.001;
    if (counted && port_rise != now)
      added++;
  end

  always @(gate_clock) begin
    if (active && gate_change >= 0.0) begin
      automatic longint width = longint'(($realtime - gate_change) * 1000.0);
      if (shortest_ps < 0 || width < shortest_ps)
        shortest_ps = width;
      if (width < LIMIT_PS)
        short_phases++;
    end
    gate_change = $realtime;
  end

  // The last edges passed the gate, and the port clock has not stopped since.
  function automatic bit open(int edges);
    return open_edges >= edges && ($realtime - port_rise) * 1000.0 < PERIOD_PS * 1.5;
  endfunction

  function automatic void start();
    port_edges = 0;
    gate_edges = 0;
    missing = 0;
    added = 0;
    short_phases = 0;
    shortest_ps = -1;
    active = 1'b1;
  endfunction

  function automatic void finish();
    active = 1'b0;
  endfunction

  function automatic int faults();
    return missing + added + short_phases;
  endfunction

  function automatic string describe(string name);
    return $sformatf("%s port edges %0d, gated edges %0d, missing %0d, added %0d, phases under %0.3f ns %0d",
                     name, port_edges, gate_edges, missing, added, LIMIT_PS / 1000.0, short_phases);
  endfunction

endmodule
