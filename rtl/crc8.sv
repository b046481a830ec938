// CRC-8, polynomial 0x07, initial value 0, most significant bit first

module crc8 #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] data,
  output logic [7:0] crc
);

  always_comb begin
    crc = 8'h00;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (crc[7] ^ data[i]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
  end

endmodule
