`timescale 1ps/1ps

// Event path testbench: event buffer and drain, async FIFO, readout, with clock stops and single-side resets

module event_path_tb;

  localparam int CORE_PERIOD = 12475;
  localparam int RO_PERIOD = 15625;
  localparam int EVENT_WORDS = 78;
  localparam int SLOT_ROWS = 39;
  localparam logic [1:0] READOUT_IDLE = 2'b00;
  localparam logic [1:0] READOUT_EVENT = 2'b01;

  // Clocks
  // Each clock stops low: a stop that falls in the high phase still lets the falling edge through.
  logic clk_core = 1'b0;
  logic clk_ro = 1'b0;
  bit core_run = 1'b1;
  bit core_manual = 1'b0;
  bit ro_run = 1'b1;

  initial forever begin
    #(CORE_PERIOD / 2);
    if (!core_manual && (core_run || clk_core)) clk_core = ~clk_core;
    #(CORE_PERIOD - CORE_PERIOD / 2);
    if (!core_manual && (core_run || clk_core)) clk_core = ~clk_core;
  end

  initial forever begin
    #(RO_PERIOD / 2);
    if (ro_run || clk_ro) clk_ro = ~clk_ro;
    #(RO_PERIOD - RO_PERIOD / 2);
    if (ro_run || clk_ro) clk_ro = ~clk_ro;
  end

  // Resets
  logic rst_core_n = 1'b0;
  logic rst_ro_n = 1'b0;
  logic core_rst_a_n;
  logic core_rst_b_n;
  logic core_rst_c_n;
  logic core_rst_d_n;
  logic ro_rst_a_n;
  logic ro_rst_b_n;
  logic ro_rst_c_n;
  logic ro_rst_d_n;

  reset_bank u_core_resets (
    .clk        (clk_core),
    .rst_port_n (rst_core_n),
    .scan_mode  (1'b0),
    .rst_a_n    (core_rst_a_n),
    .rst_b_n    (core_rst_b_n),
    .rst_c_n    (core_rst_c_n),
    .rst_d_n    (core_rst_d_n)
  );

  reset_bank u_ro_resets (
    .clk        (clk_ro),
    .rst_port_n (rst_ro_n),
    .scan_mode  (1'b0),
    .rst_a_n    (ro_rst_a_n),
    .rst_b_n    (ro_rst_b_n),
    .rst_c_n    (ro_rst_c_n),
    .rst_d_n    (ro_rst_d_n)
  );

  // Design under test
  logic [1:0] ev_we = '0;
  logic [8:0] ev_addr = '0;
  logic [63:0] ev_wdata = '0;
  logic slot_done = 1'b0;
  logic [3:0] free_slots;
  logic [8:0] write_base;
  logic empty;
  logic reply_valid = 1'b0;
  logic [31:0] reply_word = '0;
  logic reply_taken;
  logic fifo_push;
  logic [33:0] fifo_wdata;
  logic fifo_ready;
  logic fifo_flush;
  logic event_lost;
  logic w_closed;
  logic [63:0] bist_dout;
  logic buffer_vote_error;
  logic w_vote_error;
  logic r_vote_error;
  logic ro_vote_error;
  logic valid;
  logic pop;
  logic peer_reset;
  logic [33:0] rdata;
  logic [31:0] ro_data;
  logic ro_valid;
  logic ro_sop;
  logic ro_eop;
  logic ro_ready = 1'b0;

  event_buffer u_buffer (
    .clk          (clk_core),
    .rst_a_n      (core_rst_a_n),
    .rst_b_n      (core_rst_b_n),
    .rst_c_n      (core_rst_c_n),
    .rst_d_n      (core_rst_d_n),
    .scan_mode    (1'b0),
    .ev_we        (ev_we),
    .ev_addr      (ev_addr),
    .ev_wdata     (ev_wdata),
    .slot_done    (slot_done),
    .free_slots   (free_slots),
    .write_base   (write_base),
    .empty        (empty),
    .reply_valid  (reply_valid),
    .reply_word   (reply_word),
    .reply_taken  (reply_taken),
    .fifo_push    (fifo_push),
    .fifo_wdata   (fifo_wdata),
    .fifo_ready   (fifo_ready),
    .fifo_flush   (fifo_flush),
    .event_lost   (event_lost),
    .bist_sel     (1'b0),
    .bist_we0     (1'b0),
    .bist_addr0   (9'd0),
    .bist_din0    (32'd0),
    .bist_re1     (1'b0),
    .bist_addr1   (9'd0),
    .bist_dout    (bist_dout),
    .vote_error   (buffer_vote_error)
  );

  async_fifo u_fifo (
    .wclk         (clk_core),
    .w_rst_a_n    (core_rst_a_n),
    .w_rst_b_n    (core_rst_b_n),
    .w_rst_c_n    (core_rst_c_n),
    .w_rst_d_n    (core_rst_d_n),
    .push         (fifo_push),
    .wdata        (fifo_wdata),
    .ready        (fifo_ready),
    .flush        (fifo_flush),
    .w_closed     (w_closed),
    .rclk         (clk_ro),
    .r_rst_a_n    (ro_rst_a_n),
    .r_rst_b_n    (ro_rst_b_n),
    .r_rst_c_n    (ro_rst_c_n),
    .r_rst_d_n    (ro_rst_d_n),
    .valid        (valid),
    .rdata        (rdata),
    .pop          (pop),
    .peer_reset   (peer_reset),
    .w_vote_error (w_vote_error),
    .r_vote_error (r_vote_error)
  );

  readout u_readout (
    .clk          (clk_ro),
    .rst_a_n      (ro_rst_a_n),
    .rst_b_n      (ro_rst_b_n),
    .rst_c_n      (ro_rst_c_n),
    .rst_d_n      (ro_rst_d_n),
    .valid        (valid),
    .rdata        (rdata),
    .pop          (pop),
    .peer_reset   (peer_reset),
    .ro_data      (ro_data),
    .ro_valid     (ro_valid),
    .ro_sop       (ro_sop),
    .ro_eop       (ro_eop),
    .ro_ready     (ro_ready),
    .vote_error   (ro_vote_error)
  );

  // Errors
  int errors = 0;
  int error_limit = 20;

  task automatic fail(string message);
    errors++;
    if (errors <= error_limit) $display("%0t ERROR: %s", $time, message);
  endtask

  // Word index in the top byte, event number below
  function automatic logic [31:0] word_of(int event_id, int index);
    return {8'(index + 1), 24'(event_id)};
  endfunction

  // Event and reply bookkeeping
  int next_event = 0;
  int next_reply = 0;
  bit excused[int];
  bit reply_excused[int];
  bit started[int];
  bit received[int];
  bit reply_pushed[int];
  int last_event = -1;
  int last_reply = -1;
  int slot_events[$];
  bit read_begun[int];
  int drain_event = -1;

  // Statistics
  int core_resets = 0;
  int ro_resets = 0;
  int core_stops = 0;
  int ro_stops = 0;
  int peer_resets = 0;
  int complete_events = 0;
  int cut_events = 0;
  int dropped_packets = 0;
  int replies = 0;
  int lost_pulses = 0;
  int abandons = 0;
  int cancels = 0;
  int hazard_checks = 0;
  int max_excused_per_ro_reset = 0;
  longint readout_cycles = 0;
  longint readout_words = 0;

  // Traffic settings, rates in percent per cycle except replies (per mille)
  bit random_phase = 1'b1;
  bit builder_on = 1'b1;
  int builder_rate = 100;
  int ready_rate = 90;
  int reply_rate = 2;
  bit reply_request = 1'b0;

  // Event builder (clk_core)
  bit building = 1'b0;
  int build_row = 0;
  int build_event = 0;
  int build_slot = 0;
  logic [8:0] build_base;

  always @(posedge clk_core or negedge core_rst_d_n) begin
    if (!core_rst_d_n) begin
      ev_we <= '0;
      slot_done <= 1'b0;
      building = 1'b0;
    end else begin
      ev_we <= '0;
      slot_done <= 1'b0;

      // The builder waits out the slot_done cycle, because write_base and free_slots show the finished slot only
      // from the next cycle on.
      if (building) begin
        if (build_row < SLOT_ROWS) begin
          if ($urandom_range(99) < builder_rate) begin
            ev_we <= 2'b11;
            ev_addr <= build_base + 9'(build_row);
            ev_wdata <= {word_of(build_event, 2 * build_row + 1), word_of(build_event, 2 * build_row)};
            build_row++;
          end
        end else begin
          slot_done <= 1'b1;
          slot_events.push_back(build_event);
          building = 1'b0;
        end
      end else if (!slot_done && builder_on && free_slots >= 4'd1 && ($urandom_range(99) < builder_rate)) begin
        building = 1'b1;
        build_row = 0;
        build_event = next_event;
        next_event++;
        build_base = write_base;
        build_slot = int'(write_base) / SLOT_ROWS;
      end
    end
  end

  // Register replies (clk_core)
  always @(posedge clk_core or negedge core_rst_d_n) begin
    if (!core_rst_d_n) begin
      reply_valid <= 1'b0;
    end else if (reply_valid && reply_taken) begin
      reply_valid <= 1'b0;
      reply_pushed[int'(reply_word[15:0])] = 1'b1;
    end else if (!reply_valid && (reply_request || (random_phase && ($urandom_range(999) < reply_rate)))) begin
      reply_request = 1'b0;
      reply_valid <= 1'b1;
      reply_word <= {4'h5, 2'b00, 10'(next_reply), 16'(next_reply)};
      next_reply++;
    end
  end

  // Core side checks
  always @(posedge clk_core) begin
    if (core_rst_d_n) begin

      // Slot hazards
      if (ev_we != 0) begin
        hazard_checks++;
        if (u_buffer.u_drain.reading && (u_buffer.read_slot == 4'(int'(ev_addr) / SLOT_ROWS)))
          fail($sformatf("builder writes slot %0d while the drain reads it", int'(ev_addr) / SLOT_ROWS));
      end
      if (u_buffer.read_enable != 0) begin
        if (building && (4'(int'(u_buffer.read_row) / SLOT_ROWS) == 4'(build_slot)))
          fail("drain reads the slot being built");
        if (slot_events.size() == 0)
          fail("drain reads with no complete event");
      end

      // Drain
      if (u_buffer.u_drain.start) begin
        if (slot_events.size() == 0) fail("drain starts with no event");
        else drain_event = slot_events[0];
      end
      if (u_buffer.u_drain.start && reply_valid)
        fail("event started while a register reply waits");
      if (u_buffer.read_enable != 0 && u_buffer.u_drain.word == 0)
        read_begun[drain_event] = 1'b1;
      if (u_buffer.u_drain.cancel) cancels++;
      if (u_buffer.u_drain.abandon) begin
        if (!read_begun.exists(drain_event)) fail($sformatf("event %0d abandoned before any read", drain_event));
        abandons++;
        excused[drain_event] = 1'b1;
      end
      if (u_buffer.event_done) void'(slot_events.pop_front());
      if (event_lost) lost_pulses++;

      // Pushes
      if (fifo_push && u_fifo.write_accept && fifo_wdata[33] && !fifo_wdata[32])
        started[int'(fifo_wdata[23:0])] = 1'b1;
      if (fifo_push && u_fifo.write_open && u_fifo.write_full)
        fail("push refused by a full FIFO");

      // A write side clear for a readout reset discards every word on its way out
      if (u_fifo.write_clear) begin
        int discarded;
        discarded = 0;
        foreach (started[id]) begin
          if (!received.exists(id) && !excused.exists(id)) begin
            excused[id] = 1'b1;
            discarded++;
          end
        end
        if (u_buffer.u_drain.reading && (u_buffer.u_drain.word != 0)) begin
          if (!excused.exists(drain_event)) discarded++;
          excused[drain_event] = 1'b1;
        end
        foreach (reply_pushed[id]) if (id > last_reply) reply_excused[id] = 1'b1;
        if (discarded > max_excused_per_ro_reset) max_excused_per_ro_reset = discarded;
      end
    end
  end

  // FIFO entries
  // An entry is live from its write until it is read, and a pointer clear on either side discards them all. A read
  // of an entry that is not live is an underflow, which returns a stale or repeated word.
  bit entry_live[16];
  int underflows = 0;
  int pointer_faults = 0;

  always @(posedge clk_core) begin
    if (core_rst_d_n) begin
      if (u_fifo.write_clear) foreach (entry_live[i]) entry_live[i] = 1'b0;
      if (u_fifo.write_accept) entry_live[u_fifo.write_bin[3:0]] = 1'b1;
    end
  end

  always @(posedge clk_ro) begin
    if (ro_rst_d_n) begin
      if (u_fifo.read_take) begin
        if (!entry_live[u_fifo.read_bin[3:0]]) begin
          underflows++;
          fail($sformatf("FIFO underflow: entry %0d read (read pointer %0d, write pointer %0d)",
                         u_fifo.read_bin[3:0], u_fifo.read_bin, u_fifo.write_bin));
        end
        entry_live[u_fifo.read_bin[3:0]] = 1'b0;
      end
      if (u_fifo.read_clear) foreach (entry_live[i]) entry_live[i] = 1'b0;
    end
  end

  // Pointers, checked between edges where every register has settled
  always @(negedge clk_core or negedge clk_ro) begin
    if (core_rst_d_n && ro_rst_d_n && u_fifo.write_open && u_fifo.read_open) begin
      logic [4:0] held;
      logic [4:0] seen_by_read;
      logic [4:0] seen_by_write;
      held = u_fifo.write_bin - u_fifo.read_bin;
      seen_by_read = u_fifo.write_bin_seen - u_fifo.read_bin;
      seen_by_write = u_fifo.write_bin - u_fifo.read_bin_seen;
      if (held > 5'd16 || seen_by_read > held || seen_by_write < held) begin
        pointer_faults++;
        fail($sformatf("both sides open with write %0d, read %0d, seen by read %0d, seen by write %0d",
                       u_fifo.write_bin, u_fifo.read_bin, u_fifo.write_bin_seen, u_fifo.read_bin_seen));
      end
    end
  end

  // Receiver (clk_ro)
  bit in_packet = 1'b0;
  bit padding = 1'b0;
  int packet_event = 0;
  int packet_index = 0;
  int packet_core_resets = 0;
  int popped_core_resets = 0;
  logic held_valid = 1'b0;
  logic [33:0] held_word;

  task automatic check_gap(int event_id);
    for (int id = last_event + 1; id < event_id; id++)
      if (!excused.exists(id)) fail($sformatf("event %0d lost without a reset", id));
    if (event_id <= last_event) fail($sformatf("event %0d repeated or out of order (last %0d)", event_id, last_event));
  endtask

  task automatic take_word(logic sop, logic eop, logic [31:0] data);
    if (!in_packet) begin
      if (!sop) begin
        fail($sformatf("word %08h without sop between packets", data));
      end else if (eop) begin
        int reply_id;
        reply_id = int'(data[15:0]);
        replies++;
        if (data[31:28] != 4'h5 || data[25:16] != 10'(reply_id)) fail($sformatf("bad reply %08h", data));
        for (int id = last_reply + 1; id < reply_id; id++)
          if (!reply_excused.exists(id)) fail($sformatf("reply %0d lost", id));
        if (reply_id <= last_reply) fail($sformatf("reply %0d repeated", reply_id));
        last_reply = reply_id;
      end else begin
        packet_event = int'(data[23:0]);
        check_gap(packet_event);
        last_event = packet_event;
        if (data != word_of(packet_event, 0)) fail($sformatf("bad word 0 %08h", data));
        in_packet = 1'b1;
        padding = 1'b0;
        packet_index = 1;
        packet_core_resets = popped_core_resets;
      end
    end else begin
      if (sop) fail($sformatf("sop inside event %0d at word %0d", packet_event, packet_index));
      if (!padding && data == word_of(packet_event, packet_index)) begin
        if (eop != (packet_index == EVENT_WORDS - 1)) fail($sformatf("eop wrong at word %0d", packet_index));
      end else begin
        if (!padding) begin
          padding = 1'b1;
          if (packet_core_resets == peer_resets)
            fail($sformatf("event %0d cut at word %0d without a core reset (got %08h)", packet_event, packet_index,
                           data));
        end
        if (packet_index < EVENT_WORDS - 1 && (data != 0 || eop))
          fail($sformatf("bad pad word %0d: %08h", packet_index, data));
        if (packet_index == EVENT_WORDS - 1 && (data != 32'h8000_0000 || !eop))
          fail($sformatf("bad cut trailer %08h", data));
      end
      if (eop) begin
        if (packet_index != EVENT_WORDS - 1) fail($sformatf("packet of %0d words", packet_index + 1));
        if (padding) begin
          cut_events++;
        end else begin
          complete_events++;
          received[packet_event] = 1'b1;
        end
        in_packet = 1'b0;
      end
      packet_index++;
    end
  endtask

  always @(posedge clk_ro or negedge ro_rst_d_n) begin
    if (!ro_rst_d_n) begin
      if (in_packet) dropped_packets++;
      in_packet = 1'b0;
      padding = 1'b0;
      held_valid = 1'b0;
      ro_ready <= 1'b0;
    end else begin
      if (held_valid && (!ro_valid || {ro_sop, ro_eop, ro_data} != held_word))
        fail("output changed while not taken");

      // The readout may pad an event whose start it popped at the edge where it learnt of a core reset, so the
      // count of core resets is taken when the start is popped, not when the receiver takes it.
      if (pop && rdata[33] && !rdata[32]) popped_core_resets = peer_resets;

      held_valid = ro_valid && !ro_ready;
      held_word = {ro_sop, ro_eop, ro_data};
      if (ro_valid && ro_ready) take_word(ro_sop, ro_eop, ro_data);
      if (random_phase && $time > 20000000) begin
        readout_cycles++;
        if (ro_valid && ro_ready) readout_words++;
      end
      ro_ready <= ($urandom_range(99) < ready_rate);
    end
  end

  // Reset bookkeeping
  longint release_time = 0;
  longint max_reopen_ns = 0;

  always @(negedge rst_core_n) begin
    core_resets++;
    for (int id = last_event + 1; id < next_event + 1; id++) excused[id] = 1'b1;
    for (int id = last_reply + 1; id <= next_reply; id++) reply_excused[id] = 1'b1;
    slot_events.delete();
    drain_event = -1;
  end

  always @(negedge rst_ro_n) begin
    ro_resets++;
    foreach (started[id]) if (!received.exists(id)) excused[id] = 1'b1;
    foreach (reply_pushed[id]) if (id > last_reply) reply_excused[id] = 1'b1;
  end

  always @(posedge rst_core_n or posedge rst_ro_n) release_time = $time;

  always @(negedge w_closed) begin
    if ((($time - release_time) / 1000) > max_reopen_ns) max_reopen_ns = ($time - release_time) / 1000;
  end

  always @(posedge peer_reset) peer_resets++;

  // Disturbances
  task automatic wait_mid_event();
    int guard;
    guard = 0;
    while (!(u_readout.mode == READOUT_EVENT && u_readout.count > 2 && u_readout.count < 75) && guard < 20000) begin
      #1000;
      guard++;
    end
    #($urandom_range(300000));
  endtask

  task automatic stop_core(int ns);
    core_stops++;
    core_run = 1'b0;
    #(ns * 1000);
    core_run = 1'b1;
  endtask

  task automatic stop_ro(int ns);
    ro_stops++;
    ro_run = 1'b0;
    #(ns * 1000);
    ro_run = 1'b1;
  endtask

  task automatic pulse_reset(bit core, int ns);
    if (core) rst_core_n = 1'b0;
    else rst_ro_n = 1'b0;
    #(ns * 1000);
    if (core) rst_core_n = 1'b1;
    else rst_ro_n = 1'b1;
  endtask

  // Stale ack after power-up
  // A readout reset is asserted stale_offset core edges after the write side reopens, and clk_core is held until
  // the read side's first synchronizer edge after its reset. The next core edge, which lowers the write side's ack
  // level and pushes a waiting reply, comes stale_skew ps after that clk_ro edge, so the read side samples the ack
  // still high (positive skew) or already low (negative skew). With +early the count starts one core edge sooner,
  // at the edge where the write side sees the read side's request fall and still acknowledges.
  bit directed = 1'b0;
  int stale_offset = 0;
  int stale_skew = 100;
  bit tracing = 1'b0;

  task automatic stale_ack_case();
    reply_request = 1'b1;
    if ($test$plusargs("early")) begin
      @(negedge u_fifo.u_write_handshake.peer_request);
      $display("%0t stale ack: the write side sees the read side's request fall", $time);
    end else begin
      @(negedge w_closed);
      $display("%0t stale ack: w_closed fell", $time);
    end
    repeat (stale_offset) @(posedge clk_core);
    core_manual = 1'b1;
    rst_ro_n = 1'b0;
    tracing = 1'b1;
    $display("%0t stale ack: rst_ro_n asserted, clk_core stopped", $time);
    #(CORE_PERIOD / 2);
    clk_core = 1'b0;
    #(RO_PERIOD);
    rst_ro_n = 1'b1;
    @(posedge ro_rst_d_n);
    #(RO_PERIOD + stale_skew);
    $display("%0t stale ack: clk_core restarts %0d ps after the read side's first edge", $time, stale_skew);
    clk_core = 1'b1;
    fork
      forever begin
        #(CORE_PERIOD - CORE_PERIOD / 2);
        clk_core = 1'b0;
        #(CORE_PERIOD / 2);
        clk_core = 1'b1;
      end
    join_none
    #2000000;
    tracing = 1'b0;
  endtask

  // Trace of the stale ack case
  always @(posedge clk_core) begin
    if (tracing) begin
      if (u_fifo.write_accept)
        $display("%0t   core: push %09h at write pointer %0d", $time, fifo_wdata, u_fifo.write_bin);
      if (u_fifo.write_clear) $display("%0t   core: write pointer cleared", $time);
    end
  end

  always @(posedge clk_ro) begin
    if (tracing && ro_rst_d_n && u_fifo.read_take)
      $display("%0t   ro: pop entry %0d (write pointer seen %0d, true %0d): %09h", $time, u_fifo.read_bin,
               u_fifo.write_bin_seen, u_fifo.write_bin, rdata);
  end

  always @(u_fifo.read_open or u_fifo.write_open) begin
    if (tracing)
      $display("%0t   open: write %0d, read %0d (write pointer %0d, read pointer %0d)", $time, u_fifo.write_open,
               u_fifo.read_open, u_fifo.write_bin, u_fifo.read_bin);
  end

  always @(negedge clk_ro) begin
    if (tracing && $test$plusargs("verbose"))
      $display("%0t     ro mid-cycle: ro_rst_d_n %0d, write ack_level %0d, read state %03b", $time, ro_rst_d_n,
               u_fifo.u_write_handshake.ack_level, u_fifo.u_read_handshake.state_q);
  end

  always @(negedge clk_core) begin
    if (tracing && $test$plusargs("verbose"))
      $display("%0t     core mid-cycle: write state %03b, read req_level %0d", $time,
               u_fifo.u_write_handshake.state_q, u_fifo.u_read_handshake.req_level);
  end

  // Random disturbances
  int duration_us = 200;
  int seed = 1;
  int action_count[9];

  task automatic random_case();
    fork
      // Traffic regimes
      while (random_phase) begin
        ready_rate = ($urandom_range(3) == 0) ? 20 : (($urandom_range(1) == 1) ? 95 : 60);
        builder_rate = ($urandom_range(1) == 1) ? 100 : 40;
        builder_on = ($urandom_range(4) != 0);
        #($urandom_range(2000, 10000) * 1000);
      end

      begin
        while ($time < duration_us * 64'd1000000) begin
          int action;
          #($urandom_range(1000, 6000) * 1000);
          action = $urandom_range(8);
          action_count[action]++;
          case (action)
            0: stop_core($urandom_range(200, 2000));
            1: stop_ro($urandom_range(200, 2000));
            2: begin
              wait_mid_event();
              #($urandom_range(CORE_PERIOD));
              pulse_reset(1'b1, $urandom_range(30, 400));
            end
            3: begin
              wait_mid_event();
              #($urandom_range(RO_PERIOD));
              pulse_reset(1'b0, $urandom_range(30, 400));
            end
            4: begin
              // core reset while clk_ro is stopped
              wait_mid_event();
              ro_run = 1'b0;
              ro_stops++;
              #300000;
              pulse_reset(1'b1, $urandom_range(30, 400));
              #($urandom_range(200, 1500) * 1000);
              ro_run = 1'b1;
            end
            5: begin
              // readout reset while clk_core is stopped
              wait_mid_event();
              core_run = 1'b0;
              core_stops++;
              #300000;
              pulse_reset(1'b0, $urandom_range(30, 400));
              #($urandom_range(200, 1500) * 1000);
              core_run = 1'b1;
            end
            6: begin
              // overlapping resets
              wait_mid_event();
              rst_core_n = 1'b0;
              #($urandom_range(0, 200) * 1000);
              rst_ro_n = 1'b0;
              #($urandom_range(30, 300) * 1000);
              rst_core_n = 1'b1;
              #($urandom_range(0, 200) * 1000);
              rst_ro_n = 1'b1;
            end
            8: begin
              // A core reset and then a readout reset, both while clk_ro is stopped. The drain waits at word 0
              // for the FIFO to reopen.
              ro_run = 1'b0;
              ro_stops++;
              #200000;
              pulse_reset(1'b1, $urandom_range(30, 100));
              #($urandom_range(1000, 3000) * 1000);
              pulse_reset(1'b0, $urandom_range(30, 100));
              #($urandom_range(200, 1000) * 1000);
              ro_run = 1'b1;
            end
            default: begin
              // a stop of each clock in mid-event, then a reset just after the restart
              wait_mid_event();
              stop_core($urandom_range(200, 800));
              stop_ro($urandom_range(200, 800));
              pulse_reset(1'($urandom_range(1)), $urandom_range(30, 100));
            end
          endcase
        end
        random_phase = 1'b0;
      end
    join
  endtask

  // Quiet end: everything must drain and both FIFO sides must be open
  task automatic settle();
    int guard;
    int settled;
    builder_on = 1'b0;
    ready_rate = 70;
    guard = 0;
    settled = 0;
    while (guard < 300 && settled < 5) begin
      #1000000;
      guard++;
      if (empty && !building && !reply_valid && !valid && !ro_valid && u_readout.mode == READOUT_IDLE && !w_closed
          && u_fifo.read_open)
        settled++;
      else
        settled = 0;
    end
    #2000000;
  endtask

  // Run
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("us=%d", duration_us));
    void'($value$plusargs("errors=%d", error_limit));
    if ($value$plusargs("stale_ack=%d", stale_offset)) directed = 1'b1;
    void'($value$plusargs("skew=%d", stale_skew));
    void'($urandom(seed));

    if (directed) begin
      builder_on = 1'b0;
      reply_rate = 0;
      ready_rate = 100;
    end
    #100000;

    // The directed case releases the readout first, so that the write side leaves its ack and finishes its own
    // request at one edge, as in the model's trace.
    if (directed) begin
      rst_ro_n = 1'b1;
      #200000;
      rst_core_n = 1'b1;
    end else begin
      rst_core_n = 1'b1;
      #($urandom_range(40000));
      rst_ro_n = 1'b1;
    end

    if (directed) begin
      stale_ack_case();
      builder_on = 1'b1;
      builder_rate = 100;
      #(duration_us * 64'd1000000 - $time);
      random_phase = 1'b0;
    end else begin
      random_case();
    end
    settle();

    // End checks
    for (int id = last_event + 1; id < next_event; id++)
      if (!excused.exists(id)) fail($sformatf("event %0d never arrived", id));
    if (w_closed) fail("FIFO write side still closed at the end");
    if (!u_fifo.read_open) fail("FIFO read side still closed at the end");
    if (u_readout.mode != READOUT_IDLE) fail("readout not idle at the end");
    if (lost_pulses != abandons) fail($sformatf("event_lost pulses %0d, abandons %0d", lost_pulses, abandons));
    if (max_excused_per_ro_reset > 2)
      fail($sformatf("%0d events lost in one readout reset", max_excused_per_ro_reset));
    if (buffer_vote_error || w_vote_error || r_vote_error || ro_vote_error) fail("vote error");
    if (!directed && cut_events == 0) fail("no event was cut by a core reset");
    if (complete_events <= 30) fail($sformatf("only %0d complete events", complete_events));

    $display("seed %0d, %0d us: built %0d events, %0d complete, %0d cut (padded), %0d dropped by readout reset",
             seed, duration_us, next_event, complete_events, cut_events, dropped_packets);
    $display("  replies %0d of %0d, core resets %0d, readout resets %0d, core stops %0d, readout stops %0d",
             replies, next_reply, core_resets, ro_resets, core_stops, ro_stops);
    $display("  abandoned %0d (event_lost %0d), max events lost per readout reset %0d, hazard checks %0d",
             abandons, lost_pulses, max_excused_per_ro_reset, hazard_checks);
    $display("  readout words per clk_ro cycle %0d / %0d", readout_words, readout_cycles);
    $display("  longest reopen after a reset release %0d ns (clock stops included)", max_reopen_ns);
    $display("  actions %0d %0d %0d %0d %0d %0d %0d %0d %0d, cancels %0d", action_count[0], action_count[1],
             action_count[2], action_count[3], action_count[4], action_count[5], action_count[6], action_count[7],
             action_count[8], cancels);
    $display("  underflows %0d, pointer faults %0d", underflows, pointer_faults);
    if (errors != 0) $fatal(1, "FAIL (%0d errors)", errors);
    $display("PASS");
    $finish;
  end

endmodule
