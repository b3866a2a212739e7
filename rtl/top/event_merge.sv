// ============================================================================
// event_merge.sv : several event pulses into one pulse stream
// ============================================================================
module event_merge #(
  parameter int WIDTH      = 16,
  parameter int EXTRA      = 2,
  parameter int COUNT_BITS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] events,
  input  logic [EXTRA-1:0] extra_events,
  output logic             pulse
);

  localparam int SUM_BITS     = COUNT_BITS + 2;
  localparam int ARRIVAL_BITS = $clog2(WIDTH + 1);
  localparam int EXTRA_BITS   = $clog2(EXTRA + 1);

  logic [COUNT_BITS-1:0]   pending;
  logic                    leaving;
  logic [ARRIVAL_BITS-1:0] arrivals;
  logic [ARRIVAL_BITS-1:0] arrived;
  logic [EXTRA_BITS-1:0]   extra;
  logic [EXTRA_BITS-1:0]   extra_arrived;
  logic [SUM_BITS-1:0]     total;

  always_comb begin
    arrivals = '0;
    for (int index = 0; index < WIDTH; index++) begin
      arrivals = arrivals + ARRIVAL_BITS'(events[index]);
    end
    extra = '0;
    for (int index = 0; index < EXTRA; index++) begin
      extra = extra + EXTRA_BITS'(extra_events[index]);
    end
  end

  // Both groups of events are summed a cycle ahead of the count, each on
  // its own. One pending event leaves each cycle, and the count saturates.
  assign leaving = pending != '0;
  assign total   = SUM_BITS'(pending) + SUM_BITS'(arrived) + SUM_BITS'(extra_arrived) - SUM_BITS'(leaving);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived       <= '0;
      extra_arrived <= '0;
      pending       <= '0;
      pulse         <= 1'b0;
    end else begin
      arrived       <= arrivals;
      extra_arrived <= extra;
      pending       <= (total > SUM_BITS'({COUNT_BITS{1'b1}})) ? {COUNT_BITS{1'b1}} : total[COUNT_BITS-1:0];
      pulse         <= leaving;
    end
  end

endmodule
