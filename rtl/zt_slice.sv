// ============================================================================
// zt_slice.sv  Depth-test slice, four pipes and the hub
// ============================================================================

module zt_slice (
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out,

  input  logic [1:0]   qin_valid,
  input  logic [383:0] qin_quad,
  output logic         qin_ready,

  output logic         ntc_valid,
  output logic [15:0]  ntc_data,
  input  logic         ntc_ready,

  input  logic         xdr_valid,
  input  logic [143:0] xdr_data,
  output logic         xdr_ready,

  output logic [1:0]   cb_valid,
  output logic [47:0]  cb_data,
  input  logic         cb_ready,

  output logic         l2_req_valid,
  output logic         l2_req_write,
  output logic [39:0]  l2_req_addr,
  output logic [255:0] l2_req_data,
  input  logic         l2_req_ready,
  input  logic         l2_rsp_valid,
  input  logic [255:0] l2_rsp_data,
  output logic         l2_rsp_ready,

  input  logic         axi_awvalid,
  input  logic [11:0]  axi_awaddr,
  output logic         axi_awready,
  input  logic         axi_wvalid,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_wready,
  output logic         axi_bvalid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_bready,
  input  logic         axi_arvalid,
  input  logic [11:0]  axi_araddr,
  output logic         axi_arready,
  output logic         axi_rvalid,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  input  logic         axi_rready
);

  // The quad id queues of the pass-mask merge and the ROB's credits for them
  // share one size. Eight ids per pipe cover its commit queue and test stages,
  // so a full queue stalls commits only while cb_ is held back.
  localparam int ID_DEPTH = 8;

  // ==========================================================================
  // Pipe signals, pipe p in bit group p
  // ==========================================================================
  logic [7:0]   dist_valid;
  logic [383:0] dist_quad;
  logic [3:0]   dist_credit;
  logic [3:0]   dec_valid;
  logic [7:0]   dec_kind;
  logic [15:0]  dec_mask;
  logic [3:0]   dec_credit;
  logic [3:0]   rob_grant;
  logic [164:0] rob_data_pipe [4];
  logic [164:0] rob_data;
  logic [3:0]   cmt_valid;
  logic         cmt_we;
  logic [143:0] cmt_data;
  logic [3:0]   cmt_credit;
  logic [3:0]   pm_valid;
  logic [3:0]   pm_commit;
  logic [79:0]  pm_qid;
  logic [15:0]  pm_mask;
  logic [3:0]   pm_credit;
  logic [3:0]   l2q_valid;
  logic [3:0]   l2q_write;
  logic [119:0] l2q_tile;
  logic [3:0]   l2q_grant;
  logic [3:0]   wb_valid_pipe;
  logic [255:0] wb_data_pipe [4];
  logic         wb_valid;
  logic [255:0] wb_data;
  logic [3:0]   wb_credit;
  logic [3:0]   fill_valid;
  logic [255:0] fill_data;
  logic [3:0]   fill_credit;
  logic         early_enable;
  logic         flush_req;
  logic [3:0]   flush_ack;

  // ==========================================================================
  // Core reset registers
  // ==========================================================================
  // rst_n is registered once beside its pin at the hub, and each pipe and the
  // register block register it once more at their inputs. The copy that
  // crosses the outline has a register of its own, so its long wires do not
  // start behind the buffer tree of the hub's own reset. Ready outputs stay
  // low for two cycles after the reset ends.
  logic hub_rst_n;
  logic crossing_rst_n;
  logic live_first;
  logic core_live;
  logic core_open;

  always_ff @(posedge clk) begin
    hub_rst_n <= rst_n;
    crossing_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      live_first <= 1'b0;
      core_live <= 1'b0;
    end else begin
      live_first <= 1'b1;
      core_live <= live_first;
    end
  end

  // The AXI ready outputs must be low from the first control edge at or after
  // the core edge that follows the one which first samples rst_n low, so
  // their gate takes rst_n from the pin here and not from hub_rst_n. It rises
  // with core_live.
  always_ff @(posedge clk) begin
    core_open <= rst_n & hub_rst_n & live_first;
  end

  // ==========================================================================
  // Pipes
  // ==========================================================================
  zt_pipe u_pipe0 (
    .clk          (clk),
    .rst_n        (crossing_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .dist_valid   (dist_valid[1:0]),
    .dist_quad    (dist_quad),
    .dist_credit  (dist_credit[0]),
    .dec_valid    (dec_valid[0]),
    .dec_kind     (dec_kind[1:0]),
    .dec_mask     (dec_mask[3:0]),
    .dec_credit   (dec_credit[0]),
    .rob_grant    (rob_grant[0]),
    .rob_data     (rob_data_pipe[0]),
    .cmt_valid    (cmt_valid[0]),
    .cmt_we       (cmt_we),
    .cmt_data     (cmt_data),
    .cmt_credit   (cmt_credit[0]),
    .pm_valid     (pm_valid[0]),
    .pm_commit    (pm_commit[0]),
    .pm_qid       (pm_qid[19:0]),
    .pm_mask      (pm_mask[3:0]),
    .pm_credit    (pm_credit[0]),
    .l2q_valid    (l2q_valid[0]),
    .l2q_write    (l2q_write[0]),
    .l2q_tile     (l2q_tile[29:0]),
    .l2q_grant    (l2q_grant[0]),
    .wb_valid     (wb_valid_pipe[0]),
    .wb_data      (wb_data_pipe[0]),
    .wb_credit    (wb_credit[0]),
    .fill_valid   (fill_valid[0]),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit[0]),
    .early_enable (early_enable),
    .flush_req    (flush_req),
    .flush_ack    (flush_ack[0])
  );

  zt_pipe u_pipe1 (
    .clk          (clk),
    .rst_n        (crossing_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .dist_valid   (dist_valid[3:2]),
    .dist_quad    (dist_quad),
    .dist_credit  (dist_credit[1]),
    .dec_valid    (dec_valid[1]),
    .dec_kind     (dec_kind[3:2]),
    .dec_mask     (dec_mask[7:4]),
    .dec_credit   (dec_credit[1]),
    .rob_grant    (rob_grant[1]),
    .rob_data     (rob_data_pipe[1]),
    .cmt_valid    (cmt_valid[1]),
    .cmt_we       (cmt_we),
    .cmt_data     (cmt_data),
    .cmt_credit   (cmt_credit[1]),
    .pm_valid     (pm_valid[1]),
    .pm_commit    (pm_commit[1]),
    .pm_qid       (pm_qid[39:20]),
    .pm_mask      (pm_mask[7:4]),
    .pm_credit    (pm_credit[1]),
    .l2q_valid    (l2q_valid[1]),
    .l2q_write    (l2q_write[1]),
    .l2q_tile     (l2q_tile[59:30]),
    .l2q_grant    (l2q_grant[1]),
    .wb_valid     (wb_valid_pipe[1]),
    .wb_data      (wb_data_pipe[1]),
    .wb_credit    (wb_credit[1]),
    .fill_valid   (fill_valid[1]),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit[1]),
    .early_enable (early_enable),
    .flush_req    (flush_req),
    .flush_ack    (flush_ack[1])
  );

  zt_pipe u_pipe2 (
    .clk          (clk),
    .rst_n        (crossing_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .dist_valid   (dist_valid[5:4]),
    .dist_quad    (dist_quad),
    .dist_credit  (dist_credit[2]),
    .dec_valid    (dec_valid[2]),
    .dec_kind     (dec_kind[5:4]),
    .dec_mask     (dec_mask[11:8]),
    .dec_credit   (dec_credit[2]),
    .rob_grant    (rob_grant[2]),
    .rob_data     (rob_data_pipe[2]),
    .cmt_valid    (cmt_valid[2]),
    .cmt_we       (cmt_we),
    .cmt_data     (cmt_data),
    .cmt_credit   (cmt_credit[2]),
    .pm_valid     (pm_valid[2]),
    .pm_commit    (pm_commit[2]),
    .pm_qid       (pm_qid[59:40]),
    .pm_mask      (pm_mask[11:8]),
    .pm_credit    (pm_credit[2]),
    .l2q_valid    (l2q_valid[2]),
    .l2q_write    (l2q_write[2]),
    .l2q_tile     (l2q_tile[89:60]),
    .l2q_grant    (l2q_grant[2]),
    .wb_valid     (wb_valid_pipe[2]),
    .wb_data      (wb_data_pipe[2]),
    .wb_credit    (wb_credit[2]),
    .fill_valid   (fill_valid[2]),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit[2]),
    .early_enable (early_enable),
    .flush_req    (flush_req),
    .flush_ack    (flush_ack[2])
  );

  zt_pipe u_pipe3 (
    .clk          (clk),
    .rst_n        (crossing_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .dist_valid   (dist_valid[7:6]),
    .dist_quad    (dist_quad),
    .dist_credit  (dist_credit[3]),
    .dec_valid    (dec_valid[3]),
    .dec_kind     (dec_kind[7:6]),
    .dec_mask     (dec_mask[15:12]),
    .dec_credit   (dec_credit[3]),
    .rob_grant    (rob_grant[3]),
    .rob_data     (rob_data_pipe[3]),
    .cmt_valid    (cmt_valid[3]),
    .cmt_we       (cmt_we),
    .cmt_data     (cmt_data),
    .cmt_credit   (cmt_credit[3]),
    .pm_valid     (pm_valid[3]),
    .pm_commit    (pm_commit[3]),
    .pm_qid       (pm_qid[79:60]),
    .pm_mask      (pm_mask[15:12]),
    .pm_credit    (pm_credit[3]),
    .l2q_valid    (l2q_valid[3]),
    .l2q_write    (l2q_write[3]),
    .l2q_tile     (l2q_tile[119:90]),
    .l2q_grant    (l2q_grant[3]),
    .wb_valid     (wb_valid_pipe[3]),
    .wb_data      (wb_data_pipe[3]),
    .wb_credit    (wb_credit[3]),
    .fill_valid   (fill_valid[3]),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit[3]),
    .early_enable (early_enable),
    .flush_req    (flush_req),
    .flush_ack    (flush_ack[3])
  );

  // ==========================================================================
  // Shared pipe-to-hub buses
  // ==========================================================================
  // Each pipe drives zeros unless the hub has granted it the bus.
  assign rob_data = rob_data_pipe[0] | rob_data_pipe[1] | rob_data_pipe[2] | rob_data_pipe[3];
  assign wb_valid = |wb_valid_pipe;
  assign wb_data = wb_data_pipe[0] | wb_data_pipe[1] | wb_data_pipe[2] | wb_data_pipe[3];

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The top's own chains are stitched in the layout and are open until then.
  assign scan_out[19:16] = 4'd0;

  // ==========================================================================
  // Hub
  // ==========================================================================
  logic        qin_open;
  logic        flush_open;
  logic        flush_open_hub;
  logic [31:0] active_base;
  logic [31:0] active_base_hub;
  logic [31:0] program_base;
  logic        ctl_in_reset;
  logic        flush_toggle;
  logic        clear_toggle;
  logic        early_enable_set;
  logic        flush_busy;
  logic        flush_toggle_seen;

  logic        order_first_valid;
  logic [1:0]  order_first_pipe;
  logic        order_first_export;
  logic        order_second_valid;
  logic [1:0]  order_second_pipe;
  logic        order_second_export;
  logic        order_pop_first;
  logic        order_pop_second;
  logic        order_empty;
  logic [1:0]  quads_accepted;

  logic        notice_push_first;
  logic        notice_push_second;
  logic [15:0] notice_first;
  logic [15:0] notice_second;
  logic        notice_room_two;

  logic        id_push;
  logic [1:0]  id_pipe;
  logic [19:0] id_qid;
  logic [3:0]  id_pop;

  logic        rob_empty;
  logic [1:0]  rejects_taken;
  logic [1:0]  reorders_taken;
  logic        return_dropped;
  logic [1:0]  records_delivered;
  logic        l2_idle;
  logic        fill_requested;
  logic        writeback_requested;
  logic        response_dropped;

  logic [31:0] count_quads;
  logic [31:0] count_rejects;
  logic [31:0] count_reorders;
  logic [31:0] count_return_drops;
  logic [31:0] count_l2_drops;
  logic [31:0] count_fills;
  logic [31:0] count_writebacks;

  // ==========================================================================
  // Crossings between the hub and the register block
  // ==========================================================================
  // The register block stands at the west end of the south strip, so every
  // signal between it and the hub has a register at the hub end here and one
  // at the block's end in zt_ctl_core.
  logic [1:0]  ctl_quads_accepted;
  logic [1:0]  ctl_records_delivered;
  logic [1:0]  ctl_rejects_taken;
  logic [1:0]  ctl_reorders_taken;
  logic        ctl_return_dropped;
  logic        ctl_response_dropped;
  logic        ctl_fill_requested;
  logic        ctl_writeback_requested;
  logic        ctl_order_empty;
  logic        ctl_rob_empty;
  logic        ctl_l2_idle;

  always_ff @(posedge clk) begin
    if (!hub_rst_n) begin
      ctl_quads_accepted <= '0;
      ctl_records_delivered <= '0;
      ctl_rejects_taken <= '0;
      ctl_reorders_taken <= '0;
      ctl_return_dropped <= 1'b0;
      ctl_response_dropped <= 1'b0;
      ctl_fill_requested <= 1'b0;
      ctl_writeback_requested <= 1'b0;
    end else begin
      ctl_quads_accepted <= quads_accepted;
      ctl_records_delivered <= records_delivered;
      ctl_rejects_taken <= rejects_taken;
      ctl_reorders_taken <= reorders_taken;
      ctl_return_dropped <= return_dropped;
      ctl_response_dropped <= response_dropped;
      ctl_fill_requested <= fill_requested;
      ctl_writeback_requested <= writeback_requested;
    end
  end

  always_ff @(posedge clk) begin
    ctl_order_empty <= order_empty;
    ctl_rob_empty <= rob_empty;
    ctl_l2_idle <= l2_idle;
    flush_open_hub <= flush_open;
    active_base_hub <= active_base;
  end

  assign qin_open = core_live & flush_open_hub;

  zt_dist u_dist (
    .clk                 (clk),
    .rst_n               (hub_rst_n),
    .scan_en             (scan_en),
    .qin_open            (qin_open),
    .qin_valid           (qin_valid),
    .qin_quad            (qin_quad),
    .qin_ready           (qin_ready),
    .dist_valid          (dist_valid),
    .dist_quad           (dist_quad),
    .dist_credit         (dist_credit),
    .order_first_valid   (order_first_valid),
    .order_first_pipe    (order_first_pipe),
    .order_first_export  (order_first_export),
    .order_second_valid  (order_second_valid),
    .order_second_pipe   (order_second_pipe),
    .order_second_export (order_second_export),
    .order_pop_first     (order_pop_first),
    .order_pop_second    (order_pop_second),
    .order_empty         (order_empty),
    .quads_accepted      (quads_accepted)
  );

  zt_rob #(
    .ID_DEPTH (ID_DEPTH)
  ) u_rob (
    .clk                 (clk),
    .rst_n               (hub_rst_n),
    .scan_en             (scan_en),
    .core_live           (core_live),
    .order_first_valid   (order_first_valid),
    .order_first_pipe    (order_first_pipe),
    .order_first_export  (order_first_export),
    .order_second_valid  (order_second_valid),
    .order_second_pipe   (order_second_pipe),
    .order_second_export (order_second_export),
    .order_pop_first     (order_pop_first),
    .order_pop_second    (order_pop_second),
    .dec_valid           (dec_valid),
    .dec_kind            (dec_kind),
    .dec_mask            (dec_mask),
    .dec_credit          (dec_credit),
    .rob_grant           (rob_grant),
    .rob_data            (rob_data),
    .notice_push_first   (notice_push_first),
    .notice_push_second  (notice_push_second),
    .notice_first        (notice_first),
    .notice_second       (notice_second),
    .notice_room_two     (notice_room_two),
    .xdr_valid           (xdr_valid),
    .xdr_data            (xdr_data),
    .xdr_ready           (xdr_ready),
    .cmt_valid           (cmt_valid),
    .cmt_we              (cmt_we),
    .cmt_data            (cmt_data),
    .cmt_credit          (cmt_credit),
    .id_push             (id_push),
    .id_pipe             (id_pipe),
    .id_qid              (id_qid),
    .id_pop              (id_pop),
    .rob_empty           (rob_empty),
    .rejects_taken       (rejects_taken),
    .reorders_taken      (reorders_taken),
    .return_dropped      (return_dropped)
  );

  zt_notice u_notice (
    .clk           (clk),
    .rst_n         (hub_rst_n),
    .scan_en       (scan_en),
    .push_first    (notice_push_first),
    .push_second   (notice_push_second),
    .record_first  (notice_first),
    .record_second (notice_second),
    .room_two      (notice_room_two),
    .ntc_valid     (ntc_valid),
    .ntc_data      (ntc_data),
    .ntc_ready     (ntc_ready)
  );

  zt_cb_merge #(
    .ID_DEPTH (ID_DEPTH)
  ) u_cb_merge (
    .clk               (clk),
    .rst_n             (hub_rst_n),
    .scan_en           (scan_en),
    .pm_valid          (pm_valid),
    .pm_commit         (pm_commit),
    .pm_qid            (pm_qid),
    .pm_mask           (pm_mask),
    .pm_credit         (pm_credit),
    .id_push           (id_push),
    .id_pipe           (id_pipe),
    .id_qid            (id_qid),
    .id_pop            (id_pop),
    .cb_valid          (cb_valid),
    .cb_data           (cb_data),
    .cb_ready          (cb_ready),
    .records_delivered (records_delivered)
  );

  zt_l2_arb u_l2_arb (
    .clk                 (clk),
    .rst_n               (hub_rst_n),
    .scan_en             (scan_en),
    .core_live           (core_live),
    .active_base         (active_base_hub),
    .l2q_valid           (l2q_valid),
    .l2q_write           (l2q_write),
    .l2q_tile            (l2q_tile),
    .l2q_grant           (l2q_grant),
    .wb_valid            (wb_valid),
    .wb_data             (wb_data),
    .wb_credit           (wb_credit),
    .fill_valid          (fill_valid),
    .fill_data           (fill_data),
    .fill_credit         (fill_credit),
    .l2_req_valid        (l2_req_valid),
    .l2_req_write        (l2_req_write),
    .l2_req_addr         (l2_req_addr),
    .l2_req_data         (l2_req_data),
    .l2_req_ready        (l2_req_ready),
    .l2_rsp_valid        (l2_rsp_valid),
    .l2_rsp_data         (l2_rsp_data),
    .l2_rsp_ready        (l2_rsp_ready),
    .l2_idle             (l2_idle),
    .fill_requested      (fill_requested),
    .writeback_requested (writeback_requested),
    .response_dropped    (response_dropped)
  );

  zt_ctl_core u_ctl_core (
    .clk                 (clk),
    .rst_n               (crossing_rst_n),
    .scan_en             (scan_en),
    .ctl_in_reset        (ctl_in_reset),
    .flush_toggle        (flush_toggle),
    .clear_toggle        (clear_toggle),
    .early_enable_set    (early_enable_set),
    .program_base        (program_base),
    .flush_open          (flush_open),
    .early_enable        (early_enable),
    .flush_req           (flush_req),
    .flush_ack           (flush_ack),
    .active_base         (active_base),
    .quads_accepted      (ctl_quads_accepted),
    .records_delivered   (ctl_records_delivered),
    .rejects_taken       (ctl_rejects_taken),
    .reorders_taken      (ctl_reorders_taken),
    .return_dropped      (ctl_return_dropped),
    .response_dropped    (ctl_response_dropped),
    .fill_requested      (ctl_fill_requested),
    .writeback_requested (ctl_writeback_requested),
    .order_empty         (ctl_order_empty),
    .rob_empty           (ctl_rob_empty),
    .l2_idle             (ctl_l2_idle),
    .flush_busy          (flush_busy),
    .flush_toggle_seen   (flush_toggle_seen),
    .count_quads         (count_quads),
    .count_rejects       (count_rejects),
    .count_reorders      (count_reorders),
    .count_return_drops  (count_return_drops),
    .count_l2_drops      (count_l2_drops),
    .count_fills         (count_fills),
    .count_writebacks    (count_writebacks)
  );

  zt_regs u_regs (
    .ctl_clk            (ctl_clk),
    .ctl_rst_n          (ctl_rst_n),
    .axi_awvalid        (axi_awvalid),
    .axi_awaddr         (axi_awaddr),
    .axi_awready        (axi_awready),
    .axi_wvalid         (axi_wvalid),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wready         (axi_wready),
    .axi_bvalid         (axi_bvalid),
    .axi_bresp          (axi_bresp),
    .axi_bready         (axi_bready),
    .axi_arvalid        (axi_arvalid),
    .axi_araddr         (axi_araddr),
    .axi_arready        (axi_arready),
    .axi_rvalid         (axi_rvalid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rready         (axi_rready),
    .core_live          (core_open),
    .flush_busy         (flush_busy),
    .flush_toggle_seen  (flush_toggle_seen),
    .active_base        (active_base),
    .count_quads        (count_quads),
    .count_rejects      (count_rejects),
    .count_reorders     (count_reorders),
    .count_return_drops (count_return_drops),
    .count_l2_drops     (count_l2_drops),
    .count_fills        (count_fills),
    .count_writebacks   (count_writebacks),
    .ctl_in_reset       (ctl_in_reset),
    .flush_toggle       (flush_toggle),
    .clear_toggle       (clear_toggle),
    .early_enable_set   (early_enable_set),
    .program_base       (program_base)
  );

endmodule
