// Peak and fine-grain flags for strip k in the first half of a crossing and strip k+3 in the second.
// The input alternates between the two strips, so the same strip's previous and next crossings are two
// cycles away. The rise f(n) > f(n-1) is registered in cycle 7. Once f(n+1) arrives, cycle 9 registers the
// flags together with f(n) for the tower sum.

module peak_finder (
  input  logic clk,
  input  logic rst_d_n,
  input  logic [15:0] value,
  input  logic [15:0] peak_threshold,
  input  logic [15:0] fg_threshold,
  output logic [15:0] delayed,
  output logic peak,
  output logic fine_grain
);

  logic [15:0] value_d1;
  logic [15:0] value_d2;
  logic rising_d1;
  logic rising_d2;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      value_d1 <= '0;
      value_d2 <= '0;
      delayed <= '0;
      rising_d1 <= 1'b0;
      rising_d2 <= 1'b0;
      peak <= 1'b0;
      fine_grain <= 1'b0;
    end else begin
      value_d1 <= value;
      value_d2 <= value_d1;
      delayed <= value_d2;
      rising_d1 <= value > value_d2;
      rising_d2 <= rising_d1;
      peak <= rising_d2 && value_d2 >= value && value_d2 >= peak_threshold;
      fine_grain <= value_d2 >= fg_threshold;
    end
  end

endmodule
