// ============================================================================
// event_merge.sv : several event pulses into one pulse stream
// ============================================================================
module event_merge #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] events,
  output logic             pulse
);

  localparam int COUNT_BITS = 5;
  localparam int SUM_BITS   = COUNT_BITS + 2;

  logic [COUNT_BITS-1:0] pending;
  logic                  leaving;
  logic [SUM_BITS-1:0]   arrivals;
  logic [SUM_BITS-1:0]   total;

  always_comb begin
    arrivals = '0;
    for (int index = 0; index < WIDTH; index++) begin
      arrivals = arrivals + SUM_BITS'(events[index]);
    end
  end

  // One pending event leaves each cycle, and the count saturates
  assign leaving = pending != '0;
  assign total   = SUM_BITS'(pending) + arrivals - SUM_BITS'(leaving);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      pulse   <= 1'b0;
    end else begin
      pending <= (total > SUM_BITS'({COUNT_BITS{1'b1}})) ? {COUNT_BITS{1'b1}} : total[COUNT_BITS-1:0];
      pulse   <= leaving;
    end
  end

endmodule
