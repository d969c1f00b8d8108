// Directory writeback queue, merged on the line and drained oldest first.
module dcp_slice_writeback_queue
  import dcp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [CH_LINE_W-1:0] compare_line,
  output logic                 match,
  output logic                 match_owned,
  input  logic                 update,
  input  logic [1:0]           update_state,
  output logic [4:0]           count,
  output logic                 dw_valid,
  input  logic                 dw_ready,
  output logic [DW_W-1:0]      dw_data
);

  localparam int POINTER_W = $clog2(WBQ_ENTRIES);

  logic [WBQ_ENTRIES-1:0] valid;
  logic [CH_LINE_W-1:0]   line [WBQ_ENTRIES];
  logic [1:0]             state [WBQ_ENTRIES];
  logic [WBQ_ENTRIES-1:0] gated_clk;
  logic [POINTER_W-1:0]   head;
  logic [POINTER_W-1:0]   tail;
  logic [POINTER_W-1:0]   head_next_entry;
  logic [POINTER_W-1:0]   source;
  logic [WBQ_ENTRIES-1:0] line_hit;
  logic [WBQ_ENTRIES-1:0] mergeable;
  logic [WBQ_ENTRIES-1:0] written;
  logic                   merge;
  logic                   insert;
  logic                   pop;
  logic                   load;
  logic [4:0]             count_after_pop;

  // COMPARE
  // The entry shown on dw_ and the one that may be loaded behind it are never
  // merged into, because their state is already on its way out.
  assign head_next_entry = head + 1'b1;

  always_comb begin
    for (int entry = 0; entry < WBQ_ENTRIES; entry++) begin
      line_hit[entry] = valid[entry] && (line[entry] == compare_line);
      mergeable[entry] = line_hit[entry]
                         && (POINTER_W'(entry) != head)
                         && !(dw_valid && (POINTER_W'(entry) == head_next_entry));
    end
  end

  assign match = |line_hit;

  always_comb begin
    match_owned = 1'b0;
    for (int entry = 0; entry < WBQ_ENTRIES; entry++) begin
      match_owned = match_owned | (line_hit[entry] && (state[entry] == STATE_A));
    end
  end
  assign merge = update & (|mergeable);
  assign insert = update & !(|mergeable);

  always_comb begin
    for (int entry = 0; entry < WBQ_ENTRIES; entry++) begin
      written[entry] = (merge && mergeable[entry]) || (insert && (POINTER_W'(entry) == tail));
    end
  end

  // DRAIN
  // The count is prepared before the late insert decision selects it.
  assign pop = dw_valid & dw_ready;
  assign count_after_pop = count - 5'(pop);
  assign source = dw_valid ? head_next_entry : head;
  assign load = (!dw_valid || dw_ready) && valid[source];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      dw_valid <= 1'b0;
    end else begin
      for (int entry = 0; entry < WBQ_ENTRIES; entry++) begin
        if (insert && (POINTER_W'(entry) == tail)) begin
          valid[entry] <= 1'b1;
        end else if (pop && (POINTER_W'(entry) == head)) begin
          valid[entry] <= 1'b0;
        end
      end
      if (insert) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head_next_entry;
      end
      count <= insert ? count_after_pop + 1'b1 : count_after_pop;
      dw_valid <= load | (dw_valid & !dw_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      dw_data <= {state[source], line[source]};
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < WBQ_ENTRIES; entry++) begin : g_entry
    dcp_clock_gate u_gate (
      .clk      (clk),
      .enable   (written[entry]),
      .scan_en  (scan_en),
      .gated_clk(gated_clk[entry])
    );

    logic [CH_LINE_W-1:0] stored_line;
    logic [1:0]           stored_state;

    always_ff @(posedge gated_clk[entry]) begin
      stored_line <= compare_line;
      stored_state <= update_state;
    end

    assign line[entry] = stored_line;
    assign state[entry] = stored_state;
  end

endmodule
