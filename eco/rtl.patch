diff -ruN a/rtl/bps.sv b/rtl/bps.sv
--- a/rtl/bps.sv
+++ b/rtl/bps.sv
@@ -118,6 +118,7 @@
   logic          ctx_done_ctx;
   logic [15:0]   ctx_done_tag;
   logic [15:0]   ctx_done_noise;
+  logic          ctx_done_saturated;
   logic          ctx_release_valid;
   logic          ctx_release_ctx;
 
@@ -143,6 +144,7 @@
     .ctx_done_ctx      (ctx_done_ctx),
     .ctx_done_tag      (ctx_done_tag),
     .ctx_done_noise    (ctx_done_noise),
+    .ctx_done_saturated(ctx_done_saturated),
     .ctx_release_valid (ctx_release_valid),
     .ctx_release_ctx   (ctx_release_ctx)
   );
@@ -190,6 +192,7 @@
     .ctx_done_ctx      (ctx_done_ctx),
     .ctx_done_tag      (ctx_done_tag),
     .ctx_done_noise    (ctx_done_noise),
+    .ctx_done_saturated(ctx_done_saturated),
     .ctx_release_valid (ctx_release_valid),
     .ctx_release_ctx   (ctx_release_ctx),
     .srch_ctx          (srch_ctx),
diff -ruN a/rtl/bps_accumulator.sv b/rtl/bps_accumulator.sv
--- a/rtl/bps_accumulator.sv
+++ b/rtl/bps_accumulator.sv
@@ -32,6 +32,7 @@
   output logic          ctx_done_ctx,
   output logic [15:0]   ctx_done_tag,
   output logic [15:0]   ctx_done_noise,
+  output logic          ctx_done_saturated,
   input  logic          ctx_release_valid,
   input  logic          ctx_release_ctx
 );
@@ -513,6 +514,40 @@
   end
 
   // ==========================================================================
+  // Saturation flags
+  // ==========================================================================
+
+  // One flag per context, on the word register's clock, because the
+  // datapath clock has no edge while a user's last entry is alone in S4.
+  // The first entry of a user's first vector loads its context's flag, so
+  // the flags need no reset.
+  logic       real_clamp;
+  logic       imag_clamp;
+  logic       entry_saturated;
+  logic       user_first_entry;
+  logic [1:0] saturated_q;
+
+  assign real_clamp       = (real_total[33:31] != 3'b000) && (real_total[33:31] != 3'b111);
+  assign imag_clamp       = (imag_total[33:31] != 3'b000) && (imag_total[33:31] != 3'b111);
+  assign entry_saturated  = real_clamp || imag_clamp;
+  assign user_first_entry = s4_meta_q.first && (s4_meta_q.word == 7'd0) && (s4_meta_q.slot == 3'd0);
+
+  always_ff @(posedge word_clk) begin
+    if (user_first_entry) begin
+      saturated_q[s4_meta_q.ctx] <= entry_saturated;
+    end else if (entry_saturated) begin
+      saturated_q[s4_meta_q.ctx] <= 1'b1;
+    end
+  end
+
+  // A power's imaginary sum adds a zero product to another power, so it
+  // never saturates and the flag does not mask it.
+  power_imag_in_range : assert property (
+    @(posedge clk) disable iff (reset)
+    (s4_valid_q && s4_meta_q.power) |-> !imag_clamp
+  );
+
+  // ==========================================================================
   // Context port
   // ==========================================================================
 
@@ -587,4 +622,7 @@
   assign ctx_done_tag   = done_tag_q;
   assign ctx_done_noise = done_noise_q;
 
+  // A closed context's flag holds until the search releases the context
+  assign ctx_done_saturated = saturated_q[done_ctx_q];
+
 endmodule
diff -ruN a/rtl/bps_search.sv b/rtl/bps_search.sv
--- a/rtl/bps_search.sv
+++ b/rtl/bps_search.sv
@@ -14,6 +14,7 @@
   input  logic         ctx_done_ctx,
   input  logic [15:0]  ctx_done_tag,
   input  logic [15:0]  ctx_done_noise,
+  input  logic         ctx_done_saturated,
   output logic         ctx_release_valid,
   output logic         ctx_release_ctx,
 
@@ -96,6 +97,23 @@
     end
   end
 
+  // With two contexts, slot 1 is full only while the accumulator still
+  // presents the context that it holds, so slot 0 takes the saturation flag
+  // from the accumulator alone and the flag has no slot 1.
+  logic pending_saturated;
+
+  always_ff @(posedge clk) begin
+    if (start || (ctx_done_valid && !pending_valid[0])) begin
+      pending_saturated <= ctx_done_saturated;
+    end
+  end
+
+  pending_slot_presented : assert property (
+    @(posedge clk) disable iff (reset)
+    pending_valid[1] |-> (pending_ctx[1] == ctx_done_ctx) && (pending_tag[1] == ctx_done_tag)
+                         && (pending_noise[1] == ctx_done_noise) && $stable(ctx_done_saturated)
+  );
+
   // ==========================================================================
   // Search control
   // ==========================================================================
@@ -103,6 +121,7 @@
   logic        active_ctx;
   logic [15:0] active_tag;
   logic [15:0] active_noise;
+  logic        active_saturated;
   logic [5:0]  prologue;
   logic        scanning;
   logic        issue;
@@ -141,8 +160,9 @@
 
   always_ff @(posedge clk) begin
     if (start) begin
-      active_tag   <= pending_tag[0];
-      active_noise <= pending_noise[0];
+      active_tag       <= pending_tag[0];
+      active_noise     <= pending_noise[0];
+      active_saturated <= pending_saturated;
     end
   end
 
@@ -542,7 +562,7 @@
     end
   end
 
-  assign sel_word0 = {30'd0, exponent, best_column, best_row, active_tag, 4'd8};
+  assign sel_word0 = {29'd0, active_saturated, exponent, best_column, best_row, active_tag, 4'd8};
   assign sel_word1 = {{9{best_metric[34]}}, best_metric, active_tag, 4'd9};
 
   // ==========================================================================
