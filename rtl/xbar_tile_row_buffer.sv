// Row buffer of a tile: ROW_DEPTH flit entries for each of the row's 16 inputs.
// Every entry has its own clock gate, opened only in the cycle the entry is
// written, so the storage needs no load multiplexer. The read side selects the
// granted slot of every input for the subswitch.

module xbar_tile_row_buffer #(
  parameter int ROW_DEPTH = 3
) (
  input  logic           clk,
  input  logic           scan_en,
  input  logic [15:0]    write_valid,
  input  logic [31:0]    write_slot,
  input  logic [16*46-1:0] write_flit,
  input  logic [31:0]    read_slot,
  output logic [16*46-1:0] read_flit
);

  for (genvar row_input = 0; row_input < 16; row_input++) begin : g_input
    logic [46*ROW_DEPTH-1:0] stored;
    logic [1:0]              read_select;
    logic [45:0]             selected;

    for (genvar slot = 0; slot < ROW_DEPTH; slot++) begin : g_slot
      logic        write_enable;
      logic        gated_clk;
      logic [45:0] entry;

      assign write_enable = write_valid[row_input] && write_slot[2*row_input +: 2] == 2'(slot);

      xbar_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        entry <= write_flit[46*row_input +: 46];
      end

      assign stored[46*slot +: 46] = entry;
    end

    // Slot select
    assign read_select = read_slot[2*row_input +: 2];

    always_comb begin
      selected = 46'd0;
      for (int slot = 0; slot < ROW_DEPTH; slot++) begin
        selected = selected | ({46{read_select == 2'(slot)}} & stored[46*slot +: 46]);
      end
    end

    assign read_flit[46*row_input +: 46] = selected;
  end

endmodule
