// ============================================================================
// header_store.sv : header macro with its write queue and read register
// ============================================================================
module header_store
  import reorder_pkg::*;
#(
  parameter int SOURCES = 4
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // Write queue: the pending header of each bank served, with its descriptor
  input  logic [SOURCES-1:0]                    pending,
  input  descriptor_t [SOURCES-1:0]             pending_descriptor,
  output logic [SOURCES-1:0]                    written,

  // Release read, and the release granted at the last edge
  input  logic                                    read_valid,
  input  logic [7:0]                              read_row,
  input  logic                                    hold_valid,
  input  logic [CONTEXT_BITS-1:0]                 hold_context,
  input  logic [3:0]                              hold_slot,

  // Read data
  output logic                                    read_data_valid,
  output logic [DESCRIPTOR_BITS-1:0]              read_data
);

  logic [SOURCES-1:0]         grant;
  logic [SOURCES-1:0]         next_mask;
  logic [SOURCES-1:0]         priority_mask;
  logic                       any_pending;
  logic                       write;
  descriptor_t                write_descriptor;
  logic [7:0]                 write_row;
  logic [DESCRIPTOR_BITS-1:0] macro_data;
  logic                       read_done;
  logic                       read_clock;

  descriptor_t [SOURCES-1:0] descriptor;
  logic [SOURCES-1:0]        source_held;

  // A header that matches a granted release not yet read waits
  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    assign descriptor[source]  = pending_descriptor[source];
    assign source_held[source] = hold_valid
                              && (descriptor[source].context_id == hold_context)
                              && (descriptor[source].cseq[3:0] == hold_slot);
  end

  // The pick looks at the pending headers only, so that the data select does not wait
  // for the hold compare. A picked header that matches a granted release not yet read
  // waits, and the queue waits with it for that cycle.
  round_robin_pick #(
    .WIDTH (SOURCES)
  ) u_pick (
    .request       (pending),
    .priority_mask (priority_mask),
    .grant         (grant),
    .any_request   (any_pending),
    .next_mask     (next_mask)
  );

  // A release read always wins the macro
  assign write   = any_pending && !read_valid && !(|(grant & source_held));
  assign written = write ? grant : '0;

  always_comb begin
    write_descriptor = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        write_descriptor = write_descriptor | descriptor[source];
      end
    end
  end

  assign write_row = {write_descriptor.context_id, write_descriptor.cseq[3:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (write) begin
      priority_mask <= next_mask;
    end
  end

  header_ram u_ram (
    .clk        (clk),
    .enable     (read_valid || write),
    .write      (write),
    .row        (read_valid ? read_row : write_row),
    .write_data (write_descriptor),
    .read_data  (macro_data)
  );

  // Read-data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done       <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_done       <= read_valid;
      read_data_valid <= read_done;
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

endmodule
