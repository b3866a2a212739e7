// ============================================================================
// event_counter.sv : clock-gated event counter, cleared by write
// ============================================================================
module event_counter #(
  parameter int WIDTH    = 16,
  parameter bit SATURATE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             increment,
  input  logic             clear,
  output logic [WIDTH-1:0] count
);

  // The count is kept in 8-bit segments. A registered flag marks each lower
  // segment that is all ones, so a carry never ripples through more than one
  // segment in a core cycle.
  localparam int SEGMENT  = 8;
  localparam int SEGMENTS = WIDTH / SEGMENT;

  logic [SEGMENTS-2:0] segment_full;
  logic [SEGMENTS-1:0] carry_in;
  logic                saturated;
  logic                enable;
  logic                gated_clk;

  // Carries into each segment
  assign carry_in[0] = 1'b1;

  for (genvar k = 1; k < SEGMENTS; k++) begin : g_carry
    assign carry_in[k] = &segment_full[k-1:0];
  end

  // Clock gate
  assign saturated = SATURATE && (&segment_full) && (&count[WIDTH-1 -: SEGMENT]);
  assign enable    = !rst_n || clear || (increment && !saturated);

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // The gate opens only to reset, clear or count, so the registers have no
  // hold path. An increment in the cycle of a clear is counted after it.
  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        count[k*SEGMENT +: SEGMENT] <= '0;
      end else if (clear) begin
        count[k*SEGMENT +: SEGMENT] <= (k == 0) ? SEGMENT'(increment) : '0;
      end else if (carry_in[k]) begin
        count[k*SEGMENT +: SEGMENT] <= count[k*SEGMENT +: SEGMENT] + 1'b1;
      end
    end
  end

  for (genvar k = 0; k < SEGMENTS - 1; k++) begin : g_full
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        segment_full[k] <= 1'b0;
      end else if (clear) begin
        segment_full[k] <= 1'b0;
      end else if (carry_in[k]) begin
        segment_full[k] <= (count[k*SEGMENT +: SEGMENT] == {{(SEGMENT-1){1'b1}}, 1'b0});
      end
    end
  end

endmodule
