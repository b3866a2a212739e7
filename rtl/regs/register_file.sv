// ============================================================================
// register_file.sv : AHB-Lite register file and its core crossing
// ============================================================================
module register_file
  import reorder_pkg::*;
(
  // AHB-Lite slave
  input  logic                   hclk,
  input  logic                   ahb_hresetn,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  // The sequential bit of htrans and the upper write data are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic                   ahb_irq,

  // Core clock and reset
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // Configuration
  output logic                   cfg_release_enable,
  output logic                   cfg_skip_enable,
  output logic [15:0]            cfg_gap_timeout,

  // Events
  input  logic [STACKS-1:0]      evt_sec_corrected,
  input  logic [STACKS-1:0]      evt_ded_error,
  input  logic [STACKS-1:0]      evt_crc_error,
  input  logic [STACKS-1:0]      evt_stale_drop,
  input  logic [STACKS-1:0]      evt_seq_gap,
  input  logic [STACKS-1:0]      evt_overflow_drop,
  input  logic [STACKS-1:0]      evt_realign,
  input  logic [STACKS-1:0][6:0] evt_fill_level,
  input  logic                   evt_loss,
  input  logic                   evt_window_drop,
  input  logic                   evt_open_error,
  input  logic                   evt_release,
  input  logic [CONTEXTS-1:0]    ctx_open_state,
  input  logic [CONTEXTS-1:0]    ctx_idle_state,

  // Scan
  input  logic                   scan_en
);

  localparam logic [31:0] ID_VALUE = 32'h524F_4200 | 32'(WINDOW_BANKS);

  // ==========================================================================
  // Reset crossings
  // ==========================================================================
  // The core reset is registered once, because the port leaves half a cycle
  // for a net that reaches every core register. The hclk end watches the
  // registered copy, the one that the core registers obey.
  logic core_rst_n;
  logic core_ready;
  logic ahb_reset_core_n;
  logic crossing_rst_n;

  logic ahb_rst_n;

  always_ff @(posedge clk_core) begin
    core_rst_n <= rst_core_n;
  end

  // The AHB reset is registered on hclk before it crosses, because the port
  // uses most of the hclk period outside and the crossing has 600 ps.
  always_ff @(posedge hclk) begin
    ahb_rst_n <= ahb_hresetn;
  end

  // Neither synchronizer is reset, so each shows the other side's reset
  // state from the first cycle after its own reset ends.
  sync_cell u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_ready)
  );

  sync_cell u_ahb_reset_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (ahb_rst_n),
    .sync_out (ahb_reset_core_n)
  );

  assign crossing_rst_n = core_rst_n && ahb_reset_core_n;

  // ==========================================================================
  // Address decode
  // ==========================================================================
  logic       transfer;
  logic       word_access;
  logic       top_page;
  logic       stack_page;
  logic [3:0] word_index;
  logic       top_core_register;
  logic       id_register;
  logic       core_register;
  logic       bad_access;

  assign transfer    = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word_access = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign top_page    = (ahb_haddr[11:6] == 6'b000000);
  assign stack_page  = (ahb_haddr[11:7] == 5'b00010);
  assign word_index  = ahb_haddr[5:2];

  always_comb begin
    unique case (word_index)
      4'h1, 4'h2, 4'h4, 4'h5:             top_core_register = 1'b1;
      4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD: top_core_register = 1'b1;
      default:                            top_core_register = 1'b0;
    endcase
  end

  assign id_register   = top_page && (word_index == 4'h0);
  assign core_register = (top_page && top_core_register) || stack_page;
  assign bad_access    = !word_access || !(id_register || core_register) || (core_register && !core_ready);

  // ==========================================================================
  // Slave state
  // ==========================================================================
  // The encoding is {hreadyout, hresp, request}, so the bus outputs and the
  // crossing request come straight from flops.
  typedef enum logic [2:0] {
    SLAVE_IDLE         = 3'b100,
    SLAVE_ERROR_FIRST  = 3'b010,
    SLAVE_ERROR_SECOND = 3'b110,
    SLAVE_START        = 3'b000,
    SLAVE_WAIT         = 3'b001
  } slave_state_t;

  slave_state_t slave_state;
  slave_state_t state_next;
  logic         acknowledge_sync;
  logic         accept;
  logic         start_request;
  logic         complete;

  // A new request waits for the acknowledge of the last one to return low
  assign accept        = ahb_hresetn && ahb_hreadyout && transfer;
  assign start_request = ahb_hresetn && (slave_state == SLAVE_START) && core_ready && !acknowledge_sync;
  assign complete      = (slave_state == SLAVE_WAIT) && core_ready && acknowledge_sync;

  always_comb begin
    state_next = slave_state;
    unique case (slave_state)
      SLAVE_IDLE, SLAVE_ERROR_SECOND: begin
        if (!transfer) begin
          state_next = SLAVE_IDLE;
        end else if (bad_access) begin
          state_next = SLAVE_ERROR_FIRST;
        end else if (!core_register) begin
          state_next = SLAVE_IDLE;
        end else if (ahb_hwrite || acknowledge_sync) begin
          state_next = SLAVE_START;
        end else begin
          state_next = SLAVE_WAIT;
        end
      end
      SLAVE_ERROR_FIRST: begin
        state_next = SLAVE_ERROR_SECOND;
      end
      SLAVE_START: begin
        if (!core_ready) begin
          state_next = SLAVE_ERROR_FIRST;
        end else if (!acknowledge_sync) begin
          state_next = SLAVE_WAIT;
        end
      end
      SLAVE_WAIT: begin
        // A core reset ends the wait with an error, whatever the core end did
        if (!core_ready) begin
          state_next = SLAVE_ERROR_FIRST;
        end else if (acknowledge_sync) begin
          state_next = SLAVE_IDLE;
        end
      end
      default: begin
        state_next = SLAVE_IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      slave_state <= SLAVE_IDLE;
    end else begin
      slave_state <= state_next;
    end
  end

  assign ahb_hreadyout = slave_state[2];
  assign ahb_hresp     = slave_state[1];

  // ==========================================================================
  // Request fields, hclk end
  // ==========================================================================
  // These hold while the request is high and are never reset, so a reset of
  // either side cannot change them under a capture in flight. No register
  // takes more than 16 bits of write data.
  logic        request;
  logic [5:0]  request_address;
  logic        request_write;
  logic [15:0] request_data;
  logic        request_data_clk;

  assign request = slave_state[0];

  always_ff @(posedge hclk) begin
    if (accept) begin
      request_address <= {ahb_haddr[8], ahb_haddr[6:2]};
      request_write   <= ahb_hwrite;
    end
  end

  clock_gate u_request_data_gate (
    .clk       (hclk),
    .enable    (start_request),
    .scan_en   (scan_en),
    .gated_clk (request_data_clk)
  );

  always_ff @(posedge request_data_clk) begin
    request_data <= ahb_hwdata[15:0];
  end

  // ==========================================================================
  // Core end of the crossing
  // ==========================================================================
  logic        request_sync;
  logic        pending;
  logic        acknowledge;
  logic        capture;
  logic        capture_clk;
  logic [5:0]  core_address;
  logic        core_write;
  logic [15:0] core_write_data;
  logic [31:0] register_data;
  logic        read_data_clk;
  logic [31:0] core_read_data;

  sync_cell u_request_sync (
    .clk      (clk_core),
    .rst_n    (crossing_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Capture, then access one cycle later, then hold the acknowledge until the request falls
  assign capture = request_sync && !acknowledge && !pending;

  always_ff @(posedge clk_core) begin
    if (!crossing_rst_n) begin
      pending     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      pending     <= capture;
      acknowledge <= pending || (acknowledge && request_sync);
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk_core),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_address    <= request_address;
    core_write      <= request_write;
    core_write_data <= request_data;
  end

  // Read data holds from the access until the next capture, so the hclk end
  // samples it stable once it sees the acknowledge.
  clock_gate u_read_data_gate (
    .clk       (clk_core),
    .enable    (pending && !core_write),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    core_read_data <= register_data;
  end

  // ==========================================================================
  // Core registers
  // ==========================================================================
  logic interrupt_core;

  core_registers u_core_registers (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .scan_en            (scan_en),
    .access             (pending),
    .write              (core_write),
    .address            (core_address),
    .write_data         (core_write_data),
    .read_data          (register_data),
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
    .ctx_open_state     (ctx_open_state),
    .ctx_idle_state     (ctx_idle_state),
    .interrupt          (interrupt_core)
  );

  // ==========================================================================
  // hclk end of the crossing
  // ==========================================================================
  logic load_id;
  logic load_core;
  logic read_data_enable;
  logic hrdata_clk;

  sync_cell u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (ahb_hresetn),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  sync_cell u_interrupt_sync (
    .clk      (hclk),
    .rst_n    (ahb_hresetn),
    .async_in (interrupt_core),
    .sync_out (ahb_irq)
  );

  assign load_id          = accept && word_access && id_register && !ahb_hwrite;
  assign load_core        = complete && !request_write;
  assign read_data_enable = !ahb_hresetn || load_id || load_core;

  clock_gate u_hrdata_gate (
    .clk       (hclk),
    .enable    (read_data_enable),
    .scan_en   (scan_en),
    .gated_clk (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end else if (load_core) begin
      ahb_hrdata <= core_read_data;
    end else begin
      ahb_hrdata <= ID_VALUE;
    end
  end

endmodule
