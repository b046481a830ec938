// Clock supervisor on clk_ref, one gate controller each for clk_core and clk_ro

module clock_supervisor (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic pll_lock,
  input  logic ser_trained,
  input  logic [1:0] core_activity_a,
  input  logic [1:0] core_activity_b,
  input  logic [1:0] core_activity_c,
  input  logic [1:0] ro_activity_a,
  input  logic [1:0] ro_activity_b,
  input  logic [1:0] ro_activity_c,
  output logic core_enable_a,
  output logic core_enable_b,
  output logic core_enable_c,
  output logic core_kill_a,
  output logic core_kill_b,
  output logic core_kill_c,
  output logic ro_enable_a,
  output logic ro_enable_b,
  output logic ro_enable_c,
  output logic ro_kill_a,
  output logic ro_kill_b,
  output logic ro_kill_c,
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
    .status     (pll_lock),
    .activity_a (core_activity_a),
    .activity_b (core_activity_b),
    .activity_c (core_activity_c),
    .enable_a   (core_enable_a),
    .enable_b   (core_enable_b),
    .enable_c   (core_enable_c),
    .kill_a     (core_kill_a),
    .kill_b     (core_kill_b),
    .kill_c     (core_kill_c),
    .vote_error (core_vote_error)
  );

  // Readout clock from the serializer
  clock_monitor u_ro (
    .clk        (clk),
    .rst_a_n    (rst_a_n),
    .rst_b_n    (rst_b_n),
    .rst_c_n    (rst_c_n),
    .status     (ser_trained),
    .activity_a (ro_activity_a),
    .activity_b (ro_activity_b),
    .activity_c (ro_activity_c),
    .enable_a   (ro_enable_a),
    .enable_b   (ro_enable_b),
    .enable_c   (ro_enable_c),
    .kill_a     (ro_kill_a),
    .kill_b     (ro_kill_b),
    .kill_c     (ro_kill_c),
    .vote_error (ro_vote_error)
  );

  assign vote_error = core_vote_error | ro_vote_error;

endmodule
