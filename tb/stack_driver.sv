// ============================================================================
// stack_driver.sv : stack PHY model, beats, clock and reset
// ============================================================================
module stack_driver
  import reorder_tb_pkg::*;
(
  input  logic [1:0]   stack_index,
  output logic         clk_stk,
  output logic         rst_stk_n,
  output logic [127:0] stk_data,
  output logic [15:0]  stk_check,
  output logic [15:0]  stk_header,
  output logic         stk_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  int s;
  int current_id = -1;
  int current_beat;
  int reset_left;
  bit hold_reset = 1'b1;
  bit force_next;
  bit armed_after_cell;
  int idle_left;
  int pending_last_id = -1;
  int lossy_left;
  int forced_cells;
  real rise_exact;
  longint counted_from_ps = -1;
  int edges_after_running;
  int first_beat_id = -1;

  // ==========================================================================
  // Clock, with the fraction of a picosecond carried from edge to edge
  // ==========================================================================
  initial begin : clock_generation
    realtime edge_time;
    clk_stk = 1'b0;
    wait (clocks_configured);
    s = int'(stack_index);
    edge_time = $realtime + stack_phase_ns[s];
    forever begin
      edge_time += stack_period_ns[s] / 2.0;
      #(edge_time - $realtime);
      if (!clk_stk)
        rise_exact = edge_time;
      clk_stk = ~clk_stk;
    end
  end

  initial begin
    rst_stk_n = 1'b0;
    stk_valid = 1'b0;
    stk_data = '0;
    stk_check = '0;
    stk_header = '0;
  end

  // ==========================================================================
  // Beat helpers
  // ==========================================================================
  task automatic drive_idle();
    stk_valid <= 1'b0;
  endtask

  // Random beats with good check bits, offered while the port is in reset
  task automatic drive_garbage();
    logic [127:0] data;
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++)
      data[32*k +: 32] = random32();
    stk_data <= data;
    stk_check <= beat_check(data);
    stk_header <= 16'(random32());
    stk_valid <= 1'b1;
  endtask

  task automatic drive_beat();
    logic [127:0] data;
    logic [15:0] check;
    logic [15:0] header;
    cell_beat(cell_store[current_id], current_beat, data, check, header);
    stk_data <= data;
    stk_check <= check;
    stk_header <= header;
    stk_valid <= 1'b1;
    if (current_beat == 0)
      first_beat_id = current_id;
    if (current_beat == 3) begin
      pending_last_id = current_id;
      current_id = -1;
      if (stack_reset_pending[s] && stack_reset_position[s] >= 4) begin
        armed_after_cell = 1'b1;
        idle_left = stack_reset_position[s] - 4;
      end
    end else
      current_beat++;
  endtask

  // Edge after R+3 that will sample a beat driven now, 0 before R is known
  function automatic int next_edge_after_running();
    if (counted_from_ps < 0)
      return 0;
    if (time_ps(rise_exact + stack_period_ns[s]) > counted_from_ps)
      return edges_after_running + 1;
    return 0;
  endfunction

  // Next queued cell that may go, or -1
  // A held cell is passed by the cells of other contexts but not by those of
  // its own context, so every context keeps its sseq order on the stack.
  function automatic int next_queued();
    logic [CONTEXTS-1:0] blocked = '0;
    /*verilator unroll_disable*/
    for (int k = 0; k < stack_queue[s].size(); k++) begin
      int id = stack_queue[s][k];
      int c = cell_store[id].context_id;
      if (!cell_store[id].held && !blocked[c])
        return k;
      blocked[c] = 1'b1;
    end
    return -1;
  endfunction

  function automatic bit cell_can_start();
    int id;
    int k;
    if (stack_queue[s].size() == 0 || armed_after_cell)
      return 1'b0;
    k = next_queued();
    if (k < 0)
      return 1'b0;
    if (force_next)
      return 1'b1;
    id = stack_queue[s][k];
    if (cell_store[id].start_edge > 0)
      return next_edge_after_running() >= cell_store[id].start_edge;
    return cell_store[id].ready_time <= $realtime && $realtime >= stack_hold_until[s];
  endfunction

  function automatic bit reset_trigger();
    case (stack_reset_position[s])
      -1: return 1'b1;
      0: return current_id < 0 && cell_can_start();
      1, 2, 3: return current_id >= 0 && current_beat == stack_reset_position[s];
      default: return armed_after_cell && idle_left == 0;
    endcase
  endfunction

  // Cells that may still sit in the elastic buffer are lost with it
  task automatic start_reset();
    reset_left = stack_reset_length[s] - 1;
    stack_reset_pending[s] = 1'b0;
    armed_after_cell = 1'b0;
    /*verilator unroll_disable*/
    for (int k = 0; k < stack_recent[s].size(); k++)
      cell_store[stack_recent[s][k]].may_be_lost = 1'b1;
    if (current_id >= 0) begin
      cell_store[current_id].may_be_lost = 1'b1;
      if (!stack_reset_misframe[s])
        current_id = -1;
    end
    if (stack_reset_misframe[s])
      lossy_left = stack_misframe_lost[s];
  endtask

  // ==========================================================================
  // One stack cycle: values for the next edge
  // ==========================================================================
  always @(posedge clk_stk) begin
    // Edges after R+3, counted afresh after each core reset
    if (partitions_running_ps != counted_from_ps) begin
      counted_from_ps = partitions_running_ps;
      edges_after_running = 0;
    end
    if (counted_from_ps >= 0 && time_ps($realtime) > counted_from_ps) begin
      edges_after_running++;
      if (edges_after_running == 1)
        running_edge_offset_ps[s] = int'(time_ps($realtime) - counted_from_ps);
    end
    if (first_beat_id >= 0) begin
      cell_store[first_beat_id].sampled_edge = edges_after_running;
      first_beat_id = -1;
    end

    if (pending_last_id >= 0) begin
      cell_store[pending_last_id].last_beat_time = $realtime;
      cell_store[pending_last_id].sent = 1'b1;
      stack_cells_sent[s]++;
      model_sequence_check(pending_last_id);
      stack_recent[s].push_back(pending_last_id);
      if (stack_recent[s].size() > 17)
        void'(stack_recent[s].pop_front());
      pending_last_id = -1;
    end

    if (hold_reset) begin
      rst_stk_n <= 1'b0;
      drive_idle();
      if (stack_reset_pending[s] && stack_reset_position[s] < 0) begin
        hold_reset = 1'b0;
        start_reset();
        force_next = 1'b0;
      end
    end else if (reset_left > 0) begin
      rst_stk_n <= 1'b0;
      reset_left--;
      if (stack_reset_garbage[s])
        drive_garbage();
      else
        drive_idle();
      if (reset_left == 0)
        force_next = 1'b1;
    end else if (stack_reset_pending[s] && reset_trigger()) begin
      rst_stk_n <= 1'b0;
      start_reset();
      if (stack_reset_garbage[s])
        drive_garbage();
      else
        drive_idle();
      if (reset_left == 0)
        force_next = 1'b1;
    end else begin
      rst_stk_n <= 1'b1;
      if (armed_after_cell && idle_left > 0)
        idle_left--;
      if (current_id < 0 && cell_can_start()) begin
        automatic int k = next_queued();
        current_id = stack_queue[s][k];
        stack_queue[s].delete(k);
        current_beat = 0;
        if (force_next)
          forced_cells++;
        if (lossy_left > 0) begin
          cell_store[current_id].may_be_lost = 1'b1;
          lossy_left--;
        end
      end
      force_next = 1'b0;
      if (current_id >= 0)
        drive_beat();
      else
        drive_idle();
    end

    driver_busy[s] = current_id >= 0 || stack_queue[s].size() != 0 || pending_last_id >= 0;
  end

endmodule
