// Request input register and queue, which offers the other socket's requests ahead of this socket's.
module dcp_slice_request_queue
  import dcp_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [REQ_W-1:0] in_data,
  output logic             head_valid,
  output logic [REQ_W-1:0] head_data,
  input  logic             pop
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic               held_valid;
  logic [REQ_W-1:0]   held_data;
  logic               held_remote;
  logic [REQ_W-1:0]   storage [DEPTH];
  logic [DEPTH-1:0]   remote;
  logic [DEPTH-1:0]   select;              // entry offered at the head, one-hot
  logic [COUNT_W-1:0] count;
  logic               storage_empty;
  logic               storage_pop;
  logic               storage_push;
  logic [COUNT_W-1:0] count_after_pop;
  logic [COUNT_W-1:0] count_next;
  logic [DEPTH-1:0]   behind_select;
  logic [DEPTH-1:0]   shift;
  logic [DEPTH-1:0]   write;
  logic [DEPTH-1:0]   remote_next;
  logic [DEPTH-1:0]   select_next;
  logic [REQ_W-1:0]   selected;
  logic [DEPTH-1:0]   gated_clk;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_data <= in_data;
  end

  assign held_remote = (held_data[REQ_OPCODE_LSB +: 3] == OP_RMT_RD_SHARED)
                       || (held_data[REQ_OPCODE_LSB +: 3] == OP_RMT_RD_OWN)
                       || (held_data[REQ_OPCODE_LSB +: 3] == OP_RMT_WRITEBACK);

  // HEAD
  // The selected entry comes from a register, so the head mux is no deeper than
  // a pointer-addressed one.
  always_comb begin
    selected = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      selected = selected | (storage[entry] & {REQ_W{select[entry]}});
    end
  end

  assign storage_empty = (count == '0);
  assign head_valid = storage_empty ? held_valid : 1'b1;
  assign head_data = storage_empty ? held_data : selected;

  // QUEUE
  // Entries stay in arrival order. Taking one from the middle moves every
  // younger entry down by one place.
  assign storage_pop = pop & !storage_empty;
  assign storage_push = held_valid & !(pop & storage_empty);
  assign count_after_pop = count - COUNT_W'(storage_pop);
  assign count_next = count_after_pop + COUNT_W'(storage_push);

  always_comb begin
    behind_select[0] = select[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      behind_select[entry] = behind_select[entry-1] | select[entry];
    end
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      shift[entry] = storage_pop && behind_select[entry] && (COUNT_W'(entry + 1) < count);
      write[entry] = storage_push && (count_after_pop == COUNT_W'(entry));
      if (write[entry]) begin
        remote_next[entry] = held_remote;
      end else if (shift[entry]) begin
        remote_next[entry] = (entry + 1 < DEPTH) ? remote[(entry + 1) % DEPTH] : 1'b0;
      end else begin
        remote_next[entry] = remote[entry];
      end
    end
  end

  // The oldest request of the other socket is offered first, else the oldest.
  always_comb begin
    select_next = '0;
    select_next[0] = 1'b1;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (remote_next[entry] && (COUNT_W'(entry) < count_next)) begin
        select_next = '0;
        select_next[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      remote <= '0;
      select <= DEPTH'(1);
    end else begin
      count <= count_next;
      remote <= remote_next;
      select <= select_next;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [REQ_W-1:0] stored;
    logic [REQ_W-1:0] source;

    if (entry + 1 < DEPTH) begin : g_source
      assign source = write[entry] ? held_data : storage[entry+1];
    end else begin : g_last
      assign source = held_data;
    end

    dcp_clock_gate u_gate (
      .clk      (clk),
      .enable   (write[entry] | shift[entry]),
      .scan_en  (scan_en),
      .gated_clk(gated_clk[entry])
    );

    always_ff @(posedge gated_clk[entry]) begin
      stored <= source;
    end

    assign storage[entry] = stored;
  end

endmodule
