// ============================================================================
// channel_assembly.sv : cell assembly from four corrected beats
// ============================================================================
module channel_assembly
  import reorder_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    scan_en,
  input  logic                    core_hold,

  // Corrected beat
  input  logic                    corrected_valid,
  input  logic [127:0]            corrected_data,
  input  logic [15:0]             corrected_header,
  input  logic [1:0]              corrected_index,
  input  logic                    corrected_double,

  // Staging state
  input  logic                    staging_full,
  output logic                    stall,

  // Assembled cell
  output logic                    cell_ready,
  output logic                    cell_leave,
  output logic [BANK_BITS-1:0]    cell_bank,
  output logic [DATA_BITS-1:0]    cell_data,
  output descriptor_t             cell_descriptor,
  output logic                    cell_double,
  output logic                    land_load,
  output logic [31:0]             received_crc
);

  logic [3:0]             slot_load;
  logic [3:0]             slot_clk;
  logic [3:0][15:0]       slot_header;
  logic [3:0][127:0]      slot_data;
  logic                   building;
  logic [1:0]             next_index;

  // Bank of the waiting cell
  assign cell_descriptor = descriptor_t'({slot_header[1], slot_header[0]});
  assign cell_bank       = cell_descriptor.cseq[BANK_BITS-1:0] ^ cell_descriptor.context_id[BANK_BITS-1:0];

  // A waiting cell is held whether or not it will pass its check, which keeps
  // the check result off the stall path.
  assign stall      = cell_ready && staging_full;
  assign cell_leave = cell_ready && !staging_full;
  assign land_load  = corrected_valid && !stall;

  // Beat slots
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_load[slot] = land_load && (corrected_index == 2'(slot));

    clock_gate u_slot_gate (
      .clk       (clk_core),
      .enable    (slot_load[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[slot])
    );

    logic [15:0]  header_store;
    logic [127:0] data_store;

    always_ff @(posedge slot_clk[slot]) begin
      header_store <= corrected_header;
      data_store   <= corrected_data;
    end

    assign slot_header[slot] = header_store;
    assign slot_data[slot]   = data_store;
  end

  assign cell_data = {slot_data[3], slot_data[2], slot_data[1], slot_data[0]};

  // Framing: a cell starts on index 0 and a beat out of order drops the partial cell
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      building   <= 1'b0;
      next_index <= 2'd0;
      cell_ready <= 1'b0;
    end else begin
      if (cell_leave) begin
        cell_ready <= 1'b0;
      end
      if (land_load) begin
        if (corrected_index == 2'd0) begin
          building   <= 1'b1;
          next_index <= 2'd1;
        end else if (building && corrected_index == next_index) begin
          if (corrected_index == 2'd3) begin
            building   <= 1'b0;
            cell_ready <= 1'b1;
          end else begin
            next_index <= next_index + 2'd1;
          end
        end else begin
          building <= 1'b0;
        end
      end
    end
  end

  // Double-bit flag of the cell
  always_ff @(posedge clk_core) begin
    if (land_load) begin
      if (corrected_index == 2'd0) begin
        cell_double <= corrected_double;
      end else begin
        cell_double <= cell_double || corrected_double;
      end
    end
  end

  // Received CRC
  assign received_crc = {slot_header[3], slot_header[2]};

endmodule
