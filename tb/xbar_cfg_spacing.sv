// Formal harness: the configuration engine never writes the register bus twice within SPACING cycles

module xbar_cfg_spacing #(
  parameter int SPACING = 4
) (
  input logic        clk,
  input logic        rst_n,
  input logic        cfgp_valid,
  input logic [45:0] cfgp_flit,
  input logic        cfgr_ready,
  input logic        cfg_rvalid,
  input logic [31:0] cfg_rdata
);

  logic        cfgp_ready;
  logic        cfgr_valid;
  logic [45:0] cfgr_flit;
  logic        cfg_wr;
  logic        cfg_rd;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;

  xbar_cfg u_cfg (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfgp_valid (cfgp_valid),
    .cfgp_flit  (cfgp_flit),
    .cfgp_ready (cfgp_ready),
    .cfgr_valid (cfgr_valid),
    .cfgr_flit  (cfgr_flit),
    .cfgr_ready (cfgr_ready),
    .cfg_wr     (cfg_wr),
    .cfg_rd     (cfg_rd),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata)
  );

  // Writes of the last SPACING-1 cycles, judged once the reset has settled
  logic [SPACING-2:0] recent;
  logic [3:0]         age;

  initial begin
    recent = '0;
    age = '0;
  end

  always_ff @(posedge clk) begin
    recent <= {recent, cfg_wr};
    if (age != 4'hf)
      age <= age + 4'd1;
  end

  // The engine registers rst_n once more, so its state is known from the third cycle of a
  // reset on
  always_comb begin
    if (age < 4'd3)
      assume (!rst_n);
  end

  always_comb begin
    if (age > 4'(SPACING + 2) && cfg_wr)
      assert (recent == '0);
  end

endmodule
