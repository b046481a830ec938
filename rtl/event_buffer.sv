// Event buffer: 13 slots of 78 words in two macros, with the drain
//
// Word w of slot s is stored in macro w%2 at row 39*s + w/2. The builder fills the slot at write_base and
// pulses slot_done; the drain reads complete slots in order and releases each one after its last read or when
// it abandons it. free_slots and empty are derived from the count of complete slots not yet released.

module event_buffer #(
  // Cycles from re1 to data on the wrapper's dout1
  parameter int READ_LATENCY = 2
) (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic rst_d_n,
  input  logic scan_mode,
  input  logic [1:0] ev_we,
  input  logic [8:0] ev_addr,
  input  logic [63:0] ev_wdata,
  input  logic slot_done,
  output logic [3:0] free_slots,
  output logic [8:0] write_base,
  output logic empty,
  input  logic reply_valid,
  input  logic [31:0] reply_word,
  output logic reply_taken,
  output logic fifo_push,
  output logic [33:0] fifo_wdata,
  input  logic fifo_ready,
  input  logic fifo_flush,
  output logic event_lost,
  input  logic bist_sel,
  input  logic bist_we0,
  input  logic [8:0] bist_addr0,
  input  logic [31:0] bist_din0,
  input  logic bist_re1,
  input  logic [8:0] bist_addr1,
  output logic [63:0] bist_dout,
  output logic vote_error
);

  logic [11:0] slots_q;
  logic [11:0] slots_d;
  logic [3:0] write_slot;
  logic [3:0] write_slot_d;
  logic [3:0] read_slot;
  logic [3:0] read_slot_d;
  logic [3:0] complete;
  logic [3:0] complete_d;
  logic [8:0] read_base;
  logic event_done;
  logic drain_idle;
  logic slots_vote_error;
  logic drain_vote_error;
  logic [1:0] read_enable;
  logic [8:0] read_row;
  logic [31:0] read_even;
  logic [31:0] read_odd;

  // Slot accounting {complete, read slot, write slot}
  // Full and empty are told apart by the complete count, never by the slot pointers, which are equal in both
  // cases. The drain reads only while complete > 0, so it never meets the slot being built. The builder starts an
  // event only with a free slot counted for it, so while it builds complete <= 12 and write_slot holds no
  // undrained event. The slot being drained stays counted until its release, so the builder cannot reach it.
  tmr_reg #(
    .WIDTH (12),
    .RESET (12'd0)
  ) u_slots (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (slots_d),
    .q        (slots_q),
    .mismatch (slots_vote_error)
  );

  assign write_slot = slots_q[3:0];
  assign read_slot = slots_q[7:4];
  assign complete = slots_q[11:8];

  always_comb begin
    write_slot_d = write_slot;
    if (slot_done) begin
      write_slot_d = (write_slot == 4'd12) ? 4'd0 : write_slot + 4'd1;
    end

    read_slot_d = read_slot;
    if (event_done) begin
      read_slot_d = (read_slot == 4'd12) ? 4'd0 : read_slot + 4'd1;
    end

    complete_d = complete;
    if (slot_done & !event_done) begin
      complete_d = complete + 4'd1;
    end else if (event_done & !slot_done) begin
      complete_d = complete - 4'd1;
    end
  end

  assign slots_d = {complete_d, read_slot_d, write_slot_d};

  // Registered views, rebuilt every cycle from the next slot state
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      write_base <= '0;
      read_base <= '0;
      free_slots <= 4'd13;
    end else begin
      write_base <= 9'(write_slot_d) * 9'd39;
      read_base <= 9'(read_slot_d) * 9'd39;
      free_slots <= 4'd13 - complete_d;
    end
  end

  assign empty = (complete == 4'd0) & drain_idle;

  // Drain
  event_drain #(
    .READ_LATENCY (READ_LATENCY)
  ) u_drain (
    .clk           (clk),
    .rst_a_n       (rst_a_n),
    .rst_b_n       (rst_b_n),
    .rst_c_n       (rst_c_n),
    .rst_d_n       (rst_d_n),
    .event_waiting (complete != 4'd0),
    .read_base     (read_base),
    .event_done    (event_done),
    .idle          (drain_idle),
    .read_enable   (read_enable),
    .read_row      (read_row),
    .read_even     (read_even),
    .read_odd      (read_odd),
    .reply_valid   (reply_valid),
    .reply_word    (reply_word),
    .reply_taken   (reply_taken),
    .fifo_push     (fifo_push),
    .fifo_wdata    (fifo_wdata),
    .fifo_ready    (fifo_ready),
    .fifo_flush    (fifo_flush),
    .event_lost    (event_lost),
    .vote_error    (drain_vote_error)
  );

  // Event macros
  sram_512x32 u_ram_even (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .we0        (ev_we[0]),
    .addr0      (ev_addr),
    .din0       (ev_wdata[31:0]),
    .re1        (read_enable[0]),
    .addr1      (read_row),
    .dout1      (read_even),
    .bist_sel   (bist_sel),
    .bist_we0   (bist_we0),
    .bist_addr0 (bist_addr0),
    .bist_din0  (bist_din0),
    .bist_re1   (bist_re1),
    .bist_addr1 (bist_addr1)
  );

  sram_512x32 u_ram_odd (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .we0        (ev_we[1]),
    .addr0      (ev_addr),
    .din0       (ev_wdata[63:32]),
    .re1        (read_enable[1]),
    .addr1      (read_row),
    .dout1      (read_odd),
    .bist_sel   (bist_sel),
    .bist_we0   (bist_we0),
    .bist_addr0 (bist_addr0),
    .bist_din0  (bist_din0),
    .bist_re1   (bist_re1),
    .bist_addr1 (bist_addr1)
  );

  assign bist_dout = {read_odd, read_even};

  assign vote_error = slots_vote_error | drain_vote_error;

endmodule
