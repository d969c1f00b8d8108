// Completion arbiter from the four slices to the mesh completion port.
module dcp_completion_arbiter
  import dcp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   cpl_valid,
  output logic [3:0]                   cpl_ready,
  input  logic [3:0][SLICE_CPL_W-1:0]  cpl_data,
  output logic                         mesh_cpl_valid,
  input  logic                         mesh_cpl_ready,
  output logic [CPL_W-1:0]             mesh_cpl_data,
  output logic [3:0]                   cpl_sent,
  output logic [RTAG_W-1:0]            cpl_sent_tag
);

  localparam int CHANNEL_LSB = 20;

  logic [SLICE_CPL_W-1:0] slice_entry [4][2];
  logic [3:0]             slice_read;
  logic [3:0]             slice_write;
  logic [1:0]             slice_count [4];
  logic [1:0]             slice_count_next [4];
  logic [3:0]             slice_push;
  logic [3:0]             slice_request;
  logic [3:0]             grant;
  logic [1:0]             grant_slice;
  logic                   granted;
  logic [1:0]             last_slice;
  logic [SLICE_CPL_W-1:0] granted_entry;
  logic [CPL_W-1:0]       granted_completion;
  logic                   second_valid;
  logic [CPL_W-1:0]       second_data;
  logic [1:0]             granted_channel;
  logic                   output_pop;
  logic [1:0]             output_slice;
  logic [1:0]             second_slice;

  // SLICE BUFFERS
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_push[slice] = cpl_valid[slice] && cpl_ready[slice];
      slice_count_next[slice] = slice_count[slice] + 2'(slice_push[slice]) - 2'(grant[slice]);
    end
  end

  // The free place at the write pointer takes the slice's data in every cycle, valid or not, so
  // cpl_valid, which arrives late from the far slices, moves only the pointer and the count.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (slice_count[slice] != 2'd2) begin
        slice_entry[slice][slice_write[slice]] <= cpl_data[slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!rst_n) begin
        slice_read[slice] <= 1'b0;
        slice_write[slice] <= 1'b0;
        slice_count[slice] <= 2'd0;
        cpl_ready[slice] <= 1'b0;
      end else begin
        slice_read[slice] <= slice_read[slice] ^ grant[slice];
        slice_write[slice] <= slice_write[slice] ^ slice_push[slice];
        slice_count[slice] <= slice_count_next[slice];
        cpl_ready[slice] <= slice_count_next[slice] != 2'd2;
      end
    end
  end

  // ROUND-ROBIN GRANT
  // A grant needs a free second place in the output queue, which keeps mesh_cpl_ready off this path.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_request[slice] = !second_valid && (slice_count[slice] != 2'd0);
    end
  end

  always_comb begin
    grant = 4'b0;
    grant_slice = 2'd0;
    granted = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!granted && slice_request[2'(last_slice + 2'(offset))]) begin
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

  assign granted_entry = slice_entry[grant_slice][slice_read[grant_slice]];
  // Completions of NO_DATA and REJECTED name no read, so their channel field stays 0.
  assign granted_channel = granted_entry[14] ? 2'd0 : grant_slice;
  assign granted_completion = {granted_entry[SLICE_CPL_W-1:CHANNEL_LSB], granted_channel, granted_entry[CHANNEL_LSB-1:0]};

  // OUTPUT QUEUE
  assign output_pop = mesh_cpl_valid && mesh_cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_cpl_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (!mesh_cpl_valid || output_pop) begin
      mesh_cpl_valid <= second_valid || granted;
      second_valid <= 1'b0;
    end else if (granted) begin
      second_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!mesh_cpl_valid || output_pop) begin
      if (second_valid) begin
        mesh_cpl_data <= second_data;
        output_slice <= second_slice;
      end else if (granted) begin
        mesh_cpl_data <= granted_completion;
        output_slice <= grant_slice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (granted && mesh_cpl_valid && !output_pop) begin
      second_data <= granted_completion;
      second_slice <= grant_slice;
    end
  end

  // SENT REPORT
  // A read completion that leaves the port is reported to its slice, which frees the read tag only then.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!rst_n) begin
        cpl_sent[slice] <= 1'b0;
      end else begin
        cpl_sent[slice] <= output_pop && !mesh_cpl_data[14] && (output_slice == 2'(slice));
      end
    end
  end

  always_ff @(posedge clk) begin
    cpl_sent_tag <= mesh_cpl_data[19:15];
  end

endmodule
