// Configuration engine of the plane. We take one configuration packet at a time from tile 0,
// count its flits up to the tail and then check its length and address. A good packet is
// performed on the register bus and on the local ID, STATUS and SCRATCH registers, and a
// PORT_ENABLE read waits for the scheduler's answer. The reply goes back to tile 0 flit by flit,
// and cfgp_ready stays low from the tail of a packet until its reply is written or it is dropped.

module xbar_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfgp_valid,
  input  logic [45:0] cfgp_flit,
  output logic        cfgp_ready,
  output logic        cfgr_valid,
  output logic [45:0] cfgr_flit,
  input  logic        cfgr_ready,
  output logic        cfg_wr,
  output logic        cfg_rd,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_rvalid,
  input  logic [31:0] cfg_rdata
);

  localparam int REG_ID = 0;
  localparam int REG_PORT_ENABLE = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_SCRATCH = 3;
  localparam logic [31:0] ID_VALUE = 32'h5842_0001;
  localparam int FLIT_TAIL = 41;

  typedef enum logic [2:0] {
    COLLECT,
    CHECK,
    READ_WAIT,
    REPLY_HEAD,
    REPLY_TAIL
  } state_t;

  logic        reset_n;
  state_t      state;
  state_t      next_state;
  logic        flit_taken;
  logic [1:0]  flit_count;
  logic [7:0]  command_addr;
  logic        command_write;
  logic [15:0] command_tag;
  logic [31:0] write_data;
  logic [3:0]  register_select;
  logic        length_ok;
  logic        address_ok;
  logic        packet_ok;
  logic        access;
  logic        drop_event;
  logic [7:0]  drop_count;
  logic [31:0] scratch;
  logic [31:0] status_value;
  logic [31:0] read_data;
  logic        read_done;
  logic [31:0] read_value;
  logic [45:0] reply_head;
  logic [45:0] reply_tail;

  // We register the reset once more, as every partition does, so that the engine leaves reset
  // in the same cycle as the tiles and the scheduler.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Packet collection
  assign flit_taken = cfgp_valid && cfgp_ready;

  // Flit count saturates at 3, which stands for three or more
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flit_count <= 2'd0;
    end else if (state == CHECK) begin
      flit_count <= 2'd0;
    end else if (flit_taken && flit_count != 2'd3) begin
      flit_count <= flit_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_taken && flit_count == 2'd0) begin
      command_addr <= cfgp_flit[7:0];
      command_write <= cfgp_flit[8];
      command_tag <= cfgp_flit[31:16];
    end
    if (flit_taken && flit_count == 2'd1) begin
      write_data <= cfgp_flit[31:0];
    end
  end

  // Length and address check
  assign length_ok = command_write ? flit_count == 2'd2 : flit_count == 2'd1;
  assign address_ok = command_addr[7:2] == 6'd0;
  assign packet_ok = length_ok && address_ok;
  assign access = state == CHECK && packet_ok;
  assign register_select = 4'b0001 << command_addr[1:0];

  // Engine state
  always_comb begin
    next_state = state;
    unique case (state)
      COLLECT: begin
        if (flit_taken && cfgp_flit[FLIT_TAIL]) next_state = CHECK;
      end
      CHECK: begin
        if (!packet_ok) next_state = COLLECT;
        else if (!command_write && register_select[REG_PORT_ENABLE]) next_state = READ_WAIT;
        else next_state = REPLY_HEAD;
      end
      READ_WAIT: begin
        if (cfg_rvalid) next_state = REPLY_HEAD;
      end
      REPLY_HEAD: begin
        if (cfgr_ready) next_state = state_t'(command_write ? COLLECT : REPLY_TAIL);
      end
      REPLY_TAIL: begin
        if (cfgr_ready) next_state = COLLECT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= COLLECT;
      cfgp_ready <= 1'b0;
      cfgr_valid <= 1'b0;
    end else begin
      state <= next_state;
      cfgp_ready <= next_state == COLLECT;
      cfgr_valid <= next_state == REPLY_HEAD || next_state == REPLY_TAIL;
    end
  end

  // Register bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_wr <= 1'b0;
      cfg_rd <= 1'b0;
    end else begin
      cfg_wr <= access && command_write;
      cfg_rd <= access && !command_write;
    end
  end

  // Address and data come straight from the command registers, which hold until the next head.
  assign cfg_addr = command_addr;
  assign cfg_wdata = write_data;

  // Scratch register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scratch <= 32'd0;
    end else if (access && command_write && register_select[REG_SCRATCH]) begin
      scratch <= write_data;
    end
  end

  // Drop event and counter
  // drop_event is kept as a register output so that its net survives synthesis by name, because
  // the metal-only respin hangs a sticky drop flag on it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= state == CHECK && !packet_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_count <= 8'd0;
    end else if (drop_event && drop_count != 8'hff) begin
      drop_count <= drop_count + 8'd1;
    end
  end

  // Read mux
  // Each register is one AND-OR term, and STATUS bits 31:8 stay plain zeros, so that the respin
  // can OR its sticky flag into one bit with spare gates.
  assign status_value = {24'd0, drop_count};
  assign read_data = ({32{register_select[REG_ID]}} & ID_VALUE)
                   | ({32{register_select[REG_PORT_ENABLE]}} & cfg_rdata)
                   | ({32{register_select[REG_STATUS]}} & status_value)
                   | ({32{register_select[REG_SCRATCH]}} & scratch);
  assign read_done = (access && !command_write && !register_select[REG_PORT_ENABLE])
                   || (state == READ_WAIT && cfg_rvalid);

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_value <= read_data;
    end
  end

  // Reply flits: rsvd, cfg, tail, head, vc, check, then data
  assign reply_head = {3'd0, 1'b1, command_write, 1'b1, 1'b1, 7'd0, command_tag, 7'd0, command_write, command_addr};
  assign reply_tail = {3'd0, 1'b1, 1'b1, 1'b0, 1'b1, 7'd0, read_value};

  always_ff @(posedge clk) begin
    if (next_state == REPLY_HEAD) begin
      cfgr_flit <= reply_head;
    end else if (next_state == REPLY_TAIL) begin
      cfgr_flit <= reply_tail;
    end
  end

endmodule
