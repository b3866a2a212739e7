diff -ru a/rtl/top/release_arbiter.sv b/rtl/top/release_arbiter.sv
--- a/rtl/top/release_arbiter.sv
+++ b/rtl/top/release_arbiter.sv
@@ -43,7 +43,11 @@
   output logic                                  advance_valid,
   output logic [CONTEXT_BITS-1:0]               advance_context,
   output logic                                  evt_release,
-  output logic                                  evt_loss
+  output logic                                  evt_loss,
+
+  // Late heads lost to a skip: [0] present at the head in the cycle of its
+  // context's skip, [1] blocked behind the head in the cycle after
+  output logic [1:0]                            evt_late_drop
 );
 
   localparam int CREDIT_BITS = $clog2(EGRESS_CREDITS + 3);
@@ -139,6 +143,34 @@
     .next_mask     (next_mask)
   );
 
+  // --------------------------------------------------------------------------
+  // Late heads lost to a skip
+  // --------------------------------------------------------------------------
+
+  // A cell that retires into the head slot in the cycle of its context's
+  // skip is cleared with the head slot, and one that retires into the slot
+  // just passed in the cycle after is blocked by set_allowed. Neither is
+  // released, so each is counted as a window drop. The grant is one-hot, so
+  // each kind has at most one cell a cycle.
+  logic [CONTEXTS-1:0] late_at_skip;
+  logic [CONTEXTS-1:0] late_after_skip;
+
+  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_late
+    assign late_at_skip[context_index]    = grant[context_index] & ~head_ready[context_index]
+                                          & ready_here[context_index];
+    assign late_after_skip[context_index] = skip_granted[context_index] & ctx_active[context_index]
+                                          & |(presence_set[context_index]
+                                              & rotate_down(head_slot[context_index]));
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      evt_late_drop <= '0;
+    end else begin
+      evt_late_drop <= {|late_after_skip, |late_at_skip};
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
diff -ru a/rtl/top/reorder_buffer.sv b/rtl/top/reorder_buffer.sv
--- a/rtl/top/reorder_buffer.sv
+++ b/rtl/top/reorder_buffer.sv
@@ -427,6 +427,7 @@
   logic egress_return;
   logic evt_release;
   logic evt_loss;
+  logic [1:0] evt_late_drop;
 
   release_arbiter #(
     .ROW_BITS       (ROW_BITS),
@@ -454,7 +455,8 @@
     .advance_valid      (ctx_advance_valid),
     .advance_context    (ctx_advance_context),
     .evt_release        (evt_release),
-    .evt_loss           (evt_loss)
+    .evt_loss           (evt_loss),
+    .evt_late_drop      (evt_late_drop)
   );
 
   // --------------------------------------------------------------------------
@@ -496,12 +498,13 @@
 
   logic evt_window_drop;
 
+  // Cells that fail the second check in a bank, and late heads lost to a skip
   event_merge #(
-    .WIDTH (2 * WINDOW_BANKS)
+    .WIDTH (2 * WINDOW_BANKS + 2)
   ) u_window_drops (
     .clk    (clk_core),
     .rst_n  (core_reset_n),
-    .events (window_drop),
+    .events ({evt_late_drop, window_drop}),
     .pulse  (evt_window_drop)
   );
 
