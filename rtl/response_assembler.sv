// Trigger response assembler: rate table, budget, subframe framer and egress register.
module response_assembler (
  input  logic         clk,
  input  logic         rst,

  // trigger
  input  logic [63:0]  trig_word,
  input  logic         resp_start,
  input  logic         walk_any,
  output logic         resp_done,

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

  // egress
  output logic         amp_valid,
  output logic [63:0]  amp_data,
  output logic [7:0]   amp_keep,
  output logic         amp_last,
  output logic [1:0]   amp_user,

  // rate-table register access
  input  logic         rate_req,
  input  logic         rate_write,
  input  logic [6:0]   rate_row,
  input  logic [63:0]  rate_wdata,
  output logic         rate_ack,
  output logic [63:0]  rate_rdata,

  output logic         assembler_busy
);

  // RATE TABLE ADDRESS FROM THE TRIGGER
  // Preferred AC and interface are the trigger stage's; the RU allocation's B0 and bits 63:34 are not used
  logic       unused_trigger_bits;
  logic [6:0] resource_unit;
  logic [2:0] ru_size_index;
  logic [6:0] trigger_row;

  assign unused_trigger_bits = ^{trig_word[63:31], trig_word[17]};
  assign resource_unit       = trig_word[24:18];

  always_comb begin
    if (resource_unit <= 7'd36) begin
      ru_size_index = 3'd0;
    end else if (resource_unit <= 7'd52) begin
      ru_size_index = 3'd1;
    end else if (resource_unit <= 7'd60) begin
      ru_size_index = 3'd2;
    end else if (resource_unit <= 7'd64) begin
      ru_size_index = 3'd3;
    end else if (resource_unit <= 7'd66) begin
      ru_size_index = 3'd4;
    end else if (resource_unit == 7'd67) begin
      ru_size_index = 3'd5;
    end else if (resource_unit == 7'd68) begin
      ru_size_index = 3'd6;
    end else begin
      ru_size_index = 3'd7;
    end
  end

  assign trigger_row = {ru_size_index, trig_word[28:25]};

  // RATE TABLE ACCESS
  // The trigger's read takes the macro in the cycle of resp_start; a register access waits for the next cycle
  logic        access_pending;
  logic        access_write;
  logic [6:0]  access_row;
  logic [63:0] access_wdata;
  logic        access_issue;
  logic        access_done;
  logic        access_done_write;
  logic        wait_request_low;
  logic        trigger_read;
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_read_data;
  logic [63:0] rate_word;

  assign access_issue = access_pending && !resp_start;
  assign ram_enable   = resp_start || access_issue;
  assign ram_write    = !resp_start && access_write;
  assign ram_address  = resp_start ? trigger_row : access_row;

  sram_128x64 u_rate_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(ram_write),
    .address(ram_address),
    .write_data(access_wdata),
    .read_data(ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending    <= 1'b0;
      access_done       <= 1'b0;
      access_done_write <= 1'b0;
      wait_request_low  <= 1'b0;
      rate_ack          <= 1'b0;
      trigger_read      <= 1'b0;
    end else begin
      trigger_read <= resp_start;
      rate_ack     <= access_done;
      if (rate_req && !access_pending && !access_done && !rate_ack && !wait_request_low) begin
        access_pending <= 1'b1;
      end else if (access_issue) begin
        access_pending <= 1'b0;
      end
      access_done       <= access_issue;
      access_done_write <= access_issue && access_write;
      if (access_done) begin
        wait_request_low <= 1'b1;
      end else if (!rate_req) begin
        wait_request_low <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rate_req && !access_pending && !access_done && !rate_ack && !wait_request_low) begin
      access_write <= rate_write;
      access_row   <= rate_row;
      access_wdata <= rate_wdata;
    end
    if (trigger_read) begin
      rate_word <= ram_read_data;
    end
    if (access_done && !access_done_write) begin
      rate_rdata <= ram_read_data;
    end
  end

  // BUDGET
  logic        budget_valid;
  logic [18:0] budget_words;
  logic [19:0] budget_quads;
  logic [2:0]  budget_tail;
  logic        budget_any;
  logic        budget_last;
  logic        quads_ge1;
  logic        quads_ge2;
  logic        quads_ge3;
  logic        head_present;
  logic [11:0] head_need;
  logic        head_loaded;
  logic [21:0] head_slack;
  logic        head_fit0;
  logic        head_fit1;

  budget_unit u_budget_unit (
    .clk(clk),
    .rst(rst),
    .start(resp_start),
    .ul_length(trig_word[11:0]),
    .ltf_type(trig_word[13:12]),
    .ltf_code(trig_word[16:14]),
    .streams_less1(trig_word[30:29]),
    .rate_word(rate_word),
    .head_present(head_present),
    .head_need(head_need),
    .budget_valid(budget_valid),
    .budget_words(budget_words),
    .budget_quads(budget_quads),
    .budget_tail(budget_tail),
    .budget_any(budget_any),
    .budget_last(budget_last),
    .quads_ge1(quads_ge1),
    .quads_ge2(quads_ge2),
    .quads_ge3(quads_ge3),
    .head_loaded(head_loaded),
    .head_slack(head_slack),
    .head_fit0(head_fit0),
    .head_fit1(head_fit1)
  );

  // FRAMER
  logic        word_valid;
  logic [63:0] word_data;
  logic [7:0]  word_keep;
  logic        word_last;
  logic [1:0]  word_user;
  logic        framer_busy;

  subframe_framer u_subframe_framer (
    .clk(clk),
    .rst(rst),
    .start(resp_start),
    .walk_any(walk_any),
    .budget_valid(budget_valid),
    .budget_words(budget_words),
    .budget_quads(budget_quads),
    .budget_tail(budget_tail),
    .budget_any(budget_any),
    .budget_last(budget_last),
    .quads_ge1(quads_ge1),
    .quads_ge2(quads_ge2),
    .quads_ge3(quads_ge3),
    .head_loaded(head_loaded),
    .head_slack(head_slack),
    .head_fit0(head_fit0),
    .head_fit1(head_fit1),
    .head_present(head_present),
    .head_need(head_need),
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
    .word_valid(word_valid),
    .word_data(word_data),
    .word_keep(word_keep),
    .word_last(word_last),
    .word_user(word_user),
    .resp_done(resp_done),
    .framer_busy(framer_busy)
  );

  // EGRESS
  egress_register u_egress_register (
    .clk(clk),
    .rst(rst),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_keep(word_keep),
    .word_last(word_last),
    .word_user(word_user),
    .amp_valid(amp_valid),
    .amp_data(amp_data),
    .amp_keep(amp_keep),
    .amp_last(amp_last),
    .amp_user(amp_user)
  );

  assign assembler_busy = framer_busy || amp_valid || trigger_read || budget_valid
                       || access_pending || access_done || rate_ack || wait_request_low;

endmodule
