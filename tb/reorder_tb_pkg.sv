// ============================================================================
// reorder_tb_pkg.sv : testbench record codes, shared state and scoreboard
// ============================================================================
package reorder_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================
  localparam int STACKS          = 4;
  localparam int CONTEXTS        = 32;
  localparam int WINDOW          = 16;
  localparam int CELL_DATA_BITS  = 512;
  localparam int EGRESS_BITS     = 576;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_GAP_TIMEOUT  = 12'h008;
  localparam logic [11:0] REG_INT_STATUS   = 12'h010;
  localparam logic [11:0] REG_INT_MASK     = 12'h014;
  localparam logic [11:0] REG_LOSS         = 12'h020;
  localparam logic [11:0] REG_WINDOW_DROP  = 12'h024;
  localparam logic [11:0] REG_OPEN_ERROR   = 12'h028;
  localparam logic [11:0] REG_RELEASE      = 12'h02C;
  localparam logic [11:0] REG_CTX_OPEN     = 12'h030;
  localparam logic [11:0] REG_CTX_IDLE     = 12'h034;
  localparam logic [11:0] REG_STACK_BASE   = 12'h100;

  // Per-stack counter offsets
  localparam int STK_SEC_CORRECTED = 0;
  localparam int STK_DED_ERROR     = 1;
  localparam int STK_CRC_ERROR     = 2;
  localparam int STK_STALE_DROP    = 3;
  localparam int STK_SEQ_GAP       = 4;
  localparam int STK_OVERFLOW_DROP = 5;
  localparam int STK_HIGH_WATER    = 6;
  localparam int STK_REALIGN       = 7;

  // Interrupt status bits
  localparam int INT_OVERFLOW    = 0;
  localparam int INT_DED         = 1;
  localparam int INT_CRC         = 2;
  localparam int INT_LOSS        = 3;
  localparam int INT_WINDOW_DROP = 4;
  localparam int INT_OPEN_ERROR  = 5;
  localparam int INT_REALIGN     = 6;
  localparam int INT_STALE       = 7;

  localparam int GAP_TIMEOUT_RESET = 4096;

  function automatic logic [11:0] stack_register(int stack, int index);
    return REG_STACK_BASE + 12'(32 * stack + 4 * index);
  endfunction

  // Simulation time in whole picoseconds, for exact comparisons of edges
  function automatic longint time_ps(real time_ns);
    return longint'(time_ns * 1000.0);
  endfunction

  // ==========================================================================
  // Cell record
  // ==========================================================================
  typedef enum int {
    FAULT_NONE,
    FAULT_SEC_DATA,
    FAULT_SEC_CHECK,
    FAULT_DED,
    FAULT_CRC,
    FAULT_GAP,
    FAULT_DUPLICATE,
    FAULT_STALE
  } fault_t;

  typedef struct {
    int           context_id;
    int           epoch;
    int           sequence_number;
    int           sseq;
    int           stack;
    logic [511:0] data;
    logic [31:0]  descriptor;
    logic [31:0]  crc;
    realtime      issue_time;
    realtime      ready_time;
    realtime      last_beat_time;
    realtime      release_time;
    fault_t       fault;
    int           fault_beat;
    int           fault_bit_a;
    int           fault_bit_b;
    bit           is_copy;
    bit           may_be_lost;
    bit           uncounted;
    int           start_edge;
    int           sampled_edge;
    bit           late;
    bit           sent;
    bit           held;
    bit           released;
    bit           skipped;
    bit           checked;
  } cell_t;

  // ==========================================================================
  // Run state
  // ==========================================================================
  int           error_count;
  int           error_limit = 25;
  longint unsigned random_state = 64'h9E3779B97F4A7C15;
  realtime      core_period_ns = 0.6779;

  // Stack clocks, latency and stalls
  real          stack_period_ns [STACKS];
  real          stack_phase_ns [STACKS];
  real          stack_skew_ns [STACKS];
  realtime      stack_hold_until [STACKS];
  bit           stack_late [STACKS];
  real          base_latency_ns = 20.0;
  bit           clocks_configured;

  // Stack queues and PHY state
  int           stack_queue [STACKS][$];
  realtime      stack_last_ready [STACKS];
  bit           driver_busy [STACKS];
  int           stack_cells_sent [STACKS];
  int           stack_reset_length [STACKS];
  int           stack_reset_position [STACKS];
  bit           stack_reset_misframe [STACKS];
  int           stack_misframe_lost [STACKS] = '{40, 40, 40, 40};
  bit           stack_reset_pending [STACKS];
  bit           stack_reset_garbage [STACKS];
  int           stack_consecutive_bad [STACKS];
  int           stack_recent [STACKS][$];

  // Cell store
  cell_t        cell_store [int];
  int           next_cell_id;
  int           slot_id [CONTEXTS][4][64];

  // Context model, as the scheduler sees it
  typedef enum int {CTX_IDLE, CTX_OPEN, CTX_DRAINING} ctx_state_t;
  ctx_state_t   ctx_state [CONTEXTS];
  int           ctx_epoch [CONTEXTS];
  int           ctx_issued [CONTEXTS];
  int           ctx_advanced [CONTEXTS];
  realtime      ctx_advance_time [CONTEXTS];
  realtime      ctx_advance_before [CONTEXTS];
  int           ctx_opens [CONTEXTS];
  int           sseq_next [CONTEXTS][STACKS];
  logic [31:0]  ctx_open_drive;
  bit           ctx_valid_drive = 1'b1;
  int           advance_total;
  longint       core_cycle_count;
  longint       ctx_change_cycle [CONTEXTS];

  // Scheduler knobs
  typedef enum int {SCHEDULE_RANDOM, SCHEDULE_ALIGNED} schedule_t;
  bit           schedule_enable;
  schedule_t    schedule_mode;
  logic [31:0]  schedule_mask = '1;
  int           schedule_window = WINDOW;
  int           stack_queue_limit = 12;
  int           schedule_pointer;
  int           stack_pointer;
  int           stack_mask = 4'hF;
  int           header_route_stack = -1;
  int           percent_sec;
  int           percent_ded;
  int           percent_crc;
  int           percent_gap;
  int           percent_duplicate;
  int           percent_stale;
  int           issued_total;
  int           schedule_percent = 100;
  int           schedule_backlog;
  int           schedule_backlog_limit;
  bit           open_cell_limit_on;
  int           open_cell_limit [CONTEXTS];
  real          latency_spread_ns;
  bit           loss_check_deferred;

  // Core reset control
  int           core_reset_request;
  bit           core_in_reset;
  bit           core_reset_trigger;
  logic [31:0]  ctx_open_after_reset = '0;
  int           core_reset_count;
  longint       partitions_running_ps = -1;
  int           running_edge_offset_ps [STACKS];

  // Egress sink
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_BURSTS, READY_TOGGLE, READY_NEVER} ready_t;
  ready_t       ready_mode = READY_ALWAYS;
  int           ready_percent = 50;
  int           ready_low_cycles = 200;
  int           ready_high_cycles = 300;

  // Register bus requests, served in order by the master
  typedef enum int {BUS_TRANSFER, BUS_RESET, BUS_RESET_THEN_TRANSFER, BUS_READ_PAIR} bus_kind_t;
  typedef struct {
    bus_kind_t    kind;
    bit           write;
    logic [11:0]  address;
    logic [31:0]  data;
    logic [2:0]   size;
    int           reset_cycle;
    bit           reset_core;
    int           length;
    logic [11:0]  second_address;
  } bus_request_t;
  bus_request_t bus_requests [$];
  int           bus_issued;
  int           bus_completed;
  logic [31:0]  bus_read_data;
  logic [31:0]  bus_read_data_second;
  bit           bus_error;
  int           bus_cycles;

  // Scoreboard
  int           sb_head [CONTEXTS][4];
  int           sb_released [CONTEXTS][4];
  int           sb_skipped [CONTEXTS][4];
  int           release_total;
  int           skip_total;
  realtime      release_times [$];
  bit           record_release_times;
  realtime      last_release_time;

  // Sequence check model, counters per stack
  int           model_epoch [CONTEXTS];
  int           model_expected [STACKS][CONTEXTS];
  int           expect_sec [STACKS];
  int           expect_ded [STACKS];
  int           expect_crc [STACKS];
  int           expect_stale [STACKS];
  int           expect_gap [STACKS];

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Random numbers (xorshift, same stream in every simulator)
  // ==========================================================================
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++)
      value[32*k +: 32] = random32();
    return value;
  endfunction

  // ==========================================================================
  // Hsiao (72,64) and CRC-32
  // ==========================================================================
  logic [7:0] hsiao_column [64];

  function automatic void init_codes();
    int n = 0;
    /*verilator unroll_disable*/
    for (int v = 0; v < 256; v++)
      if ($countones(8'(v)) == 3) begin
        hsiao_column[n] = 8'(v);
        n++;
      end
    /*verilator unroll_disable*/
    for (int v = 0; v < 256; v++)
      if ($countones(8'(v)) == 5 && n < 64) begin
        hsiao_column[n] = 8'(v);
        n++;
      end
  endfunction

  function automatic logic [7:0] hsiao_check(logic [63:0] data);
    logic [7:0] check = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++)
      if (data[i])
        check ^= hsiao_column[i];
    return check;
  endfunction

  function automatic logic [15:0] beat_check(logic [127:0] data);
    return {hsiao_check(data[127:64]), hsiao_check(data[63:0])};
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
    crc ^= {24'h0, value};
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] cell_crc(logic [31:0] descriptor, logic [511:0] data);
    logic [31:0] crc = 32'hFFFFFFFF;
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++)
      crc = crc32_byte(crc, descriptor[8*k +: 8]);
    /*verilator unroll_disable*/
    for (int k = 0; k < 64; k++)
      crc = crc32_byte(crc, data[8*k +: 8]);
    return ~crc;
  endfunction

  // Known answers of both codes, so that a broken bench model fails first
  function automatic void check_codes();
    string text = "123456789";
    logic [31:0] crc = 32'hFFFFFFFF;
    /*verilator unroll_disable*/
    for (int k = 0; k < text.len(); k++)
      crc = crc32_byte(crc, text[k]);
    if (~crc != 32'hCBF43926)
      fail($sformatf("bench CRC-32 check value %08h", ~crc));
    if (hsiao_column[0] != 8'h07 || hsiao_column[55] != 8'hE0 || hsiao_column[56] != 8'h1F || hsiao_column[63] != 8'h57)
      fail("bench Hsiao columns");
  endfunction

  function automatic logic [31:0] make_descriptor(int context_id, int cseq, int epoch, int sseq,
                                                  int byte_count, bit first, bit last, int traffic_class);
    logic [31:0] descriptor;
    descriptor[4:0]   = 5'(context_id);
    descriptor[10:5]  = 6'(cseq);
    descriptor[12:11] = 2'(epoch);
    descriptor[20:13] = 8'(sseq);
    descriptor[26:21] = 6'(byte_count);
    descriptor[27]    = first;
    descriptor[28]    = last;
    descriptor[31:29] = 3'(traffic_class);
    return descriptor;
  endfunction

  // Beat b of a record as it appears at the pins, faults applied
  function automatic void cell_beat(input cell_t record, input int beat,
                                    output logic [127:0] data, output logic [15:0] check,
                                    output logic [15:0] header);
    data = record.data[128*beat +: 128];
    check = beat_check(data);
    case (beat)
      0: header = record.descriptor[15:0];
      1: header = record.descriptor[31:16];
      2: header = record.crc[15:0];
      default: header = record.crc[31:16];
    endcase
    if (beat != record.fault_beat)
      return;
    case (record.fault)
      FAULT_SEC_DATA:  data[record.fault_bit_a] = ~data[record.fault_bit_a];
      FAULT_SEC_CHECK: check[record.fault_bit_a] = ~check[record.fault_bit_a];
      FAULT_DED: begin
        // bits 0..63 data, 64..71 check, of one half
        /*verilator unroll_disable*/
        for (int k = 0; k < 2; k++) begin
          int bit_index = (k == 0) ? record.fault_bit_a : record.fault_bit_b;
          int half = record.fault_bit_b >= 72 ? 1 : 0;
          bit_index = bit_index % 72;
          if (bit_index < 64)
            data[64*half + bit_index] = ~data[64*half + bit_index];
          else
            check[8*half + bit_index - 64] = ~check[8*half + bit_index - 64];
        end
      end
      FAULT_CRC: begin
        if (record.fault_bit_b == 0)
          header[record.fault_bit_a % 16] = ~header[record.fault_bit_a % 16];
        else begin
          data[record.fault_bit_a % 128] = ~data[record.fault_bit_a % 128];
          check = beat_check(data);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic logic [575:0] expected_egress(cell_t record);
    return {cell_crc(record.descriptor, record.data), record.descriptor, record.data};
  endfunction

  // ==========================================================================
  // Scheduler model
  // ==========================================================================
  function automatic void reset_model();
    /*verilator unroll_disable*/
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_state[c] = CTX_IDLE;
      ctx_epoch[c] = 0;
      ctx_issued[c] = 0;
      ctx_advanced[c] = 0;
      model_epoch[c] = 0;
      /*verilator unroll_disable*/
      for (int s = 0; s < STACKS; s++) begin
        sseq_next[c][s] = 0;
        model_expected[s][c] = 0;
      end
      /*verilator unroll_disable*/
      for (int e = 0; e < 4; e++) begin
        sb_head[c][e] = 0;
        sb_released[c][e] = 0;
        sb_skipped[c][e] = 0;
        /*verilator unroll_disable*/
        for (int q = 0; q < 64; q++)
          slot_id[c][e][q] = -1;
      end
    end
    ctx_open_drive = '0;
  endfunction

  function automatic void clear_expected_counters();
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      expect_sec[s] = 0;
      expect_ded[s] = 0;
      expect_crc[s] = 0;
      expect_stale[s] = 0;
      expect_gap[s] = 0;
    end
  endfunction

  // Open and close take effect at the next ctx_valid edge
  function automatic void open_context(int c);
    if (ctx_state[c] != CTX_IDLE)
      fail($sformatf("bench opened context %0d while not idle", c));
    ctx_state[c] = CTX_OPEN;
    ctx_epoch[c] = (ctx_epoch[c] + 1) % 4;
    model_epoch[c] = ctx_epoch[c];
    ctx_opens[c]++;
    ctx_issued[c] = 0;
    ctx_advanced[c] = 0;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++) begin
      sseq_next[c][s] = 0;
      model_expected[s][c] = 0;
    end
    sb_head[c][ctx_epoch[c]] = 0;
    sb_released[c][ctx_epoch[c]] = 0;
    sb_skipped[c][ctx_epoch[c]] = 0;
    /*verilator unroll_disable*/
    for (int q = 0; q < 64; q++)
      slot_id[c][ctx_epoch[c]][q] = -1;
    ctx_open_drive[c] = 1'b1;
    ctx_change_cycle[c] = core_cycle_count;
  endfunction

  function automatic void close_context(int c);
    if (ctx_state[c] == CTX_OPEN)
      ctx_state[c] = CTX_DRAINING;
    ctx_open_drive[c] = 1'b0;
    ctx_change_cycle[c] = core_cycle_count;
  endfunction

  function automatic int outstanding(int c);
    return ctx_issued[c] - ctx_advanced[c];
  endfunction

  function automatic int make_cell(int c, int s, int sequence_number, int epoch, int sseq);
    cell_t record;
    int id = next_cell_id;
    next_cell_id++;
    record.context_id = c;
    record.epoch = epoch;
    record.sequence_number = sequence_number;
    record.sseq = sseq;
    record.stack = s;
    record.data = random_data();
    record.descriptor = make_descriptor(c, sequence_number % 64, epoch, sseq, random_range(0, 63),
                                      random_percent(30), random_percent(30), random_range(0, 7));
    record.crc = cell_crc(record.descriptor, record.data);
    record.issue_time = $realtime;
    record.ready_time = $realtime + base_latency_ns + stack_skew_ns[s];
    if (latency_spread_ns > 0.0)
      record.ready_time += real'(random_range(0, int'(latency_spread_ns * 1000.0))) / 1000.0;
    if (record.ready_time < stack_last_ready[s])
      record.ready_time = stack_last_ready[s];
    stack_last_ready[s] = record.ready_time;
    record.fault = FAULT_NONE;
    record.fault_beat = -1;
    record.is_copy = 0;
    record.may_be_lost = 0;
    record.uncounted = 0;
    record.start_edge = 0;
    record.sampled_edge = 0;
    record.late = 0;
    record.sent = 0;
    record.held = 0;
    record.released = 0;
    record.skipped = 0;
    record.checked = 0;
    cell_store[id] = record;
    return id;
  endfunction

  // Beat and bits of a fault, drawn at random
  function automatic void draw_fault_bits(int id, fault_t fault);
    cell_store[id].fault = fault;
    case (fault)
      FAULT_SEC_DATA: begin
        cell_store[id].fault_beat = random_range(0, 3);
        cell_store[id].fault_bit_a = random_range(0, 127);
      end
      FAULT_SEC_CHECK: begin
        cell_store[id].fault_beat = random_range(0, 3);
        cell_store[id].fault_bit_a = random_range(0, 15);
      end
      FAULT_DED: begin
        int half = random_range(0, 1);
        int first = random_range(0, 71);
        int second = (first + random_range(1, 71)) % 72;
        if (random_percent(50)) begin
          first = random_range(64, 71);
          second = 64 + (first - 64 + random_range(1, 7)) % 8;
        end
        cell_store[id].fault_beat = random_range(0, 3);
        cell_store[id].fault_bit_a = first;
        cell_store[id].fault_bit_b = second + 72 * half;
        cell_store[id].may_be_lost = 1;
      end
      FAULT_CRC: begin
        cell_store[id].fault_beat = random_range(0, 3);
        cell_store[id].fault_bit_a = random_range(0, 127);
        cell_store[id].fault_bit_b = random_range(0, 1);
        cell_store[id].may_be_lost = 1;
      end
      FAULT_GAP: cell_store[id].may_be_lost = 1;
      default: ;
    endcase
  endfunction

  // Issue the next sequence_number number of context c on stack s
  function automatic int issue_cell(int c, int s, fault_t fault);
    int id;
    int sequence_number = ctx_issued[c];
    int epoch = ctx_epoch[c];
    id = make_cell(c, s, sequence_number, epoch, sseq_next[c][s]);
    ctx_issued[c]++;
    sseq_next[c][s] = (sseq_next[c][s] + 1) % 256;
    slot_id[c][epoch][sequence_number % 64] = id;
    issued_total++;
    draw_fault_bits(id, fault);
    if (loss_check_deferred)
      cell_store[id].may_be_lost = 1'b1;
    if (stack_late[s]) begin
      cell_store[id].late = 1'b1;
      cell_store[id].may_be_lost = 1'b1;
    end
    if (fault != FAULT_GAP)
      stack_queue[s].push_back(id);
    if (fault == FAULT_DUPLICATE || fault == FAULT_STALE) begin
      int copy_id;
      int copy_sseq = cell_store[id].sseq;
      int copy_epoch = epoch;
      if (fault == FAULT_STALE) begin
        if (random_percent(50))
          copy_epoch = (epoch + 3) % 4;
        else
          copy_sseq = (copy_sseq + 256 - random_range(1, 100)) % 256;
      end
      copy_id = make_cell(c, s, sequence_number, copy_epoch, copy_sseq);
      cell_store[copy_id].data = cell_store[id].data;
      cell_store[copy_id].descriptor = make_descriptor(c, sequence_number % 64, copy_epoch, copy_sseq,
                                                       int'(cell_store[id].descriptor[26:21]),
                                                       cell_store[id].descriptor[27], cell_store[id].descriptor[28],
                                                       int'(cell_store[id].descriptor[31:29]));
      cell_store[copy_id].crc = cell_crc(cell_store[copy_id].descriptor, cell_store[copy_id].data);
      cell_store[copy_id].is_copy = 1;
      cell_store[copy_id].may_be_lost = 1;
      stack_queue[s].push_back(copy_id);
    end
    return id;
  endfunction

  // Fault drawn by the scheduler, never four failing cells in a row on one stack
  function automatic fault_t draw_fault(int s);
    int roll = random_range(0, 99);
    int limit = 0;
    limit += percent_sec;
    if (roll < limit)
      return random_percent(50) ? FAULT_SEC_DATA : FAULT_SEC_CHECK;
    limit += percent_ded;
    if (roll < limit && stack_consecutive_bad[s] == 0) begin
      stack_consecutive_bad[s] = 3;
      return FAULT_DED;
    end
    limit += percent_crc;
    if (roll < limit && stack_consecutive_bad[s] == 0) begin
      stack_consecutive_bad[s] = 3;
      return FAULT_CRC;
    end
    limit += percent_gap;
    if (roll < limit)
      return FAULT_GAP;
    limit += percent_duplicate;
    if (roll < limit)
      return FAULT_DUPLICATE;
    limit += percent_stale;
    if (roll < limit)
      return FAULT_STALE;
    if (stack_consecutive_bad[s] > 0)
      stack_consecutive_bad[s]--;
    return FAULT_NONE;
  endfunction

  // Sequence check as the specification states it, run when the last beat is at the pin
  function automatic void model_sequence_check(int id);
    cell_t record = cell_store[id];
    int s = record.stack;
    int c = record.context_id;
    int distance;
    if (record.uncounted)
      return;
    case (record.fault)
      FAULT_SEC_DATA, FAULT_SEC_CHECK: expect_sec[s]++;
      FAULT_DED: begin
        expect_ded[s]++;
        return;
      end
      FAULT_CRC: begin
        expect_crc[s]++;
        return;
      end
      default: ;
    endcase
    distance = (record.sseq - model_expected[s][c] + 256) % 256;
    if (record.epoch != model_epoch[c] || distance >= 128) begin
      expect_stale[s]++;
      return;
    end
    if (distance != 0)
      expect_gap[s]++;
    model_expected[s][c] = (record.sseq + 1) % 256;
    cell_store[id].checked = 1;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  function automatic void scoreboard_release(logic [575:0] egress);
    logic [31:0] descriptor = egress[543:512];
    int c = int'(descriptor[4:0]);
    int q = int'(descriptor[10:5]);
    int e = int'(descriptor[12:11]);
    int head = sb_head[c][e];
    int offset = (q - head % 64 + 64) % 64;
    int id;
    if (offset >= WINDOW) begin
      fail($sformatf("egress context %0d epoch %0d cseq %0d is %0d past the head %0d (out of order or repeated)",
                     c, e, q, offset, head % 64));
      return;
    end
    id = slot_id[c][e][q];
    if (id < 0 || cell_store[id].sequence_number != head + offset) begin
      fail($sformatf("egress context %0d epoch %0d cseq %0d sseq %0d: no such cell outstanding (head %0d, slot holds %0d)",
                     c, e, q, int'(descriptor[20:13]), head, id < 0 ? -1 : cell_store[id].sequence_number));
      return;
    end
    if (cell_store[id].released) begin
      fail($sformatf("egress context %0d cseq %0d released twice", c, q));
      return;
    end
    if (!cell_store[id].sent)
      fail($sformatf("egress context %0d cseq %0d released but never sent", c, q));
    if (egress !== expected_egress(cell_store[id])) begin
      logic [575:0] expected = expected_egress(cell_store[id]);
      fail($sformatf("egress context %0d cseq %0d stack %0d: data %0s descriptor %08h/%08h crc %08h/%08h",
                     c, q, cell_store[id].stack,
                     (egress[511:0] === expected[511:0]) ? "ok" : "differs",
                     egress[543:512], expected[543:512], egress[575:544], expected[575:544]));
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < offset; k++) begin
      int skipped_id = slot_id[c][e][(head + k) % 64];
      if (skipped_id < 0 || !cell_store[skipped_id].may_be_lost)
        fail($sformatf("context %0d epoch %0d cseq %0d skipped, though it was sent intact (stack %0d)",
                       c, e, (head + k) % 64, skipped_id < 0 ? -1 : cell_store[skipped_id].stack));
      if (skipped_id >= 0)
        cell_store[skipped_id].skipped = 1;
      sb_skipped[c][e]++;
      skip_total++;
    end
    cell_store[id].released = 1;
    cell_store[id].release_time = $realtime;
    sb_released[c][e]++;
    sb_head[c][e] = head + offset + 1;
    release_total++;
    last_release_time = $realtime;
    if (record_release_times)
      release_times.push_back($realtime);
    if (e == ctx_epoch[c] && sb_released[c][e] + sb_skipped[c][e] > ctx_advanced[c])
      fail($sformatf("context %0d: %0d cells released or skipped but only %0d advances reported",
                     c, sb_released[c][e] + sb_skipped[c][e], ctx_advanced[c]));
  endfunction

  // Every issued record is released, or lost where the bench allowed it
  function automatic void scoreboard_final(output int unreleased_allowed);
    unreleased_allowed = 0;
    foreach (cell_store[id]) begin
      if (cell_store[id].is_copy || cell_store[id].released)
        continue;
      if (cell_store[id].may_be_lost)
        unreleased_allowed++;
      else
        fail($sformatf("context %0d epoch %0d cseq %0d (stack %0d, sseq %0d) was never released",
                       cell_store[id].context_id, cell_store[id].epoch, cell_store[id].sequence_number % 64,
                       cell_store[id].stack, cell_store[id].sseq));
    end
  endfunction

  // Late cells that were skipped come back as window drops
  function automatic int late_cells_not_released();
    int count = 0;
    foreach (cell_store[id])
      if (cell_store[id].late && !cell_store[id].released && cell_store[id].sent && !cell_store[id].is_copy
          && cell_store[id].fault == FAULT_NONE)
        count++;
    return count;
  endfunction

  // Forget every record after a core reset, which discards them
  function automatic void forget_cells_in_flight();
    foreach (cell_store[id])
      if (!cell_store[id].released)
        cell_store[id].may_be_lost = 1;
    /*verilator unroll_disable*/
    for (int s = 0; s < STACKS; s++)
      stack_queue[s].delete();
  endfunction

endpackage
