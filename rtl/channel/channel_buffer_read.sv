// ============================================================================
// channel_buffer_read.sv : elastic buffer read side on the core clock
// ============================================================================
module channel_buffer_read (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // From the stack side
  input  logic         rst_stk_n,
  input  logic [6:0]   write_pointer_gray,
  input  logic         overflow_toggle,

  // Buffer read port
  output logic         read_enable,
  output logic [5:0]   read_address,

  // To the stack side
  output logic         core_alive,
  output logic         stack_seen,
  output logic [6:0]   read_pointer_gray,
  output logic         slip_toggle,

  // Pipeline
  output logic         core_hold,
  input  logic         stall,
  input  logic         slip_request,
  output logic         read_valid,

  // Events
  output logic         evt_overflow_drop,
  output logic [6:0]   evt_fill_level
);

  logic [6:0] write_gray_sync;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic       buffer_empty;
  logic       read_issue;
  logic [6:0] write_pointer_binary;
  logic [6:0] read_pointer_binary;
  logic       overflow_sync;
  logic       overflow_seen;

  // Reset crossing
  // The synchronized stack reset also goes back as the acknowledge.
  sync_cell u_stack_up (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (rst_stk_n),
    .sync_out (stack_seen)
  );

  assign core_hold = !rst_core_n || !stack_seen;

  always_ff @(posedge clk_core) begin
    core_alive <= rst_core_n;
  end

  // Write pointer crossing
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_write_sync
    sync_cell u_sync (
      .clk      (clk_core),
      .rst_n    (!core_hold),
      .async_in (write_pointer_gray[bit_index]),
      .sync_out (write_gray_sync[bit_index])
    );
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      write_pointer[bit_index] = ^(write_gray_sync >> bit_index);
    end
  end

  // Read issue
  assign buffer_empty      = (write_gray_sync == read_pointer_gray);
  assign read_issue        = !core_hold && !buffer_empty && !stall;
  assign read_pointer_next = read_pointer + 7'd1;
  assign read_enable       = read_issue;
  assign read_address      = read_pointer[5:0];

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      read_pointer      <= 7'd0;
      read_pointer_gray <= 7'd0;
    end else if (read_issue) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Macro output holds while stalled, because no read is issued
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      read_valid <= 1'b0;
    end else if (!stall) begin
      read_valid <= read_issue;
    end
  end

  // Fill level
  // Both pointers are registered in the same cycle, so that a beat read in
  // the cycle it becomes visible still counts once.
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      write_pointer_binary <= 7'd0;
      read_pointer_binary  <= 7'd0;
      evt_fill_level       <= 7'd0;
    end else begin
      write_pointer_binary <= write_pointer;
      read_pointer_binary  <= read_pointer;
      evt_fill_level       <= write_pointer_binary - read_pointer_binary;
    end
  end

  // Overflow drops from the stack side
  sync_cell u_overflow_sync (
    .clk      (clk_core),
    .rst_n    (!core_hold),
    .async_in (overflow_toggle),
    .sync_out (overflow_sync)
  );

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      overflow_seen     <= 1'b0;
      evt_overflow_drop <= 1'b0;
    end else begin
      overflow_seen     <= overflow_sync;
      evt_overflow_drop <= (overflow_sync != overflow_seen);
    end
  end

  // Realign request to the stack side
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      slip_toggle <= 1'b0;
    end else if (slip_request) begin
      slip_toggle <= !slip_toggle;
    end
  end

endmodule
