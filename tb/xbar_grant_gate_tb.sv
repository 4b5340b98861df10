// Stepping B's change 1 tried on the RTL, around the plane's testbench

module xbar_grant_gate_tb;
  import xbar_tb_pkg::*;

  localparam int NEVER = 1 << 30;

  // The scheduler commits a grant in cycle C and its flit is on the tx pins from edge C + 4, so a write of
  // PORT_ENABLE in cycle W leaves no head for a port that it disables from edge W + 4 on once change 1 is in.
  localparam int GRANT_TO_TX = 4;

  xbar_tb bench ();

  bit gate;
  logic write_last;
  logic grant_open;
  int edge_count;
  int closed_from[PORTS];
  int write_cycle[PORTS];

  // Change 1 holds the grant enable low in the cycle of the write and the cycle after it. This reaches into the
  // scheduler's RTL, so the file is built only with the RTL and never with a netlist.
  initial begin
    gate = 1'b1;
    grant_open = 1'b1;
    write_last = 1'b0;
    void'($value$plusargs("grant_gate=%d", gate));
    $display("grant enable gated on PORT_ENABLE writes: %0d", gate);
    if (gate)
      force bench.dut.u_sched.alloc_grant_en = bench.dut.u_sched.grant_enable & grant_open;
  end

  // A forced expression whose terms change at the clock edge takes effect a cycle late in this simulator, so the
  // gate changes half way through the cycle instead
  always @(negedge bench.clk) begin
    grant_open = !bench.dut.u_sched.port_enable_write && !write_last;
    write_last = bench.dut.u_sched.port_enable_write;
  end

  initial begin
    edge_count = 0;
    foreach (closed_from[p]) begin
      closed_from[p] = NEVER;
      write_cycle[p] = 0;
    end
  end

  // Heads on disabled ports
  always @(posedge bench.clk) begin
    edge_count++;
    if (!bench.dut.u_sched.reset_n) begin
      foreach (closed_from[p])
        closed_from[p] = NEVER;
    end else if (bench.dut.u_sched.port_enable_write) begin
      foreach (closed_from[p])
        if (bench.dut.u_sched.bus_wdata[p]) begin
          closed_from[p] = NEVER;
        end else if (bench.dut.u_sched.port_enable[p]) begin
          closed_from[p] = edge_count + GRANT_TO_TX;
          write_cycle[p] = edge_count;
        end
    end
    foreach (closed_from[p])
      if (edge_count >= closed_from[p] && bench.tx_valid[p] && bench.tx_flit[p][40])
        fail($sformatf("tx%0d: head %0d cycles after the PORT_ENABLE write that disabled the port, got %s", p,
                       edge_count - write_cycle[p], show(bench.tx_flit[p])));
  end

endmodule
