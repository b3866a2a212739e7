// ============================================================================
// reorder_buffer.sv : dequeue reorder buffer top level
// ============================================================================
module reorder_buffer
  import reorder_pkg::*;
(
  // Stack return ports, south edge
  input  logic                   clk_stk0,
  input  logic                   rst_stk0_n,
  input  logic [127:0]           stk0_data,
  input  logic [15:0]            stk0_check,
  input  logic [15:0]            stk0_header,
  input  logic                   stk0_valid,
  input  logic                   clk_stk1,
  input  logic                   rst_stk1_n,
  input  logic [127:0]           stk1_data,
  input  logic [15:0]            stk1_check,
  input  logic [15:0]            stk1_header,
  input  logic                   stk1_valid,
  input  logic                   clk_stk2,
  input  logic                   rst_stk2_n,
  input  logic [127:0]           stk2_data,
  input  logic [15:0]            stk2_check,
  input  logic [15:0]            stk2_header,
  input  logic                   stk2_valid,
  input  logic                   clk_stk3,
  input  logic                   rst_stk3_n,
  input  logic [127:0]           stk3_data,
  input  logic [15:0]            stk3_check,
  input  logic [15:0]            stk3_header,
  input  logic                   stk3_valid,

  // Core clock and reset
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // Egress cell port, north edge
  output logic [EGRESS_BITS-1:0] egress_data,
  output logic                   egress_valid,
  input  logic                   egress_ready,

  // Dequeue scheduler, west edge
  input  logic [CONTEXTS-1:0]    ctx_open,
  input  logic                   ctx_valid,
  output logic [CONTEXTS-1:0]    ctx_idle,
  output logic                   ctx_advance_valid,
  output logic [CONTEXT_BITS-1:0] ctx_advance_context,

  // AHB-Lite slave, west edge
  input  logic                   hclk,
  input  logic                   ahb_hresetn,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic                   ahb_irq,

  // Scan
  input  logic                   scan_en,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out
);

endmodule
