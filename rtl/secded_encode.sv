// SEC-DED (64,57) encoder

module secded_encode (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  logic [5:0] check;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_check
    localparam logic [56:0] MASK = dir_pkg::secded_mask(bit_index);
    assign check[bit_index] = ^(data & MASK);
  end

  // Overall parity makes the whole codeword even
  assign codeword = {^{data, check}, check, data};

endmodule
