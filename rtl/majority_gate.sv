// Majority of three on a clock enable, held as one kit cell

module majority_gate (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic y
);

  // One complex gate cannot glitch when a single input changes while the other two agree. Logic built by
  // synthesis from separate gates could, so the cell is instantiated and kept.
  sky130_fd_sc_hd__maj3_2 u_cell (
    .A (a),
    .B (b),
    .C (c),
    .X (y)
  );

endmodule
