// ============================================================================
// zt_ctl_core.sv  Core-side commands, flush sequence and counters
// ============================================================================

module zt_ctl_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ctl_in_reset,
  input  logic         flush_toggle,
  input  logic         clear_toggle,
  input  logic         early_enable_set,
  input  logic [31:0]  program_base,

  output logic         flush_open,
  output logic         early_enable,
  output logic         flush_req,
  input  logic [3:0]   flush_ack,
  output logic [31:0]  active_base,

  input  logic [1:0]   quads_accepted,
  input  logic [1:0]   records_delivered,
  input  logic [1:0]   rejects_taken,
  input  logic [1:0]   reorders_taken,
  input  logic         return_dropped,
  input  logic         response_dropped,
  input  logic         fill_requested,
  input  logic         writeback_requested,
  input  logic         order_empty,
  input  logic         rob_empty,
  input  logic         l2_idle,

  output logic         flush_busy,
  output logic         flush_toggle_seen,
  output logic [31:0]  count_quads,
  output logic [31:0]  count_rejects,
  output logic [31:0]  count_reorders,
  output logic [31:0]  count_return_drops,
  output logic [31:0]  count_l2_drops,
  output logic [31:0]  count_fills,
  output logic [31:0]  count_writebacks
);

  // ==========================================================================
  // Core reset
  // ==========================================================================
  // The block stands at the far end of the outline from the hub's reset
  // register, so it takes its own copy, as each pipe does.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ==========================================================================
  // Commands from the control clock
  // ==========================================================================
  // A control reset clears the toggles, and the change it makes is not a
  // command, so pulses are masked while the control side is in reset.
  logic flush_toggle_q;
  logic clear_toggle_q;
  logic clear_toggle_seen;
  logic flush_pulse;
  logic clear_pulse;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_toggle_q <= flush_toggle;
      clear_toggle_q <= clear_toggle;
      flush_toggle_seen <= flush_toggle;
      clear_toggle_seen <= clear_toggle;
    end else begin
      flush_toggle_q <= flush_toggle;
      clear_toggle_q <= clear_toggle;
      flush_toggle_seen <= flush_toggle_q;
      clear_toggle_seen <= clear_toggle_q;
    end
  end

  assign flush_pulse = (flush_toggle_q ^ flush_toggle_seen) & ~ctl_in_reset;
  assign clear_pulse = (clear_toggle_q ^ clear_toggle_seen) & ~ctl_in_reset;

  // The control bit is a register, so it is copied in reset as well.
  always_ff @(posedge clk) begin
    early_enable <= early_enable_set;
  end

  // ==========================================================================
  // Flush sequence
  // ==========================================================================
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_PIPES,
    FLUSH_RELEASE
  } flush_state_t;

  flush_state_t flush_state;
  logic [3:0]   flush_ack_q [3];
  logic         order_empty_q;
  logic         rob_empty_q;
  logic         l2_idle_q;
  logic [1:0]   quads_q;
  logic [1:0]   delivered_q;
  logic [11:0]  outstanding;
  logic [2:0]   drain_wait;
  logic         drained;
  logic         flush_busy_next;

  // Hub status arrives through a register at each end of the outline, two
  // cycles late. The acknowledgements are delayed one cycle more, so that
  // l2_idle is always newer than the flush_ack that it is paired with.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_ack_q[0] <= '0;
      flush_ack_q[1] <= '0;
      flush_ack_q[2] <= '0;
      quads_q <= '0;
      delivered_q <= '0;
    end else begin
      flush_ack_q[0] <= flush_ack;
      flush_ack_q[1] <= flush_ack_q[0];
      flush_ack_q[2] <= flush_ack_q[1];
      quads_q <= quads_accepted;
      delivered_q <= records_delivered;
    end
  end

  always_ff @(posedge clk) begin
    order_empty_q <= order_empty;
    rob_empty_q <= rob_empty;
    l2_idle_q <= l2_idle;
  end

  // Every accepted quad has left on cb_ once the count is back at zero. The
  // slice holds far fewer than 4096 quads.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 12'(quads_q[0]) + 12'(quads_q[1])
                   - 12'(delivered_q[0]) - 12'(delivered_q[1]);
    end
  end

  assign drained = order_empty_q & rob_empty_q & (outstanding == 12'd0);

  // The hub can take quads for three cycles after the command while the
  // close travels to it, and drained shows them two cycles after that, so
  // the drain check waits four cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_state <= FLUSH_IDLE;
      flush_req <= 1'b0;
      drain_wait <= '0;
      active_base <= program_base;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_pulse) begin
            flush_state <= FLUSH_DRAIN;
            drain_wait <= 3'd4;
          end
        end
        FLUSH_DRAIN: begin
          if (drain_wait != 3'd0) begin
            drain_wait <= drain_wait - 3'd1;
          end else if (drained) begin
            flush_state <= FLUSH_PIPES;
            flush_req <= 1'b1;
          end
        end
        FLUSH_PIPES: begin
          if ((&flush_ack_q[2]) && l2_idle_q) begin
            flush_state <= FLUSH_RELEASE;
            flush_req <= 1'b0;
            active_base <= program_base;
          end
        end
        default: begin
          if (flush_ack_q[2] == 4'd0) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // A command during a flush is merged into the flush in progress. The hub
  // gates the registered flush_open with its own core_live.
  assign flush_busy = flush_state != FLUSH_IDLE;
  assign flush_busy_next = flush_busy ? ~((flush_state == FLUSH_RELEASE) && (flush_ack_q[2] == 4'd0)) : flush_pulse;

  always_ff @(posedge clk) begin
    flush_open <= ~flush_busy_next;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Events arrive through a register at each end of the outline, so a count
  // trails its event by two cycles.
  logic [1:0] rejects_q;
  logic [1:0] reorders_q;
  logic       return_dropped_q;
  logic       response_dropped_q;
  logic       fill_requested_q;
  logic       writeback_requested_q;
  logic       clear_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rejects_q <= '0;
      reorders_q <= '0;
      return_dropped_q <= 1'b0;
      response_dropped_q <= 1'b0;
      fill_requested_q <= 1'b0;
      writeback_requested_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      rejects_q <= rejects_taken;
      reorders_q <= reorders_taken;
      return_dropped_q <= return_dropped;
      response_dropped_q <= response_dropped;
      fill_requested_q <= fill_requested;
      writeback_requested_q <= writeback_requested;
      clear_q <= clear_pulse;
    end
  end

  // A clear loads the increment of its own cycle, so no event is lost.
  // Each count is split at bit 8, and the upper part only picks between
  // itself and its increment, which keeps the carry chain short.
  logic [1:0]  increment [7];
  logic [31:0] count [7];

  assign increment[0] = 2'(quads_q[0]) + 2'(quads_q[1]);
  assign increment[1] = 2'(rejects_q[0]) + 2'(rejects_q[1]);
  assign increment[2] = 2'(reorders_q[0]) + 2'(reorders_q[1]);
  assign increment[3] = 2'(return_dropped_q);
  assign increment[4] = 2'(response_dropped_q);
  assign increment[5] = 2'(fill_requested_q);
  assign increment[6] = 2'(writeback_requested_q);

  always_ff @(posedge clk) begin
    for (int index = 0; index < 7; index++) begin
      logic [8:0]  low_sum;
      logic [23:0] high_next;
      low_sum = {1'b0, count[index][7:0]} + {7'd0, increment[index]};
      high_next = count[index][31:8] + 24'd1;
      if (!reset_n) begin
        count[index] <= '0;
      end else if (clear_q) begin
        count[index] <= {30'd0, increment[index]};
      end else if (low_sum[8]) begin
        count[index] <= {high_next, low_sum[7:0]};
      end else begin
        count[index][7:0] <= low_sum[7:0];
      end
    end
  end

  assign count_quads = count[0];
  assign count_rejects = count[1];
  assign count_reorders = count[2];
  assign count_return_drops = count[3];
  assign count_l2_drops = count[4];
  assign count_fills = count[5];
  assign count_writebacks = count[6];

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
      reset_cycles <= reset_n ? 0 : reset_cycles + 1;
  end

  always_ff @(posedge clk) begin
    if (reset_n && !scan_en && reset_cycles == 4) begin
      assert (!(outstanding == 12'd0 && (delivered_q != 2'd0)))
        else $error("more pass masks delivered than quads accepted");
    end
  end
`endif

endmodule
