// Enable registers and clock gates of the four core regions, with the reset stretch that opens them.
module region_control (
  input  logic clk,
  input  logic scan_en,
  input  logic rst,

  // WAKES
  input  logic ing_pending,
  input  logic ba_pending,
  input  logic trig_taken,
  input  logic resp_start,
  input  logic tick,
  input  logic reg_access,
  input  logic size_changed,
  input  logic rate_req,

  // BUSY LEVELS
  input  logic payload_busy,
  input  logic assembler_busy,
  input  logic queue_busy,
  input  logic reporter_busy,
  input  logic [3:0] cfg_hold,   // payload, assembler, queue, reporter

  // REGION CLOCKS
  output logic clk_payload,
  output logic clk_assembler,
  output logic clk_queue,
  output logic clk_reporter,
  output logic [3:0] region_on,  // reporter, queue, assembler, payload
  output logic rst_regions
);

  // RESET STRETCH
  // The gated regions reset synchronously, so their reset is held four cycles past the core reset and the enables
  // below include it. A region then sees at least three gated edges of reset after its gate opens.
  logic [1:0] stretch_q;
  logic rst_regions_q;
  logic resetting;

  always_ff @(posedge clk) begin
    if (rst) begin
      stretch_q <= 2'd3;
    end else if (stretch_q != 2'd0) begin
      stretch_q <= stretch_q - 2'd1;
    end
    rst_regions_q <= rst || (stretch_q != 2'd0);
  end

  assign resetting = rst || rst_regions_q;

  // ENABLE REGISTERS
  // These flops sit beside their gates and are clocked at the common leaf arrival.
  logic enable_payload_q;
  logic enable_assembler_q;
  logic enable_queue_q;
  logic enable_reporter_q;

  // A trigger opens the gates for edge 2, and resp_start keeps them open for edge 3, before the regions' own busy
  // levels (first set at edge 2) take over.
  always_ff @(posedge clk) begin
    enable_payload_q <= resetting || cfg_hold[0] || ing_pending || trig_taken || resp_start || queue_busy
                        || assembler_busy || payload_busy;
    enable_assembler_q <= resetting || cfg_hold[1] || trig_taken || resp_start || rate_req || assembler_busy;
    enable_queue_q <= resetting || cfg_hold[2] || ing_pending || ba_pending || trig_taken || resp_start || tick
                      || reg_access || queue_busy;
    enable_reporter_q <= resetting || cfg_hold[3] || size_changed || reporter_busy;
  end

  // GATES
  clock_gate u_gate_payload (
    .clk(clk),
    .enable(enable_payload_q),
    .scan_enable(scan_en),
    .gated_clk(clk_payload)
  );

  clock_gate u_gate_assembler (
    .clk(clk),
    .enable(enable_assembler_q),
    .scan_enable(scan_en),
    .gated_clk(clk_assembler)
  );

  clock_gate u_gate_queue (
    .clk(clk),
    .enable(enable_queue_q),
    .scan_enable(scan_en),
    .gated_clk(clk_queue)
  );

  clock_gate u_gate_reporter (
    .clk(clk),
    .enable(enable_reporter_q),
    .scan_enable(scan_en),
    .gated_clk(clk_reporter)
  );

  assign region_on = {enable_reporter_q, enable_queue_q, enable_assembler_q, enable_payload_q};
  assign rst_regions = rst_regions_q;

endmodule
