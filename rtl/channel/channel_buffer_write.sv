// ============================================================================
// channel_buffer_write.sv : elastic buffer write side on the stack clock
// ============================================================================
module channel_buffer_write (
  input  logic         clk_stk,
  input  logic         rst_stk_n,

  // Return port
  input  logic [127:0] port_data,
  input  logic [15:0]  port_check,
  input  logic [15:0]  port_header,
  input  logic         port_valid,

  // From the core side
  input  logic         core_alive,
  input  logic         stack_seen,
  input  logic [6:0]   read_pointer_gray,
  input  logic         slip_toggle,

  // Buffer write port
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [161:0] write_data,

  // To the core side
  output logic [6:0]   write_pointer_gray,
  output logic         overflow_toggle
);

  localparam logic [6:0] FULL_FOR_CELL = 7'd60;

  logic       core_up;
  logic       core_ack;
  logic       pointer_clear;
  logic       slip_clear;
  logic [6:0] read_gray_sync;
  logic [6:0] read_pointer_view;
  logic [6:0] read_pointer;
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] occupancy;
  logic       room_for_cell;
  logic [1:0] beat_index;
  logic       cell_start;
  logic       cell_open;
  logic       slip_sync;
  logic       slip_delayed;
  logic       slip_seen;
  logic       slip_pending;

  // Core side state
  // These two synchronizers are not reset by rst_stk_n. A stack reset clears
  // the pointers only once the core side reports that it has stopped reading,
  // so the Gray write pointer never jumps under a running reader.
  sync_cell u_core_alive (
    .clk      (clk_stk),
    .rst_n    (1'b1),
    .async_in (core_alive),
    .sync_out (core_up)
  );

  sync_cell u_core_ack (
    .clk      (clk_stk),
    .rst_n    (1'b1),
    .async_in (stack_seen),
    .sync_out (core_ack)
  );

  // The clear ends with rst_stk_n, so a beat in the first cycle after the
  // reset is written. The minimum reset length covers the round trip.
  assign pointer_clear = !core_up || (!rst_stk_n && !core_ack);
  assign slip_clear    = pointer_clear || !rst_stk_n;

  // Read pointer crossing
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_read_sync
    sync_cell u_sync (
      .clk      (clk_stk),
      .rst_n    (!pointer_clear),
      .async_in (read_pointer_gray[bit_index]),
      .sync_out (read_gray_sync[bit_index])
    );
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      read_pointer_view[bit_index] = ^(read_gray_sync >> bit_index);
    end
  end

  // Room for four beats
  // The room flag is registered from last cycle's pointers, counting a write
  // in that cycle. The read pointer can only have moved on since, so the flag
  // errs on the safe side.
  assign occupancy = write_pointer - read_pointer;

  always_ff @(posedge clk_stk) begin
    if (pointer_clear) begin
      read_pointer  <= 7'd0;
      room_for_cell <= 1'b1;
    end else begin
      read_pointer  <= read_pointer_view;
      room_for_cell <= write_enable ? (occupancy < FULL_FOR_CELL) : (occupancy <= FULL_FOR_CELL);
    end
  end

  // Realign request from the core side
  sync_cell u_slip_sync (
    .clk      (clk_stk),
    .rst_n    (!slip_clear),
    .async_in (slip_toggle),
    .sync_out (slip_sync)
  );

  // The request goes through one flop more than the core state. A core reset
  // clears the toggle and the core state together, and the extra flop lets the
  // reset win, so that the reset never slips the framing.
  always_ff @(posedge clk_stk) begin
    if (slip_clear) begin
      slip_delayed <= 1'b0;
      slip_seen    <= 1'b0;
      slip_pending <= 1'b0;
    end else begin
      slip_delayed <= slip_sync;
      slip_seen    <= slip_delayed;
      if (slip_delayed != slip_seen) begin
        slip_pending <= 1'b1;
      end else if (port_valid) begin
        slip_pending <= 1'b0;
      end
    end
  end

  // Beat index, counted from the stack reset
  always_ff @(posedge clk_stk) begin
    if (!rst_stk_n) begin
      beat_index <= 2'd0;
    end else if (port_valid && !slip_pending) begin
      beat_index <= beat_index + 2'd1;
    end
  end

  // Whole-cell admission at beat 0
  assign cell_start = port_valid && (beat_index == 2'd0);

  always_ff @(posedge clk_stk) begin
    if (pointer_clear) begin
      cell_open       <= 1'b0;
      overflow_toggle <= 1'b0;
    end else if (cell_start) begin
      cell_open <= room_for_cell;
      if (!room_for_cell) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  assign write_enable  = port_valid && core_up && (cell_start ? room_for_cell : cell_open);
  assign write_address = write_pointer[5:0];
  assign write_data    = {beat_index, port_header, port_check, port_data};

  // Write pointer
  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge clk_stk) begin
    if (pointer_clear) begin
      write_pointer      <= 7'd0;
      write_pointer_gray <= 7'd0;
    end else if (write_enable) begin
      write_pointer      <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

endmodule
