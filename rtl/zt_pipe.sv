// ============================================================================
// zt_pipe.sv  Depth pipe partition
// ============================================================================

module zt_pipe #(
  parameter int TILES = 16,
  localparam int SLOT_W = $clog2(TILES),
  localparam int BANKS = TILES / 8,
  localparam int BANK_W = $clog2(BANKS)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  // Distribution
  input  logic [1:0]   dist_valid,
  input  logic [383:0] dist_quad,
  output logic         dist_credit,

  // Route decision
  output logic         dec_valid,
  output logic [1:0]   dec_kind,
  output logic [3:0]   dec_mask,
  input  logic         dec_credit,

  // Reorder bus
  input  logic         rob_grant,
  output logic [164:0] rob_data,

  // Commit bus
  input  logic         cmt_valid,
  input  logic         cmt_we,
  input  logic [143:0] cmt_data,
  output logic         cmt_credit,

  // Pass mask
  output logic         pm_valid,
  output logic         pm_commit,
  output logic [19:0]  pm_qid,
  output logic [3:0]   pm_mask,
  input  logic         pm_credit,

  // L2
  output logic         l2q_valid,
  output logic         l2q_write,
  output logic [29:0]  l2q_tile,
  input  logic         l2q_grant,
  output logic         wb_valid,
  output logic [255:0] wb_data,
  input  logic         wb_credit,
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  output logic         fill_credit,

  // Control
  input  logic         early_enable,
  input  logic         flush_req,
  output logic         flush_ack
);

  // Scan chains are stitched after placement
  assign scan_out = 4'b0000;

  // ==========================================================================
  // Reset and control inputs
  // ==========================================================================

  // The reset crosses the outline like any other bus, so it is registered
  // here once before it reaches the pipe's own registers.
  logic reset_n;
  logic early_enable_q;
  logic flush_req_q;
  logic rob_grant_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      early_enable_q <= 1'b0;
      flush_req_q <= 1'b0;
      rob_grant_q <= 1'b0;
    end else begin
      early_enable_q <= early_enable;
      flush_req_q <= flush_req;
      rob_grant_q <= rob_grant;
    end
  end

  // ==========================================================================
  // Input
  // ==========================================================================

  logic         quad_valid;
  logic [191:0] quad;
  logic         quad_pop;
  logic         input_empty;

  zt_pipe_in u_pipe_in (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .dist_valid  (dist_valid),
    .dist_quad   (dist_quad),
    .dist_credit (dist_credit),
    .quad_valid  (quad_valid),
    .quad        (quad),
    .quad_pop    (quad_pop),
    .empty       (input_empty)
  );

  // ==========================================================================
  // Tags
  // ==========================================================================

  logic              et_ready;
  logic              et_valid;
  logic              et_reorder;
  logic [SLOT_W-1:0] et_slot;
  logic [TILES-1:0]  et_slot_onehot;
  logic [127:0]      et_depth;
  logic [19:0]       et_qid;
  logic [3:0]        et_position;
  logic [3:0]        et_coverage;
  logic [2:0]        et_function;
  logic              et_write_enable;
  logic [1:0]        et_export;
  logic [31:0]       et_bound_min;
  logic [31:0]       et_bound_max;
  logic              et_bound_nan;
  logic              et_early_on;
  logic              et_hold;
  logic [TILES-1:0]  undo_onehot;
  logic              undo_reorder;
  logic [TILES-1:0]  commit_grant_onehot;
  logic [TILES-1:0]  direct_grant_onehot;
  logic [TILES-1:0]  retire_onehot;
  logic              retire_dirty;
  logic              fill_done;
  logic [SLOT_W-1:0] fill_done_slot;
  logic [31:0]       fill_done_min;
  logic [31:0]       fill_done_max;
  logic              fill_done_nan;
  logic              fill_done_taken;
  logic [TILES-1:0]  slot_filling;
  logic [TILES-1:0]  slot_waiting;
  logic              request_room;
  logic              writeback_push;
  logic [29:0]       writeback_tile;
  logic [SLOT_W-1:0] writeback_slot;
  logic              fill_push;
  logic [29:0]       fill_tile;
  logic [SLOT_W-1:0] fill_slot;
  logic              l2_idle;

  zt_tile_tags #(
    .TILES (TILES)
  ) u_tile_tags (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .quad_valid          (quad_valid),
    .quad                (quad),
    .quad_pop            (quad_pop),
    .et_ready            (et_ready),
    .et_valid            (et_valid),
    .et_reorder          (et_reorder),
    .et_slot             (et_slot),
    .et_slot_onehot      (et_slot_onehot),
    .et_depth            (et_depth),
    .et_qid              (et_qid),
    .et_position         (et_position),
    .et_coverage         (et_coverage),
    .et_function         (et_function),
    .et_write_enable     (et_write_enable),
    .et_export           (et_export),
    .et_bound_min        (et_bound_min),
    .et_bound_max        (et_bound_max),
    .et_bound_nan        (et_bound_nan),
    .et_early_on         (et_early_on),
    .et_hold             (et_hold),
    .undo_onehot         (undo_onehot),
    .undo_reorder        (undo_reorder),
    .commit_grant_onehot (commit_grant_onehot),
    .direct_grant_onehot (direct_grant_onehot),
    .retire_onehot       (retire_onehot),
    .retire_dirty        (retire_dirty),
    .fill_done           (fill_done),
    .fill_done_slot      (fill_done_slot),
    .fill_done_min       (fill_done_min),
    .fill_done_max       (fill_done_max),
    .fill_done_nan       (fill_done_nan),
    .fill_done_taken     (fill_done_taken),
    .slot_filling        (slot_filling),
    .slot_waiting        (slot_waiting),
    .request_room        (request_room),
    .writeback_push      (writeback_push),
    .writeback_tile      (writeback_tile),
    .writeback_slot      (writeback_slot),
    .fill_push           (fill_push),
    .fill_tile           (fill_tile),
    .fill_slot           (fill_slot),
    .flush_req           (flush_req_q),
    .input_empty         (input_empty),
    .l2_idle             (l2_idle),
    .flush_ack           (flush_ack)
  );

  // ==========================================================================
  // Early test
  // ==========================================================================

  logic         direct_full;
  logic         direct_load;
  logic         direct_push;
  logic [164:0] direct_entry;
  logic         reject_room;
  logic         reject_push;
  logic [19:0]  reject_qid;

  zt_early_test #(
    .TILES (TILES)
  ) u_early_test (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .early_enable    (early_enable_q),
    .et_valid        (et_valid),
    .et_reorder      (et_reorder),
    .et_slot         (et_slot),
    .et_slot_onehot  (et_slot_onehot),
    .et_depth        (et_depth),
    .et_qid          (et_qid),
    .et_position     (et_position),
    .et_coverage     (et_coverage),
    .et_function     (et_function),
    .et_write_enable (et_write_enable),
    .et_export       (et_export),
    .et_bound_min    (et_bound_min),
    .et_bound_max    (et_bound_max),
    .et_bound_nan    (et_bound_nan),
    .et_early_on     (et_early_on),
    .et_hold         (et_hold),
    .et_ready        (et_ready),
    .dec_valid       (dec_valid),
    .dec_kind        (dec_kind),
    .dec_mask        (dec_mask),
    .dec_credit      (dec_credit),
    .direct_full     (direct_full),
    .direct_load     (direct_load),
    .direct_push     (direct_push),
    .direct_entry    (direct_entry),
    .rob_grant       (rob_grant_q),
    .rob_data        (rob_data),
    .reject_room     (reject_room),
    .reject_push     (reject_push),
    .reject_qid      (reject_qid),
    .undo_onehot     (undo_onehot),
    .undo_reorder    (undo_reorder)
  );

  // ==========================================================================
  // Final test
  // ==========================================================================

  logic [1:0]        tests_in_flight;
  logic              result_push;
  logic              result_commit;
  logic [19:0]       result_qid;
  logic [3:0]        result_mask;
  logic [BANKS-1:0]  bank_claim;
  logic [BANKS-1:0]  bank_busy;
  logic [BANKS-1:0]  read_direct;
  logic [BANKS-1:0]  read_commit;
  logic [6:0]        direct_addr;
  logic [6:0]        commit_addr;
  logic [BANK_W-1:0] read_data_bank;
  logic [127:0]      read_data;
  logic              write_valid;
  logic [BANK_W-1:0] write_bank;
  logic [6:0]        write_addr;
  logic              write_low;
  logic              write_high;
  logic [127:0]      write_data;

  zt_final_test #(
    .TILES (TILES)
  ) u_final_test (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .direct_load         (direct_load),
    .direct_push         (direct_push),
    .direct_entry        (direct_entry),
    .direct_full         (direct_full),
    .cmt_valid           (cmt_valid),
    .cmt_we              (cmt_we),
    .cmt_data            (cmt_data),
    .cmt_credit          (cmt_credit),
    .slot_filling        (slot_filling),
    .slot_waiting        (slot_waiting),
    .result_room         (reject_room),
    .tests_in_flight     (tests_in_flight),
    .result_push         (result_push),
    .result_commit       (result_commit),
    .result_qid          (result_qid),
    .result_mask         (result_mask),
    .bank_claim          (bank_claim),
    .bank_busy           (bank_busy),
    .read_direct         (read_direct),
    .read_commit         (read_commit),
    .direct_addr         (direct_addr),
    .commit_addr         (commit_addr),
    .read_data_bank      (read_data_bank),
    .read_data           (read_data),
    .write_valid         (write_valid),
    .write_bank          (write_bank),
    .write_addr          (write_addr),
    .write_low           (write_low),
    .write_high          (write_high),
    .write_data          (write_data),
    .commit_grant_onehot (commit_grant_onehot),
    .direct_grant_onehot (direct_grant_onehot),
    .retire_onehot       (retire_onehot),
    .retire_dirty        (retire_dirty)
  );

  // ==========================================================================
  // Pass masks
  // ==========================================================================

  zt_pass_mask u_pass_mask (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .result_push     (result_push),
    .result_commit   (result_commit),
    .result_qid      (result_qid),
    .result_mask     (result_mask),
    .reject_push     (reject_push),
    .reject_qid      (reject_qid),
    .tests_in_flight (tests_in_flight),
    .room            (reject_room),
    .pm_valid        (pm_valid),
    .pm_commit       (pm_commit),
    .pm_qid          (pm_qid),
    .pm_mask         (pm_mask),
    .pm_credit       (pm_credit)
  );

  // ==========================================================================
  // Fill and write-back
  // ==========================================================================

  logic [BANKS-1:0]       l2_ce;
  logic [BANKS-1:0]       l2_we;
  logic [7*BANKS-1:0]     l2_addr;
  logic [128*BANKS-1:0]   l2_wdata;
  logic [128*BANKS-1:0]   bank_rdata;

  zt_fill #(
    .TILES (TILES)
  ) u_fill (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .writeback_push  (writeback_push),
    .writeback_tile  (writeback_tile),
    .writeback_slot  (writeback_slot),
    .fill_push       (fill_push),
    .fill_tile       (fill_tile),
    .fill_slot       (fill_slot),
    .request_room    (request_room),
    .l2q_valid       (l2q_valid),
    .l2q_write       (l2q_write),
    .l2q_tile        (l2q_tile),
    .l2q_grant       (l2q_grant),
    .wb_valid        (wb_valid),
    .wb_data         (wb_data),
    .wb_credit       (wb_credit),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_credit     (fill_credit),
    .bank_busy       (bank_busy),
    .bank_claim      (bank_claim),
    .bank_ce         (l2_ce),
    .bank_we         (l2_we),
    .bank_addr       (l2_addr),
    .bank_wdata      (l2_wdata),
    .bank_rdata      (bank_rdata),
    .fill_done       (fill_done),
    .fill_done_slot  (fill_done_slot),
    .fill_done_min   (fill_done_min),
    .fill_done_max   (fill_done_max),
    .fill_done_nan   (fill_done_nan),
    .fill_done_taken (fill_done_taken),
    .idle            (l2_idle)
  );

  // ==========================================================================
  // Depth store
  // ==========================================================================

  zt_depth_store #(
    .TILES (TILES)
  ) u_depth_store (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .read_direct    (read_direct),
    .read_commit    (read_commit),
    .direct_addr    (direct_addr),
    .commit_addr    (commit_addr),
    .read_data_bank (read_data_bank),
    .read_data      (read_data),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_addr     (write_addr),
    .write_low      (write_low),
    .write_high     (write_high),
    .write_data     (write_data),
    .l2_ce          (l2_ce),
    .l2_we          (l2_we),
    .l2_addr        (l2_addr),
    .l2_wdata       (l2_wdata),
    .bank_rdata     (bank_rdata)
  );

endmodule
