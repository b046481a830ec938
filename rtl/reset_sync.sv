// Reset synchronizer, asynchronous assert and synchronous release

module reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Kept so that synthesis never merges the flops of parallel synchronizers.
  (* keep *)
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan bypass
  assign rst_n = stage2 | scan_mode;

endmodule
