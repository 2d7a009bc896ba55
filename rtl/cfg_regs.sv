// Registers, core side of the register port

module cfg_regs #(
  parameter int PTT_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  // Handshake with the clk_cfg side
  input  logic        request_level,
  input  logic        held_write,
  input  logic [11:0] held_address,
  input  logic [31:0] held_data,
  output logic        done_level,
  output logic [31:0] return_data,

  // Register access toward the region table
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_data,
  input  logic [31:0] table_data,
  input  logic        table_refused,

  // Status and counters
  output logic [3:0]  epoch,
  input  logic        initialised,
  input  logic        lookup,
  input  logic        ecc_corrected,
  input  logic        ecc_uncorrectable,
  output logic [14:0] inject,
  input  logic        inject_applied,
  input  logic [15:0] dropped_acks,
  input  logic [15:0] dropped_completions,
  output logic        dropped_acks_clear,
  output logic        dropped_completions_clear
);

  logic        request_sync;
  logic        pending;
  logic        rst_n_delayed;
  logic        refused;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [31:0] lookup_count;
  logic [31:0] cycle_count;
  logic [31:0] cycle_copy;
  logic [31:0] read_data;
  logic [9:0]  word;
  logic        write_access;

  // Handshake, reset by the register port reset only

  sync_2ff u_request_sync (
    .clk     (clk),
    .rst_n   (port_rst_n),
    .async_in(request_level),
    .sync_out(request_sync)
  );

  // Capture the held request, then perform it once the core is out of reset
  assign access = pending && rst_n;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pending <= 1'b0;
      done_level <= 1'b0;
      return_data <= 32'd0;
    end else begin
      if (access) begin
        pending <= 1'b0;
      end else if (request_sync && !done_level) begin
        pending <= 1'b1;
      end
      if (access) begin
        done_level <= 1'b1;
        return_data <= read_data;
      end else if (!request_sync) begin
        done_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_sync && !done_level && !pending) begin
      access_write <= held_write;
      access_address <= held_address;
      access_data <= held_data;
    end
  end

  // Epoch, outside the core reset

  always_ff @(posedge clk) begin
    rst_n_delayed <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n && !port_rst_n) begin
      epoch <= 4'd0;
    end else if (rst_n && !rst_n_delayed) begin
      epoch <= epoch + 4'd1;
    end
  end

  // Registers

  assign word = access_address[11:2];
  assign write_access = access && access_write;
  assign dropped_acks_clear = write_access && word == 10'h004;
  assign dropped_completions_clear = write_access && word == 10'h005;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
      corrected_count <= 16'd0;
      uncorrectable_count <= 16'd0;
      inject <= 15'd0;
      lookup_count <= 32'd0;
      cycle_count <= 32'd0;
      cycle_copy <= 32'd0;
    end else begin
      if (table_refused) begin
        refused <= 1'b1;
      end else if (write_access && word == 10'h001 && access_data[1]) begin
        refused <= 1'b0;
      end

      if (write_access && word == 10'h006) begin
        corrected_count <= 16'd0;
      end else if (ecc_corrected && corrected_count != 16'hFFFF) begin
        corrected_count <= corrected_count + 16'd1;
      end

      if (write_access && word == 10'h007) begin
        uncorrectable_count <= 16'd0;
      end else if (ecc_uncorrectable && uncorrectable_count != 16'hFFFF) begin
        uncorrectable_count <= uncorrectable_count + 16'd1;
      end

      if (write_access && word == 10'h008) begin
        inject <= {access_data[14:8], 1'b0, access_data[6:0]};
      end else if (inject_applied) begin
        inject <= 15'd0;
      end

      lookup_count <= lookup_count + 32'(lookup);
      cycle_count <= cycle_count + 32'd1;
      if (access && !access_write && word == 10'h009) begin
        cycle_copy <= cycle_count;
      end
    end
  end

  // Read data
  always_comb begin
    case (word)
      10'h000: read_data = {8'hD5, 4'd0, epoch, 8'd32, 8'(PTT_ENTRIES)};
      10'h001: read_data = {30'd0, refused, initialised};
      10'h004: read_data = {16'd0, dropped_acks};
      10'h005: read_data = {16'd0, dropped_completions};
      10'h006: read_data = {16'd0, corrected_count};
      10'h007: read_data = {16'd0, uncorrectable_count};
      10'h008: read_data = {17'd0, inject};
      10'h009: read_data = lookup_count;
      10'h00A: read_data = cycle_copy;
      default: read_data = table_data;
    endcase
  end

endmodule
