// Coherence agent model: home of all 256 mailbox lines
package coherence_agent_pkg;
  import mailbox_tb_types::*;
  import bench_random_pkg::*;
  import mailbox_model_pkg::*;

  typedef struct packed {
    bit is_grant;
    bit unordered;
    bit [1:0] opcode;
    bit [7:0] tag;
    bit [7:0] line;
    bit [39:0] address;
    line_data_t data;
    bit data_ready;
    longint earliest;
    bit core_read;
    bit expects_data;
  } message_t;

  typedef struct packed {
    bit [7:0] tag;
    bit [7:0] line;
    bit core_read;
    bit expects_data;
  } sent_snoop_t;

  typedef struct packed {
    bit [5:0] tag;
    bit [1:0] opcode;
    bit [7:0] line;
    longint order_time;
  } inbound_t;

  typedef struct packed {
    bit is_write;
    bit [7:0] line;
    line_data_t data;
    byte_mask_t mask;
  } core_access_t;

  typedef struct packed {
    bit [7:0] trigger;
    bit [7:0] line;
    bit [1:0] opcode;
    int offset;
  } race_t;

  // Each engine request reaches the ordering point request_latency cycles after
  // the port, and everything the agent orders for the engine reaches the port
  // delivery_latency cycles later, so an ownership round trip is their sum.
  // Messages for one line leave in the order in which they were ordered: a
  // snoop ordered after a grant may share its cycle, a grant ordered after a
  // snoop goes at least one cycle later. A link reset discards everything
  // ordered before it.
  class coherence_agent;
    mailbox_model model;
    bench_random random;

    int request_latency;
    int delivery_latency;
    int initial_request_credits;
    int initial_snoop_response_credits;
    int request_credit_delay;
    int snoop_response_credit_delay;
    bit withhold_request_credits;
    bit withhold_snoop_response_credits;
    bit agent_ready;
    longint agent_ready_since;

    // Home memory and directory of the engine's copy
    line_data_t memory[256];
    line_state_t directory[256];
    int data_snoops_out[256];
    int line_epoch[256];

    // Caches of the host cores
    bit core_copy_valid[256];
    line_data_t core_copy[256];
    bit core_read_pending[256];
    bit core_read_deferred[256];
    int core_read_epoch[256];

    // Directed cases: core reads of an M line with snoop_current, so that the
    // engine keeps M, and a stream of snoop_current to one line
    bit read_with_current[256];
    int current_stream_line;

    inbound_t inbound[$];
    core_access_t core_accesses[$];
    message_t outbound[$];
    sent_snoop_t sent_snoops[$];
    race_t races[$];

    // Credits
    int snoop_credits;
    int response_credits;
    int engine_request_credits;
    int engine_snoop_response_credits;
    bit request_credit_in_flight;
    bit snoop_response_credit_in_flight;
    longint request_credit_returns[$];
    longint snoop_response_credit_returns[$];
    int initial_request_left;
    int initial_snoop_response_left;

    bit link_reset;
    bit link_up;
    bit [7:0] next_snoop_tag;
    int blocked_stamp[256];
    longint stamp;

    int requests_seen;
    int snoops_sent;
    int grants_sent;
    int request_credit_starved;
    int snoop_response_starved;
    int grant_credit_waits;
    longint first_credit_cycle;
    bit agent_ready_driven;

    function new(mailbox_model model_handle, bench_random random_handle);
      model = model_handle;
      random = random_handle;
      request_latency = 64;
      delivery_latency = 64;
      initial_request_credits = 16;
      initial_snoop_response_credits = 8;
      request_credit_delay = 3;
      snoop_response_credit_delay = 3;
      withhold_request_credits = 0;
      withhold_snoop_response_credits = 0;
      agent_ready = 0;
      agent_ready_since = 0;
      agent_ready_driven = 0;
      foreach (memory[k]) begin
        memory[k] = random.line();
        core_copy[k] = 0;
        blocked_stamp[k] = -1;
        line_epoch[k] = 0;
        core_read_epoch[k] = 0;
        read_with_current[k] = 0;
      end

      // Power-up headers as host software leaves them, with each response
      // line answering its request line or the one before. A response word one
      // above the request word would be taken as already forwarded and would
      // block the core's first answer.
      for (int c = 0; c < 128; c++) begin
        memory[c][31] = 1'b0;
        memory[128 + c][15:0] = memory[c][15:0] - 16'(random.below(2));
        memory[128 + c][23:16] = memory[c][23:16];
        memory[128 + c][31:24] = {1'b0, 7'(c)};
      end
      current_stream_line = -1;
      next_snoop_tag = 0;
      stamp = 0;
      requests_seen = 0;
      snoops_sent = 0;
      grants_sent = 0;
      request_credit_starved = 0;
      snoop_response_starved = 0;
      grant_credit_waits = 0;
      first_credit_cycle = -1;
      link_reset = 1;
      clear_link();
    endfunction

    // The agent drops its state for the engine's lines with the link reset.
    // Core reads that wait on the engine complete from memory.
    function void clear_link();
      foreach (directory[k]) begin
        directory[k] = LINE_I;
        data_snoops_out[k] = 0;
        if (core_read_pending[k]) begin
          core_read_pending[k] = 0;
          core_copy[k] = memory[k];
          core_copy_valid[k] = 0;
        end
        core_read_pending[k] = 0;
        core_read_deferred[k] = 0;
      end
      inbound.delete();
      outbound.delete();
      sent_snoops.delete();
      races.delete();
      current_stream_line = -1;
      snoop_credits = 0;
      response_credits = 0;
      engine_request_credits = 0;
      engine_snoop_response_credits = 0;
      request_credit_in_flight = 0;
      snoop_response_credit_in_flight = 0;
      request_credit_returns.delete();
      snoop_response_credit_returns.delete();
      initial_request_left = 0;
      initial_snoop_response_left = 0;
      first_credit_cycle = -1;
      link_up = 0;
    endfunction

    function void link_reset_assert();
      link_reset = 1;
      clear_link();
    endfunction

    function void link_reset_release();
      link_reset = 0;
    endfunction

    function void set_agent_ready(bit level);
      agent_ready = level;
    endfunction

    // Host core accesses, ordered in the cycle they are made
    function void core_read(int line);
      core_access_t access;
      if (core_read_pending[line])
        return;
      core_read_pending[line] = 1;
      access.is_write = 0;
      access.line = line;
      access.data = 0;
      access.mask = 0;
      core_accesses.push_back(access);
    endfunction

    function void core_write(int line, line_data_t data, byte_mask_t mask);
      core_access_t access;
      access.is_write = 1;
      access.line = line;
      access.data = data;
      access.mask = mask;
      core_accesses.push_back(access);
    endfunction

    // Another cache of the host writes a line: the engine's copy is snooped
    // away and the core's own copy is stale.
    function void other_cache_write(int line, line_data_t data, byte_mask_t mask);
      core_write(line, data, mask);
      core_copy_valid[line] = 0;
    endfunction

    // Directed races: when the engine's request for the trigger line reaches
    // the ordering point, a snoop to line is placed offset cycles from the
    // grant. A negative offset on the trigger line orders the snoop first.
    function void arm_race(int trigger, int line, bit [1:0] opcode, int offset);
      race_t race;
      race.trigger = trigger;
      race.line = line;
      race.opcode = opcode;
      race.offset = offset;
      races.push_back(race);
    endfunction

    // A snoop ordered now, as another cache of the host would cause it
    function void inject_snoop(longint cycle, int line, bit [1:0] opcode, int delay);
      order_snoop(cycle + delay, line, opcode, 0);
    endfunction

    function void inject_outside_snoop(longint cycle, bit [39:0] address, bit [1:0] opcode);
      message_t message;
      message = blank_message();
      message.unordered = 1;
      message.opcode = opcode;
      message.address = address;
      message.line = address[7:0];
      message.earliest = cycle + 1;
      outbound.push_back(message);
    endfunction

    // A grant that answers nothing the engine waits for
    function void inject_grant(longint cycle, bit [1:0] opcode, bit [5:0] tag, line_data_t data);
      message_t message;
      message = blank_message();
      message.is_grant = 1;
      message.unordered = 1;
      message.opcode = opcode;
      message.tag = tag;
      message.data = data;
      message.earliest = cycle + 1;
      outbound.push_back(message);
    endfunction

    function message_t blank_message();
      message_t message;
      message.is_grant = 0;
      message.unordered = 0;
      message.opcode = 0;
      message.tag = 0;
      message.line = 0;
      message.address = 0;
      message.data = 0;
      message.data_ready = 1;
      message.earliest = 0;
      message.core_read = 0;
      message.expects_data = 0;
      return message;
    endfunction

    function bit [39:0] line_address(int line);
      return {model.window, line[7:0]};
    endfunction

    // Ordering point

    function void order_snoop(longint delivery, int line, bit [1:0] opcode, bit for_core_read);
      message_t message;
      message = blank_message();
      message.opcode = opcode;
      message.line = line;
      message.address = line_address(line);
      message.earliest = delivery;
      message.core_read = for_core_read;
      message.expects_data = directory[line] == LINE_M;
      if (message.expects_data)
        data_snoops_out[line]++;
      if (opcode == SNOOP_DATA && directory[line] == LINE_M)
        directory[line] = LINE_S;
      if (opcode == SNOOP_INVALIDATE)
        directory[line] = LINE_I;
      outbound.push_back(message);
    endfunction

    function void order_request(longint cycle, inbound_t request);
      message_t message;
      longint delivery;
      int line;
      line = request.line;
      delivery = cycle + delivery_latency;
      foreach (races[k])
        if (races[k].trigger == line && races[k].line == line && races[k].offset < 0)
          order_snoop(delivery + races[k].offset, races[k].line, races[k].opcode, 0);
      message = blank_message();
      message.is_grant = 1;
      message.tag = request.tag;
      message.line = line;
      message.earliest = delivery;
      if (request.opcode == OP_OWN) begin
        message.opcode = directory[line] == LINE_I ? GRANT_M_DATA : GRANT_M;
        if (message.opcode == GRANT_M_DATA) begin
          message.data_ready = data_snoops_out[line] == 0;
          message.data = memory[line];
        end
        directory[line] = LINE_M;
        line_epoch[line]++;
        core_copy_valid[line] = 0;
      end else begin
        message.opcode = GRANT_S_DATA;
        message.data = memory[line];
        directory[line] = LINE_S;
      end
      outbound.push_back(message);
      foreach (races[k])
        if (races[k].trigger == line && !(races[k].line == line && races[k].offset < 0))
          order_snoop(delivery + races[k].offset, races[k].line, races[k].opcode, 0);
      for (int k = races.size() - 1; k >= 0; k--)
        if (races[k].trigger == line)
          races.delete(k);
    endfunction

    function void order_core_access(longint cycle, core_access_t access);
      int line;
      line = access.line;
      if (access.is_write) begin
        if (directory[line] != LINE_I)
          order_snoop(cycle + delivery_latency, line, SNOOP_INVALIDATE, 0);
        memory[line] = merge_bytes(memory[line], access.data, access.mask);
      end else if (directory[line] == LINE_M) begin
        core_read_epoch[line] = line_epoch[line];
        order_snoop(cycle + delivery_latency, line, read_with_current[line] ? SNOOP_CURRENT : SNOOP_DATA, 1);
      end else if (data_snoops_out[line] > 0) begin
        // The line's data is still on its way back from the engine
        core_read_epoch[line] = line_epoch[line];
        core_read_deferred[line] = 1;
      end else begin
        core_copy[line] = memory[line];
        core_copy_valid[line] = 1;
        core_read_pending[line] = 0;
      end
    endfunction

    // One clock: the engine's outputs of this cycle in, the agent's inputs
    // for the next cycle out.
    function coherent_inputs_t step(longint cycle, coherent_outputs_t engine);
      coherent_inputs_t drive;
      drive.req_credit = 0;
      drive.snp_valid = 0;
      drive.snp_opcode = 0;
      drive.snp_tag = 0;
      drive.snp_addr = 0;
      drive.rsp_valid = 0;
      drive.rsp_opcode = 0;
      drive.rsp_tag = 0;
      drive.rsp_data = 0;
      drive.snprsp_credit = 0;
      drive.agent_ready = agent_ready;
      if (agent_ready && !agent_ready_driven)
        agent_ready_since = cycle + 1;
      agent_ready_driven = agent_ready;
      if (link_reset)
        return drive;

      // Credits from the engine
      if (engine.snp_credit || engine.rsp_credit) begin
        if (!agent_ready || cycle <= agent_ready_since)
          bench_fail($sformatf("cycle %0d: engine returned a credit before it saw coh_agent_ready", cycle));
        if (!engine.link_ready)
          bench_fail($sformatf("cycle %0d: engine returned a credit with coh_link_ready low", cycle));
      end
      if (engine.snp_credit) begin
        snoop_credits++;
        if (snoop_credits > ENGINE_SNOOP_CREDITS)
          bench_fail($sformatf("cycle %0d: engine gave %0d snoop credits, more than its %0d", cycle, snoop_credits,
                               ENGINE_SNOOP_CREDITS));
      end
      if (engine.rsp_credit) begin
        response_credits++;
        if (response_credits > ENGINE_RESPONSE_CREDITS)
          bench_fail($sformatf("cycle %0d: engine gave %0d response credits, more than its %0d", cycle,
                               response_credits, ENGINE_RESPONSE_CREDITS));
      end

      // Link level
      if (link_up && !engine.link_ready)
        bench_fail($sformatf("cycle %0d: coh_link_ready fell outside a core reset", cycle));
      if (!link_up && engine.link_ready && agent_ready) begin
        link_up = 1;
        initial_request_left = initial_request_credits;
        initial_snoop_response_left = initial_snoop_response_credits;
      end

      // Engine request
      if (engine.req_valid) begin
        inbound_t request;
        if (!link_up)
          bench_fail($sformatf("cycle %0d: request before the link is up", cycle));
        if (engine_request_credits <= 0)
          bench_fail($sformatf("cycle %0d: request sent without a request credit", cycle));
        engine_request_credits--;
        model.on_request(cycle, engine.req_opcode, engine.req_tag, engine.req_addr);
        request.tag = engine.req_tag;
        request.opcode = engine.req_opcode;
        request.line = engine.req_addr[7:0];
        request.order_time = cycle + request_latency;
        inbound.push_back(request);
        request_credit_returns.push_back(cycle + request_credit_delay);
        requests_seen++;
      end

      // Engine snoop response
      if (engine.snprsp_valid) begin
        sent_snoop_t snoop;
        if (engine_snoop_response_credits <= 0)
          bench_fail($sformatf("cycle %0d: snoop response sent without a credit", cycle));
        engine_snoop_response_credits--;
        model.on_snoop_response(cycle, engine.snprsp_opcode, engine.snprsp_tag, engine.snprsp_data);
        snoop = sent_snoops.pop_front();
        if (engine.snprsp_opcode == RSP_MODIFIED)
          memory[snoop.line] = engine.snprsp_data;
        if (snoop.expects_data) begin
          data_snoops_out[snoop.line]--;
          if (data_snoops_out[snoop.line] == 0 && core_read_deferred[snoop.line]) begin
            core_read_deferred[snoop.line] = 0;
            core_copy[snoop.line] = memory[snoop.line];
            core_copy_valid[snoop.line] = core_read_epoch[snoop.line] == line_epoch[snoop.line];
            core_read_pending[snoop.line] = 0;
          end
          if (data_snoops_out[snoop.line] == 0)
            foreach (outbound[k])
              if (outbound[k].is_grant && !outbound[k].data_ready && outbound[k].line == snoop.line) begin
                outbound[k].data = memory[snoop.line];
                outbound[k].data_ready = 1;
              end
        end
        if (snoop.core_read) begin
          core_copy[snoop.line] = memory[snoop.line];
          core_copy_valid[snoop.line] = core_read_epoch[snoop.line] == line_epoch[snoop.line];
          core_read_pending[snoop.line] = 0;
        end
        snoop_response_credit_returns.push_back(cycle + snoop_response_credit_delay);
      end

      // A snoop credit comes back with its answer or later, never before
      if (snoop_credits + sent_snoops.size() > ENGINE_SNOOP_CREDITS)
        bench_fail($sformatf("cycle %0d: snoop credit returned before its answer (%0d held, %0d unanswered)", cycle,
                             snoop_credits, sent_snoops.size()));

      // Credit pulses driven last cycle are now held by the engine
      engine_request_credits += request_credit_in_flight;
      engine_snoop_response_credits += snoop_response_credit_in_flight;
      request_credit_in_flight = 0;
      snoop_response_credit_in_flight = 0;

      if (engine_request_credits == 0)
        request_credit_starved++;
      if (engine_snoop_response_credits == 0 && sent_snoops.size() > 0)
        snoop_response_starved++;

      // Ordering point
      while (inbound.size() > 0 && inbound[0].order_time <= cycle)
        order_request(cycle, inbound.pop_front());
      while (core_accesses.size() > 0)
        order_core_access(cycle, core_accesses.pop_front());
      if (current_stream_line >= 0 && snoop_credits > outbound_snoops())
        order_snoop(cycle + 1, current_stream_line, SNOOP_CURRENT, 0);

      // Deliveries for the next cycle
      if (link_up)
        deliver(cycle + 1, drive);
      return drive;
    endfunction

    function void deliver(longint next_cycle, ref coherent_inputs_t drive);
      bit grant_done;
      bit snoop_done;
      int grant_index;
      int snoop_index;
      bit available;
      bit credit_missing;
      credit_missing = 0;
      stamp++;
      grant_done = 0;
      snoop_done = 0;
      grant_index = -1;
      snoop_index = -1;
      foreach (outbound[k]) begin
        bit ok;
        int line;
        line = outbound[k].line;
        ok = outbound[k].earliest <= next_cycle && outbound[k].data_ready;
        if (!outbound[k].unordered && blocked_stamp[line] == stamp)
          ok = 0;
        if (outbound[k].is_grant && ok && response_credits == 0)
          credit_missing = 1;
        if (outbound[k].is_grant)
          ok &= !grant_done && response_credits > 0;
        else
          ok &= !snoop_done && snoop_credits > 0;
        if (ok) begin
          if (outbound[k].is_grant) begin
            grant_done = 1;
            grant_index = k;
          end else begin
            snoop_done = 1;
            snoop_index = k;
            if (!outbound[k].unordered)
              blocked_stamp[line] = stamp;
          end
        end else if (!outbound[k].unordered) begin
          blocked_stamp[line] = stamp;
        end
        if (grant_done && snoop_done)
          break;
      end

      if (credit_missing)
        grant_credit_waits++;

      // Grants go to the model ahead of the snoop of the same cycle
      if (grant_index >= 0) begin
        message_t grant;
        grant = outbound[grant_index];
        response_credits--;
        drive.rsp_valid = 1;
        drive.rsp_opcode = grant.opcode;
        drive.rsp_tag = grant.tag[5:0];
        drive.rsp_data = grant.opcode == GRANT_M ? '0 : grant.data;
        model.on_grant(next_cycle, grant.opcode, grant.tag[5:0], drive.rsp_data);
        grants_sent++;
      end
      if (snoop_index >= 0) begin
        message_t snoop;
        sent_snoop_t record;
        snoop = outbound[snoop_index];
        snoop_credits--;
        drive.snp_valid = 1;
        drive.snp_opcode = snoop.opcode;
        drive.snp_tag = next_snoop_tag;
        drive.snp_addr = snoop.address;
        available = engine_snoop_response_credits + snoop_response_credit_in_flight > sent_snoops.size();
        model.on_snoop(next_cycle, snoop.opcode, next_snoop_tag, snoop.address, available);
        record.tag = next_snoop_tag;
        record.line = snoop.line;
        record.core_read = snoop.core_read;
        record.expects_data = snoop.expects_data;
        sent_snoops.push_back(record);
        next_snoop_tag++;
        snoops_sent++;
      end
      if (snoop_index > grant_index) begin
        if (snoop_index >= 0)
          outbound.delete(snoop_index);
        if (grant_index >= 0)
          outbound.delete(grant_index);
      end else begin
        if (grant_index >= 0)
          outbound.delete(grant_index);
        if (snoop_index >= 0)
          outbound.delete(snoop_index);
      end

      // Credits to the engine
      if (initial_request_left > 0) begin
        drive.req_credit = 1;
        initial_request_left--;
      end else if (!withhold_request_credits && request_credit_returns.size() > 0 &&
                   request_credit_returns[0] <= next_cycle) begin
        drive.req_credit = 1;
        void'(request_credit_returns.pop_front());
      end
      if (initial_snoop_response_left > 0) begin
        drive.snprsp_credit = 1;
        initial_snoop_response_left--;
      end else if (!withhold_snoop_response_credits && snoop_response_credit_returns.size() > 0 &&
                   snoop_response_credit_returns[0] <= next_cycle) begin
        drive.snprsp_credit = 1;
        void'(snoop_response_credit_returns.pop_front());
      end
      if (drive.req_credit && first_credit_cycle < 0)
        first_credit_cycle = next_cycle;
      request_credit_in_flight = drive.req_credit;
      snoop_response_credit_in_flight = drive.snprsp_credit;
    endfunction

    function int outbound_snoops();
      int count;
      count = 0;
      foreach (outbound[k])
        count += !outbound[k].is_grant;
      return count;
    endfunction

    function bit engine_has_snoop_response_credit();
      return engine_snoop_response_credits > 0;
    endfunction

    function bit idle();
      return inbound.size() == 0 && outbound.size() == 0 && sent_snoops.size() == 0 && core_accesses.size() == 0;
    endfunction

  endclass

endpackage
