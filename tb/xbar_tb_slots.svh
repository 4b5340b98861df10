  // Launch order among the queues of one input
  //
  // The launch arbiter of an input serves its four (column, VC) queues round robin, so a queue whose flit may take
  // a slot launches after at most three launches of the other queues. Each input keeps the other three queues
  // backlogged toward outputs of their own, and then sends one flit on the fourth queue to an idle output. That
  // flit must leave within the idle latency plus those three launches and one cycle of margin. The backlog is
  // built with the egress credits of its outputs held back, and it is topped up while the lone flit waits. Eight
  // inputs take part in each round, each with two outputs in each column.
  localparam int QUEUE_TURN_FILL = 60;
  localparam int QUEUE_TURN_ARRIVAL = 10;
  localparam int QUEUE_TURN_WINDOW = 60;
  localparam int QUEUE_TURN_MARGIN = 1;

  int queue_turn_worst;

  function automatic int queue_output(int slot, int queue);
    return output_port(queue / 2, 2 * slot + queue % 2);
  endfunction

  function automatic void top_up_queues(int sources[$], int lone_queue, int turn);
    foreach (sources[slot])
      for (int vc = 0; vc < VCS; vc++)
        while (ingress[sources[slot]].queue[vc].size() < 2) begin
          int queue = 2 * ((turn + ingress[sources[slot]].queue[vc].size()) % 2) + vc;
          if (queue == lone_queue)
            queue = 2 * (1 - queue / 2) + vc;
          void'(schedule_packet(sources[slot], queue_output(slot, queue), vc, 1, now));
        end
  endfunction

  task automatic queue_turn_round(int group, int lone_queue);
    int sources[$];
    Packet lone[$];
    int bound = IDLE_LATENCY + 3 + QUEUE_TURN_MARGIN;
    int open;
    int turn = 0;

    for (int n = group; n < 32; n += 4)
      sources.push_back(input_port(n));
    case_packets.delete();

    // backlog behind held credits
    foreach (sources[slot])
      for (int queue = 0; queue < 4; queue++)
        if (queue != lone_queue)
          egress[queue_output(slot, queue)].set_budget(queue % 2, 0, 0);
    open = now + QUEUE_TURN_FILL;
    while (now < open) begin
      top_up_queues(sources, lone_queue, turn++);
      wait_cycles(1);
    end
    foreach (sources[slot])
      for (int queue = 0; queue < 4; queue++)
        if (queue != lone_queue)
          egress[queue_output(slot, queue)].set_budget(queue % 2, EGRESS_CREDIT_MAX, 0);

    // lone flit while the backlog drains
    while (now < open + QUEUE_TURN_WINDOW) begin
      if (now == open + QUEUE_TURN_ARRIVAL)
        foreach (sources[slot]) begin
          lone.push_back(data_packet(sources[slot], queue_output(slot, lone_queue), lone_queue % 2, 1));
          ingress[sources[slot]].queue[lone_queue % 2].push_front(lone[slot]);
          case_packets.push_back(lone[slot]);
        end
      top_up_queues(sources, lone_queue, turn++);
      wait_cycles(1);
    end

    wait_case(CROSSED_WAIT, "launch order");
    foreach (lone[i]) begin
      int latency = lone[i].tx_cycle[0] - lone[i].rx_cycle[0];
      if (lone[i].delivered == 0)
        continue;
      if (latency > queue_turn_worst)
        queue_turn_worst = latency;
      if (latency > bound)
        fail($sformatf("rx%0d to tx%0d on VC %0d: lone flit took %0d cycles beside three backlogged queues, limit %0d",
                       lone[i].source, lone[i].destination, lone[i].vc, latency, bound));
    end
  endtask

  task automatic queue_turns();
    queue_turn_worst = 0;
    for (int lone_queue = 0; lone_queue < 4; lone_queue++)
      for (int group = 0; group < 4; group++)
        queue_turn_round(group, lone_queue);
    $display("FIGURE queue_turn_latency_max_cycles %0d", queue_turn_worst);
  endtask

  // Configuration packets beside data of port 0
  //
  // The configuration queue and the replies of port 0 take part in the same launch arbiter as the data queues.
  // Port 0 sends single reads and writes of SCRATCH between bursts of data packets for both columns on both VCs,
  // so that a configuration packet or a reply is often ready in the same cycle as a data queue, after a launch of
  // either. Every data flit must arrive unchanged and every reply must match.
  localparam int CONFIG_BESIDE_PACKETS = 80;

  task automatic config_beside_data();
    case_packets.delete();
    for (int i = 0; i < CONFIG_BESIDE_PACKETS; i++) begin
      repeat ($urandom_range(1, 3)) begin
        int vc = $urandom_range(1);
        int column = $urandom_range(3) == 0 ? 0 : 1;
        int destination = output_port(column, $urandom_range(15));
        if (destination == 0)
          destination = output_port(column, 1);
        void'(schedule_packet(0, destination, vc, $urandom_range(1) ? 3 : 1, now));
      end
      if ($urandom_range(2) == 0)
        write_register(8'h03, $urandom);
      else
        read_register(8'h03);
    end
    wait_replies(3000);
    wait_case(3000, "configuration beside data");
  endtask

  // Configuration packet behind data for the other column
  //
  // Port 0 sends a burst of single-flit VC 0 packets for outputs of column 1 on an idle plane, with one read or
  // write of ID after a chosen number of them. The VC 0 queue of column 1 launches in pairs, as its two slots come
  // back every four cycles, and at some offsets the configuration packet becomes ready in a cycle in which that
  // queue has just launched and gets a slot back. The launch arbiter must then take the two in turn. Every data
  // flit and every reply must come out unchanged.
  localparam int BACKLOG_PACKETS = 10;

  task automatic config_behind_backlog();
    for (int offset = 0; offset < BACKLOG_PACKETS; offset++)
      for (int write = 0; write < 2; write++) begin
        case_packets.delete();
        for (int i = 0; i < BACKLOG_PACKETS; i++) begin
          if (i == offset && write)
            write_register(8'h00, $urandom);
          else if (i == offset)
            read_register(8'h00);
          void'(schedule_packet(0, output_port(1, i), 0, 1, now));
        end
        wait_replies();
        wait_case(200, $sformatf("configuration packet behind %0d packets for column 1", offset));
        wait_cycles(10);
      end
  endtask
