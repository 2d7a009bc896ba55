// Response and invalidate output buffers

module egress_buffer
  import dir_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  // Responses, immediate from WB and from the PTT
  input  logic         immediate_valid,
  input  response_t    immediate,
  input  logic         ptt_valid,
  input  response_t    ptt_response,
  input  logic [5:0]   ptt_index,
  output logic [4:0]   response_count,
  output logic         response_accepted,
  output logic [5:0]   response_accepted_index,

  // Invalidate flits
  input  logic         invalidate_valid,
  input  logic [62:0]  invalidate_flit,
  output logic         invalidate_advance,

  // Router ports
  output logic         rtr_rsp_valid,
  output logic [127:0] rtr_rsp_flit,
  input  logic         rtr_rsp_ready,
  output logic         rtr_inv_valid,
  output logic [127:0] rtr_inv_flit,
  input  logic         rtr_inv_ready
);

  // Sixteen entries keep the issue hold off while PTT responses and immediate ones arrive together
  localparam int DEPTH = 16;

  typedef struct packed {
    logic      from_ptt;
    logic [5:0] index;
    response_t response;
  } queued_t;

  queued_t    storage [DEPTH];
  queued_t    immediate_entry;
  queued_t    ptt_entry;
  queued_t    head;
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [4:0] second_pointer;
  logic       response_empty;
  logic       response_load;
  logic       response_from_ptt;
  logic [5:0] response_index;
  logic [52:0] response_flit;
  logic [62:0] invalidate_out;

  assign immediate_entry = {1'b0, 6'd0, immediate};
  assign ptt_entry = {1'b1, ptt_index, ptt_response};

  // Both sources may push in one cycle, the PTT entry second
  assign second_pointer = immediate_valid ? write_pointer + 5'd1 : write_pointer;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic    gated_clk;
    logic    take_immediate;
    logic    take_ptt;
    queued_t held;

    assign take_immediate = immediate_valid && write_pointer[3:0] == entry;
    assign take_ptt = ptt_valid && second_pointer[3:0] == entry;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (take_immediate || take_ptt),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= take_immediate ? immediate_entry : ptt_entry;
    end

    assign storage[entry] = held;
  end

  assign response_count = write_pointer - read_pointer;
  assign response_empty = write_pointer == read_pointer;
  assign head = storage[read_pointer[3:0]];

  // Output register loads when empty or taken
  assign response_load = !response_empty && (!rtr_rsp_valid || rtr_rsp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      rtr_rsp_valid <= 1'b0;
      response_accepted <= 1'b0;
    end else begin
      write_pointer <= second_pointer + 5'(ptt_valid);
      read_pointer <= read_pointer + 5'(response_load);
      if (!rtr_rsp_valid || rtr_rsp_ready) begin
        rtr_rsp_valid <= !response_empty;
      end
      response_accepted <= rtr_rsp_valid && rtr_rsp_ready && response_from_ptt;
    end
  end

  // Output registers take a plain enable, since the ready ports reach it directly
  always_ff @(posedge clk) begin
    if (response_load) begin
      response_flit <= head.response;
      response_from_ptt <= head.from_ptt;
      response_index <= head.index;
    end
  end

  always_ff @(posedge clk) begin
    response_accepted_index <= response_index;
  end

  assign rtr_rsp_flit = {75'd0, response_flit};

  // Invalidate output register
  assign invalidate_advance = !rtr_inv_valid || rtr_inv_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtr_inv_valid <= 1'b0;
    end else if (invalidate_advance) begin
      rtr_inv_valid <= invalidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (invalidate_advance && invalidate_valid) begin
      invalidate_out <= invalidate_flit;
    end
  end

  assign rtr_inv_flit = {65'd0, invalidate_out};

endmodule
