// ============================================================================
// channel_return_port.sv : stack return port input registers
// ============================================================================
module channel_return_port (
  input  logic         clk_stk,
  input  logic         rst_stk_n,
  input  logic [127:0] stk_data,
  input  logic [15:0]  stk_check,
  input  logic [15:0]  stk_header,
  input  logic         stk_valid,
  output logic [127:0] port_data,
  output logic [15:0]  port_check,
  output logic [15:0]  port_header,
  output logic         port_valid
);

  // Beat word
  always_ff @(posedge clk_stk) begin
    port_data   <= stk_data;
    port_check  <= stk_check;
    port_header <= stk_header;
  end

  // Beat valid, no beat taken in reset
  always_ff @(posedge clk_stk) begin
    if (!rst_stk_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= stk_valid;
    end
  end

endmodule
