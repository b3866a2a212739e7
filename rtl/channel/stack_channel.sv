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

  // Stack domain
  logic [127:0] port_data;
  logic [15:0]  port_check;
  logic [15:0]  port_header;
  logic         port_valid;
  logic         write_enable;
  logic [5:0]   write_address;
  logic [161:0] write_data;
  logic [6:0]   write_pointer_gray;
  logic         overflow_toggle;

  // Core domain
  logic                                   core_reset_n;
  logic                                   stack_reset_n;
  logic                                   core_alive;
  logic                                   stack_seen;
  logic [6:0]                             read_pointer_gray;
  logic                                   slip_toggle;
  logic                                   read_enable;
  logic [5:0]                             read_address;
  logic [161:0]                           read_data;
  logic                                   core_hold;
  logic                                   stall;
  logic                                   read_valid;
  logic                                   beat_load;
  logic [127:0]                           beat_data;
  logic [127:0]                           beat_flip;
  logic                                   land_load;
  logic [31:0]                            received_crc;
  logic                                   corrected_valid;
  logic [127:0]                           corrected_data;
  logic [15:0]                            corrected_header;
  logic [1:0]                             corrected_index;
  logic                                   corrected_double;
  logic                                   cell_ready;
  logic                                   cell_leave;
  logic                                   cell_accept;
  logic [BANK_BITS-1:0]                   cell_bank;
  logic [DATA_BITS-1:0]                   cell_data;
  descriptor_t                            cell_descriptor;
  logic                                   cell_double;
  logic                                   cell_crc_match;
  logic [CONTEXTS-1:0]                    context_opened;
  logic                                   accepted_valid;
  logic [CONTEXT_BITS-1:0]                accepted_context;
  logic                                        staging_full;
  logic [STAGING_REGISTERS-1:0]                pull_first;
  logic [STAGING_REGISTERS-1:0][CELL_BITS-1:0] stage_cell;

  // Core reset register
  // The core reset is registered once here and fans out from this flop, so
  // the tree to some 1,500 registers has a whole cycle.
  always_ff @(posedge clk_core) begin
    core_reset_n <= rst_core_n;
  end

  // Stack reset register
  // The stack reset is registered on clk_stk before it crosses into the core
  // domain, because the port uses half the stack period outside and the
  // crossing has 600 ps.
  always_ff @(posedge clk_stk) begin
    stack_reset_n <= rst_stk_n;
  end

  // Return port
  channel_return_port u_return_port (
    .clk_stk     (clk_stk),
    .rst_stk_n   (rst_stk_n),
    .stk_data    (stk_data),
    .stk_check   (stk_check),
    .stk_header  (stk_header),
    .stk_valid   (stk_valid),
    .port_data   (port_data),
    .port_check  (port_check),
    .port_header (port_header),
    .port_valid  (port_valid)
  );

  // Elastic buffer
  channel_buffer_write u_buffer_write (
    .clk_stk            (clk_stk),
    .rst_stk_n          (rst_stk_n),
    .port_data          (port_data),
    .port_check         (port_check),
    .port_header        (port_header),
    .port_valid         (port_valid),
    .core_alive         (core_alive),
    .stack_seen         (stack_seen),
    .read_pointer_gray  (read_pointer_gray),
    .slip_toggle        (slip_toggle),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_pointer_gray (write_pointer_gray),
    .overflow_toggle    (overflow_toggle)
  );

  elastic_ram #(
    .WIDTH (162)
  ) u_buffer_ram (
    .write_clk     (clk_stk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  channel_buffer_read u_buffer_read (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .rst_stk_n          (stack_reset_n),
    .write_pointer_gray (write_pointer_gray),
    .overflow_toggle    (overflow_toggle),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .core_alive         (core_alive),
    .stack_seen         (stack_seen),
    .read_pointer_gray  (read_pointer_gray),
    .slip_toggle        (slip_toggle),
    .core_hold          (core_hold),
    .stall              (stall),
    .slip_request       (evt_realign),
    .read_valid         (read_valid),
    .evt_overflow_drop  (evt_overflow_drop),
    .evt_fill_level     (evt_fill_level)
  );

  // Read-data register and SEC-DED
  channel_correct u_correct (
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_n),
    .scan_en           (scan_en),
    .core_hold         (core_hold),
    .stall             (stall),
    .read_valid        (read_valid),
    .read_data         (read_data),
    .beat_load         (beat_load),
    .beat_data         (beat_data),
    .beat_flip         (beat_flip),
    .corrected_valid   (corrected_valid),
    .corrected_data    (corrected_data),
    .corrected_header  (corrected_header),
    .corrected_index   (corrected_index),
    .corrected_double  (corrected_double),
    .evt_sec_corrected (evt_sec_corrected)
  );

  // Assembly
  channel_assembly u_assembly (
    .clk_core         (clk_core),
    .scan_en          (scan_en),
    .core_hold        (core_hold),
    .corrected_valid  (corrected_valid),
    .corrected_data   (corrected_data),
    .corrected_header (corrected_header),
    .corrected_index  (corrected_index),
    .corrected_double (corrected_double),
    .staging_full     (staging_full),
    .stall            (stall),
    .cell_ready       (cell_ready),
    .cell_leave       (cell_leave),
    .cell_bank        (cell_bank),
    .cell_data        (cell_data),
    .cell_descriptor  (cell_descriptor),
    .cell_double      (cell_double),
    .land_load        (land_load),
    .received_crc     (received_crc)
  );

  // CRC check
  channel_crc u_crc (
    .clk_core     (clk_core),
    .beat_load    (beat_load),
    .beat_data    (beat_data),
    .beat_flip    (beat_flip),
    .land_load    (land_load),
    .land_index   (corrected_index),
    .descriptor   (cell_descriptor),
    .received_crc (received_crc),
    .crc_match    (cell_crc_match)
  );

  // Sequence check
  channel_sequence_check u_sequence_check (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .core_hold        (core_hold),
    .ctx_opened       (ctx_opened),
    .context_opened   (context_opened),
    .cell_leave       (cell_leave),
    .cell_descriptor  (cell_descriptor),
    .cell_double      (cell_double),
    .cell_crc_match   (cell_crc_match),
    .cell_accept      (cell_accept),
    .accepted_valid   (accepted_valid),
    .accepted_context (accepted_context),
    .evt_ded_error    (evt_ded_error),
    .evt_crc_error    (evt_crc_error),
    .evt_stale_drop   (evt_stale_drop),
    .evt_seq_gap      (evt_seq_gap),
    .evt_realign      (evt_realign)
  );

  // Gap timers
  channel_gap_timers u_gap_timers (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .context_opened   (context_opened),
    .ctx_closed       (ctx_closed),
    .cfg_gap_timeout  (cfg_gap_timeout),
    .accepted_valid   (accepted_valid),
    .accepted_context (accepted_context),
    .ctx_gap_expired  (ctx_gap_expired)
  );

  // Staging
  channel_staging u_staging (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .scan_en     (scan_en),
    .cell_ready  (cell_ready),
    .cell_accept (cell_accept),
    .cell_bank   (cell_bank),
    .cell_word   ({cell_descriptor, cell_data}),
    .pull_valid  (pull_valid),
    .pull_bank   (pull_bank),
    .stage_full  (stage_full),
    .pull_first  (pull_first),
    .staging_full (staging_full),
    .stage_cell  (stage_cell)
  );

  // Cell bus
  channel_cell_bus u_cell_bus (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .scan_en      (scan_en),
    .pull_first   (pull_first),
    .stage_cell   (stage_cell),
    .cell_valid   (cell_valid),
    .cell_last    (cell_last),
    .cell_payload (cell_payload)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
