// Round-robin arbiter, first request at or after the pointer wins
//
// The pointer comes in as a thermometer mask (bit i set for every i at or after the
// pointer), which the caller decodes once for both iterations of an output.
module xbar_rr_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] mask,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] seen;

  // Requests at or after the pointer first, the rest when there are none
  assign masked = request & mask;
  assign candidates = (|masked) ? masked : request;

  // First set bit
  assign seen[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_seen
    assign seen[i] = |candidates[i-1:0];
  end

  assign grant = candidates & ~seen;

endmodule
