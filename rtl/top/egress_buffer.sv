// ============================================================================
// egress_buffer.sv : egress register and skid buffer with credit return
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

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][EGRESS_BITS-1:0] entry;
  logic [DEPTH-1:0]                  entry_clock;
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [POINTER_BITS:0]             count;
  logic                              empty;
  logic                              load;
  logic                              take;

  // Every cell is written at the write pointer. When the buffer is empty and the
  // egress register is free, the same cell also goes straight to the register.
  logic                    available;
  logic [POINTER_BITS:0]   count_kept;
  logic [POINTER_BITS:0]   count_taken;
  logic [POINTER_BITS-1:0] read_pointer_taken;

  // egress_ready arrives late, so it only selects between values prepared from registers
  assign empty              = count == '0;
  assign available          = !empty || cell_valid;
  assign count_kept         = count + (POINTER_BITS + 1)'(cell_valid);
  assign count_taken        = count_kept - 1'b1;
  assign read_pointer_taken = read_pointer + 1'b1;
  assign load               = !egress_valid || egress_ready;
  assign take               = load && available;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (cell_valid && (write_pointer == POINTER_BITS'(index))),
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
      count         <= '0;
    end else begin
      if (cell_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer_taken;
      end
      count <= take ? count_taken : count_kept;
    end
  end

  // Egress register. Its load enable is a select at each flop, not a clock gate: a
  // gate's enable would have to arrive ahead of the gate's own clock, which comes early
  // by the depth of the gated tree, and egress_ready comes late.
  always_ff @(posedge clk) begin
    if (take) begin
      egress_data <= empty ? cell_data : entry[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid  <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (load) begin
        egress_valid <= available;
      end
      credit_return <= egress_valid && egress_ready;
    end
  end

endmodule
