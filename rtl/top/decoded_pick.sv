// ============================================================================
// decoded_pick.sv : round-robin pick with the order decoded from the mask
// ============================================================================
module decoded_pick #(
  parameter int WIDTH     = 8,
  parameter int RANK_BITS = 1
) (
  input  logic [WIDTH-1:0]                request,
  input  logic [WIDTH-1:0][RANK_BITS-1:0] rank,
  input  logic [WIDTH-1:0] priority_mask,
  output logic [WIDTH-1:0] grant,
  output logic             any_request,
  output logic [WIDTH-1:0] next_mask
);

  // A request of higher rank goes first. Within a rank the choice is that of
  // round_robin_pick: the lowest request inside the mask, else the lowest request.
  // The order comes from registers alone, so a late request passes one AND-OR level.
  logic [WIDTH-1:0][WIDTH-1:0] ahead;

  always_comb begin
    for (int first = 0; first < WIDTH; first++) begin
      for (int second = 0; second < WIDTH; second++) begin
        ahead[first][second] = (rank[first] > rank[second])
                            || ((rank[first] == rank[second])
                                && ((priority_mask[first] && !priority_mask[second])
                                    || ((priority_mask[first] == priority_mask[second]) && (first < second))));
      end
    end
  end

  always_comb begin
    for (int candidate = 0; candidate < WIDTH; candidate++) begin
      grant[candidate] = request[candidate];
      for (int other = 0; other < WIDTH; other++) begin
        if (request[other] && ahead[other][candidate]) begin
          grant[candidate] = 1'b0;
        end
      end
    end
  end

  assign any_request = |request;

  // Requests above the grant go first next time
  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      next_mask[index] = 1'b0;
      for (int below = 0; below < index; below++) begin
        next_mask[index] = next_mask[index] | grant[below];
      end
    end
  end

endmodule
