// ============================================================================
// channel_correct.sv : read-data register and SEC-DED stage
// ============================================================================
module channel_correct (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         core_hold,
  input  logic         stall,

  // Buffer macro output
  input  logic         read_valid,
  input  logic [161:0] read_data,

  // Raw beat and flips for the CRC
  output logic         beat_load,
  output logic [127:0] beat_data,
  output logic [127:0] beat_flip,

  // Corrected beat
  output logic         corrected_valid,
  output logic [127:0] corrected_data,
  output logic [15:0]  corrected_header,
  output logic [1:0]   corrected_index,
  output logic         corrected_double,

  output logic         evt_sec_corrected
);

  logic [15:0]  read_syndrome;
  logic         read_load;
  logic         read_clk;
  logic         beat_valid;
  logic [15:0]  beat_syndrome;
  logic [15:0]  beat_header;
  logic [1:0]   beat_index;
  logic [127:0] data_fixed;
  logic [1:0]   single_error;
  logic [1:0]   double_error;
  logic         corrected_clk;

  // Two codes per beat
  for (genvar half = 0; half < 2; half++) begin : g_half
    channel_secded u_decoder (
      .read_word     (read_data[64*half +: 64]),
      .read_check    (read_data[128 + 8*half +: 8]),
      .read_syndrome (read_syndrome[8*half +: 8]),
      .data          (beat_data[64*half +: 64]),
      .syndrome      (beat_syndrome[8*half +: 8]),
      .corrected     (data_fixed[64*half +: 64]),
      .data_flip     (beat_flip[64*half +: 64]),
      .single_error  (single_error[half]),
      .double_error  (double_error[half])
    );
  end

  // Read-data register, which takes the syndrome in place of the check bits
  assign read_load = read_valid && !stall;

  clock_gate u_read_gate (
    .clk       (clk_core),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    beat_data     <= read_data[127:0];
    beat_syndrome <= read_syndrome;
    beat_header   <= read_data[159:144];
    beat_index    <= read_data[161:160];
  end

  // Corrected beat register
  assign beat_load = beat_valid && !stall;

  clock_gate u_corrected_gate (
    .clk       (clk_core),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .gated_clk (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    corrected_data   <= data_fixed;
    corrected_header <= beat_header;
    corrected_index  <= beat_index;
    corrected_double <= |double_error;
  end

  // Valid flags
  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      beat_valid      <= 1'b0;
      corrected_valid <= 1'b0;
    end else if (!stall) begin
      beat_valid      <= read_valid;
      corrected_valid <= beat_valid;
    end
  end

  // Correction event, one per beat
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      evt_sec_corrected <= 1'b0;
    end else begin
      evt_sec_corrected <= beat_load && (|single_error);
    end
  end

endmodule
