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
  input  logic        advertise,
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
  logic [31:0] entry_column;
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
      entry_column[write_address] <= !reply_select && packet_column;
    end
  end

  // Stale heads
  // A head whose output is disabled at any time while it waits here is purged at launch,
  // with the rest of its packet, even if the output is enabled again first. A scan looks
  // at a quarter of the entries each cycle to keep the enable lookups down to eight. That
  // is enough because the configuration engine writes the bus at most once in four cycles,
  // so an output stays disabled for a whole scan. A head launched before its turn in the
  // scan is marked by the scheduler, which checks the enables of the launch cycle and the
  // next.
  logic [31:0] enable_by_output;
  logic [31:0] entry_stale;
  logic [1:0]  scan_phase;
  logic [7:0]  scan_disabled;

  for (genvar index = 0; index < 32; index++) begin : g_enable
    localparam int COLUMN = index / 16;
    localparam int OUTPUT = index % 16;
    localparam int HIGH = (OUTPUT / 8) ^ COLUMN;
    localparam int PORT = 16 * COLUMN + 8 * HIGH + ((OUTPUT % 8) ^ (7 * HIGH));

    assign enable_by_output[index] = port_enable[PORT];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      scan_phase <= 2'd0;
    else
      scan_phase <= scan_phase + 2'd1;
  end

  for (genvar group = 0; group < 8; group++) begin : g_scan
    logic [4:0] scanned;

    assign scanned = {3'(group), scan_phase};
    assign scan_disabled[group] = !enable_by_output[{entry_column[scanned], entry_output[scanned]}];
  end

  for (genvar entry = 0; entry < 32; entry++) begin : g_stale
    always_ff @(posedge clk) begin
      if (!rst_n || (write_enable && write_address == 5'(entry)))
        entry_stale[entry] <= 1'b0;
      else if (scan_phase == 2'(entry % 4) && scan_disabled[entry / 4])
        entry_stale[entry] <= 1'b1;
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
  logic [4:0]      slot_credit_case [2];
  logic [4:0][1:0] slot_allow_case [2];
  logic [1:0]      slot_free [2];
  logic [1:0]      slot_take;
  logic            launch_vc;
  logic            launch_tail;

  for (genvar slot_column = 0; slot_column < 2; slot_column++) begin : g_slots
    xbar_tile_slots #(
      .ROW_DEPTH (ROW_DEPTH)
    ) u_slots (
      .clk          (clk),
      .rst_n        (rst_n),
      .credit_valid (slot_credit_valid[slot_column]),
      .credit_slot  (slot_credit_slot[2*slot_column +: 2]),
      .take         (slot_take[slot_column]),
      .take_vc      (launch_vc),
      .take_tail    (launch_tail),
      .credit_case  (slot_credit_case[slot_column]),
      .allow_case   (slot_allow_case[slot_column]),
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

  // Launch sources
  // A source may launch when it is ready and its VC may take a slot in its column.
  // The configuration queue feeds the engine and needs no slot.
  localparam logic [SOURCES-1:0] NEEDS_SLOT  = 6'b101111;
  localparam logic [SOURCES-1:0] SLOT_COLUMN = 6'b001100;
  localparam logic [SOURCES-1:0] SOURCE_VC   = 6'b101010;

  logic [SOURCES-1:0] ready;
  logic [3:0]         purge;
  logic [3:0]         purging;

  assign ready[0] = queue_valid[0];
  assign ready[1] = queue_valid[1] && !reply_open;
  assign ready[2] = queue_valid[2];
  assign ready[3] = queue_valid[3];
  assign ready[CONFIG_QUEUE] = divert && queue_valid[CONFIG_QUEUE] && !config_launched && !cfgp_valid;
  assign ready[REPLY_QUEUE] = reply_pending && !queue_open;

  // Purge of stale packets
  // A stale head and the rest of its packet are launched as usual but take no slot and
  // send no descriptor, and their entries and credits are returned as for a launch. The
  // purge stays out of the arbiter, which already ends at the RAM's read address.
  for (genvar queue = 0; queue < 4; queue++) begin : g_purge
    logic [4:0] address;

    assign address = {1'(queue % 2), queue_head[queue]};
    assign purge[queue] = entry_head[address] ? entry_stale[address] : purging[queue];
  end

  // Round-robin launch arbiter
  // Sources above the last winner go first, and on each side the lowest source wins.
  // The slot allow bits depend on the row-buffer credit, which arrives late in the
  // cycle. We therefore evaluate the arbiter from state for every credit case of each
  // column, and the one-hot credit case of each column only selects at the end.
  logic [2:0]         last_source;
  logic [SOURCES-1:0] above_last;
  logic [SOURCES-1:0] ahead [SOURCES];
  logic [4:0]         pass [SOURCES][2];
  logic               launch_any;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      above_last[source] = 3'(source) > last_source;
    end
  end

  // Ready sources that stand ahead of each source
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      for (int other = 0; other < SOURCES; other++) begin
        ahead[source][other] = ready[other]
                            && ((above_last[other] && !above_last[source])
                             || (other < source && above_last[other] == above_last[source]));
      end
    end
  end

  // Sources that need a slot in each column and whose VC may take one there, per credit case
  logic [SOURCES-1:0] column_allow [2][5];

  for (genvar slot_column = 0; slot_column < 2; slot_column++) begin : g_column_allow
    for (genvar case_index = 0; case_index < 5; case_index++) begin : g_case
      for (genvar source = 0; source < SOURCES; source++) begin : g_source
        assign column_allow[slot_column][case_index][source] = NEEDS_SLOT[source]
                                                            && SLOT_COLUMN[source] == 1'(slot_column)
                                                            && slot_allow_case[slot_column][case_index][SOURCE_VC[source]];
      end
    end
  end

  // A column passes a source in a credit case when no source ahead of it may take a
  // slot there and, in the source's own column, the source itself may take one
  for (genvar source = 0; source < SOURCES; source++) begin : g_launch
    for (genvar slot_column = 0; slot_column < 2; slot_column++) begin : g_column
      for (genvar case_index = 0; case_index < 5; case_index++) begin : g_case
        assign pass[source][slot_column][case_index] = (!NEEDS_SLOT[source]
                                                     || SLOT_COLUMN[source] != 1'(slot_column)
                                                     || column_allow[slot_column][case_index][source])
                                                    && !(|(ahead[source] & column_allow[slot_column][case_index]));
      end
    end

    assign launch[source] = ready[source]
                         && !(|(ahead[source] & ~NEEDS_SLOT))
                         && |(pass[source][0] & slot_credit_case[0])
                         && |(pass[source][1] & slot_credit_case[1]);
  end

  assign launch_any = |launch;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_source <= 3'd0;
    else if (launch_any)
      last_source <= {launch[CONFIG_QUEUE] || launch[REPLY_QUEUE],
                      launch[2] || launch[3],
                      launch[1] || launch[3] || launch[REPLY_QUEUE]};
  end

  // Head entry of every source
  logic [4:0]         source_address [SOURCES];
  logic [SOURCES-1:0] source_head;
  logic [SOURCES-1:0] source_tail;
  logic [3:0]         source_output [SOURCES];

  assign source_address[0] = {1'b0, queue_head[0]};
  assign source_address[1] = {1'b1, queue_head[1]};
  assign source_address[2] = {1'b0, queue_head[2]};
  assign source_address[3] = {1'b1, queue_head[3]};
  assign source_address[CONFIG_QUEUE] = {1'b0, queue_head[CONFIG_QUEUE]};
  assign source_address[REPLY_QUEUE] = {4'b1111, reply_read_pointer};

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    assign source_head[source] = entry_head[source_address[source]];
    assign source_tail[source] = entry_tail[source_address[source]];
    assign source_output[source] = entry_output[source_address[source]];
  end

  // Launched entry
  // In a cycle without a launch the address is 0, and the descriptor loads the
  // metadata of entry 0 with desc_valid low.
  logic       launch_head;
  logic [3:0] launch_output;
  logic       launch_column;

  always_comb begin
    launch_address = 5'd0;
    launch_head = !launch_any && entry_head[0];
    launch_tail = !launch_any && entry_tail[0];
    launch_output = entry_output[0] & {4{!launch_any}};
    for (int source = 0; source < SOURCES; source++) begin
      launch_address = launch_address | (source_address[source] & {5{launch[source]}});
      launch_head = launch_head || (launch[source] && source_head[source]);
      launch_tail = launch_tail || (launch[source] && source_tail[source]);
      launch_output = launch_output | (source_output[source] & {4{launch[source]}});
    end
  end

  assign launch_column = launch[2] || launch[3];
  assign launch_vc = launch[1] || launch[3] || launch[REPLY_QUEUE];
  assign slot_take[0] = (launch[0] && !purge[0]) || (launch[1] && !purge[1]) || launch[REPLY_QUEUE];
  assign slot_take[1] = (launch[2] && !purge[2]) || (launch[3] && !purge[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      purging <= 4'd0;
    end else begin
      for (int queue = 0; queue < 4; queue++) begin
        if (launch[queue])
          purging[queue] <= purge[queue] && !source_tail[queue];
      end
    end
  end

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
        queue_open <= !source_tail[1];
      if (launch[REPLY_QUEUE])
        reply_open <= !source_tail[REPLY_QUEUE];
    end
  end

  // Entry occupancy
  // An entry written and launched in the same cycle ends up free.
  logic [31:0] entry_written;
  logic [31:0] entry_launched;

  always_comb begin
    for (int entry = 0; entry < 32; entry++) begin
      entry_written[entry] = write_enable && write_address == 5'(entry);
      entry_launched[entry] = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        entry_launched[entry] = entry_launched[entry]
                             || (launch[source] && source_address[source] == 5'(entry));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_used <= 32'd0;
    else
      entry_used <= (entry_used | entry_written) & ~entry_launched;
  end

  // Credit return
  logic [4:0] owed [2];
  logic [1:0] credit_pulse;

  logic [1:0] free_return;

  // Reply entries are never advertised, so a launched reply returns no credit
  assign free_return[0] = launch[0] || launch[2] || launch[CONFIG_QUEUE];
  assign free_return[1] = launch[1] || launch[3];

  for (genvar vc = 0; vc < 2; vc++) begin : g_credit
    logic       discard_return;
    logic [4:0] owed_kept;

    assign discard_return = port_valid && packet_discard && flit_vc == 1'(vc);
    assign credit_pulse[vc] = owed[vc] != 5'd0 && advertise && !hold_credits;
    assign owed_kept = owed[vc] + 5'(discard_return) - 5'(credit_pulse[vc]);

    // Advertised entries after reset, two fewer on VC 1 of the configuration port
    always_ff @(posedge clk) begin
      if (!rst_n)
        owed[vc] <= (divert && vc == 1) ? 5'd14 : 5'd16;
      else
        owed[vc] <= free_return[vc] ? owed_kept + 5'd1 : owed_kept;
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
      desc_valid <= |slot_take;
      config_launched <= launch[CONFIG_QUEUE];
    end
  end

  always_ff @(posedge clk) begin
    desc_column <= launch_column;
    desc_vc <= launch_vc;
    desc_head <= launch_head;
    desc_tail <= launch_tail;
    desc_output <= launch_output;
    desc_slot <= launch_column ? slot_free[1] : slot_free[0];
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
