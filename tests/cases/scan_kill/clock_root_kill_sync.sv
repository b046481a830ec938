// Clock root: scan mux, gate enable synchronizers, root gate, restart pulse and activity counter.
// The supervisor sends three copies of the gate enable and of the kill. Each enable copy crosses into the root clock
// through its own two-flop synchronizer, which only its own kill copy clears, and a majority cell drives the latch
// gate, so one upset in any copy leaves the gate as it was. The restart register and the Gray activity counter are
// also held in three copies, each cleared by its own kill copy. Each kill copy passes a reset synchronizer of its own
// on the root clock, so the root's flops are cleared at once and released in step with the root clock. HAS_RESTART
// leaves out the restart copies in a root whose restart pulse nothing uses.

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

  logic kill_a_n;
  logic kill_b_n;
  logic kill_c_n;
  logic clear_a_n;
  logic clear_b_n;
  logic clear_c_n;
  logic open_a;
  logic open_b;
  logic open_c;
  logic gate_open_delayed_a;
  logic gate_open_delayed_b;
  logic gate_open_delayed_c;
  logic gate_open_delayed;

  // Kill copies
  // Scan mode blocks every kill copy, because the supervisor's kill flops are on a scan chain and would clear the
  // root's flops in the middle of a shift. Each copy has its own gate and synchronizer, so one cell never clears two
  // copies. A kill that ends while the root clock runs releases the root's flops two root edges later.
  assign kill_a_n = ~kill_a;
  assign kill_b_n = ~kill_b | scan_mode;
  assign kill_c_n = ~kill_c | scan_mode;

  reset_sync u_kill_sync_a (
    .clk        (clk_root),
    .rst_port_n (kill_a_n),
    .scan_mode  (scan_mode),
    .rst_n      (clear_a_n)
  );

  reset_sync u_kill_sync_b (
    .clk        (clk_root),
    .rst_port_n (kill_b_n),
    .scan_mode  (scan_mode),
    .rst_n      (clear_b_n)
  );

  reset_sync u_kill_sync_c (
    .clk        (clk_root),
    .rst_port_n (kill_c_n),
    .scan_mode  (scan_mode),
    .rst_n      (clear_c_n)
  );

  // Scan mux
  clock_mux u_mux (
    .clk_func  (clk_port),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk_root)
  );

  // Enable synchronizers
  sync_2ff #(.RESET(1'b0)) u_enable_sync_a (
    .clk   (clk_root),
    .rst_n (clear_a_n),
    .d     (enable_a),
    .q     (open_a)
  );

  sync_2ff #(.RESET(1'b0)) u_enable_sync_b (
    .clk   (clk_root),
    .rst_n (clear_b_n),
    .d     (enable_b),
    .q     (open_b)
  );

  sync_2ff #(.RESET(1'b0)) u_enable_sync_c (
    .clk   (clk_root),
    .rst_n (clear_c_n),
    .d     (enable_c),
    .q     (open_c)
  );

  // Enable vote
  majority_gate u_enable_vote (
    .a (open_a),
    .b (open_b),
    .c (open_c),
    .y (gate_open)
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
  // Each copy delays its own synchronizer's output, whose vote is gate_open, so every flop cleared by a kill copy
  // ends a chain that starts at that copy's synchronizer.
  if (HAS_RESTART) begin : g_restart
    (* keep *)
    always_ff @(posedge clk_root or negedge clear_a_n) begin
      if (!clear_a_n) begin
        gate_open_delayed_a <= 1'b0;
      end else begin
        gate_open_delayed_a <= open_a;
      end
    end

    (* keep *)
    always_ff @(posedge clk_root or negedge clear_b_n) begin
      if (!clear_b_n) begin
        gate_open_delayed_b <= 1'b0;
      end else begin
        gate_open_delayed_b <= open_b;
      end
    end

    (* keep *)
    always_ff @(posedge clk_root or negedge clear_c_n) begin
      if (!clear_c_n) begin
        gate_open_delayed_c <= 1'b0;
      end else begin
        gate_open_delayed_c <= open_c;
      end
    end

    assign gate_open_delayed = (gate_open_delayed_a & gate_open_delayed_b)
                             | (gate_open_delayed_b & gate_open_delayed_c)
                             | (gate_open_delayed_a & gate_open_delayed_c);
    assign restart = gate_open & ~gate_open_delayed;
  end else begin : g_no_restart
    assign gate_open_delayed_a = 1'b0;
    assign gate_open_delayed_b = 1'b0;
    assign gate_open_delayed_c = 1'b0;
    assign gate_open_delayed = 1'b0;
    assign restart = 1'b0;
  end

  // Activity counters
  // Each copy steps on its own and the supervisor synchronizes it on its own. A copy that an upset, its kill copy or
  // a kill synchronizer released an edge apart from the others moved stays off by a step or two until the next kill.
  // The supervisor compares each copy with that copy's own previous sample, so the offset does not hide its movement.
  (* keep *)
  always_ff @(posedge clk_root or negedge clear_a_n) begin
    if (!clear_a_n) begin
      activity_a <= 2'b00;
    end else begin
      activity_a <= {activity_a[0], ~activity_a[1]};
    end
  end

  (* keep *)
  always_ff @(posedge clk_root or negedge clear_b_n) begin
    if (!clear_b_n) begin
      activity_b <= 2'b00;
    end else begin
      activity_b <= {activity_b[0], ~activity_b[1]};
    end
  end

  (* keep *)
  always_ff @(posedge clk_root or negedge clear_c_n) begin
    if (!clear_c_n) begin
      activity_c <= 2'b00;
    end else begin
      activity_c <= {activity_c[0], ~activity_c[1]};
    end
  end

endmodule
