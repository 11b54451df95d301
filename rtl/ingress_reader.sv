// Core-side reader that turns descriptor entries and data beats into the head, beat and tail handshakes of enqueue.
module ingress_reader (
  input  logic clk,
  input  logic rst,
  input  logic regions_rst,
  input  logic queue_on,

  // DESCRIPTOR BUFFER
  input  logic descriptor_valid,
  input  logic [45:0] descriptor_data,
  input  logic descriptor_cut,
  output logic descriptor_pop,

  // DATA BUFFER
  input  logic data_valid,
  input  logic [63:0] data_data,
  input  logic data_cut,
  output logic data_pop,
  output logic consumer_idle,

  // ENQUEUE
  output logic ing_head_valid,
  input  logic ing_head_ready,
  output logic [13:0] ing_head_length,
  output logic [2:0] ing_head_tid,
  output logic ing_head_iface,
  output logic ing_beat_valid,
  input  logic ing_beat_ready,
  output logic [63:0] ing_beat_data,
  output logic ing_tail_valid,
  input  logic ing_tail_ready,
  output logic ing_tail_bad,
  output logic ing_pending,
  output logic ev_drop_malformed
);

  localparam int KIND = 45;
  localparam int WITH_TAIL = 44;
  localparam int TAIL_BAD = 43;

  logic active_q;                // head passed on, tail not yet
  logic [10:0] beats_q;          // beats still to pass on
  logic own_tail_q;              // tail came with the head entry
  logic own_tail_bad_q;
  logic malformed_q;

  logic enable;
  logic entry_is_tail;
  logic head_fire;
  logic beat_fire;
  logic tail_fire;
  logic lone_tail;
  logic tail_from_entry;
  logic tail_cut;
  logic [10:0] head_beats;

  // Nothing moves into the queue region while its clock is stopped or while it is held in reset
  assign enable = queue_on && !regions_rst;
  assign entry_is_tail = descriptor_data[KIND];

  // HEAD
  assign ing_head_valid = !active_q && descriptor_valid && !entry_is_tail;
  assign ing_head_length = descriptor_data[13:0];
  assign ing_head_tid = descriptor_data[16:14];
  assign ing_head_iface = descriptor_data[17];
  assign head_fire = ing_head_valid && ing_head_ready && enable;
  assign head_beats = 11'((descriptor_data[13:0] + 14'd7) >> 3);

  // A tail entry with no head before it belongs to an MPDU whose length was refused on the host side
  assign lone_tail = !active_q && descriptor_valid && entry_is_tail;

  // BEATS
  // Once the data buffer has been drained by a flush, the rest of a cut MPDU is made of zero beats.
  assign ing_beat_valid = active_q && (beats_q != 11'd0) && (data_valid || data_cut);
  assign ing_beat_data = data_cut ? 64'd0 : data_data;
  assign beat_fire = ing_beat_valid && ing_beat_ready && enable;
  assign data_pop = beat_fire && !data_cut;

  // TAIL
  // The tail may go with the last beat, which saves a cycle on every MPDU
  logic beats_done;

  assign beats_done = (beats_q == 11'd0) || (beats_q == 11'd1 && ing_beat_valid);
  assign tail_from_entry = !own_tail_q && descriptor_valid && entry_is_tail;
  assign tail_cut = !own_tail_q && !descriptor_valid && descriptor_cut;
  assign ing_tail_valid = active_q && beats_done && (own_tail_q || tail_from_entry || tail_cut);
  assign ing_tail_bad = own_tail_q ? own_tail_bad_q : (tail_cut || descriptor_data[0]);
  assign tail_fire = ing_tail_valid && ing_tail_ready && enable;

  assign descriptor_pop = head_fire || lone_tail || (tail_fire && tail_from_entry);

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      beats_q <= '0;
      own_tail_q <= 1'b0;
      own_tail_bad_q <= 1'b0;
      malformed_q <= 1'b0;
    end else begin
      if (head_fire) begin
        active_q <= 1'b1;
        beats_q <= head_beats;
        own_tail_q <= descriptor_data[WITH_TAIL];
        own_tail_bad_q <= descriptor_data[TAIL_BAD];
      end else begin
        if (beat_fire) begin
          beats_q <= beats_q - 11'd1;
        end
        if (tail_fire) begin
          active_q <= 1'b0;
          own_tail_q <= 1'b0;
        end
      end
      // An MPDU cut short by a flush is not malformed and is not counted
      malformed_q <= (lone_tail && descriptor_data[0]) || (tail_fire && ing_tail_bad && !tail_cut);
    end
  end

  assign consumer_idle = !active_q;
  assign ing_pending = active_q || descriptor_valid || data_valid;
  assign ev_drop_malformed = malformed_q;

endmodule
