// Allocator for one column of the crossbar
//
// The column mirrors the row-buffer entries of its 32 inputs and keeps the egress
// credits, owners and drain flags of its 16 outputs. Every cycle iteration 1 of
// allocation a+1 and iteration 2 of allocation a run side by side on the registered
// state, and each iteration-1 pick is committed or cancelled in the next cycle. The
// oldest entries are worked out at the end of the cycle and registered. The owners,
// drain flags and readiness of the output VCs are instead rebuilt at the start of the
// next cycle from their base state and the registered picks. The picks arrive at the
// very end of a cycle, and apart from the owned bit this state is needed only after
// the grant arbiters.
module xbar_sched_column #(
  parameter int ROW_DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 alloc_grant_en,
  input  logic                 iteration_grant_en,
  input  logic [15:0]          out_enable_next,
  input  logic [31:0]          egress_credit,
  input  logic [31:0]          write_valid,
  input  logic [31:0]          write_vc,
  input  logic [31:0]          write_head,
  input  logic [31:0]          write_tail,
  input  logic [31:0][3:0]     write_out,
  input  logic [31:0][1:0]     write_slot,
  output logic [31:0]          grant_valid,
  output logic [31:0][1:0]     grant_slot,
  output logic [31:0][3:0]     grant_out,
  output logic [31:0]          grant_drop
);

  localparam int INPUTS = 32;
  localparam int OUTPUTS = 16;
  localparam int OUT_VCS = 2 * OUTPUTS;

  // Row-buffer mirror
  logic [INPUTS-1:0][ROW_DEPTH-1:0]                entry_valid;
  logic [INPUTS-1:0][ROW_DEPTH-1:0]                entry_held;
  logic [INPUTS-1:0][ROW_DEPTH-1:0]                entry_vc;
  logic [INPUTS-1:0][ROW_DEPTH-1:0]                entry_head;
  logic [INPUTS-1:0][ROW_DEPTH-1:0]                entry_tail;
  logic [INPUTS-1:0][ROW_DEPTH-1:0][3:0]           entry_out;
  logic [INPUTS-1:0][ROW_DEPTH-1:0]                entry_stale;
  logic [INPUTS-1:0][ROW_DEPTH-1:0][ROW_DEPTH-1:0] entry_blocks;
  logic [INPUTS-1:0][ROW_DEPTH-1:0][ROW_DEPTH-1:0] entry_lower;

  // Output VC state, indexed by {output, vc}, as seen by this cycle's iterations
  logic [OUT_VCS-1:0][5:0] credit;
  logic [OUT_VCS-1:0]      owned_base;
  logic [OUT_VCS-1:0]      drain_base;
  logic [OUTPUTS-1:0]      out_enable;
  logic [OUTPUTS-1:0]      out_enable_last;
  logic [OUT_VCS-1:0]      owned;
  logic [OUT_VCS-1:0]      drain;
  logic [OUT_VCS-1:0]      drop_if_picked;
  logic [OUT_VCS-1:0][1:0] ready_first_q;
  logic [OUT_VCS-1:0][1:0] ready_second_q;
  logic [1:0][OUT_VCS-1:0] ready_any;
  logic [OUTPUTS-1:0]      same_owner;

  logic [OUTPUTS-1:0][1:0][4:0] grant_pointer;
  logic [OUTPUTS-1:0]           vc_pointer;
  logic [INPUTS-1:0][3:0]       accept_pointer;

  // Picks of iteration 1, not yet committed
  logic [INPUTS-1:0]       first_in_valid;
  logic [INPUTS-1:0][3:0]  first_in_out;
  logic [INPUTS-1:0][1:0]  first_in_slot;
  logic [INPUTS-1:0]       first_in_drop;
  logic [OUTPUTS-1:0]      first_out_valid;
  logic [OUTPUTS-1:0][4:0] first_out_input;
  logic [OUTPUTS-1:0]      first_out_vc;
  logic [OUTPUTS-1:0]      first_out_head;
  logic [OUTPUTS-1:0]      first_out_tail;
  logic [OUTPUTS-1:0]      first_out_drop;

  // Committed picks of iteration 2 in the previous cycle
  logic [OUTPUTS-1:0]      second_out_valid;
  logic [OUTPUTS-1:0][4:0] second_out_input;
  logic [OUTPUTS-1:0]      second_out_vc;
  logic [OUTPUTS-1:0]      second_out_head;
  logic [OUTPUTS-1:0]      second_out_tail;
  logic [OUTPUTS-1:0]      second_out_drop;

  logic [INPUTS-1:0][ROW_DEPTH-1:0]              oldest;
  logic [INPUTS-1:0][ROW_DEPTH-1:0][OUTPUTS-1:0] entry_select;

  // Inputs and results of the two iterations, iteration 1 at index 0
  logic [1:0][1:0][OUTPUTS-1:0][INPUTS-1:0]           request;
  logic [1:0][1:0][OUTPUTS-1:0][INPUTS-1:0]           grant_mask;
  logic [1:0][OUTPUTS-1:0]                            grant_enable;
  logic [1:0][INPUTS-1:0][3:0]                        pointer;
  logic [1:0][INPUTS-1:0]                             match_in;
  logic [1:0][INPUTS-1:0][3:0]                        match_out_index;
  logic [1:0][INPUTS-1:0][1:0]                        match_slot;
  logic [1:0][INPUTS-1:0][ROW_DEPTH-1:0]              pick;
  logic [1:0][INPUTS-1:0]                             match_in_drop;
  logic [1:0][OUTPUTS-1:0]                            match_out;
  logic [1:0][OUTPUTS-1:0][4:0]                       match_input;
  logic [1:0][OUTPUTS-1:0]                            match_vc;
  logic [1:0][OUTPUTS-1:0]                            match_tail;
  logic [1:0][OUTPUTS-1:0]                            match_drop;
  logic [1:0][OUTPUTS-1:0]                            match_base_drop;

  logic [OUTPUTS-1:0] same_entry;
  logic [OUTPUTS-1:0] cancel_out;
  logic [OUTPUTS-1:0] commit_out;
  logic [OUTPUTS-1:0] undo_out;
  logic [INPUTS-1:0]  cancel_in;
  logic [INPUTS-1:0]  commit_in;

  logic [INPUTS-1:0]                first_match_in;
  logic [INPUTS-1:0][3:0]           first_match_out_index;
  logic [INPUTS-1:0][1:0]           first_match_slot;
  logic [INPUTS-1:0][ROW_DEPTH-1:0] first_pick;
  logic [INPUTS-1:0]                first_match_in_drop;
  logic [OUTPUTS-1:0]               first_match_out;
  logic [OUTPUTS-1:0][4:0]          first_match_input;
  logic [OUTPUTS-1:0]               first_match_vc;
  logic [OUTPUTS-1:0]               first_match_head;
  logic [OUTPUTS-1:0]               first_match_tail;
  logic [OUTPUTS-1:0]               first_match_drop;

  logic [INPUTS-1:0]                second_match_in;
  logic [INPUTS-1:0][3:0]           second_match_out_index;
  logic [INPUTS-1:0][1:0]           second_match_slot;
  logic [INPUTS-1:0][ROW_DEPTH-1:0] second_pick;
  logic [INPUTS-1:0]                second_match_in_drop;
  logic [OUTPUTS-1:0]               second_match_out;
  logic [OUTPUTS-1:0][4:0]          second_match_input;
  logic [OUTPUTS-1:0]               second_match_vc;
  logic [OUTPUTS-1:0]               second_match_head;
  logic [OUTPUTS-1:0]               second_match_tail;
  logic [OUTPUTS-1:0]               second_match_drop;

  logic [INPUTS-1:0]  second_take_in;
  logic [OUTPUTS-1:0] second_take_out;

  logic [OUT_VCS-1:0][5:0] credit_next;
  logic [OUT_VCS-1:0][3:0] credit_above;
  logic [OUT_VCS-1:0]      owned_kept;
  logic [OUT_VCS-1:0]      drain_kept;

  // Oldest entries by output
  for (genvar n = 0; n < INPUTS; n++) begin : g_select
    for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_slot
      assign entry_select[n][s] = oldest[n][s] ? OUTPUTS'(1) << entry_out[n][s] : '0;
    end
  end

  // Order of two entries of an input by output, for the accept. Two entries that an
  // input can accept at once never share an output.
  for (genvar n = 0; n < INPUTS; n++) begin : g_order
    for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_slot
      for (genvar t = 0; t < ROW_DEPTH; t++) begin : g_other
        if (t < s) begin : g_lower
          assign entry_lower[n][t][s] = entry_out[n][t] < entry_out[n][s];
        end else if (t > s) begin : g_upper
          assign entry_lower[n][t][s] = ~entry_lower[n][s][t];
        end else begin : g_self
          assign entry_lower[n][t][s] = 1'b0;
        end
      end
    end
  end

  // Cancel and commit of the iteration-1 picks. Both iterations take the oldest entry
  // of an input for an output VC, so the same input, output and VC means the same
  // entry. The second rule (a head of iteration 2 that leaves its packet open on the
  // same output VC) was found at the end of the last cycle.
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_cancel
    assign same_entry[o] = first_out_valid[o] & second_out_valid[o] & (first_out_input[o] == second_out_input[o]) & (first_out_vc[o] == second_out_vc[o]);
    assign cancel_out[o] = first_out_valid[o] & (same_entry[o] | same_owner[o] | ~alloc_grant_en);
    assign commit_out[o] = first_out_valid[o] & ~cancel_out[o];
    assign undo_out[o] = first_out_valid[o] & ~alloc_grant_en & ~same_entry[o] & ~same_owner[o];
  end

  for (genvar n = 0; n < INPUTS; n++) begin : g_commit
    assign cancel_in[n] = first_in_valid[n] & cancel_out[first_in_out[n]];
    assign commit_in[n] = first_in_valid[n] & ~cancel_in[n];
  end

  // Requests per output VC. An input holds at most one oldest entry for an output VC.
  // A head there may ask for the VC while it is free and a body while it is owned. The
  // credits, drain flag and disabled output only gate the arbiter's grant, since they
  // are the same for every input of the output VC. An input can ask for one output on
  // both VCs, and the output chooses the VC.
  for (genvar n = 0; n < INPUTS; n++) begin : g_request
    for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
      for (genvar v = 0; v < 2; v++) begin : g_vc
        logic [1:0] waiting;
        logic       kind_waiting;

        for (genvar h = 0; h < 2; h++) begin : g_head
          logic [ROW_DEPTH-1:0] here;

          for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_slot
            assign here[s] = entry_select[n][s][o] & (entry_vc[n][s] == 1'(v)) & (entry_head[n][s] == 1'(h));
          end

          assign waiting[h] = |here;
        end

        assign kind_waiting = owned[2*o+v] ? waiting[0] : waiting[1];
        assign request[0][v][o][n] = kind_waiting;
        assign request[1][v][o][n] = kind_waiting & ~first_in_valid[n];
      end
    end
  end

  // A head is ready only while its VC is free and a body only while it is owned
  for (genvar ov = 0; ov < OUT_VCS; ov++) begin : g_ready_any
    assign ready_any[0][ov] = |ready_first_q[ov];
    assign ready_any[1][ov] = |ready_second_q[ov];
  end

  // Grant pointers as masks, one per output VC. Iteration 2 starts half way round from
  // the pointers. With the same pointers it would often pick what iteration 1 of
  // allocation a+1 picks in the same cycle, and that pick would then be cancelled.
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_mask
    for (genvar v = 0; v < 2; v++) begin : g_vc
      for (genvar i = 0; i < INPUTS - 1; i++) begin : g_bit
        assign grant_mask[0][v][o][i] = 5'(i) >= grant_pointer[o][v];
      end

      assign grant_mask[0][v][o][INPUTS-1] = 1'b1;

      assign grant_mask[1][v][o] = grant_pointer[o][v][4] ? {16'hffff, grant_mask[0][v][o][31:16]} : {grant_mask[0][v][o][15:0], 16'h0000};
    end
  end

  // Iteration 1 grants nothing at the output of a pick withdrawn for a low grant
  // enable, because it already saw that pick in the state. Gating the grants rather
  // than the requests keeps the enable off the request path.
  assign grant_enable[0] = ~(first_out_valid & {OUTPUTS{~iteration_grant_en}});
  assign grant_enable[1] = '1;

  // The accept of iteration 2 also starts half way round
  for (genvar n = 0; n < INPUTS; n++) begin : g_accept_pointer_offset
    assign pointer[0][n] = accept_pointer[n];
    assign pointer[1][n] = accept_pointer[n] + 4'd8;
  end

  // Iterations. Each output VC grants the first requesting input at or after its own
  // grant pointer, and the output passes on the grant of one VC. Where both VCs ask,
  // iteration 1 takes the VC that the VC pointer names and iteration 2 the other one.
  // The VC is chosen from the OR of each VC's requests beside the arbiters, to keep it
  // off their inputs. A grant belongs to the input's oldest entry for that output VC,
  // so each input accepts among its own granted entries, the one whose output comes
  // first at or after the accept pointer. The VC, drop flag and input number of an
  // output's pick are read from the grant, and only the match and tail flags wait for
  // the accept.
  for (genvar it = 0; it < 2; it++) begin : g_iteration
    localparam logic OTHER_VC_FIRST = 1'(it);

    logic [1:0][OUTPUTS-1:0][INPUTS-1:0] vc_grant;
    logic [OUTPUTS-1:0][INPUTS-1:0]      grant;
    logic [OUTPUTS-1:0][INPUTS-1:0]      accepted;
    logic [INPUTS-1:0]                   in_tail;
    logic [INPUTS-1:0]                   in_stale;

    // Grant
    for (genvar o = 0; o < OUTPUTS; o++) begin : g_grant
      logic [1:0][INPUTS-1:0] arbiter_grant;
      logic [1:0]             requested;
      logic                   preferred_vc;

      for (genvar v = 0; v < 2; v++) begin : g_vc
        xbar_rr_arbiter #(
          .WIDTH(INPUTS)
        ) u_grant (
          .request(request[it][v][o]),
          .mask   (grant_mask[it][v][o]),
          .grant  (arbiter_grant[v])
        );

        assign requested[v] = |request[it][v][o] & ready_any[it][2*o+v];
      end

      assign preferred_vc = vc_pointer[o] ^ OTHER_VC_FIRST;
      assign match_vc[it][o] = requested[1] & (~requested[0] | preferred_vc);
      assign match_base_drop[it][o] = match_vc[it][o] ? drop_if_picked[2*o+1] : drop_if_picked[2*o];

      assign vc_grant[0][o] = arbiter_grant[0] & {INPUTS{grant_enable[it][o] & requested[0] & ~match_vc[it][o]}};
      assign vc_grant[1][o] = arbiter_grant[1] & {INPUTS{grant_enable[it][o] & match_vc[it][o]}};
      assign grant[o] = vc_grant[0][o] | vc_grant[1][o];


      for (genvar b = 0; b < 5; b++) begin : g_index
        logic [INPUTS-1:0] index_mask;

        for (genvar n = 0; n < INPUTS; n++) begin : g_mask
          assign index_mask[n] = ((n >> b) & 1) == 1;
        end

        assign match_input[it][o][b] = |(grant[o] & index_mask);
      end
    end

    // Accept. The order of two entries depends only on their outputs and the pointer,
    // so it is settled before the grants arrive.
    for (genvar n = 0; n < INPUTS; n++) begin : g_accept
      logic [1:0][OUTPUTS-1:0] grant_here;
      logic [ROW_DEPTH-1:0]    granted;
      logic [ROW_DEPTH-1:0]    past_pointer;

      for (genvar v = 0; v < 2; v++) begin : g_vc
        for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
          assign grant_here[v][o] = vc_grant[v][o][n];
        end
      end

      for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_slot
        assign granted[s] = entry_vc[n][s] ? |(entry_select[n][s] & grant_here[1]) : |(entry_select[n][s] & grant_here[0]);
        assign past_pointer[s] = entry_out[n][s] >= pointer[it][n];
      end

      for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_pick
        logic [ROW_DEPTH-1:0] beaten;

        for (genvar t = 0; t < ROW_DEPTH; t++) begin : g_other
          if (t == s) begin : g_self
            assign beaten[t] = 1'b0;
          end else begin : g_pair
            logic first;

            assign first = (past_pointer[t] & ~past_pointer[s]) | ((past_pointer[t] == past_pointer[s]) & entry_lower[n][t][s]);
            assign beaten[t] = granted[t] & first;
          end
        end

        assign pick[it][n][s] = granted[s] & ~|beaten;
      end

      assign match_in[it][n] = |pick[it][n];
      assign in_tail[n] = |(pick[it][n] & entry_tail[n]);

      always_comb begin
        match_slot[it][n] = '0;
        match_out_index[it][n] = '0;
        for (int s = 0; s < ROW_DEPTH; s++) begin
          match_slot[it][n] = match_slot[it][n] | (pick[it][n][s] ? 2'(s) : 2'd0);
          match_out_index[it][n] = match_out_index[it][n] | (pick[it][n][s] ? entry_out[n][s] : 4'd0);
        end
      end

      logic [OUTPUTS-1:0] accepted_here;

      for (genvar o = 0; o < OUTPUTS; o++) begin : g_accepted
        logic [ROW_DEPTH-1:0] taken;

        for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_slot
          assign taken[s] = pick[it][n][s] & entry_select[n][s][o];
        end

        assign accepted[o][n] = |taken;
        assign accepted_here[o] = accepted[o][n];
      end

      // A picked stale head is dropped whatever its output's enable is now
      assign in_stale[n] = |(pick[it][n] & entry_head[n] & entry_stale[n]);
      assign match_in_drop[it][n] = |(accepted_here & match_base_drop[it]) | in_stale[n];
    end

    // Output side that waits for the accept
    for (genvar o = 0; o < OUTPUTS; o++) begin : g_match
      assign match_out[it][o] = |accepted[o];
      assign match_tail[it][o] = |(accepted[o] & in_tail);
      assign match_drop[it][o] = match_base_drop[it][o] | |(accepted[o] & in_stale);
    end
  end

  assign first_match_in = match_in[0];
  assign first_match_out_index = match_out_index[0];
  assign first_match_slot = match_slot[0];
  assign first_pick = pick[0];
  assign first_match_in_drop = match_in_drop[0];
  assign first_match_out = match_out[0];
  assign first_match_input = match_input[0];
  assign first_match_vc = match_vc[0];
  assign first_match_tail = match_tail[0];
  assign first_match_drop = match_drop[0];

  assign second_match_in = match_in[1];
  assign second_match_out_index = match_out_index[1];
  assign second_match_slot = match_slot[1];
  assign second_pick = pick[1];
  assign second_match_in_drop = match_in_drop[1];
  assign second_match_out = match_out[1];
  assign second_match_input = match_input[1];
  assign second_match_vc = match_vc[1];
  assign second_match_tail = match_tail[1];
  assign second_match_drop = match_drop[1];

  // A head is requested only where its output VC is free, a body only where it is owned
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_head
    assign first_match_head[o] = first_match_vc[o] ? ~owned[2*o+1] : ~owned[2*o];
    assign second_match_head[o] = second_match_vc[o] ? ~owned[2*o+1] : ~owned[2*o];

  end

  assign second_take_in = second_match_in & {INPUTS{alloc_grant_en}};
  assign second_take_out = second_match_out & {OUTPUTS{alloc_grant_en}};

  // Stale heads
  // A head whose output is disabled at any time while it waits in the mirror stays marked,
  // so that it is drained even if the output is enabled again before its pick. A scan looks
  // at a quarter of the entries each cycle, which is enough because the enables change at
  // most once in four cycles and a pick in the meantime sees the enable itself. The ingress
  // scan may not have reached a head by its launch, so the write checks the enables of the
  // launch cycle and of its own.
  localparam int ENTRIES = INPUTS * ROW_DEPTH;

  logic [1:0]              scan_phase;
  logic [ENTRIES/4-1:0]    scan_disabled;
  logic [OUTPUTS-1:0]      stable_enable;

  assign stable_enable = out_enable & out_enable_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_phase <= 2'd0;
    end else begin
      scan_phase <= scan_phase + 2'd1;
    end
  end

  for (genvar group = 0; group < ENTRIES / 4; group++) begin : g_scan
    logic [3:0] scanned_out;

    always_comb begin
      scanned_out = '0;
      for (int phase = 0; phase < 4; phase++) begin
        if (scan_phase == 2'(phase))
          scanned_out = entry_out[(4 * group + phase) / ROW_DEPTH][(4 * group + phase) % ROW_DEPTH];
      end
    end

    assign scan_disabled[group] = ~out_enable[scanned_out];
  end

  // Mirror entries. The oldest live entry of each input and output VC is worked out
  // from the next state and registered.
  for (genvar n = 0; n < INPUTS; n++) begin : g_entry
    logic [ROW_DEPTH-1:0]                valid_next;
    logic [ROW_DEPTH-1:0]                held_next;
    logic [ROW_DEPTH-1:0]                live_next;
    logic [ROW_DEPTH-1:0][ROW_DEPTH-1:0] blocks_next;
    logic [ROW_DEPTH-1:0]                write_here;
    logic [ROW_DEPTH-1:0]                same_as_write;

    for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_slot
      logic remove;
      logic restore;

      assign write_here[s] = write_valid[n] & (write_slot[n] == 2'(s));
      assign same_as_write[s] = entry_valid[n][s] & (entry_out[n][s] == write_out[n]) & (entry_vc[n][s] == write_vc[n]);
      assign remove = (commit_in[n] & (first_in_slot[n] == 2'(s))) | (second_take_in[n] & second_pick[n][s]);
      assign restore = cancel_in[n] & (first_in_slot[n] == 2'(s));

      always_comb begin
        valid_next[s] = entry_valid[n][s];
        held_next[s] = entry_held[n][s];
        if (write_here[s]) begin
          valid_next[s] = 1'b1;
          held_next[s] = 1'b0;
        end else if (remove) begin
          valid_next[s] = 1'b0;
          held_next[s] = 1'b0;
        end else if (first_pick[n][s]) begin
          held_next[s] = 1'b1;
        end else if (restore) begin
          held_next[s] = 1'b0;
        end
      end

      assign live_next[s] = valid_next[s] & ~held_next[s];

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          entry_stale[n][s] <= 1'b0;
        end else if (write_here[s]) begin
          entry_stale[n][s] <= write_head[n] & ~stable_enable[write_out[n]];
        end else if (scan_phase == 2'((ROW_DEPTH * n + s) % 4) && scan_disabled[(ROW_DEPTH * n + s) / 4]) begin
          entry_stale[n][s] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (write_here[s]) begin
          entry_vc[n][s] <= write_vc[n];
          entry_head[n][s] <= write_head[n];
          entry_tail[n][s] <= write_tail[n];
          entry_out[n][s] <= write_out[n];
        end
      end

      // A new entry is the youngest of its input, and every valid entry for the same
      // output VC blocks it
      for (genvar t = 0; t < ROW_DEPTH; t++) begin : g_other
        if (t == s) begin : g_self
          assign blocks_next[t][s] = 1'b0;
        end else begin : g_pair
          assign blocks_next[t][s] = write_here[s] ? same_as_write[t] : (write_here[t] ? 1'b0 : entry_blocks[n][t][s]);
        end
      end
    end

    for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_state
      logic [ROW_DEPTH-1:0] blocked_by;

      for (genvar t = 0; t < ROW_DEPTH; t++) begin : g_other
        assign blocked_by[t] = blocks_next[t][s] & live_next[t];
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          entry_valid[n][s] <= 1'b0;
          entry_held[n][s] <= 1'b0;
          oldest[n][s] <= 1'b0;
        end else begin
          entry_valid[n][s] <= valid_next[s];
          entry_held[n][s] <= held_next[s];
          oldest[n][s] <= live_next[s] & ~|blocked_by;
        end
      end

      always_ff @(posedge clk) begin
        entry_blocks[n][s] <= blocks_next[s];
      end
    end
  end

  // Egress credits, owners, drain flags and readiness. The counter takes a pick's
  // credit when the pick commits, and a cancelled pick has nothing to return. The base
  // owners and drain flags hold everything up to the picks of the last cycle, and a pick
  // withdrawn for a low grant enable is taken out of them again.
  for (genvar ov = 0; ov < OUT_VCS; ov++) begin : g_out_vc
    localparam int O = ov / 2;
    localparam logic V = 1'(ov % 2);

    logic       spend;
    logic       spend_second;
    logic [6:0] credit_sum;
    logic       first_here;
    logic       second_here;
    logic       owned_first;
    logic       drain_first;
    logic       first_spends;
    logic       second_spends;
    logic       credit_first;
    logic       credit_second;

    // Counter
    assign spend = first_out_valid[O] & (first_out_vc[O] == V) & ~first_out_drop[O] & ~cancel_out[O];
    assign spend_second = second_out_valid[O] & (second_out_vc[O] == V) & ~second_out_drop[O];
    assign credit_sum = 7'(credit[ov]) + 7'(egress_credit[ov]) - 7'(spend) - 7'(spend_second);
    assign credit_next[ov] = (credit_sum > 7'd63) ? 6'd63 : credit_sum[5:0];

    // Last cycle's picks over the base state, iteration 2 laid last. A pick leaves the VC
    // owned unless it is a tail, since a body is only picked while its VC is owned. A
    // single-flit head of iteration 2 leaves the VC as it was.
    assign first_here = first_out_valid[O] & (first_out_vc[O] == V);
    assign second_here = second_out_valid[O] & (second_out_vc[O] == V);
    assign owned_first = first_here ? ~first_out_tail[O] : owned_base[ov];
    assign drain_first = first_here ? ~first_out_tail[O] & first_out_drop[O] : drain_base[ov];
    assign owned[ov] = (second_here & ~second_out_tail[O]) | (owned_first & ~(second_here & second_out_tail[O] & ~second_out_head[O]));
    assign drain[ov] = second_here ? (second_out_tail[O] ? second_out_head[O] & drain_first : second_out_drop[O]) : drain_first;
    assign drop_if_picked[ov] = owned[ov] ? drain[ov] : ~out_enable[O];

    // Withdrawn pick
    always_comb begin
      owned_kept[ov] = owned[ov];
      drain_kept[ov] = drain[ov];
      if (undo_out[O] && first_out_vc[O] == V) begin
        if (first_out_head[O] && !first_out_tail[O]) begin
          owned_kept[ov] = 1'b0;
          drain_kept[ov] = 1'b0;
        end
        if (!first_out_head[O] && first_out_tail[O]) begin
          owned_kept[ov] = 1'b1;
          drain_kept[ov] = first_out_drop[O];
        end
      end
    end

    // Readiness for a head (VC free) and for a body (VC owned). The credits of last
    // cycle's picks count as spent until they commit.
    assign credit_above[ov] = {credit[ov] > 6'd3, credit[ov] > 6'd2, credit[ov] > 6'd1, credit[ov] > 6'd0};
    assign first_spends = first_here & ~first_out_drop[O];
    assign second_spends = second_here & ~second_out_drop[O];
    assign credit_first = credit_above[ov][2] | (credit_above[ov][1] & ~(first_spends & second_spends)) | (credit_above[ov][0] & ~first_spends & ~second_spends);
    assign credit_second = credit_above[ov][3] | (credit_above[ov][2] & ~(first_spends & second_spends)) | (credit_above[ov][1] & ~first_spends & ~second_spends);

    assign ready_first_q[ov][1] = ~owned[ov] & (~out_enable[O] | credit_first) & ~same_owner[O];
    assign ready_first_q[ov][0] = owned[ov] & (drain[ov] | credit_first) & ~same_owner[O];
    assign ready_second_q[ov][1] = ~owned[ov] & (~out_enable[O] | credit_second) & ~first_out_valid[O];
    assign ready_second_q[ov][0] = owned[ov] & (drain[ov] | credit_second) & ~first_out_valid[O];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit[ov] <= '0;
        owned_base[ov] <= 1'b0;
        drain_base[ov] <= 1'b0;
      end else begin
        credit[ov] <= credit_next[ov];
        owned_base[ov] <= owned_kept[ov];
        drain_base[ov] <= drain_kept[ov];
      end
    end
  end

  // A head of iteration 2 that left its packet open on the output VC of an iteration-1
  // head took the VC, and the iteration-1 head is cancelled
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_same_owner
    assign same_owner[o] = first_out_valid[o] & first_out_head[o] & second_out_valid[o] & second_out_head[o] & ~second_out_tail[o] & (first_out_vc[o] == second_out_vc[o]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_enable <= '1;
      out_enable_last <= '1;
    end else begin
      out_enable <= out_enable_next;
      out_enable_last <= out_enable;
    end
  end


  // Pointers move on a committed iteration-1 pick only. The grant pointer of the pick's
  // VC moves one past its input, and the VC pointer turns to the other VC.
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_grant_pointer
    for (genvar v = 0; v < 2; v++) begin : g_vc
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          grant_pointer[o][v] <= '0;
        end else if (commit_out[o] && first_out_vc[o] == 1'(v)) begin
          grant_pointer[o][v] <= first_out_input[o] + 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        vc_pointer[o] <= 1'b0;
      end else if (commit_out[o]) begin
        vc_pointer[o] <= ~first_out_vc[o];
      end
    end
  end

  for (genvar n = 0; n < INPUTS; n++) begin : g_accept_pointer
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        accept_pointer[n] <= '0;
      end else if (commit_in[n]) begin
        accept_pointer[n] <= first_in_out[n] + 4'd1;
      end
    end
  end

  // Pick registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_in_valid <= '0;
      first_out_valid <= '0;
      second_out_valid <= '0;
    end else begin
      first_in_valid <= first_match_in;
      first_out_valid <= first_match_out;
      second_out_valid <= second_take_out;
    end
  end

  always_ff @(posedge clk) begin
    first_in_out <= first_match_out_index;
    first_in_slot <= first_match_slot;
    first_in_drop <= first_match_in_drop;
    first_out_input <= first_match_input;
    first_out_vc <= first_match_vc;
    first_out_head <= first_match_head;
    first_out_tail <= first_match_tail;
    first_out_drop <= first_match_drop;
    second_out_input <= second_match_input;
    second_out_vc <= second_match_vc;
    second_out_head <= second_match_head;
    second_out_tail <= second_match_tail;
    second_out_drop <= second_match_drop;
  end

  // Merged matching of the committing allocation
  for (genvar n = 0; n < INPUTS; n++) begin : g_grant
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        grant_valid[n] <= 1'b0;
        grant_slot[n] <= '0;
        grant_out[n] <= '0;
        grant_drop[n] <= 1'b0;
      end else if (commit_in[n]) begin
        grant_valid[n] <= 1'b1;
        grant_slot[n] <= first_in_slot[n];
        grant_out[n] <= first_in_out[n];
        grant_drop[n] <= first_in_drop[n];
      end else if (second_take_in[n]) begin
        grant_valid[n] <= 1'b1;
        grant_slot[n] <= second_match_slot[n];
        grant_out[n] <= second_match_out_index[n];
        grant_drop[n] <= second_match_in_drop[n];
      end else begin
        grant_valid[n] <= 1'b0;
        grant_slot[n] <= '0;
        grant_out[n] <= '0;
        grant_drop[n] <= 1'b0;
      end
    end
  end

endmodule
