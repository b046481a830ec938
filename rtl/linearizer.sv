// Linearizer for channel i in the first half of a crossing and channel i+15 in the second.
// The coefficient entry arrives already selected by gain range and half. We subtract the pedestal and check
// the three parity bits in cycle 1, multiply in cycle 2, then shift and saturate to 16 bits in cycle 3.

module linearizer (
  input  logic clk,
  input  logic rst_d_n,
  input  logic [11:0] adc,
  input  logic [27:0] coef,
  output logic [15:0] value,
  output logic mark
);

  // Entry fields
  logic [11:0] pedestal;
  logic [9:0] gain;
  logic [2:0] shift;

  assign pedestal = coef[11:0];
  assign gain = coef[22:13];
  assign shift = coef[26:24];

  // Cycle 1: pedestal and parity
  logic [12:0] difference;
  logic [11:0] above_pedestal;
  logic [9:0] gain_q;
  logic [2:0] shift_q;

  assign difference = {1'b0, adc} - {1'b0, pedestal};

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      above_pedestal <= '0;
      gain_q <= '0;
      shift_q <= '0;
      mark <= 1'b0;
    end else begin
      above_pedestal <= difference[12] ? '0 : difference[11:0];
      gain_q <= gain;
      shift_q <= shift;
      mark <= (^coef[12:0]) | (^coef[23:13]) | (^coef[27:24]);
    end
  end

  // Cycle 2: product
  logic [21:0] product;
  logic [2:0] product_shift;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      product <= '0;
      product_shift <= '0;
    end else begin
      product <= 22'(above_pedestal) * 22'(gain_q);
      product_shift <= shift_q;
    end
  end

  // Cycle 3: shift and saturate
  logic [21:0] shifted;

  assign shifted = product >> product_shift;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      value <= '0;
    end else begin
      value <= (|shifted[21:16]) ? 16'hFFFF : shifted[15:0];
    end
  end

endmodule
