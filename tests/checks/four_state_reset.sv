// ============================================================================
// four_state_reset.sv : unknown control outputs after reset
// ============================================================================
`define CHECK_KNOWN(signal) \
  if ($isunknown(signal)) report_unknown(`"signal`", $sformatf("%b", signal));

module four_state_reset;
  timeunit 1ps;
  timeprecision 100fs;
  import reorder_pkg::*;

  // 1 = stack_channel alone, 0 = reorder_buffer with its partitions
  parameter bit CHANNEL = 0;

  // ==========================================================================
  // Clocks and reset lengths
  // ==========================================================================
  localparam realtime CORE_PERIOD  = 677.9;
  localparam realtime STACK_PERIOD = 833.0;
  localparam realtime HCLK_PERIOD  = 2500.0;

  // Minimum lengths: 2 us of core cycles, 16 stack cycles, 8 hclk cycles
  localparam int CORE_RESET_CYCLES  = 2951;
  localparam int STACK_RESET_CYCLES = 16;
  localparam int HCLK_RESET_CYCLES  = 8;

  // Past the reset value of the gap timeout (4096), so the timers expire
  localparam int RUN_CYCLES = 4400;

  logic              clk_core    = 1'b0;
  logic              hclk        = 1'b0;
  logic [STACKS-1:0] clk_stk     = '0;
  logic              rst_core_n  = 1'b0;
  logic              ahb_hresetn = 1'b0;
  logic [STACKS-1:0] rst_stk_n   = '0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // Stack clocks start at spread phases, as they are asynchronous
  for (genvar stack = 0; stack < STACKS; stack++) begin : g_stack_clock
    initial begin
      #(STACK_PERIOD * (stack + 1) / 5);
      forever #(STACK_PERIOD / 2) clk_stk[stack] = ~clk_stk[stack];
    end

    initial begin
      repeat (STACK_RESET_CYCLES) @(posedge clk_stk[stack]);
      @(negedge clk_stk[stack]);
      rst_stk_n[stack] = 1'b1;
    end
  end

  // ==========================================================================
  // AHB and core resets, asserted from time 0 like the stack resets
  // ==========================================================================
  initial begin
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    ahb_hresetn = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  // Checking starts once the stack and AHB resets have had their full length
  bit      checking = 1'b0;
  realtime check_start;

  initial begin
    wait (&rst_stk_n && ahb_hresetn);
    checking    = 1'b1;
    check_start = $realtime;
  end

  // ==========================================================================
  // Unknown values
  // ==========================================================================
  int      samples;
  int      unknown_samples;
  realtime first_unknown [string];

  function automatic void report_unknown(string name, string value);
    unknown_samples++;
    if (!first_unknown.exists(name)) begin
      first_unknown[name] = $realtime;
      $display("unknown %s = %s at %0.3f ns", name, value, $realtime / 1000.0);
    end
  endfunction

  // ==========================================================================
  // Design, inputs at their idle values, outputs sampled at every falling edge
  // ==========================================================================
  if (CHANNEL) begin : g_channel
    logic                      cell_valid;
    logic                      cell_last;
    logic [CELL_BUS_BITS-1:0]  cell_payload;
    logic [WINDOW_BANKS-1:0]   stage_full;
    logic [CONTEXTS-1:0]       ctx_gap_expired;
    logic                      evt_sec_corrected;
    logic                      evt_ded_error;
    logic                      evt_crc_error;
    logic                      evt_stale_drop;
    logic                      evt_seq_gap;
    logic                      evt_overflow_drop;
    logic                      evt_realign;
    logic [6:0]                evt_fill_level;
    logic [CHANNEL_CHAINS-1:0] scan_out;

    stack_channel u_channel (
      .clk_stk           (clk_stk[0]),
      .rst_stk_n         (rst_stk_n[0]),
      .stk_data          ('0),
      .stk_check         ('0),
      .stk_header        ('0),
      .stk_valid         (1'b0),
      .clk_core          (clk_core),
      .rst_core_n        (rst_core_n),
      .cell_valid        (cell_valid),
      .cell_last         (cell_last),
      .cell_payload      (cell_payload),
      .stage_full        (stage_full),
      .pull_valid        (1'b0),
      .pull_bank         ('0),
      .ctx_opened        ('0),
      .ctx_closed        ('0),
      .ctx_gap_expired   (ctx_gap_expired),
      .cfg_gap_timeout   (16'd4096),
      .evt_sec_corrected (evt_sec_corrected),
      .evt_ded_error     (evt_ded_error),
      .evt_crc_error     (evt_crc_error),
      .evt_stale_drop    (evt_stale_drop),
      .evt_seq_gap       (evt_seq_gap),
      .evt_overflow_drop (evt_overflow_drop),
      .evt_realign       (evt_realign),
      .evt_fill_level    (evt_fill_level),
      .scan_en           (1'b0),
      .scan_in           ('0),
      .scan_out          (scan_out)
    );

    function automatic void check_outputs();
      `CHECK_KNOWN(cell_valid)
      `CHECK_KNOWN(cell_last)
      `CHECK_KNOWN(stage_full)
      `CHECK_KNOWN(ctx_gap_expired)
      `CHECK_KNOWN(evt_sec_corrected)
      `CHECK_KNOWN(evt_ded_error)
      `CHECK_KNOWN(evt_crc_error)
      `CHECK_KNOWN(evt_stale_drop)
      `CHECK_KNOWN(evt_seq_gap)
      `CHECK_KNOWN(evt_overflow_drop)
      `CHECK_KNOWN(evt_realign)
      `CHECK_KNOWN(evt_fill_level)
    endfunction

    always @(negedge clk_core or negedge hclk or negedge clk_stk[0] or negedge clk_stk[1]
             or negedge clk_stk[2] or negedge clk_stk[3]) begin
      if (checking) begin
        samples++;
        check_outputs();
      end
    end
  end else begin : g_top
    logic [EGRESS_BITS-1:0]  egress_data;
    logic                    egress_valid;
    logic [CONTEXTS-1:0]     ctx_idle;
    logic                    ctx_advance_valid;
    logic [CONTEXT_BITS-1:0] ctx_advance_context;
    logic [31:0]             ahb_hrdata;
    logic                    ahb_hreadyout;
    logic                    ahb_hresp;
    logic                    ahb_irq;
    logic [TOP_CHAINS-1:0]   scan_out;

    reorder_buffer u_top (
      .clk_stk0            (clk_stk[0]),
      .rst_stk0_n          (rst_stk_n[0]),
      .stk0_data           ('0),
      .stk0_check          ('0),
      .stk0_header         ('0),
      .stk0_valid          (1'b0),
      .clk_stk1            (clk_stk[1]),
      .rst_stk1_n          (rst_stk_n[1]),
      .stk1_data           ('0),
      .stk1_check          ('0),
      .stk1_header         ('0),
      .stk1_valid          (1'b0),
      .clk_stk2            (clk_stk[2]),
      .rst_stk2_n          (rst_stk_n[2]),
      .stk2_data           ('0),
      .stk2_check          ('0),
      .stk2_header         ('0),
      .stk2_valid          (1'b0),
      .clk_stk3            (clk_stk[3]),
      .rst_stk3_n          (rst_stk_n[3]),
      .stk3_data           ('0),
      .stk3_check          ('0),
      .stk3_header         ('0),
      .stk3_valid          (1'b0),
      .clk_core            (clk_core),
      .rst_core_n          (rst_core_n),
      .egress_data         (egress_data),
      .egress_valid        (egress_valid),
      .egress_ready        (1'b1),
      .ctx_open            ('0),
      .ctx_valid           (1'b0),
      .ctx_idle            (ctx_idle),
      .ctx_advance_valid   (ctx_advance_valid),
      .ctx_advance_context (ctx_advance_context),
      .hclk                (hclk),
      .ahb_hresetn         (ahb_hresetn),
      .ahb_hsel            (1'b0),
      .ahb_haddr           ('0),
      .ahb_htrans          (2'b00),
      .ahb_hwrite          (1'b0),
      .ahb_hsize           (3'b010),
      .ahb_hwdata          ('0),
      .ahb_hready          (1'b1),
      .ahb_hrdata          (ahb_hrdata),
      .ahb_hreadyout       (ahb_hreadyout),
      .ahb_hresp           (ahb_hresp),
      .ahb_irq             (ahb_irq),
      .scan_en             (1'b0),
      .scan_in             ('0),
      .scan_out            (scan_out)
    );

    // Partition outputs are checked in place as well
    function automatic void check_outputs();
      `CHECK_KNOWN(egress_valid)
      `CHECK_KNOWN(ctx_idle)
      `CHECK_KNOWN(ctx_advance_valid)
      `CHECK_KNOWN(ahb_hreadyout)
      `CHECK_KNOWN(ahb_hresp)
      `CHECK_KNOWN(ahb_irq)
      `CHECK_KNOWN(u_top.cell_valid)
      `CHECK_KNOWN(u_top.cell_last)
      `CHECK_KNOWN(u_top.stage_full)
      `CHECK_KNOWN(u_top.ctx_gap_expired)
      `CHECK_KNOWN(u_top.evt_sec_corrected)
      `CHECK_KNOWN(u_top.evt_ded_error)
      `CHECK_KNOWN(u_top.evt_crc_error)
      `CHECK_KNOWN(u_top.evt_stale_drop)
      `CHECK_KNOWN(u_top.evt_seq_gap)
      `CHECK_KNOWN(u_top.evt_overflow_drop)
      `CHECK_KNOWN(u_top.evt_realign)
      `CHECK_KNOWN(u_top.evt_fill_level)
    endfunction

    always @(negedge clk_core or negedge hclk or negedge clk_stk[0] or negedge clk_stk[1]
             or negedge clk_stk[2] or negedge clk_stk[3]) begin
      if (checking) begin
        samples++;
        check_outputs();
      end
    end
  end

  // ==========================================================================
  // Run and summary
  // ==========================================================================
  initial begin
    wait (rst_core_n);
    repeat (RUN_CYCLES) @(posedge clk_core);
    @(posedge clk_core);
    $display("RESULT four_state_reset %s unknown_samples %0d samples %0d from_ns %0.3f to_ns %0.3f",
             CHANNEL ? "stack_channel" : "reorder_buffer", unknown_samples, samples,
             check_start / 1000.0, $realtime / 1000.0);
    if (unknown_samples != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
