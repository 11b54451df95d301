// Always-on time base: a tick every 1024 core cycles and a count of ticks.
module time_base (
  input  logic clk,
  input  logic rst,
  output logic tick,
  output logic [15:0] now
);

  logic [9:0] cycle_q;
  logic tick_q;
  logic [15:0] now_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_q <= '0;
      tick_q <= 1'b0;
      now_q <= '0;
    end else begin
      cycle_q <= cycle_q + 10'd1;
      tick_q <= (cycle_q == 10'd1023);
      if (tick_q) begin
        now_q <= now_q + 16'd1;
      end
    end
  end

  assign tick = tick_q;
  assign now = now_q;

endmodule
