// Round-robin arbiter, first request at or after the pointer wins
module xbar_rr_arbiter #(
  parameter int WIDTH = 32,
  parameter int POINTER_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [POINTER_WIDTH-1:0] pointer,
  output logic [WIDTH-1:0]         grant
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] lower_first;
  logic [WIDTH-1:0] upper_seen [LEVELS+1];
  logic [WIDTH-1:0] lower_seen [LEVELS+1];

  // Thermometer mask from the pointer
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      mask[i] = (i >= int'(pointer));
    end
  end

  assign masked = request & mask;

  // Prefix OR, log depth
  assign upper_seen[0] = masked;
  assign lower_seen[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_merge
        localparam int SOURCE = ((i >> level) << level) - 1;
        assign upper_seen[level+1][i] = upper_seen[level][i] | upper_seen[level][SOURCE];
        assign lower_seen[level+1][i] = lower_seen[level][i] | lower_seen[level][SOURCE];
      end else begin : g_pass
        assign upper_seen[level+1][i] = upper_seen[level][i];
        assign lower_seen[level+1][i] = lower_seen[level][i];
      end
    end
  end

  // First set bit of each vector
  assign upper_first[0] = masked[0];
  assign lower_first[0] = request[0];

  for (genvar i = 1; i < WIDTH; i++) begin : g_first
    assign upper_first[i] = masked[i] & ~upper_seen[LEVELS][i-1];
    assign lower_first[i] = request[i] & ~lower_seen[LEVELS][i-1];
  end

  assign grant = upper_seen[LEVELS][WIDTH-1] ? upper_first : lower_first;

endmodule
