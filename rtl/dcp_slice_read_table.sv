// Read table holding every read tag of the slice from issue until it is freed.
module dcp_slice_read_table
  import dcp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ALLOCATION IN ISSUE
  output logic                  has_free,
  output logic                  has_spare,
  output logic [RTAG_W-1:0]     free_tag,
  input  logic                  allocate,
  input  logic [LINE_W-1:0]     allocate_line,
  input  logic [2:0]            allocate_opcode,
  input  logic [IDS_W-1:0]      allocate_ids,

  // READ PORT IN READ STAGE
  input  logic [RTAG_W-1:0]     read_tag,
  output logic [2:0]            read_opcode,
  output logic [IDS_W-1:0]      read_ids,
  output logic [LINE_W-1:0]     read_line,
  output logic                  read_predicted,
  output logic [CT_INDEX_W-1:0] read_ct_index,
  output logic                  read_reissued,
  output logic                  read_release_waiting,
  output logic                  read_reissue_pending,
  output logic                  read_ecc,

  // OWN TAG IN DECIDE
  input  logic [RTAG_W-1:0]     own_tag,
  output logic                  own_stale,
  output logic                  own_superseded,
  output logic                  own_bits_pending,
  output logic                  own_release_waiting,
  output logic                  own_reissue_pending,
  output logic [SNOOP_ID_W-1:0] own_snoop_id,
  output logic [1:0]            own_final_state,
  input  logic                  issued,
  input  logic                  issued_predicted,
  input  logic [CT_INDEX_W-1:0] issued_ct_index,
  input  logic                  issued_snooped,
  input  logic                  issued_ecc,
  input  logic                  bits_returned,
  input  logic                  bits_owned,
  input  logic                  answered,
  input  logic [SNOOP_ID_W-1:0] answer_snoop_id,
  input  logic [1:0]            answer_final_state,
  input  logic                  reissue,
  input  logic                  reissue_now,
  input  logic                  release_wait,
  input  logic                  release_done,

  // STATE SEEN IN DECIDE, ONE CYCLE LATER
  input  logic                  mark_stale,
  input  logic [RTAG_W-1:0]     mark_stale_tag,

  // REMOTE REQUEST MARKING IN DECIDE
  input  logic [CH_LINE_W-1:0]  compare_line,
  input  logic                  mark_supersede,

  // COMPLETION LEAVING THE SLICE
  input  logic                  completion_sent,
  input  logic [RTAG_W-1:0]     completion_tag,

  // REISSUE TO SEND
  output logic                  reissue_valid,
  output logic [RTAG_W-1:0]     reissue_tag,
  input  logic                  reissue_taken
);

  logic [RTAGS-1:0]      busy;
  logic [RTAGS-1:0]      completion_left;
  logic [RTAGS-1:0]      bits_pending;
  logic [RTAGS-1:0]      reissue_pending;
  logic [RTAGS-1:0]      reissued;
  logic [RTAGS-1:0]      snooped;
  logic [RTAGS-1:0]      stale;
  logic [RTAGS-1:0]      superseded;
  logic [RTAGS-1:0]      release_waiting;
  logic [1:0]            final_state [RTAGS];
  logic [RTAGS-1:0]      predicted;
  logic [RTAGS-1:0]      ecc;
  logic [CT_INDEX_W-1:0] ct_index [RTAGS];
  logic [SNOOP_ID_W-1:0] snoop_id [RTAGS];
  logic [LINE_W-1:0]     line [RTAGS];
  logic [2:0]            opcode [RTAGS];
  logic [IDS_W-1:0]      ids [RTAGS];
  logic [RTAGS-1:0]      gated_clk;

  logic [RTAGS-1:0]      free_first;
  logic [RTAGS-1:0]      allocated;
  logic [RTAGS-1:0]      own;
  logic [RTAGS-1:0]      stale_marked;
  logic [RTAGS-1:0]      marked;
  logic [RTAGS-1:0]      sent;
  logic [RTAGS-1:0]      freed;
  logic [RTAGS-1:0]      ready_to_reissue;
  logic [RTAGS-1:0]      reissue_first;
  logic [RTAGS-1:0]      picked;
  logic                  staging_load;
  logic [RTAG_W-1:0]     reissue_pick;

  // FREE TAG
  always_comb begin
    free_first = '0;
    free_tag = '0;
    for (int entry = RTAGS - 1; entry >= 0; entry--) begin
      if (!busy[entry]) begin
        free_first = '0;
        free_first[entry] = 1'b1;
        free_tag = RTAG_W'(entry);
      end
    end
  end

  assign has_free = !(&busy);

  // At least two tags are free. The last one is kept for the other socket's reads.
  always_comb begin
    logic any_free;
    any_free = 1'b0;
    has_spare = 1'b0;
    for (int entry = 0; entry < RTAGS; entry++) begin
      has_spare = has_spare | (any_free & !busy[entry]);
      any_free = any_free | !busy[entry];
    end
  end
  assign allocated = free_first & {RTAGS{allocate}};

  // READ PORTS
  assign read_opcode = opcode[read_tag];
  assign read_ids = ids[read_tag];
  assign read_line = line[read_tag];
  assign read_predicted = predicted[read_tag];
  assign read_ct_index = ct_index[read_tag];
  assign read_reissued = reissued[read_tag];
  assign read_release_waiting = release_waiting[read_tag];
  assign read_reissue_pending = reissue_pending[read_tag];
  assign read_ecc = ecc[read_tag];

  assign own_stale = stale[own_tag];
  assign own_superseded = superseded[own_tag];
  assign own_bits_pending = bits_pending[own_tag];
  assign own_release_waiting = release_waiting[own_tag];
  assign own_reissue_pending = reissue_pending[own_tag];
  assign own_snoop_id = snoop_id[own_tag];
  assign own_final_state = final_state[own_tag];

  // ENTRY EVENTS
  // A tag is freed once its completion has left and no read under it is
  // waiting for directory bits or waiting to be issued again.
  always_comb begin
    for (int entry = 0; entry < RTAGS; entry++) begin
      own[entry] = (own_tag == RTAG_W'(entry));
      sent[entry] = completion_sent && (completion_tag == RTAG_W'(entry));
      stale_marked[entry] = mark_stale && (mark_stale_tag == RTAG_W'(entry));
      marked[entry] = busy[entry] && snooped[entry]
                      && ({line[entry][LINE_W-1:6], line[entry][3:0]} == compare_line);
      freed[entry] = busy[entry] && completion_left[entry] && !bits_pending[entry] && !reissue_pending[entry];
      ready_to_reissue[entry] = reissue_pending[entry] && !bits_pending[entry];
    end
  end

  // REISSUE STAGING
  always_comb begin
    reissue_first = '0;
    reissue_pick = '0;
    for (int entry = RTAGS - 1; entry >= 0; entry--) begin
      if (ready_to_reissue[entry]) begin
        reissue_first = '0;
        reissue_first[entry] = 1'b1;
        reissue_pick = RTAG_W'(entry);
      end
    end
  end

  assign staging_load = (!reissue_valid || reissue_taken) && (|ready_to_reissue);
  assign picked = reissue_first & {RTAGS{staging_load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reissue_valid <= 1'b0;
    end else if (!reissue_valid || reissue_taken) begin
      reissue_valid <= |ready_to_reissue;
    end
  end

  always_ff @(posedge clk) begin
    if (staging_load) begin
      reissue_tag <= reissue_pick;
    end
  end

  // ENTRY FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      completion_left <= '0;
      bits_pending <= '0;
      reissue_pending <= '0;
      reissued <= '0;
      snooped <= '0;
      stale <= '0;
      superseded <= '0;
      release_waiting <= '0;
      predicted <= '0;
      ecc <= '0;
    end else begin
      for (int entry = 0; entry < RTAGS; entry++) begin
        if (allocated[entry]) begin
          busy[entry] <= 1'b1;
          completion_left[entry] <= 1'b0;
          bits_pending[entry] <= 1'b1;
          reissue_pending[entry] <= 1'b0;
          reissued[entry] <= 1'b0;
          snooped[entry] <= 1'b0;
          stale[entry] <= 1'b0;
          superseded[entry] <= 1'b0;
          release_waiting[entry] <= 1'b0;
          predicted[entry] <= 1'b0;
          ecc[entry] <= 1'b0;
        end else begin
          if (freed[entry]) begin
            busy[entry] <= 1'b0;
          end
          completion_left[entry] <= completion_left[entry] | sent[entry];
          bits_pending[entry] <= (bits_pending[entry] & !(bits_returned & own[entry])) | picked[entry]
                                 | (reissue_now & own[entry]);
          reissue_pending[entry] <= (reissue_pending[entry] | (reissue & own[entry])) & !picked[entry]
                                    & !(reissue_now & own[entry]);
          reissued[entry] <= reissued[entry] | picked[entry] | (reissue_now & own[entry]);
          snooped[entry] <= snooped[entry] | (issued & issued_snooped & own[entry]);
          stale[entry] <= stale[entry] | stale_marked[entry] | (bits_returned & bits_owned & own[entry]);
          superseded[entry] <= superseded[entry] | (mark_supersede & marked[entry]);
          release_waiting[entry] <= (release_waiting[entry] | (release_wait & own[entry]))
                                    & !(release_done & own[entry]);
          if (issued && own[entry]) begin
            predicted[entry] <= issued_predicted;
            ecc[entry] <= issued_ecc;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RTAGS; entry++) begin
      if (issued && own[entry]) begin
        ct_index[entry] <= issued_ct_index;
      end
      if (answered && own[entry]) begin
        snoop_id[entry] <= answer_snoop_id;
        final_state[entry] <= answer_final_state;
      end
    end
  end

  // ENTRY ADDRESS AND IDENTIFIERS
  for (genvar entry = 0; entry < RTAGS; entry++) begin : g_entry
    dcp_clock_gate u_gate (
      .clk      (clk),
      .enable   (allocated[entry]),
      .scan_en  (scan_en),
      .gated_clk(gated_clk[entry])
    );

    logic [LINE_W-1:0] stored_line;
    logic [2:0]        stored_opcode;
    logic [IDS_W-1:0]  stored_ids;

    always_ff @(posedge gated_clk[entry]) begin
      stored_line <= allocate_line;
      stored_opcode <= allocate_opcode;
      stored_ids <= allocate_ids;
    end

    assign line[entry] = stored_line;
    assign opcode[entry] = stored_opcode;
    assign ids[entry] = stored_ids;
  end

endmodule
