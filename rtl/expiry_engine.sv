// Lifetime expiry: on every time-base tick, frees expired MPDUs from the head of each queue.
module expiry_engine #(
  parameter int QUEUE_COUNT = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic init_busy,
  input  logic [15:0] now,
  input  logic [63:0] cfg_lifetime,

  // Queue state
  input  logic [QUEUE_COUNT*9-1:0]  head_index,
  input  logic [QUEUE_COUNT*55-1:0] head_record,
  input  logic [QUEUE_COUNT-1:0]    queue_empty,
  input  logic [QUEUE_COUNT*3-1:0]  boundary_passed,
  input  logic                      boundary_pending,

  // Ownership
  input  logic       walk_hold_valid,
  input  logic [3:0] walk_hold_queue,
  input  logic       walk_claim_valid,
  input  logic [3:0] walk_claim_queue,
  input  logic       release_active,
  input  logic [3:0] release_queue,
  input  logic       release_take_valid,
  input  logic [3:0] release_take_queue,
  output logic       active,
  output logic [3:0] queue,

  // RAM access
  output logic        link_valid,
  output logic [8:0]  link_row,
  input  logic        link_grant,
  input  logic        link_done,
  input  logic [19:0] link_rdata,
  output logic        desc_valid,
  output logic [8:0]  desc_row,
  input  logic        desc_grant,
  input  logic        desc_done,
  input  logic [58:0] desc_rdata,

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

  output logic ev_drop_expired,
  output logic busy
);

  // Queue numbers select per-queue state by their low bits, as the netlist does, so that a number past the last
  // queue, which no reset reaches, still selects a queue rather than nothing.
  localparam int QUEUE_BITS = $clog2(QUEUE_COUNT);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] VISIT = 3'd1;
  localparam logic [2:0] ROW = 3'd2;
  localparam logic [2:0] NEXT_DESCRIPTOR = 3'd3;
  localparam logic [2:0] DETACH = 3'd4;
  localparam logic [2:0] SPLICE = 3'd5;

  logic [2:0]  state;
  logic [15:0] scan_tick;
  logic [8:0]  head;
  logic [54:0] record;
  logic [9:0]  next;
  logic [9:0]  second;
  logic [54:0] next_record;
  logic        read_issued;
  logic        read_wait;

  // VISIT CHECK
  logic [54:0] visit_record;
  logic [2:0]  visit_tid;
  logic [1:0]  visit_ac;
  logic [15:0] lifetime;
  logic [15:0] age;
  logic        owned;
  logic        expired;
  logic [2:0]  visit_passed;
  logic        three_boundaries;
  logic        two_boundaries;
  logic        wrapped;

  assign visit_record = head_record[55*queue[QUEUE_BITS-1:0] +: 55];
  assign visit_tid = visit_record[53:51];
  assign visit_ac = visit_tid[2] ? {1'b1, visit_tid[1]} : {1'b0, visit_tid[1] ^ visit_tid[0]};
  assign lifetime = cfg_lifetime[16*visit_ac +: 16];
  assign age = now - visit_record[41:26];
  assign owned = (walk_hold_valid && walk_hold_queue == queue)
                 || (walk_claim_valid && walk_claim_queue == queue)
                 || (release_active && release_queue == queue)
                 || (release_take_valid && release_take_queue == queue);
  assign expired = !queue_empty[queue[QUEUE_BITS-1:0]] && lifetime != 16'd0 && (age > lifetime || wrapped);

  // AGE WRAP
  // The age is kept modulo 65536 ticks. A head that has seen three boundaries is older than 65536 ticks, and one that
  // has seen two is between 32768 and 98304 ticks old, so it has wrapped when its age reads below 32768. A boundary
  // that the queue table has not yet moved counts as seen, since the head entered before it.
  assign visit_passed = boundary_passed[3*queue[QUEUE_BITS-1:0] +: 3];
  assign three_boundaries = boundary_pending ? !visit_passed[1] : !visit_passed[2];
  assign two_boundaries = boundary_pending ? !visit_passed[0] : !visit_passed[1];
  assign wrapped = three_boundaries || (two_boundaries && !age[15]);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      scan_tick <= 16'd0;
      active <= 1'b0;
      queue <= 4'd0;
      read_wait <= 1'b0;
      read_issued <= 1'b0;
      ev_drop_expired <= 1'b0;
    end else begin
      ev_drop_expired <= 1'b0;

      case (state)
        IDLE: begin
          if (!init_busy && now != scan_tick) begin
            scan_tick <= now;
            queue <= 4'd0;
            state <= VISIT;
          end
        end

        VISIT: begin
          if (expired && !owned) begin
            active <= 1'b1;
            head <= head_index[9*queue[QUEUE_BITS-1:0] +: 9];
            record <= visit_record;
            state <= ROW;
            read_issued <= 1'b0;
          end else begin
            active <= 1'b0;
            if (queue == 4'(QUEUE_COUNT - 1)) begin
              state <= IDLE;
            end else begin
              queue <= queue + 4'd1;
            end
          end
        end

        ROW: begin
          if (link_valid && link_grant) begin
            read_wait <= 1'b1;
            read_issued <= 1'b1;
          end
          if (read_wait && link_done) begin
            read_wait <= 1'b0;
            next <= link_rdata[19:10];
            second <= link_rdata[9:0];
            state <= link_rdata[19] ? NEXT_DESCRIPTOR : DETACH;
            read_issued <= 1'b0;
          end
        end

        NEXT_DESCRIPTOR: begin
          if (desc_valid && desc_grant) begin
            read_wait <= 1'b1;
            read_issued <= 1'b1;
          end
          if (read_wait && desc_done) begin
            read_wait <= 1'b0;
            next_record <= {desc_rdata[58:30], desc_rdata[25:0]};
            state <= DETACH;
          end
        end

        DETACH: begin
          if (op_done) begin
            state <= SPLICE;
          end else if (op_reject) begin
            state <= ROW;
            read_issued <= 1'b0;
          end
        end

        SPLICE: begin
          if (op_done) begin
            ev_drop_expired <= 1'b1;
            state <= VISIT;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RAM REQUESTS
  assign link_valid = state == ROW && !read_issued;
  assign link_row = head;
  assign desc_valid = state == NEXT_DESCRIPTOR && !read_issued;
  assign desc_row = next[8:0];

  // UPDATE PORT
  assign op_valid = state == DETACH || state == SPLICE;
  assign op_kind = state == DETACH ? 2'd1 : 2'd2;
  assign op_queue = queue;
  assign op_mpdu = head;
  assign op_prev = 10'd0;
  assign op_next = next;
  assign op_link = second;
  assign op_last = record[50:42];
  assign op_cells = 8'((record[13:0] + 14'd63) >> 6);
  assign op_length = record[13:0];
  assign op_tidx = record[54:51];
  assign op_head = next_record;

  assign busy = state != IDLE || now != scan_tick || ev_drop_expired;

endmodule
