// Coefficient store for the linearizers: pedestal, gain and shift for 30 channels and 3 gain ranges.
// Every field is kept in flip-flops with its own even-parity bit, written from the configuration port and
// cleared by reset. For each linearizer we select the entry of its channel in the current half and the range
// of its sample's gain code. Parity is checked after this selection, in the linearizer.

module coef_store (
  input  logic clk,
  input  logic rst_d_n,
  input  logic coef_we,
  input  logic [8:0] coef_addr,
  input  logic [11:0] coef_wdata,
  input  logic inject_coef,
  input  logic [5:0] inject_bit,
  output logic inject_coef_used,
  input  logic [9:0] read_addr,
  output logic [15:0] coef_rdata,
  input  logic first,
  input  logic [29:0] gain_codes,
  output logic [419:0] coefs
);

  // Write address
  logic [4:0] write_channel;
  logic [1:0] write_range;
  logic [1:0] write_field;
  logic write_valid;

  assign write_channel = coef_addr[8:4];
  assign write_range = coef_addr[3:2];
  assign write_field = coef_addr[1:0];
  assign write_valid = coef_we && write_channel < 5'd30 && write_range != 2'd3 && write_field != 2'd3;

  // Write data with parity and injected flip
  logic [12:0] pedestal_word;
  logic [10:0] gain_word;
  logic [3:0] shift_word;
  logic [12:0] pedestal_flip;
  logic [10:0] gain_flip;
  logic [3:0] shift_flip;

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      pedestal_flip[b] = inject_coef && inject_bit == 6'(b);
    end
    pedestal_flip[12] = inject_coef && inject_bit >= 6'd12;
    for (int b = 0; b < 10; b++) begin
      gain_flip[b] = inject_coef && inject_bit == 6'(b);
    end
    gain_flip[10] = inject_coef && inject_bit >= 6'd10;
    for (int b = 0; b < 3; b++) begin
      shift_flip[b] = inject_coef && inject_bit == 6'(b);
    end
    shift_flip[3] = inject_coef && inject_bit >= 6'd3;
  end

  assign pedestal_word = {^coef_wdata[11:0], coef_wdata[11:0]} ^ pedestal_flip;
  assign gain_word = {^coef_wdata[9:0], coef_wdata[9:0]} ^ gain_flip;
  assign shift_word = {^coef_wdata[2:0], coef_wdata[2:0]} ^ shift_flip;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      inject_coef_used <= 1'b0;
    end else begin
      inject_coef_used <= write_valid && inject_coef;
    end
  end

  // Storage, entry layout {shift parity, shift, gain parity, gain, pedestal parity, pedestal}
  logic [27:0] entry [30][3];

  for (genvar c = 0; c < 30; c++) begin : g_channel
    for (genvar r = 0; r < 3; r++) begin : g_range
      logic entry_write;
      logic [27:0] stored;

      assign entry_write = write_valid && write_channel == 5'(c) && write_range == 2'(r);

      always_ff @(posedge clk or negedge rst_d_n) begin
        if (!rst_d_n) begin
          stored <= '0;
        end else if (entry_write) begin
          case (write_field)
            2'd0: stored[12:0] <= pedestal_word;
            2'd1: stored[23:13] <= gain_word;
            default: stored[27:24] <= shift_word;
          endcase
        end
      end

      assign entry[c][r] = stored;
    end
  end

  // Selection for the linearizers, gain code 3 uses range 2
  for (genvar i = 0; i < 15; i++) begin : g_select
    logic [27:0] first_entry;
    logic [27:0] second_entry;

    always_comb begin
      case (gain_codes[2*i +: 2])
        2'd0: begin
          first_entry = entry[i][0];
          second_entry = entry[i+15][0];
        end
        2'd1: begin
          first_entry = entry[i][1];
          second_entry = entry[i+15][1];
        end
        default: begin
          first_entry = entry[i][2];
          second_entry = entry[i+15][2];
        end
      endcase
    end

    assign coefs[28*i +: 28] = first ? first_entry : second_entry;
  end

  // Register read
  logic [4:0] read_channel;
  logic [1:0] read_range;
  logic [1:0] read_field;
  logic [24:0] read_table [32][4];
  logic [24:0] read_entry;
  logic [15:0] read_value;

  assign read_channel = read_addr[8:4];
  assign read_range = read_addr[3:2];
  assign read_field = read_addr[1:0];

  for (genvar c = 0; c < 32; c++) begin : g_read_channel
    for (genvar r = 0; r < 4; r++) begin : g_read_range
      if (c < 30 && r < 3) begin : g_stored
        assign read_table[c][r] = {entry[c][r][26:24], entry[c][r][22:13], entry[c][r][11:0]};
      end else begin : g_empty
        assign read_table[c][r] = '0;
      end
    end
  end

  assign read_entry = read_table[read_channel][read_range];

  always_comb begin
    case (read_field)
      2'd0: read_value = {4'd0, read_entry[11:0]};
      2'd1: read_value = {6'd0, read_entry[21:12]};
      2'd2: read_value = {13'd0, read_entry[24:22]};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      coef_rdata <= '0;
    end else begin
      coef_rdata <= read_addr[9] ? read_value : '0;
    end
  end

endmodule
