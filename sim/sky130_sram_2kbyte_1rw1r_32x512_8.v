// Fast behavioural model of the 512x32 1rw1r SRAM macro for simulation, delays in ns

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input clk0;
  input csb0;
  input web0;
  input [3:0] wmask0;
  input [8:0] addr0;
  input [31:0] din0;
  output reg [31:0] dout0;
  input clk1;
  input csb1;
  input [8:0] addr1;
  output reg [31:0] dout1;

  reg [31:0] mem [0:511];

  reg select0;
  reg write0;
  reg [3:0] mask0;
  reg [8:0] address0;
  reg [31:0] data0;
  reg select1;
  reg [8:0] address1;

  integer byte_index;

  // Port 0 input latches
  always @(posedge clk0) begin
    select0 <= ~csb0;
    write0 <= ~web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    dout0 <= #1 32'bx;
  end

  // Port 1 input latches
  always @(posedge clk1) begin
    select1 <= ~csb1;
    address1 <= addr1;
    dout1 <= #1 32'bx;
  end

  // Port 0 write and read
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
        if (mask0[byte_index]) begin
          mem[address0][8*byte_index +: 8] <= data0[8*byte_index +: 8];
        end
      end
    end
    if (select0 && !write0) begin
      dout0 <= #3 mem[address0];
    end
  end

  // Port 1 read
  // A read that meets a port 0 write on the same address in the same cycle returns X, as the silicon gives no
  // defined result there.
  always @(negedge clk1) begin
    if (select1) begin
      if (select0 && write0 && address0 == address1) begin
        dout1 <= #3 32'bx;
      end else begin
        dout1 <= #3 mem[address1];
      end
    end
  end

endmodule
