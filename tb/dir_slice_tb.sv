// Directory slice testbench

package dir_tb_pkg;
  import dir_ref_pkg::*;

  localparam int LINES = 2048;
  localparam int TILES = 64;

  // Macro port accesses since the bench last took them, counted by macro_access_monitor where make bench-accesses
  // binds it to the bank model. The sign-off bench must not reach inside the design, so it runs without them.
  int macro_monitors = 0;
  int macro_reads = 0;
  int macro_writes = 0;

  // Every request of a run is homed at this tile, which the slice reuses for victims and flushed lines
  localparam int HOME_TILE = 37;

  typedef struct {
    int tile;
    int line_id;
    int op;
    int region;
  } req_desc_t;

  typedef struct {
    longint       due;
    int           kind;
    int           tile;
    logic [127:0] flit;
    int           generation;
  } delivery_t;

  typedef struct {
    longint      due;
    logic [63:0] flit;
  } ack_wait_t;

  typedef struct {
    int           tile;
    int           line_id;
    logic [127:0] flit;
  } held_t;

  typedef struct {
    longint    due;
    req_desc_t request;
  } resend_t;

  typedef struct {
    int     slot;
    int     epoch;
    line_t  line;
    int     tile;
    bit     wb;
    longint due;
    bit     held;
    longint opened;
  } order_t;

  // Tiles, router queues and LLC as the outside world of the slice
  class tb_env;
    string           test_name;
    longint          cycle;
    longint unsigned rng_state;
    int              epoch;

    // Line table
    line_t line_addr[LINES];
    int    line_region[LINES];
    int    line_count;
    int    line_of[line_t];

    // Region programming as the bench knows it
    logic [15:0] slot_valid_shadow[16];
    logic [5:0]  slot_shadow[16][16];
    logic [15:0] enable_shadow;
    bit          draining_known[16];
    int          members[16][$];

    // Tiles
    int          tile_state[TILES][LINES];
    int          tile_out[TILES][LINES];
    int          tile_region_used[TILES][LINES];
    int          last_code[TILES][LINES];
    int          retries[TILES][LINES];
    int          outstanding;
    bit          auto_retry;
    bit          ack_hold;
    int          ack_delay_max;
    int          retry_give_up;
    int          put_after_grant_tile;
    int          put_after_grant_line;

    req_desc_t   req_fifo[$];
    resend_t     resends[$];
    delivery_t   deliveries[$];
    held_t       held[$];
    ack_wait_t   ack_wait[$];
    logic [63:0] ack_fifo[$];
    order_t      orders[$];
    logic [31:0] cpl_forged[$];
    int          generation;

    // Traffic generator
    bit          gen_active;
    int          gen_rate;
    int          gen_depth;
    int          gen_lines[$];
    int          gen_stranger_pct;
    int          gen_put_pct;
    bit          llc_hold_all;
    line_t       llc_hold_lines[$];

    // The LLC completes a write-back only once its owner has given the data, which it does as it drops the line
    bit          llc_needs_data;
    int          writebacks[line_t];
    int          peak_orders;

    // Pseudo-random numbers, seeded per run so that gate runs repeat the stimulus
    function int unsigned rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[31:0];
    endfunction

    function int rand_range(int low, int high);
      if (high <= low) return low;
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (rand32() % 100) < percent;
    endfunction

    function void fail(string why);
      $display("BENCH FAIL %s (test %s, cycle %0d)", why, test_name, cycle);
      $fatal(1, "bench failed");
    endfunction

    function line_t make_line(int set, int tag);
      line_t line = '0;
      line[41:14] = tag[27:0];
      line[13:6] = set[7:0];
      line[5:0] = HOME_TILE[5:0];
      return line;
    endfunction

    function int add_line(int set, int tag, int region);
      line_t line = make_line(set, tag);
      if (line_of.exists(line)) return line_of[line];
      if (line_count == LINES) fail($sformatf("line table full at set %0d tag %h", set, tag));
      line_addr[line_count] = line;
      line_region[line_count] = region;
      line_of[line] = line_count;
      line_count++;
      return line_count - 1;
    endfunction

    // Send a request from a tile through the router
    function void send_request(int tile, int line_id, int op, int region = -1);
      req_desc_t request;
      if (tile_out[tile][line_id] >= 0) fail($sformatf("bench sent a second request for tile %0d line %0d", tile, line_id));
      request.tile = tile;
      request.line_id = line_id;
      request.op = op;
      request.region = (region < 0) ? line_region[line_id] : region;
      tile_out[tile][line_id] = op;
      tile_region_used[tile][line_id] = request.region;
      outstanding++;
      if (op == OP_PUTS || op == OP_PUTM) tile_state[tile][line_id] = ST_I;
      req_fifo.push_back(request);
    endfunction

    function void queue_ack(int tile, logic [127:0] inv);
      ack_wait_t entry;
      entry.due = cycle + rand_range(1, ack_delay_max);
      entry.flit = pack_ack(tile, inv[16:11], inv[20:17], inv[62:21]);
      ack_wait.push_back(entry);
    endfunction

    // Tile reactions
    function void tile_invalidate(int tile, logic [127:0] flit);
      line_t line = flit[62:21];
      int id;
      held_t entry;
      if (!line_of.exists(line)) fail($sformatf("invalidate for unknown line %h", line));
      id = line_of[line];
      if (tile_out[tile][id] == OP_GETS || tile_out[tile][id] == OP_GETX) begin
        entry.tile = tile;
        entry.line_id = id;
        entry.flit = flit;
        held.push_back(entry);
        return;
      end
      tile_state[tile][id] = ST_I;
      queue_ack(tile, flit);
    endfunction

    function void tile_response(int tile, logic [127:0] flit);
      int code = flit[2:0];
      int op = flit[4:3];
      line_t line = flit[52:11];
      int id;
      if (!line_of.exists(line)) fail($sformatf("response for unknown line %h", line));
      id = line_of[line];
      if (tile_out[tile][id] != op) fail($sformatf("tile %0d got %s for %s on line %h, which it has not asked", tile,
                                                   names::code(code), names::op(op), line));
      tile_out[tile][id] = -1;
      outstanding--;
      last_code[tile][id] = code;

      // Apply the grant and check it against the other tiles
      if (code == RSP_GRANT_X) begin
        for (int other = 0; other < TILES; other++)
          if (other != tile && tile_state[other][id] != ST_I)
            fail($sformatf("tile %0d granted M on line %h while tile %0d holds it", tile, line, other));
        tile_state[tile][id] = ST_M;
      end else if (code == RSP_GRANT_S) begin
        for (int other = 0; other < TILES; other++)
          if (other != tile && tile_state[other][id] == ST_M)
            fail($sformatf("tile %0d granted S on line %h while tile %0d owns it", tile, line, other));
        tile_state[tile][id] = ST_S;

        // Drop the line again at once, to meet the entry before its completion pass
        if (tile == put_after_grant_tile && id == put_after_grant_line) begin
          put_after_grant_tile = -1;
          send_request(tile, id, OP_PUTS);
        end
      end

      // Apply held invalidates after the response
      for (int i = held.size() - 1; i >= 0; i--)
        if (held[i].tile == tile && held[i].line_id == id) begin
          tile_state[tile][id] = ST_I;
          queue_ack(tile, held[i].flit);
          held.delete(i);
        end

      // A GET may give up after RETRY, a PUT is sent again until PUT_ACK
      if (code == RSP_RETRY && auto_retry) begin
        retries[tile][id]++;
        if (op == OP_PUTS || op == OP_PUTM || retry_give_up == 0 || rand_range(1, 100) > retry_give_up) begin
          resend_t again;
          again.due = cycle + rand_range(1, 6);
          again.request.tile = tile;
          again.request.line_id = id;
          again.request.op = op;
          again.request.region = tile_region_used[tile][id];
          resends.push_back(again);
          tile_out[tile][id] = op;
          outstanding++;
        end
      end
    endfunction

    // Pick a request that the tile rules allow
    function void generate_request();
      for (int attempt = 0; attempt < 8; attempt++) begin
        int id = gen_lines[rand_range(0, gen_lines.size() - 1)];
        int region = line_region[id];
        int tile;
        int op;
        if (gen_stranger_pct > 0 && chance(gen_stranger_pct)) tile = rand_range(0, TILES - 1);
        else if (members[region].size() == 0) continue;
        else tile = members[region][rand_range(0, members[region].size() - 1)];
        if (tile_out[tile][id] >= 0) continue;
        case (tile_state[tile][id])
          ST_S: op = chance(gen_put_pct) ? OP_PUTS : (chance(60) ? OP_GETX : OP_GETS);
          ST_M: op = chance(gen_put_pct + 30) ? (chance(85) ? OP_PUTM : OP_PUTS) : OP_GETX;
          default: op = chance(5) ? OP_PUTS : (chance(55) ? OP_GETS : OP_GETX);
        endcase
        send_request(tile, id, op);
        return;
      end
    endfunction

    function bit line_held(line_t line);
      if (llc_hold_all) return 1;
      foreach (llc_hold_lines[i]) if (llc_hold_lines[i] == line) return 1;
      return 0;
    endfunction

    function bit data_missing(order_t order);
      if (!llc_needs_data || !order.wb || !line_of.exists(order.line)) return 0;
      return tile_state[order.tile][line_of[order.line]] == ST_M;
    endfunction

    function int open_orders(bit current_only);
      int count = 0;
      foreach (orders[i]) if (!current_only || orders[i].epoch == epoch) count++;
      return count;
    endfunction

    // Reset every outside agent at a core reset; old invalidates are still acknowledged
    function void agents_core_reset();
      for (int t = 0; t < TILES; t++)
        for (int l = 0; l < LINES; l++) begin
          tile_state[t][l] = ST_I;
          tile_out[t][l] = -1;
        end
      outstanding = 0;
      req_fifo.delete();
      resends.delete();
      generation++;
      foreach (held[i]) queue_ack(held[i].tile, held[i].flit);
      held.delete();
    endfunction

    function void refresh_members(int region);
      members[region].delete();
      for (int s = 0; s < 16; s++)
        if (slot_valid_shadow[region][s]) begin
          bit known = 0;
          foreach (members[region][i]) if (members[region][i] == slot_shadow[region][s]) known = 1;
          if (!known) members[region].push_back(slot_shadow[region][s]);
        end
    endfunction

    // Random traffic helpers
    function void gen_add(int low, int high);
      for (int id = low; id <= high; id++) gen_lines.push_back(id);
    endfunction
  endclass

endpackage

module dir_slice_tb #(
  parameter int PTT_ENTRIES = 16
);
  import dir_ref_pkg::*;
  import dir_tb_pkg::*;

  localparam int QUEUE_DEPTH = 8;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ENABLE = 12'h008;
  localparam logic [11:0] REG_DRAINING = 12'h00C;
  localparam logic [11:0] REG_DROPPED_ACKS = 12'h010;
  localparam logic [11:0] REG_DROPPED_CPLS = 12'h014;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h018;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h01C;
  localparam logic [11:0] REG_ECC_INJECT = 12'h020;
  localparam logic [11:0] REG_PERF_LOOKUPS = 12'h024;
  localparam logic [11:0] REG_PERF_CYCLES = 12'h028;

  // Ports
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

  // Pass the size down only in a sized build, because the sign-off bench must run the design as it is built.
  // In either build the ID register must show PTT_ENTRIES.
`ifdef SIZED_BENCH
  dir_slice #(.PTT_ENTRIES(PTT_ENTRIES)) dut (
`else
  dir_slice dut (
`endif
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .rtr_req_valid (rtr_req_valid),
    .rtr_req_flit  (rtr_req_flit),
    .rtr_req_ready (rtr_req_ready),
    .rtr_req_credit(rtr_req_credit),
    .rtr_ack_valid (rtr_ack_valid),
    .rtr_ack_flit  (rtr_ack_flit),
    .rtr_ack_ready (rtr_ack_ready),
    .rtr_ack_credit(rtr_ack_credit),
    .rtr_rsp_valid (rtr_rsp_valid),
    .rtr_rsp_flit  (rtr_rsp_flit),
    .rtr_rsp_ready (rtr_rsp_ready),
    .rtr_inv_valid (rtr_inv_valid),
    .rtr_inv_flit  (rtr_inv_flit),
    .rtr_inv_ready (rtr_inv_ready),
    .llc_req_valid (llc_req_valid),
    .llc_req_data  (llc_req_data),
    .llc_req_ready (llc_req_ready),
    .llc_cpl_valid (llc_cpl_valid),
    .llc_cpl_data  (llc_cpl_data),
    .llc_cpl_ready (llc_cpl_ready),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run control
  real            period_ns;
  int             seed;
  dir_ref_model   model;
  tb_env          env;
  int             ptt_entries;
  bit             trace;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always #10 clk_cfg = ~clk_cfg;

  // Router and LLC knobs
  int  rsp_ready_pct;
  int  inv_ready_pct;
  int  llc_ready_pct;
  bit  rsp_hold;
  bit  inv_hold;
  bit  llc_hold;
  int  req_gap_pct;
  bit  avoid_races;

  // The router holds requests while the PTT may be nearly full, since a full PTT leaves open which finished
  // transaction freed the entry that a request found, and the hypotheses multiply
  bit  ptt_guard;
  int  ack_gap_pct;
  int  deliver_min;
  int  deliver_max;
  int  llc_latency_min;
  int  llc_latency_max;

  // Traffic generator knobs

  // Link state
  int  req_credits;
  int  ack_credits;
  bit  link_up;
  bit  link_seen;
  bit  core_outputs_defined;
  longint link_rise_cycle;
  longint core_release_cycle;
  longint core_assert_cycle;
  bit  core_in_reset;
  bit  epoch_pending;
  bit  both_in_reset;
  bit  core_reset_request;
  bit  core_release_request;
  bit  model_reset_done;
  bit  expect_link;

  // Observations
  longint accepted_requests;
  longint rsp_flits;
  longint inv_flits;
  longint llc_flits;
  longint ack_flits;
  longint cpl_flits;
  bit     probe_armed;
  longint probe_accept;
  longint probe_first;

  // Request and power windows of the workload
  req_desc_t window_schedule[$];
  int        window_next;
  int        window_loop;
  bit        window_feed;
  bit        window_open;
  string     window_name;
  bit        window_accesses;
  bit        count_accesses;
  longint    window_cycles;
  longint    window_sent;
  longint    window_answers;
  longint    window_reads;
  longint    window_writes;
  longint    window_misses;
  longint    window_first_miss;
  longint    window_idle_senders;

  // Previous cycle of each egress, for the hold-until-transfer rule
  bit           rsp_pending;
  logic [127:0] rsp_last;
  bit           inv_pending;
  logic [127:0] inv_last;
  bit           llc_pending;
  logic [95:0]  llc_last;

  // Register port state
  longint cfg_start_cycle;
  longint cfg_ack_cycle;
  int     cfg_timeout;
  bit     cfg_busy;
  bit     cfg_ack_allowed;
  int     cfg_reset_edges;
  bit     cfg_reset_seen;

  // The synchronizer keeps the domain in reset for a few cycles after the release
  function automatic bit reset_acting();
    return core_in_reset || env.cycle - core_release_cycle <= 4;
  endfunction

  // Sample the ports in mid-cycle, then drive the inputs of the next edge
  task automatic core_cycle();
    bit rsp_take;
    bit inv_take;
    bit llc_take;
    bit request_sent = 0;
    int reads;
    int writes;

    env.cycle++;

    // Take the macro accesses of the last rising edge
    reads = macro_reads;
    writes = macro_writes;
    macro_reads = 0;
    macro_writes = 0;
    model.ctx.cycle = env.cycle;
    if (trace && env.cycle % 100 == 0) begin
      $display("[%0d] hypotheses %0d, forks %0d, widest %0d", env.cycle, model.worlds.size(), model.forks_seen, model.widest);
      for (int i = 1; i < model.worlds.size() && i < 4; i++)
        $display("  hypothesis %0d differs: %s", i, model.worlds[0].first_difference(model.worlds[i]));
    end

    // Follow the core reset
    if (core_reset_request) begin
      core_reset_request = 0;
      core_rst_n = 1'b0;
      core_assert_cycle = env.cycle;
      core_in_reset = 1;
      model_reset_done = 0;
    end
    if (!core_rst_n && !cfg_rst_n) both_in_reset = 1;
    if (core_release_request) begin
      core_release_request = 0;
      core_rst_n = 1'b1;
      core_in_reset = 0;
      core_release_cycle = env.cycle;
      epoch_pending = 1;
      expect_link = 1;
    end

    // The flops start random, so the outputs mean nothing until core_rst_n has been low across four rising edges.
    // A later reset keeps them defined, since its first cycles still show the state from before it.
    if (core_in_reset && env.cycle - core_assert_cycle >= 4) core_outputs_defined = 1;

    // Ready levels move together and only as the reset and the sweep allow
    if (core_outputs_defined) begin
      if (rtr_req_ready !== rtr_ack_ready || rtr_req_ready !== llc_cpl_ready)
        env.fail($sformatf("ready levels differ: req %b ack %b cpl %b", rtr_req_ready, rtr_ack_ready, llc_cpl_ready));
    end
    if (!model_reset_done) begin
      longint since = env.cycle - core_assert_cycle;
      if (since < 3 && link_up && rtr_req_ready !== 1'b1) env.fail("ready fell before the second reset stage");
      if (since == 3) begin
        if (link_seen && rtr_req_ready !== 1'b0) env.fail("ready still high one cycle before the logic reset");
      end
    end
    if (reset_acting() && env.cycle - core_assert_cycle >= 4) begin
      if (rtr_rsp_valid !== 1'b0 || rtr_inv_valid !== 1'b0 || llc_req_valid !== 1'b0)
        env.fail("egress valid high while the core domain is in reset");
      if (rtr_req_ready !== 1'b0) env.fail("ready high during core reset");
    end
    if (link_up && rtr_req_ready !== 1'b1 && !reset_acting()) env.fail("ready fell without a core reset");
    // Three synchronizer stages, the 128-cycle sweep and the ready register
    if (!link_up && rtr_req_ready === 1'b1 && !core_in_reset) begin
      if (!expect_link) env.fail("ready rose without a reset");
      if (env.cycle - core_release_cycle < 130 || env.cycle - core_release_cycle > 134)
        env.fail($sformatf("ready rose %0d cycles after the reset ended", env.cycle - core_release_cycle));
    end

    if (rtr_req_ready === 1'b1 && !link_up && !core_in_reset) begin
      link_up = 1;
      link_seen = 1;
      expect_link = 0;
      link_rise_cycle = env.cycle;
      req_credits = QUEUE_DEPTH;
      ack_credits = QUEUE_DEPTH;
      $display("[%0d] links up, %0d cycles after the core reset ended", env.cycle, env.cycle - core_release_cycle);
    end
    if (rtr_req_ready !== 1'b1 && link_up) begin
      link_up = 0;
      req_credits = 0;
      ack_credits = 0;
    end

    // Credit returns
    if (core_outputs_defined) begin
      if (rtr_req_credit === 1'b1) begin
        if (!link_up) env.fail("request credit while ready is low");
        req_credits++;
        if (req_credits > QUEUE_DEPTH) env.fail("request credits above the queue depth");
      end else if (rtr_req_credit !== 1'b0 && link_seen) env.fail("request credit unknown");
      if (rtr_ack_credit === 1'b1) begin
        if (!link_up) env.fail("ack credit while ready is low");
        ack_credits++;
        if (ack_credits > QUEUE_DEPTH) env.fail("ack credits above the queue depth");
      end else if (rtr_ack_credit !== 1'b0 && link_seen) env.fail("ack credit unknown");
    end

    // Egress: the hold-until-transfer rule
    if (!(reset_acting() && env.cycle - core_assert_cycle >= 4)) begin
      if (rsp_pending && (rtr_rsp_valid !== 1'b1 || rtr_rsp_flit !== rsp_last)) env.fail("response flit changed before its transfer");
      if (inv_pending && (rtr_inv_valid !== 1'b1 || rtr_inv_flit !== inv_last)) env.fail("invalidate flit changed before its transfer");
      if (llc_pending && (llc_req_valid !== 1'b1 || llc_req_data !== llc_last)) env.fail("LLC order changed before its transfer");
    end
    if (link_seen && !core_in_reset) begin
      if ($isunknown(rtr_rsp_valid) || $isunknown(rtr_inv_valid) || $isunknown(llc_req_valid)) env.fail("egress valid unknown");
    end

    // Egress ready for this cycle
    rtr_rsp_ready = !rsp_hold && env.chance(rsp_ready_pct);
    rtr_inv_ready = !inv_hold && env.chance(inv_ready_pct);
    llc_req_ready = !llc_hold && env.chance(llc_ready_pct);
    rsp_take = core_outputs_defined && rtr_rsp_valid === 1'b1 && rtr_rsp_ready;
    inv_take = core_outputs_defined && rtr_inv_valid === 1'b1 && rtr_inv_ready;
    llc_take = core_outputs_defined && llc_req_valid === 1'b1 && llc_req_ready;
    rsp_pending = core_outputs_defined && rtr_rsp_valid === 1'b1 && !rsp_take;
    rsp_last = rtr_rsp_flit;
    inv_pending = core_outputs_defined && rtr_inv_valid === 1'b1 && !inv_take;
    inv_last = rtr_inv_flit;
    llc_pending = core_outputs_defined && llc_req_valid === 1'b1 && !llc_take;
    llc_last = llc_req_data;

    if (probe_armed && probe_accept >= 0 && probe_first < 0 &&
        (rtr_rsp_valid === 1'b1 || rtr_inv_valid === 1'b1 || llc_req_valid === 1'b1))
      probe_first = env.cycle;

    // Check each egress transfer against the model
    if (rsp_take) begin
      delivery_t entry;
      rsp_flits++;
      if (!model.observe(0, rtr_rsp_flit)) env.fail($sformatf("response %h: %s", rtr_rsp_flit, model.last_reason));
      entry.due = env.cycle + env.rand_range(deliver_min, deliver_max);
      entry.kind = 0;
      entry.tile = rtr_rsp_flit[10:5];
      entry.flit = rtr_rsp_flit;
      entry.generation = env.generation;
      env.deliveries.push_back(entry);
    end
    if (inv_take) begin
      inv_flits++;
      if (!model.observe(1, rtr_inv_flit)) begin
        if (trace && model.last_dead != null) model.last_dead.show_set(rtr_inv_flit[34:27]);
        env.fail($sformatf("invalidate %h: %s", rtr_inv_flit, model.last_reason));
      end
      for (int c = 0; c < 8; c++)
        if (rtr_inv_flit[3 + c]) begin
          delivery_t entry;
          entry.due = env.cycle + env.rand_range(deliver_min, deliver_max);
          entry.kind = 1;
          entry.tile = rtr_inv_flit[2:0] * 8 + c;
          entry.flit = rtr_inv_flit;
          entry.generation = env.generation;
          env.deliveries.push_back(entry);
        end
    end
    if (llc_take) begin
      order_t order;
      llc_flits++;
      if (!model.observe(2, {32'h0, llc_req_data})) begin
        if (trace && model.last_dead != null) model.last_dead.show_set(llc_req_data[24:17]);
        env.fail($sformatf("LLC order %h: %s", llc_req_data, model.last_reason));
      end
      order.slot = llc_req_data[6:2];
      order.epoch = llc_req_data[10:7];
      order.line = llc_req_data[52:11];
      order.tile = llc_req_data[58:53];
      order.wb = llc_req_data[0];
      if (order.wb) env.writebacks[order.line]++;
      foreach (env.orders[i]) begin
        if (env.orders[i].epoch == order.epoch && env.orders[i].slot == order.slot) env.fail($sformatf("order slot %0d reused while open", order.slot));
        if (env.orders[i].epoch == order.epoch && env.orders[i].line == order.line) env.fail($sformatf("two open orders for line %h", order.line));
      end
      if (env.open_orders(1) >= 32) env.fail("more than 32 orders open");
      order.due = env.cycle + env.rand_range(llc_latency_min, llc_latency_max);
      order.held = env.line_held(order.line);
      order.opened = env.cycle;
      env.orders.push_back(order);
      if (env.open_orders(1) > env.peak_orders) env.peak_orders = env.open_orders(1);
    end

    // The logic behind the ports is reset in this cycle
    if (!model_reset_done && env.cycle - core_assert_cycle >= 4) begin
      model.core_reset();
      env.agents_core_reset();
      model_reset_done = 1;
    end

    // The epoch advances once the logic has been reset and the reset has ended
    if (epoch_pending && model_reset_done) begin
      env.epoch = both_in_reset ? 1 : (env.epoch + 1) % 16;
      both_in_reset = 0;
      model.ctx.epoch = env.epoch;
      epoch_pending = 0;
    end

    // Deliver flits to the tiles
    for (int i = 0; i < env.deliveries.size(); i++)
      if (env.deliveries[i].due <= env.cycle) begin
        delivery_t entry = env.deliveries[i];
        env.deliveries.delete(i);
        i--;
        if (entry.kind == 1) env.tile_invalidate(entry.tile, entry.flit);
        else if (entry.generation == env.generation) env.tile_response(entry.tile, entry.flit);
      end

    for (int i = 0; i < env.resends.size(); i++)
      if (env.resends[i].due <= env.cycle) begin
        env.req_fifo.push_back(env.resends[i].request);
        env.resends.delete(i);
        i--;
      end

    if (!env.ack_hold)
      for (int i = 0; i < env.ack_wait.size(); i++)
        if (env.ack_wait[i].due <= env.cycle) begin
          env.ack_fifo.push_back(env.ack_wait[i].flit);
          env.ack_wait.delete(i);
          i--;
        end

    if (env.gen_active && env.req_fifo.size() < env.gen_depth && env.chance(env.gen_rate)) env.generate_request();

    if (window_feed) feed_window();

    // Drive the request link
    rtr_req_valid <= 1'b0;
    if (link_up && rtr_req_ready === 1'b1 && req_credits > 0 && env.req_fifo.size() > 0 && !env.chance(req_gap_pct) &&
        !(ptt_guard && model.worlds.size() > 0 &&
          model.entries_in_use() + model.ctx.requests.size() - model.worlds[0].next_req >= ptt_entries - 2)) begin
      req_desc_t request;
      int pick = 0;

      // Prefer a request whose set has no transaction about to finish, so that few orders are left open
      if (avoid_races) begin
        pick = -1;
        foreach (env.req_fifo[i])
          if (pick < 0 && !model.set_settling(env.line_addr[env.req_fifo[i].line_id][13:6])) pick = i;
        if (pick < 0) pick = 0;
      end
      request = env.req_fifo[pick];
      env.req_fifo.delete(pick);
      rtr_req_valid <= 1'b1;
      rtr_req_flit <= pack_request(request.op, request.tile, request.region, env.line_addr[request.line_id]);
      req_credits--;
      model.add_request(request.op, request.tile, request.region, env.line_addr[request.line_id], env.cycle);
      accepted_requests++;
      request_sent = 1;
      if (probe_armed && probe_accept < 0) probe_accept = env.cycle;
    end
    if (window_open) check_window_cycle(request_sent, rsp_take, inv_take, llc_take, reads, writes);

    // Drive the ack link
    rtr_ack_valid <= 1'b0;
    if (link_up && rtr_ack_ready === 1'b1 && ack_credits > 0 && env.ack_fifo.size() > 0 && !env.chance(ack_gap_pct)) begin
      logic [63:0] ack = env.ack_fifo.pop_front();
      rtr_ack_valid <= 1'b1;
      rtr_ack_flit <= ack;
      ack_credits--;
      ack_flits++;
      model.observe_ack(ack);
    end

    // Drive one completion, forged ones first, the rest in any order
    llc_cpl_valid <= 1'b0;
    if (link_up && llc_cpl_ready === 1'b1) begin
      logic [31:0] data;
      bit send = 0;
      if (env.cpl_forged.size() > 0) begin
        data = env.cpl_forged.pop_front();
        send = 1;
      end else begin
        int due[$];
        foreach (env.orders[i])
          if (env.orders[i].due <= env.cycle && !env.orders[i].held && !env.data_missing(env.orders[i])) due.push_back(i);
        if (due.size() > 0) begin
          int pick = due[env.rand_range(0, due.size() - 1)];
          data = pack_completion(env.orders[pick].slot, env.orders[pick].epoch);
          env.orders.delete(pick);
          send = 1;
        end
      end
      if (send) begin
        llc_cpl_valid <= 1'b1;
        llc_cpl_data <= data;
        cpl_flits++;
        model.observe_completion(data);
      end
    end
  endtask

  // Send a window's schedule in order, two requests ahead of the link, repeating its tail from window_loop.
  // A schedule with window_loop below zero ends after its last request.
  function automatic void feed_window();
    while (env.req_fifo.size() < 2 && window_next < window_schedule.size()) begin
      req_desc_t next = window_schedule[window_next];
      if (env.tile_out[next.tile][next.line_id] >= 0) return;
      if (window_accesses && !writes_entry(next)) window_idle_senders++;
      env.send_request(next.tile, next.line_id, next.op, next.region);
      window_next++;
      if (window_next == window_schedule.size() && window_loop >= 0) window_next = window_loop;
    end
  endfunction

  // A PUT from a sharer of an S line, and a GETX from its only sharer, write the entry at once without a PTT entry
  function automatic bit writes_entry(req_desc_t request);
    if (env.tile_state[request.tile][request.line_id] != ST_S) return 0;
    if (request.op == OP_PUTS || request.op == OP_PUTM) return 1;
    if (request.op != OP_GETX) return 0;
    for (int tile = 0; tile < TILES; tile++)
      if (tile != request.tile && env.tile_state[tile][request.line_id] != ST_I) return 0;
    return 1;
  endfunction

  // Every cycle of a window carries an accepted request flit, a returned credit and a response.
  // A credit is returned when a queue entry is issued, so it marks the lookup of the request in IS.
  // The power window also needs every output ready and six macro reads and one write in each cycle.
  function automatic void check_window_cycle(bit sent, bit answered, bit invalidated, bit ordered, int reads, int writes);
    string missed = "";
    window_cycles++;
    if (sent) window_sent++;
    if (answered) window_answers++;
    window_reads += reads;
    window_writes += writes;
    if (!sent) begin
      if (rtr_req_ready !== 1'b1) missed = " ready low";
      else if (req_credits == 0) missed = " no request credit left";
      else missed = " the bench had no request to send";
    end
    if (rtr_req_credit !== 1'b1) missed = {missed, " no credit returned"};
    if (!answered) missed = {missed, " no response"};
    if (invalidated) missed = {missed, " an invalidate flit"};
    if (ordered) missed = {missed, " an LLC order"};
    if (window_accesses) begin
      if (rtr_rsp_ready !== 1'b1 || rtr_inv_ready !== 1'b1 || llc_req_ready !== 1'b1) missed = {missed, " an output not ready"};
      if (count_accesses && (reads != 6 || writes != 1)) missed = {missed, $sformatf(" %0d macro reads and %0d writes", reads, writes)};
    end
    if (missed == "") return;
    if (window_misses == 0) window_first_miss = env.cycle;
    window_misses++;
    if (window_misses <= 16) $display("[%0d] %s miss:%s (request credits %0d)", env.cycle, window_name, missed, req_credits);
  endfunction

  // Sample in mid-cycle, so that gated clocks inside the slice never race the bench
  always @(negedge clk_core) core_cycle();

  // Register port monitor
  always @(negedge clk_cfg) begin
    if (!cfg_rst_n) begin
      // Count the rising edges that cfg_rst_n has been low across; cfg_ack and cfg_rdata are defined after three.
      // The edge before the first low sample counts only at power-up, where the reset is low from time zero.
      if (cfg_reset_seen) cfg_reset_edges++;
      cfg_reset_seen = 1;
      if (cfg_reset_edges >= 3 && (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0)) env.fail("cfg_ack or cfg_rdata high in register port reset");
      cfg_ack_allowed = 0;
    end else begin
      cfg_reset_edges = 0;
      cfg_reset_seen = 0;
      if (cfg_req) cfg_ack_allowed = 1;
      if (cfg_ack === 1'b1 && !cfg_ack_allowed) env.fail("cfg_ack without a request");
      if (!cfg_req && cfg_ack === 1'b0) cfg_ack_allowed = 0;
    end
  end

  // Register access, four-phase handshake on clk_cfg, run by one process for every caller
  bit          command_write;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic [31:0] command_rdata;
  int          command_issued;
  int          command_done;
  bit          command_check;
  logic [31:0] command_expected;
  string       command_what;

  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    command_write = write;
    command_addr = addr;
    command_wdata = wdata;
    command_issued++;
    wait (command_done == command_issued);
    rdata = command_rdata;
  endtask

  initial begin
    command_issued = 0;
    command_done = 0;
    command_check = 0;
    forever begin
      int waited;
      wait (command_issued != command_done);
      cfg_busy = 1;
      @(negedge clk_cfg);
      cfg_write <= command_write;
      cfg_addr <= command_addr;
      cfg_wdata <= command_wdata;
      cfg_req <= 1'b1;
      cfg_start_cycle = env.cycle;
      waited = 0;
      do begin
        @(negedge clk_cfg);
        waited++;
        if (waited > cfg_timeout) env.fail($sformatf("no cfg_ack for address %h", command_addr));
      end while (cfg_ack !== 1'b1);
      command_rdata = cfg_rdata;
      cfg_ack_cycle = env.cycle;
      if (command_check && command_rdata !== command_expected)
        env.fail($sformatf("%s: register %h reads %h, expected %h", command_what, command_addr, command_rdata, command_expected));
      command_check = 0;
      cfg_req <= 1'b0;
      waited = 0;
      do begin
        @(negedge clk_cfg);
        waited++;
        if (waited > cfg_timeout) env.fail($sformatf("cfg_ack stuck high for address %h", command_addr));
      end while (cfg_ack !== 1'b0);
      cfg_busy = 0;
      command_done++;
    end
  end

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    cfg_access(0, addr, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    command_check = 1;
    command_expected = expected;
    command_what = what;
    cfg_access(0, addr, 32'h0, command_rdata);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1, addr, data, unused);
  endtask

  // Writes that the model must see, with the refusal rules of the registers
  task automatic set_enable(input logic [15:0] value, input bit expect_refusal = 0);
    logic [15:0] effective = value;
    logic [31:0] status;
    logic [31:0] readback;
    for (int r = 0; r < 16; r++)
      if (value[r] && env.draining_known[r]) effective[r] = 1'b0;
    if (!expect_refusal && effective != value) env.fail("bench asked to enable a draining region");
    for (int r = 0; r < 16; r++)
      if (env.enable_shadow[r] && !value[r]) begin
        env.draining_known[r] = 1;
        model.ctx.draining_possible[r] = 1;
      end
    model.add_enable_write(env.cycle, 64'h7fff_ffff_ffff_ffff, effective);
    reg_write(REG_ENABLE, {16'h0, value});
    model.set_enable_ack(cfg_ack_cycle);
    env.enable_shadow = effective;
    reg_expect(REG_ENABLE, {16'h0, effective}, "REGION_ENABLE after write");
    reg_read(REG_STATUS, status);
    if (status[1] !== (effective != value)) env.fail($sformatf("STATUS[1] is %b after an enable write that was %s", status[1],
                                                           effective != value ? "refused" : "accepted"));
    if (status[1]) reg_write(REG_STATUS, 32'h2);
  endtask

  task automatic set_slot_valid(input int region, input logic [15:0] mask);
    logic [31:0] status;
    bit refused = env.enable_shadow[region] || env.draining_known[region];
    reg_write(12'h040 + 12'(region * 4), {16'h0, mask});
    reg_read(REG_STATUS, status);
    if (status[1] !== refused) env.fail($sformatf("STATUS[1] is %b after a SLOT_VALID[%0d] write", status[1], region));
    if (refused) begin
      reg_write(REG_STATUS, 32'h2);
      reg_expect(12'h040 + 12'(region * 4), {16'h0, env.slot_valid_shadow[region]}, "refused SLOT_VALID write");
      return;
    end
    env.slot_valid_shadow[region] = mask;
    model.ctx.slot_valid[region] = mask;
    env.refresh_members(region);
  endtask

  task automatic set_slot(input int region, input int slot, input int tile);
    logic [31:0] status;
    bit refused = env.enable_shadow[region] || env.draining_known[region];
    reg_write(12'h400 + 12'(region * 64 + slot * 4), 32'hffff_ffc0 | tile);
    reg_read(REG_STATUS, status);
    if (status[1] !== refused) env.fail($sformatf("STATUS[1] is %b after a SLOT[%0d][%0d] write", status[1], region, slot));
    if (refused) begin
      reg_write(REG_STATUS, 32'h2);
      reg_expect(12'h400 + 12'(region * 64 + slot * 4), {26'h0, env.slot_shadow[region][slot]}, "refused SLOT write");
      return;
    end
    env.slot_shadow[region][slot] = tile[5:0];
    model.ctx.slot_tile[region][slot] = tile[5:0];
    env.refresh_members(region);
  endtask

  task automatic program_region(input int region, input int tiles[$], input logic [15:0] valid);
    foreach (tiles[s]) set_slot(region, s, tiles[s]);
    set_slot_valid(region, valid);
  endtask

  // Wait for the draining bit of a region to clear, and check that nothing of it is left
  task automatic wait_drained(input int region, input int limit);
    logic [31:0] data;
    longint start = env.cycle;
    do begin
      reg_read(REG_DRAINING, data);
      if (env.cycle - start > limit) env.fail($sformatf("region %0d still draining after %0d cycles", region, limit));
    end while (data[region]);
    if (!model.region_cleared(region)) env.fail($sformatf("draining bit of region %0d cleared while entries are left", region));
    env.draining_known[region] = 0;
    $display("[%0d] region %0d drained in %0d cycles", env.cycle, region, env.cycle - start);
  endtask

  task automatic wait_region_idle(input int low, input int high);
    bit busy = 1;
    while (busy) begin
      wait_cycles(8);
      busy = 0;
      for (int id = low; id <= high; id++)
        for (int t = 0; t < TILES; t++)
          if (env.tile_out[t][id] >= 0) busy = 1;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic bit bench_idle();
    return env.req_fifo.size() == 0 && env.resends.size() == 0 && env.deliveries.size() == 0 && env.held.size() == 0 &&
           env.ack_wait.size() == 0 && env.ack_fifo.size() == 0 && env.outstanding == 0 && env.open_orders(0) == 0 &&
           env.cpl_forged.size() == 0 && rtr_rsp_valid !== 1'b1 && rtr_inv_valid !== 1'b1 && llc_req_valid !== 1'b1;
  endfunction

  // Wait until every request is answered and every transaction has ended, then check the model agrees
  task automatic quiesce(input string phase, input int limit = 20000);
    longint start = env.cycle;
    int quiet = 0;
    while (quiet < 40) begin
      wait_cycles(1);
      quiet = bench_idle() ? quiet + 1 : 0;
      if (env.cycle - start > limit) quiet_timeout(phase, limit);
    end
    quiet_verdict(phase);
  endtask

  function automatic void quiet_timeout(string phase, int limit);
    env.fail($sformatf("%s: no quiet point after %0d cycles (outstanding %0d, held %0d, orders %0d, acks %0d/%0d, fifo %0d) %s",
                   phase, limit, env.outstanding, env.held.size(), env.open_orders(0), env.ack_wait.size(), env.ack_fifo.size(),
                   env.req_fifo.size(), model.worlds.size() > 0 ? model.worlds[0].idle_problem() : ""));
  endfunction

  function automatic void quiet_verdict(string phase);
    string problem = model.quiet_check();
    if (problem != "") env.fail($sformatf("%s: %s", phase, problem));
    if (link_up && (req_credits != QUEUE_DEPTH || ack_credits != QUEUE_DEPTH))
      env.fail($sformatf("%s: credits %0d and %0d at a quiet point", phase, req_credits, ack_credits));
  endfunction

  task automatic check_counters(input string phase);
    logic [31:0] acks;
    logic [31:0] cpls;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    reg_read(REG_DROPPED_ACKS, acks);
    reg_read(REG_DROPPED_CPLS, cpls);
    reg_read(REG_ECC_CORRECTED, corrected);
    reg_read(REG_ECC_UNCORRECTABLE, uncorrectable);
    if (acks[31:16] != 0 || cpls[31:16] != 0 || corrected[31:16] != 0 || uncorrectable[31:16] != 0)
      env.fail($sformatf("%s: counter reserved bits set", phase));
    if (!model.counters_match(acks, cpls, corrected, uncorrectable))
      env.fail($sformatf("%s: counters acks %0d cpls %0d corrected %0d uncorrectable %0d, model %0d %0d %0d %0d", phase,
                     acks, cpls, corrected, uncorrectable, model.worlds[0].dropped_acks, model.worlds[0].dropped_cpls,
                     model.worlds[0].ecc_corrected, model.worlds[0].ecc_uncorrectable));
  endtask

  // Wait for a tile's answer and check its code
  task automatic expect_code(input int tile, input int line_id, input int code, input string what, input int limit = 4000);
    longint start = env.cycle;
    while (env.tile_out[tile][line_id] >= 0) begin
      wait_cycles(1);
      if (env.cycle - start > limit) env.fail($sformatf("%s: no response for tile %0d line %h", what, tile, env.line_addr[line_id]));
    end
    if (code >= 0 && env.last_code[tile][line_id] != code)
      env.fail($sformatf("%s: tile %0d got %s, expected %s", what, tile, names::code(env.last_code[tile][line_id]), names::code(code)));
  endtask

  task automatic request_and_expect(input int tile, input int line_id, input int op, input int code, input string what);
    env.send_request(tile, line_id, op);
    expect_code(tile, line_id, code, what);
  endtask

  // Reset sequences
  task automatic core_reset_pulse(input int low_cycles);
    core_reset_request = 1;
    wait_cycles(low_cycles);
    core_release_request = 1;
    wait_cycles(1);
  endtask

  task automatic wait_link(input string what);
    longint start = env.cycle;
    while (!link_up) begin
      wait_cycles(1);
      if (env.cycle - start > 400) env.fail($sformatf("%s: links never came up", what));
    end
  endtask

  task automatic read_id();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:24] !== 8'hD5 || id[15:8] !== 8'd32 || id[23:20] !== 4'h0) env.fail($sformatf("ID reads %h", id));
    if (id[19:16] !== env.epoch[3:0]) env.fail($sformatf("ID epoch %0d, expected %0d", id[19:16], env.epoch));
    ptt_entries = id[7:0];
    if (ptt_entries < 16 || ptt_entries > 48) env.fail($sformatf("PTT_ENTRIES %0d outside 16 to 48", ptt_entries));
    if (ptt_entries != PTT_ENTRIES)
      env.fail($sformatf("ID reads PTT_ENTRIES %0d in a bench built for %0d", ptt_entries, PTT_ENTRIES));
    model.ctx.ptt_entries = ptt_entries;
  endtask

  // Bring both domains up from a common reset
  task automatic power_on();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_reset_seen = 1;
    both_in_reset = 1;
    core_in_reset = 1;
    model_reset_done = 1;
    wait_cycles(200);
    @(negedge clk_cfg);
    cfg_rst_n = 1'b1;
    wait_cycles(8);
    core_release_request = 1;
    wait_cycles(1);
    wait_link("power on");
    reg_expect(REG_STATUS, 32'h1, "STATUS after reset");
    read_id();
  endtask

  // Standard regions: 0 spans all eight mesh rows, 1 and 2 hold two rows each, 3 has an unused slot and a repeated tile
  int region_tiles[16][$];

  // Programming runs in its own process, so that each caller holds only a short wait
  int program_issued;
  int program_done;

  task automatic program_standard_regions();
    program_issued++;
    wait (program_done == program_issued);
  endtask

  initial begin
    program_issued = 0;
    program_done = 0;
    forever begin
      wait (program_issued != program_done);
      program_regions_now();
      program_done++;
    end
  end

  task automatic program_regions_now();
    int tiles[$];
    for (int r = 0; r < 16; r++) region_tiles[r].delete();
    for (int row = 0; row < 8; row++) begin
      region_tiles[0].push_back(row * 8 + 2);
      region_tiles[0].push_back(row * 8 + 5);
    end
    for (int t = 0; t < 16; t++) region_tiles[1].push_back(t);
    for (int t = 16; t < 32; t++) region_tiles[2].push_back(t);
    region_tiles[3] = '{40, 41, 42, 43, 0, 41};
    program_region(0, region_tiles[0], 16'hffff);
    program_region(1, region_tiles[1], 16'hffff);
    program_region(2, region_tiles[2], 16'hffff);
    program_region(3, region_tiles[3], 16'b10_1111);
    set_enable(16'h000f);
  endtask

  // Lines: region 1 in sets 0-127 with four tags, region 2 in sets 128-159 with eight tags (full sets),
  // region 0 in sets 192-223 and 200-201, region 3 in sets 224-231, regions 5 and 6 in sets 240-255
  int lines_r1_low;
  int lines_r1_high;
  int lines_r2_low;
  int lines_r2_high;
  int lines_r0_low;
  int lines_r0_high;
  int lines_r3_low;
  int lines_r3_high;
  int lines_r5_low;
  int lines_r5_high;
  int lines_r6_low;
  int lines_r6_high;
  int lines_wide_low;

  task automatic build_lines();
    env.line_count = 0;
    env.line_of.delete();
    lines_r1_low = env.line_count;
    // Repeat the tag number in tag bits 18 and up, so that the high line address bits toggle
    for (int i = 0; i < 512; i++) void'(env.add_line(i % 128, (1 + i / 128) * 32'h0004_0001, 1));
    lines_r1_high = env.line_count - 1;
    lines_r2_low = env.line_count;
    for (int i = 0; i < 256; i++) void'(env.add_line(128 + i % 32, 1 + i / 32, 2));
    lines_r2_high = env.line_count - 1;
    lines_r0_low = env.line_count;
    for (int i = 0; i < 64; i++) void'(env.add_line(192 + i % 32, 1 + i / 32, 0));
    lines_r0_high = env.line_count - 1;
    lines_r3_low = env.line_count;
    for (int i = 0; i < 32; i++) void'(env.add_line(224 + i % 8, 1 + i / 8, 3));
    lines_r3_high = env.line_count - 1;
    lines_r5_low = env.line_count;
    for (int i = 0; i < 32; i++) void'(env.add_line(240 + i % 8, 1 + i / 8, 5));
    lines_r5_high = env.line_count - 1;
    lines_r6_low = env.line_count;
    for (int i = 0; i < 16; i++) void'(env.add_line(248 + i % 8, 1 + i / 8, 6));
    lines_r6_high = env.line_count - 1;
    lines_wide_low = env.line_count;
    for (int i = 0; i < 12; i++) void'(env.add_line(200 + i / 6, 10 + i % 6, 0));
  endtask

  // Random traffic leaves the ways of lines uncertain, so the victim pointer is checked exactly only in directed tests
  task automatic traffic(input int cycles, input int rate = 60);
    model.ctx.victim_exact = 0;
    env.gen_rate = rate;
    env.gen_active = 1;
    wait_cycles(cycles);
    env.gen_active = 0;
  endtask

  task automatic set_outputs(input int rsp, input int inv, input int llc);
    rsp_ready_pct = rsp;
    inv_ready_pct = inv;
    llc_ready_pct = llc;
  endtask

  // Tile holds line in S or M by asking for it
  task automatic make_sharer(input int tile, input int line_id);
    int tries = 0;
    while (env.tile_state[tile][line_id] != ST_S && env.tile_state[tile][line_id] != ST_M) begin
      env.send_request(tile, line_id, OP_GETS);
      expect_code(tile, line_id, -1, "make sharer");
      tries++;
      if (tries > 20) env.fail($sformatf("tile %0d never got line %h", tile, env.line_addr[line_id]));
    end
  endtask

  task automatic make_owner(input int tile, input int line_id);
    int tries = 0;
    while (env.tile_state[tile][line_id] != ST_M) begin
      env.send_request(tile, line_id, OP_GETX);
      expect_code(tile, line_id, -1, "make owner");
      tries++;
      if (tries > 20) env.fail($sformatf("tile %0d never owned line %h", tile, env.line_addr[line_id]));
    end
  endtask

  // Send one request with nothing else in flight and measure the cycles to its first output
  task automatic probe(input int tile, input int line_id, input int op, input int code, input string what,
                       inout int worst);
    int latency;
    quiesce({"before probe ", what});
    probe_armed = 1;
    probe_accept = -1;
    probe_first = -1;
    env.send_request(tile, line_id, op);
    expect_code(tile, line_id, code, what);
    if (probe_first < 0) env.fail($sformatf("probe %s saw no output", what));
    latency = int'(probe_first - probe_accept);
    probe_armed = 0;
    $display("[%0d] probe %s: first output %0d cycles after the request was accepted", env.cycle, what, latency);
    if (latency > worst) worst = latency;
  endtask

  task automatic read_perf(output logic [31:0] lookups, output logic [31:0] cycles_copy, output longint start,
                           output longint done);
    logic [31:0] again;
    reg_read(REG_PERF_LOOKUPS, lookups);
    start = cfg_start_cycle;
    done = cfg_ack_cycle;
    reg_read(REG_PERF_CYCLES, cycles_copy);
    reg_read(REG_PERF_CYCLES, again);
    if (again !== cycles_copy) env.fail("PERF_CYCLES changed without a read of PERF_LOOKUPS");
  endtask

  // Check the performance counters over a window against what the bench saw
  function automatic void check_perf_window(logic [31:0] lookups0, logic [31:0] cycles0, longint start0, longint done0,
                                            logic [31:0] lookups1, logic [31:0] cycles1, longint start1, longint done1,
                                            longint requests);
    longint lookups = lookups1 - lookups0;
    longint cycles = cycles1 - cycles0;
    if (cycles < start1 - done0 - 2 || cycles > done1 - start0 + 2)
      env.fail($sformatf("PERF_CYCLES moved %0d between reads %0d to %0d cycles apart", cycles, start1 - done0, done1 - start0));
    if (lookups > cycles) env.fail($sformatf("PERF_LOOKUPS moved %0d in %0d cycles", lookups, cycles));
    if (lookups < requests - 2 * QUEUE_DEPTH)
      env.fail($sformatf("PERF_LOOKUPS moved %0d while %0d requests went in", lookups, requests));
  endfunction

  task automatic test_workload();
    int worst = 0;
    int line_a = lines_r1_low + 3;
    int line_b = lines_r1_low + 200;
    int line_c = lines_r1_low + 300;
    int line_d = lines_r1_low + 400;
    int line_e = lines_r1_low + 50;
    logic [31:0] lookups0;
    logic [31:0] cycles0;
    logic [31:0] lookups1;
    logic [31:0] cycles1;
    longint start0;
    longint done0;
    longint start1;
    longint done1;
    longint requests0;
    longint inv0;
    longint rsp0;
    longint lookups;
    longint cycles;
    int per_kcycle;

    // Latency of each kind of first output
    $display("[%0d] latency probes", env.cycle);
    env.auto_retry = 0;
    probe(1, line_a, OP_PUTS, RSP_PUT_ACK, "PUTS miss", worst);
    probe(2, line_b, OP_GETS, RSP_GRANT_S, "GETS miss", worst);
    make_sharer(3, line_c);
    make_sharer(4, line_c);
    probe(3, line_c, OP_GETX, RSP_GRANT_X, "GETX invalidating a sharer", worst);
    make_owner(5, line_d);
    probe(6, line_d, OP_GETS, RSP_RETRY, "GETS recalling an owner", worst);
    probe(60, line_e, OP_GETX, RSP_ERROR, "GETX from a tile outside the region", worst);
    make_sharer(7, line_e);
    probe(7, line_e, OP_GETX, RSP_GRANT_X, "GETX upgrade of the only sharer", worst);
    probe(2, line_b, OP_GETS, RSP_GRANT_S, "GETS of a shared line", worst);

    // Warm up over every region, eight-row invalidates included
    $display("[%0d] warm-up traffic", env.cycle);
    env.auto_retry = 1;
    llc_latency_min = 3;
    llc_latency_max = 10;
    deliver_min = 1;
    deliver_max = 4;
    env.ack_delay_max = 2;
    env.gen_depth = 8;
    env.gen_lines.delete();
    env.gen_add(lines_r1_low, lines_r1_high);
    env.gen_add(lines_r2_low, lines_r2_high);
    env.gen_add(lines_r0_low, lines_r0_high);
    env.gen_add(lines_r3_low, lines_r3_high);
    env.gen_stranger_pct = 1;
    traffic(1500, 100);
    env.gen_stranger_pct = 0;

    // Sustained window at one request flit a cycle
    env.gen_lines.delete();
    env.gen_add(lines_r1_low, lines_r1_high);
    env.gen_add(lines_r2_low, lines_r2_high);
    env.gen_rate = 100;
    env.gen_active = 1;
    model.ctx.victim_exact = 0;
    ptt_guard = 0;
    wait_cycles(500);
    $display("[%0d] measurement window starts at %0.2f ns", env.cycle, $realtime);
    read_perf(lookups0, cycles0, start0, done0);
    requests0 = accepted_requests;
    inv0 = inv_flits;
    rsp0 = rsp_flits;
    wait_cycles(4000);
    read_perf(lookups1, cycles1, start1, done1);
    $display("[%0d] measurement window ends at %0.2f ns", env.cycle, $realtime);
    check_perf_window(lookups0, cycles0, start0, done0, lookups1, cycles1, start1, done1, accepted_requests - requests0);
    lookups = lookups1 - lookups0;
    cycles = cycles1 - cycles0;
    env.gen_active = 0;
    ptt_guard = 1;
    $display("[%0d] window: %0d lookups in %0d cycles, %0d requests, %0d invalidate flits, %0d response flits", env.cycle,
             lookups, cycles, accepted_requests - requests0, inv_flits - inv0, rsp_flits - rsp0);
    if (inv_flits - inv0 > lookups || rsp_flits - rsp0 > lookups)
      env.fail("workload mix needs more than one invalidate or response flit a lookup");
    quiesce("workload", 40000);
    per_kcycle = int'(lookups * 1000 / cycles);
    $display("FIGURE lookups_per_kcycle %0d", per_kcycle);
    $display("FIGURE latency_cycles %0d", worst);

    request_window();
    power_window();
  endtask

  function automatic void schedule_request(int tile, int line_id, int op);
    req_desc_t request;
    request.tile = tile;
    request.line_id = line_id;
    request.op = op;
    request.region = env.line_region[line_id];
    window_schedule.push_back(request);
  endfunction

  // Bring each tile to the state it needs for its lines, sending again after RETRY or a give-up
  task automatic hold_lines(input int tiles[$], input int lines[$], input int ops[$], input int states[$],
                            input string phase = "request window warm-up", input int limit = 4000);
    longint start = env.cycle;
    bit waiting = 1;
    while (waiting) begin
      waiting = 0;
      foreach (tiles[i])
        if (env.tile_state[tiles[i]][lines[i]] != states[i]) begin
          waiting = 1;
          if (env.tile_out[tiles[i]][lines[i]] < 0) env.send_request(tiles[i], lines[i], ops[i]);
        end
      wait_cycles(1);
      if (env.cycle - start > limit) env.fail($sformatf("%s: lines never reached their states", phase));
    end
  endtask

  // One request a cycle that the slice answers at once, in groups of four to one set. The sets alternate
  // between banks 0 and 1, and the middle two requests of a group are to one line. In the first four
  // passes sharers put that line two in a row and then its last sharer upgrades, so the second of each
  // pair depends on forwarding. The last two passes repeat without writing the array.
  task automatic request_window();
    int tiles[$];
    int lines[$];
    int ops[$];
    int states[$];
    logic [31:0] lookups0;
    logic [31:0] cycles0;
    logic [31:0] lookups1;
    logic [31:0] cycles1;
    longint start0;
    longint done0;
    longint start1;
    longint done1;
    longint requests0;
    longint requests1;
    longint inv0;
    longint llc0;
    longint lookups;
    longint cycles;
    int per_kcycle;

    // Hold the first line of each set in M, and give a new second line seven sharers
    window_schedule.delete();
    for (int pass = 0; pass < 6; pass++)
      for (int group = 0; group < 16; group++) begin
        int index = group / 2;
        int region = (group % 2 == 0) ? 1 : 0;
        int set = (region == 1) ? 3 + 16 * index : 208 + 2 * index;
        int owned = (region == 1) ? lines_r1_low + set : lines_r0_low + set - 192;
        int shared = env.add_line(set, 32'h100 * (region + 1) + index, region);
        int members[$] = region_tiles[region];
        int owner = members[index];
        int putter = members[(index + 4) % 16];
        int stranger = (region == 1) ? 40 + index : 8 * index;
        int sharers[$];
        for (int k = 0; k < 7; k++) sharers.push_back(members[(index + 8 + k) % 16]);
        if (pass == 0) begin
          tiles.push_back(owner);
          lines.push_back(owned);
          ops.push_back(OP_GETX);
          states.push_back(ST_M);
          foreach (sharers[k]) begin
            tiles.push_back(sharers[k]);
            lines.push_back(shared);
            ops.push_back(OP_GETS);
            states.push_back(ST_S);
          end
        end
        if (pass == 4 && group == 0) window_loop = window_schedule.size();
        schedule_request(owner, owned, pass % 2 == 0 ? OP_GETS : OP_GETX);
        if (pass < 3) begin
          schedule_request(sharers[6 - 2 * pass], shared, OP_PUTS);
          schedule_request(sharers[5 - 2 * pass], shared, OP_PUTM);
        end else begin
          schedule_request(sharers[0], shared, pass % 2 == 0 ? OP_GETS : OP_GETX);
          schedule_request(putter, shared, pass % 2 == 0 ? OP_PUTM : OP_PUTS);
        end
        if (index % 2 == 0) schedule_request(members[(index + 12) % 16], owned, pass % 2 == 0 ? OP_PUTM : OP_PUTS);
        else schedule_request(stranger, owned, pass % 2 == 0 ? OP_GETS : OP_GETX);
      end

    // Warm up the lines
    $display("[%0d] request window warm-up, %0d copies to bring to M or S", env.cycle, tiles.size());
    env.auto_retry = 1;
    hold_lines(tiles, lines, ops, states);
    quiesce("request window warm-up");

    // Run the schedule at one request a cycle with every output ready
    env.auto_retry = 0;
    ptt_guard = 0;
    avoid_races = 0;
    deliver_min = 1;
    deliver_max = 2;
    set_outputs(100, 100, 100);
    window_next = 0;
    window_feed = 1;
    wait_cycles(16);
    window_cycles = 0;
    window_sent = 0;
    window_answers = 0;
    window_misses = 0;
    window_open = 1;
    $display("[%0d] request window starts at %0.2f ns", env.cycle, $realtime);
    inv0 = inv_flits;
    llc0 = llc_flits;

    // Count requests from a clk_cfg edge, so that the count and the counter copy start a fixed time apart
    @(negedge clk_cfg);
    requests0 = accepted_requests;
    read_perf(lookups0, cycles0, start0, done0);
    wait_cycles(1000);
    @(negedge clk_cfg);
    requests1 = accepted_requests;
    read_perf(lookups1, cycles1, start1, done1);
    window_open = 0;
    $display("[%0d] request window ends at %0.2f ns", env.cycle, $realtime);
    window_feed = 0;
    quiesce("request window");

    // Report the window, then judge it
    lookups = lookups1 - lookups0;
    cycles = cycles1 - cycles0;
    $display("[%0d] request window: %0d cycles, %0d requests accepted, %0d responses, %0d invalidate flits, %0d LLC orders",
             env.cycle, window_cycles, window_sent, window_answers, inv_flits - inv0, llc_flits - llc0);
    $display("[%0d] request window: PERF_LOOKUPS moved %0d in %0d cycles, %0d requests went in between the reads", env.cycle,
             lookups, cycles, requests1 - requests0);
    per_kcycle = int'(lookups * 1000 / cycles);
    $display("FIGURE request_lookups_per_kcycle %0d", per_kcycle);
    check_perf_window(lookups0, cycles0, start0, done0, lookups1, cycles1, start1, done1, requests1 - requests0);
    if (cycles < 1000) env.fail($sformatf("request window: PERF_CYCLES moved only %0d", cycles));
    if (window_misses > 0)
      env.fail($sformatf("request window: %0d of %0d cycles missed a request, a credit or a response, the first in cycle %0d",
                         window_misses, window_cycles, window_first_miss));
    if (lookups != cycles) env.fail($sformatf("request window: PERF_LOOKUPS moved %0d in %0d cycles", lookups, cycles));
  endtask

  // Every request of the power window writes one entry at once and needs no PTT entry. Sixteen sharers put a
  // line one after another, and the last then upgrades to M. Lines go in pairs, one in each bank half, two
  // requests of a line at a time, so that the second of each two reads its entry through forwarding.
  localparam int POWER_PAIRS = 40;
  localparam int POWER_WAIT_CYCLES = 400;

  task automatic power_window();
    int power_lines[POWER_PAIRS][2];
    int sharers[POWER_PAIRS][2][16];
    int tiles[$];
    int lines[$];
    int ops[$];
    int states[$];
    logic [31:0] lookups0;
    logic [31:0] cycles0;
    logic [31:0] lookups1;
    logic [31:0] cycles1;
    longint start0;
    longint done0;
    longint start1;
    longint done1;
    longint requests0;
    longint requests1;
    longint inv0;
    longint llc0;
    longint lookups;
    longint cycles;

    // Check that every directory bank carries a monitor when the accesses are to be counted
    if (count_accesses && macro_monitors != 12)
      env.fail($sformatf("power window: %0d macro access monitors bound, expected 12", macro_monitors));

    // Add new lines, the first of a pair in region 1 and bank half 0, the second in region 2 or 0 and bank half 1
    for (int pair = 0; pair < POWER_PAIRS; pair++) begin
      int high_set = (pair < 32) ? 160 + pair : 200 + pair;
      int high_region = (pair % 2 == 0) ? 2 : 0;
      power_lines[pair][0] = env.add_line(1 + 3 * pair, 32'h300 + pair, 1);
      power_lines[pair][1] = env.add_line(high_set, 32'h300 + pair, high_region);
      for (int k = 0; k < 16; k++) begin
        sharers[pair][0][k] = region_tiles[1][(pair + k) % 16];
        sharers[pair][1][k] = region_tiles[high_region][(pair + k) % 16];
      end
    end

    // Schedule fifteen puts to each line, PUTS and PUTM in turn, then the upgrade of its last sharer
    window_schedule.delete();
    for (int pair = 0; pair < POWER_PAIRS; pair++)
      for (int step = 0; step < 8; step++)
        for (int half = 0; half < 2; half++)
          for (int k = 2 * step; k < 2 * step + 2; k++) begin
            if (k < 15) schedule_request(sharers[pair][half][15 - k], power_lines[pair][half], k % 2 == 0 ? OP_PUTS : OP_PUTM);
            else schedule_request(sharers[pair][half][0], power_lines[pair][half], OP_GETX);
          end

    // Give every line its sixteen sharers, one sharer of each line a round. The rounds keep the request queue
    // short, because the bench searches all of it for a set with no transaction about to finish.
    $display("[%0d] power window warm-up, %0d copies to bring to S", env.cycle, 32 * POWER_PAIRS);
    env.auto_retry = 1;
    ptt_guard = 1;
    avoid_races = 1;
    for (int k = 0; k < 16; k++) begin
      tiles.delete();
      lines.delete();
      ops.delete();
      states.delete();
      for (int pair = 0; pair < POWER_PAIRS; pair++)
        for (int half = 0; half < 2; half++) begin
          tiles.push_back(sharers[pair][half][k]);
          lines.push_back(power_lines[pair][half]);
          ops.push_back(OP_GETS);
          states.push_back(ST_S);
        end
      hold_lines(tiles, lines, ops, states, "power window warm-up");
    end
    quiesce("power window warm-up");

    // Run the schedule at one request a cycle with every output ready
    env.auto_retry = 0;
    ptt_guard = 0;
    avoid_races = 0;
    set_outputs(100, 100, 100);
    window_name = "power window";
    window_accesses = 1;
    window_loop = -1;
    window_next = 0;
    window_feed = 1;
    wait_cycles(16);
    window_cycles = 0;
    window_sent = 0;
    window_answers = 0;
    window_reads = 0;
    window_writes = 0;
    window_misses = 0;
    window_idle_senders = 0;
    window_open = 1;
    $display("[%0d] power window starts at %0.2f ns", env.cycle, $realtime);
    inv0 = inv_flits;
    llc0 = llc_flits;

    @(negedge clk_cfg);
    requests0 = accepted_requests;
    read_perf(lookups0, cycles0, start0, done0);
    wait_cycles(POWER_WAIT_CYCLES);
    @(negedge clk_cfg);
    requests1 = accepted_requests;
    read_perf(lookups1, cycles1, start1, done1);
    window_open = 0;
    $display("[%0d] power window ends at %0.2f ns", env.cycle, $realtime);
    window_feed = 0;
    window_accesses = 0;
    quiesce("power window");

    // Report the window, then judge it
    lookups = lookups1 - lookups0;
    cycles = cycles1 - cycles0;
    $display("[%0d] power window: %0d cycles, %0d requests accepted, %0d responses, %0d invalidate flits, %0d LLC orders",
             env.cycle, window_cycles, window_sent, window_answers, inv_flits - inv0, llc_flits - llc0);
    $display("[%0d] power window: %0d of %0d scheduled requests sent, %0d of them from a tile whose request writes nothing",
             env.cycle, window_next, window_schedule.size(), window_idle_senders);
    if (count_accesses) $display("[%0d] power window: %0d macro reads and %0d macro writes", env.cycle, window_reads, window_writes);
    else $display("[%0d] power window: macro accesses not counted, run make bench-accesses for them", env.cycle);
    $display("[%0d] power window: PERF_LOOKUPS moved %0d in %0d cycles, %0d requests went in between the reads", env.cycle,
             lookups, cycles, requests1 - requests0);
    check_perf_window(lookups0, cycles0, start0, done0, lookups1, cycles1, start1, done1, requests1 - requests0);
    if (window_misses > 0)
      env.fail($sformatf("power window: %0d of %0d cycles missed a request, a credit, a response or an access, the first in cycle %0d",
                         window_misses, window_cycles, window_first_miss));
    if (window_idle_senders > 0)
      env.fail($sformatf("power window: %0d requests write nothing, being from a tile that is not a sharer or from one of several", window_idle_senders));
    if (count_accesses && (window_reads != 6 * window_cycles || window_writes != window_cycles))
      env.fail($sformatf("power window: %0d macro reads and %0d writes in %0d cycles, expected six and one a cycle",
                         window_reads, window_writes, window_cycles));
    if (lookups != cycles) env.fail($sformatf("power window: PERF_LOOKUPS moved %0d in %0d cycles", lookups, cycles));
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] lookups0;
    logic [31:0] cycles0;
    logic [31:0] lookups1;
    logic [31:0] cycles1;
    longint start0;
    longint done0;
    longint start1;
    longint done1;
    longint requests0;
    int passes0;
    logic [11:0] unlisted[$];

    // Values after reset and programming
    $display("[%0d] register read-back", env.cycle);
    reg_expect(REG_STATUS, 32'h1, "STATUS");
    reg_expect(REG_ENABLE, 32'hf, "REGION_ENABLE");
    reg_expect(REG_DRAINING, 32'h0, "REGION_DRAINING");
    reg_expect(REG_DROPPED_ACKS, 32'h0, "DROPPED_ACKS");
    reg_expect(REG_DROPPED_CPLS, 32'h0, "DROPPED_CPLS");
    reg_expect(REG_ECC_CORRECTED, 32'h0, "ECC_CORRECTED");
    reg_expect(REG_ECC_UNCORRECTABLE, 32'h0, "ECC_UNCORRECTABLE");
    reg_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT");
    for (int r = 0; r < 16; r++) begin
      reg_expect(12'h040 + 12'(r * 4), {16'h0, env.slot_valid_shadow[r]}, "SLOT_VALID");
      for (int s = 0; s < 16; s++) reg_expect(12'h400 + 12'(r * 64 + s * 4), {26'h0, env.slot_shadow[r][s]}, "SLOT");
    end

    // Write a distinct tile to every slot of the idle regions, then restore them
    $display("[%0d] slot sweep of regions 4 to 15", env.cycle);
    for (int r = 4; r < 16; r++) begin
      reg_write(12'h040 + 12'(r * 4), {16'h0, ~env.slot_valid_shadow[r]});
      for (int s = 0; s < 16; s++) reg_write(12'h400 + 12'(r * 64 + s * 4), {26'h0, ~env.slot_shadow[r][s] ^ 6'(s)});
    end
    for (int r = 4; r < 16; r++) begin
      reg_expect(12'h040 + 12'(r * 4), {16'h0, ~env.slot_valid_shadow[r]}, "SLOT_VALID sweep");
      for (int s = 0; s < 16; s++) reg_expect(12'h400 + 12'(r * 64 + s * 4), {26'h0, ~env.slot_shadow[r][s] ^ 6'(s)}, "SLOT sweep");
    end
    for (int r = 4; r < 16; r++) begin
      reg_write(12'h040 + 12'(r * 4), {16'h0, env.slot_valid_shadow[r]});
      for (int s = 0; s < 16; s++) reg_write(12'h400 + 12'(r * 64 + s * 4), {26'h0, env.slot_shadow[r][s]});
    end
    reg_expect(REG_STATUS, 32'h1, "STATUS after the slot sweep");

    // Writable fields and reserved bits
    $display("[%0d] register writes", env.cycle);
    for (int s = 0; s < 16; s++) set_slot(5, s, (s * 7 + 3) % 64);
    for (int s = 0; s < 16; s++) reg_expect(12'h400 + 12'(5 * 64 + s * 4), (s * 7 + 3) % 64, "SLOT pattern");
    set_slot_valid(5, 16'hA5C3);
    reg_expect(12'h054, 32'hA5C3, "SLOT_VALID pattern");
    reg_write(12'h058, 32'hffff_ffff);
    reg_expect(12'h058, 32'h0000_ffff, "SLOT_VALID reserved bits");
    env.slot_valid_shadow[6] = 16'hffff;
    model.ctx.slot_valid[6] = 16'hffff;
    set_slot_valid(6, 16'h0);
    reg_write(REG_ECC_INJECT, 32'hffff_ffff);
    reg_expect(REG_ECC_INJECT, 32'h0000_7f7f, "ECC_INJECT fields");
    reg_write(REG_ECC_INJECT, 32'h0);
    reg_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT cleared");

    // Address bits 1 and 0 are ignored
    reg_write(12'h056, 32'h1234);
    reg_expect(12'h054, 32'h1234, "SLOT_VALID through a byte address");
    reg_expect(12'h057, 32'h1234, "SLOT_VALID read through a byte address");
    env.slot_valid_shadow[5] = 16'h1234;
    model.ctx.slot_valid[5] = 16'h1234;

    // Refused writes and the sticky status bit
    $display("[%0d] refused writes", env.cycle);
    set_slot(1, 3, 9);
    set_slot_valid(2, 16'h0);
    reg_write(12'h400 + 12'(1 * 64 + 5 * 4), 32'h3f);
    reg_expect(REG_STATUS, 32'h3, "STATUS after a refused write");
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h3, "STATUS after writing bit 0");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h3, "STATUS after writing 0");
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h1, "STATUS after clearing bit 1");
    reg_expect(12'h400 + 12'(1 * 64 + 5 * 4), {26'h0, env.slot_shadow[1][5]}, "refused SLOT write");

    // Read-only registers ignore writes
    reg_read(REG_ID, data);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, data, "ID after a write");
    reg_write(REG_DRAINING, 32'hffff);
    reg_expect(REG_DRAINING, 32'h0, "REGION_DRAINING after a write");
    reg_expect(REG_STATUS, 32'h1, "STATUS after writes to read-only registers");

    // Unlisted addresses read 0 and alias nothing
    unlisted = '{12'h02C, 12'h030, 12'h03C, 12'h080, 12'h100, 12'h3FC, 12'h800, 12'h840, 12'hA40, 12'hFFC};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hffff_ffff);
      reg_expect(unlisted[i], 32'h0, "unlisted address");
    end
    reg_expect(REG_STATUS, 32'h1, "STATUS after writes to unlisted addresses");
    reg_expect(REG_ENABLE, 32'hf, "REGION_ENABLE after writes to unlisted addresses");
    for (int r = 0; r < 16; r++) reg_expect(12'h040 + 12'(r * 4), {16'h0, env.slot_valid_shadow[r]}, "SLOT_VALID after unlisted writes");
    reg_expect(12'h400, {26'h0, env.slot_shadow[0][0]}, "SLOT[0][0] after unlisted writes");
    reg_expect(12'h640, {26'h0, env.slot_shadow[9][0]}, "SLOT[9][0] after unlisted writes");

    // Dropped ack and completion counters
    $display("[%0d] dropped acks and completions", env.cycle);
    for (int i = 0; i < 5; i++) env.ack_fifo.push_back(pack_ack(3, i, env.epoch, env.make_line(250, 4000 + i)));
    env.ack_fifo.push_back(pack_ack(3, 0, (env.epoch + 15) % 16, env.make_line(250, 4000)));
    for (int i = 0; i < 3; i++) env.cpl_forged.push_back(pack_completion(7 + i, env.epoch));
    env.cpl_forged.push_back(pack_completion(1, (env.epoch + 15) % 16));
    wait_cycles(40);
    check_counters("forged acks and completions");
    reg_expect(REG_DROPPED_ACKS, 32'd6, "DROPPED_ACKS");
    reg_expect(REG_DROPPED_CPLS, 32'd4, "DROPPED_CPLS");
    reg_write(REG_DROPPED_ACKS, 32'h1234_5678);
    model.clear_counter(0);
    reg_expect(REG_DROPPED_ACKS, 32'h0, "DROPPED_ACKS after a write");
    reg_expect(REG_DROPPED_CPLS, 32'd4, "DROPPED_CPLS after a write to DROPPED_ACKS");
    reg_write(REG_DROPPED_CPLS, 32'h0);
    model.clear_counter(1);
    reg_expect(REG_DROPPED_CPLS, 32'h0, "DROPPED_CPLS after a write");

    // Performance counters between two quiet points: one lookup a request and one a completion pass
    $display("[%0d] performance counters", env.cycle);
    env.gen_lines.delete();
    env.gen_add(lines_r1_low, lines_r1_high);
    quiesce("before performance traffic");
    read_perf(lookups0, cycles0, start0, done0);
    requests0 = accepted_requests;
    passes0 = model.worlds[0].transactions_opened;
    traffic(600, 80);
    quiesce("performance traffic");
    read_perf(lookups1, cycles1, start1, done1);
    check_perf_window(lookups0, cycles0, start0, done0, lookups1, cycles1, start1, done1, accepted_requests - requests0);
    if (lookups1 - lookups0 != accepted_requests - requests0 + model.worlds[0].transactions_opened - passes0)
      env.fail($sformatf("PERF_LOOKUPS moved %0d for %0d requests and %0d completion passes", lookups1 - lookups0,
                         accepted_requests - requests0, model.worlds[0].transactions_opened - passes0));
    reg_write(REG_PERF_LOOKUPS, 32'h0);
    reg_read(REG_PERF_LOOKUPS, data);
    if (data < lookups1) env.fail("PERF_LOOKUPS went back after a write");

    register_across_core_reset();
    cfg_reset_in_traffic();
  endtask

  // A register read cut by a core reset is answered with the old value or the cleared one, never garbage
  task automatic register_across_core_reset();
    int offsets[$] = '{0, 3, 8, 40};
    logic [31:0] data;
    foreach (offsets[i]) begin
      $display("[%0d] register read with a core reset %0d cycles into it", env.cycle, offsets[i]);
      fork
        reg_read(REG_ENABLE, data);
        begin
          wait (cfg_req === 1'b1);
          wait_cycles(offsets[i]);
          core_reset_pulse(6);
        end
      join
      if (data !== 32'hf && data !== 32'h0) env.fail($sformatf("read across a core reset returned %h", data));
      if (offsets[i] >= 40 && data !== 32'hf) env.fail("read completed before the core reset lost its data");
      after_core_reset();
    end

    // An access that starts inside the core reset waits for the domain
    $display("[%0d] register read started inside a core reset", env.cycle);
    cfg_timeout = 2000;
    core_reset_request = 1;
    wait_cycles(8);
    fork
      reg_read(REG_ENABLE, data);
      begin
        wait_cycles(60);
        core_release_request = 1;
      end
    join
    cfg_timeout = 200;
    if (cfg_ack_cycle <= core_release_cycle) env.fail("cfg_ack while the core domain was in reset");
    if (data !== 32'h0) env.fail($sformatf("read after a core reset returned %h", data));
    after_core_reset();
  endtask

  // Wait for the links after a core reset and program the regions again
  task automatic after_core_reset();
    wait_link("core reset");
    read_id();
    for (int r = 0; r < 16; r++) begin
      env.slot_valid_shadow[r] = '0;
      env.draining_known[r] = 0;
      env.members[r].delete();
      for (int s = 0; s < 16; s++) env.slot_shadow[r][s] = '0;
    end
    env.enable_shadow = '0;
    reg_expect(REG_ENABLE, 32'h0, "REGION_ENABLE after a core reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS after a core reset");
    program_standard_regions();
  endtask

  // The register port reset leaves the core running
  task automatic cfg_reset_in_traffic();
    logic [31:0] data;
    longint requests0;
    $display("[%0d] register port reset during traffic", env.cycle);
    env.gen_lines.delete();
    env.gen_add(lines_r1_low, lines_r1_high);
    env.gen_rate = 80;
    env.gen_active = 1;
    wait_cycles(200);

    // Cut the write two cycles and then one cycle after its request
    for (int delay = 2; delay >= 1; delay--) begin
      requests0 = accepted_requests;
      @(negedge clk_cfg);
      cfg_write <= 1'b1;
      cfg_addr <= 12'h040 + 12'(7 * 4);
      cfg_wdata <= 32'h00ff;
      cfg_req <= 1'b1;
      repeat (delay) @(negedge clk_cfg);
      cfg_rst_n = 1'b0;
      cfg_req <= 1'b0;
      repeat (6) @(negedge clk_cfg);
      if (accepted_requests == requests0) env.fail("core stopped during the register port reset");
      cfg_rst_n = 1'b1;
      reg_read(REG_ENABLE, data);
      if (data !== 32'hf) env.fail($sformatf("first read after the register port reset returned %h", data));
      reg_read(12'h040 + 12'(7 * 4), data);
      if (data !== 32'h0 && data !== 32'h00ff) env.fail($sformatf("write cut by the register port reset left %h", data));
      env.slot_valid_shadow[7] = data[15:0];
      model.ctx.slot_valid[7] = data[15:0];
    end
    wait_cycles(200);
    env.gen_active = 0;
    quiesce("register port reset");
    read_id();
  endtask

  task automatic test_ecc();
    int line_a = lines_r1_low + 10;
    int line_b = lines_r1_low + 11;
    int line_c = lines_r1_low + 12;
    int line_d = lines_r1_low + 12 + 128;
    int saturate_lines[$];
    int sent;
    int pick;
    longint start;
    env.auto_retry = 0;

    // Single-bit error in the tag field
    $display("[%0d] single-bit error in an entry", env.cycle);
    make_sharer(1, line_a);
    make_sharer(2, line_a);
    quiesce("ecc setup");
    reg_write(REG_ECC_INJECT, 32'h0000_0045);
    model.arm_inject(64'h1 << 5, cfg_ack_cycle);
    reg_expect(REG_ECC_INJECT, 32'h45, "ECC_INJECT before it is applied");
    request_and_expect(2, line_a, OP_PUTS, RSP_PUT_ACK, "PUTS that writes the flipped word");
    reg_expect(REG_ECC_INJECT, 32'h0, "ECC_INJECT after it is applied");
    quiesce("ecc write");
    request_and_expect(5, line_a, OP_PUTS, RSP_PUT_ACK, "lookup of the corrected word");
    quiesce("ecc corrected");
    check_counters("single-bit error");
    reg_expect(REG_ECC_CORRECTED, 32'd1, "ECC_CORRECTED after one lookup");
    request_and_expect(6, line_a, OP_PUTS, RSP_PUT_ACK, "second lookup, the error stays in the array");
    quiesce("ecc corrected again");
    reg_expect(REG_ECC_CORRECTED, 32'd2, "ECC_CORRECTED after a second lookup");
    request_and_expect(1, line_a, OP_GETX, RSP_GRANT_X, "upgrade that rewrites the corrected word");
    quiesce("ecc rewrite");
    request_and_expect(6, line_a, OP_PUTS, RSP_PUT_ACK, "lookup after the rewrite");
    quiesce("ecc clean");
    reg_expect(REG_ECC_CORRECTED, 32'd3, "ECC_CORRECTED after the rewrite");
    check_counters("rewritten word");

    // Single-bit error in the check bits
    $display("[%0d] single-bit error in the check bits", env.cycle);
    make_sharer(3, line_b);
    make_sharer(4, line_b);
    quiesce("ecc check bits setup");
    reg_write(REG_ECC_INJECT, 32'h0000_4000 | (32'd61 << 8));
    model.arm_inject(64'h1 << 61, cfg_ack_cycle);
    request_and_expect(4, line_b, OP_PUTS, RSP_PUT_ACK, "PUTS that writes flipped check bits");
    quiesce("ecc check write");
    request_and_expect(3, line_b, OP_GETX, RSP_GRANT_X, "upgrade over a corrected check bit");
    quiesce("ecc check corrected");
    check_counters("check-bit error");
    reg_write(REG_ECC_CORRECTED, 32'h0);
    model.clear_counter(2);
    reg_expect(REG_ECC_CORRECTED, 32'h0, "ECC_CORRECTED after a write");

    // Double-bit error makes every request to the set an ERROR
    $display("[%0d] double-bit error", env.cycle);
    make_sharer(1, line_c);
    make_sharer(2, line_c);
    quiesce("ecc double setup");
    reg_write(REG_ECC_INJECT, 32'h0000_4040 | 32'd3 | (32'd40 << 8));
    model.arm_inject((64'h1 << 3) | (64'h1 << 40), cfg_ack_cycle);
    request_and_expect(2, line_c, OP_PUTS, RSP_PUT_ACK, "PUTS that writes two flipped bits");
    quiesce("ecc double write");
    request_and_expect(1, line_c, OP_GETX, RSP_ERROR, "GETX to a word with two flipped bits");
    request_and_expect(7, line_d, OP_GETS, RSP_ERROR, "GETS to another line of the same set");
    request_and_expect(1, line_c, OP_PUTS, RSP_ERROR, "PUTS to the set");
    quiesce("ecc double");
    check_counters("double-bit error");
    reg_expect(REG_ECC_UNCORRECTABLE, 32'd3, "ECC_UNCORRECTABLE");
    reg_write(REG_ECC_UNCORRECTABLE, 32'h1);
    model.clear_counter(3);
    reg_expect(REG_ECC_UNCORRECTABLE, 32'h0, "ECC_UNCORRECTABLE after a write");

    // Other sets keep working
    env.auto_retry = 1;
    env.gen_lines.delete();
    for (int id = lines_r1_low; id <= lines_r1_high; id++)
      if (env.line_addr[id][13:6] != env.line_addr[line_c][13:6]) env.gen_lines.push_back(id);
    traffic(1500, 70);
    quiesce("ecc traffic");

    // Correct a single-bit error in each way of a full set
    $display("[%0d] single-bit error in each way", env.cycle);
    env.auto_retry = 0;
    for (int k = 0; k < 6; k++) make_sharer(2, lines_wide_low + k);
    for (int k = 0; k < 6; k++) make_sharer(5, lines_wide_low + k);
    quiesce("ecc way setup");
    for (int k = 0; k < 6; k++) begin
      reg_write(REG_ECC_INJECT, 32'h0000_0045);
      model.arm_inject(64'h1 << 5, cfg_ack_cycle);
      request_and_expect(5, lines_wide_low + k, OP_PUTS, RSP_PUT_ACK, "PUTS that writes a flipped tag bit");
      quiesce("ecc way write");
      request_and_expect(2, lines_wide_low + k, OP_GETX, RSP_GRANT_X, "upgrade over a corrected tag");
      quiesce("ecc way corrected");
    end
    check_counters("single-bit error in each way");

    // One set of region 3 with a single-bit error in one way and a double-bit error in another
    $display("[%0d] error counters up to saturation", env.cycle);
    for (int k = 0; k < 4; k++) saturate_lines.push_back(lines_r3_low + 8 * k);
    make_sharer(40, saturate_lines[0]);
    make_sharer(41, saturate_lines[0]);
    make_sharer(42, saturate_lines[1]);
    make_sharer(43, saturate_lines[1]);
    quiesce("ecc saturation setup");
    reg_write(REG_ECC_INJECT, 32'h0000_0045);
    model.arm_inject(64'h1 << 5, cfg_ack_cycle);
    request_and_expect(41, saturate_lines[0], OP_PUTS, RSP_PUT_ACK, "PUTS that leaves a single-bit error");
    quiesce("ecc saturation single");
    reg_write(REG_ECC_INJECT, 32'h0000_4040 | 32'd3 | (32'd40 << 8));
    model.arm_inject((64'h1 << 3) | (64'h1 << 40), cfg_ack_cycle);
    request_and_expect(43, saturate_lines[1], OP_PUTS, RSP_PUT_ACK, "PUTS that leaves a double-bit error");
    quiesce("ecc saturation double");

    // Send old-epoch acks and completions at one a cycle beside the requests, so all four counters fill together
    for (int i = 0; i < 65540; i++) begin
      env.ack_fifo.push_back(pack_ack(i % TILES, i % 64, (env.epoch + 15) % 16, env.make_line(i % 256, 5000 + i)));
      env.cpl_forged.push_back(pack_completion(i % 32, (env.epoch + 15) % 16));
    end

    // Every request to the set is answered ERROR and counts once in each ECC counter
    sent = 0;
    pick = 0;
    start = env.cycle;
    while (sent < 65540) begin
      for (int k = 0; k < 4 && sent < 65540 && env.req_fifo.size() < QUEUE_DEPTH; k++) begin
        int tile = pick % 32;
        int id = saturate_lines[(pick / 32) % 4];
        pick++;
        if (env.tile_out[tile][id] < 0) begin
          env.send_request(tile, id, OP_GETS);
          sent++;
        end
      end
      wait_cycles(1);
      if (env.cycle - start > 140000) env.fail($sformatf("only %0d requests to the failed set sent", sent));
    end
    quiesce("error counter saturation");
    $display("[%0d] %0d requests, acks and completions taken in %0d cycles", env.cycle, sent, env.cycle - start);
    reg_expect(REG_ECC_CORRECTED, 32'h0000_ffff, "ECC_CORRECTED saturated");
    reg_expect(REG_ECC_UNCORRECTABLE, 32'h0000_ffff, "ECC_UNCORRECTABLE saturated");
    reg_expect(REG_DROPPED_ACKS, 32'h0000_ffff, "DROPPED_ACKS saturated");
    reg_expect(REG_DROPPED_CPLS, 32'h0000_ffff, "DROPPED_CPLS saturated");
    check_counters("saturated error counters");
    reg_write(REG_ECC_CORRECTED, 32'h0);
    model.clear_counter(2);
    reg_write(REG_ECC_UNCORRECTABLE, 32'h0);
    model.clear_counter(3);
    reg_write(REG_DROPPED_ACKS, 32'h0);
    model.clear_counter(0);
    reg_write(REG_DROPPED_CPLS, 32'h0);
    model.clear_counter(1);
    reg_expect(REG_ECC_CORRECTED, 32'h0, "ECC_CORRECTED cleared from saturation");
    reg_expect(REG_DROPPED_ACKS, 32'h0, "DROPPED_ACKS cleared from saturation");
    reg_expect(REG_DROPPED_CPLS, 32'h0, "DROPPED_CPLS cleared from saturation");
    reg_expect(REG_ECC_UNCORRECTABLE, 32'h0, "ECC_UNCORRECTABLE cleared from saturation");
    env.auto_retry = 1;
  endtask

  task automatic test_reset();
    int line_a = lines_r1_low + 20;
    int line_b = lines_r1_low + 21;
    int line_c = lines_r1_low + 22;
    logic [63:0] stale_acks[$];
    logic [31:0] data;
    int old_epoch;
    int slot_probe;
    longint start;

    // Build up open orders and unanswered invalidates, then reset the core alone
    $display("[%0d] traffic with completions and acks held", env.cycle);
    env.gen_lines.delete();
    env.gen_add(lines_r1_low, lines_r1_high);
    env.gen_add(lines_r0_low, lines_r0_high);
    traffic(1200, 80);
    env.llc_hold_all = 1;
    env.ack_hold = 1;
    env.gen_active = 1;
    wait_cycles(400);
    rsp_hold = 1;
    wait_cycles(20);
    $display("[%0d] core reset alone with %0d orders and %0d acks outstanding", env.cycle, env.open_orders(1), env.ack_wait.size());
    if (env.open_orders(1) < 8) env.fail($sformatf("only %0d orders open before the reset", env.open_orders(1)));
    old_epoch = env.epoch;
    core_reset_request = 1;
    wait_cycles(6);
    env.gen_active = 0;
    rsp_hold = 0;

    // Keep the old orders and acks aside
    foreach (env.orders[i]) env.orders[i].held = 1;
    env.llc_hold_all = 0;
    foreach (env.ack_wait[i]) stale_acks.push_back(env.ack_wait[i].flit);
    env.ack_wait.delete();
    env.ack_hold = 0;

    // A request waits at the router for the first cycle of the link, and a register access starts with the release
    env.send_request(1, line_a, OP_GETS);
    probe_armed = 1;
    probe_accept = -1;
    probe_first = -1;
    core_release_request = 1;
    cfg_timeout = 2000;
    reg_read(REG_ENABLE, data);
    cfg_timeout = 200;
    if (data !== 32'h0) env.fail($sformatf("REGION_ENABLE reads %h after the core reset", data));
    wait_link("core reset alone");
    wait_cycles(2);
    if (probe_accept != link_rise_cycle) env.fail($sformatf("request waiting at the link went in %0d cycles after it rose", probe_accept - link_rise_cycle));
    probe_armed = 0;
    expect_code(1, line_a, RSP_ERROR, "request in the first cycle of the link, before the regions are programmed");
    after_reset_program();
    check_counters("after the core reset");

    // An old completion for a slot that a new order uses is dropped
    $display("[%0d] old completions and acks against new transactions", env.cycle);
    env.llc_hold_lines.push_back(env.line_addr[line_b]);
    env.send_request(2, line_b, OP_GETS);
    start = env.cycle;
    slot_probe = -1;
    while (slot_probe < 0) begin
      wait_cycles(1);
      foreach (env.orders[i]) if (env.orders[i].epoch == env.epoch && env.orders[i].line == env.line_addr[line_b]) slot_probe = env.orders[i].slot;
      if (env.cycle - start > 200) env.fail("no fetch for the new GETS");
    end
    foreach (env.orders[i])
      if (env.orders[i].epoch == old_epoch && env.orders[i].slot == slot_probe) begin
        env.orders.delete(i);
        break;
      end
    env.cpl_forged.push_back(pack_completion(slot_probe, old_epoch));
    wait_cycles(100);
    if (env.tile_out[2][line_b] < 0) env.fail("an old-epoch completion finished a new order");
    env.llc_hold_lines.delete();
    foreach (env.orders[i]) if (env.orders[i].line == env.line_addr[line_b] && env.orders[i].epoch == env.epoch) env.orders[i].held = 0;
    expect_code(2, line_b, RSP_GRANT_S, "GETS after its own completion");

    // An old ack with the index and line of a live transaction is dropped
    make_sharer(3, line_c);
    make_sharer(4, line_c);
    env.ack_hold = 1;
    env.send_request(3, line_c, OP_GETX);
    start = env.cycle;
    while (env.ack_wait.size() == 0) begin
      wait_cycles(1);
      if (env.cycle - start > 200) env.fail("no invalidate for the new GETX");
    end
    env.ack_fifo.push_back(pack_ack(4, env.ack_wait[0].flit[11:6], old_epoch, env.line_addr[line_c]));
    wait_cycles(100);
    if (env.tile_out[3][line_c] < 0) env.fail("an old-epoch ack finished a new transaction");
    env.ack_hold = 0;
    expect_code(3, line_c, RSP_GRANT_X, "GETX after its own ack");

    // Release everything that is left from before the reset
    foreach (stale_acks[i]) env.ack_fifo.push_back(stale_acks[i]);
    foreach (env.orders[i]) env.orders[i].held = 0;
    quiesce("stale acks and completions");
    check_counters("stale acks and completions");
    reg_read(REG_DROPPED_CPLS, data);
    if (data < 8) env.fail($sformatf("only %0d old completions dropped", data));
    $display("[%0d] %0d stale acks and %0d completions dropped", env.cycle, model.worlds[0].dropped_acks, data);

    // A second core reset under random back-pressure, then both resets together
    $display("[%0d] core reset under back-pressure", env.cycle);
    set_outputs(60, 60, 60);
    traffic(800, 80);
    env.gen_active = 1;
    core_reset_pulse(3);
    env.gen_active = 0;
    set_outputs(100, 100, 100);
    after_core_reset();
    traffic(500, 60);
    quiesce("after the second core reset");

    $display("[%0d] both resets together", env.cycle);
    core_reset_request = 1;
    cfg_rst_n = 1'b0;
    wait_cycles(40);
    cfg_rst_n = 1'b1;
    wait_cycles(4);
    core_release_request = 1;
    wait_cycles(1);
    after_core_reset();
    if (env.epoch != 1) env.fail("bench epoch bookkeeping");
    traffic(500, 60);
  endtask

  task automatic after_reset_program();
    read_id();
    for (int r = 0; r < 16; r++) begin
      env.slot_valid_shadow[r] = '0;
      env.draining_known[r] = 0;
      env.members[r].delete();
      for (int s = 0; s < 16; s++) env.slot_shadow[r][s] = '0;
    end
    env.enable_shadow = '0;
    program_standard_regions();
  endtask

  task automatic test_regions();
    int line_a = lines_r3_low;
    int line_b = lines_r3_low + 1;
    int line_x = lines_r6_low;
    int line_z;
    int tiles[$];
    logic [31:0] data;
    env.auto_retry = 0;

    // Membership: an unused slot, a tile outside the region, a tile in two slots
    $display("[%0d] region membership", env.cycle);
    request_and_expect(0, line_a, OP_GETS, RSP_ERROR, "tile 0 in an unused slot");
    request_and_expect(44, line_a, OP_GETX, RSP_ERROR, "tile outside the region");
    request_and_expect(41, line_a, OP_GETS, RSP_GRANT_S, "tile in two slots");
    request_and_expect(40, line_a, OP_GETS, RSP_GRANT_S, "second sharer");
    request_and_expect(42, line_a, OP_GETX, RSP_GRANT_X, "GETX invalidating two sharers");
    request_and_expect(41, line_a, OP_PUTS, RSP_PUT_ACK, "PUTS from a former sharer");
    request_and_expect(1, line_b, OP_GETS, RSP_ERROR, "tile outside region 3");
    env.send_request(1, line_b, OP_GETS, 7);
    expect_code(1, line_b, RSP_ERROR, "GETS naming region 7");
    env.send_request(1, line_b, OP_PUTS, 7);
    expect_code(1, line_b, RSP_PUT_ACK, "PUTS naming region 7");
    env.send_request(1, line_a, OP_GETS, 1);
    expect_code(1, line_a, RSP_ERROR, "GETS of a line held by another region");
    env.send_request(1, line_a, OP_PUTM, 1);
    expect_code(1, line_a, RSP_PUT_ACK, "PUTM of a line held by another region");
    quiesce("membership");

    // Program a spare region and use it
    $display("[%0d] region 5 programmed and used", env.cycle);
    for (int t = 48; t < 64; t++) tiles.push_back(t);
    program_region(5, tiles, 16'hffff);
    set_enable(16'h002f);
    env.auto_retry = 1;
    env.gen_lines.delete();
    env.gen_add(lines_r5_low, lines_r5_high);
    env.gen_add(lines_r1_low, lines_r1_high);
    traffic(1500, 70);

    // Disable it while region 1 keeps running, once its own requests are answered
    $display("[%0d] region 5 disabled under traffic", env.cycle);
    env.gen_lines.delete();
    env.gen_add(lines_r1_low, lines_r1_high);
    env.gen_active = 1;
    wait_region_idle(lines_r5_low, lines_r5_high);
    set_enable(16'h000f);
    wait_drained(5, 20000);

    // Reprogram it under traffic
    $display("[%0d] region 5 reprogrammed under traffic", env.cycle);
    tiles.delete();
    for (int t = 32; t < 48; t++) tiles.push_back(t);
    program_region(5, tiles, 16'h7fff);
    set_enable(16'h002f);
    env.gen_add(lines_r5_low, lines_r5_high);
    wait_cycles(1500);
    env.gen_active = 0;
    quiesce("region 5 reprogrammed");

    // Disable a region while one of its lines waits for its fetch
    $display("[%0d] region 6 disabled with a fetch outstanding", env.cycle);
    env.auto_retry = 0;
    tiles = '{8, 9, 10, 11};
    program_region(6, tiles, 16'h000f);
    set_enable(16'h006f);
    make_sharer(9, lines_r6_low + 1);
    make_owner(10, lines_r6_low + 2);
    make_sharer(11, lines_r6_low + 3);
    quiesce("region 6 setup");
    env.llc_hold_lines.push_back(env.line_addr[line_x]);
    env.send_request(8, line_x, OP_GETX);
    wait_cycles(60);
    set_enable(16'h002f);
    wait_cycles(2000);
    reg_read(REG_DRAINING, data);
    if (!data[6]) env.fail("draining bit of region 6 cleared while its line is busy");
    request_and_expect(9, lines_r6_low + 5, OP_GETS, RSP_ERROR, "GETS to a draining region");
    request_and_expect(11, lines_r6_low + 3, OP_PUTS, RSP_PUT_ACK, "PUTS to a draining region");
    set_enable(16'h006f, 1);
    set_slot(6, 0, 12);
    set_slot_valid(6, 16'h0007);
    reg_read(REG_DRAINING, data);
    if (!data[6]) env.fail("draining bit of region 6 cleared while its line is busy");

    // Let the fetch finish; the line is granted and then flushed
    env.llc_hold_lines.delete();
    foreach (env.orders[i]) env.orders[i].held = 0;
    expect_code(8, line_x, RSP_GRANT_X, "GETX whose region was disabled meanwhile");
    wait_drained(6, 20000);
    quiesce("region 6 drained");

    // Give slot 0 to another tile; the line must miss
    $display("[%0d] region 6 reprogrammed", env.cycle);
    set_slot(6, 0, 12);
    set_enable(16'h006f);
    request_and_expect(12, line_x, OP_GETX, RSP_GRANT_X, "GETX after the slot changed hands");
    if (env.tile_state[8][line_x] != ST_I) env.fail("old owner still holds the line");
    env.auto_retry = 1;

    // Drain region 0 while region 1 keeps the PTT busy. The flush must pick the region 0 way
    // out of a set that also holds a region 1 line.
    $display("[%0d] region 0 disabled under traffic", env.cycle);
    line_z = env.add_line(5, 100, 0);
    make_sharer(1, lines_r1_low + 5);
    make_sharer(2, line_z);
    quiesce("region 0 line in a region 1 set");
    env.gen_lines.delete();
    env.gen_add(lines_r1_low, lines_r1_high);
    env.gen_active = 1;
    wait_cycles(300);
    set_enable(16'h006e);
    wait_drained(0, 20000);
    env.gen_active = 0;
    quiesce("region 0 drained");
  endtask

  task automatic test_ptt();
    int sharers_a[$];
    int sharers_b[$];
    int used[$];
    int id;
    longint start;
    env.auto_retry = 0;

    // Pairs of sharers on lines of region 1: tile a upgrades, tile b is invalidated
    $display("[%0d] filling the PTT to one below full", env.cycle);
    ptt_guard = 0;
    for (int i = 0; i < ptt_entries + 1; i++) begin
      id = lines_r1_low + i;
      used.push_back(id);
      sharers_a.push_back(i % 8);
      sharers_b.push_back(8 + i % 8);
      make_sharer(i % 8, id);
      make_sharer(8 + i % 8, id);
    end
    quiesce("PTT setup");
    env.ack_hold = 1;
    for (int i = 0; i < ptt_entries - 1; i++) env.send_request(sharers_a[i], used[i], OP_GETX);
    wait_cycles(200);

    // Two invalidating GETX in adjacent cycles: one takes the last entry, the other is answered RETRY
    $display("[%0d] two invalidating GETX in adjacent cycles", env.cycle);
    env.send_request(sharers_a[ptt_entries - 1], used[ptt_entries - 1], OP_GETX);
    env.send_request(sharers_a[ptt_entries], used[ptt_entries], OP_GETX);
    expect_code(sharers_a[ptt_entries], used[ptt_entries], RSP_RETRY, "GETX with the PTT full");

    // A full PTT never holds issue
    start = env.cycle;
    request_and_expect(5, lines_r2_low, OP_GETS, RSP_ERROR, "GETS from outside region 2 while the PTT is full");
    id = lines_r1_low + 100;
    env.send_request(1, id, OP_GETS);
    expect_code(1, id, RSP_RETRY, "GETS miss with the PTT full", 60);
    request_and_expect(12, id, OP_PUTS, RSP_PUT_ACK, "PUTS miss with the PTT full");

    // Drain an empty region 0 while region 1 transactions fill every PTT entry
    $display("[%0d] region 0 drained beside a full PTT of region 1", env.cycle);
    set_enable(16'h000e);
    wait_drained(0, 4000);
    set_enable(16'h000f);
    env.ack_hold = 0;
    for (int i = 0; i < ptt_entries; i++) expect_code(sharers_a[i], used[i], RSP_GRANT_X, "GETX after its acks");
    quiesce("PTT full");

    // Tiles whose own GETX are queued behind a full PTT of invalidating GETX
    $display("[%0d] crossing upgrades with the PTT full", env.cycle);
    for (int i = 0; i < ptt_entries + 1; i++) make_sharer(sharers_b[i], used[i]);
    for (int i = 0; i < ptt_entries + 1; i++) make_sharer(sharers_a[i], used[i]);
    quiesce("crossing setup");
    env.auto_retry = 1;
    env.retry_give_up = 0;
    for (int i = 0; i < ptt_entries + 1; i++) begin
      env.send_request(sharers_a[i], used[i], OP_GETX);
      env.send_request(sharers_b[i], used[i], OP_GETX);
    end
    quiesce("crossing upgrades", 30000);
    for (int i = 0; i < ptt_entries + 1; i++)
      if (env.tile_state[sharers_a[i]][used[i]] == ST_M && env.tile_state[sharers_b[i]][used[i]] == ST_M)
        env.fail("two owners of one line");
    env.retry_give_up = 10;
  endtask

  task automatic test_backpressure();
    int line_a = lines_r1_low + 30;
    longint start;
    logic [31:0] data;

    // Response link stalled for 1000 cycles with invalidates flowing
    $display("[%0d] response link held for 1000 cycles", env.cycle);
    make_sharer(1, line_a);
    quiesce("stall setup");
    ptt_guard = 0;
    rsp_hold = 1;
    env.send_request(2, line_a, OP_GETX);
    wait_cycles(40);
    env.send_request(3, line_a, OP_GETS);
    for (int i = 0; i < 40; i++) env.send_request(4 + i % 12, lines_r1_low + 140 + i, OP_PUTS);
    start = env.cycle;
    wait_cycles(1000);
    if (req_credits != 0) env.fail($sformatf("request queue not full after 1000 cycles of stalled responses, %0d credits", req_credits));
    if (env.tile_state[1][line_a] != ST_I) env.fail("invalidate did not reach the sharer while responses were held");
    if (env.tile_out[2][line_a] != OP_GETX) env.fail("GETX answered while the response link was held");
    rsp_hold = 0;
    quiesce("response stall");
    ptt_guard = 1;
    if (env.tile_state[2][line_a] == ST_M && env.tile_state[3][line_a] == ST_S) env.fail("owner and sharer together");

    // Random back-pressure on every output and gaps on every input
    $display("[%0d] random back-pressure", env.cycle);
    set_outputs(40, 50, 45);
    req_gap_pct = 20;
    ack_gap_pct = 30;
    deliver_max = 15;
    env.gen_lines.delete();
    env.gen_add(lines_r1_low, lines_r1_high);
    env.gen_add(lines_r0_low, lines_r0_high);
    env.gen_add(lines_r2_low, lines_r2_high);
    traffic(4000, 90);
    set_outputs(100, 100, 100);
    quiesce("random back-pressure");

    // Queues full: responses trickle out while requests arrive at full rate
    $display("[%0d] full queues", env.cycle);
    req_gap_pct = 0;
    set_outputs(8, 30, 30);
    env.gen_depth = 12;
    traffic(2500, 100);
    set_outputs(100, 100, 100);
    quiesce("full queues");
  endtask

  task automatic test_saturate();
    int wide[$];
    int requester;
    longint start;
    env.auto_retry = 0;

    // Every tile of region 0 shares six lines of one set
    $display("[%0d] eight-row invalidates", env.cycle);
    for (int i = 0; i < 12; i++) wide.push_back(lines_wide_low + i);
    foreach (wide[i])
      foreach (region_tiles[0][t]) make_sharer(region_tiles[0][t], wide[i]);
    quiesce("wide setup");
    set_outputs(100, 50, 100);
    for (int i = 0; i < 6; i++) env.send_request(region_tiles[0][i], wide[i], OP_GETX);
    for (int i = 6; i < 12; i++) env.send_request(region_tiles[0][i], wide[i], OP_GETX);
    for (int i = 0; i < 12; i++) expect_code(region_tiles[0][i], wide[i], RSP_GRANT_X, "GETX over sixteen sharers", 8000);
    quiesce("eight-row invalidates");
    foreach (wide[i])
      foreach (region_tiles[0][t]) make_sharer(region_tiles[0][t], wide[i]);
    quiesce("wide setup again");
    set_outputs(100, 20, 100);
    env.auto_retry = 1;
    for (int i = 0; i < 12; i++) env.send_request(region_tiles[0][15 - i], wide[i], OP_GETX);
    quiesce("saturated invalidate link", 30000);
    set_outputs(100, 100, 100);

    // Fill the order slots, or the PTT where it is smaller: further fetches are answered RETRY, and nothing is lost
    $display("[%0d] all 32 order slots open", env.cycle);
    env.auto_retry = 0;
    env.llc_hold_all = 1;
    ptt_guard = 0;
    for (int i = 0; i < 34; i++) env.send_request(i % 16, lines_r1_low + 256 + i, OP_GETS);
    wait_cycles(600);
    if (env.open_orders(1) != (ptt_entries < 32 ? ptt_entries : 32))
      env.fail($sformatf("%0d orders open with the LLC holding every completion", env.open_orders(1)));
    if (env.outstanding != env.open_orders(1))
      env.fail($sformatf("%0d GETS unanswered, where only the %0d held fetches may wait", env.outstanding, env.open_orders(1)));
    wait_cycles(200);
    if (env.open_orders(1) != (ptt_entries < 32 ? ptt_entries : 32)) env.fail("orders beyond the open slots");
    env.llc_hold_all = 0;
    foreach (env.orders[i]) env.orders[i].held = 0;
    quiesce("order slots full");
    ptt_guard = 1;
    env.auto_retry = 1;
    env.gen_lines.delete();
    env.gen_add(lines_wide_low, lines_wide_low + 11);
    env.gen_add(lines_r0_low, lines_r0_high);
    set_outputs(100, 40, 100);
    traffic(2000, 60);
    set_outputs(100, 100, 100);
  endtask

  task automatic test_evict();
    int set130[$];
    int set131[$];
    int set132[$];
    int line_y = lines_r1_low + 60;
    int line_z = lines_r1_low + 61;
    int line_f = lines_r1_low + 62;
    int line_g = lines_r1_low + 63;
    int set133[$];
    int set134[$];
    int victims = 0;
    int puts_lines[$];
    env.auto_retry = 0;
    for (int t = 0; t < 8; t++) begin
      set130.push_back(lines_r2_low + 2 + 32 * t);
      set131.push_back(lines_r2_low + 3 + 32 * t);
      set132.push_back(lines_r2_low + 4 + 32 * t);
    end

    // PUTs that miss in a full set, or come from a non-sharer, change nothing
    $display("[%0d] PUTs that miss in a full set", env.cycle);
    for (int w = 0; w < 6; w++) make_sharer(16 + w, set130[w]);
    quiesce("full set");
    request_and_expect(16, set130[6], OP_PUTS, RSP_PUT_ACK, "PUTS miss in a full set");
    request_and_expect(17, set130[7], OP_PUTM, RSP_PUT_ACK, "PUTM miss in a full set");
    request_and_expect(20, set130[0], OP_PUTS, RSP_PUT_ACK, "PUTS from a non-sharer");
    request_and_expect(21, set130[0], OP_PUTM, RSP_PUT_ACK, "PUTM from a non-sharer");
    make_sharer(22, set130[1]);
    request_and_expect(22, set130[1], OP_PUTM, RSP_PUT_ACK, "PUTM from a sharer");
    quiesce("PUT misses");

    // Three GETS to one new line of a full set evict one way
    $display("[%0d] back-to-back misses to one new line in a full set", env.cycle);
    for (int w = 0; w < 6; w++) make_sharer(16 + w, set131[w]);
    quiesce("second full set");
    env.send_request(24, set131[6], OP_GETS);
    env.send_request(25, set131[6], OP_GETS);
    env.send_request(26, set131[6], OP_GETS);
    expect_code(24, set131[6], RSP_RETRY, "first miss in a full set");
    expect_code(25, set131[6], RSP_RETRY, "second miss in a full set");
    expect_code(26, set131[6], RSP_RETRY, "third miss in a full set");
    quiesce("one eviction");
    request_and_expect(24, set131[6], OP_GETS, RSP_GRANT_S, "GETS after the eviction");

    // Evictions move the victim pointer through the ways
    $display("[%0d] victim pointer", env.cycle);
    for (int w = 0; w < 6; w++) make_owner(16 + w, set132[w]);
    quiesce("owned set");
    env.auto_retry = 1;
    for (int k = 0; k < 8; k++) begin
      env.send_request(27 + k % 4, set132[6 + k % 2], OP_GETX);
      expect_code(27 + k % 4, set132[6 + k % 2], -1, "miss in an owned full set");
      quiesce("victim");
    end
    env.auto_retry = 0;

    // Same-set requests back to back
    $display("[%0d] same-set bursts", env.cycle);
    for (int k = 0; k < 6; k++) begin
      for (int t = 0; t < 16; t++) begin
        int id = lines_r1_low + 5 + 128 * (t % 4);
        int tile = (t * 5 + k) % 16;
        if (env.tile_out[tile][id] < 0) env.send_request(tile, id, (t + k) % 3 == 0 ? OP_PUTS : ((t + k) % 3 == 1 ? OP_GETS : OP_GETX));
      end
      quiesce("same-set burst");
    end

    // A write-back keeps its line busy until its completion
    $display("[%0d] PUTM followed by a GETS from another tile", env.cycle);
    llc_latency_min = 40;
    llc_latency_max = 90;
    for (int i = 0; i < 4; i++) begin
      puts_lines.push_back(lines_r1_low + 70 + i);
      make_owner(1 + i, lines_r1_low + 70 + i);
    end
    make_owner(5, line_y);
    quiesce("write-back setup");
    env.auto_retry = 1;
    env.retry_give_up = 0;
    for (int i = 0; i < 4; i++) env.send_request(1 + i, puts_lines[i], OP_PUTM);
    env.send_request(5, line_y, OP_PUTM);
    env.send_request(6, line_y, OP_GETS);
    for (int i = 0; i < 4; i++) env.send_request(9 + i, puts_lines[i], OP_GETX);
    quiesce("write-back then GETS");
    if (env.retries[6][line_y] == 0) env.fail("GETS behind a write-back was never answered RETRY");
    if (env.tile_state[6][line_y] != ST_S) env.fail("GETS behind a write-back never got the line");

    // A PUTM that meets a recall is answered RETRY
    $display("[%0d] PUTM that meets a recall", env.cycle);
    llc_latency_min = 6;
    llc_latency_max = 20;
    env.auto_retry = 0;
    make_owner(7, line_z);
    quiesce("recall setup");
    env.send_request(8, line_z, OP_GETX);
    env.send_request(7, line_z, OP_PUTM);
    expect_code(8, line_z, RSP_RETRY, "GETX that recalls the owner");
    expect_code(7, line_z, RSP_RETRY, "PUTM on a line being recalled");
    if (env.tile_state[7][line_z] != ST_I) env.fail("owner kept the line after the recall");
    env.auto_retry = 1;
    request_and_expect(7, line_z, OP_PUTM, RSP_PUT_ACK, "PUTM sent again after RETRY until PUT_ACK");
    env.auto_retry = 0;
    quiesce("recall");
    request_and_expect(8, line_z, OP_GETX, RSP_GRANT_X, "GETX after the recall");

    // The victim is a line that the requester owns itself
    $display("[%0d] victim owned by the requester", env.cycle);
    for (int t = 0; t < 8; t++) set133.push_back(lines_r2_low + 5 + 32 * t);
    for (int w = 0; w < 6; w++) make_owner(16, set133[w]);
    quiesce("requester owns the set");
    request_and_expect(16, set133[6], OP_GETS, RSP_RETRY, "GETS that evicts the requester's own line");
    quiesce("own victim");
    request_and_expect(16, set133[6], OP_GETS, RSP_GRANT_S, "GETS after its own line was evicted");
    for (int w = 0; w < 6; w++)
      if (env.tile_state[16][set133[w]] == ST_I) victims++;
    if (victims != 1) env.fail($sformatf("%0d of the requester's lines were evicted, expected 1", victims));

    // A PUTS that meets its line before the completion pass is sent again until PUT_ACK
    $display("[%0d] PUTS right behind its own GRANT_S", env.cycle);
    env.auto_retry = 1;
    deliver_min = 0;
    deliver_max = 0;
    env.put_after_grant_tile = 3;
    env.put_after_grant_line = line_f;
    env.send_request(3, line_f, OP_GETS);
    quiesce("PUTS behind GRANT_S");
    $display("[%0d] PUTS answered RETRY %0d times before PUT_ACK", env.cycle, env.retries[3][line_f]);
    deliver_min = 1;
    deliver_max = 6;
    env.auto_retry = 0;
    request_and_expect(3, line_f, OP_GETX, RSP_GRANT_X, "GETX of the tile that dropped the line");
    quiesce("GETX after PUTS");

    // A PUTS that meets a busy entry is answered RETRY and sent again until PUT_ACK
    $display("[%0d] PUTS against a busy line", env.cycle);
    make_sharer(4, line_g);
    quiesce("busy PUTS setup");
    env.llc_hold_lines.push_back(env.line_addr[line_g]);
    env.send_request(5, line_g, OP_GETS);
    wait_cycles(30);
    env.auto_retry = 1;
    env.send_request(4, line_g, OP_PUTS);
    wait_cycles(150);
    if (env.retries[4][line_g] == 0 || env.tile_out[4][line_g] != OP_PUTS) env.fail("PUTS against a busy line was not answered RETRY");
    env.llc_hold_lines.delete();
    foreach (env.orders[i]) env.orders[i].held = 0;
    expect_code(4, line_g, RSP_PUT_ACK, "PUTS sent again once the line is stable");
    expect_code(5, line_g, RSP_GRANT_S, "GETS that kept the line busy");
    quiesce("busy PUTS");
    env.auto_retry = 0;
    request_and_expect(5, line_g, OP_GETX, RSP_GRANT_X, "GETX of the only sharer left");
    quiesce("sharer bit cleared");

    // A core reset returns the victim pointer to way 0
    $display("[%0d] victim pointer after a core reset", env.cycle);
    if (model.worlds[0].victim_ptr == 0) env.fail("victim pointer of the model already at way 0 before the reset");
    core_reset_pulse(3);
    after_core_reset();
    for (int t = 0; t < 8; t++) set134.push_back(lines_r2_low + 6 + 32 * t);
    for (int w = 0; w < 6; w++) make_sharer(16 + w, set134[w]);
    quiesce("set filled after the reset");
    request_and_expect(24, set134[6], OP_GETS, RSP_RETRY, "miss in a full set after a core reset");
    quiesce("victim after the reset");
    if (env.tile_state[16][set134[0]] != ST_I) env.fail("victim after a core reset is not the line in way 0");
    for (int w = 1; w < 6; w++)
      if (env.tile_state[16 + w][set134[w]] != ST_S) env.fail($sformatf("line in way %0d evicted after a core reset", w));
    env.retry_give_up = 10;
    env.auto_retry = 1;
  endtask

  task automatic test_races();
    int line_id;
    int tile_a;
    int tile_c;

    // Two sharers upgrade at once; the first is granted, the second gets the line after it
    $display("[%0d] two sharers upgrading together", env.cycle);
    deliver_max = 12;
    env.retry_give_up = 0;
    for (int k = 0; k < 10; k++) begin
      line_id = lines_r1_low + 80 + k;
      tile_a = k % 16;
      tile_c = (k + 7) % 16;
      env.auto_retry = 0;
      make_sharer(tile_a, line_id);
      make_sharer(tile_c, line_id);
      quiesce("upgrade setup");
      env.auto_retry = 1;
      env.send_request(tile_a, line_id, OP_GETX);
      env.send_request(tile_c, line_id, OP_GETX);
      expect_code(tile_a, line_id, RSP_GRANT_X, "first upgrade");
      quiesce("second upgrade");
      if (env.tile_state[tile_c][line_id] != ST_M || env.tile_state[tile_a][line_id] != ST_I)
        env.fail("second upgrader did not end with the line");
    end
    env.retry_give_up = 10;

    // Heavy contention on a few lines with slow, reordering delivery; requests may meet completion passes
    $display("[%0d] contention on sixteen lines", env.cycle);
    avoid_races = 0;
    deliver_max = 20;
    env.ack_delay_max = 10;
    set_outputs(80, 80, 80);
    env.gen_lines.delete();
    env.gen_add(lines_r1_low + 90, lines_r1_low + 97);
    env.gen_add(lines_r0_low, lines_r0_low + 7);
    traffic(2500, 80);
    set_outputs(100, 100, 100);
    avoid_races = 1;
  endtask

  task automatic test_random();
    $display("[%0d] random traffic over every region", env.cycle);
    env.gen_lines.delete();
    env.gen_add(lines_r1_low, lines_r1_high);
    env.gen_add(lines_r2_low, lines_r2_high);
    env.gen_add(lines_r0_low, lines_r0_high);
    env.gen_add(lines_r3_low, lines_r3_high);
    env.gen_stranger_pct = 3;
    deliver_max = 10;
    set_outputs(85, 75, 85);
    llc_latency_min = 2;
    llc_latency_max = 40;
    traffic(6000, 85);
    set_outputs(100, 100, 100);
  endtask

  // Requests of a run that have no response yet, one line each, with where they wait
  function automatic int list_unanswered(int tiles[$], int lines[$], string phase);
    int count = 0;
    foreach (tiles[i])
      if (env.tile_out[tiles[i]][lines[i]] >= 0) begin
        string place = "accepted by the slice";
        foreach (env.req_fifo[k])
          if (env.req_fifo[k].tile == tiles[i] && env.req_fifo[k].line_id == lines[i]) place = "still at the router";
        count++;
        $display("[%0d] %s: no response to %s from tile %0d for line %h, %s", env.cycle, phase,
                 names::op(env.tile_out[tiles[i]][lines[i]]), tiles[i], env.line_addr[lines[i]], place);
      end
    return count;
  endfunction

  // Wait until every listed request is answered, and name those that are not within the limit
  task automatic wait_answered(input int tiles[$], input int lines[$], input string phase, input int limit);
    longint start = env.cycle;
    bit waiting = 1;
    while (waiting) begin
      wait_cycles(1);
      waiting = 0;
      foreach (tiles[i]) if (env.tile_out[tiles[i]][lines[i]] >= 0) waiting = 1;
      if (waiting && env.cycle - start >= limit) begin
        int missing = list_unanswered(tiles, lines, phase);
        env.fail($sformatf("%s: %0d of %0d requests unanswered %0d cycles after they were sent (request credits %0d, %0d orders open)",
                           phase, missing, tiles.size(), limit, req_credits, env.open_orders(1)));
      end
    end
  endtask

  // Region 0 drains while held fetches fill every order slot, or every PTT entry where the PTT is smaller. A flush
  // pass then evicts no M line, and an S line only where a PTT entry is free.
  task automatic flush_behind_orders(input int slots_open);
    int owned[$];
    int shared[$];
    int fetch_tiles[$];
    int fetch_lines[$];
    string phase = "flush passes with every order slot open";
    string fate = "evicted";
    bit entries_left = ptt_entries > slots_open;
    logic [31:0] draining;
    longint start;

    // Name the outcome by the resource that runs out first
    if (!entries_left) begin
      phase = "flush passes with the PTT full";
      fate = "kept";
    end

    // Give region 0 four M lines and four S lines of two sharers
    for (int k = 0; k < 4; k++) begin
      owned.push_back(lines_r0_low + k);
      shared.push_back(lines_r0_low + 4 + k);
      make_owner(region_tiles[0][k], owned[k]);
      make_sharer(region_tiles[0][k], shared[k]);
      make_sharer(region_tiles[0][k + 8], shared[k]);
    end
    quiesce("flush setup");

    // Hold one fetch in every slot, then disable region 0
    $display("[%0d] %s", env.cycle, phase);
    env.llc_hold_all = 1;
    for (int k = 0; k < 32; k++) begin
      fetch_tiles.push_back(8 + k % 8);
      fetch_lines.push_back(lines_r1_low + 64 + k);
      env.send_request(fetch_tiles[k], fetch_lines[k], OP_GETS);
    end
    start = env.cycle;
    while (env.open_orders(1) < slots_open) begin
      wait_cycles(1);
      if (env.cycle - start > ANSWER_LIMIT) env.fail($sformatf("%s: %0d of %0d fetches open", phase, env.open_orders(1), slots_open));
    end
    set_enable(16'h000e);
    wait_cycles(1000);

    // Judge the lines after several visits of every set
    reg_read(REG_DRAINING, draining);
    if (!draining[0]) env.fail($sformatf("%s: region 0 drained with its M lines left", phase));
    if (env.open_orders(1) != slots_open)
      env.fail($sformatf("%s: %0d orders open, expected %0d", phase, env.open_orders(1), slots_open));
    for (int k = 0; k < 4; k++) begin
      if (env.tile_state[region_tiles[0][k]][owned[k]] != ST_M)
        env.fail($sformatf("%s: M line %h evicted", phase, env.line_addr[owned[k]]));
      if ((env.tile_state[region_tiles[0][k]][shared[k]] == ST_S) == entries_left)
        env.fail($sformatf("%s: S line %h not %s", phase, env.line_addr[shared[k]], fate));
    end
    $display("[%0d] %s: region 0 still draining, 4 M lines kept, 4 S lines %s", env.cycle, phase, fate);

    // Release the fetches, and the flush then evicts the rest
    env.llc_hold_all = 0;
    foreach (env.orders[i]) env.orders[i].held = 0;
    wait_drained(0, 4000);
    foreach (owned[k])
      if (env.tile_state[region_tiles[0][k]][owned[k]] != ST_I)
        env.fail($sformatf("%s: M line %h kept after the drain", phase, env.line_addr[owned[k]]));
    wait_answered(fetch_tiles, fetch_lines, phase, ANSWER_LIMIT);
    set_enable(16'h000f);
    quiesce(phase);
  endtask

  // Send each reader's GETS again after every RETRY until it holds its line
  task automatic retry_until_granted(input int readers[$], input int lines[$], input string phase, output int sends);
    longint start = env.cycle;
    bit waiting = 1;
    sends = 0;
    $display("[%0d] %s", env.cycle, phase);
    while (waiting) begin
      waiting = 0;
      foreach (lines[i])
        if (env.tile_state[readers[i]][lines[i]] != ST_S) begin
          waiting = 1;
          if (env.tile_out[readers[i]][lines[i]] < 0) begin
            if (env.last_code[readers[i]][lines[i]] != RSP_RETRY)
              env.fail($sformatf("GETS from tile %0d for line %h got %s", readers[i], env.line_addr[lines[i]],
                                 names::code(env.last_code[readers[i]][lines[i]])));
            env.send_request(readers[i], lines[i], OP_GETS);
            sends++;
          end
        end
      if (waiting && env.cycle - start >= ANSWER_LIMIT) begin
        int missing = 0;
        foreach (lines[i])
          if (env.tile_state[readers[i]][lines[i]] != ST_S) begin
            missing++;
            $display("[%0d] %s: tile %0d never got line %h, last answer %s", env.cycle, phase, readers[i],
                     env.line_addr[lines[i]], names::code(env.last_code[readers[i]][lines[i]]));
          end
        env.fail($sformatf("%s: %0d of %0d lines not granted %0d cycles after the first answers", phase, missing,
                           lines.size(), ANSWER_LIMIT));
      end
      wait_cycles(1);
    end
    quiesce(phase);
  endtask

  // Sets 128 to 163 of region 2 each hold six M lines, tag w + 1 in way w owned by tile 16 + (set + w) % 8, and a
  // reader among tiles 24 to 31 misses on tag 7. Each miss that evicts opens a write-back order, and the victim's
  // owner has its own GETX for the victim queued behind all the misses, so it holds the victim's invalidate until
  // that GETX is answered.
  localparam int VICTIM_SETS = 36;
  localparam int VICTIM_FIRST_SET = 128;

  task automatic victims_behind_orders(input int slots_open);
    int tiles[$];
    int lines[$];
    int ops[$];
    int states[$];
    int misses[$];
    int readers[$];
    int victims[$];
    int victim_owners[$];
    int both_tiles[$];
    int both_lines[$];
    int evictions = 0;
    int owner_retries = 0;
    int owner_grants = 0;
    int reader_sends;
    string phase;

    // Fill the sets one way at a time, so that each miss takes the way of its round
    $display("[%0d] owners take %0d lines in M, filling %0d sets", env.cycle, VICTIM_SETS * WAYS, VICTIM_SETS);
    env.auto_retry = 1;
    for (int w = 0; w < WAYS; w++) begin
      tiles.delete();
      lines.delete();
      ops.delete();
      states.delete();
      for (int s = 0; s < VICTIM_SETS; s++) begin
        tiles.push_back(16 + (s + w) % 8);
        lines.push_back(env.add_line(VICTIM_FIRST_SET + s, w + 1, 2));
        ops.push_back(OP_GETX);
        states.push_back(ST_M);
      end
      hold_lines(tiles, lines, ops, states, "victim owner setup");
      quiesce("victim owner setup");
    end

    // Predict the victims: no set has been full since the reset left the pointer at way 0, each eviction moves it
    // past its victim, and a miss that finds every slot open evicts nothing and leaves it in place
    for (int s = 0; s < VICTIM_SETS; s++) begin
      int way = (s < slots_open ? s : slots_open) % WAYS;
      misses.push_back(env.add_line(VICTIM_FIRST_SET + s, WAYS + 1, 2));
      readers.push_back(24 + s % 8);
      victims.push_back(env.line_of[env.make_line(VICTIM_FIRST_SET + s, way + 1)]);
      victim_owners.push_back(16 + (s + way) % 8);
    end

    // Misses first, the victim owners' GETX right behind them, all queued before any invalidate leaves
    phase = $sformatf("%0d misses in full sets behind %0d open orders, each victim owner's GETX behind the misses",
                      VICTIM_SETS, slots_open);
    $display("[%0d] %s", env.cycle, phase);
    if (ptt_entries < 32) $display("[%0d] with %0d PTT entries the PTT fills before the order slots", env.cycle, ptt_entries);
    env.auto_retry = 0;
    avoid_races = 0;
    ptt_guard = 0;
    env.llc_needs_data = 1;
    deliver_min = 20;
    deliver_max = 40;
    env.writebacks.delete();
    env.peak_orders = 0;
    foreach (misses[s]) env.send_request(readers[s], misses[s], OP_GETS);
    foreach (misses[s]) env.send_request(victim_owners[s], victims[s], OP_GETX);
    both_tiles = readers;
    both_lines = misses;
    foreach (misses[s]) begin
      both_tiles.push_back(victim_owners[s]);
      both_lines.push_back(victims[s]);
    end
    wait_answered(both_tiles, both_lines, phase, ANSWER_LIMIT);

    // Judge the first answers: RETRY to every miss, and to each owner whose line became a victim
    foreach (misses[s]) begin
      line_t line = env.line_addr[victims[s]];
      bit evicted = env.writebacks.exists(line);
      if (env.last_code[readers[s]][misses[s]] != RSP_RETRY)
        env.fail($sformatf("GETS from tile %0d missing in full set %0d got %s, expected RETRY", readers[s],
                           VICTIM_FIRST_SET + s, names::code(env.last_code[readers[s]][misses[s]])));
      if (evicted && s >= slots_open)
        env.fail($sformatf("line %h of set %0d evicted with %0d orders open at most", line, VICTIM_FIRST_SET + s, env.peak_orders));
      if (!evicted && s < slots_open)
        env.fail($sformatf("victim %h of set %0d kept with %0d orders open at most", line, VICTIM_FIRST_SET + s, env.peak_orders));
      if (evicted) evictions++;
      if (evicted && env.last_code[victim_owners[s]][victims[s]] != RSP_RETRY)
        env.fail($sformatf("GETX from owner %0d for victim %h got %s, expected RETRY", victim_owners[s], line,
                           names::code(env.last_code[victim_owners[s]][victims[s]])));
      if (!evicted && env.last_code[victim_owners[s]][victims[s]] != RSP_GRANT_X)
        env.fail($sformatf("GETX from owner %0d for line %h, not evicted, got %s, expected GRANT_X", victim_owners[s], line,
                           names::code(env.last_code[victim_owners[s]][victims[s]])));
      if (env.last_code[victim_owners[s]][victims[s]] == RSP_RETRY) owner_retries++;
      else owner_grants++;
    end
    $display("[%0d] %0d victims, %0d order slots open at most; victim owner GETX: %0d RETRY, %0d GRANT_X", env.cycle,
             evictions, env.peak_orders, owner_retries, owner_grants);
    if (evictions != slots_open || env.writebacks.size() != slots_open || env.peak_orders != slots_open)
      env.fail($sformatf("%0d victims evicted, %0d lines written back and %0d orders open, expected %0d of each", evictions,
                         env.writebacks.size(), env.peak_orders, slots_open));

    // Readers send again until granted, and misses still behind full slots then evict their victims
    retry_until_granted(readers, misses, "readers retry until granted in the full sets", reader_sends);

    // Each set has lost exactly one line, written back once, and that line's owner holds no copy
    for (int s = 0; s < VICTIM_SETS; s++) begin
      int lost = 0;
      for (int w = 0; w < WAYS; w++) begin
        line_t line = env.make_line(VICTIM_FIRST_SET + s, w + 1);
        int owner = 16 + (s + w) % 8;
        int state = env.tile_state[owner][env.line_of[line]];
        if (env.writebacks.exists(line)) begin
          lost++;
          if (env.writebacks[line] != 1) env.fail($sformatf("line %h written back %0d times, expected once", line, env.writebacks[line]));
          if (state != ST_I) env.fail($sformatf("owner %0d still holds evicted line %h", owner, line));
        end else if (state != ST_M) begin
          env.fail($sformatf("owner %0d lost line %h without a write-back", owner, line));
        end
      end
      if (lost != 1) env.fail($sformatf("set %0d lost %0d lines, expected 1", VICTIM_FIRST_SET + s, lost));
    end
    if (env.writebacks.size() != VICTIM_SETS)
      env.fail($sformatf("%0d lines written back in %0d sets, expected one in each", env.writebacks.size(), VICTIM_SETS));
    $display("[%0d] %0d readers granted after %0d further GETS, %0d write-backs, one in each set", env.cycle, VICTIM_SETS,
             reader_sends, env.writebacks.size());

    env.llc_needs_data = 0;
    deliver_min = 1;
    deliver_max = 6;
    avoid_races = 1;
    ptt_guard = 1;
    env.retry_give_up = 10;
    env.auto_retry = 1;
  endtask

  // Owners O0 to O7 in slots 0 to 7 and readers R0 to R7 in slots 8 to 15 of region 1, 36 lines in sets 0 to 35.
  // Each reader's GETS recalls an owner, and the owner's own GETX is sent before the recall invalidate reaches
  // it, so the owner holds that invalidate, and the write-back cannot complete, until the GETX is answered.
  localparam int ORDER_LINES = 36;
  localparam int ANSWER_LIMIT = 2000;

  task automatic test_order_slots();
    int lines[$];
    int owners[$];
    int readers[$];
    int ops[$];
    int states[$];
    int both_tiles[$];
    int both_lines[$];
    int slots_open = ptt_entries < 32 ? ptt_entries : 32;
    int recalls = 0;
    int owner_retries = 0;
    int owner_grants = 0;
    int reader_sends;
    string phase;

    // The victim phase runs first, so that an RTL that holds issue for order slots fails there and not in the recalls
    victims_behind_orders(slots_open);

    for (int i = 0; i < ORDER_LINES; i++) begin
      lines.push_back(lines_r1_low + i);
      owners.push_back(i % 8);
      readers.push_back(8 + i % 8);
      ops.push_back(OP_GETX);
      states.push_back(ST_M);
    end

    // Give each line to its owner
    $display("[%0d] owners take %0d lines in M", env.cycle, ORDER_LINES);
    env.auto_retry = 1;
    env.retry_give_up = 0;
    ptt_guard = 0;
    hold_lines(owners, lines, ops, states, "owner setup");
    quiesce("owner setup");

    // Recalls first, the owners' GETX right behind them, all in the router queue before any invalidate leaves
    phase = $sformatf("%0d recalls behind %0d open orders, each owner's GETX behind its recall", ORDER_LINES, slots_open);
    $display("[%0d] %s", env.cycle, phase);
    if (ptt_entries < 32) $display("[%0d] with %0d PTT entries the PTT fills before the order slots", env.cycle, ptt_entries);
    env.auto_retry = 0;
    avoid_races = 0;
    env.llc_needs_data = 1;
    deliver_min = 20;
    deliver_max = 40;
    env.writebacks.delete();
    env.peak_orders = 0;
    foreach (lines[i]) env.send_request(readers[i], lines[i], OP_GETS);
    foreach (lines[i]) env.send_request(owners[i], lines[i], OP_GETX);
    both_tiles = readers;
    both_lines = lines;
    foreach (lines[i]) begin
      both_tiles.push_back(owners[i]);
      both_lines.push_back(lines[i]);
    end
    wait_answered(both_tiles, both_lines, phase, ANSWER_LIMIT);

    // Judge the first answers: a recall for the first lines, RETRY to each owner whose line it made busy
    foreach (lines[i]) begin
      line_t line = env.line_addr[lines[i]];
      bit recalled = env.writebacks.exists(line);
      if (env.last_code[readers[i]][lines[i]] != RSP_RETRY)
        env.fail($sformatf("GETS from tile %0d for owned line %h got %s, expected RETRY", readers[i], line,
                           names::code(env.last_code[readers[i]][lines[i]])));
      if (recalled) recalls++;
      if (recalled && env.last_code[owners[i]][lines[i]] != RSP_RETRY)
        env.fail($sformatf("GETX from owner %0d for line %h under recall got %s, expected RETRY", owners[i], line,
                           names::code(env.last_code[owners[i]][lines[i]])));
      if (!recalled && env.last_code[owners[i]][lines[i]] != RSP_GRANT_X)
        env.fail($sformatf("GETX from owner %0d for line %h with no recall got %s, expected GRANT_X", owners[i], line,
                           names::code(env.last_code[owners[i]][lines[i]])));
      if (env.last_code[owners[i]][lines[i]] == RSP_RETRY) owner_retries++;
      else owner_grants++;
    end
    $display("[%0d] %0d recalls, %0d order slots open at most; owner GETX: %0d RETRY, %0d GRANT_X", env.cycle, recalls,
             env.peak_orders, owner_retries, owner_grants);
    if (recalls != slots_open || env.peak_orders != slots_open)
      env.fail($sformatf("%0d recalls and %0d open orders, expected %0d of each", recalls, env.peak_orders, slots_open));

    // Readers send again after each RETRY until they hold their lines
    retry_until_granted(readers, lines, "readers retry until granted", reader_sends);

    // Every recall has ended with one write-back, and the owners are left without copies
    foreach (lines[i]) begin
      line_t line = env.line_addr[lines[i]];
      if (env.tile_state[owners[i]][lines[i]] != ST_I)
        env.fail($sformatf("owner %0d still holds line %h after the readers got it", owners[i], line));
      if (!env.writebacks.exists(line) || env.writebacks[line] != 1)
        env.fail($sformatf("line %h written back %0d times, expected once", line, env.writebacks.exists(line) ? env.writebacks[line] : 0));
    end
    $display("[%0d] %0d readers granted after %0d further GETS, %0d write-backs", env.cycle, ORDER_LINES, reader_sends,
             env.writebacks.size());

    flush_behind_orders(slots_open);
    env.llc_needs_data = 0;
    env.retry_give_up = 10;
    env.auto_retry = 1;
    avoid_races = 1;
    ptt_guard = 1;
  endtask

  // Watchdog
  initial begin
    longint limit_ns = 400000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    env.fail("watchdog expired");
  end

  initial begin
    env = new();
    model = new();
    model.ctx.home_tile = HOME_TILE;
    trace = $test$plusargs("trace");
    model.ctx.debug = trace;
    if (!$value$plusargs("test=%s", env.test_name)) env.test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    env.rng_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h1000_0001;
    env.cycle = 0;
    env.epoch = 0;
    for (int t = 0; t < TILES; t++)
      for (int l = 0; l < LINES; l++) begin
        env.tile_state[t][l] = ST_I;
        env.tile_out[t][l] = -1;
        env.last_code[t][l] = -1;
        env.retries[t][l] = 0;
      end
    for (int r = 0; r < 16; r++) begin
      env.slot_valid_shadow[r] = '0;
      env.draining_known[r] = 0;
      for (int s = 0; s < 16; s++) env.slot_shadow[r][s] = '0;
    end
    env.enable_shadow = '0;
    env.outstanding = 0;
    env.auto_retry = 1;
    env.ack_hold = 0;
    env.ack_delay_max = 4;
    env.retry_give_up = 10;
    env.put_after_grant_tile = -1;
    env.put_after_grant_line = -1;
    env.generation = 0;
    set_outputs(100, 100, 100);
    rsp_hold = 0;
    inv_hold = 0;
    llc_hold = 0;
    req_gap_pct = 0;
    avoid_races = 1;
    ptt_guard = 1;
    ack_gap_pct = 0;
    deliver_min = 1;
    deliver_max = 6;
    llc_latency_min = 6;
    llc_latency_max = 20;
    env.llc_hold_all = 0;
    env.llc_needs_data = 0;
    env.gen_active = 0;
    env.gen_rate = 60;
    env.gen_depth = 4;
    env.gen_stranger_pct = 0;
    env.gen_put_pct = 25;
    req_credits = 0;
    ack_credits = 0;
    link_up = 0;
    link_seen = 0;
    core_outputs_defined = 0;
    core_release_cycle = 0;
    core_assert_cycle = 0;
    core_reset_request = 0;
    core_release_request = 0;
    epoch_pending = 0;
    expect_link = 1;
    cfg_timeout = 200;
    cfg_busy = 0;
    cfg_ack_allowed = 0;
    cfg_reset_edges = 0;
    cfg_reset_seen = 0;
    accepted_requests = 0;
    rsp_flits = 0;
    inv_flits = 0;
    llc_flits = 0;
    ack_flits = 0;
    cpl_flits = 0;
    probe_armed = 0;
    probe_accept = -1;
    probe_first = -1;
    window_feed = 0;
    window_open = 0;
    window_name = "request window";
    window_accesses = 0;
    window_idle_senders = 0;
    count_accesses = $test$plusargs("count_accesses");
    rsp_pending = 0;
    inv_pending = 0;
    llc_pending = 0;
    build_lines();

    $display("[0] test %s seed %0d clk_core %0.3f ns", env.test_name, seed, period_ns);
    power_on();
    $display("[%0d] reset done, PTT_ENTRIES %0d, epoch %0d", env.cycle, ptt_entries, env.epoch);
    program_standard_regions();
    $display("[%0d] regions programmed", env.cycle);

    case (env.test_name)
      "workload": test_workload();
      "regs": test_regs();
      "ecc": test_ecc();
      "reset": test_reset();
      "regions": test_regions();
      "ptt": test_ptt();
      "backpressure": test_backpressure();
      "saturate": test_saturate();
      "evict": test_evict();
      "races": test_races();
      "random": test_random();
      "order_slots": test_order_slots();
      default: env.fail($sformatf("unknown test %s", env.test_name));
    endcase

    quiesce("end of test");
    check_counters("end of test");
    $display("[%0d] %0d requests, %0d responses, %0d invalidates, %0d orders, %0d acks, %0d completions, widest model %0d",
             env.cycle, accepted_requests, rsp_flits, inv_flits, llc_flits, ack_flits, cpl_flits, model.widest);
    $display("BENCH PASS");
    $finish;
  end

endmodule
