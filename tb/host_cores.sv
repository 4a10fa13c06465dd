// Host core models: poll request lines, write response lines
package host_cores_pkg;
  import mailbox_tb_types::*;
  import bench_random_pkg::*;
  import mailbox_model_pkg::*;
  import coherence_agent_pkg::*;

  // A core spins on its request line while it waits for a request. The poll
  // hits its own cached copy until the agent invalidates it for the engine's
  // own; the next poll misses and reaches the engine as snoop_data. The core
  // knows which sequence number the transport's request will carry, as the
  // host software would from its own protocol state.
  class host_cores;
    mailbox_model model;
    coherence_agent agent;
    bench_random random;

    int poll_low;
    int poll_high;
    int think_low;
    int think_high;
    int split_percent;
    int split_gap_low;
    int split_gap_high;

    bit polling[128];
    bit deaf[128];
    bit split_next[128];
    longint next_poll[128];
    int handled[128];
    bit answer_due[128];
    longint answer_time[128];
    line_data_t answer_line[128];
    bit answer_split[128];
    bit second_store_due[128];
    longint second_store_time[128];
    bit hold_second_store[128];
    bit duplicate_due[128];
    int duplicate_mark[128];
    line_data_t last_written[128];

    int responses_written;
    int split_responses;
    int duplicates_written;

    function new(mailbox_model model_handle, coherence_agent agent_handle, bench_random random_handle);
      model = model_handle;
      agent = agent_handle;
      random = random_handle;
      poll_low = 6;
      poll_high = 24;
      think_low = 0;
      think_high = 24;
      split_percent = 0;
      split_gap_low = 20;
      split_gap_high = 400;
      for (int c = 0; c < 128; c++) begin
        polling[c] = 1;
        deaf[c] = 0;
        split_next[c] = 0;
        next_poll[c] = 0;
        handled[c] = 0;
        answer_due[c] = 0;
        answer_time[c] = 0;
        answer_line[c] = 0;
        answer_split[c] = 0;
        second_store_due[c] = 0;
        second_store_time[c] = 0;
        hold_second_store[c] = 0;
        duplicate_due[c] = 0;
        duplicate_mark[c] = 0;
        last_written[c] = 0;
      end
      responses_written = 0;
      split_responses = 0;
      duplicates_written = 0;
    endfunction

    // Requests in flight are abandoned by the host across a link reset. A
    // core whose sequence store is held by a test finishes it later.
    function void abandon_all();
      for (int c = 0; c < 128; c++) begin
        handled[c] = model.stamp_count[c];
        answer_due[c] = 0;
        if (!hold_second_store[c])
          second_store_due[c] = 0;
        duplicate_due[c] = 0;
      end
    endfunction

    // Write the last response once more after it has been forwarded
    function void request_duplicate(int core);
      duplicate_due[core] = 1;
      duplicate_mark[core] = model.forwards_for_core[core];
    endfunction

    function bit waiting(int core);
      return model.stamp_count[core] != handled[core];
    endfunction

    // A repeated response waits for the core's next forwarded one, so it
    // does not keep an idle core busy.
    function bit busy(int core);
      return waiting(core) || answer_due[core] || second_store_due[core] || model.pending[core];
    endfunction

    function void step(longint cycle);
      for (int c = 0; c < 128; c++) begin
        if (answer_due[c] && cycle >= answer_time[c])
          write_answer(cycle, c);
        if (second_store_due[c] && cycle >= second_store_time[c] && !hold_second_store[c]) begin
          // Sequence word last
          agent.core_write(128 + c, answer_line[c], 64'h0000_0000_0000_000F);
          second_store_due[c] = 0;
        end
        if (duplicate_due[c] && !answer_due[c] && !second_store_due[c] &&
            model.forwards_for_core[c] > duplicate_mark[c]) begin
          agent.core_write(128 + c, last_written[c], '1);
          duplicate_due[c] = 0;
          duplicates_written++;
        end
        if (polling[c] && cycle >= next_poll[c]) begin
          next_poll[c] = cycle + random.range(poll_low, poll_high);
          if (waiting(c))
            poll(cycle, c);
        end
      end
    endfunction

    function void poll(longint cycle, int core);
      line_data_t seen;
      if (!agent.core_copy_valid[core]) begin
        agent.core_read(core);
        return;
      end
      seen = agent.core_copy[core];
      if (seen[15:0] != model.last_stamped[core] || seen[23:16] != model.last_stamped_connection[core])
        return;
      handled[core] = model.stamp_count[core];
      if (deaf[core])
        return;
      answer_line[core] = random.line();
      answer_line[core][15:0] = seen[15:0];
      answer_line[core][23:16] = seen[23:16];
      answer_line[core][30:24] = core[6:0];
      answer_line[core][31] = 1'b0;
      answer_split[core] = split_next[core] || random.chance(split_percent);
      split_next[core] = 0;
      answer_due[core] = 1;
      answer_time[core] = cycle + random.range(think_low, think_high);
    endfunction

    function void write_answer(longint cycle, int core);
      answer_due[core] = 0;
      last_written[core] = answer_line[core];
      responses_written++;
      if (answer_split[core]) begin
        // Body and free header bytes first
        agent.core_write(128 + core, answer_line[core], ~64'h0000_0000_0000_000F);
        second_store_due[core] = 1;
        second_store_time[core] = cycle + random.range(split_gap_low, split_gap_high);
        split_responses++;
      end else begin
        agent.core_write(128 + core, answer_line[core], '1);
      end
    endfunction

    // Store the last response again at once
    function void write_again(int core);
      agent.core_write(128 + core, last_written[core], '1);
      duplicates_written++;
    endfunction

    // Answer a request that this core had ignored, with its old sequence
    function void answer_late(longint cycle, int core, bit [15:0] sequence_number, bit [7:0] connection);
      answer_line[core] = random.line();
      answer_line[core][15:0] = sequence_number;
      answer_line[core][23:16] = connection;
      answer_line[core][30:24] = core[6:0];
      answer_line[core][31] = 1'b0;
      answer_split[core] = 0;
      answer_due[core] = 1;
      answer_time[core] = cycle;
    endfunction

  endclass

endpackage
