// Two-clock buffer with Gray pointers, a three-entry read register and a flush handshake between its sides.
module async_fifo #(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 6,
  parameter bit READ_GATE = 1'b0    // read register and read pointer on a gated clock
) (
  // WRITE SIDE
  input  logic write_clk,
  input  logic write_rst,
  input  logic write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [ADDRESS_BITS:0] write_level,    // entries in use, never below the true count
  output logic write_open,
  output logic write_stopping,

  // READ SIDE
  input  logic read_clk,
  input  logic read_rst,
  input  logic scan_en,
  input  logic read_consumer_idle,
  input  logic read_pop,
  output logic read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic read_cut
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam logic [2:0] FLUSH_RUN = 3'd0;
  localparam logic [2:0] FLUSH_HALT = 3'd1;
  localparam logic [2:0] FLUSH_CONFIRM = 3'd4;
  localparam logic [2:0] FLUSH_RELEASE = 3'd5;

  function automatic logic [ADDRESS_BITS:0] to_gray(input logic [ADDRESS_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDRESS_BITS:0] from_gray(input logic [ADDRESS_BITS:0] value);
    logic [ADDRESS_BITS:0] result;
    result[ADDRESS_BITS] = value[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // POINTERS AND PHASES
  logic [ADDRESS_BITS:0] write_pointer_q;
  logic [ADDRESS_BITS:0] write_gray_q;
  logic [ADDRESS_BITS:0] read_gray_at_write;
  logic [ADDRESS_BITS:0] read_pointer_at_write_q;
  logic [1:0] read_phase_at_write;
  logic [1:0] read_phase_at_write_q;
  logic [1:0] write_phase;
  logic [2:0] write_flush_state;
  logic write_running;
  logic write_clearing;
  logic write_fire;
  logic [ADDRESS_BITS:0] read_pointer_q;
  logic [ADDRESS_BITS:0] read_gray_q;
  logic [ADDRESS_BITS:0] write_gray_at_read;
  logic [ADDRESS_BITS:0] write_pointer_at_read_q;
  logic [ADDRESS_BITS:0] write_gray_at_read_q;
  logic [1:0] write_phase_at_read;
  logic [1:0] write_phase_at_read_q;
  logic [1:0] read_phase;
  logic [2:0] read_flush_state;
  logic read_running;
  logic read_draining;
  logic read_clearing;
  logic [ADDRESS_BITS:0] available;
  logic read_issue;
  logic drained;

  // WRITE POINTER
  assign write_level = write_pointer_q - read_pointer_at_write_q;
  assign write_fire = write_enable && write_running && (write_level != DEPTH[ADDRESS_BITS:0]);

  always_ff @(posedge write_clk) begin
    if (write_clearing) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else if (write_fire) begin
      write_pointer_q <= write_pointer_q + 1'b1;
      write_gray_q <= to_gray(write_pointer_q + 1'b1);
    end
  end

  // Pointer and phase get the same extra register, so a phase change is never seen ahead of the last pointer move
  bit_sync #(.WIDTH(ADDRESS_BITS + 1)) u_read_pointer_sync (
    .clk(write_clk),
    .d(read_gray_q),
    .q(read_gray_at_write)
  );

  bit_sync #(.WIDTH(2)) u_read_phase_sync (
    .clk(write_clk),
    .d(read_phase),
    .q(read_phase_at_write)
  );

  always_ff @(posedge write_clk) begin
    read_pointer_at_write_q <= from_gray(read_gray_at_write);
    read_phase_at_write_q <= read_phase_at_write;
  end

  flush_handshake #(
    .WRITE_SIDE(1'b1)
  ) u_write_flush (
    .clk(write_clk),
    .rst(write_rst),
    .peer_phase(read_phase_at_write_q),
    .peer_pointer_zero(read_pointer_at_write_q == '0),
    .drained(1'b1),
    .consumer_idle(1'b1),
    .phase(write_phase),
    .state(write_flush_state),
    .clearing(write_clearing)
  );

  assign write_running = (write_flush_state == FLUSH_RUN);
  assign write_open = write_running;
  assign write_stopping = write_running && (write_rst || read_phase_at_write_q[1]);

  // READ POINTER
  bit_sync #(.WIDTH(ADDRESS_BITS + 1)) u_write_pointer_sync (
    .clk(read_clk),
    .d(write_gray_q),
    .q(write_gray_at_read)
  );

  bit_sync #(.WIDTH(2)) u_write_phase_sync (
    .clk(read_clk),
    .d(write_phase),
    .q(write_phase_at_read)
  );

  always_ff @(posedge read_clk) begin
    write_pointer_at_read_q <= from_gray(write_gray_at_read);
    write_gray_at_read_q <= write_gray_at_read;
    write_phase_at_read_q <= write_phase_at_read;
  end

  // READ REGISTER
  // Three entries let a read issue every cycle without looking at the consumer's pop in the same cycle.
  logic [WIDTH-1:0] buffer_q [3];
  logic [WIDTH-1:0] buffer_next [3];
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic [1:0] count_after_pop;
  logic in_flight_q;
  logic pop;
  logic [WIDTH-1:0] ram_data;

  assign available = write_pointer_at_read_q - read_pointer_q;
  assign read_issue = (read_running || read_draining) && (available != '0)
                      && ({1'b0, count_q} + {2'b0, in_flight_q} < 3'd3);
  assign drained = (available == '0) && !in_flight_q && (count_q == 2'd0);
  assign pop = read_pop && (count_q != 2'd0);
  assign count_after_pop = count_q - {1'b0, pop};

  // READ REGISTER CLOCK
  // The read register and the read pointer change only while an entry waits in the memory or in the read
  // register, or on a flush or reset. With READ_GATE their clock stops otherwise. The enable is not
  // registered, so the first edge of a reset or of a new entry gets through, and it covers every cycle with
  // an entry waiting rather than the consumer's pop, which would bring the consumer's logic into it.
  // The synchronisers and the flush handshake keep read_clk. The register file's read port takes the gated
  // clock too, since it reads only while an entry waits.
  // An entry waits while the Gray pointers differ. Comparing them keeps the subtraction, and the hold
  // buffers on the binary read pointer's way to the memory, off the enable. The pointers are already zero
  // in the confirm and release states, where a held host reset can keep the read side for a long time.
  logic register_clk;

  generate
    if (READ_GATE) begin : g_read_gate
      logic register_enable;
      logic entry_waiting;
      logic pointers_clearing;

      assign entry_waiting = (write_gray_at_read_q != read_gray_q) || (count_q != 2'd0) || in_flight_q;
      assign pointers_clearing = read_clearing && (read_flush_state != FLUSH_CONFIRM)
                                 && (read_flush_state != FLUSH_RELEASE);
      assign register_enable = read_rst || pointers_clearing || entry_waiting;

      clock_gate u_gate_data_read (
        .clk(read_clk),
        .enable(register_enable),
        .scan_enable(scan_en),
        .gated_clk(register_clk)
      );
    end else begin : g_read_clock
      assign register_clk = read_clk;
    end
  endgenerate

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (pop && k < 2) begin
        buffer_next[k] = buffer_q[k + 1];
      end else begin
        buffer_next[k] = buffer_q[k];
      end
    end
    if (in_flight_q) begin
      buffer_next[count_after_pop] = ram_data;
    end
    count_next = count_after_pop + {1'b0, in_flight_q};
  end

  always_ff @(posedge register_clk) begin
    buffer_q <= buffer_next;
    if (read_rst || read_clearing) begin
      count_q <= 2'd0;
      in_flight_q <= 1'b0;
    end else begin
      count_q <= count_next;
      in_flight_q <= read_issue;
    end
  end

  always_ff @(posedge register_clk) begin
    if (read_clearing) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
    end else if (read_issue) begin
      read_pointer_q <= read_pointer_q + 1'b1;
      read_gray_q <= to_gray(read_pointer_q + 1'b1);
    end
  end

  flush_handshake #(
    .WRITE_SIDE(1'b0)
  ) u_read_flush (
    .clk(read_clk),
    .rst(read_rst),
    .peer_phase(write_phase_at_read_q),
    .peer_pointer_zero(write_pointer_at_read_q == '0),
    .drained(drained),
    .consumer_idle(read_consumer_idle),
    .phase(read_phase),
    .state(read_flush_state),
    .clearing(read_clearing)
  );

  assign read_running = (read_flush_state == FLUSH_RUN);
  assign read_draining = (read_flush_state == FLUSH_HALT) && !read_rst;

  // After the drain in the halt state nothing written before the flush is left to come out. The flag is
  // registered for timing; it trails the state by a cycle, and the buffer stays empty for longer than that after
  // the flush ends.
  logic read_cut_q;

  always_ff @(posedge read_clk) begin
    read_cut_q <= !read_running && (read_flush_state != FLUSH_HALT);
  end

  assign read_cut = read_cut_q;

  assign read_valid = (count_q != 2'd0);
  assign read_data = buffer_q[0];

  // STORAGE
  generate
    if (WIDTH == 64 && ADDRESS_BITS == 6) begin : g_data
      regfile_64x64 u_regfile (
        .write_clk(write_clk),
        .write_enable(write_fire),
        .write_address(write_pointer_q[ADDRESS_BITS-1:0]),
        .write_data(write_data),
        .read_clk(register_clk),
        .read_enable(read_issue),
        .read_address(read_pointer_q[ADDRESS_BITS-1:0]),
        .read_data(ram_data)
      );
    end else begin : g_descriptor
      regfile_32x46 u_regfile (
        .write_clk(write_clk),
        .write_enable(write_fire),
        .write_address(write_pointer_q[ADDRESS_BITS-1:0]),
        .write_data(write_data),
        .read_clk(register_clk),
        .read_enable(read_issue),
        .read_address(read_pointer_q[ADDRESS_BITS-1:0]),
        .read_data(ram_data)
      );
    end
  endgenerate

endmodule
