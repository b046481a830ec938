// LOESS-TPG calorimeter trigger-primitive generator and readout buffer

module loess_tpg #(
  parameter int FIR_TAPS = 4
) (
  input  logic clk_core,
  input  logic clk_ro,
  input  logic clk_ref,
  input  logic clk_scan,
  input  logic rst_core_n,
  input  logic rst_ro_n,
  input  logic rst_ref_n,
  input  logic pll_lock,
  input  logic ser_trained,
  input  logic [209:0] smp_data,
  input  logic smp_frame,
  input  logic [7:0] fc_data,
  output logic [23:0] trig_word,
  output logic trig_valid,
  output logic trig_busy,
  output logic [31:0] ro_data,
  output logic ro_valid,
  output logic ro_sop,
  output logic ro_eop,
  input  logic ro_ready,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Clock roots
  logic core_root;
  logic core_clk;
  logic core_gate_open;
  logic core_restart;
  logic [1:0] core_activity_a;
  logic [1:0] core_activity_b;
  logic [1:0] core_activity_c;
  logic core_enable_a;
  logic core_enable_b;
  logic core_enable_c;
  logic core_kill_a;
  logic core_kill_b;
  logic core_kill_c;
  logic ro_root;
  logic ro_clk;
  logic ro_gate_open;
  logic [1:0] ro_activity_a;
  logic [1:0] ro_activity_b;
  logic [1:0] ro_activity_c;
  logic ro_enable_a;
  logic ro_enable_b;
  logic ro_enable_c;
  logic ro_kill_a;
  logic ro_kill_b;
  logic ro_kill_c;
  logic ref_root;
  logic ref_clk;

  // Reset trees
  logic core_rst_a_n;
  logic core_rst_b_n;
  logic core_rst_c_n;
  logic core_rst_d_n;
  logic ro_rst_a_n;
  logic ro_rst_b_n;
  logic ro_rst_c_n;
  logic ro_rst_d_n;
  logic ref_rst_a_n;
  logic ref_rst_b_n;
  logic ref_rst_c_n;
  logic ref_rst_d_n;

  // Sample input
  logic [209:0] trig_samples;
  logic trig_first;
  logic [209:0] raw_samples;
  logic raw_first;
  logic [11:0] xing;

  // Fast commands
  logic accept;
  logic [11:0] accept_xing;
  logic [11:0] accept_bunch;
  logic accept_unsync;
  logic ecr;
  logic unsync;
  logic pkt_write;
  logic pkt_read;
  logic [9:0] pkt_addr;
  logic [15:0] pkt_data;
  logic pkt_error;

  // Configuration
  logic [7:0] accept_latency;
  logic [15:0] peak_threshold;
  logic [15:0] fg_threshold;
  logic [6*FIR_TAPS*8-1:0] weights;
  logic coef_we;
  logic [8:0] coef_addr;
  logic [15:0] coef_wdata;
  logic inject_coef;
  logic inject_codeword;
  logic [1:0] inject_pair;
  logic [5:0] inject_bit_a;
  logic [5:0] inject_bit_b;
  logic [8:0] inject_row;
  logic inject_coef_used;
  logic inject_codeword_used;
  logic [9:0] read_addr;
  logic [15:0] coef_rdata;
  logic bist_start;
  logic reply_valid;
  logic [31:0] reply_word;
  logic reply_taken;

  // Trigger path
  logic trig_valid_q;
  logic parity_error;

  // Raw buffer
  logic [3:0] wr_en;
  logic [8:0] wr_addr;
  logic [255:0] wr_data;
  logic [11:0] newest_xing;
  logic [8:0] valid_count;
  logic rd_en;
  logic [8:0] rd_addr;
  logic [255:0] rd_data;

  // Event builder and event buffer
  logic [3:0] free_slots;
  logic [8:0] write_base;
  logic [1:0] ev_we;
  logic [8:0] ev_addr;
  logic [63:0] ev_wdata;
  logic slot_done;
  logic builder_idle;
  logic buffer_empty;
  logic trig_busy_q;
  logic dropped;
  logic event_written;
  logic [2:0] corrected_count;
  logic [2:0] double_count;
  logic event_lost;

  // Readout FIFO and readout
  logic fifo_push;
  logic [33:0] fifo_wdata;
  logic fifo_ready;
  logic fifo_flush;
  logic fifo_closed;
  logic fifo_valid;
  logic [33:0] fifo_rdata;
  logic fifo_pop;
  logic peer_reset;
  logic ro_valid_q;

  // BIST
  logic bist_pending;
  logic bist_active;
  logic bist_done;
  logic bist_pass;
  logic bist_done_pulse;
  logic [9:0] bist_fail;
  logic bist_sel;
  logic bist_we0;
  logic [8:0] bist_addr0;
  logic [31:0] bist_din0;
  logic bist_re1;
  logic [8:0] bist_addr1;
  logic [255:0] raw_bist_dout;
  logic [63:0] event_bist_dout;

  // Vote errors
  logic sample_vote_error;
  logic fast_cmd_vote_error;
  logic config_vote_error;
  logic trigger_vote_error;
  logic raw_writer_vote_error;
  logic builder_vote_error;
  logic event_buffer_vote_error;
  logic fifo_write_vote_error;
  logic fifo_read_vote_error;
  logic readout_vote_error;
  logic bist_vote_error;
  logic supervisor_vote_error;
  logic ro_vote_error_q;
  logic ref_vote_error_q;
  logic ref_vote_pending;
  logic ref_vote_ack;
  logic ro_vote_error_sync;
  logic ref_vote_error_sync;
  logic ref_vote_error_seen;
  logic core_vote_error;

  // Clock roots
  clock_root u_root_core (
    .clk_port    (clk_core),
    .clk_scan    (clk_scan),
    .scan_mode   (scan_mode),
    .enable_a    (core_enable_a),
    .enable_b    (core_enable_b),
    .enable_c    (core_enable_c),
    .kill_a      (core_kill_a),
    .kill_b      (core_kill_b),
    .kill_c      (core_kill_c),
    .clk_root    (core_root),
    .clk_gated   (core_clk),
    .gate_open   (core_gate_open),
    .restart     (core_restart),
    .activity_a  (core_activity_a),
    .activity_b  (core_activity_b),
    .activity_c  (core_activity_c)
  );

  clock_root #(.HAS_RESTART(1'b0)) u_root_ro (
    .clk_port    (clk_ro),
    .clk_scan    (clk_scan),
    .scan_mode   (scan_mode),
    .enable_a    (ro_enable_a),
    .enable_b    (ro_enable_b),
    .enable_c    (ro_enable_c),
    .kill_a      (ro_kill_a),
    .kill_b      (ro_kill_b),
    .kill_c      (ro_kill_c),
    .clk_root    (ro_root),
    .clk_gated   (ro_clk),
    .gate_open   (ro_gate_open),
    .restart     (),
    .activity_a  (ro_activity_a),
    .activity_b  (ro_activity_b),
    .activity_c  (ro_activity_c)
  );

  free_clock_root u_root_ref (
    .clk_port  (clk_ref),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_root  (ref_root),
    .clk_gated (ref_clk)
  );

  // Reset synchronizers
  reset_bank u_reset_core (
    .clk        (core_root),
    .rst_port_n (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_a_n    (core_rst_a_n),
    .rst_b_n    (core_rst_b_n),
    .rst_c_n    (core_rst_c_n),
    .rst_d_n    (core_rst_d_n)
  );

  reset_bank u_reset_ro (
    .clk        (ro_root),
    .rst_port_n (rst_ro_n),
    .scan_mode  (scan_mode),
    .rst_a_n    (ro_rst_a_n),
    .rst_b_n    (ro_rst_b_n),
    .rst_c_n    (ro_rst_c_n),
    .rst_d_n    (ro_rst_d_n)
  );

  reset_bank u_reset_ref (
    .clk        (ref_root),
    .rst_port_n (rst_ref_n),
    .scan_mode  (scan_mode),
    .rst_a_n    (ref_rst_a_n),
    .rst_b_n    (ref_rst_b_n),
    .rst_c_n    (ref_rst_c_n),
    .rst_d_n    (ref_rst_d_n)
  );

  // Clock supervisor
  clock_supervisor u_supervisor (
    .clk             (ref_clk),
    .rst_a_n         (ref_rst_a_n),
    .rst_b_n         (ref_rst_b_n),
    .rst_c_n         (ref_rst_c_n),
    .pll_lock        (pll_lock),
    .ser_trained     (ser_trained),
    .core_activity_a (core_activity_a),
    .core_activity_b (core_activity_b),
    .core_activity_c (core_activity_c),
    .ro_activity_a   (ro_activity_a),
    .ro_activity_b   (ro_activity_b),
    .ro_activity_c   (ro_activity_c),
    .core_enable_a   (core_enable_a),
    .core_enable_b   (core_enable_b),
    .core_enable_c   (core_enable_c),
    .core_kill_a     (core_kill_a),
    .core_kill_b     (core_kill_b),
    .core_kill_c     (core_kill_c),
    .ro_enable_a     (ro_enable_a),
    .ro_enable_b     (ro_enable_b),
    .ro_enable_c     (ro_enable_c),
    .ro_kill_a       (ro_kill_a),
    .ro_kill_b       (ro_kill_b),
    .ro_kill_c       (ro_kill_c),
    .vote_error      (supervisor_vote_error)
  );

  // Sample and command input
  sample_input u_sample_input (
    .clk          (core_clk),
    .rst_a_n      (core_rst_a_n),
    .rst_b_n      (core_rst_b_n),
    .rst_c_n      (core_rst_c_n),
    .rst_d_n      (core_rst_d_n),
    .restart      (core_restart),
    .smp_data     (smp_data),
    .smp_frame    (smp_frame),
    .trig_samples (trig_samples),
    .trig_first   (trig_first),
    .raw_samples  (raw_samples),
    .raw_first    (raw_first),
    .xing         (xing),
    .vote_error   (sample_vote_error)
  );

  fast_cmd u_fast_cmd (
    .clk           (core_clk),
    .rst_a_n       (core_rst_a_n),
    .rst_b_n       (core_rst_b_n),
    .rst_c_n       (core_rst_c_n),
    .rst_d_n       (core_rst_d_n),
    .restart       (core_restart),
    .fc_data       (fc_data),
    .first         (raw_first),
    .xing          (xing),
    .accept        (accept),
    .accept_xing   (accept_xing),
    .accept_bunch  (accept_bunch),
    .accept_unsync (accept_unsync),
    .ecr           (ecr),
    .unsync        (unsync),
    .pkt_write     (pkt_write),
    .pkt_read      (pkt_read),
    .pkt_addr      (pkt_addr),
    .pkt_data      (pkt_data),
    .pkt_error     (pkt_error),
    .vote_error    (fast_cmd_vote_error)
  );

  // Configuration registers
  config_regs #(.FIR_TAPS(FIR_TAPS)) u_config_regs (
    .clk                  (core_clk),
    .rst_a_n              (core_rst_a_n),
    .rst_b_n              (core_rst_b_n),
    .rst_c_n              (core_rst_c_n),
    .rst_d_n              (core_rst_d_n),
    .pkt_write            (pkt_write),
    .pkt_read             (pkt_read),
    .pkt_addr             (pkt_addr),
    .pkt_data             (pkt_data),
    .accept_latency       (accept_latency),
    .peak_threshold       (peak_threshold),
    .fg_threshold         (fg_threshold),
    .weights              (weights),
    .coef_we              (coef_we),
    .coef_addr            (coef_addr),
    .coef_wdata           (coef_wdata),
    .inject_coef          (inject_coef),
    .inject_codeword      (inject_codeword),
    .inject_pair          (inject_pair),
    .inject_bit_a         (inject_bit_a),
    .inject_bit_b         (inject_bit_b),
    .inject_row           (inject_row),
    .inject_coef_used     (inject_coef_used),
    .inject_codeword_used (inject_codeword_used),
    .read_addr            (read_addr),
    .coef_rdata           (coef_rdata),
    .bist_start           (bist_start),
    .bist_pending         (bist_pending),
    .bist_done            (bist_done),
    .bist_pass            (bist_pass),
    .bist_fail            (bist_fail),
    .unsync               (unsync),
    .fifo_closed          (fifo_closed),
    .corrected_count      (corrected_count),
    .double_count         (double_count),
    .parity_error         (parity_error),
    .dropped              (dropped),
    .pkt_error            (pkt_error),
    .event_written        (event_written),
    .event_lost           (event_lost),
    .vote_error_in        (core_vote_error),
    .reply_valid          (reply_valid),
    .reply_word           (reply_word),
    .reply_taken          (reply_taken),
    .vote_error           (config_vote_error)
  );

  // Trigger path
  trigger_path #(.FIR_TAPS(FIR_TAPS)) u_trigger (
    .clk              (core_clk),
    .rst_a_n          (core_rst_a_n),
    .rst_b_n          (core_rst_b_n),
    .rst_c_n          (core_rst_c_n),
    .rst_d_n          (core_rst_d_n),
    .restart          (core_restart),
    .samples          (trig_samples),
    .first            (trig_first),
    .coef_we          (coef_we),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .inject_coef      (inject_coef),
    .inject_bit       (inject_bit_a),
    .inject_coef_used (inject_coef_used),
    .read_addr        (read_addr),
    .coef_rdata       (coef_rdata),
    .weights          (weights),
    .peak_threshold   (peak_threshold),
    .fg_threshold     (fg_threshold),
    .trig_word        (trig_word),
    .trig_valid       (trig_valid_q),
    .parity_error     (parity_error),
    .vote_error       (trigger_vote_error)
  );

  // Raw sample buffer
  raw_writer u_raw_writer (
    .clk                  (core_clk),
    .rst_a_n              (core_rst_a_n),
    .rst_b_n              (core_rst_b_n),
    .rst_c_n              (core_rst_c_n),
    .rst_d_n              (core_rst_d_n),
    .restart              (core_restart),
    .samples              (raw_samples),
    .first                (raw_first),
    .xing                 (xing),
    .trig_word            (trig_word),
    .trig_valid           (trig_valid_q),
    .inject_codeword      (inject_codeword),
    .inject_pair          (inject_pair),
    .inject_bit_a         (inject_bit_a),
    .inject_bit_b         (inject_bit_b),
    .inject_row           (inject_row),
    .inject_codeword_used (inject_codeword_used),
    .bist_active          (bist_active),
    .bist_done_pulse      (bist_done_pulse),
    .wr_en                (wr_en),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .newest_xing          (newest_xing),
    .valid_count          (valid_count),
    .vote_error           (raw_writer_vote_error)
  );

  raw_buffer u_raw_buffer (
    .clk        (core_clk),
    .scan_mode  (scan_mode),
    .wr_en      (wr_en),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .bist_sel   (bist_sel),
    .bist_we0   (bist_we0),
    .bist_addr0 (bist_addr0),
    .bist_din0  (bist_din0),
    .bist_re1   (bist_re1),
    .bist_addr1 (bist_addr1),
    .bist_dout  (raw_bist_dout)
  );

  // Event building
  event_builder u_event_builder (
    .clk             (core_clk),
    .rst_a_n         (core_rst_a_n),
    .rst_b_n         (core_rst_b_n),
    .rst_c_n         (core_rst_c_n),
    .rst_d_n         (core_rst_d_n),
    .restart         (core_restart),
    .accept          (accept),
    .accept_xing     (accept_xing),
    .accept_bunch    (accept_bunch),
    .accept_unsync   (accept_unsync),
    .ecr             (ecr),
    .accept_latency  (accept_latency),
    .newest_xing     (newest_xing),
    .valid_count     (valid_count),
    .rd_en           (rd_en),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .free_slots      (free_slots),
    .write_base      (write_base),
    .ev_we           (ev_we),
    .ev_addr         (ev_addr),
    .ev_wdata        (ev_wdata),
    .slot_done       (slot_done),
    .bist_pending    (bist_pending),
    .builder_idle    (builder_idle),
    .trig_busy       (trig_busy_q),
    .dropped         (dropped),
    .event_written   (event_written),
    .corrected_count (corrected_count),
    .double_count    (double_count),
    .vote_error      (builder_vote_error)
  );

  event_buffer u_event_buffer (
    .clk         (core_clk),
    .rst_a_n     (core_rst_a_n),
    .rst_b_n     (core_rst_b_n),
    .rst_c_n     (core_rst_c_n),
    .rst_d_n     (core_rst_d_n),
    .scan_mode   (scan_mode),
    .ev_we       (ev_we),
    .ev_addr     (ev_addr),
    .ev_wdata    (ev_wdata),
    .slot_done   (slot_done),
    .free_slots  (free_slots),
    .write_base  (write_base),
    .empty       (buffer_empty),
    .reply_valid (reply_valid),
    .reply_word  (reply_word),
    .reply_taken (reply_taken),
    .fifo_push   (fifo_push),
    .fifo_wdata  (fifo_wdata),
    .fifo_ready  (fifo_ready),
    .fifo_flush  (fifo_flush),
    .event_lost  (event_lost),
    .bist_sel    (bist_sel),
    .bist_we0    (bist_we0),
    .bist_addr0  (bist_addr0),
    .bist_din0   (bist_din0),
    .bist_re1    (bist_re1),
    .bist_addr1  (bist_addr1),
    .bist_dout   (event_bist_dout),
    .vote_error  (event_buffer_vote_error)
  );

  // Readout FIFO
  async_fifo u_async_fifo (
    .wclk         (core_clk),
    .w_rst_a_n    (core_rst_a_n),
    .w_rst_b_n    (core_rst_b_n),
    .w_rst_c_n    (core_rst_c_n),
    .w_rst_d_n    (core_rst_d_n),
    .push         (fifo_push),
    .wdata        (fifo_wdata),
    .ready        (fifo_ready),
    .flush        (fifo_flush),
    .w_closed     (fifo_closed),
    .rclk         (ro_clk),
    .r_rst_a_n    (ro_rst_a_n),
    .r_rst_b_n    (ro_rst_b_n),
    .r_rst_c_n    (ro_rst_c_n),
    .r_rst_d_n    (ro_rst_d_n),
    .valid        (fifo_valid),
    .rdata        (fifo_rdata),
    .pop          (fifo_pop),
    .peer_reset   (peer_reset),
    .w_vote_error (fifo_write_vote_error),
    .r_vote_error (fifo_read_vote_error)
  );

  // Readout
  readout u_readout (
    .clk        (ro_clk),
    .rst_a_n    (ro_rst_a_n),
    .rst_b_n    (ro_rst_b_n),
    .rst_c_n    (ro_rst_c_n),
    .rst_d_n    (ro_rst_d_n),
    .valid      (fifo_valid),
    .rdata      (fifo_rdata),
    .pop        (fifo_pop),
    .peer_reset (peer_reset),
    .ro_data    (ro_data),
    .ro_valid   (ro_valid_q),
    .ro_sop     (ro_sop),
    .ro_eop     (ro_eop),
    .ro_ready   (ro_ready),
    .vote_error (readout_vote_error)
  );

  // Memory self-test
  mem_bist u_mem_bist (
    .clk        (core_clk),
    .rst_a_n    (core_rst_a_n),
    .rst_b_n    (core_rst_b_n),
    .rst_c_n    (core_rst_c_n),
    .rst_d_n    (core_rst_d_n),
    .start      (bist_start),
    .idle       (builder_idle & buffer_empty),
    .pending    (bist_pending),
    .active     (bist_active),
    .done       (bist_done),
    .pass       (bist_pass),
    .done_pulse (bist_done_pulse),
    .fail       (bist_fail),
    .bist_sel   (bist_sel),
    .bist_we0   (bist_we0),
    .bist_addr0 (bist_addr0),
    .bist_din0  (bist_din0),
    .bist_re1   (bist_re1),
    .bist_addr1 (bist_addr1),
    .raw_dout   (raw_bist_dout),
    .event_dout (event_bist_dout),
    .vote_error (bist_vote_error)
  );

  // Vote error collection
  // The readout and supervisor mismatches are registered in their own domain before the core synchronizers, so a
  // combinational glitch of a voter is never counted.
  always_ff @(posedge ro_clk or negedge ro_rst_d_n) begin
    if (!ro_rst_d_n) begin
      ro_vote_error_q <= 1'b0;
    end else begin
      ro_vote_error_q <= readout_vote_error | fifo_read_vote_error;
    end
  end

  // A supervisor disagreement raises ref_vote_error_q, which stays up until the core side acknowledges it, because
  // clk_core can be stopped or its gate closed for many clk_ref cycles. A disagreement that comes while a request or
  // its acknowledge is up waits in ref_vote_pending and raises the next request.
  always_ff @(posedge ref_clk or negedge ref_rst_d_n) begin
    if (!ref_rst_d_n) begin
      ref_vote_error_q <= 1'b0;
      ref_vote_pending <= 1'b0;
    end else if (ref_vote_error_q) begin
      ref_vote_error_q <= ~ref_vote_ack;
      ref_vote_pending <= ref_vote_pending | supervisor_vote_error;
    end else if (ref_vote_ack) begin
      ref_vote_pending <= ref_vote_pending | supervisor_vote_error;
    end else begin
      ref_vote_error_q <= ref_vote_pending | supervisor_vote_error;
      ref_vote_pending <= 1'b0;
    end
  end

  sync_2ff #(.RESET(1'b0)) u_sync_vote_ack (
    .clk   (ref_clk),
    .rst_n (ref_rst_d_n),
    .d     (ref_vote_error_seen),
    .q     (ref_vote_ack)
  );

  sync_2ff #(.RESET(1'b0)) u_sync_vote_ro (
    .clk   (core_clk),
    .rst_n (core_rst_d_n),
    .d     (ro_vote_error_q),
    .q     (ro_vote_error_sync)
  );

  sync_2ff #(.RESET(1'b0)) u_sync_vote_ref (
    .clk   (core_clk),
    .rst_n (core_rst_d_n),
    .d     (ref_vote_error_q),
    .q     (ref_vote_error_sync)
  );

  // Each supervisor request counts once, at its first core cycle.
  always_ff @(posedge core_clk or negedge core_rst_d_n) begin
    if (!core_rst_d_n) begin
      ref_vote_error_seen <= 1'b0;
    end else begin
      ref_vote_error_seen <= ref_vote_error_sync;
    end
  end

  assign core_vote_error = sample_vote_error | fast_cmd_vote_error | trigger_vote_error | raw_writer_vote_error
                         | builder_vote_error | event_buffer_vote_error | fifo_write_vote_error | bist_vote_error
                         | ro_vote_error_sync | (ref_vote_error_sync & ~ref_vote_error_seen);

  // Output gating
  // The root's enable flop forces the outputs while a gate is closed, so a receiver on a running clock never takes
  // a frozen word twice. trig_valid also stays low in the cycle before the first gated edge after a reopen, where
  // the register still holds the word launched at the edge that closed the gate.
  assign trig_valid = trig_valid_q & core_gate_open & ~core_restart;
  assign trig_busy = trig_busy_q | ~core_gate_open;
  assign ro_valid = ro_valid_q & ro_gate_open;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'h00;

endmodule
