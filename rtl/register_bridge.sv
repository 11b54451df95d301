// Core-clock side of the register handshake: takes a held request, runs one register access and acknowledges it.
module register_bridge (
  input  logic clk,
  input  logic rst,
  input  logic regions_rst,

  // REGISTER CLOCK SIDE
  input  logic core_req,
  input  logic core_write,
  input  logic [13:0] core_addr,
  input  logic [31:0] core_wdata,
  output logic core_ack,
  output logic [31:0] core_rdata,

  // REGISTER ACCESS
  output logic bus_valid,
  output logic bus_write,
  output logic [13:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic bus_done,
  input  logic [31:0] bus_rdata,
  output logic reg_access,
  output logic table_access
);

  // An acknowledge that a core reset cuts short may still be caught on the register side, which then drops
  // its request. The bridge waits 48 cycles after a reset, longer than two register cycles and the request's
  // synchroniser, so it never repeats an access that was already answered.
  localparam logic [5:0] HOLDOFF = 6'd48;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    BUSY = 2'd1,
    ACK  = 2'd2
  } state_t;

  state_t state_q;
  logic [5:0] holdoff_q;
  logic valid_q;
  logic ack_q;
  logic write_q;
  logic [13:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic req_sync;
  logic start;

  bit_sync u_req_sync (
    .clk(clk),
    .d(core_req),
    .q(req_sync)
  );

  assign start = (state_q == IDLE) && req_sync && !regions_rst && (holdoff_q == 6'd0);

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      holdoff_q <= HOLDOFF;
      valid_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      valid_q <= start;
      if (holdoff_q != 6'd0 && !regions_rst) begin
        holdoff_q <= holdoff_q - 6'd1;
      end
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= BUSY;
          end
        end
        BUSY: begin
          if (bus_done) begin
            ack_q <= 1'b1;
            state_q <= ACK;
          end
        end
        ACK: begin
          if (!req_sync) begin
            ack_q <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          ack_q <= 1'b0;
          state_q <= IDLE;
        end
      endcase
    end
  end

  // HELD REQUEST AND RESULT
  // The register side holds its fields from before core_req rises until core_ack is seen, so they are taken
  // here when the synchronised request starts an access.
  always_ff @(posedge clk) begin
    if (start) begin
      write_q <= core_write;
      addr_q <= core_addr;
      wdata_q <= core_wdata;
    end
    if (state_q == BUSY && bus_done) begin
      rdata_q <= bus_rdata;
    end
  end

  assign core_ack = ack_q;
  assign core_rdata = rdata_q;
  assign bus_valid = valid_q;
  assign bus_write = write_q;
  assign bus_addr = addr_q;
  assign bus_wdata = wdata_q;
  assign reg_access = (state_q == BUSY);

  // Opens the register table's clock from the cycle that starts an access to the cycle of bus_done, so the
  // writing, read-data and acknowledge edges all reach it.
  assign table_access = start || (state_q == BUSY);

endmodule
