`timescale 1ns/1ps
// Reference model of the trigger words, events, packets and register replies
package loess_tpg_model;

  localparam int CHANNELS = 30;
  localparam int FIELDS = 15;
  localparam int STRIPS = 6;
  localparam int MAX_TAPS = 8;
  localparam int EVENT_WORDS = 78;
  localparam int ORBIT = 3564;
  localparam int TRIG_LATENCY = 11;

  // register map
  localparam logic [9:0] ADDR_ACCEPT_LATENCY = 10'h000;
  localparam logic [9:0] ADDR_PEAK_THRESHOLD = 10'h001;
  localparam logic [9:0] ADDR_FG_THRESHOLD = 10'h002;
  localparam logic [9:0] ADDR_INJECT = 10'h003;
  localparam logic [9:0] ADDR_INJECT_ROW = 10'h004;
  localparam logic [9:0] ADDR_COMMAND = 10'h005;
  localparam logic [9:0] ADDR_STATUS = 10'h010;
  localparam logic [9:0] ADDR_BIST_FAIL = 10'h011;
  localparam logic [9:0] ADDR_CNT_CORRECTED = 10'h012;
  localparam logic [9:0] ADDR_CNT_DOUBLE = 10'h013;
  localparam logic [9:0] ADDR_CNT_PARITY = 10'h014;
  localparam logic [9:0] ADDR_CNT_DROPPED = 10'h015;
  localparam logic [9:0] ADDR_CNT_CRC = 10'h016;
  localparam logic [9:0] ADDR_CNT_VOTE = 10'h017;
  localparam logic [9:0] ADDR_CNT_EVENTS = 10'h018;
  localparam logic [9:0] ADDR_CNT_LOST = 10'h019;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;

  // fast commands
  localparam logic [7:0] FC_IDLE = 8'h00;
  localparam logic [7:0] FC_BC0 = 8'h01;
  localparam logic [7:0] FC_ACCEPT = 8'h02;
  localparam logic [7:0] FC_ECR = 8'h03;

  // codeword status
  localparam int CW_CLEAN = 0;
  localparam int CW_CORRECTED = 1;
  localparam int CW_DOUBLE = 2;
  localparam int CW_STALE = 3;

  localparam logic [15:0] STALE_SAMPLE = 16'hC000;
  localparam logic [31:0] PADDED_TRAILER = 32'h8000_0000;

  function automatic int weight_address(int strip, int tap);
    /* verilator no_inline_task */
    return 'h100 + 8 * strip + tap;
  endfunction

  function automatic int coef_address(int channel, int range, int field);
    /* verilator no_inline_task */
    return 'h200 + 16 * channel + 4 * range + field;
  endfunction

  function automatic int coef_width(int field);
    /* verilator no_inline_task */
    case (field)
      0: return 12;
      1: return 10;
      default: return 3;
    endcase
  endfunction

  function automatic int gain_range(logic [1:0] gain_code);
    /* verilator no_inline_task */
    return (gain_code == 2'd3) ? 2 : int'(gain_code);
  endfunction

  // Trigger configuration as the datapath uses it
  class tpg_config;
    int fir_taps;
    logic [7:0] accept_latency;
    logic [15:0] peak_threshold;
    logic [15:0] fg_threshold;
    logic [7:0] weight [STRIPS][MAX_TAPS];
    logic [11:0] coef [CHANNELS][3][3];
    bit parity_bad [CHANNELS][3][3];

    function new(int taps);
      /* verilator no_inline_task */
      fir_taps = taps;
      accept_latency = 8'd64;
      peak_threshold = 16'h0000;
      fg_threshold = 16'hFFFF;
      for (int s = 0; s < STRIPS; s++)
        for (int t = 0; t < MAX_TAPS; t++)
          weight[s][t] = '0;
      for (int c = 0; c < CHANNELS; c++)
        for (int r = 0; r < 3; r++)
          for (int f = 0; f < 3; f++) begin
            coef[c][r][f] = '0;
            parity_bad[c][r][f] = 1'b0;
          end
    endfunction

    function tpg_config copy();
      /* verilator no_inline_task */
      tpg_config other = new(fir_taps);
      other.accept_latency = accept_latency;
      other.peak_threshold = peak_threshold;
      other.fg_threshold = fg_threshold;
      for (int s = 0; s < STRIPS; s++)
        for (int t = 0; t < MAX_TAPS; t++)
          other.weight[s][t] = weight[s][t];
      for (int c = 0; c < CHANNELS; c++)
        for (int r = 0; r < 3; r++)
          for (int f = 0; f < 3; f++) begin
            other.coef[c][r][f] = coef[c][r][f];
            other.parity_bad[c][r][f] = parity_bad[c][r][f];
          end
      return other;
    endfunction
  endclass

  // Linearizer
  function automatic logic [15:0] linearize(logic [13:0] sample, logic [11:0] pedestal, logic [9:0] gain,
                                           logic [2:0] shift);
    /* verilator no_inline_task */
    int unsigned difference;
    longint unsigned product;
    longint unsigned shifted;
    difference = (sample[11:0] > pedestal) ? int'(sample[11:0]) - int'(pedestal) : 0;
    product = longint'(difference) * longint'(gain);
    shifted = product >> shift;
    return (shifted > 65535) ? 16'hFFFF : shifted[15:0];
  endfunction

  // Strip sums of one crossing; mark is set per half when a coefficient in use fails parity
  function automatic void strip_sums(input logic [209:0] first_half, input logic [209:0] second_half,
                                     input tpg_config cfg, output logic [15:0] strip [STRIPS],
                                     output bit [1:0] mark);
    /* verilator no_inline_task */
    int unsigned sum [STRIPS];
    mark = 2'b00;
    for (int s = 0; s < STRIPS; s++)
      sum[s] = 0;
    for (int half = 0; half < 2; half++)
      for (int f = 0; f < FIELDS; f++) begin
        logic [13:0] sample;
        int channel;
        int range;
        sample = (half == 0) ? first_half[14*f +: 14] : second_half[14*f +: 14];
        channel = f + 15 * half;
        range = gain_range(sample[13:12]);
        sum[channel / 5] += linearize(sample, cfg.coef[channel][range][0], cfg.coef[channel][range][1][9:0],
                                      cfg.coef[channel][range][2][2:0]);
        if (cfg.parity_bad[channel][range][0] || cfg.parity_bad[channel][range][1] ||
            cfg.parity_bad[channel][range][2])
          mark[half] = 1'b1;
      end
    for (int s = 0; s < STRIPS; s++)
      strip[s] = (sum[s] > 65535) ? 16'hFFFF : sum[s][15:0];
  endfunction

  // FIR of one strip; history[t] is x(n-t)
  function automatic logic [15:0] fir(input logic [15:0] history [MAX_TAPS], input tpg_config cfg, input int s);
    /* verilator no_inline_task */
    longint unsigned acc = 0;
    longint unsigned shifted;
    for (int t = 0; t < cfg.fir_taps; t++)
      acc += longint'(cfg.weight[s][t]) * longint'(history[t]);
    shifted = acc >> 7;
    return (shifted > 65535) ? 16'hFFFF : shifted[15:0];
  endfunction

  // Trigger word from the filtered strips of n-1, n and n+1
  function automatic logic [23:0] trigger_word(input logic [15:0] previous [STRIPS],
                                               input logic [15:0] current [STRIPS],
                                               input logic [15:0] next [STRIPS], input tpg_config cfg,
                                               input bit error);
    /* verilator no_inline_task */
    int unsigned tower = 0;
    logic [5:0] peak;
    bit fine_grain = 1'b0;
    for (int s = 0; s < STRIPS; s++) begin
      tower += current[s];
      peak[s] = (current[s] > previous[s]) && (current[s] >= next[s]) && (current[s] >= cfg.peak_threshold);
      if (current[s] >= cfg.fg_threshold)
        fine_grain = 1'b1;
    end
    if (tower > 65535)
      tower = 65535;
    return {tower[15:0], peak, fine_grain, error};
  endfunction

  // Configuration packets
  function automatic logic [7:0] crc8(logic [27:0] bits);
    /* verilator no_inline_task */
    logic [7:0] crc = 8'h00;
    for (int i = 27; i >= 0; i--) begin
      bit feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc ^= 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [35:0] packet_payload(logic [1:0] op, logic [9:0] addr, logic [15:0] data);
    /* verilator no_inline_task */
    logic [27:0] body = {op, addr, data};
    return {body, crc8(body)};
  endfunction

  function automatic logic [7:0] packet_byte(logic [35:0] payload, int index);
    /* verilator no_inline_task */
    return {1'b1, index == 0, payload[35 - 6 * index -: 6]};
  endfunction

  function automatic logic [31:0] reply_word(logic [9:0] addr, logic [15:0] data);
    /* verilator no_inline_task */
    return {4'h5, 2'b00, addr, data};
  endfunction

  // SEC-DED (64,57): bit 0 overall parity, check bits at positions 1,2,4,8,16,32
  function automatic bit is_check_position(int position);
    /* verilator no_inline_task */
    return position == 1 || position == 2 || position == 4 || position == 8 || position == 16 || position == 32;
  endfunction

  function automatic logic [63:0] secded_encode(logic [56:0] data);
    /* verilator no_inline_task */
    logic [63:0] codeword = '0;
    int k = 0;
    for (int position = 3; position < 64; position++)
      if (!is_check_position(position)) begin
        codeword[position] = data[k];
        k++;
      end
    for (int i = 0; i < 6; i++) begin
      bit parity = 1'b0;
      for (int position = 1; position < 64; position++)
        if (((position >> i) & 1) != 0 && position != (1 << i))
          parity ^= codeword[position];
      codeword[1 << i] = parity;
    end
    codeword[0] = ^codeword[63:1];
    return codeword;
  endfunction

  function automatic void secded_decode(input logic [63:0] codeword, output logic [56:0] data, output int status);
    /* verilator no_inline_task */
    int syndrome = 0;
    bit parity = ^codeword;
    logic [63:0] fixed = codeword;
    int k = 0;
    for (int position = 1; position < 64; position++)
      if (codeword[position])
        syndrome ^= position;
    if (syndrome == 0 && !parity)
      status = CW_CLEAN;
    else if (parity) begin
      status = CW_CORRECTED;
      fixed[syndrome] = ~fixed[syndrome];
    end else
      status = CW_DOUBLE;
    data = '0;
    for (int position = 3; position < 64; position++)
      if (!is_check_position(position)) begin
        data[k] = fixed[position];
        k++;
      end
    if (status == CW_DOUBLE)
      data = '0;
  endfunction

  // Data bits of pair p for one half; trig_part is {present, 12 trigger bits}
  function automatic logic [56:0] pair_data(logic [209:0] half, int pair, logic [12:0] trig_part);
    /* verilator no_inline_task */
    logic [56:0] data = '0;
    for (int k = 0; k < 4; k++) begin
      int field = 4 * pair + k;
      if (field < FIELDS)
        data[14*k +: 14] = half[14*field +: 14];
    end
    if (pair == 3)
      data[54:42] = trig_part;
    return data;
  endfunction

  function automatic logic [15:0] event_sample(logic [13:0] value, int status);
    /* verilator no_inline_task */
    case (status)
      CW_CLEAN: return {2'b00, value};
      CW_CORRECTED: return {2'b01, value};
      CW_DOUBLE: return 16'h8000;
      CW_STALE: return STALE_SAMPLE;
      default: return STALE_SAMPLE;
    endcase
  endfunction

  function automatic logic [31:0] event_header(bit unsync, bit dropped, bit stale, bit double_error,
                                               logic [11:0] event_number, logic [11:0] bunch);
    /* verilator no_inline_task */
    return {4'hA, unsync, dropped, stale, double_error, event_number, bunch};
  endfunction

  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [31:0] word);
    /* verilator no_inline_task */
    for (int i = 31; i >= 0; i--) begin
      bit feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc ^= 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] event_crc(logic [31:0] words [EVENT_WORDS]);
    /* verilator no_inline_task */
    logic [15:0] crc = 16'hFFFF;
    for (int w = 0; w < EVENT_WORDS - 1; w++)
      crc = crc16_word(crc, words[w]);
    return crc;
  endfunction

  function automatic logic [31:0] event_trailer(int corrected, int doubles, logic [15:0] crc);
    /* verilator no_inline_task */
    logic [6:0] corrected_field = (corrected > 127) ? 7'd127 : corrected[6:0];
    logic [7:0] double_field = (doubles > 255) ? 8'd255 : doubles[7:0];
    return {1'b0, corrected_field, double_field, crc};
  endfunction

  // Sample index of word w (2..76): even sample in [31:16], odd in [15:0]
  function automatic int sample_index(int crossing, int half, int field);
    /* verilator no_inline_task */
    return 30 * crossing + 15 * half + field;
  endfunction

endpackage
