// One ingress port of a tile.
// Flits are written into the port's RAM and linked into a queue per destination
// column and VC, and each cycle the launch arbiter reads one queue head whose
// row-buffer slot is free, sends its descriptor to the scheduler and its data to
// the row-bus register. On the configuration port the same RAM also holds the
// configuration queue for the engine and the engine's replies.

module xbar_tile_ingress #(
  parameter int ROW_DEPTH   = 3,
  parameter bit CONFIG_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_divert,
  input  logic        column,
  input  logic        live,
  input  logic        input_enable,
  input  logic [31:0] port_enable,

  input  logic        rx_valid,
  input  logic [45:0] rx_flit,
  output logic [1:0]  rx_credit,

  input  logic [1:0]  slot_credit_valid,
  input  logic [3:0]  slot_credit_slot,

  output logic        desc_valid,
  output logic        desc_column,
  output logic        desc_vc,
  output logic        desc_head,
  output logic        desc_tail,
  output logic [3:0]  desc_output,
  output logic [1:0]  desc_slot,

  output logic        row_bus_local,
  output logic        row_bus_remote,
  output logic [1:0]  row_bus_slot,
  output logic [45:0] row_bus_flit,

  output logic        cfgp_valid,
  output logic [45:0] cfgp_flit,
  input  logic        cfgp_ready,
  input  logic        cfgr_valid,
  input  logic [45:0] cfgr_flit,
  output logic        cfgr_ready
);

  localparam int SOURCES      = 6;
  localparam int CONFIG_QUEUE = 4;
  localparam int REPLY_QUEUE  = 5;

  logic divert;

  assign divert = CONFIG_PORT && cfg_divert;

  // Port register
  logic        port_valid;
  logic [45:0] port_flit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= rx_valid && live;
  end

  always_ff @(posedge clk) begin
    port_flit <= rx_flit;
  end

  // Head decode
  logic       flit_vc;
  logic       flit_head;
  logic [4:0] destination;
  logic       head_column;
  logic [3:0] head_output;
  logic       head_config;
  logic       head_discard;

  assign flit_vc = port_flit[39];
  assign flit_head = port_flit[40];
  assign destination = port_flit[4:0];
  assign head_column = destination[4];
  assign head_output = {destination[4] ^ destination[3], destination[2:0] ^ {3{destination[3]}}};
  assign head_config = divert && port_flit[42] && !flit_vc;

  // The address field of a configuration head is not a destination
  assign head_discard = !input_enable || (!head_config && !port_enable[destination]);

  // Open packet per VC
  logic [1:0] open_discard;
  logic [1:0] open_config;
  logic [1:0] open_column;
  logic [3:0] open_output [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_discard <= 2'b00;
      open_config <= 2'b00;
    end else if (port_valid && flit_head) begin
      open_discard[flit_vc] <= head_discard;
      open_config[flit_vc] <= head_config;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid && flit_head) begin
      open_column[flit_vc] <= head_column;
      open_output[flit_vc] <= head_output;
    end
  end

  logic       packet_discard;
  logic       packet_config;
  logic       packet_column;
  logic [3:0] packet_output;

  assign packet_discard = flit_head ? head_discard : open_discard[flit_vc];
  assign packet_config = divert && (flit_head ? head_config : open_config[flit_vc]);
  assign packet_column = flit_head ? head_column : open_column[flit_vc];
  assign packet_output = flit_head ? head_output : open_output[flit_vc];

  // Entry allocation
  logic [31:0] entry_used;
  logic [15:0] free_entries;
  logic [3:0]  new_entry;
  logic        store;

  // Entries 14 and 15 of VC 1 on the configuration port are kept for replies
  assign free_entries = ~(flit_vc ? entry_used[31:16] : entry_used[15:0])
                      & ~{{2{divert && flit_vc}}, 14'd0};

  always_comb begin
    new_entry = 4'd0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (free_entries[entry])
        new_entry = 4'(entry);
    end
  end

  assign store = port_valid && !packet_discard;

  // Configuration reply write
  logic reply_write_pointer;
  logic reply_read_pointer;
  logic reply_write;
  logic hold_credits;

  assign cfgr_ready = divert && rst_n && !port_valid && !entry_used[{4'b1111, reply_write_pointer}];
  assign reply_write = cfgr_valid && cfgr_ready;
  assign hold_credits = divert && cfgr_valid && port_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reply_write_pointer <= 1'b0;
    else if (reply_write)
      reply_write_pointer <= !reply_write_pointer;
  end

  // RAM write and entry metadata
  logic        write_enable;
  logic [4:0]  write_address;
  logic [45:0] write_flit;
  logic [3:0]  write_output;
  logic [31:0] entry_head;
  logic [31:0] entry_tail;
  logic [3:0]  entry_output [32];
  logic [3:0]  entry_next [32];
  logic        reply_select;

  assign reply_select = divert && !port_valid;
  assign write_enable = store || reply_write;
  assign write_address = reply_select ? {4'b1111, reply_write_pointer} : {flit_vc, new_entry};
  assign write_flit = reply_select ? cfgr_flit : port_flit;
  assign write_output = reply_select ? 4'd0 : packet_output;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      entry_head[write_address] <= write_flit[40];
      entry_tail[write_address] <= write_flit[41];
      entry_output[write_address] <= write_output;
    end
  end

  // Queues: 0 to 3 are {column, vc}, 4 is the configuration queue
  logic [2:0]         target_queue;
  logic [4:0]         queue_push;
  logic [4:0]         queue_valid;
  logic [3:0]         queue_head [5];
  logic [3:0]         queue_tail [5];
  logic [SOURCES-1:0] launch;
  logic [4:0]         launch_address;

  assign target_queue = packet_config ? 3'(CONFIG_QUEUE) : {1'b0, packet_column, flit_vc};

  for (genvar queue = 0; queue < 5; queue++) begin : g_queue
    logic [3:0] head_next;

    // Looked up per queue, ahead of the arbiter's decision
    assign head_next = entry_next[{1'(queue % 2), queue_head[queue]}];
    assign queue_push[queue] = store && target_queue == 3'(queue);

    xbar_tile_list u_list (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (queue_push[queue]),
      .push_entry (new_entry),
      .pop        (launch[queue]),
      .head_next  (head_next),
      .not_empty  (queue_valid[queue]),
      .head       (queue_head[queue]),
      .tail       (queue_tail[queue])
    );
  end

  logic       link_write;
  logic [4:0] link_address;

  assign link_write = store && queue_valid[target_queue];
  assign link_address = {flit_vc, queue_tail[target_queue]};

  always_ff @(posedge clk) begin
    if (link_write)
      entry_next[link_address] <= new_entry;
  end

  // Row-buffer slots per column
  logic [1:0] slot_allow [2];
  logic [1:0] slot_free [2];
  logic       launch_row;
  logic       launch_column;
  logic       launch_vc;

  for (genvar slot_column = 0; slot_column < 2; slot_column++) begin : g_slots
    xbar_tile_slots #(
      .ROW_DEPTH (ROW_DEPTH)
    ) u_slots (
      .clk          (clk),
      .rst_n        (rst_n),
      .credit_valid (slot_credit_valid[slot_column]),
      .credit_slot  (slot_credit_slot[2*slot_column +: 2]),
      .take         (launch_row && launch_column == 1'(slot_column)),
      .take_vc      (launch_vc),
      .allow        (slot_allow[slot_column]),
      .free_slot    (slot_free[slot_column])
    );
  end

  // Packet lock between queue (0, 1) and the replies
  // Both feed the same row-buffer slots towards output 0 on VC 1. A reply launched
  // inside an open packet of that queue, or the reverse, deadlocks the scheduler,
  // which serves an input's flits for one output and VC oldest first.
  logic queue_open;
  logic reply_open;
  logic reply_pending;
  logic config_launched;

  assign reply_pending = divert && entry_used[{4'b1111, reply_read_pointer}];

  // Launch requests
  logic [SOURCES-1:0] request;

  assign request[0] = queue_valid[0] && slot_allow[0][0];
  assign request[1] = queue_valid[1] && slot_allow[0][1] && !reply_open;
  assign request[2] = queue_valid[2] && slot_allow[1][0];
  assign request[3] = queue_valid[3] && slot_allow[1][1];
  assign request[CONFIG_QUEUE] = divert && queue_valid[CONFIG_QUEUE] && !config_launched && !cfgp_valid;
  assign request[REPLY_QUEUE] = reply_pending && slot_allow[0][1] && !queue_open;

  // Round-robin launch arbiter
  logic [2:0]         last_source;
  logic [SOURCES-1:0] above_last;
  logic [SOURCES-1:0] candidates;
  logic               launch_any;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      above_last[source] = request[source] && 3'(source) > last_source;
    end
  end

  assign candidates = (|above_last) ? above_last : request;
  assign launch = candidates & (~candidates + SOURCES'(1));
  assign launch_any = |request;
  assign launch_row = launch_any && !launch[CONFIG_QUEUE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_source <= 3'd0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (launch[source])
          last_source <= 3'(source);
      end
    end
  end

  // Launched entry
  assign launch_address = ({1'b0, queue_head[0]} & {5{launch[0]}})
                        | ({1'b1, queue_head[1]} & {5{launch[1]}})
                        | ({1'b0, queue_head[2]} & {5{launch[2]}})
                        | ({1'b1, queue_head[3]} & {5{launch[3]}})
                        | ({1'b0, queue_head[CONFIG_QUEUE]} & {5{launch[CONFIG_QUEUE]}})
                        | ({4'b1111, reply_read_pointer} & {5{launch[REPLY_QUEUE]}});

  assign launch_column = launch[2] || launch[3];
  assign launch_vc = launch_address[4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      reply_read_pointer <= 1'b0;
    else if (launch[REPLY_QUEUE])
      reply_read_pointer <= !reply_read_pointer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_open <= 1'b0;
      reply_open <= 1'b0;
    end else begin
      if (divert && launch[1])
        queue_open <= !entry_tail[launch_address];
      if (launch[REPLY_QUEUE])
        reply_open <= !entry_tail[launch_address];
    end
  end

  // Entry occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_used <= 32'd0;
    end else begin
      if (write_enable)
        entry_used[write_address] <= 1'b1;
      if (launch_any)
        entry_used[launch_address] <= 1'b0;
    end
  end

  // Credit return
  logic [4:0] owed [2];
  logic [1:0] credit_pulse;

  for (genvar vc = 0; vc < 2; vc++) begin : g_credit
    logic discard_return;
    logic free_return;

    assign discard_return = port_valid && packet_discard && flit_vc == 1'(vc);
    assign free_return = launch_any && !launch[REPLY_QUEUE] && launch_vc == 1'(vc);
    assign credit_pulse[vc] = owed[vc] != 5'd0 && input_enable && !hold_credits;

    // Advertised entries after reset, two fewer on VC 1 of the configuration port
    always_ff @(posedge clk) begin
      if (!rst_n)
        owed[vc] <= (divert && vc == 1) ? 5'd14 : 5'd16;
      else
        owed[vc] <= owed[vc] + 5'(discard_return) + 5'(free_return) - 5'(credit_pulse[vc]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rx_credit <= 2'b00;
    else
      rx_credit <= credit_pulse;
  end

  // Descriptor register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      config_launched <= 1'b0;
    end else begin
      desc_valid <= launch_row;
      config_launched <= launch[CONFIG_QUEUE];
    end
  end

  always_ff @(posedge clk) begin
    desc_column <= launch_column;
    desc_vc <= launch_vc;
    desc_head <= entry_head[launch_address];
    desc_tail <= entry_tail[launch_address];
    desc_output <= entry_output[launch_address];
    desc_slot <= slot_free[launch_column];
  end

  // Buffer RAM
  logic [45:0] read_flit;

  xbar_ram_32x46 u_ram (
    .clk     (clk),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_flit),
    .rd_en   (launch_any),
    .rd_addr (launch_address),
    .rd_data (read_flit)
  );

  // Row-bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_bus_local <= 1'b0;
      row_bus_remote <= 1'b0;
    end else begin
      row_bus_local <= desc_valid && desc_column == column;
      row_bus_remote <= desc_valid && desc_column != column;
    end
  end

  always_ff @(posedge clk) begin
    row_bus_slot <= desc_slot;
    row_bus_flit <= read_flit;
  end

  // Configuration flit to the engine, held until it is taken
  if (CONFIG_PORT) begin : g_config
    always_ff @(posedge clk) begin
      if (!rst_n)
        cfgp_valid <= 1'b0;
      else if (config_launched)
        cfgp_valid <= 1'b1;
      else if (cfgp_ready)
        cfgp_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (config_launched)
        cfgp_flit <= read_flit;
    end
  end else begin : g_no_config
    logic unused_ready;

    assign unused_ready = cfgp_ready;
    assign cfgp_valid = 1'b0;
    assign cfgp_flit = 46'd0;
  end

endmodule
