// ============================================================================
// zt_cb_merge.sv  Pass-mask lanes, commit quad ids and cb_ output
// ============================================================================

module zt_cb_merge #(
  parameter int ID_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  pm_valid,
  input  logic [3:0]  pm_commit,
  input  logic [79:0] pm_qid,
  input  logic [15:0] pm_mask,
  output logic [3:0]  pm_credit,

  input  logic        id_push,
  input  logic [1:0]  id_pipe,
  input  logic [19:0] id_qid,
  output logic [3:0]  id_pop,

  output logic [1:0]  cb_valid,
  output logic [47:0] cb_data,
  input  logic        cb_ready,
  output logic [1:0]  records_delivered
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  // The pass-mask queue matches the pipe's credit pool.
  localparam int PM_SLOTS = 8;

  // ==========================================================================
  // Pass-mask queues
  // ==========================================================================
  // The lanes are written straight into the queue entries, which are the
  // destination registers of the lanes. Pops only move the read pointer, so
  // cb_ready reaches few flops.
  localparam int PM_INDEX_W = $clog2(PM_SLOTS);
  localparam int ID_INDEX_W = $clog2(ID_DEPTH);

  logic [24:0]           slot_record [4][PM_SLOTS];
  logic [PM_INDEX_W-1:0] slot_write [4];
  logic [PM_INDEX_W-1:0] slot_read [4];
  logic [PM_INDEX_W:0]   slot_count [4];
  logic [3:0]            pop;

  for (genvar pipe = 0; pipe < 4; pipe++) begin : g_pm_pipe
    for (genvar slot = 0; slot < PM_SLOTS; slot++) begin : g_slot
      logic        slot_clk;
      logic [24:0] slot_word;

      zt_clock_gate u_gate (
        .clk     (clk),
        .en      (pm_valid[pipe] & (slot_write[pipe] == PM_INDEX_W'(slot))),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_word <= {pm_commit[pipe], pm_mask[4*pipe +: 4], pm_qid[20*pipe +: 20]};
      end

      assign slot_record[pipe][slot] = slot_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        slot_write[pipe] <= '0;
        slot_read[pipe] <= '0;
        slot_count[pipe] <= '0;
      end
    end else begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (pm_valid[pipe]) begin
          slot_write[pipe] <= slot_write[pipe] + 1'b1;
        end
        if (pop[pipe]) begin
          slot_read[pipe] <= slot_read[pipe] + 1'b1;
        end
        slot_count[pipe] <= slot_count[pipe] + (PM_INDEX_W+1)'(pm_valid[pipe]) - (PM_INDEX_W+1)'(pop[pipe]);
      end
    end
  end

  // ==========================================================================
  // Commit quad id queues
  // ==========================================================================
  logic [19:0]           id_mem [4][ID_DEPTH];
  logic [ID_INDEX_W-1:0] id_write [4];
  logic [ID_INDEX_W-1:0] id_read [4];
  logic [ID_INDEX_W:0]   id_count [4];
  logic [19:0]           id_head [4];
  logic [3:0]            id_take;

  for (genvar pipe = 0; pipe < 4; pipe++) begin : g_id_pipe
    for (genvar entry = 0; entry < ID_DEPTH; entry++) begin : g_entry
      logic        entry_clk;
      logic [19:0] entry_qid;

      zt_clock_gate u_gate (
        .clk     (clk),
        .en      (id_push & (id_pipe == 2'(pipe)) & (id_write[pipe] == ID_INDEX_W'(entry))),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_qid <= id_qid;
      end

      assign id_mem[pipe][entry] = entry_qid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        id_write[pipe] <= '0;
        id_read[pipe] <= '0;
        id_count[pipe] <= '0;
      end
    end else begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        logic pushed;
        pushed = id_push && id_pipe == pipe[1:0];
        if (pushed) begin
          id_write[pipe] <= id_write[pipe] + 1'b1;
        end
        if (id_take[pipe]) begin
          id_read[pipe] <= id_read[pipe] + 1'b1;
        end
        id_count[pipe] <= id_count[pipe] + {{ID_INDEX_W{1'b0}}, pushed}
                        - {{ID_INDEX_W{1'b0}}, id_take[pipe]};
      end
    end
  end

  always_comb begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      id_head[pipe] = id_mem[pipe][id_read[pipe]];
    end
  end

  // ==========================================================================
  // Two of four, rotating priority
  // ==========================================================================
  logic [1:0]  rotate;
  logic [3:0]  head_valid;
  logic [3:0]  head_commit;
  logic [23:0] head_record [4];
  logic        first_found;
  logic        second_found;
  logic [1:0]  first_pipe;
  logic [1:0]  second_pipe;
  logic        load;

  always_comb begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      head_valid[pipe] = slot_count[pipe] != '0;
      head_commit[pipe] = slot_record[pipe][slot_read[pipe]][24];
      if (head_commit[pipe]) begin
        head_record[pipe] = {slot_record[pipe][slot_read[pipe]][23:20], id_head[pipe]};
      end else begin
        head_record[pipe] = slot_record[pipe][slot_read[pipe]][23:0];
      end
    end
  end

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_pipe = '0;
    second_pipe = '0;
    for (int step = 0; step < 4; step++) begin
      logic [1:0] pipe;
      pipe = rotate + step[1:0];
      if (head_valid[pipe]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_pipe = pipe;
        end else if (!second_found) begin
          second_found = 1'b1;
          second_pipe = pipe;
        end
      end
    end
  end

  assign load = ~(|cb_valid) | cb_ready;

  always_comb begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      pop[pipe] = load & ((first_found & (first_pipe == pipe[1:0])) | (second_found & (second_pipe == pipe[1:0])));
      id_take[pipe] = pop[pipe] & head_commit[pipe];
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  // cb_ready arrives late, so it enables a clock gate rather than fanning
  // out to every output flop.
  logic output_clk;

  zt_clock_gate u_output_gate (
    .clk     (clk),
    .en      (load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      cb_valid <= '0;
      cb_data <= '0;
    end else begin
      cb_valid <= {second_found, first_found};
      cb_data[23:0] <= first_found ? head_record[first_pipe] : 24'd0;
      cb_data[47:24] <= second_found ? head_record[second_pipe] : 24'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= '0;
    end else if (load) begin
      if (second_found) begin
        rotate <= second_pipe + 2'd1;
      end else if (first_found) begin
        rotate <= first_pipe + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pm_credit <= '0;
      id_pop <= '0;
      records_delivered <= '0;
    end else begin
      pm_credit <= pop;
      id_pop <= id_take;
      records_delivered <= cb_valid & {2{cb_ready}};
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
      for (int pipe = 0; pipe < 4; pipe++) begin
        assert (!(pm_valid[pipe] && slot_count[pipe] == (PM_INDEX_W+1)'(PM_SLOTS) && !pop[pipe]))
          else $error("pass-mask queue of pipe %0d overflow", pipe);
        assert (!(id_take[pipe] && id_count[pipe] == 0))
          else $error("commit pass mask of pipe %0d without a queued quad id", pipe);
        assert (id_count[pipe] <= (ID_INDEX_W+1)'(ID_DEPTH))
          else $error("quad id queue of pipe %0d overflow", pipe);
      end
    end
  end
`endif

endmodule
