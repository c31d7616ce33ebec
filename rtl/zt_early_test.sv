// ============================================================================
// zt_early_test.sv  Early bound test, route decision and reorder queue
// ============================================================================

module zt_early_test #(
  parameter int TILES = 32,
  parameter int REORDER_DEPTH = 8,
  parameter int DECISION_CREDITS = 8,
  localparam int SLOT_W = $clog2(TILES)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              early_enable,

  // Stage register
  input  logic              et_valid,
  input  logic              et_reorder,
  input  logic [SLOT_W-1:0] et_slot,
  input  logic [TILES-1:0]  et_slot_onehot,
  input  logic [127:0]      et_depth,
  input  logic [19:0]       et_qid,
  input  logic [3:0]        et_position,
  input  logic [3:0]        et_coverage,
  input  logic [2:0]        et_function,
  input  logic              et_write_enable,
  input  logic [1:0]        et_export,
  input  logic [31:0]       et_bound_min,
  input  logic [31:0]       et_bound_max,
  input  logic              et_bound_nan,
  input  logic              et_early_on,
  input  logic              et_hold,
  output logic              et_ready,

  // Route decision
  output logic              dec_valid,
  output logic [1:0]        dec_kind,
  output logic [3:0]        dec_mask,
  input  logic              dec_credit,

  // Direct queue
  input  logic              direct_full,
  output logic              direct_load,
  output logic              direct_push,
  output logic [164:0]      direct_entry,

  // Reorder bus
  input  logic              rob_grant,
  output logic [164:0]      rob_data,

  // Early reject record, one cycle after the decision
  input  logic              reject_room,
  output logic              reject_push,
  output logic [19:0]       reject_qid,

  // Count release of a rejected quad
  output logic [TILES-1:0]  undo_onehot,
  output logic              undo_reorder
);

  localparam logic [31:0] KEY_POS_INF = 32'hFF80_0000;
  localparam logic [31:0] KEY_NEG_INF = 32'h007F_FFFF;

  localparam logic [2:0] FN_NEVER      = 3'd0;
  localparam logic [2:0] FN_LESS       = 3'd1;
  localparam logic [2:0] FN_EQUAL      = 3'd2;
  localparam logic [2:0] FN_LESS_EQUAL = 3'd3;
  localparam logic [2:0] FN_GREATER    = 3'd4;
  localparam logic [2:0] FN_NOT_EQUAL  = 3'd5;
  localparam logic [2:0] FN_GREATER_EQ = 3'd6;

  localparam logic [1:0] EXPORT_NONE  = 2'd0;
  localparam logic [1:0] EXPORT_GE    = 2'd1;
  localparam logic [1:0] EXPORT_LE    = 2'd2;

  localparam logic [1:0] KIND_DIRECT  = 2'd0;
  localparam logic [1:0] KIND_REORDER = 2'd1;
  localparam logic [1:0] KIND_REJECT  = 2'd2;

  localparam int CREDIT_W = $clog2(DECISION_CREDITS + 1);

  // ==========================================================================
  // Early test per pixel
  // ==========================================================================

  logic       test_on;
  logic       low_from_depth;
  logic       high_from_depth;
  logic [3:0] pixel_reject;
  logic [3:0] early_mask;
  logic       reject;

  assign test_on = et_early_on && early_enable;
  assign low_from_depth = (et_export == EXPORT_NONE) || (et_export == EXPORT_GE);
  assign high_from_depth = (et_export == EXPORT_NONE) || (et_export == EXPORT_LE);

  for (genvar i = 0; i < 4; i++) begin : g_pixel
    logic [31:0] key;
    logic        nan;
    logic [31:0] low_key;
    logic [31:0] high_key;
    logic        low_nan;
    logic        high_nan;
    logic        max_below_low;
    logic        max_equal_low;
    logic        high_below;
    logic        high_equal;
    logic        low_above_max;
    logic        low_equal_max;
    logic        high_below_min;
    logic        high_equal_min;
    logic        nan_plain;
    logic        rule;

    zt_d32f_key u_key (
      .depth (et_depth[32*i +: 32]),
      .key   (key),
      .nan   (nan)
    );

    assign low_key = low_from_depth ? key : KEY_NEG_INF;
    assign high_key = high_from_depth ? key : KEY_POS_INF;
    assign low_nan = low_from_depth && nan;
    assign high_nan = high_from_depth && nan;

    zt_key_compare u_low_compare (
      .a     (et_bound_max),
      .b     (low_key),
      .below (max_below_low),
      .equal (max_equal_low)
    );

    zt_key_compare u_high_compare (
      .a     (high_key),
      .b     (et_bound_min),
      .below (high_below),
      .equal (high_equal)
    );

    assign low_above_max = !low_nan && max_below_low;
    assign low_equal_max = !low_nan && max_equal_low;
    assign high_below_min = !high_nan && high_below;
    assign high_equal_min = !high_nan && high_equal;
    assign nan_plain = nan && (et_export == EXPORT_NONE);

    always_comb begin
      case (et_function)
        FN_LESS:       rule = low_above_max || low_equal_max || nan_plain;
        FN_EQUAL:      rule = high_below_min || low_above_max || nan_plain;
        FN_LESS_EQUAL: rule = low_above_max || nan_plain;
        FN_GREATER:    rule = high_below_min || high_equal_min || nan_plain;
        FN_NOT_EQUAL:  rule = (et_export == EXPORT_NONE) && !nan && low_equal_max && high_equal_min && !et_bound_nan;
        FN_GREATER_EQ: rule = high_below_min || nan_plain;
        default:       rule = 1'b0;
      endcase
    end

    assign pixel_reject[i] = (et_function == FN_NEVER) || (test_on && rule);
  end

  assign early_mask = et_coverage & ~pixel_reject;
  assign reject = (early_mask == 4'b0000);

  // ==========================================================================
  // Advance
  // ==========================================================================

  logic [CREDIT_W-1:0] decision_credits;
  logic                reorder_full;
  logic                go;

  // Room is required everywhere the quad might go, so the late reject
  // result never reaches the stall. A bound merge holds the stage a cycle.
  assign go = et_valid && !et_hold && (decision_credits != '0) && reject_room && (et_reorder ? !reorder_full : !direct_full);
  assign et_ready = !et_valid || go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_credits <= CREDIT_W'(DECISION_CREDITS);
    end else begin
      decision_credits <= decision_credits + CREDIT_W'(dec_credit) - CREDIT_W'(go);
    end
  end

  // ==========================================================================
  // Decision register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_kind <= KIND_DIRECT;
      dec_mask <= 4'b0000;
    end else begin
      dec_valid <= go;
      if (!go) begin
        dec_kind <= KIND_DIRECT;
      end else if (reject) begin
        dec_kind <= KIND_REJECT;
      end else if (et_reorder) begin
        dec_kind <= KIND_REORDER;
      end else begin
        dec_kind <= KIND_DIRECT;
      end
      dec_mask <= go ? early_mask : 4'b0000;
    end
  end

  // ==========================================================================
  // Queue entries
  // ==========================================================================

  logic [164:0] entry;
  logic         direct_go;
  logic         reorder_go;

  // Reorder bus record: depth, quad id, position, slot, function, mask, write enable
  assign entry = {et_write_enable, early_mask, et_function, 5'(et_slot), et_position, et_qid, et_depth};

  // Entries load while the stage holds the quad, and the queues move
  // their tails a cycle later, so the late reject reaches only registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_go <= 1'b0;
      reorder_go <= 1'b0;
      reject_push <= 1'b0;
    end else begin
      direct_go <= go && !et_reorder && !reject;
      reorder_go <= go && et_reorder && !reject;
      reject_push <= go && reject;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      reject_qid <= et_qid;
    end
  end

  assign direct_load = et_valid && !et_reorder && !direct_full;
  assign direct_push = direct_go;
  assign direct_entry = entry;

  // ==========================================================================
  // Reorder queue
  // ==========================================================================

  logic         reorder_empty;
  logic         reorder_load;
  logic         reorder_push;
  logic [164:0] reorder_head;

  assign reorder_load = et_valid && et_reorder && !reorder_full;
  assign reorder_push = reorder_go;

  zt_queue #(
    .WIDTH         (165),
    .DEPTH         (REORDER_DEPTH),
    .DEFERRED_PUSH (1'b1)
  ) u_reorder_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (reorder_load),
    .push    (reorder_push),
    .wdata   (entry),
    .pop     (rob_grant),
    .rdata   (reorder_head),
    .empty   (reorder_empty),
    .full    (reorder_full)
  );

  // The reorder bus is an AND-OR tree, so the register is zero unless granted
  always_ff @(posedge clk) begin
    rob_data <= rob_grant ? reorder_head : '0;
  end

  // ==========================================================================
  // Early reject
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      undo_onehot <= '0;
    end else begin
      undo_onehot <= (go && reject) ? et_slot_onehot : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      undo_reorder <= et_reorder;
    end
  end

  // Checks
`ifndef SYNTHESIS
  // The checks wait for a reset of four cycles. A simulation may start in
  // any state, and the reset registers can then show a short false reset.
  // Shifting leaves every register undefined, so scan_en disarms the checks
  // until the next such reset.
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    if (scan_en)
      reset_cycles <= 0;
    else if (reset_cycles < 4)
      reset_cycles <= rst_n ? 0 : reset_cycles + 1;
  end

  always @(posedge clk) begin
    if (rst_n && !scan_en && reset_cycles == 4) begin
      assert (!(rob_grant && reorder_empty));
      assert (!(dec_credit && !go && (decision_credits == CREDIT_W'(DECISION_CREDITS))));
    end
  end
`endif

endmodule
