// Request distributor from the mesh port to the four channel slices.
module dcp_distributor
  import dcp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mesh_req_valid,
  output logic             mesh_req_ready,
  input  logic [REQ_W-1:0] mesh_req_data,
  output logic [3:0]       slice_req_valid,
  output logic [REQ_W-1:0] west_req_data,       // slices 0 and 1
  output logic [REQ_W-1:0] east_req_data,       // slices 2 and 3
  input  logic [3:0]       slice_req_credit,
  output logic             request_accepted
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CHANNEL_LSB = REQ_LINE_LSB + 4;   // PA[11:10]

  logic             port_valid;
  logic [REQ_W-1:0] port_data;
  logic [1:0]       port_channel;
  logic [REQ_W-1:0] queue_entry [4][QUEUE_DEPTH];
  logic [1:0]       queue_read [4];
  logic [1:0]       queue_write [4];
  logic [2:0]       queue_count [4];
  logic [2:0]       queue_count_next [4];
  logic [3:0]       queue_push;
  logic [3:0]       queue_pop;
  logic [3:0]       port_for_slice;
  logic [3:0]       head_valid;
  logic [REQ_W-1:0] head_data [4];
  logic [2:0]       credit_count [4];
  logic [3:0]       credit_return;
  logic [3:0]       credit_available;
  logic [3:0]       candidate;
  logic [3:0]       grant;
  logic             west_last;                  // 1 when slice 1 had the west bus last
  logic             east_last;                  // 1 when slice 3 had the east bus last
  logic             ready_next;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= mesh_req_valid & mesh_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= mesh_req_data;
  end

  assign port_channel = port_data[CHANNEL_LSB +: 2];
  assign request_accepted = port_valid;

  // CHANNEL QUEUES
  // A request for an empty queue that wins the bus goes straight to the bus register and reaches the
  // slice in the cycle after the port register.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      port_for_slice[slice] = port_valid && (port_channel == 2'(slice));
      head_valid[slice] = (queue_count[slice] != 3'd0) || port_for_slice[slice];
      head_data[slice] = port_data;
      if (queue_count[slice] != 3'd0) begin
        head_data[slice] = queue_entry[slice][queue_read[slice]];
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      queue_pop[slice] = grant[slice] && (queue_count[slice] != 3'd0);
      queue_push[slice] = port_for_slice[slice] && ((queue_count[slice] != 3'd0) || !grant[slice]);
      queue_count_next[slice] = queue_count[slice] + 3'(queue_push[slice]) - 3'(queue_pop[slice]);
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (queue_push[slice]) begin
        queue_entry[slice][queue_write[slice]] <= port_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!rst_n) begin
        queue_read[slice] <= 2'd0;
        queue_write[slice] <= 2'd0;
        queue_count[slice] <= 3'd0;
      end else begin
        queue_read[slice] <= queue_read[slice] + 2'(queue_pop[slice]);
        queue_write[slice] <= queue_write[slice] + 2'(queue_push[slice]);
        queue_count[slice] <= queue_count_next[slice];
      end
    end
  end

  // MESH READY
  // The channel of the next request is not known. Ready is kept only while every queue can take the
  // request in the port register and one more.
  always_comb begin
    ready_next = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      if (queue_count_next[slice] + 3'(mesh_req_ready) > 3'd3) begin
        ready_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_req_ready <= 1'b0;
    end else begin
      mesh_req_ready <= ready_next;
    end
  end

  // SLICE CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'b0;
    end else begin
      credit_return <= slice_req_credit;
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      credit_available[slice] = (credit_count[slice] != 3'd0) || credit_return[slice];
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
  assign candidate = head_valid & credit_available;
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
