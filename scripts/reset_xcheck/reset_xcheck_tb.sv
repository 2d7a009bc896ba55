// Reset X check testbench
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real CFG_PERIOD = 20.0;
  localparam int READY_TIMEOUT = 2000;
  localparam int ACCESS_TIMEOUT = 200;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic         rtr_req_valid = 1'b0;
  logic [127:0] rtr_req_flit = '0;
  logic         rtr_req_ready;
  logic         rtr_req_credit;
  logic         rtr_ack_valid = 1'b0;
  logic [63:0]  rtr_ack_flit = '0;
  logic         rtr_ack_ready;
  logic         rtr_ack_credit;
  logic         rtr_rsp_valid;
  logic [127:0] rtr_rsp_flit;
  logic         rtr_rsp_ready = 1'b0;
  logic         rtr_inv_valid;
  logic [127:0] rtr_inv_flit;
  logic         rtr_inv_ready = 1'b0;

  logic         llc_req_valid;
  logic [95:0]  llc_req_data;
  logic         llc_req_ready = 1'b0;
  logic         llc_cpl_valid = 1'b0;
  logic [31:0]  llc_cpl_data = '0;
  logic         llc_cpl_ready;

  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dir_slice dut (.*);

  // Run the clocks, the register clock off the core grid
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  // Control outputs
  localparam int OUTPUTS = 10;
  logic [OUTPUTS-1:0] control;
  string              control_name [OUTPUTS] = '{"rtr_req_ready", "rtr_req_credit", "rtr_ack_ready",
      "rtr_ack_credit", "rtr_rsp_valid", "rtr_inv_valid", "llc_req_valid", "llc_cpl_ready", "cfg_ack",
      "scan_out"};

  assign control = {^scan_out, cfg_ack, llc_cpl_ready, llc_req_valid, rtr_inv_valid, rtr_rsp_valid,
                    rtr_ack_credit, rtr_ack_ready, rtr_req_credit, rtr_req_ready};

  // Sample every control output once the resets have acted
  // scan_out is folded by XOR, so one unknown bit shows in the sample.
  logic checking = 1'b0;
  int   samples = 0;
  int   unknown_samples = 0;
  int   unknown_count [OUTPUTS];
  int   failures = 0;

  initial begin
    foreach (unknown_count[index]) unknown_count[index] = 0;
  end

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      if ((^control) === 1'bx) begin
        unknown_samples++;
        for (int index = 0; index < OUTPUTS; index++) begin
          if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
            if (unknown_count[index] == 0) begin
              $display("reset-xcheck: %s is %b at %0.3f ns", control_name[index], control[index], $realtime);
            end
            unknown_count[index]++;
          end
        end
      end
    end
  end

  task automatic fail(input string why);
    failures++;
    $display("reset-xcheck: FAIL %s at %0.3f ns", why, $realtime);
  endtask

  // Count the request credits
  int credits = 0;
  int requests_sent = 0;
  logic ready_before = 1'b0;

  always @(posedge clk_core) begin
    if (rtr_req_ready === 1'b1 && ready_before !== 1'b1) begin
      credits = 8;
    end else if (rtr_req_ready !== 1'b1) begin
      credits = 0;
    end else if (rtr_req_credit === 1'b1) begin
      credits = credits + 1;
    end
    ready_before = rtr_req_ready;
  end

  task automatic send_request(input logic [1:0] opcode, input logic [5:0] tile, input logic [3:0] region,
                              input logic [41:0] line);
    int waited = 0;
    while (credits == 0 || rtr_req_ready !== 1'b1) begin
      @(negedge clk_core);
      if (++waited > READY_TIMEOUT) begin
        fail("no request credit");
        return;
      end
    end
    rtr_req_flit = {74'd0, line, region, tile, opcode};
    rtr_req_valid = 1'b1;
    credits = credits - 1;
    requests_sent++;
    @(negedge clk_core);
    rtr_req_valid = 1'b0;
  endtask

  task automatic wait_ready(input string after);
    int waited = 0;
    while (rtr_req_ready !== 1'b1 || rtr_ack_ready !== 1'b1 || llc_cpl_ready !== 1'b1) begin
      @(negedge clk_core);
      if (++waited > READY_TIMEOUT) begin
        fail($sformatf("ready levels not up %0d cycles after %s", READY_TIMEOUT, after));
        return;
      end
    end
    $display("reset-xcheck: ready levels up %0d cycles after %s", waited, after);
  endtask

  // Make a four-phase register access on clk_cfg
  int accesses_done = 0;

  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge clk_cfg);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1) begin
      @(negedge clk_cfg);
      if (!cfg_rst_n) begin
        cfg_req = 1'b0;
        return;
      end
      if (++waited > ACCESS_TIMEOUT) begin
        fail($sformatf("no cfg_ack for the access to 0x%03h", address));
        cfg_req = 1'b0;
        return;
      end
    end
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0) begin
      @(negedge clk_cfg);
      if (++waited > ACCESS_TIMEOUT) begin
        fail($sformatf("cfg_ack stuck after the access to 0x%03h", address));
        return;
      end
    end
    accesses_done++;
  endtask

  // Complete every LLC order after a short delay
  logic [8:0] pending_orders [$];
  int         orders_seen = 0;

  always @(posedge clk_core) begin
    if (llc_req_valid === 1'b1 && llc_req_ready === 1'b1) begin
      pending_orders.push_back({llc_req_data[10:7], llc_req_data[6:2]});
      orders_seen++;
    end
  end

  initial begin
    logic [8:0] order;
    forever begin
      @(negedge clk_core);
      llc_cpl_valid = 1'b0;
      if (pending_orders.size() > 0 && llc_cpl_ready === 1'b1) begin
        repeat (12) @(negedge clk_core);
        if (pending_orders.size() > 0) begin
          order = pending_orders.pop_front();
          llc_cpl_data = {23'd0, order[8:5], order[4:0]};
          llc_cpl_valid = 1'b1;
        end
      end
    end
  end

  // Acknowledge every invalidate
  logic [63:0] pending_acks [$];
  int          invalidates_seen = 0;
  int          responses_seen = 0;
  int          ack_credits = 0;
  logic        ack_ready_before = 1'b0;

  always @(posedge clk_core) begin
    if (rtr_inv_valid === 1'b1 && rtr_inv_ready === 1'b1) begin
      invalidates_seen++;
      for (int column = 0; column < 8; column++) begin
        if (rtr_inv_flit[3 + column]) begin
          pending_acks.push_back({6'd0, rtr_inv_flit[62:21], rtr_inv_flit[20:17], rtr_inv_flit[16:11],
                                  rtr_inv_flit[2:0], 3'(column)});
        end
      end
    end
    if (rtr_rsp_valid === 1'b1 && rtr_rsp_ready === 1'b1) begin
      responses_seen++;
    end
    if (rtr_ack_ready === 1'b1 && ack_ready_before !== 1'b1) begin
      ack_credits = 8;
    end else if (rtr_ack_ready !== 1'b1) begin
      ack_credits = 0;
    end else if (rtr_ack_credit === 1'b1) begin
      ack_credits = ack_credits + 1;
    end
    ack_ready_before = rtr_ack_ready;
  end

  initial begin
    forever begin
      @(negedge clk_core);
      rtr_ack_valid = 1'b0;
      if (pending_acks.size() > 0 && ack_credits > 0 && rtr_ack_ready === 1'b1) begin
        rtr_ack_flit = pending_acks.pop_front();
        rtr_ack_valid = 1'b1;
        ack_credits = ack_credits - 1;
      end
    end
  end

  // Lines of the test, home tile 0
  localparam logic [41:0] LINE_A = {28'h0123456, 8'h05, 6'd0};
  localparam logic [41:0] LINE_B = {28'h0abcdef, 8'h2a, 6'd0};
  localparam logic [41:0] LINE_C = {28'h0000777, 8'h05, 6'd0};
  localparam logic [1:0]  GETS = 2'd0;
  localparam logic [1:0]  GETX = 2'd1;
  localparam logic [1:0]  PUTS = 2'd2;

  initial begin
    $display("reset-xcheck: power-up with both resets asserted");

    // Hold both resets, then check from the point where both domains have seen them
    repeat (5) @(posedge clk_cfg);
    checking = 1'b1;
    $display("reset-xcheck: checking control outputs from %0.3f ns", $realtime);
    repeat (3) @(posedge clk_cfg);
    #0.4;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("reset-xcheck: both resets released at %0.3f ns", $realtime);

    // Idle with the outputs back-pressured, then open them
    repeat (64) @(negedge clk_core);
    rtr_rsp_ready = 1'b1;
    rtr_inv_ready = 1'b1;
    llc_req_ready = 1'b1;
    wait_ready("the power-up reset");

    // Program region 1 with tiles 5 and 9
    register_access(1'b1, 12'h044, 32'h3);
    register_access(1'b1, 12'h440, 32'd5);
    register_access(1'b1, 12'h444, 32'd9);
    register_access(1'b1, 12'h008, 32'h2);
    register_access(1'b0, 12'h000, 32'd0);
    $display("reset-xcheck: %0d register accesses done", accesses_done);

    // Share a line, take it exclusive, and answer an error
    send_request(GETS, 6'd5, 4'd1, LINE_A);
    repeat (40) @(negedge clk_core);
    send_request(GETS, 6'd9, 4'd1, LINE_A);
    repeat (40) @(negedge clk_core);
    send_request(GETX, 6'd9, 4'd1, LINE_A);
    send_request(GETS, 6'd5, 4'd3, LINE_B);
    send_request(PUTS, 6'd5, 4'd1, LINE_B);
    repeat (80) @(negedge clk_core);
    $display("reset-xcheck: %0d requests, %0d responses, %0d invalidates, %0d orders", requests_sent,
             responses_seen, invalidates_seen, orders_seen);

    // Reset the core domain alone in mid-traffic
    send_request(GETS, 6'd5, 4'd1, LINE_C);
    send_request(GETX, 6'd5, 4'd1, LINE_A);
    repeat (6) @(negedge clk_core);
    #0.2;
    core_rst_n = 1'b0;
    $display("reset-xcheck: core reset alone asserted at %0.3f ns", $realtime);
    repeat (8) @(negedge clk_core);
    core_rst_n = 1'b1;
    wait_ready("the core reset");
    send_request(GETS, 6'd9, 4'd1, LINE_C);
    register_access(1'b1, 12'h008, 32'h2);
    send_request(GETS, 6'd5, 4'd1, LINE_A);
    repeat (60) @(negedge clk_core);

    // Reset the register port alone during an access
    fork
      register_access(1'b0, 12'h024, 32'd0);
      begin
        repeat (2) @(posedge clk_cfg);
        #1.3;
        cfg_rst_n = 1'b0;
        $display("reset-xcheck: register port reset alone asserted at %0.3f ns", $realtime);
        repeat (3) @(posedge clk_cfg);
        #1.3;
        cfg_rst_n = 1'b1;
      end
    join
    repeat (2) @(posedge clk_cfg);
    register_access(1'b0, 12'h004, 32'd0);
    send_request(GETX, 6'd9, 4'd1, LINE_C);
    repeat (100) @(negedge clk_core);

    // Judge
    $display("reset-xcheck: %0d requests, %0d responses, %0d invalidates, %0d orders, %0d register accesses",
             requests_sent, responses_seen, invalidates_seen, orders_seen, accesses_done);
    if (responses_seen == 0 || invalidates_seen == 0 || orders_seen == 0) begin
      fail("the requests reached no response, invalidate or order");
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0) begin
        fail($sformatf("%s unknown in %0d of %0d samples", control_name[index], unknown_count[index], samples));
      end
    end
    if (failures == 0 && samples > 0) begin
      $display("reset-xcheck: PASS, %0d samples of %0d control outputs, none unknown", samples, OUTPUTS);
    end else begin
      $display("reset-xcheck: FAIL, %0d of %0d samples with an unknown control output", unknown_samples, samples);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $display("reset-xcheck: FAIL, watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
