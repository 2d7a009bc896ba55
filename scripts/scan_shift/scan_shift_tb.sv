// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int WALK = 16;
  localparam int RANDOM = 128;
  localparam int PATTERN = 2 * WALK + RANDOM;
  localparam int MAX_CYCLES = 8192;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // Functional inputs stay at 0 and both resets asserted, since shift ignores D
  dir_slice dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .core_rst_n    (1'b0),
    .cfg_rst_n     (1'b0),
    .rtr_req_valid (1'b0),
    .rtr_req_flit  (128'd0),
    .rtr_req_ready (),
    .rtr_req_credit(),
    .rtr_ack_valid (1'b0),
    .rtr_ack_flit  (64'd0),
    .rtr_ack_ready (),
    .rtr_ack_credit(),
    .rtr_rsp_valid (),
    .rtr_rsp_flit  (),
    .rtr_rsp_ready (1'b0),
    .rtr_inv_valid (),
    .rtr_inv_flit  (),
    .rtr_inv_ready (1'b0),
    .llc_req_valid (),
    .llc_req_data  (),
    .llc_req_ready (1'b0),
    .llc_cpl_valid (1'b0),
    .llc_cpl_data  (32'd0),
    .llc_cpl_ready (),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      (12'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int   length [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];
  int   cycles;
  int   failures = 0;

  // Read the chain lengths of the list
  initial begin : read_lengths
    int longest;
    int given;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("scan-shift: FAIL, no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      if (given > longest) longest = given;
    end
    cycles = longest + PATTERN;
    if (cycles > MAX_CYCLES) begin
      $display("scan-shift: FAIL, chains of %0d flops are longer than the testbench holds", longest);
      $finish;
    end
  end

  // Build a walking one, a walking zero and a random part for each chain
  initial begin : build_patterns
    int seed;
    seed = 7;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < WALK; bit_index++) begin
        pattern[chain][bit_index] = bit_index == chain % WALK;
        pattern[chain][WALK + bit_index] = bit_index != chain % WALK;
      end
      for (int bit_index = 2 * WALK; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = $random(seed);
      end
    end
  end

  // Shift
  // Each cycle drives scan_in, pulses clk_core and then clk_cfg, and samples scan_out before
  // the next cycle. The two clocks never rise together, so no chain can hide a mix of domains.
  initial begin
    #1;
    $display("scan-shift: shifting %0d cycles with scan_en high", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      #1 clk_core = 1'b1;
      #2 clk_core = 1'b0;
      #2 clk_cfg = 1'b1;
      #2 clk_cfg = 1'b0;
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #1;
      if ((cycle + 1) % 200 == 0) begin
        $display("scan-shift: %0d of %0d cycles shifted", cycle + 1, cycles);
      end
    end
    judge();
    $finish;
  end

  // Judge each chain
  // Flops start unknown, so the first known bit at scan_out gives the length. The pattern then
  // must come back at exactly the listed length, inverted once for each flop.
  task automatic judge();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured = 0;
      int inversion = length[chain] % 2;
      int wrong = 0;
      int wrong_inverted = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] === 1'b0 || observed[chain][cycle] === 1'b1) begin
          measured = cycle + 1;
          break;
        end
      end
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        logic seen;
        seen = observed[chain][length[chain] - 1 + bit_index];
        if (seen !== (pattern[chain][bit_index] ^ inversion[0])) wrong++;
        if (seen !== (pattern[chain][bit_index] ^ !inversion[0])) wrong_inverted++;
      end
      if (measured == 0) begin
        failures++;
        $display("scan-shift: FAIL chain %0d: scan_out never known, listed length %0d", chain, length[chain]);
      end else if (measured != length[chain]) begin
        failures++;
        $display("scan-shift: FAIL chain %0d: length %0d measured, %0d listed", chain, measured, length[chain]);
      end else if (wrong == 0) begin
        $display("scan-shift: chain %0d: length %0d, %0s, %0d bits returned", chain, measured,
                 inversion ? "inverting" : "not inverting", PATTERN);
      end else if (wrong_inverted == 0) begin
        failures++;
        $display("scan-shift: FAIL chain %0d: pattern returned with the wrong inversion", chain);
      end else begin
        failures++;
        $display("scan-shift: FAIL chain %0d: %0d of %0d bits wrong at length %0d", chain, wrong, PATTERN,
                 length[chain]);
      end
    end
    if (failures == 0) begin
      $display("scan-shift: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan-shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
  endtask

endmodule
