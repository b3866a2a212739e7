// ============================================================================
// stack_channel.sv : stack channel partition, one per HBM stack
// ============================================================================
module stack_channel
  import reorder_pkg::*;
(
  // Stack return port, south edge
  input  logic                      clk_stk,
  input  logic                      rst_stk_n,
  input  logic [127:0]              stk_data,
  input  logic [15:0]               stk_check,
  input  logic [15:0]               stk_header,
  input  logic                      stk_valid,

  // Core clock and reset
  input  logic                      clk_core,
  input  logic                      rst_core_n,

  // Cell bus, north edge
  output logic                      cell_valid,
  output logic                      cell_last,
  output logic [CELL_BUS_BITS-1:0]  cell_payload,
  output logic [WINDOW_BANKS-1:0]   stage_full,
  input  logic                      pull_valid,
  input  logic [BANK_BITS-1:0]      pull_bank,

  // Context events and gap timers
  input  logic [CONTEXTS-1:0]       ctx_opened,
  input  logic [CONTEXTS-1:0]       ctx_closed,
  output logic [CONTEXTS-1:0]       ctx_gap_expired,

  // Configuration
  input  logic [15:0]               cfg_gap_timeout,

  // Events for the register file
  output logic                      evt_sec_corrected,
  output logic                      evt_ded_error,
  output logic                      evt_crc_error,
  output logic                      evt_stale_drop,
  output logic                      evt_seq_gap,
  output logic                      evt_overflow_drop,
  output logic                      evt_realign,
  output logic [6:0]                evt_fill_level,

  // Scan
  input  logic                      scan_en,
  input  logic [CHANNEL_CHAINS-1:0] scan_in,
  output logic [CHANNEL_CHAINS-1:0] scan_out
);

endmodule
