// Check bits of the (64,57) extended Hamming code over one directory entry.
module dcp_slice_secded_encode
  import dcp_pkg::*;
(
  input  logic [ENTRY_W-1:0] data,
  output logic [CODE_W-1:0]  code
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

  logic [5:0] check;

  always_comb begin
    check = '0;
    for (int bit_index = 0; bit_index < ENTRY_W; bit_index++) begin
      check = check ^ (data_position(bit_index) & {6{data[bit_index]}});
    end
  end

  assign code = {^{data, check}, check, data};

endmodule
