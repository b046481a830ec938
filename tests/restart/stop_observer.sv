`timescale 1ns/1ps

// Figures of each clock stop in the workload run, compiled as a further top beside loess_tpg_tb

module restart_stop_observer;

  localparam int MAX_STOPS = 64;
  localparam int MAX_ACCEPTS = 8192;
  localparam int EVENT_WORDS = 78;

  // A clk_ro stop is judged on the trigger words from its start to 1 us after the restart
  localparam longint TRIGGER_AFTER_PS = 1000000;

  // Gate outputs, found as in gate_pulse_probe
  wire core_gate;
  wire ro_gate;

`ifdef PROBE_NETLIST
  assign core_gate = loess_tpg_tb.dut.\u_root_core.u_gate.u_cell .GCLK;
  assign ro_gate = loess_tpg_tb.dut.\u_root_ro.u_gate.u_cell .GCLK;
`else
  assign core_gate = loess_tpg_tb.dut.u_root_core.u_gate.gclk;
  assign ro_gate = loess_tpg_tb.dut.u_root_ro.u_gate.gclk;
`endif

  stop_meter #(.NAME("clk_core"), .PERIOD_PS(12475), .MAX_STOPS(MAX_STOPS)) u_core (
    .port_clock     (loess_tpg_tb.clk_core),
    .gate_clock     (core_gate),
    .status         (loess_tpg_tb.pll_lock),
    .stopped        (loess_tpg_tb.core_stopped),
    .bench_stop_ns  (loess_tpg_tb.core_last_stop)
  );

  stop_meter #(.NAME("clk_ro"), .PERIOD_PS(15625), .MAX_STOPS(MAX_STOPS)) u_ro (
    .port_clock     (loess_tpg_tb.clk_ro),
    .gate_clock     (ro_gate),
    .status         (loess_tpg_tb.ser_trained),
    .stopped        (loess_tpg_tb.ro_stopped),
    .bench_stop_ns  (loess_tpg_tb.ro_last_stop)
  );

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // Trigger words at the port

  // trig_valid is read at the falling edge of clk_core, where it holds what the next rising edge takes. In the
  // netlists the outputs change in the time step of the rising edge, so reading them there would race.
  int core_edges = 0;
  int trigger_words = 0;

  // clk_core stops: the bench's segment opened at the restart, and the port's own count
  int core_segment [MAX_STOPS];
  int core_restart_edge [MAX_STOPS];
  int core_port_recovery [MAX_STOPS];
  bit core_restart_seen [MAX_STOPS];
  int core_waiting = -1;

  // clk_ro stops: crossings without a trigger word
  int ro_words_start [MAX_STOPS];
  int ro_edges_start [MAX_STOPS];
  int ro_trigger_missing [MAX_STOPS];
  int ro_window_state [MAX_STOPS];

  initial
    for (int k = 0; k < MAX_STOPS; k++) begin
      core_segment[k] = -1;
      core_restart_edge[k] = -1;
      core_port_recovery[k] = -1;
      core_restart_seen[k] = 1'b0;
      ro_trigger_missing[k] = -1;
      ro_window_state[k] = 0;
    end

  always @(posedge loess_tpg_tb.clk_core)
    core_edges++;

  // The bench opens the restart's segment before it lets the clock run again
  always @(negedge loess_tpg_tb.core_stopped) begin
    automatic int k = u_core.stops - 1;
    if (k >= 0 && k < MAX_STOPS)
      core_segment[k] = loess_tpg_tb.segment_count - 1;
  end

  always @(negedge loess_tpg_tb.clk_core) begin
    automatic int k;
    automatic longint now = now_ps();
    if (loess_tpg_tb.trig_valid === 1'b1)
      trigger_words++;

    // Recovery counted like the bench's, from the restart edge to the edge that launched the first word
    k = u_core.stops - 1;
    if (core_waiting >= 0 && core_waiting != k)
      core_waiting = -1;
    if (k >= 0 && k < MAX_STOPS && !core_restart_seen[k] && u_core.restart_ps[k] >= 0) begin
      core_restart_seen[k] = 1'b1;
      core_restart_edge[k] = core_edges;
      core_waiting = k;
    end else if (core_waiting >= 0 && loess_tpg_tb.trig_valid === 1'b1) begin
      core_port_recovery[core_waiting] = (core_edges - core_restart_edge[core_waiting] + 1) / 2;
      core_waiting = -1;
    end

    // Trigger words across a clk_ro stop, over an even number of edges so that every crossing counts once
    k = u_ro.stops - 1;
    if (k >= 0 && k < MAX_STOPS) begin
      if (ro_window_state[k] == 0) begin
        ro_window_state[k] = 1;
        ro_words_start[k] = trigger_words;
        ro_edges_start[k] = core_edges;
      end else if (ro_window_state[k] == 1 && u_ro.restart_ps[k] >= 0 &&
                   now >= u_ro.restart_ps[k] + TRIGGER_AFTER_PS && (core_edges - ro_edges_start[k]) % 2 == 0) begin
        ro_window_state[k] = 2;
        ro_trigger_missing[k] = (core_edges - ro_edges_start[k]) / 2 - (trigger_words - ro_words_start[k]);
      end
    end
  end

  // ------------------------------------------------------------------------------------------------------------
  // Accepts taken

  // The bench records an accept 1 ns after a rising edge, at most one per edge
  int accepts = 0;
  int accepts_seen = 0;
  int accept_gaps = 0;
  int accept_number [MAX_ACCEPTS];
  longint accept_ps [MAX_ACCEPTS];
  longint first_word_ps [MAX_ACCEPTS];
  longint closed_ps [MAX_ACCEPTS];
  int event_words [MAX_ACCEPTS];
  int event_reads [MAX_ACCEPTS];
  int event_lost [MAX_ACCEPTS];
  int event_repeated [MAX_ACCEPTS];
  int accept_by_number [int];

  always @(negedge loess_tpg_tb.clk_core) begin
    automatic int taken = loess_tpg_tb.accepts_taken;
    if (taken == accepts_seen + 1 && accepts < MAX_ACCEPTS) begin
      automatic int number = loess_tpg_tb.acc_number[loess_tpg_tb.accept_count - 1];
      accept_number[accepts] = number;
      accept_ps[accepts] = now_ps();
      first_word_ps[accepts] = -1;
      closed_ps[accepts] = -1;
      event_words[accepts] = 0;
      event_reads[accepts] = 0;
      event_lost[accepts] = 0;
      event_repeated[accepts] = 0;
      accept_by_number[number] = accepts;
      accepts++;
    end else if (taken != accepts_seen) begin
      accept_gaps++;
    end
    accepts_seen = taken;
  end

  // ------------------------------------------------------------------------------------------------------------
  // Readout words

  // A word is taken when the bench's receive count moves. That happens just before a clk_ro edge, with ro_data,
  // ro_sop and ro_eop still showing the word.
  int words = 0;
  int words_counted = 0;
  int capture_errors = 0;
  int unmatched_events = 0;
  int stray_words = 0;
  longint stray_ps [$];
  int stray_count [$];
  bit in_event = 1'b0;
  int open_accept = -1;
  int open_count = 0;
  longint open_ps = 0;

  function automatic void close_event(longint now);
    if (open_accept < 0) begin
      stray_ps.push_back(now);
      stray_count.push_back(open_count);
    end else begin
      event_reads[open_accept]++;
      if (event_reads[open_accept] == 1) begin
        event_words[open_accept] = open_count;
        first_word_ps[open_accept] = open_ps;
        closed_ps[open_accept] = now;
        event_lost[open_accept] = (open_count < EVENT_WORDS) ? EVENT_WORDS - open_count : 0;
        event_repeated[open_accept] = (open_count > EVENT_WORDS) ? open_count - EVENT_WORDS : 0;
      end else begin
        event_repeated[open_accept] += open_count;
      end
    end
    in_event = 1'b0;
    open_accept = -1;
  endfunction

  // The bench clears its count at time 0, which can be a change when the compiled simulator starts it at random
  always @(loess_tpg_tb.words_received) begin
    automatic int received = loess_tpg_tb.words_received;
    automatic logic [31:0] data = loess_tpg_tb.ro_data;
    automatic logic sop = loess_tpg_tb.ro_sop;
    automatic logic eop = loess_tpg_tb.ro_eop;
    automatic longint now = now_ps();
    if (received != words_counted + 1) begin
      if (received != 0 || words > 0)
        capture_errors++;
      words_counted = received;
    end else begin
      words_counted = received;
      words++;
      take_word(data, sop, eop, now);
    end
  end

  function automatic void take_word(logic [31:0] data, logic sop, logic eop, longint now);
    if (loess_tpg_tb.ro_valid !== 1'b1 || loess_tpg_tb.ro_ready !== 1'b1 || ^{data, sop, eop} === 1'bx)
      capture_errors++;
    else if (sop && eop) begin
      // register reply, never part of an event
    end else if (sop) begin
      automatic int number = int'(data[23:12]);
      if (in_event)
        close_event(now);
      in_event = 1'b1;
      open_count = 1;
      open_ps = now;
      open_accept = -1;
      if (data[31:28] == 4'hA && accept_by_number.exists(number))
        open_accept = accept_by_number[number];
      else
        unmatched_events++;
    end else if (in_event) begin
      open_count++;
      if (eop)
        close_event(now);
    end else begin
      stray_words++;
      stray_ps.push_back(now);
      stray_count.push_back(1);
    end
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // One line per stop

  function automatic string figure(longint value);
    return (value < 0) ? "none" : $sformatf("%0d", value);
  endfunction

  // Start of the next stop of either clock, which ends the span that unmatched words are charged to
  function automatic longint next_begin(longint after);
    longint next = -1;
    for (int k = 0; k < u_core.stops && k < MAX_STOPS; k++)
      if (u_core.begin_ps[k] > after && (next < 0 || u_core.begin_ps[k] < next))
        next = u_core.begin_ps[k];
    for (int k = 0; k < u_ro.stops && k < MAX_STOPS; k++)
      if (u_ro.begin_ps[k] > after && (next < 0 || u_ro.begin_ps[k] < next))
        next = u_ro.begin_ps[k];
    return next;
  endfunction

  // The events held across a stop are those accepted before the restart and not yet read whole when it began
  function automatic string event_figures(longint begin_ps, longint restart_ps);
    int held = 0;
    int read = 0;
    int lost = 0;
    int repeated = 0;
    string mid_event = "no";
    longint span_end = next_begin(begin_ps);
    if (restart_ps < 0)
      return "mid_event=none accepts_taken=none events_read=none words_lost=none words_repeated=none";
    for (int a = 0; a < accepts; a++)
      if (accept_ps[a] < restart_ps && (closed_ps[a] < 0 || closed_ps[a] > begin_ps)) begin
        held++;
        if (event_reads[a] == 1 && event_words[a] == EVENT_WORDS)
          read++;
        if (event_reads[a] == 0)
          lost += EVENT_WORDS;
        lost += event_lost[a];
        repeated += event_repeated[a];
        if (first_word_ps[a] >= 0 && first_word_ps[a] <= begin_ps)
          mid_event = "yes";
      end
    foreach (stray_ps[i])
      if (stray_ps[i] >= begin_ps && (span_end < 0 || stray_ps[i] < span_end))
        repeated += stray_count[i];
    return $sformatf("mid_event=%s accepts_taken=%0d events_read=%0d words_lost=%0d words_repeated=%0d",
                     mid_event, held, read, lost, repeated);
  endfunction

  function automatic string recovery(int clock, int k);
    int segment;
    if (clock == 1)
      return $sformatf("recovery_crossings=%s port_recovery_crossings=-",
                       (ro_window_state[k] == 2) ? $sformatf("%0d", ro_trigger_missing[k]) : "none");
    segment = core_segment[k];
    if (segment < 0 || !loess_tpg_tb.segment_restart[segment] || !loess_tpg_tb.segment_known[segment])
      return $sformatf("recovery_crossings=none port_recovery_crossings=%s", figure(core_port_recovery[k]));
    return $sformatf("recovery_crossings=%s port_recovery_crossings=%s",
                     figure(loess_tpg_tb.segment_recovery[segment]), figure(core_port_recovery[k]));
  endfunction

  function automatic void print_stops(int clock);
    int count = (clock == 0) ? u_core.stops : u_ro.stops;
    string name = "clk_ro";
    if (clock == 0)
      name = "clk_core";
    for (int k = 0; k < count && k < MAX_STOPS; k++) begin
      string gate;
      longint begin_ps = (clock == 0) ? u_core.begin_ps[k] : u_ro.begin_ps[k];
      longint restart_ps = (clock == 0) ? u_core.restart_ps[k] : u_ro.restart_ps[k];
      gate = (clock == 0) ? u_core.stop_figures(k) : u_ro.stop_figures(k);
      $display("STOP %s %0d %s %s %s %s", name, k + 1, gate, recovery(clock, k), event_figures(begin_ps, restart_ps),
               (clock == 0) ? u_core.phase_figures(k) : u_ro.phase_figures(k));
    end
  endfunction

  // Totals of the run, where an event held across two stops counts once
  final begin
    int read;
    int lost;
    int repeated;
    read = 0;
    lost = 0;
    repeated = 0;
    print_stops(0);
    print_stops(1);
    for (int a = 0; a < accepts; a++) begin
      if (event_reads[a] == 1 && event_words[a] == EVENT_WORDS)
        read++;
      if (event_reads[a] == 0)
        lost += EVENT_WORDS;
      lost += event_lost[a];
      repeated += event_repeated[a];
    end
    foreach (stray_count[i])
      repeated += stray_count[i];
    $display("OBSERVER stops_core %0d stops_ro %0d accepts %0d events_read %0d words %0d words_lost %0d %s",
             u_core.stops, u_ro.stops, accepts, read, words, lost,
             $sformatf("words_repeated %0d unmatched_events %0d stray_words %0d capture_errors %0d accept_gaps %0d",
                       repeated, unmatched_events, stray_words, capture_errors, accept_gaps));
  end

endmodule

// Stop timing and gate phases of one clock. A stop starts when the bench has let the port clock fall for the last
// time, or earlier, when the status input fell first (a warned stop). Every phase at the gate output is kept, so
// that each stop can be judged from 500 ns before it starts to 1 us after the restart.

module stop_meter #(
  parameter string NAME = "clk",
  parameter int PERIOD_PS = 10000,
  parameter int MAX_STOPS = 64
) (
  input wire port_clock,
  input wire gate_clock,
  input wire status,
  input wire stopped,
  input var real bench_stop_ns
);

  localparam longint LIMIT_PS = PERIOD_PS / 2;
  localparam longint BEFORE_PS = 500000;
  localparam longint AFTER_PS = 1000000;
  localparam int PORT_HISTORY = 64;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  int stops = 0;
  bit warned [MAX_STOPS];
  longint begin_ps [MAX_STOPS];
  longint fall_ps [MAX_STOPS];
  longint restart_ps [MAX_STOPS];
  longint bench_length_ps [MAX_STOPS];
  int pulses_after_gate [MAX_STOPS];
  bit bench_length_read [MAX_STOPS];

  initial
    for (int k = 0; k < MAX_STOPS; k++) begin
      restart_ps[k] = -1;
      bench_length_ps[k] = -1;
      bench_length_read[k] = 1'b0;
    end

  // Gate output
  longint phase_end_ps [$];
  longint phase_width_ps [$];
  bit phase_high [$];
  longint unknown_ps [$];
  longint gate_rise_ps = -1;
  logic gate_level = 1'b0;
  bit gate_seen = 1'b0;
  longint gate_edge_ps = 0;
  int gate_pulses = 0;

  // Port clock and status
  longint status_fall_ps = -1;
  longint port_rise_ps [PORT_HISTORY];
  int port_rises = 0;
  bit in_stop = 1'b0;

  always @(negedge status)
    status_fall_ps = now_ps();

  always @(posedge port_clock) begin
    port_rise_ps[port_rises % PORT_HISTORY] = now_ps();
    port_rises++;
    if (in_stop) begin
      in_stop = 1'b0;
      restart_ps[stops - 1] = now_ps();
    end
  end

  // The bench updates its stop length at the restart edge, so it is read at the falling edge after it
  always @(negedge port_clock)
    if (stops > 0 && stops <= MAX_STOPS && restart_ps[stops - 1] >= 0 && !bench_length_read[stops - 1]) begin
      bench_length_read[stops - 1] = 1'b1;
      bench_length_ps[stops - 1] = longint'(bench_stop_ns * 1000.0);
    end

  // The stop flag rises in the time step of the port clock's last falling edge. Port pulses that rose after the
  // gate's last rising edge show that the gate closed first.
  always @(posedge stopped) begin
    if (stops < MAX_STOPS) begin
      automatic int after = 0;
      for (int i = 0; i < PORT_HISTORY && i < port_rises; i++)
        if (port_rise_ps[(port_rises - 1 - i) % PORT_HISTORY] > gate_rise_ps)
          after++;
      warned[stops] = (status === 1'b0);
      fall_ps[stops] = now_ps();
      begin_ps[stops] = (warned[stops] && status_fall_ps >= 0) ? status_fall_ps : now_ps();
      pulses_after_gate[stops] = after;
    end
    stops++;
    in_stop = 1'b1;
  end

  // Gate output phases
  // A level change that leaves the output where it was is a pulse of no width, kept as a phase of width 0. Unknown
  // levels before the first whole pulse come from the gate latch starting at X and restart the measurement.

  function automatic void add_phase(longint now, longint width, bit high);
    phase_end_ps.push_back(now);
    phase_width_ps.push_back(width);
    phase_high.push_back(high);
  endfunction

  always @(gate_clock) begin
    automatic longint now = now_ps();
    if (gate_clock !== 1'b0 && gate_clock !== 1'b1) begin
      if (gate_pulses > 0)
        unknown_ps.push_back(now);
      else
        gate_seen = 1'b0;
    end else if (!gate_seen) begin
      gate_seen = 1'b1;
      gate_level = gate_clock;
      gate_edge_ps = now;
    end else if (gate_clock == gate_level) begin
      add_phase(now, 0, !gate_clock);
    end else begin
      if (gate_clock) begin
        if (gate_pulses > 0)
          add_phase(now, now - gate_edge_ps, 1'b0);
        gate_pulses++;
        gate_rise_ps = now;
      end else if (gate_pulses > 0) begin
        add_phase(now, now - gate_edge_ps, 1'b1);
      end
      gate_level = gate_clock;
      gate_edge_ps = now;
    end
  end

  // Figures of stop k
  function automatic string nanoseconds(longint value_ps);
    return (value_ps < 0) ? "none" : $sformatf("%0.3f", value_ps / 1000.0);
  endfunction

  function automatic string stop_figures(int k);
    longint length = (restart_ps[k] >= 0) ? restart_ps[k] - fall_ps[k] : -1;
    string kind = "unwarned";
    string warning = "-";
    if (warned[k]) begin
      kind = "warned";
      warning = nanoseconds(fall_ps[k] - begin_ps[k]);
    end
    return $sformatf("%s warn_ns=%s length_ns=%s bench_length_ns=%s port_pulses_after_gate=%0d", kind, warning,
                     nanoseconds(length), nanoseconds(bench_length_ps[k]), pulses_after_gate[k]);
  endfunction

  function automatic string phase_figures(int k);
    longint first = begin_ps[k] - BEFORE_PS;
    longint last = restart_ps[k] + AFTER_PS;
    longint min_high = -1;
    longint min_low = -1;
    longint reopen = -1;
    int unknown = 0;
    if (restart_ps[k] < 0)
      return $sformatf("reopen_ns=none min_high_ns=none min_low_ns=none limit_ns=%0.3f unknown=none",
                       LIMIT_PS / 1000.0);
    foreach (phase_end_ps[i])
      if (phase_end_ps[i] >= first && phase_end_ps[i] <= last) begin
        if (phase_high[i] && (min_high < 0 || phase_width_ps[i] < min_high))
          min_high = phase_width_ps[i];
        if (!phase_high[i] && (min_low < 0 || phase_width_ps[i] < min_low))
          min_low = phase_width_ps[i];
        // the low phase that a rising edge ends is counted at that edge
        if (!phase_high[i] && phase_width_ps[i] > 0 && phase_end_ps[i] >= restart_ps[k] && reopen < 0)
          reopen = phase_end_ps[i] - restart_ps[k];
      end
    foreach (unknown_ps[i])
      if (unknown_ps[i] >= first && unknown_ps[i] <= last)
        unknown++;
    return $sformatf("reopen_ns=%s min_high_ns=%s min_low_ns=%s limit_ns=%0.3f unknown=%0d", nanoseconds(reopen),
                     nanoseconds(min_high), nanoseconds(min_low), LIMIT_PS / 1000.0, unknown);
  endfunction

endmodule
