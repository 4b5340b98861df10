// One request-grant-accept iteration of a column allocator
//
// The oldest entry of an input for an output VC requests that output when the VC
// is ready for it (free for a head, owned for a body). An output grants one
// requesting input round-robin from its grant pointer, and an input accepts one
// granting output round-robin from its accept pointer. The input then sends its
// VC 1 entry for that output if it requested on VC 1, else its VC 0 entry.
module xbar_sched_iteration #(
  parameter int ROW_DEPTH = 3
) (
  input  logic [31:0][ROW_DEPTH-1:0]      oldest,
  input  logic [31:0][31:0]               pending,
  input  logic [31:0][31:0]               pending_head,
  input  logic [31:0]                     head_ready,
  input  logic [31:0]                     body_ready,
  input  logic [31:0]                     input_free,
  input  logic [31:0][ROW_DEPTH-1:0]      entry_vc,
  input  logic [31:0][ROW_DEPTH-1:0]      entry_tail,
  input  logic [31:0][ROW_DEPTH-1:0][3:0] entry_out,
  input  logic [31:0]                     owned,
  input  logic [31:0]                     drain,
  input  logic [15:0]                     out_disabled,
  input  logic [15:0][4:0]                grant_pointer,
  input  logic [31:0][3:0]                accept_pointer,
  output logic [31:0]                     in_match,
  output logic [31:0][3:0]                in_out,
  output logic [31:0][1:0]                in_slot,
  output logic [31:0][ROW_DEPTH-1:0]      in_pick,
  output logic [31:0]                     in_drop,
  output logic [15:0]                     out_match,
  output logic [15:0][4:0]                out_input,
  output logic [15:0]                     out_vc,
  output logic [15:0]                     out_head,
  output logic [15:0]                     out_tail,
  output logic [15:0]                     out_drop
);

  localparam int INPUTS = 32;
  localparam int OUTPUTS = 16;

  logic [INPUTS-1:0][ROW_DEPTH-1:0][OUTPUTS-1:0] entry_at;
  logic [INPUTS-1:0][OUTPUTS-1:0] want_vc1;
  logic [INPUTS-1:0][OUTPUTS-1:0] want_vc0;
  logic [OUTPUTS-1:0][INPUTS-1:0] request;
  logic [OUTPUTS-1:0][INPUTS-1:0] vc1_by_out;
  logic [OUTPUTS-1:0][INPUTS-1:0] grant;
  logic [INPUTS-1:0][OUTPUTS-1:0] grant_by_in;
  logic [INPUTS-1:0][OUTPUTS-1:0] accept;
  logic [OUTPUTS-1:0][INPUTS-1:0] accept_by_out;
  logic [INPUTS-1:0]              in_vc;
  logic [INPUTS-1:0]              in_tail;

  // Requests per input and output
  for (genvar n = 0; n < INPUTS; n++) begin : g_input
    for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_slot
      assign entry_at[n][s] = oldest[n][s] ? (16'd1 << entry_out[n][s]) : 16'd0;
    end

    for (genvar o = 0; o < OUTPUTS; o++) begin : g_cross
      assign want_vc1[n][o] = input_free[n] & pending[n][2*o+1] & (pending_head[n][2*o+1] ? head_ready[2*o+1] : body_ready[2*o+1]);
      assign want_vc0[n][o] = input_free[n] & pending[n][2*o] & (pending_head[n][2*o] ? head_ready[2*o] : body_ready[2*o]);
      assign request[o][n] = want_vc1[n][o] | want_vc0[n][o];
      assign vc1_by_out[o][n] = want_vc1[n][o];
      assign grant_by_in[n][o] = grant[o][n];
      assign accept_by_out[o][n] = accept[n][o];
    end
  end

  // Grant per output
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_grant
    xbar_rr_arbiter #(
      .WIDTH(INPUTS)
    ) u_grant (
      .request(request[o]),
      .pointer(grant_pointer[o]),
      .grant  (grant[o])
    );
  end

  // Accept per input
  for (genvar n = 0; n < INPUTS; n++) begin : g_accept
    xbar_rr_arbiter #(
      .WIDTH(OUTPUTS)
    ) u_accept (
      .request(grant_by_in[n]),
      .pointer(accept_pointer[n]),
      .grant  (accept[n])
    );
  end

  // Output side of the match
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    assign out_match[o] = |accept_by_out[o];
    assign out_vc[o] = |(grant[o] & vc1_by_out[o]);
    assign out_head[o] = ~owned[2*o+out_vc[o]];
    assign out_drop[o] = out_head[o] ? out_disabled[o] : drain[2*o+out_vc[o]];
    assign out_tail[o] = |(accept_by_out[o] & in_tail);

    for (genvar b = 0; b < 5; b++) begin : g_index
      logic [INPUTS-1:0] index_mask;
      for (genvar n = 0; n < INPUTS; n++) begin : g_mask
        assign index_mask[n] = ((n >> b) & 1) == 1;
      end
      assign out_input[o][b] = |(grant[o] & index_mask);
    end
  end

  // Input side of the match
  for (genvar n = 0; n < INPUTS; n++) begin : g_pick
    assign in_match[n] = |accept[n];
    assign in_vc[n] = |(accept[n] & want_vc1[n]);
    assign in_drop[n] = |(accept[n] & out_drop);

    for (genvar b = 0; b < 4; b++) begin : g_index
      logic [OUTPUTS-1:0] index_mask;
      for (genvar o = 0; o < OUTPUTS; o++) begin : g_mask
        assign index_mask[o] = ((o >> b) & 1) == 1;
      end
      assign in_out[n][b] = |(accept[n] & index_mask);
    end

    for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_slot
      assign in_pick[n][s] = |(entry_at[n][s] & accept[n]) & (entry_vc[n][s] == in_vc[n]);
    end

    always_comb begin
      in_slot[n] = '0;
      in_tail[n] = 1'b0;
      for (int s = 0; s < ROW_DEPTH; s++) begin
        in_slot[n] = in_slot[n] | (in_pick[n][s] ? 2'(s) : 2'd0);
        in_tail[n] = in_tail[n] | (in_pick[n][s] & entry_tail[n][s]);
      end
    end
  end

endmodule
