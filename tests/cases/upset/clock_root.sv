// Clock root as before the triplicated enable path, with the ports and parameter of the current one: one enable
// synchronizer, cleared by kill copy A alone, and one activity counter sent out as all three copies. For the upset
// self-test.
// Clock root: scan mux, gate enable synchronizer, root gate and activity counter.
// The supervisor's enable crosses into the root clock through two flops and drives the latch gate, so the gate
// opens and closes on whole pulses. enable_kill clears the synchronizer and the activity counter asynchronously. It
// rises while the clock is stopped, or after a ref reset, at least two clk_ref cycles after the enable request fell,
// when the gate has already closed on the clock's own edges. An edge that meets its release leaves the synchronizer
// at 0 and moves the counter by one Gray step at most.

module clock_root #(
  parameter bit HAS_RESTART = 1'b1
) (
  input  logic clk_port,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic enable_a,
  input  logic enable_b,
  input  logic enable_c,
  input  logic kill_a,
  input  logic kill_b,
  input  logic kill_c,
  output logic clk_root,
  output logic clk_gated,
  output logic gate_open,
  output logic restart,
  output logic [1:0] activity_a,
  output logic [1:0] activity_b,
  output logic [1:0] activity_c
);

  logic enable_req;
  logic enable_kill;
  logic clear_n;
  logic gate_open_delayed;
  logic [1:0] activity;

  assign enable_req = enable_a;
  assign enable_kill = kill_a;
  assign activity_a = activity;
  assign activity_b = activity;
  assign activity_c = activity;

  // Scan mode blocks the kill, because the supervisor's kill flop is on a scan chain and would clear the root's
  // flops in the middle of a shift.
  assign clear_n = ~enable_kill | scan_mode;

  // Scan mux
  clock_mux u_mux (
    .clk_func  (clk_port),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk_root)
  );

  // Enable synchronizer
  sync_2ff #(.RESET(1'b0)) u_enable_sync (
    .clk   (clk_root),
    .rst_n (clear_n),
    .d     (enable_req),
    .q     (gate_open)
  );

  // Root gate
  clock_gate u_gate (
    .clk         (clk_root),
    .enable      (gate_open),
    .test_enable (scan_mode),
    .gclk        (clk_gated)
  );

  // Restart pulse
  // The latch passes the first pulse one edge after gate_open rises, so restart covers the cycle that ends with it.
  always_ff @(posedge clk_root or negedge clear_n) begin
    if (!clear_n) begin
      gate_open_delayed <= 1'b0;
    end else begin
      gate_open_delayed <= gate_open;
    end
  end

  assign restart = gate_open & ~gate_open_delayed;

  // Activity counter
  always_ff @(posedge clk_root or negedge clear_n) begin
    if (!clear_n) begin
      activity <= 2'b00;
    end else begin
      activity <= {activity[0], ~activity[1]};
    end
  end

endmodule
