// One side of the async FIFO reset handshake
//
// Each side sends three levels. Hold is set by this side's reset and keeps the peer closed until this side's request
// is done. The request machine waits until it has seen the peer's ack low at two successive edges, raises req_level,
// and drops it once the peer acknowledges. The ack machine answers the peer's request: it closes the side, clears
// the side's pointer and raises ack_level until the peer's request falls.

module fifo_handshake (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic rst_d_n,
  input  logic peer_req_level,
  input  logic peer_ack_level,
  input  logic peer_hold_level,
  output logic req_level,
  output logic ack_level,
  output logic hold_level,
  output logic closed,
  output logic peer_request,
  output logic peer_hold,
  output logic acking,
  output logic vote_error
);

  localparam logic [1:0] DONE = 2'b00;
  localparam logic [1:0] REQ = 2'b01;
  localparam logic [1:0] DROP = 2'b10;
  localparam logic [1:0] WAIT = 2'b11;

  logic peer_ack;
  logic peer_ack_late;
  logic acking_d;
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

  sync_2ff #(
    .RESET (1'b1)
  ) u_sync_ack (
    .clk   (clk),
    .rst_n (rst_d_n),
    .d     (peer_ack_level),
    .q     (peer_ack)
  );

  sync_2ff u_sync_hold (
    .clk   (clk),
    .rst_n (rst_d_n),
    .d     (peer_hold_level),
    .q     (peer_hold)
  );

  // A metastable first stage can settle low once while the peer's ack is rising, so WAIT needs a second low
  // sample from this flop before the request goes out.
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      peer_ack_late <= 1'b1;
    end else begin
      peer_ack_late <= peer_ack;
    end
  end

  // State {ack, request}
  tmr_reg #(
    .WIDTH (3),
    .RESET ({1'b0, WAIT})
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
    case (req_state)
      WAIT: req_state_d = (peer_ack | peer_ack_late) ? WAIT : REQ;
      REQ: req_state_d = peer_ack ? DROP : REQ;
      DROP: req_state_d = peer_ack ? DROP : DONE;
      default: req_state_d = DONE;
    endcase
  end

  // Ack machine
  assign acking_d = peer_request;
  assign state_d = {acking_d, req_state_d};

  assign closed = (req_state != DONE) | acking | peer_hold;

  // Crossing levels
  // The voter output must not drive a synchronizer, so each level is a plain flop loaded from the voted state.
  // ack_level takes the ack machine's next state, because a level one edge late would still be high after this
  // side has reopened and could answer a new request of the peer.
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      req_level <= 1'b0;
      ack_level <= 1'b0;
      hold_level <= 1'b1;
    end else begin
      req_level <= (req_state == REQ);
      ack_level <= acking_d;
      hold_level <= (req_state != DONE);
    end
  end

endmodule
