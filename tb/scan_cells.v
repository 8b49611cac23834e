// Sequential cell models for scan shift
`timescale 1ns/1ps

// These models have no delay. Verilator settles the clock tree and the clock gates before any
// flop of that edge updates, so flops behind a deeper branch still see the old scan data.

`define SCAN_FLOP_RISE(cell) \
  module cell (output reg QN, input D, input SE, input SI, input CLK); \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define SCAN_FLOP_FALL(cell) \
  module cell (output reg QN, input D, input SE, input SI, input CLK); \
    always @(negedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define FLOP_RISE_QN(cell) \
  module cell (output reg QN, input D, input CLK); \
    always @(posedge CLK) QN <= ~D; \
  endmodule

`define FLOP_FALL_QN(cell) \
  module cell (output reg QN, input D, input CLK); \
    always @(negedge CLK) QN <= ~D; \
  endmodule

`define FLOP_RISE_Q(cell) \
  module cell (output reg Q, input D, input CLK); \
    always @(posedge CLK) Q <= D; \
  endmodule

`define FLOP_FALL_Q(cell) \
  module cell (output reg Q, input D, input CLK); \
    always @(negedge CLK) Q <= D; \
  endmodule

`define LATCH_HIGH(cell) \
  module cell (output reg Q, input D, input CLK); \
    always @(CLK or D) if (CLK) Q <= D; \
  endmodule

`define LATCH_LOW(cell) \
  module cell (output reg Q, input D, input CLK); \
    always @(CLK or D) if (!CLK) Q <= D; \
  endmodule

// The gated clock follows the clock with no delay, so that gated and free flops share an edge
`define CLOCK_GATE(cell) \
  module cell (output GCLK, input ENA, input SE, input CLK); \
    reg enable; \
    always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

// Scan flops
`SCAN_FLOP_RISE(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP_RISE(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP_RISE(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP_RISE(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP_FALL(SDFLx1_ASAP7_75t_R)
`SCAN_FLOP_FALL(SDFLx2_ASAP7_75t_R)
`SCAN_FLOP_FALL(SDFLx3_ASAP7_75t_R)
`SCAN_FLOP_FALL(SDFLx4_ASAP7_75t_R)

// Plain flops
`FLOP_RISE_QN(DFFHQNx1_ASAP7_75t_R)
`FLOP_RISE_QN(DFFHQNx2_ASAP7_75t_R)
`FLOP_RISE_QN(DFFHQNx3_ASAP7_75t_R)
`FLOP_FALL_QN(DFFLQNx1_ASAP7_75t_R)
`FLOP_FALL_QN(DFFLQNx2_ASAP7_75t_R)
`FLOP_FALL_QN(DFFLQNx3_ASAP7_75t_R)
`FLOP_RISE_Q(DFFHQx4_ASAP7_75t_R)
`FLOP_FALL_Q(DFFLQx4_ASAP7_75t_R)

// Flop with asynchronous set and reset
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end
endmodule

// Latches
`LATCH_HIGH(DHLx1_ASAP7_75t_R)
`LATCH_HIGH(DHLx2_ASAP7_75t_R)
`LATCH_HIGH(DHLx3_ASAP7_75t_R)
`LATCH_LOW(DLLx1_ASAP7_75t_R)
`LATCH_LOW(DLLx2_ASAP7_75t_R)
`LATCH_LOW(DLLx3_ASAP7_75t_R)

// Clock gates
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// Physical cells
module TAPCELL_ASAP7_75t_R;
endmodule
module TAPCELL_WITH_FILLER_ASAP7_75t_R;
endmodule
module FILLERxp5_ASAP7_75t_R;
endmodule
module FILLER_ASAP7_75t_R;
endmodule
module DECAPx1_ASAP7_75t_R;
endmodule
module DECAPx2_ASAP7_75t_R;
endmodule
module DECAPx4_ASAP7_75t_R;
endmodule
module DECAPx6_ASAP7_75t_R;
endmodule
module DECAPx10_ASAP7_75t_R;
endmodule
