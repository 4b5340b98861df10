// One request-grant-accept iteration of a column allocator
//
// The column hands in the request matrix and the VC that each input asks for at
// each output. An output grants one requesting input round-robin from its grant
// pointer. An input then accepts one granting output round-robin from its accept
// pointer, choosing among its own oldest entries, which gives the entry that is sent.
module xbar_sched_iteration #(
  parameter int ROW_DEPTH = 3
) (
  input  logic [15:0][31:0]                         request,
  input  logic [31:0][15:0]                         request_vc,
  input  logic [31:0][ROW_DEPTH-1:0][15:0]          entry_select,
  input  logic [31:0][ROW_DEPTH-1:0][3:0]           entry_out,
  input  logic [31:0][ROW_DEPTH-1:0][ROW_DEPTH-1:0] entry_lower,
  input  logic [31:0][ROW_DEPTH-1:0]                entry_vc,
  input  logic [31:0][ROW_DEPTH-1:0]                entry_head,
  input  logic [31:0][ROW_DEPTH-1:0]                entry_tail,
  input  logic [31:0]                               drop_if_picked,
  input  logic [15:0][4:0]                          grant_pointer,
  input  logic [31:0][3:0]                          accept_pointer,
  output logic [31:0]                               in_match,
  output logic [31:0][3:0]                          in_out,
  output logic [31:0][1:0]                          in_slot,
  output logic [31:0][ROW_DEPTH-1:0]                in_pick,
  output logic [31:0]                               in_drop,
  output logic [15:0]                               out_match,
  output logic [15:0][4:0]                          out_input,
  output logic [15:0]                               out_vc,
  output logic [15:0]                               out_head,
  output logic [15:0]                               out_tail,
  output logic [15:0]                               out_drop
);

  localparam int INPUTS = 32;
  localparam int OUTPUTS = 16;

  logic [OUTPUTS-1:0][INPUTS-1:0] grant;
  logic [OUTPUTS-1:0][INPUTS-1:0] accept_by_out;
  logic [OUTPUTS-1:0]             drop_vc0;
  logic [OUTPUTS-1:0]             drop_vc1;
  logic [INPUTS-1:0]              drop_with_vc0;
  logic [INPUTS-1:0]              drop_with_vc1;
  logic [INPUTS-1:0]              in_vc;
  logic [INPUTS-1:0]              in_head;
  logic [INPUTS-1:0]              in_tail;

  // Accepted outputs
  for (genvar n = 0; n < INPUTS; n++) begin : g_input
    for (genvar o = 0; o < OUTPUTS; o++) begin : g_cross
      logic [ROW_DEPTH-1:0] taken;

      for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_slot
        assign taken[s] = in_pick[n][s] & entry_select[n][s][o];
      end

      assign accept_by_out[o][n] = |taken;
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

  // Accept per input. A grant for an output belongs to the input's oldest entry
  // there on the VC that the input asked for, so the input chooses among its
  // granted entries, not among all 16 outputs. The entry whose output comes first
  // at or after the accept pointer wins, as in a round-robin arbiter over the outputs.
  for (genvar n = 0; n < INPUTS; n++) begin : g_accept
    logic [OUTPUTS-1:0]   grant_here;
    logic [ROW_DEPTH-1:0] granted;
    logic [ROW_DEPTH-1:0] past_pointer;

    for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
      assign grant_here[o] = grant[o][n];
    end

    for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_slot
      logic                 asked_vc;
      logic [ROW_DEPTH-1:0] beaten;

      assign asked_vc = |(entry_select[n][s] & request_vc[n]);
      assign granted[s] = (entry_vc[n][s] == asked_vc) & |(entry_select[n][s] & grant_here);
      assign past_pointer[s] = entry_out[n][s] >= accept_pointer[n];

      for (genvar t = 0; t < ROW_DEPTH; t++) begin : g_other
        if (t == s) begin : g_self
          assign beaten[t] = 1'b0;
        end else begin : g_pair
          assign beaten[t] = granted[t] & ((past_pointer[t] & ~past_pointer[s]) | ((past_pointer[t] == past_pointer[s]) & entry_lower[n][t][s]));
        end
      end

      assign in_pick[n][s] = granted[s] & ~|beaten;
    end
  end

  // Input side of the match
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_drop
    assign drop_vc0[o] = drop_if_picked[2*o];
    assign drop_vc1[o] = drop_if_picked[2*o+1];
  end

  for (genvar n = 0; n < INPUTS; n++) begin : g_pick
    assign in_match[n] = |in_pick[n];
    assign in_vc[n] = |(in_pick[n] & entry_vc[n]);
    assign in_head[n] = |(in_pick[n] & entry_head[n]);
    assign in_tail[n] = |(in_pick[n] & entry_tail[n]);

    always_comb begin
      in_slot[n] = '0;
      in_out[n] = '0;
      for (int s = 0; s < ROW_DEPTH; s++) begin
        in_slot[n] = in_slot[n] | (in_pick[n][s] ? 2'(s) : 2'd0);
        in_out[n] = in_out[n] | (in_pick[n][s] ? entry_out[n][s] : 4'd0);
      end
    end

    // Both drop flags are looked up before the VC is known, to keep the drop flag
    // short behind the accept
    always_comb begin
      drop_with_vc0[n] = 1'b0;
      drop_with_vc1[n] = 1'b0;
      for (int o = 0; o < OUTPUTS; o++) begin
        drop_with_vc0[n] = drop_with_vc0[n] | (accept_by_out[o][n] & drop_vc0[o]);
        drop_with_vc1[n] = drop_with_vc1[n] | (accept_by_out[o][n] & drop_vc1[o]);
      end
    end

    assign in_drop[n] = in_vc[n] ? drop_with_vc1[n] : drop_with_vc0[n];
  end

  // Output side of the match
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    assign out_match[o] = |accept_by_out[o];
    assign out_vc[o] = |(accept_by_out[o] & in_vc);
    assign out_head[o] = |(accept_by_out[o] & in_head);
    assign out_tail[o] = |(accept_by_out[o] & in_tail);
    assign out_drop[o] = out_vc[o] ? drop_vc1[o] : drop_vc0[o];

    for (genvar b = 0; b < 5; b++) begin : g_index
      logic [INPUTS-1:0] index_mask;
      for (genvar n = 0; n < INPUTS; n++) begin : g_mask
        assign index_mask[n] = ((n >> b) & 1) == 1;
      end
      assign out_input[o][b] = |(grant[o] & index_mask);
    end
  end

endmodule
