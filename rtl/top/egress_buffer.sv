// ============================================================================
// egress_buffer.sv : egress registers and skid queue with credit return
// ============================================================================
module egress_buffer
  import reorder_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // From the read pipeline
  input  logic                   cell_valid,
  input  logic [EGRESS_BITS-1:0] cell_data,

  // Egress port
  output logic                   egress_valid,
  output logic [EGRESS_BITS-1:0] egress_data,
  input  logic                   egress_ready,

  // One credit back for each cell taken
  output logic                   credit_return
);

  // Two egress registers take turns at the port, and a queue holds the rest of the
  // DEPTH + 1 places. The registers are filled from the queue, or from the pipeline
  // when the queue is empty, whenever one is free before the edge. egress_ready arrives
  // late, so it only moves the head and the counts, never a data register's load.
  localparam int OUTPUTS       = 2;
  localparam int QUEUE         = DEPTH + 1 - OUTPUTS;
  localparam int POINTER_BITS  = $clog2(QUEUE);
  localparam int COUNT_BITS    = $clog2(QUEUE + 1);
  localparam int SELECT_COPIES = 18;
  localparam int COPY_BITS     = EGRESS_BITS / SELECT_COPIES;

  // Skid queue
  logic [QUEUE-1:0][EGRESS_BITS-1:0] entry;
  logic [QUEUE-1:0]                  entry_clock;
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [COUNT_BITS-1:0]             queue_count;
  logic                              queue_empty;
  logic                              queue_write;
  logic                              queue_read;

  // Egress registers
  logic [OUTPUTS-1:0][EGRESS_BITS-1:0] out_data;
  logic [OUTPUTS-1:0]                  out_clock;
  logic [OUTPUTS-1:0]                  out_load;
  logic [1:0]                          out_count;
  logic                                head;
  logic [SELECT_COPIES-1:0]            head_copy;
  logic                                fill;
  logic                                fill_index;
  logic                                take;
  logic [EGRESS_BITS-1:0]              fill_data;
  logic [EGRESS_BITS-1:0]              queue_data;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(QUEUE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Queue read, defined for every pointer value
  // The pointer never passes QUEUE - 1, but a read past the end of the array
  // would leave the netlist free to differ from the RTL there.
  always_comb begin
    queue_data = entry[0];
    for (int index = 1; index < QUEUE; index++)
      if (read_pointer == POINTER_BITS'(index))
        queue_data = entry[index];
  end

  // Fill and take
  assign queue_empty = queue_count == '0;
  assign fill        = (out_count != 2'd2) && (!queue_empty || cell_valid);
  assign fill_index  = head ^ (out_count == 2'd1);
  assign fill_data   = queue_empty ? cell_data : queue_data;
  assign queue_read  = fill && !queue_empty;
  assign queue_write = cell_valid && !(fill && queue_empty);
  assign take        = egress_valid && egress_ready;

  for (genvar index = 0; index < QUEUE; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (queue_write && (write_pointer == POINTER_BITS'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[index])
    );

    logic [EGRESS_BITS-1:0] store;

    always_ff @(posedge entry_clock[index]) begin
      store <= cell_data;
    end

    assign entry[index] = store;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (queue_write) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (queue_read) begin
        read_pointer <= next_pointer(read_pointer);
      end
      queue_count <= queue_count + COUNT_BITS'(queue_write) - COUNT_BITS'(queue_read);
    end
  end

  // Egress registers behind clock gates, loaded from registers' decisions only
  for (genvar index = 0; index < OUTPUTS; index++) begin : g_out
    assign out_load[index] = fill && (fill_index == 1'(index));

    clock_gate u_out_gate (
      .clk       (clk),
      .enable    (out_load[index]),
      .scan_en   (scan_en),
      .gated_clk (out_clock[index])
    );

    logic [EGRESS_BITS-1:0] store;

    always_ff @(posedge out_clock[index]) begin
      store <= fill_data;
    end

    assign out_data[index] = store;
  end

  // Head, counts and credit. The head is kept in one copy for each group of port bits,
  // so that its select reaches the port multiplexers through one level of buffers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count     <= '0;
      head          <= 1'b0;
      head_copy     <= '0;
      egress_valid  <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      out_count     <= out_count + 2'(fill) - 2'(take);
      head          <= head ^ take;
      head_copy     <= {SELECT_COPIES{head ^ take}};
      egress_valid  <= (out_count + 2'(fill) - 2'(take)) != 2'd0;
      credit_return <= take;
    end
  end

  // Port multiplexers
  for (genvar group = 0; group < SELECT_COPIES; group++) begin : g_port
    localparam int LOW = group * COPY_BITS;

    assign egress_data[LOW +: COPY_BITS] = head_copy[group] ? out_data[1][LOW +: COPY_BITS]
                                                            : out_data[0][LOW +: COPY_BITS];
  end

endmodule
