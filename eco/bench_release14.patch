diff -ruN a/tb/loess_tpg_tb.sv b/tb/loess_tpg_tb.sv
--- a/tb/loess_tpg_tb.sv	2026-12-22 00:39:28.664953083 +0000
+++ b/tb/loess_tpg_tb.sv	2026-12-22 00:39:28.667970712 +0000
@@ -455,6 +455,8 @@
   localparam int ACCEPT_BURST = 2;
   localparam int ACCEPT_FORCED = 3;
   localparam int ACCEPT_TARGET = 4;
+  localparam int ACCEPT_LIMIT = 5;
+  localparam int ACCEPT_EDGE = 6;
 
   localparam int READY_HIGH = 0;
   localparam int READY_RANDOM = 1;
@@ -472,6 +474,13 @@
   int accept_last_crossing;
   int accept_target;
   bit accept_hold;
+  // Trigger system at the TR1 to TR3 limit. The first accept of a burst goes in limit_start_half and the others in
+  // limit_run_half, and accepts go on for limit_reaction cycles after trig_busy is seen.
+  bit limit_start_half;
+  bit limit_run_half;
+  int limit_reaction;
+  bit limit_single;
+  bit limit_burst_first;
   bit expect_drops;
   bit ecr_request;
   int bc0_next;
@@ -528,10 +537,40 @@
     return value;
   endfunction
 
-  function automatic bit accept_wanted(int edge_index, int crossing);
+  function automatic bit limit_accept_wanted(int edge_index, bit frame, int crossing);
+    if (busy_streak && edge_index > busy_streak_edge + limit_reaction) begin
+      limit_burst_first = 1'b1;
+      if (limit_single)
+        accept_mode = ACCEPT_OFF;
+      return 1'b0;
+    end
+    if (crossing == accept_last_crossing || crossing == bc0_next || ecr_request)
+      return 1'b0;
+    if (frame != (limit_burst_first ? limit_start_half : limit_run_half))
+      return 1'b0;
+    limit_burst_first = 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic bit accept_wanted(int edge_index, bit frame, int crossing);
     bit tr3_ok;
     if (accept_mode == ACCEPT_OFF || accept_hold)
       return 1'b0;
+    if (accept_mode == ACCEPT_LIMIT)
+      return limit_accept_wanted(edge_index, frame, crossing);
+    // ACCEPT_EDGE takes accept_target as an edge index, in either half
+    if (accept_mode == ACCEPT_EDGE) begin
+      if (edge_index < accept_target)
+        return 1'b0;
+      accept_mode = ACCEPT_OFF;
+      if (edge_index > accept_target || crossing == accept_last_crossing) begin
+        fail($sformatf("bench: accept for edge %0d could not be sent", accept_target));
+        return 1'b0;
+      end
+      return 1'b1;
+    end
+    if (!frame)
+      return 1'b0;
     if (accept_mode == ACCEPT_TARGET) begin
       if (crossing < accept_target)
         return 1'b0;
@@ -618,7 +657,7 @@
       command = FC_ECR;
       ecr_request = 1'b0;
       event_number = 0;
-    end else if (frame && accept_wanted(e, port_crossing)) begin
+    end else if (accept_wanted(e, frame, port_crossing)) begin
       command = FC_ACCEPT;
       record_accept(e, port_crossing);
     end else if (packet_queue.size() > 0 && packet_gap_left == 0) begin
@@ -651,7 +690,11 @@
 
   bit judge_core;
   bit core_must_be_closed;
+  // Case named by the closed-gate checks
+  string closed_reason;
   int core_closed_edges_left;
+  // Set when rst_ref_n rises, until trig_busy is first seen low
+  bit core_reopen_pending;
   bit core_busy_must_be_high;
   int core_reset_edges;
   int last_trig_crossing;
@@ -874,6 +917,10 @@
       trig_words_error_checked++;
   endfunction
 
+  function automatic string closed_case();
+    return (closed_reason == "") ? "" : $sformatf(" (%s)", closed_reason);
+  endfunction
+
   function automatic void core_pre_edge();
     logic valid = trig_valid;
     logic busy = trig_busy;
@@ -902,9 +949,14 @@
     if (core_reset_edges > 0 && (valid || !busy))
       fail($sformatf("trig_valid=%b trig_busy=%b during core reset", valid, busy));
     if ((core_must_be_closed || core_closed_edges_left > 0) && (valid || !busy))
-      fail($sformatf("trig_valid=%b trig_busy=%b while the core gate must be closed", valid, busy));
+      fail($sformatf("trig_valid=%b trig_busy=%b while the core gate must be closed%s", valid, busy,
+                     closed_case()));
     if (core_closed_edges_left > 0)
       core_closed_edges_left--;
+    if (core_reopen_pending && valid)
+      fail($sformatf("trig_valid with trig_busy=%b before the core gate reopened%s", busy, closed_case()));
+    if (!busy)
+      core_reopen_pending = 1'b0;
     if (core_busy_must_be_high && !busy)
       fail("trig_busy low while a BIST is pending or running");
     if (valid && taps_known)
@@ -1061,7 +1113,7 @@
     if (ro_reset_edges > 0 && valid)
       fail("ro_valid during readout reset");
     if ((ro_must_be_closed || ro_closed_edges_left > 0) && valid)
-      fail("ro_valid while the readout gate must be closed");
+      fail($sformatf("ro_valid while the readout gate must be closed%s", closed_case()));
     if (ro_closed_edges_left > 0)
       ro_closed_edges_left--;
     if (rx_cut_request) begin
@@ -1827,6 +1879,9 @@
     register_write(ADDR_FG_THRESHOLD, 16'(random_range(20000, 60000)));
   endtask
 
+  // Top of the supported ACCEPT_LATENCY range (TR2)
+  localparam int LATENCY_TOP = 149;
+
   task automatic set_latency(int latency);
     register_write(ADDR_ACCEPT_LATENCY, 16'(latency));
     wait_core_edges(8);
@@ -3086,7 +3141,7 @@
     wait_drained(20000);
 
     // rows written before the end of the BIST are stale, and the first event carries the dropped flag
-    set_latency(160);
+    set_latency(LATENCY_TOP);
     accept_now();
     wait_crossings(200);
     set_latency(20);
@@ -3126,18 +3181,19 @@
     ready_mode = READY_HIGH;
     accept_burst(10, 40);
     accept_burst(64, 40);
-    accept_burst(160, 60);
+    accept_burst(LATENCY_TOP, 60);
     accept_burst(10, 3);
 
-    // at 160 crossings one queued accept is enough for busy, which must follow within 4 cycles of the capture
-    set_latency(160);
-    wait_crossings(170);
+    // at the top of the range one queued accept is enough for busy, which must follow within 4 cycles of the capture
+    set_latency(LATENCY_TOP);
+    wait_crossings(LATENCY_TOP + 10);
     for (int i = 0; i < 3; i++) begin
       int id = accept_count;
       accept_now();
       wait_core_edges(8);
       if (!edge_busy[acc_edge[id] + 5])
-        fail($sformatf("trig_busy low 4 cycles after an accept at latency 160 (accept at edge %0d)", acc_edge[id]));
+        fail($sformatf("trig_busy low 4 cycles after an accept at latency %0d (accept at edge %0d)", LATENCY_TOP,
+                       acc_edge[id]));
       wait_drained(20000);
       wait_crossings(20);
     end
@@ -3160,7 +3216,7 @@
     wait_drained(60000);
 
     // slow receiver with accepts near the age limit
-    set_latency(150);
+    set_latency(LATENCY_TOP);
     ready_mode = READY_RANDOM;
     ready_per_mille = 300;
     accept_mode = ACCEPT_BURST;
@@ -3359,6 +3415,539 @@
   endtask
 
   // ------------------------------------------------------------------------------------------------------------
+  // Run 10: accept bursts at the TR3 limit over the latency range
+
+  // The first 20 mismatches are printed, so every case also ends with a note of its own result
+  function automatic string case_result(int errors_before);
+    if (error_count == errors_before)
+      return "passed";
+    return $sformatf("FAILED with %0d mismatches", error_count - errors_before);
+  endfunction
+
+  function automatic string half_name(bit half);
+    return half ? "first" : "second";
+  endfunction
+
+  // With single set, one burst from an idle block, and otherwise bursts that resume whenever trig_busy falls
+  task automatic limit_burst(int latency, bit start_half, bit run_half, int reaction, bit single, int crossings);
+    int first_id;
+    int errors_before;
+    int busy_edge = -1;
+    int count;
+    int last_edge;
+    string pattern;
+    wait_drained(60000);
+    wait_not_busy(5000);
+    first_id = accept_count;
+    errors_before = error_count;
+    limit_start_half = start_half;
+    limit_run_half = run_half;
+    limit_reaction = reaction;
+    limit_single = single;
+    limit_burst_first = 1'b1;
+    accept_mode = ACCEPT_LIMIT;
+    for (int t = 0; t < crossings && accept_mode == ACCEPT_LIMIT; t++)
+      wait_crossings(1);
+    accept_mode = ACCEPT_OFF;
+    wait_drained(60000);
+
+    // summary
+    count = accept_count - first_id;
+    if (start_half == run_half)
+      pattern = $sformatf("%s halves", half_name(run_half));
+    else
+      pattern = $sformatf("a %s half, then %s halves", half_name(start_half), half_name(run_half));
+    pattern = $sformatf("latency %0d, %s, %0d cycles after busy%s", latency, pattern, reaction,
+                        single ? "" : ", sustained");
+    if (count == 0) begin
+      fail($sformatf("bench: no accept sent (%s)", pattern));
+      return;
+    end
+    last_edge = acc_edge[accept_count - 1];
+    for (int e = acc_edge[first_id]; e < core_edges && busy_edge < 0; e++)
+      if (edge_busy[e])
+        busy_edge = e;
+    if (single && (busy_edge < 0 || last_edge < busy_edge + reaction - 1))
+      fail($sformatf("bench: burst ended before the TR3 limit (%s)", pattern));
+    note($sformatf("%s: %0d accepts, trig_busy seen %0d cycles after the first, last accept %0d cycles after it, %s",
+                   pattern, count, busy_edge - acc_edge[first_id], last_edge - busy_edge, case_result(errors_before)));
+  endtask
+
+  // Each build ahead of an event adds about 20 crossings to its age, so the oldest reads come at the top of each band
+  // of the age rule (L mod 20 = 9), and those latencies get the other patterns too. Every burst waits for the readout
+  // to drain, so the list is kept short enough for the bench's edge tables (1.6 ms).
+  task automatic run_age_burst();
+    int latencies [28] = '{10, 20, 29, 39, 48, 49, 58, 64, 67, 69, 78, 86, 88, 89, 97, 105, 107, 109, 116, 124, 127,
+                           129, 135, 143, 146, 147, 148, LATENCY_TOP};
+    configure_trigger(1'b0);
+    ready_mode = READY_HIGH;
+    foreach (latencies[i]) begin
+      int latency = latencies[i];
+      set_latency(latency);
+      wait_crossings(latency + 10);
+      limit_burst(latency, 1'b1, 1'b1, 4, 1'b1, 40);
+      limit_burst(latency, 1'b0, 1'b1, 4, 1'b1, 40);
+      if (latency % 20 == 9) begin
+        limit_burst(latency, 1'b0, 1'b0, 4, 1'b1, 40);
+        limit_burst(latency, 1'b1, 1'b1, 3, 1'b1, 40);
+        limit_burst(latency, 1'b0, 1'b1, 4, 1'b0, 150);
+        limit_burst(latency, 1'b0, 1'b1, 3, 1'b0, 200);
+      end
+    end
+    expect_register(ADDR_CNT_EVENTS, 16'(accepts_taken), "CNT_EVENTS");
+    expect_quiet_counters("age_burst");
+  endtask
+
+  // ------------------------------------------------------------------------------------------------------------
+  // Run 11: trig_busy through a gate closure right after an accept
+
+  // pll_lock falls 3 ns after a clk_ref edge, and delay counts the core edges from the next one to the last gated
+  // edge. The gate closes with the clock running and opens again at once, so clk_core keeps its phase against clk_ref
+  // for the case that follows. trig_busy must be low before.
+  task automatic measure_warned_closure(output int delay);
+    int s = segment_count - 1;
+    int warned_crossing;
+    int fall_edge;
+    int closed_edge = -1;
+    delay = 0;
+    accept_hold = 1'b1;
+    @(posedge clk_ref);
+    #(3.0);
+    pll_lock = 1'b0;
+    fall_edge = core_edges;
+    warned_crossing = port_crossing;
+    while (closed_edge < 0 && core_edges < fall_edge + 40) begin
+      wait_core_edges(1);
+      for (int e = fall_edge; e < core_edges && closed_edge < 0; e++)
+        if (edge_busy[e])
+          closed_edge = e;
+    end
+    if (closed_edge < 0)
+      fail("bench: the core gate did not close within 40 edges of pll_lock falling");
+    else
+      delay = closed_edge - 1 - fall_edge;
+    core_must_be_closed = 1'b1;
+    #(100.0);
+    segment_last_high[s] = edge_crossing[core_edges - 1];
+    segment_last_low[s] = warned_crossing - 2;
+    open_segment(1'b1);
+    core_must_be_closed = 1'b0;
+    core_closed_edges_left = REOPEN_EDGES;
+    pll_lock = 1'b1;
+    accept_hold = 1'b0;
+    wait_not_busy(5000);
+    for (int t = 0; t < 40 && !segment_known[s + 1]; t++)
+      wait_crossings(1);
+    if (!segment_known[s + 1])
+      fail("no trig_word within 40 crossings of the reopening after pll_lock rose");
+  endtask
+
+  // One accept captured at edge a, and the gate closes after edge a + after, either because clk_core stops there or
+  // because pll_lock fell in time. The four cycles of the reflection rule are port cycles, so trig_busy must be high
+  // at every port edge from a + 4 on, through the closure and the reopening.
+  task automatic busy_across_closure(bit warned, int after, string rule);
+    int s;
+    int accept_edge;
+    int low_count = 0;
+    int first_low = -1;
+    string what = $sformatf("%s, %s after edge a+%0d", rule, warned ? "gate closed by pll_lock" :
+                            "clk_core stopped", after);
+    if (!warned) begin
+      after_core_edge();
+      accept_edge = core_edges + (edge_frame[core_edges] ? 2 : 1);
+      accept_target = accept_edge;
+      accept_mode = ACCEPT_EDGE;
+      while (core_edges < accept_edge + after)
+        @(posedge clk_core);
+      #(DRIVE_DELAY + 1.0);
+      core_stop_cut = edge_frame[accept_edge + after];
+      stop_core(1'b0, 0.0, 518.0);
+      core_stop_cut = 1'b0;
+    end else begin
+      int delay;
+      measure_warned_closure(delay);
+      @(posedge clk_ref);
+      #(3.0);
+      pll_lock = 1'b0;
+      accept_edge = core_edges + delay - after;
+      accept_target = accept_edge;
+      accept_mode = ACCEPT_EDGE;
+      wait (accept_mode == ACCEPT_OFF);
+      stop_core(1'b1, 250.0, 400.0);
+    end
+    s = segment_count - 1;
+    if (acc_edge[accept_count - 1] != accept_edge) begin
+      fail($sformatf("bench: accept not captured at edge %0d (%s)", accept_edge, what));
+      return;
+    end
+
+    for (int t = 0; t < 40 && !segment_known[s]; t++)
+      wait_crossings(1);
+    if (!segment_known[s])
+      fail($sformatf("no trig_word within 40 crossings of the restart (%s)", what));
+    wait_core_edges(8);
+
+    // trig_busy from a + 4 on
+    for (int e = accept_edge + 4; e < core_edges; e++)
+      if (!edge_busy[e]) begin
+        if (first_low < 0)
+          first_low = e;
+        low_count++;
+      end
+    if (low_count > 0) begin
+      int distance = first_low - segment_start_edge[s];
+      fail($sformatf("trig_busy low at %0d port edge%s, the first %0d cycles after an accept at edge %0d and %s (%s)",
+                     low_count, (low_count == 1) ? "" : "s", first_low - accept_edge, accept_edge,
+                     (distance < 0) ? $sformatf("%0d edges before clk_core restarted", -distance) :
+                     $sformatf("%0d edges after clk_core restarted", distance), what));
+    end else
+      note($sformatf("trig_busy high from 4 cycles after the accept to %0d edges after the restart (%s)",
+                     core_edges - segment_start_edge[s], what));
+  endtask
+
+  // ro_ready is high until one more event has arrived
+  task automatic release_one_event();
+    int complete = events_complete;
+    ready_mode = READY_HIGH;
+    for (int t = 0; t < 4000 && events_complete == complete; t++)
+      @(posedge clk_ro);
+    ready_mode = READY_LOW;
+  endtask
+
+  task automatic run_reopen_busy();
+    string rule;
+    configure_trigger(1'b0);
+
+    // room rule: with ro_ready low, eight events wait (F - P = 5) and a ninth accept makes F - P = 4
+    set_latency(64);
+    wait_crossings(74);
+    ready_mode = READY_LOW;
+    for (int i = 0; i < 8; i++) begin
+      accept_now();
+      wait_crossings(25);
+    end
+    for (int warned = 0; warned < 2; warned++)
+      for (int after = 1; after <= 4; after++) begin
+        wait_not_busy(5000);
+        busy_across_closure(warned[0], after, "room rule at latency 64");
+        release_one_event();
+      end
+    ready_mode = READY_HIGH;
+    wait_drained(60000);
+
+    // age rule: one event outstanding at the top of the range
+    set_latency(LATENCY_TOP);
+    wait_crossings(LATENCY_TOP + 10);
+    rule = $sformatf("age rule at latency %0d", LATENCY_TOP);
+    for (int warned = 0; warned < 2; warned++)
+      for (int after = 1; after <= 4; after++) begin
+        wait_drained(20000);
+        wait_not_busy(5000);
+        busy_across_closure(warned[0], after, rule);
+      end
+    wait_drained(20000);
+    expect_register(ADDR_CNT_EVENTS, 16'(accepts_taken), "CNT_EVENTS");
+    expect_quiet_counters("reopen_busy");
+  endtask
+
+  // ------------------------------------------------------------------------------------------------------------
+  // Run 12: ref resets while a clock is stopped
+
+  // trig_valid returns within 21 crossings of the rise of rst_ref_n, or of the restart when that comes later
+  localparam int REF_RECOVERY_CROSSINGS = 21;
+
+  task automatic check_ref_recovery(int segment, int from_edge, int limit, string what, output int recovery);
+    recovery = -1;
+    for (int t = 0; t < 60 && !segment_known[segment]; t++)
+      wait_crossings(1);
+    if (!segment_known[segment]) begin
+      fail($sformatf("no trig_word within 60 crossings of the reopening (%s)", what));
+      return;
+    end
+    recovery = (crossing_edge[segment_first[segment]] + TRIG_LATENCY - from_edge + 1) / 2;
+    if (recovery > limit)
+      fail($sformatf("trig_valid back %0d crossings after the ref reset, limit %0d (%s)", recovery, limit, what));
+  endtask
+
+  // clk_core stops without warning after the fifth byte of a write packet, so the sixth comes at the second edge of
+  // the restarted clock, where the gate must still be closed. The packet writes INJECT_ROW, which changes nothing
+  // while INJECT is not armed, so a wrong write shows in the read-back alone. The ref reset falls fall_ns after the
+  // last edge and lasts hold_ns, and the clock runs again restart_ns after the last edge.
+  task automatic ref_reset_in_core_stop(real fall_ns, real hold_ns, real restart_ns);
+    int s = segment_count - 1;
+    int errors_before = error_count;
+    int reference_edge;
+    int recovery;
+    realtime last_edge;
+    logic [7:0] bytes [$];
+    logic [15:0] row = register_shadow[ADDR_INJECT_ROW];
+    logic [15:0] data;
+    string what = $sformatf("%s, rst_ref_n low from %0.0f to %0.0f ns after its last edge, restart at %0.0f ns",
+                            "clk_core stopped", fall_ns, fall_ns + hold_ns, restart_ns);
+    // The accepts around the restart do not look at trig_busy, so the buffer must have room for them
+    accept_hold = 1'b1;
+    while (near_bc0(150) || pending_events.size() > 3)
+      #(500.0);
+
+    // five bytes, then the stop
+    after_core_edge();
+    payload_bytes(packet_payload(OP_WRITE, ADDR_INJECT_ROW, row ^ 16'h00A5), bytes);
+    queue_packet(bytes);
+    wait_core_edges(5);
+    #(DRIVE_DELAY + 1.0);
+    core_stop_cut = edge_frame[core_edges];
+    core_stop_request = 1'b1;
+    @(posedge clk_core);
+    last_edge = $realtime;
+    closed_reason = what;
+
+    // ref reset and restart
+    fork
+      begin
+        #(last_edge + fall_ns - $realtime);
+        rst_ref_n = 1'b0;
+        repeat (2)
+          @(posedge clk_ro);
+        #(DRIVE_DELAY + 1.0);
+        ro_must_be_closed = 1'b1;
+        #(last_edge + fall_ns + hold_ns - $realtime);
+        rst_ref_n = 1'b1;
+        reference_edge = core_edges;
+        ro_must_be_closed = 1'b0;
+        ro_closed_edges_left = REOPEN_EDGES;
+      end
+      begin
+        wait (core_stopped);
+        core_stop_cut = 1'b0;
+        segment_last_high[s] = last_whole_crossing();
+        segment_last_low[s] = segment_last_high[s];
+        if (packet_queue.size() != 1)
+          fail($sformatf("bench: %0d packet bytes left at the stop, not one", packet_queue.size()));
+        #(last_edge + restart_ns - core_low - $realtime);
+        open_segment(1'b1);
+        if (rst_ref_n === 1'b0) begin
+          core_must_be_closed = 1'b1;
+          core_stop_request = 1'b0;
+          wait (rst_ref_n === 1'b1);
+          core_must_be_closed = 1'b0;
+        end else
+          core_stop_request = 1'b0;
+        core_closed_edges_left = REOPEN_EDGES;
+      end
+    join
+    accept_hold = 1'b0;
+
+    // after the reopening
+    check_ref_recovery(s + 1, reference_edge, REF_RECOVERY_CROSSINGS, what, recovery);
+    closed_reason = "";
+    accept_across_restart();
+    accept_first_after_restart();
+    wait_not_busy(20000);
+    register_read(ADDR_INJECT_ROW, data);
+    if (data != row)
+      fail($sformatf("INJECT_ROW %04h after a packet whose last byte came while the gate was closed, %s %04h (%s)",
+                     data, "expected", row, what));
+    note($sformatf("%s: trig_valid back %0d crossings after the ref reset, %s", what, recovery,
+                   case_result(errors_before)));
+  endtask
+
+  // clk_ro stops without warning in mid-event, with a word presented, and the ref reset falls fall_ns after its
+  // last edge. clk_core runs on, so its gate closes and reopens as for a ref reset alone.
+  task automatic ref_reset_in_ro_stop(real fall_ns, real hold_ns, real restart_ns);
+    int s = segment_count - 1;
+    int errors_before = error_count;
+    int reference_edge;
+    int recovery;
+    realtime last_edge;
+    string what = $sformatf("%s, rst_ref_n low from %0.0f to %0.0f ns after its last edge, restart at %0.0f ns",
+                            "clk_ro stopped", fall_ns, fall_ns + hold_ns, restart_ns);
+    while (near_bc0(150))
+      #(500.0);
+
+    // word presented at the stop
+    ready_mode = READY_HIGH;
+    if (pending_events.size() == 0)
+      accept_now();
+    for (int t = 0; t < 4000 && !(rx_in_packet && rx_words.size() >= 10 && rx_words.size() < 60); t++)
+      @(posedge clk_ro);
+    accept_hold = 1'b1;
+    @(posedge clk_ro);
+    last_edge = $realtime;
+    #(DRIVE_DELAY + 1.0);
+    if (ro_valid !== 1'b1 || !rx_in_packet)
+      fail($sformatf("bench: no event word presented when clk_ro stops (%s)", what));
+    ro_stop_request = 1'b1;
+    closed_reason = what;
+
+    // ref reset and restart
+    fork
+      begin
+        #(last_edge + fall_ns - $realtime);
+        rst_ref_n = 1'b0;
+        segment_last_low[s] = port_crossing - 1;
+        wait_core_edges(4);
+        core_must_be_closed = 1'b1;
+        segment_last_high[s] = port_crossing;
+        #(last_edge + fall_ns + hold_ns - $realtime);
+        rst_ref_n = 1'b1;
+        reference_edge = core_edges;
+        open_segment(1'b1);
+        core_must_be_closed = 1'b0;
+        core_closed_edges_left = REOPEN_EDGES;
+      end
+      begin
+        wait (ro_stopped);
+        #(last_edge + restart_ns - ro_low - $realtime);
+        if (rst_ref_n === 1'b0) begin
+          ro_must_be_closed = 1'b1;
+          ro_stop_request = 1'b0;
+          wait (rst_ref_n === 1'b1);
+          ro_must_be_closed = 1'b0;
+        end else
+          ro_stop_request = 1'b0;
+        ro_closed_edges_left = REOPEN_EDGES;
+      end
+    join
+    accept_hold = 1'b0;
+    ready_mode = READY_RANDOM;
+
+    // after the reopening
+    check_ref_recovery(s + 1, reference_edge, REF_RECOVERY_CROSSINGS, what, recovery);
+    closed_reason = "";
+    wait_not_busy(20000);
+    note($sformatf("%s: trig_valid back %0d crossings after the ref reset, %s", what, recovery,
+                   case_result(errors_before)));
+  endtask
+
+  // A ref reset shorter than five clk_ref cycles leaves the monitors watching, so trig_valid comes back sooner
+  localparam real REF_SHORT_NS = 125.0;
+  localparam int REF_SHORT_RECOVERY_CROSSINGS = 12;
+
+  // Both clocks run and an event is being read out. rst_ref_n falls phase_ns after a clk_ref edge and stays low for
+  // hold_ns. Each gate may pass three more edges of its clock, so the outputs are judged from the fourth one on.
+  task automatic ref_reset_running(real phase_ns, real hold_ns);
+    int s = segment_count - 1;
+    int errors_before = error_count;
+    int events_before = events_complete;
+    int limit = (hold_ns < REF_SHORT_NS) ? REF_SHORT_RECOVERY_CROSSINGS : REF_RECOVERY_CROSSINGS;
+    int reference_edge;
+    int recovery;
+    string what = $sformatf("clocks running, rst_ref_n low for %0.0f ns from %0.0f ns after a clk_ref edge",
+                            hold_ns, phase_ns);
+    // trig_valid is judged up to the first trig_busy low after the rise, so the room and age rules must stay clear
+    while (near_bc0(150) || pending_events.size() > 3)
+      #(500.0);
+
+    // event in flight
+    for (int t = 0; t < 4000 && !(rx_in_packet && rx_words.size() >= 10 && rx_words.size() < 60); t++) begin
+      if (pending_events.size() == 0 && !rx_in_packet)
+        accept_now();
+      @(posedge clk_ro);
+    end
+    if (!rx_in_packet)
+      fail($sformatf("bench: no event in flight at the ref reset (%s)", what));
+
+    // Accepts stop two edges ahead, because an accept captured after the fall may be lost with the gate closing
+    accept_hold = 1'b1;
+    wait_core_edges(2);
+    @(posedge clk_ref);
+    #(phase_ns);
+    rst_ref_n = 1'b0;
+    closed_reason = what;
+    segment_last_low[s] = port_crossing - 1;
+
+    // closed from the fourth edge
+    fork
+      begin
+        wait_core_edges(3);
+        segment_last_high[s] = port_crossing;
+        if (rst_ref_n === 1'b0)
+          core_must_be_closed = 1'b1;
+      end
+      begin
+        repeat (3)
+          @(posedge clk_ro);
+        if (rst_ref_n === 1'b0)
+          ro_must_be_closed = 1'b1;
+      end
+      begin
+        #(hold_ns);
+      end
+    join
+    if (!core_must_be_closed || !ro_must_be_closed)
+      fail($sformatf("bench: ref reset shorter than three clock edges (%s)", what));
+    rst_ref_n = 1'b1;
+    reference_edge = core_edges;
+    open_segment(1'b1);
+    core_must_be_closed = 1'b0;
+    core_closed_edges_left = REOPEN_EDGES;
+    core_reopen_pending = 1'b1;
+    ro_must_be_closed = 1'b0;
+    ro_closed_edges_left = REOPEN_EDGES;
+    accept_hold = 1'b0;
+
+    // after the reopening
+    check_ref_recovery(s + 1, reference_edge, limit, what, recovery);
+    accept_across_restart();
+    accept_first_after_restart();
+    wait_not_busy(20000);
+    closed_reason = "";
+    note($sformatf("%s: trig_valid back %0d crossings after the ref reset (limit %0d), %0d events read, %s", what,
+                   recovery, limit, events_complete - events_before, case_result(errors_before)));
+  endtask
+
+  task automatic run_ref_stop();
+    // 50 ns is shorter than the four-cycle minimum pulse
+    real holds [10] = '{50.0, 100.0, 120.0, 150.0, 180.0, 200.0, 210.0, 225.0, 250.0, 400.0};
+    real phases [3] = '{3.0, 11.0, 20.0};
+    real falls [6] = '{5.0, 31.0, 55.0, 75.0, 100.0, 130.0};
+    configure_trigger(1'b0);
+    set_latency(20);
+    start_orbit(4);
+    wait_crossings(40);
+    ready_mode = READY_RANDOM;
+    ready_per_mille = 900;
+    accept_mode = ACCEPT_RANDOM;
+    accept_per_mille = 10;
+
+    // clk_core, restart while rst_ref_n is low, then after it has risen
+    foreach (falls[i]) begin
+      wait_crossings(random_range(60, 120));
+      ref_reset_in_core_stop(falls[i], 585.0, 345.0);
+    end
+    wait_crossings(80);
+    ref_reset_in_core_stop(31.0, 150.0, 210.0);
+    wait_crossings(80);
+    ref_reset_in_core_stop(31.0, 150.0, 260.0);
+
+    // clk_ro, the same
+    foreach (falls[i]) begin
+      wait_crossings(random_range(60, 120));
+      ref_reset_in_ro_stop(falls[i], 585.0, 345.0);
+    end
+    wait_crossings(80);
+    ref_reset_in_ro_stop(31.0, 150.0, 210.0);
+    wait_crossings(80);
+    ref_reset_in_ro_stop(31.0, 150.0, 260.0);
+
+    // both clocks running
+    foreach (holds[i])
+      foreach (phases[j]) begin
+        wait_crossings(random_range(30, 60));
+        ref_reset_running(phases[j], holds[i]);
+      end
+
+    wait_crossings(100);
+    accept_mode = ACCEPT_OFF;
+    ready_mode = READY_HIGH;
+    wait_drained(60000);
+    if (events_complete != accepts_taken)
+      fail($sformatf("%0d events read, %0d accepts taken", events_complete, accepts_taken));
+    expect_register(ADDR_CNT_EVENTS, 16'(accepts_taken), "CNT_EVENTS");
+    expect_quiet_counters("ref_stop");
+  endtask
+
+  // ------------------------------------------------------------------------------------------------------------
   // Run driven by another top
 
   // Another top compiled beside the bench runs its own cases through the bench's tasks, from external_ready until it
@@ -3487,7 +4076,9 @@
     judge_core = 1'b0;
     judge_ro = 1'b0;
     core_must_be_closed = 1'b0;
+    closed_reason = "";
     core_closed_edges_left = 0;
+    core_reopen_pending = 1'b0;
     core_busy_must_be_high = 1'b0;
     core_reset_edges = 0;
     ro_must_be_closed = 1'b0;
@@ -3521,6 +4112,8 @@
       "bist": watchdog_ns = 600000.0;
       "errors": watchdog_ns = 800000.0;
       "counters": watchdog_ns = 1600000.0;
+      "age_burst": watchdog_ns = 1500000.0;
+      "ref_stop": watchdog_ns = 800000.0;
       default: watchdog_ns = 400000.0;
     endcase
     fork
@@ -3543,6 +4136,9 @@
       "latency": run_latency();
       "orbit": run_orbit();
       "counters": run_counters();
+      "age_burst": run_age_burst();
+      "reopen_busy": run_reopen_busy();
+      "ref_stop": run_ref_stop();
       "external": run_external();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
