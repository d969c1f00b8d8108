package dcp_tb_pkg;

  // FIELD WIDTHS
  localparam int LINE_BITS = 38;
  localparam int CHANNELS = 4;
  localparam int TAGS = 32;
  localparam int SNOOP_IDS = 128;
  localparam int SNOOP_CREDITS = 16;
  localparam int RESPONSE_CREDITS = 8;

  typedef bit [LINE_BITS-1:0] line_t;

  // OPCODES
  localparam bit [2:0] RD_SHARED = 3'd0;
  localparam bit [2:0] RD_OWN = 3'd1;
  localparam bit [2:0] RMT_RD_SHARED = 3'd2;
  localparam bit [2:0] RMT_RD_OWN = 3'd3;
  localparam bit [2:0] RMT_WRITEBACK = 3'd4;

  // DIRECTORY STATES
  localparam bit [1:0] DIR_I = 2'd0;
  localparam bit [1:0] DIR_S = 2'd1;
  localparam bit [1:0] DIR_A = 2'd2;
  localparam bit [1:0] DIR_RESERVED = 2'd3;

  // OUTCOMES
  localparam bit [1:0] RELEASED = 2'd0;
  localparam bit [1:0] SNOOP_DATA = 2'd1;
  localparam bit [1:0] NO_DATA = 2'd2;
  localparam bit [1:0] REJECTED = 2'd3;

  // SNOOP RESULTS
  localparam bit [1:0] NO_COPY = 2'd0;
  localparam bit [1:0] CLEAN_KEPT = 2'd1;
  localparam bit [1:0] FORWARDED = 2'd2;
  localparam bit [1:0] FORWARDED_KEPT = 2'd3;

  // REGISTER OFFSETS
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_ECC_INJECT = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_CNT_REQUESTS = 12'h010;
  localparam bit [11:0] REG_CNT_PREDICTED = 12'h014;
  localparam bit [11:0] REG_CNT_REPLAYS = 12'h018;
  localparam bit [11:0] REG_CNT_REISSUES = 12'h01C;
  localparam bit [11:0] REG_CNT_SNOOPS = 12'h020;
  localparam bit [11:0] REG_CNT_ECC_CORRECTED = 12'h024;
  localparam bit [11:0] REG_CNT_ECC_UNCORRECTABLE = 12'h028;
  localparam bit [11:0] REG_CNT_DIR_WRITES = 12'h02C;
  localparam bit [31:0] ID_VALUE = 32'h44435001;

  typedef enum int {PEER_I, PEER_S, PEER_E, PEER_M} peer_state_e;

  // RUN STATE
  longint cycle = 0;                   // clk edges seen by the main loop
  int error_count = 0;
  int error_limit = 1000;
  int kind_shown_limit = 3;
  int kind_count[string];
  string test_name = "";
  bit finishing = 0;
  bit trace = 0;

  function automatic void error_summary();
    foreach (kind_count[key])
      if (kind_count[key] > kind_shown_limit)
        $display("ERROR kind \"%s\" occurred %0d times", key, kind_count[key]);
  endfunction

  // Errors are counted by kind, and only the first few of each kind are printed.
  function automatic void fail(string message, string kind = "");
    string key;
    key = kind;
    if (key == "")
      for (int index = 0; index < message.len() && index < 48 && message[index] != ":"; index++)
        if (message[index] < "0" || message[index] > "9")
          key = {key, string'(message[index])};
    error_count++;
    if (!kind_count.exists(key))
      kind_count[key] = 0;
    kind_count[key]++;
    if (kind_count[key] <= kind_shown_limit)
      $display("ERROR [cycle %0d, %0t] %s", cycle, $realtime, message);
    if (error_count >= error_limit && !finishing) begin
      finishing = 1;
      error_summary();
      $display("BENCH FAIL (%0d errors, stopped)", error_count);
      $finish;
    end
  endfunction


  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // ADDRESS FIELDS
  function automatic int channel_of(line_t line);
    return int'(line[5:4]);
  endfunction

  function automatic bit [35:0] channel_line(line_t line);
    return {line[37:6], line[3:0]};
  endfunction

  function automatic line_t line_from_channel(int channel, bit [35:0] address);
    line_t line;
    line = {address[35:4], 2'(channel), address[3:0]};
    return line;
  endfunction

  function automatic int set_of(line_t line);
    return int'(line[13:6]);
  endfunction

  function automatic line_t make_line(bit [23:0] tag, bit [7:0] set, int channel, int offset);
    line_t line;
    line = {tag, set, 2'(channel), 4'(offset)};
    return line;
  endfunction

  // Odd multipliers scatter consecutive indices over every bit of the tag and set fields.
  function automatic bit [23:0] spread_tag(int index);
    return 24'(index) * 24'h9E3779;
  endfunction

  function automatic bit [7:0] spread_set(int index);
    return 8'(index) * 8'd157;
  endfunction

  function automatic string line_text(line_t line);
    return $sformatf("line %h (ch %0d set %0d off %0d)", line, channel_of(line), set_of(line), line[3:0]);
  endfunction

  function automatic string op_name(bit [2:0] op);
    case (op)
      RD_SHARED: return "RD_SHARED";
      RD_OWN: return "RD_OWN";
      RMT_RD_SHARED: return "RMT_RD_SHARED";
      RMT_RD_OWN: return "RMT_RD_OWN";
      RMT_WRITEBACK: return "RMT_WRITEBACK";
      default: return $sformatf("RESERVED%0d", op);
    endcase
  endfunction

  function automatic bit is_local_read(bit [2:0] op);
    return op == RD_SHARED || op == RD_OWN;
  endfunction

  function automatic bit is_remote_read(bit [2:0] op);
    return op == RMT_RD_SHARED || op == RMT_RD_OWN;
  endfunction

  // Opcodes taken against mesh_req_remote_ready
  function automatic bit is_remote_class(bit [2:0] op);
    return op == RMT_RD_SHARED || op == RMT_RD_OWN || op == RMT_WRITEBACK;
  endfunction

  function automatic bit has_read(bit [2:0] op);
    return op <= RMT_RD_OWN;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

endpackage
