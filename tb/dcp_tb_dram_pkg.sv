package dcp_tb_dram_pkg;
  import dcp_tb_pkg::*;
  import dcp_tb_ref_pkg::*;
  import dcp_tb_score_pkg::*;

  class dram_read;
    int tag = 0;
    bit [35:0] address = 0;
    bit [1:0] bits = 0;
    longint ready_at = 0;
  endclass

  class dram_write;
    line_t line = 0;
    bit [1:0] state = 0;
    longint apply_at = 0;
  endclass

  // Channel scheduler and DRAM of one channel. Directory bits live in the line records; writes
  // wait in a buffer before they reach the array, and reads look in the buffer first.
  class channel_model;
    int channel = 0;
    world lines;
    scoreboard board;
    dram_read reads[$];
    dram_read presenting = null;
    dram_write writes[$];
    longint extra_delay[line_t];       // directed slow reads, one use each
    bit held[line_t];                  // directed: returns of these lines wait, with the bits read at acceptance

    // SETTINGS
    int delay_min = 20;
    int delay_max = 40;
    int write_delay_max = 30;
    int rd_ready_pct = 100;
    int dw_ready_pct = 100;
    int dir_valid_pct = 100;
    bit rd_hold = 0;                   // refuse every read command
    bit dw_hold = 0;

    // DRIVEN
    bit rd_ready = 0;
    bit dw_ready = 0;
    bit dir_valid = 0;
    bit [42:0] dir_data = 0;

    function new(int channel, world lines, scoreboard board);
      this.channel = channel;
      this.lines = lines;
      this.board = board;
    endfunction

    function bit [1:0] lookup(line_t line);
      for (int index = writes.size() - 1; index >= 0; index--)
        if (writes[index].line == line)
          return writes[index].state;
      return lines.get(line).dram;
    endfunction

    function void write(bit [37:0] data);
      dram_write entry;
      entry = new();
      entry.line = line_from_channel(channel, data[35:0]);
      entry.state = data[37:36];
      entry.apply_at = cycle + random_range(0, write_delay_max);
      writes.push_back(entry);
    endfunction

    function void read(bit [41:0] data);
      dram_read entry;
      line_t line;
      entry = new();
      line = line_from_channel(channel, data[35:0]);
      entry.tag = int'(data[40:36]);
      entry.address = data[35:0];
      entry.bits = lookup(line);
      entry.ready_at = cycle + random_range(delay_min, delay_max);
      if (extra_delay.exists(line)) begin
        entry.ready_at += extra_delay[line];
        extra_delay.delete(line);
      end
      reads.push_back(entry);
    endfunction

    function void returned();
      board.bits_returned(channel, presenting.tag, presenting.bits);
      presenting = null;
    endfunction

    function void apply_writes(bit all);
      while (writes.size() > 0 && (all || writes[0].apply_at <= cycle)) begin
        lines.get(writes[0].line).dram = writes[0].state;
        void'(writes.pop_front());
      end
    endfunction

    function void reset();
      reads.delete();
      presenting = null;
      extra_delay.delete();
      held.delete();
      apply_writes(1);
    endfunction

    function bit busy();
      return reads.size() > 0 || presenting != null;
    endfunction

    // NEXT CYCLE
    function void step();
      int due[$];
      int pick;
      apply_writes(0);
      if (presenting == null && chance(dir_valid_pct)) begin
        foreach (reads[index])
          if (reads[index].ready_at <= cycle && !held.exists(line_from_channel(channel, reads[index].address)))
            due.push_back(index);
        if (due.size() > 0) begin
          pick = due[$urandom_range(due.size() - 1)];
          presenting = reads[pick];
          reads.delete(pick);
        end
      end
      dir_valid = presenting != null;
      dir_data = presenting != null ? {presenting.bits, 5'(presenting.tag), presenting.address} : 43'h0;
      rd_ready = !rd_hold && chance(rd_ready_pct);
      dw_ready = !dw_hold && chance(dw_ready_pct);
    endfunction
  endclass

endpackage
