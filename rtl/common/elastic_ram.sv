// ============================================================================
// elastic_ram.sv : two-clock 64-entry beat store of three register files
// ============================================================================
module elastic_ram #(
  parameter int WIDTH = 162
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [5:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_enable,
  input  logic [5:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [191:0] wide_write;
  logic [191:0] wide_read;

  assign wide_write = {{(192 - WIDTH){1'b0}}, write_data};

  for (genvar column = 0; column < 3; column++) begin : g_column
    fakeregfile_64x64 u_macro (
      .wclk      (write_clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (wide_write[64*column +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (read_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (wide_read[64*column +: 64])
    );
  end

  assign read_data = wide_read[WIDTH-1:0];

endmodule
