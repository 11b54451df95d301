// Queue-size reporter: per-TID QoS Control sizes and per-interface BSR words on the report port.
module reporter (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] tid_bytes,     // 16 x 16 bits, index 8 x interface + TID
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [31:0]  rpt_data,
  output logic         reporter_busy
);

  // SNAPSHOT
  // The region may sleep through a size change, so the first clocked edge compares the sizes with the last snapshot
  logic [255:0] snapshot;
  logic         changed;
  logic [4:0]   settle;

  assign changed = (tid_bytes != snapshot);

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot <= '0;
      settle   <= '0;
    end else begin
      snapshot <= tid_bytes;
      settle   <= {settle[3:0], changed};
    end
  end

  // STAGE A: PER-TID UNITS AND PER-AC SUMS
  logic [7:0]  tid_units [16];
  logic [15:0] tid_nonempty;
  logic [16:0] ac_bytes  [2][4];      // index ACI: 0 BE, 1 BK, 2 VI, 3 VO

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < 16; t++) begin
        tid_units[t] <= 8'd0;
      end
      tid_nonempty <= '0;
      for (int i = 0; i < 2; i++) begin
        for (int a = 0; a < 4; a++) begin
          ac_bytes[i][a] <= 17'd0;
        end
      end
    end else begin
      for (int t = 0; t < 16; t++) begin
        logic [15:0] size;
        logic [8:0]  units;
        size = snapshot[16*t +: 16];
        units = {1'b0, size[15:8]} + {8'd0, (size[7:0] != 8'd0)};
        tid_units[t]    <= (units > 9'd254) ? 8'd254 : units[7:0];
        tid_nonempty[t] <= (size != 16'd0);
      end
      for (int i = 0; i < 2; i++) begin
        ac_bytes[i][0] <= {1'b0, snapshot[16*(8*i+0) +: 16]} + {1'b0, snapshot[16*(8*i+3) +: 16]};
        ac_bytes[i][1] <= {1'b0, snapshot[16*(8*i+1) +: 16]} + {1'b0, snapshot[16*(8*i+2) +: 16]};
        ac_bytes[i][2] <= {1'b0, snapshot[16*(8*i+4) +: 16]} + {1'b0, snapshot[16*(8*i+5) +: 16]};
        ac_bytes[i][3] <= {1'b0, snapshot[16*(8*i+6) +: 16]} + {1'b0, snapshot[16*(8*i+7) +: 16]};
      end
    end
  end

  // STAGE B: TOTAL, ACI HIGH, BITMAP, DELTA TID
  logic [18:0] total_bytes [2];
  logic [16:0] high_bytes  [2];
  logic [1:0]  aci_high    [2];
  logic [3:0]  aci_bitmap  [2];
  logic [1:0]  delta_tid   [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 2; i++) begin
        total_bytes[i] <= 19'd0;
        high_bytes[i]  <= 17'd0;
        aci_high[i]    <= 2'd0;
        aci_bitmap[i]  <= 4'd0;
        delta_tid[i]   <= 2'd0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        logic [7:0] nonempty;
        logic [3:0] ac_nonempty;
        logic [3:0] tid_count;
        logic [2:0] ac_count;
        nonempty = tid_nonempty[8*i +: 8];
        ac_nonempty[0] = nonempty[0] || nonempty[3];
        ac_nonempty[1] = nonempty[1] || nonempty[2];
        ac_nonempty[2] = nonempty[4] || nonempty[5];
        ac_nonempty[3] = nonempty[6] || nonempty[7];
        tid_count = 4'd0;
        for (int t = 0; t < 8; t++) begin
          tid_count = tid_count + {3'd0, nonempty[t]};
        end
        ac_count = 3'd0;
        for (int a = 0; a < 4; a++) begin
          ac_count = ac_count + {2'd0, ac_nonempty[a]};
        end

        total_bytes[i] <= {2'b00, ac_bytes[i][0]} + {2'b00, ac_bytes[i][1]} + {2'b00, ac_bytes[i][2]} + {2'b00, ac_bytes[i][3]};

        // Order of precedence VO, VI, BE, BK
        if (ac_nonempty[3]) begin
          aci_high[i]   <= 2'd3;
          high_bytes[i] <= ac_bytes[i][3];
        end else if (ac_nonempty[2]) begin
          aci_high[i]   <= 2'd2;
          high_bytes[i] <= ac_bytes[i][2];
        end else if (ac_nonempty[0]) begin
          aci_high[i]   <= 2'd0;
          high_bytes[i] <= ac_bytes[i][0];
        end else begin
          aci_high[i]   <= ac_nonempty[1] ? 2'd1 : 2'd0;
          high_bytes[i] <= ac_bytes[i][1];
        end

        // All eight TIDs non-empty is coded as an empty bitmap with delta TID 3
        if (nonempty == 8'hFF) begin
          aci_bitmap[i] <= 4'd0;
          delta_tid[i]  <= 2'd3;
        end else begin
          aci_bitmap[i] <= ac_nonempty;
          delta_tid[i]  <= 2'(tid_count - {1'b0, ac_count});
        end
      end
    end
  end

  // STAGE C: SCALING FACTOR AND ROUNDED SIZES IN EVERY UNIT
  logic [1:0]  scale       [2];
  logic [15:0] total_units [2][4];
  logic [13:0] high_units  [2][4];
  logic [1:0]  c_aci_high  [2];
  logic [3:0]  c_aci_bitmap [2];
  logic [1:0]  c_delta_tid [2];

  function automatic logic [15:0] units_up(input logic [18:0] size, input int shift);
    logic [18:0] mask;
    mask = (19'd1 << shift) - 19'd1;
    units_up = 16'((size >> shift) + {18'd0, ((size & mask) != 19'd0)});
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 2; i++) begin
        scale[i]        <= 2'd0;
        c_aci_high[i]   <= 2'd0;
        c_aci_bitmap[i] <= 4'd0;
        c_delta_tid[i]  <= 2'd0;
        for (int s = 0; s < 4; s++) begin
          total_units[i][s] <= 16'd0;
          high_units[i][s]  <= 14'd0;
        end
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (total_bytes[i] <= 19'd4064) begin
          scale[i] <= 2'd0;
        end else if (total_bytes[i] <= 19'd65024) begin
          scale[i] <= 2'd1;
        end else if (total_bytes[i] <= 19'd520192) begin
          scale[i] <= 2'd2;
        end else begin
          scale[i] <= 2'd3;
        end
        total_units[i][0] <= units_up(total_bytes[i], 4);
        total_units[i][1] <= units_up(total_bytes[i], 8);
        total_units[i][2] <= units_up(total_bytes[i], 11);
        total_units[i][3] <= units_up(total_bytes[i], 15);
        high_units[i][0]  <= 14'(units_up({2'b00, high_bytes[i]}, 4));
        high_units[i][1]  <= 14'(units_up({2'b00, high_bytes[i]}, 8));
        high_units[i][2]  <= 14'(units_up({2'b00, high_bytes[i]}, 11));
        high_units[i][3]  <= 14'(units_up({2'b00, high_bytes[i]}, 15));
        c_aci_high[i]     <= aci_high[i];
        c_aci_bitmap[i]   <= aci_bitmap[i];
        c_delta_tid[i]    <= delta_tid[i];
      end
    end
  end

  // STAGE D: BSR FIELDS
  logic [25:0] bsr_fields [2];

  function automatic logic [7:0] cap_254(input logic [15:0] units);
    cap_254 = (units > 16'd254) ? 8'd254 : units[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      bsr_fields[0] <= 26'd0;
      bsr_fields[1] <= 26'd0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        bsr_fields[i] <= {cap_254(total_units[i][scale[i]]),
                          cap_254({2'b00, high_units[i][scale[i]]}),
                          scale[i],
                          c_aci_high[i],
                          c_delta_tid[i],
                          c_aci_bitmap[i]};
      end
    end
  end

  // CHANGES AGAINST THE LAST WORDS SENT
  logic [7:0]  sent_units [16];
  logic [25:0] sent_bsr   [2];
  logic [15:0] tid_differs;
  logic [1:0]  bsr_differs;

  always_ff @(posedge clk) begin
    if (rst) begin
      tid_differs <= '0;
      bsr_differs <= '0;
    end else begin
      for (int t = 0; t < 16; t++) begin
        tid_differs[t] <= (tid_units[t] != sent_units[t]);
      end
      for (int i = 0; i < 2; i++) begin
        bsr_differs[i] <= (bsr_fields[i] != sent_bsr[i]);
      end
    end
  end

  // SENDER
  // The send decisions compare the live words with the last ones sent, because a registered flag can be a
  // cycle behind a size that has just changed back, and would send a copy of the last word.
  // The BSR word of a round waits three cycles for its pipeline, which runs that much behind the per-TID sizes.
  typedef enum logic [2:0] {
    SCAN,
    WAIT_BSR,
    CHECK_BSR,
    SEND,
    GAP
  } sender_t;

  sender_t    state;
  logic       interface_index;
  logic [3:0] next_tid;               // 0 to 8
  logic [1:0] wait_count;
  logic       sending_bsr;
  logic [2:0] sending_tid;
  logic [7:0] pending;
  logic [7:0] eligible;
  logic [2:0] lowest;
  logic [7:0] at_or_after;

  logic       bsr_live_differs;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      pending[t] = (tid_units[{interface_index, 3'(t)}] != sent_units[{interface_index, 3'(t)}]);
    end
  end

  assign bsr_live_differs = (bsr_fields[interface_index] != sent_bsr[interface_index]);
  assign at_or_after = 8'(9'h1FF << next_tid);
  assign eligible    = pending & at_or_after;

  always_comb begin
    lowest = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (eligible[t]) begin
        lowest = 3'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= SCAN;
      interface_index <= 1'b0;
      next_tid        <= 4'd0;
      wait_count      <= 2'd0;
      sending_bsr     <= 1'b0;
      sending_tid     <= 3'd0;
      rpt_valid       <= 1'b0;
      rpt_data        <= 32'd0;
      for (int t = 0; t < 16; t++) begin
        sent_units[t] <= 8'd0;
      end
      sent_bsr[0] <= 26'd0;
      sent_bsr[1] <= 26'd0;
    end else begin
      case (state)
        SCAN: begin
          if (eligible != 8'd0) begin
            rpt_valid   <= 1'b1;
            rpt_data    <= {2'b00, interface_index, lowest, 18'd0, tid_units[{interface_index, lowest}]};
            sending_bsr <= 1'b0;
            sending_tid <= lowest;
            next_tid    <= {1'b0, lowest} + 4'd1;
            state       <= SEND;
          end else if (bsr_differs[interface_index] || settle != 5'd0) begin
            wait_count <= 2'd2;
            state      <= WAIT_BSR;
          end else begin
            interface_index <= !interface_index;
            next_tid        <= 4'd0;
          end
        end
        WAIT_BSR: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= CHECK_BSR;
          end
        end
        CHECK_BSR: begin
          // A per-TID size that settled during the wait goes out ahead of the BSR word
          if (pending != 8'd0) begin
            next_tid <= 4'd0;
            state    <= SCAN;
          end else if (bsr_live_differs) begin
            rpt_valid   <= 1'b1;
            rpt_data    <= {2'b01, interface_index, 3'b000, bsr_fields[interface_index]};
            sending_bsr <= 1'b1;
            state       <= SEND;
          end else begin
            interface_index <= !interface_index;
            next_tid        <= 4'd0;
            state           <= SCAN;
          end
        end
        SEND: begin
          if (rpt_ready) begin
            rpt_valid <= 1'b0;
            if (sending_bsr) begin
              sent_bsr[interface_index] <= rpt_data[25:0];
            end else begin
              sent_units[{interface_index, sending_tid}] <= rpt_data[7:0];
            end
            state <= GAP;
          end
        end
        default: begin
          if (sending_bsr) begin
            interface_index <= !interface_index;
            next_tid        <= 4'd0;
          end
          state <= SCAN;
        end
      endcase
    end
  end

  assign reporter_busy = (settle != 5'd0) || (tid_differs != 16'd0) || (bsr_differs != 2'd0) || (state != SCAN);

endmodule
