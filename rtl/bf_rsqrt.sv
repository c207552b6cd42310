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
  // Digit, first cycle: sums in 9-bit pieces
  // ==========================================================================

  // Each digit takes two cycles. The first forms the trial remainder and both
  // bound updates in pieces of at most 9 bits, each upper piece for both
  // carries in, and the second only selects, so no carry crosses more than
  // 9 bits in a cycle. A subtraction adds the inverted operand, so a carry
  // means no borrow. The carry in enters through an extra low bit, so the two
  // versions of a piece are separate adders and neither is built as an
  // increment of the other.
  localparam int PIECES = 6;

  function automatic int piece_low(input int piece);
    return 9 * piece;
  endfunction

  function automatic int piece_width(input int piece);
    return (piece == PIECES - 1) ? 4 : 9;
  endfunction

  function automatic logic [9:0] add_piece(input logic [8:0] x,
                                           input logic [8:0] y,
                                           input logic       carry_in);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    total = {1'b0, x, 1'b1} + {1'b0, y, carry_in};
    return total[10:1];
  endfunction

  logic [48:0] bound_double;
  logic [48:0] bound_inverted;
  logic [48:0] triple_wide;
  logic [48:0] negative_wide;

  assign bound_double   = {bound[47:0], 1'b0};
  assign bound_inverted = ~bound;
  assign triple_wide    = {23'd0, triple};
  assign negative_wide  = {{24{negative[24]}}, negative};

  // Each piece sum holds its carry out at bit 9. The sums are taken every
  // cycle, which needs no enable, and are used only in the selection cycle
  // that follows the first cycle of a digit.
  logic [9:0] trial_piece [PIECES][2];
  logic [9:0] accept_piece [PIECES][2];
  logic [9:0] reject_piece [PIECES][2];

  for (genvar piece = 0; piece < PIECES; piece++) begin : g_piece
    localparam int LOW   = piece_low(piece);
    localparam int WIDTH = piece_width(piece);

    logic [8:0] remainder_bits;
    logic [8:0] bound_inverted_bits;
    logic [8:0] bound_double_bits;
    logic [8:0] triple_bits;
    logic [8:0] negative_bits;

    assign remainder_bits      = 9'(remainder[LOW +: WIDTH]);
    assign bound_inverted_bits = 9'(bound_inverted[LOW +: WIDTH]);
    assign bound_double_bits   = 9'(bound_double[LOW +: WIDTH]);
    assign triple_bits         = 9'(triple_wide[LOW +: WIDTH]);
    assign negative_bits       = 9'(negative_wide[LOW +: WIDTH]);

    // The lowest piece has one carry in: 1 for the subtraction, 0 otherwise
    if (piece == 0) begin : g_lowest
      always_ff @(posedge clk) begin
        trial_piece[piece][1]  <= add_piece(remainder_bits, bound_inverted_bits, 1'b1);
        accept_piece[piece][0] <= add_piece(bound_double_bits, triple_bits, 1'b0);
        reject_piece[piece][0] <= add_piece(bound_double_bits, negative_bits, 1'b0);
      end
    end else begin : g_upper
      always_ff @(posedge clk) begin
        for (int carry = 0; carry < 2; carry++) begin
          trial_piece[piece][carry]  <= add_piece(remainder_bits, bound_inverted_bits, 1'(carry));
          accept_piece[piece][carry] <= add_piece(bound_double_bits, triple_bits, 1'(carry));
          reject_piece[piece][carry] <= add_piece(bound_double_bits, negative_bits, 1'(carry));
        end
      end
    end
  end

  // ==========================================================================
  // Digit, second cycle: selection
  // ==========================================================================

  // The carries pass from piece to piece and select the upper pieces. The
  // trial carry out of bit 48 means no borrow, and the accepted remainder is
  // below 2^47, so its top trial bits are dropped.
  logic [PIECES:0] trial_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PIECES:0] accept_carry;
  logic [PIECES:0] reject_carry;
  logic [53:0]     trial_sum;
  logic [53:0]     accept_sum;
  logic [53:0]     reject_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            accept;
  logic [48:0]     bound_accept;
  logic [48:0]     bound_reject;

  assign trial_carry[0]  = 1'b1;
  assign accept_carry[0] = 1'b0;
  assign reject_carry[0] = 1'b0;

  for (genvar piece = 0; piece < PIECES; piece++) begin : g_select
    localparam int LOW   = piece_low(piece);
    localparam int WIDTH = piece_width(piece);

    logic [9:0] trial_selected;
    logic [9:0] accept_selected;
    logic [9:0] reject_selected;

    assign trial_selected            = trial_piece[piece][trial_carry[piece]];
    assign accept_selected           = accept_piece[piece][accept_carry[piece]];
    assign reject_selected           = reject_piece[piece][reject_carry[piece]];
    assign trial_carry[piece+1]      = trial_selected[WIDTH];
    assign accept_carry[piece+1]     = accept_selected[WIDTH];
    assign reject_carry[piece+1]     = reject_selected[WIDTH];
    assign trial_sum[LOW +: 9]       = trial_selected[8:0];
    assign accept_sum[LOW +: 9]      = accept_selected[8:0];
    assign reject_sum[LOW +: 9]      = reject_selected[8:0];
  end

  assign accept       = trial_carry[PIECES];
  assign bound_accept = accept_sum[48:0];
  assign bound_reject = reject_sum[48:0];

  // ==========================================================================
  // Triple of the mantissa
  // ==========================================================================

  // 3m = m + 2m is added in bits 23:1 by a Kogge-Stone tree whose levels are
  // kept as nets of their own, so that the mapper cannot fold it back into a
  // ripple of majority cells, which takes about 0.9 ns a bit at the slow
  // corner. Bit 0 is m[0], and bits 25:24 follow from m[23] and the carry.
  localparam int TRIPLE_WIDTH  = 23;
  localparam int TRIPLE_LEVELS = $clog2(TRIPLE_WIDTH);

  logic [TRIPLE_WIDTH-1:0] generate_view [TRIPLE_LEVELS+1];
  logic [TRIPLE_WIDTH-1:0] propagate_view [TRIPLE_LEVELS];
  logic [25:0]             mantissa_triple;
  (* keep *) logic [TRIPLE_WIDTH-1:0] bit_propagate;
  (* keep *) logic [TRIPLE_WIDTH-1:0] bit_generate;

  assign bit_propagate     = mantissa[23:1] ^ mantissa[22:0];
  assign bit_generate      = mantissa[23:1] & mantissa[22:0];
  assign generate_view[0]  = bit_generate;
  assign propagate_view[0] = bit_propagate;

  for (genvar level = 1; level <= TRIPLE_LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    (* keep *) logic [TRIPLE_WIDTH-1:SPAN] group_generate;

    assign group_generate       = generate_view[level-1][TRIPLE_WIDTH-1:SPAN]
                                | (propagate_view[level-1][TRIPLE_WIDTH-1:SPAN] & generate_view[level-1][TRIPLE_WIDTH-1-SPAN:0]);
    assign generate_view[level] = {group_generate, generate_view[level-1][SPAN-1:0]};

    if (level < TRIPLE_LEVELS) begin : g_propagate
      (* keep *) logic [TRIPLE_WIDTH-1:2*SPAN] group_propagate;

      assign group_propagate       = propagate_view[level-1][TRIPLE_WIDTH-1:2*SPAN] & propagate_view[level-1][TRIPLE_WIDTH-1-SPAN:SPAN];
      assign propagate_view[level] = {group_propagate, (2*SPAN)'(0)};
    end
  end

  assign mantissa_triple = {mantissa[23] & generate_view[TRIPLE_LEVELS][22],
                            mantissa[23] ^ generate_view[TRIPLE_LEVELS][22],
                            bit_propagate ^ {generate_view[TRIPLE_LEVELS][21:0], 1'b0},
                            mantissa[0]};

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
      triple    <= mantissa_triple;
      negative  <= -{1'b0, mantissa};
      root      <= 23'd0;
    end else if (running && select_phase) begin
      root <= {root[21:0], accept};
      if (accept) begin
        remainder <= {trial_sum[46:0], 2'b00};
        bound     <= bound_accept;
      end else begin
        remainder <= {remainder[46:0], 2'b00};
        bound     <= bound_reject;
      end
    end
  end

endmodule
