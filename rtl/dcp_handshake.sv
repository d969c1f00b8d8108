// Toggle handshake that carries one word at a time into another clock domain.
module dcp_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             live;           // 0 on a toggle made by a clear
  logic [WIDTH-1:0] held_data;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             busy;
  logic             request_synced;
  logic             request_seen;
  logic             request_edge;
  logic             captured_valid;
  logic             captured_live;
  logic [WIDTH-1:0] captured_data;

  // SOURCE HALF
  dcp_sync_2ff u_sync_acknowledge (
    .clk(src_clk),
    .d  (acknowledge),
    .q  (acknowledge_synced)
  );

  assign busy = request ^ acknowledge_synced;
  assign src_ready = src_rst_n & ~busy;

  // A clear waits for an unanswered request to be acknowledged before it resets the request, because the
  // destination may be sampling the held word. An unknown state at power-up takes the reset branch.
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      if (busy) begin
        request <= request;
        live <= live;
      end else begin
        request <= 1'b0;
        live <= 1'b0;
      end
    end else if (src_valid && !busy) begin
      request <= !request;
      live <= 1'b1;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      held_data <= src_data;
    end
  end

  // DESTINATION HALF
  dcp_sync_2ff u_sync_request (
    .clk(dst_clk),
    .d  (request),
    .q  (request_synced)
  );

  // The seen copy follows the request through a clear as well. A toggle that arrives during the clear
  // is acknowledged and dropped rather than delivered afterwards.
  always_ff @(posedge dst_clk) begin
    request_seen <= request_synced;
  end

  assign request_edge = request_synced ^ request_seen;
  assign acknowledge = request_seen;

  always_ff @(posedge dst_clk) begin
    if (request_edge) begin
      captured_live <= live;
      captured_data <= held_data;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= request_edge;
    end
  end

  assign dst_valid = captured_valid & captured_live;
  assign dst_data = captured_data;

endmodule
