// Register port, clk_cfg side

module cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request_level,
  output logic        held_write,
  output logic [11:0] held_address,
  output logic [31:0] held_data,
  input  logic        done_level,
  input  logic [31:0] return_data
);

  logic done_sync;
  logic start;
  logic finish;

  sync_2ff u_done_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(done_level),
    .sync_out(done_sync)
  );

  // Start once the previous handshake has fully closed
  assign start = cfg_req && !request_level && !cfg_ack && !done_sync;
  assign finish = request_level && done_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      if (start) begin
        request_level <= 1'b1;
      end else if (finish) begin
        request_level <= 1'b0;
      end
      if (finish) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= return_data;
      end else if (!cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // Held for the core side while the request level is high
  always_ff @(posedge clk) begin
    if (start) begin
      held_write <= cfg_write;
      held_address <= cfg_addr;
      held_data <= cfg_wdata;
    end
  end

endmodule
