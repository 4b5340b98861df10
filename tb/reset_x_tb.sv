// Four-state reset check: no control output of the level is unknown after reset

`timescale 1ns / 1ps

module reset_x_tb;

  parameter int SYNC_CYCLES = 0;
  parameter int RESET_CYCLES = 8;
  parameter int CHECK_CYCLES = 200;
  localparam real PERIOD_NS = 1.176;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Ports, design and the level's idle drive and output checks
  `include "reset_x_ports.svh"

  always #(PERIOD_NS / 2) clk = ~clk;

  int unknown_samples [CONTROL_OUTPUTS];
  int first_unknown [CONTROL_OUTPUTS];
  string output_name [CONTROL_OUTPUTS];
  string first_value [CONTROL_OUTPUTS];

  task automatic check_output(input int cycle, input int index, input string name, input bit unknown,
                              input string value);
    output_name[index] = name;
    if (unknown) begin
      if (unknown_samples[index] == 0) begin
        first_unknown[index] = cycle;
        first_value[index] = value;
      end
      unknown_samples[index]++;
    end
  endtask

  initial begin
    int failed;

    for (int index = 0; index < CONTROL_OUTPUTS; index++) begin
      unknown_samples[index] = 0;
    end

    // Every flop and RAM word starts unknown, inputs idle, reset asserted from time 0
    drive_idle();
    repeat (RESET_CYCLES) @(posedge clk);

    // Release away from the clock edge. Cycle n is sampled mid-cycle after the n-th edge
    // from release, once the synchronizer has let go.
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= SYNC_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > SYNC_CYCLES) begin
        check_controls(cycle);
      end
    end

    failed = 0;
    for (int index = 0; index < CONTROL_OUTPUTS; index++) begin
      if (unknown_samples[index] > 0) begin
        $display("%0s: unknown in %0d of %0d cycles, first in cycle %0d after release (%0s)",
                 output_name[index], unknown_samples[index], CHECK_CYCLES, first_unknown[index],
                 first_value[index]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("RESET X PASS: %0d control outputs known in cycles %0d to %0d after release",
               CONTROL_OUTPUTS, SYNC_CYCLES + 1, SYNC_CYCLES + CHECK_CYCLES);
    end else begin
      $display("RESET X FAIL: %0d of %0d control outputs unknown after reset", failed, CONTROL_OUTPUTS);
    end
    $finish;
  end

endmodule
