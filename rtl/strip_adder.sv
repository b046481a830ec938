// Saturating sum of five linearized channels

module strip_adder (
  input  logic clk,
  input  logic rst_d_n,
  input  logic [79:0] values,
  output logic [15:0] sum
);

  logic [18:0] total;

  assign total = 19'(values[15:0]) + 19'(values[31:16]) + 19'(values[47:32]) + 19'(values[63:48])
               + 19'(values[79:64]);

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      sum <= '0;
    end else begin
      sum <= (|total[18:16]) ? 16'hFFFF : total[15:0];
    end
  end

endmodule
