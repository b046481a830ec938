// Event builder
//
// Accepts wait in a 16-entry queue. For each one we read the two trigger rows and the ten sample rows of the
// event from the raw buffer, decode and flag them, and write the 78 event words two per cycle into the event
// buffer. Every event follows the same 45-step schedule below, and the next event may start at step 40 of the
// previous one, so events start at most 40 cycles apart. Raw rows come out of the wrapper's read register two
// cycles after the read, so the row read at step s is decoded at step s + 2.
//
// Sample packing: a decoded row of 15 samples is loaded into a row register behind a three-sample carry register.
// Each cycle takes four samples from the front of {carry, row} and moves both registers on by four samples. When
// fewer than four samples of a row are left, they go to the end of the carry register as the next row is loaded,
// and the sample reads are timed so that each row arrives in exactly that cycle.
//
// Step schedule (event of crossing n)
//   0, 1    read the trigger rows of n+8, halves 0 and 1, with n from the queue head
//   2       read sample row n-2 half 0, n still from the queue head
//   2       pop the queue entry at the end of the step
//   2, 3    decode the trigger rows
//   4       header (flags at 0) and trigger word into the CRC
//   5..41   sample groups 0..36 to event rows 1..37
//   5..35   read the other sample rows at steps 5, 9, 13, 17, 20, 24, 28, 32 and 35
//   42      header row with the stale and double flags
//   43      trailer row, words 76 and 77
//   44      slot done
//
// The pop waits until step 2 because the header row of the previous event goes out at that step and still needs
// its queue entry fields.
module event_builder (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic rst_c_n,
  input  logic rst_d_n,
  input  logic restart,
  input  logic accept,
  input  logic [11:0] accept_xing,
  input  logic [11:0] accept_bunch,
  input  logic accept_unsync,
  input  logic ecr,
  input  logic [7:0] accept_latency,
  input  logic [11:0] newest_xing,
  input  logic [8:0] valid_count,
  output logic rd_en,
  output logic [8:0] rd_addr,
  input  logic [255:0] rd_data,
  input  logic [3:0] free_slots,
  input  logic [8:0] write_base,
  output logic [1:0] ev_we,
  output logic [8:0] ev_addr,
  output logic [63:0] ev_wdata,
  output logic slot_done,
  input  logic bist_pending,
  output logic builder_idle,
  output logic trig_busy,
  output logic dropped,
  output logic event_written,
  output logic [2:0] corrected_count,
  output logic [2:0] double_count,
  output logic vote_error
);

  typedef struct packed {
    logic read;
    logic trigger;
    logic signed [4:0] offset;
    logic half;
  } read_plan_t;

  logic [4:0] queue_count;
  logic [26:0] head;
  logic queue_mismatch;
  logic [11:0] state_d;
  logic [11:0] state_q;
  logic state_mismatch;
  logic active;
  logic [5:0] step;
  logic [4:0] tail;
  logic last_step;
  logic start;
  logic pop;
  logic next_active;
  logic [5:0] next_step;

  // step state: active event, its step, steps 40 to 44 of the previous event
  tmr_reg #(.WIDTH(12), .RESET(12'd0)) u_state (
    .clk(clk),
    .rst_a_n(rst_a_n),
    .rst_b_n(rst_b_n),
    .rst_c_n(rst_c_n),
    .d(state_d),
    .q(state_q),
    .mismatch(state_mismatch)
  );

  assign active = state_q[11];
  assign step = state_q[10:5];
  assign tail = state_q[4:0];
  assign last_step = active && (step == 6'd39);
  assign start = (queue_count != 5'd0) && (!active || last_step);
  assign pop = active && (step == 6'd2);
  assign next_active = start || (active && !last_step);
  assign next_step = start ? 6'd0 : (next_active ? step + 6'd1 : 6'd0);
  assign state_d = {next_active, next_step, tail[3:0], last_step};

  // Emission controls are decoded from the next state and registered, which keeps the vote and the step compare
  // off the path through the word multiplexers into the CRC.
  logic emit_first;
  logic emit_group;
  logic emit_header;
  logic emit_trailer;
  logic [5:0] emit_row;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      emit_first <= 1'b0;
      emit_group <= 1'b0;
      emit_header <= 1'b0;
      emit_trailer <= 1'b0;
      emit_row <= '0;
    end else begin
      emit_first <= next_active && (next_step == 6'd4);
      emit_group <= (next_active && (next_step >= 6'd5)) || last_step || tail[0];
      emit_header <= tail[1];
      emit_trailer <= tail[2];
      if (tail[1]) begin
        emit_row <= 6'd0;
      end else if (tail[2]) begin
        emit_row <= 6'd38;
      end else if (tail[0]) begin
        emit_row <= 6'd37;
      end else if (last_step) begin
        emit_row <= 6'd36;
      end else begin
        emit_row <= next_step - 6'd4;
      end
    end
  end

  // accept decision
  logic recent;
  logic recent_half;
  logic duplicate;
  logic [1:0] building;
  logic [4:0] outstanding;
  logic take;
  logic busy_next;

  // The second accept of a crossing arrives in the cycle after the first, so the low bit of the crossing tells
  // it apart from an accept of the previous crossing. Accepts reach us two cycles after their byte was captured,
  // so a restart between the two bytes shows here two cycles late. The two bytes then come from different
  // crossings on the link, even though a stop inside a crossing gives them the same index, and both are taken.
  logic [1:0] restart_delay;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      restart_delay <= '0;
      recent <= 1'b0;
      recent_half <= 1'b0;
    end else begin
      restart_delay <= {restart_delay[0], restart};
      recent <= accept && !restart_delay[1];
      recent_half <= accept_xing[0];
    end
  end

  assign duplicate = recent && (accept_xing[0] == recent_half);
  assign building = 2'(active && (step >= 6'd3)) + 2'(tail != 5'd0);
  assign outstanding = queue_count + 5'(building);
  assign take = accept && !duplicate && (outstanding < {1'b0, free_slots}) && (queue_count < 5'd16) && !bist_pending;

  // Busy from the room left and from the age the last queued event will reach. L + 20 (P + 4) > 249 becomes
  // P > (169 - L) / 20, and the limit is kept in a register because L only changes while the queue is empty.
  logic [3:0] age_limit;
  logic age_over;
  logic busy_keep;
  logic busy_take;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      age_limit <= '0;
      age_over <= 1'b1;
    end else begin
      age_over <= accept_latency > 8'd169;
      age_limit <= 4'(accept_latency <= 8'd149) + 4'(accept_latency <= 8'd129) + 4'(accept_latency <= 8'd109)
                 + 4'(accept_latency <= 8'd89) + 4'(accept_latency <= 8'd69) + 4'(accept_latency <= 8'd49)
                 + 4'(accept_latency <= 8'd29) + 4'(accept_latency <= 8'd9);
    end
  end

  assign busy_keep = ({1'b0, free_slots} < outstanding + 5'd5) || age_over || (outstanding > 5'(age_limit))
                   || bist_pending;
  assign busy_take = ({1'b0, free_slots} < outstanding + 5'd6) || age_over || (outstanding >= 5'(age_limit))
                   || bist_pending;
  assign busy_next = take ? busy_take : busy_keep;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      trig_busy <= 1'b1;
      dropped <= 1'b0;
    end else begin
      trig_busy <= busy_next;
      dropped <= accept && !take;
    end
  end

  assign builder_idle = (queue_count == 5'd0) && !active && (tail == 5'd0) && !accept;

  // pending ECR and drop marks, carried by the next accepted entry
  logic [1:0] pending_d;
  logic [1:0] pending_q;
  logic pending_mismatch;
  logic ecr_pending;
  logic drop_pending;

  tmr_reg #(.WIDTH(2), .RESET(2'b10)) u_pending (
    .clk(clk),
    .rst_a_n(rst_a_n),
    .rst_b_n(rst_b_n),
    .rst_c_n(rst_c_n),
    .d(pending_d),
    .q(pending_q),
    .mismatch(pending_mismatch)
  );

  assign ecr_pending = pending_q[1];
  assign drop_pending = pending_q[0];
  assign pending_d = {ecr || (ecr_pending && !take), !take && (drop_pending || accept)};

  // queue entry {number from 0, dropped, unsynchronized, bunch of n, n}
  logic [11:0] event_xing;
  logic [12:0] bunch_difference;
  logic [11:0] event_bunch;

  assign event_xing = accept_xing - 12'(accept_latency);
  assign bunch_difference = {1'b0, accept_bunch} - 13'(accept_latency);
  assign event_bunch = bunch_difference[12] ? bunch_difference[11:0] + 12'd3564 : bunch_difference[11:0];

  accept_queue #(.WIDTH(27)) u_queue (
    .clk(clk),
    .rst_a_n(rst_a_n),
    .rst_b_n(rst_b_n),
    .rst_c_n(rst_c_n),
    .push(take),
    .push_data({ecr_pending, drop_pending, accept_unsync, event_bunch, event_xing}),
    .pop(pop),
    .head(head),
    .count(queue_count),
    .vote_error(queue_mismatch)
  );

  // current event
  logic [11:0] current_xing;
  logic [11:0] current_bunch;
  logic current_unsync;
  logic current_dropped;
  logic [11:0] event_number_d;
  logic [11:0] event_number;
  logic number_mismatch;

  always_ff @(posedge clk) begin
    if (pop) begin
      current_xing <= head[11:0];
      current_bunch <= head[23:12];
      current_unsync <= head[24];
      current_dropped <= head[25];
    end
  end

  tmr_reg #(.WIDTH(12), .RESET(12'd0)) u_event_number (
    .clk(clk),
    .rst_a_n(rst_a_n),
    .rst_b_n(rst_b_n),
    .rst_c_n(rst_c_n),
    .d(event_number_d),
    .q(event_number),
    .mismatch(number_mismatch)
  );

  assign event_number_d = !pop ? event_number : (head[26] ? 12'd0 : event_number + 12'd1);

  // read plan for the coming step
  read_plan_t plan;
  logic plan_from_head;
  logic [11:0] plan_base;
  logic [11:0] plan_xing;
  logic rd_trigger;
  logic [11:0] read_xing;

  // The plan is decoded from the current step, so only the read enable waits for the start decision. Between
  // events the only read that can come next is the first trigger row of the queue head.
  always_comb begin
    if (!active || last_step) begin
      plan = '{read: start, trigger: 1'b1, offset: 5'sd8, half: 1'b0};
    end else begin
      unique case (step)
        6'd0:    plan = '{read: 1'b1, trigger: 1'b1, offset: 5'sd8, half: 1'b1};
        6'd1:    plan = '{read: 1'b1, trigger: 1'b0, offset: -5'sd2, half: 1'b0};
        6'd4:    plan = '{read: 1'b1, trigger: 1'b0, offset: -5'sd2, half: 1'b1};
        6'd8:    plan = '{read: 1'b1, trigger: 1'b0, offset: -5'sd1, half: 1'b0};
        6'd12:   plan = '{read: 1'b1, trigger: 1'b0, offset: -5'sd1, half: 1'b1};
        6'd16:   plan = '{read: 1'b1, trigger: 1'b0, offset: 5'sd0, half: 1'b0};
        6'd19:   plan = '{read: 1'b1, trigger: 1'b0, offset: 5'sd0, half: 1'b1};
        6'd23:   plan = '{read: 1'b1, trigger: 1'b0, offset: 5'sd1, half: 1'b0};
        6'd27:   plan = '{read: 1'b1, trigger: 1'b0, offset: 5'sd1, half: 1'b1};
        6'd31:   plan = '{read: 1'b1, trigger: 1'b0, offset: 5'sd2, half: 1'b0};
        6'd34:   plan = '{read: 1'b1, trigger: 1'b0, offset: 5'sd2, half: 1'b1};
        default: plan = '{read: 1'b0, trigger: 1'b0, offset: 5'sd0, half: 1'b0};
      endcase
    end
  end

  // The first three reads come before the pop, so they take n from the queue head.
  assign plan_from_head = !active || last_step || (step <= 6'd2);
  assign plan_base = plan_from_head ? head[11:0] : current_xing;
  assign plan_xing = plan_base + 12'(plan.offset);

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      rd_en <= 1'b0;
      rd_trigger <= 1'b0;
      rd_addr <= '0;
      read_xing <= '0;
    end else begin
      rd_en <= plan.read;
      rd_trigger <= plan.trigger;
      rd_addr <= {plan_xing[7:0], plan.half};
      read_xing <= plan_xing;
    end
  end

  // staleness when the row is read
  logic [11:0] read_age;
  logic read_stale;

  assign read_age = newest_xing - read_xing;
  assign read_stale = (read_age >= {3'b000, valid_count}) || (read_age >= 12'd254);

  // read in the macro, then decode of the wrapper's read register
  logic fetch_valid;
  logic fetch_trigger;
  logic fetch_half;
  logic fetch_stale;
  logic decode_valid;
  logic decode_trigger;
  logic decode_half;
  logic decode_stale;
  logic [55:0] decoded [3];
  logic [54:0] decoded_top;
  logic [3:0] corrected;
  logic [3:0] double_error;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      fetch_valid <= 1'b0;
      fetch_trigger <= 1'b0;
      fetch_half <= 1'b0;
      fetch_stale <= 1'b0;
      decode_valid <= 1'b0;
      decode_trigger <= 1'b0;
      decode_half <= 1'b0;
      decode_stale <= 1'b0;
    end else begin
      fetch_valid <= rd_en;
      fetch_trigger <= rd_trigger;
      fetch_half <= rd_addr[0];
      fetch_stale <= read_stale;
      decode_valid <= fetch_valid;
      decode_trigger <= fetch_trigger;
      decode_half <= fetch_half;
      decode_stale <= fetch_stale;
    end
  end

  for (genvar pair = 0; pair < 3; pair++) begin : g_decode
    secded_decoder #(.DATA_BITS(56)) u_decoder (
      .codeword(rd_data[64 * pair +: 64]),
      .data(decoded[pair]),
      .corrected(corrected[pair]),
      .double_error(double_error[pair])
    );
  end

  // pair 3 carries three samples, the trigger bits and their present flag
  secded_decoder #(.DATA_BITS(55)) u_decoder3 (
    .codeword(rd_data[255:192]),
    .data(decoded_top),
    .corrected(corrected[3]),
    .double_error(double_error[3])
  );

  // trigger word of n
  logic trigger_bad;
  logic [23:0] trigger_value;
  logic trigger_missing;
  logic trigger_corrected;

  assign trigger_bad = decode_stale || double_error[3] || !decoded_top[54];

  always_ff @(posedge clk) begin
    if (decode_valid && decode_trigger) begin
      if (decode_half) begin
        trigger_value[23:12] <= decoded_top[53:42];
        trigger_missing <= trigger_missing || trigger_bad;
        trigger_corrected <= trigger_corrected || (corrected[3] && !decode_stale);
      end else begin
        trigger_value[11:0] <= decoded_top[53:42];
        trigger_missing <= trigger_bad;
        trigger_corrected <= corrected[3] && !decode_stale;
      end
    end
  end

  // codeword status, counted in the next cycle
  logic [3:0] status_corrected;
  logic [3:0] status_double;
  logic status_stale;
  logic status_clear;
  logic [2:0] corrected_now;
  logic [2:0] double_now;
  logic [5:0] event_corrected;
  logic [5:0] event_double;
  logic event_stale;
  logic [3:0] relevant;

  assign relevant = decode_trigger ? 4'b1000 : 4'b1111;

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      status_corrected <= '0;
      status_double <= '0;
      status_stale <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      status_corrected <= corrected & relevant & {4{decode_valid && !decode_stale}};
      status_double <= double_error & relevant & {4{decode_valid && !decode_stale}};
      status_stale <= decode_valid && decode_stale;
      status_clear <= decode_valid && decode_trigger && !decode_half;
    end
  end

  assign corrected_now = 3'(status_corrected[0]) + 3'(status_corrected[1]) + 3'(status_corrected[2])
                       + 3'(status_corrected[3]);
  assign double_now = 3'(status_double[0]) + 3'(status_double[1]) + 3'(status_double[2]) + 3'(status_double[3]);

  // At most 42 codewords count per event, so six bits never saturate.
  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      corrected_count <= '0;
      double_count <= '0;
      event_corrected <= '0;
      event_double <= '0;
      event_stale <= 1'b0;
    end else begin
      corrected_count <= corrected_now;
      double_count <= double_now;
      event_corrected <= (status_clear ? 6'd0 : event_corrected) + 6'(corrected_now);
      event_double <= (status_clear ? 6'd0 : event_double) + 6'(double_now);
      event_stale <= (!status_clear && event_stale) || status_stale;
    end
  end

  // sample rows
  logic [7:0] row_marks;
  logic [63:0] group;

  for (genvar pair = 0; pair < 4; pair++) begin : g_marks
    assign row_marks[2 * pair +: 2] = decode_stale ? 2'b11 : {double_error[pair], corrected[pair]};
  end

  sample_window u_window (
    .clk(clk),
    .rst_n(rst_d_n),
    .load(decode_valid && !decode_trigger),
    .row_data({decoded_top[41:0], decoded[2], decoded[1], decoded[0]}),
    .row_marks(row_marks),
    .first_group(emit_first),
    .advance(emit_group),
    .group(group)
  );

  // header, trigger word and trailer
  logic [31:0] header_base;
  logic [31:0] header_final;
  logic [31:0] trigger_word;
  logic [15:0] crc;
  logic [31:0] trailer;
  logic [31:0] even_word;
  logic [31:0] odd_word;

  assign header_base = {4'hA, current_unsync, current_dropped, 2'b00, event_number, current_bunch};
  assign header_final = header_base | {6'd0, event_stale, event_double != 6'd0, 24'd0};
  assign trigger_word = {trigger_missing, trigger_corrected, 6'd0, trigger_missing ? 24'd0 : trigger_value};
  assign trailer = {2'b00, event_corrected, 2'b00, event_double, crc};

  crc16_event u_crc (
    .clk(clk),
    .first(emit_first),
    .step(emit_group),
    .even_word(even_word),
    .odd_word(odd_word),
    .stale_flag(event_stale),
    .double_flag(event_double != 6'd0),
    .crc(crc)
  );

  always_comb begin
    if (emit_first) begin
      even_word = header_base;
    end else if (emit_header) begin
      even_word = header_final;
    end else begin
      even_word = group[31:0];
    end
  end

  always_comb begin
    if (emit_first || emit_header) begin
      odd_word = trigger_word;
    end else if (emit_trailer) begin
      odd_word = trailer;
    end else begin
      odd_word = group[63:32];
    end
  end

  // event buffer writes
  always_ff @(posedge clk) begin
    ev_wdata <= {odd_word, even_word};
  end

  always_ff @(posedge clk or negedge rst_d_n) begin
    if (!rst_d_n) begin
      ev_we <= 2'b00;
      ev_addr <= '0;
      slot_done <= 1'b0;
    end else begin
      ev_we <= {2{emit_group || emit_header || emit_trailer}};
      ev_addr <= write_base + 9'(emit_row);
      slot_done <= emit_trailer;
    end
  end

  assign event_written = slot_done;
  assign vote_error = state_mismatch || queue_mismatch || number_mismatch || pending_mismatch;

endmodule
