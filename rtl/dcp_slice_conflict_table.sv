// Conflict table of the predicted reads in flight, matched on the channel line address.
module dcp_slice_conflict_table
  import dcp_pkg::*;
#(
  parameter int ENTRIES = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // REQUEST IN DECIDE
  input  logic [CH_LINE_W-1:0]  compare_line,
  output logic [ENTRIES-1:0]    match,
  output logic                  has_free,
  output logic [CT_INDEX_W-1:0] free_index,
  input  logic                  allocate,
  input  logic [RTAG_W-1:0]     allocate_tag,
  input  logic                  allocate_replay,
  input  logic                  match_replay,
  input  logic                  match_supersede,

  // ONE ENTRY BY INDEX IN DECIDE
  input  logic [CT_INDEX_W-1:0] index,
  output logic                  index_valid,
  output logic                  index_generation,
  output logic                  index_replayed,
  output logic                  index_snoop_outstanding,
  output logic                  index_superseded,
  input  logic                  index_bits_returned,
  input  logic                  index_replay,
  input  logic                  index_done,
  input  logic                  index_answered,

  // SNOOP LEAVING THE SLICE
  input  logic                  depart_valid,
  input  logic [CH_LINE_W-1:0]  depart_line,
  input  logic                  depart_replay,
  input  logic [CT_INDEX_W-1:0] depart_index,

  // REPLAY TO SEND
  output logic                  replay_valid,
  output logic [CT_INDEX_W-1:0] replay_index,
  output logic                  replay_generation,
  output logic [RTAG_W-1:0]     replay_tag,
  input  logic                  replay_taken
);

  logic [ENTRIES-1:0]   valid;
  logic [ENTRIES-1:0]   generation;
  logic [ENTRIES-1:0]   replayed;
  logic [ENTRIES-1:0]   replay_pending;
  logic [ENTRIES-1:0]   snoop_outstanding;
  logic [ENTRIES-1:0]   bits_returned;
  logic [ENTRIES-1:0]   done;
  logic [ENTRIES-1:0]   superseded;
  logic [CH_LINE_W-1:0] line [ENTRIES];
  logic [RTAG_W-1:0]    tag [ENTRIES];
  logic [ENTRIES-1:0]   gated_clk;

  logic [ENTRIES-1:0]   free_first;
  logic [ENTRIES-1:0]   allocated;
  logic [ENTRIES-1:0]   indexed;
  logic [ENTRIES-1:0]   depart_match;
  logic [ENTRIES-1:0]   trigger;
  logic [ENTRIES-1:0]   freed;
  logic [ENTRIES-1:0]   pending_first;
  logic [ENTRIES-1:0]   picked;
  logic                 staging_load;

  // COMPARES
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = valid[entry] && (line[entry] == compare_line);
      depart_match[entry] = valid[entry] && (line[entry] == depart_line);
    end
  end

  // FREE ENTRY
  always_comb begin
    free_first = '0;
    free_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        free_first = '0;
        free_first[entry] = 1'b1;
        free_index = CT_INDEX_W'(entry);
      end
    end
  end

  assign has_free = !(&valid);
  assign allocated = free_first & {ENTRIES{allocate}};

  // INDEXED ENTRY
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      indexed[entry] = (index == CT_INDEX_W'(entry));
    end
  end

  always_comb begin
    index_valid = 1'b0;
    index_generation = 1'b0;
    index_replayed = 1'b0;
    index_snoop_outstanding = 1'b0;
    index_superseded = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (indexed[entry]) begin
        index_valid = valid[entry];
        index_generation = generation[entry];
        index_replayed = replayed[entry];
        index_snoop_outstanding = snoop_outstanding[entry];
        index_superseded = superseded[entry];
      end
    end
  end

  // REPLAY TRIGGERS
  // A snoop leaving for the entry's own replay never matches it, and the decide
  // stage wins when it completes the entry in the same cycle.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      trigger[entry] = ((match_replay && match[entry])
                        || (index_replay && indexed[entry])
                        || (depart_valid && depart_match[entry]
                            && !(depart_replay && (depart_index == CT_INDEX_W'(entry)))
                            && !(index_done && indexed[entry])))
                       && !replayed[entry]
                       && !done[entry];
      freed[entry] = valid[entry] && done[entry] && bits_returned[entry]
                     && !snoop_outstanding[entry] && !replay_pending[entry];
    end
  end

  // REPLAY STAGING
  always_comb begin
    pending_first = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (replay_pending[entry]) begin
        pending_first = '0;
        pending_first[entry] = 1'b1;
      end
    end
  end

  assign staging_load = (!replay_valid || replay_taken) && (|replay_pending);
  assign picked = pending_first & {ENTRIES{staging_load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (!replay_valid || replay_taken) begin
      replay_valid <= |replay_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (staging_load) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (pending_first[entry]) begin
          replay_index <= CT_INDEX_W'(entry);
          replay_generation <= generation[entry];
          replay_tag <= tag[entry];
        end
      end
    end
  end

  // ENTRY FLAGS
  // A remote request on the line supersedes the entry even when it is the one that starts the replay,
  // because the other socket may answer that snoop from its state before its own request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      generation <= '0;
      replayed <= '0;
      replay_pending <= '0;
      snoop_outstanding <= '0;
      bits_returned <= '0;
      done <= '0;
      superseded <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocated[entry]) begin
          valid[entry] <= 1'b1;
          replayed[entry] <= allocate_replay;
          replay_pending[entry] <= allocate_replay;
          snoop_outstanding[entry] <= 1'b0;
          bits_returned[entry] <= 1'b0;
          done[entry] <= 1'b0;
          superseded[entry] <= 1'b0;
        end else begin
          if (freed[entry]) begin
            valid[entry] <= 1'b0;
            generation[entry] <= !generation[entry];
          end
          replayed[entry] <= replayed[entry] | trigger[entry];
          replay_pending[entry] <= (replay_pending[entry] & !picked[entry]) | trigger[entry];
          snoop_outstanding[entry] <= (snoop_outstanding[entry] & !(index_answered & indexed[entry])) | picked[entry];
          bits_returned[entry] <= bits_returned[entry] | (index_bits_returned & indexed[entry]);
          done[entry] <= done[entry] | (index_done & indexed[entry]);
          superseded[entry] <= superseded[entry] | (match_supersede & match[entry]);
        end
      end
    end
  end

  // ENTRY ADDRESS AND TAG
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    dcp_clock_gate u_gate (
      .clk      (clk),
      .enable   (allocated[entry]),
      .scan_en  (scan_en),
      .gated_clk(gated_clk[entry])
    );

    logic [CH_LINE_W-1:0] stored_line;
    logic [RTAG_W-1:0]    stored_tag;

    always_ff @(posedge gated_clk[entry]) begin
      stored_line <= compare_line;
      stored_tag <= allocate_tag;
    end

    assign line[entry] = stored_line;
    assign tag[entry] = stored_tag;
  end

endmodule
