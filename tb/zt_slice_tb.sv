// ============================================================================
// zt_slice_tb.sv  Self-checking top-level testbench of zt_slice
// ============================================================================

module zt_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import zt_tb_pkg::*;

  // ==========================================================================
  // Registers of the control port
  // ==========================================================================

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_BASE_LO    = 12'h008;
  localparam logic [11:0] REG_BASE_HI    = 12'h00c;
  localparam logic [11:0] REG_CMD        = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_ACTIVE_LO  = 12'h018;
  localparam logic [11:0] REG_ACTIVE_HI  = 12'h01c;
  localparam logic [11:0] REG_QUADS      = 12'h020;
  localparam logic [11:0] REG_REJECTS    = 12'h024;
  localparam logic [11:0] REG_REORDERS   = 12'h028;
  localparam logic [11:0] REG_RET_DROPS  = 12'h02c;
  localparam logic [11:0] REG_L2_DROPS   = 12'h030;
  localparam logic [11:0] REG_FILLS      = 12'h034;
  localparam logic [11:0] REG_WRITEBACKS = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h5a54_0100;

  // Tiles cached per pipe, the sizing parameter of the pipe
  localparam int TILES = 16;

  // Tiles of each pipe in the resident working set of the workload
  localparam int WORKING_TILES = 12;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns = 1.0;
  logic clk       = 1'b0;
  logic ctl_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic ctl_rst_n = 1'b0;

  // Both clocks rise together, and ctl_clk toggles on every rising edge of clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns / 2.0) ctl_clk = 1'b1;
        forever #(period_ns) ctl_clk = ~ctl_clk;
      end
    join_none
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [1:0]   qin_valid    = 2'b00;
  logic [383:0] qin_quad     = '0;
  wire          qin_ready;
  wire          ntc_valid;
  wire  [15:0]  ntc_data;
  logic         ntc_ready    = 1'b0;
  logic         xdr_valid    = 1'b0;
  logic [143:0] xdr_data     = '0;
  wire          xdr_ready;
  wire  [1:0]   cb_valid;
  wire  [47:0]  cb_data;
  logic         cb_ready     = 1'b0;
  wire          l2_req_valid;
  wire          l2_req_write;
  wire  [39:0]  l2_req_addr;
  wire  [255:0] l2_req_data;
  logic         l2_req_ready = 1'b0;
  logic         l2_rsp_valid = 1'b0;
  logic [255:0] l2_rsp_data  = '0;
  wire          l2_rsp_ready;
  logic         axi_awvalid  = 1'b0;
  logic [11:0]  axi_awaddr   = '0;
  wire          axi_awready;
  logic         axi_wvalid   = 1'b0;
  logic [31:0]  axi_wdata    = '0;
  logic [3:0]   axi_wstrb    = '0;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  logic         axi_bready   = 1'b0;
  logic         axi_arvalid  = 1'b0;
  logic [11:0]  axi_araddr   = '0;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  logic         axi_rready   = 1'b0;
  wire  [19:0]  scan_out;

  zt_slice dut (
    .clk          (clk),
    .ctl_clk      (ctl_clk),
    .rst_n        (rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out),
    .qin_valid    (qin_valid),
    .qin_quad     (qin_quad),
    .qin_ready    (qin_ready),
    .ntc_valid    (ntc_valid),
    .ntc_data     (ntc_data),
    .ntc_ready    (ntc_ready),
    .xdr_valid    (xdr_valid),
    .xdr_data     (xdr_data),
    .xdr_ready    (xdr_ready),
    .cb_valid     (cb_valid),
    .cb_data      (cb_data),
    .cb_ready     (cb_ready),
    .l2_req_valid (l2_req_valid),
    .l2_req_write (l2_req_write),
    .l2_req_addr  (l2_req_addr),
    .l2_req_data  (l2_req_data),
    .l2_req_ready (l2_req_ready),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_data  (l2_rsp_data),
    .l2_rsp_ready (l2_rsp_ready),
    .axi_awvalid  (axi_awvalid),
    .axi_awaddr   (axi_awaddr),
    .axi_awready  (axi_awready),
    .axi_wvalid   (axi_wvalid),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wready   (axi_wready),
    .axi_bvalid   (axi_bvalid),
    .axi_bresp    (axi_bresp),
    .axi_bready   (axi_bready),
    .axi_arvalid  (axi_arvalid),
    .axi_araddr   (axi_araddr),
    .axi_arready  (axi_arready),
    .axi_rvalid   (axi_rvalid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rready   (axi_rready)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name = "workload";
  int unsigned seed      = 1;

  // Percentages of cycles with the ready high, and response timing
  int ntc_ready_pct    = 100;
  int cb_ready_pct     = 100;
  int l2_req_ready_pct = 100;
  int l2_latency_min   = 12;
  int l2_latency_max   = 30;
  int l2_beat_pct      = 100;
  int xdr_latency_min  = 1;
  int xdr_latency_max  = 6;
  int xdr_go_pct       = 100;
  int live_partial_pct = 10;
  bit export_specials  = 1'b0;

  // Controls set by the runs
  bit          quad_pause     = 1'b0;
  bit          shader_pause   = 1'b0;
  bit          hold_release   = 1'b0;
  bit          l2_req_block   = 1'b0;
  bit          cb_stall       = 1'b0;
  int          l2_bogus_beats = 0;
  int unsigned stall_limit    = 4000;
  int          latency_limit  = 0;

  // Stimulus, drivers and monitor each draw from their own generator, so
  // that the order of processes within a time step cannot change a draw
  logic [31:0] gen_rng = 32'h1;
  logic [31:0] drv_rng = 32'h2;
  logic [31:0] mon_rng = 32'h3;

  function automatic int gen_range(int low, int high);
    return low + int'(xorshift(gen_rng) % (high - low + 1));
  endfunction

  function automatic bit gen_chance(int pct);
    return int'(xorshift(gen_rng) % 100) < pct;
  endfunction

  function automatic bit drv_chance(int pct);
    return int'(xorshift(drv_rng) % 100) < pct;
  endfunction

  function automatic int mon_range(int low, int high);
    return low + int'(xorshift(mon_rng) % (high - low + 1));
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  longint unsigned cycle = 0;
  int              errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (time %0t, cycle %0d)", message, $time, cycle);
    $error("%s", message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct packed {
    stim_t        stim;
    logic [39:0]  tile_addr;
    logic [127:0] stored;
    logic [3:0]   expect_mask;
    logic [3:0]   reject_ok;
    logic [3:0]   notice_mask;
    logic [11:0]  notice_tag;
    logic [31:0]  accept_index;
    logic [63:0]  accept_cycle;
    logic         notice_seen;
    logic         mask_seen;
    logic         returned;
  } track_t;

  typedef struct packed {
    logic [11:0]  tag;
    logic [19:0]  qid;
    logic [127:0] depth;
    logic [3:0]   live;
    logic [63:0]  ready_cycle;
    logic         hold;
    logic         bogus;
  } return_t;

  typedef struct packed {
    logic [39:0]   addr;
    logic [2047:0] data;
    logic [63:0]   ready_cycle;
  } fill_t;

  typedef struct packed {
    logic [1:0] valid;
    stim_t      lane1;
    stim_t      lane0;
  } pair_t;

  // Quads in flight, by quad id
  track_t      track [logic [19:0]];
  logic [19:0] export_order [$];
  logic [19:0] waiting_tag [logic [11:0]];
  bit          unreturned [logic [19:0]];
  int unsigned outstanding = 0;
  int unsigned accept_total = 0;
  int unsigned accept_since_clear = 0;
  longint      last_progress_cycle = 0;
  longint      notice_latency_max = 0;
  int unsigned notices_total = 0;
  int unsigned masks_total = 0;

  // Golden depth buffer by quad byte address, and tiles touched in the active base
  logic [127:0] gold [logic [39:0]];
  bit           touched [logic [39:0]];
  logic [39:0]  active_base = '0;
  logic [39:0]  base_reg    = '0;

  // L2 model, with tiles that start at one value instead of the hash
  logic [255:0] l2_mem [logic [39:0]];
  logic [31:0]  l2_start_value [logic [39:0]];
  bit           fill_seen [logic [39:0]];
  int           wb_next [logic [39:0]];
  fill_t        fill_q [$];
  int           fill_beat = 0;
  int unsigned  fills_total = 0;
  int unsigned  writebacks_total = 0;

  // Shader model, and the beat on the L2 response port
  return_t     ret_pending [$];
  return_t     ret_cur;
  bit          ret_busy  = 1'b0;
  bit          rsp_busy  = 1'b0;
  bit          rsp_bogus = 1'b0;

  // Counters that the design must show
  int unsigned ret_drops_expect = 0;
  int unsigned l2_drops_expect  = 0;

  // Quad offers
  pair_t       pair_q [$];
  pair_t       offer;
  bit          offer_done = 1'b1;
  stim_t       lane_hold;
  bit          lane_hold_valid = 1'b0;
  logic [19:0] next_qid = 20'd1;

  // Directed case replay
  stim_t       case_quads [$];
  bit          case_lanes [$];
  bit          replay_active = 1'b0;
  logic [3:0]  replay_seen [logic [19:0]];

  // Flush observation
  longint      flush_cmd_cycle = -1;
  longint      flush_first_accept = -1;
  longint      axi_ar_cycle = 0;

  // Reset edges, as sample numbers: first sampled low, first sampled high again
  longint core_low_at  = -1;
  longint core_high_at = -1;
  longint ctl_cycle    = 0;
  longint ctl_low_at   = -1;
  longint ctl_high_at  = -1;
  bit     armed        = 1'b0;

  // ==========================================================================
  // Golden model
  // ==========================================================================

  function automatic logic [127:0] l2_quad(logic [39:0] quad_addr);
    logic [39:0] beat_addr;
    beat_addr = {quad_addr[39:5], 5'd0};
    if (!l2_mem.exists(beat_addr) && l2_start_value.exists({quad_addr[39:8], 8'h00}))
      return {4{l2_start_value[{quad_addr[39:8], 8'h00}]}};
    if (!l2_mem.exists(beat_addr))
      return init_quad(quad_addr);
    return quad_addr[4] ? l2_mem[beat_addr][255:128] : l2_mem[beat_addr][127:0];
  endfunction

  function automatic logic [127:0] gold_read(logic [39:0] quad_addr);
    if (gold.exists(quad_addr))
      return gold[quad_addr];
    return l2_quad(quad_addr);
  endfunction

  function automatic logic [39:0] tile_address(logic [29:0] tile);
    return active_base + {2'b00, tile, 8'h00};
  endfunction

  task automatic golden_accept(input stim_t s);
    quad_t        q;
    track_t       t;
    logic [39:0]  quad_addr;
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [31:0]  z;
    logic [31:0]  source;
    logic         pass;

    q = s.quad;
    if (track.exists(q.qid))
      fail($sformatf("bench reused quad id %0d", q.qid));
    t = '0;
    t.stim = s;
    t.tile_addr = tile_address(q.tile);
    quad_addr = t.tile_addr + {32'd0, q.pos, 4'h0};
    touched[t.tile_addr] = 1'b1;
    old_word = gold_read(quad_addr);
    new_word = old_word;
    t.stored = old_word;

    for (int i = 0; i < 4; i++) begin
      z = q.depth[32*i +: 32];
      source = (q.mode == 2'd0) ? z : s.exported[32*i +: 32];
      if (!d32_in_bound(q.mode, z, source))
        fail($sformatf("bench shader model breaks the bound of quad %0d", q.qid));
      pass = q.cov[i] && d32_pass(q.func, source, old_word[32*i +: 32]) &&
             (q.mode == 2'd0 || s.live[i]);
      t.expect_mask[i] = pass;
      if (pass && q.we)
        new_word[32*i +: 32] = source;
      t.reject_ok[i] = d32_all_fail(q.func, q.mode, z, old_word[32*i +: 32]);
    end

    gold[quad_addr] = new_word;
    t.accept_index = accept_total;
    t.accept_cycle = cycle;
    track[q.qid] = t;
    if (q.mode != 2'd0)
      export_order.push_back(q.qid);
    outstanding++;
    accept_total++;
    accept_since_clear++;
  endtask

  task automatic retire_if_done(input logic [19:0] qid);
    if (track[qid].mask_seen && (track[qid].stim.quad.mode == 2'd0 || track[qid].notice_seen))
      track.delete(qid);
  endtask

  // ==========================================================================
  // Core port monitor
  // ==========================================================================

  task automatic core_model_reset();
    track.delete();
    export_order.delete();
    waiting_tag.delete();
    unreturned.delete();
    ret_pending.delete();
    fill_q.delete();
    fill_beat = 0;
    wb_next.delete();
    fill_seen.delete();
    gold.delete();
    touched.delete();
    outstanding = 0;
    accept_since_clear = 0;
    ret_drops_expect = 0;
    l2_drops_expect = 0;
    active_base = base_reg;
  endtask

  // Outputs held low around a core reset, each sample showing the cycle before its edge
  task automatic check_reset_outputs();
    longint now;
    longint axi_from;
    now = longint'(cycle);
    if (core_low_at < 0 || now < core_low_at + 2)
      return;
    if ((core_high_at < 0 || now <= core_high_at + 1) &&
        (ntc_valid !== 1'b0 || cb_valid !== 2'b00 || l2_req_valid !== 1'b0))
      fail($sformatf("core valid output high in the reset window (ntc_valid %b cb_valid %b l2_req_valid %b)",
                     ntc_valid, cb_valid, l2_req_valid));
    if ((core_high_at < 0 || now <= core_high_at + 3) &&
        (qin_ready !== 1'b0 || xdr_ready !== 1'b0 || l2_rsp_ready !== 1'b0))
      fail($sformatf("core ready output high in the reset window (qin_ready %b xdr_ready %b l2_rsp_ready %b)",
                     qin_ready, xdr_ready, l2_rsp_ready));

    // ctl_clk rises with the odd samples, so OR-ing 1 finds its next edge
    axi_from = (core_low_at + 1) | 1;
    if (now > axi_from && (core_high_at < 0 || now <= core_high_at + 3) &&
        (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
      fail("AXI ready output high in the core reset window");
  endtask

  task automatic check_known_outputs();
    if ($isunknown({qin_ready, ntc_valid, xdr_ready, cb_valid, l2_req_valid, l2_rsp_ready}))
      fail("unknown value on a core ready or valid output");
    if (ntc_valid === 1'b1 && $isunknown(ntc_data))
      fail("unknown notice record");
    if (cb_valid[0] === 1'b1 && $isunknown(cb_data[23:0]) || cb_valid[1] === 1'b1 && $isunknown(cb_data[47:24]))
      fail("unknown pass-mask record");
    if (l2_req_valid === 1'b1 && $isunknown({l2_req_write, l2_req_addr}))
      fail("unknown L2 request");
  endtask

  // Previous cycle's outputs, for the hold rule of valid outputs
  logic         prev_ntc_wait = 1'b0;
  logic [15:0]  prev_ntc_data;
  logic [1:0]   prev_cb_wait = 2'b00;
  logic [47:0]  prev_cb_data;
  logic         prev_l2_wait = 1'b0;
  logic [296:0] prev_l2_req;

  task automatic check_hold();
    if (prev_ntc_wait && (ntc_valid !== 1'b1 || ntc_data !== prev_ntc_data))
      fail("notice dropped or changed before its transfer");
    for (int lane = 0; lane < 2; lane++)
      if (prev_cb_wait[lane] && (cb_valid[lane] !== 1'b1 || cb_data[24*lane +: 24] !== prev_cb_data[24*lane +: 24]))
        fail($sformatf("pass-mask lane %0d dropped or changed before its transfer", lane));
    if (prev_l2_wait && (l2_req_valid !== 1'b1 || {l2_req_write, l2_req_addr} !== prev_l2_req[296:256] ||
                         prev_l2_req[296] && l2_req_data !== prev_l2_req[255:0]))
      fail("L2 request dropped or changed before its transfer");
    prev_ntc_wait = ntc_valid === 1'b1 && ntc_ready !== 1'b1;
    prev_ntc_data = ntc_data;
    for (int lane = 0; lane < 2; lane++)
      prev_cb_wait[lane] = cb_valid[lane] === 1'b1 && cb_ready !== 1'b1;
    prev_cb_data = cb_data;
    prev_l2_wait = l2_req_valid === 1'b1 && l2_req_ready !== 1'b1;
    prev_l2_req = {l2_req_write, l2_req_addr, l2_req_data};
  endtask

  task automatic take_quads();
    if (offer_done)
      return;
    if (offer.valid == 2'b00) begin
      offer_done = 1'b1;
      return;
    end
    if (qin_ready !== 1'b1)
      return;
    offer_done = 1'b1;
    if (flush_cmd_cycle >= 0 && longint'(cycle) > flush_cmd_cycle + 8 && flush_first_accept < 0)
      flush_first_accept = longint'(cycle);
    if (offer.valid[0])
      golden_accept(offer.lane0);
    if (offer.valid[1])
      golden_accept(offer.lane1);
  endtask

  task automatic take_notice();
    logic [19:0] qid;
    logic [11:0] tag;
    logic [3:0]  mask;
    logic [3:0]  rejected;
    track_t      t;
    return_t     r;
    longint      latency;

    if (ntc_valid !== 1'b1 || ntc_ready !== 1'b1)
      return;
    tag  = ntc_data[11:0];
    mask = ntc_data[15:12];
    notices_total++;
    if (export_order.size() == 0) begin
      fail($sformatf("notice (tag %03h, mask %b) with no export quad waiting for one", tag, mask));
      return;
    end
    qid = export_order.pop_front();
    t = track[qid];
    rejected = t.stim.quad.cov & ~mask;
    latency = longint'(cycle) - longint'(t.accept_cycle);
    if (latency > notice_latency_max)
      notice_latency_max = latency;
    if (latency_limit > 0 && latency > latency_limit)
      fail($sformatf("quad %0d: notice %0d cycles after the quad, more than %0d", qid, latency, latency_limit));

    if ((mask & ~t.stim.quad.cov) != 4'd0)
      fail($sformatf("quad %0d: notice mask %b outside coverage %b", qid, mask, t.stim.quad.cov));
    if ((rejected & ~t.reject_ok) != 4'd0)
      fail($sformatf("quad %0d: pixels %b rejected early although the exact test can pass (function %0d, export %0d)",
                     qid, rejected & ~t.reject_ok, t.stim.quad.func, t.stim.quad.mode));
    if (t.stim.check == CHECK_REJECT && mask != 4'd0)
      fail($sformatf("quad %0d: early reject not taken (notice mask %b, function %0d, export %0d)",
                     qid, mask, t.stim.quad.func, t.stim.quad.mode));
    if (t.stim.check == CHECK_NO_REJECT && mask != t.stim.quad.cov)
      fail($sformatf("quad %0d: early reject taken where the tile bound allows a pass (notice mask %b, coverage %b, tile %0h, function %0d, export %0d, z %08h)",
                     qid, mask, t.stim.quad.cov, t.stim.quad.tile, t.stim.quad.func, t.stim.quad.mode,
                     t.stim.quad.depth[31:0]));

    if (mask == 4'd0) begin
      if (tag != 12'd0)
        fail($sformatf("quad %0d: rejected quad's notice has tag %03h", qid, tag));
    end else begin
      if (waiting_tag.exists(tag))
        fail($sformatf("quad %0d: tag %03h is still waiting for quad %0d", qid, tag, waiting_tag[tag]));
      waiting_tag[tag] = qid;
      unreturned[qid] = 1'b1;
      r = '0;
      r.tag = tag;
      r.qid = qid;
      r.depth = t.stim.exported;
      r.live = t.stim.live;
      r.hold = t.stim.hold;
      if (t.stim.fixed_return)
        r.ready_cycle = cycle + 64'(t.stim.return_delay);
      else
        r.ready_cycle = cycle + 64'(mon_range(xdr_latency_min, xdr_latency_max));
      ret_pending.push_back(r);
      if (t.stim.stale_return) begin
        r.bogus = 1'b1;
        r.ready_cycle = cycle + 64'(t.stim.stale_delay);
        ret_pending.push_back(r);
      end
    end
    track[qid].notice_seen = 1'b1;
    track[qid].notice_mask = mask;
    track[qid].notice_tag = tag;
    retire_if_done(qid);
  endtask

  task automatic take_masks();
    logic [19:0] qid;
    logic [3:0]  mask;
    track_t      t;

    for (int lane = 0; lane < 2; lane++) begin
      if (cb_valid[lane] !== 1'b1) begin
        if (cb_data[24*lane +: 24] !== 24'd0)
          fail($sformatf("pass-mask lane %0d carries data while its valid is low", lane));
        continue;
      end
      if (cb_ready !== 1'b1)
        continue;
      qid  = cb_data[24*lane +: 20];
      mask = cb_data[24*lane + 20 +: 4];
      masks_total++;
      last_progress_cycle = longint'(cycle);
      if (replay_active)
        replay_seen[qid] = mask;
      if (!track.exists(qid) || track[qid].mask_seen) begin
        fail($sformatf("pass mask %b for quad %0d, which has no pass mask due", mask, qid));
        continue;
      end
      t = track[qid];
      if (mask != t.expect_mask)
        fail($sformatf("quad %0d: pass mask %b, expected %b (tile %0h, position %0d, function %0d, export %0d, coverage %b, we %b, live %b, source %032h, stored %032h)",
                       qid, mask, t.expect_mask, t.stim.quad.tile, t.stim.quad.pos, t.stim.quad.func,
                       t.stim.quad.mode, t.stim.quad.cov, t.stim.quad.we, t.stim.live,
                       (t.stim.quad.mode == 2'd0) ? t.stim.quad.depth : t.stim.exported, t.stored));
      if (t.stim.quad.mode != 2'd0 && mask != 4'd0 && !t.returned)
        fail($sformatf("quad %0d: pass mask before its exported depth was returned", qid));

      // A quad behind a pending export of its tile commits after that export
      if (mask != 4'd0)
        foreach (unreturned[other])
          if (track.exists(other) && track[other].tile_addr == t.tile_addr &&
              track[other].accept_index < t.accept_index)
            fail($sformatf("quad %0d passed before the older export quad %0d of its tile was returned", qid, other));

      track[qid].mask_seen = 1'b1;
      outstanding--;
      retire_if_done(qid);
    end
  endtask

  task automatic take_return();
    if (!ret_busy || xdr_ready !== 1'b1)
      return;
    ret_busy = 1'b0;
    if (ret_cur.bogus) begin
      ret_drops_expect++;
    end else begin
      waiting_tag.delete(ret_cur.tag);
      unreturned.delete(ret_cur.qid);
      if (track.exists(ret_cur.qid))
        track[ret_cur.qid].returned = 1'b1;
    end
  endtask

  task automatic take_l2_request();
    logic [39:0]   addr;
    logic [39:0]   tile_addr;
    logic [39:0]   offset;
    fill_t         f;
    int            beat;

    if (l2_req_valid !== 1'b1 || l2_req_ready !== 1'b1)
      return;
    addr = l2_req_addr;
    tile_addr = {addr[39:8], 8'h00};
    offset = tile_addr - active_base;
    if (offset[39:38] != 2'b00)
      fail($sformatf("L2 request at %010h lies outside the active base %010h", addr, active_base));
    if (!touched.exists(tile_addr))
      fail($sformatf("L2 request at %010h for a tile that no quad has used", addr));

    if (l2_req_write === 1'b1) begin
      beat = int'(addr[7:5]);
      if (addr[4:0] != 5'd0)
        fail($sformatf("write-back beat address %010h not 32-byte aligned", addr));
      if (!fill_seen.exists(tile_addr))
        fail($sformatf("write-back of tile %010h that was never filled", tile_addr));
      if (!wb_next.exists(tile_addr))
        wb_next[tile_addr] = 0;
      if (beat != wb_next[tile_addr])
        fail($sformatf("write-back beat %0d of tile %010h, expected beat %0d", beat, tile_addr, wb_next[tile_addr]));
      wb_next[tile_addr] = (beat + 1) % 8;
      l2_mem[{addr[39:5], 5'd0}] = l2_req_data;
      if (beat == 7)
        writebacks_total++;
    end else begin
      if (addr[7:0] != 8'd0)
        fail($sformatf("fill address %010h not tile aligned", addr));
      if (wb_next.exists(tile_addr) && wb_next[tile_addr] != 0)
        fail($sformatf("fill of tile %010h while its write-back is incomplete", tile_addr));
      fill_seen[tile_addr] = 1'b1;
      f.addr = tile_addr;
      for (int k = 0; k < 8; k++)
        f.data[256*k +: 256] = {l2_quad(tile_addr + 40'(32*k + 16)), l2_quad(tile_addr + 40'(32*k))};
      f.ready_cycle = cycle + 64'(mon_range(l2_latency_min, l2_latency_max));
      fill_q.push_back(f);
      fills_total++;
    end
  endtask

  task automatic take_l2_response();
    if (!rsp_busy || l2_rsp_ready !== 1'b1)
      return;
    rsp_busy = 1'b0;
    if (rsp_bogus) begin
      l2_drops_expect++;
      return;
    end
    fill_beat++;
    if (fill_beat == 8) begin
      fill_beat = 0;
      void'(fill_q.pop_front());
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      if (core_low_at < 0 || core_high_at >= 0) begin
        core_low_at = longint'(cycle);
        core_high_at = -1;
      end
    end else if (core_low_at >= 0 && core_high_at < 0) begin
      core_high_at = longint'(cycle);
    end
    check_reset_outputs();
    if (core_low_at >= 0 && longint'(cycle) >= core_low_at + 2)
      armed = 1'b1;

    if (rst_n !== 1'b1) begin
      // Transfers on a reset edge are lost with the state behind them
      if (offer.valid != 2'b00 && qin_ready === 1'b1)
        offer_done = 1'b1;
      core_model_reset();
      ret_busy = 1'b0;
      rsp_busy = 1'b0;
      prev_ntc_wait = 1'b0;
      prev_cb_wait = 2'b00;
      prev_l2_wait = 1'b0;
      last_progress_cycle = longint'(cycle);
    end else begin
      if (armed) begin
        check_known_outputs();
        check_hold();
      end
      take_quads();
      take_notice();
      take_masks();
      take_return();
      take_l2_request();
      take_l2_response();
      if (outstanding == 0)
        last_progress_cycle = longint'(cycle);
      if (longint'(cycle) - last_progress_cycle > longint'(stall_limit))
        report_stall();
    end
  end

  task automatic report_stall();
    int shown = 0;
    fail($sformatf("no pass mask for %0d cycles with %0d quads outstanding", stall_limit, outstanding));
    foreach (track[qid]) begin
      if (!track[qid].mask_seen && shown < 8) begin
        $display("  waiting: quad %0d tile %0h position %0d export %0d notice %b returned %b",
                 qid, track[qid].stim.quad.tile, track[qid].stim.quad.pos, track[qid].stim.quad.mode,
                 track[qid].notice_seen, track[qid].returned);
        shown++;
      end
    end
    $finish;
  endtask

  // ==========================================================================
  // Core port drivers
  // ==========================================================================

  function automatic logic [191:0] lane_garbage();
    return {xorshift(drv_rng), xorshift(drv_rng), xorshift(drv_rng), xorshift(drv_rng),
            xorshift(drv_rng), xorshift(drv_rng)};
  endfunction

  // A copy to be dropped waits while its tag still waits for the same quad,
  // because the design would take it as that quad's return
  function automatic bit return_ready(return_t r);
    if (r.hold && !hold_release)
      return 1'b0;
    if (r.bogus && waiting_tag.exists(r.tag) && waiting_tag[r.tag] == r.qid)
      return 1'b0;
    return r.ready_cycle <= cycle;
  endfunction

  always @(negedge clk) begin
    // Quads
    if (offer_done) begin
      if (!quad_pause && pair_q.size() > 0) begin
        offer = pair_q.pop_front();
        offer_done = 1'b0;
        qin_valid = offer.valid;
        qin_quad[191:0] = offer.valid[0] ? offer.lane0.quad : lane_garbage();
        qin_quad[383:192] = offer.valid[1] ? offer.lane1.quad : lane_garbage();
      end else begin
        offer.valid = 2'b00;
        qin_valid = 2'b00;
      end
    end

    // Output readies
    ntc_ready = drv_chance(ntc_ready_pct);
    cb_ready = !cb_stall && drv_chance(cb_ready_pct);
    l2_req_ready = !l2_req_block && drv_chance(l2_req_ready_pct);

    // Shader returns, in any order
    if (!rst_n) begin
      ret_busy = 1'b0;
      xdr_valid = 1'b0;
    end else if (!ret_busy) begin
      int eligible [$];
      eligible.delete();
      xdr_valid = 1'b0;
      if (!shader_pause && drv_chance(xdr_go_pct)) begin
        foreach (ret_pending[i])
          if (return_ready(ret_pending[i]))
            eligible.push_back(i);
        if (eligible.size() > 0) begin
          int pick;
          pick = int'(xorshift(drv_rng) % eligible.size());
          pick = eligible[pick];
          ret_cur = ret_pending[pick];
          ret_pending.delete(pick);
          ret_busy = 1'b1;
          xdr_valid = 1'b1;
          xdr_data = {ret_cur.depth, ret_cur.live, ret_cur.tag};
        end
      end
    end

    // L2 responses in request order
    if (!rst_n) begin
      rsp_busy = 1'b0;
      l2_rsp_valid = 1'b0;
    end else if (!rsp_busy) begin
      l2_rsp_valid = 1'b0;
      if (fill_q.size() > 0) begin
        if (fill_q[0].ready_cycle <= cycle && drv_chance(l2_beat_pct)) begin
          rsp_busy = 1'b1;
          rsp_bogus = 1'b0;
          l2_rsp_valid = 1'b1;
          l2_rsp_data = fill_q[0].data[256*fill_beat +: 256];
        end
      end else if (l2_bogus_beats > 0 && l2_req_block) begin
        l2_bogus_beats--;
        rsp_busy = 1'b1;
        rsp_bogus = 1'b1;
        l2_rsp_valid = 1'b1;
        l2_rsp_data = {8{xorshift(drv_rng)}};
      end
    end
  end

  // ==========================================================================
  // Control port master
  // ==========================================================================

  bit axi_wr_pending = 1'b0;
  bit axi_rd_pending = 1'b0;

  task automatic ctl_drive_point();
    do @(negedge clk); while (ctl_clk !== 1'b1);
  endtask

  // Address and data start after their own delays in ctl_clk cycles
  task automatic axi_write_timed(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 input int aw_delay, input int w_delay, output bit done);
    bit aw_done = 1'b0;
    bit w_done  = 1'b0;
    int count   = 0;
    logic [1:0] resp;

    done = 1'b0;
    ctl_drive_point();
    axi_wr_pending = 1'b1;
    axi_bready = 1'b1;
    forever begin
      if (!aw_done && !axi_awvalid && count >= aw_delay) begin
        axi_awvalid = 1'b1;
        axi_awaddr = addr;
      end
      if (!w_done && !axi_wvalid && count >= w_delay) begin
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strb;
      end
      @(posedge ctl_clk);
      if (ctl_rst_n !== 1'b1) begin
        axi_wr_pending = 1'b0;
        return;
      end
      if (axi_bvalid === 1'b1) begin
        resp = axi_bresp;
        if (!(aw_done && w_done))
          fail($sformatf("write response at %03h before address and data were taken", addr));
        if (resp !== 2'b00)
          fail($sformatf("write to %03h answered %b", addr, resp));
        done = 1'b1;
      end
      if (axi_awvalid && axi_awready === 1'b1)
        aw_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        w_done = 1'b1;
      count++;
      if (count > 3000) begin
        fail($sformatf("write to %03h not answered", addr));
        done = 1'b0;
        return;
      end
      @(negedge clk);
      if (aw_done)
        axi_awvalid = 1'b0;
      if (w_done)
        axi_wvalid = 1'b0;
      if (done) begin
        axi_bready = 1'b0;
        axi_wr_pending = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hf);
    bit done;
    axi_write_timed(addr, data, strb, 0, 0, done);
    if (done)
      note_register_write(addr, data, strb);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    int count = 0;
    bit a_done = 1'b0;
    bit r_done = 1'b0;
    data = '0;
    ctl_drive_point();
    axi_rd_pending = 1'b1;
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    axi_rready = 1'b1;
    forever begin
      @(posedge ctl_clk);
      if (ctl_rst_n !== 1'b1) begin
        axi_rd_pending = 1'b0;
        return;
      end
      if (axi_rvalid === 1'b1 && a_done) begin
        data = axi_rdata;
        r_done = 1'b1;
        if (axi_rresp !== 2'b00)
          fail($sformatf("read of %03h answered %b", addr, axi_rresp));
      end else if (axi_rvalid === 1'b1) begin
        fail($sformatf("read data at %03h before its address was taken", addr));
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        a_done = 1'b1;
        axi_ar_cycle = longint'(cycle);
      end
      count++;
      if (count > 3000) begin
        fail($sformatf("read of %03h not answered", addr));
        return;
      end
      @(negedge clk);
      if (a_done)
        axi_arvalid = 1'b0;
      if (r_done) begin
        axi_rready = 1'b0;
        axi_rd_pending = 1'b0;
        return;
      end
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, value));
  endtask

  // Bench copy of the read-write registers
  task automatic note_register_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] lo;
    case ({addr[11:2], 2'b00})
      REG_BASE_LO: begin
        lo = base_reg[31:0];
        for (int b = 1; b < 4; b++)
          if (strb[b])
            lo[8*b +: 8] = data[8*b +: 8];
        base_reg[31:8] = lo[31:8];
      end
      REG_BASE_HI:
        if (strb[0])
          base_reg[39:32] = data[7:0];
      default: ;
    endcase
  endtask

  // Stray responses and the control reset window
  always @(posedge ctl_clk) begin
    ctl_cycle++;
    if (ctl_rst_n !== 1'b1) begin
      if (ctl_low_at < 0 || ctl_high_at >= 0) begin
        ctl_low_at = ctl_cycle;
        ctl_high_at = -1;
      end
    end else if (ctl_low_at >= 0 && ctl_high_at < 0) begin
      ctl_high_at = ctl_cycle;
    end
    if (ctl_low_at >= 0 && ctl_cycle >= ctl_low_at + 2 && (ctl_high_at < 0 || ctl_cycle <= ctl_high_at + 1) &&
        (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
         axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
      fail("AXI output high in the control reset window");

    if (ctl_rst_n === 1'b1 && armed) begin
      if (axi_bvalid === 1'b1 && !axi_wr_pending)
        fail("write response with no write outstanding");
      if (axi_rvalid === 1'b1 && !axi_rd_pending)
        fail("read data with no read outstanding");
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail("unknown value on an AXI ready or valid output");
    end
  end

  // ==========================================================================
  // Resets and flush
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ctl_reset(input int length);
    ctl_drive_point();
    ctl_rst_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    repeat (length) begin
      @(posedge ctl_clk);
      @(negedge clk);
    end
    ctl_rst_n = 1'b1;
    base_reg = '0;
  endtask

  task automatic wait_offers_taken(input int limit = 20000);
    int count = 0;
    while (pair_q.size() > 0 || !offer_done) begin
      @(posedge clk);
      if (++count > limit) begin
        fail($sformatf("quad input stalled with %0d offers left", pair_q.size()));
        $finish;
      end
    end
  endtask

  task automatic wait_offer_done(input int limit = 20000);
    int count = 0;
    while (!offer_done) begin
      @(posedge clk);
      if (++count > limit) begin
        fail("offered quads never taken");
        $finish;
      end
    end
  endtask

  task automatic wait_drain(input int limit = 20000);
    int count = 0;
    while (outstanding > 0 || export_order.size() > 0 || ret_pending.size() > 0 || ret_busy) begin
      @(posedge clk);
      if (++count > limit) begin
        fail($sformatf("%0d quads and %0d notices still due after %0d cycles", outstanding, export_order.size(), limit));
        $finish;
      end
    end
  endtask

  task automatic wait_l2_idle(input int limit = 5000);
    int count = 0;
    while (fill_q.size() > 0 || rsp_busy) begin
      @(posedge clk);
      if (++count > limit) begin
        fail("L2 fills still open");
        return;
      end
    end
  endtask

  // Flush, and wait for STATUS bit 0 to fall. With the input paused the L2
  // is compared and the programmed base becomes the bench's active base.
  task automatic flush(input bit pause = 1'b1, input int limit = 20000);
    logic [31:0] status;
    int          polls = 0;
    if (pause) begin
      quad_pause = 1'b1;
      wait_offer_done();
    end else if (base_reg != active_base) begin
      fail("bench error: flush under traffic with a new base programmed");
    end
    axi_write(REG_CMD, 32'h1);
    flush_first_accept = -1;
    flush_cmd_cycle = longint'(cycle);
    do begin
      axi_read(REG_STATUS, status);

      // A busy flag seen a few cycles after a quad was taken proves that the
      // quad was taken during the flush. The margins cover the command crossing.
      if (status[0] === 1'b1 && flush_first_accept >= 0 && flush_first_accept + 4 <= axi_ar_cycle)
        fail($sformatf("quad accepted at cycle %0d during the flush", flush_first_accept));
      if (++polls > limit / 4) begin
        fail("flush did not finish");
        $finish;
      end
    end while (status[0] !== 1'b0);
    flush_cmd_cycle = -1;
    if (pause) begin
      wait_drain();
      compare_memory();
      touched.delete();
      active_base = base_reg;
      quad_pause = 1'b0;
    end
  endtask

  // Every tile touched in the active base against the golden buffer
  task automatic compare_memory();
    int tiles = 0;
    int bad = 0;
    foreach (touched[tile_addr]) begin
      tiles++;
      for (int pos = 0; pos < 16; pos++) begin
        logic [39:0] quad_addr;
        quad_addr = tile_addr + 40'(16 * pos);
        if (l2_quad(quad_addr) !== gold_read(quad_addr)) begin
          if (bad < 6)
            fail($sformatf("L2 tile %010h position %0d holds %032h, expected %032h",
                           tile_addr, pos, l2_quad(quad_addr), gold_read(quad_addr)));
          bad++;
        end
      end
    end
    $display("compare: %0d tiles checked in L2 after flush, %0d quad words differ", tiles, bad);
  endtask

  // ==========================================================================
  // Quad generation
  // ==========================================================================

  function automatic logic [29:0] tile_in_pipe(int pipe, int index);
    logic [29:0] tile;
    logic [31:0] spread;
    spread = mix32(index);
    tile = {spread[9:0], 18'(index), 2'b00};
    tile[1:0] = 2'(pipe) ^ tile[3:2] ^ tile[5:4];
    return tile;
  endfunction

  function automatic logic [31:0] depth_between(logic [31:0] low, logic [31:0] high);
    return low + xorshift(gen_rng) % (high - low);
  endfunction

  function automatic stim_t make_quad(input logic [29:0] tile, input int pos, input logic [3:0] cov,
                                      input int func, input bit we, input int mode,
                                      input logic [127:0] depth, input bit hold = 1'b0,
                                      input logic [1:0] check = CHECK_NONE);
    stim_t s;
    s = '0;
    s.quad.tile = tile;
    s.quad.pos = 4'(pos);
    s.quad.cov = cov;
    s.quad.func = 3'(func);
    s.quad.we = we;
    s.quad.mode = 2'(mode);
    s.quad.depth = depth;
    s.quad.qid = next_qid;
    next_qid = next_qid + 20'd1;
    s.exported = export_quad(s.quad, export_specials);
    s.live = live_mask(s.quad.qid, live_partial_pct);
    s.hold = hold;
    s.check = check;
    return s;
  endfunction

  // Offers go out two a cycle, lane 0 first
  task automatic offer_quad(input stim_t s);
    pair_t p;
    if (!lane_hold_valid) begin
      lane_hold = s;
      lane_hold_valid = 1'b1;
      return;
    end
    p.valid = 2'b11;
    p.lane0 = lane_hold;
    p.lane1 = s;
    pair_q.push_back(p);
    lane_hold_valid = 1'b0;
  endtask

  // A lone quad goes on lane 1 or lane 0 at random
  task automatic offer_single(input stim_t s, input bit lane1);
    pair_t p;
    offer_end();
    p = '0;
    p.valid = lane1 ? 2'b10 : 2'b01;
    if (lane1)
      p.lane1 = s;
    else
      p.lane0 = s;
    pair_q.push_back(p);
  endtask

  task automatic offer_end();
    pair_t p;
    if (!lane_hold_valid)
      return;
    p = '0;
    p.valid = 2'b01;
    p.lane0 = lane_hold;
    pair_q.push_back(p);
    lane_hold_valid = 1'b0;
  endtask

  task automatic offer_idle(input int count);
    pair_t p;
    offer_end();
    p = '0;
    repeat (count)
      pair_q.push_back(p);
  endtask

  function automatic logic [3:0] random_coverage();
    logic [3:0] cov;
    if (gen_chance(70))
      return 4'hf;
    do cov = 4'(xorshift(gen_rng)); while (cov == 4'd0);
    return cov;
  endfunction

  function automatic logic [127:0] random_depths(logic [31:0] low, logic [31:0] high);
    logic [127:0] word;
    for (int i = 0; i < 4; i++)
      word[32*i +: 32] = depth_between(low, high);
    return word;
  endfunction

  // Depths of a plane, rising by a few steps in x and y
  function automatic logic [127:0] plane_depths(logic [31:0] low, logic [31:0] high);
    logic [31:0] corner;
    logic [31:0] step_x;
    logic [31:0] step_y;
    corner = depth_between(low, high);
    step_x = 32'(gen_range(0, 4096));
    step_y = 32'(gen_range(0, 4096));
    return {corner + step_x + step_y, corner + step_y, corner + step_x, corner};
  endfunction

  function automatic logic [127:0] same_depths(logic [31:0] value);
    return {4{value}};
  endfunction

  // General traffic: mostly less-equal with writes, some exports
  function automatic stim_t random_quad(input logic [29:0] tile, input int export_pct, input bit hold = 1'b0);
    int func;
    int mode;
    int pos;
    int pick;
    pick = gen_range(0, 99);
    func = (pick < 60) ? 3 : (pick < 75) ? 1 : (pick < 82) ? 7 : (pick < 88) ? 6 :
           (pick < 93) ? 2 : (pick < 97) ? 5 : (pick < 99) ? 4 : 0;
    mode = gen_chance(export_pct) ? gen_range(1, 3) : 0;
    pos = gen_range(0, 15);
    return make_quad(tile, pos, random_coverage(), func, gen_chance(85), mode,
                     random_depths(F_0_3, F_0_9), hold);
  endfunction

  // ==========================================================================
  // Checks at the end of a run
  // ==========================================================================

  task automatic check_counters(input string when);
    expect_read(REG_QUADS, accept_since_clear, {when, ", QUADS"});
    expect_read(REG_RET_DROPS, ret_drops_expect, {when, ", RET_DROPS"});
    expect_read(REG_L2_DROPS, l2_drops_expect, {when, ", L2_DROPS"});
  endtask

  task automatic finish_run();
    quad_pause = 1'b0;
    offer_end();
    wait_offers_taken();
    wait_drain();
    flush();
    wait_l2_idle();
    check_counters("end of run");
    if (track.size() != 0)
      fail($sformatf("%0d quads still tracked at the end", track.size()));
    foreach (wb_next[tile_addr])
      if (wb_next[tile_addr] != 0)
        fail($sformatf("write-back of tile %010h stopped at beat %0d", tile_addr, wb_next[tile_addr]));
    $display("summary: %0d quads accepted, %0d notices, %0d pass masks, %0d fills, %0d write-backs, %0d cycles",
             accept_total, notices_total, masks_total, fills_total, writebacks_total, cycle);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    logic [29:0]  tiles [4][WORKING_TILES];
    logic [31:0]  quads_before;
    logic [31:0]  quads_after;
    logic [31:0]  rejects_before;
    logic [31:0]  rejects_after;
    logic [31:0]  reorders_before;
    logic [31:0]  reorders_after;
    int unsigned  accepted_start;
    longint       cycle_start;
    real          quads_per_cycle;
    int           order [4];
    int           swap;
    int           other;
    int           settle = 200;
    int           window = 3000;

    xdr_latency_min = 2;
    xdr_latency_max = 8;
    live_partial_pct = 5;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < WORKING_TILES; k++)
        tiles[p][k] = tile_in_pipe(p, WORKING_TILES * p + k + 1);

    // Warm-up: every tile once, then drained
    for (int k = 0; k < WORKING_TILES; k++)
      for (int p = 0; p < 4; p++)
        offer_quad(make_quad(tiles[p][k], gen_range(0, 15), 4'hf, 7, 1'b0, 0, random_depths(F_0_3, F_0_9)));
    offer_end();
    wait_offers_taken();
    wait_drain();
    wait_l2_idle();

    // Steady stream: each pair of cycles carries one quad for every pipe, and
    // the stream outlasts the window with its counter reads
    for (int c = 0; c < (settle + window + 300) / 2; c++) begin
      order = '{0, 1, 2, 3};
      for (int k = 3; k > 0; k--) begin
        other = gen_range(0, k);
        swap = order[k];
        order[k] = order[other];
        order[other] = swap;
      end
      for (int k = 0; k < 4; k++)
        offer_quad(workload_quad(tiles[order[k]]));
    end

    wait_cycles(settle);
    axi_read(REG_QUADS, quads_before);
    axi_read(REG_REJECTS, rejects_before);
    axi_read(REG_REORDERS, reorders_before);
    @(posedge clk);
    accepted_start = accept_total;
    cycle_start = longint'(cycle);
    wait_cycles(window);
    quads_per_cycle = real'(accept_total - accepted_start) / real'(longint'(cycle) - cycle_start);
    axi_read(REG_QUADS, quads_after);
    axi_read(REG_REJECTS, rejects_after);
    axi_read(REG_REORDERS, reorders_after);
    if (pair_q.size() == 0)
      fail("workload stream ran dry inside the window");

    $display("FIGURE quads_per_cycle %0.4f", quads_per_cycle);
    $display("FIGURE reorder_share %0.4f", real'(reorders_after - reorders_before) / real'(quads_after - quads_before));
    $display("FIGURE early_reject_share %0.4f", real'(rejects_after - rejects_before) / real'(quads_after - quads_before));
  endtask

  // The first two tiles of each pipe are drawn by a shader that exports depth
  // and take 16% of the quads, three in four of them export quads. The other
  // tiles see plain quads, front to back, so that a pending tile never holds up
  // their traffic.
  function automatic stim_t workload_quad(input logic [29:0] tiles [WORKING_TILES]);
    if (gen_range(0, 199) < 32)
      return make_quad(tiles[gen_range(0, 1)], gen_range(0, 15), random_coverage(), 3, 1'b1,
                       gen_chance(75) ? 1 : 0, plane_depths(F_0_25, F_0_5));
    return make_quad(tiles[gen_range(2, WORKING_TILES - 1)], gen_range(0, 15), random_coverage(),
                     gen_chance(80) ? 3 : 1, gen_chance(90), 0, plane_depths(F_0_3, F_0_9));
  endfunction

  // ==========================================================================
  // Run: notice latency
  // ==========================================================================

  // Uncontended, the notice leaves 6 cycles after its quad
  task automatic run_latency();
    stim_t s;
    xdr_latency_min = 1;
    xdr_latency_max = 3;
    latency_limit = 6;
    for (int k = 0; k < 24; k++) begin
      s = make_quad(tile_in_pipe(k % 4, (k / 8) + 1), gen_range(0, 15), random_coverage(), 7, 1'b1,
                    1 + k % 3, random_depths(F_0_3, F_0_9));
      offer_single(s, k[0]);
      offer_idle(40);
    end
    wait_offers_taken();
    wait_drain();
    latency_limit = 0;
    $display("FIGURE notice_latency_cycles %0d", notice_latency_max);
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  localparam string CASE_DIR = "tests/cases/";

  string case_names [10] = '{
    "cex_bound_widen_during_fill", "cex_commit_overtakes_direct", "cex_count_updates_one_cycle",
    "cex_direct_overtakes_pending", "cex_fill_overtakes_writeback", "cex_forward_back_to_back",
    "cex_rob_full_stalled_pipe", "cex_stale_tag_return", "cex_victim_candidate_increment",
    "cex_victim_in_flight"
  };

  typedef struct packed {
    logic [29:0] tile;
    logic [3:0]  pos;
    logic [31:0] value;
  } stated_word_t;

  logic [31:0]  stated_l2_value;
  string        stated_masks;
  stated_word_t stated_words [$];
  int           stated_ret_drops;

  task automatic state_word(input logic [29:0] tile, input int pos, input logic [31:0] value);
    stated_word_t w;
    w.tile = tile;
    w.pos = 4'(pos);
    w.value = value;
    stated_words.push_back(w);
  endtask

  // Outcomes as the case headers state them. The masks hold one digit for
  // every quad, or one digit for all of them.
  task automatic stated_outcome(input string name);
    logic [29:0] tile;
    stated_l2_value = F_1_0;
    stated_masks = "";
    stated_words.delete();
    stated_ret_drops = -1;
    case (name)
      "cex_bound_widen_during_fill": begin
        stated_masks = "f";
        state_word(30'h000, 0, 32'h3e23_d70a);
      end
      "cex_commit_overtakes_direct": begin
        stated_masks = "f";
        state_word(30'h000, 0, 32'h3f40_0000);
      end
      "cex_count_updates_one_cycle": begin
        stated_masks = {"f0f0f0f0f0f0f0f0f0f0f0f0f0f0f0f0", "fffffffffffffffffff"};
        state_word(30'h000, 0, 32'h3e00_0000);
      end
      "cex_direct_overtakes_pending": begin
        stated_masks = "f";
        state_word(30'h000, 0, 32'h3e80_0000);
        state_word(30'h000, 1, 32'h3e80_0000);
      end
      "cex_fill_overtakes_writeback": begin
        stated_masks = "f";
        for (int k = 0; k < 17; k++)
          state_word(30'(k * 'h40), 0, k[0] ? F_1_0 : 32'h3e80_0000);
      end
      "cex_forward_back_to_back": begin
        stated_masks = "f0fff0f0fff0";
        state_word(30'h000, 0, 32'h3d4c_cccd);
      end
      "cex_rob_full_stalled_pipe": begin
        stated_masks = "f";
        for (int pos = 0; pos < 16; pos++) begin
          state_word(30'h001, pos, 32'h3f00_0000);
          state_word(30'h041, pos, 32'h3e00_0000);
        end
        for (int k = 0; k < 16; k++)
          state_word(30'(k * 'h40), 0, 32'h3e80_0000);
        state_word(30'h400, 0, 32'h3f40_0000);
      end
      "cex_stale_tag_return": begin
        stated_masks = "f";
        stated_ret_drops = 1;
        state_word(30'h000, 0, 32'h3e80_0000);
        state_word(30'h000, 1, 32'h3f40_0000);
      end
      "cex_victim_candidate_increment": begin
        // Tiles that a hit rewrites are left to the equality tests at its end
        stated_masks = "f";
        for (int k = 0; k < 40; k++) begin
          tile = 30'(k * 'h40);
          if (!(tile inside {30'h040, 30'h100, 30'h1c0, 30'h280, 30'h340, 30'h400, 30'h480, 30'h500,
                             30'h580, 30'h600, 30'h680, 30'h700}))
            state_word(tile, 0, (k < 16) ? 32'h3f00_0000 : 32'h3f33_3333);
        end
      end
      "cex_victim_in_flight": begin
        stated_masks = "f";
        for (int k = 0; k < 16; k++)
          state_word(30'(k * 'h40), 0, 32'h3e80_0000);
        state_word(30'h400, 0, 32'h3f00_0000);
        state_word(30'h440, 0, 32'h3f00_0000);
      end
      default:
        fail($sformatf("no stated outcome for case %s", name));
    endcase
  endtask

  function automatic string strip_comment(string line);
    for (int i = 0; i + 1 < line.len(); i++)
      if (line[i] == "/" && line[i + 1] == "/")
        return (i == 0) ? "" : line.substr(0, i - 1);
    return line;
  endfunction

  // Fields of a line, or -1 for a character that is neither a hex digit nor a space
  function automatic int count_fields(string line);
    int  count;
    bit  inside_field;
    byte c;
    count = 0;
    inside_field = 1'b0;
    for (int i = 0; i < line.len(); i++) begin
      c = line[i];
      if (c inside {" ", "\t", "\r", "\n"}) begin
        inside_field = 1'b0;
      end else if (c inside {["0":"9"], ["a":"f"], ["A":"F"]}) begin
        if (!inside_field)
          count++;
        inside_field = 1'b1;
      end else begin
        return -1;
      end
    end
    return count;
  endfunction

  // Quad ids count the case's lines from 0
  task automatic read_case(input string path);
    int          fd;
    int          count;
    int          number;
    int          delay;
    int          stale;
    string       line;
    string       text;
    logic [31:0] field [16];
    stim_t       s;

    case_quads.delete();
    case_lanes.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      return;
    end
    number = 0;
    while ($fgets(line, fd) > 0) begin
      number++;
      text = strip_comment(line);
      count = count_fields(text);
      if (count == 0)
        continue;

      // Some simulators return -1 from $sscanf when a line ends before its
      // format, so the fields are counted above instead
      delay = -1;
      stale = -1;
      void'($sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %d %d",
                      field[0], field[1], field[2], field[3], field[4], field[5], field[6], field[7],
                      field[8], field[9], field[10], field[11], field[12], field[13], field[14], field[15],
                      delay, stale));
      if (!(count inside {11, 17, 18}) || (field[6] == 32'd0) != (count == 11) ||
          field[0] > 32'd1 || field[1][31:30] != 2'b00 || field[2] > 32'hf || field[3] > 32'hf ||
          field[4] > 32'd7 || field[5] > 32'd1 || field[6] > 32'd3 ||
          count > 11 && (field[11] > 32'hf || delay < 0 || delay > 65535) ||
          count == 18 && (stale < 0 || stale > 65535)) begin
        fail($sformatf("%s line %0d is no quad of the case format", path, number));
        continue;
      end

      s = '0;
      s.quad.tile = field[1][29:0];
      s.quad.pos = field[2][3:0];
      s.quad.cov = field[3][3:0];
      s.quad.func = field[4][2:0];
      s.quad.we = field[5][0];
      s.quad.mode = field[6][1:0];
      s.quad.depth = {field[10], field[9], field[8], field[7]};
      s.quad.qid = 20'(case_quads.size());
      if (count > 11) begin
        s.live = field[11][3:0];
        s.exported = {field[15], field[14], field[13], field[12]};
        s.fixed_return = 1'b1;
        s.return_delay = 16'(delay);
        s.stale_return = count == 18;
        s.stale_delay = 16'(stale);
      end
      case_quads.push_back(s);
      case_lanes.push_back(field[0][0]);
    end
    $fclose(fd);
  endtask

  // A lane 1 quad right after a lane 0 quad shares its cycle
  task automatic offer_case();
    pair_t p;
    p = '0;
    foreach (case_quads[i]) begin
      if (case_lanes[i]) begin
        p.valid[1] = 1'b1;
        p.lane1 = case_quads[i];
        pair_q.push_back(p);
        p = '0;
      end else begin
        if (p.valid[0])
          pair_q.push_back(p);
        p = '0;
        p.valid = 2'b01;
        p.lane0 = case_quads[i];
      end
    end
    if (p.valid != 2'b00)
      pair_q.push_back(p);
  endtask

  task automatic check_case(input string name);
    logic [39:0]  quad_addr;
    logic [3:0]   stated;
    int           digit;
    stated_word_t w;

    if (stated_masks.len() != 1 && stated_masks.len() != case_quads.size()) begin
      fail($sformatf("case %s: %0d stated masks for %0d quads", name, stated_masks.len(), case_quads.size()));
      return;
    end
    foreach (case_quads[i]) begin
      digit = (stated_masks.len() == 1) ? 0 : i;
      stated = 4'(stated_masks.substr(digit, digit).atohex());
      if (!replay_seen.exists(20'(i)))
        fail($sformatf("case %s: no pass mask for quad %0d", name, i));
      else if (replay_seen[20'(i)] != stated)
        fail($sformatf("case %s: quad %0d passed %h, the header states %h", name, i, replay_seen[20'(i)], stated));
    end

    foreach (stated_words[i]) begin
      w = stated_words[i];
      quad_addr = tile_address(w.tile) + {32'd0, w.pos, 4'h0};
      if (gold_read(quad_addr) !== {4{w.value}})
        fail($sformatf("case %s: golden model ends tile %08h position %0d at %032h, the header states %08h",
                       name, w.tile, w.pos, gold_read(quad_addr), w.value));
      if (l2_quad(quad_addr) !== {4{w.value}})
        fail($sformatf("case %s: tile %08h position %0d ends at %032h, the header states %08h",
                       name, w.tile, w.pos, l2_quad(quad_addr), w.value));
    end
    if (stated_ret_drops >= 0)
      expect_read(REG_RET_DROPS, stated_ret_drops, {"case ", name, ", stated RET_DROPS"});
  endtask

  // Each case starts from a core reset, because the headers count slots, the
  // round-robin pointer and tags from there, and ends with a flush
  task automatic replay_case(input string name, input int l2_low, input int l2_high);
    logic [39:0] tile_addr;
    longint      cycle_start;

    stated_outcome(name);
    read_case({CASE_DIR, name, ".txt"});
    if (case_quads.size() == 0) begin
      fail($sformatf("case %s holds no quads", name));
      return;
    end
    core_reset(8);

    // L2 contents
    foreach (case_quads[i]) begin
      tile_addr = tile_address(case_quads[i].quad.tile);
      l2_start_value[tile_addr] = stated_l2_value;
      for (int k = 0; k < 8; k++)
        l2_mem.delete(tile_addr + 40'(32 * k));
    end

    l2_latency_min = l2_low;
    l2_latency_max = l2_high;
    cycle_start = longint'(cycle);
    replay_seen.delete();
    replay_active = 1'b1;
    offer_case();
    wait_offers_taken();
    wait_drain();
    flush();
    replay_active = 1'b0;
    check_counters({"case ", name});
    check_case(name);
    $display("case %s: %0d quads, L2 latency %0d to %0d, %0d cycles, %0d stale returns",
             name, case_quads.size(), l2_low, l2_high, longint'(cycle) - cycle_start, ret_drops_expect);
  endtask

  // Every case with fills that land while its quads still arrive, and again
  // with slower fills
  task automatic replay_cases();
    axi_write(REG_CTRL, 32'h1);
    foreach (case_names[i]) begin
      replay_case(case_names[i], 2, 6);
      replay_case(case_names[i], 12, 30);
    end
  endtask

  // ==========================================================================
  // Run: order storm
  // ==========================================================================

  task automatic run_order_storm();
    logic [29:0] tile_a;
    logic [29:0] tile_b;
    logic [29:0] tile_c;
    logic [29:0] tile;
    int          positions [4] = '{0, 1, 4, 5};
    int          func;
    int          mode;
    bit          storm_done;

    replay_cases();

    tile_a = tile_in_pipe(2, 3);
    tile_b = tile_in_pipe(2, 9);
    tile_c = tile_in_pipe(3, 4);
    l2_latency_min = 40;
    l2_latency_max = 90;
    xdr_latency_min = 0;
    xdr_latency_max = 4;

    for (int round = 0; round < 3; round++) begin
      // Direct quads wait for the fill while the first export returns at once
      for (int k = 0; k < 6; k++)
        offer_quad(make_quad(tile_a, positions[k % 4], 4'hf, 3, 1'b1, 0, random_depths(F_0_3, F_0_9)));
      offer_quad(make_quad(tile_a, 0, 4'hf, 7, 1'b1, 2, random_depths(F_0_3, F_0_9)));
      offer_quad(make_quad(tile_a, 1, 4'hf, 3, 1'b1, 1, random_depths(F_0_25, F_0_5)));

      // Mixed storm on two tiles of one pipe
      for (int k = 0; k < 360; k++) begin
        tile = gen_chance(70) ? tile_a : gen_chance(80) ? tile_b : tile_c;
        func = gen_chance(50) ? 3 : gen_chance(50) ? 7 : gen_range(1, 6);
        mode = gen_chance(35) ? gen_range(1, 3) : 0;
        offer_quad(make_quad(tile, positions[gen_range(0, 3)], random_coverage(), func, gen_chance(85), mode,
                             random_depths(F_0_25, F_0_9)));
        if (gen_chance(10))
          offer_idle(gen_range(1, 6));
      end
      offer_end();

      // Shader returns come in bursts
      storm_done = 1'b0;
      fork
        begin
          wait_offers_taken();
          storm_done = 1'b1;
        end
        begin
          while (!storm_done) begin
            shader_pause = 1'b1;
            wait_cycles(gen_range(20, 60));
            shader_pause = 1'b0;
            wait_cycles(gen_range(5, 15));
          end
        end
      join
      shader_pause = 1'b0;
      wait_drain();
      flush();
    end
  endtask

  // ==========================================================================
  // Run: functions and export modes
  // ==========================================================================

  logic [31:0] specials [18] = '{
    F_POS_ZERO, F_NEG_ZERO, F_POS_INF, F_NEG_INF, F_QNAN, F_SNAN, F_NEG_NAN, F_DENORM, F_DENORM_H,
    F_NDENORM, F_NORM_MIN, F_MAX, F_NEG_MAX, F_0_5, F_1_0, F_NEG_1_0, F_0_75, F_0_25
  };

  // Compare vectors from the reference model: source, stored, function, expected pass
  logic [71:0] vectors [4096];

  task automatic run_functions();
    logic [29:0]  tile;
    logic [127:0] stored;
    logic [127:0] source;
    logic [31:0]  rejects_before;
    logic [31:0]  rejects_after;
    string        vector_file;
    int           count;
    int           slot;
    int           must_reject;
    int           pos;

    export_specials = 1'b1;
    live_partial_pct = 0;

    // Cross product of special values, four cases a quad
    slot = 0;
    for (int func = 0; func < 8; func++) begin
      for (int mode = 0; mode < 4; mode++) begin
        for (int a = 0; a < 18; a++) begin
          for (int b = 0; b < 18; b += 4) begin
            tile = tile_in_pipe(slot % 4, 40 + (slot / 4) % 16);
            for (int i = 0; i < 4; i++) begin
              stored[32*i +: 32] = specials[a];
              source[32*i +: 32] = specials[(b + i) % 18];
              if (mode == 1 || mode == 2)
                if (d32_is_nan(source[32*i +: 32]))
                  source[32*i +: 32] = F_0_5;
            end
            pos = gen_range(0, 15);
            offer_quad(make_quad(tile, pos, 4'hf, 7, 1'b1, 0, stored));
            offer_quad(make_quad(tile, pos, 4'hf, func, gen_chance(50), mode, source));
            slot++;
          end
        end
      end
    end
    offer_end();
    wait_offers_taken();
    wait_drain();

    // Vectors of the reference model, each case checked here and through the design
    if ($value$plusargs("vectors=%s", vector_file)) begin
      foreach (vectors[i])
        vectors[i] = {72{1'b1}};
      $readmemh(vector_file, vectors);
      count = 0;
      foreach (vectors[i]) begin
        if (vectors[i][3:0] > 4'd1)
          break;
        if (d32_pass(vectors[i][6:4], vectors[i][71:40], vectors[i][39:8]) != vectors[i][0])
          fail($sformatf("vector %0d: bench compare of %08h against %08h by function %0d gives %b, model %b",
                         i, vectors[i][71:40], vectors[i][39:8], vectors[i][6:4],
                         !vectors[i][0], vectors[i][0]));
        tile = tile_in_pipe(i % 4, 60 + (i / 4) % 8);
        offer_quad(make_quad(tile, i % 16, 4'b0001, 7, 1'b1, 0, {96'd0, vectors[i][39:8]}));
        offer_quad(make_quad(tile, i % 16, 4'b0001, int'(vectors[i][6:4]), 1'b0, 0, {96'd0, vectors[i][71:40]}));
        count++;
      end
      $display("vectors: %0d cases read from %s", count, vector_file);
      if (count == 0)
        fail($sformatf("no compare vectors in %s", vector_file));
      offer_end();
      wait_offers_taken();
      wait_drain();
    end

    // Early rejects that the bound proves once the fill is in, with every L2 value in [0.5, 0.75)
    export_specials = 1'b0;
    for (int p = 0; p < 4; p++)
      offer_quad(make_quad(tile_in_pipe(p, 80), 0, 4'hf, 7, 1'b0, 0, same_depths(F_0_5)));
    offer_end();
    wait_offers_taken();
    wait_drain();
    wait_l2_idle();
    wait_cycles(20);
    axi_read(REG_REJECTS, rejects_before);
    must_reject = 0;
    for (int p = 0; p < 4; p++) begin
      tile = tile_in_pipe(p, 80);
      for (int mode = 0; mode < 4; mode++)
        offer_quad(make_quad(tile, mode, 4'hf, 0, 1'b0, mode, same_depths(F_0_5), 1'b0, CHECK_REJECT));
      offer_quad(make_quad(tile, 4, 4'hf, 1, 1'b0, 1, same_depths(F_0_75), 1'b0, CHECK_REJECT));
      offer_quad(make_quad(tile, 5, 4'hf, 3, 1'b0, 1, same_depths(F_0_9), 1'b0, CHECK_REJECT));
      offer_quad(make_quad(tile, 6, 4'hf, 4, 1'b0, 2, same_depths(F_0_5), 1'b0, CHECK_REJECT));
      offer_quad(make_quad(tile, 7, 4'hf, 6, 1'b0, 2, same_depths(F_0_25), 1'b0, CHECK_REJECT));
      offer_quad(make_quad(tile, 8, 4'hf, 2, 1'b0, 1, same_depths(F_0_75), 1'b0, CHECK_REJECT));
      offer_quad(make_quad(tile, 9, 4'hf, 2, 1'b0, 2, same_depths(F_0_25), 1'b0, CHECK_REJECT));
      offer_quad(make_quad(tile, 10, 4'hf, 1, 1'b0, 0, same_depths(F_0_9), 1'b0, CHECK_REJECT));
      offer_quad(make_quad(tile, 11, 4'hf, 6, 1'b0, 0, same_depths(F_0_25), 1'b0, CHECK_REJECT));
      offer_quad(make_quad(tile, 12, 4'hf, 3, 1'b0, 0, same_depths(F_QNAN), 1'b0, CHECK_REJECT));
      offer_quad(make_quad(tile, 13, 4'hf, 2, 1'b0, 0, same_depths(F_NEG_NAN), 1'b0, CHECK_REJECT));
      must_reject += 14;
    end
    offer_end();
    wait_offers_taken();
    wait_drain();
    wait_cycles(10);
    axi_read(REG_REJECTS, rejects_after);
    if (rejects_after - rejects_before != must_reject)
      fail($sformatf("REJECTS rose by %0d over %0d quads that the bound must reject",
                     rejects_after - rejects_before, must_reject));
  endtask

  // ==========================================================================
  // Run: tile bounds
  // ==========================================================================

  // Writers by function and export mode. The function gives the side that a
  // writer widens, and the export mode gives the value.
  localparam int WRITERS = 13;
  localparam int WRITER_FUNC [WRITERS] = '{1, 3, 5, 7, 4, 6, 2, 0, 3, 3, 6, 6, 7};
  localparam int WRITER_MODE [WRITERS] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 2, 1, 2, 3};

  // Four distinct depths within a few thousand steps of a value, largest first
  function automatic logic [127:0] close_depths(logic [31:0] value);
    logic [127:0] word;
    int           offset;
    offset = 0;
    for (int i = 0; i < 4; i++) begin
      word[32*i +: 32] = d32_step(value, -offset);
      offset += gen_range(1, 60000);
    end
    return word;
  endfunction

  localparam int RANK_ORDERS [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};

  // Four depths whose keys share bytes 3 and 2, so byte 1 decides every
  // compare of the quad range, with the lowest or highest on a chosen pixel.
  // The extreme gets byte 0 all ones, so a select bit stuck at 0 moves the edge.
  function automatic logic [127:0] ranked_depths(logic [31:0] base, int extreme, bit highest);
    logic [127:0] word;
    int           order;
    int           other;
    int           rank;
    order = gen_range(0, 5);
    other = 0;
    for (int i = 0; i < 4; i++) begin
      if (i == extreme) begin
        rank = highest ? 3 : 0;
        word[32*i +: 32] = base + 32'(rank * 'h400) + 32'h0ff;
      end else begin
        rank = RANK_ORDERS[order][other] + (highest ? 0 : 1);
        other++;
        word[32*i +: 32] = base + 32'(rank * 'h400) + 32'(gen_range(0, 255));
      end
    end
    return word;
  endfunction

  localparam int PAIR_EXTREME [12] = '{0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 3};
  localparam int PAIR_RUNNER  [12] = '{1, 2, 3, 0, 2, 3, 0, 1, 3, 0, 1, 2};

  // Four depths with the extreme and the runner-up in one block of 256
  // steps, so that only byte 0 of their keys tells them apart. The other two
  // lie whole blocks away.
  function automatic logic [127:0] paired_depths(logic [31:0] base, int extreme, int runner, bit highest);
    logic [127:0] word;
    logic [7:0]   near;
    logic [7:0]   far;
    near = 8'(gen_range(16, 127));
    far = near + 8'(gen_range(1, 128));
    for (int i = 0; i < 4; i++) begin
      if (i == extreme)
        word[32*i +: 32] = base + (highest ? 32'h0c00 + 32'(far) : 32'(near));
      else if (i == runner)
        word[32*i +: 32] = base + (highest ? 32'h0c00 + 32'(near) : 32'(far));
      else
        word[32*i +: 32] = base + 32'(gen_range(highest ? 0 : 1, highest ? 2 : 3) * 'h400) + 32'(gen_range(0, 255));
    end
    return word;
  endfunction

  // Bound edges with the extreme of a writer on each pixel in turn. Each
  // tile gets one writer per side, and probes on and just inside each edge
  // whose notice masks the early-test rules fully determine. The last three
  // tiles of each pipe put the runner-up beside the extreme in byte 0.
  task automatic bound_edges();
    logic [29:0]  tile;
    logic [39:0]  tile_addr;
    logic [127:0] word;
    logic [127:0] low_depths;
    logic [127:0] high_depths;
    logic [31:0]  value;
    logic [31:0]  bound_min;
    logic [31:0]  bound_max;
    logic [31:0]  rejects_before;
    logic [31:0]  rejects_after;
    int           must_reject;
    int           extreme;
    int           pair;

    // Fresh tiles, one per pixel position and three byte 0 pairs in every pipe
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 7; k++)
        offer_quad(make_quad(tile_in_pipe(p, 90 + k), 0, 4'hf, 7, 1'b0, 0, same_depths(F_0_5)));
    offer_end();
    wait_offers_taken();
    wait_drain();
    wait_l2_idle();
    wait_cycles(20);
    axi_read(REG_REJECTS, rejects_before);

    must_reject = 0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 7; k++) begin
        tile = tile_in_pipe(p, 90 + k);
        tile_addr = tile_address(tile);

        // Bound of the filled data
        bound_min = F_POS_INF;
        bound_max = F_NEG_INF;
        for (int pos = 0; pos < 16; pos++) begin
          word = l2_quad(tile_addr + {32'd0, 4'(pos), 4'h0});
          for (int i = 0; i < 4; i++) begin
            value = word[32*i +: 32];
            if (d32_key(value) < d32_key(bound_min))
              bound_min = value;
            if (d32_key(value) > d32_key(bound_max))
              bound_max = value;
          end
        end

        // Less-equal writer below the data, greater-equal writer above it
        if (k < 4) begin
          extreme = k;
          low_depths = ranked_depths(32'h3ec0_0000, k, 1'b0);
          high_depths = ranked_depths(32'h3f60_0000, k, 1'b1);
        end else begin
          pair = 3 * p + k - 4;
          extreme = PAIR_EXTREME[pair];
          low_depths = paired_depths(32'h3ec0_0000, extreme, PAIR_RUNNER[pair], 1'b0);
          high_depths = paired_depths(32'h3f60_0000, extreme, PAIR_RUNNER[pair], 1'b1);
        end
        offer_quad(make_quad(tile, 1, 4'hf, 3, 1'b1, 0, low_depths));
        offer_quad(make_quad(tile, 2, 4'hf, 6, 1'b1, 0, high_depths));
        for (int i = 0; i < 4; i++) begin
          if (d32_key(low_depths[32*i +: 32]) < d32_key(bound_min))
            bound_min = low_depths[32*i +: 32];
          if (d32_key(high_depths[32*i +: 32]) > d32_key(bound_max))
            bound_max = high_depths[32*i +: 32];
        end
        if (bound_min != low_depths[32*extreme +: 32] || bound_max != high_depths[32*extreme +: 32])
          fail($sformatf("bench error: writer extremes of tile %0h do not set its bound", tile));

        // Greater with a less-equal export is rejected when z <= minimum,
        // less with a greater-equal export when z >= maximum
        offer_quad(make_quad(tile, 3, 4'hf, 4, 1'b0, 2, same_depths(bound_min), 1'b0, CHECK_REJECT));
        offer_quad(make_quad(tile, 4, 4'hf, 4, 1'b0, 2, same_depths(d32_step(bound_min, 1)), 1'b0, CHECK_NO_REJECT));
        offer_quad(make_quad(tile, 5, 4'hf, 1, 1'b0, 1, same_depths(bound_max), 1'b0, CHECK_REJECT));
        offer_quad(make_quad(tile, 6, 4'hf, 1, 1'b0, 1, same_depths(d32_step(bound_max, -1)), 1'b0, CHECK_NO_REJECT));
        must_reject += 2;
      end
    end
    offer_end();
    wait_offers_taken();
    wait_drain();
    wait_cycles(10);
    axi_read(REG_REJECTS, rejects_after);
    if (rejects_after - rejects_before != must_reject)
      fail($sformatf("REJECTS rose by %0d over the bound edge probes, expected %0d",
                     rejects_after - rejects_before, must_reject));
  endtask

  // Tiles whose L2 data holds the minimum beside a negative NaN and the
  // maximum beside a positive NaN, on every ordered pair of pixels. NaN keys
  // sort below and above every number, so the fill's range must leave them
  // out to end exactly at 0.375 and 0.875.
  task automatic fill_ranges();
    logic [29:0]  tile;
    logic [39:0]  tile_addr;
    logic [127:0] low_quad;
    logic [127:0] high_quad;
    logic [31:0]  rejects_before;
    logic [31:0]  rejects_after;
    logic [31:0]  bound_min;
    logic [31:0]  bound_max;
    int           must_reject;

    bound_min = 32'h3ec0_0000;
    bound_max = 32'h3f60_0000;
    for (int pair = 0; pair < 12; pair++) begin
      tile = tile_in_pipe(pair % 4, 120 + pair / 4);
      tile_addr = tile_address(tile);
      low_quad = same_depths(32'h3f20_0000);
      high_quad = same_depths(32'h3f20_0000);
      low_quad[32*PAIR_EXTREME[pair] +: 32] = bound_min;
      low_quad[32*PAIR_RUNNER[pair] +: 32] = F_NEG_NAN;
      high_quad[32*PAIR_EXTREME[pair] +: 32] = bound_max;
      high_quad[32*PAIR_RUNNER[pair] +: 32] = F_QNAN;

      // Position 5 in beat 2 and position 10 in beat 5, the rest at 0.625
      l2_start_value[tile_addr] = 32'h3f20_0000;
      l2_mem[tile_addr + 40'd64] = {high_quad, same_depths(32'h3f20_0000)};
      l2_mem[tile_addr + 40'd160] = {same_depths(32'h3f20_0000), low_quad};
      offer_quad(make_quad(tile, 0, 4'hf, 7, 1'b0, 0, same_depths(F_0_5)));
    end
    offer_end();
    wait_offers_taken();
    wait_drain();
    wait_l2_idle();
    wait_cycles(20);
    axi_read(REG_REJECTS, rejects_before);

    must_reject = 0;
    for (int pair = 0; pair < 12; pair++) begin
      tile = tile_in_pipe(pair % 4, 120 + pair / 4);
      offer_quad(make_quad(tile, 10, 4'hf, 4, 1'b0, 2, same_depths(bound_min), 1'b0, CHECK_REJECT));
      offer_quad(make_quad(tile, 10, 4'hf, 4, 1'b0, 2, same_depths(d32_step(bound_min, 1)), 1'b0, CHECK_NO_REJECT));
      offer_quad(make_quad(tile, 5, 4'hf, 1, 1'b0, 1, same_depths(bound_max), 1'b0, CHECK_REJECT));
      offer_quad(make_quad(tile, 5, 4'hf, 1, 1'b0, 1, same_depths(d32_step(bound_max, -1)), 1'b0, CHECK_NO_REJECT));
      must_reject += 2;
    end
    offer_end();
    wait_offers_taken();
    wait_drain();
    wait_cycles(10);
    axi_read(REG_REJECTS, rejects_after);
    if (rejects_after - rejects_before != must_reject)
      fail($sformatf("REJECTS rose by %0d over the fill range probes, expected %0d",
                     rejects_after - rejects_before, must_reject));
  endtask

  task automatic run_bounds();
    stim_t        writer [4][WRITERS];
    logic [29:0]  tile;
    logic [127:0] depth;
    logic [127:0] low;
    logic [127:0] high;
    logic [3:0]   cov;
    logic [31:0]  z;
    bit           widens_low;
    bit           widens_high;
    int           pos;
    int           low_pixel;
    int           high_pixel;
    int           spare;
    int           filler;

    live_partial_pct = 0;
    bound_edges();
    flush();
    fill_ranges();
    flush();

    // Fresh tiles, filled with data in [0.5, 0.75) and then left alone
    for (int w = 0; w < WRITERS; w++)
      for (int p = 0; p < 4; p++)
        offer_quad(make_quad(tile_in_pipe(p, 100 + w), 0, 4'hf, 7, 1'b0, 0, same_depths(F_0_5)));
    offer_end();
    wait_offers_taken();
    wait_drain();
    wait_l2_idle();
    wait_cycles(20);

    // One writer a tile, its extreme on a rotating pixel and a more extreme
    // value on the one pixel that it does not cover
    for (int w = 0; w < WRITERS; w++) begin
      for (int p = 0; p < 4; p++) begin
        low_pixel = (w + p) % 4;
        high_pixel = (w + p + 1) % 4;
        spare = (w + p + 2) % 4;
        low = close_depths(depth_between(F_0_3, 32'h3ecc_cccd));
        high = close_depths(depth_between(32'h3f4c_cccd, F_0_9));
        widens_low = WRITER_FUNC[w] inside {1, 3, 5, 7};
        widens_high = WRITER_FUNC[w] inside {4, 5, 6, 7};
        filler = 0;
        for (int i = 0; i < 4; i++) begin
          if (i == spare) begin
            depth[32*i +: 32] = (widens_high && !widens_low) ? d32_step(high[31:0], 70000) : d32_step(low[127:96], -70000);
          end else if (widens_low && i == low_pixel) begin
            depth[32*i +: 32] = low[127:96];
          end else if (widens_high && i == high_pixel) begin
            depth[32*i +: 32] = high[31:0];
          end else begin
            depth[32*i +: 32] = (widens_high && !widens_low) ? high[32*(1 + filler) +: 32] : low[32*(2 - filler) +: 32];
            filler++;
          end
        end
        cov = 4'hf & ~(4'b0001 << spare);
        writer[p][w] = make_quad(tile_in_pipe(p, 100 + w), gen_range(1, 15), cov, WRITER_FUNC[w], 1'b1,
                                 WRITER_MODE[w], depth);
        offer_quad(writer[p][w]);
      end
    end

    // Probes at the edge of each bound: just inside must not be rejected,
    // and on the edge with a bounded export must be
    for (int w = 0; w < WRITERS; w++) begin
      for (int p = 0; p < 4; p++) begin
        tile = writer[p][w].quad.tile;
        pos = writer[p][w].quad.pos;
        low_pixel = (w + p) % 4;
        high_pixel = (w + p + 1) % 4;
        widens_low = WRITER_FUNC[w] inside {1, 3, 5, 7};
        widens_high = WRITER_FUNC[w] inside {4, 5, 6, 7};

        if (!widens_low) begin
          offer_quad(make_quad(tile, pos, 4'hf, 4, 1'b0, 2, same_depths(32'h3ee6_6666), 1'b0, CHECK_REJECT));
        end else if (WRITER_MODE[w] < 2) begin
          z = writer[p][w].quad.depth[32*low_pixel +: 32];
          offer_quad(make_quad(tile, pos, 4'hf, 4, 1'b0, 0, same_depths(d32_step(z, 1))));
          offer_quad(make_quad(tile, pos, 4'hf, 4, 1'b0, 2, same_depths(z), 1'b0, CHECK_REJECT));
        end else begin
          z = writer[p][w].exported[32*low_pixel +: 32];
          offer_quad(make_quad(tile, pos, 4'hf, 4, 1'b0, 0, same_depths(d32_step(z, 1))));
        end

        if (!widens_high) begin
          offer_quad(make_quad(tile, pos, 4'hf, 1, 1'b0, 1, same_depths(32'h3f4c_cccd), 1'b0, CHECK_REJECT));
        end else if (WRITER_MODE[w] == 0 || WRITER_MODE[w] == 2) begin
          z = writer[p][w].quad.depth[32*high_pixel +: 32];
          offer_quad(make_quad(tile, pos, 4'hf, 1, 1'b0, 0, same_depths(d32_step(z, -1))));
          offer_quad(make_quad(tile, pos, 4'hf, 1, 1'b0, 1, same_depths(z), 1'b0, CHECK_REJECT));
        end else begin
          z = writer[p][w].exported[32*high_pixel +: 32];
          offer_quad(make_quad(tile, pos, 4'hf, 1, 1'b0, 0, same_depths(d32_step(z, -1))));
        end
      end
    end
    offer_end();
    wait_offers_taken();
    wait_drain();
  endtask

  // ==========================================================================
  // Run: thrash
  // ==========================================================================

  bit thrash_flush_done = 1'b0;

  task automatic run_thrash();
    logic [29:0] tile;
    int          burst;

    l2_latency_min = 20;
    l2_latency_max = 120;
    l2_beat_pct = 70;
    xdr_latency_min = 4;
    xdr_latency_max = 30;
    for (int k = 0; k < 900; k++) begin
      tile = tile_in_pipe(gen_range(0, 3), gen_range(1, 3 * TILES));
      burst = gen_range(1, 4);
      for (int b = 0; b < burst; b++)
        offer_quad(random_quad(tile, 10));
    end
    offer_end();

    // One flush lands in the middle of the stream
    fork
      begin
        wait_cycles(500);
        flush(1'b0);
        thrash_flush_done = 1'b1;
      end
    join_none
    wait_offers_taken(60000);
    wait_drain();
    while (!thrash_flush_done)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Run: full reorder buffer
  // ==========================================================================

  // Waits until no quad has been taken for 150 cycles with every fill answered
  task automatic wait_input_stopped(input string what);
    int unsigned accepted_mark;
    int          steady;
    longint      limit;
    steady = 0;
    accepted_mark = accept_total;
    limit = longint'(cycle) + 6000;
    while (steady < 150) begin
      @(posedge clk);
      if (accept_total == accepted_mark && fill_q.size() == 0 && l2_req_valid !== 1'b1) begin
        steady++;
      end else begin
        steady = 0;
        accepted_mark = accept_total;
      end
      if (longint'(cycle) > limit) begin
        fail($sformatf("input never stopped %s", what));
        return;
      end
    end
  endtask

  task automatic run_rob_full();
    logic [31:0] reorders_before;
    logic [31:0] reorders;
    stim_t       extra [4];

    xdr_latency_min = 1;
    xdr_latency_max = 10;
    live_partial_pct = 0;
    hold_release = 1'b0;

    // Every slot of every pipe pinned by an export quad that is not returned,
    // and then one more tile for each pipe, which can find no victim
    for (int k = 0; k < TILES; k++)
      for (int p = 0; p < 4; p++)
        offer_quad(make_quad(tile_in_pipe(p, k + 1), gen_range(0, 15), 4'hf, 7, 1'b1, 1,
                             random_depths(F_0_3, F_0_9), 1'b1));
    for (int p = 0; p < 4; p++) begin
      extra[p] = make_quad(tile_in_pipe(p, TILES + 8), 0, 4'hf, 7, 1'b1, 0, random_depths(F_0_3, F_0_9));
      offer_quad(extra[p]);
    end
    offer_end();
    wait_offers_taken();
    wait_input_stopped("with every slot pinned");
    wait_cycles(100);
    for (int p = 0; p < 4; p++)
      if (!track.exists(extra[p].quad.qid) || track[extra[p].quad.qid].mask_seen)
        fail($sformatf("quad %0d of pipe %0d passed the tag stage with every slot pinned", extra[p].quad.qid, p));
    hold_release = 1'b1;
    wait_drain();
    flush();

    // Pipe 0 pinned again while pipes 1 and 2 flood the reorder path behind
    // their own pending tiles, two quads a cycle, until the reorder buffer is full
    axi_read(REG_REORDERS, reorders_before);
    hold_release = 1'b0;
    for (int k = 0; k < TILES; k++)
      offer_quad(make_quad(tile_in_pipe(0, k + 1), gen_range(0, 15), 4'hf, 7, 1'b1, 1,
                           random_depths(F_0_3, F_0_9), 1'b1));
    for (int k = 0; k < 16; k++)
      offer_quad(make_quad(tile_in_pipe(1 + k % 2, k / 2 + 1), gen_range(0, 15), 4'hf, 7, 1'b1, 1,
                           random_depths(F_0_3, F_0_9), 1'b1));
    for (int k = 0; k < 450; k++)
      offer_quad(make_quad(tile_in_pipe(1 + k % 2, (k / 2) % 8 + 1), gen_range(0, 15), random_coverage(),
                           gen_chance(50) ? 3 : 7, 1'b1, 0, random_depths(F_0_3, F_0_9)));
    offer_end();
    wait_input_stopped("with the returns held");
    axi_read(REG_REORDERS, reorders);
    $display("rob_full: %0d quads took the reorder path with the returns held, %0d offers waiting",
             reorders - reorders_before, pair_q.size());
    if (reorders - reorders_before < 256)
      fail($sformatf("only %0d quads took the reorder path, so the reorder buffer was not filled",
                     reorders - reorders_before));
    if (pair_q.size() == 0)
      fail("every quad was taken although the reorder buffer was full");

    hold_release = 1'b1;
    wait_offers_taken();
    wait_drain();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    logic [29:0] tile;
    bit          bursts_done;
    ntc_ready_pct = 50;
    cb_ready_pct = 40;
    l2_req_ready_pct = 40;
    l2_beat_pct = 60;
    l2_latency_min = 5;
    l2_latency_max = 60;
    xdr_latency_min = 0;
    xdr_latency_max = 40;
    xdr_go_pct = 60;

    // Two pipes split 55 to 45, then all four pipes split 40, 30, 20 and 10
    for (int k = 0; k < 1800; k++) begin
      if (k < 900)
        tile = tile_in_pipe(gen_chance(55) ? 1 : 2, gen_range(1, 12));
      else
        tile = tile_in_pipe(gen_chance(40) ? 0 : gen_chance(50) ? 1 : gen_chance(67) ? 2 : 3, gen_range(1, 12));
      offer_quad(random_quad(tile, 25));
      if (gen_chance(5))
        offer_single(random_quad(tile, 25), gen_chance(50));
      if (gen_chance(5))
        offer_idle(gen_range(1, 4));
    end
    offer_end();
    wait_offers_taken(60000);
    wait_drain();

    // Long stops of the pass-mask port while every pipe commits reorder quads
    bursts_done = 1'b0;
    for (int k = 0; k < 800; k++)
      offer_quad(random_quad(tile_in_pipe(k % 4, gen_range(1, 3)), 40));
    offer_end();
    fork
      begin
        wait_offers_taken(60000);
        bursts_done = 1'b1;
      end
      begin
        while (!bursts_done) begin
          cb_stall = 1'b1;
          wait_cycles(gen_range(20, 50));
          cb_stall = 1'b0;
          wait_cycles(gen_range(2, 8));
        end
      end
    join
    wait_drain();
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================

  task automatic traffic(input int count, input int export_pct, input int tiles_per_pipe, input bit hold = 1'b0);
    for (int k = 0; k < count; k++)
      offer_quad(random_quad(tile_in_pipe(gen_range(0, 3), gen_range(1, tiles_per_pipe)), export_pct,
                             hold && gen_chance(50)));
    offer_end();
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    logic [39:0] new_base;
    bit          done;

    new_base = 40'h03_2100_4a00;
    l2_latency_min = 20;
    l2_latency_max = 60;
    xdr_latency_min = 40;
    xdr_latency_max = 120;

    // Slow returns keep quads in flight, and the base is programmed but not applied
    traffic(400, 20, 20);
    wait_cycles(150);
    axi_write(REG_CTRL, 32'h0);
    axi_write(REG_BASE_LO, new_base[31:0]);
    axi_write(REG_BASE_HI, {24'd0, new_base[39:32]});
    expect_read(REG_ACTIVE_LO, 32'h0, "base not applied before a flush or reset");
    quad_pause = 1'b1;
    wait_offer_done();
    if (outstanding == 0)
      fail("no quad in flight at the core reset");

    // Reset with quads and returns in flight, and a flush command that must wait
    fork
      core_reset(8);
      begin
        wait_cycles(2);
        axi_write_timed(REG_CMD, 32'h1, 4'hf, 0, 0, done);
        if (!done)
          fail("flush write issued during the core reset never completed");
      end
    join
    pair_q.delete();
    lane_hold_valid = 1'b0;
    do axi_read(REG_STATUS, status); while (status[0] !== 1'b0);
    expect_read(REG_CTRL, 32'h0, "CTRL kept over a core reset");
    expect_read(REG_BASE_LO, new_base[31:0], "BASE_LO kept over a core reset");
    expect_read(REG_BASE_HI, {24'd0, new_base[39:32]}, "BASE_HI kept over a core reset");
    expect_read(REG_ACTIVE_LO, new_base[31:0], "base adopted by the core reset");
    expect_read(REG_ACTIVE_HI, {24'd0, new_base[39:32]}, "base adopted by the core reset");
    for (logic [11:0] a = REG_QUADS; a <= REG_WRITEBACKS; a += 12'h4)
      expect_read(a, 32'h0, "counter after a core reset");
    axi_write(REG_CTRL, 32'h1);
    quad_pause = 1'b0;
    xdr_latency_min = 1;
    xdr_latency_max = 20;

    // Second reset under running traffic, with some returns held. The offer
    // that stands at the reset is taken in the first cycles after it.
    hold_release = 1'b0;
    traffic(600, 20, 20, 1'b1);
    wait_cycles(200);
    if (offer_done)
      fail("no quad offered at the core reset");
    core_reset(6);
    expect_read(REG_CTRL, 32'h1, "first access after a core reset");
    hold_release = 1'b1;
    wait_offers_taken(60000);
    wait_drain();
    traffic(300, 15, 20);
  endtask

  // ==========================================================================
  // Run: control reset alone
  // ==========================================================================

  task automatic run_ctl_reset();
    logic [39:0] base_one;
    logic [31:0] quads_before;
    logic [31:0] quads_after;
    bit          done;

    base_one = 40'h65_4321_0800;
    axi_write(REG_BASE_LO, base_one[31:0]);
    axi_write(REG_BASE_HI, {24'd0, base_one[39:32]});
    flush();
    expect_read(REG_ACTIVE_LO, base_one[31:0], "base applied by a flush");
    expect_read(REG_ACTIVE_HI, {24'd0, base_one[39:32]}, "base applied by a flush");

    traffic(1600, 15, 20);
    wait_cycles(200);
    axi_write(REG_CTRL, 32'h0);
    axi_write(REG_BASE_LO, 32'h7700_0000);
    axi_read(REG_QUADS, quads_before);

    // Control reset while a write has its address taken and its data held back
    fork
      begin
        axi_write_timed(REG_BASE_HI, 32'h55, 4'hf, 0, 30, done);
        if (done)
          fail("write cut by the control reset was answered");
      end
      begin
        wait_cycles(12);
        ctl_reset(5);
      end
    join
    expect_read(REG_CTRL, 32'h1, "first access after a control reset");
    expect_read(REG_BASE_LO, 32'h0, "BASE_LO after a control reset");
    expect_read(REG_BASE_HI, 32'h0, "BASE_HI after a control reset");
    expect_read(REG_ACTIVE_LO, base_one[31:0], "active base kept over a control reset");
    expect_read(REG_ACTIVE_HI, {24'd0, base_one[39:32]}, "active base kept over a control reset");
    axi_read(REG_QUADS, quads_after);
    if (quads_after < quads_before)
      fail($sformatf("QUADS fell from %0d to %0d over a control reset", quads_before, quads_after));
    if (pair_q.size() == 0)
      fail("traffic ended before the control reset");
    wait_offers_taken(60000);
    wait_drain();

    // The next flush applies the default base
    flush();
    expect_read(REG_BASE_HI, 32'h0, "BASE_HI after the flush that follows a cut write");
    expect_read(REG_ACTIVE_LO, 32'h0, "default base applied by a flush");
    expect_read(REG_ACTIVE_HI, 32'h0, "default base applied by a flush");
    traffic(300, 15, 20);
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
    logic [11:0] unlisted [4] = '{12'h03c, 12'h040, 12'h800, 12'hffc};
    logic [39:0] base_one;
    logic [29:0] tile;
    bit          done;
    int          never_count;
    int          export_count;
    int          direct_count;
    int          follower_count;

    live_partial_pct = 0;

    // Reset values
    for (logic [11:0] a = REG_ID; a <= REG_WRITEBACKS + 12'h8; a += 12'h4)
      expect_read(a, (a == REG_ID) ? ID_VALUE : (a == REG_CTRL) ? 32'h1 : 32'h0, "reset value");
    foreach (unlisted[i])
      expect_read(unlisted[i], 32'h0, "unlisted address");

    // Read-write registers and byte strobes
    axi_write(REG_CTRL, 32'h0);
    expect_read(REG_CTRL, 32'h0, "CTRL written 0");
    axi_write(REG_CTRL, 32'hffff_ffff, 4'he);
    expect_read(REG_CTRL, 32'h0, "CTRL with byte 0 strobe low");
    axi_write(REG_CTRL, 32'hffff_ffff);
    expect_read(REG_CTRL, 32'h1, "CTRL written all ones");
    axi_write(REG_BASE_LO, 32'haabb_ccdd);
    expect_read(REG_BASE_LO, 32'haabb_cc00, "BASE_LO");
    axi_write(REG_BASE_LO, 32'h1122_3344, 4'b0100);
    expect_read(REG_BASE_LO, 32'haa22_cc00, "BASE_LO byte 2 strobe");
    axi_write(REG_BASE_LO, 32'h5566_7788, 4'b1010);
    expect_read(REG_BASE_LO, 32'h5522_7700, "BASE_LO bytes 1 and 3 strobe");
    axi_write(REG_BASE_HI, 32'h1234_56ef);
    expect_read(REG_BASE_HI, 32'h0000_00ef, "BASE_HI");
    axi_write(REG_BASE_HI, 32'h0000_0011, 4'b1110);
    expect_read(REG_BASE_HI, 32'h0000_00ef, "BASE_HI with byte 0 strobe low");
    axi_write(REG_BASE_LO | 12'h3, 32'h0102_0304);
    expect_read(REG_BASE_LO | 12'h1, 32'h0102_0300, "address bits [1:0] ignored");

    // Address and data in either order
    axi_write_timed(REG_BASE_HI, 32'h0000_0042, 4'hf, 0, 4, done);
    note_register_write(REG_BASE_HI, 32'h42, 4'hf);
    expect_read(REG_BASE_HI, 32'h0000_0042, "address before data");
    axi_write_timed(REG_BASE_HI, 32'h0000_0000, 4'hf, 5, 0, done);
    note_register_write(REG_BASE_HI, 32'h0, 4'hf);
    expect_read(REG_BASE_HI, 32'h0000_0000, "data before address");
    axi_write(REG_BASE_LO, 32'h0);

    // Read-only registers and unlisted addresses take writes and ignore them
    for (logic [11:0] a = REG_STATUS; a <= REG_WRITEBACKS; a += 12'h4)
      axi_write(a, 32'hffff_ffff);
    axi_write(REG_ID, 32'h0);
    foreach (unlisted[i])
      axi_write(unlisted[i], 32'hffff_ffff);
    for (logic [11:0] a = REG_ID; a <= REG_WRITEBACKS; a += 12'h4)
      if (a != REG_CTRL && a != REG_BASE_LO && a != REG_BASE_HI)
        expect_read(a, (a == REG_ID) ? ID_VALUE : 32'h0, "read-only register after a write");
    foreach (unlisted[i])
      expect_read(unlisted[i], 32'h0, "unlisted address after a write");

    // Counters over traffic whose outcome is known
    never_count = 0;
    export_count = 0;
    direct_count = 0;
    follower_count = 0;
    for (int k = 0; k < 12; k++) begin
      offer_quad(make_quad(tile_in_pipe(k % 4, 1), k, 4'hf, 0, 1'b0, 0, random_depths(F_0_3, F_0_9)));
      never_count++;
    end
    for (int k = 0; k < 10; k++) begin
      offer_quad(make_quad(tile_in_pipe(k % 2, 2), k, 4'hf, 7, 1'b1, 1 + k % 3, random_depths(F_0_3, F_0_9)));
      export_count++;
    end
    offer_end();
    wait_offers_taken();
    wait_drain();

    // Quads behind a held export of their tile take the reorder path too
    hold_release = 1'b0;
    for (int k = 0; k < 2; k++) begin
      offer_quad(make_quad(tile_in_pipe(2, 5), k, 4'hf, 7, 1'b1, 1, random_depths(F_0_3, F_0_9), 1'b1));
      export_count++;
    end
    for (int k = 0; k < 6; k++) begin
      offer_quad(make_quad(tile_in_pipe(2, 5), k, 4'hf, 7, 1'b1, 0, random_depths(F_0_3, F_0_9)));
      follower_count++;
    end
    offer_end();
    wait_offers_taken();
    wait_cycles(40);
    hold_release = 1'b1;
    wait_drain();
    for (int k = 0; k < 14; k++) begin
      offer_quad(make_quad(tile_in_pipe(k % 4, 3), k, 4'hf, 7, 1'b1, 0, random_depths(F_0_3, F_0_9)));
      direct_count++;
    end
    offer_end();
    wait_offers_taken();
    wait_drain();
    wait_l2_idle();
    wait_cycles(10);
    expect_read(REG_QUADS, never_count + export_count + follower_count + direct_count, "QUADS");
    expect_read(REG_REJECTS, never_count, "REJECTS");
    expect_read(REG_REORDERS, export_count + follower_count, "REORDERS");
    expect_read(REG_FILLS, 4 + 2 + 1 + 4, "FILLS");
    expect_read(REG_WRITEBACKS, 0, "WRITEBACKS before a flush");
    flush();
    expect_read(REG_WRITEBACKS, 2 + 1 + 4, "WRITEBACKS after a flush");
    axi_write(REG_CMD, 32'h2);
    accept_since_clear = 0;
    wait_cycles(4);
    for (logic [11:0] a = REG_QUADS; a <= REG_WRITEBACKS; a += 12'h4)
      expect_read(a, 32'h0, "counter after clear-counters");
    expect_read(REG_CMD, 32'h0, "CMD reads 0");

    // Early test off: only the function never rejects
    for (int p = 0; p < 4; p++)
      offer_quad(make_quad(tile_in_pipe(p, 4), 0, 4'hf, 7, 1'b0, 0, same_depths(F_0_5)));
    offer_end();
    wait_offers_taken();
    wait_drain();
    wait_l2_idle();
    axi_write(REG_CTRL, 32'h0);
    wait_cycles(8);
    for (int p = 0; p < 4; p++) begin
      tile = tile_in_pipe(p, 4);
      offer_quad(make_quad(tile, 1, 4'hf, 1, 1'b0, 1, same_depths(F_0_75), 1'b0, CHECK_NO_REJECT));
      offer_quad(make_quad(tile, 2, 4'hf, 4, 1'b0, 2, same_depths(F_0_25), 1'b0, CHECK_NO_REJECT));
      offer_quad(make_quad(tile, 3, 4'hf, 0, 1'b0, 1, same_depths(F_0_5), 1'b0, CHECK_REJECT));
    end
    offer_end();
    wait_offers_taken();
    wait_drain();
    axi_write(REG_CTRL, 32'h1);
    wait_cycles(8);
    for (int p = 0; p < 4; p++) begin
      tile = tile_in_pipe(p, 4);
      offer_quad(make_quad(tile, 4, 4'hf, 1, 1'b0, 1, same_depths(F_0_75), 1'b0, CHECK_REJECT));
      offer_quad(make_quad(tile, 5, 4'hf, 4, 1'b0, 2, same_depths(F_0_25), 1'b0, CHECK_REJECT));
    end
    offer_end();
    wait_offers_taken();
    wait_drain();

    // The base moves only at a flush
    base_one = 40'h9a_bcde_f700;
    axi_write(REG_BASE_LO, base_one[31:0]);
    axi_write(REG_BASE_HI, {24'd0, base_one[39:32]});
    expect_read(REG_ACTIVE_LO, 32'h0, "ACTIVE_LO before the flush");
    expect_read(REG_ACTIVE_HI, 32'h0, "ACTIVE_HI before the flush");
    traffic(200, 10, 6);
    wait_offers_taken();
    wait_drain();
    flush();
    expect_read(REG_ACTIVE_LO, base_one[31:0], "ACTIVE_LO after the flush");
    expect_read(REG_ACTIVE_HI, {24'd0, base_one[39:32]}, "ACTIVE_HI after the flush");
    for (int k = 0; k < 200; k++)
      offer_quad(random_quad(tile_in_pipe(gen_range(0, 3), gen_range(1, 6)) | 30'h3ff0_0000, 10));
    offer_end();
  endtask

  // ==========================================================================
  // Run: protocol errors
  // ==========================================================================

  task automatic inject_return(input logic [11:0] tag, input logic [19:0] qid);
    return_t r;
    r = '0;
    r.tag = tag;
    r.qid = qid;
    r.depth = {4{F_NEG_INF}};
    r.live = 4'hf;
    r.bogus = 1'b1;
    ret_pending.push_back(r);
  endtask

  task automatic wait_returns_sent();
    while (ret_busy || bogus_pending())
      @(posedge clk);
  endtask

  function automatic bit bogus_pending();
    foreach (ret_pending[i])
      if (ret_pending[i].bogus)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_protocol();
    stim_t       first;
    stim_t       second;
    stim_t       last;
    logic [11:0] tag_first;
    logic [11:0] tag_second;
    logic [31:0] status;
    int          busy_polls;

    live_partial_pct = 0;

    // Idle: L2 beats and returns with nothing outstanding
    l2_req_block = 1'b1;
    l2_bogus_beats = 3;
    wait_cycles(30);
    l2_req_block = 1'b0;
    inject_return(12'h123, 20'd0);
    inject_return(12'habc, 20'd0);
    wait_returns_sent();
    wait_cycles(10);
    expect_read(REG_L2_DROPS, 3, "L2 beats with no fill outstanding");
    expect_read(REG_RET_DROPS, 2, "returns never issued");

    // A held export, a later one returned twice, and a tag that aliases the held entry
    hold_release = 1'b0;
    first = make_quad(tile_in_pipe(0, 5), 3, 4'hf, 7, 1'b1, 1, random_depths(F_0_3, F_0_9), 1'b1);
    second = make_quad(tile_in_pipe(1, 5), 3, 4'hf, 3, 1'b1, 2, random_depths(F_0_3, F_0_9));
    offer_single(first, 1'b0);
    offer_single(second, 1'b1);
    traffic(60, 0, 4);
    wait_offers_taken();
    while (!track.exists(second.quad.qid) || !track[second.quad.qid].returned)
      @(posedge clk);
    tag_first = track[first.quad.qid].notice_tag;
    tag_second = track[second.quad.qid].notice_tag;
    inject_return(tag_second, second.quad.qid);
    inject_return(tag_first ^ 12'h800, first.quad.qid);
    inject_return(tag_first + 12'h100, first.quad.qid);
    wait_returns_sent();
    wait_cycles(20);
    if (!track.exists(second.quad.qid) || track[second.quad.qid].mask_seen)
      fail("export quad committed while an older export was held");
    hold_release = 1'b1;
    wait_drain();
    inject_return(tag_first, first.quad.qid);
    inject_return(tag_second, second.quad.qid);
    wait_returns_sent();
    wait_cycles(10);
    expect_read(REG_RET_DROPS, 7, "stale, duplicate and aliased returns");

    // L2 beats with nothing outstanding in the middle of traffic
    hold_release = 1'b0;
    traffic(600, 15, 24);
    wait_cycles(150);
    l2_req_block = 1'b1;
    wait_l2_idle();
    l2_bogus_beats = 2;
    while (l2_bogus_beats > 0 || rsp_busy)
      @(posedge clk);
    wait_cycles(3);
    l2_req_block = 1'b0;
    wait_offers_taken(60000);
    hold_release = 1'b1;
    wait_drain();
    expect_read(REG_L2_DROPS, 5, "L2 beats dropped in traffic");

    // Flush with a return outstanding covers that quad
    hold_release = 1'b0;
    last = make_quad(tile_in_pipe(2, 7), 9, 4'hf, 7, 1'b1, 3, random_depths(F_0_3, F_0_9), 1'b1);
    offer_single(last, 1'b0);
    wait_offers_taken();
    while (!track.exists(last.quad.qid) || !track[last.quad.qid].notice_seen)
      @(posedge clk);
    axi_write(REG_CMD, 32'h1);
    busy_polls = 0;
    repeat (20) begin
      axi_read(REG_STATUS, status);
      if (status[0] === 1'b1)
        busy_polls++;
    end
    if (busy_polls != 20)
      fail($sformatf("flush reported done %0d times with a return outstanding", 20 - busy_polls));
    hold_release = 1'b1;
    flush();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  // Every run is a process of its own, which keeps each compiled process small
  bit run_start = 1'b0;
  bit run_end   = 1'b0;

  initial begin wait (run_start); if (test_name == "workload")     begin run_workload();     run_end = 1'b1; end end
  initial begin wait (run_start); if (test_name == "latency")      begin run_latency();      run_end = 1'b1; end end
  initial begin wait (run_start); if (test_name == "order_storm")  begin run_order_storm();  run_end = 1'b1; end end
  initial begin wait (run_start); if (test_name == "functions")    begin run_functions();    run_end = 1'b1; end end
  initial begin wait (run_start); if (test_name == "bounds")       begin run_bounds();       run_end = 1'b1; end end
  initial begin wait (run_start); if (test_name == "thrash")       begin run_thrash();       run_end = 1'b1; end end
  initial begin wait (run_start); if (test_name == "rob_full")     begin run_rob_full();     run_end = 1'b1; end end
  initial begin wait (run_start); if (test_name == "backpressure") begin run_backpressure(); run_end = 1'b1; end end
  initial begin wait (run_start); if (test_name == "core_reset")   begin run_core_reset();   run_end = 1'b1; end end
  initial begin wait (run_start); if (test_name == "ctl_reset")    begin run_ctl_reset();    run_end = 1'b1; end end
  initial begin wait (run_start); if (test_name == "registers")    begin run_registers();    run_end = 1'b1; end end
  initial begin wait (run_start); if (test_name == "protocol")     begin run_protocol();     run_end = 1'b1; end end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    gen_rng = mix32(seed ^ 32'h1234_5678) | 32'h1;
    drv_rng = mix32(seed ^ 32'h9abc_def0) | 32'h1;
    mon_rng = mix32(seed ^ 32'h0f0f_1234) | 32'h1;
    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    // Both resets for eight core cycles
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    ctl_drive_point();
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    wait_cycles(4);

    case (test_name)
      "workload", "latency", "order_storm", "functions", "bounds", "thrash", "rob_full",
      "backpressure", "core_reset", "ctl_reset", "registers", "protocol": begin
        run_start = 1'b1;
        wait (run_end);
        finish_run();
      end
      default:
        fail($sformatf("unknown run %s", test_name));
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    wait_cycles(120000);
    fail("watchdog: run did not finish in 120000 cycles");
    $finish;
  end

endmodule
