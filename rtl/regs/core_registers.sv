// ============================================================================
// core_registers.sv : core-side control, interrupt and counter registers
// ============================================================================
module core_registers
  import reorder_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          scan_en,

  // One access a cycle from the crossing
  input  logic                          access,
  input  logic                          write,
  input  logic [5:0]                    address,
  input  logic [15:0]                   write_data,
  output logic [31:0]                   read_data,

  // Configuration
  output logic                          cfg_release_enable,
  output logic                          cfg_skip_enable,
  output logic [15:0]                   cfg_gap_timeout,

  // Events
  input  logic [STACKS-1:0]             evt_sec_corrected,
  input  logic [STACKS-1:0]             evt_ded_error,
  input  logic [STACKS-1:0]             evt_crc_error,
  input  logic [STACKS-1:0]             evt_stale_drop,
  input  logic [STACKS-1:0]             evt_seq_gap,
  input  logic [STACKS-1:0]             evt_overflow_drop,
  input  logic [STACKS-1:0]             evt_realign,
  input  logic [STACKS-1:0][6:0]        evt_fill_level,
  input  logic                          evt_loss,
  input  logic                          evt_window_drop,
  input  logic                          evt_open_error,
  input  logic                          evt_release,
  input  logic [CONTEXTS-1:0]           ctx_open_state,
  input  logic [CONTEXTS-1:0]           ctx_idle_state,

  // Interrupt request, registered for its synchronizer
  output logic                          interrupt
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  // address[5] selects the stack page, address[4:0] is the word index in it
  localparam logic [3:0] INDEX_CTRL          = 4'h1;
  localparam logic [3:0] INDEX_GAP_TIMEOUT   = 4'h2;
  localparam logic [3:0] INDEX_INT_STATUS    = 4'h4;
  localparam logic [3:0] INDEX_INT_MASK      = 4'h5;
  localparam logic [3:0] INDEX_LOSS          = 4'h8;
  localparam logic [3:0] INDEX_WINDOW_DROP   = 4'h9;
  localparam logic [3:0] INDEX_OPEN_ERROR    = 4'hA;
  localparam logic [3:0] INDEX_RELEASE       = 4'hB;
  localparam logic [3:0] INDEX_CTX_OPEN      = 4'hC;
  localparam logic [3:0] INDEX_CTX_IDLE      = 4'hD;

  localparam int         STACK_REGISTERS     = 8;
  localparam int         OFFSET_HIGH_WATER   = 6;

  localparam logic [15:0] GAP_TIMEOUT_RESET  = 16'd4096;

  // ==========================================================================
  // Event input registers
  // ==========================================================================
  // The partitions sit across the die, so every event is registered on entry.
  logic [STACKS-1:0]                      sec_corrected_event;
  logic [STACKS-1:0]                      ded_error_event;
  logic [STACKS-1:0]                      crc_error_event;
  logic [STACKS-1:0]                      stale_drop_event;
  logic [STACKS-1:0]                      seq_gap_event;
  logic [STACKS-1:0]                      overflow_drop_event;
  logic [STACKS-1:0]                      realign_event;
  logic [STACKS-1:0][6:0]                 fill_level;
  logic                                   loss_event;
  logic                                   window_drop_event;
  logic                                   open_error_event;
  logic                                   release_event;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sec_corrected_event <= '0;
      ded_error_event     <= '0;
      crc_error_event     <= '0;
      stale_drop_event    <= '0;
      seq_gap_event       <= '0;
      overflow_drop_event <= '0;
      realign_event       <= '0;
      fill_level          <= '0;
      loss_event          <= 1'b0;
      window_drop_event   <= 1'b0;
      open_error_event    <= 1'b0;
      release_event       <= 1'b0;
    end else begin
      sec_corrected_event <= evt_sec_corrected;
      ded_error_event     <= evt_ded_error;
      crc_error_event     <= evt_crc_error;
      stale_drop_event    <= evt_stale_drop;
      seq_gap_event       <= evt_seq_gap;
      overflow_drop_event <= evt_overflow_drop;
      realign_event       <= evt_realign;
      fill_level          <= evt_fill_level;
      loss_event          <= evt_loss;
      window_drop_event   <= evt_window_drop;
      open_error_event    <= evt_open_error;
      release_event       <= evt_release;
    end
  end

  // Stack events by register offset
  logic [STACKS-1:0][STACK_REGISTERS-1:0] stack_event;

  always_comb begin
    for (int s = 0; s < STACKS; s++) begin
      stack_event[s][0] = sec_corrected_event[s];
      stack_event[s][1] = ded_error_event[s];
      stack_event[s][2] = crc_error_event[s];
      stack_event[s][3] = stale_drop_event[s];
      stack_event[s][4] = seq_gap_event[s];
      stack_event[s][5] = overflow_drop_event[s];
      stack_event[s][6] = 1'b0;
      stack_event[s][7] = realign_event[s];
    end
  end

  // ==========================================================================
  // Write strobes
  // ==========================================================================
  logic                                   top_write;
  logic                                   stack_write;
  logic [STACKS-1:0][STACK_REGISTERS-1:0] stack_clear;

  assign top_write   = access && write && !address[5];
  assign stack_write = access && write && address[5];

  always_comb begin
    for (int s = 0; s < STACKS; s++) begin
      for (int r = 0; r < STACK_REGISTERS; r++) begin
        stack_clear[s][r] = stack_write && (address[4:3] == s[1:0]) && (address[2:0] == r[2:0]);
      end
    end
  end

  // ==========================================================================
  // Control and interrupt registers
  // ==========================================================================
  logic [7:0] int_status;
  logic [7:0] int_mask;
  logic [7:0] status_set;
  logic [7:0] status_clear;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cfg_release_enable <= 1'b1;
      cfg_skip_enable    <= 1'b1;
      cfg_gap_timeout    <= GAP_TIMEOUT_RESET;
      int_mask           <= '0;
    end else if (top_write) begin
      if (address[3:0] == INDEX_CTRL) begin
        cfg_release_enable <= write_data[0];
        cfg_skip_enable    <= write_data[1];
      end
      if (address[3:0] == INDEX_GAP_TIMEOUT) begin
        cfg_gap_timeout <= write_data[15:0];
      end
      if (address[3:0] == INDEX_INT_MASK) begin
        int_mask <= write_data[7:0];
      end
    end
  end

  // Status sources in bit order
  assign status_set[0] = |overflow_drop_event;
  assign status_set[1] = |ded_error_event;
  assign status_set[2] = |crc_error_event;
  assign status_set[3] = loss_event;
  assign status_set[4] = window_drop_event;
  assign status_set[5] = open_error_event;
  assign status_set[6] = |realign_event;
  assign status_set[7] = |stale_drop_event;

  // An event in the cycle of a write-one-to-clear keeps its bit set
  assign status_clear = (top_write && (address[3:0] == INDEX_INT_STATUS)) ? write_data[7:0] : '0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      int_status <= '0;
      interrupt  <= 1'b0;
    end else begin
      int_status <= (int_status & ~status_clear) | status_set;
      interrupt  <= |(int_status & int_mask);
    end
  end

  // ==========================================================================
  // Top counters
  // ==========================================================================
  logic [15:0] loss_count;
  logic [15:0] window_drop_count;
  logic [15:0] open_error_count;
  logic [31:0] release_count;

  event_counter #(.WIDTH(16), .SATURATE(1'b1)) u_loss_count (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .increment (loss_event),
    .clear     (top_write && (address[3:0] == INDEX_LOSS)),
    .count     (loss_count)
  );

  event_counter #(.WIDTH(16), .SATURATE(1'b1)) u_window_drop_count (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .increment (window_drop_event),
    .clear     (top_write && (address[3:0] == INDEX_WINDOW_DROP)),
    .count     (window_drop_count)
  );

  event_counter #(.WIDTH(16), .SATURATE(1'b1)) u_open_error_count (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .increment (open_error_event),
    .clear     (top_write && (address[3:0] == INDEX_OPEN_ERROR)),
    .count     (open_error_count)
  );

  event_counter #(.WIDTH(32), .SATURATE(1'b0)) u_release_count (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .increment (release_event),
    .clear     (top_write && (address[3:0] == INDEX_RELEASE)),
    .count     (release_count)
  );

  // ==========================================================================
  // Stack counters and high-water marks
  // ==========================================================================
  logic [STACKS-1:0][STACK_REGISTERS-1:0][15:0] stack_count;
  logic [STACKS-1:0][6:0]                       high_water;

  for (genvar s = 0; s < STACKS; s++) begin : g_stack
    for (genvar r = 0; r < STACK_REGISTERS; r++) begin : g_register
      if (r == OFFSET_HIGH_WATER) begin : g_high_water
        // A clear restarts the mark from the current fill level
        always_ff @(posedge clk_core) begin
          if (!rst_core_n) begin
            high_water[s] <= '0;
          end else if (stack_clear[s][r] || (fill_level[s] > high_water[s])) begin
            high_water[s] <= fill_level[s];
          end
        end

        assign stack_count[s][r] = {9'b0, high_water[s]};
      end else begin : g_counter
        event_counter #(.WIDTH(16), .SATURATE(1'b1)) u_count (
          .clk       (clk_core),
          .rst_n     (rst_core_n),
          .scan_en   (scan_en),
          .increment (stack_event[s][r]),
          .clear     (stack_clear[s][r]),
          .count     (stack_count[s][r])
        );
      end
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================
  always_comb begin
    read_data = '0;
    if (address[5]) begin
      read_data[15:0] = stack_count[address[4:3]][address[2:0]];
    end else begin
      unique case (address[3:0])
        INDEX_CTRL:        read_data[1:0]  = {cfg_skip_enable, cfg_release_enable};
        INDEX_GAP_TIMEOUT: read_data[15:0] = cfg_gap_timeout;
        INDEX_INT_STATUS:  read_data[7:0]  = int_status;
        INDEX_INT_MASK:    read_data[7:0]  = int_mask;
        INDEX_LOSS:        read_data[15:0] = loss_count;
        INDEX_WINDOW_DROP: read_data[15:0] = window_drop_count;
        INDEX_OPEN_ERROR:  read_data[15:0] = open_error_count;
        INDEX_RELEASE:     read_data       = release_count;
        INDEX_CTX_OPEN:    read_data       = ctx_open_state;
        INDEX_CTX_IDLE:    read_data       = ctx_idle_state;
        default:           read_data       = '0;
      endcase
    end
  end

endmodule
