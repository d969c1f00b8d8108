// Tag compare over the four ways of a set and selection of one line state.
module dcp_slice_tag_match
  import dcp_pkg::*;
(
  input  logic [WAYS-1:0][ENTRY_W-1:0] ways,
  input  logic [TAG_W-1:0]             tag,
  input  logic [3:0]                   line_index,
  output logic                         hit,
  output logic [1:0]                   hit_way,
  output logic [1:0]                   state,
  output logic [WAYS-1:0]              invalid_ways
);

  logic [WAYS-1:0]    way_hit;
  logic [WAYS-1:0]    first_hit;
  logic [ENTRY_W-1:0] hit_entry;

  // COMPARE
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign invalid_ways[way] = !ways[way][ENTRY_VALID_BIT];
    assign way_hit[way] = ways[way][ENTRY_VALID_BIT] && (ways[way][ENTRY_TAG_LSB +: TAG_W] == tag);
  end

  assign first_hit[0] = way_hit[0];
  assign first_hit[1] = way_hit[1] & !way_hit[0];
  assign first_hit[2] = way_hit[2] & !(|way_hit[1:0]);
  assign first_hit[3] = way_hit[3] & !(|way_hit[2:0]);

  assign hit = |way_hit;
  assign hit_way = {first_hit[3] | first_hit[2], first_hit[3] | first_hit[1]};

  // LINE STATE
  assign hit_entry = (ways[0] & {ENTRY_W{first_hit[0]}})
                     | (ways[1] & {ENTRY_W{first_hit[1]}})
                     | (ways[2] & {ENTRY_W{first_hit[2]}})
                     | (ways[3] & {ENTRY_W{first_hit[3]}});

  assign state = hit_entry[2*line_index +: 2];

endmodule
