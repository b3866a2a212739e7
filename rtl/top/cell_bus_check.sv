// ============================================================================
// cell_bus_check.sv : window check of the cell on one bus
// ============================================================================
module cell_bus_check
  import reorder_pkg::*;
(
  input  logic                                clk,
  input  logic                                cell_valid,
  input  logic                                cell_last,
  input  logic [CELL_BUS_BITS-1:0]            cell_payload,
  input  logic [CONTEXTS-1:0]                 ctx_active,
  input  logic [CONTEXTS-1:0][EPOCH_BITS-1:0] ctx_epoch,
  input  logic [CONTEXTS-1:0][CSEQ_BITS-1:0]  head,
  output logic                                pass
);

  descriptor_t           arriving;
  descriptor_t           descriptor;
  logic                  active;
  logic [EPOCH_BITS-1:0] epoch;
  logic [CSEQ_BITS-1:0]  head_seen;
  logic [CSEQ_BITS-1:0]  offset;

  assign arriving = cell_payload[CELL_BUS_BITS-1 -: DESCRIPTOR_BITS];

  // Context state is taken with the first transfer and compared during the second.
  // A head that moves in between is caught by the check at retire.
  always_ff @(posedge clk) begin
    if (cell_valid && !cell_last) begin
      descriptor <= arriving;
      active     <= ctx_active[arriving.context_id];
      epoch      <= ctx_epoch[arriving.context_id];
      head_seen  <= head[arriving.context_id];
    end
  end

  assign offset = descriptor.cseq - head_seen;
  assign pass   = active && (epoch == descriptor.epoch) && (offset < CSEQ_BITS'(WINDOW_DEPTH));

endmodule
