// Readout output stage on clk_ro
//
// Words from the async FIFO are loaded into the valid/ready output register, which holds while ro_valid is high
// and ro_ready low. The readout counts the words of the event in flight; when the core side resets in mid-event
// (peer_reset) it completes that event with zero words and a cut trailer, then waits for the FIFO to reopen.

module readout (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic rst_d_n,
  input  logic valid,
  input  logic [33:0] rdata,
  output logic pop,
  input  logic peer_reset,
  output logic [31:0] ro_data,
  output logic ro_valid,
  output logic ro_sop,
  output logic ro_eop,
  input  logic ro_ready,
  output logic vote_error
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] EVENT = 2'b01;
  localparam logic [1:0] PAD = 2'b10;

  localparam logic [31:0] CUT_TRAILER = 32'h8000_0000;

  logic [8:0] state_q;
  logic [8:0] state_d;
  logic [1:0] mode;
  logic [1:0] mode_d;
  logic [6:0] count;
  logic [6:0] count_d;
  logic slot_free;
  logic pad_load;
  logic pad_last;
  logic word_sop;
  logic word_eop;

  // State {mode, count}
  tmr_reg #(
    .WIDTH (9),
    .RESET (9'd0)
  ) u_state (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (state_d),
    .q        (state_q),
    .mismatch (vote_error)
  );

  assign mode = state_q[8:7];
  assign count = state_q[6:0];

  // Load conditions
  // While peer_reset is high the FIFO read side is closed, so valid is low and nothing is popped after the cut.
  assign slot_free = !ro_valid | ro_ready;
  assign word_sop = rdata[33];
  assign word_eop = rdata[32];
  assign pop = valid & slot_free & (mode != PAD);
  assign pad_load = (mode == PAD) & slot_free;
  assign pad_last = (count == 7'd77);

  // Mode and word count
  always_comb begin
    mode_d = mode;
    count_d = count;
    case (mode)
      IDLE: begin
        if (pop & word_sop & !word_eop) begin
          mode_d = EVENT;
          count_d = 7'd1;
        end
      end
      EVENT: begin
        if (peer_reset) begin
          mode_d = PAD;
        end else if (pop & word_eop) begin
          mode_d = IDLE;
          count_d = 7'd0;
        end else if (pop) begin
          count_d = count + 7'd1;
        end
      end
      PAD: begin
        if (pad_load & pad_last) begin
          mode_d = IDLE;
          count_d = 7'd0;
        end else if (pad_load) begin
          count_d = count + 7'd1;
        end
      end
      default: begin
        mode_d = IDLE;
        count_d = 7'd0;
      end
    endcase
  end

  assign state_d = {mode_d, count_d};

  // Output register
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      ro_valid <= 1'b0;
      ro_data <= '0;
      ro_sop <= 1'b0;
      ro_eop <= 1'b0;
    end else if (pop) begin
      ro_valid <= 1'b1;
      ro_data <= rdata[31:0];
      ro_sop <= word_sop;
      ro_eop <= word_eop;
    end else if (pad_load) begin
      ro_valid <= 1'b1;
      ro_data <= pad_last ? CUT_TRAILER : 32'd0;
      ro_sop <= 1'b0;
      ro_eop <= pad_last;
    end else if (ro_ready) begin
      ro_valid <= 1'b0;
    end
  end

endmodule
