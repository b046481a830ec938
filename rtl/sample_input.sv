// Sample input registers and crossing counter

module sample_input (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic rst_d_n,
  input  logic restart,
  input  logic [209:0] smp_data,
  input  logic smp_frame,
  output logic [209:0] trig_samples,
  output logic trig_first,
  output logic [209:0] raw_samples,
  output logic raw_first,
  output logic [11:0] xing,
  output logic vote_error
);

  // Each pin drives one register per path, so the keep stops synthesis from merging the two copies.
  (* keep *) logic [209:0] trig_copy;
  (* keep *) logic [209:0] raw_copy;

  // Input registers
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      trig_copy <= '0;
      raw_copy <= '0;
    end else begin
      trig_copy <= smp_data;
      raw_copy <= smp_data;
    end
  end

  assign trig_samples = trig_copy;
  assign raw_samples = raw_copy;

  // Frame flags
  (* keep *) logic trig_frame;
  (* keep *) logic raw_frame;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      trig_frame <= 1'b0;
      raw_frame <= 1'b0;
    end else begin
      trig_frame <= smp_frame;
      raw_frame <= smp_frame;
    end
  end

  assign trig_first = trig_frame;
  assign raw_first = raw_frame;

  // Crossing index
  // The reset value is all ones so that the first crossing sampled after a reset gets index 0. A first half that sat
  // in the input registers through a stop has lost its second half, so the capture at the restart takes its count
  // back and the next crossing sampled gets the same index.
  logic cut;
  logic [11:0] xing_next;

  assign cut = restart & raw_frame;
  assign xing_next = xing + 12'(smp_frame) - 12'(cut);

  tmr_reg #(
    .WIDTH(12),
    .RESET(12'hFFF)
  ) u_xing (
    .clk(clk),
    .rst_a_n(rst_a_n),
    .rst_b_n(rst_b_n),
    .rst_c_n(rst_c_n),
    .d(xing_next),
    .q(xing),
    .mismatch(vote_error)
  );

endmodule
