package dcp_tb_score_pkg;
  import dcp_tb_pkg::*;
  import dcp_tb_ref_pkg::*;

  class scoreboard;
    world lines;
    request_rec outstanding[int];
    request_rec read_wait[CHANNELS][$];
    request_rec tag_owner[CHANNELS][TAGS];
    snoop_rec snoop_by_id[SNOOP_IDS];
    snoop_rec snoop_history[SNOOP_IDS][$];
    snoop_rec snoops[$];
    request_rec probes[$];
    int block_snoop_credits = SNOOP_CREDITS;
    int next_uid = 1;

    // COUNTS SINCE RESET
    longint count_requests = 0;
    longint count_predicted = 0;
    longint count_replays = 0;
    longint count_reissues = 0;
    longint count_snoops = 0;
    longint count_dir_writes = 0;
    longint count_completions = 0;
    longint dir_writes_per_channel[CHANNELS];
    longint fills_per_channel[CHANNELS];
    longint dir_write_times[CHANNELS][$];
    bit [37:0] dir_write_data[CHANNELS][$];

    // CONTROL AS WRITTEN OVER AHB
    bit predict_enable = 1;
    longint t_predict_change = 0;
    int predict_settle = 120;          // clk cycles for a CTRL write to reach the controller
    int latency_max = -1;
    longint last_progress = 0;

    function new(world lines);
      this.lines = lines;
      foreach (dir_writes_per_channel[channel]) begin
        dir_writes_per_channel[channel] = 0;
        fills_per_channel[channel] = 0;
      end
      foreach (tag_owner[channel, tag])
        tag_owner[channel][tag] = null;
      foreach (snoop_by_id[id])
        snoop_by_id[id] = null;
    endfunction

    function int key_of(bit [7:0] source, bit [11:0] txn);
      return int'({source, txn});
    endfunction

    // RESET
    function void reset();
      outstanding.delete();
      foreach (read_wait[channel])
        read_wait[channel].delete();
      foreach (tag_owner[channel, tag])
        tag_owner[channel][tag] = null;
      foreach (snoop_by_id[id]) begin
        snoop_by_id[id] = null;
        snoop_history[id].delete();
      end
      snoops.delete();
      probes.delete();
      block_snoop_credits = SNOOP_CREDITS;
      count_requests = 0;
      count_predicted = 0;
      count_replays = 0;
      count_reissues = 0;
      count_snoops = 0;
      count_dir_writes = 0;
      count_completions = 0;
      foreach (dir_writes_per_channel[channel]) begin
        dir_writes_per_channel[channel] = 0;
        fills_per_channel[channel] = 0;
      end
      lines.on_reset(cycle);
      last_progress = cycle;
    endfunction

    // REQUEST ACCEPTED
    function void request_accepted(request_rec request);
      int key;
      line_rec record;
      key = key_of(request.source, request.txn);
      request.uid = next_uid++;
      request.t_accept = cycle;
      request.channel = channel_of(request.line);
      if (outstanding.exists(key))
        fail($sformatf("testbench reused identifiers of %s", request.text()));
      outstanding[key] = request;
      count_requests++;
      lines.remember(request);
      if (has_read(request.op))
        read_wait[request.channel].push_back(request);
      if (request.probe)
        probes.push_back(request);
      record = lines.get(request.line);
      if (request.remote)
        record.known = 1;
      if (request.op == RMT_WRITEBACK)
        record.clear_time = cycle;
      if (request.op == RMT_RD_OWN)
        record.may_own(cycle);
      last_progress = cycle;
    endfunction

    // A read is sent again only after a response without data, and only if it is stale: its
    // first bits were A, or the line could have been A in the cache or the writeback queue
    // when the read passed decide.
    function bit reissue_allowed(request_rec owner);
      line_rec record;
      bit answered;
      record = lines.get(owner.line);
      answered = 0;
      foreach (snoops[index])
        if (snoops[index].line == owner.line && snoops[index].t_sent > owner.t_accept &&
            snoops[index].invalidating == (owner.op == RD_OWN) && snoops[index].delivered &&
            !snoops[index].claimed && (snoops[index].result == NO_COPY || snoops[index].result == CLEAN_KEPT))
          answered = 1;
      if (!answered || !owner.bits_back)
        return 0;
      if (owner.first_bits == DIR_A || owner.first_bits == DIR_RESERVED)
        return 1;
      return record.owned_time >= 0 && record.owned_time < owner.t_first_out;
    endfunction

    // Requests of one socket leave in order. A request of the other socket may leave ahead of
    // older ones of this socket, never the other way round.
    // A remote read still waiting whose read may have been paired with a local read of its line
    // is taken as gone.
    function bit may_leave(int channel, int position);
      request_rec request;
      request_rec older;
      line_rec record;
      bit gone;
      request = read_wait[channel][position];
      for (int index = 0; index < position; index++) begin
        older = read_wait[channel][index];
        gone = 0;
        record = lines.get(older.line);
        if (older.remote)
          foreach (record.requests[other])
            if (unsettled(record.requests[other], older.line, channel) && record.requests[other].reads == 1)
              gone = 1;
        if (!gone && (older.remote == request.remote || !request.remote))
          return 0;
      end
      return 1;
    endfunction

    // The read's own request: one whose completion already named this tag, else the oldest that
    // may leave now. A local read and a remote read of one line can leave in either order, so
    // the pairing is corrected when the remote read's completion names its tag.
    function int read_owner(int channel, line_t line, int tag, bit predicted);
      int found;
      request_rec candidate;
      found = -1;
      foreach (read_wait[channel][index]) begin
        candidate = read_wait[channel][index];
        if (candidate.line == line && candidate.done && candidate.cpl_tag == tag)
          return index;
      end
      foreach (read_wait[channel][index]) begin
        candidate = read_wait[channel][index];
        if (candidate.line != line || (candidate.done && candidate.cpl_tag != tag) ||
            (predicted && candidate.remote) || !may_leave(channel, index))
          continue;
        if (found < 0)
          found = index;
      end
      return found;
    endfunction

    // READ COMMAND ACCEPTED
    function request_rec read_accepted(int channel, bit [41:0] data);
      bit predicted;
      int tag;
      line_t line;
      request_rec owner;
      request_rec request;
      int found;
      predicted = data[41];
      tag = int'(data[40:36]);
      line = line_from_channel(channel, data[35:0]);
      owner = tag_owner[channel][tag];
      last_progress = cycle;

      // reissue under a tag still held
      if (owner != null && (!owner.done || owner.read_out)) begin
        if (owner.line == line && !owner.read_out && owner.reads < 2 && is_local_read(owner.op) &&
            reissue_allowed(owner)) begin
          owner.reads++;
          owner.read_version = lines.get(line).memory_version;
          owner.read_out = 1;
          owner.bits_back = 0;
            count_reissues++;
          return owner;
        end
        fail($sformatf("ch%0d read of %s under tag %0d, which still belongs to %s (reads %0d, bits outstanding %0d, completion accepted %0d)",
                       channel, line_text(line), tag, owner.text(), owner.reads, owner.read_out, owner.done),
             "read under a tag still held");
      end

      // new read, in request order
      found = read_owner(channel, line, tag, predicted);
      if (found < 0) begin
        foreach (read_wait[channel][index])
          if (found < 0 && read_wait[channel][index].line == line)
            found = index;
        if (found < 0) begin
          fail($sformatf("ch%0d read of %s tag %0d matches no request waiting for a read", channel,
                         line_text(line), tag));
          return null;
        end
        fail($sformatf("ch%0d read of %s leaves ahead of older %s", channel, read_wait[channel][found].text(),
                       read_wait[channel][0].text()));
      end
      request = read_wait[channel][found];
      read_wait[channel].delete(found);
      request.tag = tag;
      request.predicted = predicted;
      request.reads = 1;
      request.read_version = lines.get(line).memory_version;
      request.read_out = 1;
      if (request.t_first_out < 0)
        request.t_first_out = cycle;
      tag_owner[channel][tag] = request;

      if (request.expect_predicted >= 0 && predicted != request.expect_predicted)
        fail($sformatf("read predicted bit %0d, expected %0d: %s", predicted, request.expect_predicted,
                       request.text()));
      if (predicted) begin
        count_predicted++;
        if (!is_local_read(request.op))
          fail($sformatf("remote read sent as predicted: %s", request.text()));
        if (!lines.may_know_i(line, request.t_accept))
          fail($sformatf("predicted read of %s, although a remote read made the line S or A first",
                         request.text()));
        if (!predict_enable && request.t_accept > t_predict_change + predict_settle)
          fail($sformatf("predicted read with CTRL.predict_enable = 0: %s", request.text()));
      end
      if (request.done) begin
        if (request.cpl_tag != tag)
          fail($sformatf("completion named tag %0d but the read went out under tag %0d: %s",
                         request.cpl_tag, tag, request.text()));
        if (request.completion[3] != predicted)
          fail($sformatf("completion predicted bit differs from the read: %s", request.text()));
        if (request.version_pending && request.read_version < request.required_version)
          fail($sformatf("released stale data (version %0d, newest %0d): %s", request.read_version,
                         request.required_version, request.text()));
        request.version_pending = 0;
      end
      return request;
    endfunction

    // DIRECTORY BITS RETURNED
    function void bits_returned(int channel, int tag, bit [1:0] bits);
      request_rec owner;
      owner = tag_owner[channel][tag];
      last_progress = cycle;
      if (owner == null) begin
        fail($sformatf("ch%0d directory return for tag %0d, which has no read", channel, tag));
        return;
      end
      owner.read_out = 0;
      owner.bits_back = 1;
      owner.bits = bits;
      owner.t_bits = cycle;
      if (owner.reads == 1)
        owner.first_bits = bits;
      if (!lines.get(owner.line).known) begin
        lines.get(owner.line).known = 1;
        fills_per_channel[channel]++;
      end
      if (bits == DIR_I)
        lines.get(owner.line).clear_time = cycle;
    endfunction

    // DIRECTORY WRITE ACCEPTED
    function void dir_write_accepted(int channel, bit [37:0] data);
      line_t line;
      line = line_from_channel(channel, data[35:0]);
      count_dir_writes++;
      dir_writes_per_channel[channel]++;
      dir_write_times[channel].push_back(cycle);
      dir_write_data[channel].push_back(data);
      if (data[37:36] == DIR_RESERVED)
        fail($sformatf("ch%0d directory write of code 3 to %s", channel, line_text(line)));
      if (data[37:36] == DIR_I)
        lines.get(line).clear_time = cycle;
    endfunction

    // SNOOP SENT
    function snoop_rec snoop_sent(bit [45:0] data);
      snoop_rec snoop;
      line_rec record;
      bit owner_found;
      snoop = new();
      snoop.id = int'(data[45:39]);
      snoop.line = data[38:1];
      snoop.invalidating = data[0];
      snoop.t_sent = cycle;
      count_snoops++;
      last_progress = cycle;
      block_snoop_credits--;
      if (block_snoop_credits < 0)
        fail($sformatf("snoop %0d sent with no link credit left", snoop.id));
      if (snoop_by_id[snoop.id] != null && !snoop_by_id[snoop.id].delivered)
        fail($sformatf("snoop identifier %0d reused before its response", snoop.id));
      record = lines.get(snoop.line);
      owner_found = 0;
      foreach (record.requests[index])
        if (is_local_read(record.requests[index].op) && !record.requests[index].done &&
            (record.requests[index].op == RD_OWN) == snoop.invalidating)
          owner_found = 1;
      if (!owner_found)
        fail($sformatf("snoop %0d (type %0d) for %s, where no local read of that type waits",
                       snoop.id, snoop.invalidating, line_text(snoop.line)));
      snoop_by_id[snoop.id] = snoop;
      snoop_history[snoop.id].push_back(snoop);
      snoops.push_back(snoop);
      return snoop;
    endfunction

    function void snoop_credit_returned();
      block_snoop_credits++;
    endfunction

    // RESPONSE SEEN BY THE BLOCK
    // A response that leaves I may write the cache, unless every read it can belong to was
    // superseded by a later remote request. That holds for predicted reads too.
    function void response_delivered(snoop_rec snoop);
      line_rec record;
      request_rec candidate;
      snoop.delivered = 1;
      snoop.t_delivered = cycle;
      lines.get(snoop.line).known = 1;
      if (snoop.result != NO_COPY && snoop.result != FORWARDED)
        return;
      record = lines.get(snoop.line);
      foreach (record.requests[index]) begin
        candidate = record.requests[index];
        if (is_local_read(candidate.op) && !candidate.done && candidate.t_accept < snoop.t_sent &&
            (candidate.op == RD_OWN) == snoop.invalidating && !lines.remote_after(snoop.line, candidate.t_accept)) begin
          record.clear_time = cycle;
          return;
        end
      end
    endfunction

    function bit [1:0] state_after(snoop_rec snoop);
      if (snoop.result == NO_COPY || snoop.result == FORWARDED)
        return DIR_I;
      return DIR_S;
    endfunction

    // COMPLETION
    function request_rec completion_accepted(bit [79:0] data);
      bit [2:0] op;
      int key;
      int channel;
      int tag;
      bit [1:0] outcome;
      bit [1:0] final_state;
      int snoop_id;
      bit predicted;
      bit replayed;
      bit reissued;
      bit ecc;
      request_rec request;
      snoop_rec snoop;
      bit [1:0] expected;
      int required;
      bit superseded;
      line_rec record;
      string who;

      op = data[79:77];
      key = key_of(data[76:69], data[68:57]);
      channel = int'(data[21:20]);
      tag = int'(data[19:15]);
      outcome = data[14:13];
      final_state = data[12:11];
      snoop_id = int'(data[10:4]);
      predicted = data[3];
      replayed = data[2];
      reissued = data[1];
      ecc = data[0];
      last_progress = cycle;
      count_completions++;

      if (!outstanding.exists(key)) begin
        fail($sformatf("completion %h for no outstanding request (source %0d, txn %0d, %s)", data,
                       data[76:69], data[68:57], op_name(op)));
        return null;
      end
      request = outstanding[key];
      outstanding.delete(key);
      request.done = 1;
      request.completion = data;
      if (request.t_first_out < 0)
        request.t_first_out = cycle;
      who = request.text();

      if (op != request.op)
        fail($sformatf("completion opcode %s for %s", op_name(op), who));
      if (data[56:22] != request.context_bits)
        fail($sformatf("completion context %h, request had %h: %s", data[56:22], request.context_bits, who));
      if (request.expect_ecc >= 0 && ecc != request.expect_ecc)
        fail($sformatf("ECC flag %0d, expected %0d: %s", ecc, request.expect_ecc, who));
      if (request.expect_ecc < 0 && ecc)
        fail($sformatf("ECC flag set with no error injected: %s", who));
      if (request.expect_replay >= 0 && replayed != request.expect_replay)
        fail($sformatf("replayed bit %0d, expected %0d: %s", replayed, request.expect_replay, who));
      if (request.expect_reissue >= 0 && reissued != request.expect_reissue)
        fail($sformatf("reissued bit %0d, expected %0d: %s", reissued, request.expect_reissue, who));

      // REJECTED AND WRITEBACK
      if (request.op > RMT_WRITEBACK) begin
        if (outcome != REJECTED || channel != 0 || tag != 0 || snoop_id != 0 || predicted || replayed || reissued)
          fail($sformatf("reserved opcode completed as %h: %s", data[21:0], who));
        return request;
      end
      if (request.op == RMT_WRITEBACK) begin
        if (outcome != NO_DATA || channel != 0 || tag != 0 || snoop_id != 0 || predicted || replayed || reissued)
          fail($sformatf("writeback completed as %h: %s", data[21:0], who));
        if (final_state != DIR_I)
          fail($sformatf("writeback left final state %0d: %s", final_state, who));
        return request;
      end

      // READS
      if (channel != request.channel)
        fail($sformatf("completion names channel %0d: %s", channel, who));
      if (is_remote_read(request.op) && channel == request.channel)
        repair(request, tag);
      if (request.tag >= 0) begin
        if (tag != request.tag)
          fail($sformatf("completion names tag %0d, the read used tag %0d: %s", tag, request.tag, who));
        if (predicted != request.predicted)
          fail($sformatf("completion predicted bit %0d, read predicted bit %0d: %s", predicted,
                         request.predicted, who));
      end else begin
        request.cpl_tag = tag;
        if (tag_owner[request.channel][tag] != null && tag_owner[request.channel][tag] != request &&
            (!tag_owner[request.channel][tag].done || tag_owner[request.channel][tag].read_out))
          fail($sformatf("completion names tag %0d, still held by %s: %s", tag,
                         tag_owner[request.channel][tag].text(), who));
      end
      if (reissued != (request.reads == 2))
        fail($sformatf("completion reissued bit %0d after %0d reads: %s", reissued, request.reads, who));

      required = -1;
      record = lines.get(request.line);
      if (is_remote_read(request.op)) begin
        if (outcome != RELEASED || predicted || replayed || snoop_id != 0)
          fail($sformatf("remote read completed as %h: %s", data[21:0], who));
        if (request.op == RMT_RD_OWN && final_state != DIR_A)
          fail($sformatf("RMT_RD_OWN left final state %0d: %s", final_state, who));
        if (request.op == RMT_RD_SHARED && final_state != DIR_S && final_state != DIR_A)
          fail($sformatf("RMT_RD_SHARED left final state %0d: %s", final_state, who));
        required = record.memory_version;
      end else if (predicted && !replayed) begin
        if (outcome != RELEASED || snoop_id != 0)
          fail($sformatf("predicted read with no replay completed as %h: %s", data[21:0], who));
        if (!request.bits_back || request.bits != DIR_I || request.t_bits >= cycle)
          fail($sformatf("predicted read released before its bits returned I (bits back %0d, bits %0d): %s",
                         request.bits_back, request.bits, who));
        // A later request of the other socket may be decided ahead of the read, so it counts only
        // once it was taken after the read command had left.
        foreach (record.requests[index]) begin
          request_rec other;
          other = record.requests[index];
          if (other != request && other.op <= RMT_WRITEBACK && other.t_accept > request.t_accept &&
              (!other.remote || other.t_accept > request.t_first_out) &&
              other.t_first_out >= 0 && request.t_bits >= 0 && other.t_first_out <= request.t_bits)
            fail($sformatf("predicted read did not replay, though %s passed decide while it was in flight: %s",
                           other.text(), who));
        end
        if (!lines.remote_after(request.line, request.t_accept) && final_state != DIR_I)
          fail($sformatf("predicted read released on I left final state %0d: %s", final_state, who));
        if (record.peer != PEER_I && record.copy_time >= 0 && record.copy_time < request.t_accept)
          fail($sformatf("predicted read released with no snoop while the other socket holds the line in %s since cycle %0d: %s",
                         record.peer.name(), record.copy_time, who), "released while the other socket holds a copy");

        // memory data must be no older than the other socket's last write before the read was taken
        required = record.newest_at(request.t_accept - 1);
        if (required < record.memory_version)
          required = record.memory_version;
      end else begin
        if (replayed && !predicted)
          fail($sformatf("replayed bit on a read that was not predicted: %s", who));
        snoop = find_snoop(request, snoop_id, outcome);
        if (snoop == null) begin
          fail($sformatf("completion names snoop %0d, but no unclaimed snoop of this line went out under it: %s",
                         snoop_id, who));
          return request;
        end
        snoop.claimed = 1;
        if (!snoop.delivered || snoop.t_delivered >= cycle)
          fail($sformatf("completion before the response to snoop %0d: %s", snoop_id, who));
        if (predicted) begin
          count_replays++;
          if (!(request.bits_back && request.first_bits != DIR_I) && !other_request_after(request) &&
              !other_snoop_after(request, snoop))
            fail($sformatf("replay with bits I and no conflicting request or snoop: %s", who));
        end
        expected = (snoop.result == FORWARDED || snoop.result == FORWARDED_KEPT) ? SNOOP_DATA : RELEASED;
        if (outcome != expected)
          fail($sformatf("outcome %0d after snoop result %0d: %s", outcome, snoop.result, who));
        if (outcome == SNOOP_DATA) begin
          if (reissued)
            fail($sformatf("reissued read completed with snoop data: %s", who));
        end else begin
          required = record.newest_at(request.t_accept);
        end
        superseded = lines.remote_after(request.line, request.t_accept);
        if (!superseded && final_state != state_after(snoop))
          fail($sformatf("final state %0d after snoop result %0d: %s", final_state, snoop.result, who));
      end

      // DATA VERSION
      if (required >= 0) begin
        if (request.tag >= 0) begin
          if (request.read_version < required)
            fail($sformatf("released stale data (version %0d, newest %0d): %s", request.read_version,
                           required, who));
        end else begin
          request.required_version = required;
          request.version_pending = 1;
        end
      end
      return request;
    endfunction

    // READ PAIRING
    function void swap_reads(request_rec first, request_rec second);
      request_rec keep;
      keep = new();
      keep.tag = first.tag;
      keep.predicted = first.predicted;
      keep.reads = first.reads;
      keep.read_version = first.read_version;
      keep.read_out = first.read_out;
      keep.bits_back = first.bits_back;
      keep.bits = first.bits;
      keep.t_bits = first.t_bits;
      keep.first_bits = first.first_bits;
      keep.t_first_out = first.t_first_out;
      first.tag = second.tag;
      first.predicted = second.predicted;
      first.reads = second.reads;
      first.read_version = second.read_version;
      first.read_out = second.read_out;
      first.bits_back = second.bits_back;
      first.bits = second.bits;
      first.t_bits = second.t_bits;
      first.first_bits = second.first_bits;
      first.t_first_out = second.t_first_out;
      second.tag = keep.tag;
      second.predicted = keep.predicted;
      second.reads = keep.reads;
      second.read_version = keep.read_version;
      second.read_out = keep.read_out;
      second.bits_back = keep.bits_back;
      second.bits = keep.bits;
      second.t_bits = keep.t_bits;
      second.first_bits = keep.first_bits;
      second.t_first_out = keep.t_first_out;
    endfunction

    function void wait_again(request_rec request);
      int position;
      int channel;
      channel = request.channel;
      position = read_wait[channel].size();
      foreach (read_wait[channel][index])
        if (position == read_wait[channel].size() && read_wait[channel][index].t_accept > request.t_accept)
          position = index;
      read_wait[channel].insert(position, request);
    endfunction

    function void stop_waiting(request_rec request);
      foreach (read_wait[request.channel][index])
        if (read_wait[request.channel][index] == request) begin
          read_wait[request.channel].delete(index);
          return;
        end
    endfunction

    // A local read of the line, not yet complete, whose read may belong to a remote read.
    function bit unsettled(request_rec request, line_t line, int channel);
      return is_local_read(request.op) && request.line == line && request.channel == channel && !request.done &&
             !request.predicted && request.reads <= 1 && request.t_accept >= 0;
    endfunction

    // A remote read's completion names its tag. The reads of its line that were paired with it and
    // with unsettled local reads are paired again: the named read to the remote read, the others
    // to the local reads in their order.
    function void repair(request_rec remote, int tag);
      request_rec locals[$];
      request_rec reads[$];
      request_rec carrier;
      line_rec record;
      int channel;
      bit found;
      channel = remote.channel;
      if (remote.tag == tag)
        return;
      record = lines.get(remote.line);
      foreach (record.requests[index])
        if (unsettled(record.requests[index], remote.line, channel))
          locals.push_back(record.requests[index]);
      if (tag_owner[channel][tag] == null && remote.tag < 0)
        return;

      // take every read off its request
      foreach (locals[index]) begin
        stop_waiting(locals[index]);
        if (locals[index].reads == 1) begin
          carrier = new();
          tag_owner[channel][locals[index].tag] = null;
          swap_reads(carrier, locals[index]);
          reads.push_back(carrier);
        end
      end
      stop_waiting(remote);
      if (remote.reads == 1) begin
        carrier = new();
        tag_owner[channel][remote.tag] = null;
        swap_reads(carrier, remote);
        reads.push_back(carrier);
      end

      // the named read to the remote read
      found = 0;
      foreach (reads[index])
        if (!found && reads[index].tag == tag) begin
          swap_reads(remote, reads[index]);
          tag_owner[channel][tag] = remote;
          reads.delete(index);
          found = 1;
        end
      if (!found)
        wait_again(remote);

      // the others in the order they left, to the local reads in their order
      reads.sort(item) with (item.t_first_out);
      locals.sort(item) with (item.t_accept);
      foreach (locals[index]) begin
        if (index < reads.size()) begin
          swap_reads(locals[index], reads[index]);
          tag_owner[channel][locals[index].tag] = locals[index];
        end else begin
          wait_again(locals[index]);
        end
      end
      if (reads.size() > locals.size())
        fail($sformatf("ch%0d read under tag %0d of %s belongs to no request", channel, reads[locals.size()].tag,
                       line_text(remote.line)));
    endfunction

    // The identifier may have been reused for another read of the same line, so a snoop that no
    // other waiting read can own is preferred, then the earliest whose result fits the outcome.
    function snoop_rec find_snoop(request_rec request, int snoop_id, bit [1:0] outcome);
      snoop_rec candidate;
      snoop_rec earliest;
      snoop_rec fitting;
      line_rec record;
      bit shared;
      earliest = null;
      fitting = null;
      record = lines.get(request.line);
      foreach (snoop_history[snoop_id][index]) begin
        candidate = snoop_history[snoop_id][index];
        if (candidate.claimed || candidate.line != request.line || candidate.t_sent <= request.t_accept ||
            candidate.invalidating != (request.op == RD_OWN) || !candidate.delivered)
          continue;
        shared = 0;
        foreach (record.requests[other])
          if (record.requests[other] != request && is_local_read(record.requests[other].op) &&
              !record.requests[other].done && record.requests[other].t_accept < candidate.t_sent &&
              record.requests[other].op == request.op)
            shared = 1;
        if (!shared)
          return candidate;
        if (earliest == null)
          earliest = candidate;
        if (fitting == null && (outcome == SNOOP_DATA) == (candidate.result == FORWARDED || candidate.result == FORWARDED_KEPT))
          fitting = candidate;
      end
      return fitting != null ? fitting : earliest;
    endfunction

    // Another snoop of the line left after the read was taken.
    function bit other_snoop_after(request_rec request, snoop_rec own);
      foreach (snoops[index])
        if (snoops[index] != own && snoops[index].line == request.line && snoops[index].t_sent > request.t_accept)
          return 1;
      return 0;
    endfunction

    function bit other_request_after(request_rec request);
      line_rec record;
      record = lines.get(request.line);
      foreach (record.requests[index])
        if (record.requests[index] != request && record.requests[index].t_accept > request.t_accept)
          return 1;
      return 0;
    endfunction

    // LATENCY PROBES
    function void read_valid_seen(int channel, bit [41:0] data);
      line_t line;
      line = line_from_channel(channel, data[35:0]);
      foreach (probes[index])
        if (probes[index].t_probe < 0 && probes[index].channel == channel && probes[index].line == line &&
            probes[index].t_accept >= 0) begin
          probes[index].t_probe = cycle;
          if (int'(cycle - probes[index].t_accept) > latency_max)
            latency_max = int'(cycle - probes[index].t_accept);
          note($sformatf("hit latency %0d cycles: %s", cycle - probes[index].t_accept, probes[index].text()));
          return;
        end
    endfunction

    // IDLE
    function bit idle();
      int reads_out;
      reads_out = 0;
      foreach (tag_owner[channel, tag])
        if (tag_owner[channel][tag] != null && tag_owner[channel][tag].read_out)
          reads_out++;
      return outstanding.size() == 0 && reads_out == 0;
    endfunction

    // CLOSING CHECK
    function void closing_check();
      int shown;
      shown = 0;
      foreach (outstanding[key]) begin
        if (shown < 5)
          fail($sformatf("no completion at the end for %s", outstanding[key].text()));
        shown++;
      end
      foreach (read_wait[channel])
        foreach (read_wait[channel][index]) begin
          if (shown < 8)
            fail($sformatf("no read command at the end for %s", read_wait[channel][index].text()));
          shown++;
        end
      foreach (tag_owner[channel, tag])
        if (tag_owner[channel][tag] != null && tag_owner[channel][tag].read_out) begin
          if (shown < 8)
            fail($sformatf("ch%0d tag %0d directory bits never returned: %s", channel, tag,
                           tag_owner[channel][tag].text()));
          shown++;
        end
      foreach (snoops[index])
        if (!snoops[index].claimed) begin
          if (shown < 8)
            fail($sformatf("snoop %0d for %s sent at cycle %0d is named by no completion", snoops[index].id,
                           line_text(snoops[index].line), snoops[index].t_sent));
          shown++;
        end
    endfunction

    // Every copy the other socket holds must be covered by the directory in DRAM once the
    // writeback queues have drained.
    function void directory_check();
      int shown;
      line_rec record;
      shown = 0;
      foreach (lines.lines[line]) begin
        record = lines.lines[line];
        if (record.peer_pending >= 0)
          continue;
        if ((record.peer == PEER_S && record.dram == DIR_I) ||
            ((record.peer == PEER_E || record.peer == PEER_M) && record.dram != DIR_A && record.dram != DIR_RESERVED)) begin
          shown++;
          if (shown <= 8)
            fail($sformatf("directory in DRAM holds %0d for %s, but the other socket holds it in %s",
                           record.dram, line_text(line), record.peer.name()));
        end
      end
    endfunction
  endclass

endpackage
