// ============================================================================
// zt_final_test.sv  Exact depth test, write merge and forwarding
// ============================================================================

module zt_final_test #(
  parameter int TILES = 32,
  parameter int DIRECT_DEPTH = 8,
  parameter int COMMIT_DEPTH = 4,
  localparam int SLOT_W = $clog2(TILES),
  localparam int BANKS = TILES / 8,
  localparam int BANK_W = $clog2(BANKS)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Direct queue
  input  logic              direct_load,
  input  logic              direct_push,
  input  logic [164:0]      direct_entry,
  output logic              direct_full,

  // Commit bus
  input  logic              cmt_valid,
  input  logic              cmt_we,
  input  logic [143:0]      cmt_data,
  output logic              cmt_credit,

  // Slot state
  input  logic [TILES-1:0]  slot_filling,
  input  logic [TILES-1:0]  slot_waiting,

  // Pass-mask room and results
  input  logic              result_room,
  output logic [1:0]        tests_in_flight,
  output logic              result_push,
  output logic              result_commit,
  output logic [19:0]       result_qid,
  output logic [3:0]        result_mask,

  // Bank access
  input  logic [BANKS-1:0]  bank_claim,
  output logic [BANKS-1:0]  bank_busy,
  output logic [BANKS-1:0]  read_direct,
  output logic [BANKS-1:0]  read_commit,
  output logic [6:0]        direct_addr,
  output logic [6:0]        commit_addr,
  output logic [BANK_W-1:0] read_data_bank,
  input  logic [127:0]      read_data,
  output logic              write_valid,
  output logic [BANK_W-1:0] write_bank,
  output logic [6:0]        write_addr,
  output logic              write_low,
  output logic              write_high,
  output logic [127:0]      write_data,

  // Count releases, one-hot by slot
  output logic [TILES-1:0]  commit_grant_onehot,
  output logic [TILES-1:0]  direct_grant_onehot,
  output logic [TILES-1:0]  retire_onehot,
  output logic              retire_dirty
);

  localparam logic [2:0] FN_LESS       = 3'd1;
  localparam logic [2:0] FN_EQUAL      = 3'd2;
  localparam logic [2:0] FN_LESS_EQUAL = 3'd3;
  localparam logic [2:0] FN_GREATER    = 3'd4;
  localparam logic [2:0] FN_NOT_EQUAL  = 3'd5;
  localparam logic [2:0] FN_GREATER_EQ = 3'd6;
  localparam logic [2:0] FN_ALWAYS     = 3'd7;

  function automatic logic [6:0] macro_address(input logic [SLOT_W-1:0] slot, input logic [3:0] position);
    return 7'({slot, position} >> BANK_W);
  endfunction

  // ==========================================================================
  // Queues
  // ==========================================================================

  logic         direct_pop;
  logic [164:0] direct_head;
  logic         direct_empty;
  logic         commit_pop;
  logic [144:0] commit_head;
  logic         commit_empty;
  logic         commit_full;

  zt_queue #(
    .WIDTH         (165),
    .DEPTH         (DIRECT_DEPTH),
    .DEFERRED_PUSH (1'b1)
  ) u_direct_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (direct_load),
    .push    (direct_push),
    .wdata   (direct_entry),
    .pop     (direct_pop),
    .rdata   (direct_head),
    .empty   (direct_empty),
    .full    (direct_full)
  );

  zt_queue #(
    .WIDTH (145),
    .DEPTH (COMMIT_DEPTH)
  ) u_commit_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (cmt_valid),
    .push    (cmt_valid),
    .wdata   ({cmt_we, cmt_data}),
    .pop     (commit_pop),
    .rdata   (commit_head),
    .empty   (commit_empty),
    .full    (commit_full)
  );

  // Head fields
  logic [SLOT_W-1:0] direct_slot;
  logic [3:0]        direct_position;
  logic [SLOT_W-1:0] commit_slot;
  logic [3:0]        commit_position;

  assign direct_slot = direct_head[152 +: SLOT_W];
  assign direct_position = direct_head[151:148];
  assign commit_slot = commit_head[128 +: SLOT_W];
  assign commit_position = commit_head[136:133];

  // ==========================================================================
  // Grant
  // ==========================================================================

  logic              rd_valid;
  logic              ts_valid;
  logic              wr_valid;
  logic [3:0]        wr_write_mask;
  logic [SLOT_W-1:0] wr_slot;
  logic [3:0]        wr_position;
  logic [BANKS-1:0]  bank_writing;
  logic [BANKS-1:0]  bank_blocked;
  logic              direct_ready;
  logic              commit_ready;
  logic              commit_first;
  logic              grant_direct;
  logic              grant_commit;
  logic [BANKS-1:0]  bank_reading;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_writing[b] = wr_valid && (wr_write_mask != 4'b0000) && (wr_position[BANK_W-1:0] == BANK_W'(b));
    end
  end

  // A single-port bank can't be read in the cycle it is written
  assign bank_blocked = bank_writing | bank_claim;

  assign direct_ready = !direct_empty && !slot_filling[direct_slot] && !bank_blocked[direct_position[BANK_W-1:0]];
  assign commit_ready = !commit_empty && !slot_filling[commit_slot] && !slot_waiting[commit_slot] && !bank_blocked[commit_position[BANK_W-1:0]];

  assign grant_direct = result_room && direct_ready && (!commit_ready || !commit_first);
  assign grant_commit = result_room && commit_ready && (!direct_ready || commit_first);

  assign direct_pop = grant_direct;
  assign commit_pop = grant_commit;

  // Alternate when both heads can go
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_first <= 1'b0;
    end else if (result_room && direct_ready && commit_ready) begin
      commit_first <= !commit_first;
    end
  end

  // Count releases and commit credit, one cycle after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_grant_onehot <= '0;
      direct_grant_onehot <= '0;
      cmt_credit <= 1'b0;
    end else begin
      commit_grant_onehot <= grant_commit ? (TILES'(1) << commit_slot) : '0;
      direct_grant_onehot <= grant_direct ? (TILES'(1) << direct_slot) : '0;
      cmt_credit <= grant_commit;
    end
  end

  // ==========================================================================
  // Read cycle
  // ==========================================================================

  logic [127:0]      grant_depth;
  logic [SLOT_W-1:0] grant_slot;
  logic [3:0]        grant_position;
  logic [3:0]        grant_mask;
  logic [2:0]        grant_function;
  logic              grant_write_enable;
  logic [19:0]       grant_qid;

  always_comb begin
    if (grant_commit) begin
      grant_depth = commit_head[127:0];
      grant_slot = commit_slot;
      grant_position = commit_position;
      grant_mask = commit_head[140:137];
      grant_function = commit_head[143:141];
      grant_write_enable = commit_head[144];
      grant_qid = 20'd0;
    end else begin
      grant_depth = direct_head[127:0];
      grant_slot = direct_slot;
      grant_position = direct_position;
      grant_mask = direct_head[163:160];
      grant_function = direct_head[159:157];
      grant_write_enable = direct_head[164];
      grant_qid = direct_head[147:128];
    end
  end

  // Each bank takes its enable and address select from the two grants
  // directly, apart from the wide select of the read-cycle register.
  logic             read_valid;
  logic [BANKS-1:0] direct_bank;
  logic [BANKS-1:0] commit_bank;

  assign direct_bank = BANKS'(1) << direct_position[BANK_W-1:0];
  assign commit_bank = BANKS'(1) << commit_position[BANK_W-1:0];
  assign read_direct = {BANKS{grant_direct}} & direct_bank;
  assign read_commit = {BANKS{grant_commit}} & commit_bank;
  assign direct_addr = macro_address(direct_slot, direct_position);
  assign commit_addr = macro_address(commit_slot, commit_position);
  assign bank_reading = read_direct | read_commit;
  assign read_valid = grant_direct || grant_commit;
  assign bank_busy = bank_reading | bank_writing;

  logic              rd_clk;
  logic [127:0]      rd_depth;
  logic [SLOT_W-1:0] rd_slot;
  logic [3:0]        rd_position;
  logic [3:0]        rd_mask;
  logic [2:0]        rd_function;
  logic              rd_write_enable;
  logic [19:0]       rd_qid;
  logic              rd_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read_valid;
    end
  end

  zt_clock_gate u_rd_gate (
    .clk     (clk),
    .en      (read_valid),
    .scan_en (scan_en),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_depth <= grant_depth;
    rd_slot <= grant_slot;
    rd_position <= grant_position;
    rd_mask <= grant_mask;
    rd_function <= grant_function;
    rd_write_enable <= grant_write_enable;
    rd_qid <= grant_qid;
    rd_commit <= grant_commit;
  end

  assign read_data_bank = rd_position[BANK_W-1:0];

  // ==========================================================================
  // Test cycle
  // ==========================================================================

  logic              ts_clk;
  logic [127:0]      ts_depth;
  logic [127:0]      ts_stored;
  logic [SLOT_W-1:0] ts_slot;
  logic [3:0]        ts_position;
  logic [3:0]        ts_mask;
  logic [2:0]        ts_function;
  logic              ts_write_enable;
  logic [19:0]       ts_qid;
  logic              ts_commit;
  logic [127:0]      wr_merged;
  logic [127:0]      merged;
  logic              forward_from_test;
  logic              forward_from_write;

  // Forwarding into the read cycle
  // A younger quad on the same word takes the word being merged in the
  // test cycle, else the word in the write cycle, else the macro data. The
  // stages never stall, so this covers every older write still in flight
  // and the test cycle reads its stored word straight from a register.
  assign forward_from_test = ts_valid && ({ts_slot, ts_position} == {rd_slot, rd_position});
  assign forward_from_write = wr_valid && ({wr_slot, wr_position} == {rd_slot, rd_position});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_valid <= 1'b0;
    end else begin
      ts_valid <= rd_valid;
    end
  end

  zt_clock_gate u_ts_gate (
    .clk     (clk),
    .en      (rd_valid),
    .scan_en (scan_en),
    .gclk    (ts_clk)
  );

  always_ff @(posedge ts_clk) begin
    ts_depth <= rd_depth;
    if (forward_from_test) begin
      ts_stored <= merged;
    end else if (forward_from_write) begin
      ts_stored <= wr_merged;
    end else begin
      ts_stored <= read_data;
    end
    ts_slot <= rd_slot;
    ts_position <= rd_position;
    ts_mask <= rd_mask;
    ts_function <= rd_function;
    ts_write_enable <= rd_write_enable;
    ts_qid <= rd_qid;
    ts_commit <= rd_commit;
  end

  logic [3:0]   pass;
  logic [3:0]   write_mask;

  for (genvar i = 0; i < 4; i++) begin : g_pixel
    logic [31:0] source_key;
    logic [31:0] stored_key;
    logic        source_nan;
    logic        stored_nan;
    logic        below;
    logic        equal;
    logic        result;

    zt_d32f_key u_source_key (
      .depth (ts_depth[32*i +: 32]),
      .key   (source_key),
      .nan   (source_nan)
    );

    zt_d32f_key u_stored_key (
      .depth (ts_stored[32*i +: 32]),
      .key   (stored_key),
      .nan   (stored_nan)
    );

    zt_key_compare u_compare (
      .a     (source_key),
      .b     (stored_key),
      .below (below),
      .equal (equal)
    );

    // Any compare with a NaN fails except not-equal and always
    always_comb begin
      if (source_nan || stored_nan) begin
        result = (ts_function == FN_NOT_EQUAL) || (ts_function == FN_ALWAYS);
      end else begin
        case (ts_function)
          FN_LESS:       result = below;
          FN_EQUAL:      result = equal;
          FN_LESS_EQUAL: result = below || equal;
          FN_GREATER:    result = !below && !equal;
          FN_NOT_EQUAL:  result = !equal;
          FN_GREATER_EQ: result = !below;
          FN_ALWAYS:     result = 1'b1;
          default:       result = 1'b0;
        endcase
      end
    end

    assign pass[i] = ts_mask[i] && result;
    assign write_mask[i] = pass[i] && ts_write_enable;
    assign merged[32*i +: 32] = write_mask[i] ? ts_depth[32*i +: 32] : ts_stored[32*i +: 32];
  end

  // ==========================================================================
  // Write cycle
  // ==========================================================================

  logic        wr_clk;
  logic [3:0]  wr_pass;
  logic [19:0] wr_qid;
  logic        wr_commit;

  logic [TILES-1:0] wr_slot_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_slot_onehot <= '0;
    end else begin
      wr_valid <= ts_valid;
      wr_slot_onehot <= ts_valid ? (TILES'(1) << ts_slot) : '0;
    end
  end

  zt_clock_gate u_wr_gate (
    .clk     (clk),
    .en      (ts_valid),
    .scan_en (scan_en),
    .gclk    (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_merged <= merged;
    wr_write_mask <= write_mask;
    wr_pass <= pass;
    wr_slot <= ts_slot;
    wr_position <= ts_position;
    wr_qid <= ts_qid;
    wr_commit <= ts_commit;
  end

  assign write_valid = wr_valid && (wr_write_mask != 4'b0000);
  assign write_bank = wr_position[BANK_W-1:0];
  assign write_addr = macro_address(wr_slot, wr_position);
  assign write_low = (wr_write_mask[1:0] != 2'b00);
  assign write_high = (wr_write_mask[3:2] != 2'b00);
  assign write_data = wr_merged;

  // Results and releases
  assign result_push = wr_valid;
  assign result_commit = wr_commit;
  assign result_qid = wr_qid;
  assign result_mask = wr_pass;

  assign retire_onehot = wr_slot_onehot;
  assign retire_dirty = (wr_write_mask != 4'b0000);

  assign tests_in_flight = 2'(rd_valid) + 2'(ts_valid) + 2'(wr_valid);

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
      assert (!(cmt_valid && commit_full));
      if (SLOT_W < 5) begin
        assert (direct_empty || (direct_head[156:152] >> SLOT_W) == '0);
        assert (commit_empty || (commit_head[132:128] >> SLOT_W) == '0);
      end
    end
  end
`endif

endmodule
