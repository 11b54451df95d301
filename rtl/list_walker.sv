// Response walk of one queue: candidates and their cells in queue order, and the furthest-sent mark.
module list_walker #(
  parameter int QUEUE_COUNT = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic assembler_on,

  // Response start
  input  logic       resp_start,
  input  logic       walk_iface,
  input  logic [2:0] walk_tid,
  input  logic       walk_any,
  input  logic [79:0]  tid_map,
  input  logic [175:0] cfg_agreement,

  // Queue state
  input  logic [QUEUE_COUNT*9-1:0]  head_index,
  input  logic [QUEUE_COUNT*55-1:0] head_record,
  input  logic [QUEUE_COUNT-1:0]    queue_empty,
  input  logic [QUEUE_COUNT*12-1:0] mark_seq,
  input  logic [QUEUE_COUNT-1:0]    mark_valid,
  input  logic [QUEUE_COUNT-1:0]    ack_check,

  // Ownership
  input  logic       release_active,
  input  logic       release_paused,
  input  logic [3:0] release_queue,
  input  logic       expiry_active,
  input  logic [3:0] expiry_queue,
  output logic       claim_valid,
  output logic [3:0] claim_queue,
  output logic       hold_valid,
  output logic [3:0] hold_queue,

  // Candidates and cells
  output logic        cand_valid,
  input  logic        cand_ready,
  output logic        cand_end,
  output logic [8:0]  cand_mpdu,
  output logic [13:0] cand_length,
  output logic [11:0] cand_seq,
  output logic        cand_retry,
  output logic        cell_valid,
  input  logic        cell_ready,
  output logic [8:0]  cell_index,
  input  logic        sent_valid,
  input  logic [11:0] sent_seq,
  input  logic        walk_stop,

  // Mark update
  output logic        mark_write_valid,
  output logic [3:0]  mark_write_queue,
  output logic [11:0] mark_write_seq,

  // RAM reads
  output logic        link_valid,
  output logic [8:0]  link_row,
  input  logic        link_grant,
  input  logic [19:0] link_rdata,
  output logic        desc_valid,
  output logic [8:0]  desc_row,
  input  logic        desc_grant,
  input  logic [25:0] desc_rdata,
  output logic        window_valid,
  output logic [5:0]  window_row,
  input  logic        window_grant,
  input  logic [255:0] window_rdata,
  input  logic        window_access,
  input  logic        window_access_write,
  input  logic [5:0]  window_access_row,
  input  logic [15:0] window_stale,

  output logic busy
);

  // Queue numbers select per-queue state by their low bits, as the netlist does, so that a number past the last
  // queue, which no reset reaches, still selects a queue rather than nothing.
  localparam int QUEUE_BITS = $clog2(QUEUE_COUNT);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  // START
  logic [4:0]  map_entry;
  logic [3:0]  start_queue;
  logic        start_mapped;
  logic        start_empty;
  logic        start_blocked;
  logic        start_fast;
  logic [25:0] start_record;     // sequence number and length of the head
  logic [8:0]  start_head;
  logic        start_retry;

  assign map_entry = tid_map[5*{walk_iface, walk_tid} +: 5];
  assign start_queue = map_entry[3:0];
  assign start_mapped = walk_any && map_entry[4];
  assign start_empty = queue_empty[start_queue[QUEUE_BITS-1:0]];
  assign start_blocked = (release_active && release_queue == start_queue)
                         || (expiry_active && expiry_queue == start_queue)
                         || ack_check[start_queue[QUEUE_BITS-1:0]];
  assign start_record = head_record[55*start_queue[QUEUE_BITS-1:0] +: 26];
  assign start_head = head_index[9*start_queue[QUEUE_BITS-1:0] +: 9];
  assign start_retry = mark_valid[start_queue[QUEUE_BITS-1:0]];
  assign start_fast = resp_start && start_mapped && !start_empty && !start_blocked;

  assign claim_valid = resp_start && start_mapped;
  assign claim_queue = start_queue;

  // WALK STATE
  logic [1:0]  state;
  logic [3:0]  queue_q;
  logic        queue_known;
  logic [11:0] window_start;
  logic [10:0] agreement;
  logic [3:0]  tidx;
  logic        flush;

  assign flush = resp_start || walk_stop;
  assign hold_valid = state != IDLE;
  assign hold_queue = queue_q;

  logic run_blocked;

  assign run_blocked = (release_active && !release_paused && release_queue == queue_q)
                       || (expiry_active && expiry_queue == queue_q);

  // ITEM, the MPDU being examined
  logic        item_valid;
  logic [8:0]  item_index;
  logic        item_early;       // already presented from the head cache
  logic        item_have_row;
  logic        item_have_desc;
  logic [13:0] item_length;
  logic [11:0] item_seq;
  logic        item_more;        // a next MPDU follows
  logic [9:0]  item_second;      // {valid, cell}
  logic        item_checked;
  logic        item_acked;
  logic        window_wait;
  logic        item_link_wait;   // the head's own link read
  logic [1:0]  link_pipe;        // item or fetch read in flight
  logic [1:0]  desc_pipe;
  logic [1:0]  window_pipe;
  logic [1:0]  cell_pipe;        // cell read in flight

  // CANDIDATE FIFO, entry 0 drives the outputs
  logic        fifo_valid [2];
  logic [36:0] fifo_data [2];    // {end, retry, seq, length, mpdu}
  logic        cand_pop;
  logic        cand_push;
  logic [36:0] cand_push_data;
  logic        cand_space;

  assign cand_pop = fifo_valid[0] && cand_ready && assembler_on;
  assign cand_space = !fifo_valid[1];

  assign cand_valid = fifo_valid[0];
  assign cand_end = fifo_data[0][36];
  assign cand_retry = fifo_data[0][35];
  assign cand_seq = fifo_data[0][34:23];
  assign cand_length = fifo_data[0][22:9];
  assign cand_mpdu = fifo_data[0][8:0];

  // CELL JOBS, one per candidate
  logic        job_valid [2];
  logic [27:0] job_data [2];     // {early, cells, second, first}
  logic        job_push;
  logic [27:0] job_push_data;
  logic        job_pop;
  logic        job_space;

  assign job_space = !job_valid[1];

  // FETCH, the MPDU after the item and those after it
  logic        fetch_valid;
  logic [8:0]  fetch_index;
  logic        fetch_have_row;
  logic        fetch_have_desc;
  logic        fetch_link_wait;
  logic        fetch_desc_wait;
  logic [13:0] fetch_length;
  logic [11:0] fetch_seq;
  logic [9:0]  fetch_next;
  logic [9:0]  fetch_second;
  logic        fetch_complete;
  logic        fetch_early;      // reads of the next MPDU go out as this one moves on
  logic        fetch_move;
  logic        fetch_to_item;

  // FETCHED MPDUS waiting for the item stage
  logic        ahead_valid [2];
  logic [45:0] ahead_data [2];   // {second, more, seq, length, index}
  logic        ahead_push;
  logic        ahead_pop;

  // WINDOW ROW CACHE
  // The memory's output register keeps the last row that the walker read until another reader or a write to that
  // row replaces it, so a run of MPDUs in one row needs a single window read.
  logic        cache_valid;
  logic [5:0]  cache_row;
  logic        fill_stale;
  logic        window_foreign;
  logic        window_clean;     // no bit behind the window start is left

  assign window_clean = !window_stale[tidx];

  assign window_foreign = window_access && !(window_valid && window_grant)
                          && (!window_access_write || window_access_row == cache_row);

  // ITEM DECISION
  logic [11:0] item_rel;
  logic [11:0] mark_rel;
  logic        item_limit;
  logic        item_ready;
  logic        item_check;
  logic        item_retry;
  logic [7:0]  item_cells;

  assign item_rel = item_seq - window_start;
  assign mark_rel = mark_seq[12*queue_q[QUEUE_BITS-1:0] +: 12] - window_start;
  assign item_limit = {1'b0, item_rel} >= {2'b0, agreement};
  assign item_check = ack_check[queue_q[QUEUE_BITS-1:0]];
  assign item_retry = mark_valid[queue_q[QUEUE_BITS-1:0]] && item_rel <= mark_rel;
  assign item_cells = 8'((item_length + 14'd63) >> 6);
  assign item_ready = state == RUN && item_valid && item_have_row && item_have_desc;

  logic item_end;
  logic item_accept;
  logic item_skip;
  logic item_need_window;

  assign item_end = item_ready && item_limit && cand_space;
  assign item_need_window = item_ready && !item_limit && item_check && !item_checked;

  // Item load, from the fetched MPDUs or straight from the fetch stage
  logic        item_load;
  logic [45:0] load_data;
  logic        load_hit;
  logic        load_acked;

  assign load_data = ahead_valid[0] ? ahead_data[0]
                     : {fetch_second, fetch_next[9], fetch_seq, fetch_length, fetch_index};
  assign load_hit = cache_valid && window_clean && cache_row == {tidx, load_data[32:31]};
  assign load_acked = load_hit && window_rdata[load_data[30:23]];
  assign item_accept = item_ready && !item_limit && !item_need_window && !item_acked
                       && (item_early || cand_space) && job_space;
  assign item_skip = item_ready && !item_limit && !item_need_window && item_acked;

  logic advance;

  assign advance = item_accept || item_skip;

  assign item_load = state == RUN && !flush && !end_pending
                     && (item_valid ? advance && item_more : 1'b1)
                     && (ahead_valid[0] || (fetch_valid && fetch_complete));

  // RUN START, from the head cache
  logic run_start;
  logic [25:0] run_record;

  assign run_start = state == WAIT && !run_blocked;
  assign run_record = head_record[55*queue_q[QUEUE_BITS-1:0] +: 26];

  logic run_hit;

  assign run_hit = cache_valid && window_clean && cache_row == {tidx, run_record[23:22]};

  // Candidate push, at most one a cycle
  logic end_pending;             // the walk has ended and its end marker waits for room

  always_comb begin
    cand_push = 1'b0;
    cand_push_data = {1'b1, 36'd0};
    if (!flush && state != IDLE) begin
      if (run_start && queue_empty[queue_q[QUEUE_BITS-1:0]]) begin
        cand_push = 1'b1;
      end else if (item_end || (end_pending && cand_space)) begin
        cand_push = 1'b1;
      end else if (item_accept && !item_early) begin
        cand_push = 1'b1;
        cand_push_data = {1'b0, item_retry, item_seq, item_length, item_index};
      end
    end
  end

  // RAM REQUESTS
  logic cell_read_request;
  logic [8:0] cell_read_row;

  logic item_link_request;
  logic fetch_link_request;

  assign fetch_complete = fetch_have_row && fetch_have_desc;
  assign fetch_early = state == RUN && fetch_valid && fetch_complete && fetch_next[9] && !ahead_valid[1];
  assign item_link_request = state == RUN && item_valid && !item_have_row && !item_link_wait;
  assign fetch_link_request = (state == RUN && fetch_valid && !fetch_have_row && !fetch_link_wait) || fetch_early;

  assign link_valid = item_link_request || fetch_link_request || cell_read_request;
  assign link_row = cell_read_request ? cell_read_row
                    : item_link_request ? item_index
                    : fetch_have_row ? fetch_next[8:0]
                    : fetch_index;
  assign desc_valid = (state == RUN && fetch_valid && !fetch_have_desc && !fetch_desc_wait) || fetch_early;
  assign desc_row = fetch_have_desc ? fetch_next[8:0] : fetch_index;
  assign window_valid = state == RUN && item_valid && item_have_desc && !item_limit && item_check && !item_checked
                        && !window_wait && window_clean;
  assign window_row = {tidx, item_seq[9:8]};

  assign fetch_to_item = item_load && !ahead_valid[0];
  assign fetch_move = state == RUN && fetch_valid && fetch_complete && (fetch_to_item || !ahead_valid[1]);
  assign ahead_push = fetch_move && !fetch_to_item;
  assign ahead_pop = item_load && ahead_valid[0];

  logic link_item_grant;
  logic link_cell_grant;

  assign link_cell_grant = link_grant && cell_read_request;
  assign link_item_grant = link_grant && !cell_read_request;

  // WALK CONTROL
  logic link_return;

  assign link_return = link_pipe[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      queue_known <= 1'b0;
      item_valid <= 1'b0;
      item_link_wait <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_link_wait <= 1'b0;
      fetch_desc_wait <= 1'b0;
      window_wait <= 1'b0;
      link_pipe <= 2'd0;
      desc_pipe <= 2'd0;
      window_pipe <= 2'd0;
      end_pending <= 1'b0;
    end else begin
      link_pipe <= {link_pipe[0], link_item_grant && !flush};
      desc_pipe <= {desc_pipe[0], desc_valid && desc_grant && !flush};
      window_pipe <= {window_pipe[0], window_valid && window_grant && !flush};

      if (flush) begin
        state <= IDLE;
        item_valid <= 1'b0;
        item_link_wait <= 1'b0;
        fetch_valid <= 1'b0;
        fetch_link_wait <= 1'b0;
        fetch_desc_wait <= 1'b0;
        window_wait <= 1'b0;
        link_pipe <= 2'd0;
        desc_pipe <= 2'd0;
        window_pipe <= 2'd0;
        end_pending <= 1'b0;
        if (resp_start) begin
          queue_q <= start_queue;
          queue_known <= start_mapped;
          tidx <= {walk_iface, walk_tid};
          agreement <= cfg_agreement[11*{walk_iface, walk_tid} +: 11] < 11'd64 ? 11'd64
                       : cfg_agreement[11*{walk_iface, walk_tid} +: 11] > 11'd1024 ? 11'd1024
                       : cfg_agreement[11*{walk_iface, walk_tid} +: 11];
          window_start <= start_record[25:14];
          if (!start_mapped || start_empty) begin
            state <= DONE;
          end else if (start_fast) begin
            state <= RUN;
            item_valid <= 1'b1;
            item_index <= start_head;
            item_early <= 1'b1;
            item_have_row <= 1'b0;
            item_have_desc <= 1'b1;
            item_length <= start_record[13:0];
            item_seq <= start_record[25:14];
            item_checked <= 1'b1;
            item_acked <= 1'b0;
          end else begin
            state <= WAIT;
          end
        end
      end else begin
        // Head row, read by the item itself
        if (item_link_request && link_item_grant) begin
          item_link_wait <= 1'b1;
        end
        if (link_return && item_link_wait) begin
          item_link_wait <= 1'b0;
          item_have_row <= 1'b1;
          item_more <= link_rdata[19];
          item_second <= link_rdata[9:0];
          fetch_valid <= link_rdata[19];
          fetch_index <= link_rdata[18:10];
          fetch_have_row <= 1'b0;
          fetch_have_desc <= 1'b0;
        end

        // Fetch stage
        if (fetch_move) begin
          fetch_valid <= fetch_next[9];
          fetch_index <= fetch_next[8:0];
          fetch_have_row <= 1'b0;
          fetch_have_desc <= 1'b0;
        end
        if (fetch_link_request && link_item_grant && !item_link_request) begin
          fetch_link_wait <= 1'b1;
        end
        if (desc_valid && desc_grant) begin
          fetch_desc_wait <= 1'b1;
        end
        if (link_return && !item_link_wait) begin
          fetch_link_wait <= 1'b0;
          fetch_have_row <= 1'b1;
          fetch_next <= link_rdata[19:10];
          fetch_second <= link_rdata[9:0];
        end
        if (desc_pipe[1]) begin
          fetch_desc_wait <= 1'b0;
          fetch_have_desc <= 1'b1;
          fetch_length <= desc_rdata[13:0];
          fetch_seq <= desc_rdata[25:14];
        end

        // Window read for the item
        if (window_valid && window_grant) begin
          window_wait <= 1'b1;
        end
        if (window_pipe[1]) begin
          window_wait <= 1'b0;
          if (cache_row == {tidx, item_seq[9:8]}) begin
            item_checked <= 1'b1;
            item_acked <= window_rdata[item_seq[7:0]];
          end
        end

        if (run_start) begin
          window_start <= run_record[25:14];
          if (queue_empty[queue_q[QUEUE_BITS-1:0]]) begin
            state <= DONE;
          end else begin
            state <= RUN;
            item_valid <= 1'b1;
            item_index <= head_index[9*queue_q[QUEUE_BITS-1:0] +: 9];
            item_early <= 1'b0;
            item_have_row <= 1'b0;
            item_have_desc <= 1'b1;
            item_length <= run_record[13:0];
            item_seq <= run_record[25:14];
            item_checked <= run_hit;
            item_acked <= run_hit && window_rdata[run_record[21:14]];
          end
        end

        if (item_end) begin
          state <= DONE;
          item_valid <= 1'b0;
        end else if (item_load) begin
          item_valid <= 1'b1;
          item_index <= load_data[8:0];
          item_early <= 1'b0;
          item_have_row <= 1'b1;
          item_have_desc <= 1'b1;
          item_length <= load_data[22:9];
          item_seq <= load_data[34:23];
          item_more <= load_data[35];
          item_second <= load_data[45:36];
          item_checked <= load_hit;
          item_acked <= load_acked;
        end else if (advance) begin
          item_valid <= 1'b0;
          if (!item_more) begin
            end_pending <= 1'b1;
          end
        end

        if (end_pending && cand_space) begin
          end_pending <= 1'b0;
          state <= DONE;
        end

        // The walk keeps its queue in DONE until walk_stop, after the framer has admitted its last candidate. The
        // cells of that candidate and its sent notice still need the queue region clocked and the queue unchanged.
      end
    end
  end

  // Fetched MPDUs
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ahead_valid[0] <= 1'b0;
      ahead_valid[1] <= 1'b0;
    end else begin
      if (ahead_pop) begin
        ahead_valid[0] <= ahead_valid[1];
        ahead_data[0] <= ahead_data[1];
        ahead_valid[1] <= 1'b0;
      end
      if (ahead_push) begin
        if (!ahead_valid[0] || (ahead_pop && !ahead_valid[1])) begin
          ahead_valid[0] <= 1'b1;
          ahead_data[0] <= {fetch_second, fetch_next[9], fetch_seq, fetch_length, fetch_index};
        end else begin
          ahead_valid[1] <= 1'b1;
          ahead_data[1] <= {fetch_second, fetch_next[9], fetch_seq, fetch_length, fetch_index};
        end
      end
    end
  end

  // Window row cache
  always_ff @(posedge clk) begin
    if (rst) begin
      cache_valid <= 1'b0;
      fill_stale <= 1'b0;
    end else if (window_valid && window_grant) begin
      cache_valid <= 1'b0;
      cache_row <= window_row;
      fill_stale <= 1'b0;
    end else if (window_foreign) begin
      cache_valid <= 1'b0;
      fill_stale <= 1'b1;
    end else if (window_pipe[1]) begin
      cache_valid <= !fill_stale;
    end
  end

  // CANDIDATE FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_valid[0] <= 1'b0;
      fifo_valid[1] <= 1'b0;
    end else if (resp_start) begin
      fifo_valid[1] <= 1'b0;
      fifo_valid[0] <= start_fast || !start_mapped || start_empty;
      fifo_data[0] <= start_fast
                      ? {1'b0, start_retry, start_record[25:14], start_record[13:0], start_head}
                      : {1'b1, 36'd0};
    end else if (walk_stop) begin
      fifo_valid[0] <= 1'b0;
      fifo_valid[1] <= 1'b0;
    end else begin
      if (cand_pop) begin
        if (fifo_valid[1]) begin
          fifo_data[0] <= fifo_data[1];
          fifo_valid[1] <= 1'b0;
        end else begin
          fifo_valid[0] <= 1'b0;
        end
      end
      if (cand_push) begin
        if (!fifo_valid[0] || (cand_pop && !fifo_valid[1])) begin
          fifo_valid[0] <= 1'b1;
          fifo_data[0] <= cand_push_data;
        end else begin
          fifo_valid[1] <= 1'b1;
          fifo_data[1] <= cand_push_data;
        end
      end
    end
  end

  // CELL STREAM
  assign job_push = !flush && item_accept;
  assign job_push_data = {item_early, item_cells, item_second, item_index};

  logic        cell_out_valid;
  logic [8:0]  cell_out_index;
  logic        cell_pop;
  logic        cell_busy;        // a job is being streamed
  logic [7:0]  cells_left;
  logic [9:0]  cell_next;        // {known, cell}
  logic [9:0]  cell_second;
  logic        cell_first;       // next cell to send is the first cell
  logic        cell_read_wait;
  logic [8:0]  cell_last_sent;

  assign cell_pop = cell_out_valid && cell_ready && assembler_on;
  assign cell_valid = cell_out_valid;
  assign cell_index = cell_out_index;

  logic cell_emit;

  assign cell_emit = cell_busy && cell_next[9] && cells_left != 8'd0 && (!cell_out_valid || cell_pop);
  assign cell_read_request = cell_busy && !cell_next[9] && cells_left != 8'd0 && !cell_read_wait
                             && !flush && state != IDLE;
  assign cell_read_row = cell_last_sent;
  assign job_pop = !cell_busy && job_valid[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_out_valid <= 1'b0;
      cell_busy <= 1'b0;
      cell_read_wait <= 1'b0;
      cell_pipe <= 2'd0;
      job_valid[0] <= 1'b0;
      job_valid[1] <= 1'b0;
    end else if (flush) begin
      cell_out_valid <= start_fast;
      cell_out_index <= start_head;
      cell_busy <= 1'b0;
      cell_read_wait <= 1'b0;
      cell_pipe <= 2'd0;
      job_valid[0] <= 1'b0;
      job_valid[1] <= 1'b0;
    end else begin
      cell_pipe <= {cell_pipe[0], link_cell_grant};

      // Job queue
      if (job_pop) begin
        job_valid[0] <= job_valid[1];
        job_data[0] <= job_data[1];
        job_valid[1] <= 1'b0;
      end
      if (job_push) begin
        if (!job_valid[0] || (job_pop && !job_valid[1])) begin
          job_valid[0] <= 1'b1;
          job_data[0] <= job_push_data;
        end else begin
          job_valid[1] <= 1'b1;
          job_data[1] <= job_push_data;
        end
      end

      // Job start
      if (job_pop) begin
        cell_busy <= 1'b1;
        cell_second <= job_data[0][18:9];
        if (job_data[0][27]) begin
          cells_left <= job_data[0][26:19] - 8'd1;
          cell_next <= job_data[0][18:9];
          cell_first <= 1'b0;
        end else begin
          cells_left <= job_data[0][26:19];
          cell_next <= {1'b1, job_data[0][8:0]};
          cell_first <= 1'b1;
        end
      end else if (cell_busy) begin
        if (cells_left == 8'd0) begin
          cell_busy <= 1'b0;
        end
        if (cell_emit) begin
          cells_left <= cells_left - 8'd1;
          cell_last_sent <= cell_next[8:0];
          cell_first <= 1'b0;
          cell_next <= cell_first ? cell_second : 10'd0;
        end
        if (cell_read_request && link_grant) begin
          cell_read_wait <= 1'b1;
        end
        if (cell_pipe[1]) begin
          cell_read_wait <= 1'b0;
          cell_next <= {1'b1, link_rdata[8:0]};
        end
      end

      // Output register
      if (cell_pop) begin
        cell_out_valid <= 1'b0;
      end
      if (cell_emit) begin
        cell_out_valid <= 1'b1;
        cell_out_index <= cell_next[8:0];
      end
    end
  end

  // MARK
  assign mark_write_valid = sent_valid && queue_known;
  assign mark_write_queue = queue_q;
  assign mark_write_seq = sent_seq;

  assign busy = state != IDLE || cell_out_valid || fifo_valid[0];

endmodule
