// Way bank select, correction and tag compare

module way_compare
  import dir_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        lookup_valid,
  input  logic        bank_select,
  input  logic [27:0] tag,
  input  logic [63:0] bank0_data,
  input  logic [63:0] bank1_data,
  output entry_t      entry,
  output logic        tag_match,
  output logic        single_error,
  output logic        double_error
);

  logic        gated_clk;
  logic [63:0] codeword;
  logic [56:0] corrected;
  logic        single_next;
  logic        double_next;

  // Select the bank that was read
  assign codeword = bank_select ? bank1_data : bank0_data;

  secded_decode u_decode (
    .codeword    (codeword),
    .data        (corrected),
    .single_error(single_next),
    .double_error(double_next)
  );

  clock_gate u_gate (
    .clk        (clk),
    .enable     (lookup_valid),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Stage register toward UP
  always_ff @(posedge gated_clk) begin
    entry <= corrected;
    tag_match <= corrected[27:0] == tag;
    single_error <= single_next;
    double_error <= double_next;
  end

endmodule
