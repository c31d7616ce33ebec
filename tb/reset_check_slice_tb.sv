// ============================================================================
// reset_check_slice_tb.sv  Control outputs of the routed slice after reset
// ============================================================================

module reset_check_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // rst_n reaches the pipes' registers on the third rising edge and ctl_rst_n
  // the register block's on the second edge of ctl_clk. Both resets are held
  // for 16 core cycles, twice the minimum of four control cycles, and the
  // outputs are then watched for 32 core cycles with idle inputs.
  localparam int RESET_CYCLES = 16;
  localparam int AFTER_CYCLES = 32;

  localparam int OUTPUTS = 16;
  localparam string NAMES [OUTPUTS] = '{
    "qin_ready", "ntc_valid", "xdr_ready", "cb_valid[0]", "cb_valid[1]",
    "l2_req_valid", "l2_rsp_ready",
    "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp[0]", "axi_bresp[1]",
    "axi_arready", "axi_rvalid", "axi_rresp[0]", "axi_rresp[1]"
  };

  logic clk       = 1'b0;
  logic ctl_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic sample    = 1'b0;

  wire        qin_ready;
  wire        ntc_valid;
  wire        xdr_ready;
  wire  [1:0] cb_valid;
  wire        l2_req_valid;
  wire        l2_rsp_ready;
  wire        axi_awready;
  wire        axi_wready;
  wire        axi_bvalid;
  wire  [1:0] axi_bresp;
  wire        axi_arready;
  wire        axi_rvalid;
  wire  [1:0] axi_rresp;

  // ctl_clk runs at half rate with its rising edges on those of clk
  initial forever #0.5ns clk = ~clk;
  initial begin
    #0.5ns ctl_clk = 1'b1;
    forever #1ns ctl_clk = ~ctl_clk;
  end

  // --------------------------------------------------------------------------
  // Design under test, every input idle
  // --------------------------------------------------------------------------
  zt_slice dut (
    .clk          (clk),
    .ctl_clk      (ctl_clk),
    .rst_n        (rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (),
    .qin_valid    (2'b00),
    .qin_quad     (384'd0),
    .qin_ready    (qin_ready),
    .ntc_valid    (ntc_valid),
    .ntc_data     (),
    .ntc_ready    (1'b0),
    .xdr_valid    (1'b0),
    .xdr_data     (144'd0),
    .xdr_ready    (xdr_ready),
    .cb_valid     (cb_valid),
    .cb_data      (),
    .cb_ready     (1'b0),
    .l2_req_valid (l2_req_valid),
    .l2_req_write (),
    .l2_req_addr  (),
    .l2_req_data  (),
    .l2_req_ready (1'b0),
    .l2_rsp_valid (1'b0),
    .l2_rsp_data  (256'd0),
    .l2_rsp_ready (l2_rsp_ready),
    .axi_awvalid  (1'b0),
    .axi_awaddr   (12'd0),
    .axi_awready  (axi_awready),
    .axi_wvalid   (1'b0),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_wready   (axi_wready),
    .axi_bvalid   (axi_bvalid),
    .axi_bresp    (axi_bresp),
    .axi_bready   (1'b0),
    .axi_arvalid  (1'b0),
    .axi_araddr   (12'd0),
    .axi_arready  (axi_arready),
    .axi_rvalid   (axi_rvalid),
    .axi_rdata    (),
    .axi_rresp    (axi_rresp),
    .axi_rready   (1'b0)
  );

  reset_check_monitor #(.OUTPUTS(OUTPUTS), .NAMES(NAMES)) monitor (
    .clk     (clk),
    .sample  (sample),
    .control ({axi_rresp, axi_rvalid, axi_arready, axi_bresp, axi_bvalid,
               axi_wready, axi_awready, l2_rsp_ready, l2_req_valid, cb_valid,
               xdr_ready, ntc_valid, qin_ready})
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Both resets are released at a falling edge of clk, which is never an
  // edge of ctl_clk. The monitor samples at the same edges, so the sequence
  // updates its signals after it. Sampling starts in the last cycle of reset
  // and goes on through the idle cycles after it.
  initial begin
    repeat (RESET_CYCLES - 1) @(negedge clk);
    sample <= 1'b1;
    @(negedge clk);
    rst_n     <= 1'b1;
    ctl_rst_n <= 1'b1;
    repeat (AFTER_CYCLES) @(negedge clk);
    #1ps;
    monitor.finish("zt_slice");
    $finish;
  end

endmodule
