diff -ru a/tb/reorder_buffer_tb.sv b/tb/reorder_buffer_tb.sv
--- a/tb/reorder_buffer_tb.sv
+++ b/tb/reorder_buffer_tb.sv
@@ -156,6 +156,9 @@
   // ==========================================================================
   // Core clock
   // ==========================================================================
+  real core_rise_exact;
+  int  core_edges_after_r = -1;
+
   initial begin : core_clock
     realtime edge_time;
     clk_core = 1'b0;
@@ -164,10 +167,30 @@
     forever begin
       edge_time += core_period_ns / 2.0;
       #(edge_time - $realtime);
+      if (!clk_core)
+        core_rise_exact = edge_time;
       clk_core = ~clk_core;
     end
   end
 
+  // Partitions out of reset
+  // R is the first edge that samples rst_core_n high. R+3 is predicted at R,
+  // because a stack must drive a beat for the first edge after R+3 before R+3
+  // itself, and the prediction is checked when R+3 comes.
+  always @(posedge clk_core) begin
+    if (rst_core_n !== 1'b1) begin
+      partitions_running_ps = -1;
+      core_edges_after_r = -1;
+    end else if (core_edges_after_r < 0) begin
+      partitions_running_ps = time_ps(core_rise_exact + 3.0 * core_period_ns);
+      core_edges_after_r = 0;
+    end else if (core_edges_after_r < 3) begin
+      core_edges_after_r++;
+      if (core_edges_after_r == 3 && time_ps($realtime) != partitions_running_ps)
+        fail($sformatf("R+3 at %0d ps, predicted at %0d ps", time_ps($realtime), partitions_running_ps));
+    end
+  end
+
   // ==========================================================================
   // Run settings
   // ==========================================================================
@@ -183,6 +206,7 @@
   localparam int RACE_TRIES = 15;
   localparam int RACE_CONTEXT = 28;
   localparam int RACE_SLOT = 14;
+  int      running_edge_ids [$];
   bit      episodes_on;
   realtime run_start;
   int      episode_count;
@@ -1569,7 +1593,50 @@
     end
   endtask
 
-  task automatic core_reset_in_traffic(string what, logic [31:0] open_after);
+  // Cells on the first two stack edges after R+3
+  // On each stack beat 0 of one cell is sampled at the pins at the first or
+  // the second clk_stkS edge after R+3, as the shift selects. The cell at the
+  // first edge is an idle context's copy with a corrected bit in beat 0, so
+  // any part of it that is taken shows in a counter. The cell at the second
+  // edge is an intact cell of an open context and must be released.
+  task automatic running_edge_cells(int shift);
+    /*verilator unroll_disable*/
+    for (int s = 0; s < STACKS; s++) begin
+      int id;
+      if ((s + shift) % 2 == 0) begin
+        id = make_cell(0, s, 0, 0, 0);
+        cell_store[id].is_copy = 1'b1;
+        cell_store[id].uncounted = 1'b1;
+        draw_fault_bits(id, FAULT_SEC_DATA);
+        cell_store[id].fault_beat = 0;
+        cell_store[id].start_edge = 1;
+        stack_queue[s].push_back(id);
+      end else begin
+        id = issue_cell(4 + s, s, FAULT_NONE);
+        cell_store[id].start_edge = 2;
+      end
+      running_edge_ids.push_back(id);
+    end
+  endtask
+
+  function automatic void check_running_edges(string what);
+    foreach (running_edge_ids[k]) begin
+      int id = running_edge_ids[k];
+      int s = cell_store[id].stack;
+      int edge_number = cell_store[id].sampled_edge;
+      if (edge_number != cell_store[id].start_edge)
+        fail($sformatf("%s: stack %0d beat 0 sampled at edge %0d after R+3, placed for edge %0d",
+                       what, s, edge_number, cell_store[id].start_edge));
+      else if (edge_number == 2 && !cell_store[id].released)
+        fail($sformatf("%s: stack %0d cell sampled at edge 2 after R+3 not released", what, s));
+      else
+        $display("%s: stack %0d beat 0 at edge %0d after R+3, the first edge %0d ps after R+3",
+                 what, s, edge_number, running_edge_offset_ps[s]);
+    end
+    running_edge_ids.delete();
+  endfunction
+
+  task automatic core_reset_in_traffic(string what, logic [31:0] open_after, int edge_shift = -1);
     logic [31:0] data;
     bit error;
     schedule_enable = 1'b0;
@@ -1585,7 +1652,10 @@
     if (!error)
       fail({what, ": CTRL write during core reset without ERROR"});
     wait (rst_core_n === 1'b1);
-    straddle_release();
+    if (edge_shift < 0)
+      straddle_release();
+    else
+      running_edge_cells(edge_shift);
     skip_total = 0;
     release_total = 0;
     @(posedge clk_core);
@@ -1617,6 +1687,18 @@
     check_stack_counters("reset_core", 1'b1, 1'b0);
     check_top_counters("reset_core", 0, 0);
     check_context_registers("reset_core");
+
+    // Beats at the first and second stack edges after R+3, on every stack
+    /*verilator unroll_disable*/
+    for (int shift = 0; shift < 2; shift++) begin
+      string what = $sformatf("reset_core, edges %0d", shift);
+      core_reset_in_traffic(what, 32'hF0F0_F0F0, shift);
+      wait_releases(200, 3000.0, what);
+      quiesce(what);
+      check_running_edges(what);
+      check_stack_counters(what, 1'b1, 1'b0);
+      check_top_counters(what, 0, 0);
+    end
   endtask
 
   // ==========================================================================
diff -ru a/tb/reorder_tb_pkg.sv b/tb/reorder_tb_pkg.sv
--- a/tb/reorder_tb_pkg.sv
+++ b/tb/reorder_tb_pkg.sv
@@ -53,6 +53,11 @@
     return REG_STACK_BASE + 12'(32 * stack + 4 * index);
   endfunction
 
+  // Simulation time in whole picoseconds, for exact comparisons of edges
+  function automatic longint time_ps(real time_ns);
+    return longint'(time_ns * 1000.0);
+  endfunction
+
   // ==========================================================================
   // Cell record
   // ==========================================================================
@@ -87,6 +92,8 @@
     bit           is_copy;
     bit           may_be_lost;
     bit           uncounted;
+    int           start_edge;
+    int           sampled_edge;
     bit           late;
     bit           sent;
     bit           released;
@@ -170,6 +177,8 @@
   bit           core_reset_trigger;
   logic [31:0]  ctx_open_after_reset = '0;
   int           core_reset_count;
+  longint       partitions_running_ps = -1;
+  int           running_edge_offset_ps [STACKS];
 
   // Egress sink
   typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS, READY_TOGGLE, READY_NEVER} ready_t;
@@ -484,6 +493,8 @@
     record.is_copy = 0;
     record.may_be_lost = 0;
     record.uncounted = 0;
+    record.start_edge = 0;
+    record.sampled_edge = 0;
     record.late = 0;
     record.sent = 0;
     record.released = 0;
diff -ru a/tb/stack_driver.sv b/tb/stack_driver.sv
--- a/tb/stack_driver.sv
+++ b/tb/stack_driver.sv
@@ -26,6 +26,10 @@
   int pending_last_id = -1;
   int lossy_left;
   int forced_cells;
+  real rise_exact;
+  longint counted_from_ps = -1;
+  int edges_after_running;
+  int first_beat_id = -1;
 
   // ==========================================================================
   // Clock, with the fraction of a picosecond carried from edge to edge
@@ -39,6 +43,8 @@
     forever begin
       edge_time += stack_period_ns[s] / 2.0;
       #(edge_time - $realtime);
+      if (!clk_stk)
+        rise_exact = edge_time;
       clk_stk = ~clk_stk;
     end
   end
@@ -79,6 +85,8 @@
     stk_check <= check;
     stk_header <= header;
     stk_valid <= 1'b1;
+    if (current_beat == 0)
+      first_beat_id = current_id;
     if (current_beat == 3) begin
       pending_last_id = current_id;
       current_id = -1;
@@ -90,6 +98,15 @@
       current_beat++;
   endtask
 
+  // Edge after R+3 that will sample a beat driven now, 0 before R is known
+  function automatic int next_edge_after_running();
+    if (counted_from_ps < 0)
+      return 0;
+    if (time_ps(rise_exact + stack_period_ns[s]) > counted_from_ps)
+      return edges_after_running + 1;
+    return 0;
+  endfunction
+
   function automatic bit cell_can_start();
     int id;
     if (stack_queue[s].size() == 0 || armed_after_cell)
@@ -97,6 +114,8 @@
     if (force_next)
       return 1'b1;
     id = stack_queue[s][0];
+    if (cell_store[id].start_edge > 0)
+      return next_edge_after_running() >= cell_store[id].start_edge;
     return cell_store[id].ready_time <= $realtime && $realtime >= stack_hold_until[s];
   endfunction
 
@@ -130,6 +149,21 @@
   // One stack cycle: values for the next edge
   // ==========================================================================
   always @(posedge clk_stk) begin
+    // Edges after R+3, counted afresh after each core reset
+    if (partitions_running_ps != counted_from_ps) begin
+      counted_from_ps = partitions_running_ps;
+      edges_after_running = 0;
+    end
+    if (counted_from_ps >= 0 && time_ps($realtime) > counted_from_ps) begin
+      edges_after_running++;
+      if (edges_after_running == 1)
+        running_edge_offset_ps[s] = int'(time_ps($realtime) - counted_from_ps);
+    end
+    if (first_beat_id >= 0) begin
+      cell_store[first_beat_id].sampled_edge = edges_after_running;
+      first_beat_id = -1;
+    end
+
     if (pending_last_id >= 0) begin
       cell_store[pending_last_id].last_beat_time = $realtime;
       cell_store[pending_last_id].sent = 1'b1;
