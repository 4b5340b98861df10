// Row-buffer slots that one ingress port holds in one column.
// A slot is taken at launch and freed by the scheduler's row-buffer credit, which
// we use in the cycle it arrives. Either VC may take a slot only if the other VC is
// then still left one, free or held, and a VC whose open packet has no flit left in
// the row buffer is left a free one, so that the packet's next flit never waits
// behind the other VC. The allow bits are worked out for every case of the credit,
// so that the launch arbiter can apply the credit last.

module xbar_tile_slots #(
  parameter int ROW_DEPTH = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            credit_valid,
  input  logic [1:0]      credit_slot,
  input  logic            take,
  input  logic            take_vc,
  input  logic            take_tail,
  output logic [4:0]      credit_case,
  output logic [4:0][1:0] allow_case,
  output logic [1:0]      free_slot
);

  logic [ROW_DEPTH-1:0] busy;
  logic [ROW_DEPTH-1:0] slot_vc;
  logic [ROW_DEPTH-1:0] busy_now;
  logic [ROW_DEPTH-1:0] take_mask;

  // Open packets per VC
  // A VC's waiting bits mark the slot of its open packet's last flit while that flit is
  // still in the row buffer. Once the flit has left, kept holds until the packet's next
  // flit is launched. Both are flops, so that each credit case reads them directly.
  logic [1:0][ROW_DEPTH-1:0] waiting;
  logic [1:0]                kept;

  // The credit arrives late from the scheduler, so we work out the outcome for
  // every slot it might free from our own state and let the credit pick one.
  // Case 4 stands for no credit.
  logic [1:0] free_case [5];

  for (genvar freed = 0; freed < 5; freed++) begin : g_case
    logic [ROW_DEPTH-1:0] busy_case;
    logic [2:0]           free_count;
    logic [1:0]           held;
    logic [1:0]           keep;

    always_comb begin
      for (int slot = 0; slot < ROW_DEPTH; slot++) begin
        busy_case[slot] = busy[slot] && slot != freed;
      end
    end

    always_comb begin
      free_count = 3'd0;
      for (int slot = 0; slot < ROW_DEPTH; slot++) begin
        free_count = free_count + 3'(!busy_case[slot]);
      end
    end

    assign held[0] = |(busy_case & ~slot_vc);
    assign held[1] = |(busy_case & slot_vc);

    // A VC keeps a slot while its open packet has no flit left in the row buffer
    for (genvar vc = 0; vc < 2; vc++) begin : g_keep
      if (freed < ROW_DEPTH) begin : g_freed
        assign keep[vc] = kept[vc] || waiting[vc][freed];
      end else begin : g_kept
        assign keep[vc] = kept[vc];
      end
    end

    // Reservation rule
    assign allow_case[freed][0] = (free_count >= 3'd2) || (free_count == 3'd1 && held[1] && !keep[1]);
    assign allow_case[freed][1] = (free_count >= 3'd2) || (free_count == 3'd1 && held[0] && !keep[0]);

    // Lowest free slot
    always_comb begin
      free_case[freed] = 2'd0;
      for (int slot = ROW_DEPTH - 1; slot >= 0; slot--) begin
        if (!busy_case[slot])
          free_case[freed] = 2'(slot);
      end
    end
  end

  // Credit as a one-hot select
  logic [ROW_DEPTH-1:0] free_mask;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      credit_case[slot] = credit_valid && credit_slot == 2'(slot);
    end
    credit_case[4] = !credit_valid;
  end

  always_comb begin
    free_slot = 2'd0;
    free_mask = '0;
    for (int case_index = 0; case_index < 5; case_index++) begin
      free_slot = free_slot | (free_case[case_index] & {2{credit_case[case_index]}});
      for (int slot = 0; slot < ROW_DEPTH; slot++) begin
        free_mask[slot] = free_mask[slot] || (credit_case[case_index] && free_case[case_index] == 2'(slot));
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < ROW_DEPTH; slot++) begin
      busy_now[slot] = busy[slot] && !credit_case[slot];
      take_mask[slot] = take && free_mask[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= '0;
    else
      busy <= busy_now | take_mask;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ROW_DEPTH; slot++) begin
      if (take_mask[slot])
        slot_vc[slot] <= take_vc;
    end
  end

  // A VC launches its packets to one column in order, so its next launch here is
  // always the next flit of its open packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      kept <= 2'b00;
    end else begin
      for (int vc = 0; vc < 2; vc++) begin
        if (take && take_vc == 1'(vc)) begin
          waiting[vc] <= take_tail ? '0 : take_mask;
          kept[vc] <= 1'b0;
        end else begin
          waiting[vc] <= waiting[vc] & busy_now;
          kept[vc] <= kept[vc] || |(waiting[vc] & ~busy_now);
        end
      end
    end
  end

endmodule
