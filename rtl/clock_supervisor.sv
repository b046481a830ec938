// Clock supervisor on clk_ref, one gate controller each for clk_core and clk_ro

module clock_supervisor (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic rst_d_n,
  input  logic pll_lock,
  input  logic ser_trained,
  input  logic [1:0] core_activity,
  input  logic [1:0] ro_activity,
  output logic core_enable,
  output logic core_kill,
  output logic ro_enable,
  output logic ro_kill,
  output logic vote_error
);

  logic core_vote_error;
  logic ro_vote_error;

  // Core clock from the PLL
  clock_monitor u_core (
    .clk        (clk),
    .rst_a_n    (rst_a_n),
    .rst_b_n    (rst_b_n),
    .rst_c_n    (rst_c_n),
    .rst_d_n    (rst_d_n),
    .status     (pll_lock),
    .activity   (core_activity),
    .enable     (core_enable),
    .kill       (core_kill),
    .vote_error (core_vote_error)
  );

  // Readout clock from the serializer
  clock_monitor u_ro (
    .clk        (clk),
    .rst_a_n    (rst_a_n),
    .rst_b_n    (rst_b_n),
    .rst_c_n    (rst_c_n),
    .rst_d_n    (rst_d_n),
    .status     (ser_trained),
    .activity   (ro_activity),
    .enable     (ro_enable),
    .kill       (ro_kill),
    .vote_error (ro_vote_error)
  );

  assign vote_error = core_vote_error | ro_vote_error;

endmodule
