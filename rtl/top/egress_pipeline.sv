// ============================================================================
// egress_pipeline.sv : two-level read mux with CRC-32 generation
// ============================================================================
module egress_pipeline
  import reorder_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // Read-data registers
  input  logic [WINDOW_BANKS-1:0]                      bank_valid,
  input  logic [WINDOW_BANKS-1:0][DATA_BITS-1:0]       bank_data,
  input  logic [HEADER_MACROS-1:0]                     header_valid,
  input  logic [HEADER_MACROS-1:0][DESCRIPTOR_BITS-1:0] header_data,

  // Egress cell
  output logic                                         cell_valid,
  output logic [EGRESS_BITS-1:0]                       cell_data
);

  localparam int GROUP_BANKS = 4;
  localparam int GROUPS      = WINDOW_BANKS / GROUP_BANKS;
  localparam int CHUNKS      = 8;
  localparam int CHUNK_BITS  = DATA_BITS / CHUNKS;

  // --------------------------------------------------------------------------
  // CRC-32 tables
  // --------------------------------------------------------------------------

  // The CRC over descriptor and data is affine in the message bits. Bit p of the
  // message {data, descriptor} turns CRC bit j when CRC_MASK[j][p] is set, and
  // CRC_CONSTANT holds the part from the initial value and the final inversion.
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  typedef logic [CRC_BITS-1:0][CELL_BITS-1:0] crc_mask_t;

  function automatic logic [31:0] crc_step(input logic [31:0] state);
    return state[0] ? ((state >> 1) ^ POLYNOMIAL) : (state >> 1);
  endfunction

  function automatic crc_mask_t crc_masks();
    crc_mask_t   masks;
    logic [31:0] state;
    state = POLYNOMIAL;
    for (int position = CELL_BITS - 1; position >= 0; position--) begin
      for (int bit_index = 0; bit_index < CRC_BITS; bit_index++) begin
        masks[bit_index][position] = state[bit_index];
      end
      state = crc_step(state);
    end
    return masks;
  endfunction

  function automatic logic [31:0] crc_constant();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int position = 0; position < CELL_BITS; position++) begin
      state = crc_step(state);
    end
    return ~state;
  endfunction

  localparam crc_mask_t   CRC_MASK     = crc_masks();
  localparam logic [31:0] CRC_CONSTANT = crc_constant();

  function automatic logic [CRC_BITS-1:0] crc_of(input logic [CELL_BITS-1:0] message);
    logic [CRC_BITS-1:0] result;
    for (int bit_index = 0; bit_index < CRC_BITS; bit_index++) begin
      result[bit_index] = ^(message & CRC_MASK[bit_index]);
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // First mux level: banks into groups, headers into one
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0]                          group_valid_next;
  logic [GROUPS-1:0][DATA_BITS-1:0]           group_data_next;
  logic [GROUPS-1:0][CHUNKS-1:0][CRC_BITS-1:0] group_crc_next;
  logic [GROUPS-1:0]                          group_valid;
  logic [GROUPS-1:0][DATA_BITS-1:0]           group_data;
  logic [GROUPS-1:0][CHUNKS-1:0][CRC_BITS-1:0] group_crc;
  logic [GROUPS-1:0]                          group_clock;

  // A bank's read register is zero outside its valid cycle, so the banks are ORed
  // without a select and the valid bits only enable the register.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_comb begin
      group_valid_next[group] = 1'b0;
      group_data_next[group]  = '0;
      for (int member = 0; member < GROUP_BANKS; member++) begin
        group_valid_next[group] = group_valid_next[group] | bank_valid[group * GROUP_BANKS + member];
        group_data_next[group]  = group_data_next[group] | bank_data[group * GROUP_BANKS + member];
      end
    end

    // CRC of each data chunk, placed in the message after the descriptor
    for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
      logic [CELL_BITS-1:0] chunk_message;

      always_comb begin
        chunk_message = '0;
        chunk_message[DESCRIPTOR_BITS + chunk * CHUNK_BITS +: CHUNK_BITS] =
          group_data_next[group][chunk * CHUNK_BITS +: CHUNK_BITS];
      end

      assign group_crc_next[group][chunk] = crc_of(chunk_message);
    end

    clock_gate u_group_gate (
      .clk       (clk),
      .enable    (group_valid_next[group]),
      .scan_en   (scan_en),
      .gated_clk (group_clock[group])
    );

    logic [DATA_BITS-1:0]             data_store;
    logic [CHUNKS-1:0][CRC_BITS-1:0] crc_store;

    always_ff @(posedge group_clock[group]) begin
      data_store <= group_data_next[group];
      crc_store  <= group_crc_next[group];
    end

    assign group_data[group] = data_store;
    assign group_crc[group]  = crc_store;
  end

  logic                       header_valid_next;
  logic [DESCRIPTOR_BITS-1:0] header_next;
  logic [CRC_BITS-1:0]        header_crc_next;
  logic [DESCRIPTOR_BITS-1:0] descriptor;
  logic [CRC_BITS-1:0]        descriptor_crc;
  logic                       header_clock;

  always_comb begin
    header_valid_next = 1'b0;
    header_next       = '0;
    for (int macro = 0; macro < HEADER_MACROS; macro++) begin
      if (header_valid[macro]) begin
        header_valid_next = 1'b1;
        header_next       = header_next | header_data[macro];
      end
    end
  end

  assign header_crc_next = crc_of({{DATA_BITS{1'b0}}, header_next}) ^ CRC_CONSTANT;

  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_valid_next),
    .scan_en   (scan_en),
    .gated_clk (header_clock)
  );

  always_ff @(posedge header_clock) begin
    descriptor     <= header_next;
    descriptor_crc <= header_crc_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else begin
      group_valid <= group_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Second mux level and CRC sum
  // --------------------------------------------------------------------------

  logic                 cell_valid_next;
  logic [DATA_BITS-1:0] data_next;
  logic [CRC_BITS-1:0]  crc_next;
  logic                 cell_clock;

  always_comb begin
    cell_valid_next = 1'b0;
    data_next       = '0;
    crc_next        = descriptor_crc;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_valid[group]) begin
        cell_valid_next = 1'b1;
        data_next       = data_next | group_data[group];
        for (int chunk = 0; chunk < CHUNKS; chunk++) begin
          crc_next = crc_next ^ group_crc[group][chunk];
        end
      end
    end
  end

  clock_gate u_cell_gate (
    .clk       (clk),
    .enable    (cell_valid_next),
    .scan_en   (scan_en),
    .gated_clk (cell_clock)
  );

  always_ff @(posedge cell_clock) begin
    cell_data <= {crc_next, descriptor, data_next};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= cell_valid_next;
    end
  end

endmodule
