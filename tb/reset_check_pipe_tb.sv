// ============================================================================
// reset_check_pipe_tb.sv  Control outputs of the routed pipe after reset
// ============================================================================

module reset_check_pipe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The pipe registers rst_n once at its input, so its registers are in reset
  // from the second rising edge. Eight cycles of reset are twice the minimum
  // hold, and the outputs are then watched for 32 cycles with idle inputs.
  localparam int RESET_CYCLES = 8;
  localparam int AFTER_CYCLES = 32;

  localparam int OUTPUTS = 8;
  localparam string NAMES [OUTPUTS] = '{
    "dist_credit", "dec_valid", "cmt_credit", "pm_valid",
    "l2q_valid", "wb_valid", "fill_credit", "flush_ack"
  };

  logic clk    = 1'b0;
  logic rst_n  = 1'b0;
  logic sample = 1'b0;

  wire  dist_credit;
  wire  dec_valid;
  wire  cmt_credit;
  wire  pm_valid;
  wire  l2q_valid;
  wire  wb_valid;
  wire  fill_credit;
  wire  flush_ack;

  initial forever #0.5ns clk = ~clk;

  // --------------------------------------------------------------------------
  // Design under test, every input idle
  // --------------------------------------------------------------------------
  zt_pipe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'd0),
    .scan_out     (),
    .dist_valid   (2'b00),
    .dist_quad    (384'd0),
    .dist_credit  (dist_credit),
    .dec_valid    (dec_valid),
    .dec_kind     (),
    .dec_mask     (),
    .dec_credit   (1'b0),
    .rob_grant    (1'b0),
    .rob_data     (),
    .cmt_valid    (1'b0),
    .cmt_we       (1'b0),
    .cmt_data     (144'd0),
    .cmt_credit   (cmt_credit),
    .pm_valid     (pm_valid),
    .pm_commit    (),
    .pm_qid       (),
    .pm_mask      (),
    .pm_credit    (1'b0),
    .l2q_valid    (l2q_valid),
    .l2q_write    (),
    .l2q_tile     (),
    .l2q_grant    (1'b0),
    .wb_valid     (wb_valid),
    .wb_data      (),
    .wb_credit    (1'b0),
    .fill_valid   (1'b0),
    .fill_data    (256'd0),
    .fill_credit  (fill_credit),
    .early_enable (1'b0),
    .flush_req    (1'b0),
    .flush_ack    (flush_ack)
  );

  reset_check_monitor #(.OUTPUTS(OUTPUTS), .NAMES(NAMES)) monitor (
    .clk     (clk),
    .sample  (sample),
    .control ({flush_ack, fill_credit, wb_valid, l2q_valid,
               pm_valid, cmt_credit, dec_valid, dist_credit})
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Reset is released at a falling edge. The monitor samples at the same
  // edges, so the sequence updates its signals after it. Sampling starts in
  // the last cycle of reset and goes on through the idle cycles after it.
  initial begin
    repeat (RESET_CYCLES - 1) @(negedge clk);
    sample <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (AFTER_CYCLES) @(negedge clk);
    #1ps;
    monitor.finish("zt_pipe");
    $finish;
  end

endmodule
