// Trigger input register and queue choice that start a response one cycle after the trigger is taken.
module trigger_stage (
  input  logic clk,
  input  logic rst,
  input  logic regions_rst,

  // TRIGGER PORT
  input  logic trig_valid,
  output logic trig_ready,
  input  logic [63:0] trig_data,

  // RESPONSE CONTROL
  input  logic [15:0] tid_nonempty,
  input  logic resp_done,
  output logic [63:0] trig_word,
  output logic trig_taken,       // edge 0 to edge 1, opens the gates
  output logic resp_start,       // edge 1 to edge 2
  output logic walk_iface,
  output logic [2:0] walk_tid,
  output logic walk_any,
  output logic resp_busy
);

  localparam logic [1:0] AC_BE = 2'd0;
  localparam logic [1:0] AC_BK = 2'd1;
  localparam logic [1:0] AC_VI = 2'd2;
  localparam logic [1:0] AC_VO = 2'd3;

  logic ready_q;
  logic busy_q;
  logic taken_q;
  logic start_q;
  logic [63:0] word_q;
  logic iface_q;
  logic [2:0] tid_q;
  logic any_q;
  logic accept;

  // EDGE 0
  assign accept = trig_valid && ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      busy_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      ready_q <= !regions_rst && !accept && !(busy_q && !resp_done);
      busy_q <= accept || (busy_q && !resp_done);
      taken_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_q <= trig_data;
    end
  end

  // EDGE 1: QUEUE CHOICE
  logic [7:0] candidates;
  logic [3:0] ac_nonempty;       // index is the AC
  logic [1:0] preferred;
  logic [1:0] chosen_ac;
  logic chosen_any;
  logic [2:0] chosen_tid;

  assign candidates = word_q[33] ? tid_nonempty[15:8] : tid_nonempty[7:0];
  assign preferred = word_q[32:31];
  assign ac_nonempty[AC_BE] = candidates[0] || candidates[3];
  assign ac_nonempty[AC_BK] = candidates[1] || candidates[2];
  assign ac_nonempty[AC_VI] = candidates[4] || candidates[5];
  assign ac_nonempty[AC_VO] = candidates[6] || candidates[7];

  always_comb begin
    chosen_any = 1'b1;
    if (ac_nonempty[preferred]) begin
      chosen_ac = preferred;
    end else if (ac_nonempty[AC_VO]) begin
      chosen_ac = AC_VO;
    end else if (ac_nonempty[AC_VI]) begin
      chosen_ac = AC_VI;
    end else if (ac_nonempty[AC_BE]) begin
      chosen_ac = AC_BE;
    end else if (ac_nonempty[AC_BK]) begin
      chosen_ac = AC_BK;
    end else begin
      chosen_ac = preferred;
      chosen_any = 1'b0;
    end
  end

  // Higher TID of the AC first
  always_comb begin
    case (chosen_ac)
      AC_BE: chosen_tid = candidates[3] ? 3'd3 : 3'd0;
      AC_BK: chosen_tid = candidates[2] ? 3'd2 : 3'd1;
      AC_VI: chosen_tid = candidates[5] ? 3'd5 : 3'd4;
      default: chosen_tid = candidates[7] ? 3'd7 : 3'd6;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
    end else begin
      start_q <= taken_q;
    end
  end

  always_ff @(posedge clk) begin
    if (taken_q) begin
      iface_q <= word_q[33];
      tid_q <= chosen_tid;
      any_q <= chosen_any;
    end
  end

  assign trig_ready = ready_q;
  assign trig_word = word_q;
  assign trig_taken = taken_q;
  assign resp_start = start_q;
  assign walk_iface = iface_q;
  assign walk_tid = tid_q;
  assign walk_any = any_q;
  assign resp_busy = busy_q;

endmodule
