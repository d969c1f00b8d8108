// Match stage: newest copy of the set and the tag compare over its four ways.
module dcp_slice_match_stage
  import dcp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         m_valid,
  input  logic [2:0]                   m_kind,
  input  logic [2:0]                   m_opcode,
  input  logic [LINE_W-1:0]            m_line,
  input  logic [IDS_W-1:0]             m_ids,
  input  logic [RTAG_W-1:0]            m_tag,
  input  logic [1:0]                   m_code,
  input  logic [SNOOP_ID_W-1:0]        m_snoop_id,
  input  logic [CT_INDEX_W-1:0]        m_ct_index,
  input  logic                         m_generation,
  input  logic                         m_replay,
  input  logic                         m_lookup,
  input  logic [3:0]                   m_needs,
  input  logic [WAYS-1:0][ENTRY_W-1:0] m_ways,
  input  logic                         m_lookup_ecc,
  input  logic                         m_table_predicted,
  input  logic                         m_table_reissued,
  input  logic                         m_table_ecc,

  input  logic                         w_write,
  input  logic [SET_W-1:0]             w_set,
  input  logic [WAYS-1:0][ENTRY_W-1:0] w_ways,
  output logic [SET_W-1:0]             buffer_set,
  input  logic                         buffer_hit,
  input  logic [WAYS-1:0][ENTRY_W-1:0] buffer_ways,

  output logic                         d_valid,
  output logic [2:0]                   d_kind,
  output logic [2:0]                   d_opcode,
  output logic [LINE_W-1:0]            d_line,
  output logic [IDS_W-1:0]             d_ids,
  output logic [RTAG_W-1:0]            d_tag,
  output logic [1:0]                   d_code,
  output logic [SNOOP_ID_W-1:0]        d_snoop_id,
  output logic [CT_INDEX_W-1:0]        d_ct_index,
  output logic                         d_generation,
  output logic                         d_replay,
  output logic                         d_lookup,
  output logic [3:0]                   d_needs,
  output logic [WAYS-1:0][ENTRY_W-1:0] d_ways,
  output logic                         d_hit,
  output logic [1:0]                   d_hit_way,
  output logic [1:0]                   d_state,
  output logic [WAYS-1:0]              d_invalid_ways,
  output logic                         d_lookup_ecc,
  output logic                         d_table_predicted,
  output logic                         d_table_reissued,
  output logic                         d_table_ecc
);

  logic [WAYS-1:0][ENTRY_W-1:0] ways;
  logic                         hit;
  logic [1:0]                   hit_way;
  logic [1:0]                   state;
  logic [WAYS-1:0]              invalid_ways;

  // NEWEST SET
  // The W register holds the write of this cycle and the entry buffer every
  // earlier one, so either is at least as new as the set read at issue.
  assign buffer_set = m_line[13:6];

  always_comb begin
    if (w_write && (w_set == buffer_set)) begin
      ways = w_ways;
    end else if (buffer_hit) begin
      ways = buffer_ways;
    end else begin
      ways = m_ways;
    end
  end

  // TAG MATCH
  dcp_slice_tag_match u_tag_match (
    .ways        (ways),
    .tag         (m_line[LINE_W-1:14]),
    .line_index  (m_line[3:0]),
    .hit         (hit),
    .hit_way     (hit_way),
    .state       (state),
    .invalid_ways(invalid_ways)
  );

  // DECIDE STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_needs <= '0;
    end else begin
      d_valid <= m_valid;
      d_needs <= m_needs;
    end
  end

  always_ff @(posedge clk) begin
    d_kind <= m_kind;
    d_opcode <= m_opcode;
    d_line <= m_line;
    d_ids <= m_ids;
    d_tag <= m_tag;
    d_code <= m_code;
    d_snoop_id <= m_snoop_id;
    d_ct_index <= m_ct_index;
    d_generation <= m_generation;
    d_replay <= m_replay;
    d_lookup <= m_lookup;
    d_ways <= ways;
    d_hit <= hit;
    d_hit_way <= hit_way;
    d_state <= state;
    d_invalid_ways <= invalid_ways;
    d_lookup_ecc <= m_lookup_ecc;
    d_table_predicted <= m_table_predicted;
    d_table_reissued <= m_table_reissued;
    d_table_ecc <= m_table_ecc;
  end

endmodule
