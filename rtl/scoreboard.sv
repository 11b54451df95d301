// Block-ack scoreboard: collects a block-ack's bitmap, merges it into the window rows and requests the release.
module scoreboard #(
  parameter int QUEUE_COUNT = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic init_busy,

  // Block-ack beats
  input  logic        ba_beat_valid,
  output logic        ba_beat_ready,
  input  logic [63:0] ba_beat_data,
  input  logic        ba_beat_last,

  input  logic [79:0] tid_map,

  // Queue state
  input  logic [QUEUE_COUNT*55-1:0] head_record,
  input  logic [QUEUE_COUNT-1:0]    queue_empty,
  input  logic [QUEUE_COUNT*12-1:0] mark_seq,
  input  logic [QUEUE_COUNT-1:0]    mark_valid,
  input  logic [191:0]              window_start,
  output logic [15:0]               window_stale,

  // Window RAM
  output logic         window_lock,
  output logic         window_valid,
  output logic         window_write,
  output logic [5:0]   window_row,
  output logic [255:0] window_wdata,
  input  logic         window_grant,
  input  logic         window_done,
  input  logic [255:0] window_rdata,

  // Release request
  output logic       request_valid,
  output logic [3:0] request_queue,
  output logic [11:0] request_limit,
  input  logic       request_room,
  output logic       commit_active,
  output logic [3:0] commit_queue,

  output logic ev_ba_malformed,
  output logic busy
);

  // Queue numbers select per-queue state by their low bits, as the netlist does, so that a number past the last
  // queue, which no reset reaches, still selects a queue rather than nothing.
  localparam int QUEUE_BITS = $clog2(QUEUE_COUNT);

  localparam logic [3:0] RECEIVE = 4'd0;
  localparam logic [3:0] DRAIN = 4'd1;
  localparam logic [3:0] PLAN = 4'd2;
  localparam logic [3:0] READ_FIRST = 4'd3;
  localparam logic [3:0] READ_SECOND = 4'd4;
  localparam logic [3:0] GAP = 4'd5;
  localparam logic [3:0] WRITE_FIRST = 4'd6;
  localparam logic [3:0] WRITE_SECOND = 4'd7;
  localparam logic [3:0] FINISH = 4'd8;

  logic [3:0]    state;
  logic          header_next;   // the next beat is a header
  logic [11:0]   ssn;
  logic [11:0]   header_start;  // window start at the header
  logic [3:0]    tidx;
  logic [3:0]    queue;
  logic          relevant;      // the queue holds sent MPDUs
  logic [11:0]   mark_limit;    // furthest-sent mark at the header
  logic [4:0]    beats_expected;
  logic [4:0]    beats_seen;
  logic          bad;
  logic [1023:0] ack_bits;      // the four window rows, bit = sequence number mod 1024
  logic [3:0]    row_any;       // a row holds a new bit
  logic [3:0]    row_done;
  logic [1:0]    first_row;
  logic [1:0]    second_row;
  logic          second_used;

  // BEAT INTAKE
  logic beat_take;
  logic [4:0] map_entry;
  logic [3:0] header_tidx;
  logic [3:0] header_queue;

  // Beats are taken while the window rows are still being cleared after a reset. No queue has sent an MPDU by
  // then, so such a block-ack never needs a window row. A header waits while the release store could be full when
  // its block-ack ends.
  assign ba_beat_ready = state == RECEIVE && (!header_next || request_room);
  assign beat_take = ba_beat_valid && ba_beat_ready;
  assign header_tidx = {ba_beat_data[15], ba_beat_data[14:12]};
  assign map_entry = tid_map[5*header_tidx +: 5];
  assign header_queue = map_entry[3:0];

  // Bitmap stages: offsets, filter, merge
  // A bit counts only within 1024 numbers of the window start at the header, so that no two bits of one block-ack
  // share a window position.
  logic         offset_valid;
  logic [63:0]  offset_bits;
  logic [11:0]  offset_start;   // beat's first number less the window start
  logic [3:0]   offset_quarter;
  logic         filter_valid;
  logic [63:0]  filter_bits;
  logic [3:0]   filter_quarter;
  logic [63:0]  filter_low;
  logic [63:0]  filter_keep;
  logic         beat_merge;

  assign beat_merge = beat_take && !header_next && !bad && beats_seen < beats_expected;
  assign filter_low = {64{1'b1}} >> offset_start[5:0];

  always_comb begin
    if (offset_start[11:6] < 6'd15) begin
      filter_keep = {64{1'b1}};
    end else if (offset_start[11:6] == 6'd15) begin
      filter_keep = filter_low;
    end else if (offset_start[11:6] == 6'd63) begin
      filter_keep = ~filter_low;
    end else begin
      filter_keep = 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offset_valid <= 1'b0;
      filter_valid <= 1'b0;
    end else begin
      offset_valid <= beat_merge;
      filter_valid <= offset_valid && !(beat_take && header_next);
    end
  end

  always_ff @(posedge clk) begin
    offset_bits <= ba_beat_data;
    offset_start <= ssn + {1'b0, beats_seen, 6'd0} - header_start;
    offset_quarter <= ssn[9:6] + beats_seen[3:0];
    filter_bits <= offset_bits & filter_keep;
    filter_quarter <= offset_quarter;
  end

  logic [127:0] merge_shifted;
  logic [3:0]   merge_quarter_next;

  assign merge_shifted = {64'd0, filter_bits} << ssn[5:0];
  assign merge_quarter_next = filter_quarter + 4'd1;

  // ROW MASKS from the window start and mark at the end of the block-ack
  logic [11:0] start_now;
  logic [11:0] span_now;
  logic [9:0]  commit_start;
  logic [9:0]  commit_span;
  logic        commit_span_ok;

  assign start_now = head_record[55*queue[QUEUE_BITS-1:0]+14 +: 12];
  assign span_now = mark_limit - start_now;

  // A position's number lies (row_offset + b) mod 1024 past the window start. Range a counts from the row's first
  // bit, range b (the start's own row only) from the window start up.
  logic [9:0]  row_offset [4];
  logic [11:0] row_room [4];
  logic        plan_a_on [4];
  logic [8:0]  plan_a_high [4];
  logic        plan_b_on [4];
  logic [8:0]  plan_b_high;
  logic        mask_a_on [4];
  logic [8:0]  mask_a_high [4];
  logic        mask_b_on [4];
  logic [7:0]  mask_b_low;
  logic [8:0]  mask_b_high;

  assign plan_b_high = {1'b0, commit_start[7:0]} + {1'b0, commit_span[7:0]} > 9'd255 || commit_span[9:8] != 2'd0
                       ? 9'd255 : {1'b0, commit_start[7:0]} + {1'b0, commit_span[7:0]};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      row_offset[p] = {p[1:0], 8'd0} - commit_start[9:0];
      row_room[p] = {2'd0, commit_span} - {2'd0, row_offset[p]};
      plan_a_on[p] = commit_span_ok && !row_room[p][11];
      plan_a_high[p] = row_room[p][10:8] != 3'd0 ? 9'd255 : {1'b0, row_room[p][7:0]};
      plan_b_on[p] = commit_span_ok && commit_start[9:8] == p[1:0] && commit_start[7:0] != 8'd0;
    end
  end

  // Write data of the row being written
  logic [1:0]   write_row;
  logic [255:0] row_bits;
  logic [255:0] row_mask;
  logic         write_a_on;
  logic [8:0]   write_a_high;
  logic         write_b_on;

  assign write_row = state == WRITE_SECOND ? second_row : first_row;
  assign row_bits = ack_bits[256*write_row +: 256];
  assign write_a_on = mask_a_on[write_row];
  assign write_a_high = mask_a_high[write_row];
  assign write_b_on = mask_b_on[write_row];

  always_comb begin
    for (int b = 0; b < 256; b++) begin
      row_mask[b] = (write_a_on && {1'b0, b[7:0]} <= write_a_high)
                    || (write_b_on && b[7:0] >= mask_b_low && {1'b0, b[7:0]} <= mask_b_high);
    end
  end

  // Rows to write, two reads ahead of their writes
  logic [3:0] rows_left;
  logic [1:0] pick_row;
  logic [3:0] rows_after_pick;

  assign rows_left = row_any & ~row_done;

  always_comb begin
    pick_row = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (rows_left[p]) begin
        pick_row = p[1:0];
      end
    end
  end

  assign rows_after_pick = rows_left & ~(4'd1 << pick_row);

  // RECEIVE AND COMMIT
  logic clean_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RECEIVE;
      header_next <= 1'b1;
      ev_ba_malformed <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      ev_ba_malformed <= 1'b0;
      request_valid <= 1'b0;

      if (filter_valid) begin
        for (int j = 0; j < 16; j++) begin
          if (filter_quarter == j[3:0]) begin
            ack_bits[64*j +: 64] <= ack_bits[64*j +: 64] | merge_shifted[63:0];
          end
          if (merge_quarter_next == j[3:0]) begin
            ack_bits[64*j +: 64] <= ack_bits[64*j +: 64] | merge_shifted[127:64];
          end
        end
        for (int p = 0; p < 4; p++) begin
          if ((filter_quarter[3:2] == p[1:0] && merge_shifted[63:0] != 64'd0)
              || (merge_quarter_next[3:2] == p[1:0] && merge_shifted[127:64] != 64'd0)) begin
            row_any[p] <= 1'b1;
          end
        end
      end

      case (state)
        RECEIVE: begin
          if (beat_take) begin
            if (header_next) begin
              ssn <= ba_beat_data[11:0];
              header_start <= head_record[55*header_queue[QUEUE_BITS-1:0]+14 +: 12];
              tidx <= header_tidx;
              queue <= header_queue;
              mark_limit <= mark_seq[12*header_queue[QUEUE_BITS-1:0] +: 12];
              relevant <= map_entry[4] && !queue_empty[header_queue[QUEUE_BITS-1:0]] && mark_valid[header_queue[QUEUE_BITS-1:0]];
              beats_expected <= ba_beat_data[20:16];
              beats_seen <= 5'd0;
              bad <= ba_beat_data[20:16] == 5'd0 || ba_beat_data[20:16] > 5'd16;
              ack_bits <= 1024'd0;
              row_any <= 4'd0;
              if (ba_beat_last) begin
                ev_ba_malformed <= 1'b1;
              end else begin
                header_next <= 1'b0;
              end
            end else begin
              if (beats_seen != 5'd31) begin
                beats_seen <= beats_seen + 5'd1;
              end
              if (ba_beat_last) begin
                header_next <= 1'b1;
                if (bad || beats_seen + 5'd1 != beats_expected) begin
                  ev_ba_malformed <= 1'b1;
                end else if (relevant) begin
                  state <= DRAIN;
                end
              end
            end
          end
        end

        DRAIN: begin
          commit_start <= start_now[9:0];
          commit_span <= span_now[9:0];
          commit_span_ok <= !queue_empty[queue[QUEUE_BITS-1:0]] && span_now < 12'd1024;
          row_done <= 4'd0;
          state <= PLAN;
        end

        PLAN: begin
          for (int p = 0; p < 4; p++) begin
            mask_a_on[p] <= plan_a_on[p];
            mask_a_high[p] <= plan_a_high[p];
            mask_b_on[p] <= plan_b_on[p];
          end
          mask_b_low <= commit_start[7:0];
          mask_b_high <= plan_b_high;
          if (!init_busy && clean_idle) begin
            state <= READ_FIRST;
          end
        end

        READ_FIRST: begin
          if (rows_left == 4'd0) begin
            state <= FINISH;
          end else begin
            first_row <= pick_row;
            row_done[pick_row] <= 1'b1;
            second_used <= rows_after_pick != 4'd0;
            state <= rows_after_pick != 4'd0 ? READ_SECOND : GAP;
          end
        end

        READ_SECOND: begin
          second_row <= pick_row;
          row_done[pick_row] <= 1'b1;
          state <= WRITE_FIRST;
        end

        GAP: begin
          state <= WRITE_FIRST;
        end

        WRITE_FIRST: begin
          if (second_used) begin
            state <= WRITE_SECOND;
          end else begin
            state <= rows_left != 4'd0 ? READ_FIRST : FINISH;
          end
        end

        WRITE_SECOND: begin
          state <= rows_left != 4'd0 ? READ_FIRST : FINISH;
        end

        FINISH: begin
          request_valid <= 1'b1;
          state <= RECEIVE;
        end

        default: begin
          state <= RECEIVE;
        end
      endcase
    end
  end

  assign request_queue = queue;
  assign request_limit = mark_limit;
  assign commit_active = state != RECEIVE || request_valid;
  assign commit_queue = queue;

  // WINDOW CLEANING
  // Bits are cleared as the window start passes them, from each interface and TID's cleared point up to its window
  // start. A whole row is zeroed without a read, a part of a row by read-modify-write.
  localparam logic [2:0] CLEAN_IDLE = 3'd0;
  localparam logic [2:0] CLEAN_PLAN = 3'd1;
  localparam logic [2:0] CLEAN_ISSUE = 3'd2;
  localparam logic [2:0] CLEAN_WAIT = 3'd3;

  logic [2:0]   clean_state;
  logic [11:0]  cleared [16];
  logic [15:0]  clean_need;
  logic         clean_found;
  logic [3:0]   clean_pick;
  logic [3:0]   clean_tidx;
  logic [11:0]  clean_from;
  logic [11:0]  clean_to;
  logic [11:0]  clean_gap;
  logic [8:0]   clean_room;
  logic         clean_row_end;
  logic [1:0]   clean_row;
  logic [7:0]   clean_low;
  logic [8:0]   clean_high;
  logic         clean_whole;
  logic [11:0]  clean_next;
  logic [255:0] clean_mask;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      clean_need[t] = cleared[t] != window_start[12*t +: 12];
    end
    clean_found = 1'b0;
    clean_pick = 4'd0;
    for (int t = 15; t >= 0; t--) begin
      if (clean_need[t]) begin
        clean_found = 1'b1;
        clean_pick = t[3:0];
      end
    end
  end

  assign clean_gap = clean_to - clean_from;
  assign clean_room = 9'd256 - {1'b0, clean_from[7:0]};
  assign clean_row_end = clean_gap >= {3'd0, clean_room};
  assign clean_idle = clean_state != CLEAN_WAIT || window_done;

  always_comb begin
    for (int b = 0; b < 256; b++) begin
      clean_mask[b] = b[7:0] >= clean_low && {1'b0, b[7:0]} < clean_high;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clean_state <= CLEAN_IDLE;
      for (int t = 0; t < 16; t++) begin
        cleared[t] <= 12'd0;
      end
    end else begin
      case (clean_state)
        CLEAN_IDLE: begin
          if (clean_found && state == RECEIVE) begin
            clean_tidx <= clean_pick;
            clean_from <= cleared[clean_pick];
            clean_to <= window_start[12*clean_pick +: 12];
            clean_state <= CLEAN_PLAN;
          end
        end

        CLEAN_PLAN: begin
          clean_row <= clean_from[9:8];
          clean_low <= clean_from[7:0];
          clean_high <= clean_row_end ? 9'd256 : {1'b0, clean_from[7:0]} + {1'b0, clean_gap[7:0]};
          clean_whole <= clean_from[7:0] == 8'd0 && clean_row_end;
          clean_next <= clean_row_end ? {clean_from[11:8] + 4'd1, 8'd0} : clean_to;
          clean_state <= clean_gap == 12'd0 ? CLEAN_IDLE : CLEAN_ISSUE;
        end

        // Only while no block-ack is committed. A read issued here is written back before the commit's first read.
        CLEAN_ISSUE: begin
          if (state != RECEIVE) begin
            clean_state <= CLEAN_IDLE;
          end else if (window_grant) begin
            if (clean_whole) begin
              cleared[clean_tidx] <= clean_next;
              clean_state <= CLEAN_IDLE;
            end else begin
              clean_state <= CLEAN_WAIT;
            end
          end
        end

        CLEAN_WAIT: begin
          if (window_done) begin
            cleared[clean_tidx] <= clean_next;
            clean_state <= CLEAN_IDLE;
          end
        end

        default: begin
          clean_state <= CLEAN_IDLE;
        end
      endcase
    end
  end

  assign window_stale = clean_need;

  // WINDOW PORT
  // The read row stays in the memory's output register while the lock keeps other readers out
  logic commit_read;
  logic commit_write;
  logic clean_read;
  logic clean_write;

  assign commit_read = (state == READ_FIRST && rows_left != 4'd0) || state == READ_SECOND;
  assign commit_write = state == WRITE_FIRST || state == WRITE_SECOND;
  assign clean_read = clean_state == CLEAN_ISSUE && state == RECEIVE && !clean_whole;
  assign clean_write = (clean_state == CLEAN_ISSUE && state == RECEIVE && clean_whole)
                       || (clean_state == CLEAN_WAIT && window_done);

  assign window_lock = state == READ_SECOND || state == GAP || commit_write || clean_state == CLEAN_WAIT;
  assign window_valid = commit_read || commit_write || clean_read || clean_write;
  assign window_write = commit_write || clean_write;
  assign window_row = clean_read || clean_write ? {clean_tidx, clean_row}
                      : commit_write ? {tidx, write_row}
                      : {tidx, pick_row};
  assign window_wdata = commit_write ? window_rdata | (row_bits & row_mask)
                        : clean_whole ? 256'd0
                        : window_rdata & ~clean_mask;

  assign busy = !header_next || state != RECEIVE || clean_found || clean_state != CLEAN_IDLE || ev_ba_malformed
                || request_valid || offset_valid || filter_valid;

endmodule
