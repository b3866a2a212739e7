diff -ru a/rtl/top/event_merge.sv b/rtl/top/event_merge.sv
--- a/rtl/top/event_merge.sv
+++ b/rtl/top/event_merge.sv
@@ -2,40 +2,56 @@
 // event_merge.sv : several event pulses into one pulse stream
 // ============================================================================
 module event_merge #(
-  parameter int WIDTH = 16
+  parameter int WIDTH = 16,
+  parameter int EXTRA = 2
 ) (
   input  logic             clk,
   input  logic             rst_n,
   input  logic [WIDTH-1:0] events,
+  input  logic [EXTRA-1:0] extra_events,
   output logic             pulse
 );
 
-  localparam int COUNT_BITS = 5;
-  localparam int SUM_BITS   = COUNT_BITS + 2;
-
-  logic [COUNT_BITS-1:0] pending;
-  logic                  leaving;
-  logic [SUM_BITS-1:0]   arrivals;
-  logic [SUM_BITS-1:0]   total;
+  localparam int COUNT_BITS   = 5;
+  localparam int SUM_BITS     = COUNT_BITS + 2;
+  localparam int ARRIVAL_BITS = $clog2(WIDTH + 1);
+  localparam int EXTRA_BITS   = $clog2(EXTRA + 1);
+
+  logic [COUNT_BITS-1:0]   pending;
+  logic                    leaving;
+  logic [ARRIVAL_BITS-1:0] arrivals;
+  logic [ARRIVAL_BITS-1:0] arrived;
+  logic [EXTRA_BITS-1:0]   extra;
+  logic [EXTRA_BITS-1:0]   extra_arrived;
+  logic [SUM_BITS-1:0]     total;
 
   always_comb begin
     arrivals = '0;
     for (int index = 0; index < WIDTH; index++) begin
-      arrivals = arrivals + SUM_BITS'(events[index]);
+      arrivals = arrivals + ARRIVAL_BITS'(events[index]);
+    end
+    extra = '0;
+    for (int index = 0; index < EXTRA; index++) begin
+      extra = extra + EXTRA_BITS'(extra_events[index]);
     end
   end
 
-  // One pending event leaves each cycle, and the count saturates
+  // Both groups of events are summed a cycle ahead of the count, each on
+  // its own. One pending event leaves each cycle, and the count saturates.
   assign leaving = pending != '0;
-  assign total   = SUM_BITS'(pending) + arrivals - SUM_BITS'(leaving);
+  assign total   = SUM_BITS'(pending) + SUM_BITS'(arrived) + SUM_BITS'(extra_arrived) - SUM_BITS'(leaving);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pending <= '0;
-      pulse   <= 1'b0;
+      arrived       <= '0;
+      extra_arrived <= '0;
+      pending       <= '0;
+      pulse         <= 1'b0;
     end else begin
-      pending <= (total > SUM_BITS'({COUNT_BITS{1'b1}})) ? {COUNT_BITS{1'b1}} : total[COUNT_BITS-1:0];
-      pulse   <= leaving;
+      arrived       <= arrivals;
+      extra_arrived <= extra;
+      pending       <= (total > SUM_BITS'({COUNT_BITS{1'b1}})) ? {COUNT_BITS{1'b1}} : total[COUNT_BITS-1:0];
+      pulse         <= leaving;
     end
   end
 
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
@@ -139,6 +143,47 @@
     .next_mask     (next_mask)
   );
 
+  // --------------------------------------------------------------------------
+  // Late heads lost to a skip
+  // --------------------------------------------------------------------------
+
+  // A cell that retires into the head slot in the cycle of its context's
+  // skip is cleared with the head slot, and one that retires into the slot
+  // just passed in the cycle after is blocked by set_allowed. Neither is
+  // released, so each is counted as a window drop. Both are found from
+  // registered state after the skip, so that the release loop carries no
+  // more than one flop load on each ready bit.
+  logic [CONTEXTS-1:0]     head_arrived;
+  logic [WINDOW_BANKS-1:0] passed_hit;
+  logic                    passed_skip;
+  logic [BANK_BITS-1:0]    passed_bank;
+  logic [ROW_BITS-1:0]     passed_row;
+
+  // The slot just passed is the granted sequence number, in its bank and row
+  assign passed_bank = granted_cseq[BANK_BITS-1:0] ^ granted_context[BANK_BITS-1:0];
+  assign passed_row  = ROW_BITS'({granted_context, granted_cseq[3:BANK_BITS]});
+
+  // Read only under a skip grant, which reset clears
+  always_ff @(posedge clk) begin
+    head_arrived <= ready_here;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      passed_hit    <= '0;
+      passed_skip   <= 1'b0;
+      evt_late_drop <= '0;
+    end else begin
+      for (int bank = 0; bank < WINDOW_BANKS; bank++) begin
+        passed_hit[bank] <= retire_valid[bank] && (retire_row[bank] == passed_row)
+                         && (passed_bank == BANK_BITS'(bank));
+      end
+      passed_skip      <= |(skip_granted & ctx_active);
+      evt_late_drop[0] <= |(skip_granted & head_arrived);
+      evt_late_drop[1] <= passed_skip && (|passed_hit);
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
@@ -496,13 +498,16 @@
 
   logic evt_window_drop;
 
+  // Cells that fail the second check in a bank, and late heads lost to a skip
   event_merge #(
-    .WIDTH (2 * WINDOW_BANKS)
+    .WIDTH (2 * WINDOW_BANKS),
+    .EXTRA (2)
   ) u_window_drops (
-    .clk    (clk_core),
-    .rst_n  (core_reset_n),
-    .events (window_drop),
-    .pulse  (evt_window_drop)
+    .clk          (clk_core),
+    .rst_n        (core_reset_n),
+    .events       (window_drop),
+    .extra_events (evt_late_drop),
+    .pulse        (evt_window_drop)
   );
 
   register_file u_registers (
