// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic              clk,
  input  logic              async_rst_n,
  output logic [STAGES-1:0] stage_rst_n
);

  // Shift the reset level through the stages, so assertion and release are both synchronous
  always_ff @(posedge clk) begin
    stage_rst_n <= {stage_rst_n[STAGES-2:0], async_rst_n};
  end

endmodule
