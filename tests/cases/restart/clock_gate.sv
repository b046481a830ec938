// Bad root clock gate for the restart self-test, an AND without the latch that clips the pulse where the enable falls

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk & (enable | test_enable);

endmodule
