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
  registers_t                                   pull_take;
  registers_t                                   full_next;
  logic [STAGING_REGISTERS-1:0][BANK_BITS-1:0]  bank_tag;
  logic [STAGING_REGISTERS-1:0][BANK_BITS-1:0]  bank_tag_next;
  registers_t                                   older [STAGING_REGISTERS];
  logic [STAGING_REGISTERS-1:0]                 ahead [STAGING_REGISTERS];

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

  // Pull: the oldest waiting cell of the bank, never in the cycle after another pull.
  // The pull arrives late from across the top, so the oldest cell of each bank and
  // whether a second one waits are prepared from registers.
  registers_t              oldest_in_bank;
  logic [WINDOW_BANKS-1:0] bank_has_one;
  logic [WINDOW_BANKS-1:0] bank_has_two;
  logic [WINDOW_BANKS-1:0] pull_hit;

  always_comb begin
    for (int index = 0; index < STAGING_REGISTERS; index++) begin
      registers_t same_bank;
      for (int other = 0; other < STAGING_REGISTERS; other++) begin
        same_bank[other] = full[other] && (bank_tag[other] == bank_tag[index]);
      end
      oldest_in_bank[index] = full[index] && !(|(same_bank & older[index]));
    end
    bank_has_one = '0;
    bank_has_two = '0;
    for (int index = 0; index < STAGING_REGISTERS; index++) begin
      if (full[index]) begin
        bank_has_two[bank_tag[index]] = bank_has_one[bank_tag[index]];
        bank_has_one[bank_tag[index]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < WINDOW_BANKS; bank++) begin
      pull_hit[bank] = pull_valid && (pull_bank == BANK_BITS'(bank)) && !(|pull_first);
    end
    for (int index = 0; index < STAGING_REGISTERS; index++) begin
      pull_take[index] = oldest_in_bank[index] && pull_hit[bank_tag[index]];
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

  // Waiting banks, registered for the pull scheduler. A bank stays full through a
  // pull when a second cell waits or the pull is refused.
  logic [WINDOW_BANKS-1:0] stage_full_next;
  logic [WINDOW_BANKS-1:0] bank_written;
  logic [WINDOW_BANKS-1:0] bank_kept;

  assign bank_kept = bank_has_two | {WINDOW_BANKS{|pull_first}};

  always_comb begin
    bank_written = '0;
    if (cell_accept) begin
      bank_written[cell_bank] = 1'b1;
    end
    for (int bank = 0; bank < WINDOW_BANKS; bank++) begin
      stage_full_next[bank] = bank_written[bank]
                           || (bank_has_one[bank]
                               && (bank_kept[bank] || !pull_valid || (pull_bank != BANK_BITS'(bank))));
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

  // Age order: ahead[i][j], for j below i, is set when the cell in register j came
  // before the one in register i. The order of a pair is kept once, and older[i]
  // spells out every register ahead of register i.
  always_comb begin
    for (int index = 0; index < STAGING_REGISTERS; index++) begin
      for (int other = 0; other < STAGING_REGISTERS; other++) begin
        if (other < index) begin
          older[index][other] = ahead[index][other];
        end else if (other > index) begin
          older[index][other] = !ahead[other][index];
        end else begin
          older[index][other] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int index = 0; index < STAGING_REGISTERS; index++) begin
        ahead[index] <= '0;
      end
    end else begin
      for (int index = 0; index < STAGING_REGISTERS; index++) begin
        for (int other = 0; other < index; other++) begin
          if (stage_write[index]) begin
            ahead[index][other] <= 1'b1;
          end else if (stage_write[other]) begin
            ahead[index][other] <= 1'b0;
          end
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
