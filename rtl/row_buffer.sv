// Eight payload rows between the read return and the word former, with the bytes past an MPDU's end cleared.
module row_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         write,
  input  logic [4:0]   write_bytes,
  input  logic [127:0] write_data,
  input  logic [1:0]   release_count,
  output logic [127:0] head_row,
  output logic         head_valid,
  output logic [31:0]  next_quad,      // first four bytes of the row after the head
  output logic         next_valid
);

  localparam int DEPTH = 8;

  logic [127:0]     rows [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] write_slot;       // one-hot
  logic [DEPTH-1:0] head_slot;        // one-hot
  logic [DEPTH-1:0] next_slot;
  logic [127:0]     byte_mask;

  assign next_slot = {head_slot[DEPTH-2:0], head_slot[DEPTH-1]};

  // BYTE MASK
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_mask[8*i +: 8] = (5'(i) < write_bytes) ? 8'hFF : 8'h00;
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (write && write_slot[k]) begin
        rows[k] <= write_data & byte_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid      <= '0;
      write_slot <= DEPTH'(1);
      head_slot  <= DEPTH'(1);
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (write && write_slot[k]) begin
          valid[k] <= 1'b1;
        end else if ((release_count != 2'd0 && head_slot[k]) || (release_count == 2'd2 && next_slot[k])) begin
          valid[k] <= 1'b0;
        end
      end
      if (write) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      case (release_count)
        2'd1:    head_slot <= next_slot;
        2'd2:    head_slot <= {next_slot[DEPTH-2:0], next_slot[DEPTH-1]};
        default: head_slot <= head_slot;
      endcase
    end
  end

  // HEAD AND NEXT READ, AND-OR
  always_comb begin
    head_row  = '0;
    next_quad = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_row  = head_row | ({128{head_slot[k]}} & rows[k]);
      next_quad = next_quad | ({32{next_slot[k]}} & rows[k][31:0]);
    end
  end

  // The row credit in the fetch keeps a write off a row still in use
  always_ff @(posedge clk) begin
    if (!rst && !flush) begin
      assert (!(write && (write_slot & valid) != '0));
    end
  end

  assign head_valid = |(head_slot & valid);
  assign next_valid = |(next_slot & valid);

endmodule
