module dcp_tb;
  import dcp_tb_pkg::*;
  import dcp_tb_ref_pkg::*;
  import dcp_tb_score_pkg::*;
  import dcp_tb_dram_pkg::*;
  import dcp_tb_peer_pkg::*;
  import dcp_tb_mesh_pkg::*;

  // CLOCKS AND RESETS
  real clk_period = 1.111;
  real hclk_period = 1.666;
  real drive_delay = 0.1;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 1;
  logic hresetn = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #0.3;
    forever #(hclk_period / 2) hclk = ~hclk;
  end

  // PORTS
  logic        mesh_req_valid = 0;
  logic        mesh_req_ready;
  logic        mesh_req_remote_ready;
  logic [95:0] mesh_req_data = 0;
  logic        mesh_cpl_valid;
  logic        mesh_cpl_ready = 0;
  logic [79:0] mesh_cpl_data;
  logic        ch_rd_valid [CHANNELS];
  logic        ch_rd_ready [CHANNELS];
  logic [41:0] ch_rd_data [CHANNELS];
  logic        ch_dw_valid [CHANNELS];
  logic        ch_dw_ready [CHANNELS];
  logic [37:0] ch_dw_data [CHANNELS];
  logic        ch_dir_valid [CHANNELS];
  logic        ch_dir_ready [CHANNELS];
  logic [42:0] ch_dir_data [CHANNELS];
  logic        link_snp_valid;
  logic [45:0] link_snp_data;
  logic        link_snp_credit = 0;
  logic        link_rsp_valid = 0;
  logic [8:0]  link_rsp_data = 0;
  logic        link_rsp_credit;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [16:0] scan_out;

  initial begin
    foreach (ch_rd_ready[channel]) begin
      ch_rd_ready[channel] = 0;
      ch_dw_ready[channel] = 0;
      ch_dir_valid[channel] = 0;
      ch_dir_data[channel] = 0;
    end
  end

  // One slave on the bus, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  dcp_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .mesh_req_valid  (mesh_req_valid),
    .mesh_req_ready  (mesh_req_ready),
    .mesh_req_remote_ready(mesh_req_remote_ready),
    .mesh_req_data   (mesh_req_data),
    .mesh_cpl_valid  (mesh_cpl_valid),
    .mesh_cpl_ready  (mesh_cpl_ready),
    .mesh_cpl_data   (mesh_cpl_data),
    .ch0_rd_valid    (ch_rd_valid[0]),
    .ch0_rd_ready    (ch_rd_ready[0]),
    .ch0_rd_data     (ch_rd_data[0]),
    .ch0_dw_valid    (ch_dw_valid[0]),
    .ch0_dw_ready    (ch_dw_ready[0]),
    .ch0_dw_data     (ch_dw_data[0]),
    .ch0_dir_valid   (ch_dir_valid[0]),
    .ch0_dir_ready   (ch_dir_ready[0]),
    .ch0_dir_data    (ch_dir_data[0]),
    .ch1_rd_valid    (ch_rd_valid[1]),
    .ch1_rd_ready    (ch_rd_ready[1]),
    .ch1_rd_data     (ch_rd_data[1]),
    .ch1_dw_valid    (ch_dw_valid[1]),
    .ch1_dw_ready    (ch_dw_ready[1]),
    .ch1_dw_data     (ch_dw_data[1]),
    .ch1_dir_valid   (ch_dir_valid[1]),
    .ch1_dir_ready   (ch_dir_ready[1]),
    .ch1_dir_data    (ch_dir_data[1]),
    .ch2_rd_valid    (ch_rd_valid[2]),
    .ch2_rd_ready    (ch_rd_ready[2]),
    .ch2_rd_data     (ch_rd_data[2]),
    .ch2_dw_valid    (ch_dw_valid[2]),
    .ch2_dw_ready    (ch_dw_ready[2]),
    .ch2_dw_data     (ch_dw_data[2]),
    .ch2_dir_valid   (ch_dir_valid[2]),
    .ch2_dir_ready   (ch_dir_ready[2]),
    .ch2_dir_data    (ch_dir_data[2]),
    .ch3_rd_valid    (ch_rd_valid[3]),
    .ch3_rd_ready    (ch_rd_ready[3]),
    .ch3_rd_data     (ch_rd_data[3]),
    .ch3_dw_valid    (ch_dw_valid[3]),
    .ch3_dw_ready    (ch_dw_ready[3]),
    .ch3_dw_data     (ch_dw_data[3]),
    .ch3_dir_valid   (ch_dir_valid[3]),
    .ch3_dir_ready   (ch_dir_ready[3]),
    .ch3_dir_data    (ch_dir_data[3]),
    .link_snp_valid  (link_snp_valid),
    .link_snp_data   (link_snp_data),
    .link_snp_credit (link_snp_credit),
    .link_rsp_valid  (link_rsp_valid),
    .link_rsp_data   (link_rsp_data),
    .link_rsp_credit (link_rsp_credit),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (17'h0),
    .scan_out        (scan_out)
  );

  dcp_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // MODELS
  world lines;
  scoreboard board;
  channel_model channels[CHANNELS];
  peer_model peer;
  mesh_model mesh;
  event tick;

  // MAIN LOOP STATE
  bit reset_seen = 0;                  // nothing is judged before the first rst_n
  bit in_reset = 0;
  int low_edges = 0;
  int quiet_edges = 0;                 // edges after rst_n rises that the block may ignore
  bit prev_cpl_held = 0;
  bit [79:0] prev_cpl_data = 0;
  bit prev_rd_held [CHANNELS];
  bit [41:0] prev_rd_data [CHANNELS];
  bit prev_dw_held [CHANNELS];
  bit [37:0] prev_dw_data [CHANNELS];
  longint last_dw_valid = 0;
  longint max_cycles = 40000;
  int stall_limit = 4000;
  bit another_test = 0;                // a second test follows in this run
  snoop_rec driven_response = null;
  bit driven_credit = 0;

  // SAMPLED PORTS
  bit s_req_ready;
  bit s_req_remote_ready;
  bit s_cpl_valid;
  bit [79:0] s_cpl_data;
  bit s_rd_valid [CHANNELS];
  bit [41:0] s_rd_data [CHANNELS];
  bit s_dw_valid [CHANNELS];
  bit [37:0] s_dw_data [CHANNELS];
  bit s_dir_ready [CHANNELS];
  bit s_snp_valid;
  bit [45:0] s_snp_data;
  bit s_rsp_credit;

  initial begin
    foreach (prev_rd_held[channel]) begin
      prev_rd_held[channel] = 0;
      prev_rd_data[channel] = 0;
      prev_dw_held[channel] = 0;
      prev_dw_data[channel] = 0;
    end
    lines = new();
    board = new(lines);
    foreach (channels[channel])
      channels[channel] = new(channel, lines, board);
    peer = new(lines, board);
    mesh = new(lines, board, peer);
  end

  function automatic void sample();
    s_req_ready = mesh_req_ready;
    s_req_remote_ready = mesh_req_remote_ready;
    s_cpl_valid = mesh_cpl_valid;
    s_cpl_data = mesh_cpl_data;
    foreach (s_rd_valid[channel]) begin
      s_rd_valid[channel] = ch_rd_valid[channel];
      s_rd_data[channel] = ch_rd_data[channel];
      s_dw_valid[channel] = ch_dw_valid[channel];
      s_dw_data[channel] = ch_dw_data[channel];
      s_dir_ready[channel] = ch_dir_ready[channel];
    end
    s_snp_valid = link_snp_valid;
    s_snp_data = link_snp_data;
    s_rsp_credit = link_rsp_credit;
  endfunction

  function automatic void expect_silent(string when);
    bit any;
    any = s_req_ready || s_req_remote_ready || s_cpl_valid || s_snp_valid || s_rsp_credit;
    foreach (s_rd_valid[channel])
      any = any || s_rd_valid[channel] || s_dw_valid[channel] || s_dir_ready[channel];
    if (any)
      fail($sformatf("ready, valid or credit output is 1 %s (req_ready %0d req_remote_ready %0d cpl_valid %0d snp_valid %0d rsp_credit %0d)",
                     when, s_req_ready, s_req_remote_ready, s_cpl_valid, s_snp_valid, s_rsp_credit));
  endfunction

  function automatic void reset_models();
    board.reset();
    foreach (channels[channel])
      channels[channel].reset();
    peer.reset();
    mesh.reset();
    driven_response = null;
    driven_credit = 0;
    prev_cpl_held = 0;
    foreach (prev_rd_held[channel]) begin
      prev_rd_held[channel] = 0;
      prev_dw_held[channel] = 0;
    end
  endfunction

  // Valid outputs hold their word until taken.
  function automatic void check_held();
    if (prev_cpl_held && (!s_cpl_valid || s_cpl_data != prev_cpl_data))
      fail("mesh_cpl_valid dropped or its data changed before mesh_cpl_ready");
    foreach (s_rd_valid[channel]) begin
      if (prev_rd_held[channel] && (!s_rd_valid[channel] || s_rd_data[channel] != prev_rd_data[channel]))
        fail($sformatf("ch%0d_rd_valid dropped or its data changed before ch%0d_rd_ready", channel, channel));
      if (prev_dw_held[channel] && (!s_dw_valid[channel] || s_dw_data[channel] != prev_dw_data[channel]))
        fail($sformatf("ch%0d_dw_valid dropped or its data changed before ch%0d_dw_ready", channel, channel));
    end
  endfunction

  function automatic void handshakes();
    request_rec request;
    snoop_rec snoop;
    bit cpl_taken;
    bit req_taken;

    // a request is taken by the ready of its class
    req_taken = mesh_req_valid && (is_remote_class(mesh_req_data[95:93]) ? s_req_remote_ready : s_req_ready);

    // directory writes ahead of reads of the same cycle
    if (trace) begin
      foreach (s_rd_valid[channel]) begin
        if (s_rd_valid[channel] && ch_rd_ready[channel])
          note($sformatf("TRACE ch%0d rd %h", channel, s_rd_data[channel]));
        if (s_dw_valid[channel] && ch_dw_ready[channel])
          note($sformatf("TRACE ch%0d dw %h", channel, s_dw_data[channel]));
        if (ch_dir_valid[channel] && s_dir_ready[channel])
          note($sformatf("TRACE ch%0d dir %h", channel, ch_dir_data[channel]));
      end
      if (req_taken)
        note($sformatf("TRACE req %h", mesh_req_data));
      if (s_snp_valid)
        note($sformatf("TRACE snp %h", s_snp_data));
      if (driven_response != null)
        note($sformatf("TRACE rsp %h", link_rsp_data));
      if (s_cpl_valid && mesh_cpl_ready)
        note($sformatf("TRACE cpl %h", s_cpl_data));
    end
    foreach (s_dw_valid[channel])
      if (s_dw_valid[channel] && ch_dw_ready[channel]) begin
        board.dir_write_accepted(channel, s_dw_data[channel]);
        channels[channel].write(s_dw_data[channel]);
      end
    foreach (s_rd_valid[channel]) begin
      if (s_rd_valid[channel])
        board.read_valid_seen(channel, s_rd_data[channel]);
      if (s_rd_valid[channel] && ch_rd_ready[channel]) begin
        void'(board.read_accepted(channel, s_rd_data[channel]));
        channels[channel].read(s_rd_data[channel]);
      end
    end
    foreach (s_dir_ready[channel])
      if (ch_dir_valid[channel] && s_dir_ready[channel])
        channels[channel].returned();

    if (req_taken)
      void'(mesh.accepted());
    if (trace && mesh_req_valid && !req_taken)
      refused_report();

    if (s_snp_valid) begin
      snoop = board.snoop_sent(s_snp_data);
      peer.snoop_sent(snoop);
    end
    if (driven_response != null)
      board.response_delivered(driven_response);
    if (s_rsp_credit)
      peer.response_credit_returned();
    if (driven_credit)
      board.snoop_credit_returned();

    cpl_taken = s_cpl_valid && mesh_cpl_ready;
    if (cpl_taken) begin
      request = board.completion_accepted(s_cpl_data);
      mesh.completed(request);
    end

    prev_cpl_held = s_cpl_valid && !mesh_cpl_ready;
    prev_cpl_data = s_cpl_data;
    foreach (s_rd_valid[channel]) begin
      prev_rd_held[channel] = s_rd_valid[channel] && !ch_rd_ready[channel];
      prev_rd_data[channel] = s_rd_data[channel];
      prev_dw_held[channel] = s_dw_valid[channel] && !ch_dw_ready[channel];
      prev_dw_data[channel] = s_dw_data[channel];
      if (s_dw_valid[channel])
        last_dw_valid = cycle;
    end
  endfunction

  // Resources in use when the mesh is refused, to see what limits the rate.
  function automatic void refused_report();
    int tags[CHANNELS];
    int snoops_out;
    foreach (tags[channel])
      tags[channel] = 0;
    foreach (board.tag_owner[channel, tag])
      if (board.tag_owner[channel][tag] != null &&
          (!board.tag_owner[channel][tag].done || board.tag_owner[channel][tag].read_out))
        tags[channel]++;
    snoops_out = 0;
    foreach (board.snoops[index])
      if (!board.snoops[index].delivered)
        snoops_out++;
    note($sformatf("REFUSED next ch%0d, tags in use %0d %0d %0d %0d, snoops out %0d, link credits %0d, outstanding %0d",
                   channel_of(mesh.current.line), tags[0], tags[1], tags[2], tags[3], snoops_out,
                   board.block_snoop_credits, board.outstanding.size()));
  endfunction

  function automatic void drive();
    foreach (channels[channel]) begin
      channels[channel].step();
      ch_rd_ready[channel] = channels[channel].rd_ready;
      ch_dw_ready[channel] = channels[channel].dw_ready;
      ch_dir_valid[channel] = channels[channel].dir_valid;
      ch_dir_data[channel] = channels[channel].dir_data;
    end
    peer.step();
    link_rsp_valid = peer.response_valid;
    link_rsp_data = peer.response_data;
    link_snp_credit = peer.credit_pulse;
    driven_response = peer.response_snoop;
    driven_credit = peer.credit_pulse && !peer.credit_junk;
    mesh.local_ready = mesh_req_ready;
    mesh.remote_ready = mesh_req_remote_ready;
    mesh.step();
    mesh_req_valid = mesh.request_valid;
    mesh_req_data = mesh.request_data;
    mesh_cpl_ready = mesh.cpl_ready;
  endfunction

  // MAIN LOOP
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      sample();
      if (!reset_seen && rst_n) begin
        // outputs before the first reset are not judged
      end else if (!rst_n) begin
        reset_seen = 1;
        if (!in_reset) begin
          in_reset = 1;
          low_edges = 0;
          reset_models();
        end
        low_edges++;
        if (low_edges >= 2)
          expect_silent("while rst_n is low");
        driven_response = null;
        driven_credit = 0;
      end else if (in_reset || quiet_edges > 0) begin
        if (in_reset) begin
          in_reset = 0;
          quiet_edges = 2;
          board.last_progress = cycle;
        end
        expect_silent("in the two cycles after rst_n rises");
        quiet_edges--;
        driven_response = null;
        driven_credit = 0;
      end else begin
        check_held();
        handshakes();
      end

      // watchdogs
      if (cycle > max_cycles && !finishing) begin
        fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
        finish_run();
      end
      if (board.outstanding.size() > 0 && cycle - board.last_progress > stall_limit && !finishing) begin
        foreach (board.outstanding[key]) begin
          fail($sformatf("watchdog: no progress for %0d cycles, waiting on %s", stall_limit,
                         board.outstanding[key].text()));
          break;
        end
        finish_run();
      end

      #(drive_delay);
      drive();
      -> tick;
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  function automatic bit quiet();
    bit any;
    any = mesh.busy() || !board.idle() || peer.busy() || s_cpl_valid || s_snp_valid;
    foreach (channels[channel])
      any = any || channels[channel].busy() || s_rd_valid[channel];
    return !any && cycle - last_dw_valid > 40;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int calm;
    longint start;
    calm = 0;
    start = cycle;
    while (calm < 8) begin
      @(tick);
      calm = quiet() ? calm + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("the block did not go idle within %0d cycles (%0d requests outstanding)", limit,
                       board.outstanding.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_done(request_rec request, int limit = 5000);
    longint start;
    start = cycle;
    while (!request.done) begin
      @(tick);
      if (cycle - start > limit) begin
        fail($sformatf("no completion within %0d cycles for %s", limit, request.text()));
        finish_run();
      end
    end
  endtask

  // Asserts rst_n at a point inside a clk cycle, not on an edge.
  task automatic assert_rst_n();
    @(tick);
    #(clk_period * (0.2 + 0.5 * $urandom_range(100) / 100.0));
    rst_n = 0;
  endtask

  task automatic release_rst_n();
    @(tick);
    #(clk_period * (0.2 + 0.5 * $urandom_range(100) / 100.0));
    rst_n = 1;
  endtask

  task automatic assert_hresetn();
    @(posedge hclk);
    #(hclk_period * (0.2 + 0.5 * $urandom_range(100) / 100.0));
    hresetn = 0;
  endtask

  task automatic release_hresetn();
    @(posedge hclk);
    #(hclk_period * (0.2 + 0.5 * $urandom_range(100) / 100.0));
    hresetn = 1;
  endtask

  // Power-up: both resets, register reset values, then the directory walk.
  task automatic start(int walk = 320);
    wait_cycles(6);
    release_hresetn();
    wait_cycles(2);
    release_rst_n();
    wait_cycles(8);
    ahb.monitor_on = 1;
    ahb.expect_read(REG_ID, ID_VALUE, "ID");
    ahb.expect_read(REG_CTRL, 32'h1, "CTRL");
    ahb.expect_read(REG_ECC_INJECT, 32'h0, "ECC_INJECT");
    ahb.expect_read(REG_STATUS, 32'h0, "STATUS");
    ahb.expect_read(REG_CNT_REQUESTS, 32'h0, "CNT_REQUESTS");
    wait_cycles(walk);
  endtask

  // Writes CTRL and tells the scoreboard when prediction changes.
  task automatic set_predict(bit enable);
    ahb.expect_write(REG_CTRL, {31'h0, enable}, "CTRL");
    board.predict_enable = enable;
    board.t_predict_change = cycle;
  endtask

  task automatic check_counter(bit [11:0] address, longint expected, string name);
    bit [31:0] data;
    int response;
    ahb.read(address, data, response);
    if (response != 0 || data != 32'(expected))
      fail($sformatf("%s reads %0d (response %0d), the testbench counted %0d", name, data, response, expected));
  endtask

  task automatic check_counter_range(bit [11:0] address, longint low, longint high, string name);
    bit [31:0] data;
    int response;
    ahb.read(address, data, response);
    if (response != 0 || data < 32'(low) || data > 32'(high))
      fail($sformatf("%s reads %0d (response %0d), expected %0d to %0d", name, data, response, low, high));
  endtask

  longint ecc_corrected_min = 0;
  longint ecc_corrected_max = 0;
  longint ecc_uncorrectable_min = 0;
  longint ecc_uncorrectable_max = 0;

  task automatic check_counters();
    check_counter(REG_CNT_REQUESTS, board.count_requests, "CNT_REQUESTS");
    check_counter(REG_CNT_PREDICTED, board.count_predicted, "CNT_PREDICTED");
    check_counter(REG_CNT_REPLAYS, board.count_replays, "CNT_REPLAYS");
    check_counter(REG_CNT_REISSUES, board.count_reissues, "CNT_REISSUES");
    check_counter(REG_CNT_SNOOPS, board.count_snoops, "CNT_SNOOPS");
    check_counter(REG_CNT_DIR_WRITES, board.count_dir_writes, "CNT_DIR_WRITES");
    check_counter_range(REG_CNT_ECC_CORRECTED, ecc_corrected_min, ecc_corrected_max, "CNT_ECC_CORRECTED");
    check_counter_range(REG_CNT_ECC_UNCORRECTABLE, ecc_uncorrectable_min, ecc_uncorrectable_max,
                        "CNT_ECC_UNCORRECTABLE");
  endtask

  function automatic void finish_run();
    finishing = 1;
    error_summary();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  // Drains the block and runs the closing checks. The run ends after its last test.
  task automatic close_run();
    mesh.generate_on = 0;
    wait_idle();
    foreach (channels[channel])
      channels[channel].apply_writes(1);
    board.closing_check();
    board.directory_check();
    if (peer.response_credits != RESPONSE_CREDITS)
      fail($sformatf("the link partner holds %0d of %0d response credits with the block idle", peer.response_credits,
                     RESPONSE_CREDITS));
    check_counters();
    note($sformatf("%0d requests, %0d completions, %0d predicted, %0d replays, %0d reissues, %0d snoops, %0d directory writes",
                   board.count_requests, board.count_completions, board.count_predicted, board.count_replays,
                   board.count_reissues, board.count_snoops, board.count_dir_writes));
    if (!another_test)
      finish_run();
  endtask

  // Both resets again, so that the next test of the run starts as from power-up.
  task automatic restart();
    assert_hresetn();
    assert_rst_n();
    board.predict_enable = 1;
    wait_cycles(4);
  endtask

  // One read teaches the directory cache a line's state. A line not seen before starts as I.
  task automatic warm(line_t line);
    if (!lines.lines.exists(line))
      lines.preset(line, DIR_I, PEER_I);
    void'(mesh.push(RD_SHARED, line));
  endtask

  // Waits until the snoop of a read has been answered to the block.
  task automatic wait_answered(request_rec request);
    bit answered;
    answered = 0;
    while (!answered) begin
      @(tick);
      foreach (board.snoops[index])
        if (board.snoops[index].line == request.line && board.snoops[index].t_sent > request.t_accept &&
            board.snoops[index].delivered)
          answered = 1;
    end
  endtask

  // The other socket writes the line back once the read's DRAM read has been taken, and its
  // RMT_WRITEBACK is offered only after the read's snoop has been answered without data.
  task automatic overtaken_writeback(request_rec read);
    request_rec writeback;
    while (read.reads == 0)
      @(tick);
    writeback = mesh.make(RMT_WRITEBACK, read.line, 1);
    wait_answered(read);
    mesh.offer(writeback);
  endtask

  // A read of a line cached as I with nothing in flight must be predicted.
  task automatic check_prediction(line_t line, bit expected);
    request_rec request;
    wait_idle();
    request = mesh.push(RD_SHARED, line);
    request.expect_predicted = expected;
    wait_idle();
  endtask

  // TRAFFIC SETTINGS
  task automatic traffic_defaults();
    lines.init_shared = 15;
    lines.init_owned = 10;
    lines.init_stale = 15;
    lines.init_reserved = 3;
    foreach (channels[channel]) begin
      channels[channel].delay_min = 30;
      channels[channel].delay_max = 60;
    end
    mesh.rate_pct = 100;
    mesh.local_own_pct = 30;
    mesh.remote_pct = 25;
    mesh.remote_own_pct = 50;
    mesh.reserved_pct = 1;
    mesh.region_tags = 8;
    mesh.region_sets = 32;
  endtask

  // RUNS

  task automatic run_workload();
    longint window;
    longint writes_before[CHANNELS];
    longint fills_before[CHANNELS];
    real rate;
    real writes;
    real fills;
    traffic_defaults();
    lines.init_shared = 25;
    lines.init_owned = 20;
    lines.init_stale = 45;
    lines.init_reserved = 5;
    foreach (channels[channel]) begin
      channels[channel].delay_min = 30;
      channels[channel].delay_max = 60;
    end
    peer.answer_min = 30;
    peer.answer_max = 60;
    peer.send_min = 1;
    peer.send_max = 6;
    mesh.remote_pct = 35;
    start();
    mesh.generate_on = 1;
    wait_cycles(600);
    window = 6000;
    // the next drive is for edge cycle + 2
    mesh.window_start = cycle + 2;
    mesh.window_end = cycle + 2 + window;
    foreach (writes_before[channel]) begin
      writes_before[channel] = board.dir_writes_per_channel[channel];
      fills_before[channel] = board.fills_per_channel[channel];
    end
    wait_cycles(int'(window) + 3);
    rate = real'(mesh.window_accepted) / real'(window);
    writes = 0;
    fills = 0;
    foreach (writes_before[channel]) begin
      writes += real'(board.dir_writes_per_channel[channel] - writes_before[channel]);
      fills += real'(board.fills_per_channel[channel] - fills_before[channel]);
    end
    note($sformatf("window of %0d cycles: %0d requests offered, %0d accepted", window, mesh.window_offered,
                   mesh.window_accepted));
    note($sformatf("per slice-cycle: %.3f directory writes on chN_dw_, about %.3f fills of unknown lines",
                   writes / real'(window) / 4.0, fills / real'(window) / 4.0));
    if (mesh.window_offered != window)
      fail($sformatf("the mesh offered requests in %0d of %0d window cycles", mesh.window_offered, window));
    $display("FIGURE requests_per_cycle %.4f", rate);
    close_run();
  endtask

  task automatic run_latency();
    request_rec request;
    line_t base;
    foreach (channels[channel]) begin
      channels[channel].delay_min = 20;
      channels[channel].delay_max = 30;
    end
    start();

    // warm two lines of one region per channel
    for (int channel = 0; channel < CHANNELS; channel++) begin
      base = make_line(24'h1A0, 8'(9 + channel), channel, 0);
      warm(base);
      warm(base + 1);
    end
    wait_idle();

    // uncontended probes, one at a time
    for (int channel = 0; channel < CHANNELS; channel++) begin
      base = make_line(24'h1A0, 8'(9 + channel), channel, 0);
      request = mesh.push(RD_SHARED, base);
      request.probe = 1;
      request.expect_predicted = 1;
      wait_idle();
      request = mesh.push(RD_OWN, base + 5);
      request.probe = 1;
      request.expect_predicted = 0;
      wait_idle();
      request = mesh.push(RMT_RD_SHARED, base + 1);
      request.probe = 1;
      wait_idle();
      request = mesh.push(RD_SHARED, base + 1);
      request.probe = 1;
      request.expect_predicted = 0;
      wait_idle();
      request = mesh.push(RD_OWN, base);
      request.probe = 1;
      request.expect_predicted = 1;
      wait_idle();
    end
    foreach (board.probes[index])
      if (board.probes[index].t_probe < 0)
        fail($sformatf("no read command seen for latency probe %s", board.probes[index].text()));
    $display("FIGURE hit_latency_cycles %0d", board.latency_max);
    close_run();
  endtask

  // Three lines change while chN_dw_ready is 0, and the third changes again behind the two front
  // entries, so it must merge. Reserved opcodes pass the decide stage in between and change nothing.
  // Every write then carries its own line and newest state, in update order. The two warming reads
  // and the three lines move the queue on by five entries a round, so over the 16 rounds the merged
  // and waiting entries take every place in it.
  task automatic held_queue_rounds();
    line_t held[CHANNELS][3];
    request_rec group[$];
    int first_write[CHANNELS];
    bit [37:0] expected[3];
    int written;
    for (int round = 0; round < 16; round++) begin
      foreach (held[channel, index])
        held[channel][index] = make_line(spread_tag(400 + round), spread_set(90 + channel), channel, index);
      foreach (held[channel]) begin
        warm(held[channel][0]);
        warm(make_line(spread_tag(600 + round), spread_set(130 + channel), channel, 0));
      end
      wait_idle();

      // the first reads leave lines 1 and 2 unknown, so each RMT_RD_OWN below changes its line
      foreach (channels[channel]) begin
        channels[channel].dw_hold = 1;
        first_write[channel] = board.dir_write_data[channel].size();
      end
      group.delete();
      for (int index = 0; index < 3; index++)
        foreach (held[channel])
          group.push_back(mesh.push(RMT_RD_OWN, held[channel][index]));
      wait_all(group, 600, $sformatf("round %0d: RMT_RD_OWN of three lines per slice with chN_dw_ready at 0", round));

      group.delete();
      foreach (held[channel]) begin
        group.push_back(mesh.push(3'd5, held[channel][0]));
        group.push_back(mesh.push(RMT_WRITEBACK, held[channel][2]));
        group.push_back(mesh.push(3'd6, held[channel][1]));
      end
      wait_all(group, 600, $sformatf("round %0d: changes behind a held writeback queue", round));
      foreach (channels[channel])
        channels[channel].dw_hold = 0;
      wait_idle();

      // line 0 A, line 1 A, line 2 merged to I
      foreach (held[channel]) begin
        expected[0] = {DIR_A, channel_line(held[channel][0])};
        expected[1] = {DIR_A, channel_line(held[channel][1])};
        expected[2] = {DIR_I, channel_line(held[channel][2])};
        written = board.dir_write_data[channel].size() - first_write[channel];
        if (written != 3) begin
          fail($sformatf("round %0d: ch%0d wrote %0d directory updates for three held lines, one changed twice",
                         round, channel, written));
          continue;
        end
        for (int index = 0; index < 3; index++)
          if (board.dir_write_data[channel][first_write[channel] + index] != expected[index])
            fail($sformatf("round %0d: ch%0d directory write %0d is %h, expected %h", round, channel, index,
                           board.dir_write_data[channel][first_write[channel] + index], expected[index]));
      end
    end
  endtask

  // An update of the line behind the one shown on chN_dw_ takes a new entry. The two warming reads
  // and the three updates move the head by five entries a round, so the line behind it meets every
  // queue entry within the 16 rounds.
  task automatic behind_head_rounds();
    line_t held[CHANNELS][2];
    request_rec group[$];
    int first_write[CHANNELS];
    bit [37:0] expected[3];
    int written;
    for (int round = 0; round < 16; round++) begin
      foreach (held[channel, index])
        held[channel][index] = make_line(spread_tag(500 + round), spread_set(110 + channel), channel, index);
      foreach (held[channel]) begin
        warm(held[channel][0]);
        warm(make_line(spread_tag(700 + round), spread_set(140 + channel), channel, 0));
      end
      wait_idle();

      foreach (channels[channel]) begin
        channels[channel].dw_hold = 1;
        first_write[channel] = board.dir_write_data[channel].size();
      end
      group.delete();
      for (int index = 0; index < 2; index++)
        foreach (held[channel])
          group.push_back(mesh.push(RMT_RD_OWN, held[channel][index]));
      wait_all(group, 600, $sformatf("round %0d: RMT_RD_OWN of two lines per slice with chN_dw_ready at 0", round));

      group.delete();
      foreach (held[channel])
        group.push_back(mesh.push(RMT_WRITEBACK, held[channel][1]));
      wait_all(group, 600, $sformatf("round %0d: RMT_WRITEBACK of the line behind the head", round));
      foreach (channels[channel])
        channels[channel].dw_hold = 0;
      wait_idle();

      // line 0 A, line 1 A and then I in an entry of its own
      foreach (held[channel]) begin
        expected[0] = {DIR_A, channel_line(held[channel][0])};
        expected[1] = {DIR_A, channel_line(held[channel][1])};
        expected[2] = {DIR_I, channel_line(held[channel][1])};
        written = board.dir_write_data[channel].size() - first_write[channel];
        if (written != 3) begin
          fail($sformatf("round %0d: ch%0d wrote %0d directory updates for an update behind the head, expected 3",
                         round, channel, written));
          continue;
        end
        for (int index = 0; index < 3; index++)
          if (board.dir_write_data[channel][first_write[channel] + index] != expected[index])
            fail($sformatf("round %0d: ch%0d directory write %0d behind the head is %h, expected %h", round,
                           channel, index, board.dir_write_data[channel][first_write[channel] + index],
                           expected[index]));
      end
    end
  endtask

  task automatic run_dirwrite();
    real worst;
    real mean;
    int count;
    longint first;
    longint last;
    line_t base;
    worst = 0;
    foreach (channels[channel]) begin
      channels[channel].delay_min = 20;
      channels[channel].delay_max = 30;
    end
    start();
    for (int slice = 0; slice < CHANNELS; slice++) begin
      for (int region = 0; region < 3; region++)
        warm(make_line(24'h2B0 + 24'(region), 8'(40 + slice), slice, 0));
      wait_idle();
      for (int phase = 0; phase < 2; phase++) begin
        board.dir_write_times[slice].delete();
        for (int region = 0; region < 3; region++)
          for (int offset = 0; offset < 16; offset++)
            void'(mesh.push(phase == 0 ? RMT_RD_OWN : RMT_WRITEBACK,
                            make_line(24'h2B0 + 24'(region), 8'(40 + slice), slice, offset)));
        wait_idle();
        count = board.dir_write_times[slice].size();
        if (count < 40) begin
          fail($sformatf("slice %0d wrote only %0d directory updates for 48 state changes", slice, count));
          continue;
        end
        first = board.dir_write_times[slice][0];
        last = board.dir_write_times[slice][count - 1];
        mean = real'(last - first) / real'(count - 1);
        note($sformatf("slice %0d %s: %0d directory writes, mean interval %.3f cycles", slice,
                       op_name(phase == 0 ? RMT_RD_OWN : RMT_WRITEBACK), count, mean));
        if (mean > worst)
          worst = mean;
      end
    end
    held_queue_rounds();
    behind_head_rounds();
    $display("FIGURE dir_write_interval_cycles %.3f", worst);
    close_run();
  endtask

  task automatic run_reset_ctrl();
    bit [31:0] data;
    int response;
    line_t line;
    traffic_defaults();
    mesh.rate_pct = 60;
    start();
    set_predict(0);
    mesh.generate_on = 1;
    wait_cycles(700);

    // rst_n while a counter read waits on its handshake
    fork
      begin
        ahb.read(REG_CNT_SNOOPS, data, response);
        if (response != 0 && response != 1)
          fail($sformatf("AHB read across the rst_n assertion ended with response %0d", response));
      end
      begin
        wait_cycles(2);
        assert_rst_n();
      end
    join
    mesh.generate_on = 0;
    wait_cycles(12);

    // controller registers answer ERROR at once, fabric registers keep working
    ahb.expect_error_at_once(REG_CNT_REQUESTS, 0, "read of CNT_REQUESTS");
    ahb.expect_error_at_once(REG_CNT_DIR_WRITES, 0, "read of CNT_DIR_WRITES");
    ahb.expect_read(REG_STATUS, 32'h1, "STATUS in rst_n");
    ahb.expect_read(REG_ID, ID_VALUE, "ID in rst_n");
    ahb.expect_read(REG_CTRL, 32'h0, "CTRL in rst_n");
    ahb.expect_write(REG_CTRL, 32'h0, "CTRL in rst_n");
    wait_cycles(20);

    // a request, a stale response, a stale credit and an AHB read in the first cycle after
    line = make_line(24'h3C0, 8'd77, 2, 3);
    void'(mesh.push(RD_SHARED, line));
    release_rst_n();
    peer.junk_response = 1;
    peer.junk_credit = 1;
    fork
      begin
        ahb.read(REG_CNT_REQUESTS, data, response);
        if (response == 1)
          note("first AHB read after rst_n answered ERROR while the reset was still seen");
        else if (response != 0 || data > 32'(board.count_requests))
          fail($sformatf("first AHB read after rst_n gave %0d (response %0d)", data, response));
      end
      begin
        mesh.generate_on = 1;
        peer.hold_credits = 1;
        wait_cycles(400);
        peer.hold_credits = 0;
      end
    join
    wait_cycles(400);
    mesh.generate_on = 0;

    // CTRL kept its 0 through the reset, so nothing may be predicted until it is written again
    wait_idle();
    ahb.expect_read(REG_STATUS, 32'h0, "STATUS after rst_n");
    line = make_line(24'h3C1, 8'd78, 1, 0);
    warm(line);
    check_prediction(line, 0);
    set_predict(1);
    wait_cycles(40);
    check_prediction(line, 1);
    mesh.generate_on = 1;
    wait_cycles(400);
    close_run();
  endtask

  task automatic run_reset_fabric();
    bit [31:0] data;
    int response;
    longint low;
    line_t line;
    traffic_defaults();
    mesh.rate_pct = 60;
    start();
    set_predict(0);
    mesh.generate_on = 1;
    wait_cycles(500);

    // hresetn in the middle of a counter handshake
    fork
      begin
        ahb.read(REG_CNT_REQUESTS, data, response);
        if (response != -1 && response != 0)
          fail($sformatf("AHB read cut by hresetn ended with response %0d", response));
      end
      begin
        repeat (3) @(posedge hclk);
        assert_hresetn();
      end
    join
    repeat (6) @(posedge hclk);

    // access in the first cycle after hresetn
    // The slave leaves reset at the second hclk edge after hresetn rises, so the
    // address phase is put on the bus after that edge.
    low = board.count_requests;
    fork
      release_hresetn();
      begin
        @(posedge hresetn);
        // CTRL is back at its reset value and reaches the controller by the reload.
        board.predict_enable = 1;
        board.t_predict_change = cycle;
        @(posedge hclk);
        ahb.read(REG_CNT_REQUESTS, data, response);
        if (response != 0 || data < 32'(low) || data > 32'(board.count_requests))
          fail($sformatf("first AHB read after hresetn gave %0d (response %0d), expected %0d to %0d",
                         data, response, low, board.count_requests));
      end
    join
    ahb.expect_read(REG_CTRL, 32'h1, "CTRL after hresetn");
    ahb.expect_read(REG_ECC_INJECT, 32'h0, "ECC_INJECT after hresetn");
    ahb.expect_read(REG_STATUS, 32'h0, "STATUS after hresetn");
    board.predict_enable = 1;
    board.t_predict_change = cycle;
    wait_cycles(300);
    mesh.generate_on = 0;

    // CTRL came back as 1, and the controller must have loaded it
    line = make_line(24'h3D0, 8'd91, 3, 0);
    warm(line);
    check_prediction(line, 1);

    // hresetn again, this time idle, and a write in the first cycle after
    assert_hresetn();
    repeat (4) @(posedge hclk);
    fork
      release_hresetn();
      begin
        @(posedge hresetn);
        @(posedge hclk);
        ahb.expect_write(REG_CTRL, 32'h0, "CTRL in the first cycle after hresetn");
      end
    join
    board.predict_enable = 0;
    board.t_predict_change = cycle;
    wait_cycles(60);
    check_prediction(line, 0);
    mesh.generate_on = 1;
    wait_cycles(300);
    close_run();
  endtask

  // Forty-eight reads of this socket of one line, then the other socket's RMT_RD_SHARED of it. That
  // socket made its read before the first snoop reached it, so its link holds every snoop of the
  // line until the read's data has arrived. The local reads take every read tag but the last and
  // fill the slice's and the distributor's queues, so the remote read must pass them to end the wait.
  task automatic remote_behind_local();
    line_t line;
    request_rec group[$];
    line = make_line(spread_tag(500), spread_set(70), 2, 3);
    lines.preset(line, DIR_I, PEER_I);
    for (int index = 0; index < 48; index++)
      group.push_back(mesh.push(index % 2 == 0 ? RD_SHARED : RD_OWN, line));
    group.push_back(mesh.push(RMT_RD_SHARED, line));
    wait_all(group, 2000, "48 reads of one line of this socket and the other socket's RMT_RD_SHARED behind them");
    if (error_count > 0)
      finish_run();
  endtask

  // The other socket's queue in the distributor keeps arrival order, so its request to channel 2
  // can wait behind one to channel 0 that has no slice credit. A read of this socket to channel 2
  // that comes later must still leave after it. Channel 0 refuses reads while a run of this
  // socket's reads takes its credits, and the run's length is swept because the credits left
  // depend on how many reads the slice takes before it stalls.
  task automatic remote_across_channels();
    line_t line;
    for (int run = 4; run <= 20; run++) begin
      channels[0].rd_hold = 1;
      for (int index = 0; index < run + 4; index++) begin
        line = make_line(spread_tag(600 + run), spread_set(index), index < run + 2 ? 0 : 2, index % 16);
        lines.preset(line, DIR_I, PEER_I);
        if (index < run)
          void'(mesh.push(RD_SHARED, line));
        else if (index < run + 3)
          void'(mesh.push(RMT_RD_SHARED, line));
        else
          void'(mesh.push(RD_SHARED, line));
      end
      wait_cycles(60);
      channels[0].rd_hold = 0;
      wait_idle();
    end
  endtask

  task automatic run_remote_behind_local();
    start();
    remote_behind_local();
    close_run();
  endtask

  task automatic run_conflicts();
    request_rec first;
    request_rec second;
    request_rec remote;
    line_t line;
    traffic_defaults();
    lines.init_shared = 20;
    lines.init_owned = 20;
    lines.init_stale = 20;
    lines.init_reserved = 10;
    peer.protocol_error_pct = 10;
    peer.modify_pct = 60;
    start();

    // a conflicting request makes a predicted read replay
    line = make_line(24'h4A0, 8'd11, 0, 2);
    warm(line);
    wait_idle();
    channels[0].extra_delay[line] = 80;
    first = mesh.push(RD_SHARED, line);
    first.expect_predicted = 1;
    first.expect_replay = 1;
    second = mesh.push(RD_OWN, line);
    second.expect_predicted = 0;
    wait_idle();

    // bits returning S and A for predicted reads: the remote update reaches DRAM first
    for (int kind = 0; kind < 2; kind++) begin
      line = make_line(24'h4A1, 8'd12, 1, kind);
      warm(line);
      wait_idle();
      channels[1].rd_hold = 1;
      first = mesh.push(RD_SHARED, line);
      first.expect_predicted = 1;
      first.expect_replay = 1;
      remote = mesh.push(kind == 0 ? RMT_RD_SHARED : RMT_RD_OWN, line);
      wait_cycles(60);
      channels[1].rd_hold = 0;
      wait_idle();
    end

    // a no-data response that overtakes the other socket's writeback: the bits are A, so the
    // read is issued again (model case writeback_overtaken)
    line = make_line(24'h4A2, 8'd13, 2, 4);
    lines.preset(line, DIR_A, PEER_M);
    first = mesh.push(RD_SHARED, line);
    first.expect_predicted = 0;
    first.expect_reissue = 1;
    overtaken_writeback(first);
    wait_idle();

    remote_behind_local();
    wait_idle();

    remote_across_channels();

    // random traffic on a few hot lines with refused reads and writes
    peer.link_min = 3;
    peer.link_max = 20;
    foreach (channels[channel]) begin
      channels[channel].rd_ready_pct = 70;
      channels[channel].dw_ready_pct = 60;
      channels[channel].delay_min = 15;
      channels[channel].delay_max = 60;
    end
    mesh.hot_lines = 6;
    mesh.random_channel = 1;
    mesh.local_own_pct = 40;
    mesh.remote_pct = 35;
    mesh.reserved_pct = 2;
    mesh.rate_pct = 50;
    mesh.generate_on = 1;
    wait_cycles(3000);
    close_run();
  endtask

  task automatic run_backpressure();
    traffic_defaults();
    foreach (channels[channel]) begin
      channels[channel].rd_ready_pct = 50;
      channels[channel].dw_ready_pct = 40;
      channels[channel].dir_valid_pct = 60;
    end
    mesh.cpl_ready_pct = 50;
    mesh.rate_pct = 70;
    mesh.hot_lines = 0;
    peer.response_pct = 50;
    peer.credit_min = 1;
    peer.credit_max = 30;
    start();
    mesh.generate_on = 1;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(500);
      peer.hold_credits = 1;
      foreach (channels[channel])
        channels[channel].rd_hold = channel == round % CHANNELS;
      wait_cycles(150);
      peer.hold_credits = 0;
      foreach (channels[channel])
        channels[channel].rd_hold = 0;
    end
    close_run();
  endtask

  // Sixteen requests to one region in consecutive cycles, one per cycle.
  task automatic sixteen(bit [2:0] op, bit [23:0] tag, bit [7:0] set, int channel, string what);
    request_rec requests[16];
    longint first_accept;
    longint last_accept;
    longint first_out;
    longint last_out;
    for (int offset = 0; offset < 16; offset++)
      requests[offset] = mesh.push(op, make_line(tag, set, channel, offset));
    wait_idle();
    first_accept = requests[0].t_accept;
    last_accept = requests[15].t_accept;
    first_out = requests[0].t_first_out;
    last_out = requests[15].t_first_out;
    note($sformatf("%s: accepted over %0d cycles, first outputs over %0d cycles", what,
                   last_accept - first_accept + 1, last_out - first_out + 1));
    if (last_accept - first_accept > 17)
      fail($sformatf("%s took %0d cycles to be accepted, not one per cycle", what, last_accept - first_accept + 1));
    if (last_out - first_out > 17)
      fail($sformatf("%s left over %0d cycles, not one per cycle", what, last_out - first_out + 1));
  endtask

  task automatic run_region16();
    line_t line;
    foreach (channels[channel]) begin
      channels[channel].delay_min = 20;
      channels[channel].delay_max = 40;
    end
    start();

    // sixteen sequential reads of a region cached as I
    for (int offset = 0; offset < 16; offset++)
      warm(make_line(24'h5A0, 8'd21, 1, offset));
    wait_idle();
    sixteen(RD_SHARED, 24'h5A0, 8'd21, 1, "sixteen predicted reads");
    sixteen(RD_OWN, 24'h5A1, 8'd21, 1, "sixteen reads of a new region");

    // sixteen state changes on one region
    sixteen(RMT_RD_OWN, 24'h5A0, 8'd21, 1, "sixteen RMT_RD_OWN");
    sixteen(RMT_WRITEBACK, 24'h5A0, 8'd21, 1, "sixteen RMT_WRITEBACK");
    sixteen(RMT_RD_SHARED, 24'h5A1, 8'd21, 1, "sixteen RMT_RD_SHARED");

    // a stream into one slice mixing fills and same-set writers
    for (int index = 0; index < 96; index++) begin
      bit [2:0] op;
      line = make_line(24'h5B0 + 24'(index % 5), 8'd22, 2, index % 16);
      op = index % 2 ? RD_OWN : RD_SHARED;
      if (index % 3 == 2 && peer.choose(line, 50) != 3'd7)
        op = peer.choose(line, 50);
      void'(mesh.push(op, line));
    end
    wait_idle();
    close_run();
  endtask

  task automatic inject(int slice, bit double_error, int position);
    bit [31:0] value;
    value = {22'h0, 6'(position), 2'(slice), double_error, 1'b1};
    ahb.expect_write(REG_ECC_INJECT, value, "ECC_INJECT");
    ahb.expect_read(REG_ECC_INJECT, value, "ECC_INJECT armed");
    ahb.expect_read(REG_STATUS, 32'h2, "STATUS armed");
  endtask

  // The probe reads the first warmed line (I, predicted unless the entry is lost), or with
  // probe_shared the line that the injected write made S, which completes on its snoop.
  task automatic ecc_case(int slice, bit double_error, int position, bit [7:0] set, bit probe_shared = 0);
    request_rec probe;
    line_t line;
    bit [31:0] data;
    int response;
    line = make_line(24'h6A0, set, slice, 0);
    warm(line);
    warm(line + 1);
    for (int flush = 0; flush < 8; flush++)
      warm(make_line(24'h6B0, set + 8'(100 + flush), slice, 0));
    wait_idle();
    inject(slice, double_error, position);
    ahb.expect_error(REG_ECC_INJECT, 1, 3'd2, "write of ECC_INJECT while armed");
    ahb.expect_read(REG_ECC_INJECT, {22'h0, 6'(position), 2'(slice), double_error, 1'b1},
                    "ECC_INJECT after a refused write");
    void'(mesh.push(RMT_RD_SHARED, line + 2));
    wait_idle();
    ahb.read(REG_ECC_INJECT, data, response);
    if (response != 0 || data[0] != 0)
      fail($sformatf("ECC_INJECT.arm still reads %0d after the slice wrote an entry", data[0]));
    ahb.expect_read(REG_STATUS, 32'h0, "STATUS after injection");
    for (int flush = 0; flush < 8; flush++)
      void'(mesh.push(RD_SHARED, make_line(24'h6B0, set + 8'(100 + flush), slice, 0)));
    wait_idle();
    probe = mesh.push(RD_SHARED, probe_shared ? line + 2 : line);
    probe.expect_ecc = 1;
    probe.expect_predicted = (double_error || probe_shared) ? 0 : 1;
    wait_idle();
  endtask

  // One corrected error, read by a predicted probe behind 0 to 29 reads of other sets still in
  // flight, so the probe takes a different read tag each time and must carry the ECC flag under every
  // one. Eight reads of other sets pass before each probe, and the probe completes on released I bits,
  // which leave the entry and its error in the SRAM. Each round reads the half of the set pool that
  // the round before did not touch, so those reads are not answered from the entry buffer.
  task automatic ecc_tag_sweep(int slice, bit [7:0] set, int position);
    request_rec probe;
    line_t line;
    line_t others[2][30];
    int half;
    line = make_line(24'h6E0, set, slice, 0);
    foreach (others[half, index])
      others[half][index] = make_line(24'h6F0, set + 8'(30 * half + index + 1), slice, 0);
    warm(line);
    foreach (others[half, index])
      warm(others[half][index]);
    wait_idle();
    inject(slice, 0, position);
    void'(mesh.push(RMT_RD_SHARED, line + 2));
    wait_idle();

    for (int ahead = 0; ahead < 30; ahead++) begin
      half = ahead % 2;
      if (ahead < 8) begin
        for (int index = 0; index < 8; index++)
          void'(mesh.push(RD_SHARED, others[half][29 - index]));
        wait_idle();
      end
      for (int index = 0; index < ahead; index++)
        void'(mesh.push(RD_SHARED, others[half][index]));
      probe = mesh.push(RD_SHARED, line);
      probe.expect_ecc = 1;
      wait_idle();
    end
  endtask

  // The target set enters the entry buffer while the two sets read behind it are still in the
  // pipeline, then its entry takes an injected error. After operations on eight other sets the probe
  // must read that entry from the SRAM and report the error.
  task automatic ecc_after_busy_buffer(int slice, bit [7:0] set, int position);
    request_rec probe;
    line_t target;
    line_t near[2];
    line_t others[8];
    target = make_line(24'h700, set, slice, 0);
    near[0] = make_line(24'h701, set + 8'd1, slice, 0);
    near[1] = make_line(24'h702, set + 8'd2, slice, 0);
    foreach (others[index])
      others[index] = make_line(24'h703, set + 8'(index + 3), slice, 0);
    warm(target);
    for (int offset = 0; offset < 4; offset++) begin
      warm(near[0] + offset);
      warm(near[1] + offset);
    end
    foreach (others[index])
      warm(others[index]);
    wait_idle();

    // the two near sets are looked up last, then read back to back behind the target
    for (int index = 0; index < 2; index++) begin
      void'(mesh.push(RD_SHARED, near[index]));
      wait_idle();
    end
    void'(mesh.push(RD_SHARED, target + 1));
    for (int offset = 0; offset < 4; offset++) begin
      void'(mesh.push(RD_SHARED, near[0] + offset));
      void'(mesh.push(RD_SHARED, near[1] + offset));
    end
    wait_idle();

    inject(slice, 0, position);
    void'(mesh.push(RMT_RD_SHARED, target + 2));
    wait_idle();
    foreach (others[index]) begin
      void'(mesh.push(RD_SHARED, others[index]));
      wait_idle();
    end
    probe = mesh.push(RD_SHARED, target);
    probe.expect_ecc = 1;
    wait_idle();
  endtask

  task automatic run_ecc();
    bit [31:0] burst_data[4];
    int burst_response[4];
    line_t line;
    foreach (channels[channel]) begin
      channels[channel].delay_min = 20;
      channels[channel].delay_max = 30;
    end
    start();

    // register access rules
    ahb.expect_error(REG_ID, 0, 3'd0, "byte read of ID");
    ahb.expect_error(REG_ID, 0, 3'd1, "halfword read of ID");
    ahb.expect_error(REG_CTRL, 1, 3'd0, "byte write of CTRL");
    ahb.expect_error(12'h030, 0, 3'd2, "read of unmapped 0x030");
    ahb.expect_error(12'hFFC, 1, 3'd2, "write of unmapped 0xFFC");
    ahb.expect_error(REG_ID, 1, 3'd2, "write of ID");
    ahb.expect_error(REG_STATUS, 1, 3'd2, "write of STATUS");
    ahb.expect_error(REG_CNT_REQUESTS, 1, 3'd2, "write of CNT_REQUESTS");
    ahb.expect_error(REG_CNT_DIR_WRITES, 1, 3'd2, "write of CNT_DIR_WRITES");
    ahb.expect_read(REG_ID, ID_VALUE, "ID after refused write");
    ahb.expect_read(REG_CTRL, 32'h1, "CTRL after refused byte write");
    ahb.expect_write(REG_ECC_INJECT, 32'h3F6, "ECC_INJECT without arm");
    ahb.expect_read(REG_ECC_INJECT, 32'h3F6, "ECC_INJECT without arm");
    ahb.expect_read(REG_STATUS, 32'h0, "STATUS without arm");
    ahb.expect_write(REG_ECC_INJECT, 32'h0, "ECC_INJECT");
    ahb.burst_read(REG_ID, burst_data, burst_response);
    if (burst_response[0] != 0 || burst_data[0] != ID_VALUE || burst_response[1] != 0 || burst_data[1] != 32'h1 ||
        burst_response[2] != 0 || burst_data[2] != 32'h0 || burst_response[3] != 0 || burst_data[3] != 32'h0)
      fail($sformatf("INCR4 burst from ID read %h %h %h %h (responses %0d %0d %0d %0d)", burst_data[0],
                     burst_data[1], burst_data[2], burst_data[3], burst_response[0], burst_response[1],
                     burst_response[2], burst_response[3]));

    // prediction off and on
    line = make_line(24'h6C0, 8'd5, 0, 7);
    warm(line);
    set_predict(0);
    wait_cycles(board.predict_settle);
    check_prediction(line, 0);
    set_predict(1);
    wait_cycles(board.predict_settle);
    check_prediction(line, 1);

    // single error on slice 1, double error wrapping bit 63 on slice 3
    ecc_case(1, 0, 13, 8'd20);
    ecc_corrected_min = 1;
    ecc_corrected_max = 2;
    ecc_case(2, 0, 40, 8'd150, 1);
    ecc_corrected_min = 2;
    ecc_corrected_max = 4;

    // single error on slice 0, completed on its snoop
    ecc_case(0, 0, 27, 8'd60, 1);
    ecc_corrected_min = 3;
    ecc_corrected_max = 6;

    // single error on slice 2, probed under each read tag
    ecc_tag_sweep(2, 8'd180, 45);
    ecc_corrected_min = 33;
    ecc_corrected_max = 66;

    // single error on slice 1 behind a busy entry buffer
    ecc_after_busy_buffer(1, 8'd220, 9);
    ecc_corrected_min = 34;
    ecc_corrected_max = 68;

    ecc_case(3, 1, 63, 8'd30);
    ecc_uncorrectable_min = 1;
    ecc_uncorrectable_max = 2;
    close_run();
  endtask

  // DRAM much slower than the link, with crossings of reads, writebacks and remote ownership.
  task automatic run_stale();
    request_rec first;
    request_rec remote;
    request_rec later;
    line_t line;
    traffic_defaults();
    foreach (channels[channel]) begin
      channels[channel].delay_min = 80;
      channels[channel].delay_max = 140;
      channels[channel].write_delay_max = 100;
    end
    peer.link_min = 3;
    peer.link_max = 10;
    peer.answer_min = 1;
    peer.answer_max = 5;
    peer.send_min = 1;
    peer.send_max = 3;
    start();

    // an unpredicted read crossing a writeback of a modified line
    line = make_line(24'h7A0, 8'd31, 0, 1);
    lines.preset(line, DIR_A, PEER_M);
    peer.link_min = 30;
    peer.link_max = 30;
    channels[0].delay_min = 10;
    channels[0].delay_max = 12;
    first = mesh.push(RD_SHARED, line);
    first.expect_predicted = 0;
    first.expect_reissue = 1;
    void'(mesh.push(RMT_WRITEBACK, line));
    wait_idle();
    channels[0].delay_min = 80;
    channels[0].delay_max = 140;
    peer.link_min = 3;
    peer.link_max = 10;

    // a late response to a read ordered before a remote RMT_RD_OWN must not undo its A
    line = make_line(24'h7A1, 8'd32, 1, 2);
    lines.preset(line, DIR_S, PEER_I);
    warm(line - 2);
    wait_idle();
    first = mesh.push(RD_OWN, line);
    first.expect_predicted = 0;
    remote = mesh.push(RMT_RD_OWN, line);
    wait_idle();
    later = mesh.push(RD_SHARED, line);
    later.expect_predicted = 0;
    wait_idle();

    // a fill returning after an update of the same line
    line = make_line(24'h7A2, 8'd33, 2, 5);
    lines.preset(line, DIR_I, PEER_I);
    warm(line - 5);
    wait_idle();
    channels[2].extra_delay[line] = 200;
    first = mesh.push(RD_SHARED, line);
    remote = mesh.push(RMT_RD_SHARED, line);
    wait_done(remote);
    wait_done(first, 1000);
    while (!first.bits_back)
      @(tick);
    wait_cycles(20);
    later = mesh.push(RD_SHARED, line);
    later.expect_predicted = 0;
    wait_idle();

    // a read accepted after a directory write of the same line
    line = make_line(24'h7A3, 8'd34, 3, 6);
    lines.preset(line, DIR_I, PEER_I);
    warm(line - 6);
    wait_idle();
    remote = mesh.push(RMT_RD_OWN, line);
    wait_idle();
    later = mesh.push(RD_SHARED, line);
    later.expect_predicted = 0;
    wait_idle();

    // a lookup of A with bits of S: the no-data response still sends the read again
    // (model case stale_from_bits_only)
    line = make_line(24'h7A4, 8'd35, 0, 7);
    lines.preset(line, DIR_S, PEER_S);
    warm(line);
    wait_idle();
    channels[0].dw_hold = 1;
    remote = mesh.push(RMT_RD_OWN, line);
    wait_done(remote);
    peer.link_min = 30;
    peer.link_max = 30;
    first = mesh.push(RD_SHARED, line);
    first.expect_predicted = 0;
    first.expect_reissue = 1;
    overtaken_writeback(first);
    wait_cycles(20);
    channels[0].dw_hold = 0;
    wait_idle();
    peer.link_min = 3;
    peer.link_max = 10;

    // random traffic with tags held across long DRAM reads
    mesh.hot_lines = 8;
    mesh.random_channel = 1;
    mesh.remote_pct = 40;
    mesh.rate_pct = 40;
    mesh.generate_on = 1;
    wait_cycles(2500);
    close_run();
  endtask

  // Waits until chN_dw_ has taken the state for the line, counting writes from `mark` on.
  task automatic wait_dir_write(line_t line, bit [1:0] state, int mark, int limit = 1000);
    int channel;
    int index;
    longint start;
    bit found;
    channel = channel_of(line);
    index = mark;
    start = cycle;
    found = 0;
    while (!found) begin
      while (!found && index < board.dir_write_data[channel].size()) begin
        found = board.dir_write_data[channel][index] == {state, channel_line(line)};
        index++;
      end
      if (!found)
        @(tick);
      if (cycle - start > limit) begin
        fail($sformatf("no directory write of %0d to %s within %0d cycles", state, line_text(line), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_bits(request_rec request, int limit = 1000);
    longint start;
    start = cycle;
    while (!request.bits_back) begin
      @(tick);
      if (cycle - start > limit) begin
        fail($sformatf("directory bits not back within %0d cycles for %s", limit, request.text()));
        finish_run();
      end
    end
  endtask

  // Five other regions of the line's set take ways, which pushes the line's region out.
  task automatic push_out_region(line_t line, int round);
    request_rec group[$];
    request_rec request;
    line_t other;
    for (int index = 0; index < 5; index++) begin
      other = make_line(spread_tag(830 + 5 * round + index), 8'(set_of(line)), channel_of(line), index);
      lines.preset(other, DIR_I, PEER_I);
      request = mesh.push(RD_SHARED, other);
      request.expect_predicted = 0;
      group.push_back(request);
    end
    wait_all(group, 1000, $sformatf("reads that push the region of %s out", line_text(line)));
  endtask

  // Fills of directory bits that DRAM read before a later directory write of their line. The
  // directory cache then holds a state that DRAM does not, and an update to that same state must
  // still reach DRAM, or a later read is released while the other socket holds the line.
  task automatic run_stale_fill();
    request_rec first;
    request_rec second;
    request_rec remote;
    request_rec later;
    line_t line;
    int mark;
    lines.init_shared = 0;
    lines.init_owned = 0;
    lines.init_stale = 0;
    lines.init_reserved = 0;
    foreach (channels[channel]) begin
      channels[channel].delay_min = 20;
      channels[channel].delay_max = 30;
      channels[channel].rd_ready_pct = 100;
      channels[channel].dw_ready_pct = 100;
      channels[channel].dir_valid_pct = 100;
    end
    peer.link_min = 4;
    peer.link_max = 4;
    peer.answer_min = 2;
    peer.answer_max = 2;
    peer.send_min = 1;
    peer.send_max = 1;
    peer.response_pct = 100;
    peer.modify_pct = 0;
    peer.forward_clean_pct = 0;
    peer.drop_clean_pct = 0;
    peer.protocol_error_pct = 0;
    peer.store_pct = 100;
    mesh.cpl_ready_pct = 100;
    start();

    // S filled from bits read before the write of I, then a RMT_RD_SHARED that leaves it S
    line = make_line(spread_tag(820), 8'd210, 0, 3);
    lines.preset(line, DIR_S, PEER_I);
    channels[0].held[line] = 1;
    mark = board.dir_write_data[0].size();
    first = mesh.push(RD_SHARED, line);
    first.expect_predicted = 0;
    first.expect_reissue = 0;
    wait_dir_write(line, DIR_I, mark);
    push_out_region(line, 0);
    channels[0].held.delete(line);
    wait_done(first);
    channels[0].held[line] = 1;
    remote = mesh.push(RMT_RD_SHARED, line);
    wait_done(remote);
    push_out_region(line, 1);
    channels[0].held.delete(line);
    wait_bits(remote);
    wait_cycles(20);
    later = mesh.push(RD_OWN, line);
    wait_done(later);
    wait_idle();

    // A filled from a reissued read's bits, read before the write of I, then a RMT_RD_OWN that
    // leaves it A
    line = make_line(spread_tag(821), 8'd211, 1, 5);
    lines.preset(line, DIR_A, PEER_E);
    channels[1].held[line] = 1;
    channels[1].dw_hold = 1;
    first = mesh.push(RD_SHARED, line);
    first.expect_predicted = 0;
    first.expect_reissue = 1;
    second = mesh.push(RD_OWN, line);
    second.expect_predicted = 0;
    wait_done(second);
    wait_answered(first);
    wait_cycles(10);

    // the reissue's read is taken ahead of the queued I, and its bits held
    channels[1].held.delete(line);
    wait_bits(first);
    channels[1].held[line] = 1;
    while (first.reads < 2)
      @(tick);
    mark = board.dir_write_data[1].size();
    channels[1].dw_hold = 0;
    wait_dir_write(line, DIR_I, mark);

    // another region takes the way, then a response of the region's line 9 brings it back
    push_out_region(line, 2);
    lines.preset(line + 4, DIR_I, PEER_I);
    later = mesh.push(RD_SHARED, line + 4);
    later.expect_predicted = 0;
    wait_done(later);
    channels[1].held.delete(line);
    wait_done(first);
    channels[1].held[line] = 1;
    remote = mesh.push(RMT_RD_OWN, line);
    wait_done(remote);
    push_out_region(line, 3);
    channels[1].held.delete(line);
    wait_bits(remote);
    wait_cycles(20);
    later = mesh.push(RD_SHARED, line);
    wait_done(later);
    close_run();
  endtask

  // One read per slice misses and snoops a line that the other socket does not hold. Fixed link
  // and DRAM delays step the NO_COPY response across the return of the read's bits, one cycle at
  // a time, with bits of I (released) and of A (issued again).
  task automatic response_meets_bits();
    request_rec group[$];
    line_t line;
    int link_min;
    int link_max;
    int send_max;
    link_min = peer.link_min;
    link_max = peer.link_max;
    send_max = peer.send_max;
    peer.link_min = 2;
    peer.link_max = 2;
    peer.answer_min = 1;
    peer.answer_max = 1;
    peer.send_min = 1;
    peer.send_max = 1;
    for (int stale = 0; stale < 2; stale++)
      for (int delay = 2; delay <= 30; delay++) begin
        set_dram_delay(delay, delay);
        group.delete();
        foreach (channels[channel]) begin
          line = make_line(spread_tag(500 + 2 * delay + stale), spread_set(20 + channel), channel, delay % 16);
          lines.preset(line, stale ? DIR_A : DIR_I, PEER_I);
          group.push_back(mesh.push(RD_SHARED, line));
        end
        wait_all(group, 600, $sformatf("NO_COPY response against bits of %s returned after %0d cycles",
                                       stale ? "A" : "I", delay));
        wait_idle();
      end
    peer.link_min = link_min;
    peer.link_max = link_max;
    peer.send_max = send_max;
  endtask

  // Reserved requests fill every completion place of one slice while mesh_cpl_ready is 0, and a
  // missed read's NO_COPY response and its bits of I or S wait behind them at issue. Two completions
  // taken `gap` cycles apart let the response and then the bits in, and the port is held again
  // until every place has been written. A completion lost or sent twice shows at the scoreboard.
  task automatic held_completions_meet_bits();
    request_rec group[$];
    request_rec read;
    line_t line;
    line_t rejected;
    int round;
    round = 0;
    peer.link_min = 2;
    peer.link_max = 2;
    peer.answer_min = 40;
    peer.answer_max = 40;
    peer.send_min = 1;
    peer.send_max = 1;
    set_dram_delay(70, 70);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int shared = 0; shared < 2; shared++)
        for (int gap = 1; gap <= 3; gap++) begin
          line = make_line(spread_tag(600 + round), spread_set(40 + channel), channel, round % 16);
          rejected = make_line(spread_tag(700 + round), spread_set(60 + channel), channel, 0);
          round++;
          lines.preset(line, shared ? DIR_S : DIR_I, PEER_I);
          mesh.cpl_ready_pct = 0;
          group.delete();
          read = mesh.push(RD_SHARED, line);
          group.push_back(read);
          for (int index = 0; index < 20; index++)
            group.push_back(mesh.push(3'd5, rejected));

          // response and bits both in the block
          wait_answered(read);
          while (!read.bits_back)
            @(tick);
          wait_cycles(20);

          mesh.cpl_ready_pct = 100;
          wait_cycles(1);
          mesh.cpl_ready_pct = 0;
          wait_cycles(gap - 1);
          mesh.cpl_ready_pct = 100;
          wait_cycles(1);
          mesh.cpl_ready_pct = 0;
          wait_cycles(40);
          mesh.cpl_ready_pct = 100;
          wait_all(group, 600, $sformatf("ch%0d NO_COPY response and bits of %s let in %0d cycles apart behind held completions",
                                         channel, shared ? "S" : "I", gap));
          wait_idle();
        end
  endtask

  // Snoop responses slower than two DRAM round trips while predicted reads come and go.
  task automatic run_late_response();
    start();
    response_meets_bits();
    held_completions_meet_bits();
    traffic_defaults();
    lines.init_shared = 5;
    lines.init_owned = 5;
    lines.init_stale = 10;
    lines.init_reserved = 2;
    foreach (channels[channel]) begin
      channels[channel].delay_min = 20;
      channels[channel].delay_max = 40;
    end
    peer.answer_min = 150;
    peer.answer_max = 250;
    mesh.region_tags = 2;
    mesh.region_sets = 4;
    mesh.remote_pct = 20;
    mesh.rate_pct = 35;
    mesh.generate_on = 1;
    wait_cycles(3000);
    close_run();
  endtask

  // TABLE DEPTHS, SETS AND WAYS
  // Five regions per set in every set of every slice. Sets one bit apart take different tags and
  // lines, so a way that reads or writes another set's row loses a region instead of sharing it.
  bit [23:0] table_tag[5];

  function automatic line_t table_line(int channel, int set, int round);
    return make_line(table_tag[round] ^ 24'(set), 8'(set), channel, (^8'(set)) ? 9 : 6);
  endfunction

  task automatic set_dram_delay(int low, int high);
    foreach (channels[channel]) begin
      channels[channel].delay_min = low;
      channels[channel].delay_max = high;
    end
  endtask

  // Reads of lines cached as I, each of which must be predicted. At most `depth` are open per
  // slice, and the conflict table holds at least 16 entries.
  task automatic predicted_sweep(line_t sweep[$], int depth);
    request_rec open[CHANNELS][$];
    line_t pending[CHANNELS][$];
    request_rec request;
    int left;
    foreach (sweep[index])
      pending[channel_of(sweep[index])].push_back(sweep[index]);
    left = sweep.size();
    while (left > 0) begin
      @(tick);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int index = open[channel].size() - 1; index >= 0; index--)
          if (open[channel][index].done)
            open[channel].delete(index);
        if (open[channel].size() < depth && pending[channel].size() > 0 && mesh.queued() < 4) begin
          request = mesh.push(RD_SHARED, pending[channel].pop_front());
          request.expect_predicted = 1;
          open[channel].push_back(request);
          left--;
        end
      end
    end
    wait_idle();
  endtask

  // Waits for every request of the list to complete, failing after `limit` cycles.
  task automatic wait_all(request_rec requests[$], int limit, string what);
    longint start;
    bit open;
    start = cycle;
    do begin
      @(tick);
      open = 0;
      foreach (requests[index])
        if (!requests[index].done)
          open = 1;
    end while (open && cycle - start < limit);
    foreach (requests[index])
      if (!requests[index].done) begin
        fail($sformatf("%s: no completion within %0d cycles for %s", what, limit, requests[index].text()));
        break;
      end
  endtask

  task automatic run_tables();
    line_t sweep[$];
    line_t line;
    line_t base[CHANNELS];
    request_rec request;
    request_rec group[$];
    request_rec reads[CHANNELS][$];
    request_rec remote[CHANNELS];
    request_rec waiting[CHANNELS][$];
    int forward_clean;
    longint pushed;
    longint first_out;
    longint last_out;
    bit [2:0] changes[5] = '{RMT_RD_OWN, RMT_WRITEBACK, RMT_RD_SHARED, RMT_RD_OWN, RMT_WRITEBACK};
    foreach (table_tag[round])
      table_tag[round] = 24'h5C_0000 ^ spread_tag(round + 1);
    set_dram_delay(20, 30);
    peer.link_min = 2;
    peer.link_max = 4;
    peer.answer_min = 1;
    peer.answer_max = 3;
    peer.send_min = 1;
    peer.send_max = 2;
    start();

    // five regions into every set, one round at a time
    for (int round = 0; round < 5; round++) begin
      for (int set = 0; set < 256; set++)
        for (int channel = 0; channel < CHANNELS; channel++)
          warm(table_line(channel, set, round));
      wait_idle();
    end

    // the last four stay cached, two full conflict tables per slice first
    set_dram_delay(200, 210);
    for (int set = 0; set < 32; set++)
      for (int channel = 0; channel < CHANNELS; channel++)
        sweep.push_back(table_line(channel, set, 4));
    predicted_sweep(sweep, 16);
    sweep.delete();
    set_dram_delay(20, 30);
    for (int round = 4; round > 0; round--)
      for (int set = round == 4 ? 32 : 0; set < 256; set++)
        for (int channel = 0; channel < CHANNELS; channel++)
          sweep.push_back(table_line(channel, set, round));
    predicted_sweep(sweep, 16);

    // the first region was the pseudo-LRU victim of the fifth
    for (int set = 0; set < 256; set++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        request = mesh.push(RD_SHARED, table_line(channel, set, 0));
        request.expect_predicted = 0;
      end
    wait_idle();

    // every read tag of every slice, twice, and every read of this socket sent again
    // The bits come back A (or code 3) while the other socket holds no dirty copy, so each snoop is
    // answered without data and the read is stale. Reads of this socket leave the last free tag
    // to the other socket, so the 32nd local read waits and the remote read behind it takes the
    // kept tag. The first 31 reads then free their tags in order, 20 cycles apart, and the other
    // socket's read frees its tag last. Each waiting read must leave only once two tags were free,
    // so the single free tag walks through every tag once.
    set_dram_delay(200, 200);
    forward_clean = peer.forward_clean_pct;
    peer.forward_clean_pct = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        reads[channel].delete();
        waiting[channel].delete();
        for (int index = 0; index < TAGS; index++) begin
          line = make_line(spread_tag(200 + 2 * pass), spread_set(index), channel, index % 16);
          if (index % 2 == 0)
            lines.preset(line, DIR_A, PEER_S);
          else
            lines.preset(line, DIR_RESERVED, PEER_I);
          channels[channel].extra_delay[line] = index < TAGS - 1 ? 20 * index : 1000;
          request = mesh.push(RD_SHARED, line);
          request.expect_predicted = 0;
          request.expect_reissue = 1;
          if (index < TAGS - 1)
            reads[channel].push_back(request);
          else
            waiting[channel].push_back(request);
        end
      end
      pushed = cycle;
      foreach (reads[channel])
        while (reads[channel][TAGS-2].t_first_out < 0 && cycle - pushed < 400)
          @(tick);
      foreach (remote[channel]) begin
        line = make_line(spread_tag(210 + pass), spread_set(40), channel, 0);
        channels[channel].extra_delay[line] = 20 * TAGS + 300;
        remote[channel] = mesh.push(RMT_RD_SHARED, line);
      end
      for (int index = TAGS; index < 2 * TAGS - 2; index++)
        for (int channel = 0; channel < CHANNELS; channel++) begin
          line = make_line(spread_tag(201 + 2 * pass), spread_set(index % TAGS), channel, index % 16);
          if (index % 2 == 0)
            lines.preset(line, DIR_A, PEER_S);
          else
            lines.preset(line, DIR_RESERVED, PEER_I);
          channels[channel].extra_delay[line] = 1000;
          request = mesh.push(RD_SHARED, line);
          request.expect_predicted = 0;
          request.expect_reissue = 1;
          waiting[channel].push_back(request);
        end
      wait_idle();

      foreach (reads[channel]) begin
        bit [TAGS-1:0] used;
        longint freed[$];
        used = '0;
        first_out = reads[channel][0].t_first_out;
        last_out = first_out;
        foreach (reads[channel][index]) begin
          if (reads[channel][index].tag >= 0)
            used[reads[channel][index].tag] = 1;
          if (reads[channel][index].t_first_out < first_out)
            first_out = reads[channel][index].t_first_out;
          if (reads[channel][index].t_first_out > last_out)
            last_out = reads[channel][index].t_first_out;
          freed.push_back(reads[channel][index].t_bits);
        end
        freed.push_back(remote[channel].t_bits);
        freed.sort();
        if (last_out - first_out >= 200)
          fail($sformatf("slice %0d sent its first 31 reads over %0d cycles, so a read tag was not free", channel,
                         last_out - first_out + 1));
        if (remote[channel].tag < 0 || used[remote[channel].tag])
          fail($sformatf("the other socket's read took tag %0d, not the one kept for it: %s", remote[channel].tag,
                         remote[channel].text()));
        else
          used[remote[channel].tag] = 1;
        if (!(&used))
          fail($sformatf("slice %0d held only %0d of its 32 read tags at once", channel, $countones(used)));
        if (waiting[channel][0].t_first_out <= remote[channel].t_first_out)
          fail($sformatf("the other socket's read did not pass a waiting read of this socket: %s",
                         remote[channel].text()));
        // A tag is freed after the last bits of its read, and the waiting reads hold theirs to the end.
        foreach (waiting[channel][index])
          if (waiting[channel][index].t_first_out <= freed[index + 1]) begin
            fail($sformatf("slice %0d sent a read of this socket at cycle %0d while only one read tag was free: %s",
                           channel, waiting[channel][index].t_first_out, waiting[channel][index].text()));
            break;
          end
      end
    end
    peer.forward_clean_pct = forward_clean;
    set_dram_delay(20, 30);

    // the writeback queue merges a line's updates and blocks its prediction until drained
    foreach (base[channel]) begin
      base[channel] = make_line(spread_tag(300), spread_set(60 + channel), channel, 0);
      warm(base[channel]);
    end
    wait_idle();
    foreach (channels[channel]) begin
      channels[channel].dw_hold = 1;
      board.dir_write_data[channel].delete();
    end
    foreach (changes[step]) begin
      group.delete();
      for (int offset = 1; offset <= 8; offset++)
        foreach (base[channel])
          group.push_back(mesh.push(changes[step], base[channel] + line_t'(offset)));
      wait_all(group, 600, $sformatf("%s of 8 lines per slice with chN_dw_ready at 0", op_name(changes[step])));
    end
    group.delete();
    for (int offset = 1; offset <= 8; offset++)
      foreach (base[channel]) begin
        request = mesh.push(RD_SHARED, base[channel] + line_t'(offset));
        request.expect_predicted = 0;
        group.push_back(request);
      end
    wait_all(group, 600, "reads of lines held in the writeback queue");
    foreach (channels[channel])
      channels[channel].dw_hold = 0;
    wait_idle();
    // A word already on chN_dw_ keeps its data, so it cannot take a later change of its line.
    foreach (base[channel]) begin
      bit [1:0] newest[line_t];
      if (board.dir_write_data[channel].size() > 16)
        fail($sformatf("ch%0d wrote %0d directory updates for 40 changes of 8 held lines", channel,
                       board.dir_write_data[channel].size()));
      foreach (board.dir_write_data[channel][index])
        newest[line_from_channel(channel, board.dir_write_data[channel][index][35:0])] =
          board.dir_write_data[channel][index][37:36];
      for (int offset = 1; offset <= 8; offset++)
        if (!newest.exists(base[channel] + line_t'(offset)) || newest[base[channel] + line_t'(offset)] != DIR_I)
          fail($sformatf("ch%0d last directory write of %s does not carry its newest state I", channel,
                         line_text(base[channel] + line_t'(offset))));
    end
    for (int offset = 1; offset <= 8; offset++)
      foreach (base[channel]) begin
        request = mesh.push(RD_SHARED, base[channel] + line_t'(offset));
        request.expect_predicted = 1;
      end
    wait_idle();

    // sixteen held lines fill the writeback queue, and the seventeenth change waits at issue
    foreach (channels[channel])
      channels[channel].dw_hold = 1;
    group.delete();
    for (int offset = 0; offset < 16; offset++)
      foreach (base[channel])
        group.push_back(mesh.push(RMT_RD_OWN, make_line(spread_tag(301), spread_set(60 + channel), channel, offset)));
    wait_all(group, 600, "RMT_RD_OWN of 16 lines per slice with chN_dw_ready at 0");
    group.delete();
    foreach (base[channel])
      group.push_back(mesh.push(RMT_RD_OWN, make_line(spread_tag(302), spread_set(60 + channel), channel, 0)));
    wait_cycles(150);
    foreach (group[index])
      if (group[index].t_first_out >= 0)
        fail($sformatf("a seventeenth line entered a full writeback queue: %s", group[index].text()));
    foreach (channels[channel])
      channels[channel].dw_hold = 0;
    wait_idle();

    // a write of each way followed at once by lookups of its set, which repeat their tag compare
    foreach (base[channel])
      for (int region = 0; region < 4; region++)
        warm(make_line(spread_tag(310 + region), spread_set(90 + channel), channel, 5));
    wait_idle();
    foreach (base[channel])
      for (int region = 0; region < 4; region++)
        void'(mesh.push(RMT_RD_SHARED, make_line(spread_tag(310 + region), spread_set(90 + channel), channel, 0)));
    wait_idle();
    for (int region = 0; region < 4; region++)
      foreach (base[channel]) begin
        line = make_line(spread_tag(310 + region), spread_set(90 + channel), channel, 0);
        void'(mesh.push(RMT_RD_OWN, line + 1));
        request = mesh.push(RD_SHARED, line);
        request.expect_predicted = 0;
        request = mesh.push(RD_SHARED, line + 5);
        request.expect_predicted = 1;
        wait_idle();
      end

    // after rst_n the walk has left no way valid, in sets that cover every index bit
    assert_rst_n();
    wait_cycles(4);
    release_rst_n();
    wait_cycles(300);
    for (int round = 0; round < 5; round++)
      for (int index = 0; index < 64; index++)
        for (int channel = 0; channel < CHANNELS; channel++) begin
          request = mesh.push(RD_SHARED, table_line(channel, spread_set(index), round));
          request.expect_predicted = 0;
        end
    wait_idle();
    close_run();
  endtask

  // TEST SELECTION
  // A run may add a short directed test after its first one, as in +test=stale+stale_fill. The
  // second test has a case list of its own, because Verilator inlines a test at every call site.
  initial begin
    int seed;
    int split;
    string first_test;
    string second_test;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    trace = $test$plusargs("trace");
    note($sformatf("run %s, clk period %.3f ns", test_name, clk_period));
    split = test_name.len();
    for (int index = test_name.len() - 1; index >= 0; index--)
      if (test_name[index] == "+")
        split = index;
    first_test = test_name.substr(0, split - 1);
    second_test = split < test_name.len() ? test_name.substr(split + 1, test_name.len() - 1) : "";
    another_test = second_test != "";

    // power-up: both resets fall before the first clock edge
    #0.2;
    rst_n = 0;
    hresetn = 0;
    case (first_test)
      "workload": run_workload();
      "latency": run_latency();
      "dirwrite": run_dirwrite();
      "reset_ctrl": run_reset_ctrl();
      "reset_fabric": run_reset_fabric();
      "conflicts": run_conflicts();
      "backpressure": run_backpressure();
      "region16": run_region16();
      "ecc": run_ecc();
      "stale": run_stale();
      "late_response": run_late_response();
      "tables": run_tables();
      "stale_fill": run_stale_fill();
      "remote_behind_local": run_remote_behind_local();
      default: begin
        fail($sformatf("unknown test %s", first_test));
        finish_run();
      end
    endcase

    if (another_test) begin
      another_test = 0;
      note($sformatf("test %s", second_test));
      restart();
      case (second_test)
        "stale_fill": run_stale_fill();
        default: begin
          fail($sformatf("unknown second test %s", second_test));
          finish_run();
        end
      endcase
    end
  end

endmodule
