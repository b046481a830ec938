// March C- self-test of the ten SRAM macros.
// A start request waits until the event builder is idle and the event buffer is empty. Then every macro runs the same
// sequence in parallel, writing through port 0 and reading through port 1. In each read-then-write element an address
// is read in one cycle and written in the next, so a read and a write never meet on one address. Read data returns
// two cycles after the request and sets the fail flag of any macro that differs from the expected background.

module mem_bist (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic rst_d_n,
  input  logic start,
  input  logic idle,
  output logic pending,
  output logic active,
  output logic done,
  output logic pass,
  output logic done_pulse,
  output logic [9:0] fail,
  output logic bist_sel,
  output logic bist_we0,
  output logic [8:0] bist_addr0,
  output logic [31:0] bist_din0,
  output logic bist_re1,
  output logic [8:0] bist_addr1,
  input  logic [255:0] raw_dout,
  input  logic [63:0] event_dout,
  output logic vote_error
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    WAITING = 2'd1,
    RUN     = 2'd2,
    DRAIN   = 2'd3
  } state_t;

  // March elements: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t state_q;
  state_t state_d;
  logic [2:0] element_q;
  logic [2:0] element_d;
  logic [8:0] index_q;
  logic [8:0] index_d;
  logic slot_q;
  logic slot_d;
  logic [1:0] drain_q;
  logic [1:0] drain_d;
  logic done_q;
  logic done_d;
  logic state_mismatch;

  logic read_op;
  logic write_op;
  logic descending;
  logic write_value;
  logic expect_value;
  logic [8:0] address;
  logic last_op;
  logic run_start;
  logic run_end;

  logic write_bit;
  logic read_expect;
  logic check_1;
  logic check_2;
  logic expect_1;
  logic expect_2;
  logic [9:0] macro_error;

  // Element decode
  always_comb begin
    read_op = 1'b0;
    write_op = 1'b0;
    case (element_q)
      3'd0: write_op = 1'b1;
      3'd5: read_op = 1'b1;
      default: begin
        read_op = ~slot_q;
        write_op = slot_q;
      end
    endcase
    descending = element_q == 3'd3 || element_q == 3'd4;
    write_value = element_q == 3'd1 || element_q == 3'd3;
    expect_value = element_q == 3'd2 || element_q == 3'd4;
    address = descending ? ~index_q : index_q;
    last_op = index_q == 9'd511 && (element_q == 3'd0 || element_q == LAST_ELEMENT || slot_q);
  end

  // Sequencer
  always_comb begin
    state_d = state_q;
    element_d = element_q;
    index_d = index_q;
    slot_d = slot_q;
    drain_d = 2'd0;
    done_d = done_q;
    run_start = 1'b0;
    run_end = 1'b0;
    case (state_q)
      IDLE: begin
        if (start) begin
          state_d = WAITING;
        end
      end
      WAITING: begin
        if (idle) begin
          state_d = RUN;
          run_start = 1'b1;
          element_d = 3'd0;
          index_d = 9'd0;
          slot_d = 1'b0;
        end
      end
      RUN: begin
        if (element_q == 3'd0 || element_q == LAST_ELEMENT || slot_q) begin
          index_d = index_q + 9'd1;
          slot_d = 1'b0;
        end else begin
          slot_d = 1'b1;
        end
        if (last_op) begin
          if (element_q == LAST_ELEMENT) begin
            state_d = DRAIN;
          end else begin
            element_d = element_q + 3'd1;
          end
        end
      end
      default: begin
        drain_d = drain_q + 2'd1;
        if (drain_q == 2'd2) begin
          state_d = IDLE;
          done_d = 1'b1;
          run_end = 1'b1;
        end
      end
    endcase
  end

  tmr_reg #(.WIDTH(18), .RESET({IDLE, 3'd0, 9'd0, 1'b0, 2'd0, 1'b0})) u_state (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        ({state_d, element_d, index_d, slot_d, drain_d, done_d}),
    .q        ({state_q, element_q, index_q, slot_q, drain_q, done_q}),
    .mismatch (state_mismatch)
  );

  // Memory port registers
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      bist_sel <= 1'b0;
      bist_we0 <= 1'b0;
      bist_re1 <= 1'b0;
      bist_addr0 <= 9'd0;
      bist_addr1 <= 9'd0;
      write_bit <= 1'b0;
      read_expect <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      bist_sel <= state_d == RUN || state_d == DRAIN;
      bist_we0 <= state_q == RUN && write_op;
      bist_re1 <= state_q == RUN && read_op;
      bist_addr0 <= address;
      bist_addr1 <= address;
      write_bit <= write_value;
      read_expect <= expect_value;
      done_pulse <= run_end;
    end
  end

  assign bist_din0 = {32{write_bit}};

  // Read check pipeline
  // The wrapper registers read data at the edge after the macro read cycle, two cycles after bist_re1.
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
    end else begin
      check_1 <= bist_re1;
      check_2 <= check_1;
      expect_1 <= read_expect;
      expect_2 <= expect_1;
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      macro_error[m] = raw_dout[32*m +: 32] != {32{expect_2}};
    end
    macro_error[8] = event_dout[31:0] != {32{expect_2}};
    macro_error[9] = event_dout[63:32] != {32{expect_2}};
  end

  // Fail flags
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      fail <= 10'd0;
    end else if (run_start) begin
      fail <= 10'd0;
    end else if (check_2) begin
      fail <= fail | macro_error;
    end
  end

  // Status
  assign active = state_q == RUN || state_q == DRAIN;
  assign pending = state_q != IDLE;
  assign done = done_q;
  assign pass = done_q & ~pending & (fail == 10'd0);
  assign vote_error = state_mismatch;

endmodule
