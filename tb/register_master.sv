// AXI4-Lite master on the clk_cfg phase
package register_master_pkg;
  import mailbox_tb_types::*;

  typedef struct packed {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int id;
  } register_op_t;

  typedef struct packed {
    bit awready;
    bit wready;
    bit bvalid;
    bit [1:0] bresp;
    bit arready;
    bit rvalid;
    bit [31:0] rdata;
    bit [1:0] rresp;
  } register_outputs_t;

  typedef struct packed {
    bit awvalid;
    bit [11:0] awaddr;
    bit wvalid;
    bit [31:0] wdata;
    bit [3:0] wstrb;
    bit bready;
    bit arvalid;
    bit [11:0] araddr;
    bit rready;
  } register_inputs_t;

  // Runs one access at a time and checks the slave's handshake timing:
  // cfg_awready with cfg_wready, a response one clk_cfg cycle after the
  // address (up to 16 for commands that the core domain carries out).
  class register_master;
    localparam int SLOW_RESPONSE_LIMIT = 16;
    localparam int READY_LIMIT = 64;

    register_op_t queue[$];
    bit active;
    register_op_t current;
    bit address_done;
    int waited;
    int response_limit;
    register_inputs_t drive;
    int next_id;

    bit done[int];
    bit [1:0] result_response[int];
    bit [31:0] result_data[int];
    longint result_cycle[int];

    int response_ready_percent;

    function new();
      active = 0;
      address_done = 0;
      waited = 0;
      response_limit = 1;
      next_id = 1;
      response_ready_percent = 100;
      current.write = 0;
      current.address = 0;
      current.data = 0;
      current.strobe = 0;
      current.id = 0;
      clear_drive();
    endfunction

    function void clear_drive();
      drive.awvalid = 0;
      drive.awaddr = 0;
      drive.wvalid = 0;
      drive.wdata = 0;
      drive.wstrb = 0;
      drive.bready = 0;
      drive.arvalid = 0;
      drive.araddr = 0;
      drive.rready = 0;
    endfunction

    function int write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      register_op_t op;
      op.write = 1;
      op.address = address;
      op.data = data;
      op.strobe = strobe;
      op.id = next_id++;
      queue.push_back(op);
      return op.id;
    endfunction

    function int read(bit [11:0] address);
      register_op_t op;
      op.write = 0;
      op.address = address;
      op.data = 0;
      op.strobe = 0;
      op.id = next_id++;
      queue.push_back(op);
      return op.id;
    endfunction

    // Accesses in flight are lost with the register reset
    function void abort();
      if (active)
        done[current.id] = 1;
      foreach (queue[k]) begin
        done[queue[k].id] = 1;
        result_response[queue[k].id] = 2'b11;
      end
      if (active)
        result_response[current.id] = 2'b11;
      queue.delete();
      active = 0;
      address_done = 0;
      clear_drive();
    endfunction

    // Called at every clk_cfg edge with the slave's outputs before the edge
    // ready_now stands for this edge's cfg_bready and cfg_rready choice
    function register_inputs_t step(longint cycle, register_outputs_t slave, bit ready_now);
      if (slave.awready != slave.wready)
        bench_fail($sformatf("cycle %0d: cfg_awready and cfg_wready differ", cycle));
      if ((slave.awready && !(drive.awvalid && drive.wvalid)) || (slave.arready && !drive.arvalid))
        bench_fail($sformatf("cycle %0d: AXI4-Lite ready raised with no valid", cycle));
      if ((slave.bvalid && !(active && current.write && address_done)) ||
          (slave.rvalid && !(active && !current.write && address_done)))
        bench_fail($sformatf("cycle %0d: AXI4-Lite response with no access waiting", cycle));

      if (active) begin
        if (!address_done) begin
          if ((current.write && slave.awready) || (!current.write && slave.arready)) begin
            address_done = 1;
            waited = 0;
            drive.awvalid = 0;
            drive.wvalid = 0;
            drive.arvalid = 0;
          end else begin
            waited++;
            if (waited > READY_LIMIT)
              bench_fail($sformatf("cycle %0d: register port never took the access to %03h", cycle, current.address));
          end
        end else begin
          bit taken;
          taken = current.write ? (slave.bvalid && drive.bready) : (slave.rvalid && drive.rready);
          if (taken) begin
            done[current.id] = 1;
            result_response[current.id] = current.write ? slave.bresp : slave.rresp;
            result_data[current.id] = current.write ? 32'd0 : slave.rdata;
            result_cycle[current.id] = cycle;
            active = 0;
            drive.bready = 0;
            drive.rready = 0;
          end else begin
            bit responded;
            responded = current.write ? slave.bvalid : slave.rvalid;
            if (!responded) begin
              waited++;
              if (waited >= response_limit)
                bench_fail($sformatf("cycle %0d: no response %0d clk_cfg cycles after the access to %03h", cycle,
                                     waited, current.address));
            end
          end
        end
      end

      if (active && address_done) begin
        drive.bready = current.write && ready_now;
        drive.rready = !current.write && ready_now;
      end

      if (!active && queue.size() > 0) begin
        current = queue.pop_front();
        active = 1;
        address_done = 0;
        waited = 0;
        response_limit = 1;
        if (current.write && is_slow(current.address))
          response_limit = SLOW_RESPONSE_LIMIT;
        drive.awvalid = current.write;
        drive.wvalid = current.write;
        drive.awaddr = current.write ? current.address : 12'd0;
        drive.wdata = current.write ? current.data : 32'd0;
        drive.wstrb = current.write ? current.strobe : 4'd0;
        drive.arvalid = !current.write;
        drive.araddr = current.write ? 12'd0 : current.address;
      end
      return drive;
    endfunction

    function bit is_slow(bit [11:0] address);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      return word == REG_TABLE_COMMAND || word == REG_PENDING_CLEAR || word == REG_HOLD_FLAG;
    endfunction

    function bit idle();
      return !active && queue.size() == 0;
    endfunction

  endclass

endpackage
