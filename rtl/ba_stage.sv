// Block-ack input register, three beats deep, feeding the scoreboard in the queue region.
module ba_stage (
  input  logic clk,
  input  logic rst,
  input  logic regions_rst,
  input  logic queue_on,

  // BLOCK-ACK PORT
  input  logic ba_valid,
  output logic ba_ready,
  input  logic [63:0] ba_data,
  input  logic ba_last,

  // SCOREBOARD
  output logic ba_beat_valid,
  input  logic ba_beat_ready,
  output logic [63:0] ba_beat_data,
  output logic ba_beat_last
);

  logic ready_q;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic [64:0] entry_q [3];      // {last, data}
  logic accept;
  logic take;

  assign accept = ba_valid && ready_q;
  assign take = (count_q != 2'd0) && ba_beat_ready && queue_on && !regions_rst;
  assign count_next = count_q + {1'b0, accept} - {1'b0, take};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      // One entry is kept spare for the beat that arrives while the queue region's gate is opening
      ready_q <= !regions_rst && (count_next <= 2'd2);
      count_q <= count_next;
    end
  end

  // Entry 0 is always the oldest beat
  logic [1:0] write_slot;

  assign write_slot = count_q - {1'b0, take};

  always_ff @(posedge clk) begin
    if (take) begin
      entry_q[0] <= entry_q[1];
      entry_q[1] <= entry_q[2];
    end
    if (accept) begin
      entry_q[write_slot] <= {ba_last, ba_data};
    end
  end

  assign ba_ready = ready_q;
  assign ba_beat_valid = (count_q != 2'd0);
  assign ba_beat_data = entry_q[0][63:0];
  assign ba_beat_last = entry_q[0][64];

endmodule
