// Cell payload in eight single-port banks, with a write buffer and a merge chain for read data.
module payload_store (
  input  logic         clk,
  input  logic         rst,

  // write from the enqueue side
  input  logic         pay_wr_valid,
  output logic         pay_wr_ready,
  input  logic [8:0]   pay_wr_cell,
  input  logic [1:0]   pay_wr_row,
  input  logic [127:0] pay_wr_data,

  // read from the assembler, always accepted
  input  logic         pay_rd_valid,
  input  logic [8:0]   pay_rd_cell,
  input  logic [1:0]   pay_rd_row,
  output logic [127:0] pay_rd_data,
  output logic         pay_rd_data_valid,

  output logic         payload_busy
);

  localparam int BANKS = 8;

  // WRITE BUFFER, TWO ENTRIES
  logic [8:0]   buffer_cell [2];
  logic [1:0]   buffer_row  [2];
  logic [127:0] buffer_data [2];
  logic [1:0]   buffer_count;
  logic         buffer_first;         // index of the older entry
  logic         write_issue;
  logic [1:0]   buffer_count_next;
  logic         accept_write;
  logic [2:0]   write_bank;
  logic [8:0]   head_cell;
  logic [1:0]   head_row;
  logic [127:0] head_data;

  assign head_cell    = buffer_cell[buffer_first];
  assign head_row     = buffer_row[buffer_first];
  assign head_data    = buffer_data[buffer_first];
  assign write_bank   = head_cell[2:0];
  assign accept_write = pay_wr_valid && pay_wr_ready;

  // Reads take the bank; the buffered write goes to its bank on the first cycle that bank is not read
  assign write_issue = (buffer_count != 2'd0) && !(pay_rd_valid && pay_rd_cell[2:0] == write_bank);

  assign buffer_count_next = buffer_count + {1'b0, accept_write} - {1'b0, write_issue};

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      buffer_first <= 1'b0;
      pay_wr_ready <= 1'b1;
    end else begin
      buffer_count <= buffer_count_next;
      pay_wr_ready <= (buffer_count_next != 2'd2);
      if (write_issue) begin
        buffer_first <= !buffer_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic slot;
    slot = (buffer_count == 2'd0) ? buffer_first : !buffer_first;
    if (accept_write) begin
      buffer_cell[slot] <= pay_wr_cell;
      buffer_row[slot]  <= pay_wr_row;
      buffer_data[slot] <= pay_wr_data;
    end
  end

  // BANKS
  // Request, bank output and east registers give a fixed latency: a read sampled at edge k is on pay_rd_data after edge k+3
  logic [127:0] bank_output [BANKS];
  logic [127:0] merge_chain [BANKS];
  logic [BANKS-1:0] bank_busy;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic         enable;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;
    logic         read_issued;
    logic         read_returning;
    logic [127:0] read_data;
    logic         read_here;
    logic         write_here;

    assign read_here  = pay_rd_valid && (pay_rd_cell[2:0] == 3'(k));
    assign write_here = write_issue && (write_bank == 3'(k));

    always_ff @(posedge clk) begin
      if (rst) begin
        enable         <= 1'b0;
        read_issued    <= 1'b0;
        read_returning <= 1'b0;
      end else begin
        enable         <= read_here || write_here;
        read_issued    <= read_here;
        read_returning <= read_issued;
      end
    end

    always_ff @(posedge clk) begin
      if (read_here) begin
        write   <= 1'b0;
        address <= {pay_rd_cell[8:3], pay_rd_row};
      end else if (write_here) begin
        write   <= 1'b1;
        address <= {head_cell[8:3], head_row};
      end
      if (write_here) begin
        write_data <= head_data;
      end
    end

    sram_256x128 u_sram (
      .clk(clk),
      .enable(enable),
      .write(write),
      .address(address),
      .write_data(write_data),
      .read_data(read_data)
    );

    // Bank output register, zero unless this bank was read
    always_ff @(posedge clk) begin
      if (rst || !read_returning) begin
        bank_output[k] <= 128'd0;
      end else begin
        bank_output[k] <= read_data;
      end
    end

    if (k == 0) begin : g_chain_start
      assign merge_chain[k] = bank_output[k];
    end else begin : g_chain_link
      assign merge_chain[k] = merge_chain[k - 1] | bank_output[k];
    end

    assign bank_busy[k] = enable || read_issued || read_returning;
  end

  // FORWARDING FROM THE WRITE BUFFER
  // A row read while its write still waits in the buffer takes the buffered data; the younger entry wins
  logic         request_valid;
  logic [8:0]   request_cell;
  logic [1:0]   request_row;
  logic         forward_hit;
  logic [127:0] forward_data;
  logic         forward_valid;
  logic [127:0] forward_held;
  logic         returning_valid;
  logic         output_valid;
  logic         forward_returning;
  logic [127:0] forward_output;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= pay_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pay_rd_valid) begin
      request_cell <= pay_rd_cell;
      request_row  <= pay_rd_row;
    end
  end

  always_comb begin
    logic younger;
    logic older_match;
    logic younger_match;
    younger       = !buffer_first;
    older_match   = (buffer_count != 2'd0) && (buffer_cell[buffer_first] == request_cell) && (buffer_row[buffer_first] == request_row);
    younger_match = (buffer_count == 2'd2) && (buffer_cell[younger] == request_cell) && (buffer_row[younger] == request_row);
    forward_hit   = request_valid && (older_match || younger_match);
    forward_data  = younger_match ? buffer_data[younger] : buffer_data[buffer_first];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid     <= 1'b0;
      returning_valid   <= 1'b0;
      output_valid      <= 1'b0;
      forward_returning <= 1'b0;
    end else begin
      forward_valid     <= forward_hit;
      returning_valid   <= request_valid;
      output_valid      <= returning_valid;
      forward_returning <= forward_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_hit) begin
      forward_held <= forward_data;
    end
    if (rst || !forward_valid) begin
      forward_output <= 128'd0;
    end else begin
      forward_output <= forward_held;
    end
  end

  // EAST REGISTER
  // The forwarded row replaces the bank's old data, so the bank's share of the chain is masked out
  always_ff @(posedge clk) begin
    if (rst) begin
      pay_rd_data_valid <= 1'b0;
      pay_rd_data       <= 128'd0;
    end else begin
      pay_rd_data_valid <= output_valid;
      pay_rd_data       <= forward_returning ? forward_output : merge_chain[BANKS-1];
    end
  end

  assign payload_busy = (buffer_count != 2'd0) || (bank_busy != '0) || request_valid || returning_valid || output_valid;

endmodule
