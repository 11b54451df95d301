// Registers, latches and clock gates of the kit for simulations without delays.

// The kit's own models, which hold their state in primitives, failed the testbench on the routed
// netlist in Verilator and ran several hundred times slower. These update their state with
// nonblocking assignments, so that every register samples before any of them changes.
`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule

// Transparent while CLK is low
module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output Q;
  input D, CLK;
  reg state;
  always @(CLK or D) if (!CLK) state <= D;
  assign Q = state;
endmodule

// The enable latch is transparent while CLK is low
module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
