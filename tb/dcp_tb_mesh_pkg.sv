package dcp_tb_mesh_pkg;
  import dcp_tb_pkg::*;
  import dcp_tb_ref_pkg::*;
  import dcp_tb_score_pkg::*;
  import dcp_tb_peer_pkg::*;

  // Mesh stop: offers requests from its queue or from the traffic generator, and takes
  // completions.
  class mesh_model;
    world lines;
    scoreboard board;
    peer_model peer;
    request_rec queue[$];
    request_rec current = null;
    int next_txn[256];
    int next_local_source = 0;
    int next_remote_source = 128;

    // GENERATOR
    bit generate_on = 0;
    int rate_pct = 100;
    int local_own_pct = 30;
    int remote_pct = 20;
    int remote_own_pct = 50;
    int reserved_pct = 1;
    int drop_clean_pct = 2;
    int region_tags = 4;
    int region_sets = 16;
    int hot_lines = 0;                 // when nonzero, lines come from a small pool per channel
    bit random_channel = 0;            // else round robin
    int round_robin = 0;
    bit [23:0] tag_base = 24'h100;
    bit [7:0] set_base = 0;
    line_t region_line[CHANNELS];
    int region_left[CHANNELS];
    line_t hot_pool[CHANNELS][$];

    // COMPLETION SIDE
    int cpl_ready_pct = 100;
    bit cpl_ready = 0;

    // THROUGHPUT WINDOW
    longint window_start = -1;
    longint window_end = -1;
    longint window_accepted = 0;
    longint window_offered = 0;

    // DRIVEN
    bit request_valid = 0;
    bit [95:0] request_data = 0;

    function new(world lines, scoreboard board, peer_model peer);
      this.lines = lines;
      this.board = board;
      this.peer = peer;
      foreach (next_txn[source])
        next_txn[source] = 0;
      foreach (region_left[channel]) begin
        region_left[channel] = 0;
        region_line[channel] = 0;
      end
    endfunction

    function request_rec make(bit [2:0] op, line_t line, bit remote);
      request_rec request;
      int source;
      request = new();
      if (remote) begin
        source = next_remote_source;
        next_remote_source = next_remote_source == 255 ? 128 : next_remote_source + 1;
      end else begin
        source = next_local_source;
        next_local_source = next_local_source == 127 ? 0 : next_local_source + 1;
      end
      request.op = op;
      request.line = line;
      request.channel = channel_of(line);
      request.remote = remote;
      request.source = 8'(source);
      request.txn = 12'(next_txn[source]);
      next_txn[source]++;
      request.context_bits = {$urandom, 3'($urandom)};
      if (remote && op <= RMT_WRITEBACK)
        peer.issue(request);
      return request;
    endfunction

    function request_rec push(bit [2:0] op, line_t line);
      request_rec request;
      request = make(op, line, op >= RMT_RD_SHARED && op <= RMT_WRITEBACK);
      queue.push_back(request);
      return request;
    endfunction

    function void reset();
      foreach (queue[index])
        if (queue[index].remote)
          lines.get(queue[index].line).peer_pending = -1;
      queue.delete();
      current = null;
      request_valid = 0;
    endfunction

    function bit busy();
      return queue.size() > 0 || current != null;
    endfunction

    // HANDSHAKES
    function request_rec accepted();
      request_rec request;
      request = current;
      current = null;
      board.request_accepted(request);
      peer.accepted(request);
      if (cycle >= window_start && cycle < window_end)
        window_accepted++;
      return request;
    endfunction

    function void completed(request_rec request);
      if (request != null && request.remote)
        peer.completed(request);
    endfunction

    // TRAFFIC
    function line_t next_line(int channel);
      int pick;
      if (hot_lines > 0) begin
        if (hot_pool[channel].size() == 0)
          for (int index = 0; index < hot_lines; index++)
            hot_pool[channel].push_back(make_line(tag_base ^ spread_tag(index % 2), set_base + spread_set(index % 3),
                                                  channel, index));
        pick = $urandom_range(hot_pool[channel].size() - 1);
        return hot_pool[channel][pick];
      end
      if (region_left[channel] == 0) begin
        region_line[channel] = make_line(tag_base ^ spread_tag($urandom_range(region_tags - 1)),
                                         set_base + spread_set($urandom_range(region_sets - 1)), channel, 0);
        region_left[channel] = 16;
      end
      region_left[channel]--;
      return region_line[channel] + line_t'(15 - region_left[channel]);
    endfunction

    function request_rec generated();
      int channel;
      line_t line;
      bit [2:0] op;
      if (random_channel) begin
        channel = $urandom_range(CHANNELS - 1);
      end else begin
        channel = round_robin;
        round_robin = (round_robin + 1) % CHANNELS;
      end
      line = next_line(channel);
      if (chance(drop_clean_pct))
        peer.drop_clean(line);
      op = chance(local_own_pct) ? RD_OWN : RD_SHARED;
      if (chance(remote_pct)) begin
        bit [2:0] remote_op;
        remote_op = peer.choose(line, remote_own_pct);
        if (remote_op != 3'd7)
          op = remote_op;
      end else if (chance(reserved_pct)) begin
        op = 3'(5 + $urandom_range(2));
      end
      return make(op, line, op >= RMT_RD_SHARED && op <= RMT_WRITEBACK);
    endfunction

    // NEXT CYCLE
    function void step();
      if (current == null) begin
        if (queue.size() > 0)
          current = queue.pop_front();
        else if (generate_on && chance(rate_pct))
          current = generated();
      end
      request_valid = current != null;
      request_data = current != null ?
        {current.op, current.line, current.source, current.txn, current.context_bits} : 96'h0;
      if (current != null && cycle + 1 >= window_start && cycle + 1 < window_end)
        window_offered++;
      cpl_ready = chance(cpl_ready_pct);
    endfunction
  endclass

endpackage
