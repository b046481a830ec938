// Configuration and status registers behind the packet interface.
// Each rw register is triplicated and takes its next value from the voted value. Coefficient writes and reads are
// passed on to the trigger path. A read waits two cycles for the coefficient store and then leaves one reply word,
// which the event buffer holds until it is taken.

module config_regs #(
  parameter int FIR_TAPS = 5
) (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic rst_d_n,
  input  logic pkt_write,
  input  logic pkt_read,
  input  logic [9:0] pkt_addr,
  input  logic [15:0] pkt_data,
  output logic [7:0] accept_latency,
  output logic [15:0] peak_threshold,
  output logic [15:0] fg_threshold,
  output logic [6*FIR_TAPS*8-1:0] weights,
  output logic coef_we,
  output logic [8:0] coef_addr,
  output logic [15:0] coef_wdata,
  output logic inject_coef,
  output logic inject_codeword,
  output logic [1:0] inject_pair,
  output logic [5:0] inject_bit_a,
  output logic [5:0] inject_bit_b,
  output logic [8:0] inject_row,
  input  logic inject_coef_used,
  input  logic inject_codeword_used,
  output logic [9:0] read_addr,
  input  logic [15:0] coef_rdata,
  output logic bist_start,
  input  logic bist_pending,
  input  logic bist_done,
  input  logic bist_pass,
  input  logic [9:0] bist_fail,
  input  logic unsync,
  input  logic fifo_closed,
  input  logic [2:0] corrected_count,
  input  logic [2:0] double_count,
  input  logic parity_error,
  input  logic dropped,
  input  logic pkt_error,
  input  logic event_written,
  input  logic event_lost,
  input  logic vote_error_in,
  output logic reply_valid,
  output logic [31:0] reply_word,
  input  logic reply_taken,
  output logic vote_error
);

  localparam int WEIGHT_BITS = 6 * FIR_TAPS * 8;

  localparam logic [9:0] ADDR_LATENCY = 10'h000;
  localparam logic [9:0] ADDR_PEAK = 10'h001;
  localparam logic [9:0] ADDR_FG = 10'h002;
  localparam logic [9:0] ADDR_INJECT = 10'h003;
  localparam logic [9:0] ADDR_INJECT_ROW = 10'h004;
  localparam logic [9:0] ADDR_COMMAND = 10'h005;
  localparam logic [9:0] ADDR_STATUS = 10'h010;
  localparam logic [9:0] ADDR_BIST_FAIL = 10'h011;
  localparam logic [9:0] ADDR_CORRECTED = 10'h012;
  localparam logic [9:0] ADDR_DOUBLE = 10'h013;
  localparam logic [9:0] ADDR_PARITY = 10'h014;
  localparam logic [9:0] ADDR_DROPPED = 10'h015;
  localparam logic [9:0] ADDR_CRC = 10'h016;
  localparam logic [9:0] ADDR_VOTE = 10'h017;
  localparam logic [9:0] ADDR_EVENTS = 10'h018;
  localparam logic [9:0] ADDR_LOST = 10'h019;

  logic [7:0] latency_d;
  logic [15:0] peak_d;
  logic [15:0] fg_d;
  logic [15:0] inject_q;
  logic [15:0] inject_d;
  logic [8:0] inject_row_d;
  logic [WEIGHT_BITS-1:0] weights_d;
  logic [6:0] mismatch;

  logic clear_counters;
  logic vote_seen;
  logic [15:0] count_corrected;
  logic [15:0] count_double;
  logic [15:0] count_parity;
  logic [15:0] count_dropped;
  logic [15:0] count_crc;
  logic [15:0] count_vote;
  logic [15:0] count_events;
  logic [15:0] count_lost;

  logic read_start;
  logic read_step1;
  logic read_step2;
  logic [2:0] reply_state_d;
  logic [15:0] local_data;

  // Register writes
  always_comb begin
    latency_d = accept_latency;
    peak_d = peak_threshold;
    fg_d = fg_threshold;
    inject_d = inject_q;
    inject_row_d = inject_row;
    weights_d = weights;
    if (inject_coef_used || inject_codeword_used) begin
      inject_d[15] = 1'b0;
    end
    if (pkt_write) begin
      case (pkt_addr)
        ADDR_LATENCY: latency_d = pkt_data[7:0];
        ADDR_PEAK: peak_d = pkt_data;
        ADDR_FG: fg_d = pkt_data;
        ADDR_INJECT: inject_d = pkt_data;
        ADDR_INJECT_ROW: inject_row_d = pkt_data[8:0];
        default: ;
      endcase
      for (int s = 0; s < 6; s++) begin
        for (int t = 0; t < FIR_TAPS; t++) begin
          if (pkt_addr == 10'h100 + 10'(8 * s + t)) begin
            weights_d[(s*FIR_TAPS+t)*8 +: 8] = pkt_data[7:0];
          end
        end
      end
    end
  end

  // Triplicated registers
  tmr_reg #(.WIDTH(8), .RESET(8'd64)) u_latency (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (latency_d),
    .q        (accept_latency),
    .mismatch (mismatch[0])
  );

  tmr_reg #(.WIDTH(16), .RESET(16'h0000)) u_peak (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (peak_d),
    .q        (peak_threshold),
    .mismatch (mismatch[1])
  );

  tmr_reg #(.WIDTH(16), .RESET(16'hFFFF)) u_fg (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (fg_d),
    .q        (fg_threshold),
    .mismatch (mismatch[2])
  );

  tmr_reg #(.WIDTH(16), .RESET(16'h0000)) u_inject (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (inject_d),
    .q        (inject_q),
    .mismatch (mismatch[3])
  );

  tmr_reg #(.WIDTH(9), .RESET(9'd0)) u_inject_row (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (inject_row_d),
    .q        (inject_row),
    .mismatch (mismatch[4])
  );

  tmr_reg #(.WIDTH(WEIGHT_BITS), .RESET('0)) u_weights (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (weights_d),
    .q        (weights),
    .mismatch (mismatch[5])
  );

  // Injection control
  assign inject_coef = inject_q[15] & inject_q[14];
  assign inject_codeword = inject_q[15] & ~inject_q[14];
  assign inject_pair = inject_q[13:12];
  assign inject_bit_a = inject_q[11:6];
  assign inject_bit_b = inject_q[5:0];

  // Coefficient writes and commands
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      coef_we <= 1'b0;
      coef_addr <= 9'd0;
      coef_wdata <= 16'd0;
      bist_start <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      coef_we <= pkt_write & pkt_addr[9];
      if (pkt_write && pkt_addr[9]) begin
        coef_addr <= pkt_addr[8:0];
        coef_wdata <= pkt_data;
      end
      bist_start <= pkt_write & (pkt_addr == ADDR_COMMAND) & pkt_data[0];
      clear_counters <= pkt_write & (pkt_addr == ADDR_COMMAND) & pkt_data[1];
    end
  end

  // Error counters
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      vote_seen <= 1'b0;
    end else begin
      vote_seen <= vote_error_in | vote_error;
    end
  end

  saturating_counter #(.STEP_BITS(3)) u_count_corrected (
    .clk    (clk),
    .rst_n  (rst_d_n),
    .clear  (clear_counters),
    .step   (corrected_count),
    .count  (count_corrected)
  );

  saturating_counter #(.STEP_BITS(3)) u_count_double (
    .clk    (clk),
    .rst_n  (rst_d_n),
    .clear  (clear_counters),
    .step   (double_count),
    .count  (count_double)
  );

  saturating_counter #(.STEP_BITS(1)) u_count_parity (
    .clk    (clk),
    .rst_n  (rst_d_n),
    .clear  (clear_counters),
    .step   (parity_error),
    .count  (count_parity)
  );

  saturating_counter #(.STEP_BITS(1)) u_count_dropped (
    .clk    (clk),
    .rst_n  (rst_d_n),
    .clear  (clear_counters),
    .step   (dropped),
    .count  (count_dropped)
  );

  saturating_counter #(.STEP_BITS(1)) u_count_crc (
    .clk    (clk),
    .rst_n  (rst_d_n),
    .clear  (clear_counters),
    .step   (pkt_error),
    .count  (count_crc)
  );

  saturating_counter #(.STEP_BITS(1)) u_count_vote (
    .clk    (clk),
    .rst_n  (rst_d_n),
    .clear  (clear_counters),
    .step   (vote_seen),
    .count  (count_vote)
  );

  saturating_counter #(.STEP_BITS(1)) u_count_lost (
    .clk    (clk),
    .rst_n  (rst_d_n),
    .clear  (clear_counters),
    .step   (event_lost),
    .count  (count_lost)
  );

  // The event count wraps instead of saturating.
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      count_events <= 16'd0;
    end else if (clear_counters) begin
      count_events <= 16'd0;
    end else if (event_written) begin
      count_events <= count_events + 16'd1;
    end
  end

  // Register read data
  always_comb begin
    local_data = 16'h0000;
    case (read_addr)
      ADDR_LATENCY: local_data = {8'h00, accept_latency};
      ADDR_PEAK: local_data = peak_threshold;
      ADDR_FG: local_data = fg_threshold;
      ADDR_INJECT: local_data = inject_q;
      ADDR_INJECT_ROW: local_data = {7'h00, inject_row};
      ADDR_STATUS: local_data = {11'h000, fifo_closed, unsync, bist_pass, bist_done, bist_pending};
      ADDR_BIST_FAIL: local_data = {6'h00, bist_fail};
      ADDR_CORRECTED: local_data = count_corrected;
      ADDR_DOUBLE: local_data = count_double;
      ADDR_PARITY: local_data = count_parity;
      ADDR_DROPPED: local_data = count_dropped;
      ADDR_CRC: local_data = count_crc;
      ADDR_VOTE: local_data = count_vote;
      ADDR_EVENTS: local_data = count_events;
      ADDR_LOST: local_data = count_lost;
      default: ;
    endcase
    for (int s = 0; s < 6; s++) begin
      for (int t = 0; t < FIR_TAPS; t++) begin
        if (read_addr == 10'h100 + 10'(8 * s + t)) begin
          local_data = {8'h00, weights[(s*FIR_TAPS+t)*8 +: 8]};
        end
      end
    end
  end

  // Read sequence
  // A read is taken only while no reply waits and no read is under way. The address is held for two cycles, then
  // the coefficient store has answered and the reply word is loaded.
  assign read_start = pkt_read & ~reply_valid & ~read_step1 & ~read_step2;

  always_comb begin
    reply_state_d[2] = read_start;
    reply_state_d[1] = read_step1;
    reply_state_d[0] = read_step2 | (reply_valid & ~reply_taken);
  end

  tmr_reg #(.WIDTH(3), .RESET(3'b000)) u_reply_state (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (reply_state_d),
    .q        ({read_step1, read_step2, reply_valid}),
    .mismatch (mismatch[6])
  );

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      read_addr <= 10'd0;
      reply_word <= 32'd0;
    end else begin
      if (read_start) begin
        read_addr <= pkt_addr;
      end
      if (read_step2) begin
        reply_word <= {4'h5, 2'b00, read_addr, local_data | coef_rdata};
      end
    end
  end

  assign vote_error = |mismatch;

endmodule
