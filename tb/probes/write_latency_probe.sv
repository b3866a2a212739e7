// ============================================================================
// write_latency_probe.sv : pin to window write latency monitor
// ============================================================================
module write_latency_probe
  import reorder_tb_pkg::*;
(
  input  logic clk_core
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS         = reorder_pkg::WINDOW_BANKS;
  localparam int BANK_BITS     = reorder_pkg::BANK_BITS;
  localparam int ROW_SLOT_BITS = 4 - BANK_BITS;

  // Bank write ports
  logic         bank_enable [BANKS];
  logic         bank_write [BANKS];
  logic [7:0]   bank_row [BANKS];
  logic [511:0] bank_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_tap
    assign bank_enable[bank] = g_bank[bank].u_bank.u_ram.enable;
    assign bank_write[bank]  = g_bank[bank].u_bank.u_ram.write;
    assign bank_row[bank]    = 8'(g_bank[bank].u_bank.u_ram.row);
    assign bank_data[bank]   = g_bank[bank].u_bank.u_ram.write_data;
  end

  // Bookkeeping
  string   test_name;
  bit      reporting;
  int      scanned_to;
  int      unsent [$];
  int      waiting [CONTEXTS][WINDOW][$];
  realtime write_times [BANKS][$];
  realtime read_times [BANKS][$];
  realtime written_at [int];
  int      unmatched;
  int      measured;
  int      worst_id = -1;
  int      worst_writes_ahead;
  int      worst_reads_ahead;

  // Runs that expect no window drop
  initial begin
    void'($value$plusargs("test=%s", test_name));
    reporting = test_name inside {"bank_burst", "stop_go", "random_banks", "refill", "stack_runs", "uneven", "split",
                                  "skew_refill",
                                  "aligned", "workload"};
  end

  function automatic int bank_of(int c, int sequence_number);
    return (sequence_number ^ c) % BANKS;
  endfunction

  // Cells whose last beat has been taken at the pin, from the bench's records
  function automatic void take_sent_cells();
    int still_unsent [$];
    while (scanned_to < next_cell_id) begin
      unsent.push_back(scanned_to);
      scanned_to++;
    end
    foreach (unsent[k]) begin
      int id = unsent[k];
      if (!cell_store.exists(id))
        continue;
      if (!cell_store[id].sent) begin
        still_unsent.push_back(id);
        continue;
      end
      waiting[cell_store[id].context_id][cell_store[id].sequence_number % WINDOW].push_back(id);
    end
    unsent = still_unsent;
  endfunction

  // Bank events after a time, up to now
  function automatic int count_after(ref realtime times [$], input realtime from);
    int count = 0;
    for (int k = times.size() - 1; k >= 0 && times[k] > from; k--)
      count++;
    return count;
  endfunction

  // A bank row holds one context and the upper bits of its slot, and the bank
  // gives the lower bits. Among the cells sent for that slot the written data
  // picks the cell, and one that passed the sequence check comes first.
  function automatic void window_write(int bank, int row, logic [511:0] data, realtime write_time);
    int c = row >> ROW_SLOT_BITS;
    int slot = ((row % (1 << ROW_SLOT_BITS)) << BANK_BITS) | ((bank ^ c) % BANKS);
    int found = -1;
    int id;
    take_sent_cells();
    for (int k = 0; k < waiting[c][slot].size(); k++) begin
      int candidate = waiting[c][slot][k];
      if (!cell_store.exists(candidate))
        continue;
      if (cell_store[candidate].data === data
          && (found < 0 || cell_store[candidate].checked && !cell_store[waiting[c][slot][found]].checked))
        found = k;
    end
    if (found < 0) begin
      unmatched++;
      $error("window write to bank %0d row %0d at %0.3f ns matches no cell sent for context %0d slot %0d",
             bank, row, write_time, c, slot);
      return;
    end

    id = waiting[c][slot][found];
    waiting[c][slot].delete(found);
    written_at[id] = write_time;
    measured++;
    if (worst_id < 0 || write_time - cell_store[id].last_beat_time > written_at[worst_id] - cell_store[worst_id].last_beat_time) begin
      worst_id = id;
      worst_writes_ahead = count_after(write_times[bank], cell_store[id].last_beat_time);
      worst_reads_ahead = count_after(read_times[bank], cell_store[id].last_beat_time);
    end
  endfunction

  // Every input of the macro comes from core flops, so the values at the
  // falling edge are those that the next rising edge writes
  always @(negedge clk_core) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_enable[bank] === 1'b1) begin
        if (bank_write[bank] === 1'b1) begin
          window_write(bank, int'(bank_row[bank]), bank_data[bank], $realtime + core_period_ns / 2.0);
          write_times[bank].push_back($realtime);
        end else begin
          read_times[bank].push_back($realtime);
        end
      end
    end
  end

  // Core cycles from the last beat to the write, rounded up
  function automatic int pin_to_write_cycles(int id);
    return int'($ceil((written_at[id] - cell_store[id].last_beat_time) / core_period_ns - 1.0e-6));
  endfunction

  // Report at the end of the run
  final begin
    automatic int unwritten = 0;
    if (reporting) begin
      take_sent_cells();
      foreach (cell_store[id]) begin
        if (!cell_store[id].sent || !cell_store[id].checked || cell_store[id].skipped || written_at.exists(id))
          continue;
        unwritten++;
        if (unwritten <= 4)
          $error("%s: stack %0d context %0d cseq %0d passed the sequence check and was neither written nor skipped",
                 test_name, cell_store[id].stack, cell_store[id].context_id, cell_store[id].sequence_number % 64);
      end
      if (unwritten > 4)
        $error("%s: %0d cells passed the sequence check and were neither written nor skipped", test_name, unwritten);

      if (worst_id < 0) begin
        $error("%s: no window write seen", test_name);
      end else begin
        $display("FIGURE pin_to_write_ns_max %0.3f", written_at[worst_id] - cell_store[worst_id].last_beat_time);
        $display("FIGURE pin_to_write_core_cycles_max %0d", pin_to_write_cycles(worst_id));
        $display("%s: worst pin to window write for stack %0d context %0d epoch %0d cseq %0d (bank %0d), last beat at %0.3f ns, written at %0.3f ns after %0d writes and %0d release reads of its bank, %0d cells written",
                 test_name, cell_store[worst_id].stack, cell_store[worst_id].context_id, cell_store[worst_id].epoch,
                 cell_store[worst_id].sequence_number % 64,
                 bank_of(cell_store[worst_id].context_id, cell_store[worst_id].sequence_number),
                 cell_store[worst_id].last_beat_time, written_at[worst_id], worst_writes_ahead,
                 worst_reads_ahead, measured);
      end
    end
    $display("write latency probe: %0d writes matched, %0d unmatched", measured, unmatched);
  end

endmodule

bind reorder_buffer write_latency_probe u_write_latency_probe (
  .clk_core (clk_core)
);
