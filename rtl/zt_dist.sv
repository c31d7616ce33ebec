// ============================================================================
// zt_dist.sv  Quad input register, pipe select and order FIFO
// ============================================================================

module zt_dist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         qin_open,
  input  logic [1:0]   qin_valid,
  input  logic [383:0] qin_quad,
  output logic         qin_ready,

  output logic [7:0]   dist_valid,
  output logic [383:0] dist_quad,
  input  logic [3:0]   dist_credit,

  output logic         order_first_valid,
  output logic [1:0]   order_first_pipe,
  output logic         order_first_export,
  output logic         order_second_valid,
  output logic [1:0]   order_second_pipe,
  output logic         order_second_export,
  input  logic         order_pop_first,
  input  logic         order_pop_second,

  output logic         order_empty,
  output logic [1:0]   quads_accepted
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  // Every quad between acceptance and its decision is in the order FIFO. Per
  // pipe that is at most 8 input FIFO credits, the tag and early-test stages
  // and 8 decision credits, so 72 for the slice. The rest is margin.
  localparam int ORDER_DEPTH = 80;
  localparam int ORDER_BITS  = 7;
  localparam int PIPE_CREDITS = 8;

  // ==========================================================================
  // Pipe select before the input register
  // ==========================================================================
  logic [1:0] accept;
  logic       accept_any;
  logic [1:0] lane_pipe [2];
  logic [1:0] lane_export;

  assign accept = qin_valid & {2{qin_ready}};
  assign accept_any = |accept;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_pipe[lane] = qin_quad[192*lane+128 +: 2] ^ qin_quad[192*lane+130 +: 2] ^ qin_quad[192*lane+132 +: 2];
      lane_export[lane] = |qin_quad[192*lane+190 +: 2];
    end
  end

  // ==========================================================================
  // Hub input register
  // ==========================================================================
  logic [1:0] hub_valid;
  logic [1:0] hub_pipe [2];
  logic [1:0] hub_export;
  logic [7:0] dist_valid_q;
  logic       quad_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_valid <= '0;
      dist_valid_q <= '0;
    end else begin
      hub_valid <= accept;
      for (int pipe = 0; pipe < 4; pipe++) begin
        for (int lane = 0; lane < 2; lane++) begin
          dist_valid_q[2*pipe+lane] <= accept[lane] & (lane_pipe[lane] == pipe[1:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    hub_pipe[0] <= lane_pipe[0];
    hub_pipe[1] <= lane_pipe[1];
    hub_export <= lane_export;
  end

  zt_clock_gate u_quad_gate (
    .clk     (clk),
    .en      (accept_any),
    .scan_en (scan_en),
    .gclk    (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    dist_quad <= qin_quad;
  end

  assign dist_valid = dist_valid_q;
  assign quads_accepted = hub_valid;

  // ==========================================================================
  // Pipe credits
  // ==========================================================================
  // The counters take the quads of the hub register, a cycle after their
  // acceptance. The quads accepted in this cycle are charged to every pipe,
  // so the tile address at the port never reaches qin_ready.
  logic [3:0] credit_return_q;
  logic [3:0] credit [4];
  logic [3:0] credit_base [4];
  logic [3:0] short_of_two;
  logic [3:0] short_of_three;
  logic [3:0] short_of_four;
  logic       taken_one_short;
  logic       taken_two_short;
  logic       credits_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= dist_credit;
    end
  end

  always_comb begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      case ({hub_valid[1] & (hub_pipe[1] == pipe[1:0]), hub_valid[0] & (hub_pipe[0] == pipe[1:0])})
        2'b00:   credit_base[pipe] = credit[pipe] + {3'd0, credit_return_q[pipe]};
        2'b11:   credit_base[pipe] = credit[pipe] + {3'd0, credit_return_q[pipe]} - 4'd2;
        default: credit_base[pipe] = credit[pipe] + {3'd0, credit_return_q[pipe]} - 4'd1;
      endcase
      short_of_two[pipe] = credit_base[pipe] < 4'd2;
      short_of_three[pipe] = credit_base[pipe] < 4'd3;
      short_of_four[pipe] = credit_base[pipe] < 4'd4;
    end
  end

  // Every pipe must keep two credits after the quads taken now.
  assign taken_one_short = accept_any & (|short_of_three);
  assign taken_two_short = accept[0] & accept[1] & (|short_of_four);
  assign credits_ok = ~(|short_of_two) & ~taken_one_short & ~taken_two_short;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        credit[pipe] <= 4'(PIPE_CREDITS);
      end
    end else begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        credit[pipe] <= credit_base[pipe];
      end
    end
  end

  // ==========================================================================
  // Order FIFO
  // ==========================================================================
  // The ring holds every entry in acceptance order. The two oldest are also
  // kept in head registers, which the ROB reads without a multiplexer, and
  // the late pop count only picks their next values.
  logic [2:0]            order_mem [ORDER_DEPTH];
  logic [ORDER_BITS-1:0] write_index;
  logic [ORDER_BITS-1:0] read_index;
  logic [ORDER_BITS-1:0] order_count;
  logic                  push_first;
  logic                  push_second;
  logic [2:0]            first_entry;
  logic [2:0]            second_entry;
  logic                  order_room;

  assign push_first = hub_valid[0] | hub_valid[1];
  assign push_second = hub_valid[0] & hub_valid[1];
  assign first_entry = hub_valid[0] ? {hub_export[0], hub_pipe[0]} : {hub_export[1], hub_pipe[1]};
  assign second_entry = {hub_export[1], hub_pipe[1]};

  // Ring indexes, which wrap at the depth
  logic [ORDER_BITS-1:0] write_plus [3];
  logic [ORDER_BITS-1:0] read_plus [4];

  always_comb begin
    for (int step = 0; step < 3; step++) begin
      if (int'(write_index) + step >= ORDER_DEPTH) begin
        write_plus[step] = write_index + ORDER_BITS'(step) - ORDER_BITS'(ORDER_DEPTH);
      end else begin
        write_plus[step] = write_index + ORDER_BITS'(step);
      end
    end
    for (int step = 0; step < 4; step++) begin
      if (int'(read_index) + step >= ORDER_DEPTH) begin
        read_plus[step] = read_index + ORDER_BITS'(step) - ORDER_BITS'(ORDER_DEPTH);
      end else begin
        read_plus[step] = read_index + ORDER_BITS'(step);
      end
    end
  end

  // Ring
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ORDER_DEPTH; entry++) begin
      if (push_first && write_index == ORDER_BITS'(entry)) begin
        order_mem[entry] <= first_entry;
      end else if (push_second && write_plus[1] == ORDER_BITS'(entry)) begin
        order_mem[entry] <= second_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (push_second) begin
        write_index <= write_plus[2];
      end else if (push_first) begin
        write_index <= write_plus[1];
      end
      case ({order_pop_second, order_pop_first})
        2'b01:   read_index <= read_plus[1];
        2'b11:   read_index <= read_plus[2];
        default: read_index <= read_index;
      endcase
    end
  end

  // Third and fourth oldest, read from the ring early in the cycle
  logic [2:0] ring_third;
  logic [2:0] ring_fourth;

  always_comb begin
    ring_third = '0;
    ring_fourth = '0;
    for (int entry = 0; entry < ORDER_DEPTH; entry++) begin
      if (read_plus[2] == ORDER_BITS'(entry)) begin
        ring_third = order_mem[entry];
      end
      if (read_plus[3] == ORDER_BITS'(entry)) begin
        ring_fourth = order_mem[entry];
      end
    end
  end

  // The four oldest entries after this cycle's pushes
  logic [2:0] head_entry [2];
  logic [1:0] head_valid;
  logic [2:0] oldest [4];
  logic [3:0] oldest_valid;

  always_comb begin
    for (int place = 0; place < 4; place++) begin
      if (ORDER_BITS'(place) < order_count) begin
        if (place < 2) begin
          oldest[place] = head_entry[place % 2];
        end else if (place == 2) begin
          oldest[place] = ring_third;
        end else begin
          oldest[place] = ring_fourth;
        end
        oldest_valid[place] = 1'b1;
      end else if (ORDER_BITS'(place) == order_count) begin
        oldest[place] = first_entry;
        oldest_valid[place] = push_first;
      end else begin
        oldest[place] = second_entry;
        oldest_valid[place] = push_second & (ORDER_BITS'(place) == order_count + ORDER_BITS'(1));
      end
    end
  end

  // Count, with the pushes and the late pops picking among sums of the count
  logic [ORDER_BITS-1:0] count_less_two;
  logic [ORDER_BITS-1:0] count_less_one;
  logic [ORDER_BITS-1:0] count_plus_one;
  logic [ORDER_BITS-1:0] count_plus_two;
  logic [ORDER_BITS-1:0] count_pushed;
  logic [ORDER_BITS-1:0] count_pushed_less_one;
  logic [ORDER_BITS-1:0] count_pushed_less_two;

  assign count_less_two = order_count - ORDER_BITS'(2);
  assign count_less_one = order_count - ORDER_BITS'(1);
  assign count_plus_one = order_count + ORDER_BITS'(1);
  assign count_plus_two = order_count + ORDER_BITS'(2);

  always_comb begin
    case ({push_second, push_first})
      2'b11: begin
        count_pushed = count_plus_two;
        count_pushed_less_one = count_plus_one;
        count_pushed_less_two = order_count;
      end
      2'b01: begin
        count_pushed = count_plus_one;
        count_pushed_less_one = order_count;
        count_pushed_less_two = count_less_one;
      end
      default: begin
        count_pushed = order_count;
        count_pushed_less_one = count_less_one;
        count_pushed_less_two = count_less_two;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
      head_valid <= '0;
    end else begin
      case ({order_pop_second, order_pop_first})
        2'b01: begin
          order_count <= count_pushed_less_one;
          head_valid <= oldest_valid[2:1];
        end
        2'b11: begin
          order_count <= count_pushed_less_two;
          head_valid <= oldest_valid[3:2];
        end
        default: begin
          order_count <= count_pushed;
          head_valid <= oldest_valid[1:0];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case ({order_pop_second, order_pop_first})
      2'b01: begin
        head_entry[0] <= oldest[1];
        head_entry[1] <= oldest[2];
      end
      2'b11: begin
        head_entry[0] <= oldest[2];
        head_entry[1] <= oldest[3];
      end
      default: begin
        head_entry[0] <= oldest[0];
        head_entry[1] <= oldest[1];
      end
    endcase
  end

  assign order_first_valid = head_valid[0];
  assign {order_first_export, order_first_pipe} = head_entry[0];
  assign order_second_valid = head_valid[1];
  assign {order_second_export, order_second_pipe} = head_entry[1];
  assign order_empty = ~head_valid[0] & ~push_first;

  // The room check only guards the bound above and never limits by itself.
  // Quads accepted up to the next cycle add at most six entries.
  assign order_room = order_count <= ORDER_BITS'(ORDER_DEPTH - 6);

  // ==========================================================================
  // Ready
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qin_ready <= 1'b0;
    end else begin
      qin_ready <= qin_open & order_room & credits_ok;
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
      assert (order_count <= ORDER_BITS'(ORDER_DEPTH))
        else $error("order FIFO overflow");
      assert (!order_pop_first || head_valid[0])
        else $error("order FIFO popped while empty");
      assert (!order_pop_second || (head_valid[1] && order_pop_first))
        else $error("order FIFO second pop without two entries");
      for (int pipe = 0; pipe < 4; pipe++) begin
        assert (credit[pipe] <= 4'(PIPE_CREDITS))
          else $error("pipe %0d credit count above the FIFO size", pipe);
      end
    end
  end
`endif

endmodule
