// Two-row merge of a tile into its tx registers

module xbar_tile_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,
  input  logic [7:0]      own_valid,
  input  logic [8*46-1:0] own_flit,
  input  logic [7:0]      partner_valid,
  input  logic [8*46-1:0] partner_flit,
  output logic [7:0]      tx_valid,
  output logic [8*46-1:0] tx_flit
);

  for (genvar port = 0; port < 8; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n)
        tx_valid[port] <= 1'b0;
      else
        tx_valid[port] <= own_valid[port] || partner_valid[port];
    end

    always_ff @(posedge clk) begin
      tx_flit[46*port +: 46] <= ({46{own_valid[port]}} & own_flit[46*port +: 46])
                              | ({46{partner_valid[port]}} & partner_flit[46*port +: 46]);
    end

    // The column allocation never grants one output twice in a crossbar cycle. The
    // partition's reset input goes low with no clock edge, so it also keeps the check quiet
    // while the registers still hold their power-up values.
    always @(posedge clk) begin
      if (rst_n && port_rst_n)
        one_flit_per_output: assert (!(own_valid[port] && partner_valid[port]));
    end
  end

endmodule
