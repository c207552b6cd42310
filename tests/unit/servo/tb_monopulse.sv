// ============================================================================
// tb_monopulse.sv : Monopulse unit against an integer reference
// ============================================================================

`timescale 1ns / 1ps

module tb_monopulse;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         east_beam_valid = 1'b0;
  logic [127:0] east_beam_data = 128'd0;
  logic [15:0]  power_floor = 16'd0;
  logic [3:0]   average_shift = 4'd4;
  logic         order_error = 1'b0;
  logic         steer_page_valid = 1'b0;
  logic         mmse_page_valid = 1'b0;
  logic         solver_fault = 1'b0;
  logic         report_valid;
  logic [15:0]  report_azimuth;
  logic [15:0]  report_elevation;
  logic [15:0]  report_level;
  logic [7:2]   report_status;

  initial forever #6.25 clk = !clk;

  bf_monopulse dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_enable      (1'b0),
    .east_beam_valid  (east_beam_valid),
    .east_beam_data   (east_beam_data),
    .power_floor      (power_floor),
    .average_shift    (average_shift),
    .order_error      (order_error),
    .steer_page_valid (steer_page_valid),
    .mmse_page_valid  (mmse_page_valid),
    .solver_fault     (solver_fault),
    .report_valid     (report_valid),
    .report_azimuth   (report_azimuth),
    .report_elevation (report_elevation),
    .report_level     (report_level),
    .report_status    (report_status)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  longint model_sum_azimuth;
  longint model_sum_elevation;
  longint model_sum_level;
  integer model_included;
  integer model_snapshots;
  logic   model_low_power;
  integer model_shift;

  // Expected reports, oldest first
  logic [15:0] expected_azimuth   [0:1023];
  logic [15:0] expected_elevation [0:1023];
  logic [15:0] expected_level     [0:1023];
  logic [1:0]  expected_flags     [0:1023];
  integer      expected_head = 0;
  integer      expected_tail = 0;

  integer errors = 0;
  integer reports = 0;
  integer empty_reports = 0;
  integer excluded = 0;
  integer saturated = 0;

  function automatic longint ratio(input longint numerator, input longint power);
    longint quotient;
    quotient = (numerator * 8192) / power;
    if (quotient > 32767)
      return 32767;
    if (quotient < -32768)
      return -32768;
    return quotient;
  endfunction

  task automatic model_reset();
    model_sum_azimuth   = 0;
    model_sum_elevation = 0;
    model_sum_level     = 0;
    model_included      = 0;
    model_snapshots     = 0;
    model_low_power     = 1'b0;
  endtask

  task automatic model_beam(input logic [127:0] data);
    longint sum_i;
    longint sum_q;
    longint power;
    longint numerator_azimuth;
    longint numerator_elevation;
    longint ratio_azimuth;
    longint ratio_elevation;
    logic   counted;
    logic   full;
    integer length;
    sum_i               = $signed(data[127:112]);
    sum_q               = $signed(data[111:96]);
    power               = sum_i * sum_i + sum_q * sum_q;
    numerator_azimuth   = $signed(data[95:80]) * sum_i + $signed(data[79:64]) * sum_q;
    numerator_elevation = $signed(data[63:48]) * sum_i + $signed(data[47:32]) * sum_q;
    counted             = (power != 0) && ((power >> 16) >= power_floor);

    // A report keeps the average_shift of its first beam word
    if (model_snapshots == 0)
      model_shift = average_shift;
    length              = 1 << model_shift;
    model_snapshots     = model_snapshots + 1;
    if (counted) begin
      ratio_azimuth       = ratio(numerator_azimuth, power);
      ratio_elevation     = ratio(numerator_elevation, power);
      if (ratio_azimuth == 32767 || ratio_azimuth == -32768)
        saturated = saturated + 1;
      model_sum_azimuth   = model_sum_azimuth + ratio_azimuth;
      model_sum_elevation = model_sum_elevation + ratio_elevation;
      model_sum_level     = model_sum_level + (power >> 16);
      model_included      = model_included + 1;
    end else begin
      model_low_power = 1'b1;
      excluded        = excluded + 1;
    end
    full = counted && (model_included >= length);
    if (full || model_snapshots >= 4 * length) begin
      expected_azimuth[expected_tail % 1024]   = full ? 16'(model_sum_azimuth >>> model_shift) : 16'd0;
      expected_elevation[expected_tail % 1024] = full ? 16'(model_sum_elevation >>> model_shift) : 16'd0;
      expected_level[expected_tail % 1024]     = full ? 16'(model_sum_level >> model_shift) : 16'd0;
      expected_flags[expected_tail % 1024]     = {!full, model_low_power};
      expected_tail = expected_tail + 1;
      model_reset();
    end
  endtask

  // ==========================================================================
  // Report checker
  // ==========================================================================

  // Inputs are driven on the falling edge. A report seen here was made at the
  // rising edge before, which also sampled the order_error now driven.
  logic order_pending = 1'b0;
  logic quiet = 1'b1;

  always @(negedge clk) begin
    if (!rst_n) begin
      order_pending = 1'b0;
    end else if (report_valid) begin
      reports = reports + 1;
      if (expected_head == expected_tail) begin
        errors = errors + 1;
        $display("ERROR %0t: unexpected report", $realtime);
      end else begin
        if (report_azimuth !== expected_azimuth[expected_head % 1024]
            || report_elevation !== expected_elevation[expected_head % 1024]
            || report_level !== expected_level[expected_head % 1024]
            || report_status !== {expected_flags[expected_head % 1024],
                                  order_pending | order_error,
                                  solver_fault, !mmse_page_valid, !steer_page_valid}) begin
          errors = errors + 1;
          $display("ERROR %0t: report %0d: got az %0d el %0d level %0d status %b, expected az %0d el %0d level %0d flags %b",
                   $realtime, reports, $signed(report_azimuth), $signed(report_elevation), report_level,
                   report_status, $signed(expected_azimuth[expected_head % 1024]),
                   $signed(expected_elevation[expected_head % 1024]),
                   expected_level[expected_head % 1024], expected_flags[expected_head % 1024]);
        end
        if (expected_flags[expected_head % 1024][1])
          empty_reports = empty_reports + 1;
        expected_head = expected_head + 1;
      end
      order_pending = 1'b0;
    end else begin
      order_pending = order_pending | order_error;
    end

    // Status inputs change only in the cycle after a report
    order_error = !quiet && ($urandom_range(0, 199) == 0);
    if (report_valid) begin
      steer_page_valid = $urandom();
      mmse_page_valid  = $urandom();
      solver_fault     = $urandom();
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [15:0] random_part(input integer style);
    case (style)
      0:       return $urandom();
      1:       return 16'($signed($urandom_range(0, 64)) - 32);
      2:       return ($urandom_range(0, 1) != 0) ? 16'h8000 : 16'h7fff;
      default: return 16'($signed($urandom_range(0, 4096)) - 2048);
    endcase
  endfunction

  task automatic send_beam(input integer gap);
    logic [127:0] data;
    integer       sum_style;
    integer       difference_style;
    sum_style        = $urandom_range(0, 5);
    difference_style = $urandom_range(0, 3);
    data[127:112] = random_part(sum_style > 3 ? 0 : sum_style);
    data[111:96]  = random_part(sum_style > 3 ? 0 : sum_style);
    if ($urandom_range(0, 40) == 0)
      data[127:96] = 32'd0;
    data[95:80] = random_part(difference_style);
    data[79:64] = random_part(difference_style);
    data[63:48] = random_part(difference_style);
    data[47:32] = random_part(difference_style);
    data[31:0]  = $urandom();
    @(negedge clk);
    east_beam_valid = 1'b1;
    east_beam_data  = data;
    model_beam(data);
    @(negedge clk);
    east_beam_valid = 1'b0;
    repeat (gap - 1) @(negedge clk);
  endtask

  // The mode fields change some cycles after the beam word, before the next
  task automatic send_beam_then_mode(input integer gap, input integer delay, input logic [3:0] shift,
                                     input logic [15:0] floor);
    fork
      send_beam(gap);
      begin
        @(negedge clk);
        repeat (delay) @(negedge clk);
        average_shift = shift;
        power_floor   = floor;
      end
    join
  endtask

  function automatic logic [15:0] random_floor();
    case ($urandom_range(0, 3))
      0:       return 16'd0;
      1:       return 16'd2;
      2:       return 16'd40;
      default: return 16'hffff;
    endcase
  endfunction

  task automatic restart(input logic [3:0] shift, input logic [15:0] floor);
    quiet = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    average_shift = shift;
    power_floor   = floor;
    model_reset();
    expected_head = expected_tail;
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    quiet = 1'b0;
  endtask

  initial begin
    model_reset();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Shift 2, no floor, beams at full rate
    restart(4'd2, 16'd0);
    repeat (400) send_beam(16);

    // Shift 3 with a floor and random gaps
    restart(4'd3, 16'd40);
    repeat (600) send_beam($urandom_range(16, 24));

    // A floor above every power gives empty reports only
    restart(4'd2, 16'hffff);
    repeat (200) send_beam(16);

    // Shift 5 with a low floor
    restart(4'd5, 16'd2);
    repeat (800) send_beam(16);

    // Reset in the middle of a period discards the sums
    restart(4'd4, 16'd0);
    repeat (7) send_beam(16);
    restart(4'd4, 16'd0);
    repeat (300) send_beam(16);

    // Shift 10
    restart(4'd10, 16'd0);
    repeat (2100) send_beam(16);

    // Mode changes 25 cycles after the beam word that completes a report:
    // a higher shift, then a floor above every power
    restart(4'd2, 16'd0);
    while (model_included < 3)
      send_beam(16);
    send_beam_then_mode(32, 25, 4'd3, 16'd0);
    repeat (16) send_beam(16);
    send_beam_then_mode(32, 25, 4'd2, 16'hffff);
    repeat (40) send_beam(16);

    // A lower shift while the report under way holds more included words
    // than the new length
    restart(4'd10, 16'd0);
    repeat (978) send_beam(16);
    send_beam_then_mode(16, 5, 4'd4, 16'd0);
    repeat (200) send_beam(16);

    // Mode changes at random cycles between beam words
    restart(4'd2, 16'd0);
    repeat (1500) begin
      if ($urandom_range(0, 7) == 0)
        send_beam_then_mode(16, $urandom_range(1, 16), 4'($urandom_range(2, 5)), random_floor());
      else
        send_beam(16);
    end

    repeat (80) @(negedge clk);
    if (expected_head != expected_tail) begin
      errors = errors + 1;
      $display("ERROR: %0d reports missing", expected_tail - expected_head);
    end
    $display("monopulse: %0d reports (%0d empty), %0d excluded snapshots, %0d saturated ratios, %0d errors",
             reports, empty_reports, excluded, saturated, errors);
    if (errors == 0)
      $display("PASS tb_monopulse");
    else
      $display("FAIL tb_monopulse");
    $finish;
  end

endmodule
