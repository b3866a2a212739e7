// ============================================================================
// channel_sequence_check.sv : per-context stack sequence and epoch check
// ============================================================================
module channel_sequence_check
  import reorder_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    core_hold,

  // Context opens from the top
  input  logic [CONTEXTS-1:0]     ctx_opened,
  output logic [CONTEXTS-1:0]     context_opened,

  // Assembled cell
  input  logic                    cell_leave,
  input  descriptor_t             cell_descriptor,
  input  logic                    cell_double,
  input  logic                    cell_crc_match,
  output logic                    cell_accept,

  // Gap timer restart
  output logic                    accepted_valid,
  output logic [CONTEXT_BITS-1:0] accepted_context,

  // Events
  output logic                    evt_ded_error,
  output logic                    evt_crc_error,
  output logic                    evt_stale_drop,
  output logic                    evt_seq_gap,
  output logic                    evt_realign
);

  logic [CONTEXTS-1:0][EPOCH_BITS-1:0] epoch_table;
  logic [CONTEXTS-1:0][SSEQ_BITS-1:0]  sseq_table;
  logic [CONTEXT_BITS-1:0]             cell_context;
  logic [EPOCH_BITS-1:0]               expected_epoch;
  logic [SSEQ_BITS-1:0]                expected_sseq;
  logic [SSEQ_BITS-1:0]                sseq_distance;
  logic                                epoch_match;
  logic                                behind;
  logic                                in_order;
  logic                                stale;
  logic [1:0]                          crc_fail_count;
  logic                                crc_fail;

  // Input register
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      context_opened <= '0;
    end else begin
      context_opened <= ctx_opened;
    end
  end

  // Table read, refreshed every cycle while the cell assembles
  // The read includes an open applied at the same edge, so that the check in
  // the next cycle sees the table as it is after that edge.
  assign cell_context = cell_descriptor.context_id;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      expected_epoch <= '0;
      expected_sseq  <= '0;
    end else if (context_opened[cell_context]) begin
      expected_epoch <= epoch_table[cell_context] + 1'b1;
      expected_sseq  <= '0;
    end else begin
      expected_epoch <= epoch_table[cell_context];
      expected_sseq  <= sseq_table[cell_context];
    end
  end

  // Check
  assign epoch_match   = (cell_descriptor.epoch == expected_epoch);
  assign sseq_distance = cell_descriptor.sseq - expected_sseq;
  assign behind        = sseq_distance[SSEQ_BITS-1];
  assign in_order      = (sseq_distance == '0);
  assign stale         = !epoch_match || behind;
  assign crc_fail      = !cell_double && !cell_crc_match;
  assign cell_accept   = cell_leave && !cell_double && cell_crc_match && !stale;

  // Table update, an open wins over a cell of the same context
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      epoch_table <= '0;
      sseq_table  <= '0;
    end else begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        if (context_opened[context_index]) begin
          epoch_table[context_index] <= epoch_table[context_index] + 1'b1;
          sseq_table[context_index]  <= '0;
        end else if (cell_accept && cell_context == CONTEXT_BITS'(context_index)) begin
          sseq_table[context_index] <= cell_descriptor.sseq + 1'b1;
        end
      end
    end
  end

  // Realign after four CRC failures in a row
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      crc_fail_count <= 2'd0;
    end else if (cell_leave && !cell_double) begin
      if (cell_crc_match) begin
        crc_fail_count <= 2'd0;
      end else begin
        crc_fail_count <= crc_fail_count + 2'd1;
      end
    end
  end

  // Events and gap timer restart
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      evt_ded_error    <= 1'b0;
      evt_crc_error    <= 1'b0;
      evt_stale_drop   <= 1'b0;
      evt_seq_gap      <= 1'b0;
      evt_realign      <= 1'b0;
      accepted_valid   <= 1'b0;
      accepted_context <= '0;
    end else begin
      evt_ded_error    <= cell_leave && cell_double;
      evt_crc_error    <= cell_leave && crc_fail;
      evt_stale_drop   <= cell_leave && !cell_double && cell_crc_match && stale;
      evt_seq_gap      <= cell_accept && !in_order;
      evt_realign      <= cell_leave && crc_fail && (crc_fail_count == 2'd3);
      accepted_valid   <= cell_accept;
      accepted_context <= cell_context;
    end
  end

endmodule
