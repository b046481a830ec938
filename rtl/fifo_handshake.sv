// One side of the async FIFO reset handshake
//
// Two independent machines run on each side. The request machine starts in REQ after this side's reset, raises
// req_level, and drops it once the peer acknowledges; the side stays closed until the peer's ack falls again.
// The ack machine answers the peer's request: it closes the side, clears the side's pointer, raises ack_level and
// lowers it when the peer's request falls.

module fifo_handshake (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic rst_d_n,
  input  logic peer_req_level,
  input  logic peer_ack_level,
  output logic req_level,
  output logic ack_level,
  output logic closed,
  output logic peer_request,
  output logic acking,
  output logic vote_error
);

  localparam logic [1:0] DONE = 2'b00;
  localparam logic [1:0] REQ = 2'b01;
  localparam logic [1:0] DROP = 2'b10;

  logic peer_ack;
  logic [2:0] state_q;
  logic [2:0] state_d;
  logic [1:0] req_state;
  logic [1:0] req_state_d;

  // Level synchronizers
  sync_2ff u_sync_req (
    .clk   (clk),
    .rst_n (rst_d_n),
    .d     (peer_req_level),
    .q     (peer_request)
  );

  sync_2ff u_sync_ack (
    .clk   (clk),
    .rst_n (rst_d_n),
    .d     (peer_ack_level),
    .q     (peer_ack)
  );

  // State {ack, request}
  tmr_reg #(
    .WIDTH (3),
    .RESET ({1'b0, REQ})
  ) u_state (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (state_d),
    .q        (state_q),
    .mismatch (vote_error)
  );

  assign req_state = state_q[1:0];
  assign acking = state_q[2];

  // Request machine
  always_comb begin
    req_state_d = DONE;
    if (req_state == REQ) begin
      req_state_d = peer_ack ? DROP : REQ;
    end else if (req_state == DROP) begin
      req_state_d = peer_ack ? DROP : DONE;
    end
  end

  // The ack machine follows the peer's request one cycle later
  assign state_d = {peer_request, req_state_d};

  assign closed = (req_state != DONE) | acking;

  // Crossing levels
  // The voter output must not drive a synchronizer, so each level is a plain flop loaded from the voted state.
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      req_level <= 1'b1;
      ack_level <= 1'b0;
    end else begin
      req_level <= (req_state == REQ);
      ack_level <= acking;
    end
  end

endmodule
