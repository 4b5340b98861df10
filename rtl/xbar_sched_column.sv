// Allocator for one column of the crossbar
//
// The column mirrors the row-buffer entries of its 32 inputs and keeps the egress
// credits, owners and drain flags of its 16 outputs. Every cycle iteration 1 of
// allocation a+1 and iteration 2 of allocation a run side by side on the
// registered state. We work out once for both which oldest entries wait at which
// output, so each iteration adds only its credit check and VC choice. Iteration
// 1's picks show in the state of the next cycle at once, and there each pick is
// either committed together with iteration 2 of the same allocation or cancelled
// and withdrawn.
module xbar_sched_column #(
  parameter int ROW_DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 alloc_grant_en,
  input  logic [15:0]          out_enable,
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
  logic [INPUTS-1:0][ROW_DEPTH-1:0]                entry_granted;
  logic [INPUTS-1:0][ROW_DEPTH-1:0]                entry_vc;
  logic [INPUTS-1:0][ROW_DEPTH-1:0]                entry_head;
  logic [INPUTS-1:0][ROW_DEPTH-1:0]                entry_tail;
  logic [INPUTS-1:0][ROW_DEPTH-1:0][3:0]           entry_out;
  logic [INPUTS-1:0][ROW_DEPTH-1:0][ROW_DEPTH-1:0] entry_blocks;
  logic [INPUTS-1:0][ROW_DEPTH-1:0][ROW_DEPTH-1:0] entry_same_out;
  logic [INPUTS-1:0][ROW_DEPTH-1:0][ROW_DEPTH-1:0] entry_lower;

  // Output VC state, indexed by {output, vc}
  logic [OUT_VCS-1:0][5:0] credit;
  logic [OUT_VCS-1:0][3:0] credit_above;
  logic [OUT_VCS-1:0]      owned_before;
  logic [OUT_VCS-1:0]      drain_before;
  logic [OUT_VCS-1:0]      owned;
  logic [OUT_VCS-1:0]      drain;

  logic [OUTPUTS-1:0][4:0] grant_pointer;
  logic [INPUTS-1:0][3:0]  accept_pointer;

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

  logic [INPUTS-1:0][ROW_DEPTH-1:0] live;
  logic [INPUTS-1:0][ROW_DEPTH-1:0] oldest;
  logic [INPUTS-1:0][ROW_DEPTH-1:0][OUTPUTS-1:0] entry_select;
  logic [INPUTS-1:0][OUTPUTS-1:0][1:0] waiting;
  logic [OUTPUTS-1:0][INPUTS-1:0] request_first;
  logic [OUTPUTS-1:0][INPUTS-1:0] request_second;
  logic [INPUTS-1:0][OUTPUTS-1:0] request_first_vc;
  logic [INPUTS-1:0][OUTPUTS-1:0] request_second_vc;

  logic [OUTPUTS-1:0]  out_disabled;
  logic [OUT_VCS-1:0]  spend_pending;
  logic [OUT_VCS-1:0]  spend_pending_second;
  logic [OUT_VCS-1:0]  credit_first;
  logic [OUT_VCS-1:0]  credit_second;
  logic [OUT_VCS-1:0]  drop_if_picked;
  logic [OUT_VCS-1:0]  ready_first;
  logic [OUT_VCS-1:0]  ready_second;

  logic [OUTPUTS-1:0] same_entry;
  logic [OUTPUTS-1:0] same_owner;
  logic [OUTPUTS-1:0] cancel_out;
  logic [OUTPUTS-1:0] commit_out;
  logic [OUTPUTS-1:0] undo_out;
  logic [OUTPUTS-1:0] block_out;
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

  logic [OUTPUTS-1:0][4:0] second_grant_pointer;
  logic [INPUTS-1:0][3:0]  second_accept_pointer;
  logic [INPUTS-1:0]       second_take_in;
  logic [OUTPUTS-1:0] second_take_out;

  // Oldest live entry per input and output VC
  for (genvar n = 0; n < INPUTS; n++) begin : g_age
    for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_slot
      logic [ROW_DEPTH-1:0] blocked_by;

      assign live[n][s] = entry_valid[n][s] & ~entry_granted[n][s];

      for (genvar t = 0; t < ROW_DEPTH; t++) begin : g_other
        assign blocked_by[t] = (t != s) & entry_blocks[n][t][s] & live[n][t];
      end

      assign oldest[n][s] = live[n][s] & ~|blocked_by;
    end
  end

  // Cancel and commit of the iteration-1 picks. Both iterations take the oldest entry
  // of an input for an output VC, so the same input, output and VC means the same
  // entry. Only a head that leaves its packet open claims the output VC.
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_cancel
    assign same_entry[o] = first_out_valid[o] & second_out_valid[o] & (first_out_input[o] == second_out_input[o]) & (first_out_vc[o] == second_out_vc[o]);
    assign same_owner[o] = first_out_valid[o] & first_out_head[o] & second_out_valid[o] & second_out_head[o] & ~second_out_tail[o] & (first_out_vc[o] == second_out_vc[o]);
    assign cancel_out[o] = first_out_valid[o] & (same_entry[o] | same_owner[o] | ~alloc_grant_en);
    assign commit_out[o] = first_out_valid[o] & ~cancel_out[o];
    assign undo_out[o] = first_out_valid[o] & ~alloc_grant_en & ~same_entry[o] & ~same_owner[o];
    assign block_out[o] = first_out_valid[o] & (same_owner[o] | ~alloc_grant_en);
  end

  for (genvar n = 0; n < INPUTS; n++) begin : g_commit
    assign cancel_in[n] = first_in_valid[n] & cancel_out[first_in_out[n]];
    assign commit_in[n] = first_in_valid[n] & ~cancel_in[n];
  end

  // Readiness of each output VC. The counter still holds the credits of the last
  // cycle's picks, which are taken off when they commit, so the thresholds are
  // raised by one for each pick in flight. The compares are registered with the
  // counter. A body is not checked against the
  // owner's input number, because it can only be the oldest entry once its own head
  // has taken the VC. Iteration 1 leaves out the output of a withdrawn pick, because
  // it already saw that pick in the state (the owner, and the next entry of the same
  // input as the oldest).
  assign out_disabled = ~out_enable;

  for (genvar ov = 0; ov < OUT_VCS; ov++) begin : g_ready
    localparam int O = ov / 2;
    localparam logic V = 1'(ov % 2);

    assign spend_pending[ov] = first_out_valid[O] & (first_out_vc[O] == V) & ~first_out_drop[O];
    assign spend_pending_second[ov] = second_out_valid[O] & (second_out_vc[O] == V) & ~second_out_drop[O];

    always_comb begin
      case ({spend_pending[ov], spend_pending_second[ov]})
        2'b00:   {credit_first[ov], credit_second[ov]} = {credit_above[ov][0], credit_above[ov][1]};
        2'b11:   {credit_first[ov], credit_second[ov]} = {credit_above[ov][2], credit_above[ov][3]};
        default: {credit_first[ov], credit_second[ov]} = {credit_above[ov][1], credit_above[ov][2]};
      endcase
    end

    assign drop_if_picked[ov] = owned[ov] ? drain[ov] : out_disabled[O];
    assign ready_first[ov] = (drop_if_picked[ov] | credit_first[ov]) & ~block_out[O];
    assign ready_second[ov] = (drop_if_picked[ov] | credit_second[ov]) & ~first_out_valid[O];
  end

  // Oldest entries by output
  for (genvar n = 0; n < INPUTS; n++) begin : g_select
    for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_slot
      assign entry_select[n][s] = oldest[n][s] ? OUTPUTS'(1) << entry_out[n][s] : '0;
    end
  end

  // Requests per input and output. An input holds at most one oldest entry for an
  // output VC, and it waits there when its head flag is the opposite of the owned
  // bit. This is the same for both iterations, so only the credit check and the VC
  // choice (VC 1 before VC 0) are made twice.
  for (genvar n = 0; n < INPUTS; n++) begin : g_request
    for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
      logic vc1_first;
      logic vc1_second;

      for (genvar v = 0; v < 2; v++) begin : g_vc
        logic [ROW_DEPTH-1:0] head_here;
        logic [ROW_DEPTH-1:0] body_here;

        for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_slot
          assign head_here[s] = entry_select[n][s][o] & (entry_vc[n][s] == 1'(v)) & entry_head[n][s];
          assign body_here[s] = entry_select[n][s][o] & (entry_vc[n][s] == 1'(v)) & ~entry_head[n][s];
        end

        assign waiting[n][o][v] = owned[2*o+v] ? |body_here : |head_here;
      end

      assign vc1_first = waiting[n][o][1] & ready_first[2*o+1];
      assign vc1_second = waiting[n][o][1] & ready_second[2*o+1];

      assign request_first[o][n] = vc1_first | (waiting[n][o][0] & ready_first[2*o]);
      assign request_second[o][n] = (vc1_second | (waiting[n][o][0] & ready_second[2*o])) & ~first_in_valid[n];
      assign request_first_vc[n][o] = vc1_first;
      assign request_second_vc[n][o] = vc1_second;
    end
  end

  // Tie-break order of an input's entries for the accept
  for (genvar n = 0; n < INPUTS; n++) begin : g_order
    for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_slot
      for (genvar t = 0; t < s; t++) begin : g_other
        assign entry_lower[n][t][s] = entry_out[n][t] < entry_out[n][s];
        assign entry_lower[n][s][t] = ~entry_lower[n][t][s] & ~entry_same_out[n][t][s];
      end

      assign entry_lower[n][s][s] = 1'b0;
    end
  end

  // Iteration 1 of allocation a+1
  xbar_sched_iteration #(
    .ROW_DEPTH(ROW_DEPTH)
  ) u_first (
    .request       (request_first),
    .request_vc    (request_first_vc),
    .entry_select  (entry_select),
    .entry_out     (entry_out),
    .entry_lower   (entry_lower),
    .entry_vc      (entry_vc),
    .entry_head    (entry_head),
    .entry_tail    (entry_tail),
    .drop_if_picked(drop_if_picked),
    .grant_pointer (grant_pointer),
    .accept_pointer(accept_pointer),
    .in_match      (first_match_in),
    .in_out        (first_match_out_index),
    .in_slot       (first_match_slot),
    .in_pick       (first_pick),
    .in_drop       (first_match_in_drop),
    .out_match     (first_match_out),
    .out_input     (first_match_input),
    .out_vc        (first_match_vc),
    .out_head      (first_match_head),
    .out_tail      (first_match_tail),
    .out_drop      (first_match_drop)
  );

  // Iteration 2 of allocation a starts half way round from the pointers. With the
  // same pointers it would often pick what iteration 1 of allocation a+1 picks in
  // the same cycle, and that pick would then be cancelled.
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_second_grant_pointer
    assign second_grant_pointer[o] = grant_pointer[o] + 5'd16;
  end

  for (genvar n = 0; n < INPUTS; n++) begin : g_second_accept_pointer
    assign second_accept_pointer[n] = accept_pointer[n] + 4'd8;
  end

  xbar_sched_iteration #(
    .ROW_DEPTH(ROW_DEPTH)
  ) u_second (
    .request       (request_second),
    .request_vc    (request_second_vc),
    .entry_select  (entry_select),
    .entry_out     (entry_out),
    .entry_lower   (entry_lower),
    .entry_vc      (entry_vc),
    .entry_head    (entry_head),
    .entry_tail    (entry_tail),
    .drop_if_picked(drop_if_picked),
    .grant_pointer (second_grant_pointer),
    .accept_pointer(second_accept_pointer),
    .in_match      (second_match_in),
    .in_out        (second_match_out_index),
    .in_slot       (second_match_slot),
    .in_pick       (second_pick),
    .in_drop       (second_match_in_drop),
    .out_match     (second_match_out),
    .out_input     (second_match_input),
    .out_vc        (second_match_vc),
    .out_head      (second_match_head),
    .out_tail      (second_match_tail),
    .out_drop      (second_match_drop)
  );

  assign second_take_in = second_match_in & {INPUTS{alloc_grant_en}};
  assign second_take_out = second_match_out & {OUTPUTS{alloc_grant_en}};

  // Mirror entries
  for (genvar n = 0; n < INPUTS; n++) begin : g_entry
    for (genvar s = 0; s < ROW_DEPTH; s++) begin : g_slot
      logic write_here;
      logic remove;
      logic restore;

      assign write_here = write_valid[n] & (write_slot[n] == 2'(s));
      assign remove = (commit_in[n] & (first_in_slot[n] == 2'(s))) | (second_take_in[n] & second_pick[n][s]);
      assign restore = cancel_in[n] & (first_in_slot[n] == 2'(s));

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          entry_valid[n][s] <= 1'b0;
          entry_granted[n][s] <= 1'b0;
        end else if (write_here) begin
          entry_valid[n][s] <= 1'b1;
          entry_granted[n][s] <= 1'b0;
        end else if (remove) begin
          entry_valid[n][s] <= 1'b0;
          entry_granted[n][s] <= 1'b0;
        end else if (first_pick[n][s]) begin
          entry_granted[n][s] <= 1'b1;
        end else if (restore) begin
          entry_granted[n][s] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (write_here) begin
          entry_vc[n][s] <= write_vc[n];
          entry_head[n][s] <= write_head[n];
          entry_tail[n][s] <= write_tail[n];
          entry_out[n][s] <= write_out[n];
        end
      end

      // A new entry is the youngest of its input, and every valid entry for the same
      // output VC blocks it. Pairs on one output are kept for the VC choice.
      for (genvar t = 0; t < ROW_DEPTH; t++) begin : g_other
        if (t == s) begin : g_self
          assign entry_blocks[n][t][s] = 1'b0;
          assign entry_same_out[n][t][s] = 1'b0;
        end else begin : g_pair
          always_ff @(posedge clk) begin
            if (write_here) begin
              entry_blocks[n][t][s] <= entry_valid[n][t] & (entry_out[n][t] == write_out[n]) & (entry_vc[n][t] == write_vc[n]);
            end else if (write_valid[n] && write_slot[n] == 2'(t)) begin
              entry_blocks[n][t][s] <= 1'b0;
            end
          end

          if (t < s) begin : g_lower
            always_ff @(posedge clk) begin
              if (write_here) begin
                entry_same_out[n][t][s] <= entry_out[n][t] == write_out[n];
              end else if (write_valid[n] && write_slot[n] == 2'(t)) begin
                entry_same_out[n][t][s] <= entry_out[n][s] == write_out[n];
              end
            end
          end else begin : g_upper
            assign entry_same_out[n][t][s] = entry_same_out[n][s][t];
          end
        end
      end
    end
  end

  // Egress credits, owners and drain flags. Both take the last cycle's picks from
  // the pick registers, so their updates stay off the allocation path. The counter
  // takes a pick's credit when the pick commits, and a cancelled pick has nothing
  // to return. The owner registers hold the state before those picks, and the
  // picks are laid over them on the way to the requests.
  for (genvar ov = 0; ov < OUT_VCS; ov++) begin : g_out_vc
    localparam int O = ov / 2;
    localparam logic V = 1'(ov % 2);

    logic       spend;
    logic [6:0] credit_sum;
    logic [5:0] credit_next;
    logic       first_sets;
    logic       second_sets;
    logic       owned_next;
    logic       drain_next;

    assign spend = spend_pending[ov] & ~cancel_out[O];
    assign credit_sum = 7'(credit[ov]) + 7'(egress_credit[ov]) - 7'(spend) - 7'(spend_pending_second[ov]);
    assign credit_next = (credit_sum > 7'd63) ? 6'd63 : credit_sum[5:0];

    // Iteration 2 is laid last, so that it wins over a pick that will be cancelled
    assign first_sets = first_out_valid[O] & (first_out_vc[O] == V) & (first_out_head[O] | first_out_tail[O]);
    assign second_sets = second_out_valid[O] & (second_out_vc[O] == V) & (second_out_head[O] ^ second_out_tail[O]);

    always_comb begin
      owned[ov] = owned_before[ov];
      drain[ov] = drain_before[ov];
      if (second_sets) begin
        owned[ov] = second_out_head[O];
        drain[ov] = second_out_head[O] & second_out_drop[O];
      end else if (first_sets) begin
        owned[ov] = first_out_head[O] & ~first_out_tail[O];
        drain[ov] = first_out_head[O] & ~first_out_tail[O] & first_out_drop[O];
      end
    end

    always_comb begin
      owned_next = owned[ov];
      drain_next = drain[ov];
      if (undo_out[O] && first_out_vc[O] == V) begin
        if (first_out_head[O] && !first_out_tail[O]) begin
          owned_next = 1'b0;
          drain_next = 1'b0;
        end
        if (!first_out_head[O] && first_out_tail[O]) begin
          owned_next = 1'b1;
          drain_next = first_out_drop[O];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit[ov] <= '0;
        credit_above[ov] <= '0;
        owned_before[ov] <= 1'b0;
        drain_before[ov] <= 1'b0;
      end else begin
        credit[ov] <= credit_next;
        credit_above[ov] <= {credit_next > 6'd3, credit_next > 6'd2, credit_next > 6'd1, credit_next > 6'd0};
        owned_before[ov] <= owned_next;
        drain_before[ov] <= drain_next;
      end
    end
  end

  // Pointers move one past the match of a committed iteration-1 pick
  for (genvar o = 0; o < OUTPUTS; o++) begin : g_grant_pointer
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        grant_pointer[o] <= '0;
      end else if (commit_out[o]) begin
        grant_pointer[o] <= first_out_input[o] + 5'd1;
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
