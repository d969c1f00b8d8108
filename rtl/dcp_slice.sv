// Channel slice of the directory-cache predictor, hardened and placed once per channel.
module dcp_slice
  import dcp_pkg::*;
#(
  parameter int CT_ENTRIES = 16   // 16 to 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out,

  input  logic                   req_valid,
  input  logic [REQ_W-1:0]       req_data,
  output logic                   req_credit,
  input  logic                   rsp_valid,
  input  logic [SLICE_RSP_W-1:0] rsp_data,
  output logic                   rsp_credit,
  output logic                   snp_valid,
  input  logic                   snp_ready,
  output logic [RECORD_W-1:0]    snp_data,
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [SLICE_CPL_W-1:0] cpl_data,
  input  logic                   cpl_sent,
  input  logic [RTAG_W-1:0]      cpl_sent_tag,

  output logic                   rd_valid,
  input  logic                   rd_ready,
  output logic [RD_W-1:0]        rd_data,
  output logic                   dw_valid,
  input  logic                   dw_ready,
  output logic [DW_W-1:0]        dw_data,
  input  logic                   dir_valid,
  output logic                   dir_ready,
  input  logic [DIR_W-1:0]       dir_data,

  input  logic                   ctl_predict_enable,
  input  logic                   ecc_inject_valid,
  input  logic                   ecc_inject_double,
  input  logic [5:0]             ecc_inject_bit,
  output logic                   evt_predicted,
  output logic                   evt_replay,
  output logic                   evt_reissue,
  output logic                   evt_ecc_corrected,
  output logic                   evt_ecc_uncorrectable,
  output logic                   evt_ecc_injected
);

  // Completions of all four slices share the one mesh_cpl_ port, so they wait longer than reads
  // and snoops. Eight entries keep issue from stalling on them at one request per cycle.
  localparam int RD_DEPTH = 4;
  localparam int SNP_DEPTH = 4;
  localparam int CPL_DEPTH = 8;
  localparam int RET_DEPTH = 4;

  // SCAN
  // Chains are stitched after placement. Clock gates stay open through shift and all of test mode.
  assign scan_out = '0;

  logic gate_test_enable;

  assign gate_test_enable = scan_en | test_mode;

  // CONTROL INPUTS
  logic       predict_enable;
  logic       inject_valid;
  logic       inject_double;
  logic [5:0] inject_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predict_enable <= 1'b0;
      inject_valid <= 1'b0;
    end else begin
      predict_enable <= ctl_predict_enable;
      inject_valid <= ecc_inject_valid;
    end
  end

  always_ff @(posedge clk) begin
    inject_double <= ecc_inject_double;
    inject_bit <= ecc_inject_bit;
  end

  // COMPLETION SENT
  logic              sent_valid;
  logic [RTAG_W-1:0] sent_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= cpl_sent;
    end
  end

  always_ff @(posedge clk) begin
    sent_tag <= cpl_sent_tag;
  end

  // INPUT QUEUES
  logic                   req_head_valid;
  logic [REQ_W-1:0]       req_head_data;
  logic                   req_pop;
  logic                   rsp_head_valid;
  logic [SLICE_RSP_W-1:0] rsp_head_data;
  logic                   rsp_pop;
  logic                   ret_head_valid;
  logic [DIR_W-1:0]       ret_head_data;
  logic                   ret_pop;
  logic                   rsp_ready_unused;

  dcp_slice_request_queue #(
    .DEPTH(SLICE_REQ_CREDITS)
  ) u_req_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (gate_test_enable),
    .in_valid  (req_valid),
    .in_data   (req_data),
    .head_valid(req_head_valid),
    .head_data (req_head_data),
    .pop       (req_pop)
  );

  dcp_slice_input_fifo #(
    .WIDTH(SLICE_RSP_W),
    .DEPTH(SLICE_RSP_CREDITS)
  ) u_rsp_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (gate_test_enable),
    .in_valid  (rsp_valid),
    .in_data   (rsp_data),
    .in_ready  (rsp_ready_unused),
    .head_valid(rsp_head_valid),
    .head_data (rsp_head_data),
    .pop       (rsp_pop)
  );

  dcp_slice_input_fifo #(
    .WIDTH    (DIR_W),
    .DEPTH    (RET_DEPTH),
    .HAS_READY(1'b1)
  ) u_ret_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (gate_test_enable),
    .in_valid  (dir_valid),
    .in_data   (dir_data),
    .in_ready  (dir_ready),
    .head_valid(ret_head_valid),
    .head_data (ret_head_data),
    .pop       (ret_pop)
  );

  // INIT WALK
  logic             walk_active;
  logic [SET_W-1:0] walk_index;

  dcp_slice_init_walk u_init_walk (
    .clk   (clk),
    .rst_n (rst_n),
    .active(walk_active),
    .index (walk_index)
  );

  // PIPELINE SIGNALS
  logic                               rd_fifo_push;
  logic [RD_W-1:0]                    rd_push_item;
  logic                               snp_fifo_push;
  logic [RECORD_W-1:0]                snp_push_item;
  logic                               cpl_fifo_push;
  logic [SLICE_CPL_W-1:0]             cpl_push_item;
  logic [$clog2(RD_DEPTH+1)-1:0]      rd_count;
  logic [$clog2(SNP_DEPTH+1)-1:0]     snp_count;
  logic [$clog2(CPL_DEPTH+1)-1:0]     cpl_count;
  logic [4:0]                         wbq_count;

  logic                               tag_free;
  logic                               tag_spare;
  logic [RTAG_W-1:0]                  free_tag;
  logic                               tag_allocate;
  logic [LINE_W-1:0]                  allocate_line;
  logic [2:0]                         allocate_opcode;
  logic [IDS_W-1:0]                   allocate_ids;
  logic [SET_W-1:0]                   issue_set;
  logic                               issue_buffer_hit;
  logic                               issue_lock;
  logic                               sram_read;

  logic                               r_valid;
  logic [2:0]                         r_kind;
  logic [2:0]                         r_opcode;
  logic [LINE_W-1:0]                  r_line;
  logic [IDS_W-1:0]                   r_ids;
  logic [RTAG_W-1:0]                  r_tag;
  logic [1:0]                         r_code;
  logic [SNOOP_ID_W-1:0]              r_snoop_id;
  logic [CT_INDEX_W-1:0]              r_ct_index;
  logic                               r_generation;
  logic                               r_replay;
  logic                               r_lookup;
  logic                               r_from_sram;
  logic [3:0]                         r_needs;

  logic                               m_valid;
  logic [2:0]                         m_kind;
  logic [2:0]                         m_opcode;
  logic [LINE_W-1:0]                  m_line;
  logic [IDS_W-1:0]                   m_ids;
  logic [RTAG_W-1:0]                  m_tag;
  logic [1:0]                         m_code;
  logic [SNOOP_ID_W-1:0]              m_snoop_id;
  logic [CT_INDEX_W-1:0]              m_ct_index;
  logic                               m_generation;
  logic                               m_replay;
  logic                               m_lookup;
  logic [3:0]                         m_needs;
  logic [WAYS-1:0][ENTRY_W-1:0]       m_ways;
  logic                               m_lookup_ecc;
  logic                               m_table_predicted;
  logic                               m_table_reissued;
  logic                               m_table_ecc;

  logic                               d_valid;
  logic [2:0]                         d_kind;
  logic [2:0]                         d_opcode;
  logic [LINE_W-1:0]                  d_line;
  logic [IDS_W-1:0]                   d_ids;
  logic [RTAG_W-1:0]                  d_tag;
  logic [1:0]                         d_code;
  logic [SNOOP_ID_W-1:0]              d_snoop_id;
  logic [CT_INDEX_W-1:0]              d_ct_index;
  logic                               d_generation;
  logic                               d_replay;
  logic                               d_lookup;
  logic [CH_LINE_W-1:0]               channel_line;
  logic [3:0]                         d_needs;
  logic [WAYS-1:0][ENTRY_W-1:0]       d_ways;
  logic                               d_hit;
  logic [1:0]                         d_hit_way;
  logic [1:0]                         d_state;
  logic [WAYS-1:0]                    d_invalid_ways;
  logic                               d_lookup_ecc;
  logic                               d_table_predicted;
  logic                               d_table_reissued;
  logic                               d_table_ecc;

  logic                               w_write;
  logic                               w_lookup;
  logic [SET_W-1:0]                   w_set;
  logic [1:0]                         w_way;
  logic [WAYS-1:0][ENTRY_W-1:0]       w_ways;

  logic [SET_W-1:0]                   match_set;
  logic                               match_buffer_hit;
  logic [WAYS-1:0][ENTRY_W-1:0]       match_buffer_ways;

  logic [WAYS-1:0][CODE_W-1:0]        sram_read_data;
  logic [WAYS-1:0]                    sram_enable;
  logic [WAYS-1:0]                    sram_write_enable;
  logic [SET_W-1:0]                   sram_address;
  logic [CODE_W-1:0]                  sram_write_data;

  logic                               replay_valid;
  logic [CT_INDEX_W-1:0]              replay_index;
  logic                               replay_generation;
  logic [RTAG_W-1:0]                  replay_tag;
  logic                               replay_taken;
  logic                               reissue_valid;
  logic [RTAG_W-1:0]                  reissue_tag;
  logic                               reissue_taken;

  // ISSUE
  dcp_slice_issue #(
    .RD_DEPTH (RD_DEPTH),
    .SNP_DEPTH(SNP_DEPTH),
    .CPL_DEPTH(CPL_DEPTH)
  ) u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .walk_active      (walk_active),
    .req_valid        (req_head_valid),
    .req_data         (req_head_data),
    .req_pop          (req_pop),
    .rsp_valid        (rsp_head_valid),
    .rsp_data         (rsp_head_data),
    .rsp_pop          (rsp_pop),
    .ret_valid        (ret_head_valid),
    .ret_data         (ret_head_data),
    .ret_pop          (ret_pop),
    .replay_valid     (replay_valid),
    .replay_tag       (replay_tag),
    .replay_index     (replay_index),
    .replay_generation(replay_generation),
    .replay_taken     (replay_taken),
    .reissue_valid    (reissue_valid),
    .reissue_tag      (reissue_tag),
    .reissue_taken    (reissue_taken),
    .rd_count         (rd_count),
    .snp_count        (snp_count),
    .cpl_count        (cpl_count),
    .wbq_count        (wbq_count),
    .m_needs          (m_needs),
    .d_needs          (d_needs),
    .tag_free         (tag_free),
    .tag_spare        (tag_spare),
    .free_tag         (free_tag),
    .tag_allocate     (tag_allocate),
    .allocate_line    (allocate_line),
    .allocate_opcode  (allocate_opcode),
    .allocate_ids     (allocate_ids),
    .w_write          (w_write),
    .w_set            (w_set),
    .issue_set        (issue_set),
    .buffer_hit       (issue_buffer_hit),
    .issue_lock       (issue_lock),
    .sram_read        (sram_read),
    .req_credit       (req_credit),
    .rsp_credit       (rsp_credit),
    .r_valid          (r_valid),
    .r_kind           (r_kind),
    .r_opcode         (r_opcode),
    .r_line           (r_line),
    .r_ids            (r_ids),
    .r_tag            (r_tag),
    .r_code           (r_code),
    .r_snoop_id       (r_snoop_id),
    .r_ct_index       (r_ct_index),
    .r_generation     (r_generation),
    .r_replay         (r_replay),
    .r_lookup         (r_lookup),
    .r_from_sram      (r_from_sram),
    .r_needs          (r_needs)
  );

  // ENTRY BUFFER
  // Every lookup leaves its set here from W, not only a write. A set then ages out after
  // operations on four other sets, and a later lookup reads the SRAM and sees its ECC state.
  dcp_slice_entry_buffer u_entry_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (gate_test_enable),
    .issue_set   (issue_set),
    .issue_hit   (issue_buffer_hit),
    .lock_valid  ({r_valid & r_lookup & !r_from_sram, issue_lock}),
    .lock_set    ({r_line[13:6], issue_set}),
    .match_set   (match_set),
    .match_hit   (match_buffer_hit),
    .match_ways  (match_buffer_ways),
    .insert_valid(w_write | w_lookup),
    .insert_set  (w_set),
    .insert_ways (w_ways)
  );

  // WAY SRAMS
  dcp_slice_sram_port u_sram_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .walk_active     (walk_active),
    .walk_index      (walk_index),
    .read            (sram_read),
    .read_set        (issue_set),
    .w_write         (w_write),
    .w_set           (w_set),
    .w_way           (w_way),
    .w_ways          (w_ways),
    .inject_valid    (inject_valid),
    .inject_double   (inject_double),
    .inject_bit      (inject_bit),
    .evt_ecc_injected(evt_ecc_injected),
    .enable          (sram_enable),
    .write_enable    (sram_write_enable),
    .address         (sram_address),
    .write_data      (sram_write_data)
  );

  dcp_sram_256x64 u_way0 (
    .clk         (clk),
    .enable      (sram_enable[0]),
    .write_enable(sram_write_enable[0]),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[0])
  );

  dcp_sram_256x64 u_way1 (
    .clk         (clk),
    .enable      (sram_enable[1]),
    .write_enable(sram_write_enable[1]),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[1])
  );

  dcp_sram_256x64 u_way2 (
    .clk         (clk),
    .enable      (sram_enable[2]),
    .write_enable(sram_write_enable[2]),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[2])
  );

  dcp_sram_256x64 u_way3 (
    .clk         (clk),
    .enable      (sram_enable[3]),
    .write_enable(sram_write_enable[3]),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data[3])
  );

  // READ TABLE
  logic [2:0]            table_opcode;
  logic [IDS_W-1:0]      table_ids;
  logic [LINE_W-1:0]     table_line;
  logic                  table_predicted;
  logic [CT_INDEX_W-1:0] table_ct_index;
  logic                  table_reissued;
  logic                  table_release_waiting;
  logic                  table_ecc;
  logic                  rt_stale;
  logic                  rt_superseded;
  logic                  rt_bits_pending;
  logic                  rt_release_waiting;
  logic                  rt_reissue_pending;
  logic                  table_reissue_pending;
  logic [SNOOP_ID_W-1:0] rt_snoop_id;
  logic [1:0]            rt_final_state;
  logic                  rt_issued;
  logic                  rt_issued_predicted;
  logic                  rt_issued_snooped;
  logic                  rt_bits_returned;
  logic                  rt_bits_owned;
  logic                  rt_answered;
  logic [1:0]            rt_answer_final_state;
  logic                  rt_reissue;
  logic                  rt_reissue_now;
  logic                  rt_release_wait;
  logic                  rt_release_done;
  logic                  rt_mark_stale;
  logic [RTAG_W-1:0]     rt_mark_stale_tag;
  logic                  rt_mark_supersede;
  logic [CT_INDEX_W-1:0] ct_free_index;

  dcp_slice_read_table u_read_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (gate_test_enable),
    .has_free            (tag_free),
    .has_spare           (tag_spare),
    .free_tag            (free_tag),
    .allocate            (tag_allocate),
    .allocate_line       (allocate_line),
    .allocate_opcode     (allocate_opcode),
    .allocate_ids        (allocate_ids),
    .read_tag            (r_tag),
    .read_opcode         (table_opcode),
    .read_ids            (table_ids),
    .read_line           (table_line),
    .read_predicted      (table_predicted),
    .read_ct_index       (table_ct_index),
    .read_reissued       (table_reissued),
    .read_release_waiting(table_release_waiting),
    .read_reissue_pending(table_reissue_pending),
    .read_ecc            (table_ecc),
    .own_tag             (d_tag),
    .own_stale           (rt_stale),
    .own_superseded      (rt_superseded),
    .own_bits_pending    (rt_bits_pending),
    .own_release_waiting (rt_release_waiting),
    .own_reissue_pending (rt_reissue_pending),
    .own_snoop_id        (rt_snoop_id),
    .own_final_state     (rt_final_state),
    .issued              (rt_issued),
    .issued_predicted    (rt_issued_predicted),
    .issued_ct_index     (ct_free_index),
    .issued_snooped      (rt_issued_snooped),
    .issued_ecc          (d_lookup_ecc),
    .bits_returned       (rt_bits_returned),
    .bits_owned          (rt_bits_owned),
    .answered            (rt_answered),
    .answer_snoop_id     (d_snoop_id),
    .answer_final_state  (rt_answer_final_state),
    .reissue             (rt_reissue),
    .reissue_now         (rt_reissue_now),
    .release_wait        (rt_release_wait),
    .release_done        (rt_release_done),
    .mark_stale          (rt_mark_stale),
    .mark_stale_tag      (rt_mark_stale_tag),
    .compare_line        (channel_line),
    .mark_supersede      (rt_mark_supersede),
    .completion_sent     (sent_valid),
    .completion_tag      (sent_tag),
    .reissue_valid       (reissue_valid),
    .reissue_tag         (reissue_tag),
    .reissue_taken       (reissue_taken)
  );

  // READ AND MATCH STAGES
  dcp_slice_read_stage u_read_stage (
    .clk                  (clk),
    .rst_n                (rst_n),
    .r_valid              (r_valid),
    .r_kind               (r_kind),
    .r_opcode             (r_opcode),
    .r_line               (r_line),
    .r_ids                (r_ids),
    .r_tag                (r_tag),
    .r_code               (r_code),
    .r_snoop_id           (r_snoop_id),
    .r_ct_index           (r_ct_index),
    .r_generation         (r_generation),
    .r_replay             (r_replay),
    .r_lookup             (r_lookup),
    .r_from_sram          (r_from_sram),
    .r_needs              (r_needs),
    .sram_data            (sram_read_data),
    .table_opcode         (table_opcode),
    .table_ids            (table_ids),
    .table_line           (table_line),
    .table_predicted      (table_predicted),
    .table_ct_index       (table_ct_index),
    .table_reissued       (table_reissued),
    .table_release_waiting(table_release_waiting),
    .table_reissue_pending(table_reissue_pending),
    .table_ecc            (table_ecc),
    .evt_ecc_corrected    (evt_ecc_corrected),
    .evt_ecc_uncorrectable(evt_ecc_uncorrectable),
    .m_valid              (m_valid),
    .m_kind               (m_kind),
    .m_opcode             (m_opcode),
    .m_line               (m_line),
    .m_ids                (m_ids),
    .m_tag                (m_tag),
    .m_code               (m_code),
    .m_snoop_id           (m_snoop_id),
    .m_ct_index           (m_ct_index),
    .m_generation         (m_generation),
    .m_replay             (m_replay),
    .m_lookup             (m_lookup),
    .m_needs              (m_needs),
    .m_ways               (m_ways),
    .m_lookup_ecc         (m_lookup_ecc),
    .m_table_predicted    (m_table_predicted),
    .m_table_reissued     (m_table_reissued),
    .m_table_ecc          (m_table_ecc)
  );

  dcp_slice_match_stage u_match_stage (
    .clk              (clk),
    .rst_n            (rst_n),
    .m_valid          (m_valid),
    .m_kind           (m_kind),
    .m_opcode         (m_opcode),
    .m_line           (m_line),
    .m_ids            (m_ids),
    .m_tag            (m_tag),
    .m_code           (m_code),
    .m_snoop_id       (m_snoop_id),
    .m_ct_index       (m_ct_index),
    .m_generation     (m_generation),
    .m_replay         (m_replay),
    .m_lookup         (m_lookup),
    .m_needs          (m_needs),
    .m_ways           (m_ways),
    .m_lookup_ecc     (m_lookup_ecc),
    .m_table_predicted(m_table_predicted),
    .m_table_reissued (m_table_reissued),
    .m_table_ecc      (m_table_ecc),
    .w_write          (w_write),
    .w_set            (w_set),
    .w_ways           (w_ways),
    .buffer_set       (match_set),
    .buffer_hit       (match_buffer_hit),
    .buffer_ways      (match_buffer_ways),
    .d_valid          (d_valid),
    .d_kind           (d_kind),
    .d_opcode         (d_opcode),
    .d_line           (d_line),
    .d_ids            (d_ids),
    .d_tag            (d_tag),
    .d_code           (d_code),
    .d_snoop_id       (d_snoop_id),
    .d_ct_index       (d_ct_index),
    .d_generation     (d_generation),
    .d_replay         (d_replay),
    .d_lookup         (d_lookup),
    .d_needs          (d_needs),
    .d_ways           (d_ways),
    .d_hit            (d_hit),
    .d_hit_way        (d_hit_way),
    .d_state          (d_state),
    .d_invalid_ways   (d_invalid_ways),
    .d_lookup_ecc     (d_lookup_ecc),
    .d_table_predicted(d_table_predicted),
    .d_table_reissued (d_table_reissued),
    .d_table_ecc      (d_table_ecc)
  );

  // CONFLICT TABLE
  logic [CT_ENTRIES-1:0] ct_match;
  logic                  ct_has_free;
  logic                  ct_allocate;
  logic                  ct_allocate_replay;
  logic                  ct_match_replay;
  logic                  ct_match_supersede;
  logic                  ct_index_valid;
  logic                  ct_index_generation;
  logic                  ct_index_replayed;
  logic                  ct_index_snoop_outstanding;
  logic                  ct_index_superseded;
  logic                  ct_index_bits_returned;
  logic                  ct_index_replay;
  logic                  ct_index_done;
  logic                  ct_index_answered;
  logic                  depart_valid;
  logic [CH_LINE_W-1:0]  depart_line;

  assign depart_valid = snp_valid & snp_ready;
  assign depart_line = {snp_data[RECORD_LINE_LSB+6 +: CH_LINE_W-4], snp_data[RECORD_LINE_LSB +: 4]};

  dcp_slice_conflict_table #(
    .ENTRIES(CT_ENTRIES)
  ) u_conflict_table (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (gate_test_enable),
    .compare_line           (channel_line),
    .match                  (ct_match),
    .has_free               (ct_has_free),
    .free_index             (ct_free_index),
    .allocate               (ct_allocate),
    .allocate_tag           (d_tag),
    .allocate_replay        (ct_allocate_replay),
    .match_replay           (ct_match_replay),
    .match_supersede        (ct_match_supersede),
    .index                  (d_ct_index),
    .index_valid            (ct_index_valid),
    .index_generation       (ct_index_generation),
    .index_replayed         (ct_index_replayed),
    .index_snoop_outstanding(ct_index_snoop_outstanding),
    .index_superseded       (ct_index_superseded),
    .index_bits_returned    (ct_index_bits_returned),
    .index_replay           (ct_index_replay),
    .index_done             (ct_index_done),
    .index_answered         (ct_index_answered),
    .depart_valid           (depart_valid),
    .depart_line            (depart_line),
    .depart_replay          (snp_data[RECORD_REPLAY_BIT]),
    .depart_index           (snp_data[RECORD_CT_INDEX_LSB +: CT_INDEX_W]),
    .replay_valid           (replay_valid),
    .replay_index           (replay_index),
    .replay_generation      (replay_generation),
    .replay_tag             (replay_tag),
    .replay_taken           (replay_taken)
  );

  // WRITEBACK QUEUE
  logic       wbq_match;
  logic       wbq_match_owned;
  logic       wbq_update;
  logic [1:0] wbq_state;

  dcp_slice_writeback_queue u_writeback_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (gate_test_enable),
    .compare_line(channel_line),
    .match       (wbq_match),
    .match_owned (wbq_match_owned),
    .update      (wbq_update),
    .update_state(wbq_state),
    .count       (wbq_count),
    .dw_valid    (dw_valid),
    .dw_ready    (dw_ready),
    .dw_data     (dw_data)
  );

  // DECIDE
  logic predicted;
  logic reissued_now;

  dcp_slice_decide #(
    .CT_ENTRIES(CT_ENTRIES)
  ) u_decide (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .r_return                  (r_valid && (r_kind == KIND_RETURN)),
    .r_tag                     (r_tag),
    .r_code                    (r_code),
    .m_return                  (m_valid && (m_kind == KIND_RETURN)),
    .m_tag                     (m_tag),
    .m_code                    (m_code),
    .predict_enable            (predict_enable),
    .walk_active               (walk_active),
    .walk_index                (walk_index),
    .d_needs                   (d_needs),
    .d_valid                   (d_valid),
    .d_kind                    (d_kind),
    .d_opcode                  (d_opcode),
    .d_line                    (d_line),
    .d_ids                     (d_ids),
    .d_tag                     (d_tag),
    .d_code                    (d_code),
    .d_snoop_id                (d_snoop_id),
    .d_ct_index                (d_ct_index),
    .d_generation              (d_generation),
    .d_replay                  (d_replay),
    .d_lookup                  (d_lookup),
    .d_ways                    (d_ways),
    .d_hit                     (d_hit),
    .d_hit_way                 (d_hit_way),
    .d_state                   (d_state),
    .d_invalid_ways            (d_invalid_ways),
    .d_lookup_ecc              (d_lookup_ecc),
    .d_table_predicted         (d_table_predicted),
    .d_table_reissued          (d_table_reissued),
    .d_table_ecc               (d_table_ecc),
    .ct_match                  (ct_match),
    .ct_has_free               (ct_has_free),
    .ct_allocate               (ct_allocate),
    .ct_allocate_replay        (ct_allocate_replay),
    .ct_match_replay           (ct_match_replay),
    .ct_match_supersede        (ct_match_supersede),
    .ct_index_valid            (ct_index_valid),
    .ct_index_generation       (ct_index_generation),
    .ct_index_replayed         (ct_index_replayed),
    .ct_index_snoop_outstanding(ct_index_snoop_outstanding),
    .ct_index_superseded       (ct_index_superseded),
    .ct_index_bits_returned    (ct_index_bits_returned),
    .ct_index_replay           (ct_index_replay),
    .ct_index_done             (ct_index_done),
    .ct_index_answered         (ct_index_answered),
    .depart_valid              (depart_valid),
    .depart_line               (depart_line),
    .channel_line              (channel_line),
    .rt_stale                  (rt_stale),
    .rt_superseded             (rt_superseded),
    .rt_bits_pending           (rt_bits_pending),
    .rt_release_waiting        (rt_release_waiting),
    .rt_reissue_pending        (rt_reissue_pending),
    .rt_snoop_id               (rt_snoop_id),
    .rt_final_state            (rt_final_state),
    .rt_issued                 (rt_issued),
    .rt_issued_predicted       (rt_issued_predicted),
    .rt_issued_snooped         (rt_issued_snooped),
    .rt_bits_returned          (rt_bits_returned),
    .rt_bits_owned             (rt_bits_owned),
    .rt_answered               (rt_answered),
    .rt_answer_final_state     (rt_answer_final_state),
    .rt_reissue                (rt_reissue),
    .rt_reissue_now            (rt_reissue_now),
    .rt_release_wait           (rt_release_wait),
    .rt_release_done           (rt_release_done),
    .rt_mark_stale             (rt_mark_stale),
    .rt_mark_stale_tag         (rt_mark_stale_tag),
    .rt_mark_supersede         (rt_mark_supersede),
    .wbq_match                 (wbq_match),
    .wbq_match_owned           (wbq_match_owned),
    .wbq_update                (wbq_update),
    .wbq_state                 (wbq_state),
    .rd_push                   (rd_fifo_push),
    .rd_item                   (rd_push_item),
    .snp_push                  (snp_fifo_push),
    .snp_item                  (snp_push_item),
    .cpl_push                  (cpl_fifo_push),
    .cpl_item                  (cpl_push_item),
    .predicted                 (predicted),
    .reissued_now              (reissued_now),
    .w_write                   (w_write),
    .w_lookup                  (w_lookup),
    .w_set                     (w_set),
    .w_way                     (w_way),
    .w_ways                    (w_ways)
  );

  // OUTPUT QUEUES
  dcp_slice_output_queue #(
    .WIDTH(RD_W),
    .DEPTH(RD_DEPTH)
  ) u_rd_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (gate_test_enable),
    .push_valid(rd_fifo_push),
    .push_data (rd_push_item),
    .out_valid (rd_valid),
    .out_ready (rd_ready),
    .out_data  (rd_data),
    .count     (rd_count)
  );

  dcp_slice_output_queue #(
    .WIDTH(RECORD_W),
    .DEPTH(SNP_DEPTH)
  ) u_snp_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (gate_test_enable),
    .push_valid(snp_fifo_push),
    .push_data (snp_push_item),
    .out_valid (snp_valid),
    .out_ready (snp_ready),
    .out_data  (snp_data),
    .count     (snp_count)
  );

  dcp_slice_output_queue #(
    .WIDTH(SLICE_CPL_W),
    .DEPTH(CPL_DEPTH)
  ) u_cpl_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (gate_test_enable),
    .push_valid(cpl_fifo_push),
    .push_data (cpl_push_item),
    .out_valid (cpl_valid),
    .out_ready (cpl_ready),
    .out_data  (cpl_data),
    .count     (cpl_count)
  );

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_predicted <= 1'b0;
      evt_replay <= 1'b0;
      evt_reissue <= 1'b0;
    end else begin
      evt_predicted <= predicted;
      evt_replay <= replay_taken;
      evt_reissue <= reissued_now;
    end
  end

endmodule
