// Recently read or written sets of the directory cache, all four ways each.
module dcp_slice_entry_buffer
  import dcp_pkg::*;
#(
  parameter int SETS_HELD = 4   // at least 3, because two sets can be locked
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [SET_W-1:0]             issue_set,
  output logic                         issue_hit,
  input  logic [1:0]                   lock_valid,
  input  logic [1:0][SET_W-1:0]        lock_set,
  input  logic [SET_W-1:0]             match_set,
  output logic                         match_hit,
  output logic [WAYS-1:0][ENTRY_W-1:0] match_ways,
  input  logic                         insert_valid,
  input  logic [SET_W-1:0]             insert_set,
  input  logic [WAYS-1:0][ENTRY_W-1:0] insert_ways
);

  localparam int SLOT_W = $clog2(SETS_HELD);

  logic [SETS_HELD-1:0]                 slot_valid;
  logic [SET_W-1:0]                     slot_set [SETS_HELD];
  logic [WAYS-1:0][ENTRY_W-1:0]         slot_ways [SETS_HELD];
  logic [SETS_HELD-1:0]                 issue_slot_hit;
  logic [SETS_HELD-1:0]                 match_slot_hit;
  logic [SETS_HELD-1:0]                 insert_slot_hit;
  logic [SETS_HELD-1:0]                 slot_locked;
  logic [SLOT_W-1:0]                    pointer;
  logic [SLOT_W-1:0]                    victim;
  logic [SLOT_W-1:0]                    candidate;
  logic                                 victim_found;
  logic [SLOT_W-1:0]                    write_slot;
  logic                                 insert_new;
  logic [SETS_HELD-1:0]                 gated_clk;

  // LOOKUPS
  always_comb begin
    for (int slot = 0; slot < SETS_HELD; slot++) begin
      issue_slot_hit[slot] = slot_valid[slot] && (slot_set[slot] == issue_set);
      match_slot_hit[slot] = slot_valid[slot] && (slot_set[slot] == match_set);
      insert_slot_hit[slot] = slot_valid[slot] && (slot_set[slot] == insert_set);
      slot_locked[slot] = slot_valid[slot]
                          && ((lock_valid[0] && (slot_set[slot] == lock_set[0]))
                          || (lock_valid[1] && (slot_set[slot] == lock_set[1])));
    end
  end

  assign issue_hit = |issue_slot_hit;
  assign match_hit = |match_slot_hit;

  always_comb begin
    match_ways = '0;
    for (int slot = 0; slot < SETS_HELD; slot++) begin
      match_ways = match_ways | (slot_ways[slot] & {(WAYS * ENTRY_W){match_slot_hit[slot]}});
    end
  end

  // REPLACEMENT
  // A set that an operation in issue or read still expects to find here is never
  // the victim, so the match stage always sees it.
  always_comb begin
    victim = pointer;
    victim_found = 1'b0;
    for (int offset = 0; offset < SETS_HELD; offset++) begin
      candidate = SLOT_W'((32'(pointer) + offset) % SETS_HELD);
      if (!victim_found && !slot_locked[candidate]) begin
        victim = candidate;
        victim_found = 1'b1;
      end
    end
  end

  always_comb begin
    write_slot = victim;
    for (int slot = 0; slot < SETS_HELD; slot++) begin
      if (insert_slot_hit[slot]) begin
        write_slot = SLOT_W'(slot);
      end
    end
  end

  assign insert_new = insert_valid & !(|insert_slot_hit);

  // SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      pointer <= '0;
    end else if (insert_valid) begin
      slot_valid[write_slot] <= 1'b1;
      if (insert_new) begin
        pointer <= SLOT_W'((32'(victim) + 1) % SETS_HELD);
      end
    end
  end

  for (genvar slot = 0; slot < SETS_HELD; slot++) begin : g_slot
    logic [SET_W-1:0]             stored_set;
    logic [WAYS-1:0][ENTRY_W-1:0] stored_ways;

    dcp_clock_gate u_gate (
      .clk      (clk),
      .enable   (insert_valid && (write_slot == SLOT_W'(slot))),
      .scan_en  (scan_en),
      .gated_clk(gated_clk[slot])
    );

    always_ff @(posedge gated_clk[slot]) begin
      stored_set <= insert_set;
      stored_ways <= insert_ways;
    end

    assign slot_set[slot] = stored_set;
    assign slot_ways[slot] = stored_ways;
  end

endmodule
