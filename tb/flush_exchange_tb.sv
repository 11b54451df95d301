`timescale 1ns/1ps
module flush_exchange_tb;

  // CLOCKS
  real core_period_ns = 1.111;
  real host_period_ns;
  localparam int DEPTH = 64;
  localparam int ROUNDS = 300;
  localparam real WATCHDOG_NS = 1.0e6;

  logic clk_core = 1'b0;
  logic clk_host = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_host_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    host_period_ns = 1.9 + $urandom_range(0, 200) / 1000.0;
    #($urandom_range(0, 999) / 1000.0);
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      forever #(host_period_ns / 2.0) clk_host = ~clk_host;
    join_none
  end

  // RESETS AS AT THE TOP
  logic rst_core;
  logic rst_host;
  logic rst_regions;
  logic read_rst;

  reset_sync u_core_sync (
    .clk(clk_core),
    .reset_n(rst_core_n),
    .rst(rst_core)
  );

  reset_sync u_host_sync (
    .clk(clk_host),
    .reset_n(rst_host_n),
    .rst(rst_host)
  );

  region_control u_regions (
    .clk(clk_core),
    .scan_en(1'b0),
    .rst(rst_core),
    .ing_pending(1'b0),
    .ba_pending(1'b0),
    .trig_taken(1'b0),
    .resp_start(1'b0),
    .tick(1'b0),
    .reg_access(1'b0),
    .size_changed(1'b0),
    .rate_req(1'b0),
    .payload_busy(1'b0),
    .assembler_busy(1'b0),
    .queue_busy(1'b0),
    .reporter_busy(1'b0),
    .cfg_hold(4'b0),
    .clk_payload(),
    .clk_assembler(),
    .clk_queue(),
    .clk_reporter(),
    .region_on(),
    .rst_regions(rst_regions)
  );

  assign read_rst = rst_core || rst_regions;

  // DATA BUFFER
  logic write_enable;
  logic [63:0] write_data;
  logic [6:0] write_level;
  logic write_open;
  logic write_stopping;
  logic read_pop = 1'b0;
  logic read_valid;
  logic [63:0] read_data;
  logic read_cut;

  async_fifo #(
    .WIDTH(64),
    .ADDRESS_BITS(6),
    .READ_GATE(1'b1)
  ) dut (
    .write_clk(clk_host),
    .write_rst(rst_host),
    .write_enable(write_enable),
    .write_data(write_data),
    .write_level(write_level),
    .write_open(write_open),
    .write_stopping(write_stopping),
    .read_clk(clk_core),
    .read_rst(read_rst),
    .scan_en(1'b0),
    .read_consumer_idle(1'b1),
    .read_pop(read_pop),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_cut(read_cut)
  );

  // Only the read side's flush state is read inside the buffer, because no port shows whether it runs
  logic read_running;

  assign read_running = (dut.read_flush_state == 3'd0);

  // ERRORS
  // Each kind of error is counted and shown five times at most, so that a bad copy shows every rule it breaks
  int errors = 0;
  int kind_count [string];

  function automatic void fail(string kind, string detail = "");
    errors++;
    if (!kind_count.exists(kind)) kind_count[kind] = 0;
    kind_count[kind]++;
    if (kind_count[kind] <= 5) $display("ERROR at %0.3f ns: %s%s", $realtime, kind, detail);
  endfunction

  // WRITER
  // Each opening of the write side starts a new epoch in the upper word, so values from before a flush never
  // continue the count of the values after it.
  bit writing = 1'b0;
  int unsigned epoch = 0;
  int unsigned serial = 0;
  bit epoch_open = 1'b0;
  realtime epoch_opened [int unsigned];
  logic [63:0] last_written;
  longint written = 0;

  assign write_enable = writing;
  assign write_data = {epoch, serial};

  always @(posedge clk_host) begin
    if (write_enable && write_open && write_level != DEPTH[6:0]) begin
      last_written <= write_data;
      written <= written + 1;
      serial <= serial + 1;
    end
  end

  always @(negedge clk_host) begin
    if (write_open && !epoch_open) begin
      epoch_open = 1'b1;
      epoch_opened[epoch] = $realtime - host_period_ns / 2.0;
    end else if (!write_open && epoch_open) begin
      epoch_open = 1'b0;
      epoch++;
      serial = 0;
    end
  end

  // READER
  // A flush is seen on read_cut. After one, the first value must start an epoch that opened after the read side
  // last entered its running state; otherwise every value follows the one before it.
  int pop_every = 1;
  int pop_count = 0;
  bit flushed = 1'b1;
  bit have_read = 1'b0;
  logic [63:0] last_read;
  longint read_total = 0;
  int flushes = 0;
  realtime read_run_entered = -1.0e9;

  always @(posedge clk_core) begin
    if (armed && read_pop && read_valid) begin
      read_total++;
      if (flushed) begin
        if (read_data[31:0] != 0 || !epoch_opened.exists(read_data[63:32])) begin
          fail("stale value after a flush", $sformatf(": %0d.%0d is not the first value of an epoch", read_data[63:32],
               read_data[31:0]));
        end else if (epoch_opened[read_data[63:32]] < read_run_entered) begin
          fail("stale value after a flush", $sformatf(": epoch %0d opened at %0.3f ns, before the read side ran at %0.3f ns",
               read_data[63:32], epoch_opened[read_data[63:32]], read_run_entered));
        end
      end else if (read_data == last_read) begin
        fail("value repeated", $sformatf(": %0d.%0d", read_data[63:32], read_data[31:0]));
      end else if (read_data != last_read + 1) begin
        fail("value lost outside a flush", $sformatf(": %0d.%0d after %0d.%0d", read_data[63:32], read_data[31:0],
                       last_read[63:32], last_read[31:0]));
      end
      flushed = 1'b0;
      have_read = 1'b1;
      last_read = read_data;
    end
    pop_count = (pop_count + 1) % pop_every;
    read_pop <= armed && !read_rst && (pop_count == 0);
  end

  // OPENING RULE
  // The read side leaves its running state one core cycle after its reset rises and requests a cycle later. The
  // write side sees the request after its three synchroniser flops and closes at the fourth host edge. Sampled at
  // falling edges, the write side can therefore stay open 1.5 core and 3.5 host cycles past the last sample of the
  // read side running, or past the first sample of its reset. The periods are measured, because the simulator
  // rounds each half period to the picosecond.
  bit armed = 1'b0;
  bit read_rst_seen = 1'b0;
  bit read_was_running = 1'b0;
  realtime read_run_sampled = -1.0e9;
  realtime read_rst_sampled = -1.0e9;
  realtime open_limit_ns;
  realtime open_after_run_max = 0.0;
  realtime open_into_reset_max = 0.0;

  always @(negedge clk_core) begin
    if (read_running) begin
      read_run_sampled = $realtime;
      if (!read_was_running) read_run_entered = $realtime - core_period_ns / 2.0;
    end
    if (read_rst && !read_rst_seen) read_rst_sampled = $realtime;
    read_rst_seen = read_rst;
    read_was_running = read_running;
    if (read_cut && !flushed) begin
      flushed = 1'b1;
      flushes++;
    end
  end

  always @(negedge clk_host) begin
    if (armed && write_open) begin
      if (!read_running) begin
        if ($realtime - read_run_sampled > open_after_run_max) open_after_run_max = $realtime - read_run_sampled;
        if ($realtime - read_run_sampled > open_limit_ns)
          fail("write side open while the read side is not running", $sformatf(" (%0.3f ns since it last ran, limit %0.3f ns)",
                         $realtime - read_run_sampled, open_limit_ns));
      end
      if (read_rst_seen) begin
        if ($realtime - read_rst_sampled > open_into_reset_max) open_into_reset_max = $realtime - read_rst_sampled;
        if ($realtime - read_rst_sampled > open_limit_ns)
          fail("write side open while the read side is in reset", $sformatf(" (%0.3f ns into it, limit %0.3f ns)",
                         $realtime - read_rst_sampled, open_limit_ns));
      end
    end
  end

  // STEADY RULE
  // From the moment both sides run after the last reset, neither leaves its running state until the next reset.
  bit steady = 1'b0;

  always @(negedge clk_core) begin
    if (steady && !read_running) begin
      fail("read side left its running state without a reset");
      steady = 1'b0;
    end
  end

  always @(negedge clk_host) begin
    if (steady && !write_open) begin
      fail("write side closed again without a reset");
      steady = 1'b0;
    end
  end

  // RESET DRIVERS
  task automatic pulse_core(int cycles);
    @(posedge clk_core);
    #0.1 rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #0.1 rst_core_n = 1'b1;
  endtask

  task automatic pulse_host(int cycles);
    @(posedge clk_host);
    #0.1 rst_host_n = 1'b0;
    repeat (cycles) @(posedge clk_host);
    #0.1 rst_host_n = 1'b1;
  endtask

  function automatic int reset_length(bit long_reset);
    return long_reset ? $urandom_range(20, 60) : $urandom_range(1, 4);
  endfunction

  // SETTLING
  // With no reset left, the longest way back to both sides running is a drain of the full buffer and its read
  // register at the reader's rate, then four crossings each way (request, pointers at zero, confirm, release or
  // run), each three synchroniser flops and a state edge of the receiving clock, plus four local steps per side.
  realtime settle_limit_ns;
  realtime settle_max = 0.0;

  task automatic settle(string label);
    realtime ended;
    repeat (3) @(posedge clk_host);
    repeat (8) @(posedge clk_core);
    wait (!rst_host && !read_rst);
    ended = $realtime;
    settle_limit_ns = (DEPTH + 3) * pop_every * core_period_ns + 20 * (core_period_ns + host_period_ns);
    while (!(write_open && read_running) && $realtime - ended <= settle_limit_ns) @(negedge clk_core);
    if (!(write_open && read_running)) begin
      fail("not running within the settling limit", $sformatf(" of %0.3f ns after the resets of %s (write open %b, read state %0d)",
           settle_limit_ns, label, write_open, dut.read_flush_state));
      wait (write_open && read_running);
    end else if ($realtime - ended > settle_max) begin
      settle_max = $realtime - ended;
    end
    steady = 1'b1;
  endtask

  // Stops the writer, then every value written must come out
  task automatic quiet_check(string label);
    writing = 1'b0;
    #((DEPTH + 3) * pop_every * core_period_ns + 10 * (core_period_ns + host_period_ns));
    if (written > 0 && (!have_read || last_read != last_written))
      fail("values left in the buffer", $sformatf(" after %s: last written %0d.%0d, last read %0d.%0d", label,
                     last_written[63:32], last_written[31:0], last_read[63:32], last_read[31:0]));
    writing = 1'b1;
  endtask

  // ROUNDS
  int pairs = 0;
  int singles = 0;

  initial begin
    int rounds;
    int kind;
    bit core_first;
    bit long_resets;
    int core_cycles;
    int host_cycles;
    real spacing_ns;
    string label;
    realtime core_edge_ns;
    realtime host_edge_ns;

    if (!$value$plusargs("rounds=%d", rounds)) rounds = ROUNDS;
    @(posedge clk_core) core_edge_ns = $realtime;
    @(posedge clk_core) core_period_ns = $realtime - core_edge_ns;
    @(posedge clk_host) host_edge_ns = $realtime;
    @(posedge clk_host) host_period_ns = $realtime - host_edge_ns;
    open_limit_ns = 1.5 * core_period_ns + 3.5 * host_period_ns + 0.001;

    // Power-up from the random state, both pins low, released in either order
    repeat (8) @(posedge clk_host);
    armed = 1'b1;
    repeat ($urandom_range(0, 20)) @(posedge clk_host);
    spacing_ns = $urandom_range(0, 60000) / 1000.0;
    if ($urandom_range(0, 1)) begin
      rst_core_n = 1'b1;
      #(spacing_ns) rst_host_n = 1'b1;
    end else begin
      rst_host_n = 1'b1;
      #(spacing_ns) rst_core_n = 1'b1;
    end
    settle("power-up");
    writing = 1'b1;
    #($urandom_range(50, 300));
    quiet_check("power-up");

    for (int round = 0; round < rounds; round++) begin
      pop_every = 1 << $urandom_range(0, 2);
      kind = $urandom_range(0, 9);
      long_resets = ($urandom_range(0, 7) == 0);
      core_cycles = reset_length(long_resets);
      host_cycles = reset_length(long_resets);
      core_first = $urandom_range(0, 1);
      spacing_ns = $urandom_range(0, 60000) / 1000.0;
      #($urandom_range(0, 300));
      steady = 1'b0;
      if (kind < 7) begin
        pairs++;
        label = $sformatf("pair %0d (%s first, %0.3f ns apart, core %0d and host %0d cycles)", round,
                          core_first ? "core" : "host", spacing_ns, core_cycles, host_cycles);
        fork
          begin
            if (!core_first) #(spacing_ns);
            pulse_core(core_cycles);
          end
          begin
            if (core_first) #(spacing_ns);
            pulse_host(host_cycles);
          end
        join
      end else if (kind < 9) begin
        singles++;
        label = $sformatf("single core reset %0d (%0d cycles)", round, core_cycles);
        pulse_core(core_cycles);
      end else begin
        singles++;
        label = $sformatf("single host reset %0d (%0d cycles)", round, host_cycles);
        pulse_host(host_cycles);
      end
      settle(label);
      #($urandom_range(20, 200));
      quiet_check(label);
    end

    finish_run();
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the rounds did not finish");
    finish_run();
  end

  function automatic void finish_run();
    $display("FIGURE settle_ns %0.3f (limit at the slowest reader %0.3f)", settle_max,
             (DEPTH + 3) * 4 * core_period_ns + 20 * (core_period_ns + host_period_ns));
    $display("FIGURE open_after_read_run_ns %0.3f open_into_read_reset_ns %0.3f (limit %0.3f)", open_after_run_max,
             open_into_reset_max, open_limit_ns);
    $display("COUNTS core %0.3f ns, host %0.3f ns: %0d reset pairs, %0d single resets, 1 power-up, %0d flushes, %0d values written, %0d read",
             core_period_ns, host_period_ns, pairs, singles, flushes, written, read_total);
    foreach (kind_count[kind]) $display("ERRORS %0d %s", kind_count[kind], kind);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

endmodule
