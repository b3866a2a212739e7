// ============================================================================
// window_bank.sv : landing buffer, window macros and read register of one bank
// ============================================================================
module window_bank
  import reorder_pkg::*;
#(
  parameter int BANK     = 0,
  parameter int ROW_BITS = 6
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Pull record
  input  logic                                  pull_valid,
  input  logic [1:0]                            pull_source,

  // Cell buses and their window checks
  input  logic [STACKS-1:0]                     cell_valid,
  input  logic [STACKS-1:0]                     cell_last,
  input  logic [STACKS-1:0][CELL_BUS_BITS-1:0]  cell_payload,
  input  logic [STACKS-1:0]                     cell_pass,

  // Release read of this bank, and the release granted at the last edge
  input  logic                                  read_valid,
  input  logic [ROW_BITS-1:0]                   read_row,
  input  logic                                  hold_valid,
  input  logic [CONTEXT_BITS-1:0]               hold_context,
  input  logic [3:0]                            hold_slot,

  // Context state for the check at retire
  input  logic [CONTEXTS-1:0]                   ctx_active,
  input  logic [CONTEXTS-1:0][EPOCH_BITS-1:0]   ctx_epoch,
  input  logic [CONTEXTS-1:0][CSEQ_BITS-1:0]    head,

  // Header write queue: the pending header and its descriptor
  output logic                                  header_pending,
  output descriptor_t                           header_descriptor,
  input  logic                                  header_written,

  // Retire and pull credits
  output logic                                  retire_valid,
  output logic [ROW_BITS-1:0]                   retire_row,
  output logic [1:0]                            slot_return,
  output logic [1:0]                            entry_return,
  output logic [1:0]                            window_drop,

  // Read data
  output logic                                  read_data_valid,
  output logic [DATA_BITS-1:0]                  read_data
);

  localparam int HALF_BITS = DATA_BITS / 2;
  localparam int ROWS      = 1 << ROW_BITS;

  function automatic logic [ROW_BITS-1:0] row_of(input descriptor_t descriptor);
    return {descriptor.context_id, descriptor.cseq[3:BANK_BITS]};
  endfunction

  // Context and window slot of a cell, all that its bank write needs
  typedef struct packed {
    logic [CONTEXT_BITS-1:0] context_id;
    logic [3:0]              slot;
  } tag_t;

  function automatic tag_t tag_of(input descriptor_t descriptor);
    return '{context_id: descriptor.context_id, slot: descriptor.cseq[3:0]};
  endfunction

  function automatic logic [ROW_BITS-1:0] tag_row(input tag_t tag);
    return {tag.context_id, tag.slot[3:BANK_BITS]};
  endfunction

  // --------------------------------------------------------------------------
  // Crossbar select
  // --------------------------------------------------------------------------

  // Sources of the pulled cells, oldest first. The source at the head is kept one-hot
  // in a register of its own because it selects all the bus bits; the straight write's
  // select below is loaded from the same next value. Every pulled cell holds a data
  // slot credit until it is complete, so the queue needs one place a slot.
  localparam int COUNT_BITS = $clog2(DATA_SLOTS + 1);

  logic [DATA_SLOTS-1:0][1:0] source_queue;
  logic [SLOT_BITS-1:0]       source_write;
  logic [SLOT_BITS-1:0]       source_read;
  logic [COUNT_BITS-1:0]      source_count;
  logic [STACKS-1:0]          source_select;
  logic [STACKS-1:0]          source_select_next;
  logic [COUNT_BITS-1:0]      source_count_next;
  logic [COUNT_BITS-1:0]      source_kept;
  logic [SLOT_BITS-1:0]       source_read_next;

  logic                     bus_valid;
  logic                     bus_last;
  logic [CELL_BUS_BITS-1:0] bus_payload;
  logic                     bus_pass;
  logic                     filling;
  logic                     first_transfer;
  logic                     second_transfer;

  always_comb begin
    bus_valid   = 1'b0;
    bus_last    = 1'b0;
    bus_payload = '0;
    bus_pass    = 1'b0;
    for (int stack = 0; stack < STACKS; stack++) begin
      if (source_select[stack]) begin
        bus_valid   = bus_valid | cell_valid[stack];
        bus_last    = bus_last | cell_last[stack];
        bus_payload = bus_payload | cell_payload[stack];
        bus_pass    = bus_pass | cell_pass[stack];
      end
    end
  end

  // The source's bus may still carry the end of a cell for another bank, so a first
  // transfer must name this bank and a second one must follow a first.
  descriptor_t bus_descriptor;

  assign bus_descriptor  = bus_payload[CELL_BUS_BITS-1 -: DESCRIPTOR_BITS];
  assign first_transfer  = bus_valid && !bus_last && !filling
                        && ((bus_descriptor.cseq[BANK_BITS-1:0] ^ bus_descriptor.context_id[BANK_BITS-1:0])
                            == BANK_BITS'(BANK));
  assign second_transfer = bus_valid && bus_last && filling;

  assign source_kept       = source_count - COUNT_BITS'(second_transfer);
  assign source_count_next = source_kept + COUNT_BITS'(pull_valid);
  assign source_read_next  = source_read + SLOT_BITS'(second_transfer);

  always_comb begin
    source_select_next = source_select;
    if (source_count_next == '0) begin
      source_select_next = '0;
    end else if (source_kept == '0) begin
      source_select_next = STACKS'(1) << pull_source;
    end else if (second_transfer) begin
      source_select_next = STACKS'(1) << source_queue[source_read_next];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_write  <= '0;
      source_read   <= '0;
      source_count  <= '0;
      source_select <= '0;
    end else begin
      source_write  <= source_write + SLOT_BITS'(pull_valid);
      source_read   <= source_read_next;
      source_count  <= source_count_next;
      source_select <= source_select_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pull_valid) begin
      source_queue[source_write] <= pull_source;
    end
  end

  // --------------------------------------------------------------------------
  // Landing entries
  // --------------------------------------------------------------------------

  // The entries form a ring in arrival order and keep each cell's descriptor until
  // its retire. The cell data waits in a data slot, a second ring in the same order,
  // which is free again once the bank write is done. A cell takes the entry and the
  // slot at the tails at its first transfer, and credits guarantee that both are free
  // then. Header writes and the retire each keep a pointer that walks the entries in
  // order. The bank write is decided from the slots alone, which keep the cell's tag
  // and their own state, so that the late grant and read paths see two slots and not
  // every entry.
  typedef logic [LANDING_ENTRIES-1:0] entries_t;
  typedef logic [DATA_SLOTS-1:0]      slots_t;

  entries_t                          entry_valid;
  entries_t                          entry_complete;
  entries_t                          entry_data_done;
  entries_t                          entry_header_done;
  descriptor_t [LANDING_ENTRIES-1:0] entry_descriptor;
  logic [DATA_SLOTS-1:0][HALF_BITS-1:0] slot_lower;
  logic [DATA_SLOTS-1:0][HALF_BITS-1:0] slot_upper;
  tag_t [DATA_SLOTS-1:0]                slot_tag;
  slots_t                               slot_busy;
  slots_t                               slot_complete;
  slots_t                               busy_next;
  slots_t                               slot_complete_next;

  logic [SLOT_BITS-1:0] slot_tail;
  logic [SLOT_BITS-1:0] slot_newest;
  logic [SLOT_BITS-1:0] slot_read;
  logic [SLOT_BITS-1:0] slot_tail_next;
  logic [SLOT_BITS-1:0] slot_newest_next;
  logic [SLOT_BITS-1:0] slot_read_next;

  logic [ENTRY_BITS-1:0] tail;
  logic [ENTRY_BITS-1:0] newest;
  logic [ENTRY_BITS-1:0] data_pointer;
  logic [ENTRY_BITS-1:0] header_pointer;
  logic [ENTRY_BITS-1:0] oldest;

  entries_t              valid_next;
  entries_t              complete_next;
  entries_t              data_done_next;
  entries_t              header_done_next;
  logic [ENTRY_BITS-1:0] tail_next;
  logic [ENTRY_BITS-1:0] newest_next;
  logic [ENTRY_BITS-1:0] data_pointer_next;
  logic [ENTRY_BITS-1:0] header_pointer_next;
  logic [ENTRY_BITS-1:0] oldest_next;

  logic       data_waiting;
  logic       write_entry;
  logic       write_straight;
  logic       write_any;
  logic       data_waiting_next;
  logic       retire_ready;
  logic       retire_pass;
  logic       landing_drop;
  entries_t   entry_load;
  entries_t   entry_clock;
  slots_t     lower_load;
  slots_t     upper_load;
  slots_t     lower_clock;
  slots_t     upper_clock;

  // Data writes go in arrival order. Only the newest slot can be incomplete, so when
  // no complete cell waits, the read pointer is at the newest slot.
  assign data_waiting = slot_busy[slot_read] && slot_complete[slot_read];

  // The hold is compared for every slot in parallel, so that the late grant registers
  // do not wait for the slot pointers.
  slots_t slot_held;

  for (genvar slot = 0; slot < DATA_SLOTS; slot++) begin : g_held
    assign slot_held[slot] = hold_valid && (slot_tag[slot].context_id == hold_context)
                          && (slot_tag[slot].slot == hold_slot);
  end

  // A complete cell writes its data straight from the bus when nothing waits before it
  assign write_entry    = data_waiting && !read_valid && !slot_held[slot_read];
  assign write_straight = second_transfer && bus_pass && !data_waiting && !read_valid && !slot_held[slot_newest];
  assign write_any      = write_entry || write_straight;

  assign landing_drop = second_transfer && !bus_pass;

  // The oldest entry retires once both of its writes are done
  assign retire_ready = entry_valid[oldest] && entry_complete[oldest]
                     && entry_data_done[oldest] && entry_header_done[oldest];

  // The oldest descriptor has a register of its own so that the check starts at a flop
  descriptor_t         retire_descriptor;
  logic [CONTEXTS-1:0] retire_hit;

  window_check u_retire_check (
    .ctx_active  (ctx_active),
    .ctx_epoch   (ctx_epoch),
    .head        (head),
    .context_hit (retire_hit),
    .descriptor  (retire_descriptor),
    .pass        (retire_pass)
  );

  // Entry state. A first and a second transfer never meet in one cycle, and a landing
  // drop frees the newest entry, which is the tail's last.
  always_comb begin
    valid_next       = entry_valid;
    complete_next    = entry_complete;
    data_done_next   = entry_data_done;
    header_done_next = entry_header_done;
    tail_next        = tail;
    newest_next      = newest;
    slot_tail_next   = slot_tail;
    slot_newest_next = slot_newest;
    busy_next          = slot_busy;
    slot_complete_next = slot_complete;
    if (first_transfer) begin
      busy_next[slot_tail]          = 1'b1;
      slot_complete_next[slot_tail] = 1'b0;
      valid_next[tail]       = 1'b1;
      complete_next[tail]    = 1'b0;
      data_done_next[tail]   = 1'b0;
      header_done_next[tail] = 1'b0;
      newest_next            = tail;
      tail_next              = tail + 1'b1;
      slot_newest_next       = slot_tail;
      slot_tail_next         = slot_tail + 1'b1;
    end
    if (second_transfer) begin
      valid_next[newest]     = bus_pass;
      complete_next[newest]  = bus_pass;
      data_done_next[newest] = write_straight;
      busy_next[slot_newest]          = bus_pass && !write_straight;
      slot_complete_next[slot_newest] = bus_pass;
      if (!bus_pass) begin
        tail_next      = newest;
        slot_tail_next = slot_newest;
      end
    end
    if (write_entry) begin
      data_done_next[data_pointer] = 1'b1;
      busy_next[slot_read]         = 1'b0;
    end
    if (header_written) begin
      header_done_next[header_pointer] = 1'b1;
    end
    if (retire_ready) begin
      valid_next[oldest] = 1'b0;
    end
  end

  assign data_pointer_next   = data_pointer + ENTRY_BITS'(write_any);
  assign slot_read_next      = slot_read + SLOT_BITS'(write_any);
  assign header_pointer_next = header_pointer + ENTRY_BITS'(header_written);
  assign oldest_next         = oldest + ENTRY_BITS'(retire_ready);

  // The write selects reach all 512 bits at the macros, so they come from registers of
  // their own, one-hot, loaded with what the entry state gives after the edge. Each
  // equals its function of the entry state in every cycle, reset included.
  slots_t            lower_source;
  slots_t            slot_source;
  logic [STACKS-1:0] straight_source;

  assign data_waiting_next = busy_next[slot_read_next] && slot_complete_next[slot_read_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_source    <= slots_t'(1);
      slot_source     <= '0;
      straight_source <= '0;
    end else begin
      lower_source    <= slots_t'(1) << (data_waiting_next ? slot_read_next : slot_newest_next);
      slot_source     <= data_waiting_next ? (slots_t'(1) << slot_read_next) : '0;
      straight_source <= data_waiting_next ? '0 : source_select_next;
    end
  end

  // Its context is also decoded a cycle ahead, for the state lookups of the check
  // Both candidates, the oldest entry and the one after it, are taken and decoded
  // from the pointer before the edge, so the retire only selects between them.
  // An entry loaded at this edge is read from its register at the next one. Its
  // cell retires at least three edges after its first transfer, and the register
  // is only used with retire_ready, so no bypass from the bus is needed.
  logic [ENTRY_BITS-1:0] oldest_following;
  descriptor_t           retire_here;
  descriptor_t           retire_after;

  assign oldest_following = oldest + 1'b1;
  assign retire_here      = entry_descriptor[oldest];
  assign retire_after     = entry_descriptor[oldest_following];

  always_ff @(posedge clk) begin
    retire_descriptor <= retire_ready ? retire_after : retire_here;
    retire_hit        <= retire_ready ? CONTEXTS'(1) << retire_after.context_id
                                      : CONTEXTS'(1) << retire_here.context_id;
  end

  // Headers also go in arrival order, and the next one is chosen a cycle ahead. The
  // write done comes late from the header macro, so it only selects between the entry
  // at the pointer and the one after it.
  logic                  header_here;
  logic                  header_after;
  logic [ENTRY_BITS-1:0] header_following;

  // An entry's header is ready from the registered state, or from the second transfer
  // of this cycle, which completes the newest entry. That keeps the bus check out of
  // the entry multiplexers. A first transfer only loads an entry that is free, and a
  // retire only frees one whose header is written, so neither changes a ready bit.
  entries_t header_ready;

  assign header_following = header_pointer + 1'b1;
  assign header_ready     = entry_valid & entry_complete & ~entry_header_done;
  assign header_here      = header_ready[header_pointer]
                         || (second_transfer && bus_pass && newest == header_pointer);
  assign header_after     = header_ready[header_following]
                         || (second_transfer && bus_pass && newest == header_following);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid       <= '0;
      entry_complete    <= '0;
      entry_data_done   <= '0;
      entry_header_done <= '0;
      tail              <= '0;
      newest            <= '0;
      data_pointer      <= '0;
      header_pointer    <= '0;
      oldest            <= '0;
      slot_tail         <= '0;
      slot_newest       <= '0;
      slot_read         <= '0;
      slot_busy         <= '0;
      slot_complete     <= '0;
      filling           <= 1'b0;
      header_pending    <= 1'b0;
    end else begin
      entry_valid       <= valid_next;
      entry_complete    <= complete_next;
      entry_data_done   <= data_done_next;
      entry_header_done <= header_done_next;
      tail              <= tail_next;
      newest            <= newest_next;
      data_pointer      <= data_pointer_next;
      header_pointer    <= header_pointer_next;
      oldest            <= oldest_next;
      slot_tail         <= slot_tail_next;
      slot_newest       <= slot_newest_next;
      slot_read         <= slot_read_next;
      slot_busy         <= busy_next;
      slot_complete     <= slot_complete_next;
      filling           <= (filling && !second_transfer) || first_transfer;
      header_pending    <= header_written ? header_after : header_here;
    end
  end

  // The pending header's descriptor has a register of its own, which drives the wires
  // to the header macro. Both candidates are prepared, so the late write done only
  // selects. A header is pending from the edge after its second transfer, when its
  // descriptor has been in its entry for at least a cycle.
  always_ff @(posedge clk) begin
    header_descriptor <= header_written ? entry_descriptor[header_following]
                                        : entry_descriptor[header_pointer];
  end

  // Entry descriptors and slot data behind clock gates
  for (genvar entry = 0; entry < LANDING_ENTRIES; entry++) begin : g_entry
    assign entry_load[entry] = first_transfer && (tail == ENTRY_BITS'(entry));

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[entry])
    );

    descriptor_t descriptor_store;

    always_ff @(posedge entry_clock[entry]) begin
      descriptor_store <= bus_payload[CELL_BUS_BITS-1 -: DESCRIPTOR_BITS];
    end

    assign entry_descriptor[entry] = descriptor_store;
  end

  for (genvar slot = 0; slot < DATA_SLOTS; slot++) begin : g_slot
    assign lower_load[slot] = first_transfer && (slot_tail == SLOT_BITS'(slot));
    assign upper_load[slot] = second_transfer && (slot_newest == SLOT_BITS'(slot));

    clock_gate u_lower_gate (
      .clk       (clk),
      .enable    (lower_load[slot]),
      .scan_en   (scan_en),
      .gated_clk (lower_clock[slot])
    );

    clock_gate u_upper_gate (
      .clk       (clk),
      .enable    (upper_load[slot]),
      .scan_en   (scan_en),
      .gated_clk (upper_clock[slot])
    );

    tag_t                 tag_store;
    logic [HALF_BITS-1:0] lower_store;
    logic [HALF_BITS-1:0] upper_store;

    always_ff @(posedge lower_clock[slot]) begin
      tag_store   <= tag_of(bus_payload[CELL_BUS_BITS-1 -: DESCRIPTOR_BITS]);
      lower_store <= bus_payload[HALF_BITS-1:0];
    end

    always_ff @(posedge upper_clock[slot]) begin
      upper_store <= bus_payload[HALF_BITS-1:0];
    end

    assign slot_tag[slot]   = tag_store;
    assign slot_lower[slot] = lower_store;
    assign slot_upper[slot] = upper_store;
  end

  // Retire and credit returns. A slot is free after its bank write, an entry after
  // its retire, and both after a landing drop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
      retire_row   <= '0;
      slot_return  <= '0;
      entry_return <= '0;
      window_drop  <= '0;
    end else begin
      retire_valid <= retire_ready && retire_pass;
      retire_row   <= row_of(retire_descriptor);
      slot_return  <= 2'(write_any) + 2'(landing_drop);
      entry_return <= 2'(retire_ready) + 2'(landing_drop);
      window_drop  <= {retire_ready && !retire_pass, landing_drop};
    end
  end

  // --------------------------------------------------------------------------
  // Window macros
  // --------------------------------------------------------------------------

  logic [DATA_BITS-1:0] write_data;
  logic [DATA_BITS-1:0] macro_data;
  logic [ROW_BITS-1:0]  macro_row;
  logic                 read_done;
  logic                 read_clock;

  // Upper half straight from the cell buses. The selects come from flops, so the late bus
  // bits pass one AND-OR level on their way to the macro.
  logic [HALF_BITS-1:0] upper_data;
  logic [HALF_BITS-1:0] lower_data;
  tag_t                 write_tag;

  always_comb begin
    upper_data = '0;
    lower_data = '0;
    write_tag  = '0;
    for (int slot = 0; slot < DATA_SLOTS; slot++) begin
      upper_data = upper_data | ({HALF_BITS{slot_source[slot]}} & slot_upper[slot]);
      lower_data = lower_data | ({HALF_BITS{lower_source[slot]}} & slot_lower[slot]);
      write_tag  = write_tag | ({$bits(tag_t){lower_source[slot]}} & slot_tag[slot]);
    end
    for (int stack = 0; stack < STACKS; stack++) begin
      upper_data = upper_data | ({HALF_BITS{straight_source[stack]}} & cell_payload[stack][HALF_BITS-1:0]);
    end
  end

  assign write_data[HALF_BITS-1:0]         = lower_data;
  assign write_data[DATA_BITS-1:HALF_BITS] = upper_data;
  assign macro_row = read_valid ? read_row : tag_row(write_tag);

  window_bank_ram #(
    .ROWS (ROWS)
  ) u_ram (
    .clk        (clk),
    .enable     (read_valid || write_any),
    .write      (write_any),
    .row        (macro_row),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  // Read-data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done       <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_done       <= read_valid;
      read_data_valid <= read_done;
    end
  end

  // The read register returns to zero in the cycle after its read, and is cleared in
  // reset, so that the egress mux can OR the banks without a select.
  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_done || read_data_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_done ? macro_data : '0;
  end

endmodule
