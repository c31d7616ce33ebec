// ============================================================================
// zt_fill.sv  L2 request stream, tile fill and write-back
// ============================================================================

module zt_fill #(
  parameter int TILES = 32,
  parameter int REQUEST_DEPTH = 8,
  parameter int BUFFER_DEPTH = 4,
  parameter int OUTSTANDING_FILLS = 4,
  localparam int SLOT_W = $clog2(TILES),
  localparam int BANKS = TILES / 8,
  localparam int BANK_W = $clog2(BANKS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Requests from the tags
  input  logic                   writeback_push,
  input  logic [29:0]            writeback_tile,
  input  logic [SLOT_W-1:0]      writeback_slot,
  input  logic                   fill_push,
  input  logic [29:0]            fill_tile,
  input  logic [SLOT_W-1:0]      fill_slot,
  output logic                   request_room,

  // L2 request port
  output logic                   l2q_valid,
  output logic                   l2q_write,
  output logic [29:0]            l2q_tile,
  input  logic                   l2q_grant,

  // Write-back beats
  output logic                   wb_valid,
  output logic [255:0]           wb_data,
  input  logic                   wb_credit,

  // Fill beats
  input  logic                   fill_valid,
  input  logic [255:0]           fill_data,
  output logic                   fill_credit,

  // Bank access through banks that the final test leaves idle
  input  logic [BANKS-1:0]       bank_busy,
  output logic [BANKS-1:0]       bank_claim,
  output logic [BANKS-1:0]       bank_ce,
  output logic [BANKS-1:0]       bank_we,
  output logic [7*BANKS-1:0]     bank_addr,
  output logic [128*BANKS-1:0]   bank_wdata,
  input  logic [128*BANKS-1:0]   bank_rdata,

  // Fill completion
  output logic                   fill_done,
  output logic [SLOT_W-1:0]      fill_done_slot,
  output logic [31:0]            fill_done_min,
  output logic [31:0]            fill_done_max,
  output logic                   fill_done_nan,
  input  logic                   fill_done_taken,

  output logic                   idle
);

  localparam logic [31:0] KEY_POS_INF = 32'hFF80_0000;
  localparam logic [31:0] KEY_NEG_INF = 32'h007F_FFFF;

  localparam int REQUEST_W = 1 + 30 + SLOT_W;
  localparam int REQ_INDEX_W = $clog2(REQUEST_DEPTH);
  localparam int REQ_COUNT_W = $clog2(REQUEST_DEPTH + 1);
  localparam int BUF_COUNT_W = $clog2(BUFFER_DEPTH + 1);

  function automatic logic [6:0] macro_address(input logic [SLOT_W-1:0] slot, input logic [3:0] position);
    return 7'({slot, position} >> BANK_W);
  endfunction

  // ==========================================================================
  // Request queue
  // ==========================================================================

  logic [REQUEST_W-1:0]   request [REQUEST_DEPTH];
  logic [REQ_INDEX_W-1:0] request_head;
  logic [REQ_INDEX_W-1:0] request_tail;
  logic [REQ_INDEX_W-1:0] request_tail_second;
  logic [REQ_COUNT_W-1:0] request_count;
  logic                   request_pop;
  logic [REQUEST_W-1:0]   request_first;

  // A write-back always goes ahead of the fill that it makes room for
  assign request_tail_second = request_tail + REQ_INDEX_W'(writeback_push);
  assign request_room = (request_count + REQ_COUNT_W'(writeback_push) + REQ_COUNT_W'(fill_push)) <= REQ_COUNT_W'(REQUEST_DEPTH - 2);
  assign request_first = request[request_head];

  always_ff @(posedge clk) begin
    if (writeback_push) begin
      request[request_tail] <= {1'b1, writeback_tile, writeback_slot};
    end
    if (fill_push) begin
      request[request_tail_second] <= {1'b0, fill_tile, fill_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_head <= '0;
      request_tail <= '0;
      request_count <= '0;
    end else begin
      request_tail <= request_tail + REQ_INDEX_W'(writeback_push) + REQ_INDEX_W'(fill_push);
      if (request_pop) begin
        request_head <= request_head + 1'b1;
      end
      request_count <= request_count + REQ_COUNT_W'(writeback_push) + REQ_COUNT_W'(fill_push) - REQ_COUNT_W'(request_pop);
    end
  end

  // ==========================================================================
  // L2 request register
  // ==========================================================================

  logic              wb_active;
  logic              fills_full;
  logic              fills_empty;
  logic [SLOT_W-1:0] l2q_slot;
  logic              fill_granted;
  logic              writeback_granted;

  // The next request waits until every beat of a write-back is out
  assign request_pop = !l2q_valid && (request_count != '0) && !wb_active && (request_first[REQUEST_W-1] || !fills_full);
  assign fill_granted = l2q_valid && l2q_grant && !l2q_write;
  assign writeback_granted = l2q_valid && l2q_grant && l2q_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2q_valid <= 1'b0;
      l2q_write <= 1'b0;
      l2q_tile <= '0;
      l2q_slot <= '0;
    end else if (request_pop) begin
      l2q_valid <= 1'b1;
      l2q_write <= request_first[REQUEST_W-1];
      l2q_tile <= request_first[SLOT_W +: 30];
      l2q_slot <= request_first[SLOT_W-1:0];
    end else if (l2q_valid && l2q_grant) begin
      l2q_valid <= 1'b0;
      l2q_write <= 1'b0;
      l2q_tile <= '0;
    end
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  logic [SLOT_W-1:0] wb_slot;
  logic [3:0]        wb_beat;
  logic [3:0]        wb_credits;
  logic              wb_want;
  logic              wb_issue;
  logic [3:0]        wb_low_position;
  logic [3:0]        wb_high_position;
  logic [BANK_W-1:0] wb_low_bank;
  logic [BANK_W-1:0] wb_high_bank;
  logic [BANKS-1:0]  wb_banks;
  logic              wb_capture;
  logic [BANK_W-1:0] wb_capture_low;
  logic [BANK_W-1:0] wb_capture_high;

  // Beat k carries positions 2k and 2k+1, which lie in two banks
  assign wb_low_position = {wb_beat[2:0], 1'b0};
  assign wb_high_position = {wb_beat[2:0], 1'b1};
  assign wb_low_bank = wb_low_position[BANK_W-1:0];
  assign wb_high_bank = wb_high_position[BANK_W-1:0];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wb_banks[b] = (wb_low_bank == BANK_W'(b)) || (wb_high_bank == BANK_W'(b));
    end
  end

  assign wb_want = wb_active && !wb_beat[3] && (wb_credits != 4'd0);
  assign wb_issue = wb_want && ((wb_banks & bank_busy) == '0);

  // Credits count from zero at each write-back grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_active <= 1'b0;
      wb_beat <= '0;
      wb_credits <= '0;
    end else if (writeback_granted) begin
      wb_active <= 1'b1;
      wb_beat <= '0;
      wb_credits <= 4'(wb_credit);
    end else begin
      if (wb_active && wb_beat[3] && !wb_capture) begin
        wb_active <= 1'b0;
      end
      if (wb_issue) begin
        wb_beat <= wb_beat + 1'b1;
      end
      wb_credits <= wb_credits + 4'(wb_credit) - 4'(wb_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_granted) begin
      wb_slot <= l2q_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_capture <= 1'b0;
    end else begin
      wb_capture <= wb_issue;
    end
  end

  always_ff @(posedge clk) begin
    wb_capture_low <= wb_low_bank;
    wb_capture_high <= wb_high_bank;
  end

  // The write-back bus is an AND-OR tree, so data is zero between beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= wb_capture;
    end
  end

  always_ff @(posedge clk) begin
    wb_data <= wb_capture ? {bank_rdata[128*wb_capture_high +: 128], bank_rdata[128*wb_capture_low +: 128]} : '0;
  end

  // ==========================================================================
  // Outstanding fills
  // ==========================================================================

  logic              fill_last;
  logic [SLOT_W-1:0] fill_write_slot;

  zt_queue #(
    .WIDTH (SLOT_W),
    .DEPTH (OUTSTANDING_FILLS),
    .GATED (1'b0)
  ) u_outstanding (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (fill_granted),
    .push    (fill_granted),
    .wdata   (l2q_slot),
    .pop     (fill_last),
    .rdata   (fill_write_slot),
    .empty   (fills_empty),
    .full    (fills_full)
  );

  // ==========================================================================
  // Fill buffer
  // ==========================================================================

  // Beats shift towards entry 0 on each pop, so the beat being written
  // always comes from one register and never through a read multiplexer.
  logic [255:0]           buffer_data [BUFFER_DEPTH];
  logic [BUF_COUNT_W-1:0] buffer_count;
  logic [BUF_COUNT_W-1:0] buffer_fill_at;
  logic                   buffer_pop;
  logic [255:0]           beat_data;

  assign buffer_fill_at = buffer_pop ? buffer_count - 1'b1 : buffer_count;

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer
    logic         entry_fill;
    logic         entry_shift;
    logic         entry_clk;
    logic [255:0] entry_q;

    assign entry_fill = fill_valid && (buffer_fill_at == BUF_COUNT_W'(e));
    assign entry_shift = buffer_pop && (BUF_COUNT_W'(e + 1) < buffer_count);
    assign buffer_data[e] = entry_q;

    zt_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_fill || entry_shift),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    if (e == BUFFER_DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        entry_q <= fill_data;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        entry_q <= entry_fill ? fill_data : buffer_data[e + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + BUF_COUNT_W'(fill_valid) - BUF_COUNT_W'(buffer_pop);
    end
  end

  assign beat_data = buffer_data[0];

  // ==========================================================================
  // Fill writes
  // ==========================================================================

  // One quad is written a cycle, lower half first, which keeps the range
  // logic to one set of compares and leaves the final test a bank.
  logic [2:0]        fill_beat;
  logic              fill_half;
  logic [3:0]        fill_position;
  logic [BANK_W-1:0] fill_bank;
  logic              done_pending;
  logic              fill_want;
  logic              fill_write;
  logic [BANKS-1:0]  bank_open;

  assign fill_position = {fill_beat, fill_half};
  assign fill_bank = fill_position[BANK_W-1:0];
  assign bank_open = ~bank_busy & ~({BANKS{wb_issue}} & wb_banks);

  // A new tile waits until the range of the last one has been taken
  assign fill_want = (buffer_count != '0) && !(done_pending && (fill_position == 4'd0));
  assign fill_write = fill_want && bank_open[fill_bank];
  assign buffer_pop = fill_write && fill_half;
  assign fill_last = buffer_pop && (fill_beat == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_beat <= '0;
      fill_half <= 1'b0;
      fill_credit <= 1'b0;
    end else begin
      fill_credit <= buffer_pop;
      if (fill_write) begin
        fill_half <= !fill_half;
        if (fill_half) begin
          fill_beat <= fill_beat + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Bank access
  // ==========================================================================

  // Position 2k+h always lies in a bank whose low bit is h, so each bank
  // takes its fill data from one fixed half of the beat.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_wdata[128*b +: 128] = beat_data[128*(b % 2) +: 128];
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[7*b +: 7] = macro_address(wb_slot, wb_low_position);
      if (wb_issue && (wb_high_bank == BANK_W'(b))) begin
        bank_ce[b] = 1'b1;
        bank_addr[7*b +: 7] = macro_address(wb_slot, wb_high_position);
      end else if (wb_issue && (wb_low_bank == BANK_W'(b))) begin
        bank_ce[b] = 1'b1;
      end else if (fill_write && (fill_bank == BANK_W'(b))) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[7*b +: 7] = macro_address(fill_write_slot, fill_position);
      end
    end
  end

  // Claim the banks of an L2 access that has waited on the final test for
  // four cycles, so that a busy bank cannot starve a fill or write-back.
  logic [1:0]       starve_count;
  logic             l2_blocked;
  logic [BANKS-1:0] banks_wanted;

  assign l2_blocked = (wb_want && !wb_issue) || (fill_want && !fill_write);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      banks_wanted[b] = (wb_want && wb_banks[b]) || (fill_want && (fill_bank == BANK_W'(b)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_count <= '0;
      bank_claim <= '0;
    end else begin
      if (!l2_blocked) begin
        starve_count <= '0;
      end else if (starve_count != 2'd3) begin
        starve_count <= starve_count + 1'b1;
      end
      bank_claim <= (l2_blocked && (starve_count == 2'd3)) ? banks_wanted : '0;
    end
  end

  // ==========================================================================
  // Range of the filled depths
  // ==========================================================================

  logic [127:0]      keys;
  logic [3:0]        nan;
  logic [31:0]       half_min;
  logic [31:0]       half_max;
  logic              range_valid;
  logic              range_last;
  logic [31:0]       range_min;
  logic [31:0]       range_max;
  logic              range_nan;
  logic [SLOT_W-1:0] range_slot;
  logic [31:0]       total_min;
  logic [31:0]       total_max;
  logic              total_nan;
  logic [31:0]       merged_min;
  logic [31:0]       merged_max;

  for (genvar i = 0; i < 4; i++) begin : g_pixel
    zt_d32f_key u_key (
      .depth (beat_data[128*fill_half + 32*i +: 32]),
      .key   (keys[32*i +: 32]),
      .nan   (nan[i])
    );
  end

  zt_key_range4 u_range (
    .keys    (keys),
    .use_key (~nan),
    .min_key (half_min),
    .max_key (half_max)
  );

  // Stage one, the quad just written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      range_last <= 1'b0;
    end else begin
      range_valid <= fill_write;
      range_last <= fill_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write) begin
      range_min <= half_min;
      range_max <= half_max;
      range_nan <= (nan != 4'b0000);
      range_slot <= fill_write_slot;
    end
  end

  // Stage two, the running range of the tile and its completion
  assign merged_min = (range_min < total_min) ? range_min : total_min;
  assign merged_max = (range_max > total_max) ? range_max : total_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_min <= KEY_POS_INF;
      total_max <= KEY_NEG_INF;
      total_nan <= 1'b0;
    end else if (range_valid) begin
      total_min <= range_last ? KEY_POS_INF : merged_min;
      total_max <= range_last ? KEY_NEG_INF : merged_max;
      total_nan <= !range_last && (total_nan || range_nan);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done <= 1'b0;
    end else if (range_valid && range_last) begin
      fill_done <= 1'b1;
    end else if (fill_done_taken) begin
      fill_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (range_valid && range_last) begin
      fill_done_slot <= range_slot;
      fill_done_min <= merged_min;
      fill_done_max <= merged_max;
      fill_done_nan <= total_nan || range_nan;
    end
  end

  assign done_pending = range_last || fill_done;

  // ==========================================================================
  // Status
  // ==========================================================================

  assign idle = !writeback_push && !fill_push && (request_count == '0) && !l2q_valid && !wb_active && !wb_valid && fills_empty && (buffer_count == '0) && !range_valid && !fill_done;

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
      assert (!(fill_valid && (buffer_count == BUF_COUNT_W'(BUFFER_DEPTH))));
      assert (!(fill_valid && fills_empty));
      assert (REQ_COUNT_W'(writeback_push) + REQ_COUNT_W'(fill_push) + request_count <= REQ_COUNT_W'(REQUEST_DEPTH));
      assert (!(fill_write && fills_empty));
    end
  end
`endif

endmodule
