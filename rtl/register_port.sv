// Register-clock side of the register port: four-phase handshake with the master and with the core side.
module register_port (
  input  logic clk,
  input  logic rst,

  // REGISTER PORT
  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  output logic core_req,          // level, held until core_ack is seen
  output logic core_write,        // held while core_req is high
  output logic [13:0] core_addr,   // word address
  output logic [31:0] core_wdata,
  input  logic core_ack,          // from the core clock
  input  logic [31:0] core_rdata  // held by the core side while core_ack is high
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    DONE = 2'd2
  } state_t;

  // After a register reset or an abandoned access the core side can still answer the old request, with a
  // pulse that the synchroniser may miss, so no access starts until that answer is past. The bridge takes a
  // request up to 3 core cycles after its fall and its answer is over 11 cycles later, 16 ns at 900 MHz, and
  // the answer leaves the synchroniser by the third clk_reg edge after it, under 50 ns in all. 8 register
  // cycles (80 ns) leave 30 ns to spare.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  state_t state_q;
  logic [3:0] settle_q;
  logic request_q;
  logic ack_q;
  logic write_q;
  logic [13:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic core_ack_sync;
  logic start;
  logic finish;
  logic abandon;

  bit_sync u_ack_sync (
    .clk(clk),
    .d(core_ack),
    .q(core_ack_sync)
  );

  // A new access starts only once the core side has dropped the acknowledge of the last one
  assign start = (state_q == IDLE) && reg_req && !core_ack_sync && (settle_q == 4'd0);
  assign finish = (state_q == WAIT) && reg_req && core_ack_sync;
  assign abandon = (state_q == WAIT) && !reg_req;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      request_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            request_q <= 1'b1;
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (abandon) begin
            request_q <= 1'b0;
            state_q <= IDLE;
          end else if (finish) begin
            request_q <= 1'b0;
            ack_q <= 1'b1;
            state_q <= DONE;
          end
        end
        DONE: begin
          if (!reg_req) begin
            ack_q <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          request_q <= 1'b0;
          ack_q <= 1'b0;
          state_q <= IDLE;
        end
      endcase
    end
  end

  // SETTLING WAIT
  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      settle_q <= SETTLE_CYCLES;
    end else if (settle_q != 4'd0) begin
      settle_q <= settle_q - 4'd1;
    end
  end

  // HELD REQUEST AND RESULT
  always_ff @(posedge clk) begin
    if (start) begin
      write_q <= reg_write;
      addr_q <= reg_addr[15:2];
      wdata_q <= reg_wdata;
    end
    if (finish) begin
      rdata_q <= core_rdata;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;
  assign core_req = request_q;
  assign core_write = write_q;
  assign core_addr = addr_q;
  assign core_wdata = wdata_q;

endmodule
