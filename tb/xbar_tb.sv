// Top-level testbench of the plane

module xbar_tb;
  import xbar_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] ID_VALUE = 32'h5842_0001;
  localparam int REPLY_WAIT = 400;
  localparam int IDLE_LATENCY = 8;
  localparam int LONE_PACKET_LATENCY = 14;

  // Cycle c of a release starts at the c-th clock edge after the one at which rst_n is first seen high (cycle 0).
  // A pulse sent in cycle c is on the pins from edge c to edge c + 1, and the bench sees it at its cycle
  // reset_release_cycle + c + 1.
  localparam int FIRST_CREDIT_EARLIEST = 17;
  localparam int FIRST_CREDIT_LATEST = 24;
  localparam int ADAPTER_RELEASE_LATEST = 16;

  // Pins
  logic clk;
  logic rst_n;
  logic rx_valid[PORTS];
  flit_t rx_flit[PORTS];
  logic [1:0] rx_credit[PORTS];
  logic tx_valid[PORTS];
  flit_t tx_flit[PORTS];
  logic [1:0] tx_credit[PORTS];
  logic scan_mode;
  logic [22:0] scan_out;

  xbar_plane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(23'd0),
    .scan_out(scan_out),
    .rx0_valid(rx_valid[0]),
    .rx0_flit(rx_flit[0]),
    .rx0_credit(rx_credit[0]),
    .tx0_valid(tx_valid[0]),
    .tx0_flit(tx_flit[0]),
    .tx0_credit(tx_credit[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_flit(rx_flit[1]),
    .rx1_credit(rx_credit[1]),
    .tx1_valid(tx_valid[1]),
    .tx1_flit(tx_flit[1]),
    .tx1_credit(tx_credit[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_flit(rx_flit[2]),
    .rx2_credit(rx_credit[2]),
    .tx2_valid(tx_valid[2]),
    .tx2_flit(tx_flit[2]),
    .tx2_credit(tx_credit[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_flit(rx_flit[3]),
    .rx3_credit(rx_credit[3]),
    .tx3_valid(tx_valid[3]),
    .tx3_flit(tx_flit[3]),
    .tx3_credit(tx_credit[3]),
    .rx4_valid(rx_valid[4]),
    .rx4_flit(rx_flit[4]),
    .rx4_credit(rx_credit[4]),
    .tx4_valid(tx_valid[4]),
    .tx4_flit(tx_flit[4]),
    .tx4_credit(tx_credit[4]),
    .rx5_valid(rx_valid[5]),
    .rx5_flit(rx_flit[5]),
    .rx5_credit(rx_credit[5]),
    .tx5_valid(tx_valid[5]),
    .tx5_flit(tx_flit[5]),
    .tx5_credit(tx_credit[5]),
    .rx6_valid(rx_valid[6]),
    .rx6_flit(rx_flit[6]),
    .rx6_credit(rx_credit[6]),
    .tx6_valid(tx_valid[6]),
    .tx6_flit(tx_flit[6]),
    .tx6_credit(tx_credit[6]),
    .rx7_valid(rx_valid[7]),
    .rx7_flit(rx_flit[7]),
    .rx7_credit(rx_credit[7]),
    .tx7_valid(tx_valid[7]),
    .tx7_flit(tx_flit[7]),
    .tx7_credit(tx_credit[7]),
    .rx8_valid(rx_valid[8]),
    .rx8_flit(rx_flit[8]),
    .rx8_credit(rx_credit[8]),
    .tx8_valid(tx_valid[8]),
    .tx8_flit(tx_flit[8]),
    .tx8_credit(tx_credit[8]),
    .rx9_valid(rx_valid[9]),
    .rx9_flit(rx_flit[9]),
    .rx9_credit(rx_credit[9]),
    .tx9_valid(tx_valid[9]),
    .tx9_flit(tx_flit[9]),
    .tx9_credit(tx_credit[9]),
    .rx10_valid(rx_valid[10]),
    .rx10_flit(rx_flit[10]),
    .rx10_credit(rx_credit[10]),
    .tx10_valid(tx_valid[10]),
    .tx10_flit(tx_flit[10]),
    .tx10_credit(tx_credit[10]),
    .rx11_valid(rx_valid[11]),
    .rx11_flit(rx_flit[11]),
    .rx11_credit(rx_credit[11]),
    .tx11_valid(tx_valid[11]),
    .tx11_flit(tx_flit[11]),
    .tx11_credit(tx_credit[11]),
    .rx12_valid(rx_valid[12]),
    .rx12_flit(rx_flit[12]),
    .rx12_credit(rx_credit[12]),
    .tx12_valid(tx_valid[12]),
    .tx12_flit(tx_flit[12]),
    .tx12_credit(tx_credit[12]),
    .rx13_valid(rx_valid[13]),
    .rx13_flit(rx_flit[13]),
    .rx13_credit(rx_credit[13]),
    .tx13_valid(tx_valid[13]),
    .tx13_flit(tx_flit[13]),
    .tx13_credit(tx_credit[13]),
    .rx14_valid(rx_valid[14]),
    .rx14_flit(rx_flit[14]),
    .rx14_credit(rx_credit[14]),
    .tx14_valid(tx_valid[14]),
    .tx14_flit(tx_flit[14]),
    .tx14_credit(tx_credit[14]),
    .rx15_valid(rx_valid[15]),
    .rx15_flit(rx_flit[15]),
    .rx15_credit(rx_credit[15]),
    .tx15_valid(tx_valid[15]),
    .tx15_flit(tx_flit[15]),
    .tx15_credit(tx_credit[15]),
    .rx16_valid(rx_valid[16]),
    .rx16_flit(rx_flit[16]),
    .rx16_credit(rx_credit[16]),
    .tx16_valid(tx_valid[16]),
    .tx16_flit(tx_flit[16]),
    .tx16_credit(tx_credit[16]),
    .rx17_valid(rx_valid[17]),
    .rx17_flit(rx_flit[17]),
    .rx17_credit(rx_credit[17]),
    .tx17_valid(tx_valid[17]),
    .tx17_flit(tx_flit[17]),
    .tx17_credit(tx_credit[17]),
    .rx18_valid(rx_valid[18]),
    .rx18_flit(rx_flit[18]),
    .rx18_credit(rx_credit[18]),
    .tx18_valid(tx_valid[18]),
    .tx18_flit(tx_flit[18]),
    .tx18_credit(tx_credit[18]),
    .rx19_valid(rx_valid[19]),
    .rx19_flit(rx_flit[19]),
    .rx19_credit(rx_credit[19]),
    .tx19_valid(tx_valid[19]),
    .tx19_flit(tx_flit[19]),
    .tx19_credit(tx_credit[19]),
    .rx20_valid(rx_valid[20]),
    .rx20_flit(rx_flit[20]),
    .rx20_credit(rx_credit[20]),
    .tx20_valid(tx_valid[20]),
    .tx20_flit(tx_flit[20]),
    .tx20_credit(tx_credit[20]),
    .rx21_valid(rx_valid[21]),
    .rx21_flit(rx_flit[21]),
    .rx21_credit(rx_credit[21]),
    .tx21_valid(tx_valid[21]),
    .tx21_flit(tx_flit[21]),
    .tx21_credit(tx_credit[21]),
    .rx22_valid(rx_valid[22]),
    .rx22_flit(rx_flit[22]),
    .rx22_credit(rx_credit[22]),
    .tx22_valid(tx_valid[22]),
    .tx22_flit(tx_flit[22]),
    .tx22_credit(tx_credit[22]),
    .rx23_valid(rx_valid[23]),
    .rx23_flit(rx_flit[23]),
    .rx23_credit(rx_credit[23]),
    .tx23_valid(tx_valid[23]),
    .tx23_flit(tx_flit[23]),
    .tx23_credit(tx_credit[23]),
    .rx24_valid(rx_valid[24]),
    .rx24_flit(rx_flit[24]),
    .rx24_credit(rx_credit[24]),
    .tx24_valid(tx_valid[24]),
    .tx24_flit(tx_flit[24]),
    .tx24_credit(tx_credit[24]),
    .rx25_valid(rx_valid[25]),
    .rx25_flit(rx_flit[25]),
    .rx25_credit(rx_credit[25]),
    .tx25_valid(tx_valid[25]),
    .tx25_flit(tx_flit[25]),
    .tx25_credit(tx_credit[25]),
    .rx26_valid(rx_valid[26]),
    .rx26_flit(rx_flit[26]),
    .rx26_credit(rx_credit[26]),
    .tx26_valid(tx_valid[26]),
    .tx26_flit(tx_flit[26]),
    .tx26_credit(tx_credit[26]),
    .rx27_valid(rx_valid[27]),
    .rx27_flit(rx_flit[27]),
    .rx27_credit(rx_credit[27]),
    .tx27_valid(tx_valid[27]),
    .tx27_flit(tx_flit[27]),
    .tx27_credit(tx_credit[27]),
    .rx28_valid(rx_valid[28]),
    .rx28_flit(rx_flit[28]),
    .rx28_credit(rx_credit[28]),
    .tx28_valid(tx_valid[28]),
    .tx28_flit(tx_flit[28]),
    .tx28_credit(tx_credit[28]),
    .rx29_valid(rx_valid[29]),
    .rx29_flit(rx_flit[29]),
    .rx29_credit(rx_credit[29]),
    .tx29_valid(tx_valid[29]),
    .tx29_flit(tx_flit[29]),
    .tx29_credit(tx_credit[29]),
    .rx30_valid(rx_valid[30]),
    .rx30_flit(rx_flit[30]),
    .rx30_credit(rx_credit[30]),
    .tx30_valid(tx_valid[30]),
    .tx30_flit(tx_flit[30]),
    .tx30_credit(tx_credit[30]),
    .rx31_valid(rx_valid[31]),
    .rx31_flit(rx_flit[31]),
    .rx31_credit(rx_credit[31]),
    .tx31_valid(tx_valid[31]),
    .tx31_flit(tx_flit[31]),
    .tx31_credit(tx_credit[31])
  );

  // Clock
  real period_ns;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Bench state
  string test;
  int watchdog_cycles;
  Scoreboard board;
  Ingress ingress[PORTS];
  Egress egress[PORTS];

  logic rst_level;
  bit in_reset;
  bit garbage;
  logic [PORTS-1:0] late_adapters;
  int adapter_release[PORTS];
  bit check_first_transfer;
  int reset_low_cycle;
  int reset_release_cycle;
  int reset_end_cycle;
  int first_credit_cycle;

  bit measuring;
  int busy[PORTS];
  int busy_vc[PORTS][VCS];

  logic [31:0] port_enable_model;
  logic [31:0] scratch_model;
  int drops_model;

  // Packets of the directed case under way
  Packet case_packets[$];

  // tx_credit pulses, kept for the allocator reference
  bit pulse_logging;
  int pulse_port[$];
  int pulse_vc[$];
  int pulse_cycle[$];

  // Cycle step
  // Inputs change and outputs are sampled on the falling edge, so that a netlist with a clock tree sees the same
  // cycles as the RTL. The step waits for the models because a random start value of clk can fall at time 0.
  always @(negedge clk)
    if (board != null) begin
      observe();
      drive();
      if (now >= watchdog_cycles) begin
        fail($sformatf("watchdog: run %s still going after %0d cycles", test, now));
        stop();
      end
      if (errors >= ERRORS_SHOWN)
        stop();
      now++;
    end

  function automatic void observe();
    if (in_reset) begin
      watch_reset();
      return;
    end
    foreach (tx_valid[p])
      if (tx_valid[p]) begin
        int vc = int'(tx_flit[p][39]);
        egress[p].accept(vc);
        board.deliver(p, tx_flit[p]);
        if (measuring) begin
          busy[p]++;
          busy_vc[p][vc]++;
        end
      end
  endfunction

  // The plane may still show old outputs for three cycles after rst_n falls
  function automatic void watch_reset();
    bit any_pulse = 1'b0;
    bit all_pulse = 1'b1;
    if (now < reset_low_cycle + 4)
      return;
    foreach (rx_credit[p]) begin
      any_pulse |= rx_credit[p] != '0;
      all_pulse &= rx_credit[p] != '0;
      if (tx_valid[p])
        fail($sformatf("tx%0d_valid high during reset", p));
    end
    if (!rst_n) begin
      if (any_pulse)
        fail("rx_credit pulse while rst_n is low");
      return;
    end
    if (!any_pulse) begin
      if (release_cycle() == FIRST_CREDIT_LATEST + 1)
        fail($sformatf("no rx_credit pulse by cycle %0d of the release of rst_n", FIRST_CREDIT_LATEST));
      return;
    end

    if (!all_pulse)
      foreach (rx_credit[p])
        if (rx_credit[p] == '0)
          fail($sformatf("rx%0d_credit: no first pulse in the cycle when the other ports sent theirs", p));
    if (release_cycle() < FIRST_CREDIT_EARLIEST || release_cycle() > FIRST_CREDIT_LATEST)
      fail($sformatf("first rx_credit pulse in cycle %0d of the release of rst_n, expected %0d to %0d",
                     release_cycle(), FIRST_CREDIT_EARLIEST, FIRST_CREDIT_LATEST));
    in_reset = 1'b0;
    reset_end_cycle = now;
    first_credit_cycle = release_cycle();
    foreach (ingress[p])
      if (now >= adapter_release[p])
        start_adapter(p);
  endfunction

  // Pulses sent in this cycle of the release
  function automatic int release_cycle();
    return now - reset_release_cycle - 1;
  endfunction

  function automatic void start_adapter(int port);
    ingress[port].ready = 1'b1;
    egress[port].start(now);
  endfunction

  function automatic void drive();
    if (rst_level != rst_n) begin
      if (!rst_level) begin
        in_reset = 1'b1;
        reset_low_cycle = now;
        reset_models();
      end else begin
        reset_release_cycle = now;
        foreach (adapter_release[p])
          adapter_release[p] = late_adapters[p] ? now + ADAPTER_RELEASE_LATEST + 1 : 0;
      end
      rst_n = rst_level;
    end

    // Junk on the inputs during reset must be ignored
    if (in_reset) begin
      foreach (rx_valid[p]) begin
        rx_valid[p] = garbage ? 1'($urandom) : 1'b0;
        rx_flit[p] = random_flit();
        tx_credit[p] = garbage ? 2'($urandom) : 2'b00;
      end
      return;
    end

    foreach (rx_valid[p]) begin
      flit_t flit;
      rx_valid[p] = ingress[p].send(flit);
      rx_flit[p] = flit;
    end

    // An adapter still in its own reset counts nothing, and it starts at the first pulse it sees
    foreach (rx_credit[p])
      if (rx_credit[p] != '0 && now >= adapter_release[p]) begin
        if (!ingress[p].ready)
          start_adapter(p);
        for (int vc = 0; vc < VCS; vc++)
          if (rx_credit[p][vc])
            ingress[p].take_credit(vc);
      end

    foreach (tx_credit[p]) begin
      tx_credit[p] = egress[p].pulses();
      if (pulse_logging)
        for (int vc = 0; vc < VCS; vc++)
          if (tx_credit[p][vc]) begin
            pulse_port.push_back(p);
            pulse_vc.push_back(vc);
            pulse_cycle.push_back(now);
          end
    end

    if (check_first_transfer && now == reset_end_cycle + 1) begin
      check_first_transfer = 1'b0;
      foreach (rx_valid[p])
        if (!rx_valid[p] || tx_credit[p] == '0)
          fail($sformatf("port %0d: the bench made no transfer in the first cycle after reset", p));
    end
  endfunction

  function automatic void reset_models();
    board.clear();
    board.reset_ports();
    foreach (ingress[p]) begin
      ingress[p].clear();
      egress[p].clear();
    end
    port_enable_model = '1;
    scratch_model = '0;
    drops_model = 0;
  endfunction

  function automatic void stop();
    $display("FIGURE cycles %0d", now);
    $display("BENCH FAIL: %0d errors in run %s", errors, test);
    $error("testbench checks failed");
    $finish;
  endfunction

  // Sequencer helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reset_end();
    int start = now;
    while (in_reset || rst_n !== 1'b1) begin
      if (now - start > 40) begin
        fail("reset never ended");
        stop();
      end
      wait_cycles(1);
    end
  endtask

  task automatic pulse_reset(int low_cycles);
    rst_level = 1'b0;
    wait_cycles(low_cycles);
    rst_level = 1'b1;
    wait_reset_end();
  endtask

  function automatic void uniform_traffic(bit vc0, bit vc1, int offer_pct);
    foreach (ingress[p]) begin
      ingress[p].traffic[0] = vc0;
      ingress[p].traffic[1] = vc1;
      ingress[p].offer_pct = offer_pct;
      ingress[p].long_pct = 50;
      ingress[p].destinations[0] = '1;
      ingress[p].destinations[1] = '1;
    end
  endfunction

  function automatic void stop_traffic();
    foreach (ingress[p]) begin
      ingress[p].traffic[0] = 1'b0;
      ingress[p].traffic[1] = 1'b0;
    end
  endfunction

  task automatic measure(int window);
    foreach (busy[p]) begin
      busy[p] = 0;
      busy_vc[p][0] = 0;
      busy_vc[p][1] = 0;
    end
    board.clear_counts();
    measuring = 1'b1;
    wait_cycles(window);
    measuring = 1'b0;
  endtask

  function automatic int least_busy(logic [PORTS-1:0] ports);
    int port = -1;
    foreach (busy[p])
      if (ports[p] && (port < 0 || busy[p] < busy[port]))
        port = p;
    return port;
  endfunction

  function automatic real percent(int part, int whole);
    return 100.0 * real'(part) / real'(whole);
  endfunction

  function automatic bit drained();
    foreach (ingress[p])
      if (!ingress[p].idle() || !ingress[p].full())
        return 1'b0;
    return !board.busy();
  endfunction

  // Everything sent must come out, and every ingress entry must be advertised again, on disabled inputs too
  task automatic drain(int bound);
    int start = now;
    stop_traffic();
    while (!drained() && now - start < bound)
      wait_cycles(1);
    if (!drained())
      $display("drain: plane not empty %0d cycles after the traffic stopped", bound);
    wait_cycles(16);
    board.final_check();
    foreach (ingress[p]) begin
      if (!ingress[p].idle())
        fail($sformatf("rx%0d: adapter still holds packets that it had no credit to send", p));
      foreach (ingress[p].credits[v])
        if (ingress[p].credits[v] != ingress[p].limit[v])
          fail($sformatf("rx%0d_credit: adapter holds %0d credits of VC %0d after the drain, expected %0d", p,
                         ingress[p].credits[v], v, ingress[p].limit[v]));
    end
  endtask

  task automatic wait_delivered(Packet packet, int bound);
    int start = now;
    while (packet.delivered < packet.length && now - start < bound)
      wait_cycles(1);
    if (packet.delivered < packet.length)
      fail($sformatf("packet from port %0d to port %0d on VC %0d not delivered within %0d cycles", packet.source,
                     packet.destination, packet.vc, bound));
  endtask

  // Configuration requests and the register model
  function automatic logic [31:0] register_value(logic [7:0] address);
    case (address)
      8'h00: return ID_VALUE;
      8'h01: return port_enable_model;
      8'h02: return 32'(drops_model);
      default: return scratch_model;
    endcase
  endfunction

  function automatic void config_packet(bit write, logic [7:0] address, logic [31:0] value, int length);
    Packet packet = new(0, 0, 0, length);
    Reply reply;
    logic [15:0] tag = 16'($urandom);
    logic [31:0] command = {tag, 7'($urandom), write, address};
    bit good = (write ? length == 2 : length == 1) && address <= 8'h03;

    packet.request = 1'b1;
    packet.flits[0] = pack_flit(command, 7'($urandom), 1'b0, 1'b1, length == 1, 1'b1, 3'($urandom));
    for (int i = 1; i < length; i++)
      packet.flits[i] = pack_flit(i == length - 1 ? value : $urandom, 7'($urandom), 1'b0, 1'b0, i == length - 1,
                                  1'($urandom), 3'($urandom));
    ingress[0].queue[0].push_back(packet);

    if (board.state[0] != ENABLED)
      return;
    if (!good) begin
      if (drops_model < 255)
        drops_model++;
      return;
    end

    // Replies leave the reserved command bits and the cfg bit of their tail unstated, so these are not compared
    reply = new();
    reply.flits[0] = pack_flit({tag, 7'd0, write, address}, 7'd0, 1'b1, 1'b1, write, 1'b1, 3'd0);
    reply.masks[0][15:9] = '0;
    if (write) begin
      if (address == 8'h01) begin
        logic [31:0] changed = port_enable_model ^ value;
        foreach (ingress[p])
          if (changed[p])
            board.begin_change(p);
        port_enable_model = value;
        reply.settles = 1'b1;
        reply.enable = value;
        reply.changed = changed;
        // A reply to a write that disables port 0 has to leave through the port that it disables
        reply.optional = changed[0] && !value[0];
      end else if (address == 8'h03) begin
        scratch_model = value;
      end
    end else begin
      reply.length = 2;
      reply.flits[1] = pack_flit(register_value(address), 7'd0, 1'b1, 1'b0, 1'b1, 1'b1, 3'd0);
      reply.masks[1][42] = 1'b0;
    end
    board.expect_reply(reply);
  endfunction

  function automatic void read_register(logic [7:0] address);
    config_packet(1'b0, address, '0, 1);
  endfunction

  function automatic void write_register(logic [7:0] address, logic [31:0] value);
    config_packet(1'b1, address, value, 2);
  endfunction

  function automatic int replies_due();
    int count = 0;
    foreach (board.replies[i])
      if (!board.replies[i].optional)
        count++;
    return count;
  endfunction

  task automatic wait_replies(int bound = REPLY_WAIT);
    int start = now;
    while (replies_due() > 0 && now - start < bound)
      wait_cycles(1);
    if (replies_due() > 0) begin
      fail($sformatf("%0d configuration replies missing %0d cycles after the request", replies_due(), bound));
      board.replies.delete();
    end
  endtask

  task automatic set_enables(logic [31:0] value);
    write_register(8'h01, value);
    wait_replies();
  endtask

  task automatic quiesce(int port);
    int start = now;
    ingress[port].traffic[0] = 1'b0;
    ingress[port].traffic[1] = 1'b0;
    while (!ingress[port].idle() && now - start < 400)
      wait_cycles(1);
    if (!ingress[port].idle())
      fail($sformatf("rx%0d: adapter could not finish its packets", port));
  endtask

  function automatic int destination_outside(int port, logic [PORTS-1:0] ports);
    int destination = (port + 5) % PORTS;
    while (ports[destination] || !port_enable_model[destination])
      destination = (destination + 1) % PORTS;
    return destination;
  endfunction

  // The inputs are stopped between packets before they are disabled, and one packet on each is held after its head
  // across the write, so that its tail arrives after the write and must still be taken. Data on port 0 stops too,
  // so that flits queued behind a held packet cannot take the entries that the write needs. An input disabled in
  // the middle of a packet that has run out of credit is the case of disable_open_packet.
  task automatic disable_ports(logic [PORTS-1:0] ports);
    Packet open_packets[$];
    Packet packet;
    bit port0_traffic[VCS] = ingress[0].traffic;
    int start;

    quiesce(0);
    foreach (ingress[p])
      if (ports[p])
        quiesce(p);
    wait_cycles(20);
    foreach (ingress[p])
      if (ports[p]) begin
        packet = data_packet(p, destination_outside(p, ports), 0, 3);
        ingress[p].queue[0].push_back(packet);
        open_packets.push_back(packet);
      end
    start = now;
    while (now - start < 40) begin
      foreach (open_packets[i])
        if (open_packets[i].sent > 0)
          ingress[open_packets[i].source].paused = 1'b1;
      wait_cycles(1);
    end

    set_enables(port_enable_model & ~ports);
    foreach (open_packets[i])
      ingress[open_packets[i].source].paused = 1'b0;
    if (!ports[0])
      ingress[0].traffic = port0_traffic;

    // whole packets that start on a disabled input are discarded
    foreach (ingress[p])
      if (ports[p])
        for (int vc = 0; vc < VCS; vc++)
          repeat (2)
            ingress[p].queue[vc].push_back(data_packet(p, destination_outside(p, ports), vc, 3));
    foreach (open_packets[i])
      wait_delivered(open_packets[i], 100);
  endtask

  task automatic enable_ports(logic [PORTS-1:0] ports);
    set_enables(port_enable_model | ports);
    foreach (ingress[p])
      if (ports[p]) begin
        ingress[p].traffic[0] = 1'b1;
        ingress[p].traffic[1] = 1'b1;
      end
  endtask

  // Runs
  task automatic run_workload(bit single_vc);
    int warmup = 500;
    int window = 3000;
    int port;
    real figure;
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));

    uniform_traffic(1'b1, !single_vc, 100);
    wait_cycles(warmup);
    $display("FIGURE window_start_ns %0.3f", $realtime);
    measure(window);
    $display("FIGURE window_end_ns %0.3f", $realtime);
    port = least_busy('1);
    figure = percent(busy[port], window);
    if (single_vc)
      $display("FIGURE single_vc_busy_min_pct %0.1f", figure);
    else
      $display("FIGURE output_busy_min_pct %0.1f", figure);
    $display("least busy output: tx%0d with %0d flits in %0d cycles", port, busy[port], window);
    drain(600);
  endtask

  task automatic run_idle_latency();
    int rounds = 32;
    int worst = 0;
    int cases = 0;
    int spaced = 0;
    void'($value$plusargs("rounds=%d", rounds));

    // Destinations step by 13 ports, which reaches every output in 32 rounds
    for (int round = 0; round < rounds; round++)
      for (int source = 0; source < PORTS; source++)
        for (int vc = 0; vc < VCS; vc++) begin
          int destination = (source + round * 13) % PORTS;
          Packet packet = data_packet(source, destination, vc, 3);
          ingress[source].queue[vc].push_back(packet);
          wait_delivered(packet, 60);
          if (packet.delivered == packet.length) begin
            if (packet.tx_cycle[0] - packet.rx_cycle[0] != IDLE_LATENCY)
              fail($sformatf("rx%0d to tx%0d on VC %0d: head took %0d cycles on an idle plane, expected %0d", source,
                             destination, vc, packet.tx_cycle[0] - packet.rx_cycle[0], IDLE_LATENCY));
            for (int i = 0; i < packet.length; i++) begin
              int latency = packet.tx_cycle[i] - packet.rx_cycle[i];
              if (latency > LONE_PACKET_LATENCY)
                fail($sformatf("rx%0d to tx%0d on VC %0d: flit %0d of a lone packet took %0d cycles, limit %0d",
                               source, destination, vc, i, latency, LONE_PACKET_LATENCY));
              if (latency > worst)
                worst = latency;
            end
          end
          cases++;
          wait_cycles(2);
        end

    // Lone packets of three flits sent one flit at a time: each body flit arrives one to four cycles after the
    // flit before it left, so it finds the plane idle with its own packet open, and it must leave IDLE_LATENCY
    // cycles after it arrives, as a head does
    for (int source = 0; source < PORTS; source++)
      for (int vc = 0; vc < VCS; vc++) begin
        int destination = (source * 11 + vc * 16 + 5) % PORTS;
        Packet packet = data_packet(source, destination, vc, 3);
        for (int i = 1; i < packet.length; i++)
          packet.earliest[i] = now + 100000;
        ingress[source].queue[vc].push_back(packet);
        for (int i = 0; i < packet.length; i++) begin
          int start = now;
          int latency;
          while (packet.delivered <= i && now - start < 60)
            wait_cycles(1);
          if (packet.delivered <= i) begin
            fail($sformatf("rx%0d to tx%0d on VC %0d: flit %0d of a packet sent flit by flit not out in 60 cycles",
                           source, destination, vc, i));
            break;
          end
          latency = packet.tx_cycle[i] - packet.rx_cycle[i];
          if (latency != IDLE_LATENCY)
            fail($sformatf("rx%0d to tx%0d on VC %0d: flit %0d, sent alone into its open packet, took %0d cycles %s",
                           source, destination, vc, i, latency,
                           $sformatf("on an idle plane, expected %0d", IDLE_LATENCY)));
          if (i + 1 < packet.length)
            packet.earliest[i + 1] = now + $urandom_range(1, 4);
        end
        spaced++;
        wait_cycles(2);
      end
    $display("%0d lone packets of 3 flits", cases);
    $display("%0d lone packets of 3 flits sent flit by flit", spaced);
    $display("FIGURE idle_latency_max_cycles %0d", worst);
    drain(100);
  endtask

  // Output 5 returns one VC 0 credit every 4 cycles and is shared by inputs 1 and 2. Output 9 gets 12 credits per
  // VC, each returned after 2 cycles, and eight inputs feed its VC 0.
  function automatic void configure_slow_downstream();
    egress[5].interval[0] = 4;
    egress[9].advertise[0] = 12;
    egress[9].advertise[1] = 12;
    egress[9].delay = 2;
  endfunction

  task automatic run_slow_downstream();
    int warmup = 300;
    int window = 1200;
    logic [PORTS-1:0] slow = PORTS'(1) << 5;
    logic [PORTS-1:0] fast = PORTS'(1) << 9;
    logic [PORTS-1:0] others = ~(slow | fast);
    int first;
    int second;
    int port;
    void'($value$plusargs("window=%d", window));

    uniform_traffic(1'b1, 1'b1, 100);
    foreach (ingress[p])
      if (p == 1 || p == 2) begin
        ingress[p].destinations[0] = slow;
        ingress[p].destinations[1] = ~fast;
      end else if (p >= 10 && p <= 17) begin
        ingress[p].destinations[0] = fast;
        ingress[p].traffic[1] = 1'b0;
        ingress[p].long_pct = 0;
      end else begin
        ingress[p].destinations[0] = others;
        ingress[p].destinations[1] = ~fast;
      end
    wait_cycles(warmup);
    measure(window);

    first = board.flits_by_source[5][1];
    second = board.flits_by_source[5][2];
    $display("tx5 VC 0: %0d flits from rx1 and %0d from rx2 in %0d cycles", first, second, window);
    $display("FIGURE slow_output_vc0_flits %0d", busy_vc[5][0]);
    if (first * 4 < busy_vc[5][0] || second * 4 < busy_vc[5][0])
      fail($sformatf("tx5: rx1 got %0d and rx2 %0d of %0d flits through the slow output", first, second,
                     busy_vc[5][0]));
    if (busy_vc[5][0] == 0)
      fail("tx5: nothing passed the slow output");

    $display("FIGURE full_rate_vc0_busy_pct %0.1f", percent(busy_vc[9][0], window));

    // A quarter of the cycles is a floor against blocking, since the workload run measures throughput
    port = least_busy(others);
    $display("FIGURE slow_others_busy_min_pct %0.1f", percent(busy[port], window));
    if (busy[port] * 4 < window)
      fail($sformatf("tx%0d busy in only %0d of %0d cycles beside the slow output", port, busy[port], window));
    drain(800);
  endtask

  // Outputs 17 and 20 get only 4 credits per VC, so that a credit lost while they are disabled stops them
  function automatic void configure_port_enable();
    egress[17].advertise = '{4, 4};
    egress[20].advertise = '{4, 4};
  endfunction

  task automatic hold_disabled(int hold, logic [PORTS-1:0] disabled);
    int port;
    wait_cycles(20);
    measure(hold);
    port = least_busy(~disabled);
    $display("with ports %h disabled, least busy other output: tx%0d %0d of %0d cycles", disabled, port, busy[port],
             hold);
    if (busy[port] * 4 < hold)
      fail($sformatf("tx%0d busy in only %0d of %0d cycles while other ports are disabled", port, busy[port], hold));
  endtask

  // An input disabled in the middle of a packet. Its adapter first fills the port's VC 0 entries with packets for
  // an output in the other column that has no credit, until it holds a single credit. It then starts a 3-flit
  // packet for the destination with that credit and holds the rest back. The head is granted and its input owns the
  // output VC when the port is disabled. A disabled input keeps returning credits, so the adapter must be able to
  // finish the packet, the tail must free the output VC for a packet from another input, and packets that start on
  // the disabled input later are discarded whole with their credits returned.
  localparam int DISABLED_INPUT_WAIT = 200;

  task automatic disable_open_packet(int port, int destination, int blocker, int other);
    Packet open_packet;
    Packet behind;
    int start = now;

    while (!ingress[port].full() && now - start < 40)
      wait_cycles(1);
    dry_output(blocker, 0);
    case_packets.delete();
    for (int i = 0; i < 20 && ingress[port].credits[0] > 1; i++) begin
      void'(schedule_packet(port, blocker, 0, ingress[port].credits[0] > 3 ? 3 : 1, now));
      start = now;
      while (!ingress[port].idle() && now - start < 20)
        wait_cycles(1);
      wait_cycles(8);
    end
    if (ingress[port].credits[0] != 1)
      fail($sformatf("rx%0d: adapter holds %0d credits of VC 0 behind the dry output tx%0d, expected 1", port,
                     ingress[port].credits[0], blocker));

    open_packet = schedule_packet(port, destination, 0, 3, now);
    open_packet.earliest[1] = now + 100000;
    open_packet.earliest[2] = now + 100000;
    start = now;
    while (open_packet.delivered == 0 && now - start < 100)
      wait_cycles(1);
    if (open_packet.delivered == 0)
      fail($sformatf("tx%0d: head from rx%0d not delivered before the port was disabled", destination, port));

    set_enables(port_enable_model & ~(32'(1) << port));
    open_packet.earliest[1] = now;
    open_packet.earliest[2] = now;
    behind = schedule_packet(other, destination, 0, 1, now);
    start = now;
    while ((open_packet.delivered < open_packet.length || behind.delivered == 0) && now - start < DISABLED_INPUT_WAIT)
      wait_cycles(1);
    if (open_packet.delivered < open_packet.length)
      fail($sformatf("rx%0d disabled in a packet to tx%0d: %0d of %0d flits sent and %0d out after %0d cycles",
                     port, destination, open_packet.sent, open_packet.length, open_packet.delivered,
                     DISABLED_INPUT_WAIT));
    if (behind.delivered == 0)
      fail($sformatf("tx%0d VC 0: packet from rx%0d still waits %0d cycles after rx%0d was disabled in its packet",
                     destination, other, DISABLED_INPUT_WAIT, port));

    // the blocked packets leave, and later packets on the disabled input are discarded
    egress[blocker].set_budget(0, EGRESS_CREDIT_MAX, 0);
    for (int vc = 0; vc < VCS; vc++)
      repeat (2)
        ingress[port].queue[vc].push_back(data_packet(port, destination, vc, 3));
    start = now;
    while (!(ingress[port].idle() && ingress[port].full()) && now - start < DISABLED_INPUT_WAIT)
      wait_cycles(1);
    if (!ingress[port].idle())
      fail($sformatf("rx%0d: adapter could not send its packets while the port was disabled", port));
    foreach (ingress[port].credits[v])
      if (ingress[port].credits[v] != ingress[port].limit[v])
        fail($sformatf("rx%0d VC %0d: adapter holds %0d of %0d credits while the port is disabled", port, v,
                       ingress[port].credits[v], ingress[port].limit[v]));
    wait_case(DISABLED_INPUT_WAIT, "packets queued before the input was disabled");

    set_enables(port_enable_model | (32'(1) << port));
  endtask

  task automatic run_port_enable();
    logic [31:0] ports;
    stale_packets();
    disable_open_packet(5, 9, 22, 13);
    wait_cycles(20);

    uniform_traffic(1'b1, 1'b1, 100);
    wait_cycles(200);

    ports = 32'(1) << 20;
    disable_ports(ports);
    hold_disabled(200, ports);
    read_register(8'h01);
    wait_replies();
    enable_ports(ports);
    wait_cycles(150);

    ports = (32'(1) << 3) | (32'(1) << 17) | (32'(1) << 30);
    disable_ports(ports);
    hold_disabled(200, ports);
    enable_ports(ports & ~(32'(1) << 17));
    wait_cycles(150);
    enable_ports(32'(1) << 17);
    read_register(8'h01);
    wait_replies();
    wait_cycles(150);
    drain(600);
  endtask

  task automatic run_config();
    logic [31:0] value;
    Packet look_write;
    Packet look_read;

    config_behind_backlog();

    uniform_traffic(1'b1, 1'b1, 30);
    ingress[0].traffic[0] = 1'b0;
    ingress[0].traffic[1] = 1'b0;
    wait_cycles(50);

    // reset values
    for (int address = 0; address < 4; address++)
      read_register(8'(address));
    wait_replies();

    // writes, back to back
    write_register(8'h03, $urandom);
    write_register(8'h03, $urandom);
    read_register(8'h03);
    write_register(8'h00, $urandom);
    read_register(8'h00);
    write_register(8'h02, $urandom);
    read_register(8'h02);
    wait_replies();
    disable_ports((32'(1) << 6) | (32'(1) << 25));
    read_register(8'h01);
    wait_replies();
    wait_cycles(100);

    // PORT_ENABLE written and read back to back, on quiet inputs
    quiesce(6);
    quiesce(25);
    write_register(8'h01, port_enable_model | (32'(1) << 6));
    read_register(8'h01);
    write_register(8'h01, port_enable_model & ~(32'(1) << 6));
    read_register(8'h01);
    write_register(8'h01, port_enable_model | (32'(1) << 25));
    write_register(8'h01, port_enable_model & ~(32'(1) << 25));
    read_register(8'h01);
    read_register(8'h01);
    write_register(8'h01, port_enable_model | (32'(1) << 6) | (32'(1) << 25));
    read_register(8'h03);
    read_register(8'h01);
    write_register(8'h01, port_enable_model & ~((32'(1) << 6) | (32'(1) << 25)));
    read_register(8'h00);
    read_register(8'h01);
    wait_replies();
    wait_cycles(50);
    enable_ports((32'(1) << 6) | (32'(1) << 25));
    read_register(8'h01);
    wait_replies();

    // bad length and address, mixed with good packets
    config_packet(1'b0, 8'h00, '0, 2);
    read_register(8'h01);
    config_packet(1'b0, 8'h03, '0, 3);
    config_packet(1'b1, 8'h03, $urandom, 1);
    config_packet(1'b1, 8'h03, $urandom, 3);
    read_register(8'h03);
    config_packet(1'b1, 8'h01, '0, 4);
    read_register(8'h04);
    write_register(8'h80, $urandom);
    read_register(8'hff);
    read_register(8'h02);
    read_register(8'h01);
    wait_replies();

    // Source 8 puts data[9:5] = 01000, which reads as a write of SCRATCH, and source 16 as a read of PORT_ENABLE
    look_write = data_packet(8, 3, 0, 2);
    look_read = data_packet(16, 1, 0, 1);
    look_write.flits[0][42] = 1'b1;
    look_read.flits[0][42] = 1'b1;
    ingress[8].queue[0].push_back(look_write);
    ingress[16].queue[0].push_back(look_read);
    wait_delivered(look_write, 200);
    wait_delivered(look_read, 200);
    read_register(8'h03);
    wait_replies();

    config_beside_data();

    // drop count stops at 255
    repeat (250)
      read_register(8'h10);
    read_register(8'h02);
    wait_replies(3000);
    wait_cycles(50);
    drain(400);
  endtask

  // An adapter may leave its own reset as late as cycle 16 of the release and must still see every credit of its
  // port. The late ports keep quiet until their credits are counted, and then carry packets both ways.
  task automatic late_adapter_reset(logic [PORTS-1:0] ports);
    foreach (ingress[p])
      if (ports[p])
        ingress[p].traffic = '{0, 0};
    late_adapters = ports;
    pulse_reset(4);
    late_adapters = '0;
    wait_cycles(reset_release_cycle + FIRST_CREDIT_LATEST + 40 - now);

    foreach (ingress[p])
      if (ports[p])
        foreach (ingress[p].credits[v])
          if (ingress[p].credits[v] != ingress[p].limit[v])
            fail($sformatf("rx%0d VC %0d: adapter out of reset in cycle %0d of the release counted %0d of %0d credits",
                           p, v, ADAPTER_RELEASE_LATEST, ingress[p].credits[v], ingress[p].limit[v]));

    case_packets.delete();
    foreach (ingress[p])
      if (ports[p])
        for (int vc = 0; vc < VCS; vc++) begin
          int taken[$];
          taken.push_back(p);
          taken.push_back(0);
          void'(schedule_packet(p, random_port_except(taken), vc, 3, now));
          void'(schedule_packet(random_port_except(taken), p, vc, 3, now));
        end
    wait_case(200, $sformatf("adapter out of reset in cycle %0d of the release", ADAPTER_RELEASE_LATEST));
    foreach (ingress[p])
      if (ports[p])
        ingress[p].traffic = '{1, 1};
  endtask

  localparam int SYNCHRONIZER_STAGES = 2;

  task automatic run_reset();
    int functional_credit_cycle;
    uniform_traffic(1'b1, 1'b1, 100);
    wait_cycles(200);

    // reset in mid traffic, then a flit and a credit in the first cycle after it
    check_first_transfer = 1'b1;
    pulse_reset(5);
    wait_cycles(300);

    // registers that the next reset must clear
    write_register(8'h03, $urandom | 32'h1);
    read_register(8'h7f);
    read_register(8'h02);
    wait_replies();

    // port 0 disabled: its configuration packets are discarded until a reset
    ingress[0].traffic[0] = 1'b0;
    ingress[0].traffic[1] = 1'b0;
    wait_cycles(60);
    set_enables(~32'h1);
    wait_cycles(100);
    read_register(8'h00);
    wait_cycles(150);

    // one-cycle reset pulse
    ingress[0].traffic[0] = 1'b1;
    ingress[0].traffic[1] = 1'b1;
    check_first_transfer = 1'b1;
    pulse_reset(1);
    wait_cycles(100);
    for (int address = 0; address < 4; address++)
      read_register(8'(address));
    wait_replies();
    wait_cycles(100);

    // A reset in test mode bypasses the two flops of the reset synchronizer, so the first credits come two cycles
    // sooner than after a reset in functional operation
    functional_credit_cycle = first_credit_cycle;
    scan_mode = 1'b1;
    pulse_reset(3);
    scan_mode = 1'b0;
    if (first_credit_cycle != functional_credit_cycle - SYNCHRONIZER_STAGES)
      fail($sformatf("first rx_credit pulse in cycle %0d of a release in test mode, expected %0d", first_credit_cycle,
                     functional_credit_cycle - SYNCHRONIZER_STAGES));
    wait_cycles(100);

    late_adapter_reset((32'(1) << 0) | (32'(1) << 21));
    wait_cycles(100);
    drain(600);
  endtask

  // Allocation races
  //
  // Two inputs send to one output at a chosen offset, so that their heads reach the scheduler in the same cycle
  // or a few cycles apart. The sweep covers the cancel and output-block cases of the allocation pipeline, with
  // pointer state left random by the cases before.
  int race_cases;

  function automatic Packet schedule_packet(int source, int destination, int vc, int length, int first_cycle);
    Packet packet = data_packet(source, destination, vc, length);
    for (int i = 0; i < length; i++)
      packet.earliest[i] = first_cycle + i;
    ingress[source].queue[vc].push_back(packet);
    case_packets.push_back(packet);
    return packet;
  endfunction

  function automatic bit case_delivered();
    foreach (case_packets[i])
      if (case_packets[i].delivered < case_packets[i].length)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_case(int bound, string what);
    int start = now;
    while (!case_delivered() && now - start < bound)
      wait_cycles(1);
    foreach (case_packets[i])
      if (case_packets[i].delivered < case_packets[i].length)
        fail($sformatf("%s: packet from port %0d to port %0d on VC %0d, head in cycle %0d, %0d of %0d flits out",
                       what, case_packets[i].source, case_packets[i].destination, case_packets[i].vc,
                       case_packets[i].rx_cycle[0], case_packets[i].delivered, case_packets[i].length));
  endtask

  function automatic int random_port_except(int taken[$]);
    int port;
    do
      port = $urandom_range(PORTS - 1);
    while (port inside {taken});
    return port;
  endfunction

  // Spend what the plane still holds of some output VCs, so that the case starts from an exact budget. The
  // single-flit packets for one output leave from different inputs in one cycle and race for those last credits.
  task automatic dry_outputs(int ports[$], int vcs[$]);
    case_packets.delete();
    foreach (ports[i]) begin
      int sources[$];
      egress[ports[i]].set_budget(vcs[i], 0, 0);
      repeat (egress[ports[i]].held[vcs[i]]) begin
        int source = random_port_except(sources);
        sources.push_back(source);
        void'(schedule_packet(source, ports[i], vcs[i], 1, now + 1));
      end
    end
    wait_case(200, "last credits");
    foreach (ports[i])
      if (egress[ports[i]].held[vcs[i]] != 0)
        fail($sformatf("tx%0d: %0d credits of VC %0d left unused", ports[i], egress[ports[i]].held[vcs[i]], vcs[i]));
  endtask

  task automatic dry_output(int port, int vc);
    dry_outputs('{port}, '{vc});
  endtask

  // Modes are 0 and 1 for both inputs on that VC, 2 for different VCs and 3 for the first input on both VCs. A
  // budget of 0 keeps the full 16 downstream credits. The crowd joins the first input in its cycle, because the
  // two iterations of one cycle pick different heads only when several heads appear at once. A holder opens a
  // packet on the same output VC just before and keeps its tail back, so the heads wait in the scheduler.
  task automatic race_case(int offset, int mode, int first_length, int second_length, bit back_to_back, int budget,
                           int crowd, bit holder);
    int destination = $urandom_range(PORTS - 1);
    int first = $urandom_range(PORTS - 1);
    int second = random_port_except('{first});
    int third = random_port_except('{first, second});
    int taken[$] = '{first, second, third};
    bit first_vc = mode == 1 || (mode >= 2 && $urandom_range(1));
    bit second_vc = mode == 2 ? !first_vc : mode == 3 ? 1'($urandom_range(1)) : first_vc;
    bit used[VCS] = '{0, 0};
    int start;
    Packet leader;
    bit alone = 1'b1;

    used[first_vc] = 1'b1;
    used[second_vc] = 1'b1;
    if (mode == 3)
      used = '{1, 1};
    if (budget > 0) begin
      foreach (used[v])
        if (used[v])
          dry_output(destination, v);
      egress[destination].delay = $urandom_range(1, 4);
    end

    case_packets.delete();
    start = now + 6;
    if (holder) begin
      Packet held_open = schedule_packet(third, destination, first_vc, 3, start - $urandom_range(1, 4));
      held_open.earliest[2] = held_open.earliest[1] + $urandom_range(2, 10);
    end
    void'(schedule_packet(first, destination, first_vc, first_length, start));
    repeat (crowd) begin
      int source = random_port_except(taken);
      taken.push_back(source);
      void'(schedule_packet(source, destination, first_vc, $urandom_range(1) ? 3 : 1, start));
    end
    if (back_to_back)
      void'(schedule_packet(first, destination, first_vc, $urandom_range(1) ? 3 : 1, start + first_length));
    if (mode == 3)
      void'(schedule_packet(first, destination, !first_vc, $urandom_range(1) ? 3 : 1, start));
    void'(schedule_packet(second, destination, second_vc, second_length, start + offset));

    // Credits reach the counters two cycles after the pins, and the heads reach the scheduler four cycles after
    // theirs, so opening the budget 0 to 6 cycles after the first head brackets the first request.
    if (budget > 0)
      foreach (used[v])
        if (used[v])
          egress[destination].set_budget(v, v == first_vc ? budget : $urandom_range(1, 3),
                                         start + $urandom_range(6));

    wait_case(400, $sformatf("race for tx%0d (offset %0d, mode %0d, budget %0d, crowd %0d, holder %0d)",
                             destination, offset, mode, budget, crowd, holder));
    race_cases++;

    // The first head of a case, when it arrives alone, meets an idle plane
    leader = case_packets[0];
    foreach (case_packets[i])
      if (case_packets[i].rx_cycle[0] < leader.rx_cycle[0])
        leader = case_packets[i];
    foreach (case_packets[i])
      if (case_packets[i] != leader && case_packets[i].rx_cycle[0] <= leader.rx_cycle[0])
        alone = 1'b0;
    if (budget == 0 && alone && leader.delivered > 0 &&
        leader.tx_cycle[0] - leader.rx_cycle[0] != IDLE_LATENCY)
      fail($sformatf("rx%0d to tx%0d on VC %0d: head sent alone took %0d cycles, expected %0d", leader.source,
                     leader.destination, leader.vc, leader.tx_cycle[0] - leader.rx_cycle[0], IDLE_LATENCY));

    wait_cycles($urandom_range(1, 4));
  endtask

  // Crowds of 0 and 2 are swept, or drawn from 0 to 2. A quarter of the cases has a holder.
  task automatic run_races(int budgets, int repeats, bit sweep_crowd, string figure);
    void'($value$plusargs("repeats=%d", repeats));
    race_cases = 0;
    for (int round = 0; round < repeats && errors == 0; round++)
      for (int budget = budgets > 0 ? 1 : 0; budget <= budgets && errors == 0; budget++)
        for (int offset = 0; offset <= 6 && errors == 0; offset++)
          for (int mode = 0; mode < 4 && errors == 0; mode++)
            for (int lengths = 0; lengths < 4 && errors == 0; lengths++)
              for (int back_to_back = 0; back_to_back < 2 && errors == 0; back_to_back++)
                for (int crowd = 0; crowd <= 2 * int'(sweep_crowd) && errors == 0; crowd += 2)
                  race_case(offset, mode, lengths[0] ? 3 : 1, lengths[1] ? 3 : 1, 1'(back_to_back), budget,
                            sweep_crowd ? crowd : $urandom_range(2), $urandom_range(3) == 0);
    $display("FIGURE %s %0d", figure, race_cases);
    drain(600);
  endtask

  // Set the grant pointer of an output VC by one iteration-1 commit. The output gets a single credit, which
  // iteration 2 cannot use, and the pointer then stands one past the given scheduler input.
  task automatic set_grant_pointer(int column, int output_number, int vc, int input_number);
    int destination = output_port(column, output_number);
    dry_output(destination, vc);
    egress[destination].set_budget(vc, EGRESS_CREDIT_MAX, 0);
    egress[destination].set_quota(vc, 1);
    case_packets.delete();
    void'(schedule_packet(input_port(input_number), destination, vc, 1, now + 1));
    wait_case(100, $sformatf("grant pointer of tx%0d VC %0d", destination, vc));
  endtask

  // Cancelled head
  //
  // Heads H1 and H2 of 3-flit packets for one output VC that is free and holds two credits reach the scheduler in
  // the same cycle, from inputs on opposite halves of the grant pointer. Iteration 2 of allocation a starts half
  // way round and takes H1, and iteration 1 of a+1 takes H2 from the pointer. H1 opens its packet, so the pick of
  // H2 is cancelled. H2's input keeps its slots of that column busy with the rest of its packet, so a slot given
  // back with the cancelled pick would take H2's tail over H2 before H2 is read. Heads 1 to 3 cycles apart cover
  // the cases around it.
  task automatic cancelled_head(int column, int output_number, int vc, int offset);
    int destination = output_port(column, output_number);
    int pointer = $urandom_range(31);
    int second_input = (pointer + $urandom_range(15)) % 32;
    int first_input = (pointer + 16 + $urandom_range(14)) % 32;
    Packet first_packet;

    set_grant_pointer(column, output_number, vc, (pointer + 31) % 32);
    egress[destination].set_quota(vc, 2);
    wait_cycles(8);

    case_packets.delete();
    first_packet = schedule_packet(input_port(first_input), destination, vc, 3, now + 2);
    void'(schedule_packet(input_port(second_input), destination, vc, 3, now + 2 + offset));
    wait_cycles(14 + offset);
    egress[destination].set_quota(vc, -1);
    wait_case(200, $sformatf("cancelled head at tx%0d VC %0d, inputs %0d and %0d, offset %0d", destination, vc,
                             first_input, second_input, offset));
    if (first_packet.delivered > 0 && first_packet.tx_cycle[0] - first_packet.rx_cycle[0] != IDLE_LATENCY)
      fail($sformatf("rx%0d to tx%0d on VC %0d: head for iteration 2 took %0d cycles, expected %0d",
                     first_packet.source, destination, vc, first_packet.tx_cycle[0] - first_packet.rx_cycle[0],
                     IDLE_LATENCY));
    race_cases++;
  endtask

  task automatic cancelled_heads();
    for (int column = 0; column < 2; column++)
      for (int vc = 0; vc < VCS; vc++)
        for (int offset = 0; offset <= 3; offset++)
          cancelled_head(column, $urandom_range(15), vc, offset);
    $display("FIGURE cancelled_head_cases %0d", race_cases);
    race_cases = 0;
  endtask

  // Crossed responses
  //
  // Each of two inputs holds a request, a single-flit response S for the other input's output and the head of a
  // 2-flit response L for its own output, which fills its three slots in the column. Request credits of both
  // outputs are held back until every response has left. The grant pointers are set so that both L heads are
  // granted first, and each L then owns its output VC while the S waiting there belongs to the other input. A
  // second request of each input waits for the slot that L gives back. Unless the slot is kept for L's tail,
  // the request takes it, each tail waits for a slot held by an S, and each S waits for the other input's tail.
  localparam int CROSSED_WAIT = 300;

  task automatic crossed_responses(int first, int second, int first_output, int second_output);
    int inputs[2];
    int outputs[2];
    int column = first_output / 16;
    Packet responses[$];
    int start;

    inputs[0] = first;
    inputs[1] = second;
    outputs[0] = first_output;
    outputs[1] = second_output;
    foreach (outputs[k])
      dry_output(outputs[k], 0);
    set_grant_pointer(column, scheduler_output(first_output), 1, scheduler_input(second));
    set_grant_pointer(column, scheduler_output(second_output), 1, scheduler_input(first));

    case_packets.delete();
    start = now + 2;
    foreach (inputs[k]) begin
      void'(schedule_packet(inputs[k], outputs[k], 0, 1, start));
      responses.push_back(schedule_packet(inputs[k], outputs[1 - k], 1, 1, start + 1));
      responses.push_back(schedule_packet(inputs[k], outputs[k], 1, 2, start + 2));
      void'(schedule_packet(inputs[k], outputs[1 - k], 0, 1, start + 4));
    end
    wait_cycles(start + 16 - now);
    foreach (outputs[k])
      egress[outputs[k]].set_quota(1, -1);

    start = now;
    while (now - start < CROSSED_WAIT) begin
      bit through = 1'b1;
      foreach (responses[i])
        through &= responses[i].delivered == responses[i].length;
      if (through)
        break;
      wait_cycles(1);
    end
    foreach (responses[i])
      if (responses[i].delivered < responses[i].length)
        fail($sformatf("rx%0d to tx%0d on VC 1: %0d of %0d flits out after %0d cycles, with request credits held back",
                       responses[i].source, responses[i].destination, responses[i].delivered, responses[i].length,
                       CROSSED_WAIT));

    foreach (outputs[k])
      egress[outputs[k]].set_budget(0, EGRESS_CREDIT_MAX, 0);
    wait_case(CROSSED_WAIT, "crossed responses");
  endtask

  // Kept slot
  //
  // Input A holds a filler F on the other VC for output X, a single-flit S on VC v for output Y and a request R on
  // the other VC for output Z, one in each of its three slots of the column. Y's VC v is owned by a packet of input
  // B whose tail is held back, and Z has no credit on the other VC, so S and R stay. F leaves, and the head of a
  // 2-flit packet L on VC v for X takes F's slot. A second request waits for that slot when L's head leaves, and L's
  // tail comes 16 cycles after its head. The slot must be kept for the tail, which otherwise waits behind S and so
  // behind B's tail. A third of the inputs takes part in each round, each with its own X, and F is written into
  // the slot that the round names, which the fillers take in the order of their arrival.
  localparam int HELD_BACK = 1 << 30;
  localparam int KEPT_WAIT = 80;
  localparam int KEPT_SLOTS = 3;

  task automatic kept_slot_round(int column, int vc, int group, int place);
    int y = output_port(column, 14);
    int z = output_port(column, 15);
    int other = 1 - vc;
    int output_number = 0;
    int start;
    Packet holder;
    Packet opens[$];

    for (int o = 0; o < 16; o++)
      for (int v = 0; v < VCS; v++)
        egress[output_port(column, o)].set_budget(v, EGRESS_CREDIT_MAX, 0);
    wait_cycles(20);
    dry_output(z, other);

    case_packets.delete();
    start = now + 2;
    holder = schedule_packet(input_port((group + 1) % 3), y, vc, 2, start);
    holder.earliest[1] = HELD_BACK;
    for (int n = group; n < 32; n += 3) begin
      int source = input_port(n);
      int x = output_port(column, output_number);
      Packet open;
      int stayers = 0;

      for (int slot = 0; slot < KEPT_SLOTS; slot++) begin
        if (slot == place) begin
          void'(schedule_packet(source, x, other, 1, start + 8 + slot));
        end else begin
          void'(schedule_packet(source, stayers == 0 ? y : z, stayers == 0 ? vc : other, 1, start + 8 + slot));
          stayers++;
        end
      end
      open = schedule_packet(source, x, vc, 2, start + 30);
      open.earliest[1] = start + 46;
      void'(schedule_packet(source, z, other, 1, start + 31));
      opens.push_back(open);
      output_number++;
    end

    wait_cycles(start + 46 + KEPT_WAIT - now);
    foreach (opens[i])
      if (opens[i].delivered < opens[i].length)
        fail($sformatf("rx%0d to tx%0d on VC %0d: tail not out %0d cycles after it was due, with its slot taken",
                       opens[i].source, opens[i].destination, vc, KEPT_WAIT));

    holder.earliest[1] = now;
    egress[z].set_budget(other, EGRESS_CREDIT_MAX, 0);
    wait_case(CROSSED_WAIT, "kept slot");
  endtask

  task automatic kept_slots();
    for (int column = 0; column < 2; column++)
      for (int vc = 0; vc < 2; vc++)
        for (int group = 0; group < 3; group++)
          for (int place = 0; place < KEPT_SLOTS; place++)
            kept_slot_round(column, vc, group, place);
  endtask

  // Entries of the other VC
  //
  // Every input holds a flit on VC 1 for output Z of each column, which has no VC 1 credit, and then sends a flit
  // on VC 0 for Z, which has credit. The VC 1 entry must not hold the VC 0 entry back. Fillers for outputs W and
  // V, which have no VC 0 credit, place the VC 1 entry in slot 0, 1 or 2, and V gets its credits back once the
  // VC 1 entries are written, so that the VC 0 entry takes the slot of V's filler. Three rounds give every input
  // each slot.
  localparam int OTHER_VC_WAIT = 150;

  task automatic other_vc_round(int round);
    int start;
    Packet fresh[$];

    for (int column = 0; column < 2; column++) begin
      egress[output_port(column, 15)].set_budget(0, EGRESS_CREDIT_MAX, 0);
      egress[output_port(column, 15)].set_budget(1, EGRESS_CREDIT_MAX, 0);
      egress[output_port(column, 13)].set_budget(0, EGRESS_CREDIT_MAX, 0);
      egress[output_port(column, 12)].set_budget(0, EGRESS_CREDIT_MAX, 0);
    end
    wait_cycles(20);
    for (int column = 0; column < 2; column++) begin
      dry_output(output_port(column, 15), 1);
      dry_output(output_port(column, 13), 0);
      dry_output(output_port(column, 12), 0);
    end

    case_packets.delete();
    start = now + 2;
    for (int n = 0; n < 32; n++) begin
      int source = input_port(n);
      int place = (n + round) % 3;

      for (int column = 0; column < 2; column++) begin
        if (place >= 1)
          void'(schedule_packet(source, output_port(column, 13), 0, 1, start + column));
        if (place == 2)
          void'(schedule_packet(source, output_port(column, 12), 0, 1, start + 2 + column));
        void'(schedule_packet(source, output_port(column, 15), 1, 1, start + 6 + column));
        fresh.push_back(schedule_packet(source, output_port(column, 15), 0, 1, start + 9 + column));
      end
    end

    wait_cycles(start + 30 - now);
    for (int column = 0; column < 2; column++)
      egress[output_port(column, 12)].set_budget(0, EGRESS_CREDIT_MAX, 0);
    start = now;
    while (now - start < OTHER_VC_WAIT) begin
      bit through = 1'b1;
      foreach (fresh[i])
        through &= fresh[i].delivered == 1;
      if (through)
        break;
      wait_cycles(1);
    end
    foreach (fresh[i])
      if (fresh[i].delivered == 0)
        fail($sformatf("rx%0d to tx%0d on VC 0: not out after %0d cycles, behind a VC 1 entry for the same output",
                       fresh[i].source, fresh[i].destination, OTHER_VC_WAIT));

    for (int column = 0; column < 2; column++) begin
      egress[output_port(column, 15)].set_budget(1, EGRESS_CREDIT_MAX, 0);
      egress[output_port(column, 13)].set_budget(0, EGRESS_CREDIT_MAX, 0);
    end
    wait_case(CROSSED_WAIT, "entries of the other VC");
  endtask

  // Credit counter ceiling
  //
  // The downstream of one output advertises three credits more than the 63 that a counter of the plane holds on
  // each VC, and then returns none. Of 66 single-flit packets on each VC exactly 63 may leave, and the other three
  // follow once the downstream is back to its usual size and returns credits again.
  localparam int CEILING_EXCESS = 3;
  localparam int CEILING_SOURCES = 6;
  localparam int CEILING_WAIT = 400;

  task automatic credit_ceiling(int destination);
    int advertised = EGRESS_CREDIT_MAX + CEILING_EXCESS;
    int taken[$] = '{destination};
    int delivered[VCS];
    int start;

    for (int vc = 0; vc < VCS; vc++) begin
      dry_output(destination, vc);
      egress[destination].owe_at_least(vc, advertised);
      egress[destination].set_quota(vc, advertised);
      egress[destination].set_budget(vc, advertised, 0);
    end
    wait_cycles(advertised + 10);

    // the plane keeps 63 of them
    for (int vc = 0; vc < VCS; vc++) begin
      if (egress[destination].held[vc] != advertised)
        fail($sformatf("tx%0d: downstream gave %0d of %0d credits of VC %0d", destination,
                       egress[destination].held[vc], advertised, vc));
      egress[destination].held[vc] = EGRESS_CREDIT_MAX;
      egress[destination].set_budget(vc, EGRESS_CREDIT_MAX, 0);
    end

    case_packets.delete();
    repeat (CEILING_SOURCES) begin
      int source = random_port_except(taken);
      taken.push_back(source);
      for (int vc = 0; vc < VCS; vc++)
        repeat (advertised / CEILING_SOURCES)
          void'(schedule_packet(source, destination, vc, 1, now));
    end

    start = now;
    do begin
      wait_cycles(1);
      delivered = '{0, 0};
      foreach (case_packets[i])
        delivered[case_packets[i].vc] += case_packets[i].delivered;
    end while ((delivered[0] < EGRESS_CREDIT_MAX || delivered[1] < EGRESS_CREDIT_MAX) && now - start < CEILING_WAIT);
    wait_cycles(30);
    delivered = '{0, 0};
    foreach (case_packets[i])
      delivered[case_packets[i].vc] += case_packets[i].delivered;
    foreach (delivered[v])
      if (delivered[v] != EGRESS_CREDIT_MAX)
        fail($sformatf("tx%0d VC %0d: %0d packets left on %0d advertised credits, expected %0d", destination, v,
                       delivered[v], advertised, EGRESS_CREDIT_MAX));

    // back to the advertised entries once the plane holds none
    for (int vc = 0; vc < VCS; vc++) begin
      egress[destination].owe_at_most(vc, egress[destination].advertise[vc]);
      egress[destination].set_quota(vc, -1);
    end
    wait_case(CEILING_WAIT, "packets beyond the credit ceiling");
  endtask

  // Round-robin fairness
  //
  // Several inputs keep a backlog for the same outputs on both VCs, so every output VC is oversubscribed. Round
  // robin serves a requesting input at least once in every lap of the grant pointer, which covers the 32 inputs
  // of a column, so no packet may see more than 32 packets of other inputs pass on its output VC while it waits
  // at the head of its input. An input that keeps requesting is granted at least once in every k grants among k
  // requesting inputs. Requests come and go with the ingress pipeline, so each input is only held to half of its
  // equal share of the window. Shares are checked only where the inputs have a single output, because an input
  // with two outputs fills its ingress buffer with the slower one and then offers the other less.
  localparam int FAIR_WAIT_PACKETS = 32;
  localparam int FAIR_SHARE_DIVISOR = 2;

  Packet fair_packets[$];

  task automatic fair_phase(int sources[$], int outputs[$], int warmup, int window);
    int backlog = 2;
    int window_start;
    int window_end;
    int ready[];
    int head_free[PORTS][VCS];
    int here[$];

    fair_packets.delete();
    case_packets.delete();
    window_start = now + warmup;
    window_end = window_start + window;
    while (now < window_end) begin
      foreach (sources[i])
        for (int vc = 0; vc < VCS; vc++)
          while (ingress[sources[i]].queue[vc].size() < backlog) begin
            int destination = outputs[$urandom_range(outputs.size() - 1)];
            Packet packet = data_packet(sources[i], destination, vc, $urandom_range(1) ? 3 : 1);
            ingress[sources[i]].queue[vc].push_back(packet);
            fair_packets.push_back(packet);
            case_packets.push_back(packet);
          end
      wait_cycles(1);
    end
    wait_case(1500, "fairness backlog");
    ready = new[fair_packets.size()];

    // A packet is at the head of its input once every earlier packet of that input on its VC has left
    foreach (head_free[p, v])
      head_free[p][v] = 0;
    foreach (fair_packets[i]) begin
      Packet packet = fair_packets[i];
      ready[i] = packet.rx_cycle[0] > head_free[packet.source][packet.vc] ? packet.rx_cycle[0] :
                                                                            head_free[packet.source][packet.vc];
      if (packet.tx_cycle[packet.length - 1] > head_free[packet.source][packet.vc])
        head_free[packet.source][packet.vc] = packet.tx_cycle[packet.length - 1];
    end

    // shares and waits per output VC
    foreach (outputs[k])
      for (int vc = 0; vc < VCS; vc++) begin
        int count[PORTS] = '{default: 0};
        int total = 0;
        here.delete();
        foreach (fair_packets[i])
          if (fair_packets[i].destination == outputs[k] && fair_packets[i].vc == vc)
            here.push_back(i);
        foreach (here[a]) begin
          Packet packet = fair_packets[here[a]];
          int passed = 0;
          foreach (here[b])
            if (fair_packets[here[b]].source != packet.source &&
                fair_packets[here[b]].tx_cycle[0] > ready[here[a]] &&
                fair_packets[here[b]].tx_cycle[0] < packet.tx_cycle[0])
              passed++;
          if (passed > FAIR_WAIT_PACKETS)
            fail($sformatf("tx%0d VC %0d: packet from rx%0d saw %0d packets of other inputs pass, limit %0d",
                           outputs[k], vc, packet.source, passed, FAIR_WAIT_PACKETS));
          if (packet.tx_cycle[0] >= window_start && packet.tx_cycle[0] < window_end) begin
            count[packet.source]++;
            total++;
          end
        end

        begin
          string shares;
          shares = "";
          foreach (sources[i])
            shares = {shares, $sformatf(" rx%0d %0d", sources[i], count[sources[i]])};
          $display("tx%0d VC %0d: %0d packets in the window,%s", outputs[k], vc, total, shares);
        end
        if (total == 0)
          fail($sformatf("tx%0d VC %0d: no packet in the fairness window", outputs[k], vc));
        foreach (sources[i])
          if (outputs.size() == 1 && count[sources[i]] * sources.size() * FAIR_SHARE_DIVISOR < total)
            fail($sformatf("tx%0d VC %0d: rx%0d got %0d of %0d packets among %0d inputs", outputs[k], vc,
                           sources[i], count[sources[i]], total, sources.size()));
      end
    wait_cycles(20);
  endtask

  // Requests behind a response backlog
  //
  // Scheduler inputs 30, 31 and 0 of a column keep a backlog of single-flit responses for output 5, and inputs 1
  // and 2 keep two single-flit requests each outstanding for it. The downstream returns one request credit every
  // 20 cycles and never holds two, so only iteration 1 can spend it. Between request credits the response grants
  // leave the grant pointer of VC 1 at 31, 0 or 1, and a pointer shared by both VCs would then always reach input 1
  // before input 2 when a request credit comes. Every request must be delivered within the stated wait.
  localparam int REQUEST_CREDIT_INTERVAL = 20;
  localparam int REQUEST_WAIT_MAX = 400;

  task automatic request_starvation(int column, int window);
    int destination = output_port(column, 5);
    int responders[3];
    int requesters[2];
    Packet requests[$];
    int served[2] = '{0, 0};
    bit reported[2] = '{0, 0};
    int worst = 0;
    int stop;

    responders[0] = input_port(30);
    responders[1] = input_port(31);
    responders[2] = input_port(0);
    requesters[0] = input_port(1);
    requesters[1] = input_port(2);
    dry_output(destination, 0);
    egress[destination].interval[0] = REQUEST_CREDIT_INTERVAL;
    egress[destination].set_budget(0, 1, 0);
    case_packets.delete();
    stop = now + window;
    while ((now < stop || requests.size() > 0) && now < stop + REQUEST_WAIT_MAX) begin
      if (now < stop) begin
        foreach (responders[i])
          while (ingress[responders[i]].queue[1].size() < 2)
            void'(schedule_packet(responders[i], destination, 1, 1, now));
        foreach (requesters[i]) begin
          int outstanding = 0;
          foreach (requests[r])
            outstanding += int'(requests[r].source == requesters[i]);
          repeat (2 - outstanding)
            requests.push_back(schedule_packet(requesters[i], destination, 0, 1, now));
        end
      end
      wait_cycles(1);

      for (int r = requests.size() - 1; r >= 0; r--) begin
        Packet request = requests[r];
        int i = request.source == requesters[0] ? 0 : 1;
        if (request.delivered > 0) begin
          if (request.tx_cycle[0] - request.rx_cycle[0] > worst)
            worst = request.tx_cycle[0] - request.rx_cycle[0];
          served[i]++;
          requests.delete(r);
        end else if (request.sent > 0 && !reported[i] && now - request.rx_cycle[0] > REQUEST_WAIT_MAX) begin
          fail($sformatf("tx%0d VC 0: request from rx%0d waits %0d cycles, served so far rx%0d %0d and rx%0d %0d",
                         destination, request.source, REQUEST_WAIT_MAX, requesters[0], served[0], requesters[1],
                         served[1]));
          reported[i] = 1'b1;
        end
      end
    end
    $display("tx%0d VC 0: %0d requests from rx%0d and %0d from rx%0d served, longest wait %0d cycles", destination,
             served[0], requesters[0], served[1], requesters[1], worst);
    $display("FIGURE request_wait_max_cycles %0d", worst);

    egress[destination].interval[0] = 1;
    egress[destination].set_budget(0, EGRESS_CREDIT_MAX, 0);
    wait_case(REQUEST_WAIT_MAX, "requests behind a response backlog");
  endtask

  // The sets mix rows, columns and mirrored tiles. In the later phases each input has two or three outputs, so
  // that its accept pointer takes part as well.
  task automatic run_fairness();
    int window = 700;
    void'($value$plusargs("window=%d", window));
    fair_phase('{1, 2, 13, 15, 20}, '{9}, 100, window);
    fair_phase('{4, 11, 15, 26, 31}, '{5}, 100, window);
    fair_phase('{3, 8, 17, 20, 30}, '{22, 27}, 100, window);
    fair_phase('{0, 6, 12, 23, 28}, '{3, 14}, 100, window);
    fair_phase('{5, 9, 16, 24, 28, 29}, '{18, 21, 23}, 100, window);
    fair_phase('{7, 10, 19, 25, 28, 31}, '{10, 31}, 100, window);
    request_starvation(0, 1200);
    queue_turns();
    drain(600);
  endtask

  // Arbitration order
  //
  // The arbitration run checks the round-robin rules against a reference of each column, which starts from
  // pointers at zero after a reset in mid-traffic and follows every commit from then on.
  //
  // First the egress credits are held back and released one at a time. A single credit lets only iteration 1
  // pick, because iteration 2 needs two. A few inputs each own three outputs of a column, and in every step each
  // of them gets one credit at some of the outputs where it has an entry waiting. The input is then granted by all
  // of them and accepts one a cycle, in order from its accept pointer. Some entries stay behind from step to step,
  // so new entries land beside older ones in the row buffer.
  //
  // The iteration-2 accept rounds below come next, still with the credits held back. Then bursts of single-flit
  // packets from many inputs to a few outputs of each column make both iterations arbitrate, first with one to
  // four credits per output VC and then with enough credits everywhere, and every departure cycle is compared with
  // the reference.
  localparam int ACCEPT_INPUTS = 5;
  localparam int ACCEPT_STEPS = 10;
  localparam int NEIGHBOUR_STEPS = 40;
  localparam int BURST_OUTPUT_LOAD = 8;

  ColumnModel columns[2];
  int accept_checks;
  int burst_packets;

  function automatic void hold_credits(int pulses);
    foreach (egress[p])
      foreach (egress[p].quota[v])
        egress[p].set_quota(v, pulses);
  endfunction

  // Arrays of queues are avoided here, because Verilator mixes up their elements in unrolled loops
  task automatic accept_round(int sources[2][ACCEPT_INPUTS], bit neighbours);
    Packet waiting[2][ACCEPT_INPUTS][3];
    int owned[2][ACCEPT_INPUTS][3];
    Packet released[$];
    int released_group[$];
    int order[$];
    int on_vc[VCS];
    int steps = neighbours ? NEIGHBOUR_STEPS : ACCEPT_STEPS;

    foreach (waiting[column, i, k])
      waiting[column][i][k] = null;
    foreach (owned[column]) begin
      int offset = $urandom_range(15);
      order.delete();
      for (int k = 0; k < 16; k++)
        order.push_back((offset + k) % 16);
      if (!neighbours)
        order.shuffle();
      foreach (owned[column][i, k])
        owned[column][i][k] = output_port(column, order[3 * i + k]);
    end

    for (int step = 0; step <= steps && errors == 0; step++) begin
      int start;

      // top up, at most two entries of one VC
      foreach (waiting[column, i, k])
        if (step < steps && waiting[column][i][k] == null && $urandom_range(9) < 7) begin
          int vc = $urandom_range(1);
          on_vc = '{0, 0};
          foreach (waiting[column][i][j])
            if (waiting[column][i][j] != null)
              on_vc[waiting[column][i][j].vc]++;
          if (on_vc[vc] == 2)
            vc = 1 - vc;
          waiting[column][i][k] = data_packet(sources[column][i], owned[column][i][k], vc, 1);
          ingress[sources[column][i]].queue[vc].push_back(waiting[column][i][k]);
        end
      wait_cycles(14);

      // one credit at some waiting outputs of every input, all in one cycle; the last step releases everything
      released.delete();
      released_group.delete();
      foreach (waiting[column, i]) begin
        int pointer = columns[column].accept_pointer[scheduler_input(sources[column][i])];
        order.delete();
        foreach (waiting[column][i][k])
          if (waiting[column][i][k] != null && (step == steps || $urandom_range(2) > 0))
            order.push_back(k);
        if (order.size() == 0)
          foreach (waiting[column][i][k])
            if (waiting[column][i][k] != null && order.size() == 0)
              order.push_back(k);
        order.sort(k) with ((scheduler_output(owned[column][i][k]) - pointer + 16) % 16);
        foreach (order[r]) begin
          Packet packet = waiting[column][i][order[r]];
          int output_number = scheduler_output(packet.destination);
          egress[packet.destination].set_quota(packet.vc, 1);
          released.push_back(packet);
          released_group.push_back(column * ACCEPT_INPUTS + i);
          waiting[column][i][order[r]] = null;
          columns[column].grant_pointer[output_number][packet.vc] = (scheduler_input(packet.source) + 1) % 32;
          columns[column].vc_pointer[output_number] = 1 - packet.vc;
          columns[column].accept_pointer[scheduler_input(packet.source)] = (output_number + 1) % 16;
        end
      end

      start = now;
      while (now - start < 60) begin
        bit done = 1'b1;
        foreach (released[r])
          done &= released[r].delivered > 0;
        if (done)
          break;
        wait_cycles(1);
      end

      // departures one a cycle, in order from the accept pointer
      for (int first = 0; first < released.size(); ) begin
        int last = first;
        string expected;
        string seen;
        bit wrong;
        while (last + 1 < released.size() && released_group[last + 1] == released_group[first])
          last++;
        expected = "";
        seen = "";
        wrong = 1'b0;
        for (int r = first; r <= last; r++) begin
          Packet packet = released[r];
          expected = $sformatf("%s %0d", expected, scheduler_output(packet.destination));
          if (packet.delivered > 0)
            seen = $sformatf("%s %0d@%0d", seen, scheduler_output(packet.destination), packet.tx_cycle[0]);
          else
            seen = $sformatf("%s -", seen);
          if (packet.delivered == 0 || packet.tx_cycle[0] != released[first].tx_cycle[0] + r - first)
            wrong = 1'b1;
        end
        if (wrong)
          fail($sformatf("accept: rx%0d (input %0d of column %0d) should take outputs%s one a cycle, took%s",
                         released[first].source, scheduler_input(released[first].source),
                         released[first].destination / 16, expected, seen));
        accept_checks += last > first;
        first = last + 1;
      end
      hold_credits(0);
      wait_cycles(4);
    end
  endtask

  // Every input of each column takes part once, owning three outputs at random or three neighbouring ones
  task automatic accept_steps(bit neighbours);
    int order[$];
    int shuffled[2][PORTS];
    int sources[2][ACCEPT_INPUTS];
    foreach (shuffled[column]) begin
      order.delete();
      for (int port = 0; port < PORTS; port++)
        order.push_back(port);
      order.shuffle();
      foreach (shuffled[column][k])
        shuffled[column][k] = order[k];
    end
    for (int round = 0; round * ACCEPT_INPUTS < PORTS && errors == 0; round++) begin
      foreach (sources[column, i])
        sources[column][i] = shuffled[column][(round * ACCEPT_INPUTS + i) % PORTS];
      accept_round(sources, neighbours);
    end
  endtask

  // Start the credit count of both references from what the downstreams gave. Every flit before has left, so
  // the plane's counters hold exactly that once the last pulses arrive, which is before any new packet requests.
  function automatic void capture_credits();
    foreach (columns[column]) begin
      columns[column].clear_credits();
      for (int o = 0; o < 16; o++)
        for (int vc = 0; vc < VCS; vc++)
          columns[column].credit_start[o][vc] = egress[output_port(column, o)].held[vc];
    end
    pulse_port.delete();
    pulse_vc.delete();
    pulse_cycle.delete();
    pulse_logging = 1'b1;
  endfunction

  function automatic void predict_columns(Packet packets[$]);
    Packet column_packets[$];
    pulse_logging = 1'b0;
    foreach (pulse_port[i])
      columns[pulse_port[i] / 16].add_pulse(scheduler_output(pulse_port[i]), pulse_vc[i], pulse_cycle[i]);
    for (int column = 0; column < 2; column++) begin
      column_packets.delete();
      foreach (packets[i])
        if (packets[i].destination / 16 == column)
          column_packets.push_back(packets[i]);
      columns[column].predict(column_packets);
    end
  endfunction

  function automatic void check_departures(Packet packets[$], string what);
    foreach (packets[i]) begin
      Packet packet = packets[i];
      if (packet.delivered > 0 && packet.tx_cycle[0] != packet.expected_tx)
        fail({$sformatf("%s: rx%0d (input %0d) to tx%0d (output %0d of column %0d) on VC %0d ", what,
                        packet.source, scheduler_input(packet.source), packet.destination,
                        scheduler_output(packet.destination), packet.destination / 16, packet.vc),
              $sformatf("in cycle %0d left in cycle %0d, expected %0d", packet.rx_cycle[0], packet.tx_cycle[0],
                        packet.expected_tx)});
    end
    burst_packets += packets.size();
  endfunction

  // Up to three flits per input and column, at most two of one VC, which its row-buffer slots hold at once. With
  // scarce credits every downstream keeps only one to four credits per VC, so that the iterations meet outputs
  // with one, two and three credits left.
  task automatic arbitration_burst(int index, bit scarce);
    Packet burst[$];
    int outputs[$];
    int sources[$];
    int load[PORTS];
    int on_vc[VCS];
    int start = now + 2;
    int spread = $urandom_range(5);

    if (scarce)
      foreach (egress[p])
        foreach (egress[p].limit[v])
          egress[p].set_budget(v, $urandom_range(1, 4), 0);
    capture_credits();
    case_packets.delete();
    burst.delete();
    for (int column = 0; column < 2; column++) begin
      outputs.delete();
      sources.delete();
      load = '{default: 0};
      repeat ($urandom_range(2, 16)) begin
        int port;
        do
          port = column * 16 + $urandom_range(15);
        while (port inside {outputs});
        outputs.push_back(port);
      end
      repeat ($urandom_range(2, PORTS))
        sources.push_back(random_port_except(sources));

      foreach (sources[i]) begin
        on_vc = '{0, 0};
        repeat ($urandom_range(1, 3)) begin
          int vc = $urandom_range(1);
          int destination = outputs[$urandom_range(outputs.size() - 1)];
          if (on_vc[vc] == 2)
            vc = 1 - vc;
          if (load[destination] < BURST_OUTPUT_LOAD) begin
            on_vc[vc]++;
            load[destination]++;
            burst.push_back(schedule_packet(sources[i], destination, vc, 1, start + $urandom_range(spread)));
          end
        end
      end
    end
    wait_case(400, $sformatf("arbitration burst %0d", index));
    predict_columns(burst);
    check_departures(burst, $sformatf("%s %0d", scarce ? "scarce burst" : "burst", index));
    wait_cycles(12);
  endtask

  // Iteration 2 of every output of both columns is made to grant every input once through each half of its
  // round-robin search: at or after the iteration-2 pointer, and wrapped round below it. A second input placed
  // after the winner and before that pointer, where there is room, must lose. It also takes the iteration-1 pick,
  // so its commit sets the grant pointer for the next round, and it is chosen to bring the pointer where the
  // cases still missing need it. All heads of a column arrive in one cycle. Each output is swept on one VC, VC 0
  // on even outputs and VC 1 on odd ones, so that every round moves the same grant pointer.
  bit swept[2][16][32][2];
  int sweep_rounds;

  function automatic int sweep_loser(int column, int o, int winner, int pointer, ref bit used[32]);
    int arc[$];
    int wanted[$];
    int lowest = 32;
    int highest = -1;
    for (int n = 0; n < 32; n++) begin
      if (!swept[column][o][n][1] && n < lowest)
        lowest = n;
      if (!swept[column][o][n][0] && n > highest)
        highest = n;
    end
    for (int n = (winner + 1) % 32; n != pointer && n != winner; n = (n + 1) % 32)
      if (!used[n]) begin
        int next_pointer = (n + 17) % 32;
        arc.push_back(n);
        if (lowest < 32 ? next_pointer <= lowest : next_pointer > highest)
          wanted.push_back(n);
      end
    if (wanted.size() > 0)
      return wanted[$urandom_range(wanted.size() - 1)];
    if (arc.size() > 0)
      return arc[$urandom_range(arc.size() - 1)];
    return -1;
  endfunction

  function automatic bit missing_at(int column, int o);
    foreach (swept[column][o][n, half])
      if (!swept[column][o][n][half])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic second_iteration_sweep(int rounds);
    Packet burst[$];
    int outputs[$];
    int choices[$];
    bit used[32];
    int missing;

    // input 31 is never below the pointer
    foreach (swept[column, o, n, half])
      swept[column][o][n][half] = n == 31 && half == 0;

    for (int round = 0; round < rounds && errors == 0; round++) begin
      int start = now + 2;
      capture_credits();
      case_packets.delete();
      burst.delete();
      for (int column = 0; column < 2; column++) begin
        used = '{default: 1'b0};
        outputs.delete();
        for (int o = 0; o < 16; o++)
          outputs.push_back(o);
        outputs.shuffle();
        foreach (outputs[k]) begin
          int o = outputs[k];
          int vc = o % 2;
          int pointer = (columns[column].grant_pointer[o][vc] + 16) % 32;
          int winner;
          int loser;
          // with nothing left to find from this pointer, a pair only moves the pointer on
          choices.delete();
          for (int n = 0; n < 32; n++)
            if (!used[n] && !swept[column][o][n][n >= pointer])
              choices.push_back(n);
          if (choices.size() == 0 && missing_at(column, o))
            for (int n = 0; n < 32; n++)
              if (!used[n])
                choices.push_back(n);
          if (choices.size() == 0)
            continue;
          winner = choices[$urandom_range(choices.size() - 1)];
          used[winner] = 1'b1;
          swept[column][o][winner][winner >= pointer] = 1'b1;
          burst.push_back(schedule_packet(input_port(winner), output_port(column, o), vc, 1, start + column));
          loser = sweep_loser(column, o, winner, pointer, used);
          if (loser >= 0) begin
            used[loser] = 1'b1;
            burst.push_back(schedule_packet(input_port(loser), output_port(column, o), vc, 1, start + column));
          end
        end
      end
      if (burst.size() == 0)
        break;
      wait_case(300, $sformatf("iteration-2 sweep round %0d", round));
      predict_columns(burst);
      check_departures(burst, $sformatf("sweep %0d", round));
      sweep_rounds++;
      wait_cycles(12);
    end

    missing = 0;
    foreach (swept[column, o, n, half])
      missing += !swept[column][o][n][half];
    $display("FIGURE sweep_cases_missing %0d", missing);
  endtask

  // Iteration-2 accept
  //
  // A target input holds entries for three outputs of a column, written into its slots in a chosen order, and a
  // partner input holds entries for the same outputs on the same VCs. None of these output VCs has a credit until
  // all entries wait in the scheduler, and then each gets one credit per entry, one a cycle. With one credit only
  // iteration 1 can pick, and it grants all three outputs to the partner, which comes first from their grant
  // pointers, and the partner accepts one. In the next cycle the two other outputs hold two credits and were left
  // unmatched, so iteration 2 grants both to the target, which must accept the first at or after its accept
  // pointer + 8. A case is the slot left to the partner together with the places of the two others: both at or
  // after that pointer, both below it, or one on each side, in both orders.
  localparam int ACCEPT_CASES = 18;
  localparam int ACCEPT_GROUPS = 5;

  bit second_accepted[2][32][ACCEPT_CASES];
  int second_accept_rounds;

  // Input first comes before input second from the VC's grant pointer of iteration 1 (offset 0) or 2 (offset 16)
  function automatic bit ahead(int column, int o, int vc, int first, int second, int offset = 0);
    int pointer = (columns[column].grant_pointer[o][vc] + offset) % 32;
    return (first - pointer + 32) % 32 < (second - pointer + 32) % 32;
  endfunction

  // Outputs of the two slots that iteration 2 grants, lower slot first, where the accept pointer leaves room
  function automatic bit accept_outputs(int case_number, int pointer, bit free[16], output int first_output,
                                        output int second_output);
    int pattern = case_number % 6;
    int below[$];
    int above[$];
    int picks[$];
    for (int o = 0; o < 16; o++)
      if (free[o]) begin
        if (o >= pointer)
          above.push_back(o);
        else
          below.push_back(o);
      end
    above.shuffle();
    below.shuffle();
    if (pattern < 4) begin
      if (pattern < 2 && above.size() >= 2)
        picks = '{above[0], above[1]};
      else if (pattern >= 2 && below.size() >= 2)
        picks = '{below[0], below[1]};
      else
        return 1'b0;
      picks.sort();
      first_output = pattern % 2 == 0 ? picks[0] : picks[1];
      second_output = pattern % 2 == 0 ? picks[1] : picks[0];
    end else begin
      if (above.size() == 0 || below.size() == 0)
        return 1'b0;
      first_output = pattern == 4 ? above[0] : below[0];
      second_output = pattern == 4 ? below[0] : above[0];
    end
    return 1'b1;
  endfunction

  task automatic second_accept_round(output bit found);
    Packet round_packets[$];
    bit port_used[PORTS];
    int start = now + 2;
    found = 1'b0;
    port_used = '{default: 1'b0};
    capture_credits();
    case_packets.delete();

    for (int column = 0; column < 2; column++) begin
      bit free[16];
      int targets[$];
      int groups = 0;
      for (int o = 0; o < 16; o++)
        free[o] = egress[output_port(column, o)].held[0] == 0 && egress[output_port(column, o)].held[1] == 0;
      for (int n = 0; n < 32; n++)
        foreach (second_accepted[column][n][k])
          if (!second_accepted[column][n][k] && !(n inside {targets}))
            targets.push_back(n);
      targets.shuffle();

      foreach (targets[i]) begin
        int n = targets[i];
        int pointer = (columns[column].accept_pointer[n] + 8) % 16;
        int cases[$];
        bit placed = 1'b0;
        if (groups == ACCEPT_GROUPS || port_used[input_port(n)])
          continue;
        foreach (second_accepted[column][n][k])
          if (!second_accepted[column][n][k])
            cases.push_back(k);
        cases.shuffle();
        foreach (cases[c]) begin
          int partner_slot = cases[c] / 6;
          int slots[$];
          for (int slot = 0; slot < 3; slot++)
            if (slot != partner_slot)
              slots.push_back(slot);
          for (int attempt = 0; attempt < 6 && !placed; attempt++) begin
            int first_output;
            int second_output;
            int partners[$];
            int vcs[3];
            int lone = $urandom_range(2);
            bit lone_vc = 1'($urandom_range(1));
            foreach (vcs[k])
              vcs[k] = k == lone ? lone_vc : !lone_vc;
            if (!accept_outputs(cases[c], pointer, free, first_output, second_output))
              break;
            for (int m = 0; m < 32; m++)
              if (m != n && !port_used[input_port(m)] && ahead(column, first_output, vcs[slots[0]], m, n) &&
                  ahead(column, second_output, vcs[slots[1]], m, n))
                partners.push_back(m);
            partners.shuffle();
            foreach (partners[j]) begin
              int m = partners[j];
              int first_pointer = columns[column].accept_pointer[m];
              int winner = (first_output - pointer + 16) % 16 < (second_output - pointer + 16) % 16 ? first_output :
                                                                                                    second_output;
              int loser = winner == first_output ? second_output : first_output;
              int others[$];
              for (int o = 0; o < 16; o++)
                if (free[o] && o != first_output && o != second_output &&
                    ahead(column, o, vcs[partner_slot], m, n) &&
                    (o - first_pointer + 16) % 16 < (first_output - first_pointer + 16) % 16 &&
                    (o - first_pointer + 16) % 16 < (second_output - first_pointer + 16) % 16)
                  others.push_back(o);
              if (others.size() > 0) begin
                int outputs[3];
                int order[$] = '{0, 1, 2};
                outputs[partner_slot] = others[$urandom_range(others.size() - 1)];
                outputs[slots[0]] = first_output;
                outputs[slots[1]] = second_output;
                order.shuffle();
                foreach (outputs[k]) begin
                  free[outputs[k]] = 1'b0;
                  round_packets.push_back(schedule_packet(input_port(n), output_port(column, outputs[k]), vcs[k], 1,
                                                          start + k));
                end
                foreach (order[k])
                  round_packets.push_back(schedule_packet(input_port(m), output_port(column, outputs[order[k]]),
                                                          vcs[order[k]], 1, start + k));
                port_used[input_port(n)] = 1'b1;
                port_used[input_port(m)] = 1'b1;

                // A bystander at the target's output leaves that output VC three credits. Iteration 2 takes the
                // target's entry with two and, when the partner takes the other output in iteration 1, must take
                // the bystander's entry in the next cycle with the two that remain.
                if ((loser - first_pointer + 16) % 16 < (winner - first_pointer + 16) % 16 && $urandom_range(1)) begin
                  int bystanders[$];
                  int vc = vcs[winner == first_output ? slots[0] : slots[1]];
                  for (int k = 0; k < 32; k++)
                    if (k != n && k != m && !port_used[input_port(k)] && ahead(column, winner, vc, m, k) &&
                        ahead(column, winner, vc, n, k, 16))
                      bystanders.push_back(k);
                  if (bystanders.size() > 0) begin
                    int k = bystanders[$urandom_range(bystanders.size() - 1)];
                    round_packets.push_back(schedule_packet(input_port(k), output_port(column, winner), vc, 1,
                                                            start + $urandom_range(2)));
                    port_used[input_port(k)] = 1'b1;
                  end
                end
                second_accepted[column][n][cases[c]] = 1'b1;
                placed = 1'b1;
                groups++;
                break;
              end
            end
          end
          if (placed)
            break;
        end
      end
    end
    if (round_packets.size() == 0)
      return;
    found = 1'b1;

    // one credit for every entry, all output VCs starting in one cycle
    wait_cycles(start + 14 - now);
    foreach (round_packets[i]) begin
      Egress downstream = egress[round_packets[i].destination];
      downstream.set_quota(round_packets[i].vc, downstream.quota[round_packets[i].vc] + 1);
    end
    wait_case(200, $sformatf("iteration-2 accept round %0d", second_accept_rounds));
    predict_columns(round_packets);
    check_departures(round_packets, $sformatf("iteration-2 accept %0d", second_accept_rounds));
    second_accept_rounds++;
    hold_credits(0);
    wait_cycles(4);
  endtask

  task automatic run_arbitration();
    int bursts = 60;
    int scarce_bursts = 30;
    int accept_rounds = 80;
    int missing = 0;
    void'($value$plusargs("bursts=%d", bursts));
    void'($value$plusargs("scarce_bursts=%d", scarce_bursts));
    void'($value$plusargs("accept_rounds=%d", accept_rounds));
    accept_checks = 0;
    burst_packets = 0;
    sweep_rounds = 0;
    second_accept_rounds = 0;
    foreach (second_accepted[column, n, k])
      second_accepted[column][n][k] = 1'b0;
    foreach (columns[c])
      columns[c] = new();

    // pointers left anywhere by traffic, then cleared by a reset in mid-traffic
    for (int round = 0; round < 2 && errors == 0; round++) begin
      uniform_traffic(1'b1, 1'b1, 100);
      wait_cycles($urandom_range(100, 300));
      stop_traffic();
      hold_credits(0);
      pulse_reset(3);
      foreach (columns[c])
        columns[c].reset();
      accept_steps(1'(round));
      for (int i = 0; i < accept_rounds && errors == 0; i++) begin
        bit found;
        second_accept_round(found);
        if (!found)
          break;
      end

      hold_credits(-1);
      for (int i = 0; i < scarce_bursts && errors == 0; i++)
        arbitration_burst(i, 1'b1);
      foreach (egress[p])
        foreach (egress[p].limit[v])
          egress[p].set_budget(v, EGRESS_CREDIT_MAX, 0);
      wait_cycles(30);
      if (round == 1)
        second_iteration_sweep(160);
      for (int i = 0; i < bursts && errors == 0; i++)
        arbitration_burst(i, 1'b0);
    end
    foreach (second_accepted[column, n, k])
      missing += !second_accepted[column][n][k];
    $display("FIGURE second_accept_rounds %0d", second_accept_rounds);
    $display("FIGURE second_accept_cases_missing %0d", missing);
    $display("FIGURE accept_checks %0d", accept_checks);
    $display("FIGURE sweep_rounds %0d", sweep_rounds);
    $display("FIGURE arbitration_packets %0d", burst_packets);
    drain(600);
  endtask

  // Disabled outputs
  //
  // Downstreams advertise only one or two credits per VC from reset on, so any credit that the plane invents
  // shows up as a flit that no credit covers. Each case queues packets from several inputs for one output, which
  // is then disabled while they wait or move. Every packet must come out whole or not at all, and once the output
  // is enabled again the plane must spend exactly the credits that the downstream gave it.
  function automatic void configure_drain();
    foreach (egress[p]) begin
      foreach (egress[p].advertise[v]) begin
        egress[p].advertise[v] = $urandom_range(1, 2);
        egress[p].set_budget(v, egress[p].advertise[v], 0);
      end
      egress[p].delay = $urandom_range(1, 6);
    end
  endfunction

  function automatic bit case_settled();
    foreach (case_packets[i])
      if (case_packets[i].sent < case_packets[i].length ||
          (case_packets[i].delivered > 0 || case_packets[i].fate == DELIVER) &&
          case_packets[i].delivered < case_packets[i].length)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain_case(int count);
    int destination = $urandom_range(1, PORTS - 1);
    int taken[$] = '{0, destination};
    int budget[VCS];
    int start = now + 6;
    int wait_start;

    // half of the cases start from a dry output, which holds every head in the scheduler
    foreach (budget[v])
      budget[v] = egress[destination].limit[v];
    if ($urandom_range(1))
      for (int vc = 0; vc < VCS; vc++)
        dry_output(destination, vc);

    case_packets.delete();
    repeat (count) begin
      int source = random_port_except(taken);
      taken.push_back(source);
      repeat ($urandom_range(1, 2))
        void'(schedule_packet(source, destination, $urandom_range(1), $urandom_range(1) ? 3 : 1,
                              start + $urandom_range(6)));
    end
    wait_cycles($urandom_range(0, 16));
    write_register(8'h01, port_enable_model & ~(32'(1) << destination));
    wait_cycles($urandom_range(0, 12));
    foreach (budget[v])
      egress[destination].set_budget(v, budget[v], 0);
    wait_replies();

    wait_start = now;
    while (!case_settled() && now - wait_start < 300)
      wait_cycles(1);
    if (!case_settled())
      fail($sformatf("tx%0d: packets still open 300 cycles after the output was disabled", destination));
    wait_cycles(30);

    // Credits kept exact across the disable. Once the plane has spent what the downstream gave, a packet for the
    // output must wait, because a drained flit takes no credit.
    set_enables(port_enable_model | (32'(1) << destination));
    for (int vc = 0; vc < VCS; vc++)
      dry_output(destination, vc);
    case_packets.delete();
    for (int vc = 0; vc < VCS; vc++)
      void'(schedule_packet(random_port_except(taken), destination, vc, 1, now));
    wait_cycles(30);
    foreach (budget[v])
      egress[destination].set_budget(v, budget[v], 0);
    wait_case(100, "packet after the drain");
  endtask

  // Drop heads of iteration 2
  //
  // Every output but 0 is dried on one VC and holds the head of a 3-flit packet from an input of its own, and one
  // write disables them all. Each head is then alone at its output and at its input, so both iterations pick it in
  // the first cycle on the new enables and rule 1 cancels the pick of iteration 1. The drop head of iteration 2
  // must leave its output VC draining. The downstreams return their credits while the outputs are still disabled,
  // so a body or tail that is granted without the drop bit shows up on a disabled tx port.
  task automatic second_iteration_drops(int vc);
    logic [PORTS-1:0] outputs = ~PORTS'(1);
    int sources[$];
    int budget[PORTS];

    for (int p = 1; p < PORTS; p++) begin
      sources.push_back(p);
      budget[p] = egress[p].limit[vc];
      dry_output(p, vc);
    end
    sources.shuffle();

    case_packets.delete();
    for (int p = 1; p < PORTS; p++)
      void'(schedule_packet(sources[p - 1], p, vc, 3, now + 1));
    wait_cycles(20);
    set_enables(port_enable_model & ~outputs);
    for (int p = 1; p < PORTS; p++)
      egress[p].set_budget(vc, budget[p], 0);
    wait_cycles(40);
    foreach (case_packets[i])
      if (case_packets[i].sent < case_packets[i].length || case_packets[i].delivered > 0)
        fail($sformatf("tx%0d VC %0d: waiting packet from rx%0d has %0d of %0d flits sent and %0d out, expected 0 out",
                       case_packets[i].destination, vc, case_packets[i].source, case_packets[i].sent,
                       case_packets[i].length, case_packets[i].delivered));

    // the output VCs must be free again, with their credits
    set_enables(port_enable_model | outputs);
    case_packets.delete();
    for (int p = 1; p < PORTS; p++)
      void'(schedule_packet(sources[p - 1], p, vc, 3, now));
    wait_case(200, $sformatf("packet on VC %0d after the drop heads of iteration 2", vc));
  endtask

  task automatic run_drain();
    int cases = 160;
    void'($value$plusargs("cases=%d", cases));

    // a packet on each VC from every input right after reset
    case_packets.delete();
    foreach (ingress[p])
      for (int vc = 0; vc < VCS; vc++)
        void'(schedule_packet(p, (p + 7 + 9 * vc) % PORTS, vc, 3, now));
    wait_case(600, "first packets after reset");

    for (int vc = 0; vc < VCS; vc++)
      second_iteration_drops(vc);

    for (int i = 0; i < cases && errors == 0; i++)
      drain_case($urandom_range(2, 6));
    $display("FIGURE drain_cases %0d", cases);
    drain(600);
  endtask

  // Outputs enabled again around stale packets
  //
  // A packet that waits inside the plane for an output when the output is disabled is drained, even if the output
  // is enabled again before the packet could leave. The stale packet waits either in its input's queue for its
  // column and VC, behind flits for a stalled output whose downstream returns no credit, or in the scheduler
  // behind a packet of another input that owns the output VC and holds back its tail. Both writes are done before
  // anything ahead of it can move. Packets whose heads arrive after the reply to the enabling write, which comes
  // after the write takes effect, are delivered, and so is everything for the other outputs.
  localparam int STALE_WAIT = 300;

  // One input's queue for a column and VC in the queued case. The ingress marks stale heads with one flag per
  // entry, set by a scan that reads the entries of one residue modulo 4 in each cycle, and it purges the rest of a
  // packet by a flag per queue. So we need stale heads in every entry, and a stale packet of 3 flits in every
  // queue, of every local port. The stale packets follow the stalled flits, and where entries are left a packet
  // for the neighbour output follows them. With n stalled flits the first stale head takes entry n - 2 of its VC,
  // because the two stalled flits that are launched at once free their entries before the later flits arrive.
  typedef struct {
    int source;
    int vc;
    int stalled_flits;
    int stale_count;
    int long_index;
    int stalled;
    int destination;
    int neighbour;
    int late_source;
  } stale_queue_t;

  // Outputs 14, 13 and 12 on VC 0 and 11, 10 and 9 on VC 1, or the same 16 ports higher in column 1. One of the
  // stale packets, at long_index, has 3 flits and the others 1.
  function automatic stale_queue_t stale_queue(int source, int vc, int column, int stalled_flits, int stale_count,
                                               int long_index);
    stale_queue_t row;
    row.source = source;
    row.vc = vc;
    row.stalled_flits = stalled_flits;
    row.stale_count = stale_count;
    row.long_index = long_index;
    row.stalled = 16 * column + 14 - 3 * vc;
    row.destination = row.stalled - 1;
    row.neighbour = stalled_flits + stale_count < INGRESS_CREDITS ? row.stalled - 2 : -1;
    row.late_source = (source + 8) % PORTS;
    return row;
  endfunction

  task automatic wait_sent(int port, int bound);
    int start = now;
    while (!ingress[port].idle() && now - start < bound)
      wait_cycles(1);
    if (!ingress[port].idle())
      fail($sformatf("rx%0d: adapter could not send its packets within %0d cycles", port, bound));
  endtask

  function automatic void show_stale(Packet stale[$]);
    int delivered = 0;
    int flits = 0;
    foreach (stale[i]) begin
      delivered += stale[i].delivered;
      flits += stale[i].length;
    end
    $display("%0d stale packets rx%0d to tx%0d on VC %0d: heads on rx in cycles %0d to %0d, %0d of %0d flits out",
             stale.size(), stale[0].source, stale[0].destination, stale[0].vc, stale[0].rx_cycle[0],
             stale[stale.size() - 1].rx_cycle[0], delivered, flits);
  endfunction

  task automatic disable_and_enable(logic [31:0] ports);
    int disabled;
    set_enables(port_enable_model & ~ports);
    disabled = now;
    set_enables(port_enable_model | ports);
    $display("ports %h disabled by cycle %0d and enabled again by cycle %0d, replies seen", ports, disabled, now);
  endtask

  // The first stalled flits take the row-buffer slots that the VC may hold in the column, and the rest stay in the
  // queue. The rows run side by side with one write to disable their outputs and one to enable them again.
  task automatic stale_in_queues(stale_queue_t rows[$]);
    bit taken[int];
    int stalled[$];
    int stalled_vc[$];
    logic [31:0] disabled = '0;
    Packet stale[$][$];

    foreach (rows[i]) begin
      int key = rows[i].stalled * VCS + rows[i].vc;
      if (!taken.exists(key)) begin
        taken[key] = 1'b1;
        stalled.push_back(rows[i].stalled);
        stalled_vc.push_back(rows[i].vc);
      end
      disabled[rows[i].destination] = 1'b1;
    end
    dry_outputs(stalled, stalled_vc);

    case_packets.delete();
    foreach (rows[i]) begin
      Packet packets[$];
      repeat (rows[i].stalled_flits)
        void'(schedule_packet(rows[i].source, rows[i].stalled, rows[i].vc, 1, now));
      for (int k = 0; k < rows[i].stale_count; k++) begin
        int length = k == rows[i].long_index ? 3 : 1;
        packets.push_back(schedule_packet(rows[i].source, rows[i].destination, rows[i].vc, length, now));
        void'(case_packets.pop_back());
      end
      stale.push_back(packets);
      if (rows[i].neighbour >= 0)
        void'(schedule_packet(rows[i].source, rows[i].neighbour, rows[i].vc, 1, now));
    end
    foreach (rows[i])
      wait_sent(rows[i].source, 100);
    wait_cycles(IDLE_LATENCY);

    disable_and_enable(disabled);
    foreach (rows[i]) begin
      void'(schedule_packet(rows[i].source, rows[i].destination, rows[i].vc, 1, now));
      void'(schedule_packet(rows[i].late_source, rows[i].destination, rows[i].vc, 3, now));
    end
    foreach (stalled[i])
      egress[stalled[i]].set_budget(stalled_vc[i], EGRESS_CREDIT_MAX, 0);
    wait_case(STALE_WAIT, "outputs enabled again with stale packets queued behind stalled outputs");
    wait_cycles(IDLE_LATENCY);
    foreach (stale[i])
      show_stale(stale[i]);
  endtask

  task automatic stale_behind_owner(int owner, int source, int destination, int late_source);
    Packet holder;
    Packet stale;
    int start;

    case_packets.delete();
    holder = schedule_packet(owner, destination, 1, 3, now);
    holder.earliest[2] = HELD_BACK;
    start = now;
    while (holder.delivered < 2 && now - start < 40)
      wait_cycles(1);
    if (holder.delivered < 2)
      fail($sformatf("tx%0d VC 1: head and body from rx%0d not out within 40 cycles", destination, owner));
    stale = schedule_packet(source, destination, 1, 1, now);
    void'(case_packets.pop_back());
    wait_sent(source, 40);
    wait_cycles(IDLE_LATENCY);

    disable_and_enable(32'(1) << destination);
    void'(schedule_packet(source, destination, 1, 1, now));
    void'(schedule_packet(late_source, destination, 1, 3, now));
    holder.earliest[2] = now;
    wait_case(STALE_WAIT, $sformatf("tx%0d enabled again with a packet of rx%0d behind the open packet of rx%0d",
                                    destination, source, owner));
    wait_cycles(IDLE_LATENCY);
    show_stale('{stale});
  endtask

  // Three inputs of each local port number, on different tiles and never port 0. On two of them the stale packets
  // fill both VCs behind the two stalled flits in the row buffer, with the 3-flit packet last on one input and
  // first on the other, so that between them every entry holds a head. On the third, four stale packets on each VC
  // wait behind 3 to 6 stalled flits. Each input sends its two VCs to different columns.
  task automatic stale_packets();
    stale_queue_t rows[$];
    for (int local_number = 0; local_number < 8; local_number++)
      for (int vc = 0; vc < VCS; vc++) begin
        int column = (local_number + vc) % 2;
        rows.push_back(stale_queue(port_at((local_number + 1) % 4, local_number), vc, column, 2, 14, 13));
        rows.push_back(stale_queue(port_at((local_number + 2) % 4, local_number), vc, 1 - column, 2, 14, 0));
        rows.push_back(stale_queue(port_at((local_number + 3) % 4, local_number), vc, 1 - column,
                                   3 + local_number % 4, 4, 3));
      end
    stale_in_queues(rows);
    stale_behind_owner(18, 27, 3, 9);
  endtask

  `include "xbar_tb_slots.svh"

  // Main sequence
  initial begin
    // rst_n falls just after time 0 instead of starting low. A start value that is already 0 gives no falling edge,
    // so the reset synchronizer would keep its power-up value until the first clock edge and could let the
    // partitions run on theirs for that edge.
    rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;

    board = new();
    foreach (ingress[p]) begin
      ingress[p] = new(p, board);
      egress[p] = new(p);
    end
    foreach (rx_valid[p]) begin
      rx_valid[p] = 1'b0;
      rx_flit[p] = '0;
      tx_credit[p] = 2'b00;
    end
    foreach (busy[p]) begin
      busy[p] = 0;
      busy_vc[p][0] = 0;
      busy_vc[p][1] = 0;
    end
    now = 0;
    errors = 0;
    rst_level = 1'b0;
    scan_mode = 1'b0;
    in_reset = 1'b1;
    garbage = 1'b0;
    check_first_transfer = 1'b0;
    late_adapters = '0;
    foreach (adapter_release[p])
      adapter_release[p] = 0;
    reset_low_cycle = 0;
    reset_release_cycle = 1 << 30;
    reset_end_cycle = 0;
    measuring = 1'b0;
    pulse_logging = 1'b0;
    port_enable_model = '1;
    scratch_model = '0;
    drops_model = 0;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    watchdog_cycles = test == "credit_edge" ? 80000 : 60000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));

    case (test)
      "slow_downstream": configure_slow_downstream();
      "port_enable": configure_port_enable();
      "drain": configure_drain();
      "reset": garbage = 1'b1;
      "credit_edge":
        foreach (egress[p])
          foreach (egress[p].limit[v])
            egress[p].set_budget(v, 0, 0);
      "workload": begin
        egress[30].advertise = '{12, 12};
        egress[30].delay = 2;
        egress[31].advertise = '{EGRESS_CREDIT_MAX, EGRESS_CREDIT_MAX};
      end
      default: ;
    endcase

    wait_cycles(10);
    rst_level = 1'b1;
    wait_reset_end();

    case (test)
      "workload": run_workload(1'b0);
      "single_vc": run_workload(1'b1);
      "idle_latency": run_idle_latency();
      "slow_downstream": run_slow_downstream();
      "port_enable": run_port_enable();
      "reenable_drain": begin
        stale_packets();
        drain(600);
      end
      "config": run_config();
      "reset": run_reset();
      "alloc_races": begin
        cancelled_heads();
        run_races(0, 2, 1'b1, "alloc_race_cases");
      end
      "credit_edge": begin
        crossed_responses(4, 12, 2, 3);
        crossed_responses(27, 19, 17, 30);
        kept_slots();
        for (int round = 0; round < 3; round++)
          other_vc_round(round);
        credit_ceiling(11);
        run_races(3, 1, 1'b0, "credit_edge_cases");
      end
      "fairness": run_fairness();
      "drain": run_drain();
      "arbitration": run_arbitration();
      default: fail($sformatf("unknown run %s", test));
    endcase

    $display("FIGURE cycles %0d", now);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test);
      $error("testbench checks failed");
    end
    $finish;
  end

endmodule
