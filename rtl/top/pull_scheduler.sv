// ============================================================================
// pull_scheduler.sv : pulls staged cells from the partitions into the banks
// ============================================================================
module pull_scheduler
  import reorder_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Partitions
  input  logic [STACKS-1:0][WINDOW_BANKS-1:0]   stage_full,
  input  logic [STACKS-1:0][6:0]                fill_level,
  output logic [STACKS-1:0]                     pull_valid,
  output logic [STACKS-1:0][BANK_BITS-1:0]      pull_bank,

  // Banks
  input  logic [WINDOW_BANKS-1:0][1:0]          slot_return,
  input  logic [WINDOW_BANKS-1:0][1:0]          entry_return,
  output logic [WINDOW_BANKS-1:0]               bank_pull_valid,
  output logic [WINDOW_BANKS-1:0][1:0]          bank_pull_source
);

  localparam int RANK_BITS         = $clog2(64 / PULL_FILL_STEP + 1);
  localparam int SLOT_CREDIT_BITS  = $clog2(DATA_SLOTS + 1);
  localparam int ENTRY_CREDIT_BITS = $clog2(LANDING_ENTRIES + 1);

  logic [WINDOW_BANKS-1:0][SLOT_CREDIT_BITS-1:0]  slot_credits;
  logic [WINDOW_BANKS-1:0][ENTRY_CREDIT_BITS-1:0] entry_credits;
  logic [WINDOW_BANKS-1:0]             slot_left;
  logic [WINDOW_BANKS-1:0]             entry_left;
  logic [WINDOW_BANKS-1:0]             credit_ok;
  logic [WINDOW_BANKS-1:0]             bank_recent;
  logic [STACKS-1:0]                   stack_recent;
  logic [STACKS-1:0][RANK_BITS-1:0]   fill_rank;
  logic [WINDOW_BANKS-1:0][STACKS-1:0] bank_mask;
  logic [STACKS-1:0][WINDOW_BANKS-1:0] stack_mask;

  logic [WINDOW_BANKS-1:0][STACKS-1:0] bank_request;
  logic [WINDOW_BANKS-1:0][STACKS-1:0] bank_offer;
  logic [WINDOW_BANKS-1:0][STACKS-1:0] bank_next_mask;
  logic [STACKS-1:0][WINDOW_BANKS-1:0] stack_request;
  logic [STACKS-1:0][WINDOW_BANKS-1:0] stack_grant;
  logic [STACKS-1:0][WINDOW_BANKS-1:0] stack_next_mask;
  logic [STACKS-1:0]                   stack_pulled;
  logic [WINDOW_BANKS-1:0]             bank_pulled;

  // A bank pulls first from the partition whose elastic buffer is fullest, in steps
  // of PULL_FILL_STEP beats, and round-robin among equals. With round-robin alone, a
  // partition whose cells are all for one bank gets one pull in four of that bank
  // while the others keep a cell for it waiting, and its buffer overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_rank <= '0;
    end else begin
      for (int stack = 0; stack < STACKS; stack++) begin
        fill_rank[stack] <= RANK_BITS'(fill_level[stack] / 7'(PULL_FILL_STEP));
      end
    end
  end

  // A partition is pulled at most every second cycle, and so is a bank, so that the
  // two transfers of one cell never meet another cell at a landing buffer.
  for (genvar bank = 0; bank < WINDOW_BANKS; bank++) begin : g_bank_offer
    for (genvar stack = 0; stack < STACKS; stack++) begin : g_request
      assign bank_request[bank][stack] = stage_full[stack][bank]
                                      && !stack_recent[stack]
                                      && !bank_recent[bank]
                                      && credit_ok[bank];
    end

    decoded_pick #(
      .WIDTH     (STACKS),
      .RANK_BITS (RANK_BITS)
    ) u_bank_pick (
      .request       (bank_request[bank]),
      .rank          (fill_rank),
      .priority_mask (bank_mask[bank]),
      .grant         (bank_offer[bank]),
      .any_request   (),
      .next_mask     (bank_next_mask[bank])
    );
  end

  // Each partition accepts one of the banks offered to it
  for (genvar stack = 0; stack < STACKS; stack++) begin : g_stack_accept
    for (genvar bank = 0; bank < WINDOW_BANKS; bank++) begin : g_offer
      assign stack_request[stack][bank] = bank_offer[bank][stack];
    end

    decoded_pick #(
      .WIDTH (WINDOW_BANKS)
    ) u_stack_pick (
      .request       (stack_request[stack]),
      .rank          ('0),
      .priority_mask (stack_mask[stack]),
      .grant         (stack_grant[stack]),
      .any_request   (stack_pulled[stack]),
      .next_mask     (stack_next_mask[stack])
    );
  end

  always_comb begin
    bank_pulled = '0;
    for (int stack = 0; stack < STACKS; stack++) begin
      bank_pulled = bank_pulled | stack_grant[stack];
    end
  end

  // Pull registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_valid       <= '0;
      pull_bank        <= '0;
      bank_pull_valid  <= '0;
      bank_pull_source <= '0;
      stack_recent     <= '0;
      bank_recent      <= '0;
      stack_mask       <= '0;
      bank_mask        <= '0;
    end else begin
      pull_valid   <= stack_pulled;
      stack_recent <= stack_pulled;
      bank_recent  <= bank_pulled;
      for (int stack = 0; stack < STACKS; stack++) begin
        for (int bank = 0; bank < WINDOW_BANKS; bank++) begin
          if (stack_grant[stack][bank]) begin
            pull_bank[stack] <= BANK_BITS'(bank);
          end
        end
        if (stack_pulled[stack]) begin
          stack_mask[stack] <= stack_next_mask[stack];
        end
      end
      bank_pull_valid <= bank_pulled;
      for (int bank = 0; bank < WINDOW_BANKS; bank++) begin
        for (int stack = 0; stack < STACKS; stack++) begin
          if (stack_grant[stack][bank]) begin
            bank_pull_source[bank] <= 2'(stack);
          end
        end
        if (bank_pulled[bank]) begin
          bank_mask[bank] <= bank_next_mask[bank];
        end
      end
    end
  end

  // Credits count the free data slots and landing entries of each bank. Both outcomes
  // of the pick are prepared from registers, so the late pull result only selects.
  logic [WINDOW_BANKS-1:0][SLOT_CREDIT_BITS-1:0]  slots_kept;
  logic [WINDOW_BANKS-1:0][SLOT_CREDIT_BITS-1:0]  slots_taken;
  logic [WINDOW_BANKS-1:0][ENTRY_CREDIT_BITS-1:0] entries_kept;
  logic [WINDOW_BANKS-1:0][ENTRY_CREDIT_BITS-1:0] entries_taken;

  for (genvar bank = 0; bank < WINDOW_BANKS; bank++) begin : g_credit
    assign credit_ok[bank]     = slot_left[bank] && entry_left[bank];
    assign slots_kept[bank]    = slot_credits[bank] + SLOT_CREDIT_BITS'(slot_return[bank]);
    assign slots_taken[bank]   = slots_kept[bank] - 1'b1;
    assign entries_kept[bank]  = entry_credits[bank] + ENTRY_CREDIT_BITS'(entry_return[bank]);
    assign entries_taken[bank] = entries_kept[bank] - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < WINDOW_BANKS; bank++) begin
        slot_credits[bank]  <= SLOT_CREDIT_BITS'(DATA_SLOTS);
        entry_credits[bank] <= ENTRY_CREDIT_BITS'(LANDING_ENTRIES);
      end
      slot_left  <= '1;
      entry_left <= '1;
    end else begin
      for (int bank = 0; bank < WINDOW_BANKS; bank++) begin
        slot_credits[bank]  <= bank_pulled[bank] ? slots_taken[bank] : slots_kept[bank];
        slot_left[bank]     <= bank_pulled[bank] ? (slots_taken[bank] != '0) : (slots_kept[bank] != '0);
        entry_credits[bank] <= bank_pulled[bank] ? entries_taken[bank] : entries_kept[bank];
        entry_left[bank]    <= bank_pulled[bank] ? (entries_taken[bank] != '0) : (entries_kept[bank] != '0);
      end
    end
  end

endmodule
