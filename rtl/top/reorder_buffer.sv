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

  localparam int ROW_BITS       = $clog2(CONTEXTS * WINDOW_DEPTH / WINDOW_BANKS);
  localparam int BANKS_PER_HEADER = WINDOW_BANKS / HEADER_MACROS;
  localparam int EGRESS_DEPTH   = 8;
  localparam int EGRESS_CREDITS = EGRESS_DEPTH + 1;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_reset_n;

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) u_core_reset (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (1'b1),
    .sync_out (core_reset_n)
  );

  // --------------------------------------------------------------------------
  // Stack channel partitions
  // --------------------------------------------------------------------------

  logic [STACKS-1:0]                     cell_valid;
  logic [STACKS-1:0]                     cell_last;
  logic [STACKS-1:0][CELL_BUS_BITS-1:0]  cell_payload;
  logic [STACKS-1:0][WINDOW_BANKS-1:0]   stage_full;
  logic [STACKS-1:0]                     pull_valid;
  logic [STACKS-1:0][BANK_BITS-1:0]      pull_bank;
  logic [CONTEXTS-1:0]                   ctx_opened;
  logic [CONTEXTS-1:0]                   ctx_closed;
  logic [STACKS-1:0][CONTEXTS-1:0]       ctx_gap_expired;
  logic [15:0]                           cfg_gap_timeout;
  logic [STACKS-1:0]                     evt_sec_corrected;
  logic [STACKS-1:0]                     evt_ded_error;
  logic [STACKS-1:0]                     evt_crc_error;
  logic [STACKS-1:0]                     evt_stale_drop;
  logic [STACKS-1:0]                     evt_seq_gap;
  logic [STACKS-1:0]                     evt_overflow_drop;
  logic [STACKS-1:0]                     evt_realign;
  logic [STACKS-1:0][6:0]                evt_fill_level;

  stack_channel u_channel0 (
    .clk_stk           (clk_stk0),
    .rst_stk_n         (rst_stk0_n),
    .stk_data          (stk0_data),
    .stk_check         (stk0_check),
    .stk_header        (stk0_header),
    .stk_valid         (stk0_valid),
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_n),
    .cell_valid        (cell_valid[0]),
    .cell_last         (cell_last[0]),
    .cell_payload      (cell_payload[0]),
    .stage_full        (stage_full[0]),
    .pull_valid        (pull_valid[0]),
    .pull_bank         (pull_bank[0]),
    .ctx_opened        (ctx_opened),
    .ctx_closed        (ctx_closed),
    .ctx_gap_expired   (ctx_gap_expired[0]),
    .cfg_gap_timeout   (cfg_gap_timeout),
    .evt_sec_corrected (evt_sec_corrected[0]),
    .evt_ded_error     (evt_ded_error[0]),
    .evt_crc_error     (evt_crc_error[0]),
    .evt_stale_drop    (evt_stale_drop[0]),
    .evt_seq_gap       (evt_seq_gap[0]),
    .evt_overflow_drop (evt_overflow_drop[0]),
    .evt_realign       (evt_realign[0]),
    .evt_fill_level    (evt_fill_level[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0])
  );

  stack_channel u_channel1 (
    .clk_stk           (clk_stk1),
    .rst_stk_n         (rst_stk1_n),
    .stk_data          (stk1_data),
    .stk_check         (stk1_check),
    .stk_header        (stk1_header),
    .stk_valid         (stk1_valid),
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_n),
    .cell_valid        (cell_valid[1]),
    .cell_last         (cell_last[1]),
    .cell_payload      (cell_payload[1]),
    .stage_full        (stage_full[1]),
    .pull_valid        (pull_valid[1]),
    .pull_bank         (pull_bank[1]),
    .ctx_opened        (ctx_opened),
    .ctx_closed        (ctx_closed),
    .ctx_gap_expired   (ctx_gap_expired[1]),
    .cfg_gap_timeout   (cfg_gap_timeout),
    .evt_sec_corrected (evt_sec_corrected[1]),
    .evt_ded_error     (evt_ded_error[1]),
    .evt_crc_error     (evt_crc_error[1]),
    .evt_stale_drop    (evt_stale_drop[1]),
    .evt_seq_gap       (evt_seq_gap[1]),
    .evt_overflow_drop (evt_overflow_drop[1]),
    .evt_realign       (evt_realign[1]),
    .evt_fill_level    (evt_fill_level[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2])
  );

  stack_channel u_channel2 (
    .clk_stk           (clk_stk2),
    .rst_stk_n         (rst_stk2_n),
    .stk_data          (stk2_data),
    .stk_check         (stk2_check),
    .stk_header        (stk2_header),
    .stk_valid         (stk2_valid),
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_n),
    .cell_valid        (cell_valid[2]),
    .cell_last         (cell_last[2]),
    .cell_payload      (cell_payload[2]),
    .stage_full        (stage_full[2]),
    .pull_valid        (pull_valid[2]),
    .pull_bank         (pull_bank[2]),
    .ctx_opened        (ctx_opened),
    .ctx_closed        (ctx_closed),
    .ctx_gap_expired   (ctx_gap_expired[2]),
    .cfg_gap_timeout   (cfg_gap_timeout),
    .evt_sec_corrected (evt_sec_corrected[2]),
    .evt_ded_error     (evt_ded_error[2]),
    .evt_crc_error     (evt_crc_error[2]),
    .evt_stale_drop    (evt_stale_drop[2]),
    .evt_seq_gap       (evt_seq_gap[2]),
    .evt_overflow_drop (evt_overflow_drop[2]),
    .evt_realign       (evt_realign[2]),
    .evt_fill_level    (evt_fill_level[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4])
  );

  stack_channel u_channel3 (
    .clk_stk           (clk_stk3),
    .rst_stk_n         (rst_stk3_n),
    .stk_data          (stk3_data),
    .stk_check         (stk3_check),
    .stk_header        (stk3_header),
    .stk_valid         (stk3_valid),
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_n),
    .cell_valid        (cell_valid[3]),
    .cell_last         (cell_last[3]),
    .cell_payload      (cell_payload[3]),
    .stage_full        (stage_full[3]),
    .pull_valid        (pull_valid[3]),
    .pull_bank         (pull_bank[3]),
    .ctx_opened        (ctx_opened),
    .ctx_closed        (ctx_closed),
    .ctx_gap_expired   (ctx_gap_expired[3]),
    .cfg_gap_timeout   (cfg_gap_timeout),
    .evt_sec_corrected (evt_sec_corrected[3]),
    .evt_ded_error     (evt_ded_error[3]),
    .evt_crc_error     (evt_crc_error[3]),
    .evt_stale_drop    (evt_stale_drop[3]),
    .evt_seq_gap       (evt_seq_gap[3]),
    .evt_overflow_drop (evt_overflow_drop[3]),
    .evt_realign       (evt_realign[3]),
    .evt_fill_level    (evt_fill_level[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6])
  );

  // The top's own chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:STACKS*CHANNEL_CHAINS] = '0;

  // --------------------------------------------------------------------------
  // Context table
  // --------------------------------------------------------------------------

  logic [CONTEXTS-1:0]                 open_now;
  logic [CONTEXTS-1:0]                 ctx_active;
  logic [CONTEXTS-1:0][EPOCH_BITS-1:0] ctx_epoch;
  logic [CONTEXTS-1:0]                 ctx_expired;
  logic [CONTEXTS-1:0][CSEQ_BITS-1:0]  head;
  logic [CONTEXTS-1:0]                 presence_any;
  logic [CONTEXTS-1:0]                 idle_ready;
  logic                                evt_open_error;

  context_table u_context_table (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .ctx_open        (ctx_open),
    .ctx_valid       (ctx_valid),
    .ctx_idle        (ctx_idle),
    .ctx_opened      (ctx_opened),
    .ctx_closed      (ctx_closed),
    .ctx_gap_expired (ctx_gap_expired),
    .presence_any    (presence_any),
    .open_now        (open_now),
    .idle_ready      (idle_ready),
    .ctx_active      (ctx_active),
    .ctx_epoch       (ctx_epoch),
    .ctx_expired     (ctx_expired),
    .evt_open_error  (evt_open_error)
  );

  // --------------------------------------------------------------------------
  // Pull scheduler and bus checks
  // --------------------------------------------------------------------------

  logic [WINDOW_BANKS-1:0][1:0] slot_return;
  logic [WINDOW_BANKS-1:0][1:0] entry_return;
  logic [WINDOW_BANKS-1:0]      bank_pull_valid;
  logic [WINDOW_BANKS-1:0][1:0] bank_pull_source;
  logic [STACKS-1:0]            cell_pass;

  pull_scheduler u_pull_scheduler (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .stage_full       (stage_full),
    .fill_level       (evt_fill_level),
    .pull_valid       (pull_valid),
    .pull_bank        (pull_bank),
    .slot_return      (slot_return),
    .entry_return     (entry_return),
    .bank_pull_valid  (bank_pull_valid),
    .bank_pull_source (bank_pull_source)
  );

  // A partition's bus reaches banks up to the far side of the die, so it passes one
  // register on the way. This takes the write path's spare cycle.
  logic [STACKS-1:0]                    bus_valid;
  logic [STACKS-1:0]                    bus_last;
  logic [STACKS-1:0][CELL_BUS_BITS-1:0] bus_payload;

  for (genvar stack = 0; stack < STACKS; stack++) begin : g_bus
    cell_bus_register u_register (
      .clk          (clk_core),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .cell_valid   (cell_valid[stack]),
      .cell_last    (cell_last[stack]),
      .cell_payload (cell_payload[stack]),
      .bus_valid    (bus_valid[stack]),
      .bus_last     (bus_last[stack]),
      .bus_payload  (bus_payload[stack])
    );

    cell_bus_check u_check (
      .clk              (clk_core),
      .arriving_valid   (cell_valid[stack]),
      .arriving_payload (cell_payload[stack]),
      .cell_valid       (bus_valid[stack]),
      .cell_last        (bus_last[stack]),
      .cell_payload     (bus_payload[stack]),
      .ctx_active       (ctx_active),
      .ctx_epoch        (ctx_epoch),
      .head             (head),
      .pass             (cell_pass[stack])
    );
  end

  // --------------------------------------------------------------------------
  // Window banks and header macros
  // --------------------------------------------------------------------------

  logic                                        hold_valid;
  logic [CONTEXT_BITS-1:0]                     hold_context;
  logic [3:0]                                  hold_slot;
  logic [WINDOW_BANKS-1:0]                     read_bank;
  logic [ROW_BITS-1:0]                         read_row;
  logic [HEADER_MACROS-1:0]                    header_read;
  logic [7:0]                                  header_row;
  logic [WINDOW_BANKS-1:0]                          header_pending;
  descriptor_t [WINDOW_BANKS-1:0]                   header_descriptor;
  logic [WINDOW_BANKS-1:0]                          header_written;
  logic [WINDOW_BANKS-1:0]                     retire_valid;
  logic [WINDOW_BANKS-1:0][ROW_BITS-1:0]       retire_row;
  logic [WINDOW_BANKS-1:0][1:0]                window_drop;
  logic [WINDOW_BANKS-1:0]                     bank_data_valid;
  logic [WINDOW_BANKS-1:0][DATA_BITS-1:0]      bank_data;
  logic [HEADER_MACROS-1:0]                    header_data_valid;
  logic [HEADER_MACROS-1:0][DESCRIPTOR_BITS-1:0] header_data;

  for (genvar bank = 0; bank < WINDOW_BANKS; bank++) begin : g_bank
    window_bank #(
      .BANK     (bank),
      .ROW_BITS (ROW_BITS)
    ) u_bank (
      .clk                (clk_core),
      .rst_n              (core_reset_n),
      .scan_en            (scan_en),
      .pull_valid         (bank_pull_valid[bank]),
      .pull_source        (bank_pull_source[bank]),
      .cell_valid         (bus_valid),
      .cell_last          (bus_last),
      .cell_payload       (bus_payload),
      .cell_pass          (cell_pass),
      .read_valid         (read_bank[bank]),
      .read_row           (read_row),
      .hold_valid         (hold_valid),
      .hold_context       (hold_context),
      .hold_slot          (hold_slot),
      .ctx_active         (ctx_active),
      .ctx_epoch          (ctx_epoch),
      .head               (head),
      .header_pending     (header_pending[bank]),
      .header_descriptor  (header_descriptor[bank]),
      .header_written     (header_written[bank]),
      .retire_valid       (retire_valid[bank]),
      .retire_row         (retire_row[bank]),
      .slot_return        (slot_return[bank]),
      .entry_return       (entry_return[bank]),
      .window_drop        (window_drop[bank]),
      .read_data_valid    (bank_data_valid[bank]),
      .read_data          (bank_data[bank])
    );
  end

  // Header macro m serves the banks whose lowest bit is m
  for (genvar macro = 0; macro < HEADER_MACROS; macro++) begin : g_header
    logic [BANKS_PER_HEADER-1:0] pending;
    descriptor_t [BANKS_PER_HEADER-1:0] descriptor;
    logic [BANKS_PER_HEADER-1:0] written;

    for (genvar member = 0; member < BANKS_PER_HEADER; member++) begin : g_member
      assign pending[member]    = header_pending[member * HEADER_MACROS + macro];
      assign descriptor[member] = header_descriptor[member * HEADER_MACROS + macro];
      assign header_written[member * HEADER_MACROS + macro] = written[member];
    end

    header_store #(
      .SOURCES (BANKS_PER_HEADER)
    ) u_header (
      .clk                (clk_core),
      .rst_n              (core_reset_n),
      .scan_en            (scan_en),
      .pending            (pending),
      .pending_descriptor (descriptor),
      .written            (written),
      .read_valid         (header_read[macro]),
      .read_row           (header_row),
      .hold_valid         (hold_valid),
      .hold_context       (hold_context),
      .hold_slot          (hold_slot),
      .read_data_valid    (header_data_valid[macro]),
      .read_data          (header_data[macro])
    );
  end

  // --------------------------------------------------------------------------
  // Release arbiter
  // --------------------------------------------------------------------------

  logic cfg_release_enable;
  logic cfg_skip_enable;
  logic egress_return;
  logic evt_release;
  logic evt_loss;
  logic [1:0]              evt_late_drop;
  logic [WINDOW_BANKS-1:0] evt_idle_drop;

  release_arbiter #(
    .ROW_BITS       (ROW_BITS),
    .EGRESS_CREDITS (EGRESS_CREDITS)
  ) u_release_arbiter (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .cfg_release_enable (cfg_release_enable),
    .cfg_skip_enable    (cfg_skip_enable),
    .open_now           (open_now),
    .idle_ready         (idle_ready),
    .ctx_active         (ctx_active),
    .ctx_expired        (ctx_expired),
    .head               (head),
    .presence_any       (presence_any),
    .retire_valid       (retire_valid),
    .retire_row         (retire_row),
    .egress_return      (egress_return),
    .hold_valid         (hold_valid),
    .hold_context       (hold_context),
    .hold_slot          (hold_slot),
    .read_bank          (read_bank),
    .read_row           (read_row),
    .header_read        (header_read),
    .header_row         (header_row),
    .advance_valid      (ctx_advance_valid),
    .advance_context    (ctx_advance_context),
    .evt_release        (evt_release),
    .evt_loss           (evt_loss),
    .evt_late_drop      (evt_late_drop),
    .evt_idle_drop      (evt_idle_drop)
  );

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------

  logic                   egress_cell_valid;
  logic [EGRESS_BITS-1:0] egress_cell_data;

  egress_pipeline u_egress_pipeline (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .bank_valid   (bank_data_valid),
    .bank_data    (bank_data),
    .header_valid (header_data_valid),
    .header_data  (header_data),
    .cell_valid   (egress_cell_valid),
    .cell_data    (egress_cell_data)
  );

  egress_buffer #(
    .DEPTH (EGRESS_DEPTH)
  ) u_egress_buffer (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .cell_valid    (egress_cell_valid),
    .cell_data     (egress_cell_data),
    .egress_valid  (egress_valid),
    .egress_data   (egress_data),
    .egress_ready  (egress_ready),
    .credit_return (egress_return)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic evt_window_drop;

  // Cells that fail a check in a bank, late heads lost to a skip and cells refused
  // at the end of a drain
  event_merge #(
    .WIDTH (2 * WINDOW_BANKS),
    .EXTRA (2 + WINDOW_BANKS)
  ) u_window_drops (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .events       (window_drop),
    .extra_events ({evt_idle_drop, evt_late_drop}),
    .pulse        (evt_window_drop)
  );

  register_file u_registers (
    .hclk               (hclk),
    .ahb_hresetn        (ahb_hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .cfg_release_enable (cfg_release_enable),
    .cfg_skip_enable    (cfg_skip_enable),
    .cfg_gap_timeout    (cfg_gap_timeout),
    .evt_sec_corrected  (evt_sec_corrected),
    .evt_ded_error      (evt_ded_error),
    .evt_crc_error      (evt_crc_error),
    .evt_stale_drop     (evt_stale_drop),
    .evt_seq_gap        (evt_seq_gap),
    .evt_overflow_drop  (evt_overflow_drop),
    .evt_realign        (evt_realign),
    .evt_fill_level     (evt_fill_level),
    .evt_loss           (evt_loss),
    .evt_window_drop    (evt_window_drop),
    .evt_open_error     (evt_open_error),
    .evt_release        (evt_release),
    .ctx_open_state     (ctx_active),
    .ctx_idle_state     (ctx_idle),
    .scan_en            (scan_en)
  );

endmodule
