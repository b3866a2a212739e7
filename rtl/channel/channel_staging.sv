// ============================================================================
// channel_staging.sv : staging registers shared by the window banks
// ============================================================================
module channel_staging
  import reorder_pkg::*;
(
  input  logic                                        clk_core,
  input  logic                                        rst_core_n,
  input  logic                                        scan_en,

  // Checked cell
  input  logic                                        cell_ready,
  input  logic                                        cell_accept,
  input  logic [BANK_BITS-1:0]                        cell_bank,
  input  logic [CELL_BITS-1:0]                        cell_word,

  // Pull from the top
  input  logic                                        pull_valid,
  input  logic [BANK_BITS-1:0]                        pull_bank,
  output logic [WINDOW_BANKS-1:0]                     stage_full,
  output logic [STAGING_REGISTERS-1:0]                pull_first,

  // Staging state
  output logic                                        staging_full,
  output logic [STAGING_REGISTERS-1:0][CELL_BITS-1:0] stage_cell
);

  typedef logic [STAGING_REGISTERS-1:0] registers_t;

  registers_t                                   full;
  registers_t                                   busy;
  registers_t                                   free_pick;
  registers_t                                   stage_load;
  registers_t                                   stage_write;
  registers_t                                   stage_clk;
  registers_t                                   pull_match;
  registers_t                                   pull_take;
  registers_t                                   full_next;
  logic [STAGING_REGISTERS-1:0][BANK_BITS-1:0]  bank_tag;
  logic [STAGING_REGISTERS-1:0][BANK_BITS-1:0]  bank_tag_next;
  registers_t                                   older [STAGING_REGISTERS];

  // The first transfer reads a register at the edge after its pull, so a new cell
  // may not be written at that edge.
  assign busy         = full | pull_first;
  assign staging_full = &busy;

  // Lowest free register
  always_comb begin
    free_pick = '0;
    for (int index = STAGING_REGISTERS - 1; index >= 0; index--) begin
      if (!busy[index]) begin
        free_pick = registers_t'(1) << index;
      end
    end
  end

  // Pull: the oldest waiting cell of the bank, never in the cycle after another pull
  always_comb begin
    for (int index = 0; index < STAGING_REGISTERS; index++) begin
      pull_match[index] = full[index] && (bank_tag[index] == pull_bank);
    end
    for (int index = 0; index < STAGING_REGISTERS; index++) begin
      pull_take[index] = pull_valid && pull_match[index] && !(|pull_first)
                      && !(|(pull_match & older[index]));
    end
  end

  // A leaving cell is loaded into a free register before its check is known, which
  // keeps the check off the clock gate enable. Only a cell that passes sets the
  // register full, and the data of a register that is not full is unused.
  assign stage_load  = cell_ready ? free_pick : '0;
  assign stage_write = cell_accept ? free_pick : '0;
  assign full_next   = (full & ~pull_take) | stage_write;

  always_comb begin
    for (int index = 0; index < STAGING_REGISTERS; index++) begin
      bank_tag_next[index] = stage_load[index] ? cell_bank : bank_tag[index];
    end
  end

  // Waiting banks, registered for the pull scheduler
  logic [WINDOW_BANKS-1:0] stage_full_next;

  always_comb begin
    stage_full_next = '0;
    for (int index = 0; index < STAGING_REGISTERS; index++) begin
      if (full_next[index]) begin
        stage_full_next[bank_tag_next[index]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      full       <= '0;
      pull_first <= '0;
      stage_full <= '0;
      bank_tag   <= '0;
    end else begin
      full       <= full_next;
      pull_first <= pull_take;
      stage_full <= stage_full_next;
      bank_tag   <= bank_tag_next;
    end
  end

  // Age order: older[i][j] is set while register j holds a cell that came before the
  // one in register i
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int index = 0; index < STAGING_REGISTERS; index++) begin
        older[index] <= '0;
      end
    end else begin
      for (int index = 0; index < STAGING_REGISTERS; index++) begin
        if (stage_write[index]) begin
          older[index] <= full & ~pull_take;
        end else begin
          older[index] <= older[index] & ~stage_write;
        end
      end
    end
  end

  // Staging registers
  for (genvar index = 0; index < STAGING_REGISTERS; index++) begin : g_register
    clock_gate u_stage_gate (
      .clk       (clk_core),
      .enable    (stage_load[index]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[index])
    );

    logic [CELL_BITS-1:0] cell_store;

    always_ff @(posedge stage_clk[index]) begin
      cell_store <= cell_word;
    end

    assign stage_cell[index] = cell_store;
  end

endmodule
