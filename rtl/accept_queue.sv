// Accept queue, 16 entries; storage plain, pointers triplicated
module accept_queue #(
  parameter int WIDTH = 27
) (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic [4:0] count,
  output logic vote_error
);

  logic [WIDTH-1:0] entries [16];
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [9:0] pointers_d;
  logic [9:0] pointers_q;

  // pointers
  tmr_reg #(.WIDTH(10), .RESET(10'd0)) u_pointers (
    .clk(clk),
    .rst_a_n(rst_a_n),
    .rst_b_n(rst_b_n),
    .rst_c_n(rst_c_n),
    .d(pointers_d),
    .q(pointers_q),
    .mismatch(vote_error)
  );

  assign write_pointer = pointers_q[9:5];
  assign read_pointer = pointers_q[4:0];
  assign pointers_d = {write_pointer + 5'(push), read_pointer + 5'(pop)};
  assign count = write_pointer - read_pointer;

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[3:0]] <= push_data;
    end
  end

  assign head = entries[read_pointer[3:0]];

endmodule
