// SEC-DED (64,57) decoder

module secded_decode (
  input  logic [63:0] codeword,
  output logic [56:0] data,
  output logic        single_error,
  output logic        double_error
);

  logic [5:0]  syndrome;
  logic        parity;
  logic [56:0] flip;

  // Recompute check bits
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_syndrome
    localparam logic [56:0] MASK = dir_pkg::secded_mask(bit_index);
    assign syndrome[bit_index] = ^(codeword[56:0] & MASK) ^ codeword[57 + bit_index];
  end

  assign parity = ^codeword;

  // Locate a single flipped data bit
  for (genvar bit_index = 0; bit_index < 57; bit_index++) begin : g_flip
    localparam logic [5:0] POSITION = dir_pkg::secded_position(bit_index);
    assign flip[bit_index] = parity & (syndrome == POSITION);
  end

  assign data = codeword[56:0] ^ flip;
  assign single_error = parity;
  assign double_error = !parity && (syndrome != 6'd0);

endmodule
