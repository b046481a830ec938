// FIR filter for strip k in the first half of a crossing and strip k+3 in the second.
// The two strips alternate on the input, so one delay line shifted every cycle holds both histories and
// tap t of the current strip is the input 2t cycles back. Cycle 5 forms the products with the current
// strip's weights, cycle 6 sums them, drops 7 bits and saturates to 16 bits. The weights of the strip are
// registered in cycle 4, beside the strip sum, so that the multipliers start from flip-flops.

module fir_filter #(
  parameter int FIR_TAPS = 5
) (
  input  logic clk,
  input  logic rst_d_n,
  input  logic next_first,
  input  logic [15:0] x,
  input  logic [FIR_TAPS*8-1:0] first_weights,
  input  logic [FIR_TAPS*8-1:0] second_weights,
  output logic [15:0] value
);

  localparam int SUM_WIDTH = 24 + $clog2(FIR_TAPS);

  // History of both strips
  logic [15:0] history [2*FIR_TAPS-2];

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      for (int j = 0; j < 2 * FIR_TAPS - 2; j++) begin
        history[j] <= '0;
      end
    end else begin
      history[0] <= x;
      for (int j = 1; j < 2 * FIR_TAPS - 2; j++) begin
        history[j] <= history[j-1];
      end
    end
  end

  // Cycle 4: weights of the strip in x
  logic [FIR_TAPS*8-1:0] weights;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      weights <= '0;
    end else begin
      weights <= next_first ? first_weights : second_weights;
    end
  end

  // Cycle 5: products
  logic [15:0] taps [FIR_TAPS];
  logic [23:0] products [FIR_TAPS];

  assign taps[0] = x;

  for (genvar t = 1; t < FIR_TAPS; t++) begin : g_tap
    assign taps[t] = history[2*t-1];
  end

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      for (int t = 0; t < FIR_TAPS; t++) begin
        products[t] <= '0;
      end
    end else begin
      for (int t = 0; t < FIR_TAPS; t++) begin
        products[t] <= 24'(taps[t]) * 24'(weights[8*t +: 8]);
      end
    end
  end

  // Cycle 6: sum, scale and saturate
  logic [SUM_WIDTH-1:0] total;

  always_comb begin
    total = '0;
    for (int t = 0; t < FIR_TAPS; t++) begin
      total = total + SUM_WIDTH'(products[t]);
    end
  end

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      value <= '0;
    end else begin
      value <= (|total[SUM_WIDTH-1:23]) ? 16'hFFFF : total[22:7];
    end
  end

endmodule
