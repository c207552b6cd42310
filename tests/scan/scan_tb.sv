// ============================================================================
// scan_tb.sv : Shift test of every Malawi-BF scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;

  localparam int  CHAINS  = 8;
  localparam real HALF_NS = 25.0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk  = 1'b0;
  logic         servo_clk = 1'b0;
  logic [7:0]   scan_in   = 8'd0;
  wire          east_beam_valid;
  wire  [127:0] east_beam_data;
  wire          east_servo_valid;
  wire  [15:0]  east_servo_azimuth;
  wire  [15:0]  east_servo_elevation;
  wire  [15:0]  east_servo_level;
  wire  [7:0]   east_servo_status;
  wire  [7:0]   scan_out;

  malawi_bf dut (
    .core_clk                   (core_clk),
    .core_rst_n                 (1'b1),
    .servo_clk                  (servo_clk),
    .servo_rst_n                (1'b1),
    .west_valid                 (1'b0),
    .west_first                 (1'b0),
    .west_config                (1'b0),
    .west_element               (4'd0),
    .west_i                     (10'd0),
    .west_q                     (10'd0),
    .east_beam_valid            (east_beam_valid),
    .east_beam_data             (east_beam_data),
    .east_beam_sync_strobe      (1'b0),
    .east_servo_valid           (east_servo_valid),
    .east_servo_azimuth         (east_servo_azimuth),
    .east_servo_elevation       (east_servo_elevation),
    .east_servo_level           (east_servo_level),
    .east_servo_status          (east_servo_status),
    .east_servo_direction       (6'd0),
    .east_servo_direction_valid (1'b0),
    .scan_enable                (1'b1),
    .scan_mode                  (1'b1),
    .scan_in                    (scan_in),
    .scan_out                   (scan_out)
  );

  // Both clocks in phase, since no chain mixes the domains
  always #(HALF_NS) begin
    core_clk  = ~core_clk;
    servo_clk = ~servo_clk;
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  // +length<k>=N gives chain k's expected length, 0 when it is unknown
  int expected [CHAINS];
  int search_limit;
  int window;
  int cycles;

  initial begin
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) expected[chain] = 0;
      if (expected[chain] > longest) longest = expected[chain];
    end
    if (!$value$plusargs("max_length=%d", search_limit)) search_limit = 8192;
    if (!$value$plusargs("window=%d", window)) window = 256;
    if (longest + 64 > search_limit) search_limit = longest + 64;
    cycles = search_limit + window;
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // One xorshift generator a chain, so that swapped chains show
  logic [31:0] state [CHAINS];

  function automatic logic [7:0] next_bits();
    logic [7:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] ^= state[chain] << 13;
      state[chain] ^= state[chain] >> 17;
      state[chain] ^= state[chain] << 5;
      bits[chain] = state[chain][0];
    end
    return bits;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // driven[n] goes in before the rising edge that follows sample n, so a chain
  // of L flip-flops gives observed[n + L] = driven[n].
  logic [7:0] driven   [$];
  logic [7:0] observed [$];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9e3779b9 * (chain + 1);
    #1;
    for (int n = 0; n < cycles; n++) begin
      @(negedge core_clk);
      observed.push_back(scan_out);
      scan_in = next_bits();
      driven.push_back(scan_in);
    end
    check_chains();
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic bit follows(int chain, int delay, bit invert);
    for (int n = delay; n < cycles; n++) begin
      if (observed[n][chain] !== (driven[n - delay][chain] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int first_delay(int chain, bit invert);
    for (int delay = 1; delay <= search_limit; delay++) begin
      if (follows(chain, delay, invert)) return delay;
    end
    return 0;
  endfunction

  task automatic check_chains();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = first_delay(chain, 1'b0);
      if (length == 0) begin
        int inverted = first_delay(chain, 1'b1);
        failures++;
        if (inverted != 0)
          $display("SCAN FAIL: chain %0d inverts the pattern (delay %0d)", chain, inverted);
        else
          $display("SCAN FAIL: scan_out[%0d] does not follow scan_in[%0d] at any delay from 1 to %0d",
                   chain, chain, search_limit);
        if (expected[chain] != 0) report_mismatch(chain, expected[chain]);
      end else if (expected[chain] != 0 && expected[chain] != length) begin
        failures++;
        $display("SCAN FAIL: chain %0d shifts through %0d flip-flops, the chain file gives %0d",
                 chain, length, expected[chain]);
      end else begin
        $display("SCAN chain %0d length %0d (%0d bits compared)", chain, length, cycles - length);
      end
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
  endtask

  task automatic report_mismatch(int chain, int length);
    int wrong = 0;
    int first = -1;
    for (int n = length; n < cycles; n++) begin
      if (observed[n][chain] !== driven[n - length][chain]) begin
        wrong++;
        if (first < 0) first = n - length;
      end
    end
    $display("SCAN FAIL: chain %0d at length %0d: %0d of %0d bits wrong, first at bit %0d",
             chain, length, wrong, cycles - length, first);
  endtask

endmodule
