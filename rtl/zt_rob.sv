// ============================================================================
// zt_rob.sv  Reorder buffer, shader returns and commit sequencer
// ============================================================================

module zt_rob #(
  parameter int ID_DEPTH = 8,
  parameter int GRANT_TO_DATA = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_live,

  input  logic         order_first_valid,
  input  logic [1:0]   order_first_pipe,
  input  logic         order_first_export,
  input  logic         order_second_valid,
  input  logic [1:0]   order_second_pipe,
  input  logic         order_second_export,
  output logic         order_pop_first,
  output logic         order_pop_second,

  input  logic [3:0]   dec_valid,
  input  logic [7:0]   dec_kind,
  input  logic [15:0]  dec_mask,
  output logic [3:0]   dec_credit,

  output logic [3:0]   rob_grant,
  input  logic [164:0] rob_data,

  output logic         notice_push_first,
  output logic         notice_push_second,
  output logic [15:0]  notice_first,
  output logic [15:0]  notice_second,
  input  logic         notice_room_two,

  input  logic         xdr_valid,
  input  logic [143:0] xdr_data,
  output logic         xdr_ready,

  output logic [3:0]   cmt_valid,
  output logic         cmt_we,
  output logic [143:0] cmt_data,
  input  logic [3:0]   cmt_credit,

  output logic         id_push,
  output logic [1:0]   id_pipe,
  output logic [19:0]  id_qid,
  input  logic [3:0]   id_pop,

  output logic         rob_empty,
  output logic [1:0]   rejects_taken,
  output logic [1:0]   reorders_taken,
  output logic         return_dropped
);

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int ENTRIES     = 256;
  localparam int DEC_SLOTS   = 8;
  localparam int CMT_CREDITS = 4;
  localparam int ID_INDEX_W  = $clog2(ID_DEPTH);

  localparam logic [1:0] KIND_DIRECT  = 2'd0;
  localparam logic [1:0] KIND_REORDER = 2'd1;
  localparam logic [1:0] KIND_REJECT  = 2'd2;

  // ==========================================================================
  // Decision input registers and queues
  // ==========================================================================
  logic [3:0]           in_valid;
  logic [1:0]           in_kind [4];
  logic [3:0]           in_mask [4];
  logic [DEC_SLOTS-1:0] queue_valid [4];
  logic [1:0]           queue_kind [4][DEC_SLOTS];
  logic [3:0]           queue_mask [4][DEC_SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      in_kind[pipe] <= dec_kind[2*pipe +: 2];
      in_mask[pipe] <= dec_mask[4*pipe +: 4];
    end
  end

  // Two oldest decisions of each pipe, the input register behind the queue
  logic [3:0] front_valid;
  logic [1:0] front_kind [4];
  logic [3:0] front_mask [4];
  logic [3:0] behind_valid;
  logic [1:0] behind_kind [4];
  logic [3:0] behind_mask [4];

  always_comb begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      front_valid[pipe] = queue_valid[pipe][0] | in_valid[pipe];
      front_kind[pipe] = queue_valid[pipe][0] ? queue_kind[pipe][0] : in_kind[pipe];
      front_mask[pipe] = queue_valid[pipe][0] ? queue_mask[pipe][0] : in_mask[pipe];
      behind_valid[pipe] = queue_valid[pipe][1] | (queue_valid[pipe][0] & in_valid[pipe]);
      behind_kind[pipe] = queue_valid[pipe][1] ? queue_kind[pipe][1] : in_kind[pipe];
      behind_mask[pipe] = queue_valid[pipe][1] ? queue_mask[pipe][1] : in_mask[pipe];
    end
  end

  // ==========================================================================
  // Decisions in acceptance order
  // ==========================================================================
  logic [8:0]  used;
  logic        rob_free_one;
  logic        rob_free_two;
  logic        rob_nonempty;
  logic [11:0] alloc_seq;
  logic [11:0] alloc_seq_plus;

  logic        first_valid;
  logic [1:0]  first_kind;
  logic [3:0]  first_mask;
  logic        second_valid;
  logic [1:0]  second_kind;
  logic [3:0]  second_mask;
  logic        same_pipe;
  logic        take_first;
  logic        take_second;
  logic        alloc_by_first;
  logic        alloc_by_second;
  logic        alloc_one;
  logic        alloc_two;

  assign same_pipe = order_second_pipe == order_first_pipe;
  assign first_valid = order_first_valid & front_valid[order_first_pipe];
  assign first_kind = front_kind[order_first_pipe];
  assign first_mask = front_mask[order_first_pipe];
  assign second_valid = order_second_valid
                      & (same_pipe ? behind_valid[order_first_pipe] : front_valid[order_second_pipe]);
  assign second_kind = same_pipe ? behind_kind[order_first_pipe] : front_kind[order_second_pipe];
  assign second_mask = same_pipe ? behind_mask[order_first_pipe] : front_mask[order_second_pipe];

  // An export quad needs room for a notice and a reorder quad an entry.
  assign take_first = core_live & first_valid
                    & ((first_kind != KIND_REORDER) | rob_free_one)
                    & (~order_first_export | notice_room_two);
  assign alloc_by_first = take_first & (first_kind == KIND_REORDER);
  assign take_second = take_first & second_valid
                     & ((second_kind != KIND_REORDER) | (alloc_by_first ? rob_free_two : rob_free_one))
                     & (~order_second_export | notice_room_two);
  assign alloc_by_second = take_second & (second_kind == KIND_REORDER);
  assign alloc_one = alloc_by_first | alloc_by_second;
  assign alloc_two = alloc_by_first & alloc_by_second;

  assign order_pop_first = take_first;
  assign order_pop_second = take_second;
  assign rejects_taken = {take_second & (second_kind == KIND_REJECT), take_first & (first_kind == KIND_REJECT)};
  assign reorders_taken = {alloc_by_second, alloc_by_first};

  // Notices, in acceptance order
  logic [15:0] first_record;
  logic [15:0] second_record;
  logic        first_notice;
  logic        second_notice;

  assign alloc_seq_plus = alloc_seq + 12'd1;
  assign first_record = (first_kind == KIND_REORDER) ? {first_mask, alloc_seq} : 16'd0;
  assign second_record = (second_kind != KIND_REORDER) ? 16'd0
                       : alloc_by_first ? {second_mask, alloc_seq_plus}
                       : {second_mask, alloc_seq};
  assign first_notice = take_first & order_first_export;
  assign second_notice = take_second & order_second_export;
  assign notice_push_first = first_notice | second_notice;
  assign notice_push_second = first_notice & second_notice;
  assign notice_first = first_notice ? first_record : second_record;
  assign notice_second = second_record;

  // Queue update per pipe
  logic [1:0] pops [4];

  always_comb begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      logic pop_by_first;
      logic pop_by_second;
      pop_by_first = take_first & (order_first_pipe == pipe[1:0]);
      pop_by_second = take_second & (order_second_pipe == pipe[1:0]);
      pops[pipe] = {1'b0, pop_by_first} + {1'b0, pop_by_second};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        queue_valid[pipe] <= '0;
      end
    end else begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        logic [DEC_SLOTS:0] joined;
        joined = in_valid[pipe] ? {queue_valid[pipe], 1'b1} : {1'b0, queue_valid[pipe]};
        queue_valid[pipe] <= DEC_SLOTS'(joined >> pops[pipe]);
      end
    end
  end

  // Each slot takes the decision one or two places behind it, or the input
  // register when that place is empty. Two empty places past the end keep
  // every index in range.
  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      logic [DEC_SLOTS+1:0] spread_valid;
      logic [5:0]           spread_entry [DEC_SLOTS+2];
      spread_valid = {2'b00, queue_valid[pipe]};
      for (int slot = 0; slot < DEC_SLOTS + 2; slot++) begin
        spread_entry[slot] = (slot < DEC_SLOTS) ? {queue_kind[pipe][slot % DEC_SLOTS], queue_mask[pipe][slot % DEC_SLOTS]}
                                                : {in_kind[pipe], in_mask[pipe]};
      end
      for (int slot = 0; slot < DEC_SLOTS; slot++) begin
        logic       source_valid;
        logic [5:0] source_entry;
        case (pops[pipe])
          2'd0: begin
            source_valid = spread_valid[slot];
            source_entry = spread_entry[slot];
          end
          2'd1: begin
            source_valid = spread_valid[slot+1];
            source_entry = spread_entry[slot+1];
          end
          default: begin
            source_valid = spread_valid[slot+2];
            source_entry = spread_entry[slot+2];
          end
        endcase
        if (source_valid) begin
          {queue_kind[pipe][slot], queue_mask[pipe][slot]} <= source_entry;
        end else begin
          {queue_kind[pipe][slot], queue_mask[pipe][slot]} <= {in_kind[pipe], in_mask[pipe]};
        end
      end
    end
  end

  // Freed queue entries go back one credit a cycle.
  logic [3:0] credit_owed [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_credit <= '0;
      for (int pipe = 0; pipe < 4; pipe++) begin
        credit_owed[pipe] <= '0;
      end
    end else begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        case (pops[pipe])
          2'd0: begin
            dec_credit[pipe] <= credit_owed[pipe] != 4'd0;
            if (credit_owed[pipe] != 4'd0) begin
              credit_owed[pipe] <= credit_owed[pipe] - 4'd1;
            end
          end
          2'd1: begin
            dec_credit[pipe] <= 1'b1;
          end
          default: begin
            dec_credit[pipe] <= 1'b1;
            credit_owed[pipe] <= credit_owed[pipe] + 4'd1;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================
  // An entry waits for the reorder bus, for the shader return, or for both.
  // Until the bus delivers the quad, the write enable flop holds the export
  // flag, which decides whether the bus depths are written.
  logic [ENTRIES-1:0] bus_pending;
  logic [ENTRIES-1:0] return_pending;
  logic [1:0]         entry_pipe [ENTRIES];
  logic [ENTRIES-1:0] entry_we;
  logic [3:0]         entry_mask [ENTRIES];

  logic [1:0] alloc_one_pipe;
  logic       alloc_one_export;
  logic [3:0] alloc_one_mask;
  logic [7:0] alloc_index;
  logic [7:1] alloc_row_plus;

  assign alloc_one_pipe = alloc_by_first ? order_first_pipe : order_second_pipe;
  assign alloc_one_export = alloc_by_first ? order_first_export : order_second_export;
  assign alloc_one_mask = alloc_by_first ? first_mask : second_mask;
  assign alloc_index = alloc_seq[7:0];
  assign alloc_row_plus = alloc_index[7:1] + 7'd1;

  // Bus and return events, defined with their stages below
  logic       bus_write;
  logic [7:0] bus_entry;
  logic       bus_we;
  logic       return_accept;
  logic [7:0] return_entry;
  logic [3:0] return_live;

  // The two allocations of a cycle go to consecutive entries, one even and
  // one odd, so each parity takes a single write per cycle.
  logic [1:0] parity_write;
  logic [6:0] parity_row [2];
  logic [1:0] parity_pipe [2];
  logic [1:0] parity_export;
  logic [3:0] parity_mask [2];
  logic [3:0] return_mask;

  always_comb begin
    if (alloc_index[0]) begin
      parity_write = {alloc_one, alloc_two};
      parity_row[0] = alloc_row_plus;
      parity_pipe[0] = order_second_pipe;
      parity_export[0] = order_second_export;
      parity_mask[0] = second_mask;
      parity_pipe[1] = alloc_one_pipe;
      parity_export[1] = alloc_one_export;
      parity_mask[1] = alloc_one_mask;
    end else begin
      parity_write = {alloc_two, alloc_one};
      parity_row[0] = alloc_index[7:1];
      parity_pipe[0] = alloc_one_pipe;
      parity_export[0] = alloc_one_export;
      parity_mask[0] = alloc_one_mask;
      parity_pipe[1] = order_second_pipe;
      parity_export[1] = order_second_export;
      parity_mask[1] = second_mask;
    end
    parity_row[1] = alloc_index[7:1];
  end

  // The allocations are written to the entries one cycle after the decision,
  // from a register that holds each entry's select already decoded, because
  // the 256 entry enables do not fit behind the decision. A grant in the next
  // cycle takes its entry from the register, and the head lookup counts only
  // written entries.
  logic [ENTRIES-1:0] store_select;
  logic [1:0] store_write;
  logic [6:0] store_row [2];
  logic [1:0] store_pipe [2];
  logic [1:0] store_export;
  logic [3:0] store_mask [2];
  logic [1:0] store_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_select <= '0;
      store_write <= '0;
      store_count <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        store_select[entry] <= parity_write[entry % 2] & (parity_row[entry % 2] == 7'(entry / 2));
      end
      store_write <= parity_write;
      store_count <= {alloc_two, alloc_one & ~alloc_two};
    end
  end

  always_ff @(posedge clk) begin
    store_row <= parity_row;
    store_pipe <= parity_pipe;
    store_export <= parity_export;
    store_mask <= parity_mask;
  end

  // The live mask is applied once, to the mask read at the return's entry.
  // An accepted return marks its entry one cycle later, from a register, so
  // that the 256 entry enables do not follow the tag check.
  logic       mark_valid;
  logic [7:0] mark_entry;
  logic [3:0] mark_mask;

  assign return_mask = entry_mask[return_entry] & return_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= return_accept;
    end
  end

  always_ff @(posedge clk) begin
    mark_entry <= return_entry;
    mark_mask <= return_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_pending <= '0;
      return_pending <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (store_select[entry]) begin
          bus_pending[entry] <= 1'b1;
          return_pending[entry] <= store_export[entry % 2];
        end else begin
          if (bus_write && bus_entry == entry[7:0]) begin
            bus_pending[entry] <= 1'b0;
          end
          if (mark_valid && mark_entry == entry[7:0]) begin
            return_pending[entry] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (store_select[entry]) begin
        entry_pipe[entry] <= store_pipe[entry % 2];
        entry_we[entry] <= store_export[entry % 2];
        entry_mask[entry] <= store_mask[entry % 2];
      end else begin
        if (bus_write && bus_entry == entry[7:0]) begin
          entry_we[entry] <= bus_we;
        end
        if (mark_valid && mark_entry == entry[7:0]) begin
          entry_mask[entry] <= mark_mask;
        end
      end
    end
  end

  // ==========================================================================
  // Reorder bus grants, in allocation order
  // ==========================================================================
  logic [11:0] grant_seq;
  logic [8:0]  ungranted;
  logic        grant_pending;
  logic        grant_now;
  logic [7:0]  grant_index;
  logic [1:0]  grant_pipe;
  logic        grant_export;
  logic        head_ready;
  logic        write_waiting;

  // Stage 1 is the cycle of rob_grant at the port, then the quad is on
  // rob_data in the data stage and written to the macros in the next.
  localparam int DATA_STAGE  = 1 + GRANT_TO_DATA;
  localparam int WRITE_STAGE = DATA_STAGE + 1;

  logic [WRITE_STAGE:1] stage_valid;
  logic [7:0]           stage_entry [WRITE_STAGE:1];
  logic [WRITE_STAGE:1] stage_export;

  // An entry allocated in the cycle before is still in the store register.
  logic grant_stored;

  assign grant_index = grant_seq[7:0];
  assign grant_stored = store_write[grant_index[0]] & (store_row[grant_index[0]] == grant_index[7:1]);
  assign grant_pipe = grant_stored ? store_pipe[grant_index[0]] : entry_pipe[grant_index];
  assign grant_export = grant_stored ? store_export[grant_index[0]] : entry_we[grant_index];

  // Back-to-back grants leave the commit no macro cycle, so a grant is
  // skipped after another while a commit or a return write waits.
  assign grant_now = core_live & grant_pending & ~(stage_valid[1] & (head_ready | write_waiting));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_grant <= '0;
      stage_valid <= '0;
    end else begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        rob_grant[pipe] <= grant_now & (grant_pipe == pipe[1:0]);
      end
      stage_valid <= {stage_valid[WRITE_STAGE-1:1], grant_now};
    end
  end

  always_ff @(posedge clk) begin
    stage_entry[1] <= grant_index;
    stage_export[1] <= grant_export;
    for (int stage = 2; stage <= WRITE_STAGE; stage++) begin
      stage_entry[stage] <= stage_entry[stage-1];
      stage_export[stage] <= stage_export[stage-1];
    end
  end

  // Reorder bus input register
  logic [164:0] bus_quad;
  logic         bus_clk;

  zt_clock_gate u_bus_gate (
    .clk     (clk),
    .en      (stage_valid[DATA_STAGE]),
    .scan_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_quad <= rob_data;
  end

  logic [127:0] bus_depth;
  logic [19:0]  bus_qid;
  logic [3:0]   bus_position;
  logic [4:0]   bus_slot;
  logic [2:0]   bus_function;
  logic [3:0]   bus_mask;
  logic         bus_depth_write;

  assign bus_depth = bus_quad[127:0];
  assign bus_qid = bus_quad[147:128];
  assign bus_position = bus_quad[151:148];
  assign bus_slot = bus_quad[156:152];
  assign bus_function = bus_quad[159:157];
  assign bus_mask = bus_quad[163:160];
  assign bus_we = bus_quad[164];

  assign bus_write = stage_valid[WRITE_STAGE];
  assign bus_entry = stage_entry[WRITE_STAGE];
  assign bus_depth_write = stage_valid[WRITE_STAGE] & ~stage_export[WRITE_STAGE];

  // ==========================================================================
  // Shader returns
  // ==========================================================================
  // One register holds a return through its tag check and, on a hit, until
  // its depths are written in a cycle that the reorder bus leaves free.
  // xdr_ready is set when the register will be empty at the end of the next
  // cycle, so returns are taken at most every other cycle.
  logic         return_take;
  logic         return_full;
  logic         return_checked;
  logic [143:0] return_record;
  logic [11:0]  return_tag;
  logic [11:0]  tag_offset;
  logic         tag_in_window;
  logic         tag_waiting;
  logic         return_hit;
  logic         return_clk;
  logic [11:0]  head_seq;
  logic         commit_fire;

  assign return_take = xdr_valid & xdr_ready;

  zt_clock_gate u_return_gate (
    .clk     (clk),
    .en      (return_take),
    .scan_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_record <= xdr_data;
  end

  // Tag window check, from the head sequence up to the allocation sequence
  assign return_tag = return_record[11:0];
  assign return_live = return_record[15:12];
  assign return_entry = return_tag[7:0];
  assign tag_offset = return_tag - head_seq;
  assign tag_in_window = tag_offset < {3'd0, used};
  assign tag_waiting = return_pending[return_entry];
  assign return_hit = tag_in_window & tag_waiting;

  logic         write_now;
  logic         write_blocked_next;
  logic         return_full_next;
  logic         return_checked_next;

  assign return_accept = return_full & ~return_checked & return_hit;
  assign return_dropped = return_full & ~return_checked & ~return_hit;
  assign write_now = return_checked & ~bus_depth_write;
  assign write_waiting = return_checked;
  assign return_full_next = (return_full & ~return_dropped & ~write_now) | return_take;
  assign return_checked_next = return_accept | (return_checked & ~write_now);
  assign write_blocked_next = stage_valid[WRITE_STAGE-1] & ~stage_export[WRITE_STAGE-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_full <= 1'b0;
      return_checked <= 1'b0;
      xdr_ready <= 1'b0;
    end else begin
      return_full <= return_full_next;
      return_checked <= return_checked_next;
      xdr_ready <= core_live & (~return_full_next | (return_checked_next & ~write_blocked_next));
    end
  end

  // ==========================================================================
  // Head lookup
  // ==========================================================================
  // The head entry and the one behind it are read from the entry flops as
  // they stand at the start of the cycle, and the commit picks which of the
  // two is registered as the next head. The reorder bus write and the return
  // mark of the cycle are taken in as well. A lookup can only lag, because a written entry's wait
  // flags never set again before its commit. The two entries differ in
  // parity, so each lookup selects one of 128 rows. The rows are kept in
  // flops, and each commit steps one of them.
  logic [8:0] filled;
  logic [7:0] head_index;
  logic [6:0] even_row;
  logic [6:0] odd_row;
  logic       even_ready;
  logic       odd_ready;
  logic [1:0] even_pipe;
  logic [1:0] odd_pipe;
  logic [3:0] even_mask;
  logic [3:0] odd_mask;
  logic       even_we;
  logic       odd_we;
  logic [1:0] look_ready;
  logic [1:0] look_pipe [2];
  logic [3:0] look_mask [2];
  logic [1:0] look_we;

  assign head_index = head_seq[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_row <= '0;
      odd_row <= '0;
    end else if (commit_fire) begin
      if (head_index[0]) begin
        odd_row <= odd_row + 7'd1;
      end else begin
        even_row <= even_row + 7'd1;
      end
    end
  end

  logic even_bus;
  logic odd_bus;
  logic even_mark;
  logic odd_mark;

  assign even_bus = bus_write & (bus_entry == {even_row, 1'b0});
  assign odd_bus = bus_write & (bus_entry == {odd_row, 1'b1});
  assign even_mark = mark_valid & (mark_entry == {even_row, 1'b0});
  assign odd_mark = mark_valid & (mark_entry == {odd_row, 1'b1});
  assign even_ready = (~bus_pending[{even_row, 1'b0}] | even_bus) & (~return_pending[{even_row, 1'b0}] | even_mark);
  assign odd_ready = (~bus_pending[{odd_row, 1'b1}] | odd_bus) & (~return_pending[{odd_row, 1'b1}] | odd_mark);
  assign even_pipe = entry_pipe[{even_row, 1'b0}];
  assign odd_pipe = entry_pipe[{odd_row, 1'b1}];
  assign even_mask = even_mark ? mark_mask : entry_mask[{even_row, 1'b0}];
  assign odd_mask = odd_mark ? mark_mask : entry_mask[{odd_row, 1'b1}];
  assign even_we = even_bus ? bus_we : entry_we[{even_row, 1'b0}];
  assign odd_we = odd_bus ? bus_we : entry_we[{odd_row, 1'b1}];

  // Place 0 is the head and place 1 the entry behind it.
  always_comb begin
    if (head_index[0]) begin
      look_ready = {even_ready, odd_ready};
      look_pipe[0] = odd_pipe;
      look_pipe[1] = even_pipe;
      look_mask[0] = odd_mask;
      look_mask[1] = even_mask;
      look_we = {even_we, odd_we};
    end else begin
      look_ready = {odd_ready, even_ready};
      look_pipe[0] = even_pipe;
      look_pipe[1] = odd_pipe;
      look_mask[0] = even_mask;
      look_mask[1] = odd_mask;
      look_we = {odd_we, even_we};
    end
    look_ready[0] = look_ready[0] & (filled != 9'd0);
    look_ready[1] = look_ready[1] & (filled > 9'd1);
  end

  logic [1:0] head_pipe;
  logic [3:0] head_mask;
  logic       head_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= commit_fire ? look_ready[1] : look_ready[0];
    end
  end

  always_ff @(posedge clk) begin
    if (commit_fire) begin
      head_pipe <= look_pipe[1];
      head_mask <= look_mask[1];
      head_we <= look_we[1];
    end else begin
      head_pipe <= look_pipe[0];
      head_mask <= look_mask[0];
      head_we <= look_we[0];
    end
  end

  // ==========================================================================
  // Commit sequencer
  // ==========================================================================
  // The commit is formed from flops only, so it can drive the macro enables
  // and the counts in its own cycle.
  logic [2:0]          cmt_count [4];
  logic [3:0]          cmt_credit_q;
  logic [ID_INDEX_W:0] id_count [4];
  logic [3:0]          pipe_room;

  always_comb begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      pipe_room[pipe] = (cmt_count[pipe] != 3'd0) & (id_count[pipe] != '0);
    end
  end

  // The commit takes the macros only in a cycle that writes neither.
  assign commit_fire = core_live & head_ready & ~bus_write & ~return_checked & pipe_room[head_pipe];

  // Read stage
  logic       read_valid;
  logic [1:0] read_pipe;
  logic [3:0] read_mask;
  logic       read_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= commit_fire;
    end
  end

  always_ff @(posedge clk) begin
    read_pipe <= head_pipe;
    read_mask <= head_mask;
    read_we <= head_we;
  end

  // Credits of the pipe commit queues and of the quad id queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmt_credit_q <= '0;
      for (int pipe = 0; pipe < 4; pipe++) begin
        cmt_count[pipe] <= 3'(CMT_CREDITS);
        id_count[pipe] <= (ID_INDEX_W+1)'(ID_DEPTH);
      end
    end else begin
      cmt_credit_q <= cmt_credit;
      for (int pipe = 0; pipe < 4; pipe++) begin
        logic spent;
        spent = commit_fire & (head_pipe == pipe[1:0]);
        cmt_count[pipe] <= cmt_count[pipe] + {2'd0, cmt_credit_q[pipe]} - {2'd0, spent};
        id_count[pipe] <= id_count[pipe] + {{ID_INDEX_W{1'b0}}, id_pop[pipe]}
                        - {{ID_INDEX_W{1'b0}}, spent};
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  logic         header_ce;
  logic [7:0]   header_addr;
  logic [31:0]  header_rdata;
  logic         depth_ce;
  logic         depth_we;
  logic [7:0]   depth_addr;
  logic [127:0] depth_wdata;
  logic [127:0] depth_rdata;

  assign header_ce = bus_write | commit_fire;
  assign header_addr = bus_write ? bus_entry : head_index;
  assign depth_ce = bus_depth_write | write_now | commit_fire;
  assign depth_we = bus_depth_write | write_now;
  assign depth_addr = bus_depth_write ? bus_entry : write_now ? return_entry : head_index;
  assign depth_wdata = bus_depth_write ? bus_depth : return_record[143:16];

  zt_sram_256x32 u_header (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (header_ce),
    .we      (bus_write),
    .addr    (header_addr),
    .wdata   ({bus_function, bus_slot, bus_position, bus_qid}),
    .rdata   (header_rdata)
  );

  zt_sram_256x64 u_depth_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (depth_ce),
    .we      (depth_we),
    .addr    (depth_addr),
    .wdata   (depth_wdata[63:0]),
    .rdata   (depth_rdata[63:0])
  );

  zt_sram_256x64 u_depth_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (depth_ce),
    .we      (depth_we),
    .addr    (depth_addr),
    .wdata   (depth_wdata[127:64]),
    .rdata   (depth_rdata[127:64])
  );

  // ==========================================================================
  // Commit bus output
  // ==========================================================================
  logic commit_clk;

  zt_clock_gate u_commit_gate (
    .clk     (clk),
    .en      (read_valid),
    .scan_en (scan_en),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    cmt_data <= {header_rdata[31:29], read_mask, header_rdata[23:20], header_rdata[28:24], depth_rdata};
    cmt_we <= read_we;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmt_valid <= '0;
    end else begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        cmt_valid[pipe] <= read_valid & (read_pipe == pipe[1:0]);
      end
    end
  end

  assign id_push = read_valid;
  assign id_pipe = read_pipe;
  assign id_qid = header_rdata[19:0];

  // ==========================================================================
  // Sequence numbers and counts
  // ==========================================================================
  // The flags are registered. Compares and sums are formed from the counts as
  // they stand, and the late commit, grant and allocation only pick among
  // them.
  logic [1:0] alloc_count;
  logic [4:0] used_at_most;
  logic       used_zero;
  logic       used_one;
  logic       ungranted_one;

  assign alloc_count = {alloc_two, alloc_one & ~alloc_two};

  // used_at_most[n] is set while used <= 252 + n
  always_comb begin
    for (int step = 0; step < 5; step++) begin
      used_at_most[step] = used <= 9'(252 + step);
    end
  end

  logic [8:0] used_less_one;
  logic [8:0] used_plus_one;
  logic [8:0] used_plus_two;
  logic [8:0] ungranted_less_one;

  assign used_less_one = used - 9'd1;
  assign used_plus_one = used + 9'd1;
  assign used_plus_two = used + 9'd2;
  assign ungranted_less_one = ungranted - 9'd1;
  assign used_zero = used == 9'd0;
  assign used_one = used == 9'd1;
  assign ungranted_one = ungranted == 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_seq <= '0;
      grant_seq <= '0;
      head_seq <= '0;
      used <= '0;
      filled <= '0;
      ungranted <= '0;
      rob_free_one <= 1'b1;
      rob_free_two <= 1'b1;
      rob_nonempty <= 1'b0;
      grant_pending <= 1'b0;
    end else begin
      alloc_seq <= alloc_seq + {10'd0, alloc_count};
      grant_seq <= grant_seq + {11'd0, grant_now};
      head_seq <= head_seq + {11'd0, commit_fire};
      case ({commit_fire, alloc_count})
        {1'b0, 2'd1}, {1'b1, 2'd2}: used <= used_plus_one;
        {1'b0, 2'd2}:               used <= used_plus_two;
        {1'b1, 2'd0}:               used <= used_less_one;
        default:                    used <= used;
      endcase
      filled <= filled + {7'd0, store_count} - {8'd0, commit_fire};
      if (grant_now) begin
        ungranted <= ungranted_less_one + {7'd0, alloc_count};
      end else begin
        ungranted <= ungranted + {7'd0, alloc_count};
      end

      // Free entries after the commit and the allocations of this cycle
      case ({commit_fire, alloc_count})
        {1'b0, 2'd0}: begin
          rob_free_one <= used_at_most[3];
          rob_free_two <= used_at_most[2];
        end
        {1'b0, 2'd1}, {1'b1, 2'd2}: begin
          rob_free_one <= used_at_most[2];
          rob_free_two <= used_at_most[1];
        end
        {1'b1, 2'd0}: begin
          rob_free_one <= used_at_most[4];
          rob_free_two <= used_at_most[3];
        end
        {1'b1, 2'd1}: begin
          rob_free_one <= used_at_most[3];
          rob_free_two <= used_at_most[2];
        end
        default: begin
          rob_free_one <= used_at_most[1];
          rob_free_two <= used_at_most[0];
        end
      endcase

      rob_nonempty <= (alloc_count != 2'd0) | ~(used_zero | (used_one & commit_fire));
      grant_pending <= (alloc_count != 2'd0) | ~((ungranted == 9'd0) | (ungranted_one & grant_now));
    end
  end

  assign rob_empty = ~rob_nonempty & ~read_valid;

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
        assert (!(in_valid[pipe] && queue_valid[pipe][DEC_SLOTS-1]))
          else $error("decision queue of pipe %0d overflow", pipe);
        assert (!(in_valid[pipe] && in_kind[pipe] == 2'd3))
          else $error("decision of pipe %0d with an unknown kind", pipe);
        assert (cmt_count[pipe] <= 3'(CMT_CREDITS))
          else $error("commit credits of pipe %0d above the queue size", pipe);
      end
      assert (!(take_first && order_first_export && first_kind == KIND_DIRECT))
        else $error("export quad took the direct path");
      assert (!(take_second && order_second_export && second_kind == KIND_DIRECT))
        else $error("export quad took the direct path");
      assert (used <= 9'(ENTRIES))
        else $error("reorder buffer overflow");
      assert (!(return_take && return_full && !return_dropped && !write_now))
        else $error("shader return taken while the return register is held");
      assert (!(mark_valid && return_full && !return_checked && return_entry == mark_entry))
        else $error("return checked against an entry that is still being marked");
      assert (!(bus_write && !bus_pending[bus_entry]))
        else $error("reorder bus delivered a quad to an entry that had one");
      assert (!(bus_write && ((entry_mask[bus_entry] & ~bus_mask) != 4'd0)))
        else $error("reorder bus mask differs from the decision mask");
      assert (!(commit_fire && used == 9'd0))
        else $error("commit from an empty reorder buffer");
      assert (!(commit_fire && (filled == 9'd0 || bus_pending[head_index] || return_pending[head_index])))
        else $error("commit of an entry that is not ready");
      assert (filled <= used)
        else $error("more entries written than allocated");
      assert (odd_row == head_index[7:1] && even_row == head_index[7:1] + {6'd0, head_index[0]})
        else $error("head rows out of step with the head sequence");
    end
  end
`endif

endmodule
