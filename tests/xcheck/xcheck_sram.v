// ============================================================================
// xcheck_sram.v : Four-state models of the kit SRAM macros
// ============================================================================

`timescale 1ns / 1ps

module xcheck_sram #(
  parameter ADDRESS_WIDTH = 8
) (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [ADDRESS_WIDTH-1:0] addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [ADDRESS_WIDTH-1:0] addr1,
  output reg [31:0] dout1
);

  localparam DEPTH     = 1 << ADDRESS_WIDTH;
  localparam HOLD_NS   = 1;
  localparam ACCESS_NS = 3;

  reg [31:0] memory [0:DEPTH-1];

  reg                     csb0_reg;
  reg                     web0_reg;
  reg [3:0]               wmask0_reg;
  reg [ADDRESS_WIDTH-1:0] addr0_reg;
  reg [31:0]              din0_reg;
  reg                     csb1_reg;
  reg [ADDRESS_WIDTH-1:0] addr1_reg;

  integer word;
  integer lane;

  // Array starts unknown
  initial begin
    for (word = 0; word < DEPTH; word = word + 1)
      memory[word] = 32'bx;
    dout0 = 32'bx;
    dout1 = 32'bx;
  end

  // Input registers
  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
    dout0      <= #(HOLD_NS) 32'bx;
  end

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
    dout1     <= #(HOLD_NS) 32'bx;
  end

  // Port 0 write and read
  // A write whose select, enable, mask or address is unknown makes every
  // word it may have reached unknown, so that no X is lost in the array.
  always @(negedge clk0) begin
    if (csb0_reg === 1'b0 && web0_reg === 1'b0 && ^addr0_reg !== 1'bx) begin
      for (lane = 0; lane < 4; lane = lane + 1)
        if (wmask0_reg[lane] === 1'b1)
          memory[addr0_reg][lane*8 +: 8] = din0_reg[lane*8 +: 8];
        else if (wmask0_reg[lane] !== 1'b0)
          memory[addr0_reg][lane*8 +: 8] = 8'bx;
    end else if (csb0_reg !== 1'b1 && web0_reg !== 1'b1) begin
      if (^addr0_reg === 1'bx) begin
        for (word = 0; word < DEPTH; word = word + 1)
          memory[word] = 32'bx;
      end else begin
        memory[addr0_reg] = 32'bx;
      end
    end

    if (csb0_reg === 1'b0 && web0_reg === 1'b1)
      dout0 <= #(ACCESS_NS) memory[addr0_reg];
  end

  // Port 1 read
  always @(negedge clk1) begin
    if (csb1_reg === 1'b0)
      dout1 <= #(ACCESS_NS) memory[addr1_reg];
  end

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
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

  xcheck_sram #(
    .ADDRESS_WIDTH (8)
  ) u_array (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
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

  xcheck_sram #(
    .ADDRESS_WIDTH (9)
  ) u_array (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
