// Triplicated register whose copies leave separately, one to each voting destination

module tmr_fanout #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q_a,
  output logic [WIDTH-1:0] q_b,
  output logic [WIDTH-1:0] q_c,
  output logic mismatch
);

  logic [WIDTH-1:0] copy_a;
  logic [WIDTH-1:0] copy_b;
  logic [WIDTH-1:0] copy_c;

  // Every copy is kept so that synthesis never folds the three into one register.

  // Copy A
  (* keep *)
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      copy_a <= RESET;
    end else begin
      copy_a <= d;
    end
  end

  // Copy B
  (* keep *)
  always_ff @(posedge clk or negedge rst_b_n) begin
    if (!rst_b_n) begin
      copy_b <= RESET;
    end else begin
      copy_b <= d;
    end
  end

  // Copy C
  (* keep *)
  always_ff @(posedge clk or negedge rst_c_n) begin
    if (!rst_c_n) begin
      copy_c <= RESET;
    end else begin
      copy_c <= d;
    end
  end

  assign q_a = copy_a;
  assign q_b = copy_b;
  assign q_c = copy_c;
  assign mismatch = |((copy_a ^ copy_b) | (copy_b ^ copy_c));

endmodule
