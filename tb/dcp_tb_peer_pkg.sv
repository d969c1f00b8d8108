package dcp_tb_peer_pkg;
  import dcp_tb_pkg::*;
  import dcp_tb_ref_pkg::*;
  import dcp_tb_score_pkg::*;

  class peer_snoop;
    snoop_rec snoop = null;
    longint due = 0;
  endclass

  // The other socket: its copies of each line, the snoops it holds and answers, its credits.
  class peer_model;
    world lines;
    scoreboard board;
    peer_snoop on_link[$];
    peer_snoop held[$];
    peer_snoop answers[$];
    longint credit_due[$];
    int response_credits = RESPONSE_CREDITS;

    // SETTINGS
    int link_min = 4;                  // snoop travel
    int link_max = 12;
    int answer_min = 2;
    int answer_max = 20;
    int send_min = 1;
    int send_max = 10;
    int credit_min = 1;
    int credit_max = 4;
    int response_pct = 100;            // chance per cycle that a due response may go
    int modify_pct = 50;               // an owned copy is modified before it answers
    int forward_clean_pct = 30;
    int drop_clean_pct = 30;           // an invalidated clean copy answers NO_COPY
    int protocol_error_pct = 0;        // invalidating snoop answered as if shared
    int store_pct = 0;                 // the line is written as soon as its RMT_RD_OWN completes
    bit hold_credits = 0;

    // DRIVEN
    bit response_valid = 0;
    bit [8:0] response_data = 0;
    snoop_rec response_snoop = null;
    bit credit_pulse = 0;
    bit credit_junk = 0;
    bit junk_response = 0;
    bit junk_credit = 0;

    function new(world lines, scoreboard board);
      this.lines = lines;
      this.board = board;
    endfunction

    function void reset();
      on_link.delete();
      held.delete();
      answers.delete();
      credit_due.delete();
      response_credits = RESPONSE_CREDITS;
      response_valid = 0;
      response_snoop = null;
      credit_pulse = 0;
      hold_credits = 0;
    endfunction

    function bit busy();
      return on_link.size() > 0 || held.size() > 0 || answers.size() > 0 || response_valid;
    endfunction

    // SNOOP FROM THE BLOCK
    function void snoop_sent(snoop_rec snoop);
      peer_snoop entry;
      entry = new();
      entry.snoop = snoop;
      entry.due = cycle + random_range(link_min, link_max);
      on_link.push_back(entry);
    endfunction

    function void response_credit_returned();
      response_credits++;
      if (response_credits > RESPONSE_CREDITS)
        fail("link_rsp_credit returned more response credits than were spent");
    endfunction

    // OWN REQUESTS
    // Opcode the other socket can issue for a line now, or 7 for none.
    function bit [2:0] choose(line_t line, int own_pct);
      line_rec record;
      record = lines.get(line);
      if (record.peer_pending >= 0)
        return 3'd7;
      case (record.peer)
        PEER_I: return chance(own_pct) ? RMT_RD_OWN : RMT_RD_SHARED;
        PEER_S: return chance(own_pct) ? RMT_RD_OWN : 3'd7;
        default: return RMT_WRITEBACK;
      endcase
    endfunction

    // Written-back data is in memory before the RMT_WRITEBACK is offered, and the other socket
    // holds no copy from then on.
    function void issue(request_rec request);
      line_rec record;
      record = lines.get(request.line);
      record.peer_pending = request.op;
      record.peer_request = request;
      if (request.op == RMT_WRITEBACK) begin
        if (record.peer == PEER_E)
          record.modify(record.memory_version + 1);
        record.writeback_version = record.peer_version;
        if (record.memory_version < record.writeback_version)
          record.memory_version = record.writeback_version;
        record.peer = PEER_I;
        record.peer_version = record.memory_version;
      end
    endfunction

    function void accepted(request_rec request);
      line_rec record;
      if (request.op != RMT_WRITEBACK)
        return;
      record = lines.get(request.line);
      record.peer_pending = -1;
      record.peer_request = null;
    endfunction

    function void completed(request_rec request);
      line_rec record;
      if (!is_remote_read(request.op))
        return;
      record = lines.get(request.line);
      record.peer_pending = -1;
      record.peer_request = null;
      record.peer_version = record.memory_version;
      if (record.peer == PEER_I)
        record.copy_time = cycle;
      if (request.op == RMT_RD_OWN) begin
        record.peer = PEER_E;
        if (store_pct > 0 && chance(store_pct))
          record.modify(record.memory_version + 1);
      end else if (record.peer == PEER_I) begin
        record.peer = PEER_S;
      end
    endfunction

    function void drop_clean(line_t line);
      line_rec record;
      record = lines.get(line);
      if (record.peer == PEER_S && record.peer_pending < 0)
        record.peer = PEER_I;
    endfunction

    // A snoop of a line on which the other socket's own RMT_RD_SHARED or RMT_RD_OWN is open
    // waits until that read has completed, and is then answered from the new copy.
    function bit must_wait(line_rec record);
      return record.peer_pending >= 0 && record.peer_request != null && is_remote_read(record.peer_request.op);
    endfunction

    // ANSWER
    // Dirty data that is forwarded is written to memory before the response leaves.
    function bit [1:0] answer(snoop_rec snoop);
      line_rec record;
      record = lines.get(snoop.line);
      if (record.peer == PEER_E && chance(modify_pct))
        record.modify(record.memory_version + 1);
      case (record.peer)
        PEER_I: return NO_COPY;
        PEER_M: begin
          record.memory_version = record.peer_version;
          record.peer = PEER_I;
          record.peer_version = record.memory_version;
          return FORWARDED;
        end
        default: begin
          if (snoop.invalidating) begin
            if (chance(protocol_error_pct)) begin
              record.peer = PEER_S;
              return chance(50) ? CLEAN_KEPT : FORWARDED_KEPT;
            end
            record.peer = PEER_I;
            return chance(drop_clean_pct) ? NO_COPY : FORWARDED;
          end
          record.peer = PEER_S;
          return chance(forward_clean_pct) ? FORWARDED_KEPT : CLEAN_KEPT;
        end
      endcase
    endfunction

    // NEXT CYCLE
    function void step();
      peer_snoop entry;
      int due[$];
      int pick;
      line_rec record;

      while (on_link.size() > 0 && on_link[0].due <= cycle) begin
        entry = on_link.pop_front();
        entry.due = cycle + random_range(answer_min, answer_max);
        held.push_back(entry);
        credit_due.push_back(cycle + random_range(credit_min, credit_max));
      end

      for (int index = 0; index < held.size(); index++) begin
        record = lines.get(held[index].snoop.line);
        if (held[index].due > cycle || must_wait(record))
          continue;
        entry = held[index];
        held.delete(index);
        index--;
        entry.snoop.result = answer(entry.snoop);
        entry.snoop.version_at_decide = record.memory_version;
        entry.due = cycle + random_range(send_min, send_max);
        answers.push_back(entry);
      end

      response_valid = 0;
      response_snoop = null;
      if (junk_response) begin
        response_valid = 1;
        response_data = 9'($urandom);
        junk_response = 0;
      end else if (response_credits > 0 && chance(response_pct)) begin
        foreach (answers[index])
          if (answers[index].due <= cycle)
            due.push_back(index);
        if (due.size() > 0) begin
          pick = due[$urandom_range(due.size() - 1)];
          response_snoop = answers[pick].snoop;
          answers.delete(pick);
          response_valid = 1;
          response_data = {7'(response_snoop.id), response_snoop.result};
          response_credits--;
        end
      end

      credit_pulse = 0;
      credit_junk = 0;
      if (junk_credit) begin
        credit_pulse = 1;
        credit_junk = 1;
        junk_credit = 0;
      end else if (!hold_credits && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        credit_pulse = 1;
        void'(credit_due.pop_front());
      end
    endfunction
  endclass

endpackage
