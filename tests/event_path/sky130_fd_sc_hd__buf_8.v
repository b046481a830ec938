// Behavioural stand-in for the kit buffer that drives the SRAM pins

module sky130_fd_sc_hd__buf_8 (
  input  A,
  output X
);

  assign X = A;

endmodule
