// Uplink queue manager and buffer-status reporter: clock and reset structure, ports and unit connections.
module knutsford_qm #(
  parameter int QUEUE_COUNT = 8
) (
  // CLOCKS AND RESETS
  input  logic clk_core,
  input  logic clk_host,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_host_n,
  input  logic rst_reg_n,

  // HOST STREAM
  input  logic host_tvalid,
  output logic host_tready,
  input  logic [63:0] host_tdata,
  input  logic [7:0] host_tkeep,
  input  logic host_tlast,
  input  logic [17:0] host_tuser,

  // TRIGGER
  input  logic trig_valid,
  output logic trig_ready,
  input  logic [63:0] trig_data,

  // BLOCK-ACK
  input  logic ba_valid,
  output logic ba_ready,
  input  logic [63:0] ba_data,
  input  logic ba_last,

  // A-MPDU EGRESS
  output logic amp_valid,
  output logic [63:0] amp_data,
  output logic [7:0] amp_keep,
  output logic amp_last,
  output logic [1:0] amp_user,

  // REPORTS
  output logic rpt_valid,
  input  logic rpt_ready,
  output logic [31:0] rpt_data,

  // REGISTER PORT
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // SCAN
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCK ROOTS
  logic clk_core_root;
  logic clk_host_root;
  logic clk_reg_root;

  clock_mux u_clk_core_mux (
    .clk_functional(clk_core),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_core_root)
  );

  clock_mux u_clk_host_mux (
    .clk_functional(clk_host),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_host_root)
  );

  clock_mux u_clk_reg_mux (
    .clk_functional(clk_reg),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_reg_root)
  );

  // RESETS
  logic rst_core;
  logic rst_host;
  logic rst_reg;
  logic rst_regions;

  reset_sync u_rst_core_sync (
    .clk(clk_core_root),
    .reset_n(rst_core_n),
    .rst(rst_core)
  );

  reset_sync u_rst_host_sync (
    .clk(clk_host_root),
    .reset_n(rst_host_n),
    .rst(rst_host)
  );

  reset_sync u_rst_reg_sync (
    .clk(clk_reg_root),
    .reset_n(rst_reg_n),
    .rst(rst_reg)
  );

  // Core and register resets seen in clk_host, so that the host side can tell power-up from a host reset
  logic rst_core_at_host;
  logic rst_reg_at_host;
  logic rst_all_at_host;

  reset_sync u_rst_core_host_sync (
    .clk(clk_host_root),
    .reset_n(rst_core_n),
    .rst(rst_core_at_host)
  );

  reset_sync u_rst_reg_host_sync (
    .clk(clk_host_root),
    .reset_n(rst_reg_n),
    .rst(rst_reg_at_host)
  );

  assign rst_all_at_host = rst_host && rst_core_at_host && rst_reg_at_host;

  // UNIT SIGNALS
  logic clk_payload;
  logic clk_assembler;
  logic clk_queue;
  logic clk_reporter;
  logic [3:0] region_on;

  logic data_write;
  logic [63:0] data_write_data;
  logic [6:0] data_level;
  logic data_open;
  logic data_stopping;
  logic data_valid;
  logic [63:0] data_data;
  logic data_pop;
  logic data_cut;
  logic descriptor_write;
  logic [45:0] descriptor_write_data;
  logic [5:0] descriptor_level;
  logic descriptor_open;
  logic descriptor_stopping;
  logic descriptor_valid;
  logic [45:0] descriptor_data;
  logic descriptor_pop;
  logic descriptor_cut;
  logic ingress_idle;

  logic ing_head_valid;
  logic ing_head_ready;
  logic [13:0] ing_head_length;
  logic [2:0] ing_head_tid;
  logic ing_head_iface;
  logic ing_beat_valid;
  logic ing_beat_ready;
  logic [63:0] ing_beat_data;
  logic ing_tail_valid;
  logic ing_tail_ready;
  logic ing_tail_bad;
  logic ing_pending;

  logic pay_wr_valid;
  logic pay_wr_ready;
  logic [8:0] pay_wr_cell;
  logic [1:0] pay_wr_row;
  logic [127:0] pay_wr_data;
  logic pay_rd_valid;
  logic [8:0] pay_rd_cell;
  logic [1:0] pay_rd_row;
  logic [127:0] pay_rd_data;
  logic pay_rd_data_valid;

  logic [63:0] trig_word;
  logic trig_taken;
  logic resp_start;
  logic walk_iface;
  logic [2:0] walk_tid;
  logic walk_any;
  logic resp_busy;
  logic resp_done;
  logic [15:0] tid_nonempty;
  logic [15:0] tid_entering;

  logic cand_valid;
  logic cand_ready;
  logic cand_end;
  logic [13:0] cand_length;
  logic [11:0] cand_seq;
  logic cand_retry;
  logic cell_valid;
  logic cell_ready;
  logic [8:0] cell_index;
  logic sent_valid;
  logic [11:0] sent_seq;
  logic walk_stop;

  logic [255:0] tid_bytes;
  logic size_changed;
  logic [QUEUE_COUNT*26-1:0] queue_status;
  logic [9:0] free_cells;

  logic ba_beat_valid;
  logic ba_beat_ready;
  logic [63:0] ba_beat_data;
  logic ba_beat_last;

  logic tick;
  logic [15:0] now;

  logic ev_drop_malformed;
  logic ev_drop_unmapped;
  logic ev_drop_expired;
  logic ev_drop_retry;
  logic ev_ba_malformed;

  logic [3:0] cfg_hold;
  logic [63:0] cfg_lifetime;
  logic [3:0] cfg_retry_limit;
  logic [175:0] cfg_agreement;
  logic [79:0] cfg_tid_map;
  logic rate_req;
  logic rate_write;
  logic [6:0] rate_row;
  logic [63:0] rate_wdata;
  logic rate_ack;
  logic [63:0] rate_rdata;

  logic queue_busy;
  logic payload_busy;
  logic assembler_busy;
  logic reporter_busy;

  logic core_req;
  logic core_write;
  logic [13:0] core_addr;
  logic [31:0] core_wdata;
  logic core_ack;
  logic [31:0] core_rdata;
  logic bus_valid;
  logic bus_write;
  logic [13:0] bus_addr;
  logic [31:0] bus_wdata;
  logic bus_done;
  logic [31:0] bus_rdata;
  logic reg_access;
  logic table_access;

  // REGION CLOCKS
  region_control u_region_control (
    .clk(clk_core_root),
    .scan_en(scan_en),
    .rst(rst_core),
    .ing_pending(ing_pending),
    .ba_pending(ba_beat_valid),
    .trig_taken(trig_taken),
    .resp_start(resp_start),
    .tick(tick),
    .reg_access(reg_access),
    .size_changed(size_changed),
    .rate_req(rate_req),
    .payload_busy(payload_busy),
    .assembler_busy(assembler_busy),
    .queue_busy(queue_busy),
    .reporter_busy(reporter_busy),
    .cfg_hold(cfg_hold),
    .clk_payload(clk_payload),
    .clk_assembler(clk_assembler),
    .clk_queue(clk_queue),
    .clk_reporter(clk_reporter),
    .region_on(region_on),
    .rst_regions(rst_regions)
  );

  time_base u_time_base (
    .clk(clk_core_root),
    .rst(rst_core),
    .tick(tick),
    .now(now)
  );

  // HOST STREAM AND TWO-CLOCK BUFFERS
  host_ingress u_host_ingress (
    .clk(clk_host_root),
    .rst(rst_host),
    .rst_all(rst_all_at_host),
    .host_tvalid(host_tvalid),
    .host_tready(host_tready),
    .host_tdata(host_tdata),
    .host_tkeep(host_tkeep),
    .host_tlast(host_tlast),
    .host_tuser(host_tuser),
    .data_write(data_write),
    .data_write_data(data_write_data),
    .data_level(data_level),
    .data_open(data_open),
    .data_stopping(data_stopping),
    .descriptor_write(descriptor_write),
    .descriptor_write_data(descriptor_write_data),
    .descriptor_level(descriptor_level),
    .descriptor_open(descriptor_open),
    .descriptor_stopping(descriptor_stopping)
  );

  // The read sides count as in reset until the gated regions behind them are out of reset
  async_fifo #(
    .WIDTH(64),
    .ADDRESS_BITS(6),
    .READ_GATE(1'b1)
  ) u_data_fifo (
    .write_clk(clk_host_root),
    .write_rst(rst_host),
    .write_enable(data_write),
    .write_data(data_write_data),
    .write_level(data_level),
    .write_open(data_open),
    .write_stopping(data_stopping),
    .read_clk(clk_core_root),
    .read_rst(rst_core || rst_regions),
    .scan_en(scan_en),
    .read_consumer_idle(ingress_idle),
    .read_pop(data_pop),
    .read_valid(data_valid),
    .read_data(data_data),
    .read_cut(data_cut)
  );

  async_fifo #(
    .WIDTH(46),
    .ADDRESS_BITS(5)
  ) u_desc_fifo (
    .write_clk(clk_host_root),
    .write_rst(rst_host),
    .write_enable(descriptor_write),
    .write_data(descriptor_write_data),
    .write_level(descriptor_level),
    .write_open(descriptor_open),
    .write_stopping(descriptor_stopping),
    .read_clk(clk_core_root),
    .read_rst(rst_core || rst_regions),
    .scan_en(scan_en),
    .read_consumer_idle(ingress_idle),
    .read_pop(descriptor_pop),
    .read_valid(descriptor_valid),
    .read_data(descriptor_data),
    .read_cut(descriptor_cut)
  );

  ingress_reader u_ingress_reader (
    .clk(clk_core_root),
    .rst(rst_core),
    .regions_rst(rst_regions),
    .queue_on(region_on[2]),
    .descriptor_valid(descriptor_valid),
    .descriptor_data(descriptor_data),
    .descriptor_cut(descriptor_cut),
    .descriptor_pop(descriptor_pop),
    .data_valid(data_valid),
    .data_data(data_data),
    .data_cut(data_cut),
    .data_pop(data_pop),
    .consumer_idle(ingress_idle),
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
    .ing_pending(ing_pending),
    .ev_drop_malformed(ev_drop_malformed)
  );

  // TRIGGER AND BLOCK-ACK INPUTS
  trigger_stage u_trigger_stage (
    .clk(clk_core_root),
    .rst(rst_core),
    .regions_rst(rst_regions),
    .trig_valid(trig_valid),
    .trig_ready(trig_ready),
    .trig_data(trig_data),
    .tid_nonempty(tid_nonempty),
    .resp_done(resp_done),
    .trig_word(trig_word),
    .trig_taken(trig_taken),
    .resp_start(resp_start),
    .walk_iface(walk_iface),
    .walk_tid(walk_tid),
    .walk_any(walk_any),
    .resp_busy(resp_busy)
  );

  ba_stage u_ba_stage (
    .clk(clk_core_root),
    .rst(rst_core),
    .regions_rst(rst_regions),
    .queue_on(region_on[2]),
    .ba_valid(ba_valid),
    .ba_ready(ba_ready),
    .ba_data(ba_data),
    .ba_last(ba_last),
    .ba_beat_valid(ba_beat_valid),
    .ba_beat_ready(ba_beat_ready),
    .ba_beat_data(ba_beat_data),
    .ba_beat_last(ba_beat_last)
  );

  // REGISTERS
  register_port u_register_port (
    .clk(clk_reg_root),
    .rst(rst_reg),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .core_req(core_req),
    .core_write(core_write),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  register_bridge u_register_bridge (
    .clk(clk_core_root),
    .rst(rst_core),
    .regions_rst(rst_regions),
    .core_req(core_req),
    .core_write(core_write),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata),
    .reg_access(reg_access),
    .table_access(table_access)
  );

  core_registers #(
    .QUEUE_COUNT(QUEUE_COUNT)
  ) u_core_registers (
    .clk(clk_core_root),
    .rst(rst_core),
    .scan_en(scan_en),
    .table_access(table_access),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata),
    .free_cells(free_cells),
    .resp_busy(resp_busy),
    .queue_status(queue_status),
    .tid_nonempty(tid_nonempty),
    .tid_entering(tid_entering),
    .ev_drop_malformed(ev_drop_malformed),
    .ev_drop_unmapped(ev_drop_unmapped),
    .ev_drop_expired(ev_drop_expired),
    .ev_drop_retry(ev_drop_retry),
    .ev_ba_malformed(ev_ba_malformed),
    .cfg_hold(cfg_hold),
    .cfg_lifetime(cfg_lifetime),
    .cfg_retry_limit(cfg_retry_limit),
    .cfg_agreement(cfg_agreement),
    .cfg_tid_map(cfg_tid_map),
    .rate_req(rate_req),
    .rate_write(rate_write),
    .rate_row(rate_row),
    .rate_wdata(rate_wdata),
    .rate_ack(rate_ack),
    .rate_rdata(rate_rdata)
  );

  // QUEUE REGION
  queue_region #(
    .QUEUE_COUNT(QUEUE_COUNT)
  ) u_queue_region (
    .clk(clk_queue),
    .rst(rst_regions),
    .region_on(region_on),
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
    .resp_start(resp_start),
    .walk_iface(walk_iface),
    .walk_tid(walk_tid),
    .walk_any(walk_any),
    .tid_nonempty(tid_nonempty),
    .tid_entering(tid_entering),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_end(cand_end),
    .cand_mpdu(),
    .cand_length(cand_length),
    .cand_seq(cand_seq),
    .cand_retry(cand_retry),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_index(cell_index),
    .sent_valid(sent_valid),
    .sent_seq(sent_seq),
    .walk_stop(walk_stop),
    .tid_bytes(tid_bytes),
    .size_changed(size_changed),
    .queue_status(queue_status),
    .free_cells(free_cells),
    .ev_drop_unmapped(ev_drop_unmapped),
    .ev_drop_expired(ev_drop_expired),
    .ev_drop_retry(ev_drop_retry),
    .ba_beat_valid(ba_beat_valid),
    .ba_beat_ready(ba_beat_ready),
    .ba_beat_data(ba_beat_data),
    .ba_beat_last(ba_beat_last),
    .ev_ba_malformed(ev_ba_malformed),
    .tick(tick),
    .now(now),
    .cfg_lifetime(cfg_lifetime),
    .cfg_retry_limit(cfg_retry_limit),
    .cfg_agreement(cfg_agreement),
    .cfg_tid_map(cfg_tid_map),
    .queue_busy(queue_busy)
  );

  // PAYLOAD REGION
  payload_store u_payload_store (
    .clk(clk_payload),
    .rst(rst_regions),
    .pay_wr_valid(pay_wr_valid),
    .pay_wr_ready(pay_wr_ready),
    .pay_wr_cell(pay_wr_cell),
    .pay_wr_row(pay_wr_row),
    .pay_wr_data(pay_wr_data),
    .pay_rd_valid(pay_rd_valid),
    .pay_rd_cell(pay_rd_cell),
    .pay_rd_row(pay_rd_row),
    .pay_rd_data(pay_rd_data),
    .pay_rd_data_valid(pay_rd_data_valid),
    .payload_busy(payload_busy)
  );

  // ASSEMBLER REGION
  response_assembler u_response_assembler (
    .clk(clk_assembler),
    .rst(rst_regions),
    .trig_word(trig_word),
    .resp_start(resp_start),
    .walk_any(walk_any),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_end(cand_end),
    .cand_length(cand_length),
    .cand_seq(cand_seq),
    .cand_retry(cand_retry),
    .cell_valid(cell_valid),
    .cell_ready(cell_ready),
    .cell_index(cell_index),
    .sent_valid(sent_valid),
    .sent_seq(sent_seq),
    .walk_stop(walk_stop),
    .pay_rd_valid(pay_rd_valid),
    .pay_rd_cell(pay_rd_cell),
    .pay_rd_row(pay_rd_row),
    .pay_rd_data(pay_rd_data),
    .pay_rd_data_valid(pay_rd_data_valid),
    .amp_valid(amp_valid),
    .amp_data(amp_data),
    .amp_keep(amp_keep),
    .amp_last(amp_last),
    .amp_user(amp_user),
    .resp_done(resp_done),
    .rate_req(rate_req),
    .rate_write(rate_write),
    .rate_row(rate_row),
    .rate_wdata(rate_wdata),
    .rate_ack(rate_ack),
    .rate_rdata(rate_rdata),
    .assembler_busy(assembler_busy)
  );

  // REPORTER REGION
  reporter u_reporter (
    .clk(clk_reporter),
    .rst(rst_regions),
    .tid_bytes(tid_bytes),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .reporter_busy(reporter_busy)
  );

  // SCAN
  // The chains are stitched after placement, which drives scan_out and connects scan_in.
  assign scan_out = '0;

endmodule
