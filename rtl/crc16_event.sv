// CRC-16 (0x1021) of the 77 event words, two words per cycle
//
// Each step takes the odd word of the previous row and the even word of the current row, so the 77 words fill
// 39 steps after 32 leading zero bits. The initial value is wound back 32 zero bits from FFFF, which makes the
// leading zeros harmless. The header is stepped with its stale and double flags at 0 because both are known only
// at the end of the event; the CRC is linear, so each flag's share of the result is a constant added to the output.
module crc16_event (
  input  logic clk,
  input  logic first,
  input  logic step,
  input  logic [31:0] even_word,
  input  logic [31:0] odd_word,
  input  logic stale_flag,
  input  logic double_flag,
  output logic [15:0] crc
);

  function automatic logic [15:0] crc_shift(input logic [15:0] value, input logic data_bit);
    logic feedback;
    feedback = value[15] ^ data_bit;
    return {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
  endfunction

  function automatic logic [15:0] crc_step(input logic [15:0] value, input logic [63:0] data);
    logic [15:0] result;
    result = value;
    for (int index = 63; index >= 0; index--) begin
      result = crc_shift(result, data[index]);
    end
    return result;
  endfunction

  // value that a number of zero bits turn into the given one
  function automatic logic [15:0] crc_unwind(input logic [15:0] value, input int bits);
    logic [15:0] result;
    logic top;
    result = value;
    for (int index = 0; index < bits; index++) begin
      top = result[0];
      result = ((result ^ (top ? 16'h1021 : 16'h0000)) >> 1) | {top, 15'd0};
    end
    return result;
  endfunction

  // share of one set message bit followed by a number of bits
  function automatic logic [15:0] crc_weight(input int trailing_bits);
    logic [15:0] result;
    result = 16'h1021;
    for (int index = 0; index < trailing_bits; index++) begin
      result = crc_shift(result, 1'b0);
    end
    return result;
  endfunction

  // Each result bit is the XOR of fixed state and data bits. Writing it as masked reductions gives balanced XOR
  // trees, where the bit-serial loop would give a chain of 64 steps.
  function automatic logic [15:0][15:0] state_masks();
    logic [15:0][15:0] masks;
    logic [15:0] result;
    for (int index = 0; index < 16; index++) begin
      result = crc_step(16'd1 << index, 64'd0);
      for (int out_bit = 0; out_bit < 16; out_bit++) begin
        masks[out_bit][index] = result[out_bit];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0][63:0] data_masks();
    logic [15:0][63:0] masks;
    logic [15:0] result;
    for (int index = 0; index < 64; index++) begin
      result = crc_step(16'd0, 64'd1 << index);
      for (int out_bit = 0; out_bit < 16; out_bit++) begin
        masks[out_bit][index] = result[out_bit];
      end
    end
    return masks;
  endfunction

  localparam logic [15:0] INITIAL = crc_unwind(16'hFFFF, 32);
  localparam logic [15:0] STALE_WEIGHT = crc_weight(25 + 76 * 32);
  localparam logic [15:0] DOUBLE_WEIGHT = crc_weight(24 + 76 * 32);
  localparam logic [15:0][15:0] STATE_MASKS = state_masks();
  localparam logic [15:0][63:0] DATA_MASKS = data_masks();

  logic [15:0] value_q;
  logic [31:0] odd_q;
  logic [15:0] value_in;
  logic [31:0] odd_in;
  logic [15:0] value_next;

  assign value_in = first ? INITIAL : value_q;
  assign odd_in = first ? 32'd0 : odd_q;

  always_comb begin
    for (int out_bit = 0; out_bit < 16; out_bit++) begin
      value_next[out_bit] = ^(value_in & STATE_MASKS[out_bit]) ^ ^({odd_in, even_word} & DATA_MASKS[out_bit]);
    end
  end

  always_ff @(posedge clk) begin
    if (first || step) begin
      value_q <= value_next;
      odd_q <= odd_word;
    end
  end

  // header flags
  assign crc = value_next ^ (stale_flag ? STALE_WEIGHT : 16'h0000) ^ (double_flag ? DOUBLE_WEIGHT : 16'h0000);

endmodule
