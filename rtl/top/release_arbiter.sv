// ============================================================================
// release_arbiter.sv : presence bits, head pointers and the release loop
// ============================================================================
module release_arbiter
  import reorder_pkg::*;
#(
  parameter int ROW_BITS       = 6,
  parameter int EGRESS_CREDITS = 9
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Configuration
  input  logic                                  cfg_release_enable,
  input  logic                                  cfg_skip_enable,

  // Context table
  input  logic [CONTEXTS-1:0]                   open_now,
  input  logic [CONTEXTS-1:0]                   idle_ready,
  input  logic [CONTEXTS-1:0]                   ctx_active,
  input  logic [CONTEXTS-1:0]                   ctx_expired,
  output logic [CONTEXTS-1:0][CSEQ_BITS-1:0]    head,
  output logic [CONTEXTS-1:0]                   presence_any,

  // Retired cells, one per bank
  input  logic [WINDOW_BANKS-1:0]               retire_valid,
  input  logic [WINDOW_BANKS-1:0][ROW_BITS-1:0] retire_row,

  // Egress credit return
  input  logic                                  egress_return,

  // Release granted at the last edge, for the write hold
  output logic                                  hold_valid,
  output logic [CONTEXT_BITS-1:0]               hold_context,
  output logic [3:0]                            hold_slot,

  // Read request, one edge ahead of the macro read
  output logic [WINDOW_BANKS-1:0]               read_bank,
  output logic [ROW_BITS-1:0]                   read_row,
  output logic [HEADER_MACROS-1:0]              header_read,
  output logic [7:0]                            header_row,

  // Head advance report and events
  output logic                                  advance_valid,
  output logic [CONTEXT_BITS-1:0]               advance_context,
  output logic                                  evt_release,
  output logic                                  evt_loss,

  // Late heads lost to a skip: [0] present at the head in the cycle of its
  // context's skip, [1] blocked behind the head in the cycle after
  output logic [1:0]                            evt_late_drop,

  // Cells refused at the end of a drain, one bit a bank
  output logic [WINDOW_BANKS-1:0]               evt_idle_drop
);

  localparam int CREDIT_BITS = $clog2(EGRESS_CREDITS + 3);

  typedef logic [WINDOW_DEPTH-1:0] slots_t;

  function automatic slots_t rotate_up(input slots_t value);
    return {value[WINDOW_DEPTH-2:0], value[WINDOW_DEPTH-1]};
  endfunction

  function automatic slots_t rotate_down(input slots_t value);
    return {value[0], value[WINDOW_DEPTH-1:1]};
  endfunction

  // --------------------------------------------------------------------------
  // Loop state
  // --------------------------------------------------------------------------

  slots_t [CONTEXTS-1:0]  presence;
  logic [CONTEXTS-1:0]    head_ready;

  // The loop keeps its own head pointers. The window checks across the die read a
  // copy, loaded alike, so that their wires do not load the loop's registers.
  logic [CONTEXTS-1:0][CSEQ_BITS-1:0] head_state;
  logic [CONTEXTS-1:0]    skip_ok;
  logic [CONTEXTS-1:0]    priority_mask;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_ok;

  // Grant register
  logic                    release_granted;
  logic [CONTEXTS-1:0]     skip_granted;
  logic [CONTEXT_BITS-1:0] granted_context;
  logic [CSEQ_BITS-1:0]    granted_cseq;

  // --------------------------------------------------------------------------
  // Presence set from the banks
  // --------------------------------------------------------------------------

  // Slot k of context c lives in bank (k ^ c) and row {c, k}, both cut to the bank count
  slots_t [CONTEXTS-1:0] presence_set;
  slots_t [CONTEXTS-1:0] head_slot;
  logic [CONTEXTS-1:0]   set_open;
  slots_t [CONTEXTS-1:0] set_allowed;
  slots_t [CONTEXTS-1:0] occupied;

  assign set_open = ctx_active & ~(idle_ready & ~presence_any);

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_set
    for (genvar slot = 0; slot < WINDOW_DEPTH; slot++) begin : g_slot
      localparam int BANK = (slot ^ context_index) % WINDOW_BANKS;
      localparam int ROW  = context_index * (WINDOW_DEPTH / WINDOW_BANKS) + slot / WINDOW_BANKS;

      assign presence_set[context_index][slot] = retire_valid[BANK] && (retire_row[BANK] == ROW_BITS'(ROW));
    end

    assign head_slot[context_index] = slots_t'(1) << head_state[context_index][3:0];

    // A cell that retires in the cycle after its context skipped past it is behind the head.
    // No cell is made present in a context that is idle or goes idle at the next edge.
    assign set_allowed[context_index] = {WINDOW_DEPTH{set_open[context_index]}}
                                      & ~({WINDOW_DEPTH{skip_granted[context_index]}}
                                          & rotate_down(head_slot[context_index]));

    assign occupied[context_index] = presence[context_index]
                                   | (presence_set[context_index] & set_allowed[context_index]);
  end

  // --------------------------------------------------------------------------
  // Release loop
  // --------------------------------------------------------------------------

  logic [CONTEXTS-1:0] request;
  logic [CONTEXTS-1:0] grant;
  logic [CONTEXTS-1:0] next_mask;
  logic                any_grant;
  logic [CONTEXTS-1:0] ready_here;
  logic [CONTEXTS-1:0] ready_after;
  logic [CONTEXT_BITS-1:0] grant_context;
  logic [CSEQ_BITS-1:0]    grant_cseq;

  // Ready bits of the head and of the slot after it, ahead of the pick
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_ready
    assign ready_here[context_index]  = |(occupied[context_index] & head_slot[context_index]);
    assign ready_after[context_index] = |(occupied[context_index] & rotate_up(head_slot[context_index]));
    assign request[context_index]     = credit_ok
                                     && (head_ready[context_index] ? cfg_release_enable : skip_ok[context_index]);
  end

  round_robin_pick #(
    .WIDTH (CONTEXTS)
  ) u_pick (
    .request       (request),
    .priority_mask (priority_mask),
    .grant         (grant),
    .any_request   (any_grant),
    .next_mask     (next_mask)
  );

  // --------------------------------------------------------------------------
  // Late heads lost to a skip
  // --------------------------------------------------------------------------

  // A cell that retires into the head slot in the cycle of its context's
  // skip is cleared with the head slot, and one that retires into the slot
  // just passed in the cycle after is blocked by set_allowed. Neither is
  // released, so each is counted as a window drop. Both are found from
  // registered state after the skip, so that the release loop carries no
  // more than one flop load on each ready bit.
  logic [CONTEXTS-1:0]     head_arrived;
  logic [WINDOW_BANKS-1:0] passed_hit;
  logic                    passed_skip;
  logic [BANK_BITS-1:0]    passed_bank;
  logic [ROW_BITS-1:0]     passed_row;

  // The slot just passed is the granted sequence number, in its bank and row
  assign passed_bank = granted_cseq[BANK_BITS-1:0] ^ granted_context[BANK_BITS-1:0];
  assign passed_row  = ROW_BITS'({granted_context, granted_cseq[3:BANK_BITS]});

  // Read only under a skip grant, which reset clears
  always_ff @(posedge clk) begin
    head_arrived <= ready_here;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_hit    <= '0;
      passed_skip   <= 1'b0;
      evt_late_drop <= '0;
    end else begin
      for (int bank = 0; bank < WINDOW_BANKS; bank++) begin
        passed_hit[bank] <= retire_valid[bank] && (retire_row[bank] == passed_row)
                         && (passed_bank == BANK_BITS'(bank));
      end
      passed_skip      <= |(skip_granted & ctx_active);
      evt_late_drop[0] <= |(skip_granted & head_arrived);
      evt_late_drop[1] <= passed_skip && (|passed_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        presence[context_index]   <= '0;
        head_state[context_index] <= '0;
        head[context_index]       <= '0;
      end
      head_ready      <= '0;
      skip_ok         <= '0;
      priority_mask   <= '0;
      release_granted <= 1'b0;
      skip_granted    <= '0;
      granted_context <= '0;
      granted_cseq    <= '0;
    end else begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        if (open_now[context_index]) begin
          presence[context_index]   <= '0;
          head_state[context_index] <= '0;
          head[context_index]       <= '0;
        end else if (grant[context_index]) begin
          presence[context_index]   <= occupied[context_index] & ~head_slot[context_index];
          head_state[context_index] <= head_state[context_index] + 1'b1;
          head[context_index]       <= head_state[context_index] + 1'b1;
        end else begin
          presence[context_index] <= occupied[context_index];
        end
      end
      head_ready      <= ~open_now & ((grant & ready_after) | (~grant & ready_here));
      skip_ok         <= {CONTEXTS{cfg_skip_enable}} & ctx_active & ctx_expired & presence_any & ~grant & ~open_now;
      if (any_grant) begin
        priority_mask <= next_mask;
      end
      release_granted <= |(grant & head_ready);
      skip_granted    <= grant & ~head_ready;
      granted_context <= grant_context;
      granted_cseq    <= grant_cseq;
    end
  end

  // Granted context and sequence number, encoded beside the loop
  always_comb begin
    grant_context = '0;
    grant_cseq    = '0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (grant[context_index]) begin
        grant_context = grant_context | CONTEXT_BITS'(context_index);
        grant_cseq    = grant_cseq | head_state[context_index];
      end
    end
  end

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_any
    assign presence_any[context_index] = |presence[context_index];
  end

  // A cell that passed its check at retire in the cycle before its context went idle,
  // or whose bit would be set as the drain ends, is refused above and counted here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_idle_drop <= '0;
    end else begin
      for (int bank = 0; bank < WINDOW_BANKS; bank++) begin
        evt_idle_drop[bank] <= retire_valid[bank]
                            && !set_open[retire_row[bank][ROW_BITS-1 -: CONTEXT_BITS]];
      end
    end
  end

  // Every grant takes an egress credit; a skip gives it back one edge later
  logic                   skip_return;
  logic [CREDIT_BITS-1:0] credit_total;

  assign skip_return  = |skip_granted;
  assign credit_total = credits + CREDIT_BITS'(egress_return) + CREDIT_BITS'(skip_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= CREDIT_BITS'(EGRESS_CREDITS);
      credit_ok <= 1'b1;
    end else begin
      credits   <= credit_total - CREDIT_BITS'(any_grant);
      credit_ok <= any_grant ? (credit_total >= CREDIT_BITS'(2)) : (credit_total != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Bank address stage
  // --------------------------------------------------------------------------

  logic                 any_release;
  logic [BANK_BITS-1:0] granted_bank;

  assign any_release  = release_granted;
  assign granted_bank = granted_cseq[BANK_BITS-1:0] ^ granted_context[BANK_BITS-1:0];

  assign hold_valid   = any_release;
  assign hold_context = granted_context;
  assign hold_slot    = granted_cseq[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank       <= '0;
      read_row        <= '0;
      header_read     <= '0;
      header_row      <= '0;
      advance_valid   <= 1'b0;
      advance_context <= '0;
      evt_release     <= 1'b0;
      evt_loss        <= 1'b0;
    end else begin
      read_bank       <= any_release ? (WINDOW_BANKS'(1) << granted_bank) : '0;
      read_row        <= {granted_context, granted_cseq[3:BANK_BITS]};
      header_read     <= any_release ? (HEADER_MACROS'(1) << granted_bank[0]) : '0;
      header_row      <= {granted_context, granted_cseq[3:1]};
      advance_valid   <= any_release || skip_return;
      advance_context <= granted_context;
      evt_release     <= any_release;
      evt_loss        <= skip_return;
    end
  end

endmodule
