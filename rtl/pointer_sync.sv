// Gray pointer synchronizer with a registered binary output

module pointer_sync #(
  parameter int WIDTH = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] binary_out
);

  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] binary_sync;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (gray_in[i]),
      .q     (gray_sync[i])
    );
  end

  gray_to_binary #(
    .WIDTH (WIDTH)
  ) u_decode (
    .gray   (gray_sync),
    .binary (binary_sync)
  );

  // The extra stage makes a pointer change reach the logic no earlier than a handshake level launched at the same
  // instant (a reset asserts both together), so a side always closes before it can act on a pointer jump.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      binary_out <= '0;
    end else begin
      binary_out <= binary_sync;
    end
  end

endmodule
