// Pending transaction table

module pending_table
  import dir_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  // Allocation in UP
  output logic        free_valid,
  output logic [5:0]  free_index,
  input  logic        allocate,

  // Load and release in WB
  input  logic        load,
  input  logic        release_entry,
  input  logic [5:0]  load_index,
  input  logic [41:0] load_line,
  input  logic [2:0]  load_way,
  input  logic [2:0]  load_state,
  input  logic [15:0] load_sharers,
  input  logic [3:0]  load_region,
  input  logic [1:0]  load_opcode,
  input  logic [5:0]  load_tile,

  // Counts one cycle after the load
  input  logic        arm,
  input  logic [5:0]  arm_index,
  input  logic        arm_order,
  input  logic        arm_response,
  input  logic [6:0]  arm_acks,

  // Completion pass
  output logic        pass_valid,
  output logic [5:0]  pass_index,
  input  logic        pass_issue,
  input  logic [5:0]  pass_read_index,
  output logic [41:0] pass_line,
  output logic [2:0]  pass_way,
  output logic [2:0]  pass_state,
  output logic [15:0] pass_sharers,
  output logic [3:0]  pass_region,

  // Line of an order being sent
  input  logic [5:0]  order_read_index,
  output logic [41:0] order_read_line,

  // Acks and LLC completions
  input  logic        ack_valid,
  input  logic [57:0] ack_flit,
  input  logic [3:0]  epoch,
  input  logic        order_done,
  input  logic [5:0]  order_done_index,

  // Responses
  output logic        response_valid,
  output response_t   response,
  output logic [5:0]  response_index,
  input  logic        response_grant,
  input  logic        response_accepted,
  input  logic [5:0]  response_accepted_index,

  // Status
  output logic [15:0] region_busy,
  input  logic        dropped_clear,
  output logic [15:0] dropped_acks
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] loaded;
  logic [ENTRIES-1:0] order_wait;
  logic [ENTRIES-1:0] need_response;
  logic [ENTRIES-1:0] queued;
  logic [ENTRIES-1:0] answered;
  logic [ENTRIES-1:0] passed;
  logic [ENTRIES-1:0] settled;
  logic [ENTRIES-1:0] response_ready;
  logic [ENTRIES-1:0] pass_ready;
  logic [6:0]         acks [ENTRIES];
  logic [41:0]        line [ENTRIES];
  logic [2:0]         way [ENTRIES];
  logic [2:0]         state [ENTRIES];
  logic [15:0]        sharers [ENTRIES];
  logic [3:0]         region [ENTRIES];
  logic [1:0]         opcode [ENTRIES];
  logic [5:0]         tile [ENTRIES];

  logic [5:0]         ack_index;
  logic               ack_held;
  logic [51:0]        ack_word;
  logic               ack_hit;

  // Entry flags and fields
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        gated_clk;
    logic        selected;
    logic [41:0] held_line;
    logic [2:0]  held_way;
    logic [2:0]  held_state;
    logic [15:0] held_sharers;
    logic [3:0]  held_region;
    logic [1:0]  held_opcode;
    logic [5:0]  held_tile;

    assign settled[index] = valid[index] && loaded[index] && acks[index] == 7'd0 && !order_wait[index];
    assign response_ready[index] = settled[index] && need_response[index] && !queued[index];
    assign pass_ready[index] = settled[index] && (!need_response[index] || answered[index]) && !passed[index];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[index] <= 1'b0;
      end else if (allocate && free_index == index) begin
        valid[index] <= 1'b1;
      end else if (release_entry && load_index == index) begin
        valid[index] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate && free_index == index) begin
        loaded[index] <= 1'b0;
        queued[index] <= 1'b0;
        answered[index] <= 1'b0;
        passed[index] <= 1'b0;
      end else begin
        if (arm && arm_index == index) begin
          loaded[index] <= 1'b1;
        end
        if (response_grant && response_index == index) begin
          queued[index] <= 1'b1;
        end
        if (response_accepted && response_accepted_index == index) begin
          answered[index] <= 1'b1;
        end
        if (pass_issue && pass_index == index) begin
          passed[index] <= 1'b1;
        end
      end
    end

    // Counts of acks and the LLC order
    always_ff @(posedge clk) begin
      if (arm && arm_index == index) begin
        acks[index] <= arm_acks;
        order_wait[index] <= arm_order;
        need_response[index] <= arm_response;
      end else begin
        if (ack_hit && ack_index == index) begin
          acks[index] <= acks[index] - 7'd1;
        end
        if (order_done && order_done_index == index) begin
          order_wait[index] <= 1'b0;
        end
      end
    end

    assign selected = load && load_index == index;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (selected),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held_line <= load_line;
      held_way <= load_way;
      held_state <= load_state;
      held_sharers <= load_sharers;
      held_region <= load_region;
      held_opcode <= load_opcode;
      held_tile <= load_tile;
    end

    assign line[index] = held_line;
    assign way[index] = held_way;
    assign state[index] = held_state;
    assign sharers[index] = held_sharers;
    assign region[index] = held_region;
    assign opcode[index] = held_opcode;
    assign tile[index] = held_tile;
  end

  // First free entry
  always_comb begin
    free_index = 6'd0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!valid[index]) begin
        free_index = 6'(index);
      end
    end
  end

  assign free_valid = !(&valid);

  // First entry whose response can go
  always_comb begin
    response_index = 6'd0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (response_ready[index]) begin
        response_index = 6'(index);
      end
    end
  end

  assign response_valid = |response_ready;
  assign response.line = line[response_index[INDEX_BITS-1:0]];
  assign response.tile = tile[response_index[INDEX_BITS-1:0]];
  assign response.opcode = opcode[response_index[INDEX_BITS-1:0]];
  assign response.code = opcode[response_index[INDEX_BITS-1:0]][1] ? RSP_PUT_ACK : {2'b00, opcode[response_index[INDEX_BITS-1:0]][0]};

  // First entry ready for its completion pass
  always_comb begin
    pass_index = 6'd0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (pass_ready[index]) begin
        pass_index = 6'(index);
      end
    end
  end

  assign pass_valid = |pass_ready;
  assign pass_line = line[pass_read_index[INDEX_BITS-1:0]];
  assign pass_way = way[pass_read_index[INDEX_BITS-1:0]];
  assign pass_state = state[pass_read_index[INDEX_BITS-1:0]];
  assign pass_sharers = sharers[pass_read_index[INDEX_BITS-1:0]];
  assign pass_region = region[pass_read_index[INDEX_BITS-1:0]];

  assign order_read_line = line[order_read_index[INDEX_BITS-1:0]];

  // Ack matching by index, line and epoch
  // Register the ack at the head of its queue, so that the match starts from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_held <= 1'b0;
    end else begin
      ack_held <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_word <= ack_flit[57:6];
  end

  assign ack_index = ack_word[5:0];
  assign ack_hit = ack_held && ack_index < 6'(ENTRIES) && valid[ack_index[INDEX_BITS-1:0]] && line[ack_index[INDEX_BITS-1:0]] == ack_word[51:10] && ack_word[9:6] == epoch;

  always_ff @(posedge clk) begin
    if (!rst_n || dropped_clear) begin
      dropped_acks <= 16'd0;
    end else if (ack_held && !ack_hit && dropped_acks != 16'hFFFF) begin
      dropped_acks <= dropped_acks + 16'd1;
    end
  end

  // Regions with a transaction open
  always_comb begin
    region_busy = 16'd0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (valid[index]) begin
        region_busy[region[index]] = 1'b1;
      end
    end
  end

endmodule
