// Event buffer drain
//
// The drain reads the oldest complete slot one word per cycle through port 1 of the two event macros and pushes
// {sop, eop, word} into the async FIFO when the data arrives, READ_LATENCY cycles later. A read issues only while
// the FIFO's ready is high, and ready reserves an entry for every read in flight, so no word is held or dropped
// here. A waiting register reply is pushed only at an event boundary, and a flush abandons the event being read.

module event_drain #(
  // Cycles from re1 to data on the wrapper's dout1
  parameter int READ_LATENCY = 2
) (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic rst_d_n,
  input  logic event_waiting,
  input  logic [8:0] read_base,
  output logic event_done,
  output logic idle,
  output logic [1:0] read_enable,
  output logic [8:0] read_row,
  input  logic [31:0] read_even,
  input  logic [31:0] read_odd,
  input  logic reply_valid,
  input  logic [31:0] reply_word,
  output logic reply_taken,
  output logic fifo_push,
  output logic [33:0] fifo_wdata,
  input  logic fifo_ready,
  input  logic fifo_flush,
  output logic event_lost,
  output logic vote_error
);

  localparam int ARRIVE = READ_LATENCY - 1;

  logic [7:0] drain_q;
  logic [7:0] drain_d;
  logic reading;
  logic reading_d;
  logic [6:0] word;
  logic [6:0] word_d;
  logic last_word;
  logic boundary;
  logic take_reply;
  logic start;
  logic issue;
  logic cancel;
  logic abandon;

  logic [READ_LATENCY-1:0] pending_valid;
  logic [READ_LATENCY-1:0] pending_odd;
  logic [READ_LATENCY-1:0] pending_sop;
  logic [READ_LATENCY-1:0] pending_eop;

  // Position {reading, word}
  tmr_reg #(
    .WIDTH (8),
    .RESET (8'd0)
  ) u_position (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (drain_d),
    .q        (drain_q),
    .mismatch (vote_error)
  );

  assign reading = drain_q[7];
  assign word = drain_q[6:0];
  assign last_word = (word == 7'd77);

  // Cycle decisions
  assign boundary = !reading & !(|pending_valid);
  assign take_reply = boundary & reply_valid & fifo_ready & !fifo_flush;
  assign start = boundary & !reply_valid & event_waiting & !fifo_flush;
  assign issue = reading & fifo_ready & !fifo_flush;
  assign cancel = reading & fifo_flush & (word == 7'd0);
  assign abandon = reading & fifo_flush & (word != 7'd0);
  assign event_done = (issue & last_word) | abandon;

  always_comb begin
    reading_d = reading;
    word_d = word;
    if (start) begin
      reading_d = 1'b1;
      word_d = 7'd0;
    end else if (cancel | abandon | (issue & last_word)) begin
      reading_d = 1'b0;
      word_d = 7'd0;
    end else if (issue) begin
      word_d = word + 7'd1;
    end
  end

  assign drain_d = {reading_d, word_d};

  // Read port
  // The row is rebuilt every cycle from the voted position, so an upset in it lasts one cycle.
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      read_row <= '0;
    end else begin
      read_row <= read_base + {3'd0, word_d[6:1]};
    end
  end

  assign read_enable[0] = issue & !word[0];
  assign read_enable[1] = issue & word[0];

  // Reads in flight
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      pending_valid <= '0;
      pending_odd <= '0;
      pending_sop <= '0;
      pending_eop <= '0;
    end else begin
      pending_valid <= (pending_valid << 1) | READ_LATENCY'(issue);
      pending_odd <= (pending_odd << 1) | READ_LATENCY'(word[0]);
      pending_sop <= (pending_sop << 1) | READ_LATENCY'(word == 7'd0);
      pending_eop <= (pending_eop << 1) | READ_LATENCY'(last_word);
    end
  end

  // FIFO push
  assign fifo_push = pending_valid[ARRIVE] | take_reply;
  assign reply_taken = take_reply;

  always_comb begin
    if (take_reply) begin
      fifo_wdata = {2'b11, reply_word};
    end else if (pending_odd[ARRIVE]) begin
      fifo_wdata = {pending_sop[ARRIVE], pending_eop[ARRIVE], read_odd};
    end else begin
      fifo_wdata = {pending_sop[ARRIVE], pending_eop[ARRIVE], read_even};
    end
  end

  // Lost event pulse
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      event_lost <= 1'b0;
    end else begin
      event_lost <= abandon;
    end
  end

  assign idle = boundary;

endmodule
