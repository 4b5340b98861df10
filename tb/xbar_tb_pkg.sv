// Port adapters, downstream models and scoreboard of the plane's testbench

package xbar_tb_pkg;

  localparam int PORTS = 32;
  localparam int VCS = 2;
  localparam int INGRESS_CREDITS = 16;
  localparam int PORT0_VC1_CREDITS = 14;
  localparam int EGRESS_CREDIT_MAX = 63;
  localparam int ERRORS_SHOWN = 20;

  typedef logic [45:0] flit_t;
  typedef enum int {ENABLED, CHANGING, DISABLED} port_state_t;
  typedef enum int {DELIVER, EITHER, DISCARD, DRAIN} fate_t;

  int now;
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("ERROR cycle %0d: %s", now, message);
  endfunction

  // Flit fields
  function automatic flit_t pack_flit(logic [31:0] data, logic [6:0] check, logic vc, logic head, logic tail,
                                      logic cfg, logic [2:0] rsvd);
    return {rsvd, cfg, tail, head, vc, check, data};
  endfunction

  function automatic flit_t random_flit();
    return {$urandom, $urandom};
  endfunction

  function automatic string show(flit_t flit);
    return $sformatf("%h (rsvd %0d cfg %0d tail %0d head %0d vc %0d check %h data %h)", flit, flit[45:43], flit[42],
                     flit[41], flit[40], flit[39], flit[38:32], flit[31:0]);
  endfunction

  // Scheduler numbering. Tile k sits in row k[0]^k[1] and column k[1], and tiles 1 and 3 run their ports
  // backwards. A port is scheduler input {row, column of its tile, j} in both columns, and output {row, j} in the
  // column of its tile.
  function automatic int local_port(int port);
    int tile = port / 8;
    return tile % 2 == 1 ? 7 - port % 8 : port % 8;
  endfunction

  function automatic int tile_row(int port);
    int tile = port / 8;
    return (tile % 2) ^ (tile / 2);
  endfunction

  function automatic int scheduler_input(int port);
    return tile_row(port) * 16 + (port / 16) * 8 + local_port(port);
  endfunction

  function automatic int scheduler_output(int port);
    return tile_row(port) * 8 + local_port(port);
  endfunction

  // Tile at a row and column of the array
  function automatic int tile_at(int row, int column);
    return column == 0 ? row : 3 - row;
  endfunction

  function automatic int port_at(int tile, int local_number);
    return 8 * tile + (tile % 2 == 1 ? 7 - local_number : local_number);
  endfunction

  function automatic int input_port(int input_number);
    return port_at(tile_at(input_number / 16, (input_number / 8) % 2), input_number % 8);
  endfunction

  function automatic int output_port(int column, int output_number);
    return port_at(tile_at(output_number / 8, column), output_number % 8);
  endfunction

  class Packet;
    int source;
    int destination;
    int vc;
    int length;
    flit_t flits[4];
    int rx_cycle[4];
    int tx_cycle[4];
    int earliest[4];
    int expected_tx;
    int sent;
    int delivered;
    fate_t fate;
    bit request;

    function new(int source, int destination, int vc, int length);
      this.source = source;
      this.destination = destination;
      this.vc = vc;
      this.length = length;
      sent = 0;
      delivered = 0;
      fate = DELIVER;
      request = 0;
      expected_tx = -1;
      foreach (flits[i]) begin
        flits[i] = '0;
        rx_cycle[i] = 0;
        tx_cycle[i] = 0;
        earliest[i] = 0;
      end
    endfunction
  endclass

  // Data packets carry their source in data[9:5] of every flit, so that the scoreboard can find the packet of
  // any delivered flit. Their check bits are never zero, which tells them apart from configuration replies.
  function automatic Packet data_packet(int source, int destination, int vc, int length);
    Packet packet = new(source, destination, vc, length);
    for (int i = 0; i < length; i++) begin
      logic [31:0] data = $urandom;
      logic cfg = source == 0 ? 1'b0 : 1'($urandom);
      data[4:0] = 5'(destination);
      data[9:5] = 5'(source);
      packet.flits[i] = pack_flit(data, 7'($urandom_range(127, 1)), 1'(vc), i == 0, i == length - 1, cfg,
                                  3'($urandom));
    end
    return packet;
  endfunction

  class Reply;
    flit_t flits[2];
    flit_t masks[2];
    int length;
    bit optional;
    bit settles;
    logic [31:0] enable;
    logic [31:0] changed;

    function new();
      foreach (flits[i]) begin
        flits[i] = '0;
        masks[i] = '1;
      end
      length = 1;
      optional = 0;
      settles = 0;
      enable = '1;
      changed = '0;
    endfunction

    function bit agrees(int index, flit_t flit);
      return ((flit ^ flits[index]) & masks[index]) == '0;
    endfunction
  endclass

  // Reference of one column allocator for single-flit packets. Iteration 1 of allocation a+1 and iteration 2 of
  // allocation a run in one cycle on the same state. Iteration 2 starts half way round from the pointers and skips
  // the inputs and outputs that iteration 1 of its allocation picked. An iteration-1 pick holds its entry and
  // commits at the end of the next cycle, unless iteration 2 took the same entry, and only that commit moves the
  // pointers. An output keeps a grant pointer per VC and a VC pointer, and an input may ask for one output on both
  // VCs. Where both VCs ask, iteration 1 takes the VC that the VC pointer names and iteration 2 the other one, and
  // the grant goes round that VC's requests only. A commit moves the grant pointer of its VC one past its input and
  // turns the VC pointer to the other VC. A packet whose flit is on the rx pins in cycle t requests from cycle t + 4
  // when its ingress is otherwise idle, and leaves 4 cycles after its commit.
  //
  // Egress credits are counted per output VC from the number that the plane holds when the packets start, plus
  // the tx_credit pulses after that. A pulse on the pins in cycle t reaches the counter two cycles later and can be
  // spent from cycle t + 3. Every pick spends its credit at the end of its cycle and a cancel gives it back at the
  // end of the next, so the picks of one cycle never see each other's credits. Iteration 1 needs one credit left
  // and iteration 2 two.
  localparam int CREDIT_USE_DELAY = 3;

  class ColumnModel;
    localparam int INPUTS = 32;
    localparam int OUTPUTS = 16;

    int grant_pointer[OUTPUTS][2];
    int vc_pointer[OUTPUTS];
    int accept_pointer[INPUTS];

    int credit_start[OUTPUTS][2];
    int pulse_output[$];
    int pulse_vc[$];
    int pulse_cycle[$];

    function new();
      reset();
      clear_credits();
    endfunction

    function void reset();
      foreach (grant_pointer[o, v])
        grant_pointer[o][v] = 0;
      foreach (vc_pointer[o])
        vc_pointer[o] = 0;
      foreach (accept_pointer[n])
        accept_pointer[n] = 0;
    endfunction

    function void clear_credits();
      foreach (credit_start[o, v])
        credit_start[o][v] = 0;
      pulse_output.delete();
      pulse_vc.delete();
      pulse_cycle.delete();
    endfunction

    function void add_pulse(int output_number, int vc, int cycle);
      pulse_output.push_back(output_number);
      pulse_vc.push_back(vc);
      pulse_cycle.push_back(cycle);
    endfunction

    function void predict(Packet packets[$]);
      int count = packets.size();
      int entry_input[] = new[count];
      int entry_output[] = new[count];
      int visible[] = new[count];
      int state[] = new[count];
      int first_pick[OUTPUTS];
      bit first_input[INPUTS];
      int second_pick[OUTPUTS];
      int credit[OUTPUTS][2];
      int next_pulse = 0;
      int left = count;
      int cycle;
      int limit;

      if (count == 0)
        return;
      cycle = packets[0].rx_cycle[0] + 4;
      foreach (packets[e]) begin
        entry_input[e] = scheduler_input(packets[e].source);
        entry_output[e] = scheduler_output(packets[e].destination);
        visible[e] = packets[e].rx_cycle[0] + 4;
        state[e] = 0;
        if (visible[e] < cycle)
          cycle = visible[e];
      end
      foreach (first_pick[o]) begin
        first_pick[o] = -1;
        second_pick[o] = -1;
      end
      foreach (first_input[n])
        first_input[n] = 1'b0;
      foreach (credit[o, v])
        credit[o][v] = credit_start[o][v];
      limit = cycle + 20 * count + 100;
      if (pulse_cycle.size() > 0 && pulse_cycle[pulse_cycle.size() - 1] + 100 > limit)
        limit = pulse_cycle[pulse_cycle.size() - 1] + 100;

      while ((left > 0 || pending(first_pick)) && cycle < limit) begin
        int oldest[INPUTS][OUTPUTS][2];
        int wanted[INPUTS][OUTPUTS][2];
        int second_wanted[INPUTS][OUTPUTS][2];
        int first_grant[OUTPUTS];
        int second_grant[OUTPUTS];
        int first_vc[OUTPUTS];
        int second_vc[OUTPUTS];
        int first_take[INPUTS];
        int second_take[INPUTS];

        // credits that reach the counters
        while (next_pulse < pulse_cycle.size() && pulse_cycle[next_pulse] + CREDIT_USE_DELAY <= cycle) begin
          credit[pulse_output[next_pulse]][pulse_vc[next_pulse]]++;
          next_pulse++;
        end

        // oldest live entry per input and output VC
        foreach (oldest[n, o, v])
          oldest[n][o][v] = -1;
        foreach (packets[e])
          if (state[e] == 0 && visible[e] <= cycle) begin
            int v = packets[e].vc;
            int older = oldest[entry_input[e]][entry_output[e]][v];
            if (older < 0)
              oldest[entry_input[e]][entry_output[e]][v] = e;
            else if (packets[e].rx_cycle[0] < packets[older].rx_cycle[0])
              oldest[entry_input[e]][entry_output[e]][v] = e;
          end
        foreach (wanted[n, o, v]) begin
          wanted[n][o][v] = credit[o][v] >= 1 ? oldest[n][o][v] : -1;
          second_wanted[n][o][v] = credit[o][v] >= 2 && !first_input[n] ? oldest[n][o][v] : -1;
        end

        // request, grant, accept
        foreach (first_grant[o]) begin
          bit asked[2][2];
          foreach (asked[i, v])
            asked[i][v] = 1'b0;
          foreach (wanted[n]) begin
            for (int v = 0; v < 2; v++) begin
              asked[0][v] |= wanted[n][o][v] >= 0;
              asked[1][v] |= second_wanted[n][o][v] >= 0;
            end
          end
          first_vc[o] = asked[0][1] && (!asked[0][0] || vc_pointer[o] == 1);
          second_vc[o] = asked[1][1] && (!asked[1][0] || vc_pointer[o] == 0);
          first_grant[o] = -1;
          second_grant[o] = -1;
          for (int k = 0; k < INPUTS; k++) begin
            int n = (grant_pointer[o][first_vc[o]] + k) % INPUTS;
            if (wanted[n][o][first_vc[o]] >= 0) begin
              first_grant[o] = n;
              break;
            end
          end
          if (first_pick[o] < 0)
            for (int k = 0; k < INPUTS; k++) begin
              int n = (grant_pointer[o][second_vc[o]] + INPUTS / 2 + k) % INPUTS;
              if (second_wanted[n][o][second_vc[o]] >= 0) begin
                second_grant[o] = n;
                break;
              end
            end
        end
        foreach (first_take[n]) begin
          first_take[n] = -1;
          second_take[n] = -1;
          for (int k = 0; k < OUTPUTS; k++) begin
            int o = (accept_pointer[n] + k) % OUTPUTS;
            if (first_grant[o] == n) begin
              first_take[n] = wanted[n][o][first_vc[o]];
              break;
            end
          end
          for (int k = 0; k < OUTPUTS; k++) begin
            int o = (accept_pointer[n] + OUTPUTS / 2 + k) % OUTPUTS;
            if (second_grant[o] == n) begin
              second_take[n] = second_wanted[n][o][second_vc[o]];
              break;
            end
          end
        end

        // end of the cycle: commits of the last cycle's iteration-1 picks, then this cycle's picks
        foreach (first_pick[o]) begin
          int e = first_pick[o];
          int s = second_pick[o];
          bit cancelled = 1'b0;
          if (e >= 0 && s >= 0)
            cancelled = entry_input[s] == entry_input[e] && packets[s].vc == packets[e].vc;
          if (e >= 0 && !cancelled) begin
            state[e] = 2;
            left--;
            packets[e].expected_tx = cycle + 4;
            grant_pointer[o][packets[e].vc] = (entry_input[e] + 1) % INPUTS;
            vc_pointer[o] = 1 - packets[e].vc;
            accept_pointer[entry_input[e]] = (o + 1) % OUTPUTS;
          end
          if (cancelled)
            credit[o][packets[e].vc]++;
        end
        foreach (second_pick[o])
          second_pick[o] = -1;
        foreach (second_take[n])
          if (second_take[n] >= 0) begin
            int e = second_take[n];
            state[e] = 2;
            left--;
            packets[e].expected_tx = cycle + 4;
            second_pick[entry_output[e]] = e;
            credit[entry_output[e]][packets[e].vc]--;
          end
        foreach (first_pick[o])
          first_pick[o] = -1;
        foreach (first_take[n]) begin
          first_input[n] = first_take[n] >= 0;
          if (first_take[n] >= 0) begin
            int e = first_take[n];
            if (state[e] == 0)
              state[e] = 1;
            first_pick[entry_output[e]] = e;
            credit[entry_output[e]][packets[e].vc]--;
          end
        end
        cycle++;
      end
    endfunction

    function bit pending(int picks[OUTPUTS]);
      foreach (picks[o])
        if (picks[o] >= 0)
          return 1;
      return 0;
    endfunction
  endclass

  class Scoreboard;
    Packet lanes[PORTS * PORTS * VCS][$];
    Packet open_packet[PORTS][VCS];
    Reply replies[$];
    Reply open_reply;
    port_state_t state[PORTS];
    int flits_by_source[PORTS][PORTS];

    function new();
      foreach (state[p])
        state[p] = ENABLED;
      clear();
    endfunction

    function int lane(int source, int destination, int vc);
      return (source * PORTS + destination) * VCS + vc;
    endfunction

    function void clear();
      foreach (lanes[i])
        lanes[i].delete();
      foreach (open_packet[p, v])
        open_packet[p][v] = null;
      replies.delete();
      open_reply = null;
      clear_counts();
    endfunction

    function void clear_counts();
      foreach (flits_by_source[q, s])
        flits_by_source[q][s] = 0;
    endfunction

    function void reset_ports();
      foreach (state[p])
        state[p] = ENABLED;
    endfunction

    // Called when the head leaves the adapter
    function void expect_packet(Packet packet);
      port_state_t input_state = state[packet.source];
      port_state_t output_state = state[packet.destination];
      if (input_state == DISABLED || output_state == DISABLED)
        packet.fate = DISCARD;
      else if (input_state == CHANGING || output_state == CHANGING)
        packet.fate = EITHER;
      else
        packet.fate = DELIVER;
      lanes[lane(packet.source, packet.destination, packet.vc)].push_back(packet);
    endfunction

    function void expect_reply(Reply reply);
      replies.push_back(reply);
    endfunction

    // Port enable change requested
    function void begin_change(int port);
      if (state[port] == ENABLED)
        for (int source = 0; source < PORTS; source++)
          for (int vc = 0; vc < VCS; vc++)
            foreach (lanes[lane(source, port, vc)][i])
              if (lanes[lane(source, port, vc)][i].fate == DELIVER)
                lanes[lane(source, port, vc)][i].fate = EITHER;
      state[port] = CHANGING;
    endfunction

    // Heads granted in W and W+1 leave before the reply, so a packet for the output that has not started by then
    // waits inside the plane and must be drained, even if the output is enabled again before it could leave
    function void drain_output(int port);
      for (int source = 0; source < PORTS; source++)
        for (int vc = 0; vc < VCS; vc++)
          foreach (lanes[lane(source, port, vc)][i])
            if (lanes[lane(source, port, vc)][i].delivered == 0 && lanes[lane(source, port, vc)][i].fate == EITHER)
              lanes[lane(source, port, vc)][i].fate = DRAIN;
    endfunction

    function void deliver(int port, flit_t flit);
      bit vc = flit[39];
      bit reply;
      if (flit[40])
        reply = port == 0 && vc && flit[38:32] == '0;
      else
        reply = port == 0 && vc && open_reply != null;
      if (reply)
        deliver_reply(flit);
      else
        deliver_data(port, flit);
    endfunction

    function bit pending_change(int port);
      foreach (replies[i])
        if (replies[i].settles && replies[i].changed[port])
          return 1;
      return 0;
    endfunction

    function void deliver_reply(flit_t flit);
      Reply reply;
      if (flit[40]) begin
        if (open_packet[0][1] != null || open_reply != null)
          fail($sformatf("tx0: reply head while VC 1 of output 0 is held by an open packet, got %s", show(flit)));
        while (replies.size() > 0 && replies[0].optional && !replies[0].agrees(0, flit))
          void'(replies.pop_front());
        if (replies.size() == 0) begin
          fail($sformatf("tx0: configuration reply that no request asked for, got %s", show(flit)));
          return;
        end
        reply = replies.pop_front();
        if (!reply.agrees(0, flit))
          fail($sformatf("tx0: reply head expected %s, got %s", show(reply.flits[0]), show(flit)));
        // A port stays in change while a later write of it still waits for its reply
        if (reply.settles)
          foreach (state[p])
            if (state[p] == CHANGING && !pending_change(p)) begin
              state[p] = reply.enable[p] ? ENABLED : DISABLED;
              if (state[p] == DISABLED)
                drain_output(p);
            end
        if (reply.length > 1)
          open_reply = reply;
      end else begin
        if (!open_reply.agrees(1, flit))
          fail($sformatf("tx0: reply data expected %s, got %s", show(open_reply.flits[1]), show(flit)));
        open_reply = null;
      end
    endfunction

    function void deliver_data(int port, flit_t flit);
      int vc = int'(flit[39]);
      int source = int'(flit[9:5]);
      int index = lane(source, port, vc);
      Packet packet;
      forever begin
        if (lanes[index].size() == 0) begin
          fail($sformatf("tx%0d: flit matches no packet from port %0d on VC %0d, got %s", port, source, vc,
                         show(flit)));
          return;
        end
        packet = lanes[index][0];
        if (packet.delivered < packet.sent && packet.flits[packet.delivered] == flit)
          break;
        if (packet.delivered == 0 && packet.fate != DELIVER) begin
          void'(lanes[index].pop_front());
          continue;
        end
        if (packet.delivered >= packet.sent)
          fail($sformatf("tx%0d: flit %0d of a packet from port %0d left before it arrived, got %s", port,
                         packet.delivered, source, show(flit)));
        else
          fail($sformatf("tx%0d: from port %0d on VC %0d expected flit %0d %s, got %s", port, source, vc,
                         packet.delivered, show(packet.flits[packet.delivered]), show(flit)));
        return;
      end

      if (packet.fate == DISCARD)
        fail($sformatf("tx%0d: packet from port %0d was sent while the port was disabled and must be discarded",
                       port, source));
      else if (packet.fate == DRAIN && state[port] != DISABLED && packet.delivered == 0)
        fail($sformatf("tx%0d: packet from port %0d on VC %0d (head on rx in cycle %0d) waited inside the plane %s",
                       port, source, vc, packet.rx_cycle[0], "when the output was disabled and must be drained"));

      // Heads granted by allocations that ran when the write took effect leave before its reply can, and a packet
      // that has started must finish
      if (state[port] == DISABLED && packet.delivered == 0)
        fail($sformatf("tx%0d: head from port %0d after the reply to the write that disabled the output", port,
                       source));
      if (packet.delivered == 0) begin
        if (open_packet[port][vc] != null)
          fail($sformatf("tx%0d: head from port %0d while VC %0d is held by a packet from port %0d", port, source,
                         vc, open_packet[port][vc].source));
        if (port == 0 && vc == 1 && open_reply != null)
          fail($sformatf("tx0: head from port %0d inside a configuration reply", source));
      end else if (open_packet[port][vc] != packet) begin
        fail($sformatf("tx%0d: flit %0d of a packet from port %0d after its output VC %0d was taken", port,
                       packet.delivered, source, vc));
      end

      packet.tx_cycle[packet.delivered] = now;
      packet.delivered++;
      flits_by_source[port][source]++;
      if (packet.delivered == packet.length) begin
        open_packet[port][vc] = null;
        void'(lanes[index].pop_front());
      end else begin
        open_packet[port][vc] = packet;
      end
    endfunction

    // Anything left that must still come out
    function bit busy();
      foreach (lanes[i])
        foreach (lanes[i][k])
          if (lanes[i][k].fate == DELIVER || lanes[i][k].delivered > 0)
            return 1;
      foreach (replies[i])
        if (!replies[i].optional)
          return 1;
      return open_reply != null;
    endfunction

    function void final_check();
      int shown = 0;
      foreach (lanes[i])
        foreach (lanes[i][k]) begin
          Packet packet = lanes[i][k];
          if (packet.delivered > 0 || packet.fate == DELIVER) begin
            fail($sformatf("packet from port %0d to port %0d on VC %0d: %0d of %0d flits delivered (%0d sent)",
                           packet.source, packet.destination, packet.vc, packet.delivered, packet.length,
                           packet.sent));
            shown++;
          end
        end
      foreach (replies[i])
        if (!replies[i].optional)
          fail($sformatf("configuration reply %h never came", replies[i].flits[0]));
      if (open_reply != null)
        fail("configuration reply left open on tx0");
    endfunction
  endclass

  class Ingress;
    int port;
    int credits[VCS];
    int limit[VCS];
    bit ready;
    bit paused;
    Packet queue[VCS][$];
    int next_flit[VCS];
    Scoreboard board;

    // traffic generator
    bit traffic[VCS];
    int offer_pct;
    int long_pct;
    logic [PORTS-1:0] destinations[VCS];

    function new(int port, Scoreboard board);
      this.port = port;
      this.board = board;
      limit[0] = INGRESS_CREDITS;
      limit[1] = port == 0 ? PORT0_VC1_CREDITS : INGRESS_CREDITS;
      foreach (traffic[v]) begin
        traffic[v] = 0;
        destinations[v] = '1;
      end
      offer_pct = 100;
      long_pct = 50;
      paused = 0;
      clear();
    endfunction

    function void clear();
      foreach (credits[v]) begin
        credits[v] = 0;
        queue[v].delete();
        next_flit[v] = 0;
      end
      ready = 0;
    endfunction

    function bit idle();
      return queue[0].size() == 0 && queue[1].size() == 0;
    endfunction

    function bit full();
      return credits[0] == limit[0] && credits[1] == limit[1];
    endfunction

    function int pick_destination(int vc);
      int destination;
      if (destinations[vc] == '0)
        return port;
      do
        destination = $urandom_range(PORTS - 1);
      while (!destinations[vc][destination]);
      return destination;
    endfunction

    function void refill();
      foreach (traffic[v])
        if (traffic[v] && queue[v].size() == 0)
          queue[v].push_back(data_packet(port, pick_destination(v), v, $urandom_range(99) < long_pct ? 3 : 1));
    endfunction

    // Flit for this cycle, using only credits from earlier cycles
    function bit send(output flit_t flit);
      bit eligible[VCS];
      int vc;
      Packet packet;
      flit = random_flit();
      refill();
      if (!ready || paused)
        return 0;
      foreach (eligible[v])
        eligible[v] = queue[v].size() > 0 && credits[v] > 0 && queue[v][0].earliest[next_flit[v]] <= now;
      if (!eligible[0] && !eligible[1])
        return 0;
      if ($urandom_range(99) >= offer_pct)
        return 0;
      if (eligible[0] && eligible[1])
        vc = int'($urandom_range(1));
      else
        vc = eligible[1] ? 1 : 0;

      packet = queue[vc][0];
      if (next_flit[vc] == 0 && !packet.request)
        board.expect_packet(packet);
      flit = packet.flits[next_flit[vc]];
      packet.rx_cycle[next_flit[vc]] = now;
      packet.sent++;
      credits[vc]--;
      next_flit[vc]++;
      if (next_flit[vc] == packet.length) begin
        void'(queue[vc].pop_front());
        next_flit[vc] = 0;
      end
      return 1;
    endfunction

    function void take_credit(int vc);
      credits[vc]++;
      if (credits[vc] > limit[vc])
        fail($sformatf("rx%0d_credit: VC %0d returned more than its %0d entries", port, vc, limit[vc]));
    endfunction
  endclass

  class Egress;
    int port;
    int advertise[VCS];
    int delay;
    int interval[VCS];
    int held[VCS];
    int due[VCS][$];
    int last_pulse[VCS];
    int limit[VCS];
    int opens[VCS];
    int quota[VCS];
    bit started;

    function new(int port);
      this.port = port;
      foreach (advertise[v]) begin
        advertise[v] = 16;
        interval[v] = 1;
        limit[v] = EGRESS_CREDIT_MAX;
        opens[v] = 0;
        quota[v] = -1;
      end
      delay = 1;
      clear();
    endfunction

    function void clear();
      foreach (held[v]) begin
        held[v] = 0;
        due[v].delete();
        last_pulse[v] = -1000;
      end
      started = 0;
    endfunction

    // First pulses go out in the cycle after the plane's first rx_credit pulse
    function void start(int reset_end);
      started = 1;
      foreach (advertise[v])
        repeat (advertise[v])
          due[v].push_back(reset_end + 1);
    endfunction

    function void accept(int vc);
      if (held[vc] == 0)
        fail($sformatf("tx%0d: flit on VC %0d while the plane held no credit of it", port, vc));
      else
        held[vc]--;
      due[vc].push_back(now + delay);
    endfunction

    // A downstream of limit entries: the plane never holds more credits than that, and none before cycle opens
    function void set_budget(int vc, int credits, int cycle);
      limit[vc] = credits;
      opens[vc] = cycle;
    endfunction

    // A downstream that grows beyond the entries it advertised at the start, and back
    function void owe_at_least(int vc, int credits);
      while (due[vc].size() < credits)
        due[vc].push_back(now);
    endfunction

    function void owe_at_most(int vc, int credits);
      while (due[vc].size() > credits)
        void'(due[vc].pop_back());
    endfunction

    // A quota of n lets exactly n more pulses out, and -1 lifts it
    function void set_quota(int vc, int pulses);
      quota[vc] = pulses;
    endfunction

    function logic [1:0] pulses();
      logic [1:0] bits = '0;
      if (!started)
        return bits;
      foreach (due[v])
        if (due[v].size() > 0 && due[v][0] <= now && now - last_pulse[v] >= interval[v] && now >= opens[v] &&
            held[v] < limit[v] && quota[v] != 0) begin
          void'(due[v].pop_front());
          if (quota[v] > 0)
            quota[v]--;
          held[v]++;
          last_pulse[v] = now;
          bits[v] = 1'b1;
        end
      return bits;
    endfunction
  endclass

endpackage
