// Register map of the block: configuration, status, drop counters and access to the rate table.
module core_registers #(
  parameter int QUEUE_COUNT = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic table_access,

  // REGISTER ACCESS
  input  logic bus_valid,
  input  logic bus_write,
  input  logic [13:0] bus_addr,    // word address, byte address bits 15:2
  input  logic [31:0] bus_wdata,
  output logic bus_done,
  output logic [31:0] bus_rdata,

  // STATUS
  input  logic [9:0] free_cells,
  input  logic resp_busy,
  input  logic [QUEUE_COUNT*26-1:0] queue_status,
  input  logic [15:0] tid_nonempty,
  input  logic [15:0] tid_entering,

  // EVENTS
  input  logic ev_drop_malformed,
  input  logic ev_drop_unmapped,
  input  logic ev_drop_expired,
  input  logic ev_drop_retry,
  input  logic ev_ba_malformed,

  // CONFIGURATION
  output logic [3:0] cfg_hold,
  output logic [63:0] cfg_lifetime,
  output logic [3:0] cfg_retry_limit,
  output logic [175:0] cfg_agreement,
  output logic [79:0] cfg_tid_map,

  // RATE TABLE
  output logic rate_req,
  output logic rate_write,
  output logic [6:0] rate_row,
  output logic [63:0] rate_wdata,
  input  logic rate_ack,
  input  logic [63:0] rate_rdata
);

  localparam logic [31:0] DESIGN_ID = 32'h4B510001;
  localparam int HALF_QUEUES = QUEUE_COUNT / 2;

  // TABLE CLOCK
  // Everything here but the drop counters changes only on an access or a core reset, so it runs on a gated
  // clock. The enable is not registered: a registered one would miss the only edge of a one-cycle reset and
  // the writing edge of an access.
  logic table_enable;
  logic table_clk;

  assign table_enable = rst || table_access;

  clock_gate u_gate_table (
    .clk(clk),
    .enable(table_enable),
    .scan_enable(scan_en),
    .gated_clk(table_clk)
  );

  // ADDRESS DECODE
  logic hit_id;
  logic hit_control;
  logic hit_status;
  logic hit_lifetime;
  logic hit_retry;
  logic hit_agreement;
  logic hit_tid_map;
  logic hit_counter;
  logic hit_queue;
  logic hit_rate;
  logic [1:0] lifetime_index;
  logic [3:0] table_index;
  logic [2:0] counter_index;

  assign lifetime_index = bus_addr[1:0];
  assign table_index = bus_addr[3:0];
  assign counter_index = bus_addr[2:0];
  assign hit_id = (bus_addr == 14'h0000);
  assign hit_control = (bus_addr == 14'h0001);
  assign hit_status = (bus_addr == 14'h0002);
  assign hit_lifetime = (bus_addr[13:2] == 12'h001);
  assign hit_retry = (bus_addr == 14'h0008);
  assign hit_agreement = (bus_addr[13:4] == 10'h001);
  assign hit_tid_map = (bus_addr[13:4] == 10'h002);
  assign hit_counter = (bus_addr[13:3] == 11'h008) && (counter_index < 3'd5);
  assign hit_queue = (bus_addr[13:4] == 10'h008) && ({28'd0, table_index} < QUEUE_COUNT);
  assign hit_rate = (bus_addr[13:8] == 6'b000001);

  logic write_now;
  logic read_now;

  assign write_now = bus_valid && bus_write;
  assign read_now = bus_valid && !bus_write;

  // CONFIGURATION REGISTERS
  logic [3:0] hold_q;
  logic [15:0] lifetime_q [4];
  logic [3:0] retry_limit_q;
  logic [10:0] agreement_q [16];
  logic [4:0] tid_map_q [16];
  logic [10:0] agreement_value;
  logic [4:0] tid_map_value;

  // Agreement sizes outside 64..1024 are clamped
  always_comb begin
    if (bus_wdata[10:0] < 11'd64) begin
      agreement_value = 11'd64;
    end else if (bus_wdata[10:0] > 11'd1024) begin
      agreement_value = 11'd1024;
    end else begin
      agreement_value = bus_wdata[10:0];
    end
  end

  // A queue number past the last queue leaves the pair unmapped
  assign tid_map_value = {bus_wdata[4] && ({28'd0, bus_wdata[3:0]} < QUEUE_COUNT), bus_wdata[3:0]};

  // A queue that another pair holds is refused, so that no list ever carries two TIDs
  logic queue_taken;

  always_comb begin
    queue_taken = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (4'(i) != table_index && tid_map_q[i] == tid_map_value && tid_map_value[4]) begin
        queue_taken = 1'b1;
      end
    end
  end

  // Place of each TID in the order 0, 1, 4, 6, 5, 7, 3, 2 in which queues are handed out at reset
  localparam int TID_RANK [8] = '{0, 1, 7, 6, 2, 4, 3, 5};

  function automatic logic [4:0] tid_map_reset(input int index);
    int iface;
    int tid;
    int queue;
    iface = index / 8;
    tid = index % 8;
    if (TID_RANK[tid] >= HALF_QUEUES) begin
      return 5'd0;
    end
    queue = iface * HALF_QUEUES;
    for (int lower = 0; lower < tid; lower++) begin
      if (TID_RANK[lower] < HALF_QUEUES) begin
        queue++;
      end
    end
    return {1'b1, 4'(queue)};
  endfunction

  always_ff @(posedge table_clk) begin
    if (rst) begin
      hold_q <= '0;
      retry_limit_q <= 4'd7;
      for (int i = 0; i < 4; i++) begin
        lifetime_q[i] <= '0;
      end
      for (int i = 0; i < 16; i++) begin
        agreement_q[i] <= 11'd64;
        tid_map_q[i] <= tid_map_reset(i);
      end
    end else if (write_now) begin
      if (hit_control) begin
        hold_q <= bus_wdata[3:0];
      end
      if (hit_lifetime) begin
        lifetime_q[lifetime_index] <= bus_wdata[15:0];
      end
      if (hit_retry) begin
        retry_limit_q <= bus_wdata[3:0];
      end
      if (hit_agreement) begin
        agreement_q[table_index] <= agreement_value;
      end
      // With every pair owning its queue the map is fixed; otherwise it changes only while the pair has no MPDU
      // queued or on its way in
      if (hit_tid_map && QUEUE_COUNT < 16 && !tid_nonempty[table_index] && !tid_entering[table_index]
          && !queue_taken) begin
        tid_map_q[table_index] <= tid_map_value;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cfg_lifetime[16*i +: 16] = lifetime_q[i];
    end
    for (int i = 0; i < 16; i++) begin
      cfg_agreement[11*i +: 11] = agreement_q[i];
      cfg_tid_map[5*i +: 5] = tid_map_q[i];
    end
  end

  assign cfg_hold = hold_q;
  assign cfg_retry_limit = retry_limit_q;

  // DROP COUNTERS
  // An event in the cycle of a clearing read is kept and counts as 1.
  logic [4:0] events;
  logic [15:0] counter_q [5];
  logic [4:0] clear_counter;

  assign events = {ev_ba_malformed, ev_drop_retry, ev_drop_expired, ev_drop_unmapped, ev_drop_malformed};

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      clear_counter[i] = read_now && hit_counter && (counter_index == 3'(i));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (rst) begin
        counter_q[i] <= '0;
      end else if (clear_counter[i]) begin
        counter_q[i] <= {15'd0, events[i]};
      end else if (events[i] && counter_q[i] != 16'hFFFF) begin
        counter_q[i] <= counter_q[i] + 16'd1;
      end
    end
  end

  // READ, FIRST STAGE
  // Each group is narrowed to one word, then the second stage picks the group.
  logic [15:0] counter_word;

  always_comb begin
    case (counter_index)
      3'd0: counter_word = counter_q[0];
      3'd1: counter_word = counter_q[1];
      3'd2: counter_word = counter_q[2];
      3'd3: counter_word = counter_q[3];
      3'd4: counter_word = counter_q[4];
      default: counter_word = '0;
    endcase
  end

  logic [31:0] queue_word [16];

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      queue_word[q] = '0;
      if (q < QUEUE_COUNT) begin
        queue_word[q] = {6'd0, queue_status[26*q +: 26]};
      end
    end
  end

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    SELECT    = 2'd1,
    RATE_WAIT = 2'd2
  } state_t;

  state_t state_q;
  logic [8:0] group_q;           // one-hot: id, control, status, lifetime, retry, agreement, tid map, counter, queue
  logic [15:0] lifetime_word_q;
  logic [10:0] agreement_word_q;
  logic [4:0] tid_map_word_q;
  logic [15:0] counter_word_q;
  logic [31:0] queue_word_q;
  logic [31:0] rate_low_q;
  logic high_half_q;
  logic rate_req_q;
  logic rate_write_q;
  logic [6:0] rate_row_q;
  logic [63:0] rate_wdata_q;
  logic done_q;
  logic [31:0] rdata_q;
  logic rate_access;

  // A RATE_LOW write is only held here; every other rate-table access goes to the RAM
  assign rate_access = hit_rate && !(bus_write && !bus_addr[0]);

  always_ff @(posedge table_clk) begin
    if (bus_valid) begin
      group_q <= {hit_queue, hit_counter, hit_tid_map, hit_agreement, hit_retry, hit_lifetime, hit_status, hit_control,
                  hit_id} & {9{!bus_write}};
      lifetime_word_q <= lifetime_q[lifetime_index];
      agreement_word_q <= agreement_q[table_index];
      tid_map_word_q <= tid_map_q[table_index];
      counter_word_q <= counter_word;
      queue_word_q <= queue_word[table_index];
      high_half_q <= bus_addr[0];
    end
  end

  always_ff @(posedge table_clk) begin
    if (rst) begin
      rate_low_q <= '0;
    end else if (write_now && hit_rate && !bus_addr[0]) begin
      rate_low_q <= bus_wdata;
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge table_clk) begin
    if (rst) begin
      state_q <= IDLE;
      done_q <= 1'b0;
      rate_req_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (bus_valid && rate_access) begin
            rate_req_q <= 1'b1;
            state_q <= RATE_WAIT;
          end else if (bus_valid) begin
            state_q <= SELECT;
          end
        end
        SELECT: begin
          done_q <= 1'b1;
          state_q <= IDLE;
        end
        RATE_WAIT: begin
          if (rate_ack) begin
            rate_req_q <= 1'b0;
            done_q <= 1'b1;
            state_q <= IDLE;
          end
        end
        default: begin
          rate_req_q <= 1'b0;
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge table_clk) begin
    if (state_q == IDLE && bus_valid && rate_access) begin
      rate_write_q <= bus_write;
      rate_row_q <= bus_addr[7:1];
      rate_wdata_q <= {bus_wdata, rate_low_q};
    end
  end

  // READ, SECOND STAGE
  always_ff @(posedge table_clk) begin
    if (state_q == SELECT) begin
      rdata_q <= ({32{group_q[0]}} & DESIGN_ID)
               | ({32{group_q[1]}} & {28'd0, hold_q})
               | ({32{group_q[2]}} & {15'd0, resp_busy, 6'd0, free_cells})
               | ({32{group_q[3]}} & {16'd0, lifetime_word_q})
               | ({32{group_q[4]}} & {28'd0, retry_limit_q})
               | ({32{group_q[5]}} & {21'd0, agreement_word_q})
               | ({32{group_q[6]}} & {27'd0, tid_map_word_q})
               | ({32{group_q[7]}} & {16'd0, counter_word_q})
               | ({32{group_q[8]}} & queue_word_q);
    end else if (state_q == RATE_WAIT && rate_ack) begin
      rdata_q <= (high_half_q ? rate_rdata[63:32] : rate_rdata[31:0]) & {32{!rate_write_q}};
    end
  end

  assign bus_done = done_q;
  assign bus_rdata = rdata_q;
  assign rate_req = rate_req_q;
  assign rate_write = rate_write_q;
  assign rate_row = rate_row_q;
  assign rate_wdata = rate_wdata_q;

endmodule
