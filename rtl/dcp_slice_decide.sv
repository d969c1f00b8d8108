// Decide stage: prediction, table updates, fills and updates of the set, and the output pushes.
module dcp_slice_decide
  import dcp_pkg::*;
#(
  parameter int CT_ENTRIES = 24
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         predict_enable,
  input  logic                         walk_active,
  input  logic [SET_W-1:0]             walk_index,

  // DIRECTORY RETURNS IN R AND M
  input  logic                         r_return,
  input  logic [RTAG_W-1:0]            r_tag,
  input  logic [1:0]                   r_code,
  input  logic                         m_return,
  input  logic [RTAG_W-1:0]            m_tag,
  input  logic [1:0]                   m_code,

  // DECIDE STAGE REGISTER
  input  logic [3:0]                   d_needs,
  input  logic                         d_valid,
  input  logic [2:0]                   d_kind,
  input  logic [2:0]                   d_opcode,
  input  logic [LINE_W-1:0]            d_line,
  input  logic [IDS_W-1:0]             d_ids,
  input  logic [RTAG_W-1:0]            d_tag,
  input  logic [1:0]                   d_code,
  input  logic [SNOOP_ID_W-1:0]        d_snoop_id,
  input  logic [CT_INDEX_W-1:0]        d_ct_index,
  input  logic                         d_generation,
  input  logic                         d_replay,
  input  logic                         d_lookup,
  input  logic [WAYS-1:0][ENTRY_W-1:0] d_ways,
  input  logic                         d_hit,
  input  logic [1:0]                   d_hit_way,
  input  logic [1:0]                   d_state,
  input  logic [WAYS-1:0]              d_invalid_ways,
  input  logic                         d_lookup_ecc,
  input  logic                         d_table_predicted,
  input  logic                         d_table_reissued,
  input  logic                         d_table_ecc,

  // CONFLICT TABLE
  input  logic [CT_ENTRIES-1:0]        ct_match,
  input  logic                         ct_has_free,
  output logic                         ct_allocate,
  output logic                         ct_allocate_replay,
  output logic                         ct_match_replay,
  output logic                         ct_match_supersede,
  input  logic                         ct_index_valid,
  input  logic                         ct_index_generation,
  input  logic                         ct_index_replayed,
  input  logic                         ct_index_snoop_outstanding,
  input  logic                         ct_index_superseded,
  output logic                         ct_index_bits_returned,
  output logic                         ct_index_replay,
  output logic                         ct_index_done,
  output logic                         ct_index_answered,
  input  logic                         depart_valid,
  input  logic [CH_LINE_W-1:0]         depart_line,
  output logic [CH_LINE_W-1:0]         channel_line,

  // READ TABLE
  input  logic                         rt_stale,
  input  logic                         rt_superseded,
  input  logic                         rt_bits_pending,
  input  logic                         rt_release_waiting,
  input  logic                         rt_reissue_pending,
  input  logic [SNOOP_ID_W-1:0]        rt_snoop_id,
  input  logic [1:0]                   rt_final_state,
  output logic                         rt_issued,
  output logic                         rt_issued_predicted,
  output logic                         rt_issued_snooped,
  output logic                         rt_bits_returned,
  output logic                         rt_bits_owned,
  output logic                         rt_answered,
  output logic [1:0]                   rt_answer_final_state,
  output logic                         rt_reissue,
  output logic                         rt_reissue_now,
  output logic                         rt_release_wait,
  output logic                         rt_release_done,
  output logic                         rt_mark_stale,
  output logic [RTAG_W-1:0]            rt_mark_stale_tag,
  output logic                         rt_mark_supersede,

  // WRITEBACK QUEUE
  input  logic                         wbq_match,
  input  logic                         wbq_match_owned,
  output logic                         wbq_update,
  output logic [1:0]                   wbq_state,

  // OUTPUT PUSHES
  output logic                         rd_push,
  output logic [RD_W-1:0]              rd_item,
  output logic                         snp_push,
  output logic [RECORD_W-1:0]          snp_item,
  output logic                         cpl_push,
  output logic [SLICE_CPL_W-1:0]       cpl_item,
  output logic                         predicted,
  output logic                         reissued_now,        // a read sent again leaves D

  // W REGISTER
  output logic                         w_write,
  output logic                         w_lookup,
  output logic [SET_W-1:0]             w_set,
  output logic [1:0]                   w_way,
  output logic [WAYS-1:0][ENTRY_W-1:0] w_ways
);

  logic [CH_LINE_W-1:0]         line;
  logic [SET_W-1:0]             set;
  logic [TAG_W-1:0]             tag;
  logic [3:0]                   line_index;
  logic                         w_same_set;
  logic [WAYS-1:0][ENTRY_W-1:0] ways;
  logic                         recheck_hit;
  logic [1:0]                   recheck_way;
  logic [1:0]                   recheck_state;
  logic [WAYS-1:0]              recheck_invalid;
  logic                         hit;
  logic [1:0]                   hit_way;
  logic [1:0]                   state;
  logic [WAYS-1:0]              invalid_ways;

  logic [2:0]                   plru_bits;
  logic [2:0]                   plru_touched;
  logic [1:0]                   victim;

  logic                         is_request;
  logic                         is_response;
  logic                         is_return;
  logic                         local_read;
  logic                         remote_read;
  logic                         remote_writeback;
  logic                         remote_op;
  logic                         reserved_op;
  logic                         is_replay;
  logic                         is_reissue;
  logic                         ct_hit;
  logic                         predict;

  logic                         response_matched;
  logic                         response_data;
  logic                         bits_in_r;
  logic                         bits_in_m;
  logic                         bits_in_flight;
  logic                         bits_in_flight_owned;
  logic                         response_stale;
  logic                         response_superseded;
  logic                         response_reissue;
  logic                         response_reissue_now;
  logic                         response_wait;
  logic                         response_complete;
  logic [1:0]                   response_state;

  logic [1:0]                   fill_state;
  logic                         return_first_predicted;
  logic                         return_release;
  logic                         return_waited;
  logic                         return_reissue;
  logic                         return_reissue_now;
  logic                         return_waited_release;
  logic                         return_complete;
  logic                         lookup_owned;

  logic                         update;
  logic [1:0]                   update_state;
  logic                         update_changes;
  logic                         fill;
  logic                         write;
  logic [1:0]                   write_state;
  logic [1:0]                   write_way;
  logic [ENTRY_W-1:0]           written_entry;
  logic [1:0]                   final_state;
  logic [1:0]                   outcome;

  // NEWEST SET
  // A write in W to the same set landed after this operation's match, so the
  // tag compare is repeated on the W register.
  assign line = {d_line[LINE_W-1:6], d_line[3:0]};
  assign channel_line = line;
  assign set = d_line[13:6];
  assign tag = d_line[LINE_W-1:14];
  assign line_index = d_line[3:0];
  assign w_same_set = w_write && (w_set == set);
  assign ways = w_same_set ? w_ways : d_ways;

  dcp_slice_tag_match u_recheck (
    .ways        (w_ways),
    .tag         (tag),
    .line_index  (line_index),
    .hit         (recheck_hit),
    .hit_way     (recheck_way),
    .state       (recheck_state),
    .invalid_ways(recheck_invalid)
  );

  assign hit = w_same_set ? recheck_hit : d_hit;
  assign hit_way = w_same_set ? recheck_way : d_hit_way;
  assign state = w_same_set ? recheck_state : d_state;
  assign invalid_ways = w_same_set ? recheck_invalid : d_invalid_ways;

  // REPLACEMENT
  dcp_slice_plru u_plru (
    .clk        (clk),
    .read_set   (set),
    .read_bits  (plru_bits),
    .write_valid(walk_active | (d_valid & d_lookup & (write | hit))),
    .write_set  (walk_active ? walk_index : set),
    .write_bits (walk_active ? 3'b000 : plru_touched)
  );

  always_comb begin
    if (invalid_ways[0]) begin
      victim = 2'd0;
    end else if (invalid_ways[1]) begin
      victim = 2'd1;
    end else if (invalid_ways[2]) begin
      victim = 2'd2;
    end else if (invalid_ways[3]) begin
      victim = 2'd3;
    end else if (!plru_bits[0]) begin
      victim = {1'b0, plru_bits[1]};
    end else begin
      victim = {1'b1, plru_bits[2]};
    end
  end

  // The bits on the path to the used way are set to point away from it.
  always_comb begin
    plru_touched = plru_bits;
    if (!write_way[1]) begin
      plru_touched[0] = 1'b1;
      plru_touched[1] = !write_way[0];
    end else begin
      plru_touched[0] = 1'b0;
      plru_touched[2] = !write_way[0];
    end
  end

  // OPERATION
  assign is_request = d_valid && (d_kind == KIND_REQUEST);
  assign is_response = d_valid && (d_kind == KIND_RESPONSE);
  assign is_return = d_valid && (d_kind == KIND_RETURN);
  assign local_read = is_request && ((d_opcode == OP_RD_SHARED) || (d_opcode == OP_RD_OWN));
  assign remote_read = is_request && ((d_opcode == OP_RMT_RD_SHARED) || (d_opcode == OP_RMT_RD_OWN));
  assign remote_writeback = is_request && (d_opcode == OP_RMT_WRITEBACK);
  assign remote_op = remote_read | remote_writeback;
  assign reserved_op = is_request && (d_opcode > OP_RMT_WRITEBACK);
  assign is_replay = d_valid && (d_kind == KIND_REPLAY);
  assign is_reissue = d_valid && (d_kind == KIND_REISSUE);

  // PREDICTION
  // This is the conflict-table loop: the compare covers the entry written in
  // the previous cycle and the allocation below closes in this cycle.
  assign ct_hit = |ct_match;
  assign predict = local_read && hit && (state == STATE_I) && !ct_hit && !wbq_match && ct_has_free && predict_enable;
  assign predicted = predict;

  assign ct_allocate = predict;
  assign ct_allocate_replay = depart_valid && (depart_line == line);
  assign ct_match_replay = is_request && !reserved_op;
  assign ct_match_supersede = remote_op;

  // RESPONSE
  // A response without data releases the memory data only if the read never saw A. A stale
  // read is sent again once its first bits are back, and while those bits are still out the
  // outcome waits for them, since bits of A make the read stale too.
  assign response_matched = !d_replay || (ct_index_valid && (ct_index_generation == d_generation) && ct_index_snoop_outstanding);
  assign response_data = d_code[1];
  assign response_state = {1'b0, d_code[0]};
  assign response_superseded = d_replay ? ct_index_superseded : rt_superseded;

  // Bits of the read that are already in R or M are taken here, so they never have to
  // complete the read themselves and their completion slot can be given back.
  assign bits_in_r = r_return && (r_tag == d_tag);
  assign bits_in_m = m_return && (m_tag == d_tag);
  assign bits_in_flight = bits_in_r | bits_in_m;
  assign bits_in_flight_owned = (bits_in_r && r_code[1]) || (bits_in_m && m_code[1]);
  assign response_stale = rt_stale | bits_in_flight_owned;

  assign response_reissue = is_response && response_matched && !response_data && response_stale;
  assign response_wait = is_response && response_matched && !response_data && !response_stale
                         && rt_bits_pending && !bits_in_flight;
  assign response_complete = is_response && response_matched && !response_reissue && !response_wait;

  // With its first bits back and a read command place held, a stale read is sent again here.
  assign response_reissue_now = response_reissue && d_needs[NEED_RD] && !rt_bits_pending && !bits_in_flight;
  assign reissued_now = is_reissue | response_reissue_now | return_reissue_now;

  // DIRECTORY RETURN
  // The first return of a predicted read that has not replayed decides it, and so does the
  // first return of a read whose response is waiting for it. A reissued read completes on its
  // return.
  assign fill_state = (d_code == STATE_UNKNOWN) ? STATE_A : d_code;
  assign return_first_predicted = is_return && d_table_predicted && !d_table_reissued;
  assign return_release = return_first_predicted && !ct_index_replayed && (fill_state == STATE_I);
  assign return_waited = is_return && rt_release_waiting;
  assign return_reissue = return_waited && (fill_state == STATE_A);
  assign return_waited_release = return_waited && (fill_state != STATE_A);
  assign return_complete = return_release || return_waited_release || (is_return && d_table_reissued);

  // The first bits of a read that is marked to be sent again, or that turn out stale now, send
  // it from here when a read command place is held. Only the first read's bits can find a mark.
  assign return_reissue_now = is_return && d_needs[NEED_RD] && !d_table_reissued
                              && (return_reissue || rt_reissue_pending);

  assign ct_index_bits_returned = return_first_predicted;
  assign ct_index_replay = return_first_predicted && (fill_state != STATE_I);
  assign ct_index_done = return_release
                         || (is_return && d_table_predicted && (d_table_reissued || return_waited_release))
                         || (response_complete && d_replay);
  assign ct_index_answered = is_response && d_replay && response_matched;

  // READ TABLE
  assign rt_issued = local_read | remote_read;
  assign rt_issued_predicted = predict;
  assign rt_issued_snooped = local_read & !predict;
  assign rt_bits_returned = is_return;
  assign rt_bits_owned = (fill_state == STATE_A);
  assign rt_answered = is_response && response_matched;
  assign rt_answer_final_state = final_state;
  assign rt_reissue = (response_reissue & !response_reissue_now) | (return_reissue & !return_reissue_now);
  assign rt_reissue_now = response_reissue_now | return_reissue_now;
  assign rt_release_wait = response_wait;
  assign rt_release_done = return_waited;
  assign rt_mark_supersede = remote_op;

  // STALE STATE
  // The lookup and the writeback queue are judged in a register of their own, so the compare
  // stays off the conflict-table loop. The read's response is never within a cycle of its D.
  assign lookup_owned = hit && (state == STATE_A);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_mark_stale <= 1'b0;
    end else begin
      rt_mark_stale <= local_read & (lookup_owned | wbq_match_owned);
    end
  end

  always_ff @(posedge clk) begin
    rt_mark_stale_tag <= d_tag;
  end

  // UPDATE AND FILL
  always_comb begin
    update_state = STATE_I;
    if (remote_read && (d_opcode == OP_RMT_RD_OWN)) begin
      update_state = STATE_A;
    end else if (remote_read) begin
      update_state = (hit && (state == STATE_A)) ? STATE_A : STATE_S;
    end else if (is_response) begin
      update_state = response_state;
    end
  end

  assign update = remote_op || (is_response && response_matched && !response_superseded);
  assign update_changes = !hit || (state != update_state);
  assign fill = is_return && !wbq_match && (!hit || (state == STATE_UNKNOWN));
  assign write = (update && update_changes) || fill;
  assign write_state = is_return ? fill_state : update_state;
  assign write_way = write ? (hit ? hit_way : victim) : hit_way;

  // A region that is not cached takes a way with every other line unknown.
  always_comb begin
    if (hit) begin
      written_entry = ways[hit_way];
    end else begin
      written_entry = {1'b1, tag, {(2 * REGION_LINES){1'b1}}};
    end
    // Constant slices keep the state write free of a variable-offset shift
    // in the netlist.
    for (int region_line = 0; region_line < REGION_LINES; region_line++) begin
      if (line_index == 4'(region_line)) begin
        written_entry[2*region_line +: 2] = write_state;
      end
    end
  end

  assign wbq_update = update;
  assign wbq_state = update_state;

  // OUTPUTS
  assign final_state = write ? write_state : (hit ? state : STATE_UNKNOWN);

  always_comb begin
    if (remote_writeback) begin
      outcome = OUT_NO_DATA;
    end else if (reserved_op) begin
      outcome = OUT_REJECTED;
    end else if (is_response && response_data) begin
      outcome = OUT_SNOOP_DATA;
    end else begin
      outcome = OUT_RELEASED;
    end
  end

  assign rd_push = local_read | remote_read | is_reissue | response_reissue_now | return_reissue_now;
  assign rd_item = {predict, d_tag, line};
  assign snp_push = (local_read & !predict) | is_replay;

  always_comb begin
    snp_item = '0;
    snp_item[RECORD_OPCODE_LSB +: 3] = d_opcode;
    snp_item[RECORD_LINE_LSB +: LINE_W] = d_line;
    snp_item[RECORD_RTAG_LSB +: RTAG_W] = d_tag;
    snp_item[RECORD_CT_INDEX_LSB +: CT_INDEX_W] = is_replay ? d_ct_index : '0;
    snp_item[RECORD_GEN_BIT] = is_replay & d_generation;
    snp_item[RECORD_REPLAY_BIT] = is_replay;
    snp_item[RECORD_TYPE_BIT] = (d_opcode == OP_RD_OWN);
    snp_item[REQ_CTX_LSB +: IDS_W] = d_ids;
  end

  // A remote read completes here with the state it wrote. Its memory data is named by its
  // read tag, which stays allocated until its directory bits return.
  assign cpl_push = remote_op | reserved_op | response_complete | (is_return & return_complete);

  always_comb begin
    cpl_item = '0;
    cpl_item[77:75] = d_opcode;
    cpl_item[74:20] = d_ids;
    cpl_item[19:15] = (remote_writeback || reserved_op) ? '0 : d_tag;
    cpl_item[14:13] = outcome;
    cpl_item[12:11] = final_state;
    if (is_response) begin
      cpl_item[10:4] = d_snoop_id;
      cpl_item[3] = d_replay;
      cpl_item[2] = d_replay;
      cpl_item[0] = d_table_ecc;
    end else if (is_return) begin
      if (d_table_reissued || return_waited) begin
        cpl_item[12:11] = rt_final_state;
        cpl_item[10:4] = rt_snoop_id;
      end
      cpl_item[3] = d_table_predicted;
      cpl_item[2] = d_table_predicted & (d_table_reissued | return_waited);
      cpl_item[1] = d_table_reissued;
      cpl_item[0] = d_table_ecc;
    end else begin
      cpl_item[0] = d_lookup_ecc;
    end
  end

  // W REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write <= 1'b0;
      w_lookup <= 1'b0;
    end else begin
      w_write <= write;
      w_lookup <= d_valid & d_lookup;
    end
  end

  always_ff @(posedge clk) begin
    w_set <= set;
    w_way <= write_way;
    for (int way = 0; way < WAYS; way++) begin
      w_ways[way] <= (write && (write_way == 2'(way))) ? written_entry : ways[way];
    end
  end

endmodule
