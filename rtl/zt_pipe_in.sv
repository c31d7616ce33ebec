// ============================================================================
// zt_pipe_in.sv  Pipe input register and input FIFO
// ============================================================================

module zt_pipe_in #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   dist_valid,
  input  logic [383:0] dist_quad,
  output logic         dist_credit,
  output logic         quad_valid,
  output logic [191:0] quad,
  input  logic         quad_pop,
  output logic         empty
);

  // The head register holds the oldest quad and the ring holds the rest,
  // so the FIFO stores DEPTH quads in all.
  localparam int RING = DEPTH - 1;
  localparam int INDEX_W = $clog2(RING);

  function automatic logic [INDEX_W-1:0] ring_step(input logic [INDEX_W-1:0] index, input logic [1:0] steps);
    logic [INDEX_W:0] sum;
    sum = (INDEX_W + 1)'(index) + (INDEX_W + 1)'(steps);
    return (sum >= (INDEX_W + 1)'(RING)) ? INDEX_W'(sum - (INDEX_W + 1)'(RING)) : INDEX_W'(sum);
  endfunction

  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic [INDEX_W-1:0] tail_second;
  logic [INDEX_W:0]   ring_count;
  logic               ring_empty;
  logic [191:0]       ring_data [RING];
  logic               head_load;
  logic               next_valid;
  logic [191:0]       next_quad;
  logic               head_clk;

  // Ring writes
  // Every arriving lane is written into the ring, also the one that goes
  // straight to the head register; the ring head then steps over it, so
  // no write depends on the late pop of the tag stage.
  assign tail_second = ring_step(tail, {1'b0, dist_valid[0]});

  for (genvar e = 0; e < RING; e++) begin : g_entry
    logic         take_first;
    logic         take_second;
    logic         entry_clk;
    logic [191:0] entry_q;

    assign take_first = dist_valid[0] && (tail == INDEX_W'(e));
    assign take_second = dist_valid[1] && (tail_second == INDEX_W'(e));
    assign ring_data[e] = entry_q;

    zt_clock_gate u_gate (
      .clk     (clk),
      .en      (take_first || take_second),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= take_first ? dist_quad[191:0] : dist_quad[383:192];
    end
  end

  // Next oldest quad, lane 0 before lane 1
  assign ring_empty = (ring_count == '0);
  assign next_valid = !ring_empty || (dist_valid != 2'b00);

  always_comb begin
    if (!ring_empty) begin
      next_quad = '0;
      for (int e = 0; e < RING; e++) begin
        next_quad = next_quad | ({192{head == INDEX_W'(e)}} & ring_data[e]);
      end
    end else if (dist_valid[0]) begin
      next_quad = dist_quad[191:0];
    end else begin
      next_quad = dist_quad[383:192];
    end
  end

  // Head register
  assign head_load = (!quad_valid || quad_pop) && next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end else if (!quad_valid || quad_pop) begin
      quad_valid <= next_valid;
    end
  end

  zt_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    quad <= next_quad;
  end

  // Ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      ring_count <= '0;
    end else begin
      tail <= ring_step(tail, 2'(dist_valid[0]) + 2'(dist_valid[1]));
      if (head_load) begin
        head <= ring_step(head, 2'd1);
      end
      ring_count <= ring_count + (INDEX_W + 1)'(dist_valid[0]) + (INDEX_W + 1)'(dist_valid[1]) - (INDEX_W + 1)'(head_load);
    end
  end

  assign empty = !quad_valid && ring_empty;

  // Credit per quad taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_credit <= 1'b0;
    end else begin
      dist_credit <= quad_pop;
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
      assert (!(quad_pop && !quad_valid));
      assert (ring_count + (INDEX_W + 1)'(dist_valid[0]) + (INDEX_W + 1)'(dist_valid[1]) <= (INDEX_W + 1)'(RING) + (INDEX_W + 1)'(head_load));
    end
  end
`endif

endmodule
