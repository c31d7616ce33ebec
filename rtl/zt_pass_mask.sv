// ============================================================================
// zt_pass_mask.sv  Pass-mask queue and lane to the hub
// ============================================================================

module zt_pass_mask #(
  // Sized for the burst of commit results that follows a held commit
  // sequencer. At 2 quads a cycle cb_ has no spare slot to drain it, so a
  // smaller queue stops the early test and then qin_ready. The hub's lane
  // slots match CREDITS.
  parameter int DEPTH = 16,
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Records
  input  logic        result_push,
  input  logic        result_commit,
  input  logic [19:0] result_qid,
  input  logic [3:0]  result_mask,
  input  logic        reject_push,
  input  logic [19:0] reject_qid,
  input  logic [1:0]  tests_in_flight,
  output logic        room,

  // Lane to the hub
  output logic        pm_valid,
  output logic        pm_commit,
  output logic [19:0] pm_qid,
  output logic [3:0]  pm_mask,
  input  logic        pm_credit
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [24:0]         entry [DEPTH];
  logic [INDEX_W-1:0]  head;
  logic [INDEX_W-1:0]  tail;
  logic [INDEX_W-1:0]  tail_second;
  logic [COUNT_W-1:0]  count;
  logic [COUNT_W+1:0]  reserved;
  logic [CREDIT_W-1:0] credits;
  logic                send;

  // Room for one early reject and one grant in the same cycle, counting
  // every quad still in the final test and the reject about to be pushed.
  assign reserved = (COUNT_W + 2)'(count) + (COUNT_W + 2)'(tests_in_flight) + (COUNT_W + 2)'(reject_push);
  assign room = (reserved + (COUNT_W + 2)'(2)) <= (COUNT_W + 2)'(DEPTH);

  assign tail_second = tail + INDEX_W'(result_push);
  assign send = (count != '0) && (credits != '0);

  // Entries
  always_ff @(posedge clk) begin
    if (result_push) begin
      entry[tail] <= {result_commit, result_qid, result_mask};
    end
    if (reject_push) begin
      entry[tail_second] <= {1'b0, reject_qid, 4'b0000};
    end
  end

  // Pointers, count and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      credits <= CREDIT_W'(CREDITS);
    end else begin
      tail <= tail + INDEX_W'(result_push) + INDEX_W'(reject_push);
      if (send) begin
        head <= head + 1'b1;
      end
      count <= count + COUNT_W'(result_push) + COUNT_W'(reject_push) - COUNT_W'(send);
      credits <= credits + CREDIT_W'(pm_credit) - CREDIT_W'(send);
    end
  end

  // Lane register, zero between records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pm_valid <= 1'b0;
      pm_commit <= 1'b0;
      pm_qid <= '0;
      pm_mask <= '0;
    end else begin
      pm_valid <= send;
      pm_commit <= send && entry[head][24];
      pm_qid <= send ? entry[head][23:4] : 20'd0;
      pm_mask <= send ? entry[head][3:0] : 4'd0;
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
      assert ((COUNT_W + 2)'(count) + (COUNT_W + 2)'(result_push) + (COUNT_W + 2)'(reject_push) <= (COUNT_W + 2)'(DEPTH));
      assert (!(pm_credit && !send && (credits == CREDIT_W'(CREDITS))));
    end
  end
`endif

endmodule
