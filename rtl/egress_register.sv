// A-MPDU egress flops, the last stage before the east pins.
module egress_register (
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_keep,
  input  logic        word_last,
  input  logic [1:0]  word_user,
  output logic        amp_valid,
  output logic [63:0] amp_data,
  output logic [7:0]  amp_keep,
  output logic        amp_last,
  output logic [1:0]  amp_user
);

  // Outputs return to zero between words, so no stale byte or flag is seen outside a response
  always_ff @(posedge clk) begin
    if (rst || !word_valid) begin
      amp_valid <= 1'b0;
      amp_data  <= 64'd0;
      amp_keep  <= 8'd0;
      amp_last  <= 1'b0;
      amp_user  <= 2'd0;
    end else begin
      amp_valid <= 1'b1;
      amp_data  <= word_data;
      amp_keep  <= word_keep;
      amp_last  <= word_last;
      amp_user  <= word_user;
    end
  end

endmodule
