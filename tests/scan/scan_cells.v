// ============================================================================
// scan_cells.v : Clock gate and SRAM models for the scan simulation
// ============================================================================

`timescale 1ns / 1ps

// Clock gates
// The Liberty import leaves the integrated clock gates out. The latch is
// transparent while CLK is low, so GCLK never glitches on a late enable.

module sky130_fd_sc_hd__dlclkp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable_latched;

  always @(*)
    if (!CLK) enable_latched = GATE;

  assign GCLK = CLK & enable_latched;

endmodule

module sky130_fd_sc_hd__dlclkp_2 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable_latched;

  always @(*)
    if (!CLK) enable_latched = GATE;

  assign GCLK = CLK & enable_latched;

endmodule

module sky130_fd_sc_hd__dlclkp_4 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable_latched;

  always @(*)
    if (!CLK) enable_latched = GATE;

  assign GCLK = CLK & enable_latched;

endmodule

module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @(*)
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

module sky130_fd_sc_hd__sdlclkp_2 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @(*)
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @(*)
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

// SRAMs
// No scan flop reads a macro in shift mode, so the outputs are held at 0.

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = 32'd0;
  assign dout1 = 32'd0;

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  assign dout0 = 32'd0;
  assign dout1 = 32'd0;

endmodule
