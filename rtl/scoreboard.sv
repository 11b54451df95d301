// Block-ack scoreboard: collects a block-ack's bitmap, merges it into the window rows and requests the release.
module scoreboard #(
  parameter int QUEUE_COUNT = 16
) (
  input  logic clk,
  input  logic rst,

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
  input  logic [31:0]               window_start_row,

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
  output logic       commit_active,
  output logic [3:0] commit_queue,

  output logic ev_ba_malformed,
  output logic busy
);

  localparam logic [2:0] RECEIVE = 3'd0;
  localparam logic [2:0] DRAIN = 3'd1;
  localparam logic [2:0] LOCK = 3'd2;
  localparam logic [2:0] READ = 3'd3;
  localparam logic [2:0] WRITE = 3'd4;
  localparam logic [2:0] FINISH = 3'd5;

  logic [2:0]   state;
  logic         header_next;    // the next beat is a header
  logic [11:0]  ssn;
  logic [3:0]   tidx;
  logic [3:0]   queue;
  logic         relevant;       // the queue holds sent MPDUs
  logic [3:0]   first_row;      // sequence bits 11:8 of the window start at the header
  logic [11:0]  mark_limit;     // furthest-sent mark at the header
  logic [4:0]   beats_expected;
  logic [4:0]   beats_seen;
  logic         bad;
  logic [767:0] ack_bits;       // three window rows from first_row on
  logic [1:0]   row_step;

  // BEAT INTAKE
  logic beat_take;
  logic [4:0] map_entry;
  logic [3:0] header_tidx;
  logic [3:0] header_queue;
  logic [3:0]  header_row;

  // Beats are taken while the window rows are still being cleared after a reset. No queue has sent an MPDU by
  // then, so such a block-ack never needs a window row.
  assign ba_beat_ready = state == RECEIVE;
  assign beat_take = ba_beat_valid && ba_beat_ready;
  assign header_tidx = {ba_beat_data[15], ba_beat_data[14:12]};
  assign map_entry = tid_map[5*header_tidx +: 5];
  assign header_queue = map_entry[3:0];
  assign header_row = head_record[55*header_queue+22 +: 4];

  // Bitmap placement: bit i of beat k goes to position (SSN + 64 k + i) - 256 x first_row
  logic         merge_valid;
  logic [11:0]  merge_base;
  logic [63:0]  merge_bits;
  logic [127:0] merge_shifted;
  logic [5:0]   merge_quarter;
  logic [5:0]   merge_quarter_next;

  assign merge_shifted = {64'd0, merge_bits} << merge_base[5:0];
  assign merge_quarter = merge_base[11:6];
  assign merge_quarter_next = merge_base[11:6] + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= beat_take && !header_next && !bad && beats_seen < beats_expected;
    end
  end

  always_ff @(posedge clk) begin
    merge_bits <= ba_beat_data;
    merge_base <= ssn + {1'b0, beats_seen, 6'd0} - {first_row, 8'd0};
  end

  // RECEIVE AND COMMIT
  logic [1:0]   row_abs;
  logic [255:0] row_bits;
  logic [255:0] row_mask;
  logic [8:0]   mask_low;
  logic [8:0]   mask_high;
  logic         mask_none;

  assign row_abs = first_row[1:0] + row_step;
  always_comb begin
    case (row_step)
      2'd0: row_bits = ack_bits[255:0];
      2'd1: row_bits = ack_bits[511:256];
      default: row_bits = ack_bits[767:512];
    endcase
  end

  // Mask from the current window start and the mark seen at the header
  logic [11:0] window_start;
  logic [11:0] span;
  logic [11:0] row_offset;
  logic        span_ok;
  logic [12:0] row_start_gap;   // window start lies this far into the row

  assign window_start = head_record[55*queue+14 +: 12];
  assign span = mark_limit - window_start;
  assign row_offset = {first_row + {2'd0, row_step}, 8'd0} - window_start;
  assign span_ok = !queue_empty[queue] && span < 12'd2048;
  assign row_start_gap = 13'd4096 - {1'b0, row_offset};

  always_comb begin
    for (int p = 0; p < 256; p++) begin
      row_mask[p] = !mask_none && {1'b0, p[7:0]} >= mask_low && {1'b0, p[7:0]} <= mask_high;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RECEIVE;
      header_next <= 1'b1;
      ev_ba_malformed <= 1'b0;
      request_valid <= 1'b0;
      row_step <= 2'd0;
    end else begin
      ev_ba_malformed <= 1'b0;
      request_valid <= 1'b0;

      if (merge_valid) begin
        for (int j = 0; j < 12; j++) begin
          if (merge_quarter == j[5:0]) begin
            ack_bits[64*j +: 64] <= ack_bits[64*j +: 64] | merge_shifted[63:0];
          end
          if (merge_quarter_next == j[5:0]) begin
            ack_bits[64*j +: 64] <= ack_bits[64*j +: 64] | merge_shifted[127:64];
          end
        end
      end

      case (state)
        RECEIVE: begin
          if (beat_take) begin
            if (header_next) begin
              ssn <= ba_beat_data[11:0];
              tidx <= header_tidx;
              queue <= header_queue;
              first_row <= header_row;
              mark_limit <= mark_seq[12*header_queue +: 12];
              relevant <= map_entry[4] && !queue_empty[header_queue] && mark_valid[header_queue];
              beats_expected <= ba_beat_data[20:16];
              beats_seen <= 5'd0;
              bad <= ba_beat_data[20:16] == 5'd0 || ba_beat_data[20:16] > 5'd16;
              ack_bits <= 768'd0;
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
          row_step <= 2'd0;
          state <= LOCK;
        end

        LOCK: begin
          if (row_bits == 256'd0) begin
            if (row_step == 2'd2) begin
              state <= FINISH;
            end else begin
              row_step <= row_step + 2'd1;
            end
          end else if (window_grant) begin
            state <= READ;
            mask_none <= !span_ok;
            if (row_offset <= span) begin
              mask_low <= 9'd0;
              mask_high <= span - row_offset > 12'd255 ? 9'd255 : {1'b0, 8'(span - row_offset)};
            end else if (row_offset > 12'd3840) begin
              mask_low <= {1'b0, row_start_gap[7:0]};
              mask_high <= row_start_gap + {1'b0, span} > 13'd255 ? 9'd255
                           : 9'(row_start_gap + {1'b0, span});
            end else begin
              mask_none <= 1'b1;
            end
          end
        end

        READ: begin
          if (window_done) begin
            state <= WRITE;
          end
        end

        WRITE: begin
          if (window_grant) begin
            if (row_step == 2'd2) begin
              state <= FINISH;
            end else begin
              row_step <= row_step + 2'd1;
              state <= LOCK;
            end
          end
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

  // WINDOW CLEANING, rows left behind by a window start are zeroed
  logic [1:0]  clean_row [16];
  logic        clean_found;
  logic [3:0]  clean_tidx;

  always_comb begin
    clean_found = 1'b0;
    clean_tidx = 4'd0;
    for (int t = 15; t >= 0; t--) begin
      if (clean_row[t] != window_start_row[2*t +: 2]) begin
        clean_found = 1'b1;
        clean_tidx = t[3:0];
      end
    end
  end

  logic cleaning;

  assign cleaning = clean_found && (state == RECEIVE || state == DRAIN);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < 16; t++) begin
        clean_row[t] <= 2'd0;
      end
    end else if (cleaning && window_grant) begin
      clean_row[clean_tidx] <= clean_row[clean_tidx] + 2'd1;
    end
  end

  // WINDOW PORT
  // The read row stays in the memory's output register while the lock keeps other readers out
  assign window_lock = state == LOCK || state == READ || state == WRITE;
  assign window_valid = (state == LOCK && row_bits != 256'd0) || state == WRITE || cleaning;
  assign window_write = state == WRITE || cleaning;
  assign window_row = cleaning ? {clean_tidx, clean_row[clean_tidx]} : {tidx, row_abs};
  assign window_wdata = state == WRITE ? window_rdata | (row_bits & row_mask) : 256'd0;

  assign busy = !header_next || state != RECEIVE || clean_found || ev_ba_malformed || request_valid;

endmodule
