// ============================================================================
// round_robin_pick.sv : round-robin pick of one request
// ============================================================================
module round_robin_pick #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] priority_mask,
  output logic [WIDTH-1:0] grant,
  output logic             any_request,
  output logic [WIDTH-1:0] next_mask
);

  // Inclusive prefix OR in log2(WIDTH) levels
  function automatic logic [WIDTH-1:0] prefix_or(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    for (int distance = 1; distance < WIDTH; distance = distance * 2) begin
      result = result | (result << distance);
    end
    return result;
  endfunction

  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_prefix;
  logic [WIDTH-1:0] plain_prefix;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] plain_below;
  logic             any_masked;

  assign masked_request = request & priority_mask;
  assign masked_prefix  = prefix_or(masked_request);
  assign plain_prefix   = prefix_or(request);
  assign masked_below   = masked_prefix << 1;
  assign plain_below    = plain_prefix << 1;
  assign any_masked     = masked_prefix[WIDTH-1];
  assign any_request    = plain_prefix[WIDTH-1];

  // Requests above the last grant go first, then the lowest of all
  assign grant     = any_masked ? (masked_request & ~masked_below) : (request & ~plain_below);
  assign next_mask = any_masked ? masked_below : plain_below;

endmodule
