// Fast-command decoder and configuration packet assembler.
// A captured byte is either a command (bit 7 low) or a 6-bit slice of a packet (bit 7 high). Commands pass two
// pipeline stages, which lets a BC0 in the second half of a crossing set the bunch number of an accept taken in its
// first half while accepts and ECRs keep their capture order. The sixth slice of a packet checks the CRC-8 and issues
// one register write or read.

module fast_cmd (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic rst_d_n,
  input  logic restart,
  input  logic [7:0] fc_data,
  input  logic first,
  input  logic [11:0] xing,
  output logic accept,
  output logic [11:0] accept_xing,
  output logic [11:0] accept_bunch,
  output logic accept_unsync,
  output logic ecr,
  output logic unsync,
  output logic pkt_write,
  output logic pkt_read,
  output logic [9:0] pkt_addr,
  output logic [15:0] pkt_data,
  output logic pkt_error,
  output logic vote_error
);

  localparam logic [11:0] LAST_BUNCH = 12'd3563;

  logic [7:0] fc_byte;
  logic is_packet;
  logic is_start;
  logic cmd_bc0;
  logic cmd_accept;
  logic cmd_ecr;

  logic [11:0] bunch_q;
  logic [11:0] bunch_d;
  logic [11:0] bunch_base;
  logic unsync_q;
  logic unsync_d;
  logic unsync_now;
  logic bunch_mismatch;
  logic unsync_mismatch;

  logic hold_accept;
  logic hold_ecr;
  logic hold_first;
  logic hold_broken;
  logic [11:0] hold_xing;
  logic [11:0] hold_bunch;
  logic hold_unsync;
  logic late_bc0;

  logic [2:0] count_q;
  logic [2:0] count_d;
  logic count_mismatch;
  logic [29:0] payload;
  logic take_byte;
  logic packet_cut;
  logic packet_done;
  logic [7:0] crc_expected;
  logic [7:0] crc_computed;
  logic crc_ok;
  logic [1:0] packet_op;

  // Input register
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      fc_byte <= 8'h00;
    end else begin
      fc_byte <= fc_data;
    end
  end

  // Byte decode
  assign is_packet = fc_byte[7];
  assign is_start = fc_byte[6];
  assign cmd_bc0 = fc_byte == 8'h01;
  assign cmd_accept = fc_byte == 8'h02;
  assign cmd_ecr = fc_byte == 8'h03;

  // Bunch counter
  // A new crossing starts with every first-half byte. The number stays unsynchronized after reset and restart
  // until the next BC0.
  always_comb begin
    bunch_base = bunch_q;
    if (first) begin
      if (bunch_q == LAST_BUNCH) begin
        bunch_base = 12'd0;
      end else begin
        bunch_base = bunch_q + 12'd1;
      end
    end
    bunch_d = cmd_bc0 ? 12'd0 : bunch_base;
    unsync_now = unsync_q & ~cmd_bc0;
    unsync_d = unsync_now | restart;
  end

  tmr_reg #(.WIDTH(12), .RESET(12'd0)) u_bunch (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (bunch_d),
    .q        (bunch_q),
    .mismatch (bunch_mismatch)
  );

  tmr_reg #(.WIDTH(1), .RESET(1'b1)) u_unsync (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (unsync_d),
    .q        (unsync_q),
    .mismatch (unsync_mismatch)
  );

  assign unsync = unsync_q;

  // Command hold stage
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      hold_accept <= 1'b0;
      hold_ecr <= 1'b0;
      hold_first <= 1'b0;
      hold_broken <= 1'b0;
      hold_xing <= 12'd0;
      hold_bunch <= 12'd0;
      hold_unsync <= 1'b1;
    end else begin
      hold_accept <= cmd_accept;
      hold_ecr <= cmd_ecr;
      hold_first <= first;
      hold_broken <= restart;
      hold_xing <= xing;
      hold_bunch <= bunch_d;
      hold_unsync <= unsync_now;
    end
  end

  // A BC0 in the second half renumbers the crossing of a first-half accept. A restart between the two bytes means
  // they belong to different crossings.
  assign late_bc0 = hold_first & ~first & ~hold_broken & cmd_bc0;

  // Command outputs
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      accept <= 1'b0;
      ecr <= 1'b0;
      accept_xing <= 12'd0;
      accept_bunch <= 12'd0;
      accept_unsync <= 1'b1;
    end else begin
      accept <= hold_accept;
      ecr <= hold_ecr;
      accept_xing <= hold_xing;
      accept_bunch <= late_bc0 ? 12'd0 : hold_bunch;
      accept_unsync <= hold_unsync & ~late_bc0;
    end
  end

  // Packet assembler
  // count_q holds the number of slices taken so far (0 while waiting for a start slice).
  assign crc_expected = {payload[1:0], fc_byte[5:0]};
  assign packet_op = payload[29:28];

  crc8 #(.WIDTH(28)) u_crc (
    .data (payload[29:2]),
    .crc  (crc_computed)
  );

  assign crc_ok = crc_computed == crc_expected;

  always_comb begin
    take_byte = 1'b0;
    packet_cut = 1'b0;
    packet_done = 1'b0;
    count_d = count_q;
    if (is_packet) begin
      if (is_start) begin
        take_byte = 1'b1;
        packet_cut = count_q != 3'd0;
        count_d = 3'd1;
      end else if (count_q == 3'd5) begin
        packet_done = 1'b1;
        count_d = 3'd0;
      end else if (count_q != 3'd0) begin
        take_byte = 1'b1;
        count_d = count_q + 3'd1;
      end
    end
    if (restart) begin
      count_d = 3'd0;
    end
  end

  tmr_reg #(.WIDTH(3), .RESET(3'd0)) u_count (
    .clk      (clk),
    .rst_a_n  (rst_a_n),
    .rst_b_n  (rst_b_n),
    .rst_c_n  (rst_c_n),
    .d        (count_d),
    .q        (count_q),
    .mismatch (count_mismatch)
  );

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      payload <= 30'd0;
    end else if (take_byte) begin
      payload <= {payload[23:0], fc_byte[5:0]};
    end
  end

  // Packet outputs
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      pkt_write <= 1'b0;
      pkt_read <= 1'b0;
      pkt_error <= 1'b0;
      pkt_addr <= 10'd0;
      pkt_data <= 16'd0;
    end else begin
      pkt_write <= packet_done & crc_ok & (packet_op == 2'b01);
      pkt_read <= packet_done & crc_ok & (packet_op == 2'b10);
      pkt_error <= packet_cut | (packet_done & ~crc_ok);
      if (packet_done) begin
        pkt_addr <= payload[27:18];
        pkt_data <= payload[17:2];
      end
    end
  end

  assign vote_error = bunch_mismatch | unsync_mismatch | count_mismatch;

endmodule
