// Ingress queue with credit return

module ingress_queue #(
  parameter int WIDTH = 54
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             initialised,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             ready,
  output logic             credit,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic             push;
  logic [WIDTH-1:0] arrival;

  // Register the flit before the queue so that no clock gate enable depends on a port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= in_valid && ready;
    end
  end

  always_ff @(posedge clk) begin
    arrival <= in_data;
  end
  assign head_valid = write_pointer != read_pointer;
  assign head_data = storage[read_pointer[2:0]];

  // Entry storage, one clock gate an entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             gated_clk;
    logic             selected;
    logic [WIDTH-1:0] held;

    assign selected = push && write_pointer[2:0] == index;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (selected),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= arrival;
    end

    assign storage[index] = held;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer <= read_pointer + 4'(pop);
    end
  end

  // Link level and credits close one cycle ahead of the queue reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready <= 1'b0;
      credit <= 1'b0;
    end else begin
      ready <= initialised;
      credit <= pop;
    end
  end

endmodule
