// Raw buffer: four pairs of 512x32 macros, pair p holding codeword p of every half-crossing
module raw_buffer (
  input  logic clk,
  input  logic scan_mode,
  input  logic [3:0] wr_en,
  input  logic [8:0] wr_addr,
  input  logic [255:0] wr_data,
  input  logic rd_en,
  input  logic [8:0] rd_addr,
  output logic [255:0] rd_data,
  input  logic bist_sel,
  input  logic bist_we0,
  input  logic [8:0] bist_addr0,
  input  logic [31:0] bist_din0,
  input  logic bist_re1,
  input  logic [8:0] bist_addr1,
  output logic [255:0] bist_dout
);

  // Macro m holds bits [32m +: 32] of the four codewords, low half in the even macro of each pair.
  logic [31:0] dout [8];

  sram_512x32 u_pair0_lo (
    .clk(clk),
    .scan_mode(scan_mode),
    .we0(wr_en[0]),
    .addr0(wr_addr),
    .din0(wr_data[31:0]),
    .re1(rd_en),
    .addr1(rd_addr),
    .dout1(dout[0]),
    .bist_sel(bist_sel),
    .bist_we0(bist_we0),
    .bist_addr0(bist_addr0),
    .bist_din0(bist_din0),
    .bist_re1(bist_re1),
    .bist_addr1(bist_addr1)
  );

  sram_512x32 u_pair0_hi (
    .clk(clk),
    .scan_mode(scan_mode),
    .we0(wr_en[0]),
    .addr0(wr_addr),
    .din0(wr_data[63:32]),
    .re1(rd_en),
    .addr1(rd_addr),
    .dout1(dout[1]),
    .bist_sel(bist_sel),
    .bist_we0(bist_we0),
    .bist_addr0(bist_addr0),
    .bist_din0(bist_din0),
    .bist_re1(bist_re1),
    .bist_addr1(bist_addr1)
  );

  sram_512x32 u_pair1_lo (
    .clk(clk),
    .scan_mode(scan_mode),
    .we0(wr_en[1]),
    .addr0(wr_addr),
    .din0(wr_data[95:64]),
    .re1(rd_en),
    .addr1(rd_addr),
    .dout1(dout[2]),
    .bist_sel(bist_sel),
    .bist_we0(bist_we0),
    .bist_addr0(bist_addr0),
    .bist_din0(bist_din0),
    .bist_re1(bist_re1),
    .bist_addr1(bist_addr1)
  );

  sram_512x32 u_pair1_hi (
    .clk(clk),
    .scan_mode(scan_mode),
    .we0(wr_en[1]),
    .addr0(wr_addr),
    .din0(wr_data[127:96]),
    .re1(rd_en),
    .addr1(rd_addr),
    .dout1(dout[3]),
    .bist_sel(bist_sel),
    .bist_we0(bist_we0),
    .bist_addr0(bist_addr0),
    .bist_din0(bist_din0),
    .bist_re1(bist_re1),
    .bist_addr1(bist_addr1)
  );

  sram_512x32 u_pair2_lo (
    .clk(clk),
    .scan_mode(scan_mode),
    .we0(wr_en[2]),
    .addr0(wr_addr),
    .din0(wr_data[159:128]),
    .re1(rd_en),
    .addr1(rd_addr),
    .dout1(dout[4]),
    .bist_sel(bist_sel),
    .bist_we0(bist_we0),
    .bist_addr0(bist_addr0),
    .bist_din0(bist_din0),
    .bist_re1(bist_re1),
    .bist_addr1(bist_addr1)
  );

  sram_512x32 u_pair2_hi (
    .clk(clk),
    .scan_mode(scan_mode),
    .we0(wr_en[2]),
    .addr0(wr_addr),
    .din0(wr_data[191:160]),
    .re1(rd_en),
    .addr1(rd_addr),
    .dout1(dout[5]),
    .bist_sel(bist_sel),
    .bist_we0(bist_we0),
    .bist_addr0(bist_addr0),
    .bist_din0(bist_din0),
    .bist_re1(bist_re1),
    .bist_addr1(bist_addr1)
  );

  sram_512x32 u_pair3_lo (
    .clk(clk),
    .scan_mode(scan_mode),
    .we0(wr_en[3]),
    .addr0(wr_addr),
    .din0(wr_data[223:192]),
    .re1(rd_en),
    .addr1(rd_addr),
    .dout1(dout[6]),
    .bist_sel(bist_sel),
    .bist_we0(bist_we0),
    .bist_addr0(bist_addr0),
    .bist_din0(bist_din0),
    .bist_re1(bist_re1),
    .bist_addr1(bist_addr1)
  );

  sram_512x32 u_pair3_hi (
    .clk(clk),
    .scan_mode(scan_mode),
    .we0(wr_en[3]),
    .addr0(wr_addr),
    .din0(wr_data[255:224]),
    .re1(rd_en),
    .addr1(rd_addr),
    .dout1(dout[7]),
    .bist_sel(bist_sel),
    .bist_we0(bist_we0),
    .bist_addr0(bist_addr0),
    .bist_din0(bist_din0),
    .bist_re1(bist_re1),
    .bist_addr1(bist_addr1)
  );

  assign rd_data = {dout[7], dout[6], dout[5], dout[4], dout[3], dout[2], dout[1], dout[0]};
  assign bist_dout = rd_data;

endmodule
