// Snoop tracker between the slices and the socket link, with its records in two register files.
module dcp_snoop_tracker
  import dcp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      link_rst_n,               // link port registers
  input  logic [3:0]                snp_valid,
  output logic [3:0]                snp_ready,
  input  logic [3:0][RECORD_W-1:0]  snp_data,
  output logic [3:0]                rsp_valid,
  output logic [SLICE_RSP_W-1:0]    rsp_data,
  input  logic [3:0]                rsp_credit,
  output logic                      link_snp_valid,
  output logic [SNP_W-1:0]          link_snp_data,
  input  logic                      link_snp_credit,
  input  logic                      link_rsp_valid,
  input  logic [RSP_W-1:0]          link_rsp_data,
  output logic                      link_rsp_credit,
  output logic                      snoop_sent
);

  localparam int RESPONSE_DEPTH = LINK_RSP_CREDITS;
  localparam int LINK_CREDIT_W = 5;                           // 0 to 16 credits
  localparam int STORED_W = 2 + SNOOP_ID_W + 2 + RECORD_W;   // result, identifier, slice, record

  logic [RECORD_W-1:0]   snoop_entry [4][2];
  logic [3:0]            snoop_read;
  logic [3:0]            snoop_write;
  logic [1:0]            snoop_count [4];
  logic [1:0]            snoop_count_next [4];
  logic [3:0]            snoop_push;
  logic [3:0]            snoop_request;
  logic [3:0]            grant;
  logic [1:0]            grant_slice;
  logic                  granted;
  logic [1:0]            last_slice;
  logic                  can_allocate;
  logic [LINK_CREDIT_W-1:0] link_credits;
  logic                  link_credit_return;
  logic                  link_credit_near;
  logic [SNOOP_IDS-1:0]  id_free;
  logic [SNOOP_IDS-1:0]  id_pool;
  logic [SNOOP_ID_W-1:0] next_id;
  logic                  next_id_valid;
  logic [SNOOP_ID_W-1:0] candidate_id;
  logic [7:0]            group_any;
  logic [3:0]            group_low [8];
  logic                  candidate_valid;
  logic                  allocate_valid;
  logic [SNOOP_ID_W-1:0] allocate_id;
  logic [1:0]            allocate_slice;
  logic [RECORD_W-1:0]   allocate_record;
  logic                  snoop_near_valid;
  logic [SNP_W-1:0]      snoop_near_data;
  logic [63:0]           store_write_low;
  logic [63:0]           store_write_high;
  logic [63:0]           store_read_low;
  logic [63:0]           store_read_high;
  logic                  response_in_valid;
  logic [RSP_W-1:0]      response_in_data;
  logic                  response_near_valid;
  logic [RSP_W-1:0]      response_near_data;
  logic [RSP_W-1:0]      response_entry [RESPONSE_DEPTH];
  logic [RESPONSE_DEPTH-1:0] response_live;
  logic                  response_in_live;
  logic [2:0]            response_read;
  logic [2:0]            response_write;
  logic [3:0]            response_count;
  logic                  response_push;
  logic                  response_pop;
  logic                  response_credit_near;
  logic [RSP_W-1:0]      response_head;
  logic [SNOOP_ID_W-1:0] response_head_id;
  logic                  response_head_live;
  logic                  read_issue;
  logic                  read_valid;
  logic [SNOOP_ID_W-1:0] read_id;
  logic [1:0]            read_result;
  logic [STORED_W-1:0]   stored_entry [2];
  logic                  stored_read;
  logic                  stored_write;
  logic [1:0]            stored_count;
  logic [1:0]            stored_count_next;
  logic [STORED_W-1:0]   stored_head;
  logic [1:0]            stored_head_slice;
  logic [SNOOP_ID_W-1:0] stored_head_id;
  logic                  send;
  logic [2:0]            slice_credit_count [4];
  logic [3:0]            slice_credit_return;
  logic [3:0]            slice_credit_available;

  // SLICE SNOOP BUFFERS
  // Two entries per slice let a slice send a snoop every cycle although its ready comes from a register.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      snoop_push[slice] = snp_valid[slice] && snp_ready[slice];
      snoop_count_next[slice] = snoop_count[slice] + 2'(snoop_push[slice]) - 2'(grant[slice]);
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (snoop_push[slice]) begin
        snoop_entry[slice][snoop_write[slice]] <= snp_data[slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!rst_n) begin
        snoop_read[slice] <= 1'b0;
        snoop_write[slice] <= 1'b0;
        snoop_count[slice] <= 2'd0;
        snp_ready[slice] <= 1'b0;
      end else begin
        snoop_read[slice] <= snoop_read[slice] ^ grant[slice];
        snoop_write[slice] <= snoop_write[slice] ^ snoop_push[slice];
        snoop_count[slice] <= snoop_count_next[slice];
        snp_ready[slice] <= snoop_count_next[slice] != 2'd2;
      end
    end
  end

  // ROUND-ROBIN GRANT
  assign can_allocate = next_id_valid && (link_credits != '0);

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      snoop_request[slice] = can_allocate && (snoop_count[slice] != 2'd0);
    end
  end

  always_comb begin
    grant = 4'b0;
    grant_slice = 2'd0;
    granted = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!granted && snoop_request[2'(last_slice + 2'(offset))]) begin
        granted = 1'b1;
        grant_slice = 2'(last_slice + 2'(offset));
      end
    end
    grant[grant_slice] = granted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice <= 2'd3;
    end else if (granted) begin
      last_slice <= grant_slice;
    end
  end

  // IDENTIFIER FREE LIST
  // The next identifier is found a cycle ahead. The search leaves out the one already chosen, which lets
  // a grant in every cycle find a fresh identifier.
  always_comb begin
    id_pool = id_free;
    if (next_id_valid) begin
      id_pool[next_id] = 1'b0;
    end
  end

  always_comb begin
    candidate_valid = |id_pool;
    candidate_id = '0;
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |id_pool[group * 16 +: 16];
      group_low[group] = 4'd0;
      for (int position = 15; position >= 0; position--) begin
        if (id_pool[group * 16 + position]) begin
          group_low[group] = 4'(position);
        end
      end
    end
    for (int group = 7; group >= 0; group--) begin
      if (group_any[group]) begin
        candidate_id = {3'(group), group_low[group]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_id_valid <= 1'b0;
      next_id <= '0;
    end else if (granted || !next_id_valid) begin
      next_id_valid <= candidate_valid;
      next_id <= candidate_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_free <= '1;
    end else begin
      if (granted) begin
        id_free[next_id] <= 1'b0;
      end
      if (send) begin
        id_free[stored_head_id] <= 1'b1;
      end
    end
  end

  // LINK CREDITS
  // A returned credit passes the port register in the west band and a second register in the top core
  // before the count uses it, so the wire across slice 0 runs between registers.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      link_credit_return <= 1'b0;
    end else begin
      link_credit_return <= link_snp_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credit_near <= 1'b0;
      link_credits <= LINK_CREDIT_W'(LINK_SNP_CREDITS);
    end else begin
      link_credit_near <= link_credit_return;
      link_credits <= link_credits + LINK_CREDIT_W'(link_credit_near) - LINK_CREDIT_W'(granted);
    end
  end

  // ALLOCATION STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_valid <= 1'b0;
    end else begin
      allocate_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    allocate_id <= next_id;
    allocate_slice <= grant_slice;
    allocate_record <= snoop_entry[grant_slice][snoop_read[grant_slice]];
  end

  // RECORD STORE
  // The two register files act as one 128 x 128 store. The low half holds record bits [63:0] and the
  // high half the rest of the record, the slice and zero fill.
  assign store_write_low = allocate_record[63:0];
  assign store_write_high = {{(128 - RECORD_W - 2){1'b0}}, allocate_slice, allocate_record[RECORD_W-1:64]};

  dcp_regfile_128x64 u_store_low (
    .clk          (clk),
    .read_enable  (read_issue),
    .read_address (response_head_id),
    .read_data    (store_read_low),
    .write_enable (allocate_valid),
    .write_address(allocate_id),
    .write_data   (store_write_low)
  );

  dcp_regfile_128x64 u_store_high (
    .clk          (clk),
    .read_enable  (read_issue),
    .read_address (response_head_id),
    .read_data    (store_read_high),
    .write_enable (allocate_valid),
    .write_address(allocate_id),
    .write_data   (store_write_high)
  );

  // LINK SNOOP PORT
  // The snoop is registered once more in the top core, and the port register in the west band copies
  // that register with nothing between, so the wire across slice 0 has the whole cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_near_valid <= 1'b0;
    end else begin
      snoop_near_valid <= allocate_valid;
    end
  end

  always_ff @(posedge clk) begin
    snoop_near_data <= {allocate_id, allocate_record[RECORD_LINE_LSB +: LINE_W], allocate_record[RECORD_TYPE_BIT]};
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      link_snp_valid <= 1'b0;
    end else begin
      link_snp_valid <= snoop_near_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_snp_data <= snoop_near_data;
  end

  // The counter takes the snoop a cycle before the port does, which keeps the west-band register off
  // the long wire back to the counters.
  assign snoop_sent = snoop_near_valid;

  // LINK RESPONSE PORT
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      response_in_valid <= 1'b0;
    end else begin
      response_in_valid <= link_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_in_data <= link_rsp_data;
  end

  // The port register sits in the west band, so a second register in the top core takes the
  // response before the identifier lookup. Credits already count the response while it is here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_near_valid <= 1'b0;
    end else begin
      response_near_valid <= response_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_near_data <= response_in_data;
  end

  // RESPONSE BUFFER
  // A response whose identifier is not in use is dropped and its credit returned. A late or repeated
  // response then never reaches a slice or frees an identifier twice. The check is made as the response
  // enters and kept as a flag, which the delivery of another response with that identifier clears. This
  // keeps the identifier lookup off the path to link_rsp_credit, a port register at the west edge.
  assign response_push = response_near_valid && (response_count != 4'(RESPONSE_DEPTH));
  assign response_in_live = !id_free[response_near_data[RSP_W-1:2]]
                            && !(send && (stored_head_id == response_near_data[RSP_W-1:2]));
  assign response_head = response_entry[response_read];
  assign response_head_id = response_head[RSP_W-1:2];
  assign response_head_live = response_live[response_read];
  assign response_pop = (response_count != 4'd0) && (!response_head_live || (stored_count_next <= 2'd1));
  assign read_issue = response_pop && response_head_live;

  always_ff @(posedge clk) begin
    if (response_push) begin
      response_entry[response_write] <= response_near_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RESPONSE_DEPTH; entry++) begin
      if (response_push && (response_write == 3'(entry))) begin
        response_live[entry] <= response_in_live;
      end else if (send && (response_entry[entry][RSP_W-1:2] == stored_head_id)) begin
        response_live[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_read <= 3'd0;
      response_write <= 3'd0;
      response_count <= 4'd0;
    end else begin
      response_read <= response_read + 3'(response_pop);
      response_write <= response_write + 3'(response_push);
      response_count <= response_count + 4'(response_push) - 4'(response_pop);
    end
  end

  // The credit leaves through a register in the top core and then the port
  // register in the west band, so the pop decision and the wire across
  // slice 0 each get a cycle of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_credit_near <= 1'b0;
    end else begin
      response_credit_near <= response_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      link_rsp_credit <= 1'b0;
    end else begin
      link_rsp_credit <= response_credit_near;
    end
  end

  // RECORD READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_id <= response_head_id;
    read_result <= response_head[1:0];
  end

  // READ-OUT QUEUE
  assign stored_head = stored_entry[stored_read];
  assign stored_head_slice = stored_head[RECORD_W +: 2];
  assign stored_head_id = stored_head[RECORD_W + 2 +: SNOOP_ID_W];
  assign send = (stored_count != 2'd0) && slice_credit_available[stored_head_slice];
  assign stored_count_next = stored_count + 2'(read_valid) - 2'(send);

  always_ff @(posedge clk) begin
    if (read_valid) begin
      stored_entry[stored_write] <= {read_result, read_id, store_read_high[RECORD_W - 64 +: 2], store_read_high[RECORD_W-65:0], store_read_low};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_read <= 1'b0;
      stored_write <= 1'b0;
      stored_count <= 2'd0;
    end else begin
      stored_read <= stored_read ^ send;
      stored_write <= stored_write ^ read_valid;
      stored_count <= stored_count_next;
    end
  end

  // SLICE RESPONSE CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_credit_return <= 4'b0;
    end else begin
      slice_credit_return <= rsp_credit;
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_credit_available[slice] = (slice_credit_count[slice] != 3'd0) || slice_credit_return[slice];
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!rst_n) begin
        slice_credit_count[slice] <= 3'(SLICE_RSP_CREDITS);
      end else begin
        slice_credit_count[slice] <= slice_credit_count[slice] + 3'(slice_credit_return[slice]) - 3'(send && (stored_head_slice == 2'(slice)));
      end
    end
  end

  // SLICE RESPONSE PORT
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!rst_n) begin
        rsp_valid[slice] <= 1'b0;
      end else begin
        rsp_valid[slice] <= send && (stored_head_slice == 2'(slice));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      rsp_data <= {stored_head[STORED_W-1 -: 2 + SNOOP_ID_W], stored_head[RECORD_W-1:0]};
    end
  end

endmodule
