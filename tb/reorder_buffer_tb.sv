// ============================================================================
// reorder_buffer_tb.sv : self-checking top-level testbench
// ============================================================================
module reorder_buffer_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import reorder_tb_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_stk [STACKS];
  logic         rst_stk_n [STACKS];
  logic [127:0] stk_data [STACKS];
  logic [15:0]  stk_check [STACKS];
  logic [15:0]  stk_header [STACKS];
  logic         stk_valid [STACKS];

  logic [575:0] egress_data;
  logic         egress_valid;
  logic         egress_ready;

  logic [31:0]  ctx_open;
  logic         ctx_valid;
  logic [31:0]  ctx_idle;
  logic         ctx_advance_valid;
  logic [4:0]   ctx_advance_context;

  logic         hclk;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;

  logic [reorder_pkg::TOP_CHAINS-1:0] scan_in;
  logic [reorder_pkg::TOP_CHAINS-1:0] scan_out;

  // Single slave on the bus, so its ready is the bus ready
  assign ahb_hready = ahb_hreadyout;
  assign scan_in = '0;

  // ==========================================================================
  // Design
  // ==========================================================================
  reorder_buffer dut (
    .clk_stk0            (clk_stk[0]),
    .rst_stk0_n          (rst_stk_n[0]),
    .stk0_data           (stk_data[0]),
    .stk0_check          (stk_check[0]),
    .stk0_header         (stk_header[0]),
    .stk0_valid          (stk_valid[0]),
    .clk_stk1            (clk_stk[1]),
    .rst_stk1_n          (rst_stk_n[1]),
    .stk1_data           (stk_data[1]),
    .stk1_check          (stk_check[1]),
    .stk1_header         (stk_header[1]),
    .stk1_valid          (stk_valid[1]),
    .clk_stk2            (clk_stk[2]),
    .rst_stk2_n          (rst_stk_n[2]),
    .stk2_data           (stk_data[2]),
    .stk2_check          (stk_check[2]),
    .stk2_header         (stk_header[2]),
    .stk2_valid          (stk_valid[2]),
    .clk_stk3            (clk_stk[3]),
    .rst_stk3_n          (rst_stk_n[3]),
    .stk3_data           (stk_data[3]),
    .stk3_check          (stk_check[3]),
    .stk3_header         (stk_header[3]),
    .stk3_valid          (stk_valid[3]),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .egress_data         (egress_data),
    .egress_valid        (egress_valid),
    .egress_ready        (egress_ready),
    .ctx_open            (ctx_open),
    .ctx_valid           (ctx_valid),
    .ctx_idle            (ctx_idle),
    .ctx_advance_valid   (ctx_advance_valid),
    .ctx_advance_context (ctx_advance_context),
    .hclk                (hclk),
    .ahb_hresetn         (ahb_hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_irq             (ahb_irq),
    .scan_en             (1'b0),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Models around the design
  // ==========================================================================
  stack_driver u_stack0 (.stack_index(2'd0), .clk_stk(clk_stk[0]), .rst_stk_n(rst_stk_n[0]),
                         .stk_data(stk_data[0]), .stk_check(stk_check[0]), .stk_header(stk_header[0]),
                         .stk_valid(stk_valid[0]));
  stack_driver u_stack1 (.stack_index(2'd1), .clk_stk(clk_stk[1]), .rst_stk_n(rst_stk_n[1]),
                         .stk_data(stk_data[1]), .stk_check(stk_check[1]), .stk_header(stk_header[1]),
                         .stk_valid(stk_valid[1]));
  stack_driver u_stack2 (.stack_index(2'd2), .clk_stk(clk_stk[2]), .rst_stk_n(rst_stk_n[2]),
                         .stk_data(stk_data[2]), .stk_check(stk_check[2]), .stk_header(stk_header[2]),
                         .stk_valid(stk_valid[2]));
  stack_driver u_stack3 (.stack_index(2'd3), .clk_stk(clk_stk[3]), .rst_stk_n(rst_stk_n[3]),
                         .stk_data(stk_data[3]), .stk_check(stk_check[3]), .stk_header(stk_header[3]),
                         .stk_valid(stk_valid[3]));

  context_scheduler u_scheduler (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .ctx_open            (ctx_open),
    .ctx_valid           (ctx_valid),
    .ctx_idle            (ctx_idle),
    .ctx_advance_valid   (ctx_advance_valid),
    .ctx_advance_context (ctx_advance_context)
  );

  egress_sink u_sink (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .egress_data  (egress_data),
    .egress_valid (egress_valid),
    .egress_ready (egress_ready)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // ==========================================================================
  // Core clock
  // ==========================================================================
  real core_rise_exact;
  int  core_edges_after_r = -1;

  initial begin : core_clock
    realtime edge_time;
    clk_core = 1'b0;
    wait (clocks_configured);
    edge_time = $realtime + 0.11;
    forever begin
      edge_time += core_period_ns / 2.0;
      #(edge_time - $realtime);
      if (!clk_core)
        core_rise_exact = edge_time;
      clk_core = ~clk_core;
    end
  end

  // Partitions out of reset
  // R is the first edge that samples rst_core_n high. R+3 is predicted at R,
  // because a stack must drive a beat for the first edge after R+3 before R+3
  // itself, and the prediction is checked when R+3 comes.
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      partitions_running_ps = -1;
      core_edges_after_r = -1;
    end else if (core_edges_after_r < 0) begin
      partitions_running_ps = time_ps(core_rise_exact + 3.0 * core_period_ns);
      core_edges_after_r = 0;
    end else if (core_edges_after_r < 3) begin
      core_edges_after_r++;
      if (core_edges_after_r == 3 && time_ps($realtime) != partitions_running_ps)
        fail($sformatf("R+3 at %0d ps, predicted at %0d ps", time_ps($realtime), partitions_running_ps));
    end
  end

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string   test_name = "workload";
  int      hazard_stops = 0;
  int      seed = 1;
  real     watchdog_ns = 60000.0;
  int      gap_timeout = 1024;
  // A skip follows the expiry within the pin-to-window latency (14 core and
  // 2 stack cycles), the timer's own registers, 32 grants when every context
  // skips at once, and 7 edges to the egress pin
  localparam int GAP_SKIP_SLACK = 64;
  localparam int DRAIN_TIMEOUT = 256;
  localparam int RACE_TRIES = 15;
  localparam int RACE_CONTEXT = 28;
  localparam int RACE_SLOT = 14;
  int      running_edge_ids [$];
  bit      episodes_on;
  realtime run_start;
  int      episode_count;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  task automatic wait_releases(int target, real timeout_ns, string what);
    realtime deadline = $realtime + timeout_ns;
    while (release_total < target && $realtime < deadline)
      @(posedge clk_core);
    if (release_total < target)
      fail($sformatf("%s: %0d of %0d releases within %0.0f ns", what, release_total, target, timeout_ns));
  endtask

  function automatic bit stacks_idle();
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      if (driver_busy[s] || stack_queue[s].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_stacks_idle(real timeout_ns);
    realtime deadline = $realtime + timeout_ns;
    while (!stacks_idle() && $realtime < deadline)
      @(posedge clk_core);
    if (!stacks_idle())
      fail("stack queues did not empty");
  endtask

  function automatic bit all_closed_idle();
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      if (ctx_state[c] != CTX_IDLE)
        return 1'b0;
    return 1'b1;
  endfunction

  // Stop issuing, close every context and wait until all are idle and egress is empty
  task automatic quiesce(string what);
    realtime deadline;
    int saved_timeout;
    schedule_enable = 1'b0;
    episodes_on = 1'b0;
    ready_mode = READY_ALWAYS;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      stack_hold_until[s] = 0;
    wait_stacks_idle(5000.0);

    // Every cell has left its stack, so the drain runs with a short gap
    // timeout, because a drain lasts at least the timeout
    saved_timeout = gap_timeout;
    if (gap_timeout > DRAIN_TIMEOUT)
      configure_gap_timeout(DRAIN_TIMEOUT);
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      close_context(c);
    deadline = $realtime + 3000.0 + 2.0 * gap_timeout * core_period_ns;
    while (!all_closed_idle() && $realtime < deadline)
      @(posedge clk_core);
    if (!all_closed_idle()) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < CONTEXTS; c++)
        if (ctx_state[c] != CTX_IDLE)
          fail($sformatf("%s: context %0d did not drain to idle (head %0d, %0d issued, %0d advances)",
                         what, c, sb_head[c][ctx_epoch[c]], ctx_issued[c], ctx_advanced[c]));
    end
    deadline = $realtime + 2000.0;
    while ($realtime - last_release_time < 100.0 && $realtime < deadline)
      @(posedge clk_core);
    core_cycles(20);
    if (saved_timeout != gap_timeout)
      configure_gap_timeout(saved_timeout);
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++) begin
      int e = ctx_epoch[c];
      if (ctx_opens[c] != 0 && sb_released[c][e] + sb_skipped[c][e] > ctx_advanced[c])
        fail($sformatf("%s: context %0d advances %0d, released and skipped %0d", what, c, ctx_advanced[c],
                       sb_released[c][e] + sb_skipped[c][e]));
    end
  endtask

  // Issue once the context has room in its window and the stack queue is short
  task automatic issue_paced(input int c, input int s, input fault_t fault, output int id);
    while (outstanding(c) >= WINDOW || stack_queue[s].size() >= stack_queue_limit)
      @(posedge clk_core);
    id = issue_cell(c, s, fault);
  endtask

  // A cell of a context that is not open, sent at once
  function automatic int idle_context_cell(int c, int s, int cseq, int sseq, fault_t fault);
    int id = make_cell(c, s, cseq, ctx_epoch[c], sseq);
    cell_store[id].is_copy = 1'b1;
    cell_store[id].ready_time = 0;
    draw_fault_bits(id, fault);
    stack_queue[s].push_back(id);
    return id;
  endfunction

  task automatic open_contexts(logic [31:0] mask);
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      if (mask[c] && ctx_state[c] == CTX_IDLE)
        open_context(c);
    core_cycles(4);
  endtask

  // Register access through the master's request queue
  task automatic bus_call(input bus_kind_t kind, input bit write, input logic [11:0] address,
                          input logic [31:0] write_data, input logic [2:0] size, input int reset_cycle,
                          input bit reset_core, input int length,
                          output logic [31:0] read_data, output bit error);
    bus_request_t request;
    int ticket;
    request.kind = kind;
    request.write = write;
    request.address = address;
    request.data = write_data;
    request.size = size;
    request.reset_cycle = reset_cycle;
    request.reset_core = reset_core;
    request.length = length;
    bus_requests.push_back(request);
    bus_issued++;
    ticket = bus_issued;
    wait (bus_completed >= ticket);
    read_data = bus_read_data;
    error = bus_error;
  endtask

  // Two reads, the second address phase in the last cycle of the first
  task automatic read_pair(input logic [11:0] first_address, input logic [11:0] second_address,
                           input logic [31:0] first_expected, input logic [31:0] second_expected,
                           input string what);
    bus_request_t request;
    int ticket;
    request.kind = BUS_READ_PAIR;
    request.write = 1'b0;
    request.address = first_address;
    request.second_address = second_address;
    request.size = 3'd2;
    request.reset_cycle = -1;
    bus_requests.push_back(request);
    bus_issued++;
    ticket = bus_issued;
    wait (bus_completed >= ticket);
    if (bus_error || bus_read_data !== first_expected || bus_read_data_second !== second_expected)
      fail($sformatf("%s: reads of %03h and %03h back to back gave %08h and %08h, error %0d, expected %08h and %08h",
                     what, first_address, second_address, bus_read_data, bus_read_data_second, bus_error,
                     first_expected, second_expected));
  endtask

  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              input int reset_cycle = -1, input bit reset_core = 1'b0);
    bus_call(BUS_TRANSFER, write, address, write_data, size, reset_cycle, reset_core, 0, read_data, error);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bus_call(BUS_TRANSFER, 1'b0, address, '0, 3'd2, -1, 1'b0, 0, value, error);
    if (error)
      fail($sformatf("read of %03h got an ERROR response", address));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bus_call(BUS_TRANSFER, 1'b1, address, value, 3'd2, -1, 1'b0, 0, unused, error);
    if (error)
      fail($sformatf("write of %03h got an ERROR response", address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic bus_reset(int length);
    logic [31:0] unused;
    bit error;
    bus_call(BUS_RESET, 1'b0, '0, '0, 3'd2, -1, 1'b0, length, unused, error);
  endtask

  task automatic reset_then_transfer(input int length, input bit write, input logic [11:0] address,
                                     input logic [31:0] write_data, output logic [31:0] read_data,
                                     output bit error);
    bus_call(BUS_RESET_THEN_TRANSFER, write, address, write_data, 3'd2, -1, 1'b0, length, read_data, error);
  endtask

  // Counters of all stacks against the sequence check model
  task automatic check_stack_counters(string what, bit exact_sequence, bit allow_overflow);
    logic [31:0] value;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      read_register(stack_register(s, STK_SEC_CORRECTED), value);
      if (value != expect_sec[s])
        fail($sformatf("%s: stack %0d SEC_CORRECTED %0d, expected %0d", what, s, value, expect_sec[s]));
      read_register(stack_register(s, STK_DED_ERROR), value);
      if (value != expect_ded[s])
        fail($sformatf("%s: stack %0d DED_ERROR %0d, expected %0d", what, s, value, expect_ded[s]));
      read_register(stack_register(s, STK_CRC_ERROR), value);
      if (value != expect_crc[s])
        fail($sformatf("%s: stack %0d CRC_ERROR %0d, expected %0d", what, s, value, expect_crc[s]));
      if (exact_sequence) begin
        read_register(stack_register(s, STK_STALE_DROP), value);
        if (value != expect_stale[s])
          fail($sformatf("%s: stack %0d STALE_DROP %0d, expected %0d", what, s, value, expect_stale[s]));
        read_register(stack_register(s, STK_SEQ_GAP), value);
        if (value != expect_gap[s])
          fail($sformatf("%s: stack %0d SEQ_GAP %0d, expected %0d", what, s, value, expect_gap[s]));
      end
      if (!allow_overflow)
        expect_register(stack_register(s, STK_OVERFLOW_DROP), 0, $sformatf("%s: stack %0d OVERFLOW_DROP", what, s));
      expect_register(stack_register(s, STK_REALIGN), 0, $sformatf("%s: stack %0d REALIGN", what, s));
    end
  endtask

  // Counts that may still move during the read are held to the bench's values before and after it
  task automatic expect_count(logic [11:0] address, ref int count, input string what);
    int low = count;
    logic [31:0] value;
    read_register(address, value);
    if (value < low || value > count)
      fail($sformatf("%s reads %0d, expected %0d to %0d", what, value, low, count));
  endtask

  task automatic check_top_counters(string what, int window_drops, int open_errors);
    expect_count(REG_LOSS, skip_total, {what, ": LOSS_COUNT"});
    expect_register(REG_WINDOW_DROP, window_drops, {what, ": WINDOW_DROP_COUNT"});
    expect_register(REG_OPEN_ERROR, open_errors, {what, ": OPEN_ERROR_COUNT"});
    expect_count(REG_RELEASE, release_total, {what, ": RELEASE_COUNT"});
  endtask

  // A write of any value clears a counter
  task automatic clear_counters();
    write_register(REG_LOSS, 32'hFFFF_FFFF);
    write_register(REG_WINDOW_DROP, 32'h0);
    write_register(REG_OPEN_ERROR, 32'h1);
    write_register(REG_RELEASE, 32'h5A5A_5A5A);
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 8; k++)
        write_register(stack_register(s, k), 32'(random32()));
    end
    write_register(REG_INT_STATUS, 32'hFF);
    clear_expected_counters();
    skip_total = 0;
    release_total = 0;
  endtask

  task automatic report_high_water(string what, bit must_be_below_full);
    logic [31:0] value;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      read_register(stack_register(s, STK_HIGH_WATER), value);
      $display("FIGURE high_water_stk%0d %0d", s, value);
      if (value > 64)
        fail($sformatf("%s: stack %0d HIGH_WATER %0d beyond 64 entries", what, s, value));
      if (must_be_below_full && value >= 64)
        fail($sformatf("%s: stack %0d elastic buffer reached full (%0d)", what, s, value));
      // Each beat is visible to the core side for at least one cycle before it is read
      if (stack_cells_sent[s] != 0 && value == 0)
        fail($sformatf("%s: stack %0d HIGH_WATER is 0 after %0d cells", what, s, stack_cells_sent[s]));
    end
  endtask

  task automatic configure_gap_timeout(int value);
    gap_timeout = value;
    write_register(REG_GAP_TIMEOUT, value);
  endtask

  // Skew episodes: one stack at a time stops for 20 to 100 ns
  task automatic skew_episodes();
    fork
      begin
        while (episodes_on) begin
          int s = random_range(0, STACKS - 1);
          real length = real'(random_range(20, 100));
          stack_hold_until[s] = $realtime + length;
          episode_count++;
          wait_ns(length + real'(random_range(100, 400)));
        end
      end
    join_none
  endtask

  // Stacks at nominal rate with a small random phase
  task automatic set_clocks(int ppm [STACKS]);
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      stack_period_ns[s] = (1.0 / 1.2) / (1.0 + ppm[s] * 1.0e-6);
      stack_phase_ns[s] = real'(random_range(0, 800)) / 1000.0;
    end
  endtask

  // Power-up: every reset at its minimum length, then the gap timeout
  task automatic start_up();
    logic [31:0] value;
    init_codes();
    check_codes();
    reset_model();
    clear_expected_counters();
    clocks_configured = 1'b1;
    #1;
    core_reset_request = 2000;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      stack_reset_length[s] = 16;
      stack_reset_position[s] = -1;
      stack_reset_pending[s] = 1'b1;
    end
    bus_reset(8);
    wait (rst_core_n === 1'b1);
    core_cycles(4);
    expect_register(REG_ID, 32'h524F_4200 | reorder_pkg::WINDOW_BANKS, "ID");
    configure_gap_timeout(gap_timeout);
    run_start = $realtime;
  endtask

  task automatic finish_run();
    int allowed;
    scoreboard_final(allowed);
    $display("summary: test %s seed %0d, %0d cells issued, %0d released, %0d skipped, %0d lost as allowed, %0d core resets, %0.0f ns",
             test_name, seed, issued_total, release_total, skip_total, allowed, core_reset_count, $realtime);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // test=workload: full rate with skew episodes, burst release rate
  // ==========================================================================
  task automatic test_workload();
    int ppm [STACKS] = '{0, 0, 0, 0};
    realtime first_time;
    realtime last_time;
    int start_count;
    real gbps;
    set_clocks(ppm);
    start_up();
    open_contexts('1);
    schedule_mode = SCHEDULE_RANDOM;
    schedule_enable = 1'b1;
    episodes_on = 1'b1;
    skew_episodes();

    // Sustained rate
    wait_releases(400, 4000.0, "workload start");
    start_count = release_total;
    first_time = $realtime;
    wait_releases(start_count + 2000, 8000.0, "workload sustained");
    last_time = $realtime;
    gbps = real'(release_total - start_count) * 512.0 / (last_time - first_time);
    $display("FIGURE sustained_gbps %0.1f", gbps);
    $display("FIGURE skew_episodes %0d", episode_count);

    // Fill the window with release held, then 512 releases back to back
    episodes_on = 1'b0;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      stack_hold_until[s] = 0;
    write_register(REG_CTRL, 32'h2);
    begin
      realtime deadline = $realtime + 4000.0;
      bit full = 1'b0;
      while (!full && $realtime < deadline) begin
        full = stacks_idle();
        /*verilator unroll_disable*/
        for (int c = 0; c < CONTEXTS; c++)
          if (outstanding(c) < WINDOW)
            full = 1'b0;
        @(posedge clk_core);
      end
      if (!full)
        fail("window did not fill while release was held");
    end
    wait_ns(200.0);
    start_count = release_total;
    core_cycles(50);
    if (release_total != start_count)
      fail("cells released while CTRL.RELEASE_ENABLE was 0");
    release_times.delete();
    record_release_times = 1'b1;
    write_register(REG_CTRL, 32'h3);
    begin
      realtime deadline = $realtime + 3000.0;
      while (release_times.size() < 512 && $realtime < deadline)
        @(posedge clk_core);
    end
    record_release_times = 1'b0;
    if (release_times.size() < 512) begin
      fail("fewer than 512 releases after release was enabled");
      $display("FIGURE release_gbps 0");
    end else begin
      real span = release_times[511] - release_times[0] + core_period_ns;
      gbps = 512.0 * 512.0 / span;
      $display("FIGURE release_gbps %0.1f", gbps);
      $display("FIGURE release_burst_cycles %0.1f", span / core_period_ns);
      if (gbps < 755.0)
        fail($sformatf("release rate %0.1f Gb/s over 512 back-to-back releases, below 755", gbps));
    end

    // Drain and account
    episodes_on = 1'b1;
    skew_episodes();
    wait_releases(release_total + 200, 4000.0, "workload tail");
    quiesce("workload");
    check_stack_counters("workload", 1'b1, 1'b0);
    check_top_counters("workload", 0, 0);
    report_high_water("workload", 1'b1);
    $display("FIGURE cycles %0d", int'(($realtime - run_start) / core_period_ns));
  endtask

  // ==========================================================================
  // test=ppm: stack clocks at +/-300 ppm and 100 ns of skew, full load
  // ==========================================================================
  task automatic test_ppm();
    int ppm [STACKS];
    int skew [STACKS] = '{0, 33, 67, 100};
    int target = 3000;
    int sent_before [STACKS];
    int sent_during [STACKS];
    int released [STACKS];
    realtime load_start;
    realtime load_time;
    real load_min = 100.0;
    void'($value$plusargs("ppm_cells=%d", target));
    watchdog_ns += 4.0 * real'(target);
    ppm[0] = 300;
    ppm[1] = -300;
    ppm[2] = random_percent(50) ? 300 : -300;
    ppm[3] = random_range(-300, 300);
    set_clocks(ppm);
    /*verilator unroll_disable*/
    for (int k = 0; k < STACKS; k++) begin
      int other = random_range(0, STACKS - 1);
      int keep = skew[k];
      skew[k] = skew[other];
      skew[other] = keep;
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      stack_skew_ns[s] = skew[s];

    // A stack 100 ns behind needs about 30 cells queued to stay busy
    stack_queue_limit = 48;
    start_up();
    open_contexts('1);
    schedule_mode = SCHEDULE_RANDOM;
    schedule_enable = 1'b1;

    // Load over the whole run after the first 200 releases
    wait_releases(200, 2000.0, "ppm start");
    load_start = $realtime;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      sent_before[s] = stack_cells_sent[s];
    wait_releases(target, 12000.0 + 4.0 * real'(target), "ppm");
    load_time = $realtime - load_start;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      sent_during[s] = stack_cells_sent[s] - sent_before[s];
    $display("ppm: %0d cells released, %0.0f ns at full load", release_total, load_time);
    quiesce("ppm");
    check_stack_counters("ppm", 1'b1, 1'b0);
    check_top_counters("ppm", 0, 0);
    if (error_count == 0)
      $display("ppm: no overflow drop, CRC error, realign or stale cell on any stack, every context released in order");

    // Per stack: rate, cells released and worst fill
    released = '{0, 0, 0, 0};
    foreach (cell_store[id])
      if (cell_store[id].released)
        released[cell_store[id].stack]++;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      real load = 100.0 * real'(sent_during[s]) * 4.0 * stack_period_ns[s] / load_time;
      load_min = load < load_min ? load : load_min;
      $display("stack %0d: %0d ppm, %0d ns skew, %0d cells released, %0.1f%% of beat slots used",
               s, ppm[s], skew[s], released[s], load);
    end
    $display("FIGURE ppm_load_min_pct %0.1f", load_min);
    if (load_min < 95.0)
      fail($sformatf("ppm: a stack used %0.1f%% of its beat slots, the run needs at least 95%%", load_min));
    report_high_water("ppm", 1'b1);
  endtask

  // ==========================================================================
  // test=aligned: all contexts opened together and served in turn (R1)
  // ==========================================================================
  task automatic test_aligned();
    int ppm [STACKS] = '{300, 300, 300, 300};
    int hot_bank;
    set_clocks(ppm);
    start_up();
    open_contexts('1);
    schedule_mode = SCHEDULE_ALIGNED;
    schedule_pointer = 0;
    stack_pointer = 0;
    schedule_enable = 1'b1;
    wait_releases(2500, 10000.0, "aligned");
    quiesce("aligned");
    check_stack_counters("aligned", 1'b1, 1'b0);
    check_top_counters("aligned", 0, 0);

    // Bank hot spot: each stack sends 8 cells back to back into one bank, so
    // every partition holds a finished cell while its staging register for
    // that bank is busy and more beats arrive behind it
    schedule_enable = 1'b0;
    open_contexts('1);
    hot_bank = random_range(0, reorder_pkg::WINDOW_BANKS - 1);
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      while ((ctx_issued[c] ^ c) % reorder_pkg::WINDOW_BANKS != hot_bank)
        void'(issue_cell(c, random_range(0, STACKS - 1), FAULT_NONE));
    wait_stacks_idle(2000.0);
    core_cycles(40);
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      void'(issue_cell(c, c % STACKS, FAULT_NONE));
    wait_stacks_idle(2000.0);
    quiesce("hot bank");
    check_stack_counters("hot bank", 1'b1, 1'b0);
    check_top_counters("hot bank", 0, 0);

    // Late cell behind the hot bank, once for every bank
    open_contexts('1);
    /*verilator unroll_disable*/
    for (int late_bank = 0; late_bank < reorder_pkg::WINDOW_BANKS; late_bank++)
      late_cell_round(late_bank, (late_bank + random_range(1, reorder_pkg::WINDOW_BANKS - 1))
                                 % reorder_pkg::WINDOW_BANKS);
    quiesce("late cell");
    check_stack_counters("late cell", 1'b1, 1'b0);
    check_top_counters("late cell", 0, 0);
    $display("FIGURE late_cell_edges_max %0d", late_worst_edges);
    report_high_water("aligned", 1'b1);
  endtask

  // Late cell round
  // The late cell follows the seven hot cells of its stack after a pause of
  // about ten core cycles, so that a pull of the hot bank has freed a low
  // staging register for it while the higher ones still wait. The limit gives
  // each of the three other late cells of its bank a whole 8-cycle credit loop
  // on top of the uncontended 23 core edges.
  localparam int  LATE_SLOT     = 7;
  localparam int  LATE_LIMIT    = 47;
  localparam real LATE_DELAY_NS = 30.0;
  int late_worst_edges;

  task automatic late_cell_round(int late_bank, int hot_bank);
    string what = $sformatf("late cell, bank %0d behind bank %0d", late_bank, hot_bank);
    int late_ids [STACKS];
    realtime deadline;

    // Heads on the hot bank, one context a stack on the late bank
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++) begin
      int bank = (c / STACKS == LATE_SLOT) ? late_bank : hot_bank;
      while ((ctx_issued[c] ^ c) % reorder_pkg::WINDOW_BANKS != bank)
        void'(issue_cell(c, random_range(0, STACKS - 1), FAULT_NONE));
    end
    wait_stacks_idle(2000.0);
    deadline = $realtime + 1000.0;
    while (!windows_empty() && $realtime < deadline)
      @(posedge clk_core);

    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      if (c / STACKS != LATE_SLOT)
        void'(issue_cell(c, c % STACKS, FAULT_NONE));
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      late_ids[s] = issue_cell(LATE_SLOT * STACKS + s, s, FAULT_NONE);
      cell_store[late_ids[s]].ready_time += LATE_DELAY_NS;
      stack_last_ready[s] = cell_store[late_ids[s]].ready_time;
    end
    wait_stacks_idle(2000.0);
    deadline = $realtime + 1000.0;
    while (!windows_empty() && $realtime < deadline)
      @(posedge clk_core);

    // Core edges from the second stack edge to egress_valid, as in the latency run
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      int id = late_ids[s];
      int edges;
      if (!cell_store[id].released) begin
        fail($sformatf("%s: stack %0d cell not released", what, s));
        continue;
      end
      edges = int'($ceil((cell_store[id].release_time - core_period_ns - cell_store[id].last_beat_time
                          - stack_period_ns[s]) / core_period_ns - 1.0e-6));
      late_worst_edges = edges > late_worst_edges ? edges : late_worst_edges;
      if (edges > LATE_LIMIT)
        fail($sformatf("%s: stack %0d cell at egress_valid %0d core edges after its second stack edge, at most %0d allowed",
                       what, s, edges, LATE_LIMIT));
    end
  endtask

  // ==========================================================================
  // test=errors: ECC, CRC, gaps, duplicates, stale and late cells, overflow, realign
  // ==========================================================================
  task automatic test_errors();
    int ppm [STACKS] = '{120, -250, 40, 300};
    logic [31:0] value;
    logic [31:0] int_seen = '0;
    int late_drops;
    int storm_sent [STACKS];
    int overflow_total = 0;
    int window_before;
    int before_quiet [$];
    int after_quiet [$];
    set_clocks(ppm);
    start_up();
    write_register(REG_INT_MASK, 32'hFF);

    open_contexts(32'h0000_FFFF);

    // Every data and check bit corrected on every stack, twice, so that each
    // SEC_CORRECTED count also passes its first 8-bit segment
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 2; pass++) begin
      /*verilator unroll_disable*/
      for (int position = 0; position < 144; position++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < STACKS; s++) begin
          int id;
          issue_paced((4 * position + s) % 16, s, (position < 128) ? FAULT_SEC_DATA : FAULT_SEC_CHECK, id);
          cell_store[id].fault_bit_a = position % 128;
        end
      end
    end

    // Three CRC failures in a row on each stack, one short of a realign
    // A double-bit error follows them and must not complete the run. The random
    // faults below may draw none, and the run expects every interrupt cause.
    // That cell goes to the context that already waits out the gap timeout for
    // the first CRC failure, so no other context stalls.
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      int id;
      /*verilator unroll_disable*/
      for (int k = 0; k < 3; k++)
        issue_paced((4 * k + s) % 16, s, FAULT_CRC, id);
      issue_paced(s, s, FAULT_DED, id);
      issue_paced(12 + s, s, FAULT_NONE, id);
    end

    // Random faults on half the contexts
    schedule_mode = SCHEDULE_RANDOM;
    percent_sec = 6;
    percent_ded = 2;
    percent_crc = 2;
    percent_gap = 2;
    percent_duplicate = 2;
    percent_stale = 2;
    schedule_enable = 1'b1;
    wait_releases(1200, 12000.0, "errors, random faults");
    percent_sec = 0;
    percent_ded = 0;
    percent_crc = 0;
    percent_gap = 0;
    percent_duplicate = 0;
    percent_stale = 0;
    quiesce("errors, random faults");
    check_stack_counters("errors, random faults", 1'b1, 1'b0);
    check_top_counters("errors, random faults", 0, 0);
    read_register(REG_INT_STATUS, value);
    int_seen |= value;
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with INT_STATUS set and INT_MASK all ones");
    if (skip_total == 0)
      fail("random faults caused no skip");

    // Late cells: stack 2 stops past the gap timeout, skipped cells come back as window drops
    clear_counters();
    configure_gap_timeout(400);
    open_contexts(32'h0000_0008);
    schedule_enable = 1'b1;
    wait_releases(40, 2000.0, "late cells, start");
    stack_hold_until[2] = $realtime + 1.0e6;
    stack_late[2] = 1'b1;
    /*verilator unroll_disable*/
    for (int k = 0; k < stack_queue[2].size(); k++) begin
      cell_store[stack_queue[2][k]].late = 1'b1;
      cell_store[stack_queue[2][k]].may_be_lost = 1'b1;
    end
    wait_ns(1.15 * gap_timeout * core_period_ns + 300.0);
    stack_late[2] = 1'b0;
    stack_hold_until[2] = 0;
    schedule_enable = 1'b0;
    quiesce("late cells");
    late_drops = late_cells_not_released();
    $display("late cells: %0d skipped and dropped at the window", late_drops);
    if (late_drops == 0)
      fail("late cells: no late cell was skipped");
    check_stack_counters("late cells", 1'b1, 1'b0);
    check_top_counters("late cells", late_drops, 0);
    configure_gap_timeout(1024);
    read_register(REG_INT_STATUS, value);
    int_seen |= value;

    // Overflow: cells of an idle context all aimed at one bank from all stacks (R4),
    // with every other context open
    clear_counters();
    open_contexts(32'h7FFF_FFFF);
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      storm_sent[s] = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < 160; k++) begin
        int id = make_cell(31, s, 4 + 64 * k, 0, k % 256);
        cell_store[id].is_copy = 1'b1;
        cell_store[id].ready_time = 0;
        stack_queue[s].push_back(id);
        storm_sent[s]++;
      end
    end
    wait_stacks_idle(8000.0);
    wait_ns(500.0);
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      read_register(stack_register(s, STK_OVERFLOW_DROP), value);
      $display("overflow: stack %0d dropped %0d of %0d cells", s, value, storm_sent[s]);
      overflow_total += value;
      expect_register(stack_register(s, STK_CRC_ERROR), 0, $sformatf("overflow: stack %0d CRC_ERROR", s));
      read_register(stack_register(s, STK_HIGH_WATER), value);
      if (value < 60 || value > 64)
        fail($sformatf("overflow: stack %0d HIGH_WATER %0d, expected 60 to 64", s, value));
    end
    if (overflow_total == 0)
      fail("overflow: the storm caused no overflow drop");
    expect_register(REG_WINDOW_DROP, 4 * 160 - overflow_total, "overflow: WINDOW_DROP_COUNT");
    read_register(REG_INT_STATUS, value);
    int_seen |= value;

    // Framing after the overflow
    clear_counters();
    open_contexts(32'h00FF_0000);
    schedule_enable = 1'b1;
    wait_releases(300, 6000.0, "after overflow");
    quiesce("after overflow");
    check_stack_counters("after overflow", 1'b1, 1'b0);
    check_top_counters("after overflow", 0, 0);

    // Misframing by a stack reset in mid-cell, then realign (case 4)
    clear_counters();
    open_contexts(32'h0000_FFFF);
    schedule_enable = 1'b1;
    wait_releases(200, 4000.0, "misframe, start");
    stack_reset_length[1] = 16;
    stack_reset_position[1] = random_range(1, 3);
    stack_reset_misframe[1] = 1'b1;
    stack_reset_garbage[1] = 1'b0;
    stack_reset_pending[1] = 1'b1;
    $display("misframe: stack 1 reset after beat %0d", stack_reset_position[1] - 1);
    wait (!stack_reset_pending[1]);
    wait_releases(release_total + 600, 10000.0, "misframe, recovery");
    stack_reset_misframe[1] = 1'b0;
    quiesce("misframe");
    read_register(stack_register(1, STK_REALIGN), value);
    $display("misframe: %0d realign requests", value);
    if (value == 0)
      fail("misframe: no realign on stack 1");
    read_register(stack_register(1, STK_CRC_ERROR), value);
    $display("misframe: %0d CRC errors", value);
    if (value < 4)
      fail($sformatf("misframe: %0d CRC errors on stack 1, a realign needs 4 in a row", value));
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      if (s != 1) begin
        expect_register(stack_register(s, STK_CRC_ERROR), 0, $sformatf("misframe: stack %0d CRC_ERROR", s));
        expect_register(stack_register(s, STK_REALIGN), 0, $sformatf("misframe: stack %0d REALIGN", s));
      end
    expect_register(REG_LOSS, skip_total, "misframe: LOSS_COUNT");
    read_register(REG_INT_STATUS, value);
    int_seen |= value;

    // Realign across a quiet spell on stack 0
    // A reset after beat 2 puts every later cell one beat out of frame, which
    // one slip restores. Beat 1 of the fifth cell carries a double-bit error,
    // so the fourth cell out of frame is dropped for it and must leave the run
    // of CRC failures at three. The run reaches four at the fifth cell out of
    // frame, whose request reaches the stack side while it is quiet, so the
    // slip falls on the first beat after the quiet spell. The cell in flight
    // and the next six are lost and every later one passes.
    clear_counters();
    open_contexts(32'h0000_000F);
    stack_misframe_lost[0] = 6;
    stack_reset_length[0] = 16;
    stack_reset_position[0] = 3;
    stack_reset_misframe[0] = 1'b1;
    stack_reset_garbage[0] = 1'b0;
    stack_reset_pending[0] = 1'b1;
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++)
      before_quiet.push_back(issue_cell(k % 4, 0, (k == 4) ? FAULT_DED : FAULT_NONE));
    cell_store[before_quiet[4]].fault_beat = 1;
    while (!cell_store[before_quiet[5]].sent)
      @(posedge clk_core);
    stack_reset_misframe[0] = 1'b0;
    stack_misframe_lost[0] = 40;
    wait_ns(100.0);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      after_quiet.push_back(issue_cell((k + 1) % 4, 0, FAULT_NONE));
    quiesce("realign across a quiet spell");
    /*verilator unroll_disable*/
    for (int k = 1; k < after_quiet.size(); k++)
      if (!cell_store[after_quiet[k]].released)
        fail($sformatf("realign across a quiet spell: cell %0d after the slip (context %0d cseq %0d) was not released",
                       k, cell_store[after_quiet[k]].context_id, cell_store[after_quiet[k]].sequence_number % 64));
    expect_register(stack_register(0, STK_CRC_ERROR), 4, "realign across a quiet spell: stack 0 CRC_ERROR");
    expect_register(stack_register(0, STK_DED_ERROR), 1, "realign across a quiet spell: stack 0 DED_ERROR");
    expect_register(stack_register(0, STK_REALIGN), 1, "realign across a quiet spell: stack 0 REALIGN");
    read_register(REG_INT_STATUS, value);
    int_seen |= value;

    // Every interrupt cause but the open error was raised
    if (int_seen != 8'hDF)
      fail($sformatf("INT_STATUS causes seen %02h, expected df", int_seen));
    write_register(REG_INT_STATUS, 32'hFF);
    expect_register(REG_INT_STATUS, 0, "INT_STATUS after clearing");
    repeat (8) @(posedge hclk);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq still high after INT_STATUS was cleared");
  endtask

  // ==========================================================================
  // test=contexts: open, close, drain, reopen (R6, R7, cases 1 and 3)
  // ==========================================================================
  task automatic context_churn(real length_ns);
    realtime finish = $realtime + length_ns;
    while ($realtime < finish) begin
      int c = random_range(0, CONTEXTS - 1);
      if (ctx_state[c] == CTX_OPEN && random_percent(60))
        close_context(c);
      else if (ctx_state[c] == CTX_IDLE && ctx_idle[c])
        open_context(c);
      wait_ns(real'(random_range(5, 40)));
    end
  endtask

  task automatic check_context_registers(string what);
    logic [31:0] open_set = '0;
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      open_set[c] = ctx_state[c] != CTX_IDLE;
    expect_register(REG_CTX_OPEN, open_set, {what, ": CTX_OPEN"});
    expect_register(REG_CTX_IDLE, ~open_set, {what, ": CTX_IDLE"});
    if (ctx_idle !== ~open_set)
      fail($sformatf("%s: ctx_idle %08h, expected %08h", what, ctx_idle, ~open_set));
  endtask

  task automatic test_contexts();
    int ppm [STACKS] = '{-300, 100, -100, 300};
    int ids [$];
    int stale_expected;
    int race_late;
    logic [31:0] value;
    set_clocks(ppm);
    start_up();
    check_context_registers("after reset");

    // Churn under traffic
    open_contexts(32'h5555_5555);
    schedule_mode = SCHEDULE_RANDOM;
    schedule_enable = 1'b1;
    context_churn(1500.0);
    quiesce("churn");
    check_context_registers("after churn");
    check_stack_counters("churn", 1'b1, 1'b0);
    check_top_counters("churn", 0, 0);

    // Gap timer of every context on every stack: cseq 0 is lost and cseq 1 is
    // the last cell, so its stack's timer alone decides when the skip comes
    clear_counters();
    configure_gap_timeout(200);
    /*verilator unroll_disable*/
    for (int round = 0; round < STACKS; round++) begin
      int after [CONTEXTS];
      open_contexts('1);
      /*verilator unroll_disable*/
      for (int c = 0; c < CONTEXTS; c++) begin
        int s = (c + round) % STACKS;
        void'(issue_cell(c, (s + 1) % STACKS, FAULT_GAP));
        after[c] = issue_cell(c, s, FAULT_NONE);
      end
      wait_releases(release_total + CONTEXTS, 3000.0, "gap timers");
      /*verilator unroll_disable*/
      for (int c = 0; c < CONTEXTS; c++) begin
        cell_t record = cell_store[after[c]];
        int cycles = int'($floor((record.release_time - record.last_beat_time) / core_period_ns));
        if (!record.released)
          fail($sformatf("gap timers: context %0d cseq 1 was not released", c));
        else if (cycles < gap_timeout || cycles > gap_timeout + GAP_SKIP_SLACK)
          fail($sformatf("gap timers: context %0d skipped %0d core cycles after its last cell on stack %0d, expected %0d to %0d",
                         c, cycles, record.stack, gap_timeout, gap_timeout + GAP_SKIP_SLACK));
      end
      quiesce("gap timers");
    end
    check_top_counters("gap timers", 0, 0);
    configure_gap_timeout(1024);

    // A skip granted as its late head retires; the skip_race run checks its window drops
    clear_counters();
    configure_gap_timeout(0);
    skip_race(race_late);
    quiesce("skip race");
    $display("skip race: %0d of %0d late heads skipped", race_late, RACE_TRIES);
    expect_count(REG_LOSS, skip_total, "skip race: LOSS_COUNT");
    expect_count(REG_RELEASE, release_total, "skip race: RELEASE_COUNT");

    // From here the gap timeout is 400 cycles (271 ns), which still exceeds
    // every hold below, to keep the quiet spells and drains short
    configure_gap_timeout(400);

    // R7: close after a quiet spell with cells in flight
    clear_counters();
    open_contexts(32'h0000_0020);
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++)
      void'(issue_cell(5, k, FAULT_NONE));
    wait_releases(3, 1000.0, "R7, first cells");
    wait_ns(1.2 * gap_timeout * core_period_ns);
    stack_hold_until[1] = $realtime + 80.0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      int id = issue_cell(5, k, FAULT_NONE);
      cell_store[id].ready_time = $realtime + 60.0;
    end
    close_context(5);
    core_cycles(2);
    check_context_registers("R7, closed with cells in flight");
    wait_releases(7, 2000.0, "R7, cells after the close");
    quiesce("R7");
    check_top_counters("R7", 0, 0);

    // R6: reopen with cells of the old open still in flight on stack 2
    clear_counters();
    open_contexts(32'h0000_0080);
    stack_hold_until[2] = $realtime + 1.0e6;
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      int s = (k == 2 || k == 5) ? 2 : k % 2;
      int id = issue_cell(7, s, FAULT_NONE);
      if (s == 2) begin
        cell_store[id].may_be_lost = 1'b1;
        ids.push_back(id);
      end
    end
    close_context(7);
    begin
      realtime deadline = $realtime + 2000.0 + 2.0 * gap_timeout * core_period_ns;
      while (ctx_state[7] != CTX_IDLE && $realtime < deadline)
        @(posedge clk_core);
      if (ctx_state[7] != CTX_IDLE)
        fail("R6: context 7 did not drain with two cells missing");
    end
    core_cycles(30);
    if (skip_total != 1)
      fail($sformatf("R6: %0d skips while draining, expected 1 (cseq 2)", skip_total));
    wait_ns(50.0);
    open_contexts(32'h0000_0080);
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++)
      void'(issue_cell(7, (k == 0 || k == 4) ? 2 : 3, FAULT_NONE));
    wait_ns(30.0);
    stack_hold_until[2] = 0;
    wait_releases(release_total + 6, 2000.0, "R6, cells of the new open");
    quiesce("R6");
    check_stack_counters("R6", 1'b1, 1'b0);
    if (expect_stale[2] != 2)
      fail($sformatf("R6 bench: %0d stale cells expected on stack 2", expect_stale[2]));
    check_top_counters("R6", 0, 0);

    // Case 1: exactly 16 outstanding, head held back, advances reported
    clear_counters();
    open_contexts(32'h0000_0200);
    stack_hold_until[3] = $realtime + 1.0e6;
    void'(issue_cell(9, 3, FAULT_NONE));
    /*verilator unroll_disable*/
    for (int k = 1; k < WINDOW; k++)
      void'(issue_cell(9, k % 3, FAULT_NONE));
    wait_ns(150.0);
    if (ctx_advanced[9] != 0 || release_total != 0)
      fail("case 1: release or advance with the head missing");
    expect_register(REG_WINDOW_DROP, 0, "case 1: WINDOW_DROP_COUNT with 16 outstanding");
    stack_hold_until[3] = 0;
    wait_releases(16, 1000.0, "case 1, window");
    core_cycles(10);
    if (ctx_advanced[9] != 16)
      fail($sformatf("case 1: %0d advances for 16 releases", ctx_advanced[9]));
    schedule_mask = 32'h0000_0200;
    schedule_enable = 1'b1;
    wait_releases(200, 3000.0, "case 1, stream");
    schedule_mask = '1;
    quiesce("case 1");
    check_top_counters("case 1", 0, 0);

    // Case 3: a rising bit on a draining context is an open error
    clear_counters();
    open_contexts(32'h0000_0800);
    stack_hold_until[0] = $realtime + 1.0e6;
    void'(issue_cell(11, 0, FAULT_NONE));
    void'(issue_cell(11, 1, FAULT_NONE));
    close_context(11);
    core_cycles(8);
    ctx_open_drive[11] = 1'b1;
    core_cycles(8);
    ctx_open_drive[11] = 1'b0;
    core_cycles(8);
    expect_register(REG_OPEN_ERROR, 1, "case 3: OPEN_ERROR_COUNT");
    check_context_registers("case 3, draining");
    stack_hold_until[0] = 0;
    begin
      realtime deadline = $realtime + 2000.0 + 2.0 * gap_timeout * core_period_ns;
      while (ctx_state[11] != CTX_IDLE && $realtime < deadline)
        @(posedge clk_core);
    end
    open_contexts(32'h0000_0800);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      void'(issue_cell(11, k % 4, FAULT_NONE));
    wait_releases(10, 2000.0, "case 3, after the reopen");
    quiesce("case 3");
    check_top_counters("case 3", 0, 1);
    read_register(REG_INT_STATUS, value);
    if (!value[INT_OPEN_ERROR])
      fail("case 3: INT_STATUS open error bit not set");

    // ctx_open is ignored while ctx_valid is low
    ctx_valid_drive = 1'b0;
    ctx_open_drive[13] = 1'b1;
    core_cycles(30);
    if (ctx_idle[13] !== 1'b1)
      fail("context 13 opened while ctx_valid was low");
    ctx_open_drive[13] = 1'b0;
    core_cycles(4);
    ctx_valid_drive = 1'b1;
    core_cycles(10);
    check_context_registers("after ctx_valid low");
  endtask

  // ==========================================================================
  // Skip race: a late head written as its context skips it
  // ==========================================================================
  // Cseq h + 1 lands first on stack 1 and h follows on stack 2 at a later
  // offset in each try. With the gap timeout at 0 the skip comes once h + 1 is
  // present, so in some tries h is written in the cycle of its skip or the one
  // after, and must neither become present nor go uncounted. The race is tried
  // on slot 14 of context 28.
  task automatic skip_race(output int skipped);
    skipped = 0;
    open_contexts(32'(1) << RACE_CONTEXT);
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < RACE_TRIES; attempt++) begin
      int late;
      int early;
      realtime deadline;
      while (ctx_issued[RACE_CONTEXT] % WINDOW != RACE_SLOT)
        void'(issue_cell(RACE_CONTEXT, 0, FAULT_NONE));
      deadline = $realtime + 1000.0;
      while (ctx_advanced[RACE_CONTEXT] != ctx_issued[RACE_CONTEXT] && $realtime < deadline)
        @(posedge clk_core);
      late = issue_cell(RACE_CONTEXT, 2, FAULT_NONE);
      early = issue_cell(RACE_CONTEXT, 1, FAULT_NONE);
      cell_store[early].ready_time = $realtime + 2.0;
      cell_store[late].ready_time = $realtime + 1.5 + 0.35 * real'(attempt);
      cell_store[late].may_be_lost = 1'b1;
      cell_store[late].late = 1'b1;
      deadline = $realtime + 1000.0;
      while (ctx_advanced[RACE_CONTEXT] != ctx_issued[RACE_CONTEXT] && $realtime < deadline)
        @(posedge clk_core);
      if (ctx_advanced[RACE_CONTEXT] != ctx_issued[RACE_CONTEXT])
        fail($sformatf("skip race: try %0d did not resolve", attempt));
      core_cycles(12);
      if (!cell_store[late].released)
        skipped++;
    end
  endtask

  // ==========================================================================
  // test=skip_race: every late head lost to the race is counted
  // ==========================================================================
  task automatic test_skip_race();
    int ppm [STACKS] = '{-300, 100, -100, 300};
    int skipped;
    set_clocks(ppm);
    start_up();
    configure_gap_timeout(0);
    skip_race(skipped);
    quiesce("skip_race");
    $display("skip_race: %0d of %0d late heads skipped", skipped, RACE_TRIES);
    check_top_counters("skip_race", skipped, 0);
  endtask

  // ==========================================================================
  // test=backpressure: egress ready patterns, R2, R9, case 5
  // ==========================================================================
  task automatic test_backpressure();
    int ppm [STACKS] = '{200, -200, 0, 300};
    int r9_dropped = 0;
    int r9_ids [$];
    set_clocks(ppm);
    start_up();
    open_contexts('1);
    schedule_mode = SCHEDULE_RANDOM;
    schedule_enable = 1'b1;

    // Ready patterns
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    wait_releases(300, 6000.0, "ready random");
    ready_mode = READY_BURSTS;
    ready_low_cycles = 400;
    ready_high_cycles = 250;
    wait_releases(release_total + 500, 8000.0, "ready bursts");
    ready_mode = READY_TOGGLE;
    wait_releases(release_total + 200, 4000.0, "ready toggling");

    // R2: aligned arrivals while bursts of release reads sweep the banks
    schedule_mode = SCHEDULE_ALIGNED;
    ready_mode = READY_BURSTS;
    ready_low_cycles = 300;
    ready_high_cycles = 120;
    wait_releases(release_total + 500, 8000.0, "R2 bursts");

    // Case 5: header macro 1 cells held back on stack 3, then released into a burst
    schedule_mode = SCHEDULE_RANDOM;
    header_route_stack = 3;
    ready_mode = READY_ALWAYS;
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      stack_hold_until[3] = $realtime + 300.0;
      wait_ns(450.0);
    end
    header_route_stack = -1;
    quiesce("backpressure");
    check_stack_counters("backpressure", 1'b1, 1'b0);
    check_top_counters("backpressure", 0, 0);
    report_high_water("backpressure", 1'b1);

    // R9: cseq 16 offered as cseq 0 of the same slot is granted
    clear_counters();
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      int c = k;
      int id;
      open_contexts(32'(1) << c);
      stack_hold_until[0] = $realtime + 1.0e6;
      void'(issue_cell(c, 0, FAULT_NONE));
      /*verilator unroll_disable*/
      for (int q = 1; q < WINDOW; q++)
        void'(issue_cell(c, 1 + q % 3, FAULT_NONE));
      wait_ns(90.0);
      id = issue_cell(c, 1 + k % 3, FAULT_NONE);
      cell_store[id].may_be_lost = 1'b1;
      cell_store[id].ready_time = $realtime + real'(k) * 0.75 - 4.0;
      r9_ids.push_back(id);
      stack_hold_until[0] = 0;
      close_context(c);
      wait_ns(60.0);
    end
    quiesce("R9");
    foreach (r9_ids[k])
      if (!cell_store[r9_ids[k]].released)
        r9_dropped++;
    $display("R9: %0d of %0d cells offered at the grant were dropped as beyond the window", r9_dropped, r9_ids.size());
    check_top_counters("R9", r9_dropped, 0);
  endtask

  // ==========================================================================
  // test=registers: map, access rules, interrupts, R8
  // ==========================================================================
  task automatic test_registers();
    int ppm [STACKS] = '{0, 100, -100, 200};
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    logic [11:0] unmapped [$] = '{12'h00C, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h0FC,
                                  12'h180, 12'h200, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] core_side [$] = '{REG_CTRL, REG_GAP_TIMEOUT, REG_INT_STATUS, REG_INT_MASK, REG_LOSS,
                                   REG_WINDOW_DROP, REG_OPEN_ERROR, REG_RELEASE, REG_CTX_OPEN, REG_CTX_IDLE};
    set_clocks(ppm);
    gap_timeout = GAP_TIMEOUT_RESET;
    start_up();

    // Reset values
    expect_register(REG_CTRL, 32'h3, "reset CTRL");
    expect_register(REG_GAP_TIMEOUT, GAP_TIMEOUT_RESET, "reset GAP_TIMEOUT");
    expect_register(REG_INT_STATUS, 0, "reset INT_STATUS");
    expect_register(REG_INT_MASK, 0, "reset INT_MASK");
    check_top_counters("reset", 0, 0);
    expect_register(REG_CTX_OPEN, 0, "reset CTX_OPEN");
    expect_register(REG_CTX_IDLE, 32'hFFFF_FFFF, "reset CTX_IDLE");
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 8; k++)
        expect_register(stack_register(s, k), 0, $sformatf("reset stack %0d register %0d", s, k));
    end
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high after reset");

    // Read and write
    write_register(REG_CTRL, 32'h0);
    read_register(REG_CTRL, value);
    if (value[1:0] != 2'b00)
      fail($sformatf("CTRL reads %08h after writing 0", value));
    write_register(REG_CTRL, 32'hFFFF_FFFD);
    read_register(REG_CTRL, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("CTRL reads %08h after writing fffffffd", value));
    write_register(REG_CTRL, 32'h3);
    write_register(REG_GAP_TIMEOUT, 32'hABCD_1234);
    read_register(REG_GAP_TIMEOUT, value);
    if (value[15:0] != 16'h1234)
      fail($sformatf("GAP_TIMEOUT reads %08h after writing abcd1234", value));
    write_register(REG_INT_MASK, 32'h0000_00A5);
    read_register(REG_INT_MASK, value);
    if (value[7:0] != 8'hA5)
      fail($sformatf("INT_MASK reads %08h after writing a5", value));

    // Pipelined reads: the second crossing starts while the acknowledge of the first is still high
    read_pair(REG_GAP_TIMEOUT, REG_INT_MASK, 32'h0000_1234, 32'h0000_00A5, "pipelined core reads");
    read_pair(REG_ID, REG_CTRL, 32'h524F_4200 | reorder_pkg::WINDOW_BANKS, 32'h3, "ID then CTRL");
    read_pair(REG_CTRL, REG_ID, 32'h3, 32'h524F_4200 | reorder_pkg::WINDOW_BANKS, "CTRL then ID");

    write_register(REG_INT_MASK, 0);
    configure_gap_timeout(300);

    // ERROR responses: unmapped addresses and other sizes
    foreach (unmapped[k]) begin
      bus_transfer(1'b0, unmapped[k], '0, 3'd2, data, error);
      if (!error)
        fail($sformatf("read of unmapped %03h without ERROR", unmapped[k]));
      bus_transfer(1'b1, unmapped[k], 32'h1234_5678, 3'd2, data, error);
      if (!error)
        fail($sformatf("write of unmapped %03h without ERROR", unmapped[k]));
    end
    /*verilator unroll_disable*/
    for (int size = 0; size < 2; size++) begin
      bus_transfer(1'b0, REG_ID, '0, 3'(size), data, error);
      if (!error)
        fail($sformatf("read of ID with hsize %0d without ERROR", size));
      bus_transfer(1'b1, REG_GAP_TIMEOUT, 32'h0000_0077, 3'(size), data, error);
      if (!error)
        fail($sformatf("write of GAP_TIMEOUT with hsize %0d without ERROR", size));
    end
    bus_transfer(1'b0, REG_CTRL, '0, 3'd3, data, error);
    if (!error)
      fail("read of CTRL with hsize 3 without ERROR");
    expect_register(REG_GAP_TIMEOUT, 300, "GAP_TIMEOUT after refused writes");

    // Events of each kind, counters and INT_STATUS
    open_contexts(32'h0000_00FF);
    void'(issue_cell(0, 0, FAULT_SEC_DATA));
    void'(issue_cell(0, 1, FAULT_SEC_CHECK));
    void'(issue_cell(0, 0, FAULT_NONE));
    void'(issue_cell(1, 0, FAULT_DED));
    void'(issue_cell(1, 1, FAULT_CRC));
    void'(issue_cell(1, 2, FAULT_DUPLICATE));
    void'(issue_cell(1, 3, FAULT_STALE));
    void'(issue_cell(1, 0, FAULT_NONE));
    void'(issue_cell(1, 1, FAULT_NONE));
    void'(issue_cell(2, 2, FAULT_GAP));
    void'(issue_cell(2, 2, FAULT_NONE));
    begin
      int id = make_cell(20, 3, 0, 0, 0);
      cell_store[id].is_copy = 1'b1;
      stack_queue[3].push_back(id);
    end
    stack_hold_until[0] = $realtime + 1.0e6;
    void'(issue_cell(3, 0, FAULT_NONE));
    close_context(3);
    core_cycles(8);
    ctx_open_drive[3] = 1'b1;
    core_cycles(8);
    ctx_open_drive[3] = 1'b0;
    core_cycles(8);
    stack_hold_until[0] = 0;
    wait_ns(2.0 * 300 * core_period_ns + 200.0);
    read_register(REG_INT_STATUS, value);
    if (value[7:0] != 8'hBE)
      fail($sformatf("INT_STATUS %02h after DED, CRC, loss, window drop, open error and stale events, expected be",
                     value[7:0]));
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high with INT_MASK 0");
    write_register(REG_INT_MASK, 32'h0000_0002);
    repeat (8) @(posedge hclk);
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with the DED cause set and unmasked");
    write_register(REG_INT_STATUS, 32'h0000_0002);
    repeat (8) @(posedge hclk);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high after the DED cause was cleared");
    expect_register(REG_INT_STATUS, 32'hBC, "INT_STATUS after clearing bit 1");
    write_register(REG_INT_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_INT_STATUS, 0, "INT_STATUS after clearing all");
    quiesce("register events");
    check_stack_counters("register events", 1'b1, 1'b0);
    check_top_counters("register events", 1, 1);
    clear_counters();
    check_stack_counters("after clearing", 1'b1, 1'b0);
    check_top_counters("after clearing", 0, 0);

    // Double-bit errors past the first 8-bit segment of every DED_ERROR count
    /*verilator unroll_disable*/
    for (int k = 0; k < 260; k++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < STACKS; s++)
        void'(idle_context_cell(31, s, k % 64, k % 256, FAULT_DED));
    end
    wait_stacks_idle(5000.0);
    core_cycles(40);
    check_stack_counters("DED past one segment", 1'b1, 1'b0);
    clear_counters();

    // ahb_hresetn alone: core-side registers keep their values
    write_register(REG_CTRL, 32'h1);
    write_register(REG_INT_MASK, 32'h5A);
    reset_then_transfer(8, 1'b0, REG_ID, '0, data, error);
    if (error || data !== (32'h524F_4200 | reorder_pkg::WINDOW_BANKS))
      fail($sformatf("ID read in the first cycle after ahb_hresetn: error %0d data %08h", error, data));
    expect_register(REG_CTRL, 32'h1, "CTRL after ahb_hresetn");
    expect_register(REG_GAP_TIMEOUT, 300, "GAP_TIMEOUT after ahb_hresetn");
    expect_register(REG_INT_MASK, 32'h5A, "INT_MASK after ahb_hresetn");
    reset_then_transfer(8, 1'b1, REG_GAP_TIMEOUT, 32'h0000_0456, data, error);
    if (error)
      fail("write in the first cycle after ahb_hresetn got ERROR");
    expect_register(REG_GAP_TIMEOUT, 32'h456, "GAP_TIMEOUT written in the first cycle after ahb_hresetn");
    write_register(REG_CTRL, 32'h3);

    // R8: accesses during a core reset
    core_reset_request = 2000;
    wait (rst_core_n === 1'b0);
    repeat (8) @(posedge hclk);
    expect_register(REG_ID, 32'h524F_4200 | reorder_pkg::WINDOW_BANKS, "ID during core reset");
    foreach (core_side[k]) begin
      bus_transfer(1'b0, core_side[k], '0, 3'd2, data, error);
      if (!error)
        fail($sformatf("R8: read of %03h during core reset without ERROR", core_side[k]));
    end
    bus_transfer(1'b1, REG_GAP_TIMEOUT, 32'h0000_0099, 3'd2, data, error);
    if (!error)
      fail("R8: write of GAP_TIMEOUT during core reset without ERROR");
    bus_transfer(1'b0, stack_register(2, STK_CRC_ERROR), '0, 3'd2, data, error);
    if (!error)
      fail("R8: read of a stack counter during core reset without ERROR");
    wait (rst_core_n === 1'b1);
    skip_total = 0;
    release_total = 0;
    bus_transfer(1'b0, REG_GAP_TIMEOUT, '0, 3'd2, data, error);
    if (!error && data != GAP_TIMEOUT_RESET)
      fail($sformatf("R8: GAP_TIMEOUT read right after the core reset: %08h", data));
    repeat (10) @(posedge hclk);
    expect_register(REG_GAP_TIMEOUT, GAP_TIMEOUT_RESET, "R8: GAP_TIMEOUT after core reset");
    expect_register(REG_CTRL, 32'h3, "R8: CTRL after core reset");
    configure_gap_timeout(300);
    open_contexts(32'h0000_0003);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      void'(issue_cell(k % 2, k % 4, FAULT_NONE));
    wait_releases(8, 1000.0, "after the core reset");
    quiesce("registers, end");
    check_top_counters("registers, end", 0, 0);
  endtask

  // ==========================================================================
  // test=reset_stack: each stack reset alone at the minimum length
  // ==========================================================================
  task automatic test_reset_stack();
    int ppm [STACKS] = '{300, -300, 150, -150};
    int forced = 0;
    set_clocks(ppm);
    start_up();
    open_contexts('1);
    schedule_mode = SCHEDULE_RANDOM;
    schedule_enable = 1'b1;
    wait_releases(300, 4000.0, "reset_stack, start");
    /*verilator unroll_disable*/
    for (int position = 0; position < 8; position++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < STACKS; s++) begin
        stack_reset_length[s] = 16;
        stack_reset_position[s] = position;
        stack_reset_misframe[s] = 1'b0;
        stack_reset_garbage[s] = (position + s) % 2;
        stack_reset_pending[s] = 1'b1;
        begin
          realtime deadline = $realtime + 500.0;
          while (stack_reset_pending[s] && $realtime < deadline)
            @(posedge clk_core);
          if (stack_reset_pending[s])
            fail($sformatf("stack %0d reset at position %0d never started", s, position));
        end
        wait_ns(40.0);
      end
    end
    wait_releases(release_total + 600, 6000.0, "reset_stack, after");
    quiesce("reset_stack");
    forced = u_stack0.forced_cells + u_stack1.forced_cells + u_stack2.forced_cells + u_stack3.forced_cells;
    $display("reset_stack: %0d cells offered in the first cycle after a stack reset", forced);
    if (forced < 24)
      fail("reset_stack: too few cells offered in the first cycle after a reset");
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      expect_register(stack_register(s, STK_CRC_ERROR), 0, $sformatf("reset_stack: stack %0d CRC_ERROR", s));
      expect_register(stack_register(s, STK_DED_ERROR), 0, $sformatf("reset_stack: stack %0d DED_ERROR", s));
      expect_register(stack_register(s, STK_STALE_DROP), 0, $sformatf("reset_stack: stack %0d STALE_DROP (replay)", s));
      expect_register(stack_register(s, STK_OVERFLOW_DROP), 0, $sformatf("reset_stack: stack %0d OVERFLOW_DROP", s));
      expect_register(stack_register(s, STK_REALIGN), 0, $sformatf("reset_stack: stack %0d REALIGN", s));
    end
    check_top_counters("reset_stack", 0, 0);
  endtask

  // ==========================================================================
  // test=reset_core: core reset alone in mid-traffic (case 2)
  // ==========================================================================
  // Cell across the partitions' release
  // Called at the edge that drives rst_core_n high, so R follows and the
  // partitions run from R+3. Beat 0 of each cell is sampled within half a
  // stack cycle of R+3, where beats are still ignored, and beat 3 carries a
  // corrected bit and arrives after the stack side sees the release. The
  // cell is lost without a count, so SEC_CORRECTED must not count beat 3.
  task automatic straddle_release();
    realtime partitions_running = $realtime + 4.0 * core_period_ns;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      int id = make_cell(0, s, 0, 0, 0);
      cell_store[id].is_copy = 1'b1;
      cell_store[id].uncounted = 1'b1;
      cell_store[id].ready_time = partitions_running - 1.5 * stack_period_ns[s];
      draw_fault_bits(id, FAULT_SEC_DATA);
      cell_store[id].fault_beat = 3;
      stack_queue[s].push_back(id);
    end
  endtask

  // Cells on the first two stack edges after R+3
  // On each stack beat 0 of one cell is sampled at the pins at the first or
  // the second clk_stkS edge after R+3, as the shift selects. The cell at the
  // first edge is an idle context's copy with a corrected bit in beat 0, so
  // any part of it that is taken shows in a counter. The cell at the second
  // edge is an intact cell of an open context and must be released.
  task automatic running_edge_cells(int shift);
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      int id;
      if ((s + shift) % 2 == 0) begin
        id = make_cell(0, s, 0, 0, 0);
        cell_store[id].is_copy = 1'b1;
        cell_store[id].uncounted = 1'b1;
        draw_fault_bits(id, FAULT_SEC_DATA);
        cell_store[id].fault_beat = 0;
        cell_store[id].start_edge = 1;
        stack_queue[s].push_back(id);
      end else begin
        id = issue_cell(4 + s, s, FAULT_NONE);
        cell_store[id].start_edge = 2;
      end
      running_edge_ids.push_back(id);
    end
  endtask

  function automatic void check_running_edges(string what);
    foreach (running_edge_ids[k]) begin
      int id = running_edge_ids[k];
      int s = cell_store[id].stack;
      int edge_number = cell_store[id].sampled_edge;
      if (edge_number != cell_store[id].start_edge)
        fail($sformatf("%s: stack %0d beat 0 sampled at edge %0d after R+3, placed for edge %0d",
                       what, s, edge_number, cell_store[id].start_edge));
      else if (edge_number == 2 && !cell_store[id].released)
        fail($sformatf("%s: stack %0d cell sampled at edge 2 after R+3 not released", what, s));
      else
        $display("%s: stack %0d beat 0 at edge %0d after R+3, the first edge %0d ps after R+3",
                 what, s, edge_number, running_edge_offset_ps[s]);
    end
    running_edge_ids.delete();
  endfunction

  task automatic core_reset_in_traffic(string what, logic [31:0] open_after, int edge_shift = -1);
    logic [31:0] data;
    bit error;
    schedule_enable = 1'b0;
    ctx_open_after_reset = open_after;
    core_reset_request = 2000;
    wait (rst_core_n === 1'b0);
    repeat (4) @(posedge hclk);
    expect_register(REG_ID, 32'h524F_4200 | reorder_pkg::WINDOW_BANKS, {what, ": ID during core reset"});
    bus_transfer(1'b0, REG_RELEASE, '0, 3'd2, data, error);
    if (!error)
      fail({what, ": RELEASE_COUNT read during core reset without ERROR"});
    bus_transfer(1'b1, REG_CTRL, 32'h0, 3'd2, data, error);
    if (!error)
      fail({what, ": CTRL write during core reset without ERROR"});
    wait (rst_core_n === 1'b1);
    if (edge_shift < 0)
      straddle_release();
    else
      running_edge_cells(edge_shift);
    skip_total = 0;
    release_total = 0;
    @(posedge clk_core);
    schedule_enable = 1'b1;
    core_cycles(20);
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      if (open_after[c] && ctx_idle[c] !== 1'b0)
        fail($sformatf("%s: context %0d opened in the first cycle after the core reset is idle", what, c));
    repeat (6) @(posedge hclk);
    expect_register(REG_CTRL, 32'h3, {what, ": CTRL after core reset"});
    expect_register(REG_GAP_TIMEOUT, GAP_TIMEOUT_RESET, {what, ": GAP_TIMEOUT after core reset"});
    expect_register(REG_LOSS, 0, {what, ": LOSS_COUNT after core reset"});
    expect_register(REG_WINDOW_DROP, 0, {what, ": WINDOW_DROP_COUNT after core reset"});
    configure_gap_timeout(1024);
  endtask

  task automatic test_reset_core();
    int ppm [STACKS] = '{-300, 300, 0, 100};
    set_clocks(ppm);
    start_up();
    open_contexts('1);
    schedule_mode = SCHEDULE_RANDOM;
    schedule_enable = 1'b1;
    wait_releases(600, 4000.0, "reset_core, count_before");
    core_reset_in_traffic("reset_core", 32'hF0F0_F0F0);
    wait_releases(800, 6000.0, "reset_core, after");
    quiesce("reset_core");
    check_stack_counters("reset_core", 1'b1, 1'b0);
    check_top_counters("reset_core", 0, 0);
    check_context_registers("reset_core");

    // Beats at the first and second stack edges after R+3, on every stack
    /*verilator unroll_disable*/
    for (int shift = 0; shift < 2; shift++) begin
      string what = $sformatf("reset_core, edges %0d", shift);
      core_reset_in_traffic(what, 32'hF0F0_F0F0, shift);
      wait_releases(200, 3000.0, what);
      quiesce(what);
      check_running_edges(what);
      check_stack_counters(what, 1'b1, 1'b0);
      check_top_counters(what, 0, 0);
    end
  endtask

  // ==========================================================================
  // test=reset_all: all resets together, and resets in each cycle of a crossing
  // ==========================================================================
  task automatic test_reset_all();
    int ppm [STACKS] = '{300, 0, -300, 200};
    logic [31:0] data;
    bit error;
    int crossing_cycles;
    set_clocks(ppm);
    start_up();
    open_contexts(32'(random32()) | 32'h1);
    schedule_mode = SCHEDULE_RANDOM;
    schedule_enable = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_ns(real'(random_range(300, 1500)));

    // Every reset at once, each at its minimum length
    schedule_enable = 1'b0;
    ctx_open_after_reset = 32'(random32()) | 32'h2;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      stack_reset_length[s] = 16;
      stack_reset_position[s] = -1;
      stack_reset_misframe[s] = 1'b0;
      stack_reset_garbage[s] = 1'b1;
      stack_reset_pending[s] = 1'b1;
    end
    core_reset_request = 2000;
    reset_then_transfer(8, 1'b0, REG_ID, '0, data, error);
    if (error || data !== (32'h524F_4200 | reorder_pkg::WINDOW_BANKS))
      fail($sformatf("ID read in the first cycle after ahb_hresetn: error %0d data %08h", error, data));
    bus_transfer(1'b0, REG_LOSS, '0, 3'd2, data, error);
    if (!error)
      fail("LOSS_COUNT read with the core still in reset without ERROR");
    wait (rst_core_n === 1'b1);
    ready_mode = READY_ALWAYS;
    skip_total = 0;
    release_total = 0;
    @(posedge clk_core);
    schedule_enable = 1'b1;
    repeat (6) @(posedge hclk);
    check_top_counters("all resets", 0, 0);
    expect_register(REG_GAP_TIMEOUT, GAP_TIMEOUT_RESET, "GAP_TIMEOUT after all resets");
    configure_gap_timeout(1024);
    wait_releases(200, 4000.0, "after all resets");

    // ahb_hresetn in each cycle of a crossing to the core
    bus_transfer(1'b0, REG_GAP_TIMEOUT, '0, 3'd2, data, error);
    crossing_cycles = bus_cycles;
    $display("a core-side read takes %0d hclk cycles", crossing_cycles);
    /*verilator unroll_disable*/
    for (int k = 0; k <= crossing_cycles + 1; k++) begin
      bus_transfer(1'b0, REG_GAP_TIMEOUT, '0, 3'd2, data, error, k, 1'b0);
      bus_transfer(1'b0, REG_GAP_TIMEOUT, '0, 3'd2, data, error);
      if (error || data !== 1024)
        fail($sformatf("read after ahb_hresetn in cycle %0d of a crossing: error %0d data %08h", k, error, data));
      bus_transfer(1'b1, REG_GAP_TIMEOUT, 32'(1024 + k), 3'd2, data, error, k, 1'b0);
      bus_transfer(1'b0, REG_GAP_TIMEOUT, '0, 3'd2, data, error);
      if (error || (data !== 1024 && data !== 1024 + k))
        fail($sformatf("GAP_TIMEOUT %08h after ahb_hresetn in cycle %0d of its write", data, k));
      configure_gap_timeout(1024);
    end

    // rst_core_n in each cycle of a crossing from hclk
    /*verilator unroll_disable*/
    for (int k = 0; k < crossing_cycles; k++) begin
      schedule_enable = 1'b0;
      ctx_open_after_reset = '1;
      bus_transfer(1'b1, REG_GAP_TIMEOUT, 32'h0000_0555, 3'd2, data, error, k, 1'b1);
      wait (rst_core_n === 1'b0);
      wait (rst_core_n === 1'b1);
      skip_total = 0;
      release_total = 0;
      @(posedge clk_core);
      schedule_enable = 1'b1;
      repeat (6) @(posedge hclk);
      expect_register(REG_GAP_TIMEOUT, GAP_TIMEOUT_RESET, $sformatf("GAP_TIMEOUT after a core reset in cycle %0d of its write", k));
      check_top_counters($sformatf("core reset in cycle %0d", k), 0, 0);
      configure_gap_timeout(1024);
      wait_releases(60, 3000.0, "after a core reset in a crossing");
    end

    // A stack reset at each cycle of a cell on one stack
    /*verilator unroll_disable*/
    for (int position = 0; position < 8; position++) begin
      stack_reset_length[2] = 16;
      stack_reset_position[2] = position;
      stack_reset_garbage[2] = 1'b1;
      stack_reset_pending[2] = 1'b1;
      wait (!stack_reset_pending[2]);
      wait_ns(40.0);
    end
    wait_releases(release_total + 300, 4000.0, "after stack resets");
    quiesce("reset_all");
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      expect_register(stack_register(s, STK_CRC_ERROR), 0, $sformatf("reset_all: stack %0d CRC_ERROR", s));
      expect_register(stack_register(s, STK_STALE_DROP), 0, $sformatf("reset_all: stack %0d STALE_DROP", s));
    end
    check_top_counters("reset_all", 0, 0);
  endtask

  // ==========================================================================
  // test=latency: uncontended cells, pin to window write, head-ready to the pin
  // ==========================================================================
  // The window write is not seen at the pins. Its edge is taken from the
  // advance report, which follows the bank write by a fixed count of edges:
  // header write, presence, registered head-ready, grant and the report.
  localparam int WRITE_TO_ADVANCE = 5;
  localparam int WRITE_LIMIT = 14;
  localparam int RELEASE_LIMIT = 7;

  task automatic test_latency();
    int ppm [STACKS] = '{0, 100, -100, 300};
    real worst_ns = 0.0;
    real best_ns = 1.0e9;
    real sum_ns = 0.0;
    int worst_edges = 0;
    int best_edges = 1000;
    int worst_write = 0;
    int best_write = 1000;
    int worst_release = 0;
    int best_release = 1000;
    int samples = 0;
    int pairs = 0;
    set_clocks(ppm);
    start_up();
    open_contexts(32'h0000_00FF);

    // Uncontended cells, two at a time back to back on one stack. The two use
    // different header macros, so the first one's release read does not hold
    // up the second one's header write.
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++) begin
      int s = k % STACKS;
      int ids [2];
      int contexts [2];
      int count_before = release_total;
      contexts[0] = k % 8;
      contexts[1] = (k + 3) % 8;
      while (((ctx_issued[contexts[1]] ^ contexts[1]) & 1) == ((ctx_issued[contexts[0]] ^ contexts[0]) & 1))
        contexts[1] = (contexts[1] + 1) % 8 == contexts[0] ? (contexts[1] + 2) % 8 : (contexts[1] + 1) % 8;
      ids[0] = issue_cell(contexts[0], s, FAULT_NONE);
      ids[1] = issue_cell(contexts[1], s, FAULT_NONE);
      cell_store[ids[0]].ready_time = $realtime + real'(random_range(0, 1000)) / 1000.0;
      cell_store[ids[1]].ready_time = cell_store[ids[0]].ready_time;
      wait_releases(count_before + 2, 500.0, "latency cells");
      /*verilator unroll_disable*/
      for (int n = 0; n < 2; n++) begin
        int id = ids[n];
        realtime launch;
        realtime second_edge;
        realtime write_edge;
        real latency;
        int edges;
        int write_edges;
        if (!cell_store[id].released)
          continue;
        launch = cell_store[id].release_time - core_period_ns;
        second_edge = cell_store[id].last_beat_time + stack_period_ns[s];
        write_edge = ctx_advance_time[contexts[n]] - real'(1 + WRITE_TO_ADVANCE) * core_period_ns;
        latency = launch - cell_store[id].last_beat_time;
        edges = int'($ceil((launch - second_edge) / core_period_ns - 1.0e-6));
        write_edges = int'($ceil((write_edge - second_edge) / core_period_ns - 1.0e-6));
        samples++;
        sum_ns += latency;
        worst_ns = latency > worst_ns ? latency : worst_ns;
        best_ns = latency < best_ns ? latency : best_ns;
        worst_edges = edges > worst_edges ? edges : worst_edges;
        best_edges = edges < best_edges ? edges : best_edges;
        worst_write = write_edges > worst_write ? write_edges : worst_write;
        best_write = write_edges < best_write ? write_edges : best_write;
        if (write_edges > WRITE_LIMIT)
          fail($sformatf("latency: cell %0d written %0d core edges after its second stack edge, at most %0d allowed",
                         id, write_edges, WRITE_LIMIT));
      end
      wait_ns(real'(random_range(20, 40)));
    end

    // Pairs: cseq n+1 waits in the window, so it becomes head-ready at the
    // grant of cseq n, one edge before that grant's advance report
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) begin
      int c = k % 8;
      int first = issue_cell(c, k % STACKS, FAULT_NONE);
      int second = issue_cell(c, (k + 1) % STACKS, FAULT_NONE);
      int count_before = release_total;
      realtime ready_edge;
      int release_edges;
      cell_store[first].ready_time = $realtime + 30.0 + real'(random_range(0, 1000)) / 1000.0;
      wait_releases(count_before + 2, 500.0, "latency pair");
      if (!cell_store[second].released || cell_store[second].release_time < cell_store[first].release_time)
        continue;
      ready_edge = ctx_advance_before[c] - 2.0 * core_period_ns;
      release_edges = int'($floor((cell_store[second].release_time - core_period_ns - ready_edge) / core_period_ns + 0.5));
      pairs++;
      worst_release = release_edges > worst_release ? release_edges : worst_release;
      best_release = release_edges < best_release ? release_edges : best_release;
      if (release_edges > RELEASE_LIMIT)
        fail($sformatf("latency: context %0d head-ready to egress_valid in %0d core edges, at most %0d allowed",
                       c, release_edges, RELEASE_LIMIT));
      wait_ns(real'(random_range(20, 40)));
    end

    if (samples == 0 || pairs == 0) begin
      fail("latency: no cell or pair released");
      return;
    end
    $display("FIGURE latency_ns_max %0.3f", worst_ns);
    $display("FIGURE latency_ns_min %0.3f", best_ns);
    $display("FIGURE latency_ns_mean %0.3f", sum_ns / samples);
    $display("FIGURE latency_core_cycles_max %0d", worst_edges);
    $display("FIGURE latency_core_cycles_min %0d", best_edges);
    $display("FIGURE latency_write_core_cycles_max %0d", worst_write);
    $display("FIGURE latency_write_core_cycles_min %0d", best_write);
    $display("FIGURE latency_release_core_cycles_max %0d", worst_release);
    $display("FIGURE latency_release_core_cycles_min %0d", best_release);
    // Pin to bank write is at most 14 core edges, presence and head-ready
    // follow two edges after the bank write, and head-ready to the pin is 7
    if (worst_edges > 23)
      fail($sformatf("latency: %0d core edges after the second stack edge, at most 23 allowed", worst_edges));
    quiesce("latency");
    check_top_counters("latency", 0, 0);
  endtask

  // ==========================================================================
  // Elastic buffer load under legal traffic
  // ==========================================================================
  bit churn_on;

  // Opens and closes at random, each open taking 1 to 300 cells
  task automatic cell_limit_churn();
    open_cell_limit_on = 1'b1;
    churn_on = 1'b1;
    fork
      begin
        while (churn_on) begin
          /*verilator unroll_disable*/
          for (int c = 0; c < CONTEXTS; c++) begin
            if (ctx_state[c] == CTX_OPEN && ctx_issued[c] >= open_cell_limit[c])
              close_context(c);
            else if (ctx_state[c] == CTX_IDLE && ctx_idle[c] === 1'b1 && random_percent(50)) begin
              open_cell_limit[c] = random_range(1, 300);
              open_context(c);
            end
          end
          wait_ns(real'(random_range(5, 40)));
        end
      end
    join_none
  endtask

  // Cells from first_id on must all have been released, with no overflow drop.
  // The scoreboard lets these cells be skipped, so that every loss is counted
  // here once the contexts have drained.
  task automatic check_no_loss(input string what, input int first_id, output int overflow_total);
    logic [31:0] value;
    int lost = 0;
    int cells = 0;
    overflow_total = 0;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      int drops;
      read_register(stack_register(s, STK_OVERFLOW_DROP), value);
      drops = int'(value);
      read_register(stack_register(s, STK_HIGH_WATER), value);
      $display("%s: stack %0d OVERFLOW_DROP %0d, HIGH_WATER %0d", what, s, drops, value);
      if (drops != 0)
        fail($sformatf("%s: stack %0d OVERFLOW_DROP %0d, expected 0", what, s, drops));
      overflow_total += drops;
    end
    foreach (cell_store[id]) begin
      if (id < first_id || cell_store[id].is_copy)
        continue;
      cells++;
      if (!cell_store[id].released)
        lost++;
    end
    $display("%s: %0d of %0d cells released, %0d skipped", what, cells - lost, cells, skip_total);
    if (lost != 0)
      fail($sformatf("%s: %0d of %0d cells never released", what, lost, cells));
  endtask

  // ==========================================================================
  // test=bank_burst: 16 rounds over every context from heads on one bank
  // ==========================================================================
  localparam int BURST_ROUNDS = 16;
  localparam int BURSTS = 2;

  function automatic bit windows_empty();
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      if (ctx_advanced[c] != ctx_issued[c])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_bank_burst();
    int ppm [STACKS] = '{300, 300, 300, 300};
    int first_bank;
    set_clocks(ppm);
    start_up();
    first_bank = random_range(0, reorder_pkg::WINDOW_BANKS - 1);
    /*verilator unroll_disable*/
    for (int burst = 0; burst < BURSTS; burst++) begin
      string what = $sformatf("bank_burst %0d", burst);
      int hot_bank = (first_bank + burst * reorder_pkg::WINDOW_BANKS / 2) % reorder_pkg::WINDOW_BANKS;
      int first_id;
      int overflow_total;
      realtime deadline;

      // Every head on the hot bank and every window empty
      loss_check_deferred = 1'b0;
      open_contexts('1);
      /*verilator unroll_disable*/
      for (int c = 0; c < CONTEXTS; c++)
        while ((ctx_issued[c] ^ c) % reorder_pkg::WINDOW_BANKS != hot_bank)
          void'(issue_cell(c, random_range(0, STACKS - 1), FAULT_NONE));
      wait_stacks_idle(2000.0);
      deadline = $realtime + 1000.0;
      while (!windows_empty() && $realtime < deadline)
        @(posedge clk_core);
      if (!windows_empty())
        fail({what, ": a window still holds cells before the burst"});
      clear_counters();

      // Round r sends context c to stack (c + r) mod 4, a request a cycle
      loss_check_deferred = 1'b1;
      first_id = next_cell_id;
      /*verilator unroll_disable*/
      for (int round = 0; round < BURST_ROUNDS; round++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < CONTEXTS; c++) begin
          @(posedge clk_core);
          void'(issue_cell(c, (c + round) % STACKS, FAULT_NONE));
        end
      end
      $display("%s: hot bank %0d, %0d cells", what, hot_bank, BURST_ROUNDS * CONTEXTS);
      wait_stacks_idle(4000.0);
      quiesce(what);
      check_no_loss(what, first_id, overflow_total);
      check_stack_counters(what, overflow_total == 0, 1'b1);
      check_top_counters(what, 0, 0);
    end
  endtask

  // ==========================================================================
  // test=stop_go: egress_ready stopped and restarted under random traffic
  // ==========================================================================
  task automatic test_stop_go();
    int ppm [STACKS] = '{300, 300, 300, 300};
    int skew [STACKS] = '{0, 33, 67, 100};
    int stops = 60;
    int first_id;
    int overflow_total;
    if (hazard_stops > 0)
      stops = hazard_stops;
    void'($value$plusargs("stops=%d", stops));
    watchdog_ns += 3500.0 * real'(stops);
    /*verilator unroll_disable*/
    for (int k = 0; k < STACKS; k++) begin
      int other = random_range(0, STACKS - 1);
      int keep = skew[k];
      skew[k] = skew[other];
      skew[other] = keep;
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      stack_skew_ns[s] = skew[s];
    set_clocks(ppm);
    stack_queue_limit = 48;
    base_latency_ns = 0.0;
    latency_spread_ns = 20.0;
    start_up();

    // A request is due in half the core cycles, against the stacks' 0.81
    // cells a cycle, and requests that find the windows full wait
    loss_check_deferred = 1'b1;
    first_id = next_cell_id;
    schedule_mode = SCHEDULE_RANDOM;
    schedule_percent = 50;
    schedule_backlog_limit = CONTEXTS * WINDOW;
    cell_limit_churn();
    schedule_enable = 1'b1;
    wait_ns(1000.0);

    // Stops and restarts of the egress port
    /*verilator unroll_disable*/
    for (int k = 0; k < stops; k++) begin
      ready_mode = READY_NEVER;
      core_cycles(random_range(800, 2000));
      ready_mode = READY_ALWAYS;
      core_cycles(random_range(800, 2500));
    end
    churn_on = 1'b0;
    quiesce("stop_go");
    $display("stop_go: %0d stops, stack skews %0.0f, %0.0f, %0.0f and %0.0f ns", stops,
             stack_skew_ns[0], stack_skew_ns[1], stack_skew_ns[2], stack_skew_ns[3]);
    check_no_loss("stop_go", first_id, overflow_total);
    check_stack_counters("stop_go", overflow_total == 0, 1'b1);
    check_top_counters("stop_go", 0, 0);
  endtask

  // ==========================================================================
  // test=random_banks: random opens and closes at the full stack rate
  // ==========================================================================
  task automatic test_random_banks();
    int ppm [STACKS] = '{300, 300, 300, 300};
    int first_id;
    int overflow_total;
    set_clocks(ppm);
    base_latency_ns = 0.0;
    latency_spread_ns = 20.0;
    start_up();
    loss_check_deferred = 1'b1;
    first_id = next_cell_id;
    schedule_mode = SCHEDULE_RANDOM;
    cell_limit_churn();
    schedule_enable = 1'b1;
    core_cycles(6000);
    churn_on = 1'b0;
    quiesce("random_banks");
    $display("random_banks: %0d banks", reorder_pkg::WINDOW_BANKS);
    check_no_loss("random_banks", first_id, overflow_total);
    check_stack_counters("random_banks", overflow_total == 0, 1'b1);
    check_top_counters("random_banks", 0, 0);
  endtask

  // ==========================================================================
  // test=refill: windows refilled as heads leave, from heads on one bank
  // ==========================================================================
  localparam int REFILL_ROUNDS = 3;
  localparam int REFILL_QUEUE = 4;
  localparam int REFILL_LAND_CYCLES = 300;
  localparam int REFILL_CYCLES = 1500;

  // Requests a stack may hold beyond the queue limit
  int stack_extra_room [STACKS];

  function automatic bit stack_has_room(int s);
    return stack_queue[s].size() < stack_queue_limit + stack_extra_room[s];
  endfunction

  // A stack with room for one more request, at random, or -1
  function automatic int random_stack_with_room();
    int candidates [$];
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      if (stack_has_room(s))
        candidates.push_back(s);
    if (candidates.size() == 0)
      return -1;
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  // An open context below 16 outstanding, at random, or -1
  function automatic int random_context_with_room();
    int candidates [$];
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      if (ctx_state[c] == CTX_OPEN && outstanding(c) < WINDOW)
        candidates.push_back(c);
    if (candidates.size() == 0)
      return -1;
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  // Bank of each stack's previous request
  int stack_bank [STACKS];

  function automatic int next_bank(int c);
    return (ctx_issued[c] ^ c) % reorder_pkg::WINDOW_BANKS;
  endfunction

  // An open context below 16 outstanding whose next cseq is on the bank, at random, or -1
  function automatic int random_context_on_bank(int bank);
    int candidates [$];
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      if (ctx_state[c] == CTX_OPEN && outstanding(c) < WINDOW && next_bank(c) == bank)
        candidates.push_back(c);
    if (candidates.size() == 0)
      return -1;
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  // Context for a stack in stack_runs, or -1
  // The stack stays on the bank of its previous request while a context is
  // due there. Otherwise it takes the bank with the most cseqs outstanding
  // among the banks that a context is due on, ties broken at random.
  function automatic int stack_run_context(int s);
    int bank_cells [reorder_pkg::WINDOW_BANKS];
    int start = random_range(0, CONTEXTS - 1);
    int best = -1;
    int c = random_context_on_bank(stack_bank[s]);
    if (c >= 0)
      return c;
    /*verilator unroll_disable*/
    for (int b = 0; b < reorder_pkg::WINDOW_BANKS; b++)
      bank_cells[b] = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < CONTEXTS; k++) begin
      /*verilator unroll_disable*/
      for (int q = ctx_advanced[k]; q < ctx_issued[k]; q++)
        bank_cells[(q ^ k) % reorder_pkg::WINDOW_BANKS]++;
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < CONTEXTS; k++) begin
      int other = (start + k) % CONTEXTS;
      if (ctx_state[other] == CTX_OPEN && outstanding(other) < WINDOW
          && (best < 0 || bank_cells[next_bank(other)] > bank_cells[best]))
        best = next_bank(other);
    end
    if (best < 0)
      return -1;
    return random_context_on_bank(best);
  endfunction

  // The bank of which one stack carries its largest share of the refills
  task automatic refill_share_report(string what, int s, int refill_cells [STACKS][reorder_pkg::WINDOW_BANKS]);
    int best_bank = 0;
    int best_total = 0;
    /*verilator unroll_disable*/
    for (int b = 0; b < reorder_pkg::WINDOW_BANKS; b++) begin
      int total = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < STACKS; k++)
        total += refill_cells[k][b];
      if (total > 0 && (best_total == 0 || refill_cells[s][b] * best_total > refill_cells[s][best_bank] * total)) begin
        best_bank = b;
        best_total = total;
      end
    end
    $display("%s: refills by stack %0d, %0d, %0d and %0d, stack %0d carries %0d of the %0d for bank %0d",
             what, refill_cells[0].sum(), refill_cells[1].sum(), refill_cells[2].sum(), refill_cells[3].sum(),
             s, refill_cells[s][best_bank], best_total, best_bank);
  endtask

  // Release is held by CTRL.RELEASE_ENABLE, or by egress_ready low. With
  // by_bank set the refills take the bank choice of stack_runs, and with
  // first_stack set each refill goes to that stack while it has room.
  task automatic refill_round(string what, int bank, bit hold_by_ready, bit by_bank = 1'b0,
                              int first_stack = -1);
    int first_id;
    int overflow_total;
    int id;
    int refill_cells [STACKS][reorder_pkg::WINDOW_BANKS];
    realtime deadline;

    // Every head on the bank and every window empty
    loss_check_deferred = 1'b0;
    open_contexts('1);
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      while ((ctx_issued[c] ^ c) % reorder_pkg::WINDOW_BANKS != bank) begin
        @(posedge clk_core);
        issue_paced(c, random_range(0, STACKS - 1), FAULT_NONE, id);
      end
    wait_stacks_idle(2000.0);
    deadline = $realtime + 1000.0;
    while (!windows_empty() && $realtime < deadline)
      @(posedge clk_core);
    if (!windows_empty())
      fail({what, ": a window still holds cells before the fill"});
    clear_counters();

    // Fill with release held
    loss_check_deferred = 1'b1;
    first_id = next_cell_id;
    if (hold_by_ready)
      ready_mode = READY_NEVER;
    else
      write_register(REG_CTRL, 32'h2);
    /*verilator unroll_disable*/
    for (int round = 0; round < BURST_ROUNDS; round++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < CONTEXTS; c++) begin
        @(posedge clk_core);
        stack_bank[(c + round) % STACKS] = next_bank(c);
        issue_paced(c, (c + round) % STACKS, FAULT_NONE, id);
      end
    end
    wait_stacks_idle(4000.0);
    core_cycles(REFILL_LAND_CYCLES);

    // Refill at the full stack rate
    // The scheduler's count of advances can lag the pin by a cycle here,
    // which only delays a refill
    if (hold_by_ready)
      ready_mode = READY_ALWAYS;
    else
      write_register(REG_CTRL, 32'h3);
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      /*verilator unroll_disable*/
      for (int b = 0; b < reorder_pkg::WINDOW_BANKS; b++)
        refill_cells[s][b] = 0;
    end
    repeat (REFILL_CYCLES) begin
      int s;
      int c;
      @(posedge clk_core);
      s = random_stack_with_room();
      if (first_stack >= 0 && stack_has_room(first_stack))
        s = first_stack;
      if (!by_bank)
        c = random_context_with_room();
      else if (s >= 0)
        c = stack_run_context(s);
      else
        c = -1;
      if (s >= 0 && c >= 0) begin
        stack_bank[s] = next_bank(c);
        refill_cells[s][next_bank(c)]++;
        void'(issue_cell(c, s, FAULT_NONE));
      end
    end
    $display("%s: bank %0d, release held by %s, %0d cells", what, bank,
             hold_by_ready ? "egress_ready" : "CTRL.RELEASE_ENABLE", next_cell_id - first_id);
    if (first_stack >= 0)
      refill_share_report(what, first_stack, refill_cells);

    // Drain and account
    quiesce(what);
    check_no_loss(what, first_id, overflow_total);
    expect_register(REG_LOSS, 0, {what, ": LOSS_COUNT"});
    check_stack_counters(what, overflow_total == 0, 1'b1);
    check_top_counters(what, 0, 0);
  endtask

  task automatic test_refill();
    int ppm [STACKS] = '{300, 300, 300, 300};

    // The run goes on after a failing round, so that every round reports its figures
    error_limit = 100;

    // Skew, queue and latency are set here, since hazards runs this case after
    // stop_go and random_banks, which leave theirs behind
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      stack_skew_ns[s] = 0.0;
    set_clocks(ppm);
    stack_queue_limit = REFILL_QUEUE;
    base_latency_ns = 5.0;
    latency_spread_ns = 0.0;
    start_up();
    /*verilator unroll_disable*/
    for (int round = 0; round < 2 * REFILL_ROUNDS; round++)
      refill_round($sformatf("refill %0d", round), random_range(0, reorder_pkg::WINDOW_BANKS - 1),
                   round >= REFILL_ROUNDS);
  endtask

  // ==========================================================================
  // test=stack_runs: refill rounds in which each stack keeps to one bank
  // ==========================================================================
  int stack_runs_worst_fill;

  // Drops, worst fill and the gap timeout rule of one round
  task automatic stack_runs_report(string what, int first_id);
    logic [31:0] value;
    int drops = 0;
    int fill = 0;
    int fill_stack = 0;
    real worst_latency = 0.0;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      read_register(stack_register(s, STK_OVERFLOW_DROP), value);
      drops += int'(value);
      read_register(stack_register(s, STK_HIGH_WATER), value);
      if (int'(value) > fill) begin
        fill = int'(value);
        fill_stack = s;
      end
    end
    stack_runs_worst_fill = fill > stack_runs_worst_fill ? fill : stack_runs_worst_fill;

    // Every request of the round, the heads' ones included
    foreach (cell_store[id])
      if (id >= first_id && cell_store[id].sent
          && cell_store[id].last_beat_time - cell_store[id].issue_time > worst_latency)
        worst_latency = cell_store[id].last_beat_time - cell_store[id].issue_time;
    $display("%s: OVERFLOW_DROP %0d in all, worst HIGH_WATER %0d (stack %0d), longest request to last beat %0.1f ns",
             what, drops, fill, fill_stack, worst_latency);
    if (1.475 * (worst_latency + 300.0) >= real'(gap_timeout))
      fail($sformatf("%s: GAP_TIMEOUT %0d breaks the scheduler rule for %0.1f ns", what, gap_timeout,
                     worst_latency));
  endtask

  task automatic test_stack_runs();
    int ppm [STACKS] = '{300, 300, 300, 300};

    // The run goes on after a failing round, so that every round reports its figures
    error_limit = 100;
    stack_runs_worst_fill = 0;

    // Queue and latency are set here and skew in each round, since hazards
    // runs this case after cases that leave theirs behind
    set_clocks(ppm);
    stack_queue_limit = REFILL_QUEUE;
    base_latency_ns = 5.0;
    latency_spread_ns = 0.0;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      stack_skew_ns[s] = 0.0;
    start_up();

    /*verilator unroll_disable*/
    for (int round = 0; round < REFILL_ROUNDS; round++) begin
      string what = $sformatf("stack_runs %0d", round);
      int bank = random_range(0, reorder_pkg::WINDOW_BANKS - 1);
      bit hold_by_ready = random_percent(50);
      bit skewed = random_percent(50);
      int first_id = next_cell_id;
      /*verilator unroll_disable*/
      for (int s = 0; s < STACKS; s++)
        stack_skew_ns[s] = skewed ? real'(random_range(0, 100)) : 0.0;
      $display("%s: stack skews %0.0f, %0.0f, %0.0f and %0.0f ns", what, stack_skew_ns[0], stack_skew_ns[1],
               stack_skew_ns[2], stack_skew_ns[3]);
      refill_round(what, bank, hold_by_ready, 1'b1);
      stack_runs_report(what, first_id);
    end
    $display("FIGURE high_water_max %0d", stack_runs_worst_fill);
  endtask

  // ==========================================================================
  // test=skew_refill: stack_runs rounds with one stack late
  // ==========================================================================
  localparam int SKEW_ROUNDS = 6;
  localparam real SKEW_CELL_NS = 4.0 / 1.2;

  task automatic test_skew_refill();
    int ppm [STACKS] = '{300, 300, 300, 300};

    // The run goes on after a failing round, so that every round reports its figures
    error_limit = 100;
    stack_runs_worst_fill = 0;
    set_clocks(ppm);
    stack_queue_limit = REFILL_QUEUE;
    base_latency_ns = 5.0;
    latency_spread_ns = 0.0;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      stack_skew_ns[s] = 0.0;
    start_up();

    // The late stack may hold one more request for each cell time of its
    // skew, so that it still sends at the full rate
    /*verilator unroll_disable*/
    for (int round = 0; round < SKEW_ROUNDS; round++) begin
      string what = $sformatf("skew_refill %0d", round);
      int bank = random_range(0, reorder_pkg::WINDOW_BANKS - 1);
      int late_stack = random_range(0, STACKS - 1);
      real late_ns = real'(random_range(85, 100));
      int first_id = next_cell_id;
      /*verilator unroll_disable*/
      for (int s = 0; s < STACKS; s++) begin
        stack_skew_ns[s] = s == late_stack ? late_ns : 0.0;
        stack_extra_room[s] = s == late_stack ? int'($ceil(late_ns / SKEW_CELL_NS)) : 0;
      end
      $display("%s: stack %0d late by %0.0f ns with %0d requests queued at most", what, late_stack, late_ns,
               REFILL_QUEUE + stack_extra_room[late_stack]);
      refill_round(what, bank, round % 2 == 1, 1'b1, late_stack);
      stack_runs_report(what, first_id);
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      stack_skew_ns[s] = 0.0;
      stack_extra_room[s] = 0;
    end
    $display("FIGURE high_water_max %0d", stack_runs_worst_fill);
  endtask

  // ==========================================================================
  // test=uneven: a one-bank burst split unevenly over the stacks
  // ==========================================================================
  localparam int UNEVEN_ROUNDS = 4;
  localparam int UNEVEN_QUEUE = 4;
  localparam int UNEVEN_LAND_CYCLES = 300;

  int uneven_percent = 38;
  int uneven_release_cycle = reorder_pkg::WINDOW_BANKS == 4 ? 110 : 130;
  bit uneven_paced = 1'b0;
  int uneven_quota [STACKS];
  int uneven_bank_cells [STACKS];
  int uneven_end [CONTEXTS];
  int uneven_pointer;

  function automatic bit next_on_bank(int c, int bank);
    return (ctx_issued[c] ^ c) % reorder_pkg::WINDOW_BANKS == bank;
  endfunction

  function automatic bit may_issue(int c);
    return ctx_state[c] == CTX_OPEN && outstanding(c) < WINDOW && ctx_issued[c] < uneven_end[c];
  endfunction

  // A context whose next cseq is on the bank, taken in turn
  function automatic int bank_context(int bank);
    /*verilator unroll_disable*/
    for (int k = 0; k < CONTEXTS; k++) begin
      int c = (uneven_pointer + k) % CONTEXTS;
      if (may_issue(c) && next_on_bank(c, bank)) begin
        uneven_pointer = (c + 1) % CONTEXTS;
        return c;
      end
    end
    return -1;
  endfunction

  // Fillers go to the context furthest from its next cell on the bank, so
  // that the contexts reach the bank together and its cells come in layers
  function automatic int filler_context(int bank);
    int best = -1;
    int best_left = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < CONTEXTS; k++) begin
      int c = (uneven_pointer + k) % CONTEXTS;
      int left = ((bank ^ (c % reorder_pkg::WINDOW_BANKS)) - ctx_issued[c] % reorder_pkg::WINDOW_BANKS
                  + reorder_pkg::WINDOW_BANKS) % reorder_pkg::WINDOW_BANKS;
      if (may_issue(c) && !next_on_bank(c, bank) && left > best_left) begin
        best = c;
        best_left = left;
      end
    end
    return best;
  endfunction

  // Paced stacks 1 to 3 keep their cells for the bank in step with stack 0
  function automatic bit wants_bank(int s);
    if (uneven_bank_cells[s] >= uneven_quota[s])
      return 1'b0;
    if (s == 0 || !uneven_paced)
      return 1'b1;
    return uneven_bank_cells[s] * uneven_quota[0] <= uneven_bank_cells[0] * uneven_quota[s];
  endfunction

  // One request a cycle, stack 0 asked first
  task automatic uneven_request(int bank, int first_stack);
    /*verilator unroll_disable*/
    for (int k = 0; k < STACKS; k++) begin
      int s = (k == 0) ? 0 : 1 + (first_stack + k - 1) % (STACKS - 1);
      int c = -1;
      bit on_bank = 1'b0;
      if (stack_queue[s].size() >= UNEVEN_QUEUE)
        continue;
      if (wants_bank(s)) begin
        c = bank_context(bank);
        on_bank = c >= 0;
      end
      if (c < 0)
        c = filler_context(bank);
      if (c < 0 && uneven_bank_cells[s] < uneven_quota[s]) begin
        c = bank_context(bank);
        on_bank = c >= 0;
      end
      if (c >= 0) begin
        if (on_bank)
          uneven_bank_cells[s]++;
        void'(issue_cell(c, s, FAULT_NONE));
        return;
      end
    end
  endtask

  task automatic uneven_round(string what, int bank, bit release_reads);
    int first_id;
    int overflow_total;
    int bank_cells = CONTEXTS * WINDOW / reorder_pkg::WINDOW_BANKS;
    int cycle = 0;
    int id;
    real worst_latency = 0.0;
    realtime deadline;

    // Every head on the bank and every window empty
    loss_check_deferred = 1'b0;
    open_contexts('1);
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      while (!next_on_bank(c, bank)) begin
        @(posedge clk_core);
        issue_paced(c, random_range(0, STACKS - 1), FAULT_NONE, id);
      end
    wait_stacks_idle(2000.0);
    deadline = $realtime + 1000.0;
    while (!windows_empty() && $realtime < deadline)
      @(posedge clk_core);
    if (!windows_empty())
      fail({what, ": a window still holds cells before the burst"});
    write_register(REG_CTRL, 32'h2);
    clear_counters();

    // Shares of the bank's cells
    uneven_quota[0] = (bank_cells * uneven_percent + 50) / 100;
    /*verilator unroll_disable*/
    for (int s = 1; s < STACKS; s++)
      uneven_quota[s] = (bank_cells - uneven_quota[0]) / (STACKS - 1)
                      + ((s - 1) < (bank_cells - uneven_quota[0]) % (STACKS - 1) ? 1 : 0);
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      uneven_bank_cells[s] = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      uneven_end[c] = ctx_issued[c] + WINDOW;

    // Burst
    // In the variant the release bit is set while the burst arrives, so that
    // the 32 heads on the bank are read back to back. The write runs beside
    // the requests, because a register access takes many core cycles.
    loss_check_deferred = 1'b1;
    first_id = next_cell_id;
    while (next_cell_id - first_id < CONTEXTS * WINDOW) begin
      @(posedge clk_core);
      if (release_reads && cycle == uneven_release_cycle)
        fork
          write_register(REG_CTRL, 32'h3);
        join_none
      uneven_request(bank, cycle % (STACKS - 1));
      cycle++;
    end
    $display("%s: bank %0d, %s, %0d cells in %0d cycles, cells for the bank by stack %0d, %0d, %0d and %0d",
             what, bank, release_reads ? $sformatf("release bit written from cycle %0d", uneven_release_cycle)
                                       : "release held",
             next_cell_id - first_id, cycle, uneven_bank_cells[0], uneven_bank_cells[1],
             uneven_bank_cells[2], uneven_bank_cells[3]);
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      if (uneven_bank_cells[s] != uneven_quota[s])
        fail($sformatf("%s: stack %0d took %0d cells for the bank, planned %0d", what, s,
                       uneven_bank_cells[s], uneven_quota[s]));
    wait_stacks_idle(4000.0);
    core_cycles(UNEVEN_LAND_CYCLES);

    // Request to last beat against the gap timeout rule
    foreach (cell_store[key])
      if (key >= first_id && cell_store[key].last_beat_time - cell_store[key].issue_time > worst_latency)
        worst_latency = cell_store[key].last_beat_time - cell_store[key].issue_time;
    $display("%s: longest request to last beat %0.1f ns, GAP_TIMEOUT %0d", what, worst_latency, gap_timeout);
    if (1.475 * (worst_latency + 300.0) >= real'(gap_timeout))
      fail($sformatf("%s: GAP_TIMEOUT %0d breaks the scheduler rule for %0.1f ns", what, gap_timeout,
                     worst_latency));

    // Drain and account
    write_register(REG_CTRL, 32'h3);
    quiesce(what);
    check_no_loss(what, first_id, overflow_total);
    expect_register(REG_LOSS, 0, {what, ": LOSS_COUNT"});
    check_stack_counters(what, overflow_total == 0, 1'b1);
    check_top_counters(what, 0, 0);
  endtask

  task automatic test_uneven();
    int ppm [STACKS] = '{300, 300, 300, 300};
    void'($value$plusargs("uneven_percent=%d", uneven_percent));
    void'($value$plusargs("uneven_paced=%d", uneven_paced));
    void'($value$plusargs("uneven_release_cycle=%d", uneven_release_cycle));

    // The run goes on after a failing round, so that every round reports its figures
    error_limit = 100;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      stack_skew_ns[s] = 0.0;
    set_clocks(ppm);
    stack_queue_limit = UNEVEN_QUEUE;
    base_latency_ns = 5.0;
    latency_spread_ns = 0.0;
    start_up();
    $display("uneven: %0d banks, %0d%% of the bank's cells on stack 0", reorder_pkg::WINDOW_BANKS,
             uneven_percent);
    /*verilator unroll_disable*/
    for (int round = 0; round < UNEVEN_ROUNDS; round++)
      uneven_round($sformatf("uneven %0d", round), random_range(0, reorder_pkg::WINDOW_BANKS - 1),
                   round >= UNEVEN_ROUNDS / 2);
  endtask

  // ==========================================================================
  // test=split: one bank's cells split unevenly over the stacks under release
  // ==========================================================================
  localparam int SPLIT_ROUNDS = 4;
  localparam int SPLIT_QUEUE = 4;
  localparam int SPLIT_LAND_CYCLES = 300;
  localparam int SPLIT_GAP_TIMEOUT = 4096;

  int split_head [CONTEXTS];
  bit [STACKS-1:0] split_held_on [CONTEXTS];

  // Stack of the n-th held cell for the bank, in request order
  function automatic int split_held_stack(int n);
    int on_stack0 = reorder_pkg::WINDOW_BANKS == 8 ? 28 : 24;
    if (n < on_stack0)
      return 0;
    return 1 + (n - on_stack0) % (STACKS - 1);
  endfunction

  function automatic int split_waiting(int s);
    int count = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < stack_queue[s].size(); k++)
      if (!cell_store[stack_queue[s][k]].held)
        count++;
    return count;
  endfunction

  // Least loaded stack with room that holds no cell of the context, or -1
  function automatic int split_filler_stack(int c);
    int best = -1;
    /*verilator unroll_disable*/
    for (int k = 0; k < STACKS; k++) begin
      int s = (c + k) % STACKS;
      if (!split_held_on[c][s] && split_waiting(s) < SPLIT_QUEUE
          && (best < 0 || split_waiting(s) < split_waiting(best)))
        best = s;
    end
    return best;
  endfunction

  task automatic split_round(string what, int bank, bit hold_by_ready);
    int first_id;
    int overflow_total;
    int held = 0;
    int refills = 0;
    int early_heads = 0;
    int held_cells [STACKS] = '{0, 0, 0, 0};
    int refill_cells [STACKS] = '{0, 0, 0, 0};
    bit refilled [CONTEXTS];
    int id;
    realtime deadline;

    // Every head on the bank and every window empty
    loss_check_deferred = 1'b0;
    open_contexts('1);
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      while (!next_on_bank(c, bank)) begin
        @(posedge clk_core);
        issue_paced(c, random_range(0, STACKS - 1), FAULT_NONE, id);
      end
    wait_stacks_idle(2000.0);
    deadline = $realtime + 1000.0;
    while (!windows_empty() && $realtime < deadline)
      @(posedge clk_core);
    if (!windows_empty())
      fail({what, ": a window still holds cells before the fill"});
    clear_counters();

    // Fill with release held
    // Every cseq on the bank is held at its stack until release starts, and
    // the other cseqs of the window pass it on the other stacks
    loss_check_deferred = 1'b1;
    first_id = next_cell_id;
    if (hold_by_ready)
      ready_mode = READY_NEVER;
    else
      write_register(REG_CTRL, 32'h2);
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++) begin
      split_head[c] = ctx_issued[c];
      split_held_on[c] = '0;
      refilled[c] = 1'b0;
    end
    /*verilator unroll_disable*/
    for (int offset = 0; offset < WINDOW; offset++) begin
      /*verilator unroll_disable*/
      for (int c = 0; c < CONTEXTS; c++) begin
        int s;
        @(posedge clk_core);
        if (offset != 0 && offset % reorder_pkg::WINDOW_BANKS == 0) begin
          s = split_held_stack(held);
          held++;
          id = issue_cell(c, s, FAULT_NONE);
          cell_store[id].held = 1'b1;
          split_held_on[c][s] = 1'b1;
          held_cells[s]++;
        end else begin
          s = split_filler_stack(c);
          while (s < 0) begin
            @(posedge clk_core);
            s = split_filler_stack(c);
          end
          void'(issue_cell(c, s, FAULT_NONE));
        end
      end
    end
    deadline = $realtime + 2000.0;
    while (split_waiting(0) + split_waiting(1) + split_waiting(2) + split_waiting(3) != 0
           && $realtime < deadline)
      @(posedge clk_core);
    core_cycles(SPLIT_LAND_CYCLES);
    foreach (cell_store[key])
      if (key >= first_id && cell_store[key].sent == cell_store[key].held)
        fail($sformatf("%s: context %0d cseq %0d %s before release", what, cell_store[key].context_id,
                       cell_store[key].sequence_number, cell_store[key].held ? "sent" : "not sent"));

    // Release and the held cells start together
    // A register write lands some cycles after it is issued, so the cells
    // are let go at the first advance that it allows.
    if (hold_by_ready)
      ready_mode = READY_ALWAYS;
    else begin
      int advances = advance_total;
      fork
        write_register(REG_CTRL, 32'h3);
      join_none
      deadline = $realtime + 500.0;
      while (advance_total == advances && $realtime < deadline)
        @(posedge clk_core);
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < stack_queue[s].size(); k++)
        cell_store[stack_queue[s][k]].held = 1'b0;
    end

    // Each head that leaves is answered by cseq h + 16 on the bank
    // Under egress_ready a few heads left into the egress queue during the
    // fill, and they are answered in the first cycle.
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      if (ctx_advanced[c] > split_head[c])
        early_heads++;
    deadline = $realtime + 5000.0;
    while (refills < CONTEXTS && $realtime < deadline) begin
      @(posedge clk_core);
      /*verilator unroll_disable*/
      for (int c = 0; c < CONTEXTS; c++)
        if (!refilled[c] && ctx_advanced[c] > split_head[c] && outstanding(c) < WINDOW) begin
          int s = reorder_pkg::WINDOW_BANKS == 8 ? refills % STACKS : 0;
          void'(issue_cell(c, s, FAULT_NONE));
          refilled[c] = 1'b1;
          refill_cells[s]++;
          refills++;
        end
    end
    if (refills < CONTEXTS)
      fail($sformatf("%s: %0d of %0d heads left", what, refills, CONTEXTS));
    $display("%s: bank %0d, release held by %s, %0d cells, held cells for the bank by stack %0d, %0d, %0d and %0d, refills by stack %0d, %0d, %0d and %0d, %0d of the heads gone before release",
             what, bank, hold_by_ready ? "egress_ready" : "CTRL.RELEASE_ENABLE", next_cell_id - first_id,
             held_cells[0], held_cells[1], held_cells[2], held_cells[3],
             refill_cells[0], refill_cells[1], refill_cells[2], refill_cells[3], early_heads);

    // Drain and account
    quiesce(what);
    check_no_loss(what, first_id, overflow_total);
    expect_register(REG_LOSS, 0, {what, ": LOSS_COUNT"});
    check_stack_counters(what, overflow_total == 0, 1'b1);
    check_top_counters(what, 0, 0);
    stack_runs_report(what, first_id);
  endtask

  task automatic test_split();
    int ppm [STACKS] = '{300, 300, 300, 300};

    // The run goes on after a failing round, so that every round reports its figures
    error_limit = 100;
    stack_runs_worst_fill = 0;

    // The held cells wait through the fill, over 500 ns, so the gap timeout
    // is the reset value, which covers every latency within the rules
    gap_timeout = SPLIT_GAP_TIMEOUT;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      stack_skew_ns[s] = 0.0;
    set_clocks(ppm);
    stack_queue_limit = SPLIT_QUEUE;
    base_latency_ns = 5.0;
    latency_spread_ns = 0.0;
    start_up();
    /*verilator unroll_disable*/
    for (int round = 0; round < SPLIT_ROUNDS; round++)
      split_round($sformatf("split %0d", round),
                  round < 2 ? 0 : random_range(0, reorder_pkg::WINDOW_BANKS - 1), round % 2 == 1);
    $display("FIGURE high_water_max %0d", stack_runs_worst_fill);
  endtask

  // ==========================================================================
  // test=open_errors: rising bits on draining contexts in nearby samples
  // ==========================================================================
  // Each pattern is set at a falling edge, so it is sampled at exactly one
  // rising edge after the scheduler model drives it
  task automatic open_error_samples(logic [31:0] mask, int samples, string what);
    logic [31:0] value;
    int expected = samples * $countones(mask);
    write_register(REG_OPEN_ERROR, 32'h0);
    @(negedge clk_core);
    /*verilator unroll_disable*/
    for (int k = 0; k < samples; k++) begin
      ctx_open_drive = mask;
      @(negedge clk_core);
      ctx_open_drive = '0;
      @(negedge clk_core);
    end
    core_cycles(100);
    read_register(REG_OPEN_ERROR, value);
    what = $sformatf("open_errors: %s, %0d %s: OPEN_ERROR_COUNT %0d, expected %0d", what, samples,
                     samples == 1 ? "sample" : "samples two cycles apart", value, expected);
    if (value != expected)
      fail(what);
    else
      $display("%s", what);
  endtask

  task automatic test_open_errors();
    int ppm [STACKS] = '{100, -100, 300, -300};
    logic [31:0] value;
    set_clocks(ppm);
    start_up();

    // Every context draining for 20,000 cycles
    configure_gap_timeout(20000);
    open_contexts('1);
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++)
      close_context(c);
    core_cycles(10);
    write_register(REG_INT_STATUS, 32'hFF);

    open_error_samples(32'h0000_000F, 2, "contexts 0 to 3");
    open_error_samples(32'h0000_00FF, 2, "contexts 0 to 7");
    open_error_samples(32'h0000_00FF, 4, "contexts 0 to 7");
    open_error_samples(32'hFFFF_FFFF, 1, "every context");
    open_error_samples(32'hFFFF_FFFF, 2, "every context");
    read_register(REG_INT_STATUS, value);
    if (!value[INT_OPEN_ERROR])
      fail("open_errors: INT_STATUS open error bit not set");
    check_context_registers("open_errors, draining");

    // The drains end without an open, and a new rising bit then opens
    quiesce("open_errors");
    check_context_registers("open_errors, drained");
    configure_gap_timeout(1024);
    clear_counters();
    open_contexts(32'h0000_000F);
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++)
      void'(issue_cell(k % 4, (k / 4) % STACKS, FAULT_NONE));
    wait_releases(32, 2000.0, "open_errors, reopen");
    quiesce("open_errors, reopen");
    check_stack_counters("open_errors, reopen", 1'b1, 1'b0);
    check_top_counters("open_errors, reopen", 0, 0);
  endtask

  // ==========================================================================
  // test=drain_race: the last cell of a context arrives as its drain ends
  // ==========================================================================
  localparam int RACE_LEAD_FIRST = 24;
  localparam int RACE_LEAD_LAST = -3;

  // Advances of the race context after its ctx_idle rose
  int race_context = -1;
  bit race_idle_seen;
  int race_idle_advances;

  always @(posedge clk_core) begin
    if (race_context >= 0) begin
      if (ctx_advance_valid === 1'b1 && int'(ctx_advance_context) == race_context && race_idle_seen)
        race_idle_advances++;
      if (ctx_idle[race_context] === 1'b1)
        race_idle_seen = 1'b1;
    end
  end

  task automatic wait_context_state(int c, ctx_state_t state, string what);
    realtime deadline = $realtime + 2000.0;
    while (ctx_state[c] != state && $realtime < deadline)
      @(posedge clk_core);
    if (ctx_state[c] != state)
      fail($sformatf("%s: context %0d did not reach state %0d", what, c, state));
  endtask

  // One trial: the next cseq is requested and returned at once, lead core
  // cycles before the close is presented (negative: after it). Result 0 is a
  // release, 1 a counted window drop, 2 a cell neither released nor counted
  // once, and 3 an advance after ctx_idle rose.
  task automatic drain_race_trial(input int c, input int s, input int lead, inout int window_drops,
                                  output int result);
    logic [31:0] value;
    realtime deadline;
    int late;
    int dropped;
    string what = $sformatf("drain_race, GAP_TIMEOUT %0d, lead %0d, context %0d", gap_timeout, lead, c);

    // Open, with one cell released
    wait_context_state(c, CTX_IDLE, what);
    open_context(c);
    deadline = $realtime + 200.0;
    while (ctx_idle[c] !== 1'b0 && $realtime < deadline)
      @(posedge clk_core);
    core_cycles(4);
    void'(issue_cell(c, s, FAULT_NONE));
    deadline = $realtime + 500.0;
    while (ctx_advanced[c] != 1 && $realtime < deadline)
      @(posedge clk_core);
    if (ctx_advanced[c] != 1)
      fail({what, ": first cell not released"});
    core_cycles(20);
    race_idle_seen = 1'b0;
    race_idle_advances = 0;
    race_context = c;

    // Request and close
    @(negedge clk_core);
    if (lead >= 0) begin
      late = issue_cell(c, s, FAULT_NONE);
      repeat (lead) @(negedge clk_core);
      close_context(c);
    end else begin
      close_context(c);
      repeat (-lead) @(negedge clk_core);
      late = issue_cell(c, s, FAULT_NONE);
    end
    cell_store[late].may_be_lost = 1'b1;

    // Drain, then time for a late advance and release
    wait_context_state(c, CTX_IDLE, what);
    core_cycles(40);
    race_context = -1;
    read_register(REG_WINDOW_DROP, value);
    dropped = int'(value) - window_drops;
    window_drops = int'(value);
    if (race_idle_advances != 0) begin
      result = 3;
      $display("%s: %0d advances after ctx_idle rose, cell %0s", what, race_idle_advances,
               cell_store[late].released ? "released" : "not released");
    end else if (cell_store[late].released ? dropped != 0 : dropped != 1) begin
      result = 2;
      $display("%s: cell %0s, WINDOW_DROP_COUNT up by %0d", what,
               cell_store[late].released ? "released" : "not released", dropped);
    end else
      result = cell_store[late].released ? 0 : 1;
  endtask

  task automatic test_drain_race();
    int ppm [STACKS] = '{-300, 100, -100, 300};
    int trials = 0;
    int outcomes [4] = '{0, 0, 0, 0};
    int window_drops = 0;
    set_clocks(ppm);
    start_up();
    base_latency_ns = 0.0;
    /*verilator unroll_disable*/
    for (int timeout = 0; timeout < 4; timeout++) begin
      configure_gap_timeout(timeout);
      /*verilator unroll_disable*/
      for (int lead = RACE_LEAD_FIRST; lead >= RACE_LEAD_LAST; lead--) begin
        int result;
        drain_race_trial(trials % CONTEXTS, trials % STACKS, lead, window_drops, result);
        outcomes[result]++;
        trials++;
      end
    end
    $display("drain_race: %0d trials, %0d released, %0d counted in WINDOW_DROP_COUNT, %0d lost without a count, %0d advanced after ctx_idle rose",
             trials, outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    if (outcomes[2] != 0)
      fail($sformatf("drain_race: %0d of %0d late cells neither released nor counted once in WINDOW_DROP_COUNT",
                     outcomes[2], trials));
    if (outcomes[3] != 0)
      fail($sformatf("drain_race: %0d of %0d contexts advanced after ctx_idle rose", outcomes[3], trials));
    configure_gap_timeout(1024);
    quiesce("drain_race");
    check_stack_counters("drain_race", 1'b1, 1'b0);
    check_top_counters("drain_race", window_drops, 0);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // ==========================================================================
  // test=hazards: ten of the runs above in turn, each from its own start-up
  // ==========================================================================
  // The sign-off list holds at most twelve runs, so these share one. Each run's
  // start-up resets the design and the model, and the bench's own counts and
  // the gap timeout that a run changed are set back. stop_go stops
  // egress_ready 25 times here.
  task automatic test_hazards();
    int timeout = gap_timeout;
    watchdog_ns = 400000.0;
    /*verilator unroll_disable*/
    for (int part = 0; part < 10; part++) begin
      gap_timeout = timeout;
      skip_total = 0;
      release_total = 0;
      case (part)
        0: test_drain_race();
        1: test_open_errors();
        2: test_skip_race();
        3: test_bank_burst();
        4: begin
          hazard_stops = 25;
          test_stop_go();
        end
        5: test_random_banks();
        6: test_refill();
        7: test_stack_runs();
        8: test_split();
        default: test_skew_refill();
      endcase
    end
  endtask

  initial begin : watchdog
    wait (clocks_configured);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : run
    real period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random32());
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, core_period_ns);
    case (test_name)
      "workload":     test_workload();
      "ppm":          test_ppm();
      "aligned":      test_aligned();
      "errors":       test_errors();
      "contexts":     test_contexts();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "reset_stack":  test_reset_stack();
      "reset_core":   test_reset_core();
      "reset_all":    test_reset_all();
      "latency":      test_latency();
      "skip_race":    test_skip_race();
      "bank_burst":   test_bank_burst();
      "stop_go":      test_stop_go();
      "random_banks": test_random_banks();
      "refill":       test_refill();
      "stack_runs":   test_stack_runs();
      "uneven":       test_uneven();
      "split":        test_split();
      "skew_refill":  test_skew_refill();
      "open_errors":  test_open_errors();
      "drain_race":   test_drain_race();
      "hazards":      test_hazards();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
