// ============================================================================
// shift_recovery_slice_tb.sv  Slice recovery after a scan shift
// ============================================================================

module shift_recovery_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import zt_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int RESET_CYCLES     = 13;
  localparam int CTL_RESET_CYCLES = 5;
  localparam int WARM_CYCLES      = 400;
  localparam int SHIFT_MIN        = 40;
  localparam int SHIFT_MAX        = 100;
  localparam int CHECK_CYCLES     = 2000;
  localparam int DRAIN_LIMIT      = 3000;
  localparam int AXI_LIMIT        = 200;
  localparam int RUN_LIMIT        = 20000;

  // Traffic
  localparam logic [29:0] TILE_FIRST = 30'h100;
  localparam int          TILES      = 8;
  localparam int          IDLE_PCT   = 10;
  localparam int          EXPORT_PCT = 25;
  localparam int          LIVE_PCT   = 10;

  // Least activity of the checked run. Every tile is cached again after the
  // reset, so each one takes a fill.
  localparam int MIN_QUADS      = 800;
  localparam int MIN_NOTICES    = 150;
  localparam int MIN_FILLS      = TILES;
  localparam int MIN_WRITEBACKS = 1;

  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_BASE_LO    = 12'h008;
  localparam logic [11:0] REG_CMD        = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_QUADS      = 12'h020;
  localparam logic [11:0] REG_FILLS      = 12'h034;
  localparam logic [11:0] REG_WRITEBACKS = 12'h038;

  // Output index of each slice
  localparam int    SHIFTED   = 0;
  localparam int    REFERENCE = 1;
  localparam string SIDE [2]  = '{"shifted", "reference"};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk         = 1'b0;
  logic ctl_clk     = 1'b0;
  logic shift_clock = 1'b0;
  logic ctl_follows = 1'b0;

  // ctl_clk rises with every second rising edge of clk, and follows clk while
  // shift_clock is set. The mode is taken at a rising edge, so ctl_clk never
  // glitches and its rising edges stay on those of clk.
  always begin
    #0.5ns;
    clk = 1'b1;
    ctl_follows = shift_clock;
    ctl_clk = ctl_follows ? 1'b1 : ~ctl_clk;
    #0.5ns;
    clk = 1'b0;
    if (ctl_follows)
      ctl_clk = 1'b0;
  end

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Reset and scan of each slice. The reference stays in both resets until
  // the shifted slice leaves the resets that follow its shift.
  logic        rst_n               = 1'b0;
  logic        ctl_rst_n           = 1'b1;
  logic        reference_rst_n     = 1'b0;
  logic        reference_ctl_rst_n = 1'b0;
  logic        scan_en             = 1'b0;
  logic [19:0] scan_in             = '0;

  // Shared inputs
  logic [1:0]   qin_valid    = 2'b00;
  logic [383:0] qin_quad     = '0;
  logic         ntc_ready    = 1'b0;
  logic         xdr_valid    = 1'b0;
  logic [143:0] xdr_data     = '0;
  logic         cb_ready     = 1'b0;
  logic         l2_req_ready = 1'b0;
  logic         l2_rsp_valid = 1'b0;
  logic [255:0] l2_rsp_data  = '0;
  logic         axi_awvalid  = 1'b0;
  logic [11:0]  axi_awaddr   = '0;
  logic         axi_wvalid   = 1'b0;
  logic [31:0]  axi_wdata    = '0;
  logic [3:0]   axi_wstrb    = '0;
  logic         axi_bready   = 1'b0;
  logic         axi_arvalid  = 1'b0;
  logic [11:0]  axi_araddr   = '0;
  logic         axi_rready   = 1'b0;

  // Outputs, one element a slice
  wire [1:0]        qin_ready;
  wire [1:0]        ntc_valid;
  wire [1:0][15:0]  ntc_data;
  wire [1:0]        xdr_ready;
  wire [1:0][1:0]   cb_valid;
  wire [1:0][47:0]  cb_data;
  wire [1:0]        l2_req_valid;
  wire [1:0]        l2_req_write;
  wire [1:0][39:0]  l2_req_addr;
  wire [1:0][255:0] l2_req_data;
  wire [1:0]        l2_rsp_ready;
  wire [1:0]        axi_awready;
  wire [1:0]        axi_wready;
  wire [1:0]        axi_bvalid;
  wire [1:0][1:0]   axi_bresp;
  wire [1:0]        axi_arready;
  wire [1:0]        axi_rvalid;
  wire [1:0][31:0]  axi_rdata;
  wire [1:0][1:0]   axi_rresp;

  zt_slice u_shifted (
    .clk          (clk),
    .ctl_clk      (ctl_clk),
    .rst_n        (rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (),
    .qin_valid    (qin_valid),
    .qin_quad     (qin_quad),
    .qin_ready    (qin_ready[SHIFTED]),
    .ntc_valid    (ntc_valid[SHIFTED]),
    .ntc_data     (ntc_data[SHIFTED]),
    .ntc_ready    (ntc_ready),
    .xdr_valid    (xdr_valid),
    .xdr_data     (xdr_data),
    .xdr_ready    (xdr_ready[SHIFTED]),
    .cb_valid     (cb_valid[SHIFTED]),
    .cb_data      (cb_data[SHIFTED]),
    .cb_ready     (cb_ready),
    .l2_req_valid (l2_req_valid[SHIFTED]),
    .l2_req_write (l2_req_write[SHIFTED]),
    .l2_req_addr  (l2_req_addr[SHIFTED]),
    .l2_req_data  (l2_req_data[SHIFTED]),
    .l2_req_ready (l2_req_ready),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_data  (l2_rsp_data),
    .l2_rsp_ready (l2_rsp_ready[SHIFTED]),
    .axi_awvalid  (axi_awvalid),
    .axi_awaddr   (axi_awaddr),
    .axi_awready  (axi_awready[SHIFTED]),
    .axi_wvalid   (axi_wvalid),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wready   (axi_wready[SHIFTED]),
    .axi_bvalid   (axi_bvalid[SHIFTED]),
    .axi_bresp    (axi_bresp[SHIFTED]),
    .axi_bready   (axi_bready),
    .axi_arvalid  (axi_arvalid),
    .axi_araddr   (axi_araddr),
    .axi_arready  (axi_arready[SHIFTED]),
    .axi_rvalid   (axi_rvalid[SHIFTED]),
    .axi_rdata    (axi_rdata[SHIFTED]),
    .axi_rresp    (axi_rresp[SHIFTED]),
    .axi_rready   (axi_rready)
  );

  zt_slice u_reference (
    .clk          (clk),
    .ctl_clk      (ctl_clk),
    .rst_n        (reference_rst_n),
    .ctl_rst_n    (reference_ctl_rst_n),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (),
    .qin_valid    (qin_valid),
    .qin_quad     (qin_quad),
    .qin_ready    (qin_ready[REFERENCE]),
    .ntc_valid    (ntc_valid[REFERENCE]),
    .ntc_data     (ntc_data[REFERENCE]),
    .ntc_ready    (ntc_ready),
    .xdr_valid    (xdr_valid),
    .xdr_data     (xdr_data),
    .xdr_ready    (xdr_ready[REFERENCE]),
    .cb_valid     (cb_valid[REFERENCE]),
    .cb_data      (cb_data[REFERENCE]),
    .cb_ready     (cb_ready),
    .l2_req_valid (l2_req_valid[REFERENCE]),
    .l2_req_write (l2_req_write[REFERENCE]),
    .l2_req_addr  (l2_req_addr[REFERENCE]),
    .l2_req_data  (l2_req_data[REFERENCE]),
    .l2_req_ready (l2_req_ready),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_data  (l2_rsp_data),
    .l2_rsp_ready (l2_rsp_ready[REFERENCE]),
    .axi_awvalid  (axi_awvalid),
    .axi_awaddr   (axi_awaddr),
    .axi_awready  (axi_awready[REFERENCE]),
    .axi_wvalid   (axi_wvalid),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wready   (axi_wready[REFERENCE]),
    .axi_bvalid   (axi_bvalid[REFERENCE]),
    .axi_bresp    (axi_bresp[REFERENCE]),
    .axi_bready   (axi_bready),
    .axi_arvalid  (axi_arvalid),
    .axi_araddr   (axi_araddr),
    .axi_arready  (axi_arready[REFERENCE]),
    .axi_rvalid   (axi_rvalid[REFERENCE]),
    .axi_rdata    (axi_rdata[REFERENCE]),
    .axi_rresp    (axi_rresp[REFERENCE]),
    .axi_rready   (axi_rready)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  longint unsigned cycle  = 0;
  int              errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("shift_recovery_slice_tb: FAIL: %s (time %0t, cycle %0d)", message, $realtime, cycle);
    $error("%s", message);
  endtask

  // ==========================================================================
  // Environment state
  // ==========================================================================

  typedef struct {
    logic [11:0]  tag;
    logic [3:0]   live;
    logic [127:0] depth;
    longint       due;
  } return_t;

  typedef struct {
    logic [39:0] addr;
    longint      due;
  } fill_t;

  // Phases, set by the sequence
  bit     environment_on = 1'b0;
  bit     quads_on       = 1'b0;
  bit     compare_on     = 1'b0;
  longint compare_from   = 0;

  // Quads
  quad_t       offer [2];
  bit          offer_open = 1'b0;
  logic [19:0] next_qid   = 20'd1;
  quad_t       export_wait [$];
  logic [3:0]  mask_due [logic [19:0]];

  // Shader and L2
  return_t      returns [$];
  bit           return_busy   = 1'b0;
  fill_t        fills [$];
  int           fill_beat     = 0;
  bit           response_busy = 1'b0;
  logic [255:0] l2_mem [logic [39:0]];

  // Counts of the current phase
  int unsigned quads_accepted = 0;
  int unsigned notices        = 0;
  int unsigned masks          = 0;
  int unsigned fills_seen     = 0;
  int unsigned writebacks     = 0;

  task automatic environment_clear();
    offer_open = 1'b0;
    export_wait.delete();
    mask_due.delete();
    returns.delete();
    return_busy = 1'b0;
    fills.delete();
    fill_beat = 0;
    response_busy = 1'b0;
    quads_accepted = 0;
    notices = 0;
    masks = 0;
    fills_seen = 0;
    writebacks = 0;
  endtask

  task automatic inputs_idle();
    qin_valid = 2'b00;
    xdr_valid = 1'b0;
    l2_rsp_valid = 1'b0;
    ntc_ready = 1'b0;
    cb_ready = 1'b0;
    l2_req_ready = 1'b0;
  endtask

  task automatic outputs_taken();
    ntc_ready = 1'b1;
    cb_ready = 1'b1;
    l2_req_ready = 1'b1;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic quad_t random_quad();
    quad_t q;
    int    pick;
    q.tile = TILE_FIRST + 30'($urandom_range(TILES - 1));
    q.pos = 4'($urandom_range(15));
    q.cov = ($urandom_range(99) < 70) ? 4'hf : 4'($urandom_range(15, 1));
    pick = $urandom_range(99);
    q.func = (pick < 55) ? 3'd3 : (pick < 70) ? 3'd1 : (pick < 80) ? 3'd7 : (pick < 88) ? 3'd6 :
             (pick < 94) ? 3'd2 : (pick < 98) ? 3'd5 : 3'd4;
    q.we = $urandom_range(99) < 85;
    q.mode = ($urandom_range(99) < EXPORT_PCT) ? 2'($urandom_range(3, 1)) : 2'd0;
    q.qid = next_qid;
    next_qid = next_qid + 20'd1;
    for (int i = 0; i < 4; i++)
      q.depth[32*i +: 32] = F_0_3 + $urandom_range(F_0_9 - F_0_3);
    return q;
  endfunction

  function automatic logic [255:0] l2_beat(input logic [39:0] addr);
    if (l2_mem.exists(addr))
      return l2_mem[addr];
    return {init_quad(addr + 40'd16), init_quad(addr)};
  endfunction

  // An offer is held until qin_ready takes it. Unused lanes carry noise.
  task automatic drive_quads();
    logic [1:0] lanes;
    int         pick;
    if (offer_open)
      return;
    qin_valid = 2'b00;
    if (!quads_on || $urandom_range(99) < IDLE_PCT)
      return;
    pick = $urandom_range(99);
    lanes = (pick < 70) ? 2'b11 : (pick < 85) ? 2'b01 : 2'b10;
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane]) begin
        offer[lane] = random_quad();
        qin_quad[192*lane +: 192] = offer[lane];
      end else begin
        qin_quad[192*lane +: 192] = {6{$urandom}};
      end
    end
    qin_valid = lanes;
    offer_open = 1'b1;
  endtask

  // Returns go back in any order once their delay is over
  task automatic drive_return();
    int ready [$];
    int pick;
    if (return_busy)
      return;
    xdr_valid = 1'b0;
    foreach (returns[i])
      if (returns[i].due <= longint'(cycle))
        ready.push_back(i);
    if (ready.size() == 0)
      return;
    pick = ready[$urandom_range(ready.size() - 1)];
    xdr_data = {returns[pick].depth, returns[pick].live, returns[pick].tag};
    xdr_valid = 1'b1;
    return_busy = 1'b1;
    returns.delete(pick);
  endtask

  // Fills are answered in request order, eight beats each
  task automatic drive_response();
    if (response_busy)
      return;
    l2_rsp_valid = 1'b0;
    if (fills.size() == 0 || fills[0].due > longint'(cycle))
      return;
    l2_rsp_data = l2_beat(fills[0].addr + 40'(32 * fill_beat));
    l2_rsp_valid = 1'b1;
    response_busy = 1'b1;
  endtask

  always @(negedge clk) begin
    if (environment_on) begin
      drive_quads();
      drive_return();
      drive_response();
    end
  end

  // ==========================================================================
  // Transfers at the shifted slice's ports
  // ==========================================================================

  // The environment follows the shifted slice alone. Both slices' outputs are
  // compared every cycle and the run ends at the first difference, so the
  // reference gets the inputs that an environment of its own would give it.

  task automatic take_quads();
    if (!offer_open || qin_ready[SHIFTED] !== 1'b1)
      return;
    offer_open = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if (!qin_valid[lane])
        continue;
      quads_accepted++;
      mask_due[offer[lane].qid] = offer[lane].cov;
      if (offer[lane].mode != 2'd0)
        export_wait.push_back(offer[lane]);
    end
  endtask

  task automatic take_notice();
    quad_t       q;
    return_t     r;
    logic [11:0] tag;
    logic [3:0]  mask;
    if (ntc_valid[SHIFTED] !== 1'b1 || ntc_ready !== 1'b1)
      return;
    tag = ntc_data[SHIFTED][11:0];
    mask = ntc_data[SHIFTED][15:12];
    notices++;
    if (export_wait.size() == 0) begin
      fail($sformatf("notice (tag %03h, mask %b) with no export quad waiting for one", tag, mask));
      return;
    end
    q = export_wait.pop_front();
    if ((mask & ~q.cov) != 4'd0)
      fail($sformatf("quad %0d: notice mask %b outside its coverage %b", q.qid, mask, q.cov));
    if (mask == 4'd0) begin
      if (tag != 12'd0)
        fail($sformatf("quad %0d: notice of a rejected quad has tag %03h", q.qid, tag));
      return;
    end
    r.tag = tag;
    r.live = live_mask(q.qid, LIVE_PCT);
    r.depth = export_quad(q, 1'b0);
    r.due = longint'(cycle) + longint'($urandom_range(12, 2));
    returns.push_back(r);
  endtask

  task automatic take_masks();
    logic [19:0] qid;
    logic [3:0]  mask;
    if (cb_ready !== 1'b1)
      return;
    for (int lane = 0; lane < 2; lane++) begin
      if (cb_valid[SHIFTED][lane] !== 1'b1)
        continue;
      qid = cb_data[SHIFTED][24*lane +: 20];
      mask = cb_data[SHIFTED][24*lane + 20 +: 4];
      masks++;
      if (!mask_due.exists(qid)) begin
        fail($sformatf("pass-mask record for quad %0d, which has none due", qid));
        continue;
      end
      if ((mask & ~mask_due[qid]) != 4'd0)
        fail($sformatf("quad %0d: pass mask %b outside its coverage %b", qid, mask, mask_due[qid]));
      mask_due.delete(qid);
    end
  endtask

  task automatic take_return();
    if (return_busy && xdr_ready[SHIFTED] === 1'b1)
      return_busy = 1'b0;
  endtask

  task automatic take_l2_request();
    fill_t       f;
    logic [39:0] addr;
    if (l2_req_valid[SHIFTED] !== 1'b1 || l2_req_ready !== 1'b1)
      return;
    addr = l2_req_addr[SHIFTED];
    if (l2_req_write[SHIFTED] === 1'b1) begin
      l2_mem[{addr[39:5], 5'd0}] = l2_req_data[SHIFTED];
      if (addr[7:5] == 3'd7)
        writebacks++;
    end else begin
      f.addr = {addr[39:8], 8'd0};
      f.due = longint'(cycle) + longint'($urandom_range(30, 10));
      fills.push_back(f);
      fills_seen++;
    end
  endtask

  task automatic take_l2_response();
    if (!response_busy || l2_rsp_ready[SHIFTED] !== 1'b1)
      return;
    response_busy = 1'b0;
    fill_beat++;
    if (fill_beat == 8) begin
      fill_beat = 0;
      void'(fills.pop_front());
    end
  endtask

  // ==========================================================================
  // Comparison of the slices
  // ==========================================================================

  int mismatches = 0;

  task automatic same(input string name, input logic [255:0] shifted, input logic [255:0] reference);
    if (shifted === reference)
      return;
    mismatches++;
    $display("compare: %s differs, shifted %0h, reference %0h", name, shifted, reference);
  endtask

  // Valid and ready outputs every cycle, data while its valid is high
  task automatic compare_outputs();
    int previous;
    previous = mismatches;
    same("qin_ready", qin_ready[SHIFTED], qin_ready[REFERENCE]);
    same("ntc_valid", ntc_valid[SHIFTED], ntc_valid[REFERENCE]);
    same("xdr_ready", xdr_ready[SHIFTED], xdr_ready[REFERENCE]);
    same("cb_valid", cb_valid[SHIFTED], cb_valid[REFERENCE]);
    same("l2_req_valid", l2_req_valid[SHIFTED], l2_req_valid[REFERENCE]);
    same("l2_rsp_ready", l2_rsp_ready[SHIFTED], l2_rsp_ready[REFERENCE]);
    same("axi_awready", axi_awready[SHIFTED], axi_awready[REFERENCE]);
    same("axi_wready", axi_wready[SHIFTED], axi_wready[REFERENCE]);
    same("axi_bvalid", axi_bvalid[SHIFTED], axi_bvalid[REFERENCE]);
    same("axi_arready", axi_arready[SHIFTED], axi_arready[REFERENCE]);
    same("axi_rvalid", axi_rvalid[SHIFTED], axi_rvalid[REFERENCE]);

    if (ntc_valid[SHIFTED] === 1'b1)
      same("ntc_data", ntc_data[SHIFTED], ntc_data[REFERENCE]);
    for (int lane = 0; lane < 2; lane++)
      if (cb_valid[SHIFTED][lane] === 1'b1)
        same($sformatf("cb_data lane %0d", lane), cb_data[SHIFTED][24*lane +: 24], cb_data[REFERENCE][24*lane +: 24]);
    if (l2_req_valid[SHIFTED] === 1'b1) begin
      same("l2_req_write", l2_req_write[SHIFTED], l2_req_write[REFERENCE]);
      same("l2_req_addr", l2_req_addr[SHIFTED], l2_req_addr[REFERENCE]);
      if (l2_req_write[SHIFTED] === 1'b1)
        same("l2_req_data", l2_req_data[SHIFTED], l2_req_data[REFERENCE]);
    end
    if (axi_bvalid[SHIFTED] === 1'b1)
      same("axi_bresp", axi_bresp[SHIFTED], axi_bresp[REFERENCE]);
    if (axi_rvalid[SHIFTED] === 1'b1) begin
      same("axi_rdata", axi_rdata[SHIFTED], axi_rdata[REFERENCE]);
      same("axi_rresp", axi_rresp[SHIFTED], axi_rresp[REFERENCE]);
    end

    if (mismatches != previous)
      fail("outputs of the shifted slice differ from the reference");
  endtask

  // Equal unknowns pass the comparison, so both slices are checked for them
  task automatic known(input int side, input string name, input logic [255:0] value);
    if ($isunknown(value))
      fail($sformatf("unknown %s at the %s slice", name, SIDE[side]));
  endtask

  task automatic check_known();
    for (int side = 0; side < 2; side++) begin
      known(side, "qin_ready", qin_ready[side]);
      known(side, "ntc_valid", ntc_valid[side]);
      known(side, "xdr_ready", xdr_ready[side]);
      known(side, "cb_valid", cb_valid[side]);
      known(side, "l2_req_valid", l2_req_valid[side]);
      known(side, "l2_rsp_ready", l2_rsp_ready[side]);
      known(side, "axi_awready", axi_awready[side]);
      known(side, "axi_wready", axi_wready[side]);
      known(side, "axi_bvalid", axi_bvalid[side]);
      known(side, "axi_arready", axi_arready[side]);
      known(side, "axi_rvalid", axi_rvalid[side]);
      if (ntc_valid[side] === 1'b1)
        known(side, "ntc_data", ntc_data[side]);
      for (int lane = 0; lane < 2; lane++)
        if (cb_valid[side][lane] === 1'b1)
          known(side, $sformatf("cb_data lane %0d", lane), cb_data[side][24*lane +: 24]);
      if (l2_req_valid[side] === 1'b1)
        known(side, "l2_req_write and l2_req_addr", {l2_req_write[side], l2_req_addr[side]});
      if (l2_req_valid[side] === 1'b1 && l2_req_write[side] === 1'b1)
        known(side, "l2_req_data", l2_req_data[side]);
      if (axi_rvalid[side] === 1'b1)
        known(side, "axi_rdata", axi_rdata[side]);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (compare_on) begin
      check_known();
      compare_outputs();
    end
    if (environment_on) begin
      take_quads();
      take_notice();
      take_masks();
      take_return();
      take_l2_request();
      take_l2_response();
    end
  end

  // ==========================================================================
  // Control port
  // ==========================================================================

  // A negedge of clk inside the high phase of ctl_clk
  task automatic ctl_drive_point();
    do @(negedge clk); while (ctl_clk !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    bit address_done  = 1'b0;
    bit data_done     = 1'b0;
    bit response_done = 1'b0;
    int edges         = 0;
    ctl_drive_point();
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_bready = 1'b1;
    while (!response_done) begin
      @(posedge ctl_clk);
      if (axi_awvalid && axi_awready[SHIFTED] === 1'b1)
        address_done = 1'b1;
      if (axi_wvalid && axi_wready[SHIFTED] === 1'b1)
        data_done = 1'b1;
      if (axi_bvalid[SHIFTED] === 1'b1) begin
        response_done = 1'b1;
        if (axi_bresp[SHIFTED] !== 2'b00)
          fail($sformatf("write to %03h answered %b", addr, axi_bresp[SHIFTED]));
      end
      if (++edges > AXI_LIMIT) begin
        fail($sformatf("write to %03h not answered", addr));
        response_done = 1'b1;
      end
      @(negedge clk);
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    int edges        = 0;
    data = '0;
    ctl_drive_point();
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    axi_rready = 1'b1;
    while (!data_done) begin
      @(posedge ctl_clk);
      if (axi_rvalid[SHIFTED] === 1'b1) begin
        data = axi_rdata[SHIFTED];
        data_done = 1'b1;
      end
      if (axi_arvalid && axi_arready[SHIFTED] === 1'b1)
        address_done = 1'b1;
      if (++edges > AXI_LIMIT) begin
        fail($sformatf("read of %03h not answered", addr));
        data_done = 1'b1;
      end
      @(negedge clk);
      if (address_done)
        axi_arvalid = 1'b0;
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] addr, input int unsigned value, input string name);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== value)
      fail($sformatf("%s reads %0d, the bench counted %0d", name, data, value));
  endtask

  // ==========================================================================
  // Sequence steps
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Starts at a falling edge of clk. The control reset lies inside the core
  // reset, and the reference leaves its resets with the shifted slice when
  // release_reference is set.
  task automatic apply_resets(input bit core, input bit control, input bit release_reference);
    fork
      begin
        if (core)
          rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        if (release_reference)
          reference_rst_n = 1'b1;
      end
      begin
        ctl_drive_point();
        if (control)
          ctl_rst_n = 1'b0;
        repeat (CTL_RESET_CYCLES) @(posedge ctl_clk);
        @(negedge clk);
        ctl_rst_n = 1'b1;
        if (release_reference)
          reference_ctl_rst_n = 1'b1;
      end
    join
  endtask

  task automatic wait_drain();
    int count = 0;
    while (offer_open || mask_due.size() > 0 || export_wait.size() > 0 || returns.size() > 0 || return_busy) begin
      @(posedge clk);
      if (++count > DRAIN_LIMIT) begin
        fail($sformatf("%0d pass masks and %0d notices still due after %0d cycles",
                       mask_due.size(), export_wait.size(), DRAIN_LIMIT));
        return;
      end
    end
  endtask

  task automatic flush();
    logic [31:0] status;
    int          polls = 0;
    axi_write(REG_CMD, 32'h1);
    do begin
      axi_read(REG_STATUS, status);
      if (++polls > DRAIN_LIMIT / 8) begin
        fail("flush did not finish");
        return;
      end
    end while (status[0] !== 1'b0);
    while (fills.size() > 0 || response_busy)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  string skip_reset = "";

  initial begin
    int     shift_cycles;
    longint drain_start;
    bit     core_reset;
    bit     control_reset;

    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (!(skip_reset inside {"", "core", "control"}))
      $fatal(1, "skip_reset takes core or control, not %s", skip_reset);
    core_reset = skip_reset != "core";
    control_reset = skip_reset != "control";

    // Power-up resets, then registers off their defaults so that a missed
    // control reset after the shift shows at the outputs
    $display("step: power-up resets at cycle %0d", cycle);
    apply_resets(1'b1, 1'b1, 1'b0);
    wait_cycles(4);
    axi_write(REG_BASE_LO, 32'h0012_3400);
    axi_write(REG_CTRL, 32'h0);

    // Traffic, stopped with quads in flight
    $display("step: traffic at cycle %0d", cycle);
    outputs_taken();
    environment_on = 1'b1;
    quads_on = 1'b1;
    wait_cycles(WARM_CYCLES);
    $display("traffic: %0d quads accepted, %0d notices, %0d pass masks, %0d fills",
             quads_accepted, notices, masks, fills_seen);

    // Shift
    shift_cycles = $urandom_range(SHIFT_MAX, SHIFT_MIN);
    @(negedge clk);
    environment_on = 1'b0;
    quads_on = 1'b0;
    environment_clear();
    inputs_idle();
    scan_en = 1'b1;
    shift_clock = 1'b1;
    $display("step: shift for %0d cycles at cycle %0d", shift_cycles, cycle);
    repeat (shift_cycles) begin
      scan_in = 20'($urandom);
      @(negedge clk);
    end
    scan_en = 1'b0;
    scan_in = '0;
    shift_clock = 1'b0;

    // Resets after the shift, the reference released with them
    $display("step: resets at cycle %0d%s", cycle,
             (skip_reset == "") ? "" : $sformatf(", %s reset left out", skip_reset));
    apply_resets(core_reset, control_reset, 1'b1);
    compare_on = 1'b1;
    compare_from = longint'(cycle);

    // Checked traffic, drain and flush
    $display("step: checked traffic at cycle %0d", cycle);
    outputs_taken();
    environment_on = 1'b1;
    quads_on = 1'b1;
    wait_cycles(CHECK_CYCLES);
    quads_on = 1'b0;
    drain_start = longint'(cycle);
    wait_drain();
    flush();
    $display("drain: %0d cycles with the flush", longint'(cycle) - drain_start);
    expect_register(REG_QUADS, quads_accepted, "QUADS");
    expect_register(REG_FILLS, fills_seen, "FILLS");
    expect_register(REG_WRITEBACKS, writebacks, "WRITEBACKS");
    wait_cycles(20);

    // Activity
    $display("checked: %0d quads accepted, %0d notices, %0d pass masks, %0d fills, %0d write-backs",
             quads_accepted, notices, masks, fills_seen, writebacks);
    if (quads_accepted < MIN_QUADS)
      fail($sformatf("%0d quads accepted, fewer than %0d", quads_accepted, MIN_QUADS));
    if (notices < MIN_NOTICES)
      fail($sformatf("%0d notices, fewer than %0d", notices, MIN_NOTICES));
    if (masks != quads_accepted)
      fail($sformatf("%0d pass masks for %0d quads", masks, quads_accepted));
    if (fills_seen < MIN_FILLS)
      fail($sformatf("%0d fills, fewer than %0d", fills_seen, MIN_FILLS));
    if (writebacks < MIN_WRITEBACKS)
      fail($sformatf("%0d write-backs, fewer than %0d", writebacks, MIN_WRITEBACKS));

    if (errors != 0)
      $fatal(1, "shift_recovery_slice_tb: FAIL, %0d errors", errors);
    $display("shift_recovery_slice_tb: PASS, %0d cycles compared", longint'(cycle) - compare_from);
    $finish;
  end

  // Watchdog
  initial begin
    wait_cycles(RUN_LIMIT);
    $fatal(1, "shift_recovery_slice_tb: FAIL, run not finished in %0d cycles", RUN_LIMIT);
  end

endmodule
