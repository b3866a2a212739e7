// ============================================================================
// cell_bus_check.sv : window check of the cell on one bus
// ============================================================================
module cell_bus_check
  import reorder_pkg::*;
(
  input  logic                                clk,

  // The partition's bus ahead of the bus register, for the context decode
  input  logic                                arriving_valid,
  input  logic [CELL_BUS_BITS-1:0]            arriving_payload,

  // The bus register
  input  logic                                cell_valid,
  input  logic                                cell_last,
  input  logic [CELL_BUS_BITS-1:0]            cell_payload,
  input  logic [CONTEXTS-1:0]                 ctx_active,
  input  logic [CONTEXTS-1:0][EPOCH_BITS-1:0] ctx_epoch,
  input  logic [CONTEXTS-1:0][CSEQ_BITS-1:0]  head,
  output logic                                pass
);

  descriptor_t           arriving;
  logic [CONTEXTS-1:0]   context_hit;
  logic                  active;
  logic [EPOCH_BITS-1:0] epoch;
  logic [CSEQ_BITS-1:0]  head_seen;
  logic                  in_window;

  assign arriving = cell_payload[CELL_BUS_BITS-1 -: DESCRIPTOR_BITS];

  // Context state picked by a select decoded a cycle ahead, beside the bus register,
  // so the late state bits see only an AND-OR tree
  descriptor_t incoming;

  assign incoming = arriving_payload[CELL_BUS_BITS-1 -: DESCRIPTOR_BITS];

  always_ff @(posedge clk) begin
    if (arriving_valid) begin
      context_hit <= CONTEXTS'(1) << incoming.context_id;
    end
  end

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

  // cseq - head < 16 (mod 64)
  assign in_window = (head_seen[3:0] <= arriving.cseq[3:0]) ? (head_seen[5:4] == arriving.cseq[5:4])
                                                            : (head_seen[5:4] == arriving.cseq[5:4] - 2'd1);

  // The check is made on the context state at the first transfer, and its result is
  // held for the second. A head that moves in between is caught by the check at retire.
  always_ff @(posedge clk) begin
    if (cell_valid && !cell_last) begin
      pass <= active && (epoch == arriving.epoch) && in_window;
    end
  end

endmodule
