// ============================================================================
// xcheck_tb.sv : Four-state reset check of the Malawi-BF ports
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF_NS   = 6.25;
  localparam real SERVO_HALF_NS  = 25.0;
  localparam real SERVO_PHASE_NS = 3.1;
  localparam real PRE_RESET_NS   = 100.0;
  localparam real RESET_NS       = 200.0;
  localparam int  SETTLE_EDGES   = 3;

  localparam logic [3:0] TYPE_STEERING = 4'd1;
  localparam logic [3:0] TYPE_TAPER    = 4'd2;
  localparam logic [3:0] TYPE_PATTERN  = 4'd3;
  localparam logic [3:0] TYPE_MODE     = 4'd4;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         servo_clk = 1'b0;
  logic         servo_rst_n;
  logic         west_valid;
  logic         west_first;
  logic         west_config;
  logic [3:0]   west_element;
  logic [9:0]   west_i;
  logic [9:0]   west_q;
  wire          east_beam_valid;
  wire  [127:0] east_beam_data;
  logic         east_beam_sync_strobe;
  wire          east_servo_valid;
  wire  [15:0]  east_servo_azimuth;
  wire  [15:0]  east_servo_elevation;
  wire  [15:0]  east_servo_level;
  wire  [7:0]   east_servo_status;
  logic [5:0]   east_servo_direction;
  logic         east_servo_direction_valid;
  logic         scan_enable;
  logic         scan_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  malawi_bf dut (
    .core_clk                   (core_clk),
    .core_rst_n                 (core_rst_n),
    .servo_clk                  (servo_clk),
    .servo_rst_n                (servo_rst_n),
    .west_valid                 (west_valid),
    .west_first                 (west_first),
    .west_config                (west_config),
    .west_element               (west_element),
    .west_i                     (west_i),
    .west_q                     (west_q),
    .east_beam_valid            (east_beam_valid),
    .east_beam_data             (east_beam_data),
    .east_beam_sync_strobe      (east_beam_sync_strobe),
    .east_servo_valid           (east_servo_valid),
    .east_servo_azimuth         (east_servo_azimuth),
    .east_servo_elevation       (east_servo_elevation),
    .east_servo_level           (east_servo_level),
    .east_servo_status          (east_servo_status),
    .east_servo_direction       (east_servo_direction),
    .east_servo_direction_valid (east_servo_direction_valid),
    .scan_enable                (scan_enable),
    .scan_mode                  (scan_mode),
    .scan_in                    (scan_in),
    .scan_out                   (scan_out)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  int    seed;
  int    core_cycles;
  string input_kind;
  bit    random_inputs;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", core_cycles)) core_cycles = 1600;
    if (!$value$plusargs("inputs=%s", input_kind)) input_kind = "x";
    if (input_kind != "x" && input_kind != "random") begin
      $display("XCHECK FAIL: +inputs=%s is neither x nor random", input_kind);
      $finish;
    end
    random_inputs = (input_kind == "random");
    void'($urandom(seed));
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(SERVO_PHASE_NS);
    forever #(SERVO_HALF_NS) servo_clk = ~servo_clk;
  end

  // ==========================================================================
  // Inputs before and during reset
  // ==========================================================================

  bit core_released  = 1'b0;
  bit servo_released = 1'b0;

  task automatic scramble_core_inputs();
    if (random_inputs) begin
      {west_valid, west_first, west_config, west_element} = 7'($urandom);
      {west_i, west_q}                                    = 20'($urandom);
      {east_beam_sync_strobe, scan_enable, scan_mode}     = 3'($urandom);
      scan_in                                             = 8'($urandom);
    end else begin
      {west_valid, west_first, west_config, west_element} = 'x;
      {west_i, west_q}                                    = 'x;
      {east_beam_sync_strobe, scan_enable, scan_mode}     = 'x;
      scan_in                                             = 'x;
    end
  endtask

  task automatic scramble_servo_inputs();
    if (random_inputs) begin
      {east_servo_direction, east_servo_direction_valid} = 7'($urandom);
    end else begin
      {east_servo_direction, east_servo_direction_valid} = 'x;
    end
  endtask

  always @(negedge core_clk) begin
    if (!core_released) begin
      scramble_core_inputs();
      if ($realtime < PRE_RESET_NS) core_rst_n = random_inputs ? 1'($urandom) : 1'bx;
    end
  end

  always @(negedge servo_clk) begin
    if (!servo_released) begin
      scramble_servo_inputs();
      if ($realtime < PRE_RESET_NS) servo_rst_n = random_inputs ? 1'($urandom) : 1'bx;
    end
  end

  // Both resets are held for exactly their minimum time, 16 core and 4 servo
  // cycles, and released between edges of either clock.
  initial begin
    core_rst_n  = 1'bx;
    servo_rst_n = 1'bx;
    scramble_core_inputs();
    scramble_servo_inputs();

    #(PRE_RESET_NS);
    core_rst_n  = 1'b0;
    servo_rst_n = 1'b0;

    #(RESET_NS);
    west_valid                 = 1'b0;
    west_first                 = 1'b0;
    west_config                = 1'b0;
    west_element               = 4'd0;
    west_i                     = 10'd0;
    west_q                     = 10'd0;
    east_beam_sync_strobe      = 1'b0;
    east_servo_direction       = 6'd0;
    east_servo_direction_valid = 1'b0;
    scan_enable                = 1'b0;
    scan_mode                  = 1'b0;
    scan_in                    = 8'd0;
    core_rst_n                 = 1'b1;
    servo_rst_n                = 1'b1;
    core_released              = 1'b1;
    servo_released             = 1'b1;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int core_edges   = 0;
  int servo_edges  = 0;
  int failures     = 0;
  int core_checked = 0;

  // One message for each signal, at its first unknown bit
  bit reported [0:7];

  task automatic check_word(int signal, string name, logic [127:0] value, int width,
                            string clock, int edge_count);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        failures++;
        if (!reported[signal]) begin
          reported[signal] = 1'b1;
          if (width == 1)
            $display("XCHECK FAIL: %s is %b at %s edge %0d after release (%0.2f ns)",
                     name, value[bit_index], clock, edge_count, $realtime);
          else
            $display("XCHECK FAIL: %s[%0d] is %b at %s edge %0d after release (%0.2f ns)",
                     name, bit_index, value[bit_index], clock, edge_count, $realtime);
        end
        break;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (core_released) begin
      core_edges++;
      if (core_edges >= SETTLE_EDGES) begin
        core_checked++;
        check_word(0, "east_beam_valid", 128'(east_beam_valid), 1,   "core_clk", core_edges);
        check_word(1, "east_beam_data",  east_beam_data,        128, "core_clk", core_edges);
        check_word(2, "scan_out",        128'(scan_out),        8,   "core_clk", core_edges);
      end
    end
  end

  always @(posedge servo_clk) begin
    if (servo_released) begin
      servo_edges++;
      if (servo_edges >= SETTLE_EDGES) begin
        check_word(3, "east_servo_valid",     128'(east_servo_valid),     1,  "servo_clk", servo_edges);
        check_word(4, "east_servo_status",    128'(east_servo_status),    8,  "servo_clk", servo_edges);
        check_word(5, "east_servo_azimuth",   128'(east_servo_azimuth),   16, "servo_clk", servo_edges);
        check_word(6, "east_servo_elevation", 128'(east_servo_elevation), 16, "servo_clk", servo_edges);
        check_word(7, "east_servo_level",     128'(east_servo_level),     16, "servo_clk", servo_edges);
      end
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int          beam_words    = 0;
  int          steered_words = 0;
  int          servo_words   = 0;
  logic [7:0]  last_status   = 8'd0;
  int direction;
  bit config_done  = 1'b0;

  always @(posedge core_clk) begin
    if (core_released && east_beam_valid === 1'b1) begin
      beam_words++;
      if (east_beam_data[127:32] !== 96'd0) steered_words++;
    end
  end

  always @(posedge servo_clk) begin
    if (servo_released && east_servo_valid === 1'b1) begin
      servo_words++;
      last_status = east_servo_status;
    end
  end

  task automatic idle_core(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      west_valid            = 1'b0;
      west_first            = 1'b0;
      east_beam_sync_strobe = 1'b0;
    end
  endtask

  task automatic send_word(bit packet, int element, logic [19:0] value);
    @(negedge core_clk);
    west_valid            = 1'b1;
    west_first            = (element == 0);
    west_config           = packet;
    west_element          = 4'(element);
    {west_i, west_q}      = value;
    east_beam_sync_strobe = 1'b0;
  endtask

  logic [15:0] payload [1:15];

  task automatic send_packet(logic [3:0] kind, logic [15:0] header);
    send_word(1'b1, 0, {kind, header});
    for (int word = 1; word < 16; word++) send_word(1'b1, word, {4'd0, payload[word]});
  endtask

  task automatic send_snapshot(int skip_element);
    for (int element = 0; element < 16; element++) begin
      if (element == skip_element) continue;
      if ($urandom_range(7) == 0) idle_core(1);
      send_word(1'b0, element, 20'($urandom));
    end
  endtask

  initial begin : core_traffic
    wait (core_released);
    idle_core(4);
    direction = $urandom_range(63);

    // Mode: default loading, no power floor, four snapshots per report
    for (int word = 1; word < 16; word++) payload[word] = 16'd0;
    payload[1] = 16'h0100;
    payload[3] = 16'd2;
    send_packet(TYPE_MODE, 16'd0);

    // Pattern of 16 symbols
    for (int word = 1; word < 16; word++) payload[word] = 16'($urandom);
    send_packet(TYPE_PATTERN, 16'd15);

    // Steering values of the commanded direction, then every taper
    for (int group = 0; group < 4; group++) begin
      for (int word = 1; word < 16; word++) payload[word] = 16'($urandom);
      send_packet(TYPE_STEERING, 16'((direction << 8) | group));
    end
    for (int beam = 0; beam < 3; beam++) begin
      for (int group = 0; group < 4; group++) begin
        for (int word = 1; word < 16; word++) payload[word] = 16'($urandom);
        send_packet(TYPE_TAPER, 16'((beam << 8) | group));
      end
    end
    config_done = 1'b1;

    // Snapshots with a strobe and one dropped slot
    idle_core(2);
    @(negedge core_clk) east_beam_sync_strobe = 1'b1;
    for (int snapshot = 0; core_edges < core_cycles; snapshot++) begin
      send_snapshot(snapshot == 20 ? 7 : -1);
    end
    idle_core(1);
  end

  initial begin : servo_traffic
    wait (config_done);
    @(negedge servo_clk);
    east_servo_direction       = 6'(direction);
    east_servo_direction_valid = 1'b1;
    @(negedge servo_clk);
    east_servo_direction_valid = 1'b0;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    wait (core_released);
    wait (core_edges >= core_cycles + 4);
    $display("XCHECK: %0d core and %0d servo edges checked", core_checked, servo_edges - SETTLE_EDGES + 1);
    $display("XCHECK: %0d beam words (%0d steered), %0d servo reports, last status %b",
             beam_words, steered_words, servo_words, last_status);
    if (failures == 0 && beam_words > 0 && servo_words > 0)
      $display("XCHECK PASS");
    else if (failures == 0)
      $display("XCHECK FAIL: the traffic produced no beam word or no servo report");
    else
      $display("XCHECK FAIL: %0d unknown output samples", failures);
    $finish;
  end

endmodule
