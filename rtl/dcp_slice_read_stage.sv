// Read stage: SEC-DED correction of the four ways and the read-table fields of an operation's tag.
module dcp_slice_read_stage
  import dcp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         r_valid,
  input  logic [2:0]                   r_kind,
  input  logic [2:0]                   r_opcode,
  input  logic [LINE_W-1:0]            r_line,
  input  logic [IDS_W-1:0]             r_ids,
  input  logic [RTAG_W-1:0]            r_tag,
  input  logic [1:0]                   r_code,
  input  logic [SNOOP_ID_W-1:0]        r_snoop_id,
  input  logic [CT_INDEX_W-1:0]        r_ct_index,
  input  logic                         r_generation,
  input  logic                         r_replay,
  input  logic                         r_lookup,
  input  logic                         r_from_sram,
  input  logic [3:0]                   r_needs,
  input  logic [WAYS-1:0][CODE_W-1:0]  sram_data,

  input  logic [2:0]                   table_opcode,
  input  logic [IDS_W-1:0]             table_ids,
  input  logic [LINE_W-1:0]            table_line,
  input  logic                         table_predicted,
  input  logic [CT_INDEX_W-1:0]        table_ct_index,
  input  logic                         table_reissued,
  input  logic                         table_release_waiting,
  input  logic                         table_reissue_pending,
  input  logic                         table_ecc,

  output logic                         evt_ecc_corrected,
  output logic                         evt_ecc_uncorrectable,

  output logic                         m_valid,
  output logic [2:0]                   m_kind,
  output logic [2:0]                   m_opcode,
  output logic [LINE_W-1:0]            m_line,
  output logic [IDS_W-1:0]             m_ids,
  output logic [RTAG_W-1:0]            m_tag,
  output logic [1:0]                   m_code,
  output logic [SNOOP_ID_W-1:0]        m_snoop_id,
  output logic [CT_INDEX_W-1:0]        m_ct_index,
  output logic                         m_generation,
  output logic                         m_replay,
  output logic                         m_lookup,
  output logic [3:0]                   m_needs,
  output logic [WAYS-1:0][ENTRY_W-1:0] m_ways,
  output logic                         m_lookup_ecc,
  output logic                         m_table_predicted,
  output logic                         m_table_reissued,
  output logic                         m_table_ecc
);

  logic [WAYS-1:0][ENTRY_W-1:0] corrected_ways;
  logic [WAYS-1:0]              corrected;
  logic [WAYS-1:0]              uncorrectable;
  logic                         found_corrected;
  logic                         found_uncorrectable;
  logic                         table_fields;
  logic                         table_address;
  logic                         return_completes;
  logic [3:0]                   needs;

  // CORRECTION
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [ENTRY_W-1:0] data;

    dcp_slice_secded_decode u_decode (
      .code         (sram_data[way]),
      .data         (data),
      .corrected    (corrected[way]),
      .uncorrectable(uncorrectable[way])
    );

    // An entry that cannot be corrected is taken as invalid.
    assign corrected_ways[way] = {data[ENTRY_W-1] & !uncorrectable[way], data[ENTRY_W-2:0]};
  end

  assign found_corrected = r_valid & r_from_sram & (|corrected);
  assign found_uncorrectable = r_valid & r_from_sram & (|uncorrectable);

  // TABLE FIELDS
  // Returns take the identifiers of their read, and replays and reissues also
  // take its line.
  assign table_fields = (r_kind == KIND_RETURN) || (r_kind == KIND_REPLAY) || (r_kind == KIND_REISSUE);
  assign table_address = (r_kind == KIND_REPLAY) || (r_kind == KIND_REISSUE);

  // RESERVED SLOTS
  // Issue reserves a completion slot for every directory return, but only the return of a
  // predicted or reissued read, or of a read whose response is waiting for its bits, can
  // complete. The slot of any other return is given back here, so it does not hold up issue for
  // the rest of the pipeline. A response in D decides on bits that are in R or M by itself.
  assign return_completes = table_predicted || table_reissued || table_release_waiting;

  // A response with data never sends its read again, and a return sends one only for a read
  // that is already marked or waiting, so their read command places are given back otherwise.
  always_comb begin
    needs = r_needs;
    if ((r_kind == KIND_RETURN) && !return_completes) begin
      needs[NEED_CPL] = 1'b0;
    end
    if ((r_kind == KIND_RESPONSE) && r_code[1]) begin
      needs[NEED_RD] = 1'b0;
    end
    if ((r_kind == KIND_RETURN) && !table_release_waiting && !table_reissue_pending) begin
      needs[NEED_RD] = 1'b0;
    end
  end

  // MATCH STAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_needs <= '0;
      evt_ecc_corrected <= 1'b0;
      evt_ecc_uncorrectable <= 1'b0;
    end else begin
      m_valid <= r_valid;
      m_needs <= needs;
      evt_ecc_corrected <= found_corrected;
      evt_ecc_uncorrectable <= found_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    m_kind <= r_kind;
    m_opcode <= table_fields ? table_opcode : r_opcode;
    m_line <= table_address ? table_line : r_line;
    m_ids <= table_fields ? table_ids : r_ids;
    m_tag <= r_tag;
    m_code <= r_code;
    m_snoop_id <= r_snoop_id;
    m_ct_index <= (r_kind == KIND_RETURN) ? table_ct_index : r_ct_index;
    m_generation <= r_generation;
    m_replay <= r_replay;
    m_lookup <= r_lookup;
    m_ways <= corrected_ways;
    m_lookup_ecc <= found_corrected | found_uncorrectable;
    m_table_predicted <= table_predicted;
    m_table_reissued <= table_reissued;
    m_table_ecc <= table_ecc;
  end

endmodule
