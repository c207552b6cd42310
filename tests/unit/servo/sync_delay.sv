// ============================================================================
// sync_delay.sv : Event model of bf_sync with a skewed clear
// ============================================================================

`timescale 1ns / 1ps

module bf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  realtime     delay;
  int unsigned late_chance;
  int unsigned random_state;

  logic             delayed_rst_n;
  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] last_in;
  logic [WIDTH-1:0] changed;
  logic [WIDTH-1:0] late;

  initial begin
    delay         = clear_delay_pkg::clear_delay($sformatf("%m"));
    late_chance   = clear_delay_pkg::late_percent();
    random_state  = clear_delay_pkg::random_start($sformatf("%m"));
    changed       = '0;
    last_in       = async_in;
    delayed_rst_n = rst_n;
    if ($test$plusargs("show_delays"))
      $display("%m: clear delay %0.3f ns", delay);
  end

  // Clear as it reaches these two flip-flops
  always @(rst_n)
    delayed_rst_n <= #(delay) rst_n;

  // Input bits that moved since the last edge
  always @(async_in) begin
    changed = changed | (async_in ^ last_in);
    last_in = async_in;
  end

  // A bit that moved since the last edge may resolve one cycle late
  always @(posedge clk or negedge delayed_rst_n) begin
    if (!delayed_rst_n) begin
      meta     <= '0;
      sync_out <= '0;
    end else begin
      late = '0;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++)
        if (changed[bit_index] && async_in[bit_index] !== meta[bit_index]) begin
          random_state    = clear_delay_pkg::advance(random_state);
          late[bit_index] = clear_delay_pkg::chance(random_state, late_chance);
        end
      meta     <= (async_in & ~late) | (meta & late);
      sync_out <= meta;
    end
    changed = '0;
  end

endmodule
