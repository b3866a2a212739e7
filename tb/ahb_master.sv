// ============================================================================
// ahb_master.sv : AHB-Lite master on hclk, with its reset
// ============================================================================
module ahb_master
  import reorder_tb_pkg::*;
(
  output logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int  HANG_CYCLES = 64;

  bit          reset_previous;
  logic        hreadyout_sampled;
  logic        hresp_sampled;
  logic [31:0] hrdata_sampled;
  int last_cycles;
  int reset_faults;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  initial begin : clock_generation
    realtime edge_time;
    hclk = 1'b0;
    wait (clocks_configured);
    edge_time = $realtime + 0.37;
    forever begin
      edge_time += HCLK_PERIOD_NS / 2.0;
      #(edge_time - $realtime);
      hclk = ~hclk;
    end
  end

  // ==========================================================================
  // Sampling and drive timing
  // ==========================================================================
  // In Verilator, the nonblocking assignments of a task that waits on an
  // edge take effect at once, in no fixed order against the slave's flops.
  // The bus is therefore driven a little after the rising edge, and the slave
  // is read from copies taken on the falling edge before it.
  always @(negedge hclk) begin
    hreadyout_sampled <= hreadyout;
    hresp_sampled <= hresp;
    hrdata_sampled <= hrdata;
  end

  task automatic next_edge();
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
  endtask

  // Outputs after a reset edge: ready and OKAY
  always @(posedge hclk) begin
    reset_previous <= !hresetn;
  end

  always @(negedge hclk) begin
    if (reset_previous && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      reset_faults++;
      if (reset_faults <= 3)
        fail($sformatf("AHB slave shows hreadyout %b hresp %b after an ahb_hresetn edge", hreadyout, hresp));
    end
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================
  task automatic address_phase(bit write, logic [11:0] address, logic [2:0] size);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= size;
  endtask

  // Data phase; a reset of either kind may be started in cycle reset_cycle.
  // With pipelined set, the address phase of a read of next_address is
  // offered throughout, and is taken by the edge that ends this transfer.
  task automatic data_phase(input bit write, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error,
                            input int reset_cycle, input bit reset_core, output bit abandoned,
                            input bit address_taken = 1'b0, input bit pipelined = 1'b0,
                            input logic [11:0] next_address = '0);
    int cycle = 0;
    int core_reset_cycle = -1;
    abandoned = 1'b0;
    error = 1'b0;
    read_data = 'x;
    if (!address_taken) begin
      next_edge();
      if (hreadyout_sampled !== 1'b1)
        fail("address phase offered while hreadyout was low");
    end
    if (pipelined) begin
      address_phase(1'b0, next_address, 3'd2);
    end else begin
      hsel <= 1'b0;
      htrans <= 2'b00;
    end
    if (write)
      hwdata <= write_data;
    forever begin
      if (cycle == reset_cycle) begin
        if (reset_core) begin
          core_reset_trigger = 1'b1;
          core_reset_cycle = cycle;
        end else begin
          abandoned = 1'b1;
          bus_reset(8, 1'b0, 1'b0, '0);
          return;
        end
      end
      next_edge();
      cycle++;
      if (hresp_sampled === 1'b1 && hreadyout_sampled === 1'b0) begin
        next_edge();
        cycle++;
        if (hresp_sampled !== 1'b1 || hreadyout_sampled !== 1'b1)
          fail("ERROR response not held for its second cycle");
        error = 1'b1;
        break;
      end
      if (hreadyout_sampled === 1'b1) begin
        if (hresp_sampled !== 1'b0)
          fail("ERROR response without its first cycle");
        read_data = hrdata_sampled;
        break;
      end
      if (hreadyout_sampled !== 1'b0)
        fail("hreadyout unknown");
      if (core_reset_cycle >= 0 && cycle - core_reset_cycle == HANG_CYCLES)
        fail($sformatf("AHB transfer still waits %0d hclk cycles after the core reset", HANG_CYCLES));
      if (cycle > 2000) begin
        fail("AHB transfer hangs");
        break;
      end
    end
    last_cycles = cycle;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          input logic [2:0] size, output logic [31:0] read_data, output bit error,
                          input int reset_cycle, input bit reset_core);
    bit abandoned;
    next_edge();
    address_phase(write, address, size);
    data_phase(write, write_data, read_data, error, reset_cycle, reset_core, abandoned);
  endtask

  // Two reads back to back, the second address phase in the data phase of the first
  task automatic read_pair(input logic [11:0] first_address, input logic [11:0] second_address,
                           output logic [31:0] first_data, output logic [31:0] second_data,
                           output bit error);
    bit first_error;
    bit second_error;
    bit abandoned;
    next_edge();
    address_phase(1'b0, first_address, 3'd2);
    data_phase(1'b0, '0, first_data, first_error, -1, 1'b0, abandoned, 1'b0, 1'b1, second_address);
    data_phase(1'b0, '0, second_data, second_error, -1, 1'b0, abandoned, 1'b1);
    error = first_error || second_error;
  endtask

  // ahb_hresetn low for exactly length edges; a transfer may follow in the first cycle after
  task automatic bus_reset(input int length, input bit access_after, input bit write,
                           input logic [11:0] address);
    next_edge();
    hresetn <= 1'b0;
    hsel <= 1'b0;
    htrans <= 2'b00;
    repeat (length) next_edge();
    hresetn <= 1'b1;
    if (access_after)
      address_phase(write, address, 3'd2);
  endtask

  // ==========================================================================
  // Request loop: the only caller of the tasks above
  // ==========================================================================
  initial begin : requests
    bus_request_t request;
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    forever begin
      wait (bus_requests.size() != 0);
      request = bus_requests.pop_front();
      read_data = '0;
      error = 1'b0;
      case (request.kind)
        BUS_RESET: bus_reset(request.length, 1'b0, 1'b0, '0);
        BUS_RESET_THEN_TRANSFER: begin
          bus_reset(request.length, 1'b1, request.write, request.address);
          data_phase(request.write, request.data, read_data, error, -1, 1'b0, abandoned);
        end
        BUS_READ_PAIR: read_pair(request.address, request.second_address, read_data, bus_read_data_second, error);
        default: transfer(request.write, request.address, request.data, request.size, read_data, error,
                          request.reset_cycle, request.reset_core);
      endcase
      bus_read_data = read_data;
      bus_error = error;
      bus_cycles = last_cycles;
      bus_completed++;
    end
  end

endmodule
