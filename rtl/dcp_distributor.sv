// Request distributor from the mesh port to the four channel slices.
module dcp_distributor
  import dcp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mesh_req_valid,
  output logic             mesh_req_ready,
  output logic             mesh_req_remote_ready,
  input  logic [REQ_W-1:0] mesh_req_data,
  output logic [3:0]       slice_req_valid,
  output logic [REQ_W-1:0] west_req_data,       // slices 0 and 1
  output logic [REQ_W-1:0] east_req_data,       // slices 2 and 3
  input  logic [3:0]       slice_req_credit,
  output logic             request_accepted
);

  localparam int LOCAL_DEPTH = 4;
  localparam int REMOTE_DEPTH = 4;
  localparam int CHANNEL_LSB = REQ_LINE_LSB + 4;   // PA[11:10]

  logic             mesh_remote;
  logic             port_local_valid;
  logic             port_remote_valid;
  logic [REQ_W-1:0] port_data;
  logic [1:0]       port_channel;
  logic [REQ_W-1:0] local_entry [4][LOCAL_DEPTH];
  logic [1:0]       local_read [4];
  logic [1:0]       local_write [4];
  logic [2:0]       local_count [4];
  logic [2:0]       local_count_next [4];
  logic [3:0]       local_push;
  logic [3:0]       local_pop;
  logic [3:0]       port_for_local;
  logic [3:0]       local_head_valid;
  logic [3:0]       take_port;                  // one-hot head data select of each slice
  logic [3:0]       take_remote;
  logic [3:0]       take_local [4];
  logic [REQ_W-1:0] remote_entry [REMOTE_DEPTH];   // oldest in entry 0
  logic [2:0]       remote_count;
  logic [2:0]       remote_count_next;
  logic             remote_push;
  logic             remote_pop;
  logic             remote_head_valid;
  logic [1:0]       remote_channel;
  logic [3:0]       remote_for_slice;
  logic [2:0]       remote_slice_count [4];        // queued requests for each slice
  logic [3:0]       remote_queued;
  logic             remote_granted;
  logic [REQ_W-1:0] head_data [4];
  logic [2:0]       credit_count [4];
  logic [3:0]       credit_return;
  logic [3:0]       credit_one;
  logic [3:0]       credit_two;
  logic [3:0]       candidate;
  logic [3:0]       grant;
  logic             west_last;                  // 1 when slice 1 had the west bus last
  logic             east_last;                  // 1 when slice 3 had the east bus last
  logic             ready_next;
  logic             remote_ready_next;

  // PORT REGISTER
  // The class is decoded on the input, so nothing after the register looks at the opcode.
  assign mesh_remote = (mesh_req_data[REQ_OPCODE_LSB +: 3] == OP_RMT_RD_SHARED)
                       || (mesh_req_data[REQ_OPCODE_LSB +: 3] == OP_RMT_RD_OWN)
                       || (mesh_req_data[REQ_OPCODE_LSB +: 3] == OP_RMT_WRITEBACK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_local_valid <= 1'b0;
      port_remote_valid <= 1'b0;
    end else begin
      port_local_valid <= mesh_req_valid & mesh_req_ready & !mesh_remote;
      port_remote_valid <= mesh_req_valid & mesh_req_remote_ready & mesh_remote;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= mesh_req_data;
  end

  assign port_channel = port_data[CHANNEL_LSB +: 2];
  assign request_accepted = port_local_valid | port_remote_valid;

  // REMOTE QUEUE
  // A head may wait for its slice's credit: one is kept for it, and its reads wait on a kept read tag, not the link.
  assign remote_head_valid = (remote_count != 3'd0) || port_remote_valid;
  assign remote_channel = (remote_count != 3'd0) ? remote_entry[0][CHANNEL_LSB +: 2] : port_channel;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      remote_for_slice[slice] = remote_head_valid && (remote_channel == 2'(slice));
    end
  end

  // A request of this socket must not pass an older one of the other socket to its channel, and
  // that one may wait behind the queue's head for another slice.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      remote_queued[slice] = (remote_slice_count[slice] != 3'd0);
    end
  end

  assign remote_granted = |(grant & remote_for_slice);
  assign remote_pop = remote_granted && (remote_count != 3'd0);
  assign remote_push = port_remote_valid && ((remote_count != 3'd0) || !remote_granted);
  assign remote_count_next = remote_count + 3'(remote_push) - 3'(remote_pop);

  // A push while the head leaves writes one place lower.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < REMOTE_DEPTH; entry++) begin
      if (remote_push && (remote_pop ? (remote_count == 3'(entry + 1)) : (remote_count == 3'(entry)))) begin
        remote_entry[entry] <= port_data;
      end else if (remote_pop && (entry + 1 < REMOTE_DEPTH)) begin
        remote_entry[entry] <= remote_entry[(entry + 1) % REMOTE_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_count <= 3'd0;
    end else begin
      remote_count <= remote_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!rst_n) begin
        remote_slice_count[slice] <= 3'd0;
      end else begin
        remote_slice_count[slice] <= remote_slice_count[slice]
                                     + 3'(remote_push && (port_channel == 2'(slice)))
                                     - 3'(remote_pop && remote_for_slice[slice]);
      end
    end
  end

  // LOCAL QUEUES
  // A request for an empty queue that wins the bus goes straight to the bus register and reaches the
  // slice in the cycle after the port register.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      port_for_local[slice] = port_local_valid && (port_channel == 2'(slice));
      local_head_valid[slice] = (local_count[slice] != 3'd0) || port_for_local[slice];
    end
  end

  // HEAD DATA
  // Each slice's head is one AND-OR of the port register and its queue entries, with one-hot
  // selects made from registered state alone.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      take_remote[slice] = remote_for_slice[slice] && (remote_count != 3'd0);
      take_port[slice] = remote_for_slice[slice] ? (remote_count == 3'd0) : (local_count[slice] == 3'd0);
      for (int entry = 0; entry < LOCAL_DEPTH; entry++) begin
        take_local[slice][entry] = !remote_for_slice[slice]
                                   && (local_count[slice] != 3'd0)
                                   && (local_read[slice] == 2'(entry));
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      head_data[slice] = (port_data & {REQ_W{take_port[slice]}})
                         | (remote_entry[0] & {REQ_W{take_remote[slice]}});
      for (int entry = 0; entry < LOCAL_DEPTH; entry++) begin
        head_data[slice] = head_data[slice] | (local_entry[slice][entry] & {REQ_W{take_local[slice][entry]}});
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      local_pop[slice] = grant[slice] && !remote_for_slice[slice] && (local_count[slice] != 3'd0);
      local_push[slice] = port_for_local[slice]
                          && ((local_count[slice] != 3'd0) || !grant[slice] || remote_for_slice[slice]);
      local_count_next[slice] = local_count[slice] + 3'(local_push[slice]) - 3'(local_pop[slice]);
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (local_push[slice]) begin
        local_entry[slice][local_write[slice]] <= port_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!rst_n) begin
        local_read[slice] <= 2'd0;
        local_write[slice] <= 2'd0;
        local_count[slice] <= 3'd0;
      end else begin
        local_read[slice] <= local_read[slice] + 2'(local_pop[slice]);
        local_write[slice] <= local_write[slice] + 2'(local_push[slice]);
        local_count[slice] <= local_count_next[slice];
      end
    end
  end

  // MESH READY
  // The channel of the next request is not known. Each ready is kept only while its class's queues
  // can take the request in the port register and one more.
  always_comb begin
    ready_next = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      if (local_count_next[slice] + 3'(mesh_req_ready) > 3'(LOCAL_DEPTH - 1)) begin
        ready_next = 1'b0;
      end
    end
  end

  assign remote_ready_next = remote_count_next + 3'(mesh_req_remote_ready) <= 3'(REMOTE_DEPTH - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_req_ready <= 1'b0;
      mesh_req_remote_ready <= 1'b0;
    end else begin
      mesh_req_ready <= ready_next;
      mesh_req_remote_ready <= remote_ready_next;
    end
  end

  // SLICE CREDITS
  // This socket's requests leave the last credit of a slice to the other socket's, so one of them
  // always has a place in the slice's request queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'b0;
    end else begin
      credit_return <= slice_req_credit;
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      credit_one[slice] = (credit_count[slice] != 3'd0) || credit_return[slice];
      credit_two[slice] = credit_count[slice] + 3'(credit_return[slice]) > 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!rst_n) begin
        credit_count[slice] <= 3'(SLICE_REQ_CREDITS);
      end else begin
        credit_count[slice] <= credit_count[slice] + 3'(credit_return[slice]) - 3'(grant[slice]);
      end
    end
  end

  // BUS ARBITRATION
  // The other socket's oldest request goes first, so this socket's never pass it in its slice.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      candidate[slice] = remote_for_slice[slice] ? credit_one[slice]
                         : (local_head_valid[slice] && credit_two[slice] && !remote_queued[slice]);
    end
  end

  assign grant[0] = candidate[0] & (!candidate[1] | west_last);
  assign grant[1] = candidate[1] & (!candidate[0] | !west_last);
  assign grant[2] = candidate[2] & (!candidate[3] | east_last);
  assign grant[3] = candidate[3] & (!candidate[2] | !east_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_last <= 1'b0;
      east_last <= 1'b0;
    end else begin
      if (grant[0] || grant[1]) begin
        west_last <= grant[1];
      end
      if (grant[2] || grant[3]) begin
        east_last <= grant[3];
      end
    end
  end

  // BUS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_req_valid <= 4'b0;
    end else begin
      slice_req_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant[0] || grant[1]) begin
      west_req_data <= grant[1] ? head_data[1] : head_data[0];
    end
    if (grant[2] || grant[3]) begin
      east_req_data <= grant[3] ? head_data[3] : head_data[2];
    end
  end

endmodule
