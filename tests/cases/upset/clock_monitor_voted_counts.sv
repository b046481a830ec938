// Clock monitor as before each counter copy had its own previous sample: the three synchronized counts are voted
// bit by bit and the vote is compared with one triplicated previous sample. For the upset window case.
// Gate control for one supervised clock.
// The status input and the root's Gray activity counter are synchronized to clk_ref. The gate closes when the status
// is low or when the counter has not moved for two cycles, and a stopped clock also gets a two-cycle kill pulse that
// clears the root's enable synchronizers and activity counters. The gate reopens after two consecutive cycles with the
// status high and the counter moving. Reset enters the kill state, whose pulse then clears the counter, and the
// state is left only once the counter's synchronizers hold samples taken after the clear. Every register is held in
// three copies, so one upset in any flop of the monitor changes neither the gate nor the kill.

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
  logic [1:0] activity_sync;
  logic [1:0] activity_previous_d;
  logic [1:0] activity_previous;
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
  logic previous_mismatch;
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
  // Each copy of the root's counter has its own pair. The vote is taken bit by bit, and the Gray code changes one
  // bit at a time in every copy that agrees with the vote, so the voted sample is always a count the root held.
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

  assign activity_sync = (activity_sync_a & activity_sync_b) | (activity_sync_b & activity_sync_c)
                       | (activity_sync_a & activity_sync_c);

  // Movement detect
  // The previous sample follows the cleared counter during a kill, so the clear is not taken for movement.
  assign activity_previous_d = (state_q == KILL) ? 2'b00 : activity_sync;

  tmr_reg #(.WIDTH(2), .RESET(2'b00)) u_previous (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (activity_previous_d),
    .q        (activity_previous),
    .mismatch (previous_mismatch)
  );

  assign moving = activity_sync != activity_previous;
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

  assign vote_error = state_mismatch | previous_mismatch | enable_mismatch | kill_mismatch;

endmodule
