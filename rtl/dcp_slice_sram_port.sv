// Address, enables and write data of the four way SRAMs, with ECC error injection.
module dcp_slice_sram_port
  import dcp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         walk_active,
  input  logic [SET_W-1:0]             walk_index,
  input  logic                         read,
  input  logic [SET_W-1:0]             read_set,
  input  logic                         w_write,
  input  logic [SET_W-1:0]             w_set,
  input  logic [1:0]                   w_way,
  input  logic [WAYS-1:0][ENTRY_W-1:0] w_ways,
  input  logic                         inject_valid,
  input  logic                         inject_double,
  input  logic [5:0]                   inject_bit,
  output logic                         evt_ecc_injected,
  output logic [WAYS-1:0]              enable,
  output logic [WAYS-1:0]              write_enable,
  output logic [SET_W-1:0]             address,
  output logic [CODE_W-1:0]            write_data
);

  logic               armed;
  logic               armed_double;
  logic [5:0]         armed_bit;
  logic [CODE_W-1:0]  code;
  logic [CODE_W-1:0]  flip;

  // ENCODE
  dcp_slice_secded_encode u_encode (
    .data(w_ways[w_way]),
    .code(code)
  );

  // INJECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      evt_ecc_injected <= 1'b0;
    end else begin
      if (inject_valid) begin
        armed <= 1'b1;
      end else if (w_write) begin
        armed <= 1'b0;
      end
      evt_ecc_injected <= w_write & armed;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid) begin
      armed_double <= inject_double;
      armed_bit <= inject_bit;
    end
  end

  always_comb begin
    flip = '0;
    if (armed) begin
      flip[armed_bit] = 1'b1;
      if (armed_double) begin
        flip[armed_bit + 1'b1] = 1'b1;
      end
    end
  end

  // PORT
  // The walk writes all four ways of a set at once, and the all-zero word is an
  // invalid entry with correct check bits.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      write_enable[way] = walk_active || (w_write && (w_way == 2'(way)));
      enable[way] = write_enable[way] || read;
    end
  end

  assign address = walk_active ? walk_index : (w_write ? w_set : read_set);
  assign write_data = walk_active ? '0 : (code ^ flip);

endmodule
