// Multicast invalidate generator

module inv_generator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_mask,
  input  logic [5:0]  push_index,
  input  logic [41:0] push_line,
  output logic [3:0]  count,
  input  logic [3:0]  epoch,
  input  logic        advance,
  output logic        flit_valid,
  output logic [62:0] flit
);

  localparam int DEPTH = 8;

  logic [63:0] mask [DEPTH];
  logic [5:0]  index [DEPTH];
  logic [41:0] line [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [63:0] head_mask;
  logic [7:0]  rows_done;
  logic [7:0]  rows_left;
  logic [7:0]  row_bit;
  logic [2:0]  row;
  logic        last_row;
  logic        pop;

  // Lookup queue, one clock gate an entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        gated_clk;
    logic        selected;
    logic [63:0] held_mask;
    logic [5:0]  held_index;
    logic [41:0] held_line;

    assign selected = push && write_pointer[2:0] == entry;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (selected),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held_mask <= push_mask;
      held_index <= push_index;
      held_line <= push_line;
    end

    assign mask[entry] = held_mask;
    assign index[entry] = held_index;
    assign line[entry] = held_line;
  end

  assign count = write_pointer - read_pointer;
  assign flit_valid = write_pointer != read_pointer;
  assign head_mask = mask[read_pointer[2:0]];

  // Next row of the head lookup that has a destination
  always_comb begin
    for (int mesh_row = 0; mesh_row < 8; mesh_row++) begin
      rows_left[mesh_row] = |head_mask[8*mesh_row +: 8] && !rows_done[mesh_row];
    end
  end

  assign row_bit = rows_left & -rows_left;

  always_comb begin
    row = 3'd0;
    for (int mesh_row = 0; mesh_row < 8; mesh_row++) begin
      if (row_bit[mesh_row]) begin
        row = 3'(mesh_row);
      end
    end
  end

  assign last_row = rows_left == row_bit;
  assign pop = flit_valid && advance && last_row;

  assign flit = {line[read_pointer[2:0]], epoch, index[read_pointer[2:0]], head_mask[8*row +: 8], row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      rows_done <= 8'd0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer <= read_pointer + 4'(pop);
      if (flit_valid && advance) begin
        rows_done <= last_row ? 8'd0 : rows_done | row_bit;
      end
    end
  end

endmodule
