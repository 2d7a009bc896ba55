// LLC order link

module mem_link (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        initialised,
  input  logic [3:0]  epoch,

  // Order from WB
  input  logic        push,
  input  logic        push_writeback,
  input  logic        push_exclusive,
  input  logic [5:0]  push_tile,
  input  logic [5:0]  push_index,
  output logic [5:0]  open_count,

  // Line address of the order being sent, held by its PTT entry
  output logic [5:0]  send_index,
  input  logic [41:0] send_line,

  // Completion toward the PTT
  output logic        done_valid,
  output logic [5:0]  done_index,
  input  logic        dropped_clear,
  output logic [15:0] dropped_completions,

  // LLC ports
  output logic        llc_req_valid,
  output logic [95:0] llc_req_data,
  input  logic        llc_req_ready,
  input  logic        llc_cpl_valid,
  input  logic [31:0] llc_cpl_data,
  output logic        llc_cpl_ready
);

  localparam int SLOTS = 32;

  // An order as it waits to be sent, with its slot and PTT index
  typedef struct packed {
    logic [4:0]  slot;
    logic [5:0]  index;
    logic [5:0]  tile;
    logic        exclusive;
    logic        writeback;
  } order_t;

  logic [5:0]        owner [SLOTS];
  logic [SLOTS-1:0]  open;
  logic [4:0]        free_slot;
  order_t            send_queue [SLOTS];
  logic [5:0]        send_write;
  logic [5:0]        send_read;
  logic              send_empty;
  logic              send_load;
  order_t            send_order;
  logic              completion_valid;
  logic [8:0]        completion;
  logic              completion_hit;
  logic              close;
  logic              send_gated_clk;

  // First closed slot
  always_comb begin
    free_slot = 5'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!open[slot]) begin
        free_slot = 5'(slot);
      end
    end
  end

  // PTT index of each open slot, one clock gate a slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic       gated_clk;
    logic       selected;
    logic [5:0] held_owner;

    assign selected = push && free_slot == slot;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (selected),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held_owner <= push_index;
    end

    assign owner[slot] = held_owner;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open[slot] <= 1'b0;
      end else if (push && free_slot == slot) begin
        open[slot] <= 1'b1;
      end else if (close && completion[4:0] == slot) begin
        open[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= 6'd0;
    end else begin
      open_count <= open_count + 6'(push) - 6'(close);
    end
  end

  // Send queue in lookup order, holding each order whole so that sending reads one entry
  clock_gate u_send_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (send_gated_clk)
  );

  always_ff @(posedge send_gated_clk) begin
    send_queue[send_write[4:0]] <= {free_slot, push_index, push_tile, push_exclusive, push_writeback};
  end

  assign send_empty = send_write == send_read;
  assign send_load = !send_empty && (!llc_req_valid || llc_req_ready);
  assign send_order = send_queue[send_read[4:0]];
  assign send_index = send_order.index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_write <= 6'd0;
      send_read <= 6'd0;
      llc_req_valid <= 1'b0;
    end else begin
      send_write <= send_write + 6'(push);
      send_read <= send_read + 6'(send_load);
      if (!llc_req_valid || llc_req_ready) begin
        llc_req_valid <= !send_empty;
      end
    end
  end

  // Output register takes a plain enable, since llc_req_ready reaches it directly
  always_ff @(posedge clk) begin
    if (send_load) begin
      llc_req_data[58:0] <= {send_order.tile, send_line, epoch, send_order.slot, send_order.exclusive, send_order.writeback};
    end
  end

  assign llc_req_data[95:59] = 37'd0;

  // Completion input register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      llc_cpl_ready <= 1'b0;
    end else begin
      llc_cpl_ready <= initialised;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= llc_cpl_valid && llc_cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    completion <= llc_cpl_data[8:0];
  end

  // Completion for an open slot of the current epoch closes it
  assign completion_hit = open[completion[4:0]] && completion[8:5] == epoch;
  assign close = completion_valid && completion_hit;
  assign done_valid = close;
  assign done_index = owner[completion[4:0]];

  always_ff @(posedge clk) begin
    if (!rst_n || dropped_clear) begin
      dropped_completions <= 16'd0;
    end else if (completion_valid && !completion_hit && dropped_completions != 16'hFFFF) begin
      dropped_completions <= dropped_completions + 16'd1;
    end
  end

endmodule
