// Flush sequencer for one side of a two-clock buffer.
module flush_handshake #(
  parameter bit WRITE_SIDE = 1'b0  // the side that writes, and so owns the port ahead of the buffer
) (
  input  logic clk,
  input  logic rst,                // own domain in reset
  input  logic [1:0] peer_phase,   // {request, confirm} of the other side, synchronised
  input  logic peer_pointer_zero,  // other side's pointer seen at zero, synchronised
  input  logic drained,            // all entries written before the stop have been read
  input  logic consumer_idle,      // downstream holds no partial packet
  output logic [1:0] phase,        // {request, confirm}, sent to the other side
  output logic [2:0] state,        // 0 run, 1 halt, 2 to 5 the exchange
  output logic clearing            // pointers are zero after this edge
);

  // STATES
  // The phase pair steps through 00, 10, 11, 01 and back to 00, one bit at a time, so the other side never
  // samples a code that the sequence does not hold.
  typedef enum logic [2:0] {
    RUN     = 3'd0,
    HALT    = 3'd1,
    REQUEST = 3'd2,
    CLEAR   = 3'd3,
    CONFIRM = 3'd4,
    RELEASE = 3'd5
  } state_t;

  state_t state_q;
  state_t state_next;
  logic [1:0] phase_q;
  logic [1:0] phase_next;
  logic peer_request;
  logic peer_confirm;

  assign peer_request = peer_phase[1];
  assign peer_confirm = peer_phase[0];

  // NEXT STATE
  always_comb begin
    state_next = state_q;
    case (state_q)
      RUN: begin
        if (rst || peer_request) begin
          state_next = HALT;
        end
      end
      // The other side's 01 is the end of an exchange that this side has already left, so a reset that comes
      // right after RUN is requested at once rather than after the write side has opened.
      HALT: begin
        if (peer_request && peer_confirm) begin
          state_next = CLEAR;
        end else if (rst || drained) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (peer_request) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (!rst && peer_pointer_zero && consumer_idle) begin
          state_next = CONFIRM;
        end
      end
      CONFIRM: begin
        if (!rst && peer_confirm) begin
          state_next = RELEASE;
        end
      end
      // The read side opens first, on the write side's 01, and the write side only once the read side's confirm
      // bit is low, so the write side never opens while the read side is in reset or flushing. A reset that
      // arrives while the other side is still at 11 or 01 is absorbed by the exchange, because HALT would take
      // that 11 for a new request. Once the other side's confirm bit is low the exchange is over for both sides,
      // and a reset or a new request goes to HALT. The read side sees 00 or 10 here only after power-up.
      RELEASE: begin
        if (!peer_confirm) begin
          if (rst || peer_request) begin
            state_next = HALT;
          end else begin
            state_next = RUN;
          end
        end else if (!WRITE_SIDE && !peer_request && !rst) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = HALT;
      end
    endcase
  end

  always_comb begin
    case (state_next)
      REQUEST: phase_next = 2'b10;
      CLEAR:   phase_next = 2'b10;
      CONFIRM: phase_next = 2'b11;
      RELEASE: phase_next = 2'b01;
      default: phase_next = 2'b00;
    endcase
  end

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    state_q <= state_next;
    phase_q <= phase_next;
  end

  // OUTPUTS
  assign phase = phase_q;
  assign state = state_q;
  assign clearing = (state_next == CLEAR) || (state_next == CONFIRM) || (state_next == RELEASE);

endmodule
