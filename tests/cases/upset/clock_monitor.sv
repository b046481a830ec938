// Clock monitor as before the triplicated enable path, with the ports of the current one: single synchronizers on
// reset tree A, reading copy A of the activity counter, and one enable and one kill flop sent out as all three
// copies. For the upset self-test.
// Gate control for one supervised clock.
// The status input and the root's Gray activity counter are synchronized to clk_ref. The gate closes when the status
// is low or when the counter has not moved for two cycles, and a stopped clock also gets a two-cycle kill pulse that
// clears the root's enable synchronizer and activity counter. The gate reopens after two consecutive cycles with the
// status high and the counter moving. Reset enters the kill state, whose pulse then clears the counter, and the
// state is left only once the counter's synchronizers hold samples taken after the clear.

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

  logic rst_d_n;
  logic [1:0] activity;
  logic enable;
  logic kill;
  logic status_sync;
  logic [1:0] activity_sync;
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

  assign rst_d_n = rst_a_n;
  assign activity = activity_a;
  assign enable_a = enable;
  assign enable_b = enable;
  assign enable_c = enable;
  assign kill_a = kill;
  assign kill_b = kill;
  assign kill_c = kill;

  // Status and activity synchronizers
  sync_2ff #(.RESET(1'b0)) u_status_sync (
    .clk   (clk),
    .rst_n (rst_d_n),
    .d     (status),
    .q     (status_sync)
  );

  sync_2ff #(.RESET(1'b0)) u_activity_sync_0 (
    .clk   (clk),
    .rst_n (rst_d_n),
    .d     (activity[0]),
    .q     (activity_sync[0])
  );

  sync_2ff #(.RESET(1'b0)) u_activity_sync_1 (
    .clk   (clk),
    .rst_n (rst_d_n),
    .d     (activity[1]),
    .q     (activity_sync[1])
  );

  // Movement detect
  // The previous sample follows the cleared counter during a kill, so the clear is not taken for movement.
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      activity_previous <= 2'b00;
    end else if (state_q == KILL) begin
      activity_previous <= 2'b00;
    end else begin
      activity_previous <= activity_sync;
    end
  end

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

  // Output flops
  // Enable and kill leave from single flops after the vote, because a synchronizer's first stage and an
  // asynchronous clear must see one register and never a voter that could glitch. An upset here closes the gate
  // for a few cycles at most, since the voted state rewrites the flop at the next edge.
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      enable <= 1'b0;
      kill <= 1'b0;
    end else begin
      enable <= enable_d;
      kill <= kill_d;
    end
  end

  assign vote_error = state_mismatch;

endmodule
