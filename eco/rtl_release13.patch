diff -ruN a/rtl/loess_tpg.sv b/rtl/loess_tpg.sv
--- a/rtl/loess_tpg.sv	2026-12-21 09:04:33.709014503 +0000
+++ b/rtl/loess_tpg.sv	2026-12-21 09:30:11.888448599 +0000
@@ -187,12 +187,31 @@
   logic bist_vote_error;
   logic supervisor_vote_error;
   logic ro_vote_error_q;
+  logic ro_vote_count;
   logic ref_vote_error_q;
+  logic ref_vote_error_q_b;
+  logic ref_vote_error_q_c;
   logic ref_vote_pending;
+  logic ref_vote_pending_b;
+  logic ref_vote_pending_c;
+  logic ref_vote_request;
+  logic ref_vote_pending_voted;
+  logic ref_vote_raise;
+  logic ref_vote_request_next;
+  logic ref_vote_pending_next;
+  logic ref_vote_ack_n_a;
+  logic ref_vote_ack_b;
+  logic ref_vote_ack_n_c;
   logic ref_vote_ack;
-  logic ro_vote_count;
   logic ref_vote_error_sync;
+  logic ref_vote_error_sync_b;
+  logic ref_vote_error_sync_c;
+  logic ref_vote_taken;
   logic ref_vote_error_seen;
+  logic ref_vote_error_seen_b;
+  logic ref_vote_error_seen_c;
+  logic ref_vote_seen;
+  logic ref_vote_count;
   logic core_vote_error;
 
   // Clock roots
@@ -615,31 +634,6 @@
     end
   end
 
-  // A supervisor disagreement raises ref_vote_error_q, which stays up until the core side acknowledges it, because
-  // clk_core can be stopped or its gate closed for many clk_ref cycles. A disagreement that comes while a request or
-  // its acknowledge is up waits in ref_vote_pending and raises the next request.
-  always_ff @(posedge ref_clk or negedge ref_rst_d_n) begin
-    if (!ref_rst_d_n) begin
-      ref_vote_error_q <= 1'b0;
-      ref_vote_pending <= 1'b0;
-    end else if (ref_vote_error_q) begin
-      ref_vote_error_q <= ~ref_vote_ack;
-      ref_vote_pending <= ref_vote_pending | supervisor_vote_error;
-    end else if (ref_vote_ack) begin
-      ref_vote_pending <= ref_vote_pending | supervisor_vote_error;
-    end else begin
-      ref_vote_error_q <= ref_vote_pending | supervisor_vote_error;
-      ref_vote_pending <= 1'b0;
-    end
-  end
-
-  sync_2ff #(.RESET(1'b0)) u_sync_vote_ack (
-    .clk   (ref_clk),
-    .rst_n (ref_rst_d_n),
-    .d     (ref_vote_error_seen),
-    .q     (ref_vote_ack)
-  );
-
   // A readout disagreement raises a request that is held, in three copies, until the core side has counted it, so
   // that a stop of either clock or a closed core gate cannot lose it.
   vote_request u_ro_vote (
@@ -656,25 +650,161 @@
     .count          (ro_vote_count)
   );
 
+  // Supervisor vote request
+  // It works as the readout's request does (vote_request), with three copies of the request and pending flags on
+  // clk_ref and three request synchronizers and seen copies on the core side. Copy A keeps the flip-flops of the
+  // single request of release 1.2. The acknowledge synchronizers of copies A and C clear to 0 and hold the
+  // acknowledge inverted, because the spares near the clk_ref tree have three usable flip-flops that set.
+  assign ref_vote_request = (ref_vote_error_q & ref_vote_error_q_b) | (ref_vote_error_q_b & ref_vote_error_q_c)
+                          | (ref_vote_error_q & ref_vote_error_q_c);
+  assign ref_vote_pending_voted = (ref_vote_pending & ref_vote_pending_b) | (ref_vote_pending_b & ref_vote_pending_c)
+                                | (ref_vote_pending & ref_vote_pending_c);
+  assign ref_vote_ack = (~ref_vote_ack_n_a & ref_vote_ack_b) | (ref_vote_ack_b & ~ref_vote_ack_n_c)
+                      | (~ref_vote_ack_n_a & ~ref_vote_ack_n_c);
+
+  // A disagreement of the request's own copies is counted like any other supervisor disagreement.
+  assign ref_vote_raise = supervisor_vote_error | (ref_vote_error_q ^ ref_vote_error_q_b)
+                        | (ref_vote_error_q_b ^ ref_vote_error_q_c) | (ref_vote_pending ^ ref_vote_pending_b)
+                        | (ref_vote_pending_b ^ ref_vote_pending_c);
+
+  always_comb begin
+    if (ref_vote_request) begin
+      ref_vote_request_next = ~ref_vote_ack;
+      ref_vote_pending_next = ref_vote_pending_voted | ref_vote_raise;
+    end else if (ref_vote_ack) begin
+      ref_vote_request_next = 1'b0;
+      ref_vote_pending_next = ref_vote_pending_voted | ref_vote_raise;
+    end else begin
+      ref_vote_request_next = ref_vote_pending_voted | ref_vote_raise;
+      ref_vote_pending_next = 1'b0;
+    end
+  end
+
+  (* keep *)
+  always_ff @(posedge ref_clk or negedge ref_rst_a_n) begin
+    if (!ref_rst_a_n) begin
+      ref_vote_error_q <= 1'b0;
+      ref_vote_pending <= 1'b0;
+    end else begin
+      ref_vote_error_q <= ref_vote_request_next;
+      ref_vote_pending <= ref_vote_pending_next;
+    end
+  end
+
+  (* keep *)
+  always_ff @(posedge ref_clk or negedge ref_rst_b_n) begin
+    if (!ref_rst_b_n) begin
+      ref_vote_error_q_b <= 1'b0;
+      ref_vote_pending_b <= 1'b0;
+    end else begin
+      ref_vote_error_q_b <= ref_vote_request_next;
+      ref_vote_pending_b <= ref_vote_pending_next;
+    end
+  end
+
+  (* keep *)
+  always_ff @(posedge ref_clk or negedge ref_rst_c_n) begin
+    if (!ref_rst_c_n) begin
+      ref_vote_error_q_c <= 1'b0;
+      ref_vote_pending_c <= 1'b0;
+    end else begin
+      ref_vote_error_q_c <= ref_vote_request_next;
+      ref_vote_pending_c <= ref_vote_pending_next;
+    end
+  end
+
+  // Acknowledge synchronizers
+  // Each takes the second stage of its copy's request synchronizer and leaves reset at 1, as in vote_request.
+  sync_2ff #(.RESET(1'b0)) u_sync_vote_ack (
+    .clk   (ref_clk),
+    .rst_n (ref_rst_a_n),
+    .d     (~ref_vote_error_sync),
+    .q     (ref_vote_ack_n_a)
+  );
+
+  sync_2ff #(.RESET(1'b1)) u_sync_vote_ack_b (
+    .clk   (ref_clk),
+    .rst_n (ref_rst_b_n),
+    .d     (ref_vote_error_sync_b),
+    .q     (ref_vote_ack_b)
+  );
+
+  sync_2ff #(.RESET(1'b0)) u_sync_vote_ack_c (
+    .clk   (ref_clk),
+    .rst_n (ref_rst_c_n),
+    .d     (~ref_vote_error_sync_c),
+    .q     (ref_vote_ack_n_c)
+  );
+
+  // Request synchronizers
   sync_2ff #(.RESET(1'b0)) u_sync_vote_ref (
     .clk   (core_clk),
-    .rst_n (core_rst_d_n),
+    .rst_n (core_rst_a_n),
     .d     (ref_vote_error_q),
     .q     (ref_vote_error_sync)
   );
 
-  // Each supervisor request counts once, at its first core cycle.
+  sync_2ff #(.RESET(1'b0)) u_sync_vote_ref_b (
+    .clk   (core_clk),
+    .rst_n (core_rst_b_n),
+    .d     (ref_vote_error_q_b),
+    .q     (ref_vote_error_sync_b)
+  );
+
+  sync_2ff #(.RESET(1'b0)) u_sync_vote_ref_c (
+    .clk   (core_clk),
+    .rst_n (core_rst_c_n),
+    .d     (ref_vote_error_q_c),
+    .q     (ref_vote_error_sync_c)
+  );
+
+  assign ref_vote_taken = (ref_vote_error_sync & ref_vote_error_sync_b)
+                        | (ref_vote_error_sync_b & ref_vote_error_sync_c)
+                        | (ref_vote_error_sync & ref_vote_error_sync_c);
+  assign ref_vote_seen = (ref_vote_error_seen & ref_vote_error_seen_b) | (ref_vote_error_seen_b & ref_vote_error_seen_c)
+                       | (ref_vote_error_seen & ref_vote_error_seen_c);
+
+  // Seen copies
+  (* keep *)
+  always_ff @(posedge core_clk or negedge core_rst_a_n) begin
+    if (!core_rst_a_n) begin
+      ref_vote_error_seen <= 1'b0;
+    end else begin
+      ref_vote_error_seen <= ref_vote_taken;
+    end
+  end
+
+  (* keep *)
+  always_ff @(posedge core_clk or negedge core_rst_b_n) begin
+    if (!core_rst_b_n) begin
+      ref_vote_error_seen_b <= 1'b0;
+    end else begin
+      ref_vote_error_seen_b <= ref_vote_taken;
+    end
+  end
+
+  (* keep *)
+  always_ff @(posedge core_clk or negedge core_rst_c_n) begin
+    if (!core_rst_c_n) begin
+      ref_vote_error_seen_c <= 1'b0;
+    end else begin
+      ref_vote_error_seen_c <= ref_vote_taken;
+    end
+  end
+
+  // One count for each new request, and one for a disagreement of the seen copies
   always_ff @(posedge core_clk or negedge core_rst_d_n) begin
     if (!core_rst_d_n) begin
-      ref_vote_error_seen <= 1'b0;
+      ref_vote_count <= 1'b0;
     end else begin
-      ref_vote_error_seen <= ref_vote_error_sync;
+      ref_vote_count <= (ref_vote_taken & ~ref_vote_seen) | (ref_vote_error_seen ^ ref_vote_error_seen_b)
+                      | (ref_vote_error_seen_b ^ ref_vote_error_seen_c);
     end
   end
 
   assign core_vote_error = sample_vote_error | fast_cmd_vote_error | trigger_vote_error | raw_writer_vote_error
                          | builder_vote_error | event_buffer_vote_error | fifo_write_vote_error | bist_vote_error
-                         | ro_vote_count | (ref_vote_error_sync & ~ref_vote_error_seen);
+                         | ro_vote_count | ref_vote_count;
 
   // Output gating
   // The root's enable flop forces the outputs while a gate is closed, so a receiver on a running clock never takes
