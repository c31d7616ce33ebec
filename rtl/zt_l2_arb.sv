// ============================================================================
// zt_l2_arb.sv  L2 request arbiter, write-back stream and fill routing
// ============================================================================

module zt_l2_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_live,
  input  logic [31:0]  active_base,

  input  logic [3:0]   l2q_valid,
  input  logic [3:0]   l2q_write,
  input  logic [119:0] l2q_tile,
  output logic [3:0]   l2q_grant,

  input  logic         wb_valid,
  input  logic [255:0] wb_data,
  output logic [3:0]   wb_credit,

  output logic [3:0]   fill_valid,
  output logic [255:0] fill_data,
  input  logic [3:0]   fill_credit,

  output logic         l2_req_valid,
  output logic         l2_req_write,
  output logic [39:0]  l2_req_addr,
  output logic [255:0] l2_req_data,
  input  logic         l2_req_ready,

  input  logic         l2_rsp_valid,
  input  logic [255:0] l2_rsp_data,
  output logic         l2_rsp_ready,

  output logic         l2_idle,
  output logic         fill_requested,
  output logic         writeback_requested,
  output logic         response_dropped
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  // A pipe takes l2q_grant into a register and then shows its next request,
  // so the input register holds the stale request for up to three cycles
  // after the grant decision. The granted pipe is passed over for four.
  localparam int HOLD_CYCLES  = 4;
  localparam int WB_SLOTS     = 4;
  localparam int WB_BEATS     = 8;
  localparam int FILL_DEPTH   = 16;
  localparam int FILL_CREDITS = 4;
  localparam int FILL_BITS    = $clog2(FILL_DEPTH);

  // ==========================================================================
  // Request inputs
  // ==========================================================================
  logic [3:0]  request_valid;
  logic [3:0]  request_write;
  logic [29:0] request_tile [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= l2q_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= l2q_write;
    for (int pipe = 0; pipe < 4; pipe++) begin
      request_tile[pipe] <= l2q_tile[30*pipe +: 30];
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================
  logic [2:0]           hold [4];
  logic [1:0]           rotate;
  logic [3:0]           eligible;
  logic                 winner_found;
  logic [1:0]           winner;
  logic                 winner_write;
  logic                 streaming;
  logic                 output_free;
  logic                 grant_fill;
  logic                 grant_write;
  logic [FILL_BITS:0]   fill_count;
  logic                 output_is_fill;
  logic                 fill_room;
  logic [31:0]          tile_base;

  assign output_free = ~l2_req_valid | l2_req_ready;

  always_comb begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      eligible[pipe] = request_valid[pipe] & (hold[pipe] == 3'd0) & ~streaming
                     & (request_write[pipe] | fill_room);
    end
  end

  always_comb begin
    winner_found = 1'b0;
    winner = '0;
    for (int step = 0; step < 4; step++) begin
      logic [1:0] pipe;
      pipe = rotate + step[1:0];
      if (eligible[pipe] && !winner_found) begin
        winner_found = 1'b1;
        winner = pipe;
      end
    end
  end

  // A write-back takes the stream at once. A fill waits for an empty output
  // register, which keeps l2_req_ready off the address adder, and for the
  // fill granted in the cycle before, which loads that register next.
  logic       address_fill;
  logic       address_write;
  logic [1:0] address_pipe;

  assign winner_write = request_write[winner];
  assign grant_write = winner_found & winner_write & core_live;
  assign grant_fill = winner_found & ~winner_write & ~l2_req_valid & ~address_fill & core_live;

  // The address of a grant is formed in the cycle after it, from the
  // registered winner. The granted pipe's request stays in its input
  // register until its l2q_grant has gone round, which takes longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_fill <= 1'b0;
      address_write <= 1'b0;
    end else begin
      address_fill <= grant_fill;
      address_write <= grant_write;
    end
  end

  always_ff @(posedge clk) begin
    address_pipe <= winner;
  end

  assign tile_base = active_base + {2'b00, request_tile[address_pipe]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= '0;
      l2q_grant <= '0;
      for (int pipe = 0; pipe < 4; pipe++) begin
        hold[pipe] <= '0;
      end
    end else begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        l2q_grant[pipe] <= (grant_write | grant_fill) & (winner == pipe[1:0]);
        if ((grant_write | grant_fill) && winner == pipe[1:0]) begin
          hold[pipe] <= 3'(HOLD_CYCLES);
        end else if (hold[pipe] != 3'd0) begin
          hold[pipe] <= hold[pipe] - 3'd1;
        end
      end
      if (grant_write | grant_fill) begin
        rotate <= winner + 2'd1;
      end
    end
  end

  assign fill_requested = grant_fill;
  assign writeback_requested = grant_write;

  // ==========================================================================
  // Write-back stream
  // ==========================================================================
  logic [1:0]   stream_pipe;
  logic [31:0]  stream_base;
  logic [2:0]   stream_beat;
  logic [255:0] wb_slot [WB_SLOTS];
  logic [1:0]   wb_write;
  logic [1:0]   wb_read;
  logic [2:0]   wb_count;
  logic         beat_load;
  logic [3:0]   credits_given;
  logic [2:0]   slots_reserved;
  logic         credit_issue;

  // Beats are written straight from the shared bus into the buffer, whose
  // entries are the destination registers of the bus.
  for (genvar slot = 0; slot < WB_SLOTS; slot++) begin : g_wb_slot
    logic         slot_clk;
    logic [255:0] slot_beat;

    zt_clock_gate u_gate (
      .clk     (clk),
      .en      (wb_valid & (wb_write == slot)),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_beat <= wb_data;
    end

    assign wb_slot[slot] = slot_beat;
  end

  assign beat_load = streaming & (wb_count != 3'd0) & output_free;

  // The pipe's write-back credits start from zero at its grant. The hub
  // hands the streaming pipe one credit per buffer entry that is neither
  // full nor promised, eight in all. A beat that leaves in this cycle frees
  // its entry for the next cycle's credit.
  assign credit_issue = streaming & (credits_given != 4'(WB_BEATS)) & (slots_reserved < 3'(WB_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      stream_pipe <= '0;
      stream_beat <= '0;
      wb_write <= '0;
      wb_read <= '0;
      wb_count <= '0;
      wb_credit <= '0;
      credits_given <= '0;
      slots_reserved <= '0;
    end else begin
      if (grant_write) begin
        streaming <= 1'b1;
        stream_pipe <= winner;
        stream_beat <= '0;
        credits_given <= '0;
      end else begin
        if (beat_load) begin
          stream_beat <= stream_beat + 3'd1;
          if (stream_beat == 3'(WB_BEATS - 1)) begin
            streaming <= 1'b0;
          end
        end
        if (credit_issue) begin
          credits_given <= credits_given + 4'd1;
        end
      end

      if (wb_valid) begin
        wb_write <= wb_write + 2'd1;
      end
      if (beat_load) begin
        wb_read <= wb_read + 2'd1;
      end
      if (beat_load) begin
        wb_count <= wb_count + {2'd0, wb_valid} - 3'd1;
        slots_reserved <= slots_reserved + {2'd0, credit_issue} - 3'd1;
      end else begin
        wb_count <= wb_count + {2'd0, wb_valid};
        slots_reserved <= slots_reserved + {2'd0, credit_issue};
      end
      for (int pipe = 0; pipe < 4; pipe++) begin
        wb_credit[pipe] <= credit_issue & (stream_pipe == pipe[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_write) begin
      stream_base <= tile_base;
    end
  end

  // ==========================================================================
  // Request output register
  // ==========================================================================
  logic [1:0]   output_pipe;
  logic         fill_sent;
  logic         data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      l2_req_write <= 1'b0;
      output_is_fill <= 1'b0;
    end else if (beat_load) begin
      l2_req_valid <= 1'b1;
      l2_req_write <= 1'b1;
      output_is_fill <= 1'b0;
    end else if (address_fill) begin
      l2_req_valid <= 1'b1;
      l2_req_write <= 1'b0;
      output_is_fill <= 1'b1;
    end else if (l2_req_ready) begin
      l2_req_valid <= 1'b0;
      output_is_fill <= 1'b0;
    end
  end

  // Beats and fills never load in one cycle, so the stream flag picks the
  // address and l2_req_ready only reaches the clock gate.
  logic address_clk;

  zt_clock_gate u_address_gate (
    .clk     (clk),
    .en      (beat_load | address_fill),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (streaming) begin
      l2_req_addr <= {stream_base, stream_beat, 5'd0};
    end else begin
      l2_req_addr <= {tile_base, 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (address_fill) begin
      output_pipe <= address_pipe;
    end
  end

  zt_clock_gate u_data_gate (
    .clk     (clk),
    .en      (beat_load),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    l2_req_data <= wb_slot[wb_read];
  end

  assign fill_sent = l2_req_valid & l2_req_ready & output_is_fill;

  // ==========================================================================
  // Outstanding fills
  // ==========================================================================
  logic [1:0]           fill_pipe_mem [FILL_DEPTH];
  logic [FILL_BITS-1:0] fill_write;
  logic [FILL_BITS-1:0] fill_read;
  logic [2:0]           fill_beat;
  logic [1:0]           fill_head_pipe;
  logic                 fill_pending;
  logic                 beat_last;

  always_ff @(posedge clk) begin
    if (fill_sent) begin
      fill_pipe_mem[fill_write] <= output_pipe;
    end
  end

  logic [FILL_BITS:0]   fill_count_plus;
  logic [FILL_BITS:0]   fill_count_less;

  assign fill_count_plus = fill_count + 1'b1;
  assign fill_count_less = fill_count - 1'b1;
  assign fill_head_pipe = fill_pipe_mem[fill_read];
  assign fill_pending = fill_count != '0;

  // ==========================================================================
  // Responses
  // ==========================================================================
  // One register takes a beat from l2_rsp_ and drives it on the fill bus,
  // so it is the source register of that bus. l2_rsp_ready is set when the
  // register will be empty, or its beat delivered, in the next cycle.
  logic         response_take;
  logic         response_held;
  logic         response_full;
  logic         full_after;
  logic         route_next;
  logic [7:0]   beats_expected;
  logic         take_expected;
  logic [2:0]   fill_credit_count [4];
  logic [3:0]   fill_credit_q;
  logic [3:0]   credit_free;
  logic         response_clk;

  assign response_take = l2_rsp_valid & l2_rsp_ready;

  // A beat belongs to a fill only if the fill was sent before the beat came.
  logic [7:0] expected_plus_eight;
  logic [7:0] expected_plus_seven;
  logic [7:0] expected_less_one;

  assign take_expected = beats_expected != 8'd0;
  assign expected_plus_eight = beats_expected + 8'd8;
  assign expected_plus_seven = beats_expected + 8'd7;
  assign expected_less_one = beats_expected - 8'd1;

  assign response_dropped = response_take & ~take_expected;
  assign response_held = response_full & (fill_valid == 4'd0);
  assign full_after = response_held | (response_take & take_expected);

  always_comb begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      credit_free[pipe] = (fill_credit_count[pipe] != 3'd0) | fill_credit_q[pipe];
    end
  end

  assign route_next = full_after & credit_free[fill_head_pipe];
  assign beat_last = route_next & (fill_beat == 3'd7);

  zt_clock_gate u_response_gate (
    .clk     (clk),
    .en      (response_take & take_expected),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    fill_data <= l2_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_full <= 1'b0;
      beats_expected <= '0;
      l2_rsp_ready <= 1'b0;
      fill_credit_q <= '0;
      fill_valid <= '0;
      fill_write <= '0;
      fill_read <= '0;
      fill_count <= '0;
      fill_room <= 1'b1;
      fill_beat <= '0;
      for (int pipe = 0; pipe < 4; pipe++) begin
        fill_credit_count[pipe] <= 3'(FILL_CREDITS);
      end
    end else begin
      response_full <= full_after;
      l2_rsp_ready <= core_live & (~full_after | route_next);
      case ({fill_sent, response_take & take_expected})
        2'b10:   beats_expected <= expected_plus_eight;
        2'b11:   beats_expected <= expected_plus_seven;
        2'b01:   beats_expected <= expected_less_one;
        default: beats_expected <= beats_expected;
      endcase

      fill_credit_q <= fill_credit;
      for (int pipe = 0; pipe < 4; pipe++) begin
        logic routed;
        routed = route_next & (fill_head_pipe == pipe[1:0]);
        fill_valid[pipe] <= routed;
        fill_credit_count[pipe] <= fill_credit_count[pipe] + {2'd0, fill_credit_q[pipe]} - {2'd0, routed};
      end

      if (fill_sent) begin
        fill_write <= fill_write + 1'b1;
      end
      if (beat_last) begin
        fill_read <= fill_read + 1'b1;
      end
      // A granted fill waits for its address and in the output register
      // before it counts, so the room flag keeps one entry for it.
      case ({fill_sent, beat_last})
        2'b10: begin
          fill_count <= fill_count_plus;
          fill_room <= fill_count_plus < (FILL_BITS+1)'(FILL_DEPTH - 1);
        end
        2'b01: begin
          fill_count <= fill_count_less;
          fill_room <= 1'b1;
        end
        default: begin
          fill_room <= fill_count < (FILL_BITS+1)'(FILL_DEPTH - 1);
        end
      endcase
      if (route_next) begin
        fill_beat <= fill_beat + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================
  assign l2_idle = ~streaming & ~address_fill & ~l2_req_valid & (wb_count == 3'd0) & ~fill_pending
                 & ~response_full;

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
      assert (!(wb_valid && wb_count == 3'(WB_SLOTS)))
        else $error("write-back buffer overflow");
      assert (!(wb_valid && !streaming))
        else $error("write-back beat outside a granted write-back");
      assert (slots_reserved <= 3'(WB_SLOTS))
        else $error("write-back credits above the buffer size");
      assert (!(address_fill && (l2_req_valid || beat_load)))
        else $error("fill address loaded over a request in the output register");
      assert (fill_count <= (FILL_BITS+1)'(FILL_DEPTH))
        else $error("outstanding fill FIFO overflow");
      for (int pipe = 0; pipe < 4; pipe++) begin
        assert (fill_credit_count[pipe] <= 3'(FILL_CREDITS))
          else $error("fill credits of pipe %0d above the buffer size", pipe);
      end
    end
  end
`endif

endmodule
