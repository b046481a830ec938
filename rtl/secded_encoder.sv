// SEC-DED (64,57) encoder, one raw-buffer codeword
module secded_encoder (
  input  logic [56:0] data,
  output logic [63:0] codeword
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

  // Bit 0 covers every data bit once plus each check bit that covers it, so a data bit counts in bit 0 when its
  // position has an even number of ones.
  function automatic logic [63:0] parity_mask();
    logic [63:0] mask;
    logic odd;
    for (int position = 0; position < 64; position++) begin
      odd = 1'b0;
      for (int check_index = 0; check_index < 6; check_index++) begin
        odd = odd ^ (((position >> check_index) & 1) != 0);
      end
      mask[position] = !odd;
    end
    return mask;
  endfunction

  logic [63:1] hamming;
  logic [5:0] check;

  // data bits
  always_comb begin
    hamming = '0;
    for (int index = 0; index < 57; index++) begin
      hamming[data_position(index)] = data[index];
    end
  end

  // check bits
  always_comb begin
    for (int check_index = 0; check_index < 6; check_index++) begin
      check[check_index] = ^({hamming, 1'b0} & check_mask(check_index));
    end
  end

  // codeword with overall parity in bit 0
  always_comb begin
    codeword[63:1] = hamming;
    for (int check_index = 0; check_index < 6; check_index++) begin
      codeword[1 << check_index] = check[check_index];
    end
    codeword[0] = ^({hamming, 1'b0} & parity_mask());
  end

endmodule
