// ============================================================================
// channel_gap_timers.sv : per-context gap timers
// ============================================================================
module channel_gap_timers
  import reorder_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic [CONTEXTS-1:0]     context_opened,
  input  logic [CONTEXTS-1:0]     ctx_closed,
  input  logic [15:0]             cfg_gap_timeout,
  input  logic                    accepted_valid,
  input  logic [CONTEXT_BITS-1:0] accepted_context,
  output logic [CONTEXTS-1:0]     ctx_gap_expired
);

  logic [CONTEXTS-1:0]        context_closed;
  logic [15:0]                gap_timeout;
  logic [CONTEXTS-1:0]        restart;
  logic [CONTEXTS-1:0][15:0]  gap_count;

  // Input registers
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      context_closed <= '0;
      gap_timeout    <= '0;
    end else begin
      context_closed <= ctx_closed;
      gap_timeout    <= cfg_gap_timeout;
    end
  end

  // Restart by an accepted cell, an open or a close
  // The restart is registered to keep the decode off the counter path. It
  // lands one cycle late, which is small against any usable timeout.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      restart <= '0;
    end else begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        restart[context_index] <= context_opened[context_index]
                               || context_closed[context_index]
                               || (accepted_valid && accepted_context == CONTEXT_BITS'(context_index));
      end
    end
  end

  // Counters saturate
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      gap_count       <= '0;
      ctx_gap_expired <= '0;
    end else begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        if (restart[context_index]) begin
          gap_count[context_index]       <= 16'd0;
          ctx_gap_expired[context_index] <= 1'b0;
        end else begin
          if (gap_count[context_index] != 16'hFFFF) begin
            gap_count[context_index] <= gap_count[context_index] + 16'd1;
          end
          ctx_gap_expired[context_index] <= (gap_count[context_index] >= gap_timeout);
        end
      end
    end
  end

endmodule
