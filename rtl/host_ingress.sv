// Host stream slave that checks MPDU framing and writes beats and descriptor entries into the two-clock buffers.
module host_ingress (
  input  logic clk,
  input  logic rst,
  input  logic rst_all,          // every domain in reset, as at power-up

  // HOST STREAM
  input  logic host_tvalid,
  output logic host_tready,
  input  logic [63:0] host_tdata,
  input  logic [7:0] host_tkeep,
  input  logic host_tlast,
  input  logic [17:0] host_tuser,

  // DATA BUFFER
  output logic data_write,
  output logic [63:0] data_write_data,
  input  logic [6:0] data_level,
  input  logic data_open,
  input  logic data_stopping,

  // DESCRIPTOR BUFFER
  output logic descriptor_write,
  output logic [45:0] descriptor_write_data,
  input  logic [5:0] descriptor_level,
  input  logic descriptor_open,
  input  logic descriptor_stopping
);

  localparam logic [13:0] MAX_LENGTH = 14'd11454;

  // Descriptor entries: bit 45 is 0 for a head and 1 for a tail. A head of a one-beat MPDU carries its own tail
  // in bits 44 and 43, so every beat writes at most one entry.
  localparam int KIND = 45;
  localparam int WITH_TAIL = 44;
  localparam int TAIL_BAD = 43;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    BODY    = 2'd1,
    DISCARD = 2'd2,
    PAD     = 2'd3
  } state_t;

  // INPUT REGISTER
  logic ready_q;
  logic accept;
  logic beat_valid_q;
  logic [63:0] beat_data_q;
  logic [7:0] beat_keep_q;
  logic beat_last_q;
  logic [17:0] beat_user_q;
  logic in_packet_q;             // first beat taken, host_tlast not yet

  // PROCESSING STATE
  state_t state_q;
  state_t state_next;
  logic [10:0] remaining_q;      // stated beats not yet written
  logic [10:0] remaining_next;
  logic [7:0] last_keep_q;
  logic [7:0] last_keep_next;
  logic bad_q;
  logic bad_next;

  logic open;
  logic room;
  logic consume;
  logic pad_step;
  logic [13:0] length;
  logic length_bad;
  logic [10:0] beat_count;
  logic [7:0] length_keep;
  logic keep_full;
  logic [6:0] data_level_after;
  logic [5:0] descriptor_level_after;
  logic ready_next;

  assign accept = host_tvalid && ready_q;
  assign open = data_open && descriptor_open;
  assign room = (data_level != 7'd64) && (descriptor_level != 6'd32);
  assign consume = beat_valid_q && open && (state_q != PAD) && room;
  assign pad_step = open && (state_q == PAD) && room;

  // FIRST BEAT DECODE
  assign length = beat_user_q[13:0];
  assign length_bad = (length == 14'd0) || (length > MAX_LENGTH);
  assign beat_count = 11'((length + 14'd7) >> 3);
  assign keep_full = (beat_keep_q == 8'hFF);

  always_comb begin
    case (length[2:0])
      3'd1: length_keep = 8'h01;
      3'd2: length_keep = 8'h03;
      3'd3: length_keep = 8'h07;
      3'd4: length_keep = 8'h0F;
      3'd5: length_keep = 8'h1F;
      3'd6: length_keep = 8'h3F;
      3'd7: length_keep = 8'h7F;
      default: length_keep = 8'hFF;
    endcase
  end

  // BEAT PROCESSING
  always_comb begin
    state_next = state_q;
    remaining_next = remaining_q;
    last_keep_next = last_keep_q;
    bad_next = bad_q;
    data_write = 1'b0;
    data_write_data = beat_data_q;
    descriptor_write = 1'b0;
    descriptor_write_data = '0;

    if (!open) begin
      // A flush drops the held beat, and the rest of a packet already started is discarded
      state_next = in_packet_q ? DISCARD : IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (consume) begin
            if (length_bad) begin
              descriptor_write = 1'b1;
              descriptor_write_data[KIND] = 1'b1;
              descriptor_write_data[0] = 1'b1;
              state_next = beat_last_q ? IDLE : DISCARD;
            end else begin
              data_write = 1'b1;
              descriptor_write = 1'b1;
              descriptor_write_data[17:0] = beat_user_q;
              remaining_next = beat_count - 11'd1;
              last_keep_next = length_keep;
              bad_next = !keep_full;
              if (beat_count == 11'd1) begin
                descriptor_write_data[WITH_TAIL] = 1'b1;
                descriptor_write_data[TAIL_BAD] = !beat_last_q || (beat_keep_q != length_keep);
                state_next = beat_last_q ? IDLE : DISCARD;
              end else if (beat_last_q) begin
                state_next = PAD;
              end else begin
                state_next = BODY;
              end
            end
          end
        end

        BODY: begin
          if (consume) begin
            data_write = 1'b1;
            remaining_next = remaining_q - 11'd1;
            if (remaining_q == 11'd1) begin
              descriptor_write = 1'b1;
              descriptor_write_data[KIND] = 1'b1;
              descriptor_write_data[0] = bad_q || !beat_last_q || (beat_keep_q != last_keep_q);
              state_next = beat_last_q ? IDLE : DISCARD;
            end else begin
              bad_next = bad_q || !keep_full;
              if (beat_last_q) begin
                state_next = PAD;
              end
            end
          end
        end

        DISCARD: begin
          if (consume && beat_last_q) begin
            state_next = IDLE;
          end
        end

        PAD: begin
          if (pad_step) begin
            data_write = 1'b1;
            data_write_data = '0;
            remaining_next = remaining_q - 11'd1;
            if (remaining_q == 11'd1) begin
              descriptor_write = 1'b1;
              descriptor_write_data[KIND] = 1'b1;
              descriptor_write_data[0] = 1'b1;
              state_next = IDLE;
            end
          end
        end

        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  // READY
  // The ready flop looks one beat ahead: the held beat and one more must fit in both buffers, and the levels
  // already count the reader's progress late, so they never show more room than there is.
  assign data_level_after = data_level + {6'd0, data_write};
  assign descriptor_level_after = descriptor_level + {5'd0, descriptor_write};
  assign ready_next = open && !data_stopping && !descriptor_stopping && (state_next != PAD)
                      && (data_level_after <= 7'd62) && (descriptor_level_after <= 6'd30);

  // A beat that ends its MPDU short closes the port at once, so that no beat of the next MPDU is taken before the
  // padding is written
  logic short_end;

  assign short_end = host_tlast
                     && (state_next == BODY ? |remaining_next[10:1]
                         : state_next == IDLE && host_tuser[13:0] > 14'd8 && host_tuser[13:0] <= MAX_LENGTH);

  // REGISTERS
  // A host reset drops the held beat like a flush, but keeps in_packet_q, so that the rest of an MPDU that it
  // cuts is discarded. Only a reset of all three domains together clears it, because its power-up value is random.
  always_ff @(posedge clk) begin
    if (rst_all) begin
      in_packet_q <= 1'b0;
    end else if (accept) begin
      in_packet_q <= !host_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      beat_valid_q <= 1'b0;
      state_q <= in_packet_q ? DISCARD : IDLE;
      remaining_q <= '0;
      last_keep_q <= '0;
      bad_q <= 1'b0;
    end else begin
      ready_q <= ready_next && !(accept && short_end);
      if (accept) begin
        beat_valid_q <= 1'b1;
      end else if (consume || !open) begin
        beat_valid_q <= 1'b0;
      end
      state_q <= state_next;
      remaining_q <= remaining_next;
      last_keep_q <= last_keep_next;
      bad_q <= bad_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data_q <= host_tdata;
      beat_keep_q <= host_tkeep;
      beat_last_q <= host_tlast;
      beat_user_q <= host_tuser;
    end
  end

  assign host_tready = ready_q;

endmodule
