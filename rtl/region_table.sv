// Region table

module region_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic [3:0]  lookup_region,
  input  logic [5:0]  lookup_tile,
  output logic [3:0]  lookup_slot,
  output logic        lookup_found,
  output logic        lookup_enabled,
  input  logic [3:0]  row_region,
  output logic [95:0] row_tiles,
  output logic [15:0] draining,
  input  logic [15:0] drain_done,
  input  logic        access,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_data,
  output logic [31:0] read_data,
  output logic        refused
);

  logic [95:0] tiles [16];
  logic [15:0] slot_valid [16];
  logic [15:0] enable;
  logic [95:0] lookup_row;
  logic [15:0] lookup_hits;
  logic [15:0] new_enable;
  logic [3:0]  address_region;
  logic [3:0]  address_slot;
  logic        select_enable;
  logic        select_draining;
  logic        select_valid;
  logic        select_slot;
  logic        locked;
  logic        write_enable;
  logic        write_valid;
  logic        write_slot;

  // Requester slot is the lowest valid slot holding the tile
  assign lookup_row = tiles[lookup_region];
  assign lookup_enabled = enable[lookup_region];

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      lookup_hits[slot] = slot_valid[lookup_region][slot] && lookup_row[6*slot +: 6] == lookup_tile;
    end
  end

  always_comb begin
    lookup_slot = 4'd0;
    for (int slot = 15; slot >= 0; slot--) begin
      if (lookup_hits[slot]) begin
        lookup_slot = 4'(slot);
      end
    end
  end

  assign lookup_found = |lookup_hits;

  // Row for the destination mask
  assign row_tiles = tiles[row_region];

  // Register decode
  // SLOT_VALID[r] takes r from bits [5:2], SLOT[r][s] from bits [9:6]
  assign address_slot = access_address[5:2];
  assign address_region = select_slot ? access_address[9:6] : address_slot;
  assign select_enable = access_address[11:2] == 10'h002;
  assign select_draining = access_address[11:2] == 10'h003;
  assign select_valid = access_address[11:6] == 6'h01;
  assign select_slot = access_address[11:10] == 2'b01;
  assign locked = enable[address_region] || draining[address_region];
  assign write_enable = access && access_write && select_enable;
  assign write_valid = access && access_write && select_valid && !locked;
  assign write_slot = access && access_write && select_slot && !locked;

  // A draining region cannot be enabled again
  assign new_enable = access_data[15:0] & ~draining;

  assign refused = access && access_write && ((select_enable && |(access_data[15:0] & draining)) || ((select_valid || select_slot) && locked));

  // Enables and draining bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 16'd0;
      draining <= 16'd0;
    end else begin
      if (write_enable) begin
        enable <= new_enable;
      end
      draining <= (draining & ~drain_done) | (write_enable ? enable & ~new_enable : 16'd0);
    end
  end

  // Slot-valid masks and tile IDs, one clock gate a region
  for (genvar region = 0; region < 16; region++) begin : g_region
    logic        gated_clk;
    logic        selected;
    logic [15:0] valid_mask;
    logic [95:0] row;

    assign selected = !rst_n || ((write_valid || write_slot) && address_region == region);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (selected),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        valid_mask <= 16'd0;
        row <= 96'd0;
      end else if (write_valid) begin
        valid_mask <= access_data[15:0];
      end else begin
        // Decode the slot with constant part-selects. Yosys writes a variable one as a
        // negative-offset part-select, which Verilator evaluates wrongly on the netlist.
        for (int slot = 0; slot < 16; slot++) begin
          if (address_slot == 4'(slot)) begin
            row[6*slot +: 6] <= access_data[5:0];
          end
        end
      end
    end

    assign slot_valid[region] = valid_mask;
    assign tiles[region] = row;
  end

  // Read data
  always_comb begin
    read_data = 32'd0;
    if (select_enable) begin
      read_data[15:0] = enable;
    end
    if (select_draining) begin
      read_data[15:0] = draining;
    end
    if (select_valid) begin
      read_data[15:0] = slot_valid[address_slot];
    end
    if (select_slot) begin
      read_data[5:0] = tiles[address_region][6*address_slot +: 6];
    end
  end

endmodule
