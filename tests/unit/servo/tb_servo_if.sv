// ============================================================================
// tb_servo_if.sv : Servo crossing testbench with both resets
// ============================================================================

`timescale 1ns / 1ps

module tb_servo_if;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // The servo period is slightly off 50 ns so that the phase between the two
  // clocks drifts across the run.
  localparam real CORE_HALF  = 6.25;
  localparam real SERVO_HALF = 25.07;
  localparam real CORE_RESET_LENGTH  = 8.0 * SERVO_HALF + 1.0;
  localparam real SERVO_RESET_LENGTH = 8.0 * SERVO_HALF + 1.0;

  // A transfer that has passed the far synchronizer when a reset falls may
  // still be delivered, at one of this many far clock edges after the fall
  localparam int LATE_EDGES = 3;

  logic core_clk  = 1'b0;
  logic servo_clk = 1'b0;
  logic core_rst_port  = 1'b0;
  logic servo_rst_port = 1'b0;

  initial forever #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #7.3;
    forever #(SERVO_HALF) servo_clk = !servo_clk;
  end

  logic core_rst_n;
  logic servo_rst_n;
  logic core_rst_servo_n;
  logic servo_rst_core_n;

  // Core side on a unit copy, as in the top level
  bf_reset_sync #(.COPIES (1)) u_core_reset (
    .clk (core_clk), .async_rst_n (core_rst_port), .scan_mode (1'b0), .rst_n (),
    .copy_rst_n (core_rst_n));
  bf_reset_sync u_servo_reset (
    .clk (servo_clk), .async_rst_n (servo_rst_port), .scan_mode (1'b0), .rst_n (servo_rst_n));
  bf_reset_sync u_core_reset_servo (
    .clk (servo_clk), .async_rst_n (core_rst_port), .scan_mode (1'b0), .rst_n (core_rst_servo_n));
  bf_reset_sync u_servo_reset_core (
    .clk (core_clk), .async_rst_n (servo_rst_port), .scan_mode (1'b0), .rst_n (servo_rst_core_n));

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        report_valid = 1'b0;
  logic [15:0] report_azimuth = 16'd0;
  logic [15:0] report_elevation = 16'd0;
  logic [15:0] report_level = 16'd0;
  logic [7:2]  report_status = 6'd0;
  logic [5:0]  command_direction = 6'd0;
  logic        command_valid = 1'b0;
  logic        east_servo_valid;
  logic [15:0] east_servo_azimuth;
  logic [15:0] east_servo_elevation;
  logic [15:0] east_servo_level;
  logic [7:0]  east_servo_status;
  logic        direction_valid;
  logic [5:0]  direction;

  bf_servo_if dut (
    .core_clk                   (core_clk),
    .servo_clk                  (servo_clk),
    .core_rst_n                 (core_rst_n),
    .servo_rst_n                (servo_rst_n),
    .core_rst_servo_n           (core_rst_servo_n),
    .servo_rst_core_n           (servo_rst_core_n),
    .report_valid               (report_valid),
    .report_azimuth             (report_azimuth),
    .report_elevation           (report_elevation),
    .report_level               (report_level),
    .report_status              (report_status),
    .east_servo_direction       (command_direction),
    .east_servo_direction_valid (command_valid),
    .east_servo_valid           (east_servo_valid),
    .east_servo_azimuth         (east_servo_azimuth),
    .east_servo_elevation       (east_servo_elevation),
    .east_servo_level           (east_servo_level),
    .east_servo_status          (east_servo_status),
    .direction_valid            (direction_valid),
    .direction                  (direction)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  integer errors = 0;
  integer checks = 0;

  // Clock edge counts
  integer core_edges  = 0;
  integer servo_edges = 0;

  always @(posedge core_clk)  core_edges  = core_edges + 1;
  always @(posedge servo_clk) servo_edges = servo_edges + 1;

  integer      arrival_count = 0;
  logic [53:0] arrival_word;
  logic [1:0]  arrival_status;
  realtime     arrival_time;
  integer      arrival_edge;

  integer      direction_count = 0;
  logic [5:0]  direction_last;
  realtime     direction_time;
  integer      direction_edge;
  logic        direction_seen [0:63];

  realtime     report_time;

  always @(negedge servo_clk) begin
    if (east_servo_valid) begin
      arrival_count  = arrival_count + 1;
      arrival_word   = {east_servo_azimuth, east_servo_elevation, east_servo_level, east_servo_status[7:2]};
      arrival_status = east_servo_status[1:0];
      arrival_time   = $realtime - SERVO_HALF;
      arrival_edge   = servo_edges;
    end
  end

  always @(negedge core_clk) begin
    if (direction_valid) begin
      direction_count = direction_count + 1;
      direction_last  = direction;
      direction_time  = $realtime;
      direction_edge  = core_edges;
      direction_seen[direction] = 1'b1;
    end
  end

  // Servo outputs are 0 during a servo reset
  always @(negedge servo_clk) begin
    if (!servo_rst_n && (east_servo_valid || east_servo_azimuth != 0 || east_servo_elevation != 0
                         || east_servo_level != 0 || east_servo_status != 0)) begin
      errors = errors + 1;
      $display("ERROR %0t: servo output not 0 during servo reset", $realtime);
    end
  end

  task automatic check(input logic condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      errors = errors + 1;
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  task automatic core_cycles(input integer count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic servo_cycles(input integer count);
    repeat (count) @(negedge servo_clk);
  endtask

  task automatic send_report(input logic [53:0] word);
    @(negedge core_clk);
    report_valid = 1'b1;
    {report_azimuth, report_elevation, report_level, report_status} = word;
    report_time = $realtime + CORE_HALF;
    @(negedge core_clk);
    report_valid = 1'b0;
  endtask

  task automatic send_command(input logic [5:0] value);
    @(negedge servo_clk);
    command_valid     = 1'b1;
    command_direction = value;
    @(negedge servo_clk);
    command_valid     = 1'b0;
  endtask

  function automatic logic [53:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Reports a word and checks its arrival, with the refused bit expected
  task automatic report_and_check(input logic refused_expected, input string label);
    logic [53:0] word;
    integer      previous;
    word   = random_word();
    previous = arrival_count;
    send_report(word);
    servo_cycles(8);
    check(arrival_count == previous + 1, {label, ": report did not arrive exactly once"});
    check(arrival_word == word, {label, ": report data differ"});
    check(arrival_status[1] == refused_expected, {label, ": command-refused bit wrong"});
    check(arrival_time - report_time <= 200.0, {label, ": report later than 4 servo cycles"});
  endtask

  // Commands a direction with no reset and checks it reaches the core
  task automatic command_and_check(input logic [5:0] value, input string label);
    integer previous;
    previous = direction_count;
    send_command(value);
    servo_cycles(16);
    check(direction_count == previous + 1, {label, ": command not delivered exactly once"});
    check(direction == value, {label, ": core direction differs from the command"});
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  integer      offset;
  integer      kind;
  integer      before_count;
  integer      after_count;
  integer      burst;
  logic [5:0]  held;
  logic [5:0]  fresh;
  logic [53:0] word;
  logic [5:0]  burst_values [0:7];
  realtime     reset_start;
  logic        transfer_is_report;
  integer      core_edges_at_reset;
  integer      servo_edges_at_reset;
  integer      direction_count_at_reset;
  integer      delay_edges;
  integer      latest_direction_edges = 0;
  integer      latest_report_edges    = 0;
  realtime     latest_direction_delay = 0.0;
  realtime     latest_report_delay    = 0.0;

  initial begin
    for (int i = 0; i < 64; i++)
      direction_seen[i] = 1'b0;

    // Power-up reset of both domains
    #300;
    core_rst_port  = 1'b1;
    servo_rst_port = 1'b1;
    servo_cycles(6);
    check(direction_count == 0, "direction pulse after power-up");
    check(east_servo_status == 8'd0, "status not 0 after power-up");

    // Reports cross
    for (int i = 0; i < 20; i++) begin
      report_and_check(1'b0, "report");
      core_cycles($urandom_range(64, 100));
    end

    // Commands cross
    command_and_check(6'd17, "single command");
    command_and_check(6'd42, "second command");

    // Back-to-back commands, the last one wins
    for (int round = 0; round < 8; round++) begin
      before_count = direction_count;
      burst = $urandom_range(2, 7);
      for (int i = 0; i < 64; i++)
        direction_seen[i] = 1'b0;
      for (int i = 0; i < burst; i++)
        burst_values[i] = $urandom();
      for (int i = 0; i < burst; i++) begin
        @(negedge servo_clk);
        command_valid     = 1'b1;
        command_direction = burst_values[i];
      end
      @(negedge servo_clk);
      command_valid = 1'b0;
      servo_cycles(24);
      check(direction == burst_values[burst - 1], "burst: last command did not win");
      check(direction_count > before_count, "burst: nothing delivered");
      check(direction_count - before_count <= burst, "burst: more deliveries than commands");
      for (int i = 0; i < 64; i++) begin
        if (direction_seen[i]) begin
          integer found;
          found = 0;
          for (int j = 0; j < burst; j++)
            if (burst_values[j] == i)
              found = 1;
          check(found == 1, "burst: delivered a direction that was never commanded");
        end
      end
    end
    held = direction;

    // Refusal during a core reset, then resend of the held direction
    before_count = direction_count;
    core_rst_port = 1'b0;
    servo_cycles(3);
    check(east_servo_status[0] == 1'b1, "status bit 0 not set during core reset");
    check(direction == 6'd0 && !direction_valid, "core direction not cleared by core reset");
    send_command(held ^ 6'd21);
    send_command(held ^ 6'd22);
    servo_cycles(2);
    core_rst_port = 1'b1;
    servo_cycles(16);
    check(east_servo_status[0] == 1'b0, "status bit 0 still set after core reset");
    check(direction_count == before_count + 1, "core reset: held direction not resent exactly once");
    check(direction == held, "core reset: resent direction is not the held one");
    report_and_check(1'b1, "report after refusal");
    report_and_check(1'b0, "second report after refusal");

    // Resend after a core reset without commands
    before_count = direction_count;
    core_rst_port = 1'b0;
    #(CORE_RESET_LENGTH);
    core_rst_port = 1'b1;
    servo_cycles(16);
    check(direction_count == before_count + 1, "plain core reset: no single resend");
    check(direction == held, "plain core reset: wrong direction");

    // A servo reset alone keeps the core direction and sends nothing
    before_count = direction_count;
    servo_rst_port = 1'b0;
    #(SERVO_RESET_LENGTH);
    servo_rst_port = 1'b1;
    servo_cycles(16);
    check(direction_count == before_count, "servo reset: direction sent again");
    check(direction == held, "servo reset: core direction changed");

    // With the held direction invalid, a core reset resends nothing
    core_rst_port = 1'b0;
    #(CORE_RESET_LENGTH);
    core_rst_port = 1'b1;
    servo_cycles(16);
    check(direction_count == before_count, "core reset after servo reset: unexpected resend");
    check(direction == 6'd0, "core reset after servo reset: direction not cleared");

    // First command after a servo reset, at the third servo edge after release
    for (int i = 0; i < 64; i++)
      direction_seen[i] = 1'b0;
    servo_rst_port = 1'b0;
    #(SERVO_RESET_LENGTH);
    @(negedge servo_clk);
    servo_rst_port = 1'b1;
    command_valid     = 1'b1;
    command_direction = 6'd9;
    @(posedge servo_clk);
    @(posedge servo_clk);
    @(negedge servo_clk);
    command_direction = 6'd10;
    @(negedge servo_clk);
    command_valid = 1'b0;
    servo_cycles(16);
    check(direction == 6'd10, "command at the third servo edge after reset not accepted");
    check(!direction_seen[9], "command during servo reset release accepted");

    // First report after a core reset
    core_rst_port = 1'b0;
    #(CORE_RESET_LENGTH);
    @(negedge core_clk);
    core_rst_port = 1'b1;
    core_cycles(2);
    word = random_word();
    before_count = arrival_count;
    send_report(word);
    servo_cycles(10);
    check(arrival_count == before_count + 1 && arrival_word == word, "first report after core reset lost");

    // ------------------------------------------------------------------------
    // Reset pulses in each cycle of a transfer
    // ------------------------------------------------------------------------

    for (kind = 0; kind < 3; kind++) begin
      for (int transfer = 0; transfer < 2; transfer++) begin
        transfer_is_report = (transfer == 0);
        for (offset = 0; offset < 64; offset++) begin

          // Known state: held direction valid and delivered
          command_and_check(6'd33 + offset[4:0], "sweep set-up");
          held  = direction;
          fresh = held ^ 6'd63;
          for (int i = 0; i < 64; i++)
            direction_seen[i] = 1'b0;
          before_count = arrival_count;
          after_count  = direction_count;

          // Transfer, then the reset `offset` core cycles after its start
          word = random_word();
          fork
            begin
              if (transfer_is_report)
                send_report(word);
              else
                send_command(fresh);
            end
            begin
              @(negedge core_clk);
              core_cycles(offset);
              #(1.3);
              reset_start              = $realtime;
              core_edges_at_reset      = core_edges;
              servo_edges_at_reset     = servo_edges;
              direction_count_at_reset = direction_count;
              if (kind != 1)
                core_rst_port = 1'b0;
              if (kind != 0)
                servo_rst_port = 1'b0;
              #(CORE_RESET_LENGTH);
              core_rst_port  = 1'b1;
              servo_rst_port = 1'b1;
            end
          join
          servo_cycles(24);

          // Late deliveries reach only a domain that is not itself in reset
          if (transfer_is_report) begin
            check(arrival_count - before_count <= 1, "sweep: report delivered twice");
            if (arrival_count != before_count) begin
              delay_edges = arrival_edge - servo_edges_at_reset;
              check(arrival_word == word, "sweep: spurious report data");
              check(delay_edges <= ((kind == 0) ? LATE_EDGES : 0),
                    "sweep: report delivered too late after the reset");
              if (delay_edges > latest_report_edges) begin
                latest_report_edges = delay_edges;
                latest_report_delay = arrival_time - reset_start;
              end
            end
            check(direction_count == after_count + ((kind == 0) ? 1 : 0),
                  "sweep: wrong number of direction resends during a report");
          end else begin
            check(!direction_seen[held] || kind == 0, "sweep: old direction delivered");
            for (int i = 0; i < 64; i++)
              if (direction_seen[i])
                check(i == held || i == fresh, "sweep: direction from nowhere");
            if (kind == 0) begin
              check(direction_count_at_reset - after_count <= 1, "sweep: command delivered twice");
              check(direction_count - direction_count_at_reset == 1,
                    "sweep: no single resend after core reset");
              check(direction_time > reset_start, "sweep: no resend after core reset");
              check(direction == dut.held_direction, "sweep: resend is not the held direction");
              check(direction == held || direction == fresh, "sweep: direction from nowhere");
            end else begin
              check(direction_count - after_count <= 1, "sweep: command delivered twice");
              if (direction_count != after_count) begin
                delay_edges = direction_edge - core_edges_at_reset;
                check(direction_last == fresh, "sweep: delivered direction is not the command");
                check(delay_edges <= ((kind == 1) ? LATE_EDGES : 0),
                      "sweep: direction delivered too late after the reset");
                if (delay_edges > latest_direction_edges) begin
                  latest_direction_edges = delay_edges;
                  latest_direction_delay = direction_time - CORE_HALF - reset_start;
                end
              end
              if (kind == 1)
                check(direction == ((direction_count != after_count) ? fresh : held),
                      "sweep: core direction changed by servo reset");
              else
                check(direction == 6'd0, "sweep: core direction not cleared by core reset");
              check(!dut.held_valid, "sweep: held direction valid after servo reset");
            end
          end

          // The crossings work again, with the refused bit from the sweep
          if (kind == 0 && !transfer_is_report)
            report_and_check(direction == held, "sweep: report after command and core reset");
          else
            report_and_check(1'b0, "sweep: report after reset");
        end
      end
    end

    $display("servo_if: latest delivery after a reset, direction %0d core edges (%.2f ns), report %0d servo edges (%.2f ns)",
             latest_direction_edges, latest_direction_delay, latest_report_edges, latest_report_delay);
    $display("servo_if: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("PASS tb_servo_if");
    else
      $display("FAIL tb_servo_if");
    $finish;
  end

endmodule
