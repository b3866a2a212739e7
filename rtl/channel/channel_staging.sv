// ============================================================================
// channel_staging.sv : one staging register per window bank
// ============================================================================
module channel_staging
  import reorder_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_core_n,
  input  logic                                   scan_en,

  // Checked cell
  input  logic                                   cell_ready,
  input  logic                                   cell_accept,
  input  logic [BANK_BITS-1:0]                   cell_bank,
  input  logic [CELL_BITS-1:0]                   cell_word,

  // Pull from the top
  input  logic                                   pull_valid,
  input  logic [BANK_BITS-1:0]                   pull_bank,
  output logic [WINDOW_BANKS-1:0]                stage_full,
  output logic [WINDOW_BANKS-1:0]                pull_first,

  // Staging state
  output logic [WINDOW_BANKS-1:0]                bank_busy,
  output logic [WINDOW_BANKS-1:0][CELL_BITS-1:0] stage_cell
);

  logic [WINDOW_BANKS-1:0] stage_load;
  logic [WINDOW_BANKS-1:0] stage_write;
  logic [WINDOW_BANKS-1:0] stage_clk;
  logic [WINDOW_BANKS-1:0] pull_take;

  // Pull, taken only for a full bank and not in the cycle after another pull
  always_comb begin
    for (int bank = 0; bank < WINDOW_BANKS; bank++) begin
      pull_take[bank] = pull_valid
                     && (pull_bank == BANK_BITS'(bank))
                     && stage_full[bank]
                     && !(|pull_first);
    end
  end

  // The first transfer reads the bank at the edge after the pull, so a new
  // cell may not be written at that edge.
  assign bank_busy = stage_full | pull_first;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stage_full <= '0;
      pull_first <= '0;
    end else begin
      stage_full <= (stage_full & ~pull_take) | stage_write;
      pull_first <= pull_take;
    end
  end

  // Staging registers
  // A leaving cell is loaded into its free bank before its check is known,
  // which keeps the check off the clock gate enable. Only a cell that passes
  // sets the bank full, and the data of a bank that is not full is unused.
  for (genvar bank = 0; bank < WINDOW_BANKS; bank++) begin : g_bank
    assign stage_load[bank]  = cell_ready && (cell_bank == BANK_BITS'(bank)) && !bank_busy[bank];
    assign stage_write[bank] = cell_accept && (cell_bank == BANK_BITS'(bank));

    clock_gate u_stage_gate (
      .clk       (clk_core),
      .enable    (stage_load[bank]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[bank])
    );

    logic [CELL_BITS-1:0] cell_store;

    always_ff @(posedge stage_clk[bank]) begin
      cell_store <= cell_word;
    end

    assign stage_cell[bank] = cell_store;
  end

endmodule
