// Head and tail pointers of one linked-list queue in an ingress buffer

module xbar_tile_list (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [3:0] push_entry,
  input  logic       pop,
  input  logic [3:0] head_next,
  output logic       not_empty,
  output logic [3:0] head,
  output logic [3:0] tail
);

  logic       last_entry;
  logic [3:0] head_popped;
  logic [3:0] head_kept;

  // The pop comes late from the launch arbiter, so it only makes the final choice.
  // Popping the last entry with a push in the same cycle leaves the pushed entry alone.
  assign last_entry = head == tail;
  assign head_popped = last_entry ? push_entry : head_next;
  assign head_kept = (push && !not_empty) ? push_entry : head;

  always_ff @(posedge clk) begin
    if (!rst_n)
      not_empty <= 1'b0;
    else if (pop)
      not_empty <= push || !last_entry;
    else
      not_empty <= push || not_empty;
  end

  always_ff @(posedge clk) begin
    head <= pop ? head_popped : head_kept;
  end

  always_ff @(posedge clk) begin
    if (push)
      tail <= push_entry;
  end

endmodule
