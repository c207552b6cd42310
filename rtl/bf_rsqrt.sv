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
  logic        select_phase;
  logic [4:0]  bit_count;
  logic [48:0] remainder;
  logic [48:0] bound;
  logic [25:0] triple;
  logic [24:0] negative;

  // ==========================================================================
  // Digit, first cycle: sums in 17-bit chunks
  // ==========================================================================

  // Each digit takes two cycles. The first forms the trial remainder and both
  // bound updates in 17-bit chunks, each upper chunk for both carries in, and
  // the second only selects, so no carry crosses more than 17 bits in a
  // cycle. A subtraction adds the inverted operand, so a carry means no borrow.
  // The carry in enters through an extra low bit, so the two versions of a
  // chunk are separate adders and neither is built as an increment of the other.
  function automatic logic [17:0] add_chunk(input logic [16:0] x,
                                            input logic [16:0] y,
                                            input logic        carry_in);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [18:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    total = {1'b0, x, 1'b1} + {1'b0, y, carry_in};
    return total[18:1];
  endfunction

  logic [48:0] bound_double;
  logic [16:0] triple_middle;
  logic [16:0] negative_middle;
  logic [17:0] trial_low;
  logic [17:0] trial_middle [2];
  logic [17:0] trial_high [2];
  logic [17:0] accept_low;
  logic [17:0] accept_middle [2];
  logic [17:0] accept_high [2];
  logic [17:0] reject_low;
  logic [17:0] reject_middle [2];
  logic [17:0] reject_high [2];

  assign bound_double    = {bound[47:0], 1'b0};
  assign triple_middle   = {8'd0, triple[25:17]};
  assign negative_middle = {{9{negative[24]}}, negative[24:17]};

  // The sums are taken every cycle, which needs no enable, and are used only
  // in the selection cycle that follows the first cycle of a digit.
  always_ff @(posedge clk) begin
    trial_low  <= add_chunk(remainder[16:0], ~bound[16:0], 1'b1);
    accept_low <= add_chunk(bound_double[16:0], triple[16:0], 1'b0);
    reject_low <= add_chunk(bound_double[16:0], negative[16:0], 1'b0);
    for (int carry = 0; carry < 2; carry++) begin
      trial_middle[carry]  <= add_chunk(remainder[33:17], ~bound[33:17], 1'(carry));
      trial_high[carry]    <= add_chunk({2'b00, remainder[48:34]}, ~{2'b00, bound[48:34]}, 1'(carry));
      accept_middle[carry] <= add_chunk(bound_double[33:17], triple_middle, 1'(carry));
      accept_high[carry]   <= add_chunk({2'b00, bound_double[48:34]}, 17'd0, 1'(carry));
      reject_middle[carry] <= add_chunk(bound_double[33:17], negative_middle, 1'(carry));
      reject_high[carry]   <= add_chunk({2'b00, bound_double[48:34]}, {17{negative[24]}}, 1'(carry));
    end
  end

  // ==========================================================================
  // Digit, second cycle: selection
  // ==========================================================================

  // The accepted remainder is below 2^47, so its top trial bits are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] trial_middle_selected;
  logic [17:0] trial_top;
  logic [17:0] accept_middle_selected;
  logic [17:0] accept_top;
  logic [17:0] reject_middle_selected;
  logic [17:0] reject_top;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        accept;
  logic [48:0] bound_accept;
  logic [48:0] bound_reject;

  assign trial_middle_selected  = trial_middle[trial_low[17]];
  assign trial_top              = trial_high[trial_middle_selected[17]];
  assign accept_middle_selected = accept_middle[accept_low[17]];
  assign accept_top             = accept_high[accept_middle_selected[17]];
  assign reject_middle_selected = reject_middle[reject_low[17]];
  assign reject_top             = reject_high[reject_middle_selected[17]];

  assign accept       = !trial_top[15];
  assign bound_accept = {accept_top[14:0], accept_middle_selected[16:0], accept_low[16:0]};
  assign bound_reject = {reject_top[14:0], reject_middle_selected[16:0], reject_low[16:0]};

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      select_phase <= 1'b0;
      bit_count    <= 5'd0;
      done         <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running      <= 1'b1;
        select_phase <= 1'b0;
        bit_count    <= 5'd22;
      end else if (running) begin
        select_phase <= !select_phase;
        if (select_phase) begin
          bit_count <= bit_count - 5'd1;
          if (bit_count == 5'd0) begin
            running <= 1'b0;
            done    <= 1'b1;
          end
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
    end else if (running && select_phase) begin
      root <= {root[21:0], accept};
      if (accept) begin
        remainder <= {trial_top[12:0], trial_middle_selected[16:0], trial_low[16:0], 2'b00};
        bound     <= bound_accept;
      end else begin
        remainder <= {remainder[46:0], 2'b00};
        bound     <= bound_reject;
      end
    end
  end

endmodule
