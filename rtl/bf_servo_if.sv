// ============================================================================
// bf_servo_if.sv : Servo port and crossings to the core
// ============================================================================

module bf_servo_if (
  input  logic        core_clk,
  input  logic        servo_clk,
  input  logic        core_rst_n,
  input  logic        servo_rst_n,
  input  logic        core_rst_servo_n,
  input  logic        servo_rst_core_n,
  input  logic        report_valid,
  input  logic [15:0] report_azimuth,
  input  logic [15:0] report_elevation,
  input  logic [15:0] report_level,
  input  logic [7:2]  report_status,
  input  logic [5:0]  east_servo_direction,
  input  logic        east_servo_direction_valid,
  output logic        east_servo_valid,
  output logic [15:0] east_servo_azimuth,
  output logic [15:0] east_servo_elevation,
  output logic [15:0] east_servo_level,
  output logic [7:0]  east_servo_status,
  output logic        direction_valid,
  output logic [5:0]  direction
);

  // ==========================================================================
  // Each reset as seen by the other domain
  // ==========================================================================

  // Every register but the report toggle is cleared by its own domain's reset
  // alone. The other domain's reset reaches it only through these
  // synchronizers, as a level that changes on the local clock.
  logic core_in_reset;
  logic core_in_reset_seen;
  logic core_in_reset_late;
  logic servo_in_reset;

  bf_sync u_core_reset_sync (
    .clk      (servo_clk),
    .rst_n    (servo_rst_n),
    .async_in (!core_rst_servo_n),
    .sync_out (core_in_reset)
  );

  always_ff @(posedge servo_clk or negedge servo_rst_n) begin
    if (!servo_rst_n) begin
      core_in_reset_seen <= 1'b0;
      core_in_reset_late <= 1'b0;
    end else begin
      core_in_reset_seen <= core_in_reset;
      core_in_reset_late <= core_in_reset_seen;
    end
  end

  bf_sync u_servo_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (!servo_rst_core_n),
    .sync_out (servo_in_reset)
  );

  // ==========================================================================
  // Report crossing, core side
  // ==========================================================================

  // A core reset leaves the toggle and the word as they are, so that it looks
  // like no report to the servo side. The servo reset clears the toggle while
  // it holds the servo side clear, and no core register but the toggle itself
  // reads it.
  logic        report_toggle;
  logic [53:0] report_word;

  always_ff @(posedge core_clk or negedge servo_rst_core_n) begin
    if (!servo_rst_core_n)
      report_toggle <= 1'b0;
    else if (report_valid)
      report_toggle <= !report_toggle;
  end

  always_ff @(posedge core_clk) begin
    if (report_valid)
      report_word <= {report_azimuth, report_elevation, report_level, report_status};
  end

  // ==========================================================================
  // Report crossing, servo side
  // ==========================================================================

  logic report_toggle_sync;
  logic report_seen;
  logic report_arrival;

  bf_sync u_report_sync (
    .clk      (servo_clk),
    .rst_n    (servo_rst_n),
    .async_in (report_toggle),
    .sync_out (report_toggle_sync)
  );

  always_ff @(posedge servo_clk or negedge servo_rst_n) begin
    if (!servo_rst_n)
      report_seen <= 1'b0;
    else
      report_seen <= report_toggle_sync;
  end

  // A report made as the core reset falls can leave its synchronizer up to one
  // cycle after core_in_reset rises, so arrivals are dropped in the first two
  // cycles of core_in_reset. A report made after the core reset has ended
  // arrives after those two cycles.
  assign report_arrival = (report_toggle_sync ^ report_seen)
                        & !(core_in_reset & !core_in_reset_late);

  // ==========================================================================
  // Direction commands
  // ==========================================================================

  // Commands are delayed by two cycles to line up with core_in_reset, so a
  // command is judged against the core reset at the edge that sampled it.
  logic       command_valid_sampled;
  logic       command_valid_aligned;
  logic [5:0] command_direction_sampled;
  logic [5:0] command_direction_aligned;
  logic       command_accept;
  logic       command_refuse;

  always_ff @(posedge servo_clk or negedge servo_rst_n) begin
    if (!servo_rst_n) begin
      command_valid_sampled     <= 1'b0;
      command_valid_aligned     <= 1'b0;
      command_direction_sampled <= 6'd0;
      command_direction_aligned <= 6'd0;
    end else begin
      command_valid_sampled     <= east_servo_direction_valid;
      command_valid_aligned     <= command_valid_sampled;
      command_direction_sampled <= east_servo_direction;
      command_direction_aligned <= command_direction_sampled;
    end
  end

  assign command_accept = command_valid_aligned & !core_in_reset;
  assign command_refuse = command_valid_aligned & core_in_reset;

  // Held direction
  logic       held_valid;
  logic [5:0] held_direction;
  logic       resend;

  always_ff @(posedge servo_clk or negedge servo_rst_n) begin
    if (!servo_rst_n)
      held_valid <= 1'b0;
    else if (command_accept)
      held_valid <= 1'b1;
  end

  // The held word has no reset, so a launch at the edge where the servo reset
  // lands still carries a commanded direction
  always_ff @(posedge servo_clk) begin
    if (command_accept)
      held_direction <= command_direction_aligned;
  end

  assign resend = core_in_reset_seen & !core_in_reset & held_valid;

  // ==========================================================================
  // Direction crossing, servo side
  // ==========================================================================

  logic       acknowledge_toggle_sync;
  logic       request_toggle;
  logic [5:0] request_direction;
  logic       request_busy;
  logic       request_launch;
  logic       send_pending;
  logic       request_seen;

  bf_sync u_acknowledge_sync (
    .clk      (servo_clk),
    .rst_n    (servo_rst_n),
    .async_in (request_seen),
    .sync_out (acknowledge_toggle_sync)
  );

  assign request_busy   = request_toggle ^ acknowledge_toggle_sync;
  assign request_launch = send_pending & !request_busy & !core_in_reset;

  // A newer command replaces the waiting one, because the request always
  // carries the held direction at the time it is launched. The toggle is held
  // at 0 while the core is seen in reset, which covers the release of the core
  // side, and a command that waits then is lost and resent afterwards.
  always_ff @(posedge servo_clk or negedge servo_rst_n) begin
    if (!servo_rst_n) begin
      send_pending   <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      send_pending <= command_accept | resend | (send_pending & request_busy);
      if (core_in_reset)
        request_toggle <= 1'b0;
      else if (request_launch)
        request_toggle <= !request_toggle;
    end
  end

  // The word has no reset, so a capture as either reset lands takes the old
  // direction or the new one
  always_ff @(posedge servo_clk) begin
    if (request_launch)
      request_direction <= held_direction;
  end

  // ==========================================================================
  // Direction crossing, core side
  // ==========================================================================

  logic request_toggle_sync;
  logic request_toggle_late;
  logic request_arrival;

  bf_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request_toggle),
    .sync_out (request_toggle_sync)
  );

  // The toggle passes one flop more than the servo reset does on its way to
  // servo_in_reset. A toggle change made as the servo reset falls therefore
  // arrives no earlier than servo_in_reset, however the two synchronizers
  // resolve, and is masked.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_toggle_late <= 1'b0;
      request_seen        <= 1'b0;
    end else begin
      request_toggle_late <= request_toggle_sync;
      request_seen        <= request_toggle_late;
    end
  end

  assign request_arrival = (request_toggle_late ^ request_seen) & !servo_in_reset;

  // The core keeps its direction through a servo reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      direction_valid <= 1'b0;
      direction       <= 6'd0;
    end else begin
      direction_valid <= request_arrival;
      if (request_arrival)
        direction <= request_direction;
    end
  end

  // ==========================================================================
  // Servo port registers
  // ==========================================================================

  logic       refused_seen;
  logic [7:1] status_captured;

  always_ff @(posedge servo_clk or negedge servo_rst_n) begin
    if (!servo_rst_n)
      refused_seen <= 1'b0;
    else if (report_arrival)
      refused_seen <= 1'b0;
    else if (command_refuse)
      refused_seen <= 1'b1;
  end

  always_ff @(posedge servo_clk or negedge servo_rst_n) begin
    if (!servo_rst_n) begin
      east_servo_valid     <= 1'b0;
      east_servo_azimuth   <= 16'd0;
      east_servo_elevation <= 16'd0;
      east_servo_level     <= 16'd0;
      status_captured      <= 7'd0;
    end else begin
      east_servo_valid <= report_arrival;
      if (report_arrival) begin
        east_servo_azimuth   <= report_word[53:38];
        east_servo_elevation <= report_word[37:22];
        east_servo_level     <= report_word[21:6];
        status_captured      <= {report_word[5:0], refused_seen | command_refuse};
      end
    end
  end

  assign east_servo_status = {status_captured, core_in_reset};

endmodule
