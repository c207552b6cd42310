// ============================================================================
// reset_crossing_tb.sv : Resets of one side against crossing transfers
// ============================================================================

`timescale 1ns / 1ps

module reset_crossing_tb;

  localparam real CORE_PERIOD   = 12.5;
  localparam real SERVO_PERIOD  = 50.0;
  localparam real CORE_EDGE_0   = 6.25;
  localparam real SERVO_EDGE_0  = 3.1;
  localparam real RELEASE_PHASE = 9.5;
  localparam real RESET_LOW     = 250.0;

  // Reports are at least four snapshots of 32 core cycles apart here
  localparam real REPEAT_GAP = 12.0 * SERVO_PERIOD;

  // Every clear reaches its flip-flops within 2 ns of the port in the clear
  // models, so a race needs a clock edge in that time. Each sweep therefore
  // steps the reset from 2.2 ns before to 0.2 ns after each edge in question.
  localparam real SWEEP_STEP   = 0.1;
  localparam real SWEEP_LEAD   = 2.2;
  localparam int  SWEEP_POINTS = 25;

  // A command's generation ends within 512 core cycles of its arrival, and
  // a core reset's resend arrives some 30 cycles after the release
  localparam real SETTLE      = 700.0 * CORE_PERIOD;
  localparam real RESEND_WAIT = 600.0 * CORE_PERIOD;

  localparam logic [3:0] TYPE_STEERING = 4'd1;
  localparam logic [3:0] TYPE_TAPER    = 4'd2;
  localparam logic [3:0] TYPE_MODE     = 4'd4;

  localparam int CLASS_ZERO  = 64;
  localparam int CLASS_OTHER = 65;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk  = 1'b0;
  logic         servo_clk = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         servo_rst_n = 1'b0;
  logic         west_valid   = 1'b0;
  logic         west_first   = 1'b0;
  logic         west_config  = 1'b0;
  logic [3:0]   west_element = 4'd0;
  logic [9:0]   west_i = 10'd0;
  logic [9:0]   west_q = 10'd0;
  wire          east_beam_valid;
  wire  [127:0] east_beam_data;
  wire          east_servo_valid;
  wire  [15:0]  east_servo_azimuth;
  wire  [15:0]  east_servo_elevation;
  wire  [15:0]  east_servo_level;
  wire  [7:0]   east_servo_status;
  logic [5:0]   east_servo_direction       = 6'd0;
  logic         east_servo_direction_valid = 1'b0;
  wire  [7:0]   scan_out;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #(SERVO_EDGE_0);
    forever begin
      servo_clk = !servo_clk;
      #(SERVO_PERIOD / 2.0);
    end
  end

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
    .east_beam_sync_strobe      (1'b0),
    .east_servo_valid           (east_servo_valid),
    .east_servo_azimuth         (east_servo_azimuth),
    .east_servo_elevation       (east_servo_elevation),
    .east_servo_level           (east_servo_level),
    .east_servo_status          (east_servo_status),
    .east_servo_direction       (east_servo_direction),
    .east_servo_direction_valid (east_servo_direction_valid),
    .scan_enable                (1'b0),
    .scan_mode                  (1'b0),
    .scan_in                    (8'd0),
    .scan_out                   (scan_out)
  );

  // ==========================================================================
  // Clock edges
  // ==========================================================================

  function automatic realtime next_edge(realtime time_ns, realtime first, realtime period);
    return first + $ceil((time_ns - first) / period - 1.0e-6) * period;
  endfunction

  function automatic realtime next_core_edge(realtime time_ns);
    return next_edge(time_ns, CORE_EDGE_0, CORE_PERIOD);
  endfunction

  function automatic realtime next_servo_edge(realtime time_ns);
    return next_edge(time_ns, SERVO_EDGE_0, SERVO_PERIOD);
  endfunction

  // Releases fall 3.25 ns after a core edge and 6.4 ns from any servo edge
  function automatic realtime release_time(realtime time_ns);
    return next_edge(time_ns, RELEASE_PHASE, CORE_PERIOD);
  endfunction

  // ==========================================================================
  // Reference values
  // ==========================================================================

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // Steering of directions 0, 21 and 37
  function automatic bit steered(int direction);
    return direction == 0 || direction == 21 || direction == 37;
  endfunction

  function automatic longint steer_i(int direction, int element);
    case (direction)
      37:      return 12000 - 700 * element;
      21:      return -5000 + 900 * element;
      default: return 7000 - 350 * element;
    endcase
  endfunction

  function automatic longint steer_q(int direction, int element);
    case (direction)
      37:      return 3000 + 400 * element;
      21:      return 11000 - 300 * element;
      default: return -7000 + 150 * element;
    endcase
  endfunction

  // Tapers of the sum, azimuth and elevation beams
  function automatic longint taper_i(int beam, int element);
    case (beam)
      0:       return 30000 - 600 * element;
      1:       return (element % 4 < 2) ? 14000 : -12000;
      default: return (element < 8) ? 13000 : -15000;
    endcase
  endfunction

  function automatic longint taper_q(int beam, int element);
    case (beam)
      0:       return 200 * element - 1500;
      1:       return 1000;
      default: return -800;
    endcase
  endfunction

  // The snapshot is the same in every slot
  function automatic longint sample_i(int element);
    return 120 + 17 * element;
  endfunction

  function automatic longint sample_q(int element);
    return -90 + 11 * element;
  endfunction

  function automatic logic [31:0] beam_value(int direction, int beam);
    longint weight_i;
    longint weight_q;
    longint sum_i;
    longint sum_q;
    sum_i = 0;
    sum_q = 0;
    for (int element = 0; element < 16; element++) begin
      weight_i = sat16((steer_i(direction, element) * taper_i(beam, element)
                        - steer_q(direction, element) * taper_q(beam, element) + 16384) >>> 15);
      weight_q = sat16((steer_i(direction, element) * taper_q(beam, element)
                        + steer_q(direction, element) * taper_i(beam, element) + 16384) >>> 15);
      sum_i += weight_i * sample_i(element) - weight_q * sample_q(element);
      sum_q += weight_i * sample_q(element) + weight_q * sample_i(element);
    end
    return {16'(sat16((sum_i + 8192) >>> 14)), 16'(sat16((sum_q + 8192) >>> 14))};
  endfunction

  logic [127:0] model_beam [0:63];
  logic [15:0]  model_azimuth;
  logic [15:0]  model_elevation;
  logic [15:0]  model_level;

  // Identical snapshots make every report equal to one snapshot's ratios
  task automatic build_model();
    logic [31:0] sum;
    logic [31:0] azimuth;
    logic [31:0] elevation;
    longint      power;
    for (int direction = 0; direction < 64; direction++)
      model_beam[direction] = 'x;
    for (int direction = 0; direction < 64; direction++) begin
      if (steered(direction))
        model_beam[direction] = {beam_value(direction, 0), beam_value(direction, 1),
                                 beam_value(direction, 2), 32'd0};
    end
    sum       = model_beam[37][127:96];
    azimuth   = model_beam[37][95:64];
    elevation = model_beam[37][63:32];
    power = longint'($signed(sum[31:16])) * $signed(sum[31:16])
          + longint'($signed(sum[15:0])) * $signed(sum[15:0]);
    model_azimuth   = 16'(sat16(((longint'($signed(azimuth[31:16])) * $signed(sum[31:16])
                                + longint'($signed(azimuth[15:0])) * $signed(sum[15:0])) * 8192) / power));
    model_elevation = 16'(sat16(((longint'($signed(elevation[31:16])) * $signed(sum[31:16])
                                + longint'($signed(elevation[15:0])) * $signed(sum[15:0])) * 8192) / power));
    model_level     = 16'(power >> 16);
  endtask

  // ==========================================================================
  // Error log
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Beam monitor
  // ==========================================================================

  // Beams show the core's direction, and the allowed set depends on the case
  int        current_direction = CLASS_ZERO;
  int        beam_words = 0;
  bit [65:0] beam_allowed = '1;

  function automatic int classify(logic [127:0] word);
    if (word === model_beam[37])
      return 37;
    if (word === model_beam[21])
      return 21;
    if (word === model_beam[0])
      return 0;
    if (word === 128'd0)
      return CLASS_ZERO;
    return CLASS_OTHER;
  endfunction

  function automatic string class_name(int beam_class);
    if (beam_class == CLASS_ZERO)
      return "no pages";
    if (beam_class == CLASS_OTHER)
      return "no known direction";
    return $sformatf("direction %0d", beam_class);
  endfunction

  always @(negedge core_clk) begin
    if (east_beam_valid === 1'b1) begin
      beam_words++;
      checks++;
      current_direction = classify(east_beam_data);
      if (!beam_allowed[current_direction])
        fail($sformatf("beam word of %s (%h)", class_name(current_direction), east_beam_data));
    end
  end

  // ==========================================================================
  // Report monitor
  // ==========================================================================

  // Values are checked only while the direction stays 37, since a report
  // across a page swap averages two directions
  int      reports = 0;
  int      reports_since_reset = 0;
  int      steady_reports = 0;
  bit      report_values = 1'b0;
  bit      report_quiet  = 1'b0;
  realtime last_report_edge = -1.0e6;
  realtime last_steady_edge;

  always @(negedge servo_clk) begin : report_monitor
    realtime capture;
    bit      steady;
    bit      empty;
    if (east_servo_valid === 1'b1) begin
      capture = $realtime - SERVO_PERIOD / 2.0;
      steady  = east_servo_azimuth === model_azimuth && east_servo_elevation === model_elevation
                && east_servo_level === model_level && east_servo_status[7] === 1'b0
                && east_servo_status[2] === 1'b0;
      empty   = east_servo_azimuth === 16'd0 && east_servo_elevation === 16'd0
                && east_servo_level === 16'd0 && east_servo_status[7] === 1'b1;
      checks += 3;
      if (report_values && !steady && !empty)
        fail($sformatf("report that was not made: azimuth %h elevation %h level %h status %b",
                       east_servo_azimuth, east_servo_elevation, east_servo_level,
                       east_servo_status));
      if (report_quiet)
        fail($sformatf("report while the core made none: azimuth %h elevation %h level %h status %b",
                       east_servo_azimuth, east_servo_elevation, east_servo_level,
                       east_servo_status));
      if (capture - last_report_edge < REPEAT_GAP)
        fail($sformatf("report %0.1f ns after the previous one", capture - last_report_edge));
      if (steady) begin
        steady_reports++;
        last_steady_edge = capture;
      end
      reports++;
      reports_since_reset++;
      last_report_edge = capture;
    end
  end

  // ==========================================================================
  // West port
  // ==========================================================================

  // Snapshots flow only while the budget lasts, because the datapath costs
  // most of the run time
  int          snapshot_budget = 0;
  int          stream_stops = 0;
  int          packet_head = 0;
  int          packet_tail = 0;
  logic [19:0] packet_word [0:63][0:15];
  logic [15:0] payload [1:15];
  int          core_ready = 0;

  always @(negedge core_clk)
    core_ready <= core_rst_n ? core_ready + 1 : 0;

  task automatic queue_packet(input logic [3:0] kind, input logic [15:0] header);
    packet_word[packet_tail % 64][0] = {kind, header};
    for (int word = 1; word < 16; word++)
      packet_word[packet_tail % 64][word] = {4'd0, payload[word]};
    packet_tail++;
  endtask

  task automatic queue_mode();
    for (int word = 1; word < 16; word++)
      payload[word] = 16'd0;
    payload[1] = 16'h0100;
    payload[3] = 16'd2;
    queue_packet(TYPE_MODE, 16'd0);
  endtask

  // Words two cycles apart, as the build with two MACs needs. A stop or a
  // core reset ends a snapshot at once, which drops it.
  task automatic drive_slot(input bit packet, input int index);
    int stops;
    stops = stream_stops;
    for (int element = 0; element < 16; element++) begin
      if (!core_rst_n || (!packet && stream_stops != stops)) begin
        west_valid = 1'b0;
        west_first = 1'b0;
        return;
      end
      west_valid   = 1'b1;
      west_first   = (element == 0);
      west_config  = packet;
      west_element = 4'(element);
      if (packet)
        {west_i, west_q} = packet_word[index % 64][element];
      else
        {west_i, west_q} = {10'(sample_i(element)), 10'(sample_q(element))};
      @(negedge core_clk);
      west_valid = 1'b0;
      west_first = 1'b0;
      @(negedge core_clk);
    end
  endtask

  initial begin : west_driver
    forever begin
      @(negedge core_clk);
      if (core_ready >= 4 && packet_head != packet_tail) begin
        packet_head++;
        drive_slot(1'b1, packet_head - 1);
      end else if (core_ready >= 4 && snapshot_budget > 0) begin
        snapshot_budget--;
        drive_slot(1'b0, 0);
      end
    end
  end

  task automatic stop_stream();
    snapshot_budget = 0;
    stream_stops++;
  endtask

  // Two snapshots, the second of which uses pages that were ready before
  task automatic probe_direction(output int direction);
    int      words;
    realtime limit;
    words = beam_words;
    limit = $realtime + 200.0 * CORE_PERIOD;
    snapshot_budget = 2;
    while (beam_words < words + 2 && $realtime < limit)
      @(negedge core_clk);
    checks++;
    if (beam_words < words + 2)
      fail("no beam word for a probe snapshot");
    direction = current_direction;
  endtask

  // ==========================================================================
  // Servo port and resets
  // ==========================================================================

  int servo_ready = 0;

  always @(negedge servo_clk)
    servo_ready <= servo_rst_n ? servo_ready + 1 : 0;

  // Returns with the strobe still up, so that a reset may fall before the
  // sampling edge
  task automatic send_command(input int value, output realtime sample_edge);
    wait (servo_ready >= 4);
    @(negedge servo_clk);
    east_servo_direction       = 6'(value);
    east_servo_direction_valid = 1'b1;
    sample_edge                = $realtime + SERVO_PERIOD / 2.0;
    fork
      begin
        @(negedge servo_clk);
        east_servo_direction_valid = 1'b0;
      end
    join_none
  endtask

  task automatic wait_until(input realtime time_ns);
    if (time_ns < $realtime)
      fail($sformatf("sweep point %0.1f ns lies in the past", time_ns));
    else
      #(time_ns - $realtime);
  endtask

  task automatic servo_reset_at(input realtime fall);
    wait_until(fall);
    servo_rst_n = 1'b0;
    wait_until(release_time(fall + RESET_LOW));
    servo_rst_n = 1'b1;
  endtask

  // The mode fields return to their reset values, so the packet follows
  realtime core_release;

  task automatic core_reset_at(input realtime fall);
    wait_until(fall);
    core_rst_n = 1'b0;
    stop_stream();
    core_release = release_time(fall + RESET_LOW);
    wait_until(core_release);
    core_rst_n = 1'b1;
    reports_since_reset = 0;
    queue_mode();
  endtask

  // ==========================================================================
  // Direction crossing
  // ==========================================================================

  int known_direction   = 37;
  int direction_points  = 0;
  int direction_kept    = 0;
  int direction_taken   = 0;
  int idle_servo_resets = 0;

  function automatic int other_direction(int direction);
    return (direction == 37) ? 21 : 37;
  endfunction

  task automatic allow_beams(input int first, input int second);
    beam_allowed         = '0;
    beam_allowed[first]  = 1'b1;
    beam_allowed[second] = 1'b1;
  endtask

  // A servo reset at offset from the command's sampling edge. The core must
  // keep its direction or take the command, and nothing else.
  task automatic direction_point(input realtime offset, output bit taken);
    int      held;
    int      target;
    int      shown;
    realtime sample_edge;
    held   = known_direction;
    target = other_direction(held);
    send_command(target, sample_edge);
    servo_reset_at(sample_edge + offset);
    wait_until(sample_edge + SETTLE);
    probe_direction(shown);
    direction_points++;
    checks++;
    taken = (shown == target);
    if (taken)
      direction_taken++;
    else if (shown == held)
      direction_kept++;
    else
      fail($sformatf("servo reset %0.1f ns after the command for %0d: core shows %s, not %0d or %0d",
                     offset, target, class_name(shown), held, target));
    if (shown == 21 || shown == 37)
      known_direction = shown;
  endtask

  // A servo reset with no transfer in flight, after one delivered command
  task automatic idle_servo_point(input int step);
    int      target;
    int      shown;
    realtime sample_edge;
    realtime fall;
    target = other_direction(known_direction);
    send_command(target, sample_edge);
    wait_until(sample_edge + SETTLE);
    probe_direction(shown);
    checks++;
    if (shown != target) begin
      fail($sformatf("command for %0d not in use without a reset", target));
      return;
    end
    known_direction = target;
    allow_beams(target, target);
    fall = next_core_edge($realtime + 100.0) - SWEEP_LEAD + step * SWEEP_STEP;
    servo_reset_at(fall);
    wait_until(fall + SETTLE);
    probe_direction(shown);
    checks++;
    if (shown != target)
      fail($sformatf("servo reset with no transfer in flight: core shows %s, not %0d",
                     class_name(shown), target));
    allow_beams(21, 37);
    idle_servo_resets++;
  endtask

  task automatic direction_cases();
    realtime lost;
    realtime kept;
    realtime offset;
    realtime boundary_edge;
    bit      taken;
    int      point;

    report_values = 1'b0;
    allow_beams(21, 37);

    // Bounds: a reset before the sampling edge loses the command, a late one
    // leaves it delivered
    direction_point(-20.0, taken);
    checks++;
    if (taken)
      fail("command taken although the servo reset fell before its sampling edge");
    direction_point(1000.0, taken);
    checks++;
    if (!taken)
      fail("command lost although the servo reset fell 1000 ns after it");

    // Reset time at which the command starts to get through
    lost = -20.0;
    kept = 1000.0;
    while (kept - lost > 0.5) begin
      offset = $floor((lost + kept) / 2.0 * 10.0) / 10.0;
      direction_point(offset, taken);
      if (taken)
        kept = offset;
      else
        lost = offset;
    end

    // Command sampling edges are servo edges, so the core edges lie at fixed
    // offsets from them
    boundary_edge = next_edge(kept, CORE_EDGE_0 - SERVO_EDGE_0, CORE_PERIOD);
    $display("reset_crossing_tb: command lost up to %0.1f ns and taken from %0.1f ns after its sampling edge",
             lost, kept);

    point = 0;
    for (int edge_index = -2; edge_index <= 1; edge_index++) begin
      for (int step = 0; step < SWEEP_POINTS; step++) begin
        offset = boundary_edge + edge_index * CORE_PERIOD - SWEEP_LEAD + step * SWEEP_STEP;
        direction_point(offset, taken);
        if (point < SWEEP_POINTS)
          idle_servo_point(point);
        point++;
      end
    end
  endtask

  // ==========================================================================
  // Report crossing
  // ==========================================================================

  int      report_points    = 0;
  int      report_delivered = 0;
  int      idle_core_resets = 0;
  realtime report_latency;

  // Snapshots start on a fixed servo phase once the resent direction's pages
  // are ready, so the first report's capture edge repeats from one start to
  // the next
  task automatic start_stream(output realtime start);
    wait_until(core_release + RESEND_WAIT);
    @(posedge servo_clk);
    start           = $realtime;
    report_quiet    = 1'b0;
    snapshot_budget = 1 << 20;
  endtask

  task automatic wait_report(input int count, input bit steady, output bit found);
    realtime limit;
    limit = $realtime + 1500.0 * CORE_PERIOD;
    found = 1'b0;
    while ($realtime < limit && !found) begin
      @(negedge servo_clk);
      found = steady ? (steady_reports >= count) : (reports >= count);
    end
    checks++;
  endtask

  // A core reset at a servo edge near the capture of the first report
  task automatic report_point(input int edge_index, input int step);
    realtime start;
    realtime capture;
    realtime fall;
    int      count;
    start_stream(start);
    capture = start + report_latency;
    fall    = capture + edge_index * SERVO_PERIOD - SWEEP_LEAD + step * SWEEP_STEP;
    count   = reports;
    core_reset_at(fall);
    report_points++;
    if (reports > count && last_report_edge > capture - 2.0 * SERVO_PERIOD)
      report_delivered++;
  endtask

  // A core reset after an odd number of reports, with none on the way
  task automatic idle_core_point(input int step);
    realtime start;
    realtime fall;
    bit      found;
    start_stream(start);
    wait_report(reports + 1, 1'b0, found);
    if (!found) begin
      fail("no report after a core reset");
      return;
    end
    stop_stream();
    checks++;
    if ((reports_since_reset % 2) == 0)
      fail($sformatf("%0d reports after a core reset where one was due", reports_since_reset));
    report_quiet = 1'b1;
    repeat (48)
      @(negedge core_clk);
    fall = next_servo_edge($realtime + 100.0) - SWEEP_LEAD + step * SWEEP_STEP;
    core_reset_at(fall);
    idle_core_resets++;
  endtask

  task automatic report_cases();
    realtime sample_edge;
    realtime start;
    bit      found;
    int      shown;
    int      point;

    allow_beams(37, CLASS_ZERO);

    // Held direction 37, so that each core reset resends it
    send_command(37, sample_edge);
    wait_until(sample_edge + SETTLE);
    probe_direction(shown);
    checks++;
    if (shown != 37)
      fail("direction 37 not in use before the report sweep");

    // First report's capture edge after a start, measured once
    report_values = 1'b1;
    core_reset_at($realtime + 100.0);
    start_stream(start);
    wait_report(steady_reports + 1, 1'b1, found);
    if (!found) begin
      fail("no steady report after a core reset");
      return;
    end
    report_latency = last_steady_edge - start;
    $display("reset_crossing_tb: first report captured %0.1f ns after the snapshots start",
             report_latency);
    core_reset_at($realtime + 100.0);

    point = 0;
    for (int edge_index = -2; edge_index <= 1; edge_index++) begin
      for (int step = 0; step < SWEEP_POINTS; step++) begin
        report_point(edge_index, step);
        if (point < SWEEP_POINTS)
          idle_core_point(point);
        point++;
      end
    end
    start_stream(start);
    wait_report(steady_reports + 1, 1'b1, found);
    if (!found)
      fail("no steady report after the report sweep");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string   cases;
  realtime sample_edge;
  int      shown;

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "all";
    build_model();

    // Power-up reset of both sides
    allow_beams(CLASS_ZERO, CLASS_ZERO);
    #(release_time(300.0));
    core_rst_n  = 1'b1;
    servo_rst_n = 1'b1;

    // Mode, steering of 0, 21 and 37, and every taper
    queue_mode();
    for (int direction = 0; direction < 64; direction++) begin
      if (steered(direction)) begin
        for (int group = 0; group < 4; group++) begin
          for (int word = 1; word < 16; word++)
            payload[word] = 16'd0;
          for (int element = 0; element < 4; element++) begin
            payload[2 * element + 1] = 16'(steer_i(direction, 4 * group + element));
            payload[2 * element + 2] = 16'(steer_q(direction, 4 * group + element));
          end
          queue_packet(TYPE_STEERING, 16'((direction << 8) | group));
        end
      end
    end
    for (int beam = 0; beam < 3; beam++) begin
      for (int group = 0; group < 4; group++) begin
        for (int word = 1; word < 16; word++)
          payload[word] = 16'd0;
        for (int element = 0; element < 4; element++) begin
          payload[2 * element + 1] = 16'(taper_i(beam, 4 * group + element));
          payload[2 * element + 2] = 16'(taper_q(beam, 4 * group + element));
        end
        queue_packet(TYPE_TAPER, 16'((beam << 8) | group));
      end
    end
    wait (packet_head == packet_tail);
    repeat (40)
      @(negedge core_clk);

    // First direction and a report of it, against the reference
    allow_beams(37, CLASS_ZERO);
    report_values = 1'b1;
    send_command(37, sample_edge);
    wait_until(sample_edge + SETTLE);
    probe_direction(shown);
    checks++;
    if (shown != 37) begin
      fail($sformatf("beams of direction 37 not seen, %s instead", class_name(shown)));
    end else begin
      snapshot_budget = 6;
      repeat (300)
        @(negedge core_clk);
      checks++;
      if (steady_reports == 0)
        fail("no report of direction 37 matches the reference");
    end

    if (errors == 0 && (cases == "all" || cases == "direction"))
      direction_cases();
    if (errors == 0 && (cases == "all" || cases == "report"))
      report_cases();

    $display("reset_crossing_tb: seed %0d, late resolution %0d%%, cases %s",
             clear_delay_pkg::clear_seed(), clear_delay_pkg::late_percent(), cases);
    $display("reset_crossing_tb: %0d servo resets on a command (%0d kept, %0d taken), %0d with none in flight",
             direction_points, direction_kept, direction_taken, idle_servo_resets);
    $display("reset_crossing_tb: %0d core resets on a report (%0d delivered), %0d with none in flight",
             report_points, report_delivered, idle_core_resets);
    $display("reset_crossing_tb: %0d beam words, %0d reports, %0d checks, %0d errors",
             beam_words, reports, checks, errors);
    if (errors == 0)
      $display("PASS reset_crossing_tb seed %0d %s", clear_delay_pkg::clear_seed(), cases);
    else
      $display("FAIL reset_crossing_tb seed %0d %s", clear_delay_pkg::clear_seed(), cases);
    $finish;
  end

endmodule
