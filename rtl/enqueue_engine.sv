// Enqueue of host MPDUs: cell allocation, payload and link writes, descriptor write and append.
module enqueue_engine (
  input  logic clk,
  input  logic rst,
  input  logic init_busy,
  input  logic payload_on,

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

  // Configuration and time
  input  logic [79:0]  cfg_tid_map,
  input  logic [15:0]  now,
  input  logic [191:0] sequence_next,

  // Free list
  input  logic [8:0] free_head,
  input  logic       pop_ready,
  input  logic [9:0] free_cells,

  // Update port
  output logic         op_valid,
  output logic [1:0]   op_kind,
  output logic [3:0]   op_queue,
  output logic [8:0]   op_mpdu,
  output logic [9:0]   op_link,
  output logic [8:0]   op_last,
  output logic [7:0]   op_cells,
  output logic [13:0]  op_length,
  output logic [3:0]   op_tidx,
  output logic [54:0]  op_head,
  input  logic         op_done,

  // Link and descriptor writes of cells not yet queued
  output logic        link_valid,
  output logic [8:0]  link_row,
  output logic [31:0] link_wdata,
  input  logic        link_grant,
  output logic        desc_valid,
  output logic [8:0]  desc_row,
  output logic [63:0] desc_wdata,
  input  logic        desc_grant,

  output logic ev_drop_unmapped,
  output logic busy
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] DATA = 3'd1;
  localparam logic [2:0] TAIL = 3'd2;
  localparam logic [2:0] LAST_ROW = 3'd3;
  localparam logic [2:0] DESCRIPTOR = 3'd4;
  localparam logic [2:0] APPEND = 3'd5;
  localparam logic [2:0] FREE = 3'd6;

  logic [2:0]  state;
  logic [13:0] length_q;
  logic [3:0]  tidx_q;
  logic        mapped_q;        // cells are held for this MPDU
  logic [10:0] beats_left;
  logic [10:0] beat_index;
  logic [7:0]  cells_taken;
  logic [8:0]  first_cell;
  logic [9:0]  second_cell;     // {valid, cell}
  logic [8:0]  current_cell;
  logic        current_ok;      // current_cell serves beat_index
  logic [63:0] low_half;
  logic        chain_pending;   // row of the previous cell still to be linked
  logic [8:0]  chain_row;
  logic [8:0]  chain_next;
  logic [15:0] entry_tick;

  // HEAD ACCEPTANCE
  logic [7:0] head_cells;
  logic [3:0] head_tidx;
  logic       head_mapped;

  assign head_cells = 8'((ing_head_length + 14'd63) >> 6);
  assign head_tidx = {ing_head_iface, ing_head_tid};
  assign head_mapped = cfg_tid_map[5*head_tidx+4];
  assign ing_head_ready = state == IDLE && !init_busy
                          && (!head_mapped || free_cells >= {2'd0, head_cells});

  logic head_take;

  assign head_take = ing_head_valid && ing_head_ready;

  // CELL ALLOCATION
  logic need_cell;
  logic pop_request;

  assign need_cell = state == DATA && mapped_q && !current_ok && beat_index[2:0] == 3'd0 && beats_left != 11'd0;
  assign pop_request = need_cell && pop_ready && !chain_pending;

  // BEATS
  logic beat_take;
  logic beat_last;
  logic row_complete;

  assign beat_last = beats_left == 11'd1;
  assign row_complete = beat_index[0] || beat_last;
  assign ing_beat_ready = state == DATA && beats_left != 11'd0
                          && (!mapped_q || (current_ok && (!row_complete || !pay_wr_valid)));
  assign beat_take = ing_beat_valid && ing_beat_ready;

  // TAIL
  logic [4:0] tail_map;

  assign tail_map = cfg_tid_map[5*tidx_q +: 5];
  assign ing_tail_ready = state == TAIL && !pay_wr_valid && !chain_pending;

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      current_ok <= 1'b0;
      chain_pending <= 1'b0;
      pay_wr_valid <= 1'b0;
      ev_drop_unmapped <= 1'b0;
      beats_left <= 11'd0;
    end else begin
      ev_drop_unmapped <= 1'b0;

      if (pay_wr_valid && pay_wr_ready && payload_on) begin
        pay_wr_valid <= 1'b0;
      end

      if (chain_pending && link_grant) begin
        chain_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (head_take) begin
            state <= DATA;
            length_q <= ing_head_length;
            tidx_q <= head_tidx;
            mapped_q <= head_mapped;
            beats_left <= 11'((ing_head_length + 14'd7) >> 3);
            beat_index <= 11'd0;
            cells_taken <= 8'd0;
            current_ok <= 1'b0;
            second_cell <= 10'd0;
          end
        end

        DATA: begin
          if (op_done) begin
            current_cell <= free_head;
            current_ok <= 1'b1;
            cells_taken <= cells_taken + 8'd1;
            if (cells_taken == 8'd0) begin
              first_cell <= free_head;
            end else begin
              chain_pending <= 1'b1;
              chain_row <= current_cell;
              chain_next <= free_head;
            end
            if (cells_taken == 8'd1) begin
              second_cell <= {1'b1, free_head};
            end
          end

          if (beat_take) begin
            beats_left <= beats_left - 11'd1;
            beat_index <= beat_index + 11'd1;
            if (!beat_index[0]) begin
              low_half <= ing_beat_data;
            end
            if (mapped_q && row_complete) begin
              pay_wr_valid <= 1'b1;
              pay_wr_cell <= current_cell;
              pay_wr_row <= beat_index[2:1];
              pay_wr_data <= beat_index[0] ? {ing_beat_data, low_half} : {64'd0, ing_beat_data};
            end
            if (beat_index[2:0] == 3'd7) begin
              current_ok <= 1'b0;
            end
            if (beat_last) begin
              state <= TAIL;
            end
          end
        end

        TAIL: begin
          if (ing_tail_valid && ing_tail_ready) begin
            entry_tick <= now;
            if (!mapped_q) begin
              state <= IDLE;
              ev_drop_unmapped <= !ing_tail_bad;
            end else if (ing_tail_bad || !tail_map[4]) begin
              state <= FREE;
              ev_drop_unmapped <= !ing_tail_bad;
            end else begin
              state <= LAST_ROW;
            end
          end
        end

        LAST_ROW: begin
          if (link_grant) begin
            state <= DESCRIPTOR;
          end
        end

        DESCRIPTOR: begin
          if (desc_grant) begin
            state <= APPEND;
          end
        end

        APPEND: begin
          if (op_done) begin
            state <= IDLE;
          end
        end

        FREE: begin
          if (op_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // LINK AND DESCRIPTOR WRITES
  logic [11:0] sequence_value;

  assign sequence_value = sequence_next[12*tidx_q +: 12];
  assign link_valid = chain_pending || state == LAST_ROW;
  assign link_row = chain_pending ? chain_row : current_cell;
  assign link_wdata = chain_pending ? {22'd0, 1'b1, chain_next} : 32'd0;
  assign desc_valid = state == DESCRIPTOR;
  assign desc_row = first_cell;
  assign desc_wdata = {5'd0, tidx_q, current_cell, entry_tick, 4'd0, sequence_value, length_q};

  // UPDATE PORT
  assign op_valid = pop_request || state == APPEND || state == FREE;
  assign op_kind = state == APPEND ? 2'd0 : state == FREE ? 2'd2 : 2'd3;
  assign op_queue = tail_map[3:0];
  assign op_mpdu = first_cell;
  assign op_link = second_cell;
  assign op_last = current_cell;
  assign op_cells = cells_taken;
  assign op_length = length_q;
  assign op_tidx = tidx_q;
  assign op_head = {tidx_q, current_cell, entry_tick, sequence_value, length_q};

  assign busy = state != IDLE || pay_wr_valid || ev_drop_unmapped;

endmodule
