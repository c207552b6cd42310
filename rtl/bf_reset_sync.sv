// ============================================================================
// bf_reset_sync.sv : Reset synchronizer, asynchronous assert
// ============================================================================

module bf_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta      <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta      <= 1'b1;
      release_n <= meta;
    end
  end

  // Test mode bypass
  assign rst_n = scan_mode ? async_rst_n : release_n;

endmodule
