// ============================================================================
// context_scheduler.sv : dequeue scheduler model and core reset
// ============================================================================
module context_scheduler
  import reorder_tb_pkg::*;
(
  input  logic        clk_core,
  output logic        rst_core_n,
  output logic [31:0] ctx_open,
  output logic        ctx_valid,
  input  logic [31:0] ctx_idle,
  input  logic        ctx_advance_valid,
  input  logic [4:0]  ctx_advance_context
);
  timeunit 1ns;
  timeprecision 1ps;

  int reset_left;
  bit hold_reset = 1'b1;
  bit reset_previous;
  bit reset_earlier;
  bit reset_applied;
  bit first_after_reset;
  bit model_reset_pending;
  longint cycle;
  longint change_cycle [CONTEXTS];
  logic [31:0] driven_open;
  int idle_open_reports;

  initial begin
    rst_core_n = 1'b0;
    ctx_open = '0;
    ctx_valid = 1'b0;
    driven_open = '0;
  end

  // ==========================================================================
  // Context choice
  // ==========================================================================
  function automatic bit eligible(int c);
    return ctx_state[c] == CTX_OPEN && schedule_mask[c] && outstanding(c) < schedule_window
           && (!open_cell_limit_on || ctx_issued[c] < open_cell_limit[c]);
  endfunction

  function automatic int pick_context();
    if (schedule_mode == SCHEDULE_ALIGNED) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < CONTEXTS; k++) begin
        int c = (schedule_pointer + k) % CONTEXTS;
        if (ctx_state[c] == CTX_OPEN && schedule_mask[c]) begin
          schedule_pointer = c;
          return eligible(c) ? c : -1;
        end
      end
      return -1;
    end else begin
      int start = random_range(0, CONTEXTS - 1);
      /*verilator unroll_disable*/
      for (int k = 0; k < CONTEXTS; k++) begin
        int c = (start + k) % CONTEXTS;
        if (eligible(c))
          return c;
      end
      return -1;
    end
  endfunction

  function automatic int pick_stack(int c);
    if (header_route_stack >= 0) begin
      int macro = (ctx_issued[c] ^ c) & 1;
      int start = random_range(0, STACKS - 1);
      if (macro == 1)
        return stack_queue[header_route_stack].size() < stack_queue_limit ? header_route_stack : -1;
      /*verilator unroll_disable*/
      for (int k = 0; k < STACKS; k++) begin
        int s = (start + k) % STACKS;
        if (s != header_route_stack && stack_queue[s].size() < stack_queue_limit)
          return s;
      end
      return -1;
    end
    if (schedule_mode == SCHEDULE_ALIGNED) begin
      int s = stack_pointer % STACKS;
      if (stack_mask[s] && stack_queue[s].size() < stack_queue_limit)
        return s;
      return -1;
    end else begin
      int start = random_range(0, STACKS - 1);
      /*verilator unroll_disable*/
      for (int k = 0; k < STACKS; k++) begin
        int s = (start + k) % STACKS;
        if (stack_mask[s] && stack_queue[s].size() < stack_queue_limit)
          return s;
      end
      return -1;
    end
  endfunction

  // ==========================================================================
  // One core cycle
  // ==========================================================================
  always @(posedge clk_core) begin
    automatic bit reset_now = !rst_core_n;
    cycle++;
    core_cycle_count = cycle;
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      if (ctx_open_drive[c] != driven_open[c] && change_cycle[c] < ctx_change_cycle[c])
        change_cycle[c] = ctx_change_cycle[c];
    core_in_reset = reset_now;

    // Outputs after a reset edge
    // The block registers rst_core_n, so its outputs take their reset values
    // from the second edge that samples the reset low
    if (reset_previous && reset_earlier) begin
      reset_applied = 1'b1;
      if (ctx_advance_valid !== 1'b0)
        fail("ctx_advance_valid is not low after a core reset edge");
      if (ctx_idle !== '1)
        fail($sformatf("ctx_idle %08h after a core reset edge, every context must be idle", ctx_idle));
      if (model_reset_pending && reset_now) begin
        model_reset_pending = 1'b0;
        reset_model();
      end
    end else if (reset_applied) begin
      if ($isunknown(ctx_advance_valid) || $isunknown(ctx_idle))
        fail("unknown ctx_advance_valid or ctx_idle");
      if (ctx_advance_valid === 1'b1) begin
        automatic int c = int'(ctx_advance_context);
        ctx_advanced[c]++;
        ctx_advance_before[c] = ctx_advance_time[c];
        ctx_advance_time[c] = $realtime;
        advance_total++;
        if (ctx_advanced[c] > ctx_issued[c])
          fail($sformatf("advance reported for context %0d beyond its %0d issued cells", c, ctx_issued[c]));
      end
      /*verilator unroll_disable*/
      for (int c = 0; c < CONTEXTS; c++) begin
        if (cycle - change_cycle[c] < 12 || cycle - ctx_change_cycle[c] < 12)
          continue;
        if (ctx_state[c] == CTX_DRAINING && ctx_idle[c])
          ctx_state[c] = CTX_IDLE;
        else if (ctx_state[c] == CTX_OPEN && ctx_idle[c]) begin
          idle_open_reports++;
          if (idle_open_reports <= 3)
            fail($sformatf("open context %0d reported idle", c));
        end else if (ctx_state[c] == CTX_IDLE && !ctx_idle[c] && !driven_open[c]) begin
          idle_open_reports++;
          if (idle_open_reports <= 3)
            fail($sformatf("closed and drained context %0d not reported idle", c));
        end
      end
    end
    reset_earlier = reset_previous;
    reset_previous = reset_now;

    // Core reset
    if (core_reset_trigger || core_reset_request > 0) begin
      if (core_reset_request <= 0)
        core_reset_request = 2000;
      reset_left = int'($ceil(core_reset_request / core_period_ns));
      core_reset_request = 0;
      core_reset_trigger = 1'b0;
      core_reset_count++;
      hold_reset = 1'b0;
      model_reset_pending = 1'b1;
      forget_cells_in_flight_keep_queues();
    end

    if (hold_reset || reset_left > 0) begin
      rst_core_n <= 1'b0;
      if (reset_left > 0)
        reset_left--;
      if (reset_left == 0 && !hold_reset)
        first_after_reset = 1'b1;
      ctx_open <= 32'(random32());
      ctx_valid <= random_percent(50);
      driven_open = '0;
    end else begin
      rst_core_n <= 1'b1;
      if (first_after_reset) begin
        first_after_reset = 1'b0;
        /*verilator unroll_disable*/
        for (int s = 0; s < STACKS; s++)
          if (stack_queue[s].size() != 0 || driver_busy[s])
            fail($sformatf("stack %0d still returns cells issued before the core reset", s));
        clear_expected_counters();
        reset_model();
        /*verilator unroll_disable*/
        for (int c = 0; c < CONTEXTS; c++)
          if (ctx_open_after_reset[c])
            open_context(c);
      end

      // Automatic issue, at most one cell a cycle
      // Below the full rate a request is due in schedule_percent of the
      // cycles, and requests that find no room wait in a backlog
      if (schedule_enable && schedule_percent < 100 && random_percent(schedule_percent)
          && schedule_backlog <= schedule_backlog_limit)
        schedule_backlog++;
      if (schedule_enable && (schedule_percent >= 100 || schedule_backlog > 0)) begin
        automatic int c = pick_context();
        automatic int s = (c >= 0) ? pick_stack(c) : -1;
        if (c >= 0 && s >= 0) begin
          if (schedule_backlog > 0)
            schedule_backlog--;
          void'(issue_cell(c, s, draw_fault(s)));
          schedule_pointer = (c + 1) % CONTEXTS;
          stack_pointer = (s + 1 + ((schedule_mode == SCHEDULE_ALIGNED && c == CONTEXTS - 1) ? 1 : 0)) % STACKS;
        end
      end

      /*verilator unroll_disable*/
      for (int c = 0; c < CONTEXTS; c++)
        if (ctx_open_drive[c] != driven_open[c])
          change_cycle[c] = cycle;
      ctx_open <= ctx_open_drive;
      ctx_valid <= ctx_valid_drive;
      if (ctx_valid_drive)
        driven_open = ctx_open_drive;
    end
  end

  function automatic void forget_cells_in_flight_keep_queues();
    foreach (cell_store[id])
      if (!cell_store[id].released)
        cell_store[id].may_be_lost = 1'b1;
  endfunction

endmodule
