// Tile partition of the plane, placed four times and told apart only by its straps.
// Eight ingress ports buffer their flits and launch them to the row buffer of the
// destination column, either our own or the row partner's over the row bus. The
// scheduler's grants read our row buffer through the 16x16 subswitch into the
// column channel, and the two-row merge drives our tx registers.

module xbar_tile #(
  parameter int ROW_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   tile_id,
  input  logic         cfg_divert,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,

  input  logic [7:0]   rx_valid,
  input  logic [367:0] rx_flit,
  output logic [15:0]  rx_credit,
  output logic [7:0]   tx_valid,
  output logic [367:0] tx_flit,
  input  logic [15:0]  tx_credit,

  output logic [7:0]   rb_out_valid,
  output logic [15:0]  rb_out_slot,
  output logic [367:0] rb_out_flit,
  input  logic [7:0]   rb_in_valid,
  input  logic [15:0]  rb_in_slot,
  input  logic [367:0] rb_in_flit,

  output logic [7:0]   cc_out_valid,
  output logic [367:0] cc_out_flit,
  input  logic [7:0]   cc_in_valid,
  input  logic [367:0] cc_in_flit,

  output logic [7:0]   desc_valid,
  output logic [7:0]   desc_col,
  output logic [7:0]   desc_vc,
  output logic [7:0]   desc_head,
  output logic [7:0]   desc_tail,
  output logic [31:0]  desc_out,
  output logic [15:0]  desc_slot,
  input  logic [15:0]  rbc_valid,
  input  logic [31:0]  rbc_slot,
  input  logic [15:0]  gnt_valid,
  input  logic [31:0]  gnt_slot,
  input  logic [63:0]  gnt_out,
  input  logic [15:0]  gnt_drop,
  output logic [15:0]  ecr,

  input  logic         cfg_wr,
  input  logic         cfg_rd,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,

  output logic         cfgp_valid,
  output logic [45:0]  cfgp_flit,
  input  logic         cfgp_ready,
  input  logic         cfgr_valid,
  input  logic [45:0]  cfgr_flit,
  output logic         cfgr_ready
);

  localparam logic [7:0] PORT_ENABLE_ADDRESS = 8'h01;

  // Partition reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Straps
  logic row;
  logic column;

  assign column = tile_id[1];
  assign row = tile_id[0] ^ tile_id[1];

  // Register bus receiver
  logic        bus_write;
  logic [7:0]  bus_address;
  logic [31:0] bus_data;

  always_ff @(posedge clk) begin
    if (!reset_n)
      bus_write <= 1'b0;
    else
      bus_write <= cfg_wr;
  end

  always_ff @(posedge clk) begin
    bus_address <= cfg_addr;
    bus_data <= cfg_wdata;
  end

  // Our copy of PORT_ENABLE
  logic [31:0] port_enable;

  always_ff @(posedge clk) begin
    if (!reset_n)
      port_enable <= 32'hFFFF_FFFF;
    else if (bus_write && bus_address == PORT_ENABLE_ADDRESS)
      port_enable <= bus_data;
  end

  // Credit advertisement after reset
  // An adapter may leave its own reset as late as cycle 16 of the plane's release, so the
  // first rx_credit pulse is held back. Our reset register lets go in cycle 2, and the wait
  // and the ingress's pulse register then put the first pulse on the pins in cycle 20.
  localparam logic [4:0] ADVERTISE_WAIT = 5'd17;

  logic [4:0] advertise_wait;
  logic       advertise;

  always_ff @(posedge clk) begin
    if (!reset_n)
      advertise_wait <= ADVERTISE_WAIT;
    else if (!advertise)
      advertise_wait <= advertise_wait - 5'd1;
  end

  assign advertise = advertise_wait == 5'd0;

  // Inputs and egress credits are ignored until the first credits go out after reset
  logic live;

  always_ff @(posedge clk) begin
    if (!reset_n)
      live <= 1'b0;
    else if (|rx_credit)
      live <= 1'b1;
  end

  // Ingress ports
  logic [7:0]      row_bus_local;
  logic [7:0]      row_bus_remote;
  logic [15:0]     row_bus_slot;
  logic [367:0]    row_bus_flit;
  logic [7:0]      port_cfgp_valid;
  logic [8*46-1:0] port_cfgp_flit;
  logic [7:0]      port_cfgr_ready;

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic [4:0] global_port;

    // Tiles 1 and 3 are mirrored, so their local ports run backwards
    assign global_port = {tile_id, 3'(port) ^ {3{tile_id[0]}}};

    xbar_tile_ingress #(
      .ROW_DEPTH   (ROW_DEPTH),
      .CONFIG_PORT (port == 0)
    ) u_ingress (
      .clk               (clk),
      .rst_n             (reset_n),
      .cfg_divert        (cfg_divert),
      .column            (column),
      .live              (live),
      .advertise         (advertise),
      .input_enable      (port_enable[global_port]),
      .port_enable       (port_enable),
      .rx_valid          (rx_valid[port]),
      .rx_flit           (rx_flit[46*port +: 46]),
      .rx_credit         (rx_credit[2*port +: 2]),
      .slot_credit_valid (rbc_valid[2*port +: 2]),
      .slot_credit_slot  (rbc_slot[4*port +: 4]),
      .desc_valid        (desc_valid[port]),
      .desc_column       (desc_col[port]),
      .desc_vc           (desc_vc[port]),
      .desc_head         (desc_head[port]),
      .desc_tail         (desc_tail[port]),
      .desc_output       (desc_out[4*port +: 4]),
      .desc_slot         (desc_slot[2*port +: 2]),
      .row_bus_local     (row_bus_local[port]),
      .row_bus_remote    (row_bus_remote[port]),
      .row_bus_slot      (row_bus_slot[2*port +: 2]),
      .row_bus_flit      (row_bus_flit[46*port +: 46]),
      .cfgp_valid        (port_cfgp_valid[port]),
      .cfgp_flit         (port_cfgp_flit[46*port +: 46]),
      .cfgp_ready        (cfgp_ready),
      .cfgr_valid        (cfgr_valid),
      .cfgr_flit         (cfgr_flit),
      .cfgr_ready        (port_cfgr_ready[port])
    );
  end

  // Only port 0 drives the configuration path, the other ports tie it to zero
  assign cfgp_valid = |port_cfgp_valid;
  assign cfgr_ready = |port_cfgr_ready;

  always_comb begin
    cfgp_flit = 46'd0;
    for (int port = 0; port < 8; port++) begin
      cfgp_flit = cfgp_flit | port_cfgp_flit[46*port +: 46];
    end
  end

  // Row bus
  assign rb_out_valid = row_bus_remote;
  assign rb_out_slot = row_bus_slot;
  assign rb_out_flit = row_bus_flit;

  // Grant register
  // Rows of the row buffer and lanes of the column channel are stored with our
  // own half first, so the straps only swap the halves of the incoming grant.
  logic [15:0] grant_valid;
  logic [31:0] grant_slot;
  logic [63:0] grant_out;

  for (genvar row_input = 0; row_input < 16; row_input++) begin : g_grant
    logic       valid_in;
    logic [1:0] slot_in;
    logic [3:0] out_in;

    assign valid_in = column ? gnt_valid[row_input ^ 8] && !gnt_drop[row_input ^ 8]
                             : gnt_valid[row_input] && !gnt_drop[row_input];
    assign slot_in = column ? gnt_slot[2*(row_input ^ 8) +: 2] : gnt_slot[2*row_input +: 2];
    assign out_in = column ? gnt_out[4*(row_input ^ 8) +: 4] : gnt_out[4*row_input +: 4];

    always_ff @(posedge clk) begin
      if (!reset_n)
        grant_valid[row_input] <= 1'b0;
      else
        grant_valid[row_input] <= valid_in;
    end

    always_ff @(posedge clk) begin
      grant_slot[2*row_input +: 2] <= slot_in;
      grant_out[4*row_input +: 4] <= out_in ^ {row, 3'b000};
    end
  end

  // Row buffer
  logic [15:0]     write_valid;
  logic [31:0]     write_slot;
  logic [16*46-1:0] write_flit;
  logic [16*46-1:0] read_flit;

  assign write_valid = {rb_in_valid, row_bus_local};
  assign write_slot = {rb_in_slot, row_bus_slot};
  assign write_flit = {rb_in_flit, row_bus_flit};

  xbar_tile_row_buffer #(
    .ROW_DEPTH (ROW_DEPTH)
  ) u_row_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_flit  (write_flit),
    .read_slot   (grant_slot),
    .read_flit   (read_flit)
  );

  // Subswitch and column channel
  logic [15:0]      lane_valid;
  logic [16*46-1:0] lane_flit;

  xbar_tile_subswitch u_subswitch (
    .clk         (clk),
    .rst_n       (reset_n),
    .grant_valid (grant_valid),
    .grant_out   (grant_out),
    .read_flit   (read_flit),
    .lane_valid  (lane_valid),
    .lane_flit   (lane_flit)
  );

  assign cc_out_valid = lane_valid[15:8];
  assign cc_out_flit = lane_flit[16*46-1:8*46];

  // Merge
  xbar_tile_merge u_merge (
    .clk           (clk),
    .rst_n         (reset_n),
    .port_rst_n    (rst_n),
    .own_valid     (lane_valid[7:0]),
    .own_flit      (lane_flit[8*46-1:0]),
    .partner_valid (cc_in_valid),
    .partner_flit  (cc_in_flit),
    .tx_valid      (tx_valid),
    .tx_flit       (tx_flit)
  );

  // Egress credits
  always_ff @(posedge clk) begin
    if (!reset_n)
      ecr <= 16'd0;
    else
      ecr <= tx_credit & {16{live}};
  end

  // Register reads are answered by the scheduler, and scan is stitched after synthesis
  logic unused_inputs;

  assign unused_inputs = ^{cfg_rd, scan_in};
  assign scan_out = 5'b00000;

endmodule
