package dcp_tb_mesh_pkg;
  import dcp_tb_pkg::*;
  import dcp_tb_ref_pkg::*;
  import dcp_tb_score_pkg::*;
  import dcp_tb_peer_pkg::*;

  // Mesh stop: offers requests from its two queues or from the traffic generator, and takes
  // completions. Each class of request has its own queue and its own ready, as with one virtual
  // channel per class.
  class mesh_model;
    world lines;
    scoreboard board;
    peer_model peer;
    request_rec local_queue[$];
    request_rec remote_queue[$];
    request_rec current = null;
    int next_order = 0;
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

    // READY OF EACH CLASS IN THE COMING CYCLE
    bit local_ready = 0;
    bit remote_ready = 0;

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

    function void offer(request_rec request);
      request.order = next_order++;
      if (is_remote_class(request.op))
        remote_queue.push_back(request);
      else
        local_queue.push_back(request);
    endfunction

    function request_rec push(bit [2:0] op, line_t line);
      request_rec request;
      request = make(op, line, is_remote_class(op));
      offer(request);
      return request;
    endfunction

    function int queued();
      return local_queue.size() + remote_queue.size();
    endfunction

    function void reset();
      foreach (remote_queue[index])
        lines.get(remote_queue[index].line).peer_pending = -1;
      if (current != null && current.remote)
        lines.get(current.line).peer_pending = -1;
      local_queue.delete();
      remote_queue.delete();
      current = null;
      request_valid = 0;
    endfunction

    function bit busy();
      return queued() > 0 || current != null;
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
    // A word whose class is refused gives way to the oldest word of the other class, and goes back
    // to the front of its own queue.
    function void step();
      bit remote_class;
      // The handle is tested alone, because the simulator does not cut a condition short on null.
      if (current != null) begin
        remote_class = is_remote_class(current.op);
        if (remote_class && !remote_ready && local_ready && local_queue.size() > 0) begin
          remote_queue.push_front(current);
          current = local_queue.pop_front();
        end else if (!remote_class && !local_ready && remote_ready && remote_queue.size() > 0) begin
          local_queue.push_front(current);
          current = remote_queue.pop_front();
        end
      end
      if (current == null) begin
        if (local_queue.size() > 0 && remote_queue.size() > 0)
          current = local_queue[0].order < remote_queue[0].order ? local_queue.pop_front() : remote_queue.pop_front();
        else if (local_queue.size() > 0)
          current = local_queue.pop_front();
        else if (remote_queue.size() > 0)
          current = remote_queue.pop_front();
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
