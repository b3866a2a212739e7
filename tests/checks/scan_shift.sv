// ============================================================================
// scan_shift.sv : pattern flush through every scan chain
// ============================================================================
module scan_shift;
  timeunit 1ns;
  timeprecision 10ps;

  // Every clock pin shifts at 100 MHz
  localparam realtime PERIOD = 10.0;

  logic shift_clock = 1'b0;
  logic scan_en     = 1'b1;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // ==========================================================================
  // Netlist and chain figures of the level
  // ==========================================================================
  logic [31:0] scan_in  = '0;
  wire  [31:0] scan_out;

  `include "scan_shift_dut.svh"

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // One 31-bit LFSR a chain (x^31 + x^28 + 1), each from its own seed
  bit [30:0] lfsr [CHAINS];
  bit        sent [CHAINS][EDGES];

  function automatic bit next_bit(int chain);
    bit feedback;
    feedback    = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], feedback};
    return feedback;
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // scan_in changes on the falling edge, and scan_out is read there before
  // it, so each read holds the state after the rising edge just past.
  int compared    [CHAINS];
  int lost        [CHAINS];
  int unknown     [CHAINS];
  int first_known [CHAINS];
  int reported    [CHAINS];

  task automatic compare(int edge_index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int source = edge_index - LENGTH[chain] + 1;
      automatic logic seen = scan_out[chain];
      if (first_known[chain] < 0 && !$isunknown(seen)) begin
        first_known[chain] = edge_index;
      end
      if (source >= 0) begin
        automatic logic expected = sent[chain][source] ^ INVERT[chain];
        compared[chain]++;
        if (seen !== expected) begin
          lost[chain]++;
          if ($isunknown(seen)) begin
            unknown[chain]++;
          end
          if (reported[chain] < 5) begin
            reported[chain]++;
            $display("mismatch chain %0d edge %0d bit %0d expected %b seen %b",
                     chain, edge_index, source, expected, seen);
          end
        end
      end
    end
  endtask

  initial begin
    automatic int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]        = 31'h2545_F491 ^ (31'(chain) << 8) ^ 31'(chain + 1);
      first_known[chain] = -1;
    end

    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edge_index] = next_bit(chain);
        scan_in[chain]          = sent[chain][edge_index];
      end
      @(negedge shift_clock);
      compare(edge_index);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d invert %0d compared %0d lost %0d unknown %0d first_known %0d",
               chain, LENGTH[chain], INVERT[chain], compared[chain], lost[chain],
               unknown[chain], first_known[chain]);
      if (lost[chain] != 0 || compared[chain] <= LENGTH[chain]) begin
        failed++;
      end
    end
    $display("RESULT scan_shift edges %0d chains %0d failed %0d", EDGES, CHAINS, failed);
    if (failed != 0) begin
      $error("%0d scan chains lost bits", failed);
    end
    $finish;
  end

endmodule
