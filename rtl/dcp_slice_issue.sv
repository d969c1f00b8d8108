// Issue stage: picks the next operation, reserves its output slots and starts its set read.
module dcp_slice_issue
  import dcp_pkg::*;
#(
  parameter int RD_DEPTH = 4,
  parameter int SNP_DEPTH = 4,
  parameter int CPL_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   walk_active,

  // INPUT HEADS
  input  logic                   req_valid,
  input  logic [REQ_W-1:0]       req_data,
  output logic                   req_pop,
  input  logic                   rsp_valid,
  input  logic [SLICE_RSP_W-1:0] rsp_data,
  output logic                   rsp_pop,
  input  logic                   ret_valid,
  input  logic [DIR_W-1:0]       ret_data,
  output logic                   ret_pop,

  // TABLE WORK
  input  logic                   replay_valid,
  input  logic [RTAG_W-1:0]      replay_tag,
  input  logic [CT_INDEX_W-1:0]  replay_index,
  input  logic                   replay_generation,
  output logic                   replay_taken,
  input  logic                   reissue_valid,
  input  logic [RTAG_W-1:0]      reissue_tag,
  output logic                   reissue_taken,

  // RESERVATION
  input  logic [$clog2(RD_DEPTH+1)-1:0]  rd_count,
  input  logic [$clog2(SNP_DEPTH+1)-1:0] snp_count,
  input  logic [$clog2(CPL_DEPTH+1)-1:0] cpl_count,
  input  logic [4:0]             wbq_count,
  input  logic [3:0]             m_needs,
  input  logic [3:0]             d_needs,
  input  logic                   tag_free,
  input  logic                   tag_spare,
  input  logic [RTAG_W-1:0]      free_tag,
  output logic                   tag_allocate,
  output logic [LINE_W-1:0]      allocate_line,
  output logic [2:0]             allocate_opcode,
  output logic [IDS_W-1:0]       allocate_ids,

  // SET SOURCE
  input  logic                   w_write,
  input  logic [SET_W-1:0]       w_set,
  output logic [SET_W-1:0]       issue_set,
  input  logic                   buffer_hit,
  output logic                   issue_lock,
  output logic                   sram_read,

  // CREDITS
  output logic                   req_credit,
  output logic                   rsp_credit,

  // READ STAGE REGISTER
  output logic                   r_valid,
  output logic [2:0]             r_kind,
  output logic [2:0]             r_opcode,
  output logic [LINE_W-1:0]      r_line,
  output logic [IDS_W-1:0]       r_ids,
  output logic [RTAG_W-1:0]      r_tag,
  output logic [1:0]             r_code,
  output logic [SNOOP_ID_W-1:0]  r_snoop_id,
  output logic [CT_INDEX_W-1:0]  r_ct_index,
  output logic                   r_generation,
  output logic                   r_replay,
  output logic                   r_lookup,
  output logic                   r_from_sram,
  output logic [3:0]             r_needs
);

  logic                  pick_response;
  logic                  pick_return;
  logic                  replay_room;
  logic                  response_read_room;
  logic                  pick_replay;
  logic                  pick_reissue;
  logic                  pick_request;
  logic [2:0]            request_opcode;
  logic                  request_remote_read;
  logic                  request_read;
  logic [2:0]            kind;
  logic [2:0]            opcode;
  logic [LINE_W-1:0]     line;
  logic [IDS_W-1:0]      ids;
  logic [RTAG_W-1:0]     tag;
  logic [1:0]            code;
  logic [CT_INDEX_W-1:0] ct_index;
  logic                  generation;
  logic                  lookup;
  logic [3:0]            needs;
  logic [3:0]            inflight_rd;
  logic [3:0]            inflight_snp;
  logic [3:0]            inflight_cpl;
  logic [3:0]            inflight_wbq;
  logic                  slots_free;
  logic                  w_same_set;
  logic                  from_sram;
  logic                  head_valid;
  logic                  issue;

  // PRIORITY
  // Responses go first and directory returns next, so neither ever waits behind
  // an operation that is short of a snoop slot. A replay is taken only when the
  // snoop queue has a place that nothing in flight holds. Otherwise it stays in
  // its conflict-table entry and lets the other sources pass, because a request
  // held behind it could close a loop through the link partner.
  assign replay_room = 32'(snp_count) + 32'(r_needs[NEED_SNP]) + 32'(m_needs[NEED_SNP])
                       + 32'(d_needs[NEED_SNP]) < SNP_DEPTH;
  // A response or a directory return also takes a read command place when one is free, so that
  // a stale read can be sent again from its D without an operation of its own. Neither ever
  // waits for that place.
  assign response_read_room = 32'(rd_count) + 32'(r_needs[NEED_RD]) + 32'(m_needs[NEED_RD])
                              + 32'(d_needs[NEED_RD]) < RD_DEPTH;
  assign pick_response = rsp_valid;
  assign pick_return = !rsp_valid & ret_valid;
  assign pick_replay = !rsp_valid & !ret_valid & replay_valid & replay_room;
  assign pick_reissue = !rsp_valid & !ret_valid & !pick_replay & reissue_valid;
  assign pick_request = !rsp_valid & !ret_valid & !pick_replay & !reissue_valid & req_valid;

  assign request_opcode = req_data[REQ_OPCODE_LSB +: 3];
  assign request_remote_read = (request_opcode == OP_RMT_RD_SHARED) || (request_opcode == OP_RMT_RD_OWN);
  assign request_read = (request_opcode == OP_RD_SHARED) || (request_opcode == OP_RD_OWN) || request_remote_read;

  // FIELDS
  // Replays and reissues take their line and identifiers from the read table
  // in the read stage, and make no lookup. Responses and returns leave the
  // channel bits of the line at 0, because the slice never sends their line on.
  always_comb begin
    kind = KIND_REQUEST;
    opcode = request_opcode;
    line = req_data[REQ_LINE_LSB +: LINE_W];
    ids = req_data[REQ_CTX_LSB +: IDS_W];
    tag = free_tag;
    code = '0;
    ct_index = '0;
    generation = 1'b0;
    lookup = 1'b1;
    if (pick_response) begin
      kind = KIND_RESPONSE;
      opcode = rsp_data[RECORD_OPCODE_LSB +: 3];
      line = {rsp_data[RECORD_LINE_LSB+6 +: LINE_W-6], 2'b00, rsp_data[RECORD_LINE_LSB +: 4]};
      ids = rsp_data[REQ_CTX_LSB +: IDS_W];
      tag = rsp_data[RECORD_RTAG_LSB +: RTAG_W];
      code = rsp_data[RSP_RESULT_LSB +: 2];
      ct_index = rsp_data[RECORD_CT_INDEX_LSB +: CT_INDEX_W];
      generation = rsp_data[RECORD_GEN_BIT];
    end else if (pick_return) begin
      kind = KIND_RETURN;
      line = {ret_data[CH_LINE_W-1:4], 2'b00, ret_data[3:0]};
      tag = ret_data[CH_LINE_W +: RTAG_W];
      code = ret_data[CH_LINE_W+RTAG_W +: 2];
    end else if (pick_replay) begin
      kind = KIND_REPLAY;
      tag = replay_tag;
      ct_index = replay_index;
      generation = replay_generation;
      lookup = 1'b0;
    end else if (pick_reissue) begin
      kind = KIND_REISSUE;
      tag = reissue_tag;
      lookup = 1'b0;
    end
  end

  assign issue_set = line[13:6];

  // SLOTS
  always_comb begin
    needs = '0;
    if (pick_response) begin
      needs[NEED_RD] = response_read_room;
      needs[NEED_CPL] = 1'b1;
      needs[NEED_WBQ] = 1'b1;
    end else if (pick_return) begin
      needs[NEED_RD] = response_read_room;
      needs[NEED_CPL] = 1'b1;
    end else if (pick_replay) begin
      needs[NEED_SNP] = 1'b1;
    end else if (pick_reissue) begin
      needs[NEED_RD] = 1'b1;
    end else begin
      case (request_opcode)
        OP_RD_SHARED, OP_RD_OWN: begin
          needs[NEED_RD] = 1'b1;
          needs[NEED_SNP] = 1'b1;
        end
        OP_RMT_RD_SHARED, OP_RMT_RD_OWN: begin
          needs[NEED_RD] = 1'b1;
          needs[NEED_CPL] = 1'b1;
          needs[NEED_WBQ] = 1'b1;
        end
        OP_RMT_WRITEBACK: begin
          needs[NEED_CPL] = 1'b1;
          needs[NEED_WBQ] = 1'b1;
        end
        default: begin
          needs[NEED_CPL] = 1'b1;
        end
      endcase
    end
  end

  assign inflight_rd = 4'(r_needs[NEED_RD]) + 4'(m_needs[NEED_RD]) + 4'(d_needs[NEED_RD]) + 4'(needs[NEED_RD]);
  assign inflight_snp = 4'(r_needs[NEED_SNP]) + 4'(m_needs[NEED_SNP]) + 4'(d_needs[NEED_SNP]) + 4'(needs[NEED_SNP]);
  assign inflight_cpl = 4'(r_needs[NEED_CPL]) + 4'(m_needs[NEED_CPL]) + 4'(d_needs[NEED_CPL]) + 4'(needs[NEED_CPL]);
  assign inflight_wbq = 4'(r_needs[NEED_WBQ]) + 4'(m_needs[NEED_WBQ]) + 4'(d_needs[NEED_WBQ]) + 4'(needs[NEED_WBQ]);

  assign slots_free = (32'(rd_count) + 32'(inflight_rd) <= RD_DEPTH)
                      && (32'(snp_count) + 32'(inflight_snp) <= SNP_DEPTH)
                      && (32'(cpl_count) + 32'(inflight_cpl) <= CPL_DEPTH)
                      && (32'(wbq_count) + 32'(inflight_wbq) <= WBQ_ENTRIES)
                      && ((request_remote_read ? tag_free : tag_spare) || !(pick_request && request_read));

  // SET SOURCE
  // The set comes from the W register or the entry buffer when either holds it.
  // Otherwise the SRAMs are read, which cannot happen while W writes one of them.
  assign w_same_set = w_write && (w_set == issue_set);
  assign from_sram = lookup && !w_same_set && !buffer_hit;

  // The entry buffer is locked for the candidate whether or not it issues,
  // which keeps the lock off the long issue decision.
  assign head_valid = rsp_valid | ret_valid | pick_replay | reissue_valid | req_valid;
  assign issue = head_valid && !walk_active && slots_free && !(from_sram && w_write);

  assign rsp_pop = issue & pick_response;
  assign ret_pop = issue & pick_return;
  assign replay_taken = issue & pick_replay;
  assign reissue_taken = issue & pick_reissue;
  assign req_pop = issue & pick_request;
  assign tag_allocate = req_pop & request_read;
  assign allocate_line = req_data[REQ_LINE_LSB +: LINE_W];
  assign allocate_opcode = request_opcode;
  assign allocate_ids = req_data[REQ_CTX_LSB +: IDS_W];
  assign sram_read = issue & from_sram;
  assign issue_lock = head_valid & lookup & !from_sram;

  // READ STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_needs <= '0;
      req_credit <= 1'b0;
      rsp_credit <= 1'b0;
    end else begin
      r_valid <= issue;
      r_needs <= needs & {4{issue}};
      req_credit <= req_pop;
      rsp_credit <= rsp_pop;
    end
  end

  always_ff @(posedge clk) begin
    r_kind <= kind;
    r_opcode <= opcode;
    r_line <= line;
    r_ids <= ids;
    r_tag <= tag;
    r_code <= code;
    r_snoop_id <= rsp_data[RSP_SNOOP_ID_LSB +: SNOOP_ID_W];
    r_ct_index <= ct_index;
    r_generation <= generation;
    r_replay <= pick_response & rsp_data[RECORD_REPLAY_BIT];
    r_lookup <= lookup;
    r_from_sram <= from_sram;
  end

endmodule
