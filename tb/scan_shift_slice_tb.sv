// ============================================================================
// scan_shift_slice_tb.sv  Scan shift through every chain of the routed slice
// ============================================================================

module scan_shift_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 20;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // In the shift mode both clock ports carry the one shift clock, so ctl_clk
  // is driven from the same net. Both resets stay asserted and every
  // functional input idle while the chains shift.
  zt_slice dut (
    .clk          (clk),
    .ctl_clk      (clk),
    .rst_n        (1'b0),
    .ctl_rst_n    (1'b0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .qin_valid    (2'b00),
    .qin_quad     (384'd0),
    .qin_ready    (),
    .ntc_valid    (),
    .ntc_data     (),
    .ntc_ready    (1'b0),
    .xdr_valid    (1'b0),
    .xdr_data     (144'd0),
    .xdr_ready    (),
    .cb_valid     (),
    .cb_data      (),
    .cb_ready     (1'b0),
    .l2_req_valid (),
    .l2_req_write (),
    .l2_req_addr  (),
    .l2_req_data  (),
    .l2_req_ready (1'b0),
    .l2_rsp_valid (1'b0),
    .l2_rsp_data  (256'd0),
    .l2_rsp_ready (),
    .axi_awvalid  (1'b0),
    .axi_awaddr   (12'd0),
    .axi_awready  (),
    .axi_wvalid   (1'b0),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_wready   (),
    .axi_bvalid   (),
    .axi_bresp    (),
    .axi_bready   (1'b0),
    .axi_arvalid  (1'b0),
    .axi_araddr   (12'd0),
    .axi_arready  (),
    .axi_rvalid   (),
    .axi_rdata    (),
    .axi_rresp    (),
    .axi_rready   (1'b0)
  );

  scan_shift_checker #(.CHAINS(CHAINS)) shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
