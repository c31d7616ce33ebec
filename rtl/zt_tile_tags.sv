// ============================================================================
// zt_tile_tags.sv  Tile tags, counts and bounds of one pipe
// ============================================================================

module zt_tile_tags #(
  parameter int TILES = 32,
  localparam int SLOT_W = $clog2(TILES)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Tag stage
  input  logic              quad_valid,
  input  logic [191:0]      quad,
  output logic              quad_pop,

  // Early-test stage register
  input  logic              et_ready,
  output logic              et_valid,
  output logic              et_reorder,
  output logic [SLOT_W-1:0] et_slot,
  output logic [TILES-1:0]  et_slot_onehot,
  output logic [127:0]      et_depth,
  output logic [19:0]       et_qid,
  output logic [3:0]        et_position,
  output logic [3:0]        et_coverage,
  output logic [2:0]        et_function,
  output logic              et_write_enable,
  output logic [1:0]        et_export,
  output logic [31:0]       et_bound_min,
  output logic [31:0]       et_bound_max,
  output logic              et_bound_nan,
  output logic              et_early_on,
  output logic              et_hold,

  // Count releases, one-hot by slot
  input  logic [TILES-1:0]  undo_onehot,
  input  logic              undo_reorder,
  input  logic [TILES-1:0]  commit_grant_onehot,
  input  logic [TILES-1:0]  direct_grant_onehot,
  input  logic [TILES-1:0]  retire_onehot,
  input  logic              retire_dirty,

  // Fill completion, held until taken
  input  logic              fill_done,
  input  logic [SLOT_W-1:0] fill_done_slot,
  input  logic [31:0]       fill_done_min,
  input  logic [31:0]       fill_done_max,
  input  logic              fill_done_nan,
  output logic              fill_done_taken,

  // Slot state for the final test
  output logic [TILES-1:0]  slot_filling,
  output logic [TILES-1:0]  slot_waiting,

  // L2 requests
  input  logic              request_room,
  output logic              writeback_push,
  output logic [29:0]       writeback_tile,
  output logic [SLOT_W-1:0] writeback_slot,
  output logic              fill_push,
  output logic [29:0]       fill_tile,
  output logic [SLOT_W-1:0] fill_slot,

  // Flush
  input  logic              flush_req,
  input  logic              input_empty,
  input  logic              l2_idle,
  output logic              flush_ack
);

  localparam logic [31:0] KEY_POS_INF = 32'hFF80_0000;
  localparam logic [31:0] KEY_NEG_INF = 32'h007F_FFFF;

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [27:0]       tag_q [TILES];
  logic [TILES-1:0]  slot_valid;
  logic [TILES-1:0]  slot_dirty;
  logic [TILES-1:0]  early_on;
  logic [TILES-1:0]  bound_empty;
  logic [31:0]       bound_min [TILES];
  logic [31:0]       bound_max [TILES];
  logic [TILES-1:0]  bound_nan;
  logic [8:0]        pending [TILES];
  logic [8:0]        waiting [TILES];
  logic [8:0]        busy [TILES];
  logic [TILES-1:0]  pending_nonzero;
  logic [TILES-1:0]  busy_nonzero;

  // ==========================================================================
  // Tag stage
  // ==========================================================================

  logic [29:0]       quad_tile;
  logic [27:0]       quad_tag;
  logic              quad_export_on;
  logic [TILES-1:0]  match;
  logic              hit;
  logic [SLOT_W-1:0] match_index;
  logic              reorder;
  logic              flush_hold;
  logic              stage_free;
  logic              victim_ready;
  logic              victim_valid;
  logic [TILES-1:0]  victim_onehot;
  logic [SLOT_W-1:0] victim_index;
  logic              take;
  logic              allocate;
  logic [TILES-1:0]  use_slot;
  logic [SLOT_W-1:0] slot_index;
  logic [1:0]        pipe_number;

  assign quad_tile = quad[157:128];
  assign quad_export_on = (quad[191:190] != 2'd0);

  // The two low tile bits follow from the pipe hash, so tags hold t[29:2]
  assign quad_tag = quad_tile[29:2];

  // Match
  always_comb begin
    match_index = '0;
    for (int i = 0; i < TILES; i++) begin
      match[i] = slot_valid[i] && (tag_q[i] == quad_tag);
      match_index = match_index | ({SLOT_W{match[i]}} & SLOT_W'(i));
    end
  end

  assign hit = |match;

  // Route
  assign reorder = quad_export_on || (|(match & pending_nonzero));

  // Advance
  // A hit needs only the stage to be free, so the late match enters each
  // slot directly instead of through the take signal.
  assign stage_free = quad_valid && et_ready && !flush_hold;
  assign victim_ready = stage_free && victim_valid && request_room;
  assign take = (stage_free && hit) || victim_ready;
  assign allocate = victim_ready && !hit;
  assign quad_pop = take;
  assign use_slot = ({TILES{stage_free}} & match) | ({TILES{allocate}} & victim_onehot);
  assign slot_index = hit ? match_index : victim_index;

  // Pipe number, the same for every quad of this pipe
  always_ff @(posedge clk) begin
    if (quad_valid) begin
      pipe_number <= quad_tile[1:0] ^ quad_tile[3:2] ^ quad_tile[5:4];
    end
  end

  // ==========================================================================
  // Quad range for widening
  // ==========================================================================

  logic        quad_widen;
  logic [31:0] quad_widen_min;
  logic [31:0] quad_widen_max;
  logic        quad_widen_nan;

  zt_quad_range u_quad_range (
    .depth         (quad[127:0]),
    .coverage      (quad[185:182]),
    .test_function (quad[188:186]),
    .write_enable  (quad[189]),
    .export_mode   (quad[191:190]),
    .widen         (quad_widen),
    .widen_min     (quad_widen_min),
    .widen_max     (quad_widen_max),
    .widen_nan     (quad_widen_nan)
  );

  // ==========================================================================
  // Early-test stage register
  // ==========================================================================

  logic        et_load;
  logic        et_clk;
  logic        et_widen;
  logic [31:0] et_widen_min;
  logic [31:0] et_widen_max;
  logic        et_widen_nan;

  // Data loads whenever the stage can take a quad, valid only on a take
  assign et_load = quad_valid && et_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      et_valid <= 1'b0;
    end else if (et_ready) begin
      et_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (et_load) begin
      et_reorder <= reorder;
      et_slot <= slot_index;
      et_slot_onehot <= use_slot;
    end
  end

  zt_clock_gate u_et_gate (
    .clk     (clk),
    .en      (et_load),
    .scan_en (scan_en),
    .gclk    (et_clk)
  );

  always_ff @(posedge et_clk) begin
    et_depth <= quad[127:0];
    et_qid <= quad[177:158];
    et_position <= quad[181:178];
    et_coverage <= quad[185:182];
    et_function <= quad[188:186];
    et_write_enable <= quad[189];
    et_export <= quad[191:190];
    et_widen <= quad_widen;
    et_widen_min <= quad_widen_min;
    et_widen_max <= quad_widen_max;
    et_widen_nan <= quad_widen_nan;
  end

  // ==========================================================================
  // Bound read and widening
  // ==========================================================================

  // The bound has one read and one write port, selected by a register. A
  // completed fill takes them for one cycle, in which the early-test stage
  // holds, so the merge never waits for the stage to move.
  logic              merge;
  logic              merge_start;
  logic [SLOT_W-1:0] bound_slot;
  logic [TILES-1:0]  bound_slot_onehot;
  logic [TILES-1:0]  fill_done_onehot;
  logic              bound_is_empty;
  logic [31:0]       read_min;
  logic [31:0]       read_max;
  logic              read_nan;
  logic              widen_valid;
  logic [31:0]       widen_min;
  logic [31:0]       widen_max;
  logic              widen_nan;
  logic              widen_below_min;
  logic              max_below_widen;
  logic [31:0]       new_min;
  logic [31:0]       new_max;
  logic              new_nan;

  assign fill_done_onehot = TILES'(1) << fill_done_slot;
  assign merge_start = fill_done && !merge;
  assign fill_done_taken = merge_start;
  assign et_hold = merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge <= 1'b0;
    end else begin
      merge <= merge_start;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_start) begin
      bound_slot <= fill_done_slot;
      bound_slot_onehot <= fill_done_onehot;
    end else if (take) begin
      bound_slot <= slot_index;
      bound_slot_onehot <= use_slot;
    end else begin
      bound_slot <= et_slot;
      bound_slot_onehot <= et_slot_onehot;
    end
  end

  // A new slot is marked empty instead of written, so every slot loads its
  // bound from one shared value.
  assign bound_is_empty = bound_empty[bound_slot];
  assign read_min = bound_is_empty ? KEY_POS_INF : bound_min[bound_slot];
  assign read_max = bound_is_empty ? KEY_NEG_INF : bound_max[bound_slot];
  assign read_nan = !bound_is_empty && bound_nan[bound_slot];

  assign et_bound_min = read_min;
  assign et_bound_max = read_max;
  assign et_bound_nan = read_nan;
  assign et_early_on = early_on[bound_slot];

  // The fill registers hold their range through the merge cycle
  assign widen_valid = merge || (et_valid && et_widen);
  assign widen_min = merge ? fill_done_min : et_widen_min;
  assign widen_max = merge ? fill_done_max : et_widen_max;
  assign widen_nan = merge ? fill_done_nan : et_widen_nan;

  // verilator lint_off PINCONNECTEMPTY
  zt_key_compare u_min_compare (
    .a     (widen_min),
    .b     (read_min),
    .below (widen_below_min),
    .equal ()
  );

  zt_key_compare u_max_compare (
    .a     (read_max),
    .b     (widen_max),
    .below (max_below_widen),
    .equal ()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign new_min = widen_below_min ? widen_min : read_min;
  assign new_max = max_below_widen ? widen_max : read_max;
  assign new_nan = read_nan || widen_nan;

  // ==========================================================================
  // Victim choice
  // ==========================================================================

  // Two candidates are chosen from the registered state of the previous
  // cycle. The quad of that cycle may have taken the first one, and then
  // the second stands, so the late match never reaches the priority logic.
  logic [TILES-1:0]  eligible;
  logic [TILES-1:0]  free_slots;
  logic [TILES-1:0]  first_pick;
  logic [TILES-1:0]  second_pick;
  logic [TILES-1:0]  first_onehot;
  logic [TILES-1:0]  second_onehot;
  logic [SLOT_W-1:0] first_index;
  logic [SLOT_W-1:0] second_index;
  logic              first_ok;
  logic              second_ok;
  logic [TILES-1:0]  used;
  logic              first_taken;
  logic [SLOT_W-1:0] round_robin;

  function automatic logic [TILES-1:0] lowest_one(input logic [TILES-1:0] bits);
    logic [TILES-1:0] result;
    logic             seen;
    seen = 1'b0;
    for (int i = 0; i < TILES; i++) begin
      result[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
    return result;
  endfunction

  function automatic logic [TILES-1:0] first_after(input logic [TILES-1:0] bits, input logic [SLOT_W-1:0] last);
    logic [TILES-1:0] above;
    for (int i = 0; i < TILES; i++) begin
      above[i] = bits[i] && (SLOT_W'(i) > last);
    end
    return (above != '0) ? lowest_one(above) : lowest_one(bits);
  endfunction

  function automatic logic [SLOT_W-1:0] encode(input logic [TILES-1:0] onehot);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int i = 0; i < TILES; i++) begin
      index = index | ({SLOT_W{onehot[i]}} & SLOT_W'(i));
    end
    return index;
  endfunction

  // A slot whose fill is complete but not yet merged into its bound is kept
  assign eligible = ~pending_nonzero & ~busy_nonzero & ~slot_filling & ~({TILES{fill_done}} & fill_done_onehot);
  assign free_slots = eligible & ~slot_valid;
  assign first_pick = (free_slots != '0) ? lowest_one(free_slots) : first_after(eligible, round_robin);
  assign second_pick = ((free_slots & ~first_pick) != '0) ? lowest_one(free_slots & ~first_pick) : first_after(eligible & ~first_pick, round_robin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_ok <= 1'b0;
      second_ok <= 1'b0;
      used <= '0;
      round_robin <= SLOT_W'(TILES - 1);
    end else begin
      first_ok <= (eligible != '0);
      second_ok <= ((eligible & ~first_pick) != '0);
      used <= use_slot;
      if (allocate) begin
        round_robin <= victim_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    first_onehot <= first_pick;
    second_onehot <= second_pick;
    first_index <= encode(first_pick);
    second_index <= encode(second_pick);
  end

  assign first_taken = ((first_onehot & used) != '0);
  assign victim_valid = first_taken ? second_ok : first_ok;
  assign victim_onehot = first_taken ? second_onehot : first_onehot;
  assign victim_index = first_taken ? second_index : first_index;

  // ==========================================================================
  // Flush
  // ==========================================================================

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_WAIT,
    FLUSH_SCAN,
    FLUSH_DRAIN,
    FLUSH_DONE
  } flush_state_t;

  flush_state_t      flush_state;
  logic [SLOT_W-1:0] scan_index;
  logic              scan_step;
  logic              pipe_idle;

  assign pipe_idle = input_empty && !et_valid && !merge && (busy_nonzero == '0) && l2_idle;
  assign flush_hold = (flush_state == FLUSH_SCAN) || (flush_state == FLUSH_DRAIN);
  assign scan_step = (flush_state == FLUSH_SCAN) && request_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      scan_index <= '0;
      flush_ack <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_req) begin
            flush_state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (pipe_idle) begin
            flush_state <= FLUSH_SCAN;
            scan_index <= '0;
          end
        end
        FLUSH_SCAN: begin
          if (scan_step) begin
            scan_index <= scan_index + 1'b1;
            if (scan_index == SLOT_W'(TILES - 1)) begin
              flush_state <= FLUSH_DRAIN;
            end
          end
        end
        FLUSH_DRAIN: begin
          if (l2_idle) begin
            flush_state <= FLUSH_DONE;
            flush_ack <= 1'b1;
          end
        end
        default: begin
          if (!flush_req) begin
            flush_state <= FLUSH_IDLE;
            flush_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // L2 requests
  // ==========================================================================

  logic [SLOT_W-1:0] old_slot;
  logic [27:0]       old_tag;

  // The scan and an allocation never meet, since the flush holds the tag stage
  assign old_slot = flush_hold ? scan_index : victim_index;
  assign old_tag = tag_q[old_slot];

  // Requests enter the L2 queue a cycle later, which request_room allows for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_push <= 1'b0;
      fill_push <= 1'b0;
    end else begin
      writeback_push <= (allocate || scan_step) && slot_valid[old_slot] && slot_dirty[old_slot];
      fill_push <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    writeback_slot <= old_slot;
    writeback_tile <= {old_tag, pipe_number ^ old_tag[1:0] ^ old_tag[3:2]};
    fill_tile <= quad_tile;
    fill_slot <= victim_index;
  end

  // ==========================================================================
  // Per-slot registers
  // ==========================================================================

  for (genvar i = 0; i < TILES; i++) begin : g_slot
    logic        alloc_here;
    logic        widen_here;
    logic        fill_here;
    logic        merge_here;
    logic        tag_clk;
    logic        bound_clk;
    logic [27:0] tag_here;
    logic [31:0] min_here;
    logic [31:0] max_here;
    logic        nan_here;
    logic        up;
    logic        pending_up;
    logic        waiting_up;
    logic        commit_down;
    logic        direct_down;
    logic        retire_down;
    logic        undo_down;
    logic        pending_raise;
    logic        waiting_raise;
    logic        busy_raise;

    assign alloc_here = allocate && victim_onehot[i];
    assign widen_here = widen_valid && bound_slot_onehot[i];
    assign fill_here = fill_done && fill_done_onehot[i];
    assign merge_here = merge && bound_slot_onehot[i];

    // Tag
    zt_clock_gate u_tag_gate (
      .clk     (clk),
      .en      (alloc_here),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_here <= quad_tag;
    end

    assign tag_q[i] = tag_here;

    // Bound
    zt_clock_gate u_bound_gate (
      .clk     (clk),
      .en      (widen_here),
      .scan_en (scan_en),
      .gclk    (bound_clk)
    );

    always_ff @(posedge bound_clk) begin
      min_here <= new_min;
      max_here <= new_max;
      nan_here <= new_nan;
    end

    assign bound_min[i] = min_here;
    assign bound_max[i] = max_here;
    assign bound_nan[i] = nan_here;

    // Flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[i] <= 1'b0;
        slot_dirty[i] <= 1'b0;
        slot_filling[i] <= 1'b0;
        early_on[i] <= 1'b0;
        bound_empty[i] <= 1'b1;
      end else begin
        if (alloc_here) begin
          slot_valid[i] <= 1'b1;
          slot_dirty[i] <= 1'b0;
          slot_filling[i] <= 1'b1;
          early_on[i] <= 1'b0;
          bound_empty[i] <= 1'b1;
        end else if (scan_step && (scan_index == SLOT_W'(i))) begin
          slot_valid[i] <= 1'b0;
          slot_dirty[i] <= 1'b0;
        end else begin
          if (retire_onehot[i] && retire_dirty) begin
            slot_dirty[i] <= 1'b1;
          end
          if (widen_here) begin
            bound_empty[i] <= 1'b0;
          end
          if (fill_here) begin
            slot_filling[i] <= 1'b0;
          end
          if (merge_here) begin
            early_on[i] <= 1'b1;
          end
        end
      end
    end

    // Counts
    // The increment of the tag stage is held in a register and added in
    // the next cycle, so the late match never reaches an adder. Until then
    // it is ORed into the nonzero flags, which are all that the next quad,
    // the victim choice and the final test read.
    assign up = use_slot[i];
    assign pending_up = up && (quad_export_on || (match[i] && pending_nonzero[i]));
    assign waiting_up = up && !(quad_export_on || (match[i] && pending_nonzero[i]));
    assign commit_down = commit_grant_onehot[i];
    assign direct_down = direct_grant_onehot[i];
    assign retire_down = retire_onehot[i];
    assign undo_down = undo_onehot[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_raise <= 1'b0;
        waiting_raise <= 1'b0;
        busy_raise <= 1'b0;
        pending[i] <= '0;
        waiting[i] <= '0;
        busy[i] <= '0;
      end else begin
        pending_raise <= pending_up;
        waiting_raise <= waiting_up;
        busy_raise <= up;
        pending[i] <= pending[i] + 9'(pending_raise) - 9'(commit_down) - 9'(undo_down && undo_reorder);
        waiting[i] <= waiting[i] + 9'(waiting_raise) - 9'(direct_down) - 9'(undo_down && !undo_reorder);
        busy[i] <= busy[i] + 9'(busy_raise) - 9'(retire_down) - 9'(undo_down);
      end
    end

    assign pending_nonzero[i] = (pending[i] != 9'd0) || pending_raise;
    assign busy_nonzero[i] = (busy[i] != 9'd0) || busy_raise;
    assign slot_waiting[i] = (waiting[i] != 9'd0) || waiting_raise;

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
        assert (!(pending_raise && (pending[i] == 9'h1FF)));
        assert (!(busy_raise && (busy[i] == 9'h1FF)));
        assert (!((commit_down || (undo_down && undo_reorder)) && (pending[i] == 9'd0)));
        assert (!((direct_down || (undo_down && !undo_reorder)) && (waiting[i] == 9'd0)));
        assert (!((retire_down || undo_down) && (busy[i] == 9'd0)));
        assert (!(alloc_here && (widen_here || fill_here || merge_here)));
      end
    end
`endif
  end

endmodule
