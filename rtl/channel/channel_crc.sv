// ============================================================================
// channel_crc.sv : CRC-32 check accumulated beat by beat
// ============================================================================
module channel_crc (
  input  logic         clk_core,

  // Beat in the SEC-DED stage
  input  logic         beat_load,
  input  logic [127:0] beat_data,
  input  logic [127:0] beat_flip,

  // Beat landing in the assembly register
  input  logic         land_load,
  input  logic [1:0]   land_index,

  // Assembled cell
  input  logic [31:0]  descriptor,
  input  logic [31:0]  received_crc,
  output logic         crc_match
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // One bit of the reflected CRC
  function automatic logic [31:0] crc_shift(logic [31:0] state, logic data_bit);
    logic feedback;
    feedback = state[0] ^ data_bit;
    return (state >> 1) ^ (feedback ? POLYNOMIAL : 32'd0);
  endfunction

  // Row masks of one 128-bit step over {data, state}
  function automatic logic [31:0][159:0] step_masks();
    logic [31:0][159:0] masks;
    logic [31:0]        state;
    logic [127:0]       data;
    masks = '0;
    for (int input_bit = 0; input_bit < 160; input_bit++) begin
      state = '0;
      data  = '0;
      if (input_bit < 32) begin
        state[input_bit] = 1'b1;
      end else begin
        data[input_bit - 32] = 1'b1;
      end
      for (int position = 0; position < 128; position++) begin
        state = crc_shift(state, data[position]);
      end
      for (int row = 0; row < 32; row++) begin
        masks[row][input_bit] = state[row];
      end
    end
    return masks;
  endfunction

  // Row masks of the descriptor, which leads the message by 512 data bits
  function automatic logic [31:0][31:0] descriptor_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       state;
    masks = '0;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      state = '0;
      for (int position = 0; position < 32; position++) begin
        state = crc_shift(state, position == input_bit);
      end
      for (int position = 0; position < 512; position++) begin
        state = crc_shift(state, 1'b0);
      end
      for (int row = 0; row < 32; row++) begin
        masks[row][input_bit] = state[row];
      end
    end
    return masks;
  endfunction

  // CRC of 68 zero bytes, which carries the initial value and the final inversion
  function automatic logic [31:0] empty_crc();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int position = 0; position < 544; position++) begin
      state = crc_shift(state, 1'b0);
    end
    return ~state;
  endfunction

  localparam logic [31:0][159:0] STEP_MASKS       = step_masks();
  localparam logic [31:0][31:0]  DESCRIPTOR_MASKS = descriptor_masks();
  localparam logic [31:0]        EMPTY_CRC        = empty_crc();

  logic [31:0] beat_term;
  logic [31:0] data_term;
  logic [31:0] accumulator;
  logic [31:0] state_in;
  logic [31:0] state_next;

  // Data term of one beat, from the raw data and the corrected bits
  // At most one flip bit is set in each 64-bit word, so an OR over a word
  // gives the XOR of the flipped columns and keeps the decode off a deep tree.
  always_comb begin
    for (int row = 0; row < 32; row++) begin
      beat_term[row] = ^(beat_data & STEP_MASKS[row][159:32])
                     ^ (|(beat_flip[63:0] & STEP_MASKS[row][95:32]))
                     ^ (|(beat_flip[127:64] & STEP_MASKS[row][159:96]));
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_load) begin
      data_term <= beat_term;
    end
  end

  // Accumulate, linear part only, the constant part is added at the compare
  assign state_in = (land_index == 2'd0) ? 32'd0 : accumulator;

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      state_next[row] = ^(state_in & STEP_MASKS[row][31:0]) ^ data_term[row];
      if (land_index == 2'd3) begin
        state_next[row] = state_next[row] ^ (^(descriptor & DESCRIPTOR_MASKS[row]));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (land_load) begin
      accumulator <= state_next;
    end
  end

  assign crc_match = ((accumulator ^ EMPTY_CRC) == received_crc);

endmodule
