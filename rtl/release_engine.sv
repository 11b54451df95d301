// Release after a block-ack: frees acknowledged MPDUs up to the furthest-sent mark and raises retry counts.
module release_engine #(
  parameter int QUEUE_COUNT = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic init_busy,

  // Requests from the scoreboard
  input  logic       request_valid,
  input  logic [3:0] request_queue,
  input  logic [11:0] request_limit,
  output logic [QUEUE_COUNT-1:0] request_pending,
  output logic       request_room,

  input  logic [3:0] cfg_retry_limit,

  // Queue state
  input  logic [QUEUE_COUNT*9-1:0]  head_index,
  input  logic [QUEUE_COUNT*55-1:0] head_record,
  input  logic [QUEUE_COUNT-1:0]    queue_empty,
  input  logic [QUEUE_COUNT-1:0]    mark_valid,

  // Ownership
  input  logic       walk_hold_valid,
  input  logic [3:0] walk_hold_queue,
  input  logic       walk_claim_valid,
  input  logic [3:0] walk_claim_queue,
  input  logic       expiry_active,
  input  logic [3:0] expiry_queue,
  output logic       active,
  output logic       paused,
  output logic [3:0] queue,
  output logic       take_valid,
  output logic [3:0] take_queue,

  // RAM access
  output logic        link_valid,
  output logic [8:0]  link_row,
  input  logic        link_grant,
  input  logic        link_done,
  input  logic [19:0] link_rdata,
  output logic        desc_valid,
  output logic        desc_write,
  output logic [8:0]  desc_row,
  output logic [63:0] desc_wdata,
  input  logic        desc_grant,
  input  logic        desc_done,
  input  logic [63:0] desc_rdata,
  output logic        window_valid,
  output logic [5:0]  window_row,
  input  logic        window_grant,
  input  logic        window_done,
  input  logic [255:0] window_rdata,
  input  logic [15:0]  window_stale,

  // Update port
  output logic         op_valid,
  output logic [1:0]   op_kind,
  output logic [3:0]   op_queue,
  output logic [8:0]   op_mpdu,
  output logic [9:0]   op_prev,
  output logic [9:0]   op_next,
  output logic [9:0]   op_link,
  output logic [8:0]   op_last,
  output logic [7:0]   op_cells,
  output logic [13:0]  op_length,
  output logic [3:0]   op_tidx,
  output logic [54:0]  op_head,
  input  logic         op_done,
  input  logic         op_reject,

  output logic ev_drop_retry,
  output logic busy
);

  // Queue numbers select per-queue state by their low bits, as the netlist does, so that a number past the last
  // queue, which no reset reaches, still selects a queue rather than nothing.
  localparam int QUEUE_BITS = $clog2(QUEUE_COUNT);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] STEP = 4'd1;
  localparam logic [3:0] PAUSE = 4'd2;
  localparam logic [3:0] READ = 4'd3;
  localparam logic [3:0] WINDOW = 4'd4;
  localparam logic [3:0] DECIDE = 4'd5;
  localparam logic [3:0] NEXT_DESCRIPTOR = 4'd6;
  localparam logic [3:0] DETACH = 4'd7;
  localparam logic [3:0] SPLICE = 4'd8;
  localparam logic [3:0] RETRY = 4'd9;

  logic [3:0]  state;
  logic [11:0] window_start;    // head sequence number when the pass began
  logic [11:0] stop_rel;        // mark relative to it
  logic [9:0]  prev;            // {valid, index} of the last MPDU kept
  logic [9:0]  prev_link;       // its first cell's link
  logic [8:0]  current;
  logic        have_row;
  logic        have_desc;
  logic        row_wait;
  logic        desc_wait;
  logic [9:0]  next;
  logic [9:0]  second;
  logic [63:0] descriptor;
  logic        acked;
  logic        drop;
  logic [54:0] next_record;
  logic        window_wait_q;

  // RELEASE STORE
  // Releases wait here in block-ack order, slot 0 the oldest. A taken slot closes up from above, and a request is
  // written to the first slot left free after that.
  localparam int STORE_DEPTH = 16;

  logic [STORE_DEPTH-1:0] slot_valid;
  logic [QUEUE_BITS-1:0]  slot_queue [STORE_DEPTH];
  logic [11:0]            slot_limit [STORE_DEPTH];   // mark captured by the block-ack
  logic [STORE_DEPTH-1:0] shift_valid;
  logic [STORE_DEPTH-1:0] store_write;

  // PICK
  // The oldest release whose queue is not held is picked a cycle ahead of its take, and its queue is checked again
  // at the take. An older release of the same queue is held with it, so releases of one queue keep their order.
  logic [STORE_DEPTH-1:0] slot_free;
  logic [STORE_DEPTH-1:0] pick_above;    // the oldest free slot and every slot above it
  logic [STORE_DEPTH-1:0] pick_one;
  logic [QUEUE_BITS-1:0]  pick_queue_next;
  logic [11:0]            pick_limit_next;
  logic                   pick_valid_q;
  logic [STORE_DEPTH-1:0] pick_above_q;
  logic [QUEUE_BITS-1:0]  pick_queue_q;
  logic [11:0]            pick_limit_q;
  logic [3:0]             pick_queue;
  logic [15:0]            queue_held;    // walked, claimed or expiring

  assign queue_held = ({15'd0, walk_hold_valid} << walk_hold_queue)
                      | ({15'd0, walk_claim_valid} << walk_claim_queue)
                      | ({15'd0, expiry_active} << expiry_queue);

  always_comb begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      slot_free[i] = slot_valid[i] && !queue_held[slot_queue[i]];
    end
    pick_above[0] = slot_free[0];
    for (int i = 1; i < STORE_DEPTH; i++) begin
      pick_above[i] = pick_above[i-1] || slot_free[i];
    end
    pick_one = pick_above & ~(pick_above << 1);
    pick_queue_next = '0;
    pick_limit_next = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      pick_queue_next = pick_queue_next | ({QUEUE_BITS{pick_one[i]}} & slot_queue[i]);
      pick_limit_next = pick_limit_next | ({12{pick_one[i]}} & slot_limit[i]);
    end
  end

  logic take;

  assign pick_queue = 4'(pick_queue_q);
  assign take = state == IDLE && !init_busy && pick_valid_q && !queue_held[pick_queue];
  assign take_valid = take;
  assign take_queue = pick_queue;

  // A pick made in the cycle of a take may name the slot just taken, so it is dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= pick_above[STORE_DEPTH-1] && !take;
    end
  end

  always_ff @(posedge clk) begin
    pick_above_q <= pick_above;
    pick_queue_q <= pick_queue_next;
    pick_limit_q <= pick_limit_next;
  end

  // Store update
  always_comb begin
    for (int i = 0; i < STORE_DEPTH - 1; i++) begin
      shift_valid[i] = take && pick_above_q[i] ? slot_valid[i+1] : slot_valid[i];
    end
    shift_valid[STORE_DEPTH-1] = !(take && pick_above_q[STORE_DEPTH-1]) && slot_valid[STORE_DEPTH-1];
    store_write[0] = request_valid && !shift_valid[0];
    for (int i = 1; i < STORE_DEPTH; i++) begin
      store_write[i] = request_valid && !shift_valid[i] && shift_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= shift_valid | store_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (store_write[i]) begin
        slot_queue[i] <= request_queue[QUEUE_BITS-1:0];
        slot_limit[i] <= request_limit;
      end else if (i < STORE_DEPTH - 1 && take && pick_above_q[i]) begin
        slot_queue[i] <= slot_queue[i+1];
        slot_limit[i] <= slot_limit[i+1];
      end
    end
  end

  // The scoreboard takes no block-ack header while its request could find the store full
  assign request_room = !slot_valid[STORE_DEPTH-1] && !(request_valid && slot_valid[STORE_DEPTH-2]);

  // Pending releases per queue
  logic [STORE_DEPTH-1:0] slot_kept;     // pending after this cycle's take
  logic [QUEUE_COUNT-1:0] pending_next;
  logic [QUEUE_COUNT-1:0] pending_q;

  always_comb begin
    slot_kept = slot_valid & ~({STORE_DEPTH{take}} & pick_above_q & ~(pick_above_q << 1));
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      pending_next[q] = request_valid && request_queue == q[3:0];
      for (int i = 0; i < STORE_DEPTH; i++) begin
        pending_next[q] = pending_next[q] || (slot_kept[i] && slot_queue[i] == q[QUEUE_BITS-1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
    end else begin
      pending_q <= pending_next;
    end
  end

  assign request_pending = pending_q;

  // STEP DECISIONS
  logic        walk_wants;
  logic [11:0] current_rel;
  logic [3:0]  retry_next;
  logic [11:0] pick_seq;
  logic [3:0]  tidx;

  assign walk_wants = (walk_hold_valid && walk_hold_queue == queue) || (walk_claim_valid && walk_claim_queue == queue);
  assign current_rel = descriptor[25:14] - window_start;
  assign retry_next = descriptor[29:26] == 4'd15 ? 4'd15 : descriptor[29:26] + 4'd1;
  assign pick_seq = head_record[55*pick_queue_q+14 +: 12];
  assign tidx = descriptor[58:55];

  // The limit is the mark seen by the block-ack, not the mark now, so that an MPDU sent since is left alone
  logic [11:0] pick_mark_rel;
  logic        pick_limit_behind;

  assign pick_mark_rel = pick_limit_q - pick_seq;
  assign pick_limit_behind = pick_mark_rel >= 12'd2048;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      active <= 1'b0;
      paused <= 1'b0;
      row_wait <= 1'b0;
      desc_wait <= 1'b0;
      ev_drop_retry <= 1'b0;
      queue <= 4'd0;
    end else begin
      ev_drop_retry <= 1'b0;

      if (link_valid && link_grant) begin
        row_wait <= 1'b1;
      end
      if (link_done && row_wait) begin
        row_wait <= 1'b0;
        have_row <= 1'b1;
        next <= link_rdata[19:10];
        second <= link_rdata[9:0];
      end
      if (desc_valid && !desc_write && desc_grant) begin
        desc_wait <= 1'b1;
      end
      if (desc_done && desc_wait) begin
        desc_wait <= 1'b0;
        have_desc <= 1'b1;
        if (state == NEXT_DESCRIPTOR) begin
          next_record <= {desc_rdata[58:30], desc_rdata[25:0]};
        end else begin
          descriptor <= desc_rdata;
        end
      end

      case (state)
        IDLE: begin
          if (take) begin
            if (queue_empty[pick_queue_q] || !mark_valid[pick_queue_q] || pick_limit_behind) begin
              state <= IDLE;
            end else begin
              state <= STEP;
              active <= 1'b1;
              queue <= pick_queue;
              window_start <= pick_seq;
              stop_rel <= pick_mark_rel;
              prev <= 10'd0;
              current <= head_index[9*pick_queue_q +: 9];
            end
          end
        end

        STEP: begin
          if (walk_wants) begin
            state <= PAUSE;
            paused <= 1'b1;
          end else begin
            state <= READ;
            have_row <= 1'b0;
            have_desc <= 1'b0;
          end
        end

        PAUSE: begin
          if (!walk_wants) begin
            state <= STEP;
            paused <= 1'b0;
          end
        end

        READ: begin
          if (have_row && have_desc) begin
            if (current_rel > stop_rel) begin
              state <= IDLE;
              active <= 1'b0;
            end else begin
              state <= WINDOW;
            end
          end
        end

        WINDOW: begin
          if (window_done) begin
            state <= DECIDE;
            acked <= window_rdata[descriptor[21:14]];
          end
        end

        DECIDE: begin
          drop <= !acked;
          if (acked || (cfg_retry_limit != 4'd0 && retry_next >= cfg_retry_limit)) begin
            state <= prev[9] || !next[9] ? DETACH : NEXT_DESCRIPTOR;
            have_desc <= 1'b0;
          end else begin
            state <= RETRY;
          end
        end

        NEXT_DESCRIPTOR: begin
          if (have_desc) begin
            state <= DETACH;
          end
        end

        DETACH: begin
          if (op_done) begin
            state <= SPLICE;
          end else if (op_reject) begin
            state <= READ;
            have_row <= 1'b0;
            have_desc <= 1'b1;
          end
        end

        SPLICE: begin
          if (op_done) begin
            ev_drop_retry <= drop;
            current <= next[8:0];
            if (next[9]) begin
              state <= STEP;
            end else begin
              state <= IDLE;
              active <= 1'b0;
            end
          end
        end

        RETRY: begin
          if (desc_grant) begin
            prev <= {1'b1, current};
            prev_link <= second;
            current <= next[8:0];
            if (next[9]) begin
              state <= STEP;
            end else begin
              state <= IDLE;
              active <= 1'b0;
            end
          end
        end

        default: begin
          state <= IDLE;
          active <= 1'b0;
        end
      endcase
    end
  end

  // RAM REQUESTS
  assign link_valid = state == READ && !have_row && !row_wait;
  assign link_row = current;
  assign desc_valid = (state == READ && !have_desc && !desc_wait)
                      || (state == NEXT_DESCRIPTOR && !have_desc && !desc_wait)
                      || state == RETRY;
  assign desc_write = state == RETRY;
  assign desc_row = state == NEXT_DESCRIPTOR ? next[8:0] : current;
  assign desc_wdata = {descriptor[63:30], retry_next, descriptor[25:0]};
  assign window_valid = state == WINDOW && !window_wait_q && !window_stale[tidx];
  assign window_row = {tidx, descriptor[23:22]};

  always_ff @(posedge clk) begin
    if (rst) begin
      window_wait_q <= 1'b0;
    end else if (window_valid && window_grant) begin
      window_wait_q <= 1'b1;
    end else if (window_done) begin
      window_wait_q <= 1'b0;
    end
  end

  // UPDATE PORT
  assign op_valid = state == DETACH || state == SPLICE;
  assign op_kind = state == DETACH ? 2'd1 : 2'd2;
  assign op_queue = queue;
  assign op_mpdu = current;
  assign op_prev = prev;
  assign op_next = next;
  assign op_link = state == DETACH ? prev_link : second;
  assign op_last = descriptor[54:46];
  assign op_cells = 8'((descriptor[13:0] + 14'd63) >> 6);
  assign op_length = descriptor[13:0];
  assign op_tidx = tidx;
  assign op_head = next_record;

  assign busy = state != IDLE || slot_valid[0] || ev_drop_retry;

endmodule
