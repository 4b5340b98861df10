// Top level of the kayonza-xbar plane

module xbar_plane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [22:0] scan_in,
  output logic [22:0] scan_out,
  input  logic        rx0_valid,
  input  logic [45:0] rx0_flit,
  output logic [1:0]  rx0_credit,
  output logic        tx0_valid,
  output logic [45:0] tx0_flit,
  input  logic [1:0]  tx0_credit,
  input  logic        rx1_valid,
  input  logic [45:0] rx1_flit,
  output logic [1:0]  rx1_credit,
  output logic        tx1_valid,
  output logic [45:0] tx1_flit,
  input  logic [1:0]  tx1_credit,
  input  logic        rx2_valid,
  input  logic [45:0] rx2_flit,
  output logic [1:0]  rx2_credit,
  output logic        tx2_valid,
  output logic [45:0] tx2_flit,
  input  logic [1:0]  tx2_credit,
  input  logic        rx3_valid,
  input  logic [45:0] rx3_flit,
  output logic [1:0]  rx3_credit,
  output logic        tx3_valid,
  output logic [45:0] tx3_flit,
  input  logic [1:0]  tx3_credit,
  input  logic        rx4_valid,
  input  logic [45:0] rx4_flit,
  output logic [1:0]  rx4_credit,
  output logic        tx4_valid,
  output logic [45:0] tx4_flit,
  input  logic [1:0]  tx4_credit,
  input  logic        rx5_valid,
  input  logic [45:0] rx5_flit,
  output logic [1:0]  rx5_credit,
  output logic        tx5_valid,
  output logic [45:0] tx5_flit,
  input  logic [1:0]  tx5_credit,
  input  logic        rx6_valid,
  input  logic [45:0] rx6_flit,
  output logic [1:0]  rx6_credit,
  output logic        tx6_valid,
  output logic [45:0] tx6_flit,
  input  logic [1:0]  tx6_credit,
  input  logic        rx7_valid,
  input  logic [45:0] rx7_flit,
  output logic [1:0]  rx7_credit,
  output logic        tx7_valid,
  output logic [45:0] tx7_flit,
  input  logic [1:0]  tx7_credit,
  input  logic        rx8_valid,
  input  logic [45:0] rx8_flit,
  output logic [1:0]  rx8_credit,
  output logic        tx8_valid,
  output logic [45:0] tx8_flit,
  input  logic [1:0]  tx8_credit,
  input  logic        rx9_valid,
  input  logic [45:0] rx9_flit,
  output logic [1:0]  rx9_credit,
  output logic        tx9_valid,
  output logic [45:0] tx9_flit,
  input  logic [1:0]  tx9_credit,
  input  logic        rx10_valid,
  input  logic [45:0] rx10_flit,
  output logic [1:0]  rx10_credit,
  output logic        tx10_valid,
  output logic [45:0] tx10_flit,
  input  logic [1:0]  tx10_credit,
  input  logic        rx11_valid,
  input  logic [45:0] rx11_flit,
  output logic [1:0]  rx11_credit,
  output logic        tx11_valid,
  output logic [45:0] tx11_flit,
  input  logic [1:0]  tx11_credit,
  input  logic        rx12_valid,
  input  logic [45:0] rx12_flit,
  output logic [1:0]  rx12_credit,
  output logic        tx12_valid,
  output logic [45:0] tx12_flit,
  input  logic [1:0]  tx12_credit,
  input  logic        rx13_valid,
  input  logic [45:0] rx13_flit,
  output logic [1:0]  rx13_credit,
  output logic        tx13_valid,
  output logic [45:0] tx13_flit,
  input  logic [1:0]  tx13_credit,
  input  logic        rx14_valid,
  input  logic [45:0] rx14_flit,
  output logic [1:0]  rx14_credit,
  output logic        tx14_valid,
  output logic [45:0] tx14_flit,
  input  logic [1:0]  tx14_credit,
  input  logic        rx15_valid,
  input  logic [45:0] rx15_flit,
  output logic [1:0]  rx15_credit,
  output logic        tx15_valid,
  output logic [45:0] tx15_flit,
  input  logic [1:0]  tx15_credit,
  input  logic        rx16_valid,
  input  logic [45:0] rx16_flit,
  output logic [1:0]  rx16_credit,
  output logic        tx16_valid,
  output logic [45:0] tx16_flit,
  input  logic [1:0]  tx16_credit,
  input  logic        rx17_valid,
  input  logic [45:0] rx17_flit,
  output logic [1:0]  rx17_credit,
  output logic        tx17_valid,
  output logic [45:0] tx17_flit,
  input  logic [1:0]  tx17_credit,
  input  logic        rx18_valid,
  input  logic [45:0] rx18_flit,
  output logic [1:0]  rx18_credit,
  output logic        tx18_valid,
  output logic [45:0] tx18_flit,
  input  logic [1:0]  tx18_credit,
  input  logic        rx19_valid,
  input  logic [45:0] rx19_flit,
  output logic [1:0]  rx19_credit,
  output logic        tx19_valid,
  output logic [45:0] tx19_flit,
  input  logic [1:0]  tx19_credit,
  input  logic        rx20_valid,
  input  logic [45:0] rx20_flit,
  output logic [1:0]  rx20_credit,
  output logic        tx20_valid,
  output logic [45:0] tx20_flit,
  input  logic [1:0]  tx20_credit,
  input  logic        rx21_valid,
  input  logic [45:0] rx21_flit,
  output logic [1:0]  rx21_credit,
  output logic        tx21_valid,
  output logic [45:0] tx21_flit,
  input  logic [1:0]  tx21_credit,
  input  logic        rx22_valid,
  input  logic [45:0] rx22_flit,
  output logic [1:0]  rx22_credit,
  output logic        tx22_valid,
  output logic [45:0] tx22_flit,
  input  logic [1:0]  tx22_credit,
  input  logic        rx23_valid,
  input  logic [45:0] rx23_flit,
  output logic [1:0]  rx23_credit,
  output logic        tx23_valid,
  output logic [45:0] tx23_flit,
  input  logic [1:0]  tx23_credit,
  input  logic        rx24_valid,
  input  logic [45:0] rx24_flit,
  output logic [1:0]  rx24_credit,
  output logic        tx24_valid,
  output logic [45:0] tx24_flit,
  input  logic [1:0]  tx24_credit,
  input  logic        rx25_valid,
  input  logic [45:0] rx25_flit,
  output logic [1:0]  rx25_credit,
  output logic        tx25_valid,
  output logic [45:0] tx25_flit,
  input  logic [1:0]  tx25_credit,
  input  logic        rx26_valid,
  input  logic [45:0] rx26_flit,
  output logic [1:0]  rx26_credit,
  output logic        tx26_valid,
  output logic [45:0] tx26_flit,
  input  logic [1:0]  tx26_credit,
  input  logic        rx27_valid,
  input  logic [45:0] rx27_flit,
  output logic [1:0]  rx27_credit,
  output logic        tx27_valid,
  output logic [45:0] tx27_flit,
  input  logic [1:0]  tx27_credit,
  input  logic        rx28_valid,
  input  logic [45:0] rx28_flit,
  output logic [1:0]  rx28_credit,
  output logic        tx28_valid,
  output logic [45:0] tx28_flit,
  input  logic [1:0]  tx28_credit,
  input  logic        rx29_valid,
  input  logic [45:0] rx29_flit,
  output logic [1:0]  rx29_credit,
  output logic        tx29_valid,
  output logic [45:0] tx29_flit,
  input  logic [1:0]  tx29_credit,
  input  logic        rx30_valid,
  input  logic [45:0] rx30_flit,
  output logic [1:0]  rx30_credit,
  output logic        tx30_valid,
  output logic [45:0] tx30_flit,
  input  logic [1:0]  tx30_credit,
  input  logic        rx31_valid,
  input  logic [45:0] rx31_flit,
  output logic [1:0]  rx31_credit,
  output logic        tx31_valid,
  output logic [45:0] tx31_flit,
  input  logic [1:0]  tx31_credit
);

  // Reset
  logic sync_rst_n;

  // Tile ports, one vector per tile
  logic [3:0][7:0]   tile_rx_valid;
  logic [3:0][367:0] tile_rx_flit;
  logic [3:0][15:0]  tile_rx_credit;
  logic [3:0][7:0]   tile_tx_valid;
  logic [3:0][367:0] tile_tx_flit;
  logic [3:0][15:0]  tile_tx_credit;

  // Row buses and column channels by sending tile
  logic [3:0][7:0]   rb_valid;
  logic [3:0][15:0]  rb_slot;
  logic [3:0][367:0] rb_flit;
  logic [3:0][7:0]   cc_valid;
  logic [3:0][367:0] cc_flit;

  // Scheduler buses by tile
  logic [3:0][7:0]  desc_valid;
  logic [3:0][7:0]  desc_col;
  logic [3:0][7:0]  desc_vc;
  logic [3:0][7:0]  desc_head;
  logic [3:0][7:0]  desc_tail;
  logic [3:0][31:0] desc_out;
  logic [3:0][15:0] desc_slot;
  logic [3:0][15:0] rbc_valid;
  logic [3:0][31:0] rbc_slot;
  logic [3:0][15:0] gnt_valid;
  logic [3:0][31:0] gnt_slot;
  logic [3:0][63:0] gnt_out;
  logic [3:0][15:0] gnt_drop;
  logic [3:0][15:0] ecr;

  // Register bus and configuration path
  logic        cfg_wr;
  logic        cfg_rd;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        cfgp_valid;
  logic [45:0] cfgp_flit;
  logic        cfgp_ready;
  logic        cfgr_valid;
  logic [45:0] cfgr_flit;
  logic        cfgr_ready;

  xbar_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (sync_rst_n)
  );

  // Top scan chain, stitched after placement
  assign scan_out[22] = 1'b0;

  // Port map
  // Tiles 1 and 3 are mirrored, so local port j of tile k is global port 8k+7-j there.
  assign tile_rx_valid[0] = {rx7_valid, rx6_valid, rx5_valid, rx4_valid, rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign tile_rx_valid[1] = {rx8_valid, rx9_valid, rx10_valid, rx11_valid, rx12_valid, rx13_valid, rx14_valid, rx15_valid};
  assign tile_rx_valid[2] = {rx23_valid, rx22_valid, rx21_valid, rx20_valid, rx19_valid, rx18_valid, rx17_valid, rx16_valid};
  assign tile_rx_valid[3] = {rx24_valid, rx25_valid, rx26_valid, rx27_valid, rx28_valid, rx29_valid, rx30_valid, rx31_valid};
  assign tile_rx_flit[0] = {rx7_flit, rx6_flit, rx5_flit, rx4_flit, rx3_flit, rx2_flit, rx1_flit, rx0_flit};
  assign tile_rx_flit[1] = {rx8_flit, rx9_flit, rx10_flit, rx11_flit, rx12_flit, rx13_flit, rx14_flit, rx15_flit};
  assign tile_rx_flit[2] = {rx23_flit, rx22_flit, rx21_flit, rx20_flit, rx19_flit, rx18_flit, rx17_flit, rx16_flit};
  assign tile_rx_flit[3] = {rx24_flit, rx25_flit, rx26_flit, rx27_flit, rx28_flit, rx29_flit, rx30_flit, rx31_flit};
  assign tile_tx_credit[0] = {tx7_credit, tx6_credit, tx5_credit, tx4_credit, tx3_credit, tx2_credit, tx1_credit, tx0_credit};
  assign tile_tx_credit[1] = {tx8_credit, tx9_credit, tx10_credit, tx11_credit, tx12_credit, tx13_credit, tx14_credit, tx15_credit};
  assign tile_tx_credit[2] = {tx23_credit, tx22_credit, tx21_credit, tx20_credit, tx19_credit, tx18_credit, tx17_credit, tx16_credit};
  assign tile_tx_credit[3] = {tx24_credit, tx25_credit, tx26_credit, tx27_credit, tx28_credit, tx29_credit, tx30_credit, tx31_credit};

  assign rx0_credit = tile_rx_credit[0][2*0 +: 2];
  assign rx1_credit = tile_rx_credit[0][2*1 +: 2];
  assign rx2_credit = tile_rx_credit[0][2*2 +: 2];
  assign rx3_credit = tile_rx_credit[0][2*3 +: 2];
  assign rx4_credit = tile_rx_credit[0][2*4 +: 2];
  assign rx5_credit = tile_rx_credit[0][2*5 +: 2];
  assign rx6_credit = tile_rx_credit[0][2*6 +: 2];
  assign rx7_credit = tile_rx_credit[0][2*7 +: 2];
  assign rx8_credit = tile_rx_credit[1][2*7 +: 2];
  assign rx9_credit = tile_rx_credit[1][2*6 +: 2];
  assign rx10_credit = tile_rx_credit[1][2*5 +: 2];
  assign rx11_credit = tile_rx_credit[1][2*4 +: 2];
  assign rx12_credit = tile_rx_credit[1][2*3 +: 2];
  assign rx13_credit = tile_rx_credit[1][2*2 +: 2];
  assign rx14_credit = tile_rx_credit[1][2*1 +: 2];
  assign rx15_credit = tile_rx_credit[1][2*0 +: 2];
  assign rx16_credit = tile_rx_credit[2][2*0 +: 2];
  assign rx17_credit = tile_rx_credit[2][2*1 +: 2];
  assign rx18_credit = tile_rx_credit[2][2*2 +: 2];
  assign rx19_credit = tile_rx_credit[2][2*3 +: 2];
  assign rx20_credit = tile_rx_credit[2][2*4 +: 2];
  assign rx21_credit = tile_rx_credit[2][2*5 +: 2];
  assign rx22_credit = tile_rx_credit[2][2*6 +: 2];
  assign rx23_credit = tile_rx_credit[2][2*7 +: 2];
  assign rx24_credit = tile_rx_credit[3][2*7 +: 2];
  assign rx25_credit = tile_rx_credit[3][2*6 +: 2];
  assign rx26_credit = tile_rx_credit[3][2*5 +: 2];
  assign rx27_credit = tile_rx_credit[3][2*4 +: 2];
  assign rx28_credit = tile_rx_credit[3][2*3 +: 2];
  assign rx29_credit = tile_rx_credit[3][2*2 +: 2];
  assign rx30_credit = tile_rx_credit[3][2*1 +: 2];
  assign rx31_credit = tile_rx_credit[3][2*0 +: 2];

  assign tx0_valid = tile_tx_valid[0][0];
  assign tx1_valid = tile_tx_valid[0][1];
  assign tx2_valid = tile_tx_valid[0][2];
  assign tx3_valid = tile_tx_valid[0][3];
  assign tx4_valid = tile_tx_valid[0][4];
  assign tx5_valid = tile_tx_valid[0][5];
  assign tx6_valid = tile_tx_valid[0][6];
  assign tx7_valid = tile_tx_valid[0][7];
  assign tx8_valid = tile_tx_valid[1][7];
  assign tx9_valid = tile_tx_valid[1][6];
  assign tx10_valid = tile_tx_valid[1][5];
  assign tx11_valid = tile_tx_valid[1][4];
  assign tx12_valid = tile_tx_valid[1][3];
  assign tx13_valid = tile_tx_valid[1][2];
  assign tx14_valid = tile_tx_valid[1][1];
  assign tx15_valid = tile_tx_valid[1][0];
  assign tx16_valid = tile_tx_valid[2][0];
  assign tx17_valid = tile_tx_valid[2][1];
  assign tx18_valid = tile_tx_valid[2][2];
  assign tx19_valid = tile_tx_valid[2][3];
  assign tx20_valid = tile_tx_valid[2][4];
  assign tx21_valid = tile_tx_valid[2][5];
  assign tx22_valid = tile_tx_valid[2][6];
  assign tx23_valid = tile_tx_valid[2][7];
  assign tx24_valid = tile_tx_valid[3][7];
  assign tx25_valid = tile_tx_valid[3][6];
  assign tx26_valid = tile_tx_valid[3][5];
  assign tx27_valid = tile_tx_valid[3][4];
  assign tx28_valid = tile_tx_valid[3][3];
  assign tx29_valid = tile_tx_valid[3][2];
  assign tx30_valid = tile_tx_valid[3][1];
  assign tx31_valid = tile_tx_valid[3][0];

  assign tx0_flit = tile_tx_flit[0][46*0 +: 46];
  assign tx1_flit = tile_tx_flit[0][46*1 +: 46];
  assign tx2_flit = tile_tx_flit[0][46*2 +: 46];
  assign tx3_flit = tile_tx_flit[0][46*3 +: 46];
  assign tx4_flit = tile_tx_flit[0][46*4 +: 46];
  assign tx5_flit = tile_tx_flit[0][46*5 +: 46];
  assign tx6_flit = tile_tx_flit[0][46*6 +: 46];
  assign tx7_flit = tile_tx_flit[0][46*7 +: 46];
  assign tx8_flit = tile_tx_flit[1][46*7 +: 46];
  assign tx9_flit = tile_tx_flit[1][46*6 +: 46];
  assign tx10_flit = tile_tx_flit[1][46*5 +: 46];
  assign tx11_flit = tile_tx_flit[1][46*4 +: 46];
  assign tx12_flit = tile_tx_flit[1][46*3 +: 46];
  assign tx13_flit = tile_tx_flit[1][46*2 +: 46];
  assign tx14_flit = tile_tx_flit[1][46*1 +: 46];
  assign tx15_flit = tile_tx_flit[1][46*0 +: 46];
  assign tx16_flit = tile_tx_flit[2][46*0 +: 46];
  assign tx17_flit = tile_tx_flit[2][46*1 +: 46];
  assign tx18_flit = tile_tx_flit[2][46*2 +: 46];
  assign tx19_flit = tile_tx_flit[2][46*3 +: 46];
  assign tx20_flit = tile_tx_flit[2][46*4 +: 46];
  assign tx21_flit = tile_tx_flit[2][46*5 +: 46];
  assign tx22_flit = tile_tx_flit[2][46*6 +: 46];
  assign tx23_flit = tile_tx_flit[2][46*7 +: 46];
  assign tx24_flit = tile_tx_flit[3][46*7 +: 46];
  assign tx25_flit = tile_tx_flit[3][46*6 +: 46];
  assign tx26_flit = tile_tx_flit[3][46*5 +: 46];
  assign tx27_flit = tile_tx_flit[3][46*4 +: 46];
  assign tx28_flit = tile_tx_flit[3][46*3 +: 46];
  assign tx29_flit = tile_tx_flit[3][46*2 +: 46];
  assign tx30_flit = tile_tx_flit[3][46*1 +: 46];
  assign tx31_flit = tile_tx_flit[3][46*0 +: 46];

  // Tiles
  // Row partners are 0 and 3, 1 and 2. Column partners are 0 and 1, 2 and 3.
  xbar_tile u_tile0 (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .tile_id      (2'd0),
    .cfg_divert   (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5*0 +: 5]),
    .scan_out     (scan_out[5*0 +: 5]),
    .rx_valid     (tile_rx_valid[0]),
    .rx_flit      (tile_rx_flit[0]),
    .rx_credit    (tile_rx_credit[0]),
    .tx_valid     (tile_tx_valid[0]),
    .tx_flit      (tile_tx_flit[0]),
    .tx_credit    (tile_tx_credit[0]),
    .rb_out_valid (rb_valid[0]),
    .rb_out_slot  (rb_slot[0]),
    .rb_out_flit  (rb_flit[0]),
    .rb_in_valid  (rb_valid[3]),
    .rb_in_slot   (rb_slot[3]),
    .rb_in_flit   (rb_flit[3]),
    .cc_out_valid (cc_valid[0]),
    .cc_out_flit  (cc_flit[0]),
    .cc_in_valid  (cc_valid[1]),
    .cc_in_flit   (cc_flit[1]),
    .desc_valid   (desc_valid[0]),
    .desc_col     (desc_col[0]),
    .desc_vc      (desc_vc[0]),
    .desc_head    (desc_head[0]),
    .desc_tail    (desc_tail[0]),
    .desc_out     (desc_out[0]),
    .desc_slot    (desc_slot[0]),
    .rbc_valid    (rbc_valid[0]),
    .rbc_slot     (rbc_slot[0]),
    .gnt_valid    (gnt_valid[0]),
    .gnt_slot     (gnt_slot[0]),
    .gnt_out      (gnt_out[0]),
    .gnt_drop     (gnt_drop[0]),
    .ecr          (ecr[0]),
    .cfg_wr       (cfg_wr),
    .cfg_rd       (cfg_rd),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfgp_valid   (cfgp_valid),
    .cfgp_flit    (cfgp_flit),
    .cfgp_ready   (cfgp_ready),
    .cfgr_valid   (cfgr_valid),
    .cfgr_flit    (cfgr_flit),
    .cfgr_ready   (cfgr_ready)
  );

  xbar_tile u_tile1 (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .tile_id      (2'd1),
    .cfg_divert   (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5*1 +: 5]),
    .scan_out     (scan_out[5*1 +: 5]),
    .rx_valid     (tile_rx_valid[1]),
    .rx_flit      (tile_rx_flit[1]),
    .rx_credit    (tile_rx_credit[1]),
    .tx_valid     (tile_tx_valid[1]),
    .tx_flit      (tile_tx_flit[1]),
    .tx_credit    (tile_tx_credit[1]),
    .rb_out_valid (rb_valid[1]),
    .rb_out_slot  (rb_slot[1]),
    .rb_out_flit  (rb_flit[1]),
    .rb_in_valid  (rb_valid[2]),
    .rb_in_slot   (rb_slot[2]),
    .rb_in_flit   (rb_flit[2]),
    .cc_out_valid (cc_valid[1]),
    .cc_out_flit  (cc_flit[1]),
    .cc_in_valid  (cc_valid[0]),
    .cc_in_flit   (cc_flit[0]),
    .desc_valid   (desc_valid[1]),
    .desc_col     (desc_col[1]),
    .desc_vc      (desc_vc[1]),
    .desc_head    (desc_head[1]),
    .desc_tail    (desc_tail[1]),
    .desc_out     (desc_out[1]),
    .desc_slot    (desc_slot[1]),
    .rbc_valid    (rbc_valid[1]),
    .rbc_slot     (rbc_slot[1]),
    .gnt_valid    (gnt_valid[1]),
    .gnt_slot     (gnt_slot[1]),
    .gnt_out      (gnt_out[1]),
    .gnt_drop     (gnt_drop[1]),
    .ecr          (ecr[1]),
    .cfg_wr       (cfg_wr),
    .cfg_rd       (cfg_rd),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfgp_valid   (),
    .cfgp_flit    (),
    .cfgp_ready   (1'b0),
    .cfgr_valid   (1'b0),
    .cfgr_flit    (46'd0),
    .cfgr_ready   ()
  );

  xbar_tile u_tile2 (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .tile_id      (2'd2),
    .cfg_divert   (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5*2 +: 5]),
    .scan_out     (scan_out[5*2 +: 5]),
    .rx_valid     (tile_rx_valid[2]),
    .rx_flit      (tile_rx_flit[2]),
    .rx_credit    (tile_rx_credit[2]),
    .tx_valid     (tile_tx_valid[2]),
    .tx_flit      (tile_tx_flit[2]),
    .tx_credit    (tile_tx_credit[2]),
    .rb_out_valid (rb_valid[2]),
    .rb_out_slot  (rb_slot[2]),
    .rb_out_flit  (rb_flit[2]),
    .rb_in_valid  (rb_valid[1]),
    .rb_in_slot   (rb_slot[1]),
    .rb_in_flit   (rb_flit[1]),
    .cc_out_valid (cc_valid[2]),
    .cc_out_flit  (cc_flit[2]),
    .cc_in_valid  (cc_valid[3]),
    .cc_in_flit   (cc_flit[3]),
    .desc_valid   (desc_valid[2]),
    .desc_col     (desc_col[2]),
    .desc_vc      (desc_vc[2]),
    .desc_head    (desc_head[2]),
    .desc_tail    (desc_tail[2]),
    .desc_out     (desc_out[2]),
    .desc_slot    (desc_slot[2]),
    .rbc_valid    (rbc_valid[2]),
    .rbc_slot     (rbc_slot[2]),
    .gnt_valid    (gnt_valid[2]),
    .gnt_slot     (gnt_slot[2]),
    .gnt_out      (gnt_out[2]),
    .gnt_drop     (gnt_drop[2]),
    .ecr          (ecr[2]),
    .cfg_wr       (cfg_wr),
    .cfg_rd       (cfg_rd),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfgp_valid   (),
    .cfgp_flit    (),
    .cfgp_ready   (1'b0),
    .cfgr_valid   (1'b0),
    .cfgr_flit    (46'd0),
    .cfgr_ready   ()
  );

  xbar_tile u_tile3 (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .tile_id      (2'd3),
    .cfg_divert   (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5*3 +: 5]),
    .scan_out     (scan_out[5*3 +: 5]),
    .rx_valid     (tile_rx_valid[3]),
    .rx_flit      (tile_rx_flit[3]),
    .rx_credit    (tile_rx_credit[3]),
    .tx_valid     (tile_tx_valid[3]),
    .tx_flit      (tile_tx_flit[3]),
    .tx_credit    (tile_tx_credit[3]),
    .rb_out_valid (rb_valid[3]),
    .rb_out_slot  (rb_slot[3]),
    .rb_out_flit  (rb_flit[3]),
    .rb_in_valid  (rb_valid[0]),
    .rb_in_slot   (rb_slot[0]),
    .rb_in_flit   (rb_flit[0]),
    .cc_out_valid (cc_valid[3]),
    .cc_out_flit  (cc_flit[3]),
    .cc_in_valid  (cc_valid[2]),
    .cc_in_flit   (cc_flit[2]),
    .desc_valid   (desc_valid[3]),
    .desc_col     (desc_col[3]),
    .desc_vc      (desc_vc[3]),
    .desc_head    (desc_head[3]),
    .desc_tail    (desc_tail[3]),
    .desc_out     (desc_out[3]),
    .desc_slot    (desc_slot[3]),
    .rbc_valid    (rbc_valid[3]),
    .rbc_slot     (rbc_slot[3]),
    .gnt_valid    (gnt_valid[3]),
    .gnt_slot     (gnt_slot[3]),
    .gnt_out      (gnt_out[3]),
    .gnt_drop     (gnt_drop[3]),
    .ecr          (ecr[3]),
    .cfg_wr       (cfg_wr),
    .cfg_rd       (cfg_rd),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfgp_valid   (),
    .cfgp_flit    (),
    .cfgp_ready   (1'b0),
    .cfgr_valid   (1'b0),
    .cfgr_flit    (46'd0),
    .cfgr_ready   ()
  );

  xbar_sched u_sched (
    .clk         (clk),
    .rst_n       (sync_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[21:20]),
    .scan_out    (scan_out[21:20]),
    .desc_valid0 (desc_valid[0]),
    .desc_col0   (desc_col[0]),
    .desc_vc0    (desc_vc[0]),
    .desc_head0  (desc_head[0]),
    .desc_tail0  (desc_tail[0]),
    .desc_out0   (desc_out[0]),
    .desc_slot0  (desc_slot[0]),
    .rbc_valid0  (rbc_valid[0]),
    .rbc_slot0   (rbc_slot[0]),
    .gnt_valid0  (gnt_valid[0]),
    .gnt_slot0   (gnt_slot[0]),
    .gnt_out0    (gnt_out[0]),
    .gnt_drop0   (gnt_drop[0]),
    .ecr0        (ecr[0]),
    .desc_valid1 (desc_valid[1]),
    .desc_col1   (desc_col[1]),
    .desc_vc1    (desc_vc[1]),
    .desc_head1  (desc_head[1]),
    .desc_tail1  (desc_tail[1]),
    .desc_out1   (desc_out[1]),
    .desc_slot1  (desc_slot[1]),
    .rbc_valid1  (rbc_valid[1]),
    .rbc_slot1   (rbc_slot[1]),
    .gnt_valid1  (gnt_valid[1]),
    .gnt_slot1   (gnt_slot[1]),
    .gnt_out1    (gnt_out[1]),
    .gnt_drop1   (gnt_drop[1]),
    .ecr1        (ecr[1]),
    .desc_valid2 (desc_valid[2]),
    .desc_col2   (desc_col[2]),
    .desc_vc2    (desc_vc[2]),
    .desc_head2  (desc_head[2]),
    .desc_tail2  (desc_tail[2]),
    .desc_out2   (desc_out[2]),
    .desc_slot2  (desc_slot[2]),
    .rbc_valid2  (rbc_valid[2]),
    .rbc_slot2   (rbc_slot[2]),
    .gnt_valid2  (gnt_valid[2]),
    .gnt_slot2   (gnt_slot[2]),
    .gnt_out2    (gnt_out[2]),
    .gnt_drop2   (gnt_drop[2]),
    .ecr2        (ecr[2]),
    .desc_valid3 (desc_valid[3]),
    .desc_col3   (desc_col[3]),
    .desc_vc3    (desc_vc[3]),
    .desc_head3  (desc_head[3]),
    .desc_tail3  (desc_tail[3]),
    .desc_out3   (desc_out[3]),
    .desc_slot3  (desc_slot[3]),
    .rbc_valid3  (rbc_valid[3]),
    .rbc_slot3   (rbc_slot[3]),
    .gnt_valid3  (gnt_valid[3]),
    .gnt_slot3   (gnt_slot[3]),
    .gnt_out3    (gnt_out[3]),
    .gnt_drop3   (gnt_drop[3]),
    .ecr3        (ecr[3]),
    .cfg_wr      (cfg_wr),
    .cfg_rd      (cfg_rd),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata)
  );

  xbar_cfg u_cfg (
    .clk        (clk),
    .rst_n      (sync_rst_n),
    .cfgp_valid (cfgp_valid),
    .cfgp_flit  (cfgp_flit),
    .cfgp_ready (cfgp_ready),
    .cfgr_valid (cfgr_valid),
    .cfgr_flit  (cfgr_flit),
    .cfgr_ready (cfgr_ready),
    .cfg_wr     (cfg_wr),
    .cfg_rd     (cfg_rd),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata)
  );

endmodule
