// Queue memory and release engine with every other input free, for the row_wait invariant.
module proof_top #(parameter int QUEUE_COUNT = 8) (
  input logic clk, rst,
  input logic table_link_write_valid, input logic [8:0] table_link_write_row, input logic [31:0] table_link_write_data,
  input logic [4:0] other_link_valid, input logic [4:0] other_link_write, input logic [44:0] other_link_row,
  input logic [159:0] other_link_wdata,
  input logic [3:0] other_desc_valid, input logic [3:0] other_desc_write, input logic [35:0] other_desc_row,
  input logic [255:0] other_desc_wdata,
  input logic window_lock, input logic [2:0] other_window_valid, input logic [2:0] other_window_write,
  input logic [17:0] other_window_row, input logic [255:0] window_wdata,
  input logic [63:0] link_ram_rdata, input logic [127:0] desc_ram_rdata, input logic [255:0] window_ram_rdata,
  input logic request_valid, input logic [3:0] request_queue, input logic [11:0] request_limit,
  input logic [3:0] cfg_retry_limit,
  input logic [QUEUE_COUNT*9-1:0] head_index, input logic [QUEUE_COUNT*55-1:0] head_record,
  input logic [QUEUE_COUNT-1:0] queue_empty, mark_valid,
  input logic walk_hold_valid, input logic [3:0] walk_hold_queue, input logic walk_claim_valid,
  input logic [3:0] walk_claim_queue, input logic expiry_active, input logic [3:0] expiry_queue,
  input logic [15:0] window_stale, input logic op_done, op_reject,
  output logic bad
);
  logic init_busy;
  logic [4:0] link_valid, link_write, link_grant, link_done;
  logic [44:0] link_row;
  logic [159:0] link_wdata, link_rdata;
  logic [3:0] desc_valid, desc_write, desc_grant, desc_done;
  logic [35:0] desc_row;
  logic [255:0] desc_wdata, desc_rdata;
  logic [2:0] window_valid, window_write, window_grant, window_done;
  logic [17:0] window_row;
  logic [255:0] window_rdata;
  logic rel_link_valid, rel_desc_valid, rel_desc_write, rel_window_valid;
  logic [8:0] rel_link_row, rel_desc_row;
  logic [63:0] rel_desc_wdata;
  logic [5:0] rel_window_row;

  assign link_valid = {other_link_valid[4:3], rel_link_valid, other_link_valid[1:0]};
  assign link_write = {other_link_write[4:3], 1'b0, other_link_write[1:0]};
  assign link_row = {other_link_row[44:27], rel_link_row, other_link_row[17:0]};
  assign link_wdata = {other_link_wdata[159:96], 32'd0, other_link_wdata[63:0]};
  assign desc_valid = {other_desc_valid[3:2], rel_desc_valid, other_desc_valid[0]};
  assign desc_write = {other_desc_write[3:2], rel_desc_write, other_desc_write[0]};
  assign desc_row = {other_desc_row[35:18], rel_desc_row, other_desc_row[8:0]};
  assign desc_wdata = {other_desc_wdata[255:128], rel_desc_wdata, other_desc_wdata[63:0]};
  assign window_valid = {rel_window_valid, other_window_valid[1:0]};
  assign window_write = {1'b0, other_window_write[1:0]};
  assign window_row = {rel_window_row, other_window_row[11:0]};

  queue_memory u_memory (
    .clk, .rst, .init_busy, .table_link_write_valid, .table_link_write_row, .table_link_write_data,
    .link_valid, .link_write, .link_row, .link_wdata, .link_grant, .link_done, .link_rdata,
    .desc_valid, .desc_write, .desc_row, .desc_wdata, .desc_grant, .desc_done, .desc_rdata,
    .window_lock, .window_valid, .window_write, .window_row, .window_wdata, .window_grant, .window_done,
    .window_rdata,
    .link_ram_enable(), .link_ram_write(), .link_ram_address(), .link_ram_wdata(), .link_ram_rdata,
    .desc_ram_enable(), .desc_ram_write(), .desc_ram_address(), .desc_ram_wdata(), .desc_ram_rdata,
    .window_ram_enable(), .window_ram_write(), .window_ram_address(), .window_ram_wdata(), .window_ram_rdata);

  release_engine #(.QUEUE_COUNT(QUEUE_COUNT)) u_release (
    .clk, .rst, .init_busy, .request_valid, .request_queue, .request_limit, .request_pending(),
    .cfg_retry_limit, .head_index, .head_record, .queue_empty, .mark_valid,
    .walk_hold_valid, .walk_hold_queue, .walk_claim_valid, .walk_claim_queue, .expiry_active, .expiry_queue,
    .active(), .paused(), .queue(), .take_valid(), .take_queue(),
    .link_valid(rel_link_valid), .link_row(rel_link_row), .link_grant(link_grant[2]), .link_done(link_done[2]),
    .link_rdata(link_rdata[83:64]),
    .desc_valid(rel_desc_valid), .desc_write(rel_desc_write), .desc_row(rel_desc_row), .desc_wdata(rel_desc_wdata),
    .desc_grant(desc_grant[1]), .desc_done(desc_done[1]), .desc_rdata(desc_rdata[127:64]),
    .window_valid(rel_window_valid), .window_row(rel_window_row), .window_grant(window_grant[2]),
    .window_done(window_done[2]), .window_rdata, .window_stale,
    .op_valid(), .op_kind(), .op_queue(), .op_mpdu(), .op_prev(), .op_next(), .op_link(), .op_last(),
    .op_cells(), .op_length(), .op_tidx(), .op_head(), .op_done, .op_reject,
    .ev_drop_retry(), .busy());
  assign bad = link_done[2] && !u_release.row_wait;
endmodule
