// Sequential cell models for the power-cycle netlist run
`timescale 1ns/1ps

// These models replace the kit's sequential models in the power-cycle bench. Their outputs
// change in the nonblocking region, so that a flop behind a clock gate or a clock buffer still
// samples the old data in a netlist with no delays. An edge to or from an unknown clock keeps
// the state only where the next state equals it, as the kit's primitives do.

// Lose the state of a cell under a slice instance at each VDD_RT ramp
`define RSM_SUPPLY_HOOK(state) \
  bit switched; \
  initial switched = rsm_power_cycle_tb.switched_cell($sformatf("%m")); \
  always @(rsm_power_cycle_tb.slice_state_lost) if (switched) state = 1'bx;

// Load the next state on an edge from `from` to `to`
`define RSM_EDGE(from, to, state, next) \
  logic clock_was; \
  always @(CLK) begin \
    if (clock_was === from && CLK === to) begin \
      state <= next; \
    end else if ((clock_was === from && CLK !== from) || (clock_was !== to && CLK === to)) begin \
      state <= (state === (next)) ? state : 1'bx; \
    end \
    clock_was = CLK; \
  end

`define RSM_SCAN_FLOP(cell, from, to) \
  module cell (output reg QN, input D, input SE, input SI, input CLK); \
    `RSM_SUPPLY_HOOK(QN) \
    `RSM_EDGE(from, to, QN, ~(SE ? SI : D)) \
  endmodule

`define RSM_FLOP_QN(cell, from, to) \
  module cell (output reg QN, input D, input CLK); \
    `RSM_SUPPLY_HOOK(QN) \
    `RSM_EDGE(from, to, QN, ~D) \
  endmodule

`define RSM_FLOP_Q(cell, from, to) \
  module cell (output reg Q, input D, input CLK); \
    `RSM_SUPPLY_HOOK(Q) \
    `RSM_EDGE(from, to, Q, D) \
  endmodule

`define RSM_LATCH(cell, open, closed) \
  module cell (output reg Q, input D, input CLK); \
    `RSM_SUPPLY_HOOK(Q) \
    always @(CLK or D) begin \
      if (CLK === open) begin \
        Q <= D; \
      end else if (CLK !== closed) begin \
        Q <= (Q === D) ? Q : 1'bx; \
      end \
    end \
  endmodule

`define RSM_CLOCK_GATE(cell) \
  module cell (output GCLK, input ENA, input SE, input CLK); \
    reg enable; \
    `RSM_SUPPLY_HOOK(enable) \
    always @(CLK or ENA or SE) begin \
      if (CLK === 1'b0) begin \
        enable <= ENA | SE; \
      end else if (CLK !== 1'b1) begin \
        enable <= (enable === (ENA | SE)) ? enable : 1'bx; \
      end \
    end \
    assign GCLK = CLK & enable; \
  endmodule

// Scan flops
`RSM_SCAN_FLOP(SDFHx1_ASAP7_75t_R, 1'b0, 1'b1)
`RSM_SCAN_FLOP(SDFHx2_ASAP7_75t_R, 1'b0, 1'b1)
`RSM_SCAN_FLOP(SDFHx3_ASAP7_75t_R, 1'b0, 1'b1)
`RSM_SCAN_FLOP(SDFHx4_ASAP7_75t_R, 1'b0, 1'b1)
`RSM_SCAN_FLOP(SDFLx1_ASAP7_75t_R, 1'b1, 1'b0)
`RSM_SCAN_FLOP(SDFLx2_ASAP7_75t_R, 1'b1, 1'b0)
`RSM_SCAN_FLOP(SDFLx3_ASAP7_75t_R, 1'b1, 1'b0)
`RSM_SCAN_FLOP(SDFLx4_ASAP7_75t_R, 1'b1, 1'b0)

// Plain flops
`RSM_FLOP_QN(DFFHQNx1_ASAP7_75t_R, 1'b0, 1'b1)
`RSM_FLOP_QN(DFFHQNx2_ASAP7_75t_R, 1'b0, 1'b1)
`RSM_FLOP_QN(DFFHQNx3_ASAP7_75t_R, 1'b0, 1'b1)
`RSM_FLOP_QN(DFFLQNx1_ASAP7_75t_R, 1'b1, 1'b0)
`RSM_FLOP_QN(DFFLQNx2_ASAP7_75t_R, 1'b1, 1'b0)
`RSM_FLOP_QN(DFFLQNx3_ASAP7_75t_R, 1'b1, 1'b0)
`RSM_FLOP_Q(DFFHQx4_ASAP7_75t_R, 1'b0, 1'b1)
`RSM_FLOP_Q(DFFLQx4_ASAP7_75t_R, 1'b1, 1'b0)

// Flop with asynchronous set and reset, set first as in the kit
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  `RSM_SUPPLY_HOOK(QN)
  logic clock_was;
  always @(CLK or RESETN or SETN) begin
    if (SETN === 1'b0) begin
      QN <= 1'b0;
    end else if (RESETN === 1'b0) begin
      QN <= 1'b1;
    end else if (SETN !== 1'b1 || RESETN !== 1'b1) begin
      QN <= 1'bx;
    end else if (clock_was === 1'b0 && CLK === 1'b1) begin
      QN <= ~D;
    end else if (clock_was !== CLK && (clock_was === 1'b0 || CLK === 1'b1)) begin
      QN <= (QN === ~D) ? QN : 1'bx;
    end
    clock_was = CLK;
  end
endmodule

// Latches
`RSM_LATCH(DHLx1_ASAP7_75t_R, 1'b1, 1'b0)
`RSM_LATCH(DHLx2_ASAP7_75t_R, 1'b1, 1'b0)
`RSM_LATCH(DHLx3_ASAP7_75t_R, 1'b1, 1'b0)
`RSM_LATCH(DLLx1_ASAP7_75t_R, 1'b0, 1'b1)
`RSM_LATCH(DLLx2_ASAP7_75t_R, 1'b0, 1'b1)
`RSM_LATCH(DLLx3_ASAP7_75t_R, 1'b0, 1'b1)

// Clock gates
`RSM_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`RSM_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`RSM_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`RSM_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`RSM_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`RSM_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`RSM_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`RSM_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`RSM_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`RSM_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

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
