// Transaction-level reference model and scoreboard of the mailbox engine
package mailbox_model_pkg;
  import mailbox_tb_types::*;

  typedef struct packed {
    bit [7:0] connection;
    line_data_t data;
    byte_mask_t keep;
    longint arrival;
    bit held;
    longint hold_start;
    bit limit_changed;
    longint held_at_change;
  } request_beat_t;

  // Read-back bookkeeping of one response line
  typedef struct packed {
    line_state_t state;
    bit due;
    bit outstanding;
    longint due_since;
  } readback_t;

  typedef struct packed {
    bit [7:0] tag;
    bit [7:0] line;
    bit [1:0] snoop;
    bit [1:0] answer;
    int candidates;
    line_data_t data0;
    line_data_t data1;
    longint arrival;
    bit credit_available;
    longint credit_cycles;
    bit marks;
  } snoop_expect_t;

  typedef struct packed {
    line_data_t data;
    bit [7:0] connection;
    longint decided;
  } transmit_expect_t;

  // An answered snoop, kept for the directed cases
  typedef struct packed {
    bit [7:0] line;
    bit [1:0] snoop;
    bit [1:0] answer;
    longint arrival;
    longint answered;
    line_data_t data;
    bit newer;
  } snoop_record_t;

  // The model follows the interface specification only. Every input reaches it
  // in the cycle in which the engine captures it at the port, with grants of a
  // cycle ahead of its snoop, so line states and snoop answers are exact.
  // Register and table effects are applied when their AXI4-Lite response
  // arrives, and tests keep them apart from traffic on the same core.
  class mailbox_model;

    // Tolerances for events whose exact cycle inside the engine is not specified
    localparam int HOLD_MARGIN = 24;
    localparam int HOLD_COUNT_SLACK = 16;
    localparam int SNOOP_ANSWER_LIMIT = 64;
    localparam int REQUEST_SEND_LIMIT = 4000;
    localparam int READBACK_SEND_LIMIT = 6000;
    localparam int TRANSMIT_LIMIT = 6000;

    localparam int SNOOP_RECORDS = 512;

    // A line marked while its previous read-back is still being checked
    // becomes a candidate when the check ends, which we do not see, so its
    // wait counts for the pick order only this long after its last grant.
    localparam int CHECK_ALLOWANCE = 200;
    localparam int PICK_ORDER_MARGIN = 8;

    // Register domain
    bit [31:0] control;
    bit [31:0] window_register;
    bit [31:0] hold_limit;
    bit hold_flag_known;
    bit hold_flag_valid;
    bit [7:0] hold_flag_connection;
    bit [31:0] table_index;
    bit [31:0] table_data[4];
    bit [31:0] table_data_mask[4];
    bit refused;
    bit refused_known;

    // Table registers as the last TABLE_COMMAND write found them, and a
    // command that rst_cfg_n cut before its response, kept until the bench
    // has read back what it did
    bit [31:0] issued_index;
    bit [31:0] issued_data[4];
    bit [31:0] issued_data_mask[4];
    bit cut_waiting;
    bit [2:0] cut_code;
    bit [31:0] cut_index;
    bit [31:0] cut_data[4];
    bit [31:0] cut_data_mask[4];

    // A connection write or invalidate between its TABLE_COMMAND write and
    // the response. A beat on that connection meanwhile may see the entry
    // before or after it, so the beat waits here until the ports show which.
    int command_connection;
    bit [2:0] command_code;
    bit command_done_early;
    bit [1:0] command_early_response;
    bit beat_deferred;
    int stale_core;
    int stale_connection;
    string command_note;

    // Core domain
    bit core_in_reset;
    bit cfg_in_reset;
    bit running;
    bit ready;
    bit [31:0] window;
    line_state_t state[256];
    line_data_t copy[256];
    bit conn_valid[256];
    bit [127:0] conn_entry[256];
    bit conn_known[256];
    bit [31:0] record[256];
    bit [31:0] record_mask[256];
    bit pending[128];
    bit [31:0] counters[COUNTERS];
    longint hold_cycles_low;
    longint hold_cycles_high;

    // Requests in flight
    request_beat_t rx_queue[$];
    bit merge_active[128];
    line_data_t merge_data[128];
    byte_mask_t merge_mask[128];
    bit own_due[128];
    longint own_due_since[128];
    bit own_outstanding[128];
    longint own_beat_arrival[128];
    bit own_beat_waited[128];

    // Read-backs in flight
    bit startup_due[256];
    int startup_remaining;
    longint startup_began;
    longint startup_finished;
    readback_t readback[128];
    bit mark_answered[128];

    // Picker fairness. Each window runs from the cycle at the ports from which
    // a core's line waits as a candidate until its own pick leaves, and counts
    // the other cores' picks seen meanwhile.
    bit readback_waiting[128];
    longint readback_waiting_since[128];
    int readback_picks_seen[128];
    byte readback_picks_of[128][128];
    bit transmit_waiting[128];
    longint transmit_waiting_since[128];
    int transmit_picks_seen[128];
    byte transmit_picks_of[128][128];

    // Last pick of each picker, as seen at the ports, and every pick in order
    int readback_last_pick;
    int transmit_last_pick;
    int readback_order[$];
    int transmit_order[$];

    // Tags seen at the port
    bit tag_busy[64];
    bit tag_is_read[64];
    bit tag_startup[64];
    bit [7:0] tag_line[64];
    int tags_outstanding;
    int tags_outstanding_max;
    longint tag_request_cycle[64];
    longint round_trip_total;
    longint round_trip_count;

    snoop_expect_t snoop_queue[$];
    transmit_expect_t transmit_expected[$];
    snoop_record_t answered[$];
    bit newer_answered[128];
    int answers_of_kind[4];

    // Figures and coverage
    int worst_snoop_latency;
    int request_latencies[$];
    int request_beats_waited;
    longint worst_readback_wait;
    int worst_readback_line;
    int worst_readback_picks;
    longint worst_readback_cycles;
    int worst_transmit_picks;
    longint worst_transmit_cycles;
    int readback_windows;
    int transmit_windows;
    longint last_grant_cycle[256];
    bit [1:0] last_grant_opcode[256];
    longint last_snoop_cycle[256];
    bit [1:0] last_snoop_opcode[256];
    int race_same_cycle;
    int race_snoop_first;
    int race_grant_first;
    int race_merged_poll;
    int race_response_same_cycle;
    int invalidate_during_read;
    int grants_with_data;
    int forwarded_total;
    int dropped_total;
    string last_drop_reason[128];
    int drops_for_core[128];
    int forwards_for_core[128];
    int readbacks_for_core[128];
    longint last_request_cycle[256];
    bit [15:0] last_stamped[128];
    bit [7:0] last_stamped_connection[128];
    int stamp_count[128];
    int unprogrammed_events;
    int trace_line;
    int hold_drop_events;
    int stray_events;

    function new();
      control = 0;
      window_register = 0;
      hold_limit = 32'h1000;
      hold_flag_known = 1;
      hold_flag_valid = 0;
      hold_flag_connection = 0;
      table_index = 0;
      foreach (table_data[k]) begin
        table_data[k] = 0;
        table_data_mask[k] = '1;
      end
      refused = 0;
      refused_known = 1;
      cut_waiting = 0;
      command_connection = -1;
      command_code = 0;
      command_done_early = 0;
      command_early_response = RESP_OKAY;
      beat_deferred = 0;
      stale_core = -1;
      stale_connection = -1;
      command_note = "";
      core_in_reset = 1;
      cfg_in_reset = 1;
      foreach (conn_known[k]) begin
        conn_known[k] = 0;
        conn_entry[k] = 0;
      end
      foreach (copy[k])
        copy[k] = 0;
      worst_snoop_latency = 0;
      request_beats_waited = 0;
      worst_readback_wait = 0;
      worst_readback_line = 0;
      worst_readback_picks = 0;
      worst_readback_cycles = 0;
      worst_transmit_picks = 0;
      worst_transmit_cycles = 0;
      readback_windows = 0;
      transmit_windows = 0;
      tags_outstanding_max = 0;
      round_trip_total = 0;
      round_trip_count = 0;
      race_same_cycle = 0;
      race_snoop_first = 0;
      race_grant_first = 0;
      race_merged_poll = 0;
      race_response_same_cycle = 0;
      invalidate_during_read = 0;
      foreach (answers_of_kind[k])
        answers_of_kind[k] = 0;
      grants_with_data = 0;
      forwarded_total = 0;
      dropped_total = 0;
      unprogrammed_events = 0;
      trace_line = -1;
      if (!$value$plusargs("trace_line=%d", trace_line))
        trace_line = -1;
      hold_drop_events = 0;
      stray_events = 0;
      foreach (stamp_count[c])
        stamp_count[c] = 0;
      clear_core_domain(0);
    endfunction

    // Resets

    function void clear_core_domain(longint cycle);
      running = 0;
      ready = 0;
      window = 0;
      foreach (state[k]) begin
        state[k] = LINE_I;
        conn_valid[k] = 0;
        record[k] = 0;
        record_mask[k] = '1;
        last_grant_cycle[k] = -10;
        last_snoop_cycle[k] = -10;
        last_grant_opcode[k] = 0;
        last_snoop_opcode[k] = 0;
        last_request_cycle[k] = -10;
        startup_due[k] = 0;
      end
      for (int c = 0; c < 128; c++) begin
        pending[c] = 0;
        merge_active[c] = 0;
        merge_data[c] = 0;
        merge_mask[c] = 0;
        own_due[c] = 0;
        own_due_since[c] = 0;
        own_outstanding[c] = 0;
        own_beat_arrival[c] = 0;
        own_beat_waited[c] = 0;
        readback[c] = idle_readback();
        newer_answered[c] = 0;
        last_drop_reason[c] = "";
        drops_for_core[c] = 0;
        forwards_for_core[c] = 0;
        readbacks_for_core[c] = 0;
        mark_answered[c] = 0;
        readback_waiting[c] = 0;
        transmit_waiting[c] = 0;
        last_stamped[c] = 0;
        last_stamped_connection[c] = 0;
      end
      foreach (counters[k])
        counters[k] = 0;
      hold_flag_known = 1;
      hold_flag_valid = 0;
      hold_flag_connection = 0;
      hold_cycles_low = 0;
      hold_cycles_high = 0;
      startup_remaining = 0;
      startup_began = 0;
      startup_finished = 0;
      foreach (tag_busy[k]) begin
        tag_busy[k] = 0;
        tag_is_read[k] = 0;
        tag_startup[k] = 0;
        tag_line[k] = 0;
        tag_request_cycle[k] = -1;
      end
      tags_outstanding = 0;
      readback_last_pick = -1;
      transmit_last_pick = -1;
      beat_deferred = 0;
      stale_core = -1;
      rx_queue.delete();
      snoop_queue.delete();
      transmit_expected.delete();
      answered.delete();
    endfunction

    function void core_reset_assert(longint cycle);
      core_in_reset = 1;
      clear_core_domain(cycle);
    endfunction

    function void core_reset_release(longint cycle);
      core_in_reset = 0;
      try_start(cycle);
    endfunction

    function void cfg_reset_assert(longint cycle);
      cfg_in_reset = 1;
      if (command_connection >= 0) begin
        cut_waiting = 1;
        cut_code = command_code;
        cut_index = issued_index;
        cut_data = issued_data;
        cut_data_mask = issued_data_mask;
        command_connection = -1;
        command_done_early = 0;
      end
      control = 0;
      window_register = 0;
      hold_limit = 32'h1000;
      note_hold_limit_change(cycle);
      // HOLD_FLAG may live on either side of the crossing, so its value is
      // not predicted until software clears it.
      hold_flag_known = 0;
      table_index = 0;
      foreach (table_data[k]) begin
        table_data[k] = 0;
        table_data_mask[k] = '1;
      end
      refused_known = 0;
    endfunction

    function void cfg_reset_release(longint cycle);
      cfg_in_reset = 0;
    endfunction

    // Every line is read shared at the start, and each record is unknown
    // until its line's data arrives.
    function void try_start(longint cycle);
      if (control[0] && !core_in_reset && !running) begin
        running = 1;
        ready = 0;
        window = window_register;
        foreach (record[k]) begin
          record[k] = 0;
          record_mask[k] = 0;
          startup_due[k] = 1;
        end
        startup_remaining = 256;
        startup_began = cycle;
      end
    endfunction

    // Record seeding from a start-up read. Bits that the header does not
    // give are not predicted.
    function void seed_record(bit [7:0] line, line_data_t data);
      if (!line[7]) begin
        record[line] = {8'd0, header_connection(data), header_sequence(data)};
        record_mask[line] = 32'h00FF_FFFF;
      end else begin
        record[line] = {16'd0, header_sequence(data)};
        record_mask[line] = 32'h0000_FFFF;
      end
    endfunction

    // Response-line read-back steps

    function readback_t idle_readback();
      readback_t value;
      value.state = LINE_I;
      value.due = 0;
      value.outstanding = 0;
      value.due_since = 0;
      return value;
    endfunction

    // A line is I while it is marked or its read is outstanding, so a
    // snoop_invalidate then is answered rsp_invalid and marks nothing.
    function readback_t readback_snoop(readback_t value, bit [1:0] opcode, longint cycle, output bit [1:0] answer,
                                       output bit marks);
      answer = RSP_INVALID;
      marks = 0;
      if (value.state == LINE_S) begin
        answer = RSP_SHARED;
        if (opcode == SNOOP_INVALIDATE) begin
          value.state = LINE_I;
          value.due = 1;
          value.due_since = cycle;
          marks = 1;
        end
      end
      return value;
    endfunction

    // Receive stream

    function void note_hold_limit_change(longint cycle);
      if (rx_queue.size() > 0 && rx_queue[0].held && !rx_queue[0].limit_changed) begin
        rx_queue[0].limit_changed = 1;
        rx_queue[0].held_at_change = cycle - rx_queue[0].hold_start;
      end
    endfunction

    function void on_rx_beat(longint cycle, bit [7:0] connection, line_data_t data, byte_mask_t keep);
      request_beat_t beat;
      beat.connection = connection;
      beat.data = data;
      beat.keep = keep;
      beat.arrival = cycle;
      beat.held = 0;
      beat.hold_start = 0;
      beat.limit_changed = 0;
      beat.held_at_change = 0;
      rx_queue.push_back(beat);
      service_rx(cycle);
    endfunction

    function void service_rx(longint cycle);
      while (rx_queue.size() > 0) begin
        request_beat_t beat;
        bit [6:0] core;
        longint held;
        beat = rx_queue[0];
        if (command_meets(beat.connection)) begin
          beat_deferred = 1;
          break;
        end
        if (!conn_valid[beat.connection]) begin
          counters[COUNT_UNPROGRAMMED_DROPS]++;
          unprogrammed_events++;
          void'(rx_queue.pop_front());
          continue;
        end
        core = conn_entry[beat.connection][6:0];
        if (pending[core]) begin
          if (!beat.held) begin
            rx_queue[0].held = 1;
            rx_queue[0].hold_start = cycle;
            break;
          end
          held = cycle - beat.hold_start;
          if (held >= longint'(hold_limit[15:0]) + HOLD_MARGIN) begin
            counters[COUNT_HOLD_DROPS]++;
            hold_drop_events++;
            // A limit that changes while the beat is held, by a write or by
            // rst_cfg_n, counts from the same start. One lowered below the
            // cycles already held drops the beat within a few cycles.
            if (beat.limit_changed) begin
              longint counted;
              counted = beat.held_at_change > longint'(hold_limit[15:0]) ? beat.held_at_change
                                                                          : longint'(hold_limit[15:0]);
              hold_cycles_low += counted - HOLD_COUNT_SLACK;
              hold_cycles_high += counted + HOLD_COUNT_SLACK;
            end else begin
              hold_cycles_low += longint'(hold_limit[15:0]) - 2;
              hold_cycles_high += longint'(hold_limit[15:0]) + 2;
            end
            hold_flag_known = 1;
            hold_flag_valid = 1;
            hold_flag_connection = beat.connection;
            void'(rx_queue.pop_front());
            continue;
          end
          break;
        end
        if (beat.held) begin
          held = cycle - beat.hold_start;
          if (held > longint'(hold_limit[15:0]) - HOLD_MARGIN)
            bench_fail($sformatf("cycle %0d: test timing leaves a held beat within %0d cycles of the hold limit",
                                 cycle, HOLD_MARGIN));
          hold_cycles_low += (held > HOLD_COUNT_SLACK) ? held - HOLD_COUNT_SLACK : 0;
          hold_cycles_high += held + HOLD_COUNT_SLACK;
        end
        accept_request(cycle, beat, core);
        void'(rx_queue.pop_front());
      end
    endfunction

    // Table command and request on one connection

    function void command_issued(bit [2:0] code);
      command_connection = table_index[7:0];
      command_code = code;
      issued_index = table_index;
      issued_data = table_data;
      issued_data_mask = table_data_mask;
      command_done_early = 0;
      command_early_response = RESP_OKAY;
      stale_core = -1;
      command_note = "";
    endfunction

    // A beat whose core is pending is held, and the command is refused
    // whichever goes first, so only a beat that could be stamped waits.
    function bit command_meets(bit [7:0] connection);
      if (command_connection != int'(connection) || command_done_early)
        return 0;
      if (command_code != COMMAND_CONNECTION_WRITE && command_code != COMMAND_CONNECTION_INVALIDATE)
        return 0;
      return !(conn_valid[connection] && pending[conn_entry[connection][6:0]]);
    endfunction

    function void settle_beat_first(longint cycle);
      int saved;
      int core;
      int stamps;
      core = conn_entry[command_connection][6:0];
      stamps = stamp_count[core];
      saved = command_connection;
      command_connection = -1;
      beat_deferred = 0;
      service_rx(cycle);
      command_connection = saved;
      if (stamp_count[core] != stamps)
        command_note = $sformatf("the beat on connection %0d was stamped from the entry before the command (core %0d), so that core is pending and the command must be refused",
                                 command_connection, core);
    endfunction

    function void settle_command_first(longint cycle);
      bit old_valid;
      bit [6:0] old_core;
      old_valid = conn_valid[command_connection];
      old_core = conn_entry[command_connection][6:0];
      command_done_early = 1;
      command_early_response = table_command(cycle, command_code);
      beat_deferred = 0;
      if (old_valid && command_early_response == RESP_OKAY &&
          (command_code == COMMAND_CONNECTION_INVALIDATE || conn_entry[command_connection][6:0] != old_core)) begin
        stale_core = old_core;
        stale_connection = command_connection;
      end
      service_rx(cycle);
    endfunction

    // An own settles the order: the old core's means the beat went first,
    // the new core's means the command did.
    function void settle_by_own(longint cycle, int core);
      bit old_valid;
      int old_core;
      int new_core;
      old_valid = conn_valid[command_connection];
      old_core = conn_entry[command_connection][6:0];
      new_core = table_data[0][6:0];
      if (command_code == COMMAND_CONNECTION_WRITE && core == new_core && !(old_valid && core == old_core))
        settle_command_first(cycle);
      else if (old_valid && core == old_core)
        settle_beat_first(cycle);
    endfunction

    function void accept_request(longint cycle, request_beat_t beat, bit [6:0] core);
      bit [15:0] sequence_number;
      line_data_t header;
      line_data_t data;
      if (merge_active[core])
        bench_fail($sformatf("cycle %0d: testbench let two requests of core %0d overlap", cycle, core));
      sequence_number = record[core][15:0] + 16'd1;
      record[core][15:0] = sequence_number;
      record[core][23:16] = beat.connection;
      if (record[core][31:24] != 0)
        record_mask[core][31:24] = 0;
      header = 0;
      header[15:0] = sequence_number;
      header[23:16] = beat.connection;
      header[30:24] = core;
      header[127:32] = conn_entry[beat.connection][127:32];
      data = beat.data;
      data[127:0] = header[127:0];
      merge_active[core] = 1;
      newer_answered[core] = 0;
      merge_data[core] = data;
      merge_mask[core] = beat.keep | 64'hFFFF;
      own_due[core] = 1;
      own_due_since[core] = cycle;
      own_beat_arrival[core] = beat.arrival;
      own_beat_waited[core] = cycle != beat.arrival;
      pending[core] = 1;
      last_stamped[core] = sequence_number;
      last_stamped_connection[core] = beat.connection;
      stamp_count[core]++;
      counters[COUNT_REQUESTS]++;
    endfunction

    // Requests from the engine

    function void on_request(longint cycle, bit [1:0] opcode, bit [5:0] tag, bit [39:0] address);
      bit [7:0] line;
      int core;
      line = address[7:0];
      core = line[6:0];
      if (opcode != OP_OWN && opcode != OP_READ_SHARED)
        bench_fail($sformatf("cycle %0d: request opcode %b is not allowed", cycle, opcode));
      if (address[39:8] != window || !running)
        bench_fail($sformatf("cycle %0d: request for address %h outside the running window %h", cycle,
                             address, window));
      if (tag_busy[tag])
        bench_fail($sformatf("cycle %0d: request tag %0d reused while it waits for its grant", cycle, tag));
      if (opcode == OP_OWN) begin
        if (line[7])
          bench_fail($sformatf("cycle %0d: own for response line %0d", cycle, line));
        if (beat_deferred && !own_due[core])
          settle_by_own(cycle, core);
        if (!own_due[core] && core == stale_core)
          bench_fail($sformatf("cycle %0d: table command and a request on connection %0d: the command took effect first (OKAY), yet the beat was stamped from the old entry, own for core %0d (interface, section Where requests meet)",
                               cycle, stale_connection, core));
        if (!own_due[core])
          bench_fail($sformatf("cycle %0d: own for line %0d with no accepted request", cycle, line));
        own_due[core] = 0;
        own_outstanding[core] = 1;
        tag_is_read[tag] = 0;
        tag_startup[tag] = 0;

        // A held beat, or one queued behind it, waits for the hold that the
        // transport's broken rule caused, so it is left out of the latency.
        if (own_beat_waited[core])
          request_beats_waited++;
        else
          request_latencies.push_back(int'(cycle - own_beat_arrival[core]));
      end else begin
        tag_is_read[tag] = 1;
        tag_startup[tag] = startup_due[line];
        if (tag_startup[tag]) begin
          startup_due[line] = 0;
        end else if (!line[7]) begin
          bench_fail($sformatf("cycle %0d: read_shared for request line %0d after its start-up read", cycle,
                               line));
        end else begin
          if (!readback[core].due)
            bench_fail($sformatf("cycle %0d: read_shared of line %0d that nothing marked for read-back", cycle,
                                 line));
          if (cycle - readback[core].due_since > worst_readback_wait) begin
            worst_readback_wait = cycle - readback[core].due_since;
            worst_readback_line = line;
          end
          readback[core].due = 0;
          readbacks_for_core[core]++;
          check_readback_order(cycle, core);
          readback_picked(cycle, core);
        end
        if (line[7] && readback[core].outstanding)
          bench_fail($sformatf("cycle %0d: second read_shared of line %0d while one is outstanding", cycle,
                               line));
        if (line[7])
          readback[core].outstanding = 1;
      end
      if (int'(line) == trace_line)
        $display("trace %0d: line %0d request %b tag %0d", cycle, line, opcode, tag);
      tag_request_cycle[tag] = cycle;
      last_request_cycle[line] = cycle;
      tag_busy[tag] = 1;
      tag_line[tag] = line;
      tags_outstanding++;
      if (tags_outstanding > tags_outstanding_max)
        tags_outstanding_max = tags_outstanding;
    endfunction

    // Grants, applied ahead of the snoops of their cycle

    function void on_grant(longint cycle, bit [1:0] opcode, bit [5:0] tag, line_data_t data);
      bit [7:0] line;
      int core;
      bit stray;
      line = tag_line[tag];
      stray = !tag_busy[tag] || !running;
      if (!stray && tag_is_read[tag] && opcode != GRANT_S_DATA)
        stray = 1;
      if (!stray && !tag_is_read[tag] && opcode == GRANT_S_DATA)
        stray = 1;
      if (opcode == 2'b00)
        stray = 1;
      if (stray) begin
        counters[COUNT_STRAY_GRANTS]++;
        stray_events++;
        return;
      end
      core = line[6:0];
      if (int'(line) == trace_line)
        $display("trace %0d: line %0d grant %b tag %0d", cycle, line, opcode, tag);
      tag_busy[tag] = 0;
      tags_outstanding--;
      round_trip_total += cycle - tag_request_cycle[tag];
      round_trip_count++;
      last_grant_cycle[line] = cycle;
      last_grant_opcode[line] = opcode;
      if (last_snoop_cycle[line] == cycle - 1)
        race_snoop_first++;
      if (opcode != GRANT_M)
        grants_with_data++;
      if (!tag_is_read[tag]) begin
        line_data_t base;
        base = (opcode == GRANT_M_DATA) ? data : copy[line];
        copy[line] = merge_bytes(base, merge_data[core], merge_mask[core]);
        state[line] = LINE_M;
        merge_active[core] = 0;
        own_outstanding[core] = 0;
      end else begin
        // grant_s_data leaves the line S whatever was snooped meanwhile
        if (line[7]) begin
          readback[core].outstanding = 0;
          readback[core].state = LINE_S;
        end else begin
          state[line] = LINE_S;
          copy[line] = data;
        end
        if (tag_startup[tag]) begin
          seed_record(line, data);
          startup_remaining--;
          if (startup_remaining == 0) begin
            ready = 1;
            startup_finished = cycle;
          end
        end else begin
          response_check(cycle, core, data);
        end
      end
    endfunction

    function void response_check(longint cycle, int core, line_data_t data);
      bit [15:0] sequence_number;
      bit [7:0] connection;
      string reason;
      transmit_expect_t expect_line;
      sequence_number = data[15:0];
      connection = data[23:16];
      reason = "";
      if (!conn_valid[connection])
        reason = "connection not programmed";
      else if (data[30:24] != core[6:0])
        reason = "core field differs";
      else if (record[core][23:16] != connection)
        reason = "connection differs from the request record";
      else if (record[core][15:0] != sequence_number)
        reason = "sequence differs from the request record";
      else if (!pending[core])
        reason = "core not pending";
      else if (record[128 + core][15:0] == sequence_number)
        reason = "sequence already forwarded";
      if (core + 128 == trace_line || core == trace_line)
        $display("trace %0d: core %0d response %s: %s", cycle, core, line_text(data), reason == "" ? "forwarded" : reason);
      if (reason == "") begin
        pending[core] = 0;
        record[128 + core][15:0] = sequence_number;
        if (record[128 + core][31:16] != 0)
          record_mask[128 + core][31:16] = 0;
        counters[COUNT_RESPONSES]++;
        forwarded_total++;
        forwards_for_core[core]++;
        expect_line.data = data;
        expect_line.connection = connection;
        expect_line.decided = cycle;
        transmit_expected.push_back(expect_line);
        transmit_waiting[core] = 1;
        transmit_waiting_since[core] = cycle;
        transmit_picks_seen[core] = 0;
        for (int c = 0; c < 128; c++)
          transmit_picks_of[core][c] = 0;
        service_rx(cycle);
      end else begin
        counters[COUNT_MISMATCH_DROPS]++;
        dropped_total++;
        drops_for_core[core]++;
        last_drop_reason[core] = reason;
      end
    endfunction

    // Snoops

    function void on_snoop(longint cycle, bit [1:0] opcode, bit [7:0] tag, bit [39:0] address,
                           bit credit_available);
      snoop_expect_t expect_answer;
      bit [7:0] line;
      int core;
      line = address[7:0];
      core = line[6:0];
      expect_answer.tag = tag;
      expect_answer.line = line;
      expect_answer.snoop = opcode;
      expect_answer.candidates = 0;
      expect_answer.data0 = 0;
      expect_answer.data1 = 0;
      expect_answer.arrival = cycle;
      expect_answer.credit_available = credit_available;
      expect_answer.credit_cycles = 0;
      expect_answer.marks = 0;
      if (address[39:8] != window || !running) begin
        expect_answer.answer = RSP_INVALID;
      end else begin
        if (last_grant_cycle[line] == cycle) begin
          race_same_cycle++;
          if (last_grant_opcode[line] == GRANT_M_DATA && opcode == SNOOP_DATA)
            race_merged_poll++;
          if (line[7])
            race_response_same_cycle++;
        end
        if (last_grant_cycle[line] == cycle - 1)
          race_grant_first++;
        if (line[7]) begin
          if (opcode == SNOOP_INVALIDATE && readback[core].outstanding)
            invalidate_during_read++;
          readback[core] = readback_snoop(readback[core], opcode, cycle, expect_answer.answer, expect_answer.marks);
          if (expect_answer.marks)
            mark_answered[core] = 0;
        end else case (state[line])
          LINE_I:
            expect_answer.answer = RSP_INVALID;
          LINE_S: begin
            expect_answer.answer = RSP_SHARED;
            if (opcode == SNOOP_INVALIDATE)
              state[line] = LINE_I;
          end
          default: begin
            expect_answer.answer = RSP_MODIFIED;
            expect_answer.candidates = 1;
            expect_answer.data0 = copy[line];
            if (!line[7] && merge_active[core]) begin
              expect_answer.candidates = 2;
              expect_answer.data1 = merge_bytes(copy[line], merge_data[core], merge_mask[core]);
            end
            if (opcode == SNOOP_DATA)
              state[line] = LINE_S;
            else if (opcode == SNOOP_INVALIDATE)
              state[line] = LINE_I;
          end
        endcase
      end
      if (int'(line) == trace_line)
        $display("trace %0d: line %0d snoop %b tag %0d expects %b", cycle, line, opcode, tag, expect_answer.answer);
      last_snoop_cycle[line] = cycle;
      last_snoop_opcode[line] = opcode;
      snoop_queue.push_back(expect_answer);
    endfunction

    function void on_snoop_response(longint cycle, bit [1:0] opcode, bit [7:0] tag, line_data_t data);
      snoop_expect_t expect_answer;
      snoop_record_t record;
      int latency;
      if (snoop_queue.size() == 0)
        bench_fail($sformatf("cycle %0d: snoop response (tag %0d) with no snoop waiting for an answer", cycle,
                             tag));
      expect_answer = snoop_queue.pop_front();
      if (tag != expect_answer.tag)
        bench_fail($sformatf("cycle %0d: snoop response tag %0d, but the oldest snoop waiting has tag %0d", cycle,
                             tag, expect_answer.tag));
      if (opcode != expect_answer.answer)
        bench_fail($sformatf("cycle %0d: snoop %b to line %0d answered %b, expected %b", cycle,
                             expect_answer.snoop, expect_answer.line, opcode, expect_answer.answer));
      if (opcode != RSP_MODIFIED && data != 0)
        bench_fail($sformatf("cycle %0d: snoop response without data carries nonzero data", cycle));
      record.line = expect_answer.line;
      record.snoop = expect_answer.snoop;
      record.answer = opcode;
      record.arrival = expect_answer.arrival;
      record.answered = cycle;
      record.data = data;
      record.newer = 0;
      if (opcode == RSP_MODIFIED) begin
        bit match;
        match = (data == expect_answer.data0) || (expect_answer.candidates > 1 && data == expect_answer.data1);
        if (!match)
          bench_fail($sformatf("cycle %0d: line %0d answered with wrong data\n  got      %s\n  expected %s",
                               cycle, expect_answer.line, line_text(data), line_text(expect_answer.data0)));

        // While a request merges into a line held M, the old line may be
        // answered until the new one has been, and never after it.
        if (expect_answer.candidates > 1 && expect_answer.data0 != expect_answer.data1) begin
          record.newer = data == expect_answer.data1;
          if (record.newer)
            newer_answered[expect_answer.line[6:0]] = 1;
          else if (newer_answered[expect_answer.line[6:0]])
            bench_fail($sformatf("cycle %0d: line %0d answered with its old data after the merged line",
                                 cycle, expect_answer.line));
        end
      end
      if (expect_answer.marks) begin
        int core;
        core = expect_answer.line[6:0];
        if (readback[core].due && readback[core].due_since == expect_answer.arrival) begin
          mark_answered[core] = 1;
          start_readback_wait(cycle, core);
        end
      end
      answered.push_back(record);
      answers_of_kind[opcode]++;
      if (answered.size() > SNOOP_RECORDS)
        void'(answered.pop_front());
      latency = int'(cycle - expect_answer.arrival);
      if (opcode == RSP_MODIFIED && expect_answer.credit_available) begin
        if (latency > worst_snoop_latency)
          worst_snoop_latency = latency;
        if (latency > SNOOP_BOUND_CYCLES)
          bench_fail($sformatf("cycle %0d: snoop to line %0d answered with data after %0d cycles (bound %0d)", cycle,
                               expect_answer.line, latency, SNOOP_BOUND_CYCLES));
      end
      counters[COUNT_SNOOPS]++;
    endfunction

    // Transmit stream

    function void on_transmit(longint cycle, line_data_t data, bit [7:0] destination, bit [63:0] keep, bit last);
      int found;
      found = -1;
      if (keep != '1 || !last)
        bench_fail($sformatf("cycle %0d: tx beat with tkeep %h tlast %b", cycle, keep, last));
      foreach (transmit_expected[k])
        if (found < 0 && transmit_expected[k].data == data && transmit_expected[k].connection == destination)
          found = k;
      if (found < 0)
        bench_fail($sformatf("cycle %0d: unexpected tx line tdest %02h: %s (%0d lines expected)", cycle,
                             destination, line_text(data), transmit_expected.size()));
      transmit_expected.delete(found);
      check_transmit_order(cycle, data[30:24]);
      transmit_picked(cycle, data[30:24]);
      start_readback_wait(cycle, data[30:24]);
    endfunction

    // Picker fairness

    // A marked line waits as a candidate from the later of the answer to its
    // marking snoop and the transmit of the core's previous forwarded line.
    function void start_readback_wait(longint cycle, int core);
      if (!readback[core].due || !mark_answered[core] || readback_waiting[core] || transmit_waiting[core])
        return;
      readback_waiting[core] = 1;
      readback_waiting_since[core] = cycle;
      readback_picks_seen[core] = 0;
      for (int c = 0; c < 128; c++)
        readback_picks_of[core][c] = 0;
    endfunction

    // Cores after the last pick in the order a picker searches them
    function int pick_distance(int last, int core);
      return (core - last - 1 + 256) % 128;
    endfunction

    // A pick takes the lowest candidate above the last pick. A core counts
    // as a candidate once it surely was one in the engine before the
    // picked core could have become one.
    function void check_readback_order(longint cycle, int core);
      for (int c = 0; c < 128; c++) begin
        longint certain;
        if (!readback_waiting[c] || c == core)
          continue;
        certain = readback_waiting_since[c];
        if (last_grant_cycle[128 + c] + CHECK_ALLOWANCE > certain)
          certain = last_grant_cycle[128 + c] + CHECK_ALLOWANCE;
        if (certain + PICK_ORDER_MARGIN < readback[core].due_since &&
            pick_distance(readback_last_pick, c) < pick_distance(readback_last_pick, core))
          bench_fail($sformatf("cycle %0d: read-back picker order: after core %0d, line %0d was read while line %0d, waiting since cycle %0d, lies nearer above the last pick (interface, section Order of read-backs and transmits)",
                               cycle, readback_last_pick, 128 + core, 128 + c, readback_waiting_since[c]));
      end
      readback_last_pick = core;
      readback_order.push_back(core);
    endfunction

    // Checks take grant_s_data lines oldest first, so a line granted
    // earlier was forwarded before a later one.
    function void check_transmit_order(longint cycle, int core);
      for (int c = 0; c < 128; c++) begin
        if (!transmit_waiting[c] || c == core)
          continue;
        if (transmit_waiting_since[c] < transmit_waiting_since[core] &&
            pick_distance(transmit_last_pick, c) < pick_distance(transmit_last_pick, core))
          bench_fail($sformatf("cycle %0d: transmit picker order: after core %0d, core %0d was sent while core %0d, forwarded earlier, lies nearer above the last pick (interface, section Order of read-backs and transmits)",
                               cycle, transmit_last_pick, core, c));
      end
      transmit_last_pick = core;
      transmit_order.push_back(core);
    endfunction

    // While a line waits, every other core is picked at most once. One
    // more pick of each may come from before the wait and still be on its
    // way out, up to TRACKER_ENTRIES of them in the request queue.
    function void readback_picked(longint cycle, int core);
      for (int c = 0; c < 128; c++) begin
        if (!readback_waiting[c] || c == core)
          continue;
        readback_picks_of[c][core]++;
        readback_picks_seen[c]++;
        if (readback_picks_of[c][core] > 2)
          bench_fail($sformatf("cycle %0d: read-back picker unfair: line %0d read %0d times while line %0d waits since cycle %0d",
                               cycle, 128 + core, readback_picks_of[c][core], 128 + c, readback_waiting_since[c]));
        if (readback_picks_seen[c] > 127 + TRACKER_ENTRIES)
          bench_fail($sformatf("cycle %0d: read-back picker unfair: line %0d waits behind %0d other read-backs since cycle %0d",
                               cycle, 128 + c, readback_picks_seen[c], readback_waiting_since[c]));
      end
      if (readback_waiting[core]) begin
        readback_windows++;
        if (readback_picks_seen[core] > worst_readback_picks)
          worst_readback_picks = readback_picks_seen[core];
        if (cycle - readback_waiting_since[core] > worst_readback_cycles)
          worst_readback_cycles = cycle - readback_waiting_since[core];
      end
      readback_waiting[core] = 0;
      mark_answered[core] = 0;
    endfunction

    // The transmit wait is counted from the line's grant_s_data, a few
    // cycles before the line can be a candidate, so the total is only
    // reported. Each other core still sends at most twice: one line from
    // the transmit path and one pick, since no core is forwarded twice
    // within those cycles.
    function void transmit_picked(longint cycle, int core);
      for (int c = 0; c < 128; c++) begin
        if (!transmit_waiting[c] || c == core)
          continue;
        transmit_picks_of[c][core]++;
        transmit_picks_seen[c]++;
        if (transmit_picks_of[c][core] > 2)
          bench_fail($sformatf("cycle %0d: transmit picker unfair: core %0d sent %0d lines while core %0d waits since cycle %0d",
                               cycle, core, transmit_picks_of[c][core], c, transmit_waiting_since[c]));
      end
      if (transmit_waiting[core]) begin
        transmit_windows++;
        if (transmit_picks_seen[core] > worst_transmit_picks)
          worst_transmit_picks = transmit_picks_seen[core];
        if (cycle - transmit_waiting_since[core] > worst_transmit_cycles)
          worst_transmit_cycles = cycle - transmit_waiting_since[core];
      end
      transmit_waiting[core] = 0;
    endfunction

    // Per-cycle bookkeeping

    function void tick(longint cycle, bit engine_has_snoop_response_credit);
      try_start(cycle);
      if (rx_queue.size() > 0)
        service_rx(cycle);
      if (snoop_queue.size() > 0) begin
        if (engine_has_snoop_response_credit)
          snoop_queue[0].credit_cycles++;
        if (snoop_queue[0].credit_cycles > SNOOP_ANSWER_LIMIT)
          bench_fail($sformatf("cycle %0d: snoop to line %0d (tag %0d) left unanswered since cycle %0d", cycle,
                               snoop_queue[0].line, snoop_queue[0].tag, snoop_queue[0].arrival));
      end
      if (cycle % 64 == 0) begin
        for (int c = 0; c < 128; c++) begin
          if (own_due[c] && cycle - own_due_since[c] > REQUEST_SEND_LIMIT)
            bench_fail($sformatf("cycle %0d: no own for core %0d since its request at cycle %0d", cycle, c,
                                 own_due_since[c]));
          // The pick bound does not fire while nothing else is read, so a
          // plain time limit catches a line that is never read.
          if (readback_waiting[c] && cycle - readback_waiting_since[c] > READBACK_SEND_LIMIT)
            bench_fail($sformatf("cycle %0d: response line of core %0d marked at cycle %0d is not read back (%s)",
                                 cycle, c, readback[c].due_since, busy_text()));
        end
        if (transmit_expected.size() > 0 && cycle - transmit_expected[0].decided > TRANSMIT_LIMIT)
          bench_fail($sformatf("cycle %0d: response forwarded at cycle %0d never left on tx: %s", cycle,
                               transmit_expected[0].decided, line_text(transmit_expected[0].data)));
        if (running && startup_remaining > 0 && cycle - startup_began > READBACK_SEND_LIMIT)
          bench_fail($sformatf("cycle %0d: start-up reads incomplete, %0d left", cycle, startup_remaining));
      end
    endfunction

    // Nothing in flight that the engine still owes
    function bit quiet();
      bit busy;
      busy = rx_queue.size() > 0 || snoop_queue.size() > 0 || transmit_expected.size() > 0 || tags_outstanding > 0;
      for (int c = 0; c < 128; c++)
        busy |= own_due[c] | readback[c].due | readback[c].outstanding;
      return !busy;
    endfunction

    function string busy_text();
      int own_count;
      int read_count;
      own_count = 0;
      read_count = 0;
      for (int c = 0; c < 128; c++) begin
        own_count += own_due[c];
        read_count += readback[c].due + readback[c].outstanding;
      end
      for (int c = 0; c < 128; c++)
        if (readback[c].due || readback[c].outstanding)
          return $sformatf("rx %0d, snoops %0d, tx %0d, tags %0d, own due %0d, read-backs %0d (line %0d)",
                           rx_queue.size(), snoop_queue.size(), transmit_expected.size(), tags_outstanding, own_count,
                           read_count, 128 + c);
      return $sformatf("rx %0d, snoops %0d, tx %0d, tags %0d, own due %0d, read-backs %0d", rx_queue.size(),
                       snoop_queue.size(), transmit_expected.size(), tags_outstanding, own_count, read_count);
    endfunction

    // Register port

    function bit [31:0] apply_strobes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] result;
      result = old_value;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          result[8*b +: 8] = data[8*b +: 8];
      return result;
    endfunction

    function bit mapped(bit [11:0] address);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      if (word <= 12'h014)
        return 1;
      if (word == 12'h020 || word == 12'h024)
        return 1;
      if (word >= 12'h030 && word <= 12'h07C)
        return 1;
      return 0;
    endfunction

    function bit slow_write(bit [11:0] address);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      return word == REG_TABLE_COMMAND || word == REG_PENDING_CLEAR || word == REG_HOLD_FLAG;
    endfunction

    // Predicts and applies one write; returns the expected response. Where
    // the order of a table command and a beat is free, the observed response
    // tells which order the engine took.
    function bit [1:0] register_write(longint cycle, bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                      bit [1:0] observed = 2'b11);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      if (!mapped(address))
        return RESP_SLVERR;
      case (word)
        REG_CONTROL: begin
          control = apply_strobes(control, data, strobe);
          try_start(cycle);
        end
        REG_WINDOW_BASE: begin
          if (running)
            return RESP_SLVERR;
          window_register = apply_strobes(window_register, data, strobe);
        end
        REG_HOLD_LIMIT: begin
          hold_limit = apply_strobes(hold_limit, data, strobe) & 32'hFFFF;
          note_hold_limit_change(cycle);
        end
        REG_HOLD_FLAG:
          if (strobe[1] && data[8]) begin
            hold_flag_known = 1;
            hold_flag_valid = 0;
            hold_flag_connection = 0;
          end
        REG_PENDING_CLEAR:
          if (strobe[0]) begin
            pending[data[6:0]] = 0;
            service_rx(cycle);
          end
        REG_TABLE_INDEX:
          table_index = apply_strobes(table_index, data, strobe) & 32'hFF;
        REG_TABLE_COMMAND:
          return command_answered(cycle, data[2:0], observed);
        REG_TABLE_DATA0, REG_TABLE_DATA0 + 12'h4, REG_TABLE_DATA0 + 12'h8, REG_TABLE_DATA0 + 12'hC: begin
          int k;
          k = (word - REG_TABLE_DATA0) / 4;
          table_data[k] = apply_strobes(table_data[k], data, strobe);
          for (int b = 0; b < 4; b++)
            if (strobe[b])
              table_data_mask[k][8*b +: 8] = 8'hFF;
        end
        default: ;
      endcase
      return RESP_OKAY;
    endfunction

    function bit [1:0] command_answered(longint cycle, bit [2:0] code, bit [1:0] observed);
      bit [1:0] response;
      if (beat_deferred) begin
        if (observed == RESP_OKAY)
          settle_command_first(cycle);
        else
          settle_beat_first(cycle);
      end
      if (command_done_early) begin
        response = command_early_response;
        refused = response != RESP_OKAY;
        refused_known = 1;
      end else begin
        response = table_command(cycle, code);
      end
      command_connection = -1;
      command_done_early = 0;
      return response;
    endfunction

    // A table command cut by rst_cfg_n before its response either completed
    // in the core domain or had no effect. The bench reads the table back
    // and tells which. The register reset has cleared TABLE_INDEX and
    // TABLE_DATA, so the command is replayed on the values it was issued
    // with, and the read result that it may load is dropped.
    function void command_cut(longint cycle, bit completed);
      bit [31:0] index;
      bit [31:0] data[4];
      bit [31:0] data_mask[4];
      bit refused_before;
      bit refused_known_before;
      if (!cut_waiting)
        bench_fail($sformatf("cycle %0d: the bench reports a cut table command, but rst_cfg_n cut none", cycle));
      cut_waiting = 0;
      if (!completed)
        return;
      index = table_index;
      data = table_data;
      data_mask = table_data_mask;
      refused_before = refused;
      refused_known_before = refused_known;
      table_index = cut_index;
      table_data = cut_data;
      table_data_mask = cut_data_mask;
      void'(table_command(cycle, cut_code));
      table_index = index;
      table_data = data;
      table_data_mask = data_mask;
      refused = refused_before;
      refused_known = refused_known_before;
    endfunction

    function bit [1:0] table_command(longint cycle, bit [2:0] code);
      bit [7:0] index;
      bit refuse;
      index = table_index[7:0];
      refuse = core_in_reset || !ready;
      case (code)
        COMMAND_CONNECTION_WRITE, COMMAND_CONNECTION_INVALIDATE:
          if (conn_valid[index] && pending[conn_entry[index][6:0]])
            refuse = 1;
        COMMAND_CONNECTION_READ, COMMAND_RECORD_WRITE, COMMAND_RECORD_READ: ;
        default:
          refuse = 1;
      endcase
      refused = refuse;
      refused_known = 1;
      if (refuse)
        return RESP_SLVERR;
      case (code)
        COMMAND_CONNECTION_WRITE: begin
          conn_entry[index] = {table_data[3], table_data[2], table_data[1], table_data[0]};
          conn_known[index] = (table_data_mask[0] & table_data_mask[1] & table_data_mask[2] & table_data_mask[3])
                              == '1;
          conn_valid[index] = 1;
          service_rx(cycle);
        end
        COMMAND_CONNECTION_READ: begin
          for (int k = 0; k < 4; k++) begin
            table_data[k] = conn_entry[index][32*k +: 32];
            table_data_mask[k] = conn_known[index] ? '1 : '0;
          end
        end
        COMMAND_CONNECTION_INVALIDATE: begin
          conn_valid[index] = 0;
        end
        COMMAND_RECORD_WRITE: begin
          record[index] = table_data[0];
          record_mask[index] = table_data_mask[0];
        end
        COMMAND_RECORD_READ: begin
          table_data[0] = record[index];
          table_data_mask[0] = record_mask[index];
        end
        default: ;
      endcase
      return RESP_OKAY;
    endfunction

    // Expected read value, with the bits that are predictable and the range
    // allowed for HOLD_CYCLES. Only meaningful while the engine is quiet.
    function void expected_read(bit [11:0] address, bit link_up, output bit [31:0] value, output bit [31:0] mask,
                                output bit [1:0] response, output longint low, output longint high);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      value = 0;
      mask = '1;
      response = RESP_OKAY;
      low = -1;
      high = -1;
      if (!mapped(address)) begin
        response = RESP_SLVERR;
        return;
      end
      case (word)
        REG_CONTROL:
          value = control;
        REG_STATUS: begin
          value[0] = running;
          value[1] = ready;
          value[2] = link_up && !core_in_reset;
          value[3] = core_in_reset;
          value[4] = 0;
          value[5] = refused;
          if (!refused_known)
            mask[5] = 0;
          mask[31:6] = '1;
        end
        REG_WINDOW_BASE:
          value = running ? window : window_register;
        REG_HOLD_LIMIT: begin
          value = hold_limit;
          mask = 32'hFFFF;
        end
        REG_HOLD_FLAG: begin
          value = {23'd0, hold_flag_valid, hold_flag_connection};
          if (!hold_flag_known)
            mask = 0;
        end
        REG_PENDING_CLEAR, REG_TABLE_COMMAND:
          value = 0;
        REG_TABLE_INDEX: begin
          value = table_index;
          mask = 32'hFF;
        end
        REG_HOLD_CYCLES: begin
          mask = 0;
          low = hold_cycles_low;
          high = hold_cycles_high;
        end
        default: begin
          if (word >= REG_TABLE_DATA0 && word < REG_TABLE_DATA0 + 12'h10) begin
            value = table_data[(word - REG_TABLE_DATA0) / 4];
            mask = table_data_mask[(word - REG_TABLE_DATA0) / 4];
          end else if (word >= REG_REQUESTS && word < REG_CONN_VALID0) begin
            value = counters[(word - REG_REQUESTS) / 4];
          end else if (word >= REG_CONN_VALID0 && word < REG_CONN_VALID0 + 12'h20) begin
            int group;
            group = (word - REG_CONN_VALID0) / 4;
            for (int b = 0; b < 32; b++)
              value[b] = conn_valid[32 * group + b];
          end else begin
            mask = 0;
          end
        end
      endcase
    endfunction

  endclass

endpackage
