// ASAP7 sequential cells for zero-delay simulation

`timescale 1ns/1ps

// Every flop output changes 50 ps after its clock edge. The combinational
// cells, clock buffers and clock gates have no delay, so every clock edge of
// a time step reaches its flops before any flop output moves, and a chain
// hop between gated and ungated flops cannot shift twice in one edge.
`define CLOCK_TO_Q 0.05

// scan flop, QN only
`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= #(`CLOCK_TO_Q) ~(SE ? SI : D); \
endmodule

// plain flop, QN only
`define FLOP(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= #(`CLOCK_TO_Q) ~D; \
endmodule

// flop with asynchronous set and reset, SETN winning
`define SET_RESET_FLOP(name) \
module name (QN, D, RESETN, SETN, CLK); \
  output reg QN; \
  input D, RESETN, SETN, CLK; \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!SETN) QN <= #(`CLOCK_TO_Q) 1'b0; \
    else if (!RESETN) QN <= #(`CLOCK_TO_Q) 1'b1; \
    else QN <= #(`CLOCK_TO_Q) ~D; \
endmodule

// clock gate, enable latched while the clock is low
`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(*) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// stamp out every drive and threshold
`define FLAVOURS(macro, cell) \
  `macro(cell``_ASAP7_75t_L) \
  `macro(cell``_ASAP7_75t_R) \
  `macro(cell``_ASAP7_75t_SL)

`FLAVOURS(SCAN_FLOP, SDFHx1)
`FLAVOURS(SCAN_FLOP, SDFHx2)
`FLAVOURS(SCAN_FLOP, SDFHx3)
`FLAVOURS(SCAN_FLOP, SDFHx4)
`FLAVOURS(FLOP, DFFHQNx1)
`FLAVOURS(FLOP, DFFHQNx2)
`FLAVOURS(FLOP, DFFHQNx3)
`FLAVOURS(SET_RESET_FLOP, DFFASRHQNx1)
`FLAVOURS(CLOCK_GATE, ICGx1)
`FLAVOURS(CLOCK_GATE, ICGx2)
`FLAVOURS(CLOCK_GATE, ICGx2p67DC)
`FLAVOURS(CLOCK_GATE, ICGx3)
`FLAVOURS(CLOCK_GATE, ICGx4)
`FLAVOURS(CLOCK_GATE, ICGx4DC)
`FLAVOURS(CLOCK_GATE, ICGx5)
`FLAVOURS(CLOCK_GATE, ICGx5p33DC)
`FLAVOURS(CLOCK_GATE, ICGx6p67DC)
`FLAVOURS(CLOCK_GATE, ICGx8DC)
