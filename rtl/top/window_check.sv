// ============================================================================
// window_check.sv : epoch, state and offset check of one cell
// ============================================================================
module window_check
  import reorder_pkg::*;
(
  input  logic [CONTEXTS-1:0]                 ctx_active,
  input  logic [CONTEXTS-1:0][EPOCH_BITS-1:0] ctx_epoch,
  input  logic [CONTEXTS-1:0][CSEQ_BITS-1:0]  head,
  input  logic [CONTEXTS-1:0]                 context_hit,
  input  descriptor_t                         descriptor,
  output logic                                pass
);

  logic                  active;
  logic [EPOCH_BITS-1:0] epoch;
  logic [CSEQ_BITS-1:0]  head_seen;
  logic [1:0]            upper_same;
  logic [1:0]            upper_before;
  logic                  in_window;

  // Context state picked by the decoded context (one-hot, decoded by the caller a cycle
  // ahead), so the late state bits see only an AND-OR tree
  always_comb begin
    active    = 1'b0;
    epoch     = '0;
    head_seen = '0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      active    = active | (context_hit[context_index] & ctx_active[context_index]);
      epoch     = epoch | ({EPOCH_BITS{context_hit[context_index]}} & ctx_epoch[context_index]);
      head_seen = head_seen | ({CSEQ_BITS{context_hit[context_index]}} & head[context_index]);
    end
  end

  // cseq - head < 16 (mod 64), with the upper bits of cseq prepared ahead of the head
  assign upper_same   = descriptor.cseq[5:4];
  assign upper_before = descriptor.cseq[5:4] - 2'd1;
  assign in_window    = (head_seen[3:0] <= descriptor.cseq[3:0]) ? (head_seen[5:4] == upper_same)
                                                                 : (head_seen[5:4] == upper_before);

  assign pass = active && (epoch == descriptor.epoch) && in_window;

endmodule
