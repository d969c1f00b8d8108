// Correction of one directory entry read under the (64,57) extended Hamming code.
module dcp_slice_secded_decode
  import dcp_pkg::*;
(
  input  logic [CODE_W-1:0]  code,
  output logic [ENTRY_W-1:0] data,
  output logic               corrected,
  output logic               uncorrectable
);

  // Data bit i sits at the i-th Hamming position that is not a power of two.
  function automatic logic [5:0] data_position(input int bit_index);
    int position;
    position = bit_index + 3;
    if (position >= 4) begin
      position++;
    end
    if (position >= 8) begin
      position++;
    end
    if (position >= 16) begin
      position++;
    end
    if (position >= 32) begin
      position++;
    end
    return 6'(position);
  endfunction

  logic [5:0] syndrome;
  logic       parity_error;

  // SYNDROME
  always_comb begin
    syndrome = code[ENTRY_W +: 6];
    for (int bit_index = 0; bit_index < ENTRY_W; bit_index++) begin
      syndrome = syndrome ^ (data_position(bit_index) & {6{code[bit_index]}});
    end
  end

  assign parity_error = ^code;

  // CORRECTION
  // An odd parity error is a single error at the syndrome position, where zero
  // means the overall parity bit. An even one with a syndrome is a double error.
  always_comb begin
    for (int bit_index = 0; bit_index < ENTRY_W; bit_index++) begin
      data[bit_index] = code[bit_index] ^ (parity_error && (syndrome == data_position(bit_index)));
    end
  end

  assign corrected = parity_error;
  assign uncorrectable = !parity_error && (syndrome != '0);

endmodule
