// 512x32 SRAM wrapper with BIST muxes and pin drivers

module sram_512x32 (
  input  logic clk,
  input  logic scan_mode,
  input  logic we0,
  input  logic [8:0] addr0,
  input  logic [31:0] din0,
  input  logic re1,
  input  logic [8:0] addr1,
  output logic [31:0] dout1,
  input  logic bist_sel,
  input  logic bist_we0,
  input  logic [8:0] bist_addr0,
  input  logic [31:0] bist_din0,
  input  logic bist_re1,
  input  logic [8:0] bist_addr1
);

  logic write_select;
  logic read_select;
  logic [8:0] write_addr;
  logic [8:0] read_addr;
  logic [31:0] write_data;
  logic [8:0] macro_addr0;
  logic [8:0] macro_addr1;
  logic [3:0] macro_wmask0;
  logic [31:0] macro_dout1;
  logic [31:0] unused_dout0;
  logic macro_csb0;
  logic macro_csb1;
  logic read_issued;

  // BIST muxes
  assign write_select = bist_sel ? bist_we0 : we0;
  assign write_addr = bist_sel ? bist_addr0 : addr0;
  assign write_data = bist_sel ? bist_din0 : din0;
  assign read_select = bist_sel ? bist_re1 : re1;
  assign read_addr = bist_sel ? bist_addr1 : addr1;

  // Both ports deselected in scan mode
  assign macro_csb0 = ~write_select | scan_mode;
  assign macro_csb1 = ~read_select | scan_mode;

  // Address and mask drivers
  // Each pin gets its own strong driver, placed next to the pin, because the macro allows only 40 ps of slew there.
  // The mask drivers take a constant input so that synthesis cannot fold them into a tie cell.
  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr0_0 (
    .A (write_addr[0]),
    .X (macro_addr0[0])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr0_1 (
    .A (write_addr[1]),
    .X (macro_addr0[1])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr0_2 (
    .A (write_addr[2]),
    .X (macro_addr0[2])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr0_3 (
    .A (write_addr[3]),
    .X (macro_addr0[3])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr0_4 (
    .A (write_addr[4]),
    .X (macro_addr0[4])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr0_5 (
    .A (write_addr[5]),
    .X (macro_addr0[5])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr0_6 (
    .A (write_addr[6]),
    .X (macro_addr0[6])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr0_7 (
    .A (write_addr[7]),
    .X (macro_addr0[7])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr0_8 (
    .A (write_addr[8]),
    .X (macro_addr0[8])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr1_0 (
    .A (read_addr[0]),
    .X (macro_addr1[0])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr1_1 (
    .A (read_addr[1]),
    .X (macro_addr1[1])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr1_2 (
    .A (read_addr[2]),
    .X (macro_addr1[2])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr1_3 (
    .A (read_addr[3]),
    .X (macro_addr1[3])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr1_4 (
    .A (read_addr[4]),
    .X (macro_addr1[4])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr1_5 (
    .A (read_addr[5]),
    .X (macro_addr1[5])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr1_6 (
    .A (read_addr[6]),
    .X (macro_addr1[6])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr1_7 (
    .A (read_addr[7]),
    .X (macro_addr1[7])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_addr1_8 (
    .A (read_addr[8]),
    .X (macro_addr1[8])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_mask_0 (
    .A (1'b1),
    .X (macro_wmask0[0])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_mask_1 (
    .A (1'b1),
    .X (macro_wmask0[1])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_mask_2 (
    .A (1'b1),
    .X (macro_wmask0[2])
  );

  (* keep *)
  sky130_fd_sc_hd__buf_8 u_drv_mask_3 (
    .A (1'b1),
    .X (macro_wmask0[3])
  );

  // Macro
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (macro_csb0),
    .web0   (1'b0),
    .wmask0 (macro_wmask0),
    .addr0  (macro_addr0),
    .din0   (write_data),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (macro_csb1),
    .addr1  (macro_addr1),
    .dout1  (macro_dout1)
  );

  // Read data register
  // The macro latches a read at the edge that ends the re1 cycle and gives data after the next falling edge, so dout1
  // loads at the rising edge after that and is valid two cycles after re1. It holds between reads to keep the
  // macro's undefined outputs out of the datapath.
  always_ff @(posedge clk) begin
    read_issued <= read_select & ~scan_mode;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      dout1 <= macro_dout1;
    end
  end

endmodule
