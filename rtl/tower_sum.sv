// Tower sum, trigger word and error bit.
// The partial sum of strips 0..2 is registered in cycle 10, and cycle 11 adds strips 3..5 and registers the
// word. The error bit counts clean half-crossings at the linearizer output since the last break. A word is
// clean when the 2*FIR_TAPS+4 halves of crossings n-FIR_TAPS .. n+1 were all sampled without a parity mark.

module tower_sum #(
  parameter int FIR_TAPS = 5
) (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic rst_d_n,
  input  logic restart,
  input  logic half_valid,
  input  logic half_mark,
  input  logic first,
  input  logic [47:0] values,
  input  logic [2:0] peaks,
  input  logic [2:0] fine_grain,
  output logic [23:0] trig_word,
  output logic trig_valid,
  output logic vote_error
);

  localparam int WINDOW = 2 * FIR_TAPS + 4;
  localparam int COUNT_WIDTH = $clog2(WINDOW + 1);

  // Clean halves since the last break
  logic [COUNT_WIDTH-1:0] clean_count;
  logic [COUNT_WIDTH-1:0] clean_next;

  always_comb begin
    if (restart || !half_valid || half_mark) begin
      clean_next = '0;
    end else if (clean_count == COUNT_WIDTH'(WINDOW)) begin
      clean_next = clean_count;
    end else begin
      clean_next = clean_count + 1'b1;
    end
  end

  tmr_reg #(
    .WIDTH(COUNT_WIDTH)
  ) u_clean_count (
    .clk(clk),
    .rst_a_n(rst_a_n),
    .rst_b_n(rst_b_n),
    .rst_c_n(rst_c_n),
    .d(clean_next),
    .q(clean_count),
    .mismatch(vote_error)
  );

  // The count covers crossing n+1 in cycle 5 and is delayed to cycle 10
  logic [4:0] error_delay;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      error_delay <= '1;
    end else begin
      error_delay <= {error_delay[3:0], clean_count != COUNT_WIDTH'(WINDOW)};
    end
  end

  // Cycle 10: first-half strips
  logic [17:0] partial;
  logic [2:0] first_peaks;
  logic first_fine_grain;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      partial <= '0;
      first_peaks <= '0;
      first_fine_grain <= 1'b0;
    end else if (first) begin
      partial <= 18'(values[15:0]) + 18'(values[31:16]) + 18'(values[47:32]);
      first_peaks <= peaks;
      first_fine_grain <= |fine_grain;
    end
  end

  // Cycle 11: word
  logic [18:0] total;
  logic [15:0] tower;
  logic first_valid;
  logic word_ready;

  assign total = 19'(partial) + 19'(values[15:0]) + 19'(values[31:16]) + 19'(values[47:32]);
  assign tower = (|total[18:16]) ? 16'hFFFF : total[15:0];
  assign word_ready = first_valid && !restart;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      first_valid <= 1'b0;
      trig_valid <= 1'b0;
      trig_word <= '0;
    end else begin
      first_valid <= first && !restart;
      trig_valid <= word_ready;
      if (word_ready) begin
        trig_word <= {tower, peaks, first_peaks, first_fine_grain | (|fine_grain), error_delay[4]};
      end
    end
  end

endmodule
