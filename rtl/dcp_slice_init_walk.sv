// Walk over all sets after reset that writes every entry invalid.
module dcp_slice_init_walk
  import dcp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             active,
  output logic [SET_W-1:0] index
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      index <= '0;
    end else if (active) begin
      index <= index + 1'b1;
      if (index == SET_W'(SETS - 1)) begin
        active <= 1'b0;
      end
    end
  end

endmodule
