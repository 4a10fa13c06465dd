// Self-checking top-level testbench of mailbox_engine

// Wait on the falling edge until a condition of the models holds
`define WAIT_UNTIL(CONDITION, LIMIT, WHAT) \
  begin \
    int waited_cycles; \
    waited_cycles = 0; \
    while (!(CONDITION)) begin \
      @(negedge clk_core); \
      waited_cycles++; \
      if (waited_cycles > (LIMIT)) \
        bench_fail($sformatf("cycle %0d: timed out after %0d cycles waiting for %s", cycle, LIMIT, WHAT)); \
    end \
  end

module mailbox_engine_tb;
  import mailbox_tb_types::*;
  import bench_random_pkg::*;
  import mailbox_model_pkg::*;
  import coherence_agent_pkg::*;
  import host_cores_pkg::*;
  import stream_transport_pkg::*;
  import register_master_pkg::*;

  // Clocks, resets and scan
  logic clk_core = 1'b0;
  logic clk_cfg_en = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Register port
  logic cfg_awvalid = 1'b0;
  wire cfg_awready;
  logic [11:0] cfg_awaddr = '0;
  logic cfg_wvalid = 1'b0;
  wire cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  wire cfg_bvalid;
  logic cfg_bready = 1'b0;
  wire [1:0] cfg_bresp;
  logic cfg_arvalid = 1'b0;
  wire cfg_arready;
  logic [11:0] cfg_araddr = '0;
  wire cfg_rvalid;
  logic cfg_rready = 1'b0;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;

  // Coherent port
  wire coh_req_valid;
  wire [1:0] coh_req_opcode;
  wire [5:0] coh_req_tag;
  wire [45:6] coh_req_addr;
  logic coh_req_credit = 1'b0;
  logic coh_snp_valid = 1'b0;
  logic [1:0] coh_snp_opcode = '0;
  logic [7:0] coh_snp_tag = '0;
  logic [45:6] coh_snp_addr = '0;
  wire coh_snp_credit;
  logic coh_rsp_valid = 1'b0;
  logic [1:0] coh_rsp_opcode = '0;
  logic [5:0] coh_rsp_tag = '0;
  logic [511:0] coh_rsp_data = '0;
  wire coh_rsp_credit;
  wire coh_snprsp_valid;
  wire [1:0] coh_snprsp_opcode;
  wire [7:0] coh_snprsp_tag;
  wire [511:0] coh_snprsp_data;
  logic coh_snprsp_credit = 1'b0;
  wire coh_link_ready;
  logic coh_agent_ready = 1'b0;

  // Transport streams
  logic rx_tvalid = 1'b0;
  wire rx_tready;
  logic [511:0] rx_tdata = '0;
  logic [63:0] rx_tkeep = '0;
  logic rx_tlast = 1'b0;
  logic [7:0] rx_tdest = '0;
  wire tx_tvalid;
  logic tx_tready = 1'b0;
  wire [511:0] tx_tdata;
  wire [63:0] tx_tkeep;
  wire tx_tlast;
  wire [7:0] tx_tdest;

  mailbox_engine dut (
    .clk_core(clk_core),
    .clk_cfg_en(clk_cfg_en),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .coh_req_valid(coh_req_valid),
    .coh_req_opcode(coh_req_opcode),
    .coh_req_tag(coh_req_tag),
    .coh_req_addr(coh_req_addr),
    .coh_req_credit(coh_req_credit),
    .coh_snp_valid(coh_snp_valid),
    .coh_snp_opcode(coh_snp_opcode),
    .coh_snp_tag(coh_snp_tag),
    .coh_snp_addr(coh_snp_addr),
    .coh_snp_credit(coh_snp_credit),
    .coh_rsp_valid(coh_rsp_valid),
    .coh_rsp_opcode(coh_rsp_opcode),
    .coh_rsp_tag(coh_rsp_tag),
    .coh_rsp_data(coh_rsp_data),
    .coh_rsp_credit(coh_rsp_credit),
    .coh_snprsp_valid(coh_snprsp_valid),
    .coh_snprsp_opcode(coh_snprsp_opcode),
    .coh_snprsp_tag(coh_snprsp_tag),
    .coh_snprsp_data(coh_snprsp_data),
    .coh_snprsp_credit(coh_snprsp_credit),
    .coh_link_ready(coh_link_ready),
    .coh_agent_ready(coh_agent_ready),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .rx_tdata(rx_tdata),
    .rx_tkeep(rx_tkeep),
    .rx_tlast(rx_tlast),
    .rx_tdest(rx_tdest),
    .tx_tvalid(tx_tvalid),
    .tx_tready(tx_tready),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tlast(tx_tlast),
    .tx_tdest(tx_tdest)
  );

  // Bench state
  bench_random random;
  mailbox_model model;
  coherence_agent agent;
  host_cores cores;
  stream_transport transport;
  register_master master;
  bit objects_ready = 1'b0;

  real period_ns = 1.176;
  longint cycle = 0;
  longint cycle_limit = 400000;
  bit core_reset_pin = 1'b0;
  bit cfg_reset_pin = 1'b0;
  int core_reset_age = 0;
  int cfg_reset_age = 0;
  bit last_edge_cfg = 1'b0;
  register_outputs_t last_register_outputs;
  bit register_outputs_valid = 1'b0;
  longint link_ready_rise = -1;
  bit last_link_ready = 1'b0;
  longint occupancy_sum = 0;
  bit disturbing = 1'b0;
  longint core_fall_cycle = -100;
  longint own_sent = 0;
  longint read_sent = 0;
  longint own_behind_readbacks = 0;
  longint read_behind_readbacks = 0;

  // Commands raced against a request beat, and the cycles within which a
  // lowered hold limit must drop a held beat
  localparam bit [2:0] COMMANDS_RACED[2] = '{COMMAND_CONNECTION_WRITE, COMMAND_CONNECTION_INVALIDATE};
  localparam int HOLD_DROP_BOUND = 48;

  // Commands cut by rst_cfg_n
  localparam bit [2:0] COMMANDS_CUT[4] = '{COMMAND_CONNECTION_READ, COMMAND_CONNECTION_WRITE,
                                          COMMAND_CONNECTION_INVALIDATE, COMMAND_RECORD_WRITE};

  // Clock from the plusarg, and the clk_cfg phase
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Cycle loop: sample the engine's outputs of the cycle that ends at this
  // edge, step every model, drive the inputs of the next cycle.
  always @(posedge clk_core) begin
    coherent_outputs_t coherent;
    coherent_inputs_t coherent_drive;
    stream_outputs_t stream;
    stream_inputs_t stream_drive;
    register_outputs_t registers;
    register_inputs_t register_drive;
    bit cfg_edge;
    bit core_judged;
    bit cfg_judged;
    bit core_active;
    bit core_settled;

    coherent = '0;
    coherent_drive = '0;
    stream = '0;
    stream_drive = '0;
    cycle++;
    cfg_edge = clk_cfg_en;
    clk_cfg_en <= ~clk_cfg_en;

    if (core_reset_pin)
      core_reset_age = 0;
    else
      core_reset_age++;
    if (cfg_reset_pin)
      cfg_reset_age = 0;
    else
      cfg_reset_age++;

    // Outputs are judged once the reset of their domain has acted
    core_judged = objects_ready && (core_reset_pin || core_reset_age > RESET_REACH_CYCLES) &&
                  !(cycle < 2 * RESET_REACH_CYCLES);
    cfg_judged = objects_ready && (cfg_reset_pin || cfg_reset_age > 2 * RESET_REACH_CYCLES) &&
                 !(cycle < 4 * RESET_REACH_CYCLES);
    // A pulse on rst_core_n shorter than the synchronizer leaves the engine
    // running for a few cycles after the models have dropped their state.
    core_settled = cycle > core_fall_cycle + RESET_REACH_CYCLES;
    core_active = core_judged && core_reset_pin && core_settled;

    if (core_judged)
      check_known_core();
    if (cfg_judged)
      check_known_cfg();

    // Quiet ports while a domain is in reset
    if (core_judged && !core_reset_pin) begin
      if (rx_tready || tx_tvalid || coh_req_valid || coh_snp_credit || coh_rsp_credit || coh_snprsp_valid ||
          coh_link_ready)
        bench_fail($sformatf("cycle %0d: a core-domain port is active while rst_core_n is low", cycle));
    end
    if (cfg_judged && !cfg_reset_pin) begin
      if (cfg_awready || cfg_wready || cfg_bvalid || cfg_arready || cfg_rvalid)
        bench_fail($sformatf("cycle %0d: a register port output is active while rst_cfg_n is low", cycle));
    end

    // Register port outputs move only on clk_cfg edges
    registers.awready = cfg_awready;
    registers.wready = cfg_wready;
    registers.bvalid = cfg_bvalid;
    registers.bresp = cfg_bresp;
    registers.arready = cfg_arready;
    registers.rvalid = cfg_rvalid;
    registers.rdata = cfg_rdata;
    registers.rresp = cfg_rresp;
    if (cfg_judged && register_outputs_valid && !last_edge_cfg && registers != last_register_outputs)
      bench_fail($sformatf("cycle %0d: register port outputs changed between clk_cfg edges", cycle));
    last_register_outputs = registers;
    register_outputs_valid = cfg_judged;
    last_edge_cfg = cfg_edge;

    if (core_judged) begin
      if (coh_link_ready && !last_link_ready)
        link_ready_rise = cycle;
      last_link_ready = coh_link_ready;
      if (rx_tready && !model.ready && core_settled)
        bench_fail($sformatf("cycle %0d: rx_tready high before start-up has read every line", cycle));
    end

    if (core_active) begin
      coherent.req_valid = coh_req_valid;
      coherent.req_opcode = coh_req_opcode;
      coherent.req_tag = coh_req_tag;
      coherent.req_addr = coh_req_addr;
      coherent.snp_credit = coh_snp_credit;
      coherent.rsp_credit = coh_rsp_credit;
      coherent.snprsp_valid = coh_snprsp_valid;
      coherent.snprsp_opcode = coh_snprsp_opcode;
      coherent.snprsp_tag = coh_snprsp_tag;
      coherent.snprsp_data = coh_snprsp_data;
      coherent.link_ready = coh_link_ready;
      count_request_kinds();
      stream.rx_tready = rx_tready;
      stream.tx_tvalid = tx_tvalid;
      stream.tx_tdata = tx_tdata;
      stream.tx_tkeep = tx_tkeep;
      stream.tx_tlast = tx_tlast;
      stream.tx_tdest = tx_tdest;
      cores.step(cycle);
      coherent_drive = agent.step(cycle, coherent);
      stream_drive = transport.step(cycle, stream, 1'b0);
      model.tick(cycle, agent.engine_has_snoop_response_credit());
    end else if (objects_ready) begin
      coherent_drive = agent.step(cycle, coherent);
      stream_drive = transport.step(cycle, stream, 1'b1);
    end

    if (objects_ready) begin
      coh_req_credit <= coherent_drive.req_credit;
      coh_snp_valid <= coherent_drive.snp_valid;
      coh_snp_opcode <= coherent_drive.snp_opcode;
      coh_snp_tag <= coherent_drive.snp_tag;
      coh_snp_addr <= coherent_drive.snp_addr;
      coh_rsp_valid <= coherent_drive.rsp_valid;
      coh_rsp_opcode <= coherent_drive.rsp_opcode;
      coh_rsp_tag <= coherent_drive.rsp_tag;
      coh_rsp_data <= coherent_drive.rsp_data;
      coh_snprsp_credit <= coherent_drive.snprsp_credit;
      coh_agent_ready <= coherent_drive.agent_ready;
      rx_tvalid <= stream_drive.rx_tvalid;
      rx_tdata <= stream_drive.rx_tdata;
      rx_tkeep <= stream_drive.rx_tkeep;
      rx_tlast <= stream_drive.rx_tlast;
      rx_tdest <= stream_drive.rx_tdest;
      tx_tready <= stream_drive.tx_tready;
    end

    // Register master, on clk_cfg edges only
    if (objects_ready && cfg_edge) begin
      if (cfg_reset_pin && cfg_judged) begin
        register_drive = master.step(cycle, registers, random.chance(master.response_ready_percent));
      end else begin
        master.abort();
        register_drive = master.drive;
      end
      cfg_awvalid <= register_drive.awvalid;
      cfg_awaddr <= register_drive.awaddr;
      cfg_wvalid <= register_drive.wvalid;
      cfg_wdata <= register_drive.wdata;
      cfg_wstrb <= register_drive.wstrb;
      cfg_bready <= register_drive.bready;
      cfg_arvalid <= register_drive.arvalid;
      cfg_araddr <= register_drive.araddr;
      cfg_rready <= register_drive.rready;
    end

    if (objects_ready && transport.window_open)
      occupancy_sum += model.tags_outstanding;

    if (cycle > cycle_limit)
      bench_fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
  end

  // Requests at the port by kind, also counted while eight or more response
  // lines wait for their read-back
  function automatic void count_request_kinds();
    int waiting;
    if (!coh_req_valid)
      return;
    waiting = 0;
    for (int c = 0; c < 128; c++)
      waiting += model.readback[c].due;
    if (coh_req_opcode == OP_OWN) begin
      own_sent++;
      own_behind_readbacks += waiting >= 8;
    end else begin
      read_sent++;
      read_behind_readbacks += waiting >= 8;
    end
  endfunction

  // Unknown control outputs. These bite in a four-state simulator only.
  function automatic void check_known_core();
    if ($isunknown({coh_req_valid, coh_snp_credit, coh_rsp_credit, coh_snprsp_valid, coh_link_ready, rx_tready,
                    tx_tvalid, scan_out}))
      bench_fail($sformatf("cycle %0d: unknown control output on the coherent port or streams", cycle));
    if (coh_req_valid && $isunknown({coh_req_opcode, coh_req_tag, coh_req_addr}))
      bench_fail($sformatf("cycle %0d: unknown request fields", cycle));
    if (coh_snprsp_valid && $isunknown({coh_snprsp_opcode, coh_snprsp_tag, coh_snprsp_data}))
      bench_fail($sformatf("cycle %0d: unknown snoop response fields", cycle));
    if (tx_tvalid && $isunknown({tx_tdata, tx_tkeep, tx_tlast, tx_tdest}))
      bench_fail($sformatf("cycle %0d: unknown tx beat", cycle));
  endfunction

  function automatic void check_known_cfg();
    if ($isunknown({cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid}))
      bench_fail($sformatf("cycle %0d: unknown register port control output", cycle));
    if ((cfg_bvalid && $isunknown(cfg_bresp)) || (cfg_rvalid && $isunknown({cfg_rdata, cfg_rresp})))
      bench_fail($sformatf("cycle %0d: unknown register port response", cycle));
  endfunction

  // Test steps run on the falling edge, between the model steps

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic register_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                 output bit [31:0] read_data, output bit [1:0] response);
    int id;
    int waited;
    if (write && {address[11:2], 2'b00} == REG_TABLE_COMMAND)
      model.command_issued(data[2:0]);
    id = write ? master.write(address, data, strobe) : master.read(address);
    waited = 0;
    while (!master.done.exists(id)) begin
      @(negedge clk_core);
      waited++;
      if (waited > 400)
        bench_fail($sformatf("cycle %0d: register access to %03h did not finish", cycle, address));
    end
    response = master.result_response[id];
    read_data = master.result_data.exists(id) ? master.result_data[id] : 32'd0;
  endtask

  // A write checked against the model's response
  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [31:0] ignored;
    bit [1:0] response;
    bit [1:0] expected;
    string note;
    register_access(1, address, data, strobe, ignored, response);
    expected = model.register_write(cycle, address, data, strobe, response);
    note = ({address[11:2], 2'b00} == REG_TABLE_COMMAND && model.command_note != "") ? {": ", model.command_note} : "";
    if (response != expected)
      bench_fail($sformatf("cycle %0d: write of %08h to %03h answered %b, expected %b%s", cycle, data, address,
                           response, expected, note));
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] value, output bit [1:0] response);
    register_access(0, address, 0, 0, value, response);
  endtask

  // A read checked against the model, for a quiet engine
  task automatic check_register(bit [11:0] address);
    bit [31:0] value;
    bit [1:0] response;
    bit [31:0] expected;
    bit [31:0] mask;
    bit [1:0] expected_response;
    longint low;
    longint high;
    read_register(address, value, response);
    model.expected_read(address, agent.link_up, expected, mask, expected_response, low, high);
    if (response != expected_response)
      bench_fail($sformatf("cycle %0d: read of %03h answered %b, expected %b", cycle, address, response,
                           expected_response));
    if ((value & mask) != (expected & mask))
      bench_fail($sformatf("cycle %0d: register %03h reads %08h, expected %08h (mask %08h)", cycle, address, value,
                           expected, mask));
    if (low >= 0 && (longint'(value) < low || longint'(value) > high))
      bench_fail($sformatf("cycle %0d: register %03h reads %0d, expected %0d to %0d", cycle, address, value, low,
                           high));
  endtask

  task automatic check_counters();
    for (int k = 0; k < COUNTERS; k++)
      check_register(REG_REQUESTS + 12'(4 * k));
    for (int k = 0; k < 8; k++)
      check_register(REG_CONN_VALID0 + 12'(4 * k));
  endtask

  task automatic check_status_field(int bit_index, bit expected, string what);
    bit [31:0] value;
    bit [1:0] response;
    read_register(REG_STATUS, value, response);
    if (response != RESP_OKAY || value[bit_index] != expected)
      bench_fail($sformatf("cycle %0d: STATUS reads %08h (%b), expected %s = %0d", cycle, value, response, what,
                           expected));
  endtask

  // Resets at the pins. The models drop their link state with rst_core_n.
  task automatic core_reset_begin();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_reset_pin = 1'b0;
    core_fall_cycle = cycle;
    model.core_reset_assert(cycle);
    agent.link_reset_assert();
    transport.abandon_all();
    cores.abandon_all();
  endtask

  task automatic core_reset_end();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_reset_pin = 1'b1;
    agent.link_reset_release();
    model.core_reset_release(cycle);
  endtask

  task automatic cfg_reset_begin();
    @(negedge clk_core);
    cfg_reset_fall();
  endtask

  function automatic void cfg_reset_fall();
    rst_cfg_n = 1'b0;
    cfg_reset_pin = 1'b0;
    model.cfg_reset_assert(cycle);
  endfunction

  task automatic cfg_reset_end();
    @(negedge clk_core);
    rst_cfg_n = 1'b1;
    cfg_reset_pin = 1'b1;
    model.cfg_reset_release(cycle);
  endtask

  // Bring-up: resets, link, window, enable, start-up reads. The agent
  // raises its ready level after the engine leaves reset, or before it.
  task automatic bring_up(bit [31:0] window_value, bit agent_first = 0, bit disturb = 0);
    bit [31:0] value;
    bit [1:0] response;
    int waited;
    wait_cycles(12);
    cfg_reset_end();
    if (agent_first)
      agent.set_agent_ready(1);
    wait_cycles(3);
    core_reset_end();
    wait_cycles(20);
    agent.set_agent_ready(1);
    write_register(REG_WINDOW_BASE, window_value);
    check_register(REG_WINDOW_BASE);

    // A table command before start-up is refused
    write_register(REG_TABLE_INDEX, 1);
    write_register(REG_TABLE_COMMAND, COMMAND_CONNECTION_WRITE);
    check_status_field(5, 1, "last command refused");

    write_register(REG_CONTROL, 1);
    if (disturb)
      disturb_startup();
    waited = 0;
    value = 0;
    while (!value[1]) begin
      read_register(REG_STATUS, value, response);
      waited++;
      if (waited > 1000)
        bench_fail("STATUS.ready never rose after enable");
    end
    if (!model.ready)
      bench_fail($sformatf("cycle %0d: STATUS.ready rose with %0d start-up reads outstanding", cycle,
                           model.startup_remaining));
    if (!value[0] || !value[2] || value[3])
      bench_fail($sformatf("cycle %0d: STATUS reads %08h after start-up", cycle, value));
    check_startup_time();
  endtask

  // Snoops and core writes that meet the start-up reads. Only response
  // lines are invalidated, so that every line ends S, and most of those
  // invalidations go to a line whose start-up read is outstanding.
  task automatic disturb_startup();
    disturbing = 1;
    fork
      begin
        for (int k = 0; k < 40; k++) begin
          int line;
          wait_cycles(random.range(10, 40));
          line = random.below(256);
          if (k % 2 == 0) begin
            line = 128 + random.below(128);
            for (int c = 0; c < 128; c++)
              if (model.readback[c].outstanding)
                line = 128 + c;
            agent.inject_snoop(cycle, line, SNOOP_INVALIDATE, 0);
          end else begin
            agent.inject_snoop(cycle, line, random.chance(50) ? SNOOP_DATA : SNOOP_CURRENT, 0);
          end
          if (k % 4 == 0)
            agent.core_write(128 + random.below(128), random.line(), ~64'hF);
        end
        disturbing = 0;
      end
    join_none
  endtask

  // The specification gives about 1,100 cycles. We fail only at twice
  // that, which still catches reads that do not overlap.
  function automatic void check_startup_time();
    longint took;
    took = model.startup_finished - model.startup_began;
    $display("cycle %0d: engine ready, start-up reads took %0d cycles", cycle, took);
    if (took > 2 * STARTUP_CYCLES)
      bench_fail($sformatf("start-up took %0d cycles, about %0d expected", took, STARTUP_CYCLES));
  endfunction

  // Writes only the table registers that change, to keep set-up short
  task automatic set_table(int index, bit [127:0] entry);
    if (model.table_index[7:0] != index[7:0])
      write_register(REG_TABLE_INDEX, index);
    for (int k = 0; k < 4; k++)
      if (model.table_data[k] != entry[32*k +: 32] || model.table_data_mask[k] != '1)
        write_register(REG_TABLE_DATA0 + 12'(4 * k), entry[32*k +: 32]);
  endtask

  task automatic program_connection(int connection, int core, bit [95:0] client_word);
    set_table(connection, {client_word, 25'd0, core[6:0]});
    write_register(REG_TABLE_COMMAND, COMMAND_CONNECTION_WRITE);
    if (model.refused)
      bench_fail($sformatf("cycle %0d: connection %0d could not be programmed", cycle, connection));
    transport.bind_connection(connection, core);
  endtask

  // Connection k is bound to a scattered core, so that connection and core
  // numbers differ in the header.
  function automatic int core_for(int connection);
    return (connection * 37 + 11) % 128;
  endfunction

  // Client words share their upper bits in groups of eight connections
  task automatic program_connections(int count);
    bit [63:0] upper;
    upper = random.next();
    for (int k = 0; k < count; k++) begin
      if (k % 8 == 0)
        upper = random.next();
      program_connection(k, core_for(k), {upper, random.next() & 64'h0000_0000_FFFF_FFFF});
    end
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!(model.quiet() && agent.idle() && transport.idle() && !any_core_busy())) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("cycle %0d: engine not quiet after %0d cycles: %s, agent idle %0d, cores busy %0d, %s",
                             cycle, limit, model.busy_text(), agent.idle(), any_core_busy(), transport.busy_text()));
    end
    wait_cycles(16);
  endtask

  function automatic bit any_core_busy();
    for (int c = 0; c < 128; c++)
      if (cores.busy(c) && !cores.deaf[c])
        return 1;
    return 0;
  endfunction

  // Closing checks of every run
  task automatic finish_run();
    wait_quiet(20000);
    check_counters();
    check_register(REG_STATUS);
    check_register(REG_HOLD_FLAG);
    if (agent.snoop_credits != ENGINE_SNOOP_CREDITS || agent.response_credits != ENGINE_RESPONSE_CREDITS)
      bench_fail($sformatf("cycle %0d: agent holds %0d snoop and %0d response credits when quiet, expected %0d and %0d",
                           cycle, agent.snoop_credits, agent.response_credits, ENGINE_SNOOP_CREDITS,
                           ENGINE_RESPONSE_CREDITS));
    if (model.worst_snoop_latency == 0)
      bench_fail("no data response was measured, so the snoop latency figure cannot be given");
    $display("summary: %0d requests, %0d forwarded, %0d dropped, %0d snoops, %0d grants with data, most tags out %0d",
             agent.requests_seen, model.forwarded_total, model.dropped_total, agent.snoops_sent,
             model.grants_with_data, model.tags_outstanding_max);
    $display("races: same cycle %0d, snoop first %0d, grant first %0d, merged poll %0d, response line %0d, invalidate during read %0d",
             model.race_same_cycle, model.race_snoop_first, model.race_grant_first, model.race_merged_poll,
             model.race_response_same_cycle, model.invalidate_during_read);
    if (model.round_trip_count > 0)
      $display("requests wait %0.1f cycles for their grant on average; in %0d cycles a grant waited for a credit",
               real'(model.round_trip_total) / real'(model.round_trip_count), agent.grant_credit_waits);
    $display("longest wait for a read-back: %0d cycles (line %0d)", model.worst_readback_wait,
             model.worst_readback_line);
    $display("read-back picker: %0d waits, worst %0d other read-backs and %0d cycles", model.readback_windows,
             model.worst_readback_picks, model.worst_readback_cycles);
    $display("transmit picker: %0d waits, worst %0d other lines and %0d cycles", model.transmit_windows,
             model.worst_transmit_picks, model.worst_transmit_cycles);
    $display("FIGURE snoop_latency_cycles %0d", model.worst_snoop_latency);
    report_request_latency();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Request beat to its own at the coherent port. The line buffer write
  // that comes between them is inside the engine, where the bench does not
  // look, and the own is the first sign of it at the ports.
  function automatic void report_request_latency();
    int latencies[$];
    int count;
    latencies = model.request_latencies;
    count = latencies.size();
    if (count == 0)
      bench_fail("no request beat reached the coherent port as an own, so the request latency cannot be given");
    latencies.sort();
    $display("request beat to own: %0d requests, worst %0d, median %0d cycles, %0d held or queued behind a hold left out",
             count, latencies[count - 1], latencies[(count - 1) / 2], model.request_beats_waited);
    $display("FIGURE request_own_cycles %0d", latencies[count - 1]);
    $display("FIGURE request_own_median_cycles %0d", latencies[(count - 1) / 2]);
  endfunction

  // Requests from the transport to every core with a connection
  task automatic start_traffic();
    transport.generate_requests = 1;
  endtask

  task automatic stop_traffic();
    transport.generate_requests = 0;
  endtask

  // Tests

  // Waits for a request beyond the given count and for the core's poll of it
  task automatic wait_until_core_saw(int core, int stamps_before, int limit);
    int waited;
    waited = 0;
    while (model.stamp_count[core] <= stamps_before || cores.handled[core] != model.stamp_count[core]) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("cycle %0d: core %0d never saw its request", cycle, core));
    end
  endtask

  // Answered snoops of one line, oldest first, from a given arrival cycle
  function automatic int answer_index(int line, longint from_cycle, int nth);
    int seen;
    seen = 0;
    foreach (model.answered[k])
      if (model.answered[k].line == line[7:0] && model.answered[k].arrival >= from_cycle) begin
        if (seen == nth)
          return k;
        seen++;
      end
    return -1;
  endfunction

  function automatic snoop_record_t answer_of(int line, longint from_cycle, int nth, string what);
    int index;
    index = answer_index(line, from_cycle, nth);
    if (index < 0)
      bench_fail($sformatf("cycle %0d: no answer to %s", cycle, what));
    return model.answered[index];
  endfunction

  // The latest answer for a line
  task automatic expect_answer(int line, bit [1:0] snoop, bit [1:0] answer, string what);
    int index;
    index = -1;
    foreach (model.answered[k])
      if (model.answered[k].line == line[7:0])
        index = k;
    if (index < 0)
      bench_fail($sformatf("cycle %0d: no answer to %s", cycle, what));
    if (model.answered[index].snoop != snoop || model.answered[index].answer != answer)
      bench_fail($sformatf("cycle %0d: %s: snoop %b answered %b, expected snoop %b answered %b", cycle, what,
                           model.answered[index].snoop, model.answered[index].answer, snoop, answer));
  endtask

  // One answer, its kind and its cycle counted from the snoop's arrival
  task automatic check_answer(snoop_record_t record, bit [1:0] answer, int latency, string what);
    if (record.answer != answer)
      bench_fail($sformatf("cycle %0d: %s answered %b, expected %b", cycle, what, record.answer, answer));
    if (latency > 0 && record.answered - record.arrival != latency)
      bench_fail($sformatf("cycle %0d: %s answered in cycle %0d, expected cycle %0d", cycle, what,
                           record.answered - record.arrival, latency));
  endtask

  function automatic int busy_tag_of(int line);
    for (int t = 0; t < 64; t++)
      if (model.tag_busy[t] && model.tag_line[t] == line[7:0])
        return t;
    return -1;
  endfunction

  // Sustained traffic to all 128 cores under the transport rule. The steady
  // window gives the throughput figure and the activity for power.
  task automatic test_workload();
    real per_line;
    bring_up(32'h0004_2A6C);
    program_connections(128);
    for (int k = 128; k < 160; k++)
      program_connection(k, (k - 128) * 4, {random.next(), random.next()});
    transport.ready_percent = 95;
    start_traffic();
    wait_cycles(3000);
    transport.open_window(cycle);
    wait_cycles(12000);
    transport.close_window(cycle);
    stop_traffic();
    if (transport.window_lines == 0)
      bench_fail("no line moved in the steady window");
    per_line = real'(transport.window_end - transport.window_start) / real'(transport.window_lines);
    $display("steady window: cycles %0d to %0d, %0d lines, %0.1f tags waiting for grants on average",
             transport.window_start, transport.window_end, transport.window_lines,
             real'(occupancy_sum) / real'(transport.window_end - transport.window_start));
    $display("FIGURE cycles_per_line %0.2f", per_line);
    $display("FIGURE window_start_ns %0d", longint'(real'(transport.window_start) * period_ns));
    $display("FIGURE window_end_ns %0d", longint'(real'(transport.window_end) * period_ns));
  endtask

  // rst_core_n alone in mid-traffic, with a credit, a snoop and a request
  // beat waiting for the first cycle after it. Core 11 (connection 0) is
  // writing its response when the link resets, and core 48 (connection 1)
  // has not yet seen its last request. Numbering must go on from the
  // request lines, and no response from before the reset may leave.
  task automatic test_reset_core();
    longint released;
    int forwarded_before;
    bit [15:0] answered_number;
    bit [15:0] unseen_number;
    int baseline;
    bring_up(32'h0000_1F00);
    program_connections(128);
    cores.split_percent = 20;
    transport.core_allowed[11] = 0;
    transport.core_allowed[48] = 0;
    start_traffic();
    wait_cycles(1000);

    // Core 11: request 1 to its forward, request 2 answered with the body only
    transport.send_request(0);
    `WAIT_UNTIL(!transport.core_busy[11], 2000, "forward of the first request of core 11")
    cores.split_next[11] = 1;
    cores.hold_second_store[11] = 1;
    transport.send_request(0);
    `WAIT_UNTIL(cores.second_store_due[11], 2000, "body store of core 11")
    cores.deaf[11] = 1;
    answered_number = model.last_stamped[11];

    // Core 48: request 1 to its forward, request 2 left unseen in the engine
    transport.send_request(1);
    `WAIT_UNTIL(!transport.core_busy[48], 2000, "forward of the first request of core 48")
    cores.polling[48] = 0;
    transport.send_request(1);
    `WAIT_UNTIL(model.state[48] == LINE_M && !model.merge_active[48], 2000, "grant of the second request of core 48")
    unseen_number = model.last_stamped[48];
    if (agent.core_copy[48][15:0] != unseen_number - 16'd1)
      bench_fail("core 48 does not hold its first request");
    wait_cycles(1000);
    if (model.forwarded_total < 100)
      bench_fail("too little traffic before the reset");

    core_reset_begin();
    stop_traffic();
    wait_cycles(12);
    check_status_field(3, 1, "core domain in reset");
    check_status_field(0, 0, "running");
    check_status_field(1, 0, "ready");
    write_register(REG_TABLE_INDEX, 2);
    write_register(REG_TABLE_COMMAND, COMMAND_CONNECTION_READ);
    check_register(REG_CONTROL);
    check_register(REG_WINDOW_BASE);
    transport.send_raw(5);

    // The agent stays ready across the reset, so it is up before the engine
    core_reset_end();
    released = cycle;
    agent.inject_snoop(cycle, 3, SNOOP_DATA, 0);
    agent.inject_snoop(cycle, 100, SNOOP_INVALIDATE, 0);
    `WAIT_UNTIL(agent.link_up, 40, "coh_link_ready after the reset")
    wait_cycles(4);
    if (link_ready_rise < released || agent.first_credit_cycle != link_ready_rise + 1)
      bench_fail($sformatf("first request credit in cycle %0d, link ready rose in cycle %0d",
                           agent.first_credit_cycle, link_ready_rise));
    `WAIT_UNTIL(model.ready, 3000, "start-up after the reset")
    check_startup_time();
    wait_quiet(3000);
    if (model.counters[COUNT_UNPROGRAMMED_DROPS] != 1 || model.counters[COUNT_SNOOPS] != 2)
      bench_fail("the beat or the snoops waiting across the reset were not seen by the model");
    check_counters();
    check_register(REG_STATUS);
    forwarded_before = model.forwarded_total;
    program_connections(128);

    // Core 11 gets the number after the one it answered, and the end of its
    // old answer is dropped
    transport.send_request(0);
    wait_until_core_saw(11, model.stamp_count[11], 2000);
    if (model.last_stamped[11] != answered_number + 16'd1)
      bench_fail($sformatf("core 11 got sequence %04h after the reset, expected %04h", model.last_stamped[11],
                           answered_number + 16'd1));
    baseline = model.drops_for_core[11];
    cores.hold_second_store[11] = 0;
    `WAIT_UNTIL(model.drops_for_core[11] > baseline, 2000, "drop of the answer finished after the reset")
    if (model.last_drop_reason[11] != "sequence differs from the request record")
      bench_fail($sformatf("old answer of core 11 dropped for '%s'", model.last_drop_reason[11]));
    cores.answer_late(cycle, 11, model.last_stamped[11], 8'd0);
    `WAIT_UNTIL(!transport.core_busy[11], 2000, "forward of the first answer after the reset")
    cores.deaf[11] = 0;

    // Core 48 gets the number that it never saw
    cores.polling[48] = 1;
    transport.send_request(1);
    wait_until_core_saw(48, model.stamp_count[48], 2000);
    if (model.last_stamped[48] != unseen_number)
      bench_fail($sformatf("core 48 got sequence %04h after the reset, expected %04h", model.last_stamped[48],
                           unseen_number));
    wait_quiet(3000);
    if (model.forwards_for_core[11] != 1 || model.forwards_for_core[48] != 1)
      bench_fail("cores 11 and 48 were not each answered once after the reset");

    transport.core_allowed[11] = 1;
    transport.core_allowed[48] = 1;
    start_traffic();
    wait_cycles(3000);
    stop_traffic();
    if (model.forwarded_total < forwarded_before + 100)
      bench_fail("traffic did not resume after the reset");
  endtask

  // rst_cfg_n alone in mid-traffic, with an access in the first clk_cfg
  // cycle after it
  task automatic test_reset_cfg();
    bit [31:0] value;
    bit [1:0] response;
    int responses_before;
    bring_up(32'h0123_4567);
    program_connections(96);
    write_register(REG_HOLD_LIMIT, 32'h0000_0800);
    start_traffic();
    wait_cycles(2500);

    void'(master.read(REG_REQUESTS));
    cfg_reset_begin();
    responses_before = model.forwarded_total;
    wait_cycles(20);
    cfg_reset_end();
    read_register(REG_STATUS, value, response);
    if (response != RESP_OKAY || !value[0] || !value[1] || value[3])
      bench_fail($sformatf("cycle %0d: first access after rst_cfg_n read STATUS %08h (%b)", cycle, value, response));
    check_register(REG_CONTROL);
    check_register(REG_WINDOW_BASE);
    check_register(REG_HOLD_LIMIT);
    check_register(REG_TABLE_INDEX);
    for (int k = 0; k < 4; k++)
      check_register(REG_TABLE_DATA0 + 12'(4 * k));
    if (model.forwarded_total <= responses_before)
      bench_fail("traffic stopped during rst_cfg_n");

    // The window cannot move under held lines
    write_register(REG_WINDOW_BASE, 32'h0765_4321);
    check_register(REG_WINDOW_BASE);
    write_register(REG_CONTROL, 1);
    check_register(REG_CONTROL);
    check_status_field(0, 1, "running");

    // Strobes, address decoding, unmapped addresses, with cfg_bready and
    // cfg_rready held low at random
    master.response_ready_percent = 50;
    write_register(REG_TABLE_DATA0 + 12'h4, 32'h1122_3344);
    write_register(REG_TABLE_DATA0 + 12'h4, 32'hAABB_CCDD, 4'b0101);
    check_register(REG_TABLE_DATA0 + 12'h4);
    write_register(REG_HOLD_LIMIT, 32'h0000_1234, 4'b0001);
    check_register(REG_HOLD_LIMIT);
    check_register(REG_HOLD_LIMIT + 12'h2);
    check_register(12'h018);
    check_register(12'h028);
    check_register(12'h080);
    check_register(12'hFFC);
    write_register(12'h01C, 32'hFFFF_FFFF);
    write_register(12'h0F0, 32'h1);

    // Images of mapped registers at 0x100 and above, one per high address
    // bit. Writes get SLVERR and change nothing, and reads return zero.
    for (int b = 8; b < 12; b++) begin
      bit [11:0] image;
      image = 12'(1 << b);
      write_register(image | REG_HOLD_LIMIT, 32'h0000_0ACE ^ b);
      write_register(image | REG_TABLE_INDEX, 32'h0000_0033 ^ b);
      write_register(image | (REG_TABLE_DATA0 + 12'h8), 32'h5EED_0000 ^ b);
      write_register(image | REG_CONTROL, 32'h0);
      check_register(image | REG_STATUS);
      check_register(image | REG_WINDOW_BASE);
      check_register(image | REG_HOLD_LIMIT);
      check_register(image | REG_REQUESTS);
    end
    check_register(REG_HOLD_LIMIT);
    check_register(REG_TABLE_INDEX);
    check_register(REG_TABLE_DATA0 + 12'h8);
    check_register(REG_CONTROL);
    check_status_field(0, 1, "running");
    check_register(REG_PENDING_CLEAR);
    check_register(REG_TABLE_COMMAND);
    master.response_ready_percent = 100;
    wait_cycles(1500);
    stop_traffic();
  endtask

  // Long transmit back-pressure and withheld credits
  task automatic test_backpressure();
    int starved;
    bring_up(32'h0000_0800);
    program_connections(128);
    start_traffic();
    wait_cycles(2000);

    transport.stall_until = cycle + 3000;
    wait_cycles(3200);
    if (transport.stalled_cycles < 2000)
      bench_fail($sformatf("tx back-pressure held a beat for only %0d cycles", transport.stalled_cycles));

    starved = agent.request_credit_starved;
    agent.withhold_request_credits = 1;
    wait_cycles(2000);
    agent.withhold_request_credits = 0;
    if (agent.request_credit_starved - starved < 1000)
      bench_fail("withheld request credits did not starve the engine");
    wait_cycles(1000);

    starved = agent.snoop_response_starved;
    agent.withhold_snoop_response_credits = 1;
    wait_cycles(1500);
    agent.withhold_snoop_response_credits = 0;
    if (agent.snoop_response_starved - starved < 500)
      bench_fail("withheld snoop response credits did not hold any snoop");
    wait_cycles(1000);

    agent.withhold_request_credits = 1;
    agent.withhold_snoop_response_credits = 1;
    transport.ready_percent = 15;
    wait_cycles(800);
    agent.withhold_request_credits = 0;
    agent.withhold_snoop_response_credits = 0;
    wait_cycles(2000);
    transport.ready_percent = 90;
    wait_cycles(1000);
    stop_traffic();
  endtask

  // Error cases
  task automatic test_errors();
    int baseline;
    int tag;
    bit [15:0] sequence_number;
    bit [127:0] old_entry;
    bring_up(32'h00AB_CDE0);
    for (int k = 0; k < 32; k++)
      program_connection(k, k, {random.next(), random.next()});
    transport.ready_percent = 100;

    // Unprogrammed and invalidated connections
    transport.send_raw(200);
    write_register(REG_TABLE_INDEX, 31);
    write_register(REG_TABLE_COMMAND, COMMAND_CONNECTION_INVALIDATE);
    transport.unbind_connection(31);
    transport.send_raw(31);
    wait_quiet(2000);
    if (model.unprogrammed_events != 2)
      bench_fail("beats for unprogrammed connections were not both seen");
    check_counters();

    // Some traffic before the error cases
    start_traffic();
    wait_cycles(1500);
    stop_traffic();
    wait_quiet(3000);

    // Stray grants: unknown tags, and the wrong kind for a waiting entry
    agent.inject_grant(cycle, GRANT_M_DATA, 63, random.line());
    wait_cycles(3);
    agent.inject_grant(cycle, GRANT_S_DATA, 62, random.line());
    transport.send_request(2);
    `WAIT_UNTIL(model.own_outstanding[2], 500, "own of core 2")
    tag = busy_tag_of(2);
    agent.inject_grant(cycle, GRANT_S_DATA, tag[5:0], random.line());
    wait_quiet(3000);
    if (model.stray_events != 3)
      bench_fail($sformatf("model saw %0d stray grants, expected 3", model.stray_events));
    check_counters();

    // A grant of each kind for every tag while no entry waits. Entries keep
    // their last line after they retire, and none of them may take a grant.
    for (int t = 0; t < 64; t++) begin
      agent.inject_grant(cycle, 2'(1 + t % 3), 6'(t), random.line());
      agent.inject_grant(cycle, 2'(1 + (t + 1) % 3), 6'(t), random.line());
      wait_cycles(2);
    end
    wait_quiet(3000);
    if (model.stray_events != 3 + 128)
      bench_fail($sformatf("model saw %0d stray grants, expected %0d", model.stray_events, 3 + 128));
    check_counters();
    for (int k = 0; k < 256; k++)
      agent.inject_snoop(cycle, k, SNOOP_CURRENT, 0);
    wait_quiet(3000);

    // Connection rewrite while its core is pending
    cores.deaf[3] = 1;
    transport.send_request(3);
    wait_until_core_saw(3, model.stamp_count[3], 2000);
    transport.core_busy[3] = 0;
    old_entry = model.conn_entry[3];
    set_table(3, {random.next(), random.next()} & ~128'h7F | 128'd3);
    write_register(REG_TABLE_COMMAND, COMMAND_CONNECTION_WRITE);
    if (!model.refused)
      bench_fail("model did not expect the rewrite to be refused");
    check_status_field(5, 1, "last command refused");
    write_register(REG_TABLE_COMMAND, COMMAND_CONNECTION_READ);
    for (int k = 0; k < 4; k++)
      check_register(REG_TABLE_DATA0 + 12'(4 * k));
    if ({model.table_data[3], model.table_data[2], model.table_data[1], model.table_data[0]} != old_entry)
      bench_fail("connection entry changed by a refused write");
    write_register(REG_TABLE_COMMAND, COMMAND_CONNECTION_INVALIDATE);
    check_status_field(5, 1, "last command refused");

    // Hold limit expiry on a beat that breaks the transport rule
    write_register(REG_HOLD_LIMIT, 300);
    transport.send_raw(3);
    `WAIT_UNTIL(model.hold_drop_events >= 1, 1500, "hold-limit drop")
    wait_cycles(20);
    check_register(REG_HOLD_FLAG);
    check_register(REG_HOLD_DROPS);
    check_register(REG_HOLD_CYCLES);
    write_register(REG_HOLD_FLAG, 32'h0000_0100);
    check_register(REG_HOLD_FLAG);

    // A held beat that goes on when the core's response leaves
    write_register(REG_HOLD_LIMIT, 2000);
    cores.deaf[4] = 1;
    transport.send_request(4);
    wait_until_core_saw(4, model.stamp_count[4], 2000);
    cores.deaf[4] = 0;
    transport.send_raw(4);
    wait_cycles(100);
    cores.answer_late(cycle, 4, model.last_stamped[4], model.last_stamped_connection[4]);
    baseline = model.stamp_count[4];
    `WAIT_UNTIL(model.stamp_count[4] >= baseline + 1, 1500, "release of the held beat")
    wait_quiet(3000);
    if (model.hold_drop_events != 1)
      bench_fail("the held beat was dropped");
    check_register(REG_HOLD_CYCLES);
    check_register(REG_HOLD_DROPS);

    // Late response after PENDING_CLEAR and a rebinding of the connection
    sequence_number = model.last_stamped[3];
    write_register(REG_PENDING_CLEAR, 3);
    program_connection(3, 9, {random.next(), random.next()});
    cores.deaf[3] = 0;
    baseline = model.drops_for_core[3];
    cores.answer_late(cycle, 3, sequence_number, 8'd3);
    `WAIT_UNTIL(model.drops_for_core[3] >= baseline + 1, 2000, "drop of the late response")
    if (model.last_drop_reason[3] != "core not pending")
      bench_fail($sformatf("late response dropped for '%s'", model.last_drop_reason[3]));
    transport.send_request(3);
    wait_quiet(3000);

    // PENDING_CLEAR while the request is still outstanding
    cores.deaf[6] = 0;
    transport.send_request(6);
    `WAIT_UNTIL(model.own_outstanding[6], 500, "own of core 6")
    write_register(REG_PENDING_CLEAR, 6);
    baseline = model.drops_for_core[6];
    `WAIT_UNTIL(model.drops_for_core[6] >= baseline + 1, 3000, "drop of the cleared response")
    transport.core_busy[6] = 0;

    // Stale response: an old sequence written after the current one left
    transport.send_request(5);
    wait_quiet(3000);
    baseline = model.drops_for_core[5];
    cores.answer_late(cycle, 5, model.last_stamped[5] - 16'd1, model.last_stamped_connection[5]);
    `WAIT_UNTIL(model.drops_for_core[5] >= baseline + 1, 2000, "drop of the stale response")
    if (model.last_drop_reason[5] != "sequence differs from the request record")
      bench_fail($sformatf("stale response dropped for '%s'", model.last_drop_reason[5]));

    // Window and command codes refused
    write_register(REG_WINDOW_BASE, 32'h1);
    check_register(REG_WINDOW_BASE);
    write_register(REG_TABLE_COMMAND, 3'd4);
    check_status_field(5, 1, "last command refused");
    write_register(REG_TABLE_COMMAND, 3'd7);
    write_register(REG_TABLE_COMMAND, 3'd0);

    // Record write, read-back and sequence wrap
    set_table(7, {96'd0, 8'h5A, 8'd7, 16'hFFFE});
    write_register(REG_TABLE_COMMAND, COMMAND_RECORD_WRITE);
    write_register(REG_TABLE_DATA0, 0);
    write_register(REG_TABLE_COMMAND, COMMAND_RECORD_READ);
    check_register(REG_TABLE_DATA0);
    transport.send_request(7);
    wait_quiet(3000);
    transport.send_request(7);
    wait_quiet(3000);
    if (model.last_stamped[7] != 16'h0000 || model.forwards_for_core[7] < 2)
      bench_fail("sequence wrap was not exercised");
    write_register(REG_TABLE_COMMAND, COMMAND_RECORD_READ);
    check_register(REG_TABLE_DATA0);
    set_table(135, {96'd0, 32'd0});
    write_register(REG_TABLE_COMMAND, COMMAND_RECORD_READ);
    check_register(REG_TABLE_DATA0);
    set_table(12, {96'd0, 32'd0});
    write_register(REG_TABLE_COMMAND, COMMAND_CONNECTION_READ);
    for (int k = 0; k < 4; k++)
      check_register(REG_TABLE_DATA0 + 12'(4 * k));
  endtask

  // Responses written in several stores, sequence word last, and responses
  // read back more than once. All 128 cores keep the tracker full, so that
  // marked lines always wait for the read-back picker, and then tx_tready
  // is high one cycle in ten, so that forwarded lines wait for the transmit
  // picker. A picker that took the lowest core first would leave the high
  // cores waiting for as long as the load lasts. A flood of read-backs
  // follows, which holds both response slots full.
  task automatic test_responses();
    bring_up(32'h0000_5A00);
    program_connections(128);
    cores.split_percent = 50;
    cores.split_gap_low = 20;
    cores.split_gap_high = 400;
    for (int c = 0; c < 128; c += 5)
      cores.request_duplicate(c);
    start_traffic();
    wait_cycles(6000);
    for (int c = 1; c < 128; c += 5)
      cores.request_duplicate(c);
    wait_cycles(4000);
    cores.split_percent = 0;
    transport.ready_percent = 10;
    wait_cycles(5000);
    transport.ready_percent = 90;
    stop_traffic();
    wait_quiet(8000);
    if (model.worst_readback_picks < 64 || model.worst_transmit_picks < 64)
      bench_fail($sformatf("the overload left at most %0d read-backs and %0d lines ahead of a waiting core",
                           model.worst_readback_picks, model.worst_transmit_picks));
    if (cores.split_responses < 100 || cores.duplicates_written < 20)
      bench_fail($sformatf("only %0d split and %0d repeated responses were exercised", cores.split_responses,
                           cores.duplicates_written));
    for (int c = 0; c < 128; c++)
      if (cores.duplicate_due[c])
        bench_fail($sformatf("core %0d never wrote its repeated response", c));
    if (model.dropped_total < cores.duplicates_written)
      bench_fail("repeated responses were not all dropped");
    flood_readbacks(5000);
  endtask

  // Races at the coherent port
  task automatic test_races();
    int baseline;
    int taken_lines[4] = '{10, 12, 13, 33};
    bring_up(32'h0F0F_0F00);
    for (int k = 0; k < 64; k++)
      program_connection(k, k, {random.next(), random.next()});
    transport.ready_percent = 100;

    // Every line is S after start-up. The agent takes some of them, as for
    // another cache, so that their next own is answered grant_m_data.
    foreach (taken_lines[k])
      agent.inject_snoop(cycle, taken_lines[k], SNOOP_INVALIDATE, k);
    wait_quiet(2000);

    // grant_m_data and the poll in one cycle
    cores.polling[10] = 0;
    agent.arm_race(10, 10, SNOOP_DATA, 0);
    baseline = model.race_merged_poll;
    transport.send_request(10);
    `WAIT_UNTIL(model.race_merged_poll >= baseline + 1, 1000, "grant_m_data with a poll in the same cycle")
    cores.polling[10] = 1;
    wait_quiet(2000);

    // grant_m and snoop_data in one cycle
    cores.polling[10] = 0;
    agent.arm_race(10, 10, SNOOP_DATA, 0);
    baseline = model.race_same_cycle;
    transport.send_request(10);
    `WAIT_UNTIL(model.race_same_cycle >= baseline + 1, 1000, "grant_m with a snoop in the same cycle")
    if (model.last_grant_opcode[10] != GRANT_M)
      bench_fail("second request of core 10 was not granted without data");
    cores.polling[10] = 1;
    wait_quiet(2000);

    // Snoop one cycle before the grant, on an S line and on an I line
    transport.send_request(11);
    wait_quiet(2000);
    cores.polling[11] = 0;
    agent.arm_race(11, 11, SNOOP_DATA, -1);
    baseline = model.race_snoop_first;
    transport.send_request(11);
    `WAIT_UNTIL(model.race_snoop_first >= baseline + 1, 1000, "snoop one cycle before grant_m")
    cores.polling[11] = 1;
    cores.polling[13] = 0;
    agent.arm_race(13, 13, SNOOP_DATA, -1);
    transport.send_request(13);
    `WAIT_UNTIL(model.race_snoop_first >= baseline + 2, 1000, "snoop one cycle before grant_m_data")
    cores.polling[13] = 1;
    wait_quiet(2000);

    // Snoop one cycle after the grant, with and without data
    cores.polling[12] = 0;
    cores.polling[14] = 0;
    agent.arm_race(12, 12, SNOOP_DATA, 1);
    baseline = model.race_grant_first;
    transport.send_request(12);
    `WAIT_UNTIL(model.race_grant_first >= baseline + 1, 1000, "snoop one cycle after grant_m_data")
    cores.polling[12] = 1;
    wait_quiet(2000);
    cores.polling[12] = 0;
    agent.arm_race(12, 12, SNOOP_INVALIDATE, 1);
    transport.send_request(12);
    `WAIT_UNTIL(model.race_grant_first >= baseline + 2, 1000, "snoop one cycle after grant_m")
    cores.polling[12] = 1;
    cores.polling[14] = 1;
    wait_quiet(2000);

    // A snoop_invalidate in the grant's cycle, then a second one a cycle
    // later, after grant_m_data (line 15) and after grant_m (line 16). The
    // first sees the grant's M through the tracker's bypass and leaves the
    // line I. The grant's own state write lands a cycle later and must not
    // bring M back, or the second snoop would find the line modified.
    agent.inject_snoop(cycle, 15, SNOOP_INVALIDATE, 0);
    wait_quiet(2000);
    for (int line = 15; line <= 16; line++) begin
      longint since;
      snoop_record_t first;
      snoop_record_t second;
      cores.polling[line] = 0;
      agent.arm_race(line, line, SNOOP_INVALIDATE, 0);
      agent.arm_race(line, line, SNOOP_INVALIDATE, 1);
      since = cycle;
      transport.send_request(line);
      `WAIT_UNTIL(answer_index(line, since, 1) >= 0, 1000, $sformatf("two snoops at the grant of line %0d", line))
      first = answer_of(line, since, 0, "snoop_invalidate in the grant's cycle");
      second = answer_of(line, since, 1, "snoop_invalidate a cycle after the grant");
      if (first.arrival != model.last_grant_cycle[line] || second.arrival != first.arrival + 1 ||
          model.last_grant_opcode[line] != (line == 15 ? GRANT_M_DATA : GRANT_M))
        bench_fail($sformatf("cycle %0d: the snoops of line %0d did not meet its grant as planned", cycle, line));
      check_answer(first, RSP_MODIFIED, 0, $sformatf("line %0d, snoop_invalidate in the grant's cycle", line));
      check_answer(second, RSP_INVALID, 0, $sformatf("line %0d, snoop_invalidate a cycle after the grant", line));
      cores.polling[line] = 1;
      wait_quiet(2000);
    end

    // Response read-back: snoop_invalidate while the read is outstanding,
    // in the grant's cycle and one cycle after it. The first is answered
    // rsp_invalid and takes no second read, and a later write by the core
    // is read back as usual.
    baseline = model.invalidate_during_read;
    agent.arm_race(128 + 20, 128 + 20, SNOOP_INVALIDATE, -1);
    transport.send_request(20);
    `WAIT_UNTIL(model.invalidate_during_read >= baseline + 1, 2000, "snoop_invalidate during a read-back")
    wait_quiet(3000);
    if (model.forwards_for_core[20] != 1 || model.drops_for_core[20] != 0 || model.readbacks_for_core[20] != 1)
      bench_fail($sformatf("core 20: %0d forwarded, %0d dropped, %0d read; the line must be read and sent once",
                           model.forwards_for_core[20], model.drops_for_core[20], model.readbacks_for_core[20]));
    expect_answer(128 + 20, SNOOP_INVALIDATE, RSP_INVALID, "snoop_invalidate during the read-back of line 148");
    wait_cycles(200);
    cores.write_again(20);
    `WAIT_UNTIL(model.drops_for_core[20] >= 1, 1500, "read-back of line 148 after the core wrote it again")
    wait_quiet(3000);
    if (model.forwards_for_core[20] != 1 || model.readbacks_for_core[20] != 2)
      bench_fail("line 148 was not read exactly once more after the core wrote it again");
    baseline = model.race_response_same_cycle;
    agent.arm_race(128 + 21, 128 + 21, SNOOP_INVALIDATE, 0);
    transport.send_request(21);
    `WAIT_UNTIL(model.race_response_same_cycle >= baseline + 1, 2000, "snoop_invalidate with grant_s_data")
    agent.arm_race(128 + 22, 128 + 22, SNOOP_INVALIDATE, 1);
    transport.send_request(22);
    wait_quiet(3000);
    if (model.forwards_for_core[21] != 1 || model.forwards_for_core[22] != 1)
      bench_fail("a response raced by a snoop was not forwarded exactly once");
    if (model.readbacks_for_core[21] != 2 || model.readbacks_for_core[22] != 2)
      bench_fail("a response line snooped after its grant was not read again");

    // Three snoops to held lines in consecutive cycles while a merged line
    // waits to be written, then the merged line itself
    for (int c = 30; c < 34; c++)
      cores.polling[c] = 0;
    for (int c = 30; c < 33; c++)
      transport.send_request(c);
    wait_cycles(400);
    for (int c = 30; c < 33; c++)
      if (model.state[c] != LINE_M)
        bench_fail($sformatf("line %0d is not held in M before the burst", c));
    agent.arm_race(33, 30, SNOOP_CURRENT, 0);
    agent.arm_race(33, 31, SNOOP_CURRENT, 1);
    agent.arm_race(33, 32, SNOOP_CURRENT, 2);
    agent.arm_race(33, 33, SNOOP_CURRENT, 3);
    agent.arm_race(33, 33, SNOOP_DATA, 40);
    transport.send_request(33);
    wait_cycles(300);
    if (model.last_snoop_cycle[31] != model.last_snoop_cycle[30] + 1 ||
        model.last_snoop_cycle[32] != model.last_snoop_cycle[30] + 2 ||
        model.last_grant_cycle[33] != model.last_snoop_cycle[30] || model.last_grant_opcode[33] != GRANT_M_DATA)
      bench_fail("the snoop burst did not meet the merged line as planned");
    for (int c = 30; c < 34; c++)
      cores.polling[c] = 1;
    wait_quiet(3000);

    // A snoop_invalidate shortly after the grant_s_data of a line that the
    // checks drop: the line must be read again
    for (int k = 0; k < 8; k++) begin
      transport.send_request(40 + k);
      wait_quiet(2000);
      agent.arm_race(168 + k, 168 + k, SNOOP_INVALIDATE, k + 1);
      cores.write_again(40 + k);
      `WAIT_UNTIL(model.drops_for_core[40 + k] >= 2, 1500,
                  $sformatf("line %0d to be read again after a snoop_invalidate %0d cycles after its dropped read",
                            168 + k, k + 1))
    end

    // Snoops outside the window and a mixed storm on idle lines
    agent.inject_outside_snoop(cycle, {model.window ^ 32'h1, 8'd5}, SNOOP_INVALIDATE);
    wait_cycles(2);
    agent.inject_outside_snoop(cycle, {model.window + 32'h100, 8'd200}, SNOOP_DATA);
    for (int c = 0; c < 40; c++)
      transport.core_allowed[c] = 0;
    start_traffic();
    for (int k = 0; k < 150; k++) begin
      int line;
      line = random.below(256);
      if (line % 128 >= 40 || random.chance(50))
        agent.inject_snoop(cycle, line, 2'(random.range(1, 3)), 0);
      wait_cycles(random.range(2, 30));
    end
    stop_traffic();
  endtask

  // Every line index in snoops outside the window, which must change
  // nothing, so snoop_current then finds each line as it was. Last, each
  // line gets snoop_invalidate and snoop_current in consecutive cycles, and
  // the second must see the state that the first left.
  task automatic snoop_sweeps();
    longint since;
    snoop_record_t first;
    snoop_record_t second;
    for (int k = 0; k < 256; k++) begin
      agent.inject_outside_snoop(cycle, {model.window ^ 32'h8, 8'(k)}, k % 3 == 2 ? SNOOP_DATA : SNOOP_INVALIDATE);
      wait_cycles(1);
    end
    wait_quiet(2000);
    for (int k = 0; k < 256; k++) begin
      since = cycle;
      agent.inject_snoop(cycle, k, SNOOP_CURRENT, 0);
      `WAIT_UNTIL(answer_index(k, since, 0) >= 0, 100, $sformatf("snoop_current to line %0d", k))
    end
    wait_quiet(2000);
    for (int k = 0; k < 256; k++) begin
      since = cycle;
      agent.inject_snoop(cycle, k, SNOOP_INVALIDATE, 0);
      agent.inject_snoop(cycle, k, SNOOP_CURRENT, 1);
      `WAIT_UNTIL(answer_index(k, since, 1) >= 0, 100, $sformatf("snoop pair to line %0d", k))
      first = answer_of(k, since, 0, "snoop_invalidate of a pair");
      second = answer_of(k, since, 1, "snoop_current of a pair");
      if (second.arrival != first.arrival + 1)
        bench_fail($sformatf("the snoops to line %0d arrived in cycles %0d and %0d", k, first.arrival,
                             second.arrival));
    end
  endtask

  // Start-up from power-up with the agent ready before the engine leaves
  // reset. Snoops and core writes meet the start-up reads, the records are
  // read back against the line headers, every line must be S, and the first
  // request and response of every core must get through.
  task automatic test_startup();
    int lines[8] = '{0, 1, 64, 127, 128, 129, 200, 255};
    bit [31:0] value;
    bit [1:0] response;
    int shared_before;
    bring_up(32'h0002_4680, 1, 1);
    if (agent.first_credit_cycle != link_ready_rise + 1)
      bench_fail($sformatf("first request credit in cycle %0d, link ready rose in cycle %0d",
                           agent.first_credit_cycle, link_ready_rise));
    `WAIT_UNTIL(!disturbing, 2000, "the end of the snoops during start-up")
    wait_quiet(3000);
    if (model.invalidate_during_read == 0)
      bench_fail("no snoop_invalidate met an outstanding start-up read");
    if (agent.snoop_credits != ENGINE_SNOOP_CREDITS || agent.response_credits != ENGINE_RESPONSE_CREDITS)
      bench_fail($sformatf("agent holds %0d snoop and %0d response credits after start-up", agent.snoop_credits,
                           agent.response_credits));
    $display("FIGURE startup_cycles %0d", model.startup_finished - model.startup_began);

    // Records seeded from the headers as the agent held them
    foreach (lines[k]) begin
      set_table(lines[k], 0);
      write_register(REG_TABLE_COMMAND, COMMAND_RECORD_READ);
      read_register(REG_TABLE_DATA0, value, response);
      if (value[15:0] != agent.memory[lines[k]][15:0] ||
          (lines[k] < 128 && value[23:16] != agent.memory[lines[k]][23:16]))
        bench_fail($sformatf("record %0d reads %08h after start-up, line header %08h", lines[k], value,
                             agent.memory[lines[k]][31:0]));
      check_register(REG_TABLE_DATA0);
    end

    // Every line S: snoop_current gets rsp_shared everywhere
    shared_before = model.answers_of_kind[RSP_SHARED];
    for (int k = 0; k < 256; k++)
      agent.inject_snoop(cycle, k, SNOOP_CURRENT, 0);
    wait_quiet(3000);
    if (model.answers_of_kind[RSP_SHARED] != shared_before + 256)
      bench_fail($sformatf("%0d of 256 lines answered rsp_shared after start-up",
                           model.answers_of_kind[RSP_SHARED] - shared_before));
    for (int k = 0; k < 256; k++)
      if (!(k < 128 ? model.state[k] == LINE_S : model.readback[k - 128].state == LINE_S))
        bench_fail($sformatf("line %0d is not S after start-up", k));

    // First request of every core, each answered grant_m
    program_connections(128);
    for (int k = 0; k < 128; k++)
      transport.send_request(k);
    wait_quiet(8000);
    for (int c = 0; c < 128; c++) begin
      if (model.last_grant_opcode[c] != GRANT_M)
        bench_fail($sformatf("first own of core %0d answered %b, expected grant_m", c, model.last_grant_opcode[c]));
      if (model.forwards_for_core[c] != 1)
        bench_fail($sformatf("first response of core %0d forwarded %0d times", c, model.forwards_for_core[c]));
    end
    check_counters();

    // No line is I now, so every snoop below can change a state
    for (int k = 0; k < 256; k++)
      if (k < 128 ? model.state[k] == LINE_I : model.readback[k - 128].state != LINE_S)
        bench_fail($sformatf("line %0d is I before the snoop sweeps", k));
    snoop_sweeps();
  endtask

  // Directed cases from the protocol models, each on the request line of
  // core 0 (connection 0) unless stated otherwise. Cycles in the checks
  // count from the cycle in which the first snoop of the case is valid.
  task automatic test_protocol();
    line_data_t pattern;
    line_data_t request;
    longint since;
    longint grant_cycle;
    int baseline;
    int reads;
    int drops;
    int older;
    int newer;
    snoop_record_t record;
    snoop_record_t second;
    bring_up(32'h0000_7700);
    program_connection(0, 0, {random.next(), random.next()});
    program_connection(1, 1, {random.next(), random.next()});
    transport.ready_percent = 100;

    // Poll and grant_m_data together. Another cache writes bytes 32 to 63
    // first, so that the grant carries a body that the line buffer lacks.
    pattern = random.line();
    agent.other_cache_write(0, pattern, {32'hFFFF_FFFF, 32'd0});
    wait_quiet(2000);
    cores.polling[0] = 0;
    request = random.line();
    agent.arm_race(0, 0, SNOOP_DATA, 0);
    agent.arm_race(0, 0, SNOOP_DATA, 10);
    since = cycle;
    transport.send_request_bytes(0, request, {32'd0, 32'hFFFF_FFFF});
    `WAIT_UNTIL(answer_index(0, since, 1) >= 0, 1000, "both snoops of the merged poll case")
    if (model.last_grant_opcode[0] != GRANT_M_DATA)
      bench_fail("the merged poll case was not granted with data");
    record = answer_of(0, since, 0, "the poll with grant_m_data");
    if (record.arrival != model.last_grant_cycle[0])
      bench_fail("the poll and grant_m_data were not in the same cycle");
    check_answer(record, RSP_MODIFIED, SNOOP_NORMAL_CYCLES, "the poll with grant_m_data");
    if (record.data[15:0] != model.last_stamped[0] || record.data[255:128] != request[255:128] ||
        record.data[511:256] != pattern[511:256])
      bench_fail($sformatf("the poll with grant_m_data returned %s", line_text(record.data)));
    check_answer(answer_of(0, since, 1, "the second poll"), RSP_SHARED, 0, "the second poll");
    cores.polling[0] = 1;
    wait_quiet(3000);

    // The grant's merge wrote the line: a later request granted without
    // data keeps bytes 32 to 63
    cores.polling[0] = 0;
    agent.arm_race(0, 0, SNOOP_CURRENT, 2);
    since = cycle;
    transport.send_request_bytes(0, random.line(), {32'd0, 32'hFFFF_FFFF});
    `WAIT_UNTIL(answer_index(0, since, 0) >= 0, 1000, "snoop_current after grant_m")
    if (model.last_grant_opcode[0] != GRANT_M)
      bench_fail("the second request of the merged poll case was not granted without data");
    record = answer_of(0, since, 0, "snoop_current after grant_m");
    check_answer(record, RSP_MODIFIED, 0, "snoop_current after grant_m");
    if (record.data[511:256] != pattern[511:256])
      bench_fail("bytes 32 to 63 of the grant were not written to the line");
    cores.polling[0] = 1;
    wait_quiet(3000);

    // snoop_invalidate one cycle before grant_m_data on an S line
    cores.polling[0] = 0;
    agent.arm_race(0, 0, SNOOP_INVALIDATE, -1);
    agent.arm_race(0, 0, SNOOP_DATA, 8);
    since = cycle;
    transport.send_request(0);
    `WAIT_UNTIL(answer_index(0, since, 1) >= 0, 1000, "snoop_invalidate before grant_m_data")
    record = answer_of(0, since, 0, "snoop_invalidate before grant_m_data");
    if (record.snoop != SNOOP_INVALIDATE || record.arrival != model.last_grant_cycle[0] - 1 ||
        model.last_grant_opcode[0] != GRANT_M_DATA)
      bench_fail("snoop_invalidate did not arrive one cycle before grant_m_data");
    check_answer(record, RSP_SHARED, 0, "snoop_invalidate before grant_m_data");
    record = answer_of(0, since, 1, "snoop_data after the grant");
    check_answer(record, RSP_MODIFIED, 0, "snoop_data after the grant");
    cores.polling[0] = 1;
    wait_quiet(3000);

    // grant_m and snoop_invalidate in one cycle
    cores.polling[0] = 0;
    agent.arm_race(0, 0, SNOOP_INVALIDATE, 0);
    since = cycle;
    transport.send_request(0);
    `WAIT_UNTIL(answer_index(0, since, 0) >= 0, 1000, "snoop_invalidate with grant_m")
    record = answer_of(0, since, 0, "snoop_invalidate with grant_m");
    if (record.arrival != model.last_grant_cycle[0] || model.last_grant_opcode[0] != GRANT_M)
      bench_fail("snoop_invalidate and grant_m were not in one cycle");
    check_answer(record, RSP_MODIFIED, 0, "snoop_invalidate with grant_m");
    if (model.state[0] != LINE_I)
      bench_fail("line 0 is not I after snoop_invalidate with grant_m");
    cores.polling[0] = 1;
    wait_quiet(3000);
    check_register(REG_STRAY_GRANTS);
    if (model.counters[COUNT_STRAY_GRANTS] != 0)
      bench_fail("a grant was counted as stray");

    // grant_s_data and snoop_invalidate in one cycle on the response line:
    // the line is read again, and the response leaves once
    baseline = model.forwards_for_core[0];
    reads = model.readbacks_for_core[0];
    agent.arm_race(128, 128, SNOOP_INVALIDATE, 0);
    since = cycle;
    transport.send_request(0);
    `WAIT_UNTIL(model.race_response_same_cycle > 0, 2000, "snoop_invalidate with grant_s_data")
    wait_quiet(3000);
    expect_answer(128, SNOOP_INVALIDATE, RSP_SHARED, "snoop_invalidate with grant_s_data");
    if (model.forwards_for_core[0] != baseline + 1 || model.readbacks_for_core[0] != reads + 2)
      bench_fail($sformatf("response line read %0d times and forwarded %0d times, expected 2 and 1",
                           model.readbacks_for_core[0] - reads, model.forwards_for_core[0] - baseline));

    // snoop_data and snoop_invalidate back to back on a line held M
    cores.polling[0] = 0;
    transport.send_request(0);
    `WAIT_UNTIL(model.state[0] == LINE_M && !model.merge_active[0], 1000, "line 0 held M")
    wait_cycles(10);
    since = cycle;
    agent.inject_snoop(cycle, 0, SNOOP_DATA, 0);
    agent.inject_snoop(cycle, 0, SNOOP_INVALIDATE, 1);
    `WAIT_UNTIL(answer_index(0, since, 1) >= 0, 100, "two snoops back to back")
    record = answer_of(0, since, 0, "snoop_data");
    check_answer(record, RSP_MODIFIED, SNOOP_NORMAL_CYCLES, "snoop_data of the pair");
    second = answer_of(0, since, 1, "snoop_invalidate of the pair");
    if (second.arrival != record.arrival + 1)
      bench_fail("the two snoops were not in consecutive cycles");
    check_answer(second, RSP_SHARED, SNOOP_NORMAL_CYCLES, "snoop_invalidate of the pair");
    cores.polling[0] = 1;
    wait_quiet(3000);

    // snoop_invalidate while the read-back is outstanding: rsp_invalid, no
    // second read, one forward, and a later recall is answered rsp_shared
    baseline = model.forwards_for_core[0];
    reads = model.readbacks_for_core[0];
    agent.arm_race(128, 128, SNOOP_INVALIDATE, -20);
    since = cycle;
    transport.send_request(0);
    `WAIT_UNTIL(model.forwards_for_core[0] > baseline, 2000, "forward with a snoop during the read-back")
    wait_quiet(3000);
    expect_answer(128, SNOOP_INVALIDATE, RSP_INVALID, "snoop_invalidate during the read-back");
    if (model.readbacks_for_core[0] != reads + 1)
      bench_fail("the response line was read again after a snoop during its read-back");
    drops = model.drops_for_core[0];
    agent.inject_snoop(cycle, 128, SNOOP_INVALIDATE, 0);
    `WAIT_UNTIL(model.drops_for_core[0] > drops, 1000, "read-back after the recall")
    expect_answer(128, SNOOP_INVALIDATE, RSP_SHARED, "recall after the read-back");
    wait_quiet(3000);
    if (model.forwards_for_core[0] != baseline + 1)
      bench_fail("the response left more than once");

    // Snoop response credits withheld: one credit left, four snoops to line 0
    // held M, then grant_m for line 1 behind them
    cores.polling[0] = 0;
    cores.polling[1] = 0;
    transport.send_request(0);
    `WAIT_UNTIL(model.state[0] == LINE_M && !model.merge_active[0], 1000, "line 0 held M")
    `WAIT_UNTIL(model.quiet() && agent.idle(), 1000, "an idle link")
    agent.withhold_snoop_response_credits = 1;
    wait_cycles(8);
    while (agent.engine_snoop_response_credits > 1) begin
      agent.inject_snoop(cycle, 255, SNOOP_CURRENT, 0);
      `WAIT_UNTIL(agent.sent_snoops.size() == 0 && agent.outbound.size() == 0, 100, "answer of a credit drain")
    end
    for (int k = -4; k < 0; k++)
      agent.arm_race(1, 0, SNOOP_CURRENT, k);
    agent.arm_race(1, 1, SNOOP_CURRENT, 1);
    since = cycle;
    transport.send_request(1);
    `WAIT_UNTIL(model.last_grant_cycle[1] > since, 1000, "grant_m of line 1 behind the snoops")
    grant_cycle = model.last_grant_cycle[1];
    if (model.last_grant_opcode[1] != GRANT_M)
      bench_fail("own of line 1 was not answered grant_m");
    wait_cycles(40);
    if (answer_index(0, since, 1) >= 0)
      bench_fail("a snoop was answered without a snoop response credit");

    // One credit at a time, 20 cycles apart
    for (int k = 0; k < 4; k++) begin
      if (k > 0) begin
        agent.withhold_snoop_response_credits = 0;
        @(negedge clk_core);
        agent.withhold_snoop_response_credits = 1;
        wait_cycles(20);
      end
      record = answer_of(0, since, k, $sformatf("snoop %0d with credits withheld", k));
      if (record.arrival != grant_cycle - 4 + k)
        bench_fail($sformatf("snoop %0d arrived in cycle %0d, grant in cycle %0d", k, record.arrival, grant_cycle));
      check_answer(record, RSP_MODIFIED, k == 0 ? SNOOP_NORMAL_CYCLES : 0, "a snoop with credits withheld");
      if (answer_index(0, since, k + 1) >= 0)
        bench_fail($sformatf("snoop %0d was answered without a snoop response credit", k + 1));
    end
    agent.withhold_snoop_response_credits = 0;
    `WAIT_UNTIL(answer_index(1, since, 0) >= 0, 200, "snoop to line 1 after its grant")
    check_answer(answer_of(1, since, 0, "the snoop to line 1"), RSP_MODIFIED, 0, "snoop to line 1 after its grant");
    cores.polling[0] = 1;
    cores.polling[1] = 1;
    wait_quiet(3000);

    // Grant data that differs from the line buffer, answered one cycle after
    // own, with snoop reads of other request lines in the next two cycles
    pattern = random.line();
    agent.other_cache_write(0, pattern, ~64'hFFFF);
    wait_quiet(2000);
    cores.polling[0] = 0;
    agent.request_latency = 0;
    agent.delivery_latency = 1;
    agent.arm_race(0, 0, SNOOP_DATA, 0);
    agent.arm_race(0, 5, SNOOP_DATA, 1);
    agent.arm_race(0, 6, SNOOP_DATA, 2);
    since = cycle;
    transport.send_request_bytes(0, random.line(), 64'hFFFF);
    `WAIT_UNTIL(answer_index(6, since, 0) >= 0, 1000, "snoops around the early grant")
    agent.request_latency = 64;
    agent.delivery_latency = 64;
    if (model.last_grant_cycle[0] != model.last_request_cycle[0] + 1 || model.last_grant_opcode[0] != GRANT_M_DATA)
      bench_fail("grant_m_data did not follow own by one cycle");
    record = answer_of(0, since, 0, "snoop_data in the cycle of grant_m_data");
    if (record.arrival != model.last_grant_cycle[0])
      bench_fail("snoop_data was not in the cycle of grant_m_data");
    check_answer(record, RSP_MODIFIED, SNOOP_NORMAL_CYCLES, "snoop_data in the cycle of grant_m_data");
    if (record.data[15:0] != model.last_stamped[0] || record.data[511:128] != pattern[511:128])
      bench_fail($sformatf("snoop_data with the early grant returned %s", line_text(record.data)));
    cores.polling[0] = 1;
    wait_quiet(3000);
    cores.polling[0] = 0;
    agent.arm_race(0, 0, SNOOP_CURRENT, 2);
    since = cycle;
    transport.send_request_bytes(0, random.line(), 64'hFFFF);
    `WAIT_UNTIL(answer_index(0, since, 0) >= 0, 1000, "snoop_current after the early grant")
    record = answer_of(0, since, 0, "snoop_current after the early grant");
    check_answer(record, RSP_MODIFIED, 0, "snoop_current after the early grant");
    if (record.data[511:128] != pattern[511:128])
      bench_fail("the body of the early grant was not written to the line");
    cores.polling[0] = 1;
    wait_quiet(3000);

    // Multi-store response: the read-back between the stores is dropped, the
    // one after the sequence word is forwarded, and a recall is dropped
    baseline = model.forwards_for_core[0];
    drops = model.drops_for_core[0];
    cores.split_next[0] = 1;
    cores.hold_second_store[0] = 1;
    transport.send_request(0);
    `WAIT_UNTIL(model.drops_for_core[0] > drops, 2000, "read-back between the two stores")
    if (model.last_drop_reason[0] != "sequence differs from the request record")
      bench_fail($sformatf("read-back between the stores dropped for '%s'", model.last_drop_reason[0]));
    cores.hold_second_store[0] = 0;
    `WAIT_UNTIL(model.forwards_for_core[0] > baseline, 2000, "forward after the sequence store")
    agent.inject_snoop(cycle, 128, SNOOP_INVALIDATE, 0);
    `WAIT_UNTIL(model.drops_for_core[0] > drops + 1, 2000, "read-back after the recall")
    wait_quiet(3000);
    if (model.forwards_for_core[0] != baseline + 1)
      bench_fail("the multi-store response did not leave exactly once");

    // Request on a line held M: the core reads with snoop_current, so the
    // engine keeps M and the next own is answered grant_m. A stream of
    // snoop_current sees the old line, then the new one.
    agent.read_with_current[0] = 1;
    transport.send_request(0);
    wait_quiet(3000);
    if (model.state[0] != LINE_M)
      bench_fail("line 0 is not held M after a read with snoop_current");
    since = cycle;
    agent.current_stream_line = 0;
    transport.send_request(0);
    `WAIT_UNTIL(model.last_grant_cycle[0] > since, 1000, "grant of the request on a line held M")
    wait_cycles(20);
    agent.current_stream_line = -1;
    agent.read_with_current[0] = 0;
    if (model.last_grant_opcode[0] != GRANT_M)
      bench_fail("a request on a line held M was not answered grant_m");
    wait_quiet(3000);
    older = 0;
    newer = 0;
    foreach (model.answered[k])
      if (model.answered[k].line == 0 && model.answered[k].arrival >= since && model.answered[k].arrival <
          model.last_grant_cycle[0]) begin
        if (model.answered[k].newer)
          newer++;
        else
          older++;
      end
    $display("request on a line held M: %0d answers with the old line and %0d with the new one before the grant",
             older, newer);
    if (older + newer < 20)
      bench_fail("too few snoops met the request on a line held M");
  endtask

  // The tracker full of requests, then full of read-backs and requests
  // together. The first part sends requests for 64 cores, more than the
  // tracker holds at any accepted size, so that the tracker fills and the
  // rest wait for entries. It asks for the same lines again once all of
  // them are free, so a line that an entry held before must not block it.
  // Entries are taken lowest first, so the second round asks for the line
  // of entry (tag) 0 first, then that of entry 1, and so on, and each entry
  // is still free with its old line when that line is asked for.
  // In the second part cores store to their response lines in bursts, so
  // that read-backs wait for entries, other caches take request lines so
  // that most own are answered grant_m_data, connections are read by
  // command while the request path looks them up, and the line records of
  // a few idle cores are written and read while the parser reads records.
  task automatic test_tracker();
    int cores_used[64];
    int idle_cores[4] = '{5, 44, 83, 122};
    int in_flight;
    int waiting;
    longint first_round;
    int connection_of_core[128];
    bit asked[64];
    longint window_start;
    longint own_before;
    longint read_before;
    int commands;
    int stamps_before;
    bring_up(32'h0003_3300);
    program_connections(128);
    transport.ready_percent = 100;
    foreach (cores_used[k])
      cores_used[k] = core_for(k);

    // Other caches take the lines first, so that every grant carries data
    // and each entry retires through the write stage while waiting requests
    // take the entries that free.
    foreach (cores_used[k])
      agent.other_cache_write(cores_used[k], random.line(), random.next());
    wait_quiet(2000);

    // Requests seen by cores that do not answer. The grants are held back
    // until the number in flight has stopped rising, which is the tracker
    // size, since no read-back is due. The accepted sizes are 16 to 48.
    agent.request_latency = 800;
    first_round = cycle;
    foreach (cores_used[k]) begin
      cores.deaf[cores_used[k]] = 1;
      transport.send_request(k);
    end
    `WAIT_UNTIL(model.tags_outstanding >= 16, 1000, "sixteen requests in flight")
    in_flight = 0;
    while (model.tags_outstanding != in_flight) begin
      in_flight = model.tags_outstanding;
      wait_cycles(60);
    end
    waiting = transport.send_queue.size() + transport.driving;
    for (int c = 0; c < 128; c++)
      waiting += model.own_due[c];
    $display("cycle %0d: tracker full with %0d requests in flight, %0d waiting", cycle, in_flight, waiting);
    if (in_flight < 16 || in_flight > 48 || in_flight + waiting != $size(cores_used))
      bench_fail($sformatf("the tracker filled at %0d requests with %0d waiting, of %0d", in_flight, waiting,
                           $size(cores_used)));
    agent.request_latency = 64;
    foreach (cores_used[k])
      wait_until_core_saw(cores_used[k], 0, 3000);
    `WAIT_UNTIL(model.quiet() && agent.idle(), 3000, "the grants of the first requests")

    // Software clears every pending core, and each core is asked again in
    // the order of the tags that last carried its line
    foreach (cores_used[k]) begin
      write_register(REG_PENDING_CLEAR, cores_used[k]);
      transport.core_busy[cores_used[k]] = 0;
      cores.deaf[cores_used[k]] = 0;
      connection_of_core[cores_used[k]] = k;
      asked[k] = 0;
    end
    for (int t = 0; t < 64; t++)
      if (model.tag_request_cycle[t] >= first_round) begin
        int k;
        k = connection_of_core[model.tag_line[t][6:0]];
        if (!asked[k])
          transport.send_request(k);
        asked[k] = 1;
      end
    foreach (asked[k])
      if (!asked[k])
        transport.send_request(k);
    `WAIT_UNTIL(transport.idle(), 4000, "second requests of the same cores")
    wait_quiet(3000);
    foreach (cores_used[k])
      if (model.stamp_count[cores_used[k]] != 2 || model.forwards_for_core[cores_used[k]] != 1)
        bench_fail($sformatf("core %0d: %0d requests stamped and %0d forwarded, expected 2 and 1", cores_used[k],
                             model.stamp_count[cores_used[k]], model.forwards_for_core[cores_used[k]]));

    // Read-backs and requests compete for entries
    foreach (idle_cores[k])
      transport.core_allowed[idle_cores[k]] = 0;
    start_traffic();
    wait_cycles(1500);
    agent.request_latency = 200;
    fork
      begin
        repeat (6) begin
          for (int k = 0; k < 64; k++) begin
            int line;
            line = 128 + random.below(128);
            if (agent.directory[line] == LINE_S)
              agent.core_write(line, '0, '0);
          end
          repeat (200) begin
            int core;
            wait_cycles(4);
            core = random.below(128);
            if (!transport.core_busy[core] && agent.directory[core] != LINE_I)
              agent.inject_snoop(cycle, core, SNOOP_INVALIDATE, 0);
          end
        end
      end
      begin
        wait_cycles(500);
        window_start = cycle;
        own_before = own_sent;
        read_before = read_sent;
        own_behind_readbacks = 0;
        read_behind_readbacks = 0;
        stamps_before = model.counters[COUNT_REQUESTS];
        wait_cycles(5000);
        $display("cycles %0d to %0d: %0d own and %0d read_shared sent, %0d requests accepted", window_start, cycle,
                 own_sent - own_before, read_sent - read_before, model.counters[COUNT_REQUESTS] - stamps_before);
        $display("while read-backs waited: %0d own and %0d read_shared", own_behind_readbacks, read_behind_readbacks);

        // Allocation alternates when both kinds wait. The request path is
        // not always ready when an entry frees, so we ask for one own in
        // four requests rather than one in two.
        if (read_behind_readbacks < 100)
          bench_fail($sformatf("only %0d read_shared were sent while read-backs waited", read_behind_readbacks));
        if (3 * own_behind_readbacks < read_behind_readbacks)
          bench_fail($sformatf("requests starved behind read-backs: %0d own and %0d read_shared", own_behind_readbacks,
                               read_behind_readbacks));
      end
      begin
        commands = 0;
        wait_cycles(200);
        for (int k = 0; k < 60; k++) begin
          int connection;
          int record_index;
          connection = random.below(128);
          write_register(REG_TABLE_INDEX, connection);
          write_register(REG_TABLE_COMMAND, COMMAND_CONNECTION_READ);
          for (int w = 0; w < 4; w++)
            check_register(REG_TABLE_DATA0 + 12'(4 * w));

          // Record of an idle core, cleared in TABLE_DATA0 between the
          // write and the read
          record_index = idle_cores[k % 4] + (k % 8 < 4 ? 0 : 128);
          write_register(REG_TABLE_INDEX, record_index);
          write_register(REG_TABLE_DATA0, 32'(random.next()));
          write_register(REG_TABLE_COMMAND, COMMAND_RECORD_WRITE);
          write_register(REG_TABLE_DATA0, 0);
          write_register(REG_TABLE_COMMAND, COMMAND_RECORD_READ);
          check_register(REG_TABLE_DATA0);
          commands += 3;
        end
      end
    join
    agent.request_latency = 64;
    stop_traffic();
    $display("%0d table commands during traffic, %0d grants with data, most tags out %0d", commands,
             model.grants_with_data, model.tags_outstanding_max);
  endtask

  // rst_core_n low for a single cycle while responses leave back to back.
  // A reset that short still clears the queues, so nothing from before it
  // may leave afterwards. The pulse falls at another point of the transmit
  // burst in each round, counted from the fourth beat.
  task automatic test_reset_pulse();
    int forwarded;
    longint beats;
    bring_up(32'h0005_0500);
    transport.ready_percent = 100;
    for (int round = 0; round < 6; round++) begin
      program_connections(16);
      transport.stall_until = cycle + 100000;
      forwarded = model.forwarded_total;
      for (int k = 0; k < 16; k++)
        transport.send_request(k);
      `WAIT_UNTIL(model.forwarded_total >= forwarded + 12, 3000, "responses held by the transmit stream")
      wait_cycles(20);
      transport.stall_until = cycle;
      beats = transport.beats_transmitted;
      `WAIT_UNTIL(transport.beats_transmitted >= beats + 4, 100, "the transmit burst")
      wait_cycles(round);
      core_reset_begin();
      core_reset_end();
      `WAIT_UNTIL(model.ready, 3000, "start-up after the reset pulse")
      check_startup_time();
      wait_quiet(3000);
    end
    program_connections(16);
    for (int k = 0; k < 16; k++)
      transport.send_request(k);
    wait_quiet(3000);
    for (int k = 0; k < 16; k++)
      if (model.forwards_for_core[core_for(k)] != 1)
        bench_fail($sformatf("core %0d was not answered once after the last reset pulse", core_for(k)));
  endtask

  // Everything at once, with random back-pressure and credits
  task automatic test_mixed();
    bring_up(32'h0000_3C00 ^ (32'(random.next()) & 32'hFFFF_FF00));
    program_connections(128);
    cores.split_percent = 30;
    transport.ready_percent = 60;
    start_traffic();
    for (int k = 0; k < 60; k++) begin
      int line;
      if (random.chance(30))
        cores.request_duplicate(random.below(128));
      line = random.below(256);
      agent.inject_snoop(cycle, line, 2'(random.range(1, 3)), 0);
      agent.withhold_request_credits = random.chance(15);
      agent.withhold_snoop_response_credits = random.chance(15);
      wait_cycles(random.range(50, 250));
    end
    agent.withhold_request_credits = 0;
    agent.withhold_snoop_response_credits = 0;
    stop_traffic();
  endtask

  // A flood of read-backs. Response lines 128 to 255 are invalidated in
  // turn, one every two cycles, which marks them faster than the tracker
  // reads them, so grant_s_data arrives back to back and both response slots
  // stay full. If one slot were always drained first, a line in the other
  // would stay there for the whole flood and its next read-back would fall
  // behind every other line.
  task automatic flood_readbacks(int flood_cycles);
    int credit_waits;
    longint reads_before;
    credit_waits = agent.grant_credit_waits;
    reads_before = read_sent;
    for (int k = 0; k < flood_cycles / 2; k++) begin
      agent.inject_snoop(cycle, 128 + k % 128, SNOOP_INVALIDATE, 0);
      wait_cycles(2);
    end
    credit_waits = agent.grant_credit_waits - credit_waits;
    $display("cycle %0d: flood of %0d cycles, %0d read_shared, grants waited %0d cycles for a response credit", cycle,
             flood_cycles, read_sent - reads_before, credit_waits);
    if (credit_waits < flood_cycles / 4)
      bench_fail($sformatf("grants waited only %0d cycles for a response credit during the flood", credit_waits));
  endtask

  task automatic test_flood();
    int flood_cycles;
    if (!$value$plusargs("flood=%d", flood_cycles))
      flood_cycles = 5000;
    bring_up(32'h0000_6E00);
    program_connections(128);
    start_traffic();
    wait_cycles(1500);
    stop_traffic();
    wait_quiet(20000);
    flood_readbacks(flood_cycles);
    if (model.worst_readback_picks < 64)
      bench_fail($sformatf("the flood left at most %0d read-backs ahead of a waiting line",
                           model.worst_readback_picks));
  endtask

  // A test that follows another in the same run goes on with the running
  // engine once it is quiet
  task automatic start_engine(bit [31:0] window_value);
    if (model.ready)
      wait_quiet(20000);
    else
      bring_up(window_value);
    transport.ready_percent = 100;
  endtask

  // Connection c bound to core c, for tests that name cores
  task automatic bind_cores(int cores_used[$]);
    foreach (cores_used[k])
      if (!model.conn_valid[cores_used[k]] || model.conn_entry[cores_used[k]][6:0] != cores_used[k][6:0])
        program_connection(cores_used[k], cores_used[k], {random.next(), random.next()});
  endtask

  function automatic string core_list(int cores_used[$]);
    string text;
    text = "";
    foreach (cores_used[k])
      text = {text, $sformatf(" %0d", cores_used[k])};
    return text;
  endfunction

  // One connection write or invalidate and one request beat on the same
  // connection. The command's write is presented in cycle present, at a
  // clk_cfg edge, and the beat in cycle present + offset.
  task automatic table_race_case(int connection, int old_core, bit [95:0] old_client, bit [2:0] code,
                                 bit [127:0] new_entry, int offset, output bit [1:0] response);
    longint present;
    int id;
    int waited;
    int new_core;
    int old_stamps;
    int new_stamps;
    int drops;
    bit beat_queued;
    bit command_queued;
    bit old_stamped;
    bit new_stamped;
    bit dropped;
    bit [1:0] expected;
    string command_name;
    string command_text;
    string answer;
    string outcome;

    if (!model.conn_valid[connection] || model.conn_entry[connection] != {old_client, 25'd0, 7'(old_core)})
      program_connection(connection, old_core, old_client);
    if (code == COMMAND_CONNECTION_WRITE)
      set_table(connection, new_entry);
    else if (model.table_index[7:0] != connection[7:0])
      write_register(REG_TABLE_INDEX, connection);
    new_core = new_entry[6:0];
    old_stamps = model.stamp_count[old_core];
    new_stamps = model.stamp_count[new_core];
    drops = model.unprogrammed_events;
    command_name = "connection invalidate";
    if (code == COMMAND_CONNECTION_WRITE)
      command_name = "connection write";
    command_text = $sformatf("%s of connection %0d with its beat offered %0d cycles after the command", command_name,
                             connection, offset);
    model.command_issued(code);

    // The master presents a queued write at the next clk_cfg edge
    @(negedge clk_core);
    present = cycle + (clk_cfg_en ? 1 : 2) + 8;
    beat_queued = 0;
    command_queued = 0;
    while (!beat_queued || !command_queued || cycle < present + 1) begin
      if (cycle == present + offset - 1) begin
        transport.send_raw(connection);
        beat_queued = 1;
      end
      if (cycle == present - 1) begin
        id = master.write(REG_TABLE_COMMAND, {29'd0, code}, 4'hF);
        command_queued = 1;
      end
      @(negedge clk_core);
      if (cycle == present && !(cfg_awvalid && cfg_awaddr == REG_TABLE_COMMAND))
        bench_fail($sformatf("cycle %0d: the TABLE_COMMAND write was not presented in the planned cycle", cycle));
      if (beat_queued && cycle == present + offset && !rx_tvalid)
        bench_fail($sformatf("cycle %0d: the request beat was not offered in the planned cycle", cycle));
    end

    waited = 0;
    while (!master.done.exists(id)) begin
      @(negedge clk_core);
      waited++;
      if (waited > 400)
        bench_fail($sformatf("cycle %0d: no response to the %s", cycle, command_text));
    end
    response = master.result_response[id];
    expected = model.register_write(cycle, REG_TABLE_COMMAND, {29'd0, code}, 4'hF, response);
    if (response != expected)
      bench_fail($sformatf("cycle %0d: %s answered %b, which fits no order: %s (interface, section Where requests meet)",
                           cycle, command_text, response, model.command_note));
    wait_quiet(4000);

    // The beat's fate must be the one that the response gives
    old_stamped = model.stamp_count[old_core] != old_stamps;
    new_stamped = new_core != old_core && model.stamp_count[new_core] != new_stamps;
    dropped = model.unprogrammed_events != drops;
    if (int'(old_stamped) + int'(new_stamped) + int'(dropped) != 1)
      bench_fail($sformatf("cycle %0d: %s: the beat was stamped for the old core %0b, for the new core %0b, dropped %0b",
                           cycle, command_text, old_stamped, new_stamped, dropped));
    if (response == RESP_SLVERR && !old_stamped)
      bench_fail($sformatf("cycle %0d: %s was refused, yet its beat did not get the old entry (interface, section Where requests meet)",
                           cycle, command_text));
    if (response == RESP_OKAY && !(code == COMMAND_CONNECTION_WRITE ? new_stamped : dropped))
      bench_fail($sformatf("cycle %0d: %s answered OKAY, yet its beat did not see the command's result (interface, section Where requests meet)",
                           cycle, command_text));
    check_counters();
    if (model.conn_valid[connection]) begin
      write_register(REG_TABLE_COMMAND, COMMAND_CONNECTION_READ);
      for (int k = 0; k < 4; k++)
        check_register(REG_TABLE_DATA0 + 12'(4 * k));
    end
    answer = "SLVERR";
    if (response == RESP_OKAY)
      answer = "OKAY";
    if (old_stamped)
      outcome = $sformatf("beat stamped for core %0d from the old entry", old_core);
    else if (new_stamped)
      outcome = $sformatf("beat stamped for core %0d from the new entry", new_core);
    else
      outcome = "beat dropped as unprogrammed";
    $display("cycle %0d: table race: %s: %s, %s", cycle, command_text, answer, outcome);
  endtask

  // A connection write that rebinds the connection to another core, and an
  // invalidate, each with one request beat on the same connection offered
  // from four cycles before the command's write to twenty after it. Either
  // order is allowed, but the outcome must fit one: SLVERR with the beat
  // stamped from the old entry, OKAY with the beat stamped from the new
  // entry, or OKAY with the beat dropped as unprogrammed after an
  // invalidate. The model waits for the first sign of the order taken and
  // then checks everything after it, including the core's response.
  task automatic test_table_race();
    int connection;
    int old_core;
    int new_core;
    bit [95:0] old_client;
    bit [127:0] new_entry;
    bit [1:0] response;
    int refused_cases;
    int taken_cases;
    connection = 206;
    old_core = 6;
    new_core = 77;
    start_engine(32'h0006_1200);
    old_client = {random.next(), random.next()};
    new_entry = {random.next(), random.next()} & ~128'hFFFF_FFFF | 128'(new_core);
    program_connection(connection, old_core, old_client);
    foreach (COMMANDS_RACED[pass]) begin
      refused_cases = 0;
      taken_cases = 0;
      for (int offset = -4; offset <= 20; offset++) begin
        table_race_case(connection, old_core, old_client, COMMANDS_RACED[pass], new_entry, offset, response);
        refused_cases += response == RESP_SLVERR;
        taken_cases += response == RESP_OKAY;
      end
      if (refused_cases == 0 || taken_cases == 0)
        bench_fail($sformatf("the sweep of command %0d gave %0d refusals and %0d commands taken, so it missed one order",
                             COMMANDS_RACED[pass], refused_cases, taken_cases));
    end
    program_connection(connection, old_core, old_client);
  endtask

  // Read-back picker. The line of core last is read alone, so that it is
  // the last pick. Every tracker entry is then taken by an own whose grant
  // the agent holds back, the lines of the marked cores are marked in the
  // order given, and the grants are released one at a time, each of which
  // frees one entry for one read-back.
  task automatic readback_order_case(int last, int marked[$], int expected[$], int holders[$]);
    int picks_before;
    int stamps[$];
    int seen[$];
    wait_quiet(5000);
    picks_before = model.readback_order.size();
    agent.inject_snoop(cycle, 128 + last, SNOOP_INVALIDATE, 0);
    `WAIT_UNTIL(model.readback_order.size() > picks_before, 2000, "the read-back of the last pick")
    wait_quiet(3000);

    agent.request_latency = 1000000;
    foreach (holders[k]) begin
      stamps.push_back(model.stamp_count[holders[k]]);
      cores.deaf[holders[k]] = 1;
      transport.send_request(holders[k]);
    end
    `WAIT_UNTIL(model.tags_outstanding == TRACKER_ENTRIES, 2000, "every tracker entry taken by an own")
    foreach (marked[k]) begin
      agent.inject_snoop(cycle, 128 + marked[k], SNOOP_INVALIDATE, 0);
      `WAIT_UNTIL(model.mark_answered[marked[k]], 200, "the answer to a marking snoop")
      wait_cycles(16);
    end
    if (model.readback_order.size() != picks_before + 1)
      bench_fail($sformatf("cycle %0d: a read-back left while every tracker entry was taken", cycle));

    agent.request_latency = 64;
    foreach (marked[k]) begin
      agent.inbound[0].order_time = cycle;
      `WAIT_UNTIL(model.readback_order.size() > picks_before + 1 + k, 600, "a read-back after a released grant")
    end
    foreach (agent.inbound[k])
      agent.inbound[k].order_time = cycle;
    for (int k = 0; k < marked.size(); k++)
      seen.push_back(model.readback_order[picks_before + 1 + k]);
    if (seen != expected)
      bench_fail($sformatf("read-back picker: last pick core %0d, then cores%s marked: read%s, expected%s (interface, section Order of read-backs and transmits)",
                           last, core_list(marked), core_list(seen), core_list(expected)));
    $display("cycle %0d: read-back picker: last pick core %0d, cores%s marked, read%s", cycle, last,
             core_list(marked), core_list(seen));

    foreach (holders[k])
      wait_until_core_saw(holders[k], stamps[k], 3000);
    foreach (holders[k]) begin
      cores.deaf[holders[k]] = 0;
      cores.answer_late(cycle, holders[k], model.last_stamped[holders[k]], model.last_stamped_connection[holders[k]]);
    end
    wait_quiet(8000);
  endtask

  // Transmit picker. With tx_tready low, the cores in fill are forwarded
  // one at a time, each picked into the transmit path before the next, so
  // that the path is full. The cores in later are forwarded next, and then
  // tx_tready rises.
  task automatic transmit_order_case(int fill[$], int later[$], int expected[$]);
    int all[$];
    int stamps[$];
    int seen[$];
    int picks_before;
    all = {fill, later};
    wait_quiet(5000);
    foreach (all[k]) begin
      stamps.push_back(model.stamp_count[all[k]]);
      cores.deaf[all[k]] = 1;
      transport.send_request(all[k]);
    end
    foreach (all[k])
      wait_until_core_saw(all[k], stamps[k], 3000);

    transport.stall_until = cycle + 1000000;
    picks_before = model.transmit_order.size();
    foreach (all[k]) begin
      cores.answer_late(cycle, all[k], model.last_stamped[all[k]], model.last_stamped_connection[all[k]]);
      `WAIT_UNTIL(model.transmit_waiting[all[k]], 1000, "a forwarded response")
      wait_cycles(40);
    end
    if (model.transmit_order.size() != picks_before)
      bench_fail($sformatf("cycle %0d: a line left on the transmit stream while tx_tready was low", cycle));
    transport.stall_until = cycle;
    `WAIT_UNTIL(model.transmit_order.size() >= picks_before + all.size(), 2000, "the forwarded lines on the transmit stream")
    for (int k = 0; k < all.size(); k++)
      seen.push_back(model.transmit_order[picks_before + k]);
    if (seen != expected)
      bench_fail($sformatf("transmit picker: cores%s forwarded in turn while tx_tready was low, then cores%s: sent%s, expected%s (interface, section Order of read-backs and transmits)",
                           core_list(fill), core_list(later), core_list(seen), core_list(expected)));
    $display("cycle %0d: transmit picker: cores%s, then%s forwarded, sent%s", cycle, core_list(fill),
             core_list(later), core_list(seen));
    foreach (all[k])
      cores.deaf[all[k]] = 0;
    wait_quiet(5000);
  endtask

  // Both round-robin pickers keep their last pick while they find no
  // candidate, so the next pick is the lowest candidate above it. The
  // first case of each picker is the example of the specification.
  task automatic test_readback_order();
    int used[$];
    int holders[$];
    start_engine(32'h0007_7700);
    used = '{90, 100, 40, 5, 60, 70, 20, 10, 127, 50, 3, 64, 120, 65};
    for (int c = 0; c < 128 && holders.size() < TRACKER_ENTRIES; c++)
      if (!(c inside {used}))
        holders.push_back(c);
    bind_cores(used);
    bind_cores(holders);

    readback_order_case(90, '{100, 40, 5}, '{100, 5, 40}, holders);
    readback_order_case(60, '{70, 20}, '{70, 20}, holders);
    readback_order_case(10, '{20, 5}, '{20, 5}, holders);
    readback_order_case(64, '{3, 120, 65}, '{65, 120, 3}, holders);
    readback_order_case(100, '{40, 5}, '{5, 40}, holders);
    readback_order_case(127, '{50, 3}, '{3, 50}, holders);
  endtask

  task automatic test_transmit_order();
    start_engine(32'h0007_7700);
    bind_cores('{60, 70, 80, 90, 100, 5, 40, 10, 20, 30, 120, 125, 64, 1, 2, 3, 4, 6, 0, 127, 50});

    transmit_order_case('{60, 70, 80, 90}, '{100, 5, 40}, '{60, 70, 80, 90, 100, 5, 40});
    transmit_order_case('{10, 20, 30, 120}, '{5, 125, 64}, '{10, 20, 30, 120, 125, 5, 64});
    transmit_order_case('{1, 2, 3, 4}, '{6, 0, 5}, '{1, 2, 3, 4, 5, 6, 0});
    transmit_order_case('{30, 60, 90, 127}, '{100, 3, 50}, '{30, 60, 90, 127, 3, 50, 100});
  endtask

  // Polls HOLD_DROPS until the held beat's drop shows, which must come
  // within a few tens of cycles of the change of the limit in force
  task automatic expect_hold_drop(longint change_cycle, bit [31:0] drops_before, string cause);
    bit [31:0] value;
    bit [1:0] response;
    value = drops_before;
    while (value == drops_before) begin
      read_register(REG_HOLD_DROPS, value, response);
      if (value == drops_before && cycle - change_cycle > HOLD_DROP_BOUND)
        bench_fail($sformatf("cycle %0d: %s, yet the held beat was not dropped within %0d cycles (interface, section Requests, step 2: after HOLD_LIMIT held cycles the beat is dropped)",
                             cycle, cause, HOLD_DROP_BOUND));
    end
    if (value != drops_before + 1)
      bench_fail($sformatf("cycle %0d: HOLD_DROPS went from %0d to %0d after %s", cycle, drops_before, value, cause));
    $display("cycle %0d: held beat dropped within %0d cycles after %s", cycle, cycle - change_cycle, cause);
  endtask

  // HOLD_CYCLES grew by the cycles that the beat was held, and HOLD_FLAG
  // names its connection
  task automatic check_hold_counts(bit [31:0] cycles_before, longint held_at_change, int connection, string cause);
    bit [31:0] value;
    bit [1:0] response;
    read_register(REG_HOLD_CYCLES, value, response);
    if (longint'(value - cycles_before) < held_at_change - 16 ||
        longint'(value - cycles_before) > held_at_change + HOLD_DROP_BOUND)
      bench_fail($sformatf("cycle %0d: HOLD_CYCLES grew by %0d for a beat held %0d cycles when %s", cycle,
                           value - cycles_before, held_at_change, cause));
    read_register(REG_HOLD_FLAG, value, response);
    if (value != (32'h100 | connection))
      bench_fail($sformatf("cycle %0d: HOLD_FLAG reads %08h after the drop, expected %08h", cycle, value,
                           32'h100 | connection));
    check_register(REG_HOLD_CYCLES);
    check_register(REG_HOLD_DROPS);
    check_register(REG_HOLD_FLAG);
    write_register(REG_HOLD_FLAG, 32'h0000_0100);
  endtask

  // A beat held for a core that stays pending, then HOLD_LIMIT lowered
  // below the cycles already held: first by a write, then by rst_cfg_n,
  // which brings back the reset value while the core domain runs on.
  task automatic test_hold_limit_change();
    int connection;
    int core;
    int stamps;
    bit [31:0] drops;
    bit [31:0] cycles_before;
    bit [31:0] value;
    bit [1:0] response;
    longint hold_start;
    longint change;
    connection = 212;
    core = 83;
    start_engine(32'h0009_1100);
    program_connection(connection, core, {random.next(), random.next()});
    write_register(REG_HOLD_FLAG, 32'h0000_0100);
    cores.deaf[core] = 1;
    stamps = model.stamp_count[core];
    transport.send_request(connection);
    wait_until_core_saw(core, stamps, 2000);

    // A write lowers the limit from 3,000 to 100 after 1,000 held cycles
    write_register(REG_HOLD_LIMIT, 3000);
    read_register(REG_HOLD_DROPS, drops, response);
    read_register(REG_HOLD_CYCLES, cycles_before, response);
    transport.send_raw(connection);
    `WAIT_UNTIL(model.rx_queue.size() > 0 && model.rx_queue[0].held, 100, "the beat held")
    hold_start = model.rx_queue[0].hold_start;
    wait_cycles(1000);
    write_register(REG_HOLD_LIMIT, 100);
    change = cycle;
    expect_hold_drop(change, drops, $sformatf("HOLD_LIMIT was written 100 with a beat held %0d cycles",
                                              change - hold_start));
    check_hold_counts(cycles_before, change - hold_start, connection, "HOLD_LIMIT was written 100");

    // rst_cfg_n brings back 0x1000 under a beat held 5,000 cycles
    write_register(REG_HOLD_LIMIT, 32'hFFFF);
    read_register(REG_HOLD_DROPS, drops, response);
    read_register(REG_HOLD_CYCLES, cycles_before, response);
    transport.send_raw(connection);
    `WAIT_UNTIL(model.rx_queue.size() > 0 && model.rx_queue[0].held, 100, "the beat held")
    hold_start = model.rx_queue[0].hold_start;
    wait_cycles(5000);
    cfg_reset_begin();
    change = cycle;
    wait_cycles(3);
    cfg_reset_end();
    read_register(REG_HOLD_LIMIT, value, response);
    if (value != 32'h1000)
      bench_fail($sformatf("cycle %0d: HOLD_LIMIT reads %08h after rst_cfg_n, expected 00001000", cycle, value));
    expect_hold_drop(change, drops, $sformatf("rst_cfg_n brought HOLD_LIMIT back to 0x1000 with a beat held %0d cycles",
                                              change - hold_start));
    check_hold_counts(cycles_before, change - hold_start, connection, "rst_cfg_n brought HOLD_LIMIT back");

    cores.deaf[core] = 0;
    cores.answer_late(cycle, core, model.last_stamped[core], model.last_stamped_connection[core]);
    wait_quiet(3000);
  endtask

  // TABLE_DATA1 to 3 are read-write registers, which a record read must
  // leave as written (it reads the record into TABLE_DATA0 alone). A
  // connection write then takes them as the client word.
  task automatic test_record_read();
    int connection;
    int core;
    int stamps;
    bit [31:0] words[4];
    bit [31:0] value;
    bit [1:0] response;
    string failures[$];
    connection = 209;
    core = 71;
    start_engine(32'h0005_5500);
    for (int k = 1; k < 4; k++) begin
      words[k] = 32'(random.next()) | 32'h0100_0001;
      write_register(REG_TABLE_DATA0 + 12'(4 * k), words[k]);
    end
    write_register(REG_TABLE_INDEX, core);
    write_register(REG_TABLE_COMMAND, COMMAND_RECORD_READ);
    check_register(REG_TABLE_DATA0);
    for (int k = 1; k < 4; k++) begin
      read_register(REG_TABLE_DATA0 + 12'(4 * k), value, response);
      if (value != words[k])
        failures.push_back($sformatf("cycle %0d: TABLE_DATA%0d reads %08h after a record read, expected %08h as written (interface, section Registers: RW registers read back what was written; section Table commands: code 6 reads the record into TABLE_DATA0)",
                                     cycle, k, value, words[k]));
    end

    // The entry takes TABLE_DATA1 to 3 as written before the record read
    write_register(REG_TABLE_DATA0, core);
    write_register(REG_TABLE_INDEX, connection);
    write_register(REG_TABLE_COMMAND, COMMAND_CONNECTION_WRITE);
    transport.bind_connection(connection, core);
    write_register(REG_TABLE_COMMAND, COMMAND_CONNECTION_READ);
    for (int k = 1; k < 4; k++) begin
      read_register(REG_TABLE_DATA0 + 12'(4 * k), value, response);
      if (value != words[k])
        failures.push_back($sformatf("cycle %0d: connection %0d reads %08h in bits %0d to %0d after a connection write, expected %08h from TABLE_DATA%0d (interface, section Table commands: code 1 writes TABLE_DATA0..3 as the entry)",
                                     cycle, connection, value, 32 * k, 32 * k + 31, words[k], k));
    end
    foreach (failures[k])
      $display("BENCH FAIL: %s", failures[k]);
    if (failures.size() > 0)
      bench_fail($sformatf("%0d failures of TABLE_DATA1 to 3 across a record read", failures.size()));

    // A request on the connection carries them in header bytes 4 to 15
    stamps = model.stamp_count[core];
    transport.send_request(connection);
    wait_until_core_saw(core, stamps, 2000);
    if (agent.core_copy[core][127:32] != {words[3], words[2], words[1]})
      bench_fail($sformatf("cycle %0d: core %0d sees client word %h in its request, expected %h", cycle, core,
                           agent.core_copy[core][127:32], {words[3], words[2], words[1]}));

    // A record write leaves them too
    write_register(REG_TABLE_INDEX, 128 + core);
    write_register(REG_TABLE_COMMAND, COMMAND_RECORD_READ);
    for (int k = 1; k < 4; k++) begin
      words[k] = 32'(random.next()) | 32'h0010_0100;
      write_register(REG_TABLE_DATA0 + 12'(4 * k), words[k]);
    end
    write_register(REG_TABLE_COMMAND, COMMAND_RECORD_WRITE);
    for (int k = 1; k < 4; k++) begin
      read_register(REG_TABLE_DATA0 + 12'(4 * k), value, response);
      if (value != words[k])
        bench_fail($sformatf("cycle %0d: TABLE_DATA%0d reads %08h after a record write, expected %08h as written",
                             cycle, k, value, words[k]));
    end
    wait_quiet(3000);
  endtask

  // Each counter by name, against zero
  task automatic expect_counters_zero(string when);
    bit [31:0] value;
    bit [1:0] response;
    for (int k = 0; k < COUNTERS; k++) begin
      read_register(REG_REQUESTS + 12'(4 * k), value, response);
      if (response != RESP_OKAY || value != 0)
        bench_fail($sformatf("cycle %0d: %s reads %0d (%b) %s, expected 0 (interface, section Reset and start-up: rst_core_n clears the counters)",
                             cycle, counter_name(k), value, response, when));
    end
  endtask

  // rst_core_n with every counter non-zero and a beat held, so that
  // HOLD_CYCLES is still counting when the pin falls. The counters must
  // read 0 while the core domain is in reset and after it restarts.
  task automatic test_counters_reset();
    int connection;
    int core;
    int unprogrammed;
    int stamps;
    int baseline;
    int drops;
    bit [31:0] value;
    bit [31:0] held_before;
    bit [1:0] response;
    connection = 213;
    core = 84;
    unprogrammed = 250;
    start_engine(32'h0008_4400);
    program_connection(connection, core, {random.next(), random.next()});
    if (model.conn_valid[unprogrammed]) begin
      write_register(REG_TABLE_INDEX, unprogrammed);
      write_register(REG_TABLE_COMMAND, COMMAND_CONNECTION_INVALIDATE);
      transport.unbind_connection(unprogrammed);
    end

    // Requests, responses and snoops
    transport.send_request(connection);
    wait_quiet(3000);

    // A stale response, a stray grant and a beat for no connection
    baseline = model.drops_for_core[core];
    cores.answer_late(cycle, core, model.last_stamped[core] - 16'd1, model.last_stamped_connection[core]);
    `WAIT_UNTIL(model.drops_for_core[core] > baseline, 2000, "drop of the stale response")
    agent.inject_grant(cycle, GRANT_M_DATA, 63, random.line());
    transport.send_raw(unprogrammed);
    wait_quiet(3000);

    // A beat dropped at the hold limit
    cores.deaf[core] = 1;
    stamps = model.stamp_count[core];
    transport.send_request(connection);
    wait_until_core_saw(core, stamps, 2000);
    transport.core_busy[core] = 0;
    write_register(REG_HOLD_LIMIT, 200);
    drops = model.hold_drop_events;
    transport.send_raw(connection);
    `WAIT_UNTIL(model.hold_drop_events > drops, 1000, "drop of the held beat")
    wait_quiet(3000);
    check_counters();
    check_register(REG_HOLD_FLAG);
    for (int k = 0; k < COUNTERS; k++) begin
      read_register(REG_REQUESTS + 12'(4 * k), value, response);
      if (value == 0)
        bench_fail($sformatf("cycle %0d: %s reads 0 before rst_core_n, so its reset cannot be seen", cycle,
                             counter_name(k)));
    end

    // Another beat held across the fall of rst_core_n
    write_register(REG_HOLD_LIMIT, 3000);
    read_register(REG_HOLD_CYCLES, held_before, response);
    transport.send_raw(connection);
    `WAIT_UNTIL(model.rx_queue.size() > 0 && model.rx_queue[0].held, 100, "the beat held")
    wait_cycles(300);
    read_register(REG_HOLD_CYCLES, value, response);
    if (value <= held_before)
      bench_fail($sformatf("cycle %0d: HOLD_CYCLES reads %0d with a beat held, %0d before it", cycle, value,
                           held_before));
    $display("cycle %0d: rst_core_n falls with HOLD_CYCLES at %0d and a beat held", cycle, value);

    core_reset_begin();
    stop_traffic();
    wait_cycles(12);
    check_status_field(3, 1, "core domain in reset");
    expect_counters_zero("while rst_core_n is low");
    check_counters();
    check_register(REG_HOLD_FLAG);
    core_reset_end();
    `WAIT_UNTIL(model.ready, 3000, "start-up after the reset")
    wait_quiet(3000);
    expect_counters_zero("after the restart");
    check_counters();
    check_register(REG_HOLD_FLAG);
    cores.deaf[core] = 0;
    write_register(REG_HOLD_LIMIT, 32'h1000);
  endtask

  // Table state that a command cut by rst_cfg_n may leave: every valid bit,
  // the entry or record that the command names, and the entry of
  // connection 0, where the reset points TABLE_INDEX
  typedef struct {
    bit [255:0] valid;
    bit [127:0] target;
    bit [127:0] target_mask;
    bit [127:0] entry_zero;
  } table_state_t;

  function automatic string command_name(bit [2:0] code);
    case (code)
      COMMAND_CONNECTION_WRITE: return "connection write";
      COMMAND_CONNECTION_READ: return "connection read";
      COMMAND_CONNECTION_INVALIDATE: return "connection invalidate";
      COMMAND_RECORD_WRITE: return "record write";
      COMMAND_RECORD_READ: return "record read";
      default: return $sformatf("command %0d", code);
    endcase
  endfunction

  function automatic bit is_record_command(bit [2:0] code);
    return code == COMMAND_RECORD_WRITE || code == COMMAND_RECORD_READ;
  endfunction

  function automatic table_state_t model_table(bit [2:0] code, int target);
    table_state_t state;
    for (int k = 0; k < 256; k++)
      state.valid[k] = model.conn_valid[k];
    if (is_record_command(code)) begin
      state.target = {96'd0, model.record[target]};
      state.target_mask = {96'd0, model.record_mask[target]};
    end else begin
      state.target = model.conn_entry[target];
      state.target_mask = model.conn_known[target] ? '1 : '0;
    end
    state.entry_zero = model.conn_entry[0];
    return state;
  endfunction

  function automatic bit table_matches(table_state_t seen, table_state_t allowed);
    return seen.valid == allowed.valid && (seen.target & allowed.target_mask) == (allowed.target & allowed.target_mask) &&
           seen.entry_zero == allowed.entry_zero;
  endfunction

  // Where a table read back differs from an allowed state
  function automatic string table_difference(table_state_t seen, table_state_t allowed, string target_name);
    string text;
    text = "";
    for (int k = 0; k < 256; k++)
      if (seen.valid[k] != allowed.valid[k])
        text = {text, $sformatf(", connection %0d valid bit %0d", k, seen.valid[k])};
    if ((seen.target & allowed.target_mask) != (allowed.target & allowed.target_mask))
      text = {text, $sformatf(", %s reads %h for %h", target_name, seen.target, allowed.target)};
    if (seen.entry_zero != allowed.entry_zero)
      text = {text, $sformatf(", entry 0 reads %h for %h", seen.entry_zero, allowed.entry_zero)};
    return text.substr(2, text.len() - 1);
  endfunction

  // Entry or record read back with a table command
  task automatic read_table_entry(bit [2:0] code, int index, output bit [127:0] value);
    bit [31:0] word;
    bit [1:0] response;
    value = 0;
    write_register(REG_TABLE_INDEX, index);
    write_register(REG_TABLE_COMMAND, code);
    for (int k = 0; k < (code == COMMAND_RECORD_READ ? 1 : 4); k++) begin
      read_register(REG_TABLE_DATA0 + 12'(4 * k), word, response);
      value[32*k +: 32] = word;
    end
  endtask

  // One table command with rst_cfg_n falling offset cycles after the cycle
  // of its write handshake. The master presents the write in cycle present,
  // at a clk_cfg edge, and the handshake is due 4 cycles later.
  task automatic command_reset_case(bit [2:0] code, int target, bit [127:0] old_value, bit [127:0] new_value,
                                    bit zero_programmed, bit [95:0] zero_client, int offset,
                                    output bit answered, output bit completed);
    longint present;
    longint handshake;
    longint fall;
    int id;
    bit [1:0] response;
    bit [1:0] expected;
    bit [31:0] word;
    table_state_t old_state;
    table_state_t new_state;
    table_state_t seen;
    bit same_as_before;
    bit same_as_after;
    string command_text;
    string target_name;
    string zero_state;
    string outcome;

    // Connection 0 programmed, or left unprogrammed with a known entry
    if (!model.conn_known[0] || model.conn_entry[0] != {zero_client, 25'd0, 7'(core_for(0))} ||
        (zero_programmed && !model.conn_valid[0]))
      program_connection(0, core_for(0), zero_client);
    if (!zero_programmed && model.conn_valid[0]) begin
      write_register(REG_TABLE_INDEX, 0);
      write_register(REG_TABLE_COMMAND, COMMAND_CONNECTION_INVALIDATE);
      transport.unbind_connection(0);
    end

    // Target with its old value, and the command's operands
    if (is_record_command(code)) begin
      if (model.record[target] != old_value[31:0] || model.record_mask[target] != '1) begin
        set_table(target, {model.table_data[3], model.table_data[2], model.table_data[1], old_value[31:0]});
        write_register(REG_TABLE_COMMAND, COMMAND_RECORD_WRITE);
      end
      set_table(target, {model.table_data[3], model.table_data[2], model.table_data[1], new_value[31:0]});
    end else begin
      if (!model.conn_valid[target] || !model.conn_known[target] || model.conn_entry[target] != old_value)
        program_connection(target, old_value[6:0], old_value[127:32]);
      if (code == COMMAND_CONNECTION_WRITE)
        set_table(target, new_value);
      else if (model.table_index[7:0] != target[7:0])
        write_register(REG_TABLE_INDEX, target);
    end

    old_state = model_table(code, target);
    new_state = old_state;
    case (code)
      COMMAND_CONNECTION_WRITE: begin
        new_state.valid[target] = 1;
        new_state.target = new_value;
        new_state.target_mask = '1;
      end
      COMMAND_CONNECTION_INVALIDATE:
        new_state.valid[target] = 0;
      COMMAND_RECORD_WRITE: begin
        new_state.target = {96'd0, new_value[31:0]};
        new_state.target_mask = {96'd0, 32'hFFFF_FFFF};
      end
      default: ;
    endcase
    target_name = $sformatf("entry %0d", target);
    if (is_record_command(code))
      target_name = $sformatf("record %0d", target);
    zero_state = "programmed";
    if (!zero_programmed)
      zero_state = "unprogrammed";
    command_text = $sformatf("%s of %0d with connection 0 %s, rst_cfg_n falling %0d cycles after the write handshake",
                             command_name(code), target, zero_state, offset);

    // Command and reset, each in its planned cycle
    model.command_issued(code);
    @(negedge clk_core);
    present = cycle + (clk_cfg_en ? 1 : 2) + 8;
    handshake = present + 4;
    fall = handshake + offset;
    if (fall < present)
      bench_fail($sformatf("rst_cfg_n planned to fall before the write is presented: %s", command_text));
    while (cycle < fall) begin
      if (cycle == present - 1)
        id = master.write(REG_TABLE_COMMAND, {29'd0, code}, 4'hF);
      @(negedge clk_core);
      if (cycle == present && !(cfg_awvalid && cfg_awaddr == REG_TABLE_COMMAND))
        bench_fail($sformatf("cycle %0d: the TABLE_COMMAND write was not presented in the planned cycle", cycle));
      if (cycle == handshake && !(cfg_awready && cfg_wready))
        bench_fail($sformatf("cycle %0d: no write handshake in the planned cycle: %s", cycle, command_text));
    end
    answered = master.done.exists(id);
    if (answered) begin
      response = master.result_response[id];
      expected = model.register_write(cycle, REG_TABLE_COMMAND, {29'd0, code}, 4'hF, response);
      if (response != expected)
        bench_fail($sformatf("cycle %0d: %s answered %b before the reset, expected %b", cycle, command_text,
                             response, expected));
    end
    cfg_reset_fall();
    wait_cycles(12);
    cfg_reset_end();

    // The table as read back, against the states before and after
    for (int k = 0; k < 8; k++) begin
      read_register(REG_CONN_VALID0 + 12'(4 * k), word, response);
      seen.valid[32*k +: 32] = word;
    end
    read_table_entry(is_record_command(code) ? COMMAND_RECORD_READ : COMMAND_CONNECTION_READ, target, seen.target);
    read_table_entry(COMMAND_CONNECTION_READ, 0, seen.entry_zero);
    seen.target_mask = '1;
    same_as_before = table_matches(seen, old_state);
    same_as_after = table_matches(seen, new_state);
    if (answered && !same_as_after)
      bench_fail($sformatf("cycle %0d: %s, answered before the reset, left the table changed: %s", cycle,
                           command_text, table_difference(seen, new_state, target_name)));
    if (!same_as_before && !same_as_after)
      bench_fail($sformatf("cycle %0d: %s left the table neither as before the command (%s) nor as after it (%s) (interface, section Reset and start-up: a table command that rst_cfg_n interrupts either completes or has no effect)",
                           cycle, command_text, table_difference(seen, old_state, target_name),
                           table_difference(seen, new_state, target_name)));
    completed = answered || !same_as_before;
    if (!answered)
      model.command_cut(cycle, completed);
    check_counters();
    if (answered)
      outcome = "answered first";
    else if (completed)
      outcome = "cut, table changed";
    else
      outcome = "cut, table unchanged";
    $display("cycle %0d: command reset: %s: %s", cycle, command_text, outcome);
  endtask

  // Table commands cut by rst_cfg_n at every clk_core cycle from 4 before
  // the write handshake to 20 after it, one trial per cycle, with connection
  // 0 programmed and unprogrammed. Each trial must leave the table as it
  // was before the command or as the command leaves it. Each sweep must cut
  // some commands and let others answer before the reset, and a command
  // that changes the table must be lost in some trials.
  task automatic test_command_reset();
    int target;
    int record;
    bit [95:0] zero_client;
    bit [127:0] old_entry;
    bit [127:0] new_entry;
    bit [127:0] old_record;
    bit [127:0] new_record;
    bit answered;
    bit completed;
    int cut_cases;
    int answered_cases;
    int completed_cases;
    int unchanged_cases;
    target = 201;
    record = 107;
    start_engine(32'h000C_3300);
    zero_client = {random.next(), random.next()} | 96'h1;
    old_entry = {96'({random.next(), random.next()}), 25'd0, 7'(core_for(target))};
    new_entry = {random.next(), random.next()} & ~128'h7F | 128'(core_for(target + 1));
    old_record = {96'd0, 32'(random.next())};
    new_record = {96'd0, 32'(random.next()) ^ 32'h8000_0001};
    foreach (COMMANDS_CUT[pass]) begin
      cut_cases = 0;
      answered_cases = 0;
      completed_cases = 0;
      unchanged_cases = 0;
      for (int offset = -4; offset <= 20; offset++)
        for (int zero_programmed = 0; zero_programmed < 2; zero_programmed++) begin
          if (is_record_command(COMMANDS_CUT[pass]))
            command_reset_case(COMMANDS_CUT[pass], record, old_record, new_record, zero_programmed, zero_client,
                               offset, answered, completed);
          else
            command_reset_case(COMMANDS_CUT[pass], target, old_entry, new_entry, zero_programmed, zero_client,
                               offset, answered, completed);
          cut_cases += !answered;
          answered_cases += answered;
          completed_cases += !answered && completed;
          unchanged_cases += !completed;
        end
      $display("cycle %0d: %s and rst_cfg_n: %0d cut (%0d changed the table, %0d left it unchanged), %0d answered first",
               cycle, command_name(COMMANDS_CUT[pass]), cut_cases, completed_cases, unchanged_cases, answered_cases);
      if (cut_cases == 0 || answered_cases == 0)
        bench_fail($sformatf("the sweep of the %s gave %0d cut and %0d answered commands, so it missed the command's response",
                             command_name(COMMANDS_CUT[pass]), cut_cases, answered_cases));
      if (COMMANDS_CUT[pass] != COMMAND_CONNECTION_READ && unchanged_cases == 0)
        bench_fail($sformatf("the sweep of the %s never left the table unchanged, so it began after the command took effect",
                             command_name(COMMANDS_CUT[pass])));
    end
  endtask

  initial begin
    string test_name;
    bit [63:0] seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed);
    model = new();
    agent = new(model, random);
    cores = new(model, agent, random);
    transport = new(model, random);
    master = new();
    objects_ready = 1'b1;
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    // Several tests, separated by commas, run one after the other
    while (test_name != "") begin
      string name;
      int split;
      split = 0;
      while (split < test_name.len() && test_name[split] != ",")
        split++;
      name = test_name.substr(0, split - 1);
      test_name = split < test_name.len() ? test_name.substr(split + 1, test_name.len() - 1) : "";
      run_test(name);
    end
    finish_run();
  end

  task automatic run_test(string test_name);
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "responses": test_responses();
      "races": test_races();
      "startup": test_startup();
      "protocol": test_protocol();
      "mixed": test_mixed();
      "flood": test_flood();
      "tracker": test_tracker();
      "reset_pulse": test_reset_pulse();
      "table_race": test_table_race();
      "readback_order": test_readback_order();
      "transmit_order": test_transmit_order();
      "hold_limit_change": test_hold_limit_change();
      "record_read": test_record_read();
      "counters_reset": test_counters_reset();
      "command_reset": test_command_reset();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
