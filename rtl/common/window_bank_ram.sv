// ============================================================================
// window_bank_ram.sv : one window bank, 512 bits wide, of 64x256 macros
// ============================================================================
module window_bank_ram #(
  parameter int ROWS = 64
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic [$clog2(ROWS)-1:0] row,
  input  logic [511:0]            write_data,
  output logic [511:0]            read_data
);

  localparam int DEEP = ROWS / 64;

  logic [DEEP-1:0][511:0] deep_data;
  logic [DEEP-1:0]        deep_select;
  logic [DEEP-1:0]        deep_select_read;

  for (genvar depth = 0; depth < DEEP; depth++) begin : g_depth
    if (DEEP == 1) begin : g_one
      assign deep_select[depth] = 1'b1;
    end else begin : g_many
      assign deep_select[depth] = (row[$clog2(ROWS)-1:6] == depth);
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (enable && deep_select[depth]),
        .we_in   (write),
        .addr_in (row[5:0]),
        .wd_in   (write_data[256*half +: 256]),
        .rd_out  (deep_data[depth][256*half +: 256])
      );
    end
  end

  // Read select follows the macro read by one edge
  always_ff @(posedge clk) begin
    if (enable && !write) begin
      deep_select_read <= deep_select;
    end
  end

  always_comb begin
    read_data = '0;
    for (int depth = 0; depth < DEEP; depth++) begin
      if (deep_select_read[depth] || DEEP == 1) begin
        read_data = deep_data[depth];
      end
    end
  end

endmodule
