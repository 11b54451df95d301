// Regional clock gate built on the kit's integrated clock-gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK(gated_clk),
    .ENA(enable),
    .SE(scan_enable),
    .CLK(clk)
  );

endmodule
