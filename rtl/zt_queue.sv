// ============================================================================
// zt_queue.sv  Ordered queue with one write and one read
// ============================================================================

module zt_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8,
  parameter bit GATED = 1'b1,
  parameter bit DEFERRED_PUSH = 1'b0,
  localparam int INDEX_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic               scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               load,
  input  logic               push,
  input  logic [WIDTH-1:0]   wdata,
  input  logic               pop,
  output logic [WIDTH-1:0]   rdata,
  output logic               empty,
  output logic               full
);

  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic [INDEX_W-1:0] load_index;
  logic [COUNT_W-1:0] count;
  logic [WIDTH-1:0]   entry_data [DEPTH];

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == INDEX_W'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == INDEX_W'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // With a deferred push the entry is loaded one cycle before the tail
  // moves, so the next load goes behind it and full counts it.
  if (DEFERRED_PUSH) begin : g_deferred
    assign load_index = push ? ((tail == INDEX_W'(DEPTH - 1)) ? '0 : tail + 1'b1) : tail;
    assign full = ((COUNT_W + 1)'(count) + (COUNT_W + 1)'(push)) >= (COUNT_W + 1)'(DEPTH);
  end else begin : g_direct
    assign load_index = tail;
    assign full = (count == COUNT_W'(DEPTH));
  end

  assign empty = (count == '0);
  assign rdata = entry_data[head];

  // Entries
  // The tail entry may be loaded before the push is known, so a caller
  // must never load while the queue is full.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_load;
    logic [WIDTH-1:0] entry_q;

    assign entry_load = load && (load_index == INDEX_W'(e));
    assign entry_data[e] = entry_q;

    if (GATED) begin : g_gated
      logic entry_clk;

      zt_clock_gate u_gate (
        .clk     (clk),
        .en      (entry_load),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= wdata;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (entry_load) begin
          entry_q <= wdata;
        end
      end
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
      assert (!(pop && empty));
      assert (!(load && full));
    end
  end
`endif

endmodule
