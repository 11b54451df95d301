// Enqueue of host MPDUs: cell allocation, payload and link writes, descriptor write and append.
module enqueue_engine (
  input  logic clk,
  input  logic rst,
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

  output logic        ev_drop_unmapped,
  output logic [15:0] tid_entering,    // pairs with an MPDU past its map read and not yet in its queue
  output logic        busy
);

  // The front takes the head, cells and beats of one MPDU while the back writes the rows and appends the one before,
  // so that back-to-back short MPDUs keep the host port open.
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DATA = 2'd1;
  localparam logic [1:0] TAIL = 2'd2;

  // FRONT STATE
  logic [1:0]  state;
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

  // BACK STATE, one finished MPDU
  logic        back_valid;
  logic        back_free;       // give the cells back instead of appending
  logic        back_row_done;
  logic        back_desc_done;
  logic        back_write_wait; // its last payload row is not yet accepted
  logic        back_map_pending; // its queue is read from TID_MAP in this cycle
  logic [4:0]  back_map;
  logic [13:0] back_length;
  logic [3:0]  back_tidx;
  logic [3:0]  back_queue;
  logic [8:0]  back_first;
  logic [9:0]  back_second;
  logic [8:0]  back_last;
  logic [7:0]  back_cells;
  logic [15:0] back_tick;

  // HEAD ACCEPTANCE
  logic [7:0] head_cells;
  logic [3:0] head_tidx;
  logic       head_mapped;

  assign head_cells = 8'((ing_head_length + 14'd63) >> 6);
  assign head_tidx = {ing_head_iface, ing_head_tid};
  assign head_mapped = cfg_tid_map[5*head_tidx+4];
  assign ing_head_ready = state == IDLE && (!head_mapped || free_cells >= {2'd0, head_cells});

  logic head_take;

  assign head_take = ing_head_valid && ing_head_ready;

  // CELL ALLOCATION
  // The first cell is popped with the head when the update port is free, else in the next cycle
  logic back_op;
  logic need_cell;
  logic pop_request;
  logic pop_done;

  assign need_cell = (head_take && head_mapped)
                     || (state == DATA && mapped_q && !current_ok && beat_index[2:0] == 3'd0
                         && beats_left != 11'd0);
  assign pop_request = need_cell && pop_ready && !chain_pending && !back_op;
  assign pop_done = pop_request && op_done;

  // BEATS
  logic beat_take;
  logic beat_last;
  logic row_complete;
  logic write_free;

  assign beat_last = beats_left == 11'd1;
  assign row_complete = beat_index[0] || beat_last;
  assign write_free = !pay_wr_valid || (pay_wr_ready && payload_on);
  assign ing_beat_ready = state == DATA && beats_left != 11'd0
                          && (!mapped_q || (current_ok && (!row_complete || write_free)));
  assign beat_take = ing_beat_valid && ing_beat_ready;

  // TAIL
  // The tail can come with the last beat. The back must be empty to take it.
  logic       tail_take;
  logic       row_written_now;

  assign ing_tail_ready = !back_valid && !chain_pending
                          && (state == TAIL || (state == DATA && beat_last && ing_beat_ready));
  assign tail_take = ing_tail_valid && ing_tail_ready;
  assign row_written_now = beat_take && mapped_q && row_complete;

  // FRONT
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

      // Cell taken
      if (pop_done) begin
        current_cell <= free_head;
        current_ok <= 1'b1;
        if (state == IDLE || cells_taken == 8'd0) begin
          first_cell <= free_head;
          cells_taken <= 8'd1;
        end else begin
          cells_taken <= cells_taken + 8'd1;
          chain_pending <= 1'b1;
          chain_row <= current_cell;
          chain_next <= free_head;
        end
        if (state != IDLE && cells_taken == 8'd1) begin
          second_cell <= {1'b1, free_head};
        end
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
            second_cell <= 10'd0;
            if (!pop_done) begin
              cells_taken <= 8'd0;
              current_ok <= 1'b0;
            end
          end
        end

        DATA: begin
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
            if (beat_index[2:0] == 3'd7 || beat_last) begin
              current_ok <= 1'b0;
            end
            if (beat_last) begin
              state <= tail_take ? IDLE : TAIL;
            end
          end
        end

        TAIL: begin
          if (tail_take) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (tail_take && !mapped_q && !ing_tail_bad) begin
        ev_drop_unmapped <= 1'b1;
      end
      if (back_map_pending && !back_map[4]) begin
        ev_drop_unmapped <= 1'b1;
      end
    end
  end

  // BACK
  // The queue is read from TID_MAP in the cycle after the tail is taken. From the tail's edge on, tid_entering
  // refuses every TID_MAP write of the pair, so a write is either seen by this read or refused until the MPDU
  // counts in the pair's size. The append cannot come earlier, since its link and descriptor writes are granted
  // at the read's edge at the soonest.
  assign back_map = cfg_tid_map[5*back_tidx +: 5];

  always_ff @(posedge clk) begin
    if (rst) begin
      back_valid <= 1'b0;
      back_free <= 1'b0;
      back_row_done <= 1'b0;
      back_desc_done <= 1'b0;
      back_write_wait <= 1'b0;
      back_map_pending <= 1'b0;
    end else begin
      if (tail_take && mapped_q) begin
        back_valid <= 1'b1;
        back_free <= ing_tail_bad;
        back_map_pending <= !ing_tail_bad;
        back_row_done <= 1'b0;
        back_desc_done <= 1'b0;
        back_write_wait <= row_written_now || (pay_wr_valid && !(pay_wr_ready && payload_on));
        back_length <= length_q;
        back_tidx <= tidx_q;
        back_first <= first_cell;
        back_second <= second_cell;
        back_last <= current_cell;
        back_cells <= cells_taken;
        back_tick <= now;
      end else begin
        if (back_map_pending) begin
          back_map_pending <= 1'b0;
          back_queue <= back_map[3:0];
          if (!back_map[4]) begin
            back_free <= 1'b1;
          end
        end
        if (back_op && op_done) begin
          back_valid <= 1'b0;
        end
        if (back_valid && !chain_pending && link_grant) begin
          back_row_done <= 1'b1;
        end
        if (desc_valid && desc_grant) begin
          back_desc_done <= 1'b1;
        end
        if (pay_wr_valid && pay_wr_ready && payload_on) begin
          back_write_wait <= 1'b0;
        end
      end
    end
  end

  assign back_op = back_valid && !back_write_wait && (back_free || (back_row_done && back_desc_done));

  // LINK AND DESCRIPTOR WRITES
  logic [11:0] sequence_value;

  assign sequence_value = sequence_next[12*back_tidx +: 12];
  assign link_valid = chain_pending || (back_valid && !back_free && !back_row_done);
  assign link_row = chain_pending ? chain_row : back_last;
  assign link_wdata = chain_pending ? {22'd0, 1'b1, chain_next} : 32'd0;
  assign desc_valid = back_valid && !back_free && !back_desc_done;
  assign desc_row = back_first;
  assign desc_wdata = {5'd0, back_tidx, back_last, back_tick, 4'd0, sequence_value, back_length};

  // UPDATE PORT
  // A pop carries the free head that it read
  assign op_valid = back_op || pop_request;
  assign op_kind = !back_op ? 2'd3 : back_free ? 2'd2 : 2'd0;
  assign op_queue = back_queue;
  assign op_mpdu = back_op ? back_first : free_head;
  assign op_link = back_second;
  assign op_last = back_last;
  assign op_cells = back_cells;
  assign op_length = back_length;
  assign op_tidx = back_tidx;
  assign op_head = {back_tidx, back_last, back_tick, sequence_value, back_length};

  // MPDUS ON THEIR WAY IN
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      tid_entering[t] = back_valid && !back_free && (back_tidx == 4'(t));
    end
  end

  assign busy = state != IDLE || back_valid || pay_wr_valid || chain_pending || ev_drop_unmapped;

endmodule
