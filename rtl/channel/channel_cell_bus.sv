// ============================================================================
// channel_cell_bus.sv : two-transfer cell bus to the top
// ============================================================================
module channel_cell_bus
  import reorder_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_core_n,
  input  logic                                   scan_en,
  input  logic [STAGING_REGISTERS-1:0]                pull_first,
  input  logic [STAGING_REGISTERS-1:0][CELL_BITS-1:0] stage_cell,
  output logic                                   cell_valid,
  output logic                                   cell_last,
  output logic [CELL_BUS_BITS-1:0]               cell_payload
);

  localparam int HALF_BITS = DATA_BITS / 2;

  logic [STAGING_REGISTERS-1:0]  pull_second;
  logic [CELL_BUS_BITS-1:0] payload_next;
  logic                     payload_load;
  logic                     payload_clk;

  // Second transfer follows the first
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pull_second <= '0;
      cell_valid  <= 1'b0;
      cell_last   <= 1'b0;
    end else begin
      pull_second <= pull_first;
      cell_valid  <= (|pull_first) || (|pull_second);
      cell_last   <= |pull_second;
    end
  end

  // Payload: descriptor and data 255:0, then zero and data 511:256
  always_comb begin
    payload_next = '0;
    for (int index = 0; index < STAGING_REGISTERS; index++) begin
      if (pull_first[index]) begin
        payload_next = payload_next | {stage_cell[index][CELL_BITS-1:DATA_BITS], stage_cell[index][HALF_BITS-1:0]};
      end
      if (pull_second[index]) begin
        payload_next = payload_next | {32'd0, stage_cell[index][DATA_BITS-1:HALF_BITS]};
      end
    end
  end

  assign payload_load = (|pull_first) || (|pull_second);

  clock_gate u_payload_gate (
    .clk       (clk_core),
    .enable    (payload_load),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    cell_payload <= payload_next;
  end

endmodule
