package dcp_tb_ref_pkg;
  import dcp_tb_pkg::*;

  // REQUEST RECORD
  class request_rec;
    int uid = 0;
    bit [2:0] op = 0;
    line_t line = 0;
    bit [7:0] source = 0;
    bit [11:0] txn = 0;
    bit [34:0] context_bits = 0;
    int channel = 0;
    bit remote = 0;
    int order = 0;                     // place in the mesh stop's arrival order
    longint t_accept = -1;
    longint t_first_out = -1;          // first read or completion seen, which bounds its decide stage
    bit probe = 0;                     // latency probe
    longint t_probe = -1;

    // DIRECTED EXPECTATIONS (-1 when free)
    int expect_predicted = -1;
    int expect_replay = -1;
    int expect_reissue = -1;
    int expect_ecc = -1;

    // READ
    int tag = -1;
    bit predicted = 0;
    int reads = 0;
    int read_version = 0;
    bit read_out = 0;                  // directory bits outstanding
    bit bits_back = 0;
    bit [1:0] bits = 0;
    longint t_bits = -1;
    bit [1:0] first_bits = 0;

    // COMPLETION
    bit done = 0;
    bit [79:0] completion = 0;
    int required_version = -1;         // checked once both the read and the completion are seen
    bit version_pending = 0;
    int cpl_tag = -1;

    function string text();
      return $sformatf("%s #%0d src %0d txn %0d %s accepted at %0d", op_name(op), uid, source, txn,
                       line_text(line), t_accept);
    endfunction
  endclass

  // SNOOP RECORD
  class snoop_rec;
    int id = 0;
    line_t line = 0;
    bit invalidating = 0;
    longint t_sent = -1;
    bit [1:0] result = 0;
    int version_at_decide = 0;
    bit delivered = 0;                 // response seen by the block
    longint t_delivered = -1;
    bit claimed = 0;
  endclass

  // LINE RECORD
  class line_rec;
    line_t line = 0;
    bit [1:0] dram = 0;                // directory bits as applied in DRAM
    int memory_version = 0;
    peer_state_e peer = PEER_I;
    int peer_version = 0;
    longint copy_time = -1;            // cycle from which the other socket has held its present copy
    int peer_pending = -1;             // opcode of the other socket's own request in flight
    request_rec peer_request = null;
    int writeback_version = 0;
    longint clear_time = -1;           // last event that may write I into the cache
    longint owned_time = -1;           // first event that may put A in the cache, queue or DRAM
    bit known = 0;                     // the cache has been given a state for the line since reset
    request_rec requests[$];           // recent requests, oldest first
    longint version_time[int];         // cycle in which each data version was made

    // The other socket modifies its copy, which makes a new version.
    function void modify(int version);
      peer = PEER_M;
      peer_version = version;
      if (!version_time.exists(version))
        version_time[version] = cycle;
    endfunction

    // Newest version that existed anywhere at the given cycle.
    function int newest_at(longint moment);
      int newest;
      newest = 1;
      foreach (version_time[version])
        if (version_time[version] <= moment && version > newest)
          newest = version;
      return newest;
    endfunction

    function void may_own(longint moment);
      if (owned_time < 0 || moment < owned_time)
        owned_time = moment;
    endfunction
  endclass

  // WORLD
  // Memory contents, the other socket's copies and what the directory cache may know, per line.
  class world;
    line_rec lines[line_t];
    longint reset_time = -1;

    // initial mix, in percent: peer holds nothing, peer shared, peer owned, reserved code
    int init_shared = 0;
    int init_owned = 0;
    int init_stale = 0;
    int init_reserved = 0;

    function line_rec get(line_t line);
      line_rec record;
      int pick;
      if (lines.exists(line))
        return lines[line];
      record = new();
      record.line = line;
      record.memory_version = 1;
      pick = int'($urandom_range(99));
      if (pick < init_shared) begin
        record.peer = PEER_S;
        record.dram = DIR_S;
      end else if (pick < init_shared + init_owned) begin
        record.peer = chance(50) ? PEER_M : PEER_E;
        record.dram = chance(80) ? DIR_A : DIR_RESERVED;
        if (record.peer == PEER_M)
          record.modify(record.memory_version + 1);
      end else if (pick < init_shared + init_owned + init_stale) begin
        record.dram = chance(50) ? DIR_S : DIR_A;
      end else if (pick < init_shared + init_owned + init_stale + init_reserved) begin
        record.dram = DIR_RESERVED;
      end
      if (record.peer != PEER_M)
        record.peer_version = record.memory_version;
      if (record.peer != PEER_I)
        record.copy_time = cycle;
      if (record.dram == DIR_A || record.dram == DIR_RESERVED)
        record.may_own(cycle);
      lines[line] = record;
      return record;
    endfunction

    // Sets a line's starting state explicitly, before any request names it.
    function void preset(line_t line, bit [1:0] dram, peer_state_e peer);
      line_rec record;
      record = get(line);
      record.version_time.delete();
      record.owned_time = -1;
      record.dram = dram;
      record.peer = peer;
      record.peer_version = record.memory_version;
      record.copy_time = peer == PEER_I ? -1 : cycle;
      if (peer == PEER_M)
        record.modify(record.memory_version + 1);
      if (dram == DIR_A || dram == DIR_RESERVED)
        record.may_own(cycle);
    endfunction

    function void remember(request_rec request);
      line_rec record;
      record = get(request.line);
      record.requests.push_back(request);
      while (record.requests.size() > 24)
        void'(record.requests.pop_front());
    endfunction

    // A RMT_* request on the line accepted after the given time, up to now.
    function bit remote_after(line_t line, longint time_from);
      line_rec record;
      record = get(line);
      foreach (record.requests[index])
        if (record.requests[index].remote && record.requests[index].t_accept > time_from)
          return 1;
      return 0;
    endfunction

    // The directory cache may hold I for the line when the read was accepted: no remote read
    // was accepted before it and after the last event that can write I.
    function bit may_know_i(line_t line, longint accept_time);
      line_rec record;
      longint clear;
      longint remote_read;
      record = get(line);
      clear = record.clear_time > reset_time ? record.clear_time : reset_time;
      remote_read = -1;
      foreach (record.requests[index])
        if (is_remote_read(record.requests[index].op) && record.requests[index].t_accept < accept_time)
          remote_read = record.requests[index].t_accept;
      return remote_read < 0 || remote_read <= clear;
    endfunction

    function void on_reset(longint now);
      int lost[$];
      reset_time = now;
      foreach (lines[line]) begin
        lines[line].peer = PEER_I;
        lines[line].copy_time = -1;
        lines[line].peer_pending = -1;
        lines[line].peer_version = lines[line].memory_version;
        lost.delete();
        foreach (lines[line].version_time[version])
          if (version > lines[line].memory_version)
            lost.push_back(version);
        foreach (lost[index])
          lines[line].version_time.delete(lost[index]);
        lines[line].known = 0;
        lines[line].requests.delete();
      end
    endfunction
  endclass

endpackage
