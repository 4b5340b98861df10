// Scheduler partition of the plane, with one allocator per column
module xbar_sched #(
  parameter int ROW_DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  // Scan inputs are connected when the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic [7:0]  desc_valid0,
  input  logic [7:0]  desc_col0,
  input  logic [7:0]  desc_vc0,
  input  logic [7:0]  desc_head0,
  input  logic [7:0]  desc_tail0,
  input  logic [31:0] desc_out0,
  input  logic [15:0] desc_slot0,
  output logic [15:0] rbc_valid0,
  output logic [31:0] rbc_slot0,
  output logic [15:0] gnt_valid0,
  output logic [31:0] gnt_slot0,
  output logic [63:0] gnt_out0,
  output logic [15:0] gnt_drop0,
  input  logic [15:0] ecr0,
  input  logic [7:0]  desc_valid1,
  input  logic [7:0]  desc_col1,
  input  logic [7:0]  desc_vc1,
  input  logic [7:0]  desc_head1,
  input  logic [7:0]  desc_tail1,
  input  logic [31:0] desc_out1,
  input  logic [15:0] desc_slot1,
  output logic [15:0] rbc_valid1,
  output logic [31:0] rbc_slot1,
  output logic [15:0] gnt_valid1,
  output logic [31:0] gnt_slot1,
  output logic [63:0] gnt_out1,
  output logic [15:0] gnt_drop1,
  input  logic [15:0] ecr1,
  input  logic [7:0]  desc_valid2,
  input  logic [7:0]  desc_col2,
  input  logic [7:0]  desc_vc2,
  input  logic [7:0]  desc_head2,
  input  logic [7:0]  desc_tail2,
  input  logic [31:0] desc_out2,
  input  logic [15:0] desc_slot2,
  output logic [15:0] rbc_valid2,
  output logic [31:0] rbc_slot2,
  output logic [15:0] gnt_valid2,
  output logic [31:0] gnt_slot2,
  output logic [63:0] gnt_out2,
  output logic [15:0] gnt_drop2,
  input  logic [15:0] ecr2,
  input  logic [7:0]  desc_valid3,
  input  logic [7:0]  desc_col3,
  input  logic [7:0]  desc_vc3,
  input  logic [7:0]  desc_head3,
  input  logic [7:0]  desc_tail3,
  input  logic [31:0] desc_out3,
  input  logic [15:0] desc_slot3,
  output logic [15:0] rbc_valid3,
  output logic [31:0] rbc_slot3,
  output logic [15:0] gnt_valid3,
  output logic [31:0] gnt_slot3,
  output logic [63:0] gnt_out3,
  output logic [15:0] gnt_drop3,
  input  logic [15:0] ecr3,
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata
);

  localparam logic [7:0] PORT_ENABLE_ADDR = 8'h01;

  logic reset_n;
  logic grant_enable;
  (* keep *) logic alloc_grant_en;

  logic [3:0][7:0]  desc_valid;
  logic [3:0][7:0]  desc_col;
  logic [3:0][7:0]  desc_vc;
  logic [3:0][7:0]  desc_head;
  logic [3:0][7:0]  desc_tail;
  logic [3:0][31:0] desc_out;
  logic [3:0][15:0] desc_slot;
  logic [3:0][15:0] ecr;
  logic [3:0][15:0] rbc_valid;
  logic [3:0][31:0] rbc_slot;
  logic [3:0][15:0] gnt_valid;
  logic [3:0][31:0] gnt_slot;
  logic [3:0][63:0] gnt_out;
  logic [3:0][15:0] gnt_drop;

  logic [3:0][15:0] ecr_q;

  logic        bus_wr;
  logic        bus_rd;
  logic [7:0]  bus_addr;
  logic [31:0] bus_wdata;
  (* keep *) logic port_enable_write;
  logic        port_enable_read;
  logic [31:0] port_enable;
  logic [31:0] port_enable_next;

  logic [1:0][15:0]      out_enable_next;
  logic [1:0][31:0]      egress_credit;
  logic [1:0][31:0]      write_valid;
  logic [1:0][31:0]      write_vc;
  logic [1:0][31:0]      write_head;
  logic [1:0][31:0]      write_tail;
  logic [1:0][31:0][3:0] write_out;
  logic [1:0][31:0][1:0] write_slot;
  logic [1:0][31:0]      grant_valid;
  logic [1:0][31:0][1:0] grant_slot;
  logic [1:0][31:0][3:0] grant_out;
  logic [1:0][31:0]      grant_drop;

  assign scan_out = 2'b00;

  // Tile ports
  assign desc_valid[0] = desc_valid0;
  assign desc_col[0] = desc_col0;
  assign desc_vc[0] = desc_vc0;
  assign desc_head[0] = desc_head0;
  assign desc_tail[0] = desc_tail0;
  assign desc_out[0] = desc_out0;
  assign desc_slot[0] = desc_slot0;
  assign ecr[0] = ecr0;
  assign rbc_valid0 = rbc_valid[0];
  assign rbc_slot0 = rbc_slot[0];
  assign gnt_valid0 = gnt_valid[0];
  assign gnt_slot0 = gnt_slot[0];
  assign gnt_out0 = gnt_out[0];
  assign gnt_drop0 = gnt_drop[0];

  assign desc_valid[1] = desc_valid1;
  assign desc_col[1] = desc_col1;
  assign desc_vc[1] = desc_vc1;
  assign desc_head[1] = desc_head1;
  assign desc_tail[1] = desc_tail1;
  assign desc_out[1] = desc_out1;
  assign desc_slot[1] = desc_slot1;
  assign ecr[1] = ecr1;
  assign rbc_valid1 = rbc_valid[1];
  assign rbc_slot1 = rbc_slot[1];
  assign gnt_valid1 = gnt_valid[1];
  assign gnt_slot1 = gnt_slot[1];
  assign gnt_out1 = gnt_out[1];
  assign gnt_drop1 = gnt_drop[1];

  assign desc_valid[2] = desc_valid2;
  assign desc_col[2] = desc_col2;
  assign desc_vc[2] = desc_vc2;
  assign desc_head[2] = desc_head2;
  assign desc_tail[2] = desc_tail2;
  assign desc_out[2] = desc_out2;
  assign desc_slot[2] = desc_slot2;
  assign ecr[2] = ecr2;
  assign rbc_valid2 = rbc_valid[2];
  assign rbc_slot2 = rbc_slot[2];
  assign gnt_valid2 = gnt_valid[2];
  assign gnt_slot2 = gnt_slot[2];
  assign gnt_out2 = gnt_out[2];
  assign gnt_drop2 = gnt_drop[2];

  assign desc_valid[3] = desc_valid3;
  assign desc_col[3] = desc_col3;
  assign desc_vc[3] = desc_vc3;
  assign desc_head[3] = desc_head3;
  assign desc_tail[3] = desc_tail3;
  assign desc_out[3] = desc_out3;
  assign desc_slot[3] = desc_slot3;
  assign ecr[3] = ecr3;
  assign rbc_valid3 = rbc_valid[3];
  assign rbc_slot3 = rbc_slot[3];
  assign gnt_valid3 = gnt_valid[3];
  assign gnt_slot3 = gnt_slot[3];
  assign gnt_out3 = gnt_out[3];
  assign gnt_drop3 = gnt_drop[3];

  // Partition reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The grant enable comes from a flop, so that a metal change can gate it. Stepping B
  // holds it low while port_enable_write or its copy one cycle later is high, so both
  // nets are kept through synthesis.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_enable <= 1'b0;
    end else begin
      grant_enable <= 1'b1;
    end
  end

  assign alloc_grant_en = grant_enable;

  // Register bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_wr <= 1'b0;
      bus_rd <= 1'b0;
    end else begin
      bus_wr <= cfg_wr;
      bus_rd <= cfg_rd;
    end
  end

  always_ff @(posedge clk) begin
    bus_addr <= cfg_addr;
    bus_wdata <= cfg_wdata;
  end

  assign port_enable_write = bus_wr & (bus_addr == PORT_ENABLE_ADDR);
  assign port_enable_read = bus_rd & (bus_addr == PORT_ENABLE_ADDR);
  assign port_enable_next = port_enable_write ? bus_wdata : port_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_enable <= '1;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      port_enable <= port_enable_next;
      cfg_rvalid <= port_enable_read;
      cfg_rdata <= port_enable_read ? port_enable : 32'd0;
    end
  end

  // Egress credits from the tiles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ecr_q <= '0;
    end else begin
      ecr_q <= {ecr[3], ecr[2], ecr[1], ecr[0]};
    end
  end

  // Tile k sits in row k[0]^k[1] and column k[1], and its port j is scheduler input {row, k[1], j}
  for (genvar k = 0; k < 4; k++) begin : g_tile
    localparam int ROW = (k % 2) ^ (k / 2);
    localparam int COL = k / 2;

    for (genvar j = 0; j < 8; j++) begin : g_port
      localparam int INPUT = ROW * 16 + COL * 8 + j;
      localparam int OUTPUT = ROW * 8 + j;
      localparam int PORT = 8 * k + ((k % 2 == 1) ? 7 - j : j);

      for (genvar c = 0; c < 2; c++) begin : g_column
        assign write_valid[c][INPUT] = desc_valid[k][j] & (desc_col[k][j] == c[0]);
        assign write_vc[c][INPUT] = desc_vc[k][j];
        assign write_head[c][INPUT] = desc_head[k][j];
        assign write_tail[c][INPUT] = desc_tail[k][j];
        assign write_out[c][INPUT] = desc_out[k][4*j+:4];
        assign write_slot[c][INPUT] = desc_slot[k][2*j+:2];
        assign rbc_valid[k][2*j+c] = grant_valid[c][INPUT];
        assign rbc_slot[k][2*(2*j+c)+:2] = grant_slot[c][INPUT];
      end

      for (genvar v = 0; v < 2; v++) begin : g_vc
        assign egress_credit[COL][2*OUTPUT+v] = ecr_q[k][2*j+v];
      end

      // The allocators work out the next cycle's readiness, so they see the next enables
      assign out_enable_next[COL][OUTPUT] = port_enable_next[PORT];
    end

    for (genvar i = 0; i < 16; i++) begin : g_row_input
      assign gnt_valid[k][i] = grant_valid[COL][ROW*16+i];
      assign gnt_slot[k][2*i+:2] = grant_slot[COL][ROW*16+i];
      assign gnt_out[k][4*i+:4] = grant_out[COL][ROW*16+i];
      assign gnt_drop[k][i] = grant_drop[COL][ROW*16+i];
    end
  end

  // Column allocators. The grant enable comes in twice, so that the gating of the
  // iteration-1 grants gets its own short fanout tree apart from the commit logic.
  for (genvar c = 0; c < 2; c++) begin : g_alloc
    xbar_sched_column #(
      .ROW_DEPTH(ROW_DEPTH)
    ) u_column (
      .clk               (clk),
      .reset_n           (reset_n),
      .alloc_grant_en    (alloc_grant_en),
      .iteration_grant_en(alloc_grant_en),
      .out_enable_next   (out_enable_next[c]),
      .egress_credit     (egress_credit[c]),
      .write_valid       (write_valid[c]),
      .write_vc          (write_vc[c]),
      .write_head        (write_head[c]),
      .write_tail        (write_tail[c]),
      .write_out         (write_out[c]),
      .write_slot        (write_slot[c]),
      .grant_valid       (grant_valid[c]),
      .grant_slot        (grant_slot[c]),
      .grant_out         (grant_out[c]),
      .grant_drop        (grant_drop[c])
    );
  end

endmodule
