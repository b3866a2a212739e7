// ============================================================================
// context_table.sv : open, drain and idle state of each context
// ============================================================================
module context_table
  import reorder_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Dequeue scheduler
  input  logic [CONTEXTS-1:0]                 ctx_open,
  input  logic                                ctx_valid,
  output logic [CONTEXTS-1:0]                 ctx_idle,

  // Partitions
  output logic [CONTEXTS-1:0]                 ctx_opened,
  output logic [CONTEXTS-1:0]                 ctx_closed,
  input  logic [STACKS-1:0][CONTEXTS-1:0]     ctx_gap_expired,

  // Window state
  input  logic [CONTEXTS-1:0]                 presence_any,
  output logic [CONTEXTS-1:0]                 open_now,
  output logic [CONTEXTS-1:0]                 idle_ready,
  output logic [CONTEXTS-1:0]                 ctx_active,
  output logic [CONTEXTS-1:0][EPOCH_BITS-1:0] ctx_epoch,
  output logic [CONTEXTS-1:0]                 ctx_expired,

  // Events
  output logic                                evt_open_error
);

  logic [CONTEXTS-1:0] open_sample;
  logic                valid_sample;
  logic [CONTEXTS-1:0] open_previous;
  logic [CONTEXTS-1:0] idle;
  logic [CONTEXTS-1:0] draining;
  logic [CONTEXTS-1:0] closed_delayed;
  logic [CONTEXTS-1:0] all_expired;
  logic [STACKS-1:0]   armed [CONTEXTS];
  logic [STACKS-1:0]   armed_next [CONTEXTS];

  logic [CONTEXTS-1:0] rising;
  logic [CONTEXTS-1:0] falling;
  logic [CONTEXTS-1:0] open_error;
  logic [CONTEXTS-1:0] close_now;
  logic [CONTEXTS-1:0] idle_now;
  logic [CONTEXTS-1:0] idle_next;
  logic [CONTEXTS-1:0] draining_next;
  logic [CONTEXTS-1:0] arming_blocked;
  logic [CONTEXTS-1:0] expired_everywhere;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_sample  <= '0;
      valid_sample <= 1'b0;
    end else begin
      open_sample  <= ctx_open;
      valid_sample <= ctx_valid;
    end
  end

  // Edges of the open set
  assign rising     = {CONTEXTS{valid_sample}} & open_sample & ~open_previous;
  assign falling    = {CONTEXTS{valid_sample}} & ~open_sample & open_previous;
  assign open_now   = rising & idle;
  assign open_error = rising & draining;
  assign close_now  = falling & ~idle & ~draining;

  // A draining context with an empty window idles once every gap timer has expired.
  // The release arbiter takes the same condition, so that it makes no cell present
  // in a context that goes idle at the next edge.
  always_comb begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      idle_ready[context_index] = draining[context_index]
                               && all_expired[context_index]
                               && (&armed[context_index]);
    end
  end

  assign idle_now      = idle_ready & ~presence_any;
  assign idle_next     = (idle & ~open_now) | idle_now;
  assign draining_next = (draining & ~idle_now) | close_now;

  always_comb begin
    expired_everywhere = '1;
    for (int stack = 0; stack < STACKS; stack++) begin
      expired_everywhere = expired_everywhere & ctx_gap_expired[stack];
    end
  end

  // Gap timers restart at the close, one edge after ctx_closed reaches the partition,
  // and their expiry flops follow one edge later. Samples from before that are ignored.
  assign arming_blocked = close_now | ctx_closed | closed_delayed;

  always_comb begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      for (int stack = 0; stack < STACKS; stack++) begin
        if (arming_blocked[context_index]) begin
          armed_next[context_index][stack] = 1'b0;
        end else if (!ctx_gap_expired[stack][context_index]) begin
          armed_next[context_index][stack] = 1'b1;
        end else begin
          armed_next[context_index][stack] = armed[context_index][stack];
        end
      end
    end
  end

  // Context state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_previous  <= '0;
      idle           <= '1;
      ctx_idle       <= '1;
      draining       <= '0;
      ctx_opened     <= '0;
      ctx_closed     <= '0;
      closed_delayed <= '0;
      all_expired    <= '0;
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        ctx_epoch[context_index] <= '0;
        armed[context_index]     <= '0;
      end
    end else begin
      if (valid_sample) begin
        open_previous <= open_sample;
      end
      idle           <= idle_next;
      ctx_idle       <= idle_next;
      draining       <= draining_next;
      ctx_opened     <= open_now;
      ctx_closed     <= close_now;
      closed_delayed <= ctx_closed;
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        all_expired[context_index] <= expired_everywhere[context_index];
        if (open_now[context_index]) begin
          ctx_epoch[context_index] <= ctx_epoch[context_index] + 1'b1;
        end
        armed[context_index] <= armed_next[context_index];
      end
    end
  end

  // The port has its own copy of the idle bits, apart from the wide internal fan-out
  assign ctx_active  = ~idle;
  assign ctx_expired = all_expired;

  // Open errors are counted as they arrive, several in one sample included, and leave
  // one a cycle. They are registered first, since the sum of 32 bits needs a cycle.
  logic [CONTEXTS-1:0] open_error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_error_seen <= '0;
    end else begin
      open_error_seen <= open_error;
    end
  end

  event_merge #(
    .WIDTH      (CONTEXTS),
    .EXTRA      (1),
    .COUNT_BITS (16)
  ) u_open_errors (
    .clk          (clk),
    .rst_n        (rst_n),
    .events       (open_error_seen),
    .extra_events (1'b0),
    .pulse        (evt_open_error)
  );

endmodule
