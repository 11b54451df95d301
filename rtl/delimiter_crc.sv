// MPDU delimiter with its CRC-8, as the four bytes sent, byte 0 in bits 7:0.
module delimiter_crc (
  input  logic [13:0] length,
  input  logic        end_of_frame,
  output logic [31:0] delimiter
);

  logic [15:0] header;
  logic [7:0]  crc;

  // Low 12 length bits in B15:B4 where HT receivers read them, the two high bits in B3:B2
  assign header = {length[11:0], length[13:12], 1'b0, end_of_frame};

  // CRC-8, x^8 + x^2 + x + 1, preset to ones, bit B0 first, complemented
  always_comb begin
    logic [7:0] state;
    logic       feedback;
    state = 8'hFF;
    for (int i = 0; i < 16; i++) begin
      feedback = state[7] ^ header[i];
      state = {state[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    crc = ~state;
  end

  // The CRC's most significant bit is sent first, as B16
  always_comb begin
    delimiter[15:0] = header;
    for (int i = 0; i < 8; i++) begin
      delimiter[16 + i] = crc[7 - i];
    end
    delimiter[31:24] = 8'h4E;
  end

endmodule
