// Turns the trigger word and its rate-table row into the response length in bytes, words and quads.
module budget_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,          // trigger word valid, first stage samples it
  input  logic [11:0] ul_length,
  input  logic [1:0]  ltf_type,
  input  logic [2:0]  ltf_code,
  input  logic [1:0]  streams_less1,
  input  logic [63:0] rate_word,      // registered rate-table row, valid two cycles after start
  input  logic        head_present,   // first candidate known
  input  logic [11:0] head_need,      // its subframe size in quads
  output logic        budget_valid,   // the outputs below hold for this cycle only
  output logic [18:0] budget_words,
  output logic [19:0] budget_quads,
  output logic [2:0]  budget_tail,    // budget mod 8
  output logic        budget_any,     // at least one byte
  output logic        budget_last,    // exactly one word
  output logic        quads_ge1,
  output logic        quads_ge2,
  output logic        quads_ge3,
  output logic        head_loaded,
  output logic [21:0] head_slack,     // quads left after the first subframe, signed
  output logic        head_fit0,      // first subframe fits from quad 0
  output logic        head_fit1       // first subframe fits from quad 1
);

  // STAGE 1: LENGTH TIMES FIVE, RESIDUE, LTF TIME
  logic [3:0]  ltf_count;
  logic [8:0]  ltf_time_x3;
  logic [1:0]  residue_plus5;

  logic        s1_valid;
  logic [14:0] s1_length_x5;
  logic [9:0]  s1_offset;             // 50 + 3 x N_LTF x T_LTF
  logic [1:0]  s1_residue;            // (UL length + 5) mod 3
  logic        s1_long_symbol;
  logic [1:0]  s1_streams;

  always_comb begin
    case (ltf_code)
      3'd0:    ltf_count = 4'd1;
      3'd1:    ltf_count = 4'd2;
      3'd2:    ltf_count = 4'd4;
      3'd3:    ltf_count = 4'd6;
      default: ltf_count = 4'd8;
    endcase
  end

  // Three times the LTF time, in units of 0.8 us
  always_comb begin
    if (ltf_type[1]) begin
      ltf_time_x3 = 9'(ltf_count * 6'd60);
    end else if (ltf_type[0]) begin
      ltf_time_x3 = 9'(ltf_count * 6'd30);
    end else begin
      ltf_time_x3 = 9'(ltf_count * 6'd18);
    end
  end

  // Residue mod 3 from base-4 digits, since 4 = 1 mod 3
  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 3'd6) begin
      add_mod3 = 2'(sum - 3'd6);
    end else if (sum >= 3'd3) begin
      add_mod3 = 2'(sum - 3'd3);
    end else begin
      add_mod3 = sum[1:0];
    end
  endfunction

  function automatic logic [1:0] digit_mod3(input logic [1:0] digit);
    digit_mod3 = (digit == 2'd3) ? 2'd0 : digit;
  endfunction

  always_comb begin
    logic [1:0] pair_a;
    logic [1:0] pair_b;
    logic [1:0] pair_c;
    pair_a = add_mod3(digit_mod3(ul_length[1:0]), digit_mod3(ul_length[3:2]));
    pair_b = add_mod3(digit_mod3(ul_length[5:4]), digit_mod3(ul_length[7:6]));
    pair_c = add_mod3(digit_mod3(ul_length[9:8]), digit_mod3(ul_length[11:10]));
    residue_plus5 = add_mod3(add_mod3(pair_a, pair_b), add_mod3(pair_c, 2'd2));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      s1_length_x5   <= {3'b000, ul_length} + {1'b0, ul_length, 2'b00};
      s1_offset      <= 10'd50 + {1'b0, ltf_time_x3};
      s1_residue     <= residue_plus5;
      s1_long_symbol <= ltf_type[1];
      s1_streams     <= streams_less1;
    end
  end

  // STAGE 2: THREE TIMES THE DATA TIME, CLAMPED
  // 3 x D = 5 x UL length - 50 - 3 x N_LTF x T_LTF - 5 x residue, exact because 5 x (UL length + 5 - residue) is a multiple of 3
  logic signed [15:0] data_time_x3;
  logic        s2_valid;
  logic [14:0] s2_data_time_x3;
  logic        s2_long_symbol;
  logic [1:0]  s2_streams;

  assign data_time_x3 = $signed({1'b0, s1_length_x5})
                      - $signed({6'd0, s1_offset})
                      - $signed({12'd0, s1_residue, 2'b00})
                      - $signed({14'd0, s1_residue});

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_data_time_x3 <= data_time_x3[15] ? 15'd0 : data_time_x3[14:0];
      s2_long_symbol  <= s1_long_symbol;
      s2_streams      <= s1_streams;
    end
  end

  // STAGE 3: RECIPROCAL PRODUCT, TWO PARTS
  // floor(D / 18) = (3D x 4855) >> 18 and floor(D / 20) = (3D x 8739) >> 19, exact for D below 8192
  // 4855 = 4864 - 9 and 8739 = 8704 + 35
  logic [28:0] part_high;
  logic signed [21:0] part_low;
  logic        s3_valid;
  logic [28:0] s3_part_high;
  logic signed [21:0] s3_part_low;
  logic        s3_long_symbol;
  logic [15:0] s3_bits_per_symbol;

  always_comb begin
    logic [28:0] y;
    y = {14'd0, s2_data_time_x3};
    if (s2_long_symbol) begin
      part_high = (y << 13) + (y << 9);
      part_low  = $signed({2'b00, 20'(y << 5)}) + $signed({2'b00, 20'(y << 1)}) + $signed({7'd0, s2_data_time_x3});
    end else begin
      part_high = (y << 12) + (y << 9) + (y << 8);
      part_low  = -$signed({4'd0, 18'(y << 3)}) - $signed({7'd0, s2_data_time_x3});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_part_high       <= part_high;
      s3_part_low        <= part_low;
      s3_long_symbol     <= s2_long_symbol;
      s3_bits_per_symbol <= rate_word[{s2_streams, 4'b0000} +: 16];
    end
  end

  // STAGE 4: SYMBOL COUNT
  logic [8:0]  symbols_short;
  logic [8:0]  symbols_long;
  logic        s4_valid;
  logic [8:0]  s4_symbols;
  logic [15:0] s4_bits_per_symbol;

  assign symbols_short = 9'((s3_part_high + 29'(s3_part_low)) >> 18);
  assign symbols_long  = 9'((s3_part_high + 29'(s3_part_low)) >> 19);

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_symbols         <= s3_long_symbol ? symbols_long : symbols_short;
      s4_bits_per_symbol <= s3_bits_per_symbol;
    end
  end

  // STAGE 5: PARTIAL PRODUCTS OF N_SYM x N_DBPS
  logic        s5_valid;
  logic [20:0] s5_product_low;
  logic [19:0] s5_product_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_product_low  <= 21'(s4_symbols[4:0] * s4_bits_per_symbol);
      s5_product_high <= 20'(s4_symbols[8:5] * s4_bits_per_symbol);
    end
  end

  // STAGE 6: BUDGET AND FIRST-WORD FLAGS
  // Budget = (P - 16) / 8 rounded down, with P the bit count; every flag below is a parallel compare on P
  logic [25:0] bits_total;
  logic [21:0] budget_bytes;
  logic [25:0] head_bits;
  logic signed [26:0] head_margin;

  assign bits_total   = {5'd0, s5_product_low} + {1'b0, s5_product_high, 5'd0};
  assign budget_bytes = 22'((bits_total - 26'd16) >> 3);
  assign head_bits    = {9'd0, head_need, 5'd0} + 26'd16;
  assign head_margin  = $signed({1'b0, bits_total}) - $signed({1'b0, head_bits});

  assign budget_valid = s5_valid;
  assign budget_words = 19'((bits_total + 26'd40) >> 6);
  assign budget_quads = budget_bytes[21:2];
  assign budget_tail  = budget_bytes[2:0];
  assign budget_any   = (bits_total >= 26'd24);
  assign budget_last  = (bits_total < 26'd88);
  assign quads_ge1    = (bits_total >= 26'd48);
  assign quads_ge2    = (bits_total >= 26'd80);
  assign quads_ge3    = (bits_total >= 26'd112);
  assign head_loaded  = s5_valid && head_present;
  assign head_slack   = 22'(head_margin >>> 5);
  assign head_fit0    = !head_margin[26];
  assign head_fit1    = (head_margin >= 27'sd32);

endmodule
