diff -ruN a/rtl/loess_tpg.sv b/rtl/loess_tpg.sv
--- a/rtl/loess_tpg.sv	2026-12-20 22:51:47.959625574 +0000
+++ b/rtl/loess_tpg.sv	2026-12-20 22:52:11.431543904 +0000
@@ -190,7 +190,7 @@
   logic ref_vote_error_q;
   logic ref_vote_pending;
   logic ref_vote_ack;
-  logic ro_vote_error_sync;
+  logic ro_vote_count;
   logic ref_vote_error_sync;
   logic ref_vote_error_seen;
   logic core_vote_error;
@@ -605,8 +605,8 @@
   );
 
   // Vote error collection
-  // The readout and supervisor mismatches are registered in their own domain before the core synchronizers, so a
-  // combinational glitch of a voter is never counted.
+  // The readout and supervisor mismatches are registered in their own domain before they cross, so a combinational
+  // glitch of a voter is never counted.
   always_ff @(posedge ro_clk or negedge ro_rst_d_n) begin
     if (!ro_rst_d_n) begin
       ro_vote_error_q <= 1'b0;
@@ -640,11 +640,20 @@
     .q     (ref_vote_ack)
   );
 
-  sync_2ff #(.RESET(1'b0)) u_sync_vote_ro (
-    .clk   (core_clk),
-    .rst_n (core_rst_d_n),
-    .d     (ro_vote_error_q),
-    .q     (ro_vote_error_sync)
+  // A readout disagreement raises a request that is held, in three copies, until the core side has counted it, so
+  // that a stop of either clock or a closed core gate cannot lose it.
+  vote_request u_ro_vote (
+    .source_clk     (ro_clk),
+    .source_rst_a_n (ro_rst_a_n),
+    .source_rst_b_n (ro_rst_b_n),
+    .source_rst_c_n (ro_rst_c_n),
+    .error          (ro_vote_error_q),
+    .dest_clk       (core_clk),
+    .dest_rst_a_n   (core_rst_a_n),
+    .dest_rst_b_n   (core_rst_b_n),
+    .dest_rst_c_n   (core_rst_c_n),
+    .dest_rst_d_n   (core_rst_d_n),
+    .count          (ro_vote_count)
   );
 
   sync_2ff #(.RESET(1'b0)) u_sync_vote_ref (
@@ -665,7 +674,7 @@
 
   assign core_vote_error = sample_vote_error | fast_cmd_vote_error | trigger_vote_error | raw_writer_vote_error
                          | builder_vote_error | event_buffer_vote_error | fifo_write_vote_error | bist_vote_error
-                         | ro_vote_error_sync | (ref_vote_error_sync & ~ref_vote_error_seen);
+                         | ro_vote_count | (ref_vote_error_sync & ~ref_vote_error_seen);
 
   // Output gating
   // The root's enable flop forces the outputs while a gate is closed, so a receiver on a running clock never takes
diff -ruN a/rtl/vote_request.sv b/rtl/vote_request.sv
--- a/rtl/vote_request.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/vote_request.sv	2026-12-20 23:05:34.315898447 +0000
@@ -0,0 +1,188 @@
+// Vote-error request from one clock domain to the error counter on another
+//
+// A disagreement in the source domain raises a request that stays up until the destination side has taken it and
+// its acknowledge has come back, so neither a stopped destination clock nor a closed gate can lose it. The
+// destination gives a one-cycle count pulse for each request. Disagreements that come while a request or its
+// acknowledge is up are held in a pending flag and raise the next request. Both sides are triplicated with voted
+// feedback, because the request can wait through a whole clock stop, and each copy crosses through a synchronizer
+// of its own.
+
+module vote_request (
+  input  logic source_clk,
+  input  logic source_rst_a_n,
+  input  logic source_rst_b_n,
+  input  logic source_rst_c_n,
+  input  logic error,
+  input  logic dest_clk,
+  input  logic dest_rst_a_n,
+  input  logic dest_rst_b_n,
+  input  logic dest_rst_c_n,
+  input  logic dest_rst_d_n,
+  output logic count
+);
+
+  // Source copies, bit 0 request and bit 1 pending
+  logic [1:0] copy_a;
+  logic [1:0] copy_b;
+  logic [1:0] copy_c;
+  logic [1:0] copy_next;
+  logic request;
+  logic pending;
+  logic source_mismatch;
+  logic raise;
+  logic ack_a;
+  logic ack_b;
+  logic ack_c;
+  logic ack;
+
+  // Destination copies
+  logic taken_a;
+  logic taken_b;
+  logic taken_c;
+  logic taken;
+  logic seen_a;
+  logic seen_b;
+  logic seen_c;
+  logic seen;
+  logic dest_mismatch;
+
+  // Source votes
+  assign request = (copy_a[0] & copy_b[0]) | (copy_b[0] & copy_c[0]) | (copy_a[0] & copy_c[0]);
+  assign pending = (copy_a[1] & copy_b[1]) | (copy_b[1] & copy_c[1]) | (copy_a[1] & copy_c[1]);
+  assign ack = (ack_a & ack_b) | (ack_b & ack_c) | (ack_a & ack_c);
+  assign source_mismatch = |((copy_a ^ copy_b) | (copy_b ^ copy_c));
+
+  // A disagreement of the request's own copies is counted like any other in the source domain.
+  assign raise = error | source_mismatch;
+
+  // Request and pending
+  always_comb begin
+    if (request) begin
+      copy_next = {pending | raise, ~ack};
+    end else if (ack) begin
+      copy_next = {pending | raise, 1'b0};
+    end else begin
+      copy_next = {1'b0, pending | raise};
+    end
+  end
+
+  (* keep *)
+  always_ff @(posedge source_clk or negedge source_rst_a_n) begin
+    if (!source_rst_a_n) begin
+      copy_a <= 2'b00;
+    end else begin
+      copy_a <= copy_next;
+    end
+  end
+
+  (* keep *)
+  always_ff @(posedge source_clk or negedge source_rst_b_n) begin
+    if (!source_rst_b_n) begin
+      copy_b <= 2'b00;
+    end else begin
+      copy_b <= copy_next;
+    end
+  end
+
+  (* keep *)
+  always_ff @(posedge source_clk or negedge source_rst_c_n) begin
+    if (!source_rst_c_n) begin
+      copy_c <= 2'b00;
+    end else begin
+      copy_c <= copy_next;
+    end
+  end
+
+  // Acknowledge synchronizers
+  // Each acknowledges from its copy's request synchronizer, so the request falls only once the core side holds it
+  // in a register that a stop of clk_core keeps. They leave reset at 1, so that after a readout reset no request
+  // rises before the true acknowledge has come through. A request that the reset withdrew may still be held on the
+  // core side, and would otherwise withdraw the next one before the core side took it.
+  sync_2ff #(.RESET(1'b1)) u_ack_sync_a (
+    .clk   (source_clk),
+    .rst_n (source_rst_a_n),
+    .d     (taken_a),
+    .q     (ack_a)
+  );
+
+  sync_2ff #(.RESET(1'b1)) u_ack_sync_b (
+    .clk   (source_clk),
+    .rst_n (source_rst_b_n),
+    .d     (taken_b),
+    .q     (ack_b)
+  );
+
+  sync_2ff #(.RESET(1'b1)) u_ack_sync_c (
+    .clk   (source_clk),
+    .rst_n (source_rst_c_n),
+    .d     (taken_c),
+    .q     (ack_c)
+  );
+
+  // Request synchronizers
+  sync_2ff #(.RESET(1'b0)) u_request_sync_a (
+    .clk   (dest_clk),
+    .rst_n (dest_rst_a_n),
+    .d     (copy_a[0]),
+    .q     (taken_a)
+  );
+
+  sync_2ff #(.RESET(1'b0)) u_request_sync_b (
+    .clk   (dest_clk),
+    .rst_n (dest_rst_b_n),
+    .d     (copy_b[0]),
+    .q     (taken_b)
+  );
+
+  sync_2ff #(.RESET(1'b0)) u_request_sync_c (
+    .clk   (dest_clk),
+    .rst_n (dest_rst_c_n),
+    .d     (copy_c[0]),
+    .q     (taken_c)
+  );
+
+  // Destination votes
+  assign taken = (taken_a & taken_b) | (taken_b & taken_c) | (taken_a & taken_c);
+  assign seen = (seen_a & seen_b) | (seen_b & seen_c) | (seen_a & seen_c);
+  assign dest_mismatch = (seen_a ^ seen_b) | (seen_b ^ seen_c);
+
+  // Seen copies
+  (* keep *)
+  always_ff @(posedge dest_clk or negedge dest_rst_a_n) begin
+    if (!dest_rst_a_n) begin
+      seen_a <= 1'b0;
+    end else begin
+      seen_a <= taken;
+    end
+  end
+
+  (* keep *)
+  always_ff @(posedge dest_clk or negedge dest_rst_b_n) begin
+    if (!dest_rst_b_n) begin
+      seen_b <= 1'b0;
+    end else begin
+      seen_b <= taken;
+    end
+  end
+
+  (* keep *)
+  always_ff @(posedge dest_clk or negedge dest_rst_c_n) begin
+    if (!dest_rst_c_n) begin
+      seen_c <= 1'b0;
+    end else begin
+      seen_c <= taken;
+    end
+  end
+
+  // Count pulse
+  // One cycle for each new request, and one for a disagreement of the seen copies. The synchronizer copies are
+  // not compared, because they may resolve a rising request one edge apart.
+  always_ff @(posedge dest_clk or negedge dest_rst_d_n) begin
+    if (!dest_rst_d_n) begin
+      count <= 1'b0;
+    end else begin
+      count <= (taken & ~seen) | dest_mismatch;
+    end
+  end
+
+endmodule
