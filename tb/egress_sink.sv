// ============================================================================
// egress_sink.sv : egress port sink with ready patterns
// ============================================================================
module egress_sink
  import reorder_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [575:0] egress_data,
  input  logic         egress_valid,
  output logic         egress_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  bit reset_previous;
  bit reset_earlier;
  bit reset_applied;
  bit stalled;
  logic [575:0] stalled_data;
  int pattern_count;
  int hold_faults;

  initial egress_ready = 1'b0;

  function automatic bit next_ready();
    pattern_count++;
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_NEVER:  return 1'b0;
      READY_RANDOM: return random_percent(ready_percent);
      READY_TOGGLE: return pattern_count[0];
      default: begin
        if (pattern_count >= ready_low_cycles + ready_high_cycles)
          pattern_count = 0;
        return pattern_count >= ready_low_cycles;
      end
    endcase
  endfunction

  always @(posedge clk_core) begin
    // The block registers rst_core_n, so its outputs take their reset values
    // from the second edge that samples the reset low
    if (reset_previous && reset_earlier) begin
      reset_applied = 1'b1;
      if (egress_valid !== 1'b0)
        fail("egress_valid is not low after a core reset edge");
      stalled = 1'b0;
    end else if (reset_applied) begin
      if ($isunknown(egress_valid))
        fail("egress_valid unknown");
      if (stalled && (egress_valid !== 1'b1 || egress_data !== stalled_data)) begin
        hold_faults++;
        if (hold_faults <= 3)
          fail("egress cell changed or withdrawn while egress_ready was low");
      end
      if (egress_valid === 1'b1 && egress_ready)
        scoreboard_release(egress_data);
      stalled = egress_valid === 1'b1 && !egress_ready;
      stalled_data = egress_data;
    end
    reset_earlier = reset_previous;
    reset_previous = !rst_core_n;
    egress_ready <= next_ready();
  end

endmodule
