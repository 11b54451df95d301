// Fills the response word by word with MPDU subframes, zero-length delimiters and end-of-frame padding.
module subframe_framer (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         walk_any,

  // budget
  input  logic         budget_valid,
  input  logic [18:0]  budget_words,
  input  logic [19:0]  budget_quads,
  input  logic [2:0]   budget_tail,
  input  logic         budget_any,
  input  logic         budget_last,
  input  logic         quads_ge1,
  input  logic         quads_ge2,
  input  logic         quads_ge3,
  input  logic         head_loaded,
  input  logic [21:0]  head_slack,
  input  logic         head_fit0,
  input  logic         head_fit1,
  output logic         head_present,
  output logic [11:0]  head_need,

  // walker
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic         cand_end,
  input  logic [13:0]  cand_length,
  input  logic [11:0]  cand_seq,
  input  logic         cand_retry,
  input  logic         cell_valid,
  output logic         cell_ready,
  input  logic [8:0]   cell_index,
  output logic         sent_valid,
  output logic [11:0]  sent_seq,
  output logic         walk_stop,

  // payload read
  output logic         pay_rd_valid,
  output logic [8:0]   pay_rd_cell,
  output logic [1:0]   pay_rd_row,
  input  logic [127:0] pay_rd_data,
  input  logic         pay_rd_data_valid,

  // word to the egress register
  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic [7:0]   word_keep,
  output logic         word_last,
  output logic [1:0]   word_user,
  output logic         resp_done,
  output logic         framer_busy
);

  localparam int CANDIDATES = 4;
  localparam int INDEX_BITS = 2;
  localparam logic [31:0] ZERO_LENGTH_DELIMITER = 32'h4E14_0000;
  localparam logic [31:0] PADDING_DELIMITER     = 32'h4E79_0001;

  typedef enum logic [2:0] {
    PIECE_ZERO,
    PIECE_DATA,
    PIECE_MPDU,
    PIECE_FILL,
    PIECE_PAD
  } piece_t;

  // RESPONSE STATE
  logic        resp_active;           // from start until the last word
  logic        words_active;          // budget known, words left
  logic [18:0] words_left;
  logic        last_word;
  logic [19:0] quads_left;            // whole quads left from this word on
  logic        quads_left_ge1;
  logic        quads_left_ge2;
  logic        quads_left_ge3;
  logic [2:0]  tail_bytes;
  logic        quads_known;
  logic        ended;                 // MPDU part over, padding from here
  logic        stop_sent;
  logic        in_data;
  logic [11:0] data_quads_left;
  logic        data_one;
  logic        data_two;
  logic [1:0]  quad_pointer;

  // CANDIDATE QUEUE
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] head_pointer;
  logic [INDEX_BITS:0] fetch_pointer;
  logic        entry_end        [CANDIDATES];
  logic [13:0] entry_length     [CANDIDATES];
  logic [11:0] entry_seq        [CANDIDATES];
  logic        entry_retry      [CANDIDATES];
  logic [31:0] entry_delimiter  [CANDIDATES];
  logic [11:0] entry_data_quads [CANDIDATES];
  logic [11:0] entry_need       [CANDIDATES];
  logic        entry_quads_is1  [CANDIDATES];
  logic        entry_quads_is2  [CANDIDATES];
  logic        entry_quads_is3  [CANDIDATES];
  logic signed [21:0] entry_slack [CANDIDATES];
  logic        entry_slack_known [CANDIDATES];
  logic        entry_fit0       [CANDIDATES];
  logic        entry_fit1       [CANDIDATES];
  logic        entry_fit_known  [CANDIDATES];

  logic        queue_full;
  logic        push;
  logic [INDEX_BITS-1:0] head_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] fetch_index;
  logic        head_valid;
  logic        head_end;
  logic        head_ok;
  logic [31:0] cand_delimiter;
  logic [11:0] cand_data_quads;
  logic [11:0] cand_quads_less1;      // (length - 1) / 4

  // ROW PATH
  logic         mpdu_known;
  logic [13:0]  mpdu_length;
  logic         mpdu_taken;
  logic         fetch_enable;
  logic         fetch_busy;
  logic         row_write;
  logic [4:0]   row_bytes;
  logic [127:0] head_row;
  logic         head_row_valid;
  logic [31:0]  next_quad;
  logic         next_row_valid;
  logic [1:0]   release_count;
  logic         flush;

  // DECISION
  piece_t      lane0_piece;
  piece_t      lane1_piece;
  logic        admit;
  logic        stop_now;
  logic        stall;
  logic        advance;
  logic        finish;
  logic        need_stop;
  logic [1:0]  quad_after;
  logic [31:0] lane0_quad;
  logic [31:0] lane1_quad;
  logic [7:0]  tail_keep;

  // CANDIDATE QUEUE
  assign write_index = write_pointer[INDEX_BITS-1:0];
  assign fetch_index = fetch_pointer[INDEX_BITS-1:0];
  assign queue_full  = (write_index == head_index) && (write_pointer[INDEX_BITS] != head_pointer[INDEX_BITS]);
  assign cand_ready = resp_active && !ended && !queue_full;
  assign push       = cand_valid && cand_ready;

  assign head_index   = head_pointer[INDEX_BITS-1:0];
  assign head_valid   = (head_pointer != write_pointer);
  assign head_end     = entry_end[head_index];
  assign head_ok      = head_valid && !head_end && entry_fit_known[head_index];
  assign head_present = head_valid && !head_end;
  assign head_need    = entry_need[head_index];

  delimiter_crc u_delimiter_crc (
    .length(cand_length),
    .end_of_frame(1'b0),
    .delimiter(cand_delimiter)
  );

  assign cand_data_quads   = 12'((cand_length + 14'd3) >> 2);
  assign cand_quads_less1  = 12'((cand_length - 14'd1) >> 2);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      head_pointer  <= '0;
      fetch_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (admit && advance) begin
        head_pointer <= head_pointer + 1'b1;
      end
      if (mpdu_taken) begin
        fetch_pointer <= fetch_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CANDIDATES; k++) begin
      if (push && write_index == INDEX_BITS'(k)) begin
        entry_end[k]        <= cand_end;
        entry_length[k]     <= cand_length;
        entry_seq[k]        <= cand_seq;
        entry_retry[k]      <= cand_retry;
        entry_delimiter[k]  <= cand_delimiter;
        entry_data_quads[k] <= cand_data_quads;
        entry_need[k]       <= cand_data_quads + 12'd1;
        entry_quads_is1[k]  <= (cand_quads_less1 == 12'd0);
        entry_quads_is2[k]  <= (cand_quads_less1 == 12'd1);
        entry_quads_is3[k]  <= (cand_quads_less1 == 12'd2);
      end
    end
  end

  // FIT TRACKING
  // Every entry keeps its slack (quads left after its subframe if it started now) and registered fit flags,
  // so the word decision never waits on a wide compare
  always_ff @(posedge clk) begin
    for (int k = 0; k < CANDIDATES; k++) begin
      if (rst || flush) begin
        entry_slack_known[k] <= 1'b0;
        entry_fit_known[k]   <= 1'b0;
      end else if (push && write_index == INDEX_BITS'(k)) begin
        entry_slack_known[k] <= 1'b0;
        entry_fit_known[k]   <= 1'b0;
      end else if (head_loaded && head_index == INDEX_BITS'(k)) begin
        entry_slack[k]       <= head_slack;
        entry_fit0[k]        <= head_fit0;
        entry_fit1[k]        <= head_fit1;
        entry_slack_known[k] <= 1'b1;
        entry_fit_known[k]   <= 1'b1;
      end else if (!entry_slack_known[k]) begin
        if (quads_known) begin
          entry_slack[k]       <= $signed({2'b00, quads_left}) - $signed({10'd0, entry_need[k]}) - (advance ? 22'sd2 : 22'sd0);
          entry_slack_known[k] <= 1'b1;
        end
      end else if (advance) begin
        entry_slack[k]     <= entry_slack[k] - 22'sd2;
        entry_fit0[k]      <= (entry_slack[k] >= 22'sd2);
        entry_fit1[k]      <= (entry_slack[k] >= 22'sd3);
        entry_fit_known[k] <= 1'b1;
      end else begin
        entry_fit0[k]      <= (entry_slack[k] >= 22'sd0);
        entry_fit1[k]      <= (entry_slack[k] >= 22'sd1);
        entry_fit_known[k] <= 1'b1;
      end
    end
  end

  // ROW FETCH AND BUFFER
  assign fetch_enable = resp_active && !ended;
  assign mpdu_known   = (fetch_pointer != write_pointer) ? !entry_end[fetch_index] : (push && !cand_end);
  assign mpdu_length  = (fetch_pointer != write_pointer) ? entry_length[fetch_index] : cand_length;

  row_fetch u_row_fetch (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .enable(fetch_enable),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_index(cell_index),
    .mpdu_known(mpdu_known),
    .mpdu_length(mpdu_length),
    .mpdu_taken(mpdu_taken),
    .rows_released(release_count),
    .pay_rd_valid(pay_rd_valid),
    .pay_rd_cell(pay_rd_cell),
    .pay_rd_row(pay_rd_row),
    .row_write(row_write),
    .row_bytes(row_bytes),
    .fetch_busy(fetch_busy)
  );

  row_buffer u_row_buffer (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .write(row_write && pay_rd_data_valid),
    .write_bytes(row_bytes),
    .write_data(pay_rd_data),
    .release_count(release_count),
    .head_row(head_row),
    .head_valid(head_row_valid),
    .next_quad(next_quad),
    .next_valid(next_row_valid)
  );

  // WORD DECISION
  // A subframe starts only with its first row buffered; the rest of its first cell follows one row a cycle
  always_comb begin
    logic stop_lane0;
    logic stop_lane1;
    lane0_piece   = PIECE_ZERO;
    lane1_piece   = PIECE_ZERO;
    admit         = 1'b0;
    stop_now      = 1'b0;
    stall         = 1'b0;
    release_count = 2'd0;
    stop_lane0    = ended || !quads_left_ge2 || (head_valid && head_end) || (head_ok && !entry_fit0[head_index]);
    stop_lane1    = ended || !quads_left_ge3 || (head_valid && head_end) || (head_ok && !entry_fit1[head_index]);
    if (!in_data) begin
      if (!stop_lane0 && head_ok && entry_fit0[head_index] && head_row_valid) begin
        lane0_piece = PIECE_MPDU;
        lane1_piece = PIECE_DATA;
        admit       = 1'b1;
        if (entry_quads_is1[head_index]) begin
          release_count = 2'd1;
        end
      end else if (stop_lane0) begin
        lane0_piece = quads_left_ge1 ? PIECE_PAD : PIECE_ZERO;
        lane1_piece = quads_left_ge2 ? PIECE_PAD : PIECE_ZERO;
        stop_now    = 1'b1;
      end else begin
        lane0_piece = PIECE_FILL;
        if (stop_lane1) begin
          lane1_piece = PIECE_PAD;
          stop_now    = 1'b1;
        end else begin
          lane1_piece = PIECE_FILL;
        end
      end
    end else if (data_one) begin
      lane0_piece   = PIECE_DATA;
      stall         = !head_row_valid;
      release_count = 2'd1;
      if (!stop_lane1 && head_ok && entry_fit1[head_index] && next_row_valid) begin
        lane1_piece = PIECE_MPDU;
        admit       = 1'b1;
      end else if (stop_lane1) begin
        lane1_piece = quads_left_ge2 ? PIECE_PAD : PIECE_ZERO;
        stop_now    = 1'b1;
      end else begin
        lane1_piece = PIECE_FILL;
      end
    end else begin
      lane0_piece = PIECE_DATA;
      lane1_piece = PIECE_DATA;
      stall       = !head_row_valid || (quad_pointer == 2'd3 && !next_row_valid);
      if (data_two && quad_pointer == 2'd3) begin
        release_count = 2'd2;
      end else if (data_two || quad_pointer[1]) begin
        release_count = 2'd1;
      end
    end
    if (!words_active || stall) begin
      release_count = 2'd0;
    end
  end

  assign advance = words_active && !stall;
  assign finish  = (advance && last_word) || (budget_valid && !budget_any);
  assign flush   = start || finish;

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_active  <= 1'b0;
      words_active <= 1'b0;
      quads_known  <= 1'b0;
      ended        <= 1'b0;
      stop_sent    <= 1'b0;
      in_data      <= 1'b0;
      quad_pointer <= 2'd0;
    end else if (start) begin
      resp_active  <= 1'b1;
      words_active <= 1'b0;
      quads_known  <= 1'b0;
      ended        <= !walk_any;
      stop_sent    <= 1'b0;
      in_data      <= 1'b0;
      quad_pointer <= 2'd0;
    end else if (budget_valid) begin
      words_active <= budget_any;
      quads_known  <= 1'b1;
      if (!budget_any) begin
        resp_active <= 1'b0;
      end
      if (need_stop) begin
        stop_sent <= 1'b1;
      end
    end else if (advance) begin
      if (last_word) begin
        resp_active  <= 1'b0;
        words_active <= 1'b0;
      end
      if (stop_now) begin
        ended <= 1'b1;
      end
      if (need_stop) begin
        stop_sent <= 1'b1;
      end
      if (admit) begin
        if (in_data) begin
          in_data      <= 1'b1;
          quad_pointer <= 2'd0;
        end else begin
          in_data      <= !entry_quads_is1[head_index];
          quad_pointer <= 2'd1;
        end
      end else if (in_data && !data_one && !data_two) begin
        quad_pointer <= quad_pointer + 2'd2;
      end else begin
        in_data      <= 1'b0;
        quad_pointer <= 2'd0;
      end
    end else if (need_stop) begin
      stop_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (budget_valid) begin
      words_left     <= budget_words;
      last_word      <= budget_last;
      quads_left     <= budget_quads;
      quads_left_ge1 <= quads_ge1;
      quads_left_ge2 <= quads_ge2;
      quads_left_ge3 <= quads_ge3;
      tail_bytes     <= budget_tail;
    end else if (advance) begin
      words_left     <= words_left - 19'd1;
      last_word      <= (words_left == 19'd2);
      quads_left     <= quads_left - 20'd2;
      quads_left_ge1 <= (quads_left >= 20'd3);
      quads_left_ge2 <= (quads_left >= 20'd4);
      quads_left_ge3 <= (quads_left >= 20'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (admit && in_data) begin
        data_quads_left <= entry_data_quads[head_index];
        data_one        <= entry_quads_is1[head_index];
        data_two        <= entry_quads_is2[head_index];
      end else if (admit) begin
        data_quads_left <= entry_data_quads[head_index] - 12'd1;
        data_one        <= entry_quads_is2[head_index];
        data_two        <= entry_quads_is3[head_index];
      end else begin
        data_quads_left <= data_quads_left - 12'd2;
        data_one        <= (data_quads_left == 12'd3);
        data_two        <= (data_quads_left == 12'd4);
      end
    end
  end

  // WALKER NOTICES
  assign need_stop = resp_active && !stop_sent && (ended || finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid <= 1'b0;
      walk_stop  <= 1'b0;
      resp_done  <= 1'b0;
    end else begin
      sent_valid <= admit && advance;
      walk_stop  <= need_stop;
      resp_done  <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (admit && advance) begin
      sent_seq <= entry_seq[head_index];
    end
  end

  // WORD ASSEMBLY
  assign quad_after = quad_pointer + 2'd1;

  always_comb begin
    case (lane0_piece)
      PIECE_DATA: lane0_quad = head_row[32*quad_pointer +: 32];
      PIECE_MPDU: lane0_quad = entry_delimiter[head_index];
      PIECE_FILL: lane0_quad = ZERO_LENGTH_DELIMITER;
      PIECE_PAD:  lane0_quad = PADDING_DELIMITER;
      default:    lane0_quad = 32'd0;
    endcase
  end

  always_comb begin
    case (lane1_piece)
      PIECE_DATA: begin
        if (!in_data) begin
          lane1_quad = head_row[31:0];
        end else if (quad_pointer == 2'd3) begin
          lane1_quad = next_quad;
        end else begin
          lane1_quad = head_row[32*quad_after +: 32];
        end
      end
      PIECE_MPDU: lane1_quad = entry_delimiter[head_index];
      PIECE_FILL: lane1_quad = ZERO_LENGTH_DELIMITER;
      PIECE_PAD:  lane1_quad = PADDING_DELIMITER;
      default:    lane1_quad = 32'd0;
    endcase
  end

  assign tail_keep = (tail_bytes == 3'd0) ? 8'hFF : 8'((9'd1 << tail_bytes) - 9'd1);

  assign word_valid   = advance;
  assign word_data    = {lane1_quad, lane0_quad};
  assign word_keep    = last_word ? tail_keep : 8'hFF;
  assign word_last    = last_word;
  assign word_user[0] = admit;
  assign word_user[1] = admit && entry_retry[head_index];

  assign framer_busy = resp_active || fetch_busy || sent_valid || walk_stop || resp_done;

endmodule
