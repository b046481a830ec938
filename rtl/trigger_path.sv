// Trigger path from the input registers to the trigger word, at a fixed latency of 11 core cycles.
// Every unit serves two channels or strips, those of the first half in one cycle and those of the second half
// in the next, so the second half runs one cycle behind the first. A first-half tag travels beside the data
// and is cleared by a restart, which drops every word still in flight.

module trigger_path #(
  parameter int FIR_TAPS = 5
) (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic rst_d_n,
  input  logic restart,
  input  logic [209:0] samples,
  input  logic first,
  input  logic coef_we,
  input  logic [8:0] coef_addr,
  input  logic [15:0] coef_wdata,
  input  logic inject_coef,
  input  logic [5:0] inject_bit,
  output logic inject_coef_used,
  input  logic [9:0] read_addr,
  output logic [15:0] coef_rdata,
  input  logic [6*FIR_TAPS*8-1:0] weights,
  input  logic [15:0] peak_threshold,
  input  logic [15:0] fg_threshold,
  output logic [23:0] trig_word,
  output logic trig_valid,
  output logic parity_error,
  output logic vote_error
);

  // Pipeline status
  logic sample_valid;
  logic stage1_valid;
  logic [9:1] first_tag;
  logic [14:0] marks;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      sample_valid <= 1'b0;
      stage1_valid <= 1'b0;
      first_tag <= '0;
      parity_error <= 1'b0;
    end else begin
      sample_valid <= 1'b1;
      stage1_valid <= sample_valid && !restart;
      first_tag <= {first_tag[8:1], first && sample_valid} & {9{!restart}};
      parity_error <= stage1_valid && (|marks);
    end
  end

  // Coefficients
  logic [29:0] gain_codes;
  logic [419:0] coefs;

  for (genvar i = 0; i < 15; i++) begin : g_gain_code
    assign gain_codes[2*i +: 2] = samples[14*i+12 +: 2];
  end

  coef_store u_coef_store (
    .clk(clk),
    .rst_d_n(rst_d_n),
    .coef_we(coef_we),
    .coef_addr(coef_addr),
    .coef_wdata(coef_wdata[11:0]),
    .inject_coef(inject_coef),
    .inject_bit(inject_bit),
    .inject_coef_used(inject_coef_used),
    .read_addr(read_addr),
    .coef_rdata(coef_rdata),
    .first(first),
    .gain_codes(gain_codes),
    .coefs(coefs)
  );

  // Cycles 1 to 3: linearizers
  logic [239:0] linear;

  for (genvar i = 0; i < 15; i++) begin : g_lin
    linearizer u_linearizer (
      .clk(clk),
      .rst_d_n(rst_d_n),
      .adc(samples[14*i +: 12]),
      .coef(coefs[28*i +: 28]),
      .value(linear[16*i +: 16]),
      .mark(marks[i])
    );
  end

  // Cycle 4: strip sums
  logic [47:0] strips;

  for (genvar k = 0; k < 3; k++) begin : g_strip
    strip_adder u_strip_adder (
      .clk(clk),
      .rst_d_n(rst_d_n),
      .values(linear[80*k +: 80]),
      .sum(strips[16*k +: 16])
    );
  end

  // Cycles 5 and 6: filters
  logic [47:0] filtered;

  for (genvar k = 0; k < 3; k++) begin : g_fir
    fir_filter #(
      .FIR_TAPS(FIR_TAPS)
    ) u_fir_filter (
      .clk(clk),
      .rst_d_n(rst_d_n),
      .next_first(first_tag[3]),
      .x(strips[16*k +: 16]),
      .first_weights(weights[k*FIR_TAPS*8 +: FIR_TAPS*8]),
      .second_weights(weights[(k+3)*FIR_TAPS*8 +: FIR_TAPS*8]),
      .value(filtered[16*k +: 16])
    );
  end

  // Cycles 7 to 9: peak finders
  logic [47:0] delayed;
  logic [2:0] peaks;
  logic [2:0] fine_grain;

  for (genvar k = 0; k < 3; k++) begin : g_peak
    peak_finder u_peak_finder (
      .clk(clk),
      .rst_d_n(rst_d_n),
      .value(filtered[16*k +: 16]),
      .peak_threshold(peak_threshold),
      .fg_threshold(fg_threshold),
      .delayed(delayed[16*k +: 16]),
      .peak(peaks[k]),
      .fine_grain(fine_grain[k])
    );
  end

  // Cycles 10 and 11: tower sum and word
  tower_sum #(
    .FIR_TAPS(FIR_TAPS)
  ) u_tower_sum (
    .clk(clk),
    .rst_a_n(rst_a_n),
    .rst_b_n(rst_b_n),
    .rst_c_n(rst_c_n),
    .rst_d_n(rst_d_n),
    .restart(restart),
    .half_valid(stage1_valid),
    .half_mark(|marks),
    .first(first_tag[9]),
    .values(delayed),
    .peaks(peaks),
    .fine_grain(fine_grain),
    .trig_word(trig_word),
    .trig_valid(trig_valid),
    .vote_error(vote_error)
  );

endmodule
