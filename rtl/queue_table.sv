// Queue lists, head-MPDU cache, counts, sequence counters and the cell free list, behind one update port.
module queue_table #(
  parameter int QUEUE_COUNT = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic [15:0] now,

  // UPDATE PORT (requesters 0 enqueue, 1 release, 2 expiry)
  input  logic [2:0]   op_valid,
  input  logic [5:0]   op_kind,     // 0 append, 1 detach, 2 splice, 3 pop
  input  logic [11:0]  op_queue,
  input  logic [26:0]  op_mpdu,
  input  logic [29:0]  op_prev,     // {valid, index}
  input  logic [29:0]  op_next,     // {valid, index}
  input  logic [29:0]  op_link,     // {valid, cell}
  input  logic [26:0]  op_last,
  input  logic [23:0]  op_cells,
  input  logic [41:0]  op_length,
  input  logic [11:0]  op_tidx,     // {interface, TID}
  input  logic [164:0] op_head,
  output logic [2:0]   op_done,
  output logic [2:0]   op_reject,

  // Furthest-sent mark from the walk
  input  logic         mark_write_valid,
  input  logic [3:0]   mark_write_queue,
  input  logic [11:0]  mark_write_seq,

  // Link RAM access
  output logic         link_write_valid,
  output logic [8:0]   link_write_row,
  output logic [31:0]  link_write_data,
  output logic         link_read_valid,
  output logic [8:0]   link_read_row,
  input  logic         link_read_grant,
  input  logic         link_read_done,
  input  logic [9:0]   link_read_data,

  // State seen by the engines
  output logic [QUEUE_COUNT*9-1:0]  head_index,
  output logic [QUEUE_COUNT*55-1:0] head_record,
  output logic [QUEUE_COUNT-1:0]    queue_empty,
  output logic [QUEUE_COUNT*3-1:0]  boundary_passed,   // head past the last three age boundaries, newest first
  output logic                      boundary_pending,  // time base in a new epoch, boundaries not yet moved
  output logic [QUEUE_COUNT*12-1:0] mark_seq,
  output logic [QUEUE_COUNT-1:0]    mark_valid,
  output logic [191:0] sequence_next,
  output logic [191:0] window_start,
  output logic [8:0]   free_head,
  output logic         pop_ready,
  output logic         table_busy,

  // Sizes
  output logic [255:0] tid_bytes,
  output logic [15:0]  tid_nonempty,
  output logic         size_changed,
  output logic [QUEUE_COUNT*26-1:0] queue_status,
  output logic [9:0]   free_cells
);

  // Queue numbers select per-queue state by their low bits, as the netlist does, so that a number past the last
  // queue, which no reset reaches, still selects a queue rather than nothing.
  localparam int QUEUE_BITS = $clog2(QUEUE_COUNT);

  localparam logic [1:0] OP_APPEND = 2'd0;
  localparam logic [1:0] OP_DETACH = 2'd1;
  localparam logic [1:0] OP_SPLICE = 2'd2;
  localparam logic [1:0] OP_POP = 2'd3;

  // STATE
  logic [8:0]  head_q [QUEUE_COUNT];
  logic [8:0]  tail_q [QUEUE_COUNT];
  logic [9:0]  tail_link_q [QUEUE_COUNT];   // cell link of the tail's first cell
  logic [54:0] head_record_q [QUEUE_COUNT];
  logic [9:0]  count_q [QUEUE_COUNT];
  logic [15:0] bytes_q [QUEUE_COUNT];
  logic [11:0] mark_q [QUEUE_COUNT];
  logic        mark_valid_q [QUEUE_COUNT];
  logic [11:0] sequence_q [16];
  logic [11:0] start_q [16];
  logic [8:0]  free_head_q;
  logic [9:0]  free_second_q;               // {valid, cell}
  logic [9:0]  free_count_q;
  logic [9:0]  fresh_q;                     // cells from here on were never allocated since the reset
  logic        refresh_pending_q;
  logic        refresh_wait_q;
  logic [11:0] last_sequence_q [QUEUE_COUNT];
  logic [2:0][11:0] boundary_sequence_q [QUEUE_COUNT];
  logic [2:0]  boundary_passed_q [QUEUE_COUNT];
  logic        epoch_q;

  // OP SELECTION
  logic [1:0] select;
  logic       op_any;

  always_comb begin
    op_any = |op_valid;
    select = 2'd0;
    if (op_valid[0]) begin
      select = 2'd0;
    end else if (op_valid[1]) begin
      select = 2'd1;
    end else if (op_valid[2]) begin
      select = 2'd2;
    end
  end

  logic [1:0]  kind;
  logic [3:0]  queue;
  logic [8:0]  mpdu;
  logic [9:0]  prev;
  logic [9:0]  next;
  logic [9:0]  link;
  logic [8:0]  last;
  logic [7:0]  cells;
  logic [13:0] length;
  logic [3:0]  tidx;
  logic [54:0] record;

  always_comb begin
    case (select)
      2'd1: begin
        kind = op_kind[3:2];
        queue = op_queue[7:4];
        mpdu = op_mpdu[17:9];
        prev = op_prev[19:10];
        next = op_next[19:10];
        link = op_link[19:10];
        last = op_last[17:9];
        cells = op_cells[15:8];
        length = op_length[27:14];
        tidx = op_tidx[7:4];
        record = op_head[109:55];
      end
      2'd2: begin
        kind = op_kind[5:4];
        queue = op_queue[11:8];
        mpdu = op_mpdu[26:18];
        prev = op_prev[29:20];
        next = op_next[29:20];
        link = op_link[29:20];
        last = op_last[26:18];
        cells = op_cells[23:16];
        length = op_length[41:28];
        tidx = op_tidx[11:8];
        record = op_head[164:110];
      end
      default: begin
        kind = op_kind[1:0];
        queue = op_queue[3:0];
        mpdu = op_mpdu[8:0];
        prev = op_prev[9:0];
        next = op_next[9:0];
        link = op_link[9:0];
        last = op_last[8:0];
        cells = op_cells[7:0];
        length = op_length[13:0];
        tidx = op_tidx[3:0];
        record = op_head[54:0];
      end
    endcase
  end

  // A detach that saw no successor is stale once an append has moved the tail past it. A pop is stale once the
  // free head it read has moved.
  logic stale;
  logic accept;

  assign stale = (kind == OP_DETACH && !next[9] && tail_q[queue[QUEUE_BITS-1:0]] != mpdu)
                 || (kind == OP_POP && free_head_q != mpdu);
  assign accept = op_any && !stale;

  always_comb begin
    op_done = 3'd0;
    op_reject = 3'd0;
    if (op_any) begin
      if (stale) begin
        op_reject[select] = 1'b1;
      end else begin
        op_done[select] = 1'b1;
      end
    end
  end

  logic do_append;
  logic do_detach;
  logic do_splice;
  logic do_pop;
  logic detach_head;

  assign do_append = accept && kind == OP_APPEND;
  assign do_detach = accept && kind == OP_DETACH;
  assign do_splice = accept && kind == OP_SPLICE;
  assign do_pop = accept && kind == OP_POP;
  assign detach_head = do_detach && !prev[9];

  // QUEUE STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        count_q[q] <= 10'd0;
        bytes_q[q] <= 16'd0;
        mark_valid_q[q] <= 1'b0;
      end
    end else begin
      if (do_append) begin
        count_q[queue[QUEUE_BITS-1:0]] <= count_q[queue[QUEUE_BITS-1:0]] + 10'd1;
        bytes_q[queue[QUEUE_BITS-1:0]] <= bytes_q[queue[QUEUE_BITS-1:0]] + {2'd0, length};
        tail_q[queue[QUEUE_BITS-1:0]] <= mpdu;
        tail_link_q[queue[QUEUE_BITS-1:0]] <= link;
        if (count_q[queue[QUEUE_BITS-1:0]] == 10'd0) begin
          head_q[queue[QUEUE_BITS-1:0]] <= mpdu;
          head_record_q[queue[QUEUE_BITS-1:0]] <= record;
        end
      end

      if (do_detach) begin
        count_q[queue[QUEUE_BITS-1:0]] <= count_q[queue[QUEUE_BITS-1:0]] - 10'd1;
        bytes_q[queue[QUEUE_BITS-1:0]] <= bytes_q[queue[QUEUE_BITS-1:0]] - {2'd0, length};
        if (!prev[9]) begin
          head_q[queue[QUEUE_BITS-1:0]] <= next[8:0];
          head_record_q[queue[QUEUE_BITS-1:0]] <= record;
        end
        if (!next[9]) begin
          tail_q[queue[QUEUE_BITS-1:0]] <= prev[8:0];
          tail_link_q[queue[QUEUE_BITS-1:0]] <= link;
        end
      end

      // Mark follows the walk; a head move past it clears it
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        if (detach_head && queue == q[3:0]) begin
          if (!next[9] || mark_q[q] - record[25:14] >= 12'd2048) begin
            mark_valid_q[q] <= 1'b0;
          end
        end else if (mark_write_valid && mark_write_queue == q[3:0] && count_q[q] != 10'd0) begin
          if (mark_write_seq - head_record_q[q][25:14] < 12'd2048
              && (!mark_valid_q[q]
                  || mark_write_seq - head_record_q[q][25:14] > mark_q[q] - head_record_q[q][25:14])) begin
            mark_q[q] <= mark_write_seq;
            mark_valid_q[q] <= 1'b1;
          end
        end
      end
    end
  end

  // AGE BOUNDARIES
  // An age boundary falls every 32768 ticks. Each queue keeps, for the last three, the sequence number of the last
  // MPDU that entered before it and whether the head has moved past that MPDU, so the expiry engine knows how many
  // boundaries its head has seen. An MPDU whose tail was taken before a boundary but appended after it still counts
  // as before it.
  logic              append_late;
  logic [2:0][11:0]  detach_sequence;
  logic [2:0]        detach_passed;

  assign boundary_pending = now[15] != epoch_q;
  assign append_late = record[41] != now[15];
  assign detach_sequence = boundary_pending
                           ? {boundary_sequence_q[queue[QUEUE_BITS-1:0]][1:0], last_sequence_q[queue[QUEUE_BITS-1:0]]}
                           : boundary_sequence_q[queue[QUEUE_BITS-1:0]];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      detach_passed[b] = !next[9] || detach_sequence[b] - record[25:14] >= 12'd2048;
    end
  end

  logic [2:0][11:0] boundary_sequence_next [QUEUE_COUNT];
  logic [2:0]       boundary_passed_next [QUEUE_COUNT];

  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      boundary_sequence_next[q] = boundary_sequence_q[q];
      boundary_passed_next[q] = boundary_passed_q[q];
      if (boundary_pending) begin
        boundary_sequence_next[q] = {boundary_sequence_q[q][1:0], last_sequence_q[q]};
        boundary_passed_next[q] = {boundary_passed_q[q][1:0], count_q[q] == 10'd0};
      end

      if (queue[QUEUE_BITS-1:0] == QUEUE_BITS'(q)) begin
        if (do_append && append_late) begin
          boundary_sequence_next[q][0] = record[25:14];
          boundary_passed_next[q][0] = 1'b0;
        end
        if (detach_head) begin
          boundary_passed_next[q] = boundary_passed_next[q] | detach_passed;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_q <= 1'b0;
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        boundary_passed_q[q] <= 3'b111;
      end
    end else begin
      epoch_q <= now[15];
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        boundary_passed_q[q] <= boundary_passed_next[q];
      end
    end
  end

  // Sequence numbers are only read while their boundary is not passed
  always_ff @(posedge clk) begin
    if (do_append) begin
      last_sequence_q[queue[QUEUE_BITS-1:0]] <= record[25:14];
    end
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      boundary_sequence_q[q] <= boundary_sequence_next[q];
    end
  end

  // SEQUENCE COUNTERS AND WINDOW STARTS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < 16; t++) begin
        sequence_q[t] <= 12'd0;
        start_q[t] <= 12'd0;
      end
    end else begin
      if (do_append) begin
        sequence_q[tidx] <= sequence_q[tidx] + 12'd1;
      end
      if (detach_head) begin
        start_q[tidx] <= next[9] ? record[25:14] : sequence_q[tidx];
      end
    end
  end

  // FREE LIST
  // The list ends in the cells never allocated since the reset, which follow each other in index order. Their
  // link rows are never read, so the link RAMs need no clearing.
  logic [9:0] fresh_after_pop;
  logic       second_fresh;

  assign fresh_after_pop = fresh_q + {9'd0, free_head_q == fresh_q[8:0] && !fresh_q[9]};
  assign second_fresh = free_second_q[8:0] == fresh_after_pop[8:0] && !fresh_after_pop[9];

  always_ff @(posedge clk) begin
    if (rst) begin
      free_head_q <= 9'd0;
      free_second_q <= {1'b1, 9'd1};
      free_count_q <= 10'd512;
      fresh_q <= 10'd0;
      refresh_pending_q <= 1'b0;
      refresh_wait_q <= 1'b0;
    end else begin
      if (do_splice) begin
        free_head_q <= mpdu;
        free_second_q <= cells == 8'd1 ? {free_count_q != 10'd0, free_head_q} : link;
        free_count_q <= free_count_q + {2'd0, cells};
        refresh_pending_q <= 1'b0;
        refresh_wait_q <= 1'b0;
      end else if (do_pop) begin
        free_head_q <= free_second_q[8:0];
        free_count_q <= free_count_q - 10'd1;
        fresh_q <= fresh_after_pop;
        refresh_wait_q <= 1'b0;
        if (second_fresh && free_count_q > 10'd2) begin
          free_second_q <= {1'b1, free_second_q[8:0] + 9'd1};
          refresh_pending_q <= 1'b0;
        end else begin
          free_second_q <= 10'd0;
          refresh_pending_q <= free_count_q > 10'd2;
        end
      end else begin
        if (link_read_valid && link_read_grant) begin
          refresh_pending_q <= 1'b0;
          refresh_wait_q <= 1'b1;
        end
        if (refresh_wait_q && link_read_done) begin
          refresh_wait_q <= 1'b0;
          free_second_q <= link_read_data[9:0];
        end
      end
    end
  end

  assign link_read_valid = refresh_pending_q;
  assign link_read_row = free_head_q;
  assign free_head = free_head_q;
  assign pop_ready = free_second_q[9] || free_count_q == 10'd1;
  assign free_cells = free_count_q;

  // LINK WRITE, registered
  always_ff @(posedge clk) begin
    if (rst) begin
      link_write_valid <= 1'b0;
    end else begin
      link_write_valid <= (do_append && count_q[queue[QUEUE_BITS-1:0]] != 10'd0) || (do_detach && prev[9]) || do_splice;
    end
  end

  always_ff @(posedge clk) begin
    if (do_append) begin
      link_write_row <= tail_q[queue[QUEUE_BITS-1:0]];
      link_write_data <= {12'd0, 1'b1, mpdu, tail_link_q[queue[QUEUE_BITS-1:0]]};
    end else if (do_detach) begin
      link_write_row <= prev[8:0];
      link_write_data <= {12'd0, next, link};
    end else begin
      link_write_row <= last;
      link_write_data <= {22'd0, free_count_q != 10'd0, free_head_q};
    end
  end

  // SIZES
  logic [15:0] tid_bytes_q [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      size_changed <= 1'b0;
    end else begin
      size_changed <= do_append || do_detach;
    end
  end

  generate
    if (QUEUE_COUNT == 16) begin : g_tid_from_queue
      always_comb begin
        for (int t = 0; t < 16; t++) begin
          tid_bytes_q[t] = bytes_q[t];
        end
      end
    end else begin : g_tid_counters
      always_ff @(posedge clk) begin
        if (rst) begin
          for (int t = 0; t < 16; t++) begin
            tid_bytes_q[t] <= 16'd0;
          end
        end else if (do_append) begin
          tid_bytes_q[tidx] <= tid_bytes_q[tidx] + {2'd0, length};
        end else if (do_detach) begin
          tid_bytes_q[tidx] <= tid_bytes_q[tidx] - {2'd0, length};
        end
      end
    end
  endgenerate

  // OUTPUTS
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      tid_bytes[16*t +: 16] = tid_bytes_q[t];
      tid_nonempty[t] = |tid_bytes_q[t];
      sequence_next[12*t +: 12] = sequence_q[t];
      window_start[12*t +: 12] = start_q[t];
    end
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      head_index[9*q +: 9] = head_q[q];
      head_record[55*q +: 55] = head_record_q[q];
      queue_empty[q] = count_q[q] == 10'd0;
      boundary_passed[3*q +: 3] = boundary_passed_q[q];
      mark_seq[12*q +: 12] = mark_q[q];
      mark_valid[q] = mark_valid_q[q];
      queue_status[26*q +: 26] = {count_q[q], bytes_q[q]};
    end
  end

  assign table_busy = refresh_pending_q || refresh_wait_q || size_changed || link_write_valid;

endmodule
