// Row and carry registers that turn 15-sample rows into groups of four samples
//
// The window is {carry (3 samples), row (15 samples)}. Each group takes the four samples from the window position
// given by the low pointer bits, and the whole window then moves on by four samples, which is exactly one pair, so
// the marks move with it. When fewer than four samples of a row are left, they go to the end of the carry register
// as the next row is loaded.
module sample_window (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic [209:0] row_data,
  input  logic [7:0] row_marks,
  input  logic first_group,
  input  logic advance,
  output logic [63:0] group
);

  logic [13:0] row [15];
  logic [1:0] marks [4];
  logic [13:0] carry [3];
  logic [1:0] carry_marks;
  logic [3:0] pointer;
  logic [1:0] phase;
  logic wrap;
  logic [15:0] window [7];
  logic [15:0] selected [4];
  logic [15:0] sample [4];

  // pointer: first sample of the group in the row as loaded, counted from the carry start
  assign phase = pointer[1:0];
  assign wrap = pointer >= 4'd11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 4'd3;
    end else if (first_group) begin
      pointer <= 4'd3;
    end else if (advance) begin
      pointer <= wrap ? pointer - 4'd11 : pointer + 4'd4;
    end
  end

  // row and its pair marks
  always_ff @(posedge clk) begin
    if (load) begin
      for (int index = 0; index < 15; index++) begin
        row[index] <= row_data[14 * index +: 14];
      end
      for (int pair = 0; pair < 4; pair++) begin
        marks[pair] <= row_marks[2 * pair +: 2];
      end
    end else if (advance) begin
      for (int index = 0; index < 11; index++) begin
        row[index] <= row[index + 4];
      end
      for (int pair = 0; pair < 3; pair++) begin
        marks[pair] <= marks[pair + 1];
      end
    end
  end

  // carry: next window position, or the samples left over when the row ends
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int index = 0; index < 3; index++) begin
        if (!wrap) begin
          carry[index] <= row[index + 1];
        end else if (phase == 2'd3) begin
          carry[index] <= row[index + 4];
        end else begin
          carry[index] <= row[index];
        end
      end
      carry_marks <= (wrap && (phase == 2'd3)) ? marks[1] : marks[0];
    end
  end

  // window positions a group can start from
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      window[index] = {carry_marks, carry[index]};
    end
    for (int index = 0; index < 4; index++) begin
      window[3 + index] = {marks[0], row[index]};
    end
  end

  // next four samples, data cleared on a double error or a stale row
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      selected[index] = window[3'(phase) + 3'(index)];
      sample[index] = {selected[index][15:14], selected[index][15] ? 14'd0 : selected[index][13:0]};
    end
  end

  assign group = {sample[2], sample[3], sample[0], sample[1]};

endmodule
