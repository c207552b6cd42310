// ============================================================================
// reset_sync_delay.sv : Event model of bf_reset_sync with skewed clears
// ============================================================================

`timescale 1ns / 1ps

module bf_reset_sync #(
  parameter int COPIES = 0
) (
  input  logic                                    clk,
  input  logic                                    async_rst_n,
  input  logic                                    scan_mode,
  output logic                                    rst_n,
  output logic [((COPIES > 0) ? COPIES : 1)-1:0]  copy_rst_n
);

  // ==========================================================================
  // Synchronizer
  // ==========================================================================

  realtime     delay;
  int unsigned late_chance;
  int unsigned random_state;

  logic delayed_rst_n;
  logic released;
  logic meta;
  logic release_n;

  initial begin
    delay         = clear_delay_pkg::clear_delay($sformatf("%m"));
    late_chance   = clear_delay_pkg::late_percent();
    random_state  = clear_delay_pkg::random_start($sformatf("%m"));
    delayed_rst_n = async_rst_n;
    released      = 1'b0;
    if ($test$plusargs("show_delays"))
      $display("%m: clear delay %0.3f ns", delay);
  end

  always @(async_rst_n)
    delayed_rst_n <= #(delay) async_rst_n;

  always @(posedge delayed_rst_n)
    released = 1'b1;

  // A release since the last edge may be taken one cycle late
  always @(posedge clk or negedge delayed_rst_n) begin
    if (!delayed_rst_n) begin
      meta      <= 1'b0;
      release_n <= 1'b0;
    end else begin
      if (released)
        random_state = clear_delay_pkg::advance(random_state);
      if (!(released && clear_delay_pkg::chance(random_state, late_chance)))
        meta <= 1'b1;
      release_n <= meta;
    end
    released = 1'b0;
  end

  assign rst_n = scan_mode ? delayed_rst_n : release_n;

  // ==========================================================================
  // Unit copies
  // ==========================================================================

  // Each copy's clear has its own delay, as each copy sits beside its unit
  if (COPIES > 0) begin : g_copies
    logic [COPIES-1:0] copy_release_n;
    logic [COPIES-1:0] copy_delayed_rst_n;

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      realtime copy_delay;

      initial begin
        copy_delay               = clear_delay_pkg::clear_delay($sformatf("%m"));
        copy_delayed_rst_n[copy] = async_rst_n;
        if ($test$plusargs("show_delays"))
          $display("%m: clear delay %0.3f ns", copy_delay);
      end

      always @(async_rst_n)
        copy_delayed_rst_n[copy] <= #(copy_delay) async_rst_n;

      always @(posedge clk or negedge copy_delayed_rst_n[copy]) begin
        if (!copy_delayed_rst_n[copy])
          copy_release_n[copy] <= 1'b0;
        else
          copy_release_n[copy] <= release_n;
      end
    end

    assign copy_rst_n = scan_mode ? copy_delayed_rst_n : copy_release_n;
  end else begin : g_no_copies
    assign copy_rst_n = rst_n;
  end

endmodule
