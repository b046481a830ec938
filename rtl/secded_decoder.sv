// SEC-DED (64,57) decoder: corrects one error, flags two
module secded_decoder #(
  parameter int DATA_BITS = 57
) (
  input  logic [63:0] codeword,
  output logic [DATA_BITS-1:0] data,
  output logic corrected,
  output logic double_error
);

  // position of data bit index, skipping the powers of two
  function automatic int data_position(input int index);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        count++;
      end
    end
    return position;
  endfunction

  // positions whose index has the given bit set
  function automatic logic [63:0] check_mask(input int check_index);
    logic [63:0] mask;
    for (int position = 0; position < 64; position++) begin
      mask[position] = ((position >> check_index) & 1) != 0;
    end
    return mask;
  endfunction

  logic [5:0] syndrome;
  logic parity_error;

  // syndrome
  always_comb begin
    for (int check_index = 0; check_index < 6; check_index++) begin
      syndrome[check_index] = ^(codeword & check_mask(check_index));
    end
  end

  assign parity_error = ^codeword;

  // A wrong overall parity is a single error at the syndrome position (bit 0 when the syndrome is 0).
  assign corrected = parity_error;
  assign double_error = !parity_error && (syndrome != 6'd0);

  // corrected data bits
  always_comb begin
    for (int index = 0; index < DATA_BITS; index++) begin
      data[index] = codeword[data_position(index)] ^ (parity_error && (syndrome == 6'(data_position(index))));
    end
  end

endmodule
