// Transport model: receive stream driver and transmit stream receiver
package stream_transport_pkg;
  import mailbox_tb_types::*;
  import bench_random_pkg::*;
  import mailbox_model_pkg::*;

  typedef struct packed {
    bit [7:0] connection;
    line_data_t data;
    byte_mask_t keep;
  } beat_t;

  typedef struct packed {
    bit rx_tready;
    bit tx_tvalid;
    line_data_t tx_tdata;
    bit [63:0] tx_tkeep;
    bit tx_tlast;
    bit [7:0] tx_tdest;
  } stream_outputs_t;

  typedef struct packed {
    bit rx_tvalid;
    line_data_t rx_tdata;
    bit [63:0] rx_tkeep;
    bit rx_tlast;
    bit [7:0] rx_tdest;
    bit tx_tready;
  } stream_inputs_t;

  // The transport keeps the rule of the interface: a core's next request is
  // sent only after its response has left on the transmit stream. Tests that
  // break the rule queue beats directly.
  class stream_transport;
    mailbox_model model;
    bench_random random;

    // Bindings as programmed by the testbench
    bit programmed[256];
    bit [6:0] core_of[256];
    int bound_connections[128];

    bit core_busy[128];
    bit core_allowed[128];
    bit generate_requests;
    int request_percent;
    int full_keep_percent;

    beat_t send_queue[$];
    bit driving;
    beat_t current;

    int ready_percent;
    longint stall_until;
    bit tx_ready_driven;
    bit last_tx_valid;
    bit last_tx_ready;
    stream_outputs_t last_outputs;

    longint beats_accepted;
    longint beats_transmitted;
    longint stalled_cycles;
    longint window_start;
    longint window_end;
    longint window_lines;
    bit window_open;

    function new(mailbox_model model_handle, bench_random random_handle);
      model = model_handle;
      random = random_handle;
      foreach (programmed[k]) begin
        programmed[k] = 0;
        core_of[k] = 0;
      end
      foreach (core_busy[c]) begin
        core_busy[c] = 0;
        core_allowed[c] = 1;
        bound_connections[c] = 0;
      end
      generate_requests = 0;
      request_percent = 100;
      full_keep_percent = 70;
      driving = 0;
      current.connection = 0;
      current.data = 0;
      current.keep = 0;
      ready_percent = 90;
      stall_until = 0;
      tx_ready_driven = 0;
      last_tx_valid = 0;
      last_tx_ready = 0;
      beats_accepted = 0;
      beats_transmitted = 0;
      stalled_cycles = 0;
      window_start = 0;
      window_end = 0;
      window_lines = 0;
      window_open = 0;
    endfunction

    function void bind_connection(int connection, int core);
      unbind_connection(connection);
      programmed[connection] = 1;
      core_of[connection] = core;
      bound_connections[core]++;
    endfunction

    function void unbind_connection(int connection);
      if (programmed[connection])
        bound_connections[core_of[connection]]--;
      programmed[connection] = 0;
    endfunction

    // Requests in flight are abandoned across a link reset
    function void abandon_all();
      send_queue.delete();
      driving = 0;
      foreach (core_busy[c]) begin
        core_busy[c] = 0;
        bound_connections[c] = 0;
      end
      foreach (programmed[k])
        programmed[k] = 0;
      last_tx_valid = 0;
    endfunction

    function beat_t make_beat(int connection);
      beat_t beat;
      beat.connection = connection;
      beat.data = random.line();
      if (random.chance(full_keep_percent))
        beat.keep = '1;
      else
        beat.keep = random.next();
      return beat;
    endfunction

    // A beat sent outside the rule, or for an unprogrammed connection
    function void send_raw(int connection);
      send_queue.push_back(make_beat(connection));
    endfunction

    function void send_request(int connection);
      core_busy[core_of[connection]] = 1;
      send_queue.push_back(make_beat(connection));
    endfunction

    function void send_request_bytes(int connection, line_data_t data, byte_mask_t keep);
      beat_t beat;
      beat.connection = connection;
      beat.data = data;
      beat.keep = keep;
      core_busy[core_of[connection]] = 1;
      send_queue.push_back(beat);
    endfunction

    function int pick_connection(int core);
      int choices[$];
      for (int k = 0; k < 256; k++)
        if (programmed[k] && core_of[k] == core)
          choices.push_back(k);
      if (choices.size() == 0)
        return -1;
      return choices[random.below(choices.size())];
    endfunction

    function void generate_one();
      int idle[$];
      int core;
      int connection;
      for (int c = 0; c < 128; c++)
        if (!core_busy[c] && core_allowed[c] && bound_connections[c] > 0)
          idle.push_back(c);
      if (idle.size() == 0)
        return;
      core = idle[random.below(idle.size())];
      connection = pick_connection(core);
      send_request(connection);
    endfunction

    function void open_window(longint cycle);
      window_open = 1;
      window_start = cycle;
      window_lines = 0;
    endfunction

    function void close_window(longint cycle);
      window_open = 0;
      window_end = cycle;
    endfunction

    function stream_inputs_t step(longint cycle, stream_outputs_t engine, bit in_reset);
      stream_inputs_t drive;

      // Receive handshake of this cycle
      if (driving && engine.rx_tready && !in_reset) begin
        model.on_rx_beat(cycle, current.connection, current.data, current.keep);
        driving = 0;
        beats_accepted++;
        if (window_open)
          window_lines++;
      end

      // Transmit handshake of this cycle, and the stream rules while stalled
      if (!in_reset) begin
        if (last_tx_valid && !last_tx_ready) begin
          if (!engine.tx_tvalid)
            bench_fail($sformatf("cycle %0d: tx_tvalid fell before its beat was taken", cycle));
          if (engine.tx_tdata != last_outputs.tx_tdata || engine.tx_tdest != last_outputs.tx_tdest ||
              engine.tx_tkeep != last_outputs.tx_tkeep || engine.tx_tlast != last_outputs.tx_tlast)
            bench_fail($sformatf("cycle %0d: tx beat changed while tx_tready was low", cycle));
        end
        if (engine.tx_tvalid && tx_ready_driven) begin
          model.on_transmit(cycle, engine.tx_tdata, engine.tx_tdest, engine.tx_tkeep, engine.tx_tlast);
          core_busy[engine.tx_tdata[30:24]] = 0;
          beats_transmitted++;
          if (window_open)
            window_lines++;
        end
        if (engine.tx_tvalid && !tx_ready_driven)
          stalled_cycles++;
        last_tx_valid = engine.tx_tvalid;
        last_tx_ready = tx_ready_driven;
        last_outputs = engine;
      end

      if (generate_requests && send_queue.size() < 2 && random.chance(request_percent))
        generate_one();

      if (!driving && send_queue.size() > 0 && !in_reset) begin
        current = send_queue.pop_front();
        driving = 1;
      end
      drive.rx_tvalid = driving;
      drive.rx_tdata = driving ? current.data : '0;
      drive.rx_tkeep = driving ? current.keep : '0;
      drive.rx_tlast = driving;
      drive.rx_tdest = driving ? current.connection : '0;

      if (cycle < stall_until)
        tx_ready_driven = 0;
      else
        tx_ready_driven = random.chance(ready_percent);
      drive.tx_tready = tx_ready_driven;
      return drive;
    endfunction

    function string busy_text();
      string text;
      text = $sformatf("driving %0d, queued %0d, cores waiting:", driving, send_queue.size());
      foreach (core_busy[c])
        if (core_busy[c])
          text = {text, $sformatf(" %0d", c)};
      return text;
    endfunction

    function bit idle();
      bit busy;
      busy = driving || send_queue.size() > 0;
      foreach (core_busy[c])
        busy |= core_busy[c];
      return !busy;
    endfunction

  endclass

endpackage
