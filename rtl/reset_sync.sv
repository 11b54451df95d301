// Two-stage synchroniser that turns an asynchronous active-low reset pin into a synchronous active-high reset.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= reset_n;
    sync_q <= meta_q;
  end

  assign rst = ~sync_q;

endmodule
