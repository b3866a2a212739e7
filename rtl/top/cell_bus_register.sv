// ============================================================================
// cell_bus_register.sv : one register stage on a partition's cell bus
// ============================================================================
module cell_bus_register
  import reorder_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // From the partition
  input  logic                     cell_valid,
  input  logic                     cell_last,
  input  logic [CELL_BUS_BITS-1:0] cell_payload,

  // To the banks and the window check
  output logic                     bus_valid,
  output logic                     bus_last,
  output logic [CELL_BUS_BITS-1:0] bus_payload
);

  logic payload_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      bus_last  <= 1'b0;
    end else begin
      bus_valid <= cell_valid;
      bus_last  <= cell_last;
    end
  end

  clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (cell_valid),
    .scan_en   (scan_en),
    .gated_clk (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    bus_payload <= cell_payload;
  end

endmodule
