// Row-buffer slots that one ingress port holds in one column.
// A slot is taken at launch and freed by the scheduler's row-buffer credit, which
// we use in the cycle it arrives. Either VC may take a slot only if the other VC
// is then still left a slot, either a free one or one that it already holds, so
// responses never wait behind requests for space in the row buffer.

module xbar_tile_slots #(
  parameter int ROW_DEPTH = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       credit_valid,
  input  logic [1:0] credit_slot,
  input  logic       take,
  input  logic       take_vc,
  output logic [1:0] allow,
  output logic [1:0] free_slot
);

  logic [ROW_DEPTH-1:0] busy;
  logic [ROW_DEPTH-1:0] slot_vc;
  logic [ROW_DEPTH-1:0] busy_now;
  logic [ROW_DEPTH-1:0] take_mask;

  // The credit arrives late from the scheduler, so we work out the outcome for
  // every slot it might free from our own state and let the credit pick one.
  logic [1:0] allow_case [5];
  logic [1:0] free_case [5];

  for (genvar freed = 0; freed < 5; freed++) begin : g_case
    logic [ROW_DEPTH-1:0] busy_case;
    logic [2:0]           free_count;
    logic [1:0]           held;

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

    // Reservation rule
    assign allow_case[freed][0] = (free_count >= 3'd2) || (free_count == 3'd1 && held[1]);
    assign allow_case[freed][1] = (free_count >= 3'd2) || (free_count == 3'd1 && held[0]);

    // Lowest free slot
    always_comb begin
      free_case[freed] = 2'd0;
      for (int slot = ROW_DEPTH - 1; slot >= 0; slot--) begin
        if (!busy_case[slot])
          free_case[freed] = 2'(slot);
      end
    end
  end

  // Case 4 stands for no credit
  logic [2:0] freed_slot;

  assign freed_slot = credit_valid ? {1'b0, credit_slot} : 3'd4;
  assign allow = allow_case[freed_slot];
  assign free_slot = free_case[freed_slot];

  always_comb begin
    for (int slot = 0; slot < ROW_DEPTH; slot++) begin
      busy_now[slot] = busy[slot] && !(credit_valid && credit_slot == 2'(slot));
      take_mask[slot] = take && free_slot == 2'(slot);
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

endmodule
