// Four reset trees of one clock domain

module reset_bank (
  input  logic clk,
  input  logic rst_port_n,
  input  logic scan_mode,
  output logic rst_a_n,
  output logic rst_b_n,
  output logic rst_c_n,
  output logic rst_d_n
);

  // Copies A, B and C of triplicated registers
  reset_sync u_sync_a (
    .clk        (clk),
    .rst_port_n (rst_port_n),
    .scan_mode  (scan_mode),
    .rst_n      (rst_a_n)
  );

  reset_sync u_sync_b (
    .clk        (clk),
    .rst_port_n (rst_port_n),
    .scan_mode  (scan_mode),
    .rst_n      (rst_b_n)
  );

  reset_sync u_sync_c (
    .clk        (clk),
    .rst_port_n (rst_port_n),
    .scan_mode  (scan_mode),
    .rst_n      (rst_c_n)
  );

  // Everything else
  reset_sync u_sync_d (
    .clk        (clk),
    .rst_port_n (rst_port_n),
    .scan_mode  (scan_mode),
    .rst_n      (rst_d_n)
  );

endmodule
