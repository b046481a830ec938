// Async FIFO, 16 words of 34 bits, clk_core to clk_ro
//
// Storage is written on the write clock and read through a mux on the read clock, guarded by 5-bit Gray
// pointers that cross through synchronizers. A reset of either side raises its hold level, which closes the other
// side, and starts a request and ack handshake (fifo_handshake) in which the other side clears its own pointer. Each
// side reopens once it has seen the whole handshake. ready reserves room for the reads that the drain still has in
// flight.

module async_fifo #(
  // Entries kept free for reads in flight: at least the drain's read latency plus one
  parameter int RESERVE = 3
) (
  input  logic wclk,
  input  logic w_rst_a_n,
  input  logic w_rst_b_n,
  input  logic w_rst_c_n,
  input  logic w_rst_d_n,
  input  logic push,
  input  logic [33:0] wdata,
  output logic ready,
  output logic flush,
  output logic w_closed,
  input  logic rclk,
  input  logic r_rst_a_n,
  input  logic r_rst_b_n,
  input  logic r_rst_c_n,
  input  logic r_rst_d_n,
  output logic valid,
  output logic [33:0] rdata,
  input  logic pop,
  output logic peer_reset,
  output logic w_vote_error,
  output logic r_vote_error
);

  logic [33:0] storage [16];

  logic write_req_level;
  logic write_ack_level;
  logic write_hold_level;
  logic write_peer_request;
  logic write_peer_hold;
  logic write_acking;
  logic write_open;
  logic write_clear;
  logic write_accept;
  logic write_full;
  logic ready_space;
  logic [4:0] write_bin;
  logic [4:0] write_bin_next;
  logic [4:0] write_gray;
  logic [4:0] write_used;
  logic [4:0] write_used_next;
  logic [4:0] read_bin_seen;

  logic read_req_level;
  logic read_ack_level;
  logic read_hold_level;
  logic read_closed;
  logic read_peer_request;
  logic read_peer_hold;
  logic read_acking;
  logic read_open;
  logic read_clear;
  logic read_take;
  logic [4:0] read_bin;
  logic [4:0] read_bin_next;
  logic [4:0] read_gray;
  logic [4:0] write_bin_seen;

  // Write side handshake
  fifo_handshake u_write_handshake (
    .clk             (wclk),
    .rst_a_n         (w_rst_a_n),
    .rst_b_n         (w_rst_b_n),
    .rst_c_n         (w_rst_c_n),
    .rst_d_n         (w_rst_d_n),
    .peer_req_level  (read_req_level),
    .peer_ack_level  (read_ack_level),
    .peer_hold_level (read_hold_level),
    .req_level       (write_req_level),
    .ack_level       (write_ack_level),
    .hold_level      (write_hold_level),
    .closed          (w_closed),
    .peer_request    (write_peer_request),
    .peer_hold       (write_peer_hold),
    .acking          (write_acking),
    .vote_error      (w_vote_error)
  );

  assign write_open = !w_closed & !write_peer_request;
  assign write_clear = write_peer_request & !write_acking;
  assign flush = write_acking | write_peer_hold;

  // Write pointer and fill
  pointer_sync u_read_pointer_sync (
    .clk        (wclk),
    .rst_n      (w_rst_d_n),
    .gray_in    (read_gray),
    .binary_out (read_bin_seen)
  );

  assign write_used = write_bin - read_bin_seen;
  assign write_full = (write_used >= 5'd16);
  assign write_accept = push & write_open & !write_full;
  assign write_bin_next = write_clear ? 5'd0 : write_bin + {4'd0, write_accept};
  assign write_used_next = write_bin_next - read_bin_seen;

  always_ff @(posedge wclk or negedge w_rst_d_n) begin
    if (!w_rst_d_n) begin
      write_bin <= '0;
      write_gray <= '0;
      ready_space <= 1'b0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
      ready_space <= (write_used_next <= 5'(16 - RESERVE));
    end
  end

  assign ready = ready_space & write_open;

  // Storage
  always_ff @(posedge wclk) begin
    if (write_accept) begin
      storage[write_bin[3:0]] <= wdata;
    end
  end

  // Read side handshake
  fifo_handshake u_read_handshake (
    .clk             (rclk),
    .rst_a_n         (r_rst_a_n),
    .rst_b_n         (r_rst_b_n),
    .rst_c_n         (r_rst_c_n),
    .rst_d_n         (r_rst_d_n),
    .peer_req_level  (write_req_level),
    .peer_ack_level  (write_ack_level),
    .peer_hold_level (write_hold_level),
    .req_level       (read_req_level),
    .ack_level       (read_ack_level),
    .hold_level      (read_hold_level),
    .closed          (read_closed),
    .peer_request    (read_peer_request),
    .peer_hold       (read_peer_hold),
    .acking          (read_acking),
    .vote_error      (r_vote_error)
  );

  assign read_open = !read_closed & !read_peer_request;
  assign read_clear = read_peer_request & !read_acking;
  assign peer_reset = read_acking | read_peer_hold;

  // Read pointer
  pointer_sync u_write_pointer_sync (
    .clk        (rclk),
    .rst_n      (r_rst_d_n),
    .gray_in    (write_gray),
    .binary_out (write_bin_seen)
  );

  assign valid = read_open & (read_bin != write_bin_seen);
  assign rdata = storage[read_bin[3:0]];
  assign read_take = pop & valid;
  assign read_bin_next = read_clear ? 5'd0 : read_bin + {4'd0, read_take};

  always_ff @(posedge rclk or negedge r_rst_d_n) begin
    if (!r_rst_d_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
