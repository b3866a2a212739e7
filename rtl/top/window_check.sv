// ============================================================================
// window_check.sv : epoch, state and offset check of one cell
// ============================================================================
module window_check
  import reorder_pkg::*;
(
  input  logic [CONTEXTS-1:0]                 ctx_active,
  input  logic [CONTEXTS-1:0][EPOCH_BITS-1:0] ctx_epoch,
  input  logic [CONTEXTS-1:0][CSEQ_BITS-1:0]  head,
  input  descriptor_t                         descriptor,
  output logic                                pass
);

  logic [CSEQ_BITS-1:0] offset;

  assign offset = descriptor.cseq - head[descriptor.context_id];

  assign pass = ctx_active[descriptor.context_id]
             && (ctx_epoch[descriptor.context_id] == descriptor.epoch)
             && (offset < CSEQ_BITS'(WINDOW_DEPTH));

endmodule
