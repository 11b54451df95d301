// Turns the walker's cells into payload row reads, in order, one cell's rows back to back.
module row_fetch (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        enable,
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [8:0]  cell_index,
  input  logic        mpdu_known,     // the next MPDU's length is on mpdu_length
  input  logic [13:0] mpdu_length,
  output logic        mpdu_taken,     // its first cell was accepted
  input  logic [1:0]  rows_released,
  output logic        pay_rd_valid,
  output logic [8:0]  pay_rd_cell,
  output logic [1:0]  pay_rd_row,
  output logic        row_write,      // a requested row is on pay_rd_data this cycle
  output logic [4:0]  row_bytes,      // its MPDU bytes, 1 to 16
  output logic        fetch_busy
);

  localparam int ROW_CAPACITY = 8;

  logic        cell_active;           // rows of the current cell still to request
  logic        mpdu_open;             // further cells of the current MPDU expected
  logic [8:0]  current_cell;
  logic [1:0]  current_row;
  logic [13:0] bytes_left;
  logic [3:0]  outstanding;           // requested rows not yet released
  logic        credit_ok;
  logic [3:0]  tag_valid;
  logic [4:0]  tag_bytes [4];

  logic        accept;
  logic        request;
  logic [13:0] bytes_now;
  logic [4:0]  bytes_this_row;
  logic [13:0] bytes_after;
  logic [3:0]  outstanding_next;

  // CELL ACCEPT
  assign cell_ready = enable && !cell_active && credit_ok && (mpdu_open || mpdu_known);
  assign accept     = cell_valid && cell_ready;
  assign mpdu_taken = accept && !mpdu_open;

  // ROW REQUEST
  // Row 0 of an accepted cell goes out in the same cycle, so the first read starts one edge after the walker presents the cell
  assign request      = cell_active || accept;
  assign pay_rd_valid = request;
  assign pay_rd_cell  = cell_active ? current_cell : cell_index;
  assign pay_rd_row   = cell_active ? current_row : 2'd0;

  assign bytes_now      = cell_active ? bytes_left : (mpdu_open ? bytes_left : mpdu_length);
  assign bytes_this_row = (bytes_now[13:4] != 10'd0) ? 5'd16 : {1'b0, bytes_now[3:0]};
  assign bytes_after    = bytes_now - {9'd0, bytes_this_row};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      cell_active <= 1'b0;
      mpdu_open   <= 1'b0;
      current_row         <= 2'd0;
    end else if (request) begin
      current_row <= (cell_active ? current_row : 2'd0) + 2'd1;
      if (bytes_after == 14'd0) begin
        cell_active <= 1'b0;
        mpdu_open   <= 1'b0;
      end else if ((cell_active ? current_row : 2'd0) == 2'd3) begin
        cell_active <= 1'b0;
        mpdu_open   <= 1'b1;
      end else begin
        cell_active <= 1'b1;
        mpdu_open   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      bytes_left <= bytes_after;
    end
    if (accept) begin
      current_cell <= cell_index;
    end
  end

  // ROW CREDIT
  // A current_cell starts only with room for four rows, so its rows are never split by a credit stall
  assign outstanding_next = outstanding + {3'd0, request} - {2'd0, rows_released};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      outstanding <= 4'd0;
      credit_ok   <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      credit_ok   <= (outstanding_next <= 4'(ROW_CAPACITY - 4));
    end
  end

  // TAGS ALONG THE READ LATENCY
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], request};
    end
  end

  always_ff @(posedge clk) begin
    tag_bytes[0] <= bytes_this_row;
    for (int i = 1; i < 4; i++) begin
      tag_bytes[i] <= tag_bytes[i - 1];
    end
  end

  assign row_write  = tag_valid[3];
  assign row_bytes  = tag_bytes[3];
  assign fetch_busy = cell_active || mpdu_open || (tag_valid != 4'd0);

endmodule
