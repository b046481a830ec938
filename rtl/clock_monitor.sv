// Gate control for one supervised clock.
// The status input and each copy of the root's Gray activity counter are synchronized to clk_ref. A copy is moving
// when its sample differs from its own previous sample, and the three results are voted. The gate closes when the
// status is low or when the vote has shown no movement for two cycles, and a stopped clock also gets a two-cycle kill
// pulse that clears the root's enable synchronizers and activity counters. The gate reopens after two consecutive
// cycles with the status high and the counter moving. Every register is held in three copies, so one upset in any
// flop of the monitor changes neither the gate nor the kill.

module clock_monitor (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic status,
  input  logic [1:0] activity_a,
  input  logic [1:0] activity_b,
  input  logic [1:0] activity_c,
  output logic enable_a,
  output logic enable_b,
  output logic enable_c,
  output logic kill_a,
  output logic kill_b,
  output logic kill_c,
  output logic vote_error
);

  typedef enum logic [1:0] {
    OPEN    = 2'd0,
    CLOSED  = 2'd1,
    KILL    = 2'd2,
    STOPPED = 2'd3
  } state_t;

  logic status_sync_a;
  logic status_sync_b;
  logic status_sync_c;
  logic status_sync;
  logic [1:0] activity_sync_a;
  logic [1:0] activity_sync_b;
  logic [1:0] activity_sync_c;
  logic [1:0] previous_a;
  logic [1:0] previous_b;
  logic [1:0] previous_c;
  logic moving_a;
  logic moving_b;
  logic moving_c;
  logic moving;
  logic good;
  logic inactive;

  state_t state_q;
  state_t state_d;
  logic idle_q;
  logic idle_d;
  logic good_q;
  logic good_d;
  logic [1:0] timer_q;
  logic [1:0] timer_d;
  logic enable_d;
  logic kill_d;
  logic state_mismatch;
  logic enable_mismatch;
  logic kill_mismatch;

  // Status synchronizers
  // Copy A is cleared by reset tree A, B by B and C by C. The copies may resolve a changing input on different
  // edges, and the vote then gives the old or the new value, as a single synchronizer would.
  sync_2ff #(.RESET(1'b0)) u_status_sync_a (
    .clk   (clk),
    .rst_n (rst_a_n),
    .d     (status),
    .q     (status_sync_a)
  );

  sync_2ff #(.RESET(1'b0)) u_status_sync_b (
    .clk   (clk),
    .rst_n (rst_b_n),
    .d     (status),
    .q     (status_sync_b)
  );

  sync_2ff #(.RESET(1'b0)) u_status_sync_c (
    .clk   (clk),
    .rst_n (rst_c_n),
    .d     (status),
    .q     (status_sync_c)
  );

  assign status_sync = (status_sync_a & status_sync_b) | (status_sync_b & status_sync_c)
                     | (status_sync_a & status_sync_c);

  // Activity synchronizers
  // Every bit of every counter copy has its own synchronizer on the tree of its letter.
  sync_2ff #(.RESET(1'b0)) u_activity_sync_a_0 (
    .clk   (clk),
    .rst_n (rst_a_n),
    .d     (activity_a[0]),
    .q     (activity_sync_a[0])
  );

  sync_2ff #(.RESET(1'b0)) u_activity_sync_a_1 (
    .clk   (clk),
    .rst_n (rst_a_n),
    .d     (activity_a[1]),
    .q     (activity_sync_a[1])
  );

  sync_2ff #(.RESET(1'b0)) u_activity_sync_b_0 (
    .clk   (clk),
    .rst_n (rst_b_n),
    .d     (activity_b[0]),
    .q     (activity_sync_b[0])
  );

  sync_2ff #(.RESET(1'b0)) u_activity_sync_b_1 (
    .clk   (clk),
    .rst_n (rst_b_n),
    .d     (activity_b[1]),
    .q     (activity_sync_b[1])
  );

  sync_2ff #(.RESET(1'b0)) u_activity_sync_c_0 (
    .clk   (clk),
    .rst_n (rst_c_n),
    .d     (activity_c[0]),
    .q     (activity_sync_c[0])
  );

  sync_2ff #(.RESET(1'b0)) u_activity_sync_c_1 (
    .clk   (clk),
    .rst_n (rst_c_n),
    .d     (activity_c[1]),
    .q     (activity_sync_c[1])
  );

  // Movement detect
  // Each copy is compared with its own previous sample and only the three results are voted. The copies can stand a
  // step or two apart, and with a clock edge in the sampling window each copy resolves it on its own, so a bitwise
  // vote of the counts could show no movement while the clock runs. A copy's own count moves one to three steps per
  // clk_ref cycle while its clock runs, whatever its offset. The previous samples follow the cleared counters during
  // a kill, so the clear is not taken for movement.
  (* keep *)
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      previous_a <= 2'b00;
    end else if (state_q == KILL) begin
      previous_a <= 2'b00;
    end else begin
      previous_a <= activity_sync_a;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_b_n) begin
    if (!rst_b_n) begin
      previous_b <= 2'b00;
    end else if (state_q == KILL) begin
      previous_b <= 2'b00;
    end else begin
      previous_b <= activity_sync_b;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_c_n) begin
    if (!rst_c_n) begin
      previous_c <= 2'b00;
    end else if (state_q == KILL) begin
      previous_c <= 2'b00;
    end else begin
      previous_c <= activity_sync_c;
    end
  end

  assign moving_a = activity_sync_a != previous_a;
  assign moving_b = activity_sync_b != previous_b;
  assign moving_c = activity_sync_c != previous_c;
  assign moving = (moving_a & moving_b) | (moving_b & moving_c) | (moving_a & moving_c);
  assign good = status_sync & moving;
  assign inactive = ~moving & idle_q;

  // Next state
  always_comb begin
    state_d = state_q;
    idle_d = ~moving;
    good_d = good;
    timer_d = 2'd1;
    case (state_q)
      OPEN: begin
        if (inactive) begin
          state_d = KILL;
        end else if (!status_sync) begin
          state_d = CLOSED;
        end
      end
      CLOSED: begin
        if (inactive) begin
          state_d = KILL;
        end else if (good && good_q) begin
          state_d = OPEN;
        end
      end
      // A kill entered from OPEN or CLOSED starts its timer at 1. From reset the timer starts at 0, because the kill
      // flop only rises at the first edge, so the kill lasts two cycles either way and the activity synchronizers
      // hold cleared samples when the state moves on.
      KILL: begin
        idle_d = 1'b0;
        good_d = 1'b0;
        timer_d = timer_q + 2'd1;
        if (timer_q == 2'd2) begin
          state_d = STOPPED;
        end
      end
      default: begin
        if (good && good_q) begin
          state_d = OPEN;
        end
      end
    endcase
    enable_d = state_d == OPEN;
    kill_d = state_d == KILL;
  end

  tmr_reg #(.WIDTH(6), .RESET({KILL, 4'b0000})) u_state (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        ({state_d, idle_d, good_d, timer_d}),
    .q        ({state_q, idle_q, good_q, timer_q}),
    .mismatch (state_mismatch)
  );

  // Output copies
  // Enable and kill leave as three copies, each from its own flop and never through a voter, because a synchronizer's
  // first stage and an asynchronous clear must see one register. The root votes the synchronized enables, and each
  // kill copy clears only the synchronizer of its own enable copy.
  tmr_fanout #(.WIDTH(1), .RESET(1'b0)) u_enable (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (enable_d),
    .q_a      (enable_a),
    .q_b      (enable_b),
    .q_c      (enable_c),
    .mismatch (enable_mismatch)
  );

  tmr_fanout #(.WIDTH(1), .RESET(1'b0)) u_kill (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (kill_d),
    .q_a      (kill_a),
    .q_b      (kill_b),
    .q_c      (kill_c),
    .mismatch (kill_mismatch)
  );

  // The previous samples are left out, because out-of-step counter copies give them different values.
  assign vote_error = state_mismatch | enable_mismatch | kill_mismatch;

endmodule
