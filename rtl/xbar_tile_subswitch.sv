// 16x16 subswitch of a tile into the column-channel register

module xbar_tile_subswitch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      grant_valid,
  input  logic [63:0]      grant_out,
  input  logic [16*46-1:0] read_flit,
  output logic [15:0]      lane_valid,
  output logic [16*46-1:0] lane_flit
);

  // One-hot AND-OR select per output lane
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [15:0] select;
    logic [45:0] routed;

    always_comb begin
      for (int row_input = 0; row_input < 16; row_input++) begin
        select[row_input] = grant_valid[row_input] && grant_out[4*row_input +: 4] == 4'(lane);
      end
    end

    always_comb begin
      routed = 46'd0;
      for (int row_input = 0; row_input < 16; row_input++) begin
        routed = routed | ({46{select[row_input]}} & read_flit[46*row_input +: 46]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        lane_valid[lane] <= 1'b0;
      else
        lane_valid[lane] <= |select;
    end

    always_ff @(posedge clk) begin
      lane_flit[46*lane +: 46] <= routed;
    end
  end

endmodule
