// Raw writer
//
// Each half-crossing in the input registers is packed into four data words, encoded into four SEC-DED codewords
// and registered, and the register writes row {crossing, half} of all four pairs in the next cycle. A second half
// is taken only if its first half sat in the input registers in the cycle before, since the last restart or reset.
// Pair 3 also carries the trigger word of the crossing eight back, kept in a three-entry history. The writer tells
// the builder which crossing was written last and how many crossings in a row were written whole since the last break.
module raw_writer (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic rst_d_n,
  input  logic restart,
  input  logic [209:0] samples,
  input  logic first,
  input  logic [11:0] xing,
  input  logic [23:0] trig_word,
  input  logic trig_valid,
  input  logic inject_codeword,
  input  logic [1:0] inject_pair,
  input  logic [5:0] inject_bit_a,
  input  logic [5:0] inject_bit_b,
  input  logic [8:0] inject_row,
  output logic inject_codeword_used,
  input  logic bist_active,
  input  logic bist_done_pulse,
  output logic [3:0] wr_en,
  output logic [8:0] wr_addr,
  output logic [255:0] wr_data,
  output logic [11:0] newest_xing,
  output logic [8:0] valid_count,
  output logic vote_error
);

  // Pairing
  // The half in the input registers during a restart cycle was captured before the stop, so a second half captured
  // at the first gated edge has lost its first half. It must not overwrite the second-half row of the crossing
  // before the stop, which keeps the same index. The cleared input registers after reset look like a second half too.
  logic first_before;
  logic second_paired;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      first_before <= 1'b0;
    end else begin
      first_before <= first && !restart;
    end
  end

  assign second_paired = !first && first_before;

  // Trigger word history, shifted once per crossing index. trig(X-5) is on the port during the second half of
  // crossing X, so the last entry holds trig(X-8) through both halves of crossing X.
  logic [2:0] trigger_present;
  logic [23:0] trigger_history [3];

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      trigger_present <= '0;
    end else if (second_paired) begin
      trigger_present <= {trigger_present[1:0], trig_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (second_paired) begin
      trigger_history[0] <= trig_word;
      trigger_history[1] <= trigger_history[0];
      trigger_history[2] <= trigger_history[1];
    end
  end

  // data words
  logic [11:0] trigger_half;
  logic [56:0] data [4];
  logic [63:0] codeword [4];

  assign trigger_half = (first ? trigger_history[2][11:0] : trigger_history[2][23:12]) & {12{trigger_present[2]}};

  for (genvar pair = 0; pair < 3; pair++) begin : g_data
    assign data[pair] = {1'b0, samples[56 * pair +: 56]};
  end

  assign data[3] = {2'b00, trigger_present[2], trigger_half, samples[209:168]};

  for (genvar pair = 0; pair < 4; pair++) begin : g_encode
    secded_encoder u_encoder (
      .data(data[pair]),
      .codeword(codeword[pair])
    );
  end

  // error injection on the matching row
  logic write_row;
  logic inject_hit;
  logic [63:0] flip;

  assign write_row = !bist_active && (first || second_paired);
  assign inject_hit = inject_codeword && write_row && (xing[7:0] == inject_row[7:0]) && (first != inject_row[8]);
  assign flip = (64'd1 << inject_bit_a) | (64'd1 << inject_bit_b);

  // write register
  logic write_enable;
  logic [3:0] row_xing_high;
  logic row_second;
  logic row_whole;
  logic first_half_written;
  logic break_now;

  assign break_now = restart || bist_active || bist_done_pulse;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      wr_data[64 * pair +: 64] <= codeword[pair] ^ ((inject_hit && (inject_pair == 2'(pair))) ? flip : 64'd0);
    end
    wr_addr <= {xing[7:0], !first};
    row_xing_high <= xing[11:8];
  end

  // A crossing counts as written whole only if both of its halves were taken in after the last break. The half
  // in the input registers during a restart cycle was sampled before the stop, so it counts as before the break.
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      write_enable <= 1'b0;
      row_second <= 1'b0;
      row_whole <= 1'b0;
      first_half_written <= 1'b0;
      inject_codeword_used <= 1'b0;
    end else begin
      write_enable <= write_row;
      row_second <= !first;
      row_whole <= !first && first_half_written && !break_now;
      first_half_written <= first && !break_now;
      inject_codeword_used <= inject_hit;
    end
  end

  assign wr_en = {4{write_enable}};

  // newest crossing and valid count, updated as the second half is written
  logic [20:0] progress_d;
  logic [20:0] progress_q;
  logic [8:0] count_next;

  tmr_reg #(.WIDTH(21), .RESET(21'd0)) u_progress (
    .clk(clk),
    .rst_a_n(rst_a_n),
    .rst_b_n(rst_b_n),
    .rst_c_n(rst_c_n),
    .d(progress_d),
    .q(progress_q),
    .mismatch(vote_error)
  );

  assign newest_xing = progress_q[20:9];
  assign valid_count = progress_q[8:0];

  always_comb begin
    count_next = valid_count;
    if (break_now) begin
      count_next = 9'd0;
    end else if (write_enable && row_second) begin
      count_next = row_whole ? valid_count + 9'(valid_count != 9'd256) : 9'd0;
    end
  end

  assign progress_d = {(write_enable && row_second) ? {row_xing_high, wr_addr[8:1]} : newest_xing, count_next};

endmodule
