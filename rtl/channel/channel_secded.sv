// ============================================================================
// channel_secded.sv : Hsiao (72,64) syndrome and decoder for one word
// ============================================================================
module channel_secded (
  // Syndrome, ahead of the read-data register
  input  logic [63:0] read_word,
  input  logic [7:0]  read_check,
  output logic [7:0]  read_syndrome,

  // Decode, after it
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic [63:0] data_flip,
  output logic        single_error,
  output logic        double_error
);

  // Data columns: the weight-3 codes in ascending order, then the first
  // eight weight-5 codes
  function automatic logic [63:0][7:0] hsiao_columns();
    logic [63:0][7:0] columns;
    int               weight_three;
    int               weight_five;
    weight_three = 0;
    weight_five  = 0;
    columns      = '0;
    for (int code = 0; code < 256; code++) begin
      if ($countones(code[7:0]) == 3 && weight_three < 56) begin
        columns[weight_three] = code[7:0];
        weight_three++;
      end
    end
    for (int code = 0; code < 256; code++) begin
      if ($countones(code[7:0]) == 5 && weight_five < 8) begin
        columns[56 + weight_five] = code[7:0];
        weight_five++;
      end
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] COLUMNS = hsiao_columns();

  logic [7:0] check_flip;

  // Syndrome, computed check bits against received
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      logic parity;
      parity = read_check[row];
      for (int column = 0; column < 64; column++) begin
        if (COLUMNS[column][row]) begin
          parity = parity ^ read_word[column];
        end
      end
      read_syndrome[row] = parity;
    end
  end

  // Decode
  always_comb begin
    for (int column = 0; column < 64; column++) begin
      data_flip[column] = (syndrome == COLUMNS[column]);
    end
    for (int row = 0; row < 8; row++) begin
      check_flip[row] = (syndrome == 8'(1 << row));
    end
  end

  assign corrected    = data ^ data_flip;
  assign single_error = (|data_flip) || (|check_flip);
  assign double_error = (syndrome != 8'd0) && !single_error;

endmodule
