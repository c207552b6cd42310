// ============================================================================
// bf_reset_sync.sv : Reset synchronizer, asynchronous assert
// ============================================================================

module bf_reset_sync #(
  parameter int COPIES = 0
) (
  input  logic                                    clk,
  input  logic                                    async_rst_n,
  input  logic                                    scan_mode,
  output logic                                    rst_n,
  output logic [((COPIES > 0) ? COPIES : 1)-1:0]  copy_rst_n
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

  // ==========================================================================
  // Unit copies
  // ==========================================================================

  // Each copy is a third stage that is released one cycle after rst_n and
  // clears one unit, so that no single net carries the release to every flop
  // of the domain. The copies are equal, so each carries a keep attribute to
  // stop synthesis from merging them.
  if (COPIES > 0) begin : g_copies
    logic [COPIES-1:0] copy_release_n;

    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
          copy_release_n[copy] <= 1'b0;
        end else begin
          copy_release_n[copy] <= release_n;
        end
      end
    end

    assign copy_rst_n = scan_mode ? {COPIES{async_rst_n}} : copy_release_n;
  end else begin : g_no_copies
    assign copy_rst_n = rst_n;
  end

endmodule
