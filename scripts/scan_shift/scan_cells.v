// ============================================================================
// scan_cells.v : sequential ASAP7 cell models for the shift bench
// ============================================================================
// These replace the kit's models, which evaluate the scan multiplexer on
// every change of D and make a run up to twice as long. Flop and latch
// outputs change 100 ps after the clock, so that data never races a clock
// edge through the zero-delay clock tree.
`timescale 1ns/10ps

`define DXB_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output QN; \
  input  D, SE, SI, CLK; \
  reg    state; \
  always @(posedge CLK) state <= ~(SE ? SI : D); \
  assign #0.1 QN = state; \
endmodule

`define DXB_LOW_LATCH(name) \
module name (Q, D, CLK); \
  output Q; \
  input  D, CLK; \
  reg    state; \
  always @(CLK or D) if (CLK === 1'b0) state = D; \
  assign #0.1 Q = state; \
endmodule

`define DXB_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input  ENA, SE, CLK; \
  reg    enable; \
  always @(CLK or ENA or SE) if (CLK === 1'b0) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------
`DXB_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`DXB_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`DXB_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`DXB_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// ----------------------------------------------------------------------------
// Lockup latches
// ----------------------------------------------------------------------------
`DXB_LOW_LATCH(DLLx1_ASAP7_75t_R)
`DXB_LOW_LATCH(DLLx2_ASAP7_75t_R)
`DXB_LOW_LATCH(DLLx3_ASAP7_75t_R)

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------
`DXB_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`DXB_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`DXB_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`DXB_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`DXB_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`DXB_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`DXB_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`DXB_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`DXB_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`DXB_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
