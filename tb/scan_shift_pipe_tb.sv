// ============================================================================
// scan_shift_pipe_tb.sv  Scan shift through the routed pipe's chains
// ============================================================================

module scan_shift_pipe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Reset stays asserted and every functional input idle while the chains
  // shift. The reset is synchronous, so scan_en alone selects the shift path.
  zt_pipe dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .dist_valid   (2'b00),
    .dist_quad    (384'd0),
    .dist_credit  (),
    .dec_valid    (),
    .dec_kind     (),
    .dec_mask     (),
    .dec_credit   (1'b0),
    .rob_grant    (1'b0),
    .rob_data     (),
    .cmt_valid    (1'b0),
    .cmt_we       (1'b0),
    .cmt_data     (144'd0),
    .cmt_credit   (),
    .pm_valid     (),
    .pm_commit    (),
    .pm_qid       (),
    .pm_mask      (),
    .pm_credit    (1'b0),
    .l2q_valid    (),
    .l2q_write    (),
    .l2q_tile     (),
    .l2q_grant    (1'b0),
    .wb_valid     (),
    .wb_data      (),
    .wb_credit    (1'b0),
    .fill_valid   (1'b0),
    .fill_data    (256'd0),
    .fill_credit  (),
    .early_enable (1'b0),
    .flush_req    (1'b0),
    .flush_ack    ()
  );

  scan_shift_checker #(.CHAINS(CHAINS)) shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
