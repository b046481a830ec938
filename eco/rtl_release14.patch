diff -ruN a/rtl/clock_monitor.sv b/rtl/clock_monitor.sv
--- a/rtl/clock_monitor.sv	2026-12-21 23:47:43.064020530 +0000
+++ b/rtl/clock_monitor.sv	2026-12-21 23:48:39.190872088 +0000
@@ -1,16 +1,22 @@
 // Gate control for one supervised clock.
 // The status input and each copy of the root's Gray activity counter are synchronized to clk_ref. A copy is moving
 // when its sample differs from its own previous sample, and the three results are voted. The gate closes when the
-// status is low or when the vote has shown no movement for two cycles, and a stopped clock also gets a two-cycle kill
-// pulse that clears the root's enable synchronizers and activity counters. The gate reopens after two consecutive
-// cycles with the status high and the counter moving. Every register is held in three copies, so one upset in any
-// flop of the monitor changes neither the gate nor the kill.
+// status is low, when the vote has shown no movement for two cycles, or while a ref reset holds it, and a stopped
+// clock also gets a two-cycle kill pulse that clears the root's enable synchronizers and activity counters. The gate
+// reopens after two consecutive cycles with the status high and the counter moving. A ref reset clears the enable
+// copies at once and the rest of the monitor only through the watch resets, so the monitor goes on watching its
+// clock at the start of a ref reset. Every register is held in three copies, so one upset in any flop of the monitor
+// changes neither the gate nor the kill.
 
 module clock_monitor (
   input  logic clk,
   input  logic rst_a_n,
   input  logic rst_b_n,
   input  logic rst_c_n,
+  input  logic watch_a_n,
+  input  logic watch_b_n,
+  input  logic watch_c_n,
+  input  logic hold,
   input  logic status,
   input  logic [1:0] activity_a,
   input  logic [1:0] activity_b,
@@ -67,21 +73,21 @@
   // edges, and the vote then gives the old or the new value, as a single synchronizer would.
   sync_2ff #(.RESET(1'b0)) u_status_sync_a (
     .clk   (clk),
-    .rst_n (rst_a_n),
+    .rst_n (watch_a_n),
     .d     (status),
     .q     (status_sync_a)
   );
 
   sync_2ff #(.RESET(1'b0)) u_status_sync_b (
     .clk   (clk),
-    .rst_n (rst_b_n),
+    .rst_n (watch_b_n),
     .d     (status),
     .q     (status_sync_b)
   );
 
   sync_2ff #(.RESET(1'b0)) u_status_sync_c (
     .clk   (clk),
-    .rst_n (rst_c_n),
+    .rst_n (watch_c_n),
     .d     (status),
     .q     (status_sync_c)
   );
@@ -93,42 +99,42 @@
   // Every bit of every counter copy has its own synchronizer on the tree of its letter.
   sync_2ff #(.RESET(1'b0)) u_activity_sync_a_0 (
     .clk   (clk),
-    .rst_n (rst_a_n),
+    .rst_n (watch_a_n),
     .d     (activity_a[0]),
     .q     (activity_sync_a[0])
   );
 
   sync_2ff #(.RESET(1'b0)) u_activity_sync_a_1 (
     .clk   (clk),
-    .rst_n (rst_a_n),
+    .rst_n (watch_a_n),
     .d     (activity_a[1]),
     .q     (activity_sync_a[1])
   );
 
   sync_2ff #(.RESET(1'b0)) u_activity_sync_b_0 (
     .clk   (clk),
-    .rst_n (rst_b_n),
+    .rst_n (watch_b_n),
     .d     (activity_b[0]),
     .q     (activity_sync_b[0])
   );
 
   sync_2ff #(.RESET(1'b0)) u_activity_sync_b_1 (
     .clk   (clk),
-    .rst_n (rst_b_n),
+    .rst_n (watch_b_n),
     .d     (activity_b[1]),
     .q     (activity_sync_b[1])
   );
 
   sync_2ff #(.RESET(1'b0)) u_activity_sync_c_0 (
     .clk   (clk),
-    .rst_n (rst_c_n),
+    .rst_n (watch_c_n),
     .d     (activity_c[0]),
     .q     (activity_sync_c[0])
   );
 
   sync_2ff #(.RESET(1'b0)) u_activity_sync_c_1 (
     .clk   (clk),
-    .rst_n (rst_c_n),
+    .rst_n (watch_c_n),
     .d     (activity_c[1]),
     .q     (activity_sync_c[1])
   );
@@ -140,8 +146,8 @@
   // clk_ref cycle while its clock runs, whatever its offset. The previous samples follow the cleared counters during
   // a kill, so the clear is not taken for movement.
   (* keep *)
-  always_ff @(posedge clk or negedge rst_a_n) begin
-    if (!rst_a_n) begin
+  always_ff @(posedge clk or negedge watch_a_n) begin
+    if (!watch_a_n) begin
       previous_a <= 2'b00;
     end else if (state_q == KILL) begin
       previous_a <= 2'b00;
@@ -151,8 +157,8 @@
   end
 
   (* keep *)
-  always_ff @(posedge clk or negedge rst_b_n) begin
-    if (!rst_b_n) begin
+  always_ff @(posedge clk or negedge watch_b_n) begin
+    if (!watch_b_n) begin
       previous_b <= 2'b00;
     end else if (state_q == KILL) begin
       previous_b <= 2'b00;
@@ -162,8 +168,8 @@
   end
 
   (* keep *)
-  always_ff @(posedge clk or negedge rst_c_n) begin
-    if (!rst_c_n) begin
+  always_ff @(posedge clk or negedge watch_c_n) begin
+    if (!watch_c_n) begin
       previous_c <= 2'b00;
     end else if (state_q == KILL) begin
       previous_c <= 2'b00;
@@ -189,14 +195,14 @@
       OPEN: begin
         if (inactive) begin
           state_d = KILL;
-        end else if (!status_sync) begin
+        end else if (!status_sync || hold) begin
           state_d = CLOSED;
         end
       end
       CLOSED: begin
         if (inactive) begin
           state_d = KILL;
-        end else if (good && good_q) begin
+        end else if (good && good_q && !hold) begin
           state_d = OPEN;
         end
       end
@@ -212,7 +218,7 @@
         end
       end
       default: begin
-        if (good && good_q) begin
+        if (good && good_q && !hold) begin
           state_d = OPEN;
         end
       end
@@ -223,9 +229,9 @@
 
   tmr_reg #(.WIDTH(6), .RESET({KILL, 4'b0000})) u_state (
     .clk      (clk),
-    .rst_a_n  (rst_a_n),
-    .rst_b_n  (rst_b_n),
-    .rst_c_n  (rst_c_n),
+    .rst_a_n  (watch_a_n),
+    .rst_b_n  (watch_b_n),
+    .rst_c_n  (watch_c_n),
     .d        ({state_d, idle_d, good_d, timer_d}),
     .q        ({state_q, idle_q, good_q, timer_q}),
     .mismatch (state_mismatch)
@@ -234,7 +240,8 @@
   // Output copies
   // Enable and kill leave as three copies, each from its own flop and never through a voter, because a synchronizer's
   // first stage and an asynchronous clear must see one register. The root votes the synchronized enables, and each
-  // kill copy clears only the synchronizer of its own enable copy.
+  // kill copy clears only the synchronizers of its own copy. The enable copies fall at once in a ref reset, so a
+  // running gate starts to close through its synchronizers while the monitor still watches for a stop.
   tmr_fanout #(.WIDTH(1), .RESET(1'b0)) u_enable (
     .clk      (clk),
     .rst_a_n  (rst_a_n),
@@ -249,9 +256,9 @@
 
   tmr_fanout #(.WIDTH(1), .RESET(1'b0)) u_kill (
     .clk      (clk),
-    .rst_a_n  (rst_a_n),
-    .rst_b_n  (rst_b_n),
-    .rst_c_n  (rst_c_n),
+    .rst_a_n  (watch_a_n),
+    .rst_b_n  (watch_b_n),
+    .rst_c_n  (watch_c_n),
     .d        (kill_d),
     .q_a      (kill_a),
     .q_b      (kill_b),
diff -ruN a/rtl/clock_root.sv b/rtl/clock_root.sv
--- a/rtl/clock_root.sv	2026-12-21 23:47:43.064088447 +0000
+++ b/rtl/clock_root.sv	2026-12-21 23:48:04.260587105 +0000
@@ -2,8 +2,9 @@
 // The supervisor sends three copies of the gate enable and of the kill. Each enable copy crosses into the root clock
 // through its own two-flop synchronizer, which only its own kill copy clears, and a majority cell drives the latch
 // gate, so one upset in any copy leaves the gate as it was. The restart register and the Gray activity counter are
-// also held in three copies, each cleared by its own kill copy. HAS_RESTART leaves out the restart copies in a root
-// whose restart pulse nothing uses.
+// also held in three copies, each cleared by its own kill copy. Each kill copy passes a reset synchronizer of its own
+// on the root clock, so the root's flops are cleared at once and released in step with the root clock. HAS_RESTART
+// leaves out the restart copies in a root whose restart pulse nothing uses.
 
 module clock_root #(
   parameter bit HAS_RESTART = 1'b1
@@ -26,6 +27,9 @@
   output logic [1:0] activity_c
 );
 
+  logic kill_a_n;
+  logic kill_b_n;
+  logic kill_c_n;
   logic clear_a_n;
   logic clear_b_n;
   logic clear_c_n;
@@ -39,10 +43,32 @@
 
   // Kill copies
   // Scan mode blocks every kill copy, because the supervisor's kill flops are on a scan chain and would clear the
-  // root's flops in the middle of a shift. Each copy has its own gate, so one cell never clears two copies.
-  assign clear_a_n = ~kill_a | scan_mode;
-  assign clear_b_n = ~kill_b | scan_mode;
-  assign clear_c_n = ~kill_c | scan_mode;
+  // root's flops in the middle of a shift. Each copy has its own gate and synchronizer, so one cell never clears two
+  // copies. A kill that ends while the root clock runs releases the root's flops two root edges later.
+  assign kill_a_n = ~kill_a | scan_mode;
+  assign kill_b_n = ~kill_b | scan_mode;
+  assign kill_c_n = ~kill_c | scan_mode;
+
+  reset_sync u_kill_sync_a (
+    .clk        (clk_root),
+    .rst_port_n (kill_a_n),
+    .scan_mode  (scan_mode),
+    .rst_n      (clear_a_n)
+  );
+
+  reset_sync u_kill_sync_b (
+    .clk        (clk_root),
+    .rst_port_n (kill_b_n),
+    .scan_mode  (scan_mode),
+    .rst_n      (clear_b_n)
+  );
+
+  reset_sync u_kill_sync_c (
+    .clk        (clk_root),
+    .rst_port_n (kill_c_n),
+    .scan_mode  (scan_mode),
+    .rst_n      (clear_c_n)
+  );
 
   // Scan mux
   clock_mux u_mux (
@@ -136,8 +162,8 @@
 
   // Activity counters
   // Each copy steps on its own and the supervisor synchronizes it on its own. A copy that an upset, its kill copy or
-  // a kill released against the running clock moved stays off by a step or two until the next kill. The supervisor
-  // compares each copy with that copy's own previous sample, so the offset does not hide its movement.
+  // a kill synchronizer released an edge apart from the others moved stays off by a step or two until the next kill.
+  // The supervisor compares each copy with that copy's own previous sample, so the offset does not hide its movement.
   (* keep *)
   always_ff @(posedge clk_root or negedge clear_a_n) begin
     if (!clear_a_n) begin
diff -ruN a/rtl/clock_supervisor.sv b/rtl/clock_supervisor.sv
--- a/rtl/clock_supervisor.sv	2026-12-21 23:47:43.064124405 +0000
+++ b/rtl/clock_supervisor.sv	2026-12-22 00:59:57.708817426 +0000
@@ -1,10 +1,13 @@
 // Clock supervisor on clk_ref, one gate controller each for clk_core and clk_ro
 
-module clock_supervisor (
+module clock_supervisor #(
+  parameter int WATCH_CYCLES = 10
+) (
   input  logic clk,
   input  logic rst_a_n,
   input  logic rst_b_n,
   input  logic rst_c_n,
+  input  logic scan_mode,
   input  logic pll_lock,
   input  logic ser_trained,
   input  logic [1:0] core_activity_a,
@@ -30,6 +33,74 @@
 
   logic core_vote_error;
   logic ro_vote_error;
+  logic hold_a;
+  logic hold_b;
+  logic hold_c;
+  logic hold;
+  logic [WATCH_CYCLES-1:0] delay_a;
+  logic [WATCH_CYCLES-1:0] delay_b;
+  logic [WATCH_CYCLES-1:0] delay_c;
+  logic watch_a_n;
+  logic watch_b_n;
+  logic watch_c_n;
+
+  // Ref reset hold
+  // Each copy is set by its own reset tree and stays set for one edge after the release. The vote keeps both gates
+  // closed, and the monitors from reopening them, while it is high.
+  (* keep *)
+  always_ff @(posedge clk or negedge rst_a_n) begin
+    if (!rst_a_n) begin
+      hold_a <= 1'b1;
+    end else begin
+      hold_a <= 1'b0;
+    end
+  end
+
+  (* keep *)
+  always_ff @(posedge clk or negedge rst_b_n) begin
+    if (!rst_b_n) begin
+      hold_b <= 1'b1;
+    end else begin
+      hold_b <= 1'b0;
+    end
+  end
+
+  (* keep *)
+  always_ff @(posedge clk or negedge rst_c_n) begin
+    if (!rst_c_n) begin
+      hold_c <= 1'b1;
+    end else begin
+      hold_c <= 1'b0;
+    end
+  end
+
+  assign hold = (hold_a & hold_b) | (hold_b & hold_c) | (hold_a & hold_c);
+
+  // Watch resets
+  // The monitors go on watching their clocks for the first WATCH_CYCLES clk_ref cycles of a ref reset, so that a clock
+  // that stopped just before the reset, or while its gate was closing, is still killed before it can run again. Only
+  // a longer reset clears them. The delay lines have no reset, because they must count inside the reset, and they are
+  // defined once the reset has lasted WATCH_CYCLES cycles. Each watch reset comes from the last flop of its line
+  // alone, because a gate that also took the reset tree could glitch when the line fills at the edge where the reset
+  // is released. Scan mode holds it released, since the line's flops shift scan data.
+  (* keep *)
+  always_ff @(posedge clk) begin
+    delay_a <= {delay_a[WATCH_CYCLES-2:0], 1'b1} & {WATCH_CYCLES{hold_a}};
+  end
+
+  (* keep *)
+  always_ff @(posedge clk) begin
+    delay_b <= {delay_b[WATCH_CYCLES-2:0], 1'b1} & {WATCH_CYCLES{hold_b}};
+  end
+
+  (* keep *)
+  always_ff @(posedge clk) begin
+    delay_c <= {delay_c[WATCH_CYCLES-2:0], 1'b1} & {WATCH_CYCLES{hold_c}};
+  end
+
+  assign watch_a_n = ~delay_a[WATCH_CYCLES-1] | scan_mode;
+  assign watch_b_n = ~delay_b[WATCH_CYCLES-1] | scan_mode;
+  assign watch_c_n = ~delay_c[WATCH_CYCLES-1] | scan_mode;
 
   // Core clock from the PLL
   clock_monitor u_core (
@@ -37,6 +108,10 @@
     .rst_a_n    (rst_a_n),
     .rst_b_n    (rst_b_n),
     .rst_c_n    (rst_c_n),
+    .watch_a_n  (watch_a_n),
+    .watch_b_n  (watch_b_n),
+    .watch_c_n  (watch_c_n),
+    .hold       (hold),
     .status     (pll_lock),
     .activity_a (core_activity_a),
     .activity_b (core_activity_b),
@@ -56,6 +131,10 @@
     .rst_a_n    (rst_a_n),
     .rst_b_n    (rst_b_n),
     .rst_c_n    (rst_c_n),
+    .watch_a_n  (watch_a_n),
+    .watch_b_n  (watch_b_n),
+    .watch_c_n  (watch_c_n),
+    .hold       (hold),
     .status     (ser_trained),
     .activity_a (ro_activity_a),
     .activity_b (ro_activity_b),
diff -ruN a/rtl/event_builder.sv b/rtl/event_builder.sv
--- a/rtl/event_builder.sv	2026-12-21 23:47:43.064412525 +0000
+++ b/rtl/event_builder.sv	2026-12-21 23:47:43.228156767 +0000
@@ -168,9 +168,9 @@
   assign outstanding = queue_count + 5'(building);
   assign take = accept && !duplicate && (outstanding < {1'b0, free_slots}) && (queue_count < 5'd16) && !bist_pending;
 
-  // Busy from the room left and from the age the last queued event will reach. L + 20 (P + 4) > 249 becomes
-  // P > (169 - L) / 20, and the limit is kept in a register because L only changes while the queue is empty.
-  logic [3:0] age_limit;
+  // Busy from the room left and from the age the last queued event will reach. L + 20 (P + 5) > 249 becomes
+  // P > (149 - L) / 20, and the limit is kept in a register because L only changes while the queue is empty.
+  logic [2:0] age_limit;
   logic age_over;
   logic busy_keep;
   logic busy_take;
@@ -180,10 +180,10 @@
       age_limit <= '0;
       age_over <= 1'b1;
     end else begin
-      age_over <= accept_latency > 8'd169;
-      age_limit <= 4'(accept_latency <= 8'd149) + 4'(accept_latency <= 8'd129) + 4'(accept_latency <= 8'd109)
-                 + 4'(accept_latency <= 8'd89) + 4'(accept_latency <= 8'd69) + 4'(accept_latency <= 8'd49)
-                 + 4'(accept_latency <= 8'd29) + 4'(accept_latency <= 8'd9);
+      age_over <= accept_latency > 8'd149;
+      age_limit <= 3'(accept_latency <= 8'd129) + 3'(accept_latency <= 8'd109) + 3'(accept_latency <= 8'd89)
+                 + 3'(accept_latency <= 8'd69) + 3'(accept_latency <= 8'd49) + 3'(accept_latency <= 8'd29)
+                 + 3'(accept_latency <= 8'd9);
     end
   end
 
diff -ruN a/rtl/loess_tpg.sv b/rtl/loess_tpg.sv
--- a/rtl/loess_tpg.sv	2026-12-21 23:47:43.065485076 +0000
+++ b/rtl/loess_tpg.sv	2026-12-22 01:00:05.299013938 +0000
@@ -34,6 +34,7 @@
   logic core_clk;
   logic core_gate_open;
   logic core_restart;
+  logic [2:0] reopen_busy;
   logic [1:0] core_activity_a;
   logic [1:0] core_activity_b;
   logic [1:0] core_activity_c;
@@ -298,6 +299,7 @@
     .rst_a_n         (ref_rst_a_n),
     .rst_b_n         (ref_rst_b_n),
     .rst_c_n         (ref_rst_c_n),
+    .scan_mode       (scan_mode),
     .pll_lock        (pll_lock),
     .ser_trained     (ser_trained),
     .core_activity_a (core_activity_a),
@@ -806,12 +808,23 @@
                          | builder_vote_error | event_buffer_vote_error | fifo_write_vote_error | bist_vote_error
                          | ro_vote_count | ref_vote_count;
 
+  // Busy after a reopen
+  // trig_busy_q takes three gated edges to reflect an accept, so after a reopen it can still show its value from
+  // before the closure. The restart cycle and the three gated cycles after it are forced busy.
+  always_ff @(posedge core_clk or negedge core_rst_d_n) begin
+    if (!core_rst_d_n) begin
+      reopen_busy <= '0;
+    end else begin
+      reopen_busy <= {reopen_busy[1:0], core_restart};
+    end
+  end
+
   // Output gating
   // The root's enable flop forces the outputs while a gate is closed, so a receiver on a running clock never takes
   // a frozen word twice. trig_valid also stays low in the cycle before the first gated edge after a reopen, where
   // the register still holds the word launched at the edge that closed the gate.
   assign trig_valid = trig_valid_q & core_gate_open & ~core_restart;
-  assign trig_busy = trig_busy_q | ~core_gate_open;
+  assign trig_busy = trig_busy_q | ~core_gate_open | core_restart | (|reopen_busy);
   assign ro_valid = ro_valid_q & ro_gate_open;
 
   // Scan chains are stitched after synthesis.
