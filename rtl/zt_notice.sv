// ============================================================================
// zt_notice.sv  Early-pass notice queue with registered ntc_ output
// ============================================================================

module zt_notice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push_first,
  input  logic        push_second,
  input  logic [15:0] record_first,
  input  logic [15:0] record_second,
  output logic        room_two,

  output logic        ntc_valid,
  output logic [15:0] ntc_data,
  input  logic        ntc_ready
);

  // Eight notices queue behind the output register.
  localparam int DEPTH = 8;
  localparam int INDEX_W = $clog2(DEPTH);

  logic [15:0]        queue_record [DEPTH];
  logic [INDEX_W-1:0] write_pointer;
  logic [INDEX_W-1:0] read_pointer;
  logic [INDEX_W:0]   queue_count;
  logic               queue_empty;
  logic               bypass;
  logic               load;
  logic               queue_read;
  logic [1:0]         queue_writes;
  logic [15:0]        queue_first;

  // ==========================================================================
  // Queue writes
  // ==========================================================================
  // A notice goes straight to the output register only when that register
  // and the queue are empty, so the writes never wait for ntc_ready.
  assign queue_empty = queue_count == '0;
  assign bypass = ~ntc_valid & queue_empty;
  assign queue_first = bypass ? record_second : record_first;

  always_comb begin
    if (bypass) begin
      queue_writes = {1'b0, push_second};
    end else begin
      queue_writes = {push_second, push_first & ~push_second};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        first_here;
    logic        second_here;
    logic        entry_clk;
    logic [15:0] entry_record;

    assign first_here = (queue_writes != 2'd0) & (write_pointer == INDEX_W'(entry));
    assign second_here = (queue_writes == 2'd2) & (write_pointer + 1'b1 == INDEX_W'(entry));

    zt_clock_gate u_gate (
      .clk     (clk),
      .en      (first_here | second_here),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record <= first_here ? queue_first : record_second;
    end

    assign queue_record[entry] = entry_record;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  assign load = ~ntc_valid | ntc_ready;
  assign queue_read = load & ~queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ntc_valid <= 1'b0;
    end else if (load) begin
      ntc_valid <= ~queue_empty | (bypass & push_first);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      ntc_data <= queue_empty ? record_first : queue_record[read_pointer];
    end
  end

  // ==========================================================================
  // Pointers and room
  // ==========================================================================
  logic [INDEX_W:0] count_written;
  logic [INDEX_W:0] count_read;

  assign count_written = queue_count + {{(INDEX_W-1){1'b0}}, queue_writes};
  assign count_read = count_written - {{INDEX_W{1'b0}}, ~queue_empty};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      room_two <= 1'b0;
    end else begin
      write_pointer <= write_pointer + INDEX_W'(queue_writes);
      if (queue_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      // ntc_ready only picks between two outcomes formed without it.
      if (load) begin
        queue_count <= count_read;
        room_two <= count_read <= (INDEX_W+1)'(DEPTH - 2);
      end else begin
        queue_count <= count_written;
        room_two <= count_written <= (INDEX_W+1)'(DEPTH - 2);
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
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

  always_ff @(posedge clk) begin
    if (rst_n && !scan_en && reset_cycles == 4) begin
      assert (!push_second || push_first)
        else $error("second notice pushed without the first");
      assert (count_written <= (INDEX_W+1)'(DEPTH))
        else $error("notice queue overflow");
    end
  end
`endif

endmodule
