`timescale 1ns/1ps

// Self-checking top-level testbench of loess_tpg
//
// Every sample is self-describing. Field 14 of the first half (channel 14) carries the low 14 bits of the
// port crossing counter, and field 14 of the second half (channel 29) carries its complement. The bench counts
// port crossings from the edges it drives, so a raw sample read back in an event names the crossing that the
// block sampled, even where a clock stop or a gate closure makes the block's own crossing index differ from the
// port count. The reference model checks the crossings recovered this way against the crossing that the accept
// and the accept latency request.
module loess_tpg_tb;
  import loess_tpg_model::*;

  // Ports
  logic clk_core;
  logic clk_ro;
  logic clk_ref;
  logic clk_scan;
  logic rst_core_n;
  logic rst_ro_n;
  logic rst_ref_n;
  logic pll_lock;
  logic ser_trained;
  logic [209:0] smp_data;
  logic smp_frame;
  logic [7:0] fc_data;
  logic [23:0] trig_word;
  logic trig_valid;
  logic trig_busy;
  logic [31:0] ro_data;
  logic ro_valid;
  logic ro_sop;
  logic ro_eop;
  logic ro_ready;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  loess_tpg dut (
    .clk_core(clk_core),
    .clk_ro(clk_ro),
    .clk_ref(clk_ref),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_ro_n(rst_ro_n),
    .rst_ref_n(rst_ref_n),
    .pll_lock(pll_lock),
    .ser_trained(ser_trained),
    .smp_data(smp_data),
    .smp_frame(smp_frame),
    .fc_data(fc_data),
    .trig_word(trig_word),
    .trig_valid(trig_valid),
    .trig_busy(trig_busy),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_sop(ro_sop),
    .ro_eop(ro_eop),
    .ro_ready(ro_ready),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------------------------------------------------
  // Run control

  string test_name;
  int unsigned prng_state;
  int error_count;
  string first_error;
  bit run_finished;

  function automatic int unsigned random32();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return int'(random32() % 1000) < per_mille;
  endfunction

  function automatic void fail(string reason);
    error_count++;
    if (error_count == 1)
      first_error = $sformatf("%0.3f ns: %s", $realtime, reason);
    if (error_count <= 20)
      $display("MISMATCH at %0.3f ns: %s", $realtime, reason);
    if (error_count >= 200 && !run_finished) begin
      run_finished = 1'b1;
      $display("BENCH FAIL %0d errors, first at %s", error_count, first_error);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE at %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first at %s", error_count, first_error);
    $finish;
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Clocks

  localparam real PRE_EDGE = 0.05;
  localparam real DRIVE_DELAY = 1.0;

  real core_high;
  real core_low;
  real ro_high;
  real ro_low;
  real ref_half;
  real core_period;

  bit clocks_ready = 1'b0;
  bit core_stop_request = 1'b0;
  bit core_stopped;
  // Set to stop after a first half, between the two halves of a crossing
  bit core_stop_cut;
  int core_edges;
  bit ro_stop_request = 1'b0;
  bit ro_stopped;
  int ro_edges;

  // Low time of the last stop, from the last falling edge to the next rising edge
  realtime core_stop_fall;
  realtime core_last_stop;
  realtime ro_stop_fall;
  realtime ro_last_stop;

  // A stop is decided when the last pulse rises, so the inputs waiting for the first edge after the restart carry
  // no command: that edge reaches a closed gate.
  initial begin : core_clock_generator
    bit stopping;
    clk_core = 1'b0;
    wait (clocks_ready);
    #(1.3);
    forever begin
      #(core_low - PRE_EDGE);
      core_pre_edge();
      #(PRE_EDGE);
      clk_core = 1'b1;
      if (core_stop_fall > 0.0) begin
        core_last_stop = $realtime - core_stop_fall;
        core_stop_fall = 0.0;
      end
      core_edges++;
      #(DRIVE_DELAY);
      stopping = core_stop_request && (edge_frame[core_edges - 1] == core_stop_cut);
      core_drive(stopping);
      #(core_high - DRIVE_DELAY);
      clk_core = 1'b0;
      if (stopping) begin
        core_stop_fall = $realtime;
        core_stopped = 1'b1;
        wait (!core_stop_request);
        core_stopped = 1'b0;
      end
    end
  end

  initial begin : ro_clock_generator
    clk_ro = 1'b0;
    wait (clocks_ready);
    #(2.9);
    forever begin
      #(ro_low - PRE_EDGE);
      ro_pre_edge();
      #(PRE_EDGE);
      clk_ro = 1'b1;
      if (ro_stop_fall > 0.0) begin
        ro_last_stop = $realtime - ro_stop_fall;
        ro_stop_fall = 0.0;
      end
      ro_edges++;
      #(DRIVE_DELAY);
      ro_drive();
      #(ro_high - DRIVE_DELAY);
      clk_ro = 1'b0;
      if (ro_stop_request) begin
        ro_stop_fall = $realtime;
        ro_stopped = 1'b1;
        wait (!ro_stop_request);
        ro_stopped = 1'b0;
      end
    end
  end

  initial begin : ref_clock_generator
    clk_ref = 1'b0;
    wait (clocks_ready);
    #(4.7);
    forever begin
      #(ref_half);
      clk_ref = ~clk_ref;
    end
  end

  initial begin : scan_clock_generator
    clk_scan = 1'b0;
    forever begin
      #(20.0);
      clk_scan = ~clk_scan;
    end
  end

  // ------------------------------------------------------------------------------------------------------------
  // What the bench drove, per port edge and per port crossing

  localparam int MAX_EDGES = 1 << 17;
  localparam int MAX_CROSSINGS = 1 << 16;

  logic [209:0] edge_data [MAX_EDGES];
  bit edge_frame [MAX_EDGES];
  logic [7:0] edge_fc [MAX_EDGES];
  int edge_crossing [MAX_EDGES];
  bit edge_busy [MAX_EDGES];

  int crossing_edge [MAX_CROSSINGS];
  bit crossing_trig_seen [MAX_CROSSINGS];
  logic [23:0] crossing_trig [MAX_CROSSINGS];
  logic [15:0] strip_cache [MAX_CROSSINGS][STRIPS];
  bit [1:0] mark_cache [MAX_CROSSINGS];
  int strip_cache_version [MAX_CROSSINGS];

  int port_crossing;

  // Mapping segments: the block samples every port crossing between a reset release or restart and the next
  // stop or reset. The first sampled crossing of a segment is learnt from the first trigger word after it.
  localparam int MAX_SEGMENTS = 512;
  int segment_count;
  int segment_first [MAX_SEGMENTS];
  bit segment_known [MAX_SEGMENTS];
  int segment_start_edge [MAX_SEGMENTS];
  bit segment_restart [MAX_SEGMENTS];
  bit segment_measured [MAX_SEGMENTS];
  int segment_last_low [MAX_SEGMENTS];
  int segment_last_high [MAX_SEGMENTS];
  bit segment_anchor_valid [MAX_SEGMENTS];
  int segment_anchor_crossing [MAX_SEGMENTS];
  int segment_anchor_bunch [MAX_SEGMENTS];
  int segment_recovery [MAX_SEGMENTS];

  // Raw-buffer breaks: crossings below low are stale, from high on they are valid
  int break_count;
  int break_segment [MAX_SEGMENTS];
  int break_low [MAX_SEGMENTS];
  int break_high [MAX_SEGMENTS];
  realtime break_time [MAX_SEGMENTS];

  function automatic void add_break(int segment, int low, int high);
    break_segment[break_count] = segment;
    break_low[break_count] = low;
    break_high[break_count] = high;
    break_time[break_count] = $realtime;
    break_count++;
  endfunction

  function automatic void open_segment(bit restart);
    int s = segment_count;
    if (s >= MAX_SEGMENTS) begin
      fail("bench segment table full");
      return;
    end
    segment_count++;
    segment_first[s] = 0;
    segment_known[s] = 1'b0;
    segment_start_edge[s] = core_edges;
    segment_restart[s] = restart;
    segment_measured[s] = 1'b0;
    segment_last_low[s] = -1;
    segment_last_high[s] = -1;
    segment_anchor_valid[s] = 1'b0;
    segment_recovery[s] = -1;
    add_break(s, 0, 0);
  endfunction

  function automatic void break_bounds(int b, output int low, output int high, output bit known);
    if (break_segment[b] >= 0) begin
      known = segment_known[break_segment[b]];
      low = segment_first[break_segment[b]];
      high = low;
    end else begin
      known = 1'b1;
      low = break_low[b];
      high = break_high[b];
    end
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // Configuration as written, with the edge from which each version is certainly in use

  tpg_config config_history [$];
  int config_edge [$];
  tpg_config config_shadow;
  int fir_taps;
  int ambiguous_low [$];
  int ambiguous_high [$];
  logic [15:0] register_shadow [1024];

  bit inject_coef_armed;
  logic [5:0] inject_coef_bit;

  function automatic void push_config(int effective_edge);
    config_history.push_back(config_shadow.copy());
    config_edge.push_back(effective_edge);
  endfunction

  function automatic int config_index(int edge_index);
    for (int i = config_history.size() - 1; i >= 0; i--)
      if (config_edge[i] <= edge_index)
        return i;
    return 0;
  endfunction

  // Writes may reach the pipeline up to 6 edges after their last byte, and the pipeline holds about 12 edges of
  // crossings, so trigger words whose crossings lie around a write are not judged.
  function automatic void add_ambiguous(int low, int high);
    int last = ambiguous_low.size() - 1;
    if (last >= 0 && low <= ambiguous_high[last] + 1) begin
      if (high > ambiguous_high[last])
        ambiguous_high[last] = high;
      return;
    end
    ambiguous_low.push_back(low);
    ambiguous_high.push_back(high);
  endfunction

  function automatic bit edge_ambiguous(int edge_index);
    for (int i = ambiguous_low.size() - 1; i >= 0; i--) begin
      if (edge_index > ambiguous_high[i])
        return 1'b0;
      if (edge_index >= ambiguous_low[i])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [15:0] register_mask(int addr);
    if (addr == 'h000)
      return 16'h00FF;
    if (addr >= 'h001 && addr <= 'h003)
      return 16'hFFFF;
    if (addr == 'h004)
      return 16'h01FF;
    if (addr >= 'h100 && addr < 'h130) begin
      int s = (addr - 'h100) / 8;
      int t = (addr - 'h100) % 8;
      return (s < STRIPS && t < fir_taps) ? 16'h00FF : 16'h0000;
    end
    if (addr >= 'h200 && addr < 'h3E0) begin
      int c = (addr - 'h200) / 16;
      int r = ((addr - 'h200) % 16) / 4;
      int f = (addr - 'h200) % 4;
      if (c < CHANNELS && r < 3 && f < 3)
        return 16'((1 << coef_width(f)) - 1);
    end
    return 16'h0000;
  endfunction

  function automatic void reset_shadow(int effective_edge);
    config_shadow = new(fir_taps);
    for (int a = 0; a < 1024; a++)
      register_shadow[a] = 16'h0000;
    register_shadow['h000] = 16'd64;
    register_shadow['h002] = 16'hFFFF;
    inject_coef_armed = 1'b0;
    push_config(effective_edge);
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // Accepts, bunch crossings, event numbers, injections

  localparam int MAX_ACCEPTS = 8192;
  int accept_count;
  int acc_crossing [MAX_ACCEPTS];
  int acc_edge [MAX_ACCEPTS];
  int acc_latency [MAX_ACCEPTS];
  int acc_number [MAX_ACCEPTS];
  int acc_segment [MAX_ACCEPTS];
  int acc_break [MAX_ACCEPTS];
  bit acc_dropped_flag [MAX_ACCEPTS];
  int pending_events [$];

  int event_number;
  bit drops_pending;
  int accepts_taken;
  int accepts_dropped;
  int events_complete;
  int events_cut;
  int events_padded;
  int events_missing;
  int events_with_stale;
  int events_with_either;
  int loss_allowance;
  bit losses_quiet;
  int trailer_corrected_sum;
  int trailer_double_sum;

  int bc0_crossing [$];
  int bc0_segment [$];
  int accepts_at_core_reset;
  int dropped_since_clear;
  logic [15:0] data_scratch;
  bit xing_calibrated;
  int xing_offset;
  int calibration_id;
  int calibration_row_crossing;

  // Codeword injections as applied by the raw writer, per port crossing, half and pair
  int injection_crossing [$];
  int injection_half [$];
  int injection_pair [$];
  int injection_bit_a [$];
  int injection_bit_b [$];
  int single_injections;
  int double_injections;

  function automatic logic [63:0] injection_flips(int crossing, int half, int pair);
    logic [63:0] flips = '0;
    foreach (injection_crossing[i])
      if (injection_crossing[i] == crossing && injection_half[i] == half && injection_pair[i] == pair) begin
        flips[injection_bit_a[i]] = ~flips[injection_bit_a[i]];
        if (injection_bit_b[i] != injection_bit_a[i])
          flips[injection_bit_b[i]] = ~flips[injection_bit_b[i]];
      end
    return flips;
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // Stimulus controls

  localparam int SAMPLES_RANDOM = 0;
  localparam int SAMPLES_ZERO = 1;

  localparam int ACCEPT_OFF = 0;
  localparam int ACCEPT_RANDOM = 1;
  localparam int ACCEPT_BURST = 2;
  localparam int ACCEPT_FORCED = 3;
  localparam int ACCEPT_TARGET = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_UNTIL = 3;
  localparam int READY_TOGGLE = 4;

  int sample_mode;
  int channel_code [CHANNELS];
  // While set, the gain codes of the tag channels come from channel_code as well
  bit tag_codes_forced;
  int accept_mode;
  int accept_per_mille;
  int accept_spacing;
  int accept_last_crossing;
  int accept_target;
  bit accept_hold;
  bit expect_drops;
  bit ecr_request;
  int bc0_next;
  bit bc0_periodic;
  bit fc_noise;
  // While set, every idle command byte is a packet start byte, which cuts the packet that the one before began
  bit packet_flood;
  int flood_bytes;
  int ready_mode;
  int ready_per_mille;
  int ready_word_limit;
  int ready_toggle_left;
  logic [7:0] command_once;
  bit command_once_valid;

  // Fast-command packet queue
  logic [7:0] packet_queue [$];
  bit packet_queue_last [$];
  int packet_gap_max;
  int packet_gap_left;
  int packets_queued;
  int packets_done;
  int packet_end_edge [8192];

  // Busy as seen at the core edges
  bit busy_last;
  bit busy_streak;
  int busy_streak_edge;

  function automatic logic [13:0] make_sample(int channel, int crossing);
    logic [13:0] value;
    if (channel == 14 || channel == 29) begin
      value = (channel == 14) ? crossing[13:0] : ~crossing[13:0];
      if (tag_codes_forced)
        value[13:12] = channel_code[channel];
      return value;
    end
    if (sample_mode == SAMPLES_ZERO)
      value = '0;
    else begin
      int kind = random_range(0, 99);
      value[13:12] = random32() % 4;
      if (kind < 55)
        value[11:0] = random32() % 700;
      else if (kind < 93)
        value[11:0] = random32() % 4096;
      else if (kind < 97)
        value[11:0] = 12'hFFF;
      else
        value[11:0] = 12'h000;
    end
    if (channel_code[channel] >= 0)
      value[13:12] = channel_code[channel];
    return value;
  endfunction

  function automatic bit accept_wanted(int edge_index, int crossing);
    bit tr3_ok;
    if (accept_mode == ACCEPT_OFF || accept_hold)
      return 1'b0;
    if (accept_mode == ACCEPT_TARGET) begin
      if (crossing < accept_target)
        return 1'b0;
      accept_mode = ACCEPT_OFF;
      if (crossing > accept_target || crossing == bc0_next || ecr_request) begin
        fail($sformatf("bench: targeted accept for crossing %0d could not be sent", accept_target));
        return 1'b0;
      end
      return 1'b1;
    end
    if (crossing == bc0_next || ecr_request)
      return 1'b0;
    if (accept_mode == ACCEPT_FORCED)
      return crossing >= accept_last_crossing + accept_spacing;
    tr3_ok = !busy_streak || edge_index <= busy_streak_edge + 4;
    if (accept_mode == ACCEPT_BURST)
      return tr3_ok && crossing >= accept_last_crossing + accept_spacing;
    return !busy_last && chance(accept_per_mille);
  endfunction

  function automatic void record_accept(int edge_index, int crossing);
    int id = accept_count;
    if (id >= MAX_ACCEPTS) begin
      fail("bench accept table full");
      return;
    end
    accept_count++;
    accept_last_crossing = crossing;
    acc_crossing[id] = crossing;
    acc_edge[id] = edge_index;
    acc_latency[id] = config_history[config_index(edge_index)].accept_latency;
    acc_segment[id] = segment_count - 1;
    acc_break[id] = break_count - 1;
    if (expect_drops) begin
      acc_number[id] = -1;
      acc_dropped_flag[id] = 1'b0;
      drops_pending = 1'b1;
      accepts_dropped++;
      dropped_since_clear++;
    end else begin
      acc_number[id] = event_number;
      event_number = (event_number + 1) % 4096;
      acc_dropped_flag[id] = drops_pending;
      drops_pending = 1'b0;
      accepts_taken++;
      pending_events.push_back(id);
    end
  endfunction

  // Inputs for the next core edge, driven 1 ns after the current one
  function automatic void core_drive(bit quiet);
    int e = core_edges;
    bit frame;
    logic [209:0] data;
    logic [7:0] command;
    if (e >= MAX_EDGES) begin
      if (e == MAX_EDGES)
        fail("run longer than the bench edge table");
      return;
    end
    frame = (e == 0) ? 1'b1 : !edge_frame[e - 1];
    if (frame) begin
      port_crossing++;
      if (port_crossing < MAX_CROSSINGS) begin
        crossing_edge[port_crossing] = e;
        crossing_trig_seen[port_crossing] = 1'b0;
        strip_cache_version[port_crossing] = 0;
      end
    end
    for (int f = 0; f < FIELDS; f++)
      data[14*f +: 14] = make_sample(frame ? f : f + 15, port_crossing);
    command = FC_IDLE;
    if (quiet)
      command = FC_IDLE;
    else if (command_once_valid) begin
      command = command_once;
      command_once_valid = 1'b0;
    end else if (!frame && port_crossing == bc0_next) begin
      command = FC_BC0;
      bc0_crossing.push_back(port_crossing);
      bc0_segment.push_back(segment_count - 1);
      bc0_next = bc0_periodic ? bc0_next + ORBIT : -1;
    end else if (!frame && ecr_request) begin
      command = FC_ECR;
      ecr_request = 1'b0;
      event_number = 0;
    end else if (frame && accept_wanted(e, port_crossing)) begin
      command = FC_ACCEPT;
      record_accept(e, port_crossing);
    end else if (packet_queue.size() > 0 && packet_gap_left == 0) begin
      command = packet_queue.pop_front();
      if (packet_queue_last.pop_front()) begin
        packet_end_edge[packets_done % 8192] = e;
        packets_done++;
      end
      packet_gap_left = (packet_gap_max > 0) ? random_range(0, packet_gap_max) : 0;
    end else begin
      if (packet_gap_left > 0)
        packet_gap_left--;
      if (packet_flood) begin
        command = 8'hC0;
        flood_bytes++;
      end else if (fc_noise && chance(100))
        command = 8'(random_range(4, 127));
    end
    smp_data = data;
    smp_frame = frame;
    fc_data = command;
    edge_data[e] = data;
    edge_frame[e] = frame;
    edge_fc[e] = command;
    edge_crossing[e] = port_crossing;
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // Trigger words

  bit judge_core;
  bit core_must_be_closed;
  int core_closed_edges_left;
  bit core_busy_must_be_high;
  int core_reset_edges;
  int last_trig_crossing;
  int trig_words_seen;
  int trig_words_checked;
  int trig_words_error_only;
  int trig_words_skipped;
  int trig_words_error_checked;
  int trig_words_across_restart;
  int worst_recovery;
  int restarts_measured;
  int measured_latency;

  // The error window and the filter depend on FIR_TAPS, so words that arrive before it is read from the weight
  // registers are held and judged once it is known.
  bit taps_known;
  int deferred_launch [$];
  logic [23:0] deferred_word [$];
  int deferred_segment [$];

  function automatic void crossing_strips(int crossing, output logic [15:0] strip [STRIPS], output bit [1:0] mark);
    int e = crossing_edge[crossing];
    int version = config_index(e);
    if (strip_cache_version[crossing] != version + 1) begin
      logic [15:0] sums [STRIPS];
      bit [1:0] marks;
      strip_sums(edge_data[e], edge_data[e + 1], config_history[version], sums, marks);
      for (int s = 0; s < STRIPS; s++)
        strip_cache[crossing][s] = sums[s];
      mark_cache[crossing] = marks;
      strip_cache_version[crossing] = version + 1;
    end
    for (int s = 0; s < STRIPS; s++)
      strip[s] = strip_cache[crossing][s];
    mark = mark_cache[crossing];
  endfunction

  // kind 0: fully known, 1: only the error bit is known, 2: not judged
  function automatic void expected_trigger(int crossing, int segment, output logic [23:0] word, output int kind);
    tpg_config cfg;
    logic [15:0] filtered [3][STRIPS];
    bit error = 1'b0;
    word = '0;
    if (crossing - fir_taps < 0 || crossing + 1 >= MAX_CROSSINGS) begin
      kind = 2;
      return;
    end
    for (int d = -fir_taps; d <= 1; d++)
      if (crossing + d < segment_first[segment]) begin
        kind = 1;
        return;
      end
    for (int d = -fir_taps; d <= 1; d++)
      if (edge_ambiguous(crossing_edge[crossing + d])) begin
        kind = 2;
        return;
      end
    cfg = config_history[config_index(crossing_edge[crossing])];
    for (int d = -fir_taps; d <= 1; d++) begin
      logic [15:0] strip [STRIPS];
      bit [1:0] mark;
      crossing_strips(crossing + d, strip, mark);
      if (mark != 2'b00)
        error = 1'b1;
    end
    for (int d = -1; d <= 1; d++)
      for (int s = 0; s < STRIPS; s++) begin
        logic [15:0] history [MAX_TAPS];
        for (int t = 0; t < MAX_TAPS; t++)
          history[t] = '0;
        for (int t = 0; t < fir_taps; t++) begin
          logic [15:0] strip [STRIPS];
          bit [1:0] mark;
          crossing_strips(crossing + d - t, strip, mark);
          history[t] = strip[s];
        end
        filtered[d + 1][s] = fir(history, cfg, s);
      end
    word = trigger_word(filtered[0], filtered[1], filtered[2], cfg, error);
    kind = 0;
  endfunction

  function automatic bit matches_at(int latency, int launch, logic [23:0] word, int segment);
    int capture = launch - latency;
    logic [23:0] expected;
    int kind;
    if (capture < 0 || !edge_frame[capture] || capture < segment_start_edge[segment])
      return 1'b0;
    expected_trigger(edge_crossing[capture], segment, expected, kind);
    return kind == 0 && expected == word;
  endfunction

  // Latency at which a word matches the model, searched from the ports alone; 0 when none does
  function automatic int search_latency(int launch, logic [23:0] word, int segment);
    for (int latency = 3; latency <= 30; latency++)
      if (matches_at(latency, launch, word, segment))
        return latency;
    return 0;
  endfunction

  // The latency figure is measured in each segment from the ports: every fully known word narrows the set of
  // latencies (3 to 30 cycles) at which the words seen so far all match the model, until one is left. Saturated or
  // zero words fit many latencies and only delay the result.
  logic [31:0] probe_mask;
  int probe_segment;
  int probe_words;

  function automatic void probe_latency(int launch, logic [23:0] word, int segment);
    int found = 0;
    int latency_found = 0;
    if (probe_segment != segment) begin
      probe_segment = segment;
      probe_mask = 32'hFFFF_FFF8;
      probe_words = 0;
    end
    probe_words++;
    for (int latency = 3; latency <= 30; latency++)
      if (probe_mask[latency] && !matches_at(latency, launch, word, segment))
        probe_mask[latency] = 1'b0;
    probe_mask[31] = 1'b0;
    for (int latency = 3; latency <= 30; latency++)
      if (probe_mask[latency]) begin
        found++;
        latency_found = latency;
      end
    if (found == 1) begin
      segment_measured[segment] = 1'b1;
      if (latency_found > measured_latency)
        measured_latency = latency_found;
    end else if (found == 0) begin
      segment_measured[segment] = 1'b1;
      fail($sformatf("trigger latency not measurable: no latency fits the %0d words after edge %0d", probe_words,
                     segment_start_edge[segment]));
    end
  endfunction

  function automatic string segment_name(int s);
    if (segment_restart[s])
      return "restart";
    return "reset release";
  endfunction

  function automatic void trig_check(int launch, logic [23:0] word);
    int capture = launch - TRIG_LATENCY;
    int s = segment_count - 1;
    int c;
    logic [23:0] expected;
    int kind;
    trig_words_seen++;
    if (!segment_known[s] && s > 0 && segment_known[s - 1] && last_trig_crossing + 1 < MAX_CROSSINGS) begin
      logic [23:0] before_stop;
      int kind;
      expected_trigger(last_trig_crossing + 1, s - 1, before_stop, kind);
      if (kind == 0 && before_stop == word) begin
        fail($sformatf("trig_valid %0d edges after the %s carries %06h, the word of crossing %0d %s",
                       launch + 1 - segment_start_edge[s], segment_name(s), word, last_trig_crossing + 1,
                       "from before the gate closed"));
        return;
      end
    end
    if (!segment_known[s] && capture < segment_start_edge[s] + 1) begin
      fail($sformatf("trig_valid %0d edges after the %s, too early for a crossing sampled after it (word %06h)",
                     launch + 1 - segment_start_edge[s], segment_name(s), word));
      return;
    end
    if (capture < 0 || !edge_frame[capture]) begin
      fail($sformatf("trig_valid launched at edge %0d (%0d edges after the %s) maps at latency %0d to a %s%s",
                     launch, launch - segment_start_edge[s], segment_name(s), TRIG_LATENCY, "second-half edge",
                     segment_known[s] ? "" : ", first word of the segment"));
      return;
    end
    c = edge_crossing[capture];
    if (c >= MAX_CROSSINGS - 2)
      return;
    if (!segment_known[s]) begin
      if (capture < segment_start_edge[s]) begin
        fail($sformatf("trig_valid for crossing %0d captured at edge %0d, before the %s at edge %0d", c, capture,
                       segment_name(s), segment_start_edge[s]));
        return;
      end
      segment_first[s] = c;
      segment_known[s] = 1'b1;
      // Recovery counts crossings (two core cycles) from the port clock's first rising edge after the stop to the
      // edge that launches the first trig_word of a crossing sampled after the restart, rounded up
      if (segment_restart[s]) begin
        int recovery = (launch - segment_start_edge[s] + 1) / 2;
        segment_recovery[s] = recovery;
        restarts_measured++;
        if (recovery > worst_recovery)
          worst_recovery = recovery;
      end
    end else if (c != last_trig_crossing + 1) begin
      fail($sformatf("trig_valid for crossing %0d follows the word of crossing %0d (%s)", c, last_trig_crossing,
                     (c <= last_trig_crossing) ? "repeated" : "words missing"));
    end
    last_trig_crossing = c;
    crossing_trig_seen[c] = 1'b1;
    crossing_trig[c] = word;
    expected_trigger(c, s, expected, kind);
    if (kind == 1) begin
      trig_words_error_only++;
      if (!word[0])
        fail($sformatf("trig_word of crossing %0d has err=0 although its history reaches before the break", c));
      return;
    end
    if (kind == 2) begin
      trig_words_skipped++;
      return;
    end
    if (!segment_measured[s])
      probe_latency(launch, word, s);
    if (word !== expected) begin
      int latency = search_latency(launch, word, s);
      fail($sformatf("trig_word of crossing %0d: expected %06h got %06h (matches latency %0d)", c, expected, word,
                     latency));
      return;
    end
    trig_words_checked++;
    if (word[0])
      trig_words_error_checked++;
  endfunction

  function automatic void core_pre_edge();
    logic valid = trig_valid;
    logic busy = trig_busy;
    logic [23:0] word = trig_word;
    int k = core_edges;
    busy_last = (busy !== 1'b0);
    if (k < MAX_EDGES)
      edge_busy[k] = busy_last;
    if (busy_last) begin
      if (!busy_streak) begin
        busy_streak = 1'b1;
        busy_streak_edge = k;
      end
    end else
      busy_streak = 1'b0;
    if (rst_core_n === 1'b0)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (!judge_core)
      return;
    if (valid === 1'bx || busy === 1'bx || (valid === 1'b1 && ^word === 1'bx)) begin
      fail("unknown value on trig_valid, trig_busy or trig_word");
      return;
    end
    if (core_reset_edges > 0 && (valid || !busy))
      fail($sformatf("trig_valid=%b trig_busy=%b during core reset", valid, busy));
    if ((core_must_be_closed || core_closed_edges_left > 0) && (valid || !busy))
      fail($sformatf("trig_valid=%b trig_busy=%b while the core gate must be closed", valid, busy));
    if (core_closed_edges_left > 0)
      core_closed_edges_left--;
    if (core_busy_must_be_high && !busy)
      fail("trig_busy low while a BIST is pending or running");
    if (valid && taps_known)
      trig_check(k - 1, word);
    else if (valid) begin
      deferred_launch.push_back(k - 1);
      deferred_word.push_back(word);
      deferred_segment.push_back(segment_count - 1);
    end
  endfunction

  function automatic void judge_deferred_words();
    taps_known = 1'b1;
    while (deferred_launch.size() > 0) begin
      if (deferred_segment[0] != segment_count - 1)
        fail("bench: trigger words held across a stop or reset before FIR_TAPS was known");
      else
        trig_check(deferred_launch[0], deferred_word[0]);
      void'(deferred_launch.pop_front());
      void'(deferred_word.pop_front());
      void'(deferred_segment.pop_front());
    end
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // Readout receiver

  bit judge_ro;
  bit ro_must_be_closed;
  int ro_closed_edges_left;
  int ro_reset_edges;
  logic [31:0] rx_words [$];
  bit rx_in_packet;
  int rx_record;
  realtime rx_sop_time;
  bit rx_core_reset_seen;
  bit rx_cut_request;
  logic [31:0] reply_queue [$];
  int words_received;

  function automatic void ro_drive();
    case (ready_mode)
      READY_HIGH: ro_ready = 1'b1;
      READY_LOW: ro_ready = 1'b0;
      READY_UNTIL: ro_ready = !(rx_in_packet && rx_words.size() >= ready_word_limit);
      READY_TOGGLE: begin
        ro_ready = !ro_ready;
        ready_toggle_left--;
        if (ready_toggle_left <= 0)
          ready_mode = READY_HIGH;
      end
      default: ro_ready = chance(ready_per_mille);
    endcase
  endfunction

  function automatic int match_event(logic [31:0] header);
    int number = int'(header[23:12]);
    if (header[31:28] != 4'hA) begin
      fail($sformatf("event word 0 is %08h, not a header", header));
      return -1;
    end
    while (pending_events.size() > 0) begin
      int id = pending_events[0];
      if (acc_number[id] == number) begin
        void'(pending_events.pop_front());
        return id;
      end
      if (loss_allowance == 0)
        break;
      loss_allowance--;
      events_missing++;
      if (!losses_quiet)
        note($sformatf("event %0d never seen (readout reset)", acc_number[id]));
      void'(pending_events.pop_front());
    end
    if (pending_events.size() == 0)
      fail($sformatf("event number %0d arrived, no event expected", number));
    else
      fail($sformatf("event number %0d arrived, expected %0d", number, acc_number[pending_events[0]]));
    return -1;
  endfunction

  localparam int EVENT_COMPLETE = 0;
  localparam int EVENT_CUT = 1;
  localparam int EVENT_PADDED = 2;

  // Returns the kind of event that this word closes, or -1
  function automatic int receive_word(logic [31:0] data, logic sop, logic eop);
    words_received++;
    if (^{data, sop, eop} === 1'bx) begin
      fail("unknown value on ro_data, ro_sop or ro_eop with ro_valid");
      return -1;
    end
    if (sop && eop) begin
      if (rx_in_packet)
        fail($sformatf("register reply %08h splits an event after word %0d", data, rx_words.size()));
      if (data[31:28] != 4'h5 || data[27:26] != 2'b00)
        fail($sformatf("single-word packet %08h is not a register reply", data));
      reply_queue.push_back(data);
      return -1;
    end
    if (sop) begin
      if (rx_in_packet) begin
        fail($sformatf("ro_sop after word %0d of an event without ro_eop", rx_words.size()));
        rx_in_packet = 1'b0;
      end
      rx_words.delete();
      rx_words.push_back(data);
      rx_in_packet = 1'b1;
      rx_sop_time = $realtime;
      rx_core_reset_seen = 1'b0;
      rx_record = match_event(data);
      return -1;
    end
    if (!rx_in_packet) begin
      fail($sformatf("readout word %08h outside a packet", data));
      return -1;
    end
    rx_words.push_back(data);
    if (eop) begin
      rx_in_packet = 1'b0;
      if (rx_words.size() != EVENT_WORDS) begin
        fail($sformatf("event of %0d words", rx_words.size()));
        return -1;
      end
      if (rx_words[EVENT_WORDS - 1] == PADDED_TRAILER) begin
        if (!rx_core_reset_seen)
          fail("padded trailer without a core reset");
        events_padded++;
        return EVENT_PADDED;
      end
      events_complete++;
      return EVENT_COMPLETE;
    end else if (rx_words.size() >= EVENT_WORDS) begin
      fail("no ro_eop on word 77");
      rx_in_packet = 1'b0;
    end
    return -1;
  endfunction

  function automatic void ro_pre_edge();
    logic valid = ro_valid;
    int closed = -1;
    if (rst_ro_n === 1'b0)
      ro_reset_edges++;
    else
      ro_reset_edges = 0;
    if (!judge_ro)
      return;
    if (valid === 1'bx) begin
      fail("unknown value on ro_valid");
      return;
    end
    if (ro_reset_edges > 0 && valid)
      fail("ro_valid during readout reset");
    if ((ro_must_be_closed || ro_closed_edges_left > 0) && valid)
      fail("ro_valid while the readout gate must be closed");
    if (ro_closed_edges_left > 0)
      ro_closed_edges_left--;
    if (rx_cut_request) begin
      rx_cut_request = 1'b0;
      closed = EVENT_CUT;
    end else if (valid && ro_ready)
      closed = receive_word(ro_data, ro_sop, ro_eop);
    if (closed >= 0)
      check_event(rx_record, rx_words, closed, rx_sop_time);
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // Event model

  localparam int ROW_FRESH = 0;
  localparam int ROW_STALE = 1;
  localparam int ROW_EITHER = 2;

  function automatic logic [15:0] event_sample_word(logic [31:0] got [$], int i);
    if (2 + i / 2 >= got.size())
      return 16'hFFFF;
    return (i % 2 == 0) ? got[2 + i / 2][31:16] : got[2 + i / 2][15:0];
  endfunction

  // Port crossing nearest to near whose low 14 bits are tag
  function automatic int tag_crossing(int near, logic [13:0] tag);
    int difference = (near - int'(tag)) & 16383;
    if (difference >= 8192)
      difference -= 16384;
    return near - difference;
  endfunction

  // Trigger bits stored with crossing c: trig(c-8) of the same segment, when the port saw it
  function automatic logic [12:0] stored_trig_part(int crossing, int half, int segment, output bit known);
    int source = crossing - 8;
    known = 1'b1;
    if (source < segment_first[segment]) begin
      known = 1'b0;
      return '0;
    end
    if (!crossing_trig_seen[source])
      return '0;
    return {1'b1, crossing_trig[source][12*half +: 12]};
  endfunction

  function automatic void decode_row(int crossing, int half, int pair, logic [12:0] trig_part,
                                     output logic [56:0] data, output int status);
    logic [63:0] codeword;
    codeword = secded_encode(pair_data(edge_data[crossing_edge[crossing] + half], pair, trig_part));
    codeword ^= injection_flips(crossing, half, pair);
    secded_decode(codeword, data, status);
  endfunction

  function automatic int row_state(int crossing, int low, int high, bit either_all);
    int state;
    if (crossing < low)
      state = ROW_STALE;
    else if (crossing >= high)
      state = ROW_FRESH;
    else
      state = ROW_EITHER;
    if (either_all && state == ROW_FRESH)
      state = ROW_EITHER;
    return state;
  endfunction

  // Bunch number rule: 0 exact, 1 unsynchronized and relative to the segment's first event, 2 not judged
  function automatic int bunch_rule(int id, int n, output int value);
    int s = acc_segment[id];
    int a = acc_crossing[id];
    int synced = -1;
    bit later = 1'b0;
    value = 0;
    if (n < segment_first[s])
      return 2;
    foreach (bc0_crossing[i])
      if (bc0_segment[i] == s && bc0_crossing[i] <= a) begin
        if (bc0_crossing[i] <= n)
          synced = bc0_crossing[i];
        else
          later = 1'b1;
      end
    if (synced >= 0) begin
      value = (n - synced) % ORBIT;
      return 0;
    end
    if (later)
      return 2;
    return 1;
  endfunction

  function automatic void check_event(int id, logic [31:0] got [$], int kind, realtime sop_time);
    logic [31:0] expected [EVENT_WORDS];
    logic [31:0] mask [EVENT_WORDS];
    int n;
    int s;
    int low;
    int high;
    bit known;
    bit either_all = 1'b0;
    int state [5][2];
    int trig_state [2];
    int fresh_corrected = 0;
    int fresh_double = 0;
    int stale_reads = 0;
    int either_reads = 0;
    bit sure_stale = 1'b0;
    bit decided_stale = 1'b0;
    bit any_either = 1'b0;
    int received = got.size();
    int bunch_value;
    int rule;
    logic [31:0] trig_alternative [$];
    logic [31:0] trig_alternative_mask [$];
    bit trig_ok;
    bit missing_allowed = 1'b0;
    int restart_source = -1;
    int first_bad = -1;

    if (id < 0)
      return;
    n = acc_crossing[id] - acc_latency[id];
    s = acc_segment[id];
    if (id == calibration_id) begin
      calibration_id = -1;
      find_calibration_row(got, n);
      if (calibration_row_crossing >= 0) begin
        injection_crossing.push_back(calibration_row_crossing);
        injection_half.push_back(0);
        injection_pair.push_back(0);
        injection_bit_a.push_back(3);
        injection_bit_b.push_back(3);
      end
    end
    if (n - 2 < 0) begin
      fail("bench: accept too early for its latency");
      return;
    end
    for (int b = acc_break[id] + 1; b < break_count; b++)
      if (break_segment[b] >= 0 && break_time[b] < sop_time)
        either_all = 1'b1;
    break_bounds(acc_break[id], low, high, known);
    if (!known) begin
      fail($sformatf("event %0d: the first crossing after the break before its accept was never seen on trig_valid",
                     acc_number[id]));
      return;
    end
    for (int j = 0; j < 5; j++)
      for (int h = 0; h < 2; h++)
        state[j][h] = row_state(n - 2 + j, low, high, either_all);
    for (int h = 0; h < 2; h++)
      trig_state[h] = row_state(n + 8, low, high, either_all);

    for (int w = 0; w < EVENT_WORDS; w++) begin
      expected[w] = '0;
      mask[w] = 32'hFFFF_FFFF;
    end

    // samples, deciding ambiguous rows from what arrived
    for (int j = 0; j < 5; j++)
      for (int h = 0; h < 2; h++) begin
        int c = n - 2 + j;
        bit stale_now = 1'b0;
        if (state[j][h] == ROW_EITHER) begin
          bit all_stale = 1'b1;
          bit all_arrived = 1'b1;
          any_either = 1'b1;
          for (int f = 0; f < FIELDS; f++) begin
            int i = sample_index(j, h, f);
            int w = 2 + i / 2;
            if (w >= received)
              all_arrived = 1'b0;
            else if (((i % 2 == 0) ? got[w][31:16] : got[w][15:0]) != STALE_SAMPLE)
              all_stale = 1'b0;
          end
          stale_now = all_arrived && all_stale;
          either_reads += 4;
        end else if (state[j][h] == ROW_STALE) begin
          stale_now = 1'b1;
          sure_stale = 1'b1;
        end
        if (stale_now) begin
          decided_stale = 1'b1;
          stale_reads += 4;
          for (int f = 0; f < FIELDS; f++) begin
            int i = sample_index(j, h, f);
            if (i % 2 == 0)
              expected[2 + i / 2][31:16] = STALE_SAMPLE;
            else
              expected[2 + i / 2][15:0] = STALE_SAMPLE;
          end
        end else begin
          for (int p = 0; p < 4; p++) begin
            logic [56:0] data;
            int status;
            bit part_known;
            logic [12:0] part = (p == 3) ? stored_trig_part(c, h, s, part_known) : 13'h0;
            decode_row(c, h, p, part, data, status);
            if (status == CW_CORRECTED)
              fresh_corrected++;
            if (status == CW_DOUBLE)
              fresh_double++;
            for (int k = 0; k < 4; k++) begin
              int f = 4 * p + k;
              if (f < FIELDS) begin
                int i = sample_index(j, h, f);
                logic [15:0] sample = event_sample(data[14*k +: 14], status);
                if (i % 2 == 0)
                  expected[2 + i / 2][31:16] = sample;
                else
                  expected[2 + i / 2][15:0] = sample;
              end
            end
          end
        end
      end

    // trigger word of crossing n, read from the rows of n+8
    if (trig_state[0] == ROW_STALE || trig_state[1] == ROW_STALE) begin
      sure_stale = 1'b1;
      decided_stale = 1'b1;
      stale_reads += 2;
      missing_allowed = 1'b1;
      trig_alternative.push_back(32'h8000_0000);
      trig_alternative_mask.push_back(32'hBFFF_FFFF);
    end else begin
      logic [56:0] data [2];
      int status [2];
      bit n_known = (n >= segment_first[s]);
      bit present = n_known && crossing_trig_seen[n];
      bit any_double = 1'b0;
      bit any_corrected = 1'b0;
      bit word_required = 1'b0;
      for (int h = 0; h < 2; h++) begin
        logic [12:0] part = present ? {1'b1, crossing_trig[n][12*h +: 12]} : 13'h0;
        decode_row(n + 8, h, 3, part, data[h], status[h]);
        if (status[h] == CW_DOUBLE)
          any_double = 1'b1;
        if (status[h] == CW_CORRECTED)
          any_corrected = 1'b1;
      end
      if (trig_state[0] == ROW_EITHER || trig_state[1] == ROW_EITHER)
        either_reads += 2;
      else begin
        fresh_corrected += (status[0] == CW_CORRECTED) + (status[1] == CW_CORRECTED);
        fresh_double += (status[0] == CW_DOUBLE) + (status[1] == CW_DOUBLE);
      end
      // After an unwarned stop the gate closes only once the clock has stopped, so the crossing index runs on
      // without a gap from the last port crossing whose second half was captured. A word that the port showed for
      // the crossing counted back from there was produced, and a fresh row must carry it.
      if (!any_double && !n_known && trig_state[0] == ROW_FRESH && trig_state[1] == ROW_FRESH && s > 0 &&
          segment_restart[s] && segment_known[s - 1] && segment_last_low[s - 1] >= 0 &&
          segment_last_low[s - 1] == segment_last_high[s - 1]) begin
        int candidate = segment_last_high[s - 1] - (segment_first[s] - n) + 1;
        word_required = candidate >= segment_first[s - 1] && crossing_trig_seen[candidate];
        if (word_required) begin
          restart_source = candidate;
          trig_words_across_restart++;
        end
      end
      if (!word_required &&
          (any_double || !n_known || !present || trig_state[0] == ROW_EITHER || trig_state[1] == ROW_EITHER)) begin
        missing_allowed = 1'b1;
        trig_alternative.push_back(32'h8000_0000);
        trig_alternative_mask.push_back(32'hBFFF_FFFF);
      end
      if (!any_double && present)
        begin
          trig_alternative.push_back({1'b0, any_corrected, 6'b0, data[1][53:42], data[0][53:42]});
          trig_alternative_mask.push_back(32'hFFFF_FFFF);
        end
      if (!any_double && !n_known) begin
        // Crossing n was sampled before the segment began, as the back-th crossing counted back from the last one
        // sampled before the stop. The last word launched before a gate closes never reaches a receiver on the
        // next edge, yet the block has produced it, so the model's word for that crossing is accepted too.
        int previous = -1;
        for (int p = s - 1; p >= 0; p--)
          if (segment_known[p]) begin
            previous = p;
            break;
          end
        if (previous >= 0 && segment_last_low[previous] >= 0) begin
          int back = segment_first[s] - n;
          for (int candidate = segment_last_low[previous] - back + 1;
               candidate <= segment_last_high[previous] - back + 1; candidate++)
            if (candidate >= 0 && candidate >= segment_first[previous]) begin
              logic [23:0] model_word;
              int kind;
              if (crossing_trig_seen[candidate]) begin
                trig_alternative.push_back({8'h00, crossing_trig[candidate]});
                trig_alternative_mask.push_back(32'hBFFF_FFFF);
              end
              expected_trigger(candidate, previous, model_word, kind);
              if (kind == 0) begin
                trig_alternative.push_back({8'h00, model_word});
                trig_alternative_mask.push_back(32'hBFFF_FFFF);
              end
            end
        end
      end
    end
    mask[1] = 32'h0000_0000;

    // header
    rule = bunch_rule(id, n, bunch_value);
    expected[0] = event_header(rule == 1, acc_dropped_flag[id], sure_stale || decided_stale, fresh_double > 0,
                               12'(acc_number[id]), 12'(bunch_value));
    if (rule == 2)
      mask[0][27] = 1'b0;
    if (rule != 0)
      mask[0][11:0] = '0;
    if (!sure_stale && any_either && !decided_stale)
      mask[0][25] = 1'b0;
    if ((sure_stale || any_either) && fresh_double == 0)
      mask[0][24] = 1'b0;

    // trailer
    expected[EVENT_WORDS - 1] = event_trailer(fresh_corrected, fresh_double, 16'h0);
    mask[EVENT_WORDS - 1][15:0] = '0;
    if (stale_reads > 0 || either_reads > 0)
      mask[EVENT_WORDS - 1][30:16] = '0;

    for (int w = 0; w < EVENT_WORDS; w++) begin
      if (w >= received)
        break;
      if (((got[w] ^ expected[w]) & mask[w]) != 0) begin
        first_bad = w;
        break;
      end
    end

    if (sure_stale || decided_stale)
      events_with_stale++;
    if (any_either || either_all)
      events_with_either++;
    if (kind == EVENT_COMPLETE) begin
      logic [31:0] words [EVENT_WORDS];
      for (int w = 0; w < EVENT_WORDS; w++)
        words[w] = got[w];
      if (first_bad >= 0)
        report_event_mismatch(id, n, first_bad, expected[first_bad], got[first_bad], mask[first_bad], got);
      if (got[EVENT_WORDS - 1][15:0] != event_crc(words))
        fail($sformatf("event %0d: trailer CRC %04h, CRC of words 0..76 is %04h", acc_number[id],
                       got[EVENT_WORDS - 1][15:0], event_crc(words)));
      if (stale_reads > 0 || either_reads > 0) begin
        int corrected = got[EVENT_WORDS - 1][30:24];
        int doubles = got[EVENT_WORDS - 1][23:16];
        if (corrected < fresh_corrected || corrected > fresh_corrected + stale_reads + either_reads ||
            doubles < fresh_double || doubles > fresh_double + stale_reads + either_reads)
          fail($sformatf("event %0d: trailer counts %0d corrected, %0d double; valid rows give %0d and %0d",
                         acc_number[id], corrected, doubles, fresh_corrected, fresh_double));
      end
      trailer_corrected_sum += got[EVENT_WORDS - 1][30:24];
      trailer_double_sum += got[EVENT_WORDS - 1][23:16];
      trig_ok = 1'b0;
      foreach (trig_alternative[i])
        if (((got[1] ^ trig_alternative[i]) & trig_alternative_mask[i]) == 0)
          trig_ok = 1'b1;
      if (!trig_ok) begin
        string why = "";
        string alternative = "";
        if (restart_source >= 0) begin
          why = $sformatf(", produced before the restart as the word of port crossing %0d", restart_source);
          for (int distance = 4; distance >= 1; distance--)
            for (int candidate = restart_source - distance; candidate <= restart_source + distance;
                 candidate += 2 * distance)
              if (candidate >= 0 && crossing_trig_seen[candidate] && got[1][23:0] == crossing_trig[candidate] &&
                  !got[1][31])
                alternative = $sformatf(", word 1 carries the word of port crossing %0d", candidate);
          why = {why, alternative};
        end else if (n >= segment_first[s] && !crossing_trig_seen[n])
          why = ", its trig_word never reached the port";
        else if (trig_state[0] == ROW_STALE || trig_state[1] == ROW_STALE)
          why = ", its trigger rows are stale";
        else
          for (int candidate = n - 12; candidate <= n + 12; candidate++)
            if (candidate >= 0 && crossing_trig_seen[candidate] && got[1][23:0] == crossing_trig[candidate] &&
                !got[1][31])
              why = $sformatf(", the header carries the word of crossing %0d", candidate);
        if (missing_allowed)
          alternative = " or the missing pattern";
        else
          alternative = "";
        fail($sformatf("event %0d: word 1 %08h, expected %08h (trigger word of crossing %0d%s)%s", acc_number[id],
                       got[1], (trig_alternative.size() > 0) ? trig_alternative[trig_alternative.size() - 1] : 0,
                       n, why, alternative));
      end
      if (rule == 1 && ((got[0] & mask[0]) == (expected[0] & mask[0]))) begin
        if (!segment_anchor_valid[s]) begin
          segment_anchor_valid[s] = 1'b1;
          segment_anchor_crossing[s] = n;
          segment_anchor_bunch[s] = got[0][11:0];
        end else begin
          int want = (segment_anchor_bunch[s] + n - segment_anchor_crossing[s]) % ORBIT;
          if (got[0][11:0] != want)
            fail($sformatf("event %0d: unsynchronized bunch number %0d, counting from event of crossing %0d gives %0d",
                           acc_number[id], got[0][11:0], segment_anchor_crossing[s], want));
        end
      end
    end else begin
      // cut or padded: a prefix of the event, then for a padded event zero words and the padded trailer
      int prefix = (first_bad < 0) ? ((received < EVENT_WORDS) ? received : EVENT_WORDS - 1) : first_bad;
      if (prefix == 0) begin
        report_event_mismatch(id, n, 0, expected[0], got[0], mask[0], got);
        return;
      end
      if (prefix == 1 && first_bad == 1)
        prefix = 1;
      if (kind == EVENT_PADDED) begin
        for (int w = prefix; w < EVENT_WORDS - 1; w++)
          if (got[w] != 0) begin
            report_event_mismatch(id, n, w, expected[w], got[w], mask[w], got);
            break;
          end
        note($sformatf("event %0d padded after %0d words", acc_number[id], prefix));
      end else begin
        if (first_bad >= 0)
          report_event_mismatch(id, n, first_bad, expected[first_bad], got[first_bad], mask[first_bad], got);
        note($sformatf("event %0d cut after %0d words", acc_number[id], received));
      end
    end
  endfunction

  function automatic void report_event_mismatch(int id, int n, int w, logic [31:0] expected, logic [31:0] got_word,
                                                logic [31:0] mask, logic [31:0] got [$]);
    string where = "";
    if (w >= 2 && w < EVENT_WORDS - 1) begin
      int i = 2 * (w - 2);
      int j = i / 30;
      logic [15:0] tag = event_sample_word(got, 30 * j + 14);
      if (tag[15] == 1'b0)
        where = $sformatf(", samples %0d-%0d of crossing j=%0d (port crossing %0d expected, its tag names %0d)", i,
                          i + 1, j, n - 2 + j, tag_crossing(n - 2 + j, tag[13:0]));
      else
        where = $sformatf(", samples %0d-%0d of crossing j=%0d (port crossing %0d expected, tag not readable)", i,
                          i + 1, j, n - 2 + j);
    end
    fail($sformatf("event %0d (accept at crossing %0d, latency %0d): word %0d expected %08h got %08h mask %08h%s",
                   acc_number[id], acc_crossing[id], acc_latency[id], w, expected, got_word, mask, where));
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // Register access through configuration packets

  // One process sends every packet and collects every reply, so the accesses below stay small where they are used
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_BYTES = 2;
  localparam int ACCESS_REPLY = 3;

  int access_op [$];
  logic [9:0] access_addr [$];
  logic [15:0] access_data [$];
  int access_timeout [$];
  logic [7:0] access_bytes [$];
  int access_byte_count [$];
  int access_issued;
  int access_served;
  logic [15:0] access_read_data;
  int access_last_edge;
  bit access_arrived;
  logic [31:0] access_reply;

  task automatic access(int op, logic [9:0] addr, logic [15:0] data, int timeout_ns);
    int ticket = access_issued;
    access_issued++;
    access_op.push_back(op);
    access_addr.push_back(addr);
    access_data.push_back(data);
    access_timeout.push_back(timeout_ns);
    while (access_served <= ticket)
      #(5.0);
  endtask

  task automatic send_bytes(logic [7:0] bytes [$], output int last_edge);
    foreach (bytes[i])
      access_bytes.push_back(bytes[i]);
    access_byte_count.push_back(bytes.size());
    access(ACCESS_BYTES, 10'h0, 16'h0, 0);
    last_edge = access_last_edge;
  endtask

  task automatic register_write(logic [9:0] addr, logic [15:0] data);
    access(ACCESS_WRITE, addr, data, 0);
  endtask

  task automatic register_read(logic [9:0] addr, output logic [15:0] data);
    access(ACCESS_READ, addr, 16'h0, 100000);
    data = access_read_data;
  endtask

  task automatic wait_reply(int timeout_ns, output bit arrived, output logic [31:0] word);
    access(ACCESS_REPLY, 10'h0, 16'h0, timeout_ns);
    arrived = access_arrived;
    word = access_reply;
  endtask

  function automatic void payload_bytes(logic [35:0] payload, ref logic [7:0] bytes [$]);
    bytes.delete();
    for (int i = 0; i < 6; i++)
      bytes.push_back(packet_byte(payload, i));
  endfunction

  function automatic void apply_write(logic [9:0] addr, logic [15:0] data, int last_edge);
    logic [15:0] mask = register_mask(addr);
    int effective = last_edge + 6;
    if (addr == ADDR_COMMAND) begin
      if (data[1]) begin
        trailer_corrected_sum = 0;
        trailer_double_sum = 0;
        dropped_since_clear = 0;
      end
      return;
    end
    if (mask == 0)
      return;
    if (addr >= 'h200) begin
      int c = (addr - 'h200) / 16;
      int r = ((addr - 'h200) % 16) / 4;
      int f = (addr - 'h200) % 4;
      logic [15:0] stored = data & mask;
      bit bad = 1'b0;
      if (inject_coef_armed) begin
        inject_coef_armed = 1'b0;
        register_shadow[ADDR_INJECT][15] = 1'b0;
        if (inject_coef_bit < coef_width(f))
          stored[inject_coef_bit] = ~stored[inject_coef_bit];
        bad = 1'b1;
      end
      register_shadow[addr] = stored;
      config_shadow.coef[c][r][f] = stored[11:0];
      config_shadow.parity_bad[c][r][f] = bad;
    end else begin
      register_shadow[addr] = data & mask;
      if (addr >= 'h100) begin
        config_shadow.weight[(addr - 'h100) / 8][(addr - 'h100) % 8] = data[7:0];
      end else if (addr == ADDR_ACCEPT_LATENCY)
        config_shadow.accept_latency = data[7:0];
      else if (addr == ADDR_PEAK_THRESHOLD)
        config_shadow.peak_threshold = data;
      else if (addr == ADDR_FG_THRESHOLD)
        config_shadow.fg_threshold = data;
      else if (addr == ADDR_INJECT) begin
        inject_coef_armed = data[15] && data[14];
        inject_coef_bit = data[11:6];
      end
    end
    if (addr != ADDR_INJECT && addr != ADDR_INJECT_ROW && addr != ADDR_ACCEPT_LATENCY)
      add_ambiguous(last_edge - 16, effective);
    push_config(effective);
  endfunction

  task automatic serve_access();
    int op;
    logic [9:0] addr;
    logic [15:0] data;
    int timeout_ns;
    begin
      while (access_op.size() == 0)
        #(5.0);
      op = access_op.pop_front();
      addr = access_addr.pop_front();
      data = access_data.pop_front();
      timeout_ns = access_timeout.pop_front();
      if (op == ACCESS_READ && reply_queue.size() > 0) begin
        fail($sformatf("unexpected register reply %08h", reply_queue[0]));
        reply_queue.delete();
      end

      // bytes
      if (op != ACCESS_REPLY) begin
        int ticket = packets_queued;
        int count;
        int guard = 0;
        logic [7:0] bytes [$];
        if (op == ACCESS_BYTES) begin
          count = access_byte_count.pop_front();
          for (int i = 0; i < count; i++)
            bytes.push_back(access_bytes.pop_front());
        end else
          payload_bytes(packet_payload(op == ACCESS_WRITE ? OP_WRITE : OP_READ, addr, (op == ACCESS_WRITE) ? data :
                                       16'h0), bytes);
        packets_queued++;
        foreach (bytes[i]) begin
          packet_queue.push_back(bytes[i]);
          packet_queue_last.push_back(i == bytes.size() - 1);
        end
        while (packets_done <= ticket && guard < 50000) begin
          #(20.0);
          guard++;
        end
        if (guard >= 50000)
          fail("packet bytes not sent");
        access_last_edge = packet_end_edge[ticket % 8192];
        if (op == ACCESS_WRITE)
          apply_write(addr, data, access_last_edge);
      end

      // reply
      if (op == ACCESS_READ || op == ACCESS_REPLY) begin
        access_arrived = 1'b0;
        access_reply = '0;
        for (int t = 0; t < timeout_ns && !access_arrived; t += 10) begin
          if (reply_queue.size() > 0) begin
            access_arrived = 1'b1;
            access_reply = reply_queue.pop_front();
          end else
            #(10.0);
        end
        access_read_data = access_reply[15:0];
        if (op == ACCESS_READ && !access_arrived)
          fail($sformatf("no reply to the read of register %03h", addr));
        else if (op == ACCESS_READ && access_reply[25:16] != addr)
          fail($sformatf("reply %08h to the read of register %03h names another address", access_reply, addr));
      end
      access_served++;
    end
  endtask

  initial begin : access_server
    access_issued = 0;
    access_served = 0;
    forever
      serve_access();
  end

  task automatic expect_register(logic [9:0] addr, logic [15:0] value, string name);
    logic [15:0] data;
    register_read(addr, data);
    if (data !== value)
      fail($sformatf("register %s (%03h) reads %04h, expected %04h", name, addr, data, value));
  endtask

  task automatic expect_shadow(logic [9:0] addr);
    expect_register(addr, register_shadow[addr], $sformatf("%03h", addr));
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Waiting

  task automatic wait_core_edges(int count);
    int target = core_edges + count;
    while (core_edges < target)
      @(posedge clk_core);
  endtask

  task automatic wait_crossings(int count);
    wait_core_edges(2 * count);
  endtask

  task automatic wait_drained(int timeout_ns);
    for (int t = 0; t < timeout_ns; t += 20) begin
      if (pending_events.size() == 0 && !rx_in_packet)
        return;
      #(20.0);
    end
    fail($sformatf("%0d events not read out in time", pending_events.size()));
  endtask

  // Busy is refreshed at core edges only, so two edges pass first: after a stop the last value is stale
  task automatic wait_not_busy(int timeout_ns);
    wait_core_edges(2);
    for (int t = 0; t < timeout_ns; t += 10) begin
      if (!busy_last)
        return;
      #(10.0);
    end
    fail("trig_busy stays high");
  endtask

  // Aligns the caller 2 ns after a core edge, where the next edge's inputs are already driven
  task automatic after_core_edge();
    @(posedge clk_core);
    #(DRIVE_DELAY + 1.0);
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Bring-up and configuration

  // The reset ports are held released with every clock running until the reset synchronizers of each domain have
  // clocked in ones. The asynchronous-reset registers are cleared only by a falling synchronizer output, and the
  // gated core clock does not run before the supervisor opens the gate. Nothing is judged before the assertion.
  localparam int RESET_SETTLE_REF_EDGES = 6;

  // With status_late, pll_lock and ser_trained rise only after every reset is released, so the synchronizers let go
  // while the gates are closed and the first gated edges meet registers that no clock has touched since the reset.
  task automatic bring_up(bit status_late);
    rst_core_n = 1'b1;
    rst_ro_n = 1'b1;
    rst_ref_n = 1'b1;
    pll_lock = 1'b0;
    ser_trained = 1'b0;
    repeat (RESET_SETTLE_REF_EDGES)
      @(posedge clk_ref);
    if (core_edges < 4 || ro_edges < 4)
      fail($sformatf("bench: %0d core and %0d readout edges before the reset", core_edges, ro_edges));
    #(3.0);
    rst_core_n = 1'b0;
    rst_ro_n = 1'b0;
    rst_ref_n = 1'b0;
    #(5.0);
    judge_core = 1'b1;
    judge_ro = 1'b1;
    #(400.0);
    if (!status_late) begin
      pll_lock = 1'b1;
      ser_trained = 1'b1;
    end
    #(200.0);
    rst_ref_n = 1'b1;
    #(150.0);
    after_core_edge();
    rst_core_n = 1'b1;
    open_segment(1'b0);
    #(3.3);
    rst_ro_n = 1'b1;
    if (status_late) begin
      #(300.0);
      pll_lock = 1'b1;
      ser_trained = 1'b1;
    end
    wait_core_edges(8);
    wait_not_busy(5000);
  endtask

  task automatic detect_fir_taps();
    logic [15:0] data;
    for (int t = 0; t < MAX_TAPS; t++)
      register_write(10'(weight_address(0, t)), 16'h0011 + 16'(t));
    fir_taps = 4;
    register_read(10'(weight_address(0, 4)), data);
    if (data != 0) begin
      fir_taps = 5;
      register_read(10'(weight_address(0, 5)), data);
      if (data != 0)
        fir_taps = 6;
    end
    config_shadow.fir_taps = fir_taps;
    for (int i = 0; i < config_history.size(); i++)
      config_history[i].fir_taps = fir_taps;
    for (int t = 0; t < MAX_TAPS; t++) begin
      config_shadow.weight[0][t] = (t < fir_taps) ? 8'(8'h11 + t) : 8'h00;
      register_shadow[weight_address(0, t)] = (t < fir_taps) ? 16'(16'h0011 + t) : 16'h0000;
    end
    push_config(core_edges);
    note($sformatf("FIR_TAPS %0d found from the weight registers", fir_taps));
    judge_deferred_words();
  endtask

  // full: every coefficient; otherwise range 0 only
  task automatic configure_trigger(bit full);
    detect_fir_taps();
    for (int s = 0; s < STRIPS; s++)
      for (int t = 0; t < fir_taps; t++)
        register_write(10'(weight_address(s, t)), (t == 0) ? 16'(random_range(48, 128)) : 16'(random_range(0, 64)));
    for (int c = 0; c < CHANNELS; c++)
      for (int r = 0; r < (full ? 3 : 1); r++) begin
        register_write(10'(coef_address(c, r, 0)), 16'(random_range(0, 400)));
        register_write(10'(coef_address(c, r, 1)), 16'(random_range(1, 300)));
        register_write(10'(coef_address(c, r, 2)), 16'(random_range(2, 6)));
      end
    register_write(ADDR_PEAK_THRESHOLD, 16'(random_range(2000, 20000)));
    register_write(ADDR_FG_THRESHOLD, 16'(random_range(20000, 60000)));
  endtask

  task automatic set_latency(int latency);
    register_write(ADDR_ACCEPT_LATENCY, 16'(latency));
    wait_core_edges(8);
  endtask

  task automatic start_orbit(int crossings_ahead);
    bc0_next = port_crossing + crossings_ahead;
    bc0_periodic = 1'b1;
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Clock stops

  // The last step is cut to the remainder, so that a stop lasts exactly as long as asked
  task automatic check_closed_for(real duration, bit core);
    real t = 0.0;
    while (t < duration) begin
      real step = (duration - t < 5.0) ? duration - t : 5.0;
      if (core && (trig_valid !== 1'b0 || trig_busy !== 1'b1))
        fail($sformatf("trig_valid=%b trig_busy=%b while clk_core is stopped", trig_valid, trig_busy));
      if (!core && ro_valid !== 1'b0)
        fail("ro_valid high while clk_ro is stopped");
      #(step);
      t += step;
    end
  endtask

  // The monitor needs two clk_ref cycles without a change plus its synchronizers before it closes a gate, so the
  // outputs are judged from six clk_ref cycles into a stop until the restart.
  localparam real CLOSE_ALLOWANCE = 150.0;

  // A gate needs two clk_ref cycles of activity and two enable flops before it opens again, so the first five
  // edges after a restart are judged as closed
  localparam int REOPEN_EDGES = 5;

  // Shortest stop that the integration rule allows, as low time between two whole pulses. Eight clk_ref cycles are
  // 199.6 ns, so 200 ns meets both figures of the rule.
  localparam real MIN_STOP_NS = 200.0;

  // A crossing whose first half was the last capture before the clock stopped is not sampled
  function automatic int last_whole_crossing();
    return edge_crossing[core_edges - 1] - int'(edge_frame[core_edges - 1]);
  endfunction

  // Warned: pll_lock falls warn_ns before the clock stops. Unwarned: the clock stops after the current crossing, or
  // after its first half with core_stop_cut.
  task automatic stop_core(bit warned, real warn_ns, real hold_ns);
    int s = segment_count - 1;
    int warned_crossing = port_crossing;
    if (warned) begin
      accept_hold = 1'b1;
      pll_lock = 1'b0;
      #(200.0);
      core_must_be_closed = 1'b1;
      #(warn_ns - 200.0);
    end
    core_stop_request = 1'b1;
    wait (core_stopped);
    segment_last_high[s] = last_whole_crossing();
    segment_last_low[s] = warned ? warned_crossing - 2 : segment_last_high[s];
    #(CLOSE_ALLOWANCE);
    check_closed_for(hold_ns - CLOSE_ALLOWANCE, 1'b1);
    open_segment(1'b1);
    core_closed_edges_left = REOPEN_EDGES;
    core_must_be_closed = 1'b0;
    if (warned)
      pll_lock = 1'b1;
    core_stop_request = 1'b0;
    accept_hold = 1'b0;
  endtask

  task automatic stop_ro(bit warned, real warn_ns, real hold_ns);
    if (warned) begin
      ser_trained = 1'b0;
      #(200.0);
      ro_must_be_closed = 1'b1;
      #(warn_ns - 200.0);
    end
    ro_stop_request = 1'b1;
    wait (ro_stopped);
    #(CLOSE_ALLOWANCE);
    check_closed_for(hold_ns - CLOSE_ALLOWANCE, 1'b0);
    ro_closed_edges_left = REOPEN_EDGES;
    ro_must_be_closed = 1'b0;
    if (warned)
      ser_trained = 1'b1;
    ro_stop_request = 1'b0;
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Domain resets

  task automatic core_reset_model();
    pending_events.delete();
    accepts_at_core_reset = accepts_taken;
    dropped_since_clear = 0;
    event_number = 0;
    drops_pending = 1'b0;
    trailer_corrected_sum = 0;
    trailer_double_sum = 0;
    injection_crossing.delete();
    injection_half.delete();
    injection_pair.delete();
    injection_bit_a.delete();
    injection_bit_b.delete();
    reset_shadow(core_edges);
    config_shadow.fir_taps = fir_taps;
    config_history[config_history.size() - 1].fir_taps = fir_taps;
    bc0_next = -1;
    bc0_periodic = 1'b0;
    if (rx_in_packet)
      rx_core_reset_seen = 1'b1;
  endtask

  // What the first core edge after the port reset is released carries
  localparam int FIRST_PACKET = 0;
  localparam int FIRST_ACCEPT = 1;

  // The domain's synchronizers still hold the logic in reset at the first core edge after the port is released, so
  // the transfer on that edge must leave no trace. With FIRST_PACKET a read of ACCEPT_LATENCY starts there, and a
  // read of FG_THRESHOLD follows right behind it: only the second may be answered. With FIRST_ACCEPT an accept
  // comes on that edge, and the caller checks that it built no event and counted no drop.
  task automatic reset_core_alone(int hold_edges, int first_access);
    logic [7:0] bytes [$];
    logic [7:0] first_byte;
    int s = segment_count - 1;
    after_core_edge();
    #(random_range(0, 5) * 1.0);
    rst_core_n = 1'b0;
    segment_last_high[s] = edge_crossing[core_edges - 1];
    segment_last_low[s] = segment_last_high[s];
    core_reset_model();
    wait_core_edges(hold_edges);
    after_core_edge();
    if (first_access == FIRST_PACKET) begin
      payload_bytes(packet_payload(OP_READ, ADDR_ACCEPT_LATENCY, 16'h0), bytes);
      first_byte = bytes[0];
      queue_packet(bytes);
      payload_bytes(packet_payload(OP_READ, ADDR_FG_THRESHOLD, 16'h0), bytes);
      queue_packet(bytes);
    end else begin
      first_byte = FC_ACCEPT;
      command_once = FC_ACCEPT;
      command_once_valid = 1'b1;
    end
    @(posedge clk_core);
    #(DRIVE_DELAY + 1.0);
    if (edge_fc[core_edges] != first_byte)
      fail("bench: first access not on the first edge after the core reset");
    rst_core_n = 1'b1;
    open_segment(1'b0);
    accept_mode = ACCEPT_OFF;
    if (first_access == FIRST_PACKET) begin
      bit arrived;
      logic [31:0] word;
      wait_reply(20000, arrived, word);
      if (!arrived)
        fail("no reply to a read sent right after one that started on the first edge after the core reset");
      else if (word == reply_word(ADDR_ACCEPT_LATENCY, 16'd64))
        fail("a read whose start byte came on the first edge after the core reset was answered");
      else if (word != reply_word(ADDR_FG_THRESHOLD, 16'hFFFF))
        fail($sformatf("reply %08h to a read of FG_THRESHOLD right after a core reset", word));
      wait_reply(1000, arrived, word);
      if (arrived)
        fail($sformatf("second reply %08h after the core reset", word));
    end
  endtask

  function automatic void queue_packet(logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      packet_queue.push_back(bytes[i]);
      packet_queue_last.push_back(i == bytes.size() - 1);
    end
    packets_queued++;
  endfunction

  task automatic reset_ro_alone(int hold_edges);
    @(posedge clk_ro);
    #(DRIVE_DELAY + 1.0 + random_range(0, 5));
    rst_ro_n = 1'b0;
    loss_allowance++;
    if (rx_in_packet) begin
      rx_in_packet = 1'b0;
      events_cut++;
      rx_cut_request = 1'b1;
    end
    repeat (hold_edges)
      @(posedge clk_ro);
    #(DRIVE_DELAY + 1.0);
    start_ready_toggle();
    rst_ro_n = 1'b1;
    ro_closed_edges_left = 2;
  endtask

  // ro_ready is 1 at the next readout edge and toggles on every edge after it for a while, then stays high
  function automatic void start_ready_toggle();
    ro_ready = 1'b1;
    ready_toggle_left = 40;
    ready_mode = READY_TOGGLE;
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // Counters

  task automatic expect_quiet_counters(string where);
    logic [15:0] data;
    register_read(ADDR_CNT_VOTE, data);
    if (data != 0)
      fail($sformatf("%s: CNT_VOTE %0d", where, data));
    register_read(ADDR_CNT_DROPPED, data);
    if (data != 16'(dropped_since_clear))
      fail($sformatf("%s: CNT_DROPPED %0d, expected %0d", where, data, dropped_since_clear));
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run 1: smoke

  task automatic run_smoke();
    logic [15:0] data;
    int first_accept;
    expect_register(ADDR_CNT_VOTE, 16'h0, "CNT_VOTE after reset");
    expect_register(ADDR_ACCEPT_LATENCY, 16'd64, "ACCEPT_LATENCY after reset");
    expect_register(ADDR_FG_THRESHOLD, 16'hFFFF, "FG_THRESHOLD after reset");
    register_read(ADDR_STATUS, data);
    if (data[3] != 1'b1)
      fail($sformatf("STATUS %04h: bunch number not flagged unsynchronized before the first BC0", data));
    configure_trigger(1'b1);
    set_latency(20);
    start_orbit(4);
    wait_crossings(300);
    first_accept = accept_count;
    accept_mode = ACCEPT_BURST;
    accept_spacing = 30;
    wait_crossings(200);
    accept_mode = ACCEPT_OFF;
    wait_drained(20000);
    if (accept_count - first_accept < 5)
      fail("smoke: fewer than five accepts were sent");
    register_read(ADDR_STATUS, data);
    if (data[3] != 1'b0)
      fail($sformatf("STATUS %04h: bunch number still unsynchronized after BC0", data));
    expect_shadow(ADDR_PEAK_THRESHOLD);
    expect_shadow(10'(coef_address(17, 1, 1)));
    expect_shadow(10'(weight_address(4, 0)));
    expect_shadow(ADDR_ACCEPT_LATENCY);
    expect_register(ADDR_CNT_EVENTS, 16'(accepts_taken), "CNT_EVENTS");
    expect_register(ADDR_CNT_CRC, 16'h0, "CNT_CRC");
    expect_quiet_counters("smoke");
    if (trig_words_checked < 200)
      fail($sformatf("only %0d trigger words were fully checked", trig_words_checked));
    note($sformatf("trigger words: %0d seen, %0d checked, %0d error bit only, %0d not judged; latency %0d",
                   trig_words_seen, trig_words_checked, trig_words_error_only, trig_words_skipped, measured_latency));
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run 2: sustained workload with 20 stops of each clock

  // Unwarned stops of the shortest legal length. The stop task holds the clock low for its hold time after the last
  // falling edge and the generator adds the normal low phase before the next rising edge.
  task automatic stop_core_shortest();
    int s;
    stop_core(1'b0, 0.0, MIN_STOP_NS - core_low);
    s = segment_count - 1;
    wait_core_edges(2);
    if (core_last_stop < MIN_STOP_NS - 0.001 || core_last_stop > MIN_STOP_NS + 0.001)
      fail($sformatf("bench: clk_core stopped for %0.3f ns, not %0.1f ns", core_last_stop, MIN_STOP_NS));
    for (int t = 0; t < 40 && !segment_known[s]; t++)
      wait_crossings(1);
    if (segment_known[s])
      note($sformatf("clk_core stopped for %0.3f ns without warning: recovery %0d crossings", core_last_stop,
                     segment_recovery[s]));
    else
      fail($sformatf("no trig_word within 40 crossings of a %0.1f ns stop of clk_core", core_last_stop));
  endtask

  task automatic stop_ro_shortest();
    stop_ro(1'b0, 0.0, MIN_STOP_NS - ro_low);
    repeat (2)
      @(posedge clk_ro);
    if (ro_last_stop < MIN_STOP_NS - 0.001 || ro_last_stop > MIN_STOP_NS + 0.001)
      fail($sformatf("bench: clk_ro stopped for %0.3f ns, not %0.1f ns", ro_last_stop, MIN_STOP_NS));
    note($sformatf("clk_ro stopped for %0.3f ns without warning", ro_last_stop));
  endtask

  // A stop is kept clear of the orbit marks, because a BC0 sent while the gate is closed is lost
  function automatic bit near_bc0(int margin);
    return bc0_next >= 0 && bc0_next - port_crossing < margin;
  endfunction

  task automatic run_workload();
    realtime window_start;
    realtime window_end;
    int taken_before;
    int core_stops = 0;
    int ro_stops = 0;
    int accept_khz;
    configure_trigger(1'b1);
    set_latency(64);
    start_orbit(10);
    wait_crossings(40);
    ready_mode = READY_HIGH;
    accept_mode = ACCEPT_RANDOM;
    accept_per_mille = 30;
    taken_before = accepts_taken;
    window_start = $realtime;
    for (int i = 0; i < 40; i++) begin
      bit warned = (i % 4) < 2;
      #(random_range(1800, 3200) * 1.0);
      while (near_bc0(60))
        #(500.0);
      if (i == 2)
        stop_core_shortest();
      else if (i == 3)
        stop_ro_shortest();
      else if (i % 2 == 0)
        stop_core(warned, random_range(250, 450) * 1.0, random_range(210, 600) * 1.0);
      else
        stop_ro(warned, random_range(250, 450) * 1.0, random_range(210, 600) * 1.0);
      if (i % 2 == 0)
        core_stops++;
      else
        ro_stops++;
    end
    // the rate counts the accepts taken while accepts were offered, stops included
    #(3000.0);
    accept_mode = ACCEPT_OFF;
    window_end = $realtime;
    wait_drained(50000);
    wait_crossings(20);
    accept_khz = int'((accepts_taken - taken_before) / ((window_end - window_start) * 1.0e-9) / 1000.0);
    register_read(ADDR_CNT_EVENTS, data_scratch);
    if (data_scratch != 16'(accepts_taken))
      fail($sformatf("CNT_EVENTS %0d, accepts taken %0d", data_scratch, accepts_taken));
    register_read(ADDR_CNT_LOST, data_scratch);
    if (data_scratch != 0)
      fail($sformatf("CNT_LOST %0d without a readout reset", data_scratch));
    expect_quiet_counters("workload");
    if (events_complete != accepts_taken)
      fail($sformatf("%0d events read, %0d accepts taken", events_complete, accepts_taken));
    if (restarts_measured != core_stops)
      fail($sformatf("recovery measured after %0d of %0d clk_core restarts", restarts_measured, core_stops));
    note($sformatf("%0d clk_core stops, %0d clk_ro stops, %0d events in %0.1f us", core_stops, ro_stops,
                   accepts_taken - taken_before, (window_end - window_start) / 1000.0));
    note($sformatf("trigger words: %0d seen, %0d checked, %0d error bit only, %0d not judged", trig_words_seen,
                   trig_words_checked, trig_words_error_only, trig_words_skipped));
    $display("FIGURE accept_khz %0d", accept_khz);
    $display("FIGURE trig_latency_cycles %0d", measured_latency);
    $display("FIGURE restart_recovery_crossings %0d", worst_recovery);
    if (accept_khz < 500)
      fail($sformatf("sustained accept rate %0d kHz", accept_khz));
    if (measured_latency != TRIG_LATENCY)
      fail($sformatf("trigger latency %0d cycles", measured_latency));
    if (worst_recovery > 16 || worst_recovery == 0)
      fail($sformatf("restart recovery %0d crossings", worst_recovery));
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run 3: each domain's reset alone in mid-traffic, and the readout cases of the protocol models

  task automatic wait_event_in_flight(int min_words, int timeout_ns);
    for (int t = 0; t < timeout_ns; t += 5) begin
      if (rx_in_packet && rx_words.size() >= min_words)
        return;
      #(5.0);
    end
    fail("no event in flight to cut");
  endtask

  // A read is sent while the readout is in reset, so that its reply waits for the FIFO to reopen. The readout is
  // reset again delay_edges core edges after the release, for one clk_ro cycle, and with stop_core the core clock
  // stops right after that. Returns the core edges from the release to the reply, or -1 when it was lost.
  task automatic reset_ro_at_reopen(int delay_edges, bit stop_core_after, output int reply_edges);
    logic [7:0] bytes [$];
    logic [15:0] value = register_shadow[ADDR_ACCEPT_LATENCY];
    int last_edge;
    int release_edge;
    bit arrived;
    logic [31:0] word;
    reply_edges = -1;
    @(posedge clk_ro);
    #(DRIVE_DELAY + 1.0);
    rst_ro_n = 1'b0;
    payload_bytes(packet_payload(OP_READ, ADDR_ACCEPT_LATENCY, 16'h0), bytes);
    send_bytes(bytes, last_edge);
    wait_core_edges(12);
    @(posedge clk_ro);
    #(DRIVE_DELAY + 1.0);
    rst_ro_n = 1'b1;
    ro_closed_edges_left = 2;
    release_edge = core_edges;
    if (delay_edges >= 0) begin
      wait_core_edges(delay_edges);
      #(DRIVE_DELAY + random_range(0, 8) * 1.0);
      rst_ro_n = 1'b0;
      fork
        if (stop_core_after)
          stop_core(1'b0, 300.0, 300.0);
        begin
          @(posedge clk_ro);
          #(DRIVE_DELAY + 1.0);
          rst_ro_n = 1'b1;
          ro_closed_edges_left = 2;
        end
      join
    end
    wait_reply(3000, arrived, word);
    if (arrived && word != reply_word(ADDR_ACCEPT_LATENCY, value))
      fail($sformatf("reply %08h after a readout reset at the FIFO reopening, expected %08h", word,
                     reply_word(ADDR_ACCEPT_LATENCY, value)));
    if (arrived)
      reply_edges = core_edges - release_edge;
  endtask

  // Readout resets swept across the reopening of the FIFO, each placed so that a reply may already sit in the FIFO
  // while the write side still holds its old acknowledge
  task automatic sweep_ro_reset_at_reopen();
    int reply_edges;
    int arrival;
    int lost [2];
    int delivered [2];
    reset_ro_at_reopen(-1, 1'b0, arrival);
    if (arrival < 0) begin
      fail("no reply to a read sent while the readout was in reset");
      return;
    end
    for (int stop = 0; stop < 2; stop++) begin
      lost[stop] = 0;
      delivered[stop] = 0;
      for (int delay = (arrival > 16) ? arrival - 16 : 0; delay <= arrival; delay++) begin
        reset_ro_at_reopen(delay, stop, reply_edges);
        if (reply_edges < 0)
          lost[stop]++;
        else
          delivered[stop]++;
        if (stop)
          wait_not_busy(5000);
      end
      note($sformatf("readout resets after the FIFO reopened, clk_core %s: %0d replies delivered, %0d lost",
                     stop ? "stopped" : "running", delivered[stop], lost[stop]));
    end
    if (lost[0] == 0)
      fail("no readout reset fell between the push of a reply and its delivery");
  endtask

  // Readout reset while the last words of an event wait in the FIFO and the drain has finished it: the event is
  // cut, the next one arrives whole, and no event is counted as lost
  task automatic reset_ro_with_tail_in_fifo();
    logic [15:0] lost_before;
    logic [15:0] lost_after;
    int cut_before = events_cut;
    int complete_before = events_complete;
    int missing_before = events_missing;
    int allowance = loss_allowance;
    register_read(ADDR_CNT_LOST, lost_before);
    ready_word_limit = EVENT_WORDS - 6;
    ready_mode = READY_UNTIL;
    accept_now();
    wait_event_in_flight(ready_word_limit, 20000);
    wait_core_edges(100);
    reset_ro_alone(4);
    loss_allowance = allowance;
    accept_now();
    wait_drained(20000);
    register_read(ADDR_CNT_LOST, lost_after);
    if (events_cut != cut_before + 1 || events_complete != complete_before + 1 || events_missing != missing_before)
      fail($sformatf("readout reset with an event tail in the FIFO: %0d cut, %0d complete, %0d never seen",
                     events_cut - cut_before, events_complete - complete_before, events_missing - missing_before));
    if (lost_after != lost_before)
      fail($sformatf("CNT_LOST %0d after a readout reset that found the drain idle, %0d before", lost_after,
                     lost_before));
  endtask

  task automatic run_resets();
    logic [15:0] data;
    int cut_before;
    int missing_before;
    configure_trigger(1'b0);
    set_latency(30);
    start_orbit(4);
    wait_crossings(40);

    // core reset alone, during an event
    ready_mode = READY_RANDOM;
    ready_per_mille = 400;
    accept_mode = ACCEPT_RANDOM;
    accept_per_mille = 60;
    wait_crossings(150);
    wait_event_in_flight(20, 20000);
    reset_core_alone(7, FIRST_PACKET);
    ready_mode = READY_HIGH;
    wait_not_busy(5000);
    expect_register(ADDR_CNT_VOTE, 16'h0, "CNT_VOTE after core reset");
    expect_register(ADDR_ACCEPT_LATENCY, 16'd64, "ACCEPT_LATENCY after core reset");
    expect_register(ADDR_PEAK_THRESHOLD, 16'd0, "PEAK_THRESHOLD after core reset");
    expect_register(ADDR_CNT_EVENTS, 16'd0, "CNT_EVENTS after core reset");
    register_read(ADDR_STATUS, data);
    if (data[3] != 1'b1)
      fail($sformatf("STATUS %04h after core reset: bunch number not unsynchronized", data));
    configure_trigger(1'b0);
    set_latency(30);
    start_orbit(4);
    wait_crossings(40);
    accept_mode = ACCEPT_RANDOM;
    wait_crossings(200);
    accept_mode = ACCEPT_OFF;
    wait_drained(30000);
    expect_register(ADDR_CNT_EVENTS, 16'(accepts_taken_since_reset()), "CNT_EVENTS");

    // readout reset alone, during an event, with events queued behind it
    cut_before = events_cut;
    missing_before = events_missing;
    ready_mode = READY_RANDOM;
    ready_per_mille = 300;
    accept_mode = ACCEPT_RANDOM;
    accept_per_mille = 80;
    wait_crossings(150);
    wait_event_in_flight(10, 20000);
    accept_mode = ACCEPT_OFF;
    reset_ro_alone(6);
    wait_drained(40000);
    loss_allowance = 0;
    expect_register(ADDR_CNT_VOTE, 16'h0, "CNT_VOTE after readout reset");
    register_read(ADDR_CNT_LOST, data);
    if (int'(data) < events_missing - missing_before || int'(data) > events_missing - missing_before +
        events_cut - cut_before || data > 1)
      fail($sformatf("CNT_LOST %0d after one readout reset; %0d events cut, %0d never seen", data,
                     events_cut - cut_before, events_missing - missing_before));
    register_read(ADDR_STATUS, data);
    if (data[4])
      fail($sformatf("STATUS %04h: FIFO still closed after the readout reset", data));
    accept_mode = ACCEPT_RANDOM;
    accept_per_mille = 40;
    wait_crossings(150);
    accept_mode = ACCEPT_OFF;
    wait_drained(30000);

    // ref reset alone
    accept_mode = ACCEPT_RANDOM;
    accept_per_mille = 50;
    wait_crossings(100);
    reset_ref_alone(5);
    accept_mode = ACCEPT_OFF;
    wait_drained(30000);
    expect_register(ADDR_CNT_VOTE, 16'h0, "CNT_VOTE after ref reset");
    accept_mode = ACCEPT_RANDOM;
    wait_crossings(150);
    accept_mode = ACCEPT_OFF;
    wait_drained(30000);
    expect_register(ADDR_CNT_EVENTS, 16'(accepts_taken_since_reset()), "CNT_EVENTS");

    // readout reset while clk_core is stopped
    ready_mode = READY_RANDOM;
    ready_per_mille = 300;
    accept_mode = ACCEPT_RANDOM;
    accept_per_mille = 80;
    wait_crossings(150);
    wait_event_in_flight(10, 20000);
    accept_mode = ACCEPT_OFF;
    fork
      stop_core(1'b0, 300.0, 900.0);
      begin
        #(300.0);
        reset_ro_alone(6);
      end
    join
    wait_drained(40000);
    loss_allowance = 0;

    // protocol model cases, covered by this run only
    ready_mode = READY_HIGH;
    wait_not_busy(5000);
    // tests/cases/model_stale_ack.txt
    sweep_ro_reset_at_reopen();
    // tests/cases/model_lost_count.txt
    reset_ro_with_tail_in_fifo();
    ready_mode = READY_HIGH;
    expect_shadow(ADDR_ACCEPT_LATENCY);
    register_read(ADDR_STATUS, data);
    if (data[4])
      fail($sformatf("STATUS %04h: FIFO still closed after the readout resets", data));

    // each reset while its gate is closed, after traffic
    accept_mode = ACCEPT_RANDOM;
    accept_per_mille = 60;
    wait_crossings(100);
    accept_mode = ACCEPT_OFF;
    wait_drained(30000);
    reset_ro_while_closed();
    accept_mode = ACCEPT_RANDOM;
    wait_crossings(100);
    accept_mode = ACCEPT_OFF;
    wait_drained(30000);
    reset_core_while_closed();
    configure_trigger(1'b0);
    set_latency(30);
    start_orbit(4);
    wait_crossings(40);

    // core reset while clk_ro is stopped
    ready_mode = READY_RANDOM;
    accept_mode = ACCEPT_RANDOM;
    wait_crossings(150);
    wait_event_in_flight(10, 20000);
    fork
      stop_ro(1'b0, 300.0, 1500.0);
      begin
        #(300.0);
        reset_core_alone(5, FIRST_ACCEPT);
      end
    join
    ready_mode = READY_HIGH;
    wait_not_busy(5000);
    #(3000.0);
    expect_register(ADDR_CNT_EVENTS, 16'd0, "CNT_EVENTS after an accept on the first edge after a core reset");
    expect_register(ADDR_CNT_DROPPED, 16'd0, "CNT_DROPPED after an accept on the first edge after a core reset");
    expect_register(ADDR_CNT_VOTE, 16'h0, "CNT_VOTE after core reset");

    // the next accept is the first one taken: event number 0, no dropped flag
    accept_now();
    wait_drained(20000);
    expect_register(ADDR_CNT_EVENTS, 16'(accepts_taken_since_reset()), "CNT_EVENTS");
    expect_quiet_counters("resets");
  endtask

  // Core reset while pll_lock holds the core gate closed and clk_core runs. The synchronizers release on the root
  // clock, so the first gated edge after the reopening meets registers that only the reset has set, and every copy
  // of a triplicated register must agree there.
  task automatic reset_core_while_closed();
    int s = segment_count - 1;
    int warned_crossing = port_crossing;
    accept_hold = 1'b1;
    pll_lock = 1'b0;
    #(200.0);
    core_must_be_closed = 1'b1;
    #(100.0);
    segment_last_high[s] = edge_crossing[core_edges - 1];
    segment_last_low[s] = warned_crossing - 2;
    rst_core_n = 1'b0;
    core_reset_model();
    #(200.0);
    rst_core_n = 1'b1;
    #(200.0);
    open_segment(1'b1);
    core_must_be_closed = 1'b0;
    core_closed_edges_left = REOPEN_EDGES;
    pll_lock = 1'b1;
    accept_hold = 1'b0;
    wait_not_busy(5000);
    expect_register(ADDR_CNT_VOTE, 16'h0, "CNT_VOTE after a core reset with the core gate closed");
    expect_register(ADDR_ACCEPT_LATENCY, 16'd64, "ACCEPT_LATENCY after a core reset with the core gate closed");
  endtask

  // Readout reset while ser_trained holds the readout gate closed and clk_ro runs, with the readout idle
  task automatic reset_ro_while_closed();
    logic [15:0] data;
    logic [15:0] lost_before;
    register_read(ADDR_CNT_LOST, lost_before);
    ser_trained = 1'b0;
    #(200.0);
    ro_must_be_closed = 1'b1;
    #(100.0);
    rst_ro_n = 1'b0;
    #(200.0);
    rst_ro_n = 1'b1;
    #(200.0);
    ro_must_be_closed = 1'b0;
    ro_closed_edges_left = REOPEN_EDGES;
    ser_trained = 1'b1;
    expect_register(ADDR_CNT_VOTE, 16'h0, "CNT_VOTE after a readout reset with the readout gate closed");
    expect_register(ADDR_CNT_LOST, lost_before, "CNT_LOST after a readout reset with the readout idle");
    register_read(ADDR_STATUS, data);
    if (data[4])
      fail($sformatf("STATUS %04h: FIFO still closed after a readout reset with the readout gate closed", data));
  endtask

  function automatic int accepts_taken_since_reset();
    return accepts_taken - accepts_at_core_reset;
  endfunction

  // The gates close while rst_ref_n is low and stay closed for a few crossings after it rises, so a packet that
  // starts on the first core edge after the release is lost, and the assembler discards the rest of it. ro_ready
  // toggles from the first readout edge after the release, where ro_valid must still be low.
  task automatic reset_ref_alone(int hold_cycles);
    logic [7:0] bytes [$];
    int s = segment_count - 1;
    bit arrived;
    logic [31:0] word;
    int first_after;
    accept_hold = 1'b1;
    wait_crossings(6);
    @(posedge clk_ref);
    #(3.0);
    rst_ref_n = 1'b0;
    segment_last_low[s] = port_crossing - 1;
    wait_core_edges(4);
    core_must_be_closed = 1'b1;
    segment_last_high[s] = port_crossing;
    repeat (2)
      @(posedge clk_ro);
    #(DRIVE_DELAY + 1.0);
    ro_must_be_closed = 1'b1;
    repeat (hold_cycles)
      @(posedge clk_ref);
    after_core_edge();
    payload_bytes(packet_payload(OP_READ, ADDR_ACCEPT_LATENCY, 16'h0), bytes);
    foreach (bytes[i]) begin
      packet_queue.push_back(bytes[i]);
      packet_queue_last.push_back(i == 5);
    end
    packets_queued++;
    @(posedge clk_core);
    #(DRIVE_DELAY + 1.0);
    start_ready_toggle();
    rst_ref_n = 1'b1;
    open_segment(1'b1);
    first_after = segment_count - 1;
    core_must_be_closed = 1'b0;
    core_closed_edges_left = REOPEN_EDGES;
    ro_must_be_closed = 1'b0;
    ro_closed_edges_left = REOPEN_EDGES;
    accept_hold = 1'b0;
    wait_reply(3000, arrived, word);
    if (arrived)
      fail($sformatf("reply %08h to a read whose first byte came while the gates were closed", word));
    wait_not_busy(5000);
    wait_crossings(20);
    if (segment_known[first_after])
      note($sformatf("ref reset: first trigger word of crossing %0d, %0d crossings after the release",
                     segment_first[first_after], segment_first[first_after] - segment_last_high[s]));
    else
      fail("no trigger word after the ref reset");
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run 4: configuration packets

  task automatic send_payload_raw(logic [35:0] payload, int count, bit start_first);
    logic [7:0] bytes [$];
    int last_edge;
    payload_bytes(payload, bytes);
    while (bytes.size() > count)
      void'(bytes.pop_back());
    if (!start_first)
      bytes[0][6] = 1'b0;
    send_bytes(bytes, last_edge);
  endtask

  task automatic run_packets();
    logic [15:0] data;
    logic [35:0] payload;
    int crc_errors = 0;
    int events_before;
    bit arrived;
    logic [31:0] word;
    configure_trigger(1'b0);
    set_latency(20);
    start_orbit(4);

    // good write, read back
    register_write(ADDR_PEAK_THRESHOLD, 16'h1234);
    expect_shadow(ADDR_PEAK_THRESHOLD);

    // bad CRC: discarded and counted
    payload = packet_payload(OP_WRITE, ADDR_PEAK_THRESHOLD, 16'h4321);
    payload[0] = ~payload[0];
    send_payload_raw(payload, 6, 1'b1);
    crc_errors++;
    payload = packet_payload(OP_WRITE, ADDR_PEAK_THRESHOLD, 16'h5555);
    payload[20] = ~payload[20];
    send_payload_raw(payload, 6, 1'b1);
    crc_errors++;
    expect_shadow(ADDR_PEAK_THRESHOLD);
    expect_register(ADDR_CNT_CRC, 16'(crc_errors), "CNT_CRC after bad CRC");

    // packet cut by a start byte: the cut one is counted, the next one applies
    send_payload_raw(packet_payload(OP_WRITE, ADDR_PEAK_THRESHOLD, 16'h0BAD), 3, 1'b1);
    crc_errors++;
    register_write(ADDR_FG_THRESHOLD, 16'hABCD);
    expect_shadow(ADDR_PEAK_THRESHOLD);
    expect_shadow(ADDR_FG_THRESHOLD);
    expect_register(ADDR_CNT_CRC, 16'(crc_errors), "CNT_CRC after a cut packet");

    // bytes without a start mark after a finished packet are ignored
    send_payload_raw(packet_payload(OP_WRITE, ADDR_PEAK_THRESHOLD, 16'h0FED), 6, 1'b0);
    expect_shadow(ADDR_PEAK_THRESHOLD);

    // other ops are ignored and not counted
    payload = packet_payload(2'b00, ADDR_PEAK_THRESHOLD, 16'h7777);
    send_payload_raw(payload, 6, 1'b1);
    payload = packet_payload(2'b11, ADDR_PEAK_THRESHOLD, 16'h7777);
    send_payload_raw(payload, 6, 1'b1);
    expect_shadow(ADDR_PEAK_THRESHOLD);
    expect_register(ADDR_CNT_CRC, 16'(crc_errors), "CNT_CRC after ops 00 and 11");

    // unlisted and read-only addresses
    register_write(10'h0FF, 16'hFFFF);
    expect_register(10'h0FF, 16'h0, "unlisted 0FF");
    register_write(ADDR_STATUS, 16'hFFFF);
    register_read(ADDR_STATUS, data);
    if (data[1] || data[2])
      fail($sformatf("STATUS %04h after a write to it", data));
    register_write(ADDR_CNT_CRC, 16'h00FF);
    expect_register(ADDR_CNT_CRC, 16'(crc_errors), "CNT_CRC after a write to it");
    expect_register(ADDR_COMMAND, 16'h0, "COMMAND");
    register_write(10'(coef_address(3, 0, 3)), 16'h0FFF);
    expect_register(10'(coef_address(3, 0, 3)), 16'h0, "COEF field 3");
    register_write(10'(coef_address(3, 3, 0)), 16'h0FFF);
    expect_register(10'(coef_address(3, 3, 0)), 16'h0, "COEF range 3");
    register_write(10'(weight_address(2, fir_taps)), 16'h00FF);
    expect_register(10'(weight_address(2, fir_taps)), 16'h0, "WEIGHT beyond the taps");
    register_write(10'(coef_address(29, 2, 0)), 16'hFFFF);
    expect_shadow(10'(coef_address(29, 2, 0)));
    register_write(10'(coef_address(29, 2, 2)), 16'hFFFF);
    expect_shadow(10'(coef_address(29, 2, 2)));

    // payload chunks equal to every command code, interleaved with commands and noise
    events_before = accepts_taken;
    packet_gap_max = 3;
    for (int code = 0; code < 64; code++) begin
      logic [15:0] value = {code[5:0], code[3:0], code[5:0]};
      register_write(ADDR_PEAK_THRESHOLD, value);
      expect_shadow(ADDR_PEAK_THRESHOLD);
      if (code < 4) begin
        register_write(10'(coef_address(code, 0, 0)), {4'h0, 6'(code), 6'(code)});
        expect_shadow(10'(coef_address(code, 0, 0)));
        register_write(10'(coef_address(code, 1, 1)), {6'h0, 4'(code), 6'(code)});
        expect_shadow(10'(coef_address(code, 1, 1)));
      end
      if (code % 8 == 3) begin
        accept_mode = ACCEPT_BURST;
        accept_spacing = 15;
      end else if (code % 8 == 6)
        accept_mode = ACCEPT_OFF;
      if (code == 20)
        ecr_request = 1'b1;
    end
    accept_mode = ACCEPT_OFF;
    packet_gap_max = 0;
    wait_drained(30000);
    expect_register(ADDR_CNT_EVENTS, 16'(accepts_taken), "CNT_EVENTS with command codes in payloads");
    expect_register(ADDR_CNT_CRC, 16'(crc_errors), "CNT_CRC after the payload sweep");
    if (accepts_taken == events_before)
      fail("no accept was interleaved with the packets");

    // a read packet arriving while a reply waits is ignored
    ready_mode = READY_LOW;
    accept_mode = ACCEPT_BURST;
    accept_spacing = 12;
    wait_crossings(40);
    accept_mode = ACCEPT_OFF;
    wait_crossings(60);
    begin
      logic [7:0] bytes [$];
      int last_edge;
      payload_bytes(packet_payload(OP_READ, ADDR_PEAK_THRESHOLD, 16'h0), bytes);
      send_bytes(bytes, last_edge);
      wait_crossings(10);
      payload_bytes(packet_payload(OP_READ, ADDR_FG_THRESHOLD, 16'h0), bytes);
      send_bytes(bytes, last_edge);
      wait_crossings(10);
      ready_mode = READY_HIGH;
      wait_reply(20000, arrived, word);
      if (!arrived || word != reply_word(ADDR_PEAK_THRESHOLD, register_shadow[ADDR_PEAK_THRESHOLD]))
        fail($sformatf("first of two reads while blocked: reply %08h", word));
      wait_drained(30000);
      wait_reply(2000, arrived, word);
      if (arrived)
        fail($sformatf("second read, sent while a reply waited, was answered with %08h", word));
    end

    // restart in mid-packet: the assembler is cleared, so the tail bytes are discarded
    for (int warned = 0; warned < 2; warned++) begin
      logic [7:0] bytes [$];
      logic [7:0] tail [$];
      int last_edge;
      logic [15:0] old_value = register_shadow[ADDR_PEAK_THRESHOLD];
      payload_bytes(packet_payload(OP_WRITE, ADDR_PEAK_THRESHOLD, 16'hD00D + 16'(warned)), bytes);
      for (int i = 3; i < 6; i++)
        tail.push_back(bytes[i]);
      while (bytes.size() > 3)
        void'(bytes.pop_back());
      send_bytes(bytes, last_edge);
      stop_core(warned[0], 300.0, 300.0);
      send_bytes(tail, last_edge);
      wait_not_busy(5000);
      register_read(ADDR_PEAK_THRESHOLD, data);
      if (data != old_value)
        fail($sformatf("PEAK_THRESHOLD %04h after a packet cut by a %s stop, expected %04h", data,
                       warned ? "warned" : "sudden", old_value));
      register_write(ADDR_PEAK_THRESHOLD, 16'h2468 + 16'(warned));
      expect_shadow(ADDR_PEAK_THRESHOLD);
      register_read(ADDR_CNT_CRC, data);
      if (data != 16'(crc_errors) && data != 16'(crc_errors + 1))
        fail($sformatf("CNT_CRC %0d after a packet cut by a stop, expected %0d or %0d", data, crc_errors,
                       crc_errors + 1));
      crc_errors = data;
    end

    // counters cleared by COMMAND[1]
    register_write(ADDR_COMMAND, 16'h0002);
    expect_register(ADDR_CNT_CRC, 16'h0, "CNT_CRC after COMMAND[1]");
    expect_quiet_counters("packets");
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run 5: parity, single and double errors through INJECT

  // Half-crossings from first to last in which some sample used a coefficient with bad parity
  function automatic int parity_half_crossings(int first, int last);
    int count = 0;
    for (int c = first; c <= last; c++) begin
      logic [15:0] strip [STRIPS];
      bit [1:0] mark;
      crossing_strips(c, strip, mark);
      count += mark[0] + mark[1];
    end
    return count;
  endfunction

  // Every channel gets a coefficient with bad parity in range 1 or 2, in one of the three fields, with a data bit or
  // the parity bit flipped. Then each channel alone uses that range (gain code 1, 2 or 3) for two crossings while every other sample,
  // the tag channels included, stays in range 0, so each linearizer must add exactly its own half-crossings to
  // CNT_PARITY and set the error bit of the trigger words around them.
  task automatic sweep_coefficient_parity();
    int range [CHANNELS];
    int code [CHANNELS];
    int field [CHANNELS];
    int first_crossing;
    int last_crossing;
    int expected_parity;
    int errors_before;
    logic [15:0] data;
    tag_codes_forced = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      channel_code[c] = 0;
    register_write(ADDR_COMMAND, 16'h0002);
    for (int c = 0; c < CHANNELS; c++) begin
      int address;
      int flip;
      range[c] = 1 + c % 2;
      code[c] = (c % 4 == 3) ? 3 : range[c];
      field[c] = c % 3;
      address = coef_address(c, range[c], field[c]);
      flip = (c % 4 < 2) ? (c / 4) % coef_width(field[c]) : 63 - c;
      register_write(ADDR_INJECT, {1'b1, 1'b1, 2'b00, 6'(flip), 6'd0});
      register_write(10'(address), register_shadow[address]);
      if (c == 0) begin
        expect_shadow(10'(address));
        register_read(ADDR_INJECT, data);
        if (data[15])
          fail($sformatf("INJECT %04h: arm not cleared by the coefficient write", data));
      end
    end
    wait_crossings(10);
    errors_before = trig_words_error_checked;
    first_crossing = port_crossing + 1;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_code[c] = code[c];
      wait_crossings(2);
      channel_code[c] = 0;
      wait_crossings(2);
    end
    last_crossing = port_crossing;
    wait_crossings(30);
    expected_parity = parity_half_crossings(first_crossing - 40, last_crossing + 20);
    expect_register(ADDR_CNT_PARITY, 16'(expected_parity), "CNT_PARITY after one bad coefficient per channel");
    if (expected_parity != 2 * CHANNELS)
      fail($sformatf("bench: %0d half-crossings with a bad coefficient, expected %0d", expected_parity,
                     2 * CHANNELS));
    if (trig_words_error_checked - errors_before < 2 * CHANNELS)
      fail($sformatf("only %0d trigger words with the error bit were judged in the parity sweep",
                     trig_words_error_checked - errors_before));

    // good parity again: the counter must stand still
    for (int c = 0; c < CHANNELS; c++)
      register_write(10'(coef_address(c, range[c], field[c])), register_shadow[coef_address(c, range[c], field[c])]);
    wait_crossings(4);
    tag_codes_forced = 1'b0;
    for (int c = 0; c < CHANNELS; c++)
      channel_code[c] = -1;
    wait_crossings(30);
    register_read(ADDR_CNT_PARITY, data);
    if (data != 16'(expected_parity))
      fail($sformatf("CNT_PARITY %0d after the coefficients were rewritten, expected %0d", data, expected_parity));
  endtask

  // Arms a codeword injection on the row of a crossing ahead crossings away, then accepts the event of that
  // crossing plus row_offset
  task automatic inject_codeword(int pair, int bit_a, int bit_b, int half, int row_offset, int ahead,
                                 output int target);
    int row;
    target = port_crossing + ahead;
    row = (target - xing_offset) & 255;
    register_write(ADDR_INJECT_ROW, {7'h0, half[0], row[7:0]});
    register_write(ADDR_INJECT, {1'b1, 1'b0, pair[1:0], bit_a[5:0], bit_b[5:0]});
    if (xing_calibrated) begin
      if (bit_a == bit_b)
        single_injections++;
      else
        double_injections++;
      injection_crossing.push_back(target);
      injection_half.push_back(half);
      injection_pair.push_back(pair);
      injection_bit_a.push_back(bit_a);
      injection_bit_b.push_back(bit_b);
    end
    accept_at(target + row_offset + acc_latency_now());
  endtask

  // Each injection gets its own event. The accepts do not look at trig_busy, so the next injection waits until few
  // events are left to read.
  task automatic inject_paced(int pair, int bit_a, int bit_b, int half, int row_offset);
    int target;
    while (pending_events.size() > 3)
      #(50.0);
    inject_codeword(pair, bit_a, bit_b, half, row_offset, 20, target);
  endtask

  function automatic int acc_latency_now();
    return config_shadow.accept_latency;
  endfunction

  // One accept captured in the first half of the given port crossing; busy is not consulted
  task automatic accept_at(int crossing);
    int mode = accept_mode;
    if (crossing <= port_crossing)
      crossing = port_crossing + 1;
    accept_target = crossing;
    accept_mode = ACCEPT_TARGET;
    while (accept_mode != ACCEPT_OFF)
      @(posedge clk_core);
    accept_mode = mode;
  endtask

  task automatic accept_now();
    accept_at(port_crossing + 1);
  endtask

  task automatic run_errors();
    int target;
    logic [15:0] data;
    configure_trigger(1'b1);
    set_latency(20);
    start_orbit(4);
    wait_crossings(30);

    // one BC0 only, so that no orbit mark meets a targeted accept in this long run
    bc0_periodic = 1'b0;
    bc0_next = -1;

    sweep_coefficient_parity();

    // find the block's crossing index from a single flip on a known row
    xing_offset = segment_first[segment_count - 1];
    xing_calibrated = 1'b0;
    calibration_id = accept_count;
    calibration_row_crossing = -1;
    inject_codeword(0, 3, 3, 0, 0, 40, target);
    wait_drained(20000);
    register_read(ADDR_INJECT, data);
    if (data[15])
      fail($sformatf("INJECT %04h: arm not cleared by the raw writer", data));
    if (calibration_row_crossing < 0)
      fail("the calibration flip was not seen in the event around the targeted crossing");
    else begin
      xing_offset += calibration_row_crossing - target;
      xing_calibrated = 1'b1;
      note($sformatf("crossing index of port crossing c is c - %0d", xing_offset));
    end

    // injections on rows whose crossing is now known
    if (xing_calibrated) begin
      inject_codeword(1, 21, 21, 1, 0, 40, target);
      inject_codeword(2, 0, 0, 0, 1, 40, target);
      inject_codeword(3, 32, 32, 1, -1, 40, target);
      inject_codeword(0, 5, 40, 0, 0, 40, target);
      inject_codeword(3, 60, 61, 1, 2, 40, target);
      inject_codeword(2, 0, 63, 1, 0, 40, target);
      accept_now();
      inject_codeword(3, 50, 50, 0, -8, 40, target);
      inject_codeword(3, 48, 49, 1, -8, 40, target);
      inject_codeword(1, 7, 7, 0, 2, 40, target);
      wait_crossings(3);
      accept_now();
      wait_drained(30000);

      // single flips at every codeword bit of pair 0, and at every bit once over pairs 1 to 3
      for (int position = 0; position < 64; position++)
        inject_paced(0, position, position, position % 2, position % 5 - 2);
      for (int position = 0; position < 64; position++)
        inject_paced(1 + position % 3, position, position, (position / 3) % 2, (position + 2) % 5 - 2);

      // double flips over a spread of bit pairs in every pair
      for (int k = 0; k < 24; k++) begin
        int bit_a = random_range(0, 63);
        int bit_b = (bit_a + random_range(1, 63)) % 64;
        inject_paced(k % 4, bit_a, bit_b, (k / 4) % 2, k % 5 - 2);
      end
    end
    wait_drained(30000);
    wait_crossings(10);
    expect_register(ADDR_CNT_CORRECTED, 16'(trailer_corrected_sum), "CNT_CORRECTED");
    expect_register(ADDR_CNT_DOUBLE, 16'(trailer_double_sum), "CNT_DOUBLE");
    if (trailer_corrected_sum < single_injections || trailer_double_sum < double_injections)
      fail($sformatf("%0d corrected and %0d double codewords read after %0d single and %0d double injections",
                     trailer_corrected_sum, trailer_double_sum, single_injections, double_injections));
    note($sformatf("%0d single and %0d double codeword injections read back", single_injections,
                   double_injections));
    register_write(ADDR_COMMAND, 16'h0002);
    expect_register(ADDR_CNT_CORRECTED, 16'h0, "CNT_CORRECTED after clear");
    expect_register(ADDR_CNT_DOUBLE, 16'h0, "CNT_DOUBLE after clear");
    expect_register(ADDR_CNT_PARITY, 16'h0, "CNT_PARITY after clear");
    expect_quiet_counters("errors");
  endtask

  // The calibration event is judged by its tags: the row whose pair-0 samples arrive corrected names the crossing
  // that the flip landed on
  function automatic void find_calibration_row(logic [31:0] got [$], int n);
    for (int j = 0; j < 5; j++) begin
      logic [15:0] sample = event_sample_word(got, sample_index(j, 0, 0));
      logic [15:0] tag = event_sample_word(got, sample_index(j, 0, 14));
      if (sample[15:14] == 2'b01 && tag[15:14] == 2'b00)
        calibration_row_crossing = tag_crossing(n - 2 + j, tag[13:0]);
    end
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // Run 6: BIST against traffic

  task automatic run_bist();
    logic [15:0] data;
    int command_edge;
    int running_crossing = -1;
    int done_crossing = -1;
    int dropped_before;
    int polls = 0;
    configure_trigger(1'b0);
    set_latency(20);
    start_orbit(4);
    wait_crossings(30);

    // events queued in the buffer when the request arrives
    ready_mode = READY_LOW;
    accept_mode = ACCEPT_BURST;
    accept_spacing = 8;
    wait_crossings(60);
    accept_mode = ACCEPT_OFF;
    wait_crossings(10);
    register_write(ADDR_COMMAND, 16'h0001);
    command_edge = core_edges;
    add_break(-1, port_crossing, 1 << 30);

    // accepts while pending or running are dropped and counted
    wait_core_edges(10);
    core_busy_must_be_high = 1'b1;
    dropped_before = accepts_dropped;
    expect_drops = 1'b1;
    accept_mode = ACCEPT_FORCED;
    accept_spacing = 5;
    wait_crossings(60);
    accept_mode = ACCEPT_OFF;
    wait_core_edges(6);
    expect_drops = 1'b0;
    ready_mode = READY_HIGH;
    wait_core_edges(200);
    core_busy_must_be_high = 1'b0;

    // poll STATUS until the BIST is done
    for (int poll = 0; poll < 200; poll++) begin
      int poll_crossing = port_crossing;
      register_read(ADDR_STATUS, data);
      polls++;
      if (data[1] && !data[0]) begin
        done_crossing = port_crossing + 4;
        break;
      end
      if (!data[0])
        fail($sformatf("STATUS %04h: BIST neither pending nor done after the request", data));
      running_crossing = poll_crossing;
      wait_core_edges(120);
    end
    if (done_crossing < 0) begin
      fail("BIST not done");
      return;
    end
    if (core_edges - command_edge > 12000 + 400)
      fail($sformatf("BIST took more than %0d core cycles", core_edges - command_edge));
    note($sformatf("BIST done within %0d core cycles of the request (%0d polls)", core_edges - command_edge, polls));
    if (running_crossing > break_low[break_count - 1])
      break_low[break_count - 1] = running_crossing;
    break_high[break_count - 1] = done_crossing;
    if (!data[2])
      fail($sformatf("STATUS %04h: BIST failed", data));
    expect_register(ADDR_BIST_FAIL, 16'h0, "BIST_FAIL");
    register_read(ADDR_CNT_DROPPED, data);
    if (data != 16'(accepts_dropped - dropped_before) || accepts_dropped - dropped_before < 5)
      fail($sformatf("CNT_DROPPED %0d, %0d accepts sent during the BIST", data, accepts_dropped - dropped_before));
    wait_drained(20000);

    // rows written before the end of the BIST are stale, and the first event carries the dropped flag
    set_latency(160);
    accept_now();
    wait_crossings(200);
    set_latency(20);
    accept_now();
    wait_crossings(30);
    accept_mode = ACCEPT_RANDOM;
    accept_per_mille = 40;
    wait_crossings(300);
    accept_mode = ACCEPT_OFF;
    wait_drained(30000);
    register_read(ADDR_STATUS, data);
    if (data[2:0] != 3'b110)
      fail($sformatf("STATUS %04h after the BIST", data));
    expect_register(ADDR_CNT_EVENTS, 16'(accepts_taken), "CNT_EVENTS");
    expect_quiet_counters("bist");
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run 7: accept latency limits and a full buffer

  task automatic accept_burst(int latency, int crossings);
    set_latency(latency);
    wait_crossings(latency + 10);
    accept_mode = ACCEPT_BURST;
    accept_spacing = 1;
    wait_crossings(crossings);
    accept_mode = ACCEPT_OFF;
    wait_drained(60000);
    wait_crossings(10);
  endtask

  task automatic run_latency();
    int taken_start;
    configure_trigger(1'b1);
    start_orbit(4);
    wait_crossings(30);
    ready_mode = READY_HIGH;
    accept_burst(10, 40);
    accept_burst(64, 40);
    accept_burst(160, 60);
    accept_burst(10, 3);

    // at 160 crossings one queued accept is enough for busy, which must follow within 4 cycles of the capture
    set_latency(160);
    wait_crossings(170);
    for (int i = 0; i < 3; i++) begin
      int id = accept_count;
      accept_now();
      wait_core_edges(8);
      if (!edge_busy[acc_edge[id] + 5])
        fail($sformatf("trig_busy low 4 cycles after an accept at latency 160 (accept at edge %0d)", acc_edge[id]));
      wait_drained(20000);
      wait_crossings(20);
    end

    // full buffer: accepts on consecutive crossings while the receiver holds ro_ready low
    set_latency(64);
    wait_crossings(80);
    taken_start = accepts_taken;
    ready_mode = READY_LOW;
    accept_mode = ACCEPT_BURST;
    accept_spacing = 1;
    wait_crossings(300);
    accept_mode = ACCEPT_OFF;
    wait_crossings(20);
    if (accepts_taken - taken_start < 9 || accepts_taken - taken_start > 13)
      fail($sformatf("%0d accepts taken before trig_busy held them off; 13 slots, busy below 5 free", accepts_taken -
                     taken_start));
    note($sformatf("%0d accepts taken while ro_ready was low", accepts_taken - taken_start));
    ready_mode = READY_HIGH;
    wait_drained(60000);

    // slow receiver with accepts near the age limit
    set_latency(150);
    ready_mode = READY_RANDOM;
    ready_per_mille = 300;
    accept_mode = ACCEPT_BURST;
    accept_spacing = 2;
    wait_crossings(600);
    accept_mode = ACCEPT_OFF;
    ready_mode = READY_HIGH;
    wait_drained(60000);
    expect_register(ADDR_CNT_EVENTS, 16'(accepts_taken), "CNT_EVENTS");
    expect_quiet_counters("latency");
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run 8: restarts in mid-orbit, bunch numbers up to the next BC0

  // An event whose window starts one crossing before the first crossing that trig_valid reports after a restart:
  // its first row must be stale and the others must carry the tags of the crossings after the restart
  task automatic accept_first_after_restart();
    int s = segment_count - 1;
    for (int t = 0; t < 200 && !segment_known[s]; t++)
      wait_crossings(1);
    if (!segment_known[s]) begin
      fail("no trigger word after the restart");
      return;
    end
    accept_at(segment_first[s] + 1 + acc_latency_now());
  endtask

  // Events of the two crossings 8 and 7 before the first one reported after an unwarned restart. Their samples are
  // stale, while their trigger words come from rows written after the restart and were produced before the stop.
  task automatic accept_across_restart();
    int s = segment_count - 1;
    int latency = acc_latency_now();
    for (int t = 0; t < 200 && !segment_known[s]; t++)
      wait_crossings(1);
    if (!segment_known[s]) begin
      fail("no trigger word after the restart");
      return;
    end
    if (segment_first[s] - 8 + latency <= port_crossing + 1) begin
      fail($sformatf("bench: crossing %0d already passed when the restart was seen", segment_first[s] - 8 + latency));
      return;
    end
    accept_at(segment_first[s] - 8 + latency);
    accept_at(segment_first[s] - 7 + latency);
  endtask

  task automatic run_orbit();
    logic [15:0] data;
    configure_trigger(1'b0);
    set_latency(20);
    start_orbit(4);
    wait_crossings(100);
    accept_mode = ACCEPT_RANDOM;
    accept_per_mille = 60;
    wait_crossings(200);
    accept_hold = 1'b1;
    wait_crossings(30);
    stop_core(1'b0, 300.0, 400.0);
    wait_not_busy(5000);
    accept_first_after_restart();
    register_read(ADDR_STATUS, data);
    if (!data[3])
      fail($sformatf("STATUS %04h: bunch number not unsynchronized after a restart", data));
    wait_crossings(300);
    stop_core(1'b1, 400.0, 300.0);
    wait_not_busy(5000);
    accept_first_after_restart();
    wait_crossings(300);

    // restart with short pulses before the status rises
    accept_hold = 1'b1;
    pll_lock = 1'b0;
    #(200.0);
    core_must_be_closed = 1'b1;
    #(200.0);
    core_stop_request = 1'b1;
    wait (core_stopped);
    segment_last_high[segment_count - 1] = edge_crossing[core_edges - 1];
    segment_last_low[segment_count - 1] = segment_last_high[segment_count - 1] - 20;
    #(300.0);
    open_segment(1'b1);
    core_stop_request = 1'b0;
    #(150.0);
    core_must_be_closed = 1'b0;
    core_closed_edges_left = REOPEN_EDGES;
    pll_lock = 1'b1;
    accept_hold = 1'b0;
    wait_not_busy(5000);
    accept_first_after_restart();
    wait_crossings(300);

    // unwarned restart with the readout idle, so that the events around it are read without a later break
    accept_mode = ACCEPT_OFF;
    wait_drained(30000);
    stop_core(1'b0, 300.0, 500.0);
    wait_not_busy(5000);
    accept_across_restart();
    accept_first_after_restart();
    wait_drained(30000);

    // unwarned stops between the two halves of a crossing, one core period apart in length so that the first
    // capture after the restart falls in either half
    for (int i = 0; i < 2; i++) begin
      core_stop_cut = 1'b1;
      stop_core(1'b0, 300.0, 500.0 + i * core_period);
      core_stop_cut = 1'b0;
      wait_not_busy(5000);
      accept_across_restart();
      accept_first_after_restart();
      wait_drained(30000);
    end
    if (trig_words_across_restart < 6)
      fail($sformatf("%0d events judged a trigger word stored across a restart, expected 6",
                     trig_words_across_restart));
    accept_mode = ACCEPT_RANDOM;
    bc0_next = port_crossing + 30;
    bc0_periodic = 1'b1;
    wait_crossings(300);
    accept_mode = ACCEPT_OFF;
    wait_drained(30000);
    register_read(ADDR_STATUS, data);
    if (data[3])
      fail($sformatf("STATUS %04h: bunch number still unsynchronized after BC0", data));
    expect_register(ADDR_CNT_EVENTS, 16'(accepts_taken), "CNT_EVENTS");
    expect_quiet_counters("orbit");
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run 9: error counters past 2,047 and into saturation

  // Readout reset as soon as the readout presents the first word of an event. The drain has then read part of the
  // event and must abandon it and count it in CNT_LOST.
  task automatic lose_event_in_drain();
    while (!(ro_valid === 1'b1 && ro_sop === 1'b1 && ro_eop === 1'b0))
      @(posedge clk_ro);
    #(DRIVE_DELAY + 1.0);
    rst_ro_n = 1'b0;
    loss_allowance++;
    @(posedge clk_ro);
    #(DRIVE_DELAY + 1.0);
    rst_ro_n = 1'b1;
    ro_closed_edges_left = 2;
  endtask

  // A lone start byte ahead of the read, so that the read packet cuts it and CNT_CRC counts once more first
  task automatic expect_crc_saturated(string where);
    logic [7:0] bytes [$];
    int last_edge;
    bytes.push_back(8'hC0);
    send_bytes(bytes, last_edge);
    expect_register(ADDR_CNT_CRC, 16'hFFFF, where);
  endtask

  // Events are built at the builder's full rate while ro_ready is low, and each one is abandoned by a readout reset
  // once its first words wait in the FIFO, until CNT_LOST passes 2,047. Every idle command byte meanwhile is a packet
  // start byte, so CNT_CRC counts once per core cycle and saturates. A saturated counter must read 0xFFFF after
  // one more count, twice.
  localparam int LOST_EVENTS = 2100;

  task automatic run_counters();
    int missing_before;
    configure_trigger(1'b0);
    set_latency(20);
    wait_crossings(30);

    missing_before = events_missing;
    losses_quiet = 1'b1;
    ready_mode = READY_LOW;
    accept_mode = ACCEPT_BURST;
    accept_spacing = 20;
    packet_flood = 1'b1;
    for (int i = 0; i < LOST_EVENTS; i++)
      lose_event_in_drain();
    accept_mode = ACCEPT_OFF;
    packet_flood = 1'b0;
    ready_mode = READY_HIGH;
    wait_drained(30000);
    if (events_missing - missing_before != LOST_EVENTS)
      fail($sformatf("%0d events never seen after %0d readout resets in mid-event", events_missing - missing_before,
                     LOST_EVENTS));
    loss_allowance = 0;
    losses_quiet = 1'b0;
    note($sformatf("%0d events abandoned by readout resets, %0d packet start bytes sent", LOST_EVENTS, flood_bytes));
    if (flood_bytes < 65536)
      fail($sformatf("bench: only %0d packet start bytes, too few to saturate CNT_CRC", flood_bytes));

    expect_register(ADDR_CNT_LOST, 16'(LOST_EVENTS), "CNT_LOST after the readout resets");
    expect_crc_saturated("CNT_CRC saturated");
    expect_crc_saturated("CNT_CRC saturated, one count later");
    expect_register(ADDR_CNT_EVENTS, 16'(accepts_taken), "CNT_EVENTS");
    expect_quiet_counters("counters");
    register_write(ADDR_COMMAND, 16'h0002);
    expect_register(ADDR_CNT_CRC, 16'h0, "CNT_CRC after clear");
    expect_register(ADDR_CNT_LOST, 16'h0, "CNT_LOST after clear");
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Run dispatch

  initial begin : main
    int unsigned seed;
    real period;
    real watchdog_ns;
    error_count = 0;
    first_error = "";
    run_finished = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    prng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    foreach (test_name[i])
      prng_state = (prng_state ^ test_name[i]) * 32'h0100_0193;
    if (prng_state == 0)
      prng_state = 1;
    core_period = 12.475;
    if ($value$plusargs("period_ns=%f", period) && period > 1.0)
      core_period = period;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    ro_high = 7.812;
    ro_low = 7.813;
    ref_half = 12.475;

    // bench state
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ro_ready = 1'b0;
    rst_core_n = 1'b1;
    rst_ro_n = 1'b1;
    rst_ref_n = 1'b1;
    pll_lock = 1'b0;
    ser_trained = 1'b0;
    core_stop_request = 1'b0;
    core_stopped = 1'b0;
    core_stop_cut = 1'b0;
    ro_stop_request = 1'b0;
    ro_stopped = 1'b0;
    core_edges = 0;
    ro_edges = 0;
    core_stop_fall = 0.0;
    core_last_stop = 0.0;
    ro_stop_fall = 0.0;
    ro_last_stop = 0.0;
    port_crossing = -1;
    for (int c = 0; c < MAX_CROSSINGS; c++) begin
      crossing_trig_seen[c] = 1'b0;
      strip_cache_version[c] = 0;
      crossing_edge[c] = 0;
    end
    segment_count = 0;
    break_count = 0;
    fir_taps = 5;
    reset_shadow(0);
    accept_count = 0;
    event_number = 0;
    drops_pending = 1'b0;
    accepts_taken = 0;
    accepts_dropped = 0;
    dropped_since_clear = 0;
    accepts_at_core_reset = 0;
    xing_calibrated = 1'b0;
    xing_offset = 0;
    single_injections = 0;
    double_injections = 0;
    calibration_id = -1;
    calibration_row_crossing = -1;
    accept_target = -1;
    events_complete = 0;
    events_cut = 0;
    events_padded = 0;
    events_missing = 0;
    events_with_stale = 0;
    events_with_either = 0;
    loss_allowance = 0;
    losses_quiet = 1'b0;
    trailer_corrected_sum = 0;
    trailer_double_sum = 0;
    sample_mode = SAMPLES_RANDOM;
    for (int c = 0; c < CHANNELS; c++)
      channel_code[c] = -1;
    tag_codes_forced = 1'b0;
    command_once = FC_IDLE;
    command_once_valid = 1'b0;
    ready_toggle_left = 0;
    accept_mode = ACCEPT_OFF;
    accept_per_mille = 0;
    accept_spacing = 1;
    accept_last_crossing = -1000;
    accept_hold = 1'b0;
    expect_drops = 1'b0;
    ecr_request = 1'b0;
    bc0_next = -1;
    bc0_periodic = 1'b0;
    fc_noise = 1'b1;
    packet_flood = 1'b0;
    flood_bytes = 0;
    ready_mode = READY_HIGH;
    ready_per_mille = 1000;
    ready_word_limit = 0;
    packet_gap_max = 0;
    packet_gap_left = 0;
    packets_queued = 0;
    packets_done = 0;
    busy_last = 1'b1;
    busy_streak = 1'b0;
    busy_streak_edge = 0;
    judge_core = 1'b0;
    judge_ro = 1'b0;
    core_must_be_closed = 1'b0;
    core_closed_edges_left = 0;
    core_busy_must_be_high = 1'b0;
    core_reset_edges = 0;
    ro_must_be_closed = 1'b0;
    ro_closed_edges_left = 0;
    ro_reset_edges = 0;
    last_trig_crossing = -1;
    trig_words_seen = 0;
    trig_words_checked = 0;
    trig_words_error_only = 0;
    trig_words_skipped = 0;
    trig_words_error_checked = 0;
    trig_words_across_restart = 0;
    worst_recovery = 0;
    restarts_measured = 0;
    measured_latency = 0;
    taps_known = 1'b0;
    probe_segment = -1;
    probe_mask = '0;
    probe_words = 0;
    rx_in_packet = 1'b0;
    rx_record = -1;
    rx_core_reset_seen = 1'b0;
    rx_cut_request = 1'b0;
    words_received = 0;
    open_segment(1'b0);
    core_drive(1'b1);
    clocks_ready = 1'b1;

    case (test_name)
      "workload": watchdog_ns = 600000.0;
      "bist": watchdog_ns = 600000.0;
      "errors": watchdog_ns = 800000.0;
      "counters": watchdog_ns = 1600000.0;
      default: watchdog_ns = 400000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    note($sformatf("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period));
    bring_up(test_name == "smoke");
    case (test_name)
      "smoke": run_smoke();
      "workload": run_workload();
      "resets": run_resets();
      "packets": run_packets();
      "errors": run_errors();
      "bist": run_bist();
      "latency": run_latency();
      "orbit": run_orbit();
      "counters": run_counters();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (pending_events.size() != 0)
      fail($sformatf("%0d accepted events never read out", pending_events.size()));
    if (rx_in_packet)
      fail("an event is still open at the end of the run");
    if (!taps_known)
      fail($sformatf("FIR_TAPS never read, %0d trigger words not judged", deferred_launch.size()));
    note($sformatf("accepts taken %0d, dropped %0d; events complete %0d, cut %0d, padded %0d, never seen %0d",
                   accepts_taken, accepts_dropped, events_complete, events_cut, events_padded, events_missing));
    note($sformatf("events with stale rows %0d, with rows read across a break %0d; trigger words %0d seen, %0d %s",
                   events_with_stale, events_with_either, trig_words_seen, trig_words_checked, "fully checked"));
    finish_run();
  end

endmodule
