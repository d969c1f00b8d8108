// Tree pseudo-LRU bits of every set, in flops.
module dcp_slice_plru
  import dcp_pkg::*;
(
  input  logic             clk,
  input  logic [SET_W-1:0] read_set,
  output logic [2:0]       read_bits,
  input  logic             write_valid,
  input  logic [SET_W-1:0] write_set,
  input  logic [2:0]       write_bits
);

  // No reset here: the init walk clears every set before the first lookup.
  logic [2:0] tree [SETS];

  assign read_bits = tree[read_set];

  always_ff @(posedge clk) begin
    if (write_valid) begin
      tree[write_set] <= write_bits;
    end
  end

endmodule
