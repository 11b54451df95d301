// Two-flop synchroniser for levels and Gray-coded words from another clock.
module bit_sync #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // No reset on either stage, so nothing but the foreign signal enters the first
  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
