// Queue region: enqueue, queue table, response walk, scoreboard, release, expiry and their RAMs.
module queue_region #(
  parameter int QUEUE_COUNT = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic [3:0] region_on,

  // Ingress reader
  input  logic        ing_head_valid,
  output logic        ing_head_ready,
  input  logic [13:0] ing_head_length,
  input  logic [2:0]  ing_head_tid,
  input  logic        ing_head_iface,
  input  logic        ing_beat_valid,
  output logic        ing_beat_ready,
  input  logic [63:0] ing_beat_data,
  input  logic        ing_tail_valid,
  output logic        ing_tail_ready,
  input  logic        ing_tail_bad,

  // Payload writes
  output logic         pay_wr_valid,
  input  logic         pay_wr_ready,
  output logic [8:0]   pay_wr_cell,
  output logic [1:0]   pay_wr_row,
  output logic [127:0] pay_wr_data,

  // Response start
  input  logic       resp_start,
  input  logic       walk_iface,
  input  logic [2:0] walk_tid,
  input  logic       walk_any,
  output logic [15:0] tid_nonempty,
  output logic [15:0] tid_entering,

  // Walk to the assembler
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

  // Sizes and events
  output logic [255:0] tid_bytes,
  output logic         size_changed,
  output logic [QUEUE_COUNT*26-1:0] queue_status,
  output logic [9:0]   free_cells,
  output logic         ev_drop_unmapped,
  output logic         ev_drop_expired,
  output logic         ev_drop_retry,

  // Block-ack
  input  logic        ba_beat_valid,
  output logic        ba_beat_ready,
  input  logic [63:0] ba_beat_data,
  input  logic        ba_beat_last,
  output logic        ev_ba_malformed,

  // Time base
  input  logic        tick,
  input  logic [15:0] now,

  // Configuration
  input  logic [63:0]  cfg_lifetime,
  input  logic [3:0]   cfg_retry_limit,
  input  logic [175:0] cfg_agreement,
  input  logic [79:0]  cfg_tid_map,

  output logic queue_busy
);

  // TID MAP, fixed one to one with a full set of queues
  logic [79:0] tid_map;

  generate
    if (QUEUE_COUNT == 16) begin : g_identity_map
      always_comb begin
        for (int t = 0; t < 16; t++) begin
          tid_map[5*t +: 5] = {1'b1, t[3:0]};
        end
      end
    end else begin : g_register_map
      assign tid_map = cfg_tid_map;
    end
  endgenerate

  // QUEUE MEMORY
  logic         init_busy;
  logic         table_link_write_valid;
  logic [8:0]   table_link_write_row;
  logic [31:0]  table_link_write_data;
  logic [4:0]   link_valid;
  logic [4:0]   link_write;
  logic [44:0]  link_row;
  logic [159:0] link_wdata;
  logic [4:0]   link_grant;
  logic [4:0]   link_done;
  logic [159:0] link_rdata;
  logic [3:0]   desc_valid;
  logic [3:0]   desc_write;
  logic [35:0]  desc_row;
  logic [255:0] desc_wdata;
  logic [3:0]   desc_grant;
  logic [3:0]   desc_done;
  logic [255:0] desc_rdata;
  logic         window_lock;
  logic [2:0]   window_valid;
  logic [2:0]   window_write;
  logic [17:0]  window_row;
  logic [255:0] window_wdata;
  logic [2:0]   window_grant;
  logic [2:0]   window_done;
  logic [255:0] window_rdata;
  logic [1:0]   link_ram_enable;
  logic [1:0]   link_ram_write;
  logic [15:0]  link_ram_address;
  logic [63:0]  link_ram_wdata;
  logic [63:0]  link_ram_rdata;
  logic [1:0]   desc_ram_enable;
  logic [1:0]   desc_ram_write;
  logic [15:0]  desc_ram_address;
  logic [127:0] desc_ram_wdata;
  logic [127:0] desc_ram_rdata;
  logic         window_ram_enable;
  logic         window_ram_write;
  logic [5:0]   window_ram_address;
  logic [255:0] window_ram_wdata;
  logic [255:0] window_ram_rdata;

  queue_memory u_queue_memory (
    .clk(clk),
    .rst(rst),
    .init_busy(init_busy),
    .table_link_write_valid(table_link_write_valid),
    .table_link_write_row(table_link_write_row),
    .table_link_write_data(table_link_write_data),
    .link_valid(link_valid),
    .link_write(link_write),
    .link_row(link_row),
    .link_wdata(link_wdata),
    .link_grant(link_grant),
    .link_done(link_done),
    .link_rdata(link_rdata),
    .desc_valid(desc_valid),
    .desc_write(desc_write),
    .desc_row(desc_row),
    .desc_wdata(desc_wdata),
    .desc_grant(desc_grant),
    .desc_done(desc_done),
    .desc_rdata(desc_rdata),
    .window_lock(window_lock),
    .window_valid(window_valid),
    .window_write(window_write),
    .window_row(window_row),
    .window_wdata(window_wdata),
    .window_grant(window_grant),
    .window_done(window_done),
    .window_rdata(window_rdata),
    .link_ram_enable(link_ram_enable),
    .link_ram_write(link_ram_write),
    .link_ram_address(link_ram_address),
    .link_ram_wdata(link_ram_wdata),
    .link_ram_rdata(link_ram_rdata),
    .desc_ram_enable(desc_ram_enable),
    .desc_ram_write(desc_ram_write),
    .desc_ram_address(desc_ram_address),
    .desc_ram_wdata(desc_ram_wdata),
    .desc_ram_rdata(desc_ram_rdata),
    .window_ram_enable(window_ram_enable),
    .window_ram_write(window_ram_write),
    .window_ram_address(window_ram_address),
    .window_ram_wdata(window_ram_wdata),
    .window_ram_rdata(window_ram_rdata)
  );

  // RAMS
  sram_256x64 u_desc_ram_0 (
    .clk(clk),
    .enable(desc_ram_enable[0]),
    .write(desc_ram_write[0]),
    .address(desc_ram_address[7:0]),
    .write_data(desc_ram_wdata[63:0]),
    .read_data(desc_ram_rdata[63:0])
  );

  sram_256x64 u_desc_ram_1 (
    .clk(clk),
    .enable(desc_ram_enable[1]),
    .write(desc_ram_write[1]),
    .address(desc_ram_address[15:8]),
    .write_data(desc_ram_wdata[127:64]),
    .read_data(desc_ram_rdata[127:64])
  );

  sram_256x32 u_link_ram_0 (
    .clk(clk),
    .enable(link_ram_enable[0]),
    .write(link_ram_write[0]),
    .address(link_ram_address[7:0]),
    .write_data(link_ram_wdata[31:0]),
    .read_data(link_ram_rdata[31:0])
  );

  sram_256x32 u_link_ram_1 (
    .clk(clk),
    .enable(link_ram_enable[1]),
    .write(link_ram_write[1]),
    .address(link_ram_address[15:8]),
    .write_data(link_ram_wdata[63:32]),
    .read_data(link_ram_rdata[63:32])
  );

  sram_64x256 u_window_ram (
    .clk(clk),
    .enable(window_ram_enable),
    .write(window_ram_write),
    .address(window_ram_address),
    .write_data(window_ram_wdata),
    .read_data(window_ram_rdata)
  );

  // QUEUE TABLE
  logic [2:0]   op_valid;
  logic [5:0]   op_kind;
  logic [11:0]  op_queue;
  logic [26:0]  op_mpdu;
  logic [29:0]  op_prev;
  logic [29:0]  op_next;
  logic [29:0]  op_link;
  logic [26:0]  op_last;
  logic [23:0]  op_cells;
  logic [41:0]  op_length;
  logic [11:0]  op_tidx;
  logic [164:0] op_head;
  logic [2:0]   op_done;
  logic [2:0]   op_reject;
  logic         mark_write_valid;
  logic [3:0]   mark_write_queue;
  logic [11:0]  mark_write_seq;
  logic [QUEUE_COUNT*9-1:0]  head_index;
  logic [QUEUE_COUNT*55-1:0] head_record;
  logic [QUEUE_COUNT-1:0]    queue_empty;
  logic [QUEUE_COUNT*3-1:0]  boundary_passed;
  logic                      boundary_pending;
  logic [QUEUE_COUNT*12-1:0] mark_seq;
  logic [QUEUE_COUNT-1:0]    mark_valid;
  logic [191:0] sequence_next;
  logic [191:0] window_start;
  logic [15:0]  window_stale;
  logic [8:0]   free_head;
  logic         pop_ready;
  logic         table_busy;

  queue_table #(
    .QUEUE_COUNT(QUEUE_COUNT)
  ) u_queue_table (
    .clk(clk),
    .rst(rst),
    .now(now),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_queue(op_queue),
    .op_mpdu(op_mpdu),
    .op_prev(op_prev),
    .op_next(op_next),
    .op_link(op_link),
    .op_last(op_last),
    .op_cells(op_cells),
    .op_length(op_length),
    .op_tidx(op_tidx),
    .op_head(op_head),
    .op_done(op_done),
    .op_reject(op_reject),
    .mark_write_valid(mark_write_valid),
    .mark_write_queue(mark_write_queue),
    .mark_write_seq(mark_write_seq),
    .link_write_valid(table_link_write_valid),
    .link_write_row(table_link_write_row),
    .link_write_data(table_link_write_data),
    .link_read_valid(link_valid[1]),
    .link_read_row(link_row[17:9]),
    .link_read_grant(link_grant[1]),
    .link_read_done(link_done[1]),
    .link_read_data(link_rdata[41:32]),
    .head_index(head_index),
    .head_record(head_record),
    .queue_empty(queue_empty),
    .boundary_passed(boundary_passed),
    .boundary_pending(boundary_pending),
    .mark_seq(mark_seq),
    .mark_valid(mark_valid),
    .sequence_next(sequence_next),
    .window_start(window_start),
    .free_head(free_head),
    .pop_ready(pop_ready),
    .table_busy(table_busy),
    .tid_bytes(tid_bytes),
    .tid_nonempty(tid_nonempty),
    .size_changed(size_changed),
    .queue_status(queue_status),
    .free_cells(free_cells)
  );

  assign link_write[1] = 1'b0;
  assign link_wdata[63:32] = 32'd0;

  // ENQUEUE
  logic enqueue_busy;

  enqueue_engine u_enqueue_engine (
    .clk(clk),
    .rst(rst),
    .payload_on(region_on[0]),
    .ing_head_valid(ing_head_valid),
    .ing_head_ready(ing_head_ready),
    .ing_head_length(ing_head_length),
    .ing_head_tid(ing_head_tid),
    .ing_head_iface(ing_head_iface),
    .ing_beat_valid(ing_beat_valid),
    .ing_beat_ready(ing_beat_ready),
    .ing_beat_data(ing_beat_data),
    .ing_tail_valid(ing_tail_valid),
    .ing_tail_ready(ing_tail_ready),
    .ing_tail_bad(ing_tail_bad),
    .pay_wr_valid(pay_wr_valid),
    .pay_wr_ready(pay_wr_ready),
    .pay_wr_cell(pay_wr_cell),
    .pay_wr_row(pay_wr_row),
    .pay_wr_data(pay_wr_data),
    .cfg_tid_map(tid_map),
    .now(now),
    .sequence_next(sequence_next),
    .free_head(free_head),
    .pop_ready(pop_ready),
    .free_cells(free_cells),
    .op_valid(op_valid[0]),
    .op_kind(op_kind[1:0]),
    .op_queue(op_queue[3:0]),
    .op_mpdu(op_mpdu[8:0]),
    .op_link(op_link[9:0]),
    .op_last(op_last[8:0]),
    .op_cells(op_cells[7:0]),
    .op_length(op_length[13:0]),
    .op_tidx(op_tidx[3:0]),
    .op_head(op_head[54:0]),
    .op_done(op_done[0]),
    .link_valid(link_valid[4]),
    .link_row(link_row[44:36]),
    .link_wdata(link_wdata[159:128]),
    .link_grant(link_grant[4]),
    .desc_valid(desc_valid[3]),
    .desc_row(desc_row[35:27]),
    .desc_wdata(desc_wdata[255:192]),
    .desc_grant(desc_grant[3]),
    .ev_drop_unmapped(ev_drop_unmapped),
    .tid_entering(tid_entering),
    .busy(enqueue_busy)
  );

  assign op_prev[9:0] = 10'd0;
  assign op_next[9:0] = 10'd0;
  assign link_write[4] = 1'b1;
  assign desc_write[3] = 1'b1;

  // OWNERSHIP
  logic       walk_claim_valid;
  logic [3:0] walk_claim_queue;
  logic       walk_hold_valid;
  logic [3:0] walk_hold_queue;
  logic       release_active;
  logic       release_paused;
  logic [3:0] release_queue;
  logic       release_take_valid;
  logic [3:0] release_take_queue;
  logic       expiry_active;
  logic [3:0] expiry_queue;
  logic       commit_active;
  logic [3:0] commit_queue;
  logic [QUEUE_COUNT-1:0] release_pending;
  logic [QUEUE_COUNT-1:0] ack_check;

  // A queue's walk must look at window bits while acknowledgements wait for its release
  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      ack_check[q] = release_pending[q]
                     || (release_active && release_queue == q[3:0])
                     || (commit_active && commit_queue == q[3:0]);
    end
  end

  // RESPONSE WALK
  logic walker_busy;

  list_walker #(
    .QUEUE_COUNT(QUEUE_COUNT)
  ) u_list_walker (
    .clk(clk),
    .rst(rst),
    .assembler_on(region_on[1]),
    .resp_start(resp_start),
    .walk_iface(walk_iface),
    .walk_tid(walk_tid),
    .walk_any(walk_any),
    .tid_map(tid_map),
    .cfg_agreement(cfg_agreement),
    .head_index(head_index),
    .head_record(head_record),
    .queue_empty(queue_empty),
    .mark_seq(mark_seq),
    .mark_valid(mark_valid),
    .ack_check(ack_check),
    .release_active(release_active),
    .release_paused(release_paused),
    .release_queue(release_queue),
    .expiry_active(expiry_active),
    .expiry_queue(expiry_queue),
    .claim_valid(walk_claim_valid),
    .claim_queue(walk_claim_queue),
    .hold_valid(walk_hold_valid),
    .hold_queue(walk_hold_queue),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_end(cand_end),
    .cand_mpdu(cand_mpdu),
    .cand_length(cand_length),
    .cand_seq(cand_seq),
    .cand_retry(cand_retry),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_index(cell_index),
    .sent_valid(sent_valid),
    .sent_seq(sent_seq),
    .walk_stop(walk_stop),
    .mark_write_valid(mark_write_valid),
    .mark_write_queue(mark_write_queue),
    .mark_write_seq(mark_write_seq),
    .link_valid(link_valid[0]),
    .link_row(link_row[8:0]),
    .link_grant(link_grant[0]),
    .link_rdata(link_rdata[19:0]),
    .desc_valid(desc_valid[0]),
    .desc_row(desc_row[8:0]),
    .desc_grant(desc_grant[0]),
    .desc_rdata(desc_rdata[25:0]),
    .window_valid(window_valid[1]),
    .window_row(window_row[11:6]),
    .window_grant(window_grant[1]),
    .window_rdata(window_rdata),
    .window_access(window_ram_enable),
    .window_access_write(window_ram_write),
    .window_access_row(window_ram_address),
    .window_stale(window_stale),
    .busy(walker_busy)
  );

  assign link_write[0] = 1'b0;
  assign link_wdata[31:0] = 32'd0;
  assign desc_write[0] = 1'b0;
  assign desc_wdata[63:0] = 64'd0;
  assign window_write[1] = 1'b0;

  // SCOREBOARD
  logic       scoreboard_busy;
  logic       request_valid;
  logic [3:0] request_queue;
  logic [11:0] request_limit;
  logic       request_room;

  scoreboard #(
    .QUEUE_COUNT(QUEUE_COUNT)
  ) u_scoreboard (
    .clk(clk),
    .rst(rst),
    .init_busy(init_busy),
    .ba_beat_valid(ba_beat_valid),
    .ba_beat_ready(ba_beat_ready),
    .ba_beat_data(ba_beat_data),
    .ba_beat_last(ba_beat_last),
    .tid_map(tid_map),
    .head_record(head_record),
    .queue_empty(queue_empty),
    .mark_seq(mark_seq),
    .mark_valid(mark_valid),
    .window_start(window_start),
    .window_stale(window_stale),
    .window_lock(window_lock),
    .window_valid(window_valid[0]),
    .window_write(window_write[0]),
    .window_row(window_row[5:0]),
    .window_wdata(window_wdata),
    .window_grant(window_grant[0]),
    .window_done(window_done[0]),
    .window_rdata(window_rdata),
    .request_valid(request_valid),
    .request_queue(request_queue),
    .request_limit(request_limit),
    .request_room(request_room),
    .commit_active(commit_active),
    .commit_queue(commit_queue),
    .ev_ba_malformed(ev_ba_malformed),
    .busy(scoreboard_busy)
  );

  // RELEASE
  logic release_busy;

  release_engine #(
    .QUEUE_COUNT(QUEUE_COUNT)
  ) u_release_engine (
    .clk(clk),
    .rst(rst),
    .init_busy(init_busy),
    .request_valid(request_valid),
    .request_queue(request_queue),
    .request_limit(request_limit),
    .request_pending(release_pending),
    .request_room(request_room),
    .cfg_retry_limit(cfg_retry_limit),
    .head_index(head_index),
    .head_record(head_record),
    .queue_empty(queue_empty),
    .mark_valid(mark_valid),
    .walk_hold_valid(walk_hold_valid),
    .walk_hold_queue(walk_hold_queue),
    .walk_claim_valid(walk_claim_valid),
    .walk_claim_queue(walk_claim_queue),
    .expiry_active(expiry_active),
    .expiry_queue(expiry_queue),
    .active(release_active),
    .paused(release_paused),
    .queue(release_queue),
    .take_valid(release_take_valid),
    .take_queue(release_take_queue),
    .link_valid(link_valid[2]),
    .link_row(link_row[26:18]),
    .link_grant(link_grant[2]),
    .link_done(link_done[2]),
    .link_rdata(link_rdata[83:64]),
    .desc_valid(desc_valid[1]),
    .desc_write(desc_write[1]),
    .desc_row(desc_row[17:9]),
    .desc_wdata(desc_wdata[127:64]),
    .desc_grant(desc_grant[1]),
    .desc_done(desc_done[1]),
    .desc_rdata(desc_rdata[127:64]),
    .window_valid(window_valid[2]),
    .window_row(window_row[17:12]),
    .window_grant(window_grant[2]),
    .window_done(window_done[2]),
    .window_rdata(window_rdata),
    .window_stale(window_stale),
    .op_valid(op_valid[1]),
    .op_kind(op_kind[3:2]),
    .op_queue(op_queue[7:4]),
    .op_mpdu(op_mpdu[17:9]),
    .op_prev(op_prev[19:10]),
    .op_next(op_next[19:10]),
    .op_link(op_link[19:10]),
    .op_last(op_last[17:9]),
    .op_cells(op_cells[15:8]),
    .op_length(op_length[27:14]),
    .op_tidx(op_tidx[7:4]),
    .op_head(op_head[109:55]),
    .op_done(op_done[1]),
    .op_reject(op_reject[1]),
    .ev_drop_retry(ev_drop_retry),
    .busy(release_busy)
  );

  assign link_write[2] = 1'b0;
  assign link_wdata[95:64] = 32'd0;
  assign window_write[2] = 1'b0;

  // EXPIRY
  logic expiry_busy;

  expiry_engine #(
    .QUEUE_COUNT(QUEUE_COUNT)
  ) u_expiry_engine (
    .clk(clk),
    .rst(rst),
    .init_busy(init_busy),
    .now(now),
    .cfg_lifetime(cfg_lifetime),
    .head_index(head_index),
    .head_record(head_record),
    .queue_empty(queue_empty),
    .boundary_passed(boundary_passed),
    .boundary_pending(boundary_pending),
    .walk_hold_valid(walk_hold_valid),
    .walk_hold_queue(walk_hold_queue),
    .walk_claim_valid(walk_claim_valid),
    .walk_claim_queue(walk_claim_queue),
    .release_active(release_active),
    .release_queue(release_queue),
    .release_take_valid(release_take_valid),
    .release_take_queue(release_take_queue),
    .active(expiry_active),
    .queue(expiry_queue),
    .link_valid(link_valid[3]),
    .link_row(link_row[35:27]),
    .link_grant(link_grant[3]),
    .link_done(link_done[3]),
    .link_rdata(link_rdata[115:96]),
    .desc_valid(desc_valid[2]),
    .desc_row(desc_row[26:18]),
    .desc_grant(desc_grant[2]),
    .desc_done(desc_done[2]),
    .desc_rdata(desc_rdata[186:128]),
    .op_valid(op_valid[2]),
    .op_kind(op_kind[5:4]),
    .op_queue(op_queue[11:8]),
    .op_mpdu(op_mpdu[26:18]),
    .op_prev(op_prev[29:20]),
    .op_next(op_next[29:20]),
    .op_link(op_link[29:20]),
    .op_last(op_last[26:18]),
    .op_cells(op_cells[23:16]),
    .op_length(op_length[41:28]),
    .op_tidx(op_tidx[11:8]),
    .op_head(op_head[164:110]),
    .op_done(op_done[2]),
    .op_reject(op_reject[2]),
    .ev_drop_expired(ev_drop_expired),
    .busy(expiry_busy)
  );

  assign link_write[3] = 1'b0;
  assign link_wdata[127:96] = 32'd0;
  assign desc_write[2] = 1'b0;
  assign desc_wdata[191:128] = 64'd0;

  // BUSY
  assign queue_busy = init_busy || enqueue_busy || walker_busy || scoreboard_busy || release_busy
                      || expiry_busy || table_busy;

endmodule
