// Root of a free-running clock: scan mux and a gate cell whose enable is tied high

module free_clock_root (
  input  logic clk_port,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_root,
  output logic clk_gated
);

  // Scan mux
  clock_mux u_mux (
    .clk_func  (clk_port),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk_root)
  );

  // Root gate
  // The gate never closes. It is kept so that this tree has the same root cells and insertion delay as the gated
  // trees, which are balanced with it in shift mode.
  clock_gate u_gate (
    .clk         (clk_root),
    .enable      (1'b1),
    .test_enable (scan_mode),
    .gclk        (clk_gated)
  );

endmodule
