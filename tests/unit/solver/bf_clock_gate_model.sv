// ============================================================================
// bf_clock_gate_model.sv : Behavioural clock gate for the solver testbench
// ============================================================================

module bf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic latch_enable;

  always_latch begin
    if (!clk) begin
      latch_enable = enable | test_enable;
    end
  end

  assign gated_clk = clk & latch_enable;

endmodule
