// ============================================================================
// bf_rsqrt.sv : Digit-recurrence reciprocal square root
// ============================================================================

module bf_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] mantissa,
  output logic        done,
  output logic [22:0] root
);

  // ==========================================================================
  // Recurrence registers
  // ==========================================================================

  // root is the largest value below 2^23 with root^2 * mantissa <= 2^68
  logic        running;
  logic [4:0]  bit_count;
  logic [48:0] remainder;
  logic [48:0] bound;
  logic [25:0] triple;
  logic [24:0] negative;

  // The accepted remainder is below 2^47, so its top trial bits are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [49:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        accept;
  logic [48:0] bound_accept;
  logic [48:0] bound_reject;

  // bound holds 2 * partial + mantissa, updated off the decision path
  assign trial        = {1'b0, remainder} - {1'b0, bound};
  assign accept       = !trial[49];
  assign bound_accept = {bound[47:0], 1'b0} + {23'd0, triple};
  assign bound_reject = {bound[47:0], 1'b0} + {{24{negative[24]}}, negative};

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      bit_count <= 5'd0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running   <= 1'b1;
        bit_count <= 5'd22;
      end else if (running) begin
        bit_count <= bit_count - 5'd1;
        if (bit_count == 5'd0) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Datapath
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 49'd1 << 24;
      bound     <= {25'd0, mantissa};
      triple    <= {2'b00, mantissa} + {1'b0, mantissa, 1'b0};
      negative  <= -{1'b0, mantissa};
      root      <= 23'd0;
    end else if (running) begin
      root <= {root[21:0], accept};
      if (accept) begin
        remainder <= {trial[46:0], 2'b00};
        bound     <= bound_accept;
      end else begin
        remainder <= {remainder[46:0], 2'b00};
        bound     <= bound_reject;
      end
    end
  end

endmodule
