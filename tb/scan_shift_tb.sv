// Scan shift through every chain of a gate netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain table traced from the netlist
  `include "scan_chains.svh"

  // The pattern opens with the usual 0011 flush and goes on without a period, so a chain
  // one flop longer or shorter shows it out of step. Each bit passes every flop, so every
  // flop moves both ways. Its last bit is then held, which keeps the logic behind the flops
  // quiet and the run short.
  localparam int PATTERN_BITS = 32;
  localparam logic [PATTERN_BITS-1:0] PATTERN = 32'b0011_0011_0100_0111_1011_0000_1101_0010;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [SCAN_IN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_OUT_WIDTH-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD_NS / 2) clk = ~clk;

  // Bit k enters before edge k, and the last bit is held after the pattern
  function automatic logic pattern_bit(int k);
    return k < PATTERN_BITS ? PATTERN[PATTERN_BITS-1-k] : PATTERN[0];
  endfunction

  int errors [CHAINS];
  int first_known [CHAINS];
  string first_error [CHAINS];

  task automatic record(int chain, string message);
    if (errors[chain] == 0) begin
      first_error[chain] = message;
    end
    errors[chain]++;
  endtask

  initial begin
    int shifted;
    int failed;
    logic seen;
    logic expected;

    load_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_known[chain] = -1;
    end

    // Shift, with scan_en held at 1
    //
    // Every flop starts unknown, so scan_out must stay X until exactly the chain's length
    // of edges has passed, and then show the pattern bit by bit.
    for (int edges = 0; edges < LONGEST + PATTERN_BITS; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain_input[chain]] = pattern_bit(edges);
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen = scan_out[chain_output[chain]];
        shifted = edges + 1 - chain_length[chain];
        if (first_known[chain] < 0 && !$isunknown(seen)) begin
          first_known[chain] = edges + 1;
        end
        if (shifted < 0) begin
          if (!$isunknown(seen)) begin
            record(chain, $sformatf("scan_out[%0d] is %b after %0d edges, before the first bit can arrive",
                                    chain_output[chain], seen, edges + 1));
          end
        end else if (shifted < PATTERN_BITS) begin
          expected = pattern_bit(shifted) ^ chain_inverts[chain];
          if (seen !== expected) begin
            record(chain, $sformatf("scan_out[%0d] is %b after %0d edges, bit %0d of the pattern gives %b",
                                    chain_output[chain], seen, edges + 1, shifted, expected));
          end
        end
      end
    end

    // Report
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %0s: pattern out after %0d edges, %0d bits: PASS",
                 chain, chain_input[chain], chain_output[chain], chain_length[chain],
                 chain_inverts[chain] ? "inverting" : "not inverting", first_known[chain], PATTERN_BITS);
      end else begin
        failed++;
        $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %0s: %0d bad bits, first: %0s: FAIL",
                 chain, chain_input[chain], chain_output[chain], chain_length[chain],
                 chain_inverts[chain] ? "inverting" : "not inverting", errors[chain], first_error[chain]);
      end
    end
    $display("shift simulation: %0d of %0d chains passed", CHAINS - failed, CHAINS);
    $finish;
  end

endmodule
