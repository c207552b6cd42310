// ============================================================================
// bf_monopulse.sv : Monopulse ratios, averaging and reports
// ============================================================================

module bf_monopulse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         east_beam_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] east_beam_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0]  power_floor,
  input  logic [3:0]   average_shift,
  input  logic         order_error,
  input  logic         steer_page_valid,
  input  logic         mmse_page_valid,
  input  logic         solver_fault,
  output logic         report_valid,
  output logic [15:0]  report_azimuth,
  output logic [15:0]  report_elevation,
  output logic [15:0]  report_level,
  output logic [7:2]   report_status
);

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // 3:2 carry-save compressor, returns {carry, sum}
  function automatic logic [47:0] compress(input logic [23:0] x,
                                           input logic [23:0] y,
                                           input logic [23:0] z);
    logic [23:0] sum_bits;
    logic [22:0] carry_bits;
    sum_bits   = x ^ y ^ z;
    carry_bits = (x[22:0] & y[22:0]) | (x[22:0] & z[22:0]) | (y[22:0] & z[22:0]);
    return {carry_bits, 1'b0, sum_bits};
  endfunction

  // Kogge-Stone adder, returns {carry out, sum}. Written out because the
  // default adder mapping is a ripple carry, which is too slow at ss.
  function automatic logic [33:0] fast_add(input logic [32:0] x,
                                           input logic [32:0] y,
                                           input logic        carry_in);
    logic [32:0] propagate_bits;
    logic [32:0] group_generate;
    logic [32:0] group_propagate;
    propagate_bits     = x ^ y;
    group_generate     = x & y;
    group_propagate    = propagate_bits;
    group_generate[0]  = group_generate[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 33; distance = distance * 2) begin
      group_generate  = group_generate | (group_propagate & (group_generate << distance));
      group_propagate = group_propagate & (group_propagate << distance);
    end
    return {group_generate[32], propagate_bits ^ {group_generate[31:0], carry_in}};
  endfunction

  // Truncated quotient magnitude to sat16. A true quotient of 2^16 or more
  // always sets the first quotient bit, so it needs no separate check.
  function automatic logic [15:0] saturate(input logic [15:0] quotient,
                                           input logic        negative);
    if (!negative)
      return quotient[15] ? 16'h7fff : quotient;
    else if (quotient[15] && (quotient[14:0] != 15'd0))
      return 16'h8000;
    else
      return 16'd0 - quotient;
  endfunction

  // ==========================================================================
  // Prefix adders
  // ==========================================================================

  // The adders of the product, accumulation and averaging stages are
  // Kogge-Stone trees whose levels are kept as nets of their own, so that
  // the mapper cannot fold them back into a ripple of majority cells, which
  // takes about 0.9 ns a bit at the slow corner. No operand bit may be a
  // constant, or a kept net would become one. The carry in is folded into
  // the generate of bit 0.
  localparam int PRODUCT_ADDER   = 0;
  localparam int LOW_ADDER       = 1;
  localparam int HIGH_ADDER      = 2;
  localparam int AZIMUTH_ADDER   = 3;
  localparam int ELEVATION_ADDER = 4;
  localparam int ADDERS          = 5;
  localparam int ADDER_MAX       = 27;

  function automatic int adder_width(input int adder);
    case (adder)
      PRODUCT_ADDER: return 19;
      LOW_ADDER:     return 17;
      HIGH_ADDER:    return 16;
      default:       return 26;
    endcase
  endfunction

  function automatic bit adder_carry_out(input int adder);
    return adder == LOW_ADDER;
  endfunction

  logic [ADDER_MAX-2:0] adder_a [ADDERS];
  logic [ADDER_MAX-2:0] adder_b [ADDERS];
  logic                 adder_carry_in [ADDERS];
  logic [ADDER_MAX-1:0] adder_sum [ADDERS];

  for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
    localparam int WIDTH  = adder_width(adder);
    localparam int PREFIX = adder_carry_out(adder) ? WIDTH : WIDTH - 1;
    localparam int LEVELS = $clog2(PREFIX);

    logic [PREFIX-1:0] generate_view [LEVELS+1];
    logic [PREFIX-1:0] propagate_view [LEVELS];
    (* keep *) logic [WIDTH-1:0]  bit_propagate;
    (* keep *) logic [PREFIX-1:0] bit_generate;

    assign bit_propagate     = adder_a[adder][WIDTH-1:0] ^ adder_b[adder][WIDTH-1:0];
    assign bit_generate      = (adder_a[adder][PREFIX-1:0] & adder_b[adder][PREFIX-1:0])
                             | PREFIX'(bit_propagate[0] & adder_carry_in[adder]);
    assign generate_view[0]  = bit_generate;
    assign propagate_view[0] = bit_propagate[PREFIX-1:0];

    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);

      (* keep *) logic [PREFIX-1:SPAN] group_generate;

      assign group_generate       = generate_view[level-1][PREFIX-1:SPAN]
                                  | (propagate_view[level-1][PREFIX-1:SPAN] & generate_view[level-1][PREFIX-1-SPAN:0]);
      assign generate_view[level] = {group_generate, generate_view[level-1][SPAN-1:0]};

      if (level < LEVELS) begin : g_propagate
        (* keep *) logic [PREFIX-1:2*SPAN] group_propagate;

        assign group_propagate       = propagate_view[level-1][PREFIX-1:2*SPAN] & propagate_view[level-1][PREFIX-1-SPAN:SPAN];
        assign propagate_view[level] = {group_propagate, (2*SPAN)'(0)};
      end
    end

    assign adder_sum[adder] = ADDER_MAX'({generate_view[LEVELS], adder_carry_in[adder]} ^ {1'b0, bit_propagate});
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;
  logic clock_enable;
  logic operand_busy;
  logic operand_valid;
  logic partial_valid;
  logic product_valid;
  logic low_valid;
  logic products_done;
  logic prepare_valid;
  logic [1:0] divide_active;
  logic divide_finish;
  logic result_valid;
  logic report_pending;

  assign clock_enable = east_beam_valid
                      | operand_busy
                      | operand_valid
                      | partial_valid
                      | product_valid
                      | low_valid
                      | products_done
                      | prepare_valid
                      | (|divide_active)
                      | divide_finish
                      | result_valid
                      | report_pending
                      | report_valid
                      | ~rst_n;

  bf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Operand issue
  // ==========================================================================

  // The beam word is read in place for twelve cycles after east_beam_valid.
  // It holds until the next beam word, which is at least 16 cycles later.
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [15:0] azimuth_i;
  logic [15:0] azimuth_q;
  logic [15:0] elevation_i;
  logic [15:0] elevation_q;

  assign sum_i       = east_beam_data[127:112];
  assign sum_q       = east_beam_data[111:96];
  assign azimuth_i   = east_beam_data[95:80];
  assign azimuth_q   = east_beam_data[79:64];
  assign elevation_i = east_beam_data[63:48];
  assign elevation_q = east_beam_data[47:32];

  // Step order: sI*sI, sQ*sQ, sI*azI, sQ*azQ, sI*elI, sQ*elQ, low byte first
  logic [3:0]  operand_step;
  logic [3:0]  issue_step;
  logic [2:0]  issue_pair;
  logic [15:0] issue_multiplicand;
  logic [15:0] issue_multiplier;
  logic [7:0]  issue_byte;

  assign issue_step         = east_beam_valid ? 4'd0 : operand_step;
  assign issue_pair         = issue_step[3:1];
  assign issue_multiplicand = issue_pair[0] ? sum_q : sum_i;
  assign issue_multiplier   = (issue_pair == 3'd0) ? sum_i
                            : (issue_pair == 3'd1) ? sum_q
                            : (issue_pair == 3'd2) ? azimuth_i
                            : (issue_pair == 3'd3) ? azimuth_q
                            : (issue_pair == 3'd4) ? elevation_i
                            : elevation_q;
  assign issue_byte         = issue_step[0] ? issue_multiplier[15:8] : issue_multiplier[7:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_busy  <= 1'b0;
      operand_step  <= 4'd0;
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= east_beam_valid | operand_busy;
      if (east_beam_valid) begin
        operand_busy <= 1'b1;
        operand_step <= 4'd1;
      end else if (operand_busy) begin
        operand_step <= operand_step + 4'd1;
        if (operand_step == 4'd11)
          operand_busy <= 1'b0;
      end
    end
  end

  logic [15:0] operand_multiplicand;
  logic [7:0]  operand_byte;
  logic [3:0]  operand_index;

  always_ff @(posedge gated_clk) begin
    operand_multiplicand <= issue_multiplicand;
    operand_byte         <= issue_byte;
    operand_index        <= issue_step;
  end

  // Mode fields of the beam word
  // The fields are taken as the word arrives, because a mode packet may end
  // while the word is still in the pipeline. The next word overwrites them
  // at the earliest in the cycle that the division operands are taken.
  logic [15:0] beam_floor;
  logic [3:0]  beam_shift;

  always_ff @(posedge gated_clk) begin
    if (east_beam_valid) begin
      beam_floor <= power_floor;
      beam_shift <= average_shift;
    end
  end

  // ==========================================================================
  // Multiply, stage 1: partial products and carry-save tree
  // ==========================================================================

  // The high byte is signed, so its top row is subtracted as ~a + 1.
  logic [23:0]      multiplicand_wide;
  logic [8:0][23:0] partial_rows;
  logic [47:0]      level1_a;
  logic [47:0]      level1_b;
  logic [47:0]      level1_c;
  logic [47:0]      level2_a;
  logic [47:0]      level2_b;
  logic [47:0]      level3;
  logic [47:0]      level4;

  assign multiplicand_wide = {{8{operand_multiplicand[15]}}, operand_multiplicand};

  for (genvar row = 0; row < 7; row++) begin : g_rows
    assign partial_rows[row] = operand_byte[row] ? (multiplicand_wide << row) : 24'd0;
  end

  assign partial_rows[7] = !operand_byte[7] ? 24'd0
                         : operand_index[0] ? (~multiplicand_wide << 7)
                         : (multiplicand_wide << 7);
  assign partial_rows[8] = {16'd0, operand_byte[7] & operand_index[0], 7'd0};

  assign level1_a = compress(partial_rows[0], partial_rows[1], partial_rows[2]);
  assign level1_b = compress(partial_rows[3], partial_rows[4], partial_rows[5]);
  assign level1_c = compress(partial_rows[6], partial_rows[7], partial_rows[8]);
  assign level2_a = compress(level1_a[23:0], level1_a[47:24], level1_b[23:0]);
  assign level2_b = compress(level1_b[47:24], level1_c[23:0], level1_c[47:24]);
  assign level3   = compress(level2_a[23:0], level2_a[47:24], level2_b[23:0]);
  assign level4   = compress(level3[23:0], level3[47:24], level2_b[47:24]);

  logic [23:0] partial_sum;
  // The carry row is zero in bits 4:0
  // verilator lint_off UNUSEDSIGNAL
  logic [23:0] partial_carry;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]  partial_index;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      partial_valid <= 1'b0;
    else
      partial_valid <= operand_valid;
  end

  always_ff @(posedge gated_clk) begin
    partial_sum   <= level4[23:0];
    partial_carry <= level4[47:24];
    partial_index <= operand_index;
  end

  // ==========================================================================
  // Multiply, stage 2: carry-propagate add
  // ==========================================================================

  logic [23:0] product;
  logic [3:0]  product_index;

  // The adder takes bits 23:5, because the carry row is zero below
  assign adder_a[PRODUCT_ADDER]        = 26'(partial_sum[23:5]);
  assign adder_b[PRODUCT_ADDER]        = 26'(partial_carry[23:5]);
  assign adder_carry_in[PRODUCT_ADDER] = 1'b0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= partial_valid;
  end

  always_ff @(posedge gated_clk) begin
    product       <= {adder_sum[PRODUCT_ADDER][18:0], partial_sum[4:0]};
    product_index <= partial_index;
  end

  // ==========================================================================
  // Product accumulation
  // ==========================================================================

  // The sum is split at bit 17 with a registered carry: the low part is
  // accumulated in the first cycle and the high part in the next.
  logic [32:0] product_term;
  logic        product_first;
  logic [17:0] accumulator_low;
  logic [15:0] low_term_high;
  logic        low_first;
  logic [3:0]  low_index;
  logic [32:0] accumulator;
  logic [32:0] accumulator_next;
  logic [31:0] power_hold;
  logic [32:0] azimuth_hold;

  assign product_term     = product_index[0] ? {product[23], product, 8'd0}
                                             : {{9{product[23]}}, product};
  assign product_first    = (product_index[1:0] == 2'd0);
  assign adder_a[LOW_ADDER]         = 26'(product_first ? 17'd0 : accumulator_low[16:0]);
  assign adder_b[LOW_ADDER]         = 26'(product_term[16:0]);
  assign adder_carry_in[LOW_ADDER]  = 1'b0;
  assign adder_a[HIGH_ADDER]        = 26'(low_first ? 16'd0 : accumulator[32:17]);
  assign adder_b[HIGH_ADDER]        = 26'(low_term_high);
  assign adder_carry_in[HIGH_ADDER] = accumulator_low[17];
  assign accumulator_next           = {adder_sum[HIGH_ADDER][15:0], accumulator_low[16:0]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid     <= 1'b0;
      products_done <= 1'b0;
    end else begin
      low_valid     <= product_valid;
      products_done <= low_valid && (low_index == 4'd11);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (product_valid) begin
      accumulator_low <= adder_sum[LOW_ADDER][17:0];
      low_term_high   <= product_term[32:17];
      low_first       <= product_first;
      low_index       <= product_index;
    end
    if (low_valid) begin
      accumulator <= accumulator_next;
      if (low_index == 4'd3)
        power_hold <= accumulator_next[31:0];
      if (low_index == 4'd7)
        azimuth_hold <= accumulator_next;
    end
  end

  // ==========================================================================
  // Division operands
  // ==========================================================================

  logic [31:0] power_word;
  logic [31:0] azimuth_magnitude;
  logic [31:0] elevation_magnitude;
  // verilator lint_off UNUSEDSIGNAL
  logic [33:0] azimuth_negated;
  logic [33:0] elevation_negated;
  // verilator lint_on UNUSEDSIGNAL
  logic        azimuth_negative;
  logic        elevation_negative;
  logic        prepare_include;
  logic [3:0]  prepare_shift;

  assign azimuth_negated   = fast_add(~azimuth_hold, 33'd0, 1'b1);
  assign elevation_negated = fast_add(~accumulator, 33'd0, 1'b1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      prepare_valid <= 1'b0;
    else
      prepare_valid <= products_done;
  end

  always_ff @(posedge gated_clk) begin
    if (products_done) begin
      power_word          <= power_hold;
      azimuth_magnitude   <= azimuth_hold[32] ? azimuth_negated[31:0] : azimuth_hold[31:0];
      elevation_magnitude <= accumulator[32] ? elevation_negated[31:0] : accumulator[31:0];
      azimuth_negative    <= azimuth_hold[32];
      elevation_negative  <= accumulator[32];
      prepare_include     <= (power_hold != 32'd0) && (power_hold[31:16] >= beam_floor);
      prepare_shift       <= beam_shift;
    end
  end

  // ==========================================================================
  // Serial dividers
  // ==========================================================================

  // The dividend is |num| * 2^13. Its top 29 bits are the starting
  // remainder and its next three bits are fed in by the first three steps.
  // A restoring step takes two cycles. The first forms the low half of the
  // trial difference and the high half for both borrows, and the second
  // selects, so no carry crosses more than 17 bits in a cycle. Two dividers
  // per ratio take alternate beam words, because a division then takes 32
  // cycles and the words may arrive 16 cycles apart. The last step is taken
  // into the finished registers, so a divider can load its next word in the
  // same cycle.
  logic        divide_next;
  logic [1:0]  divide_select;
  logic [1:0]  divide_last;
  logic [3:0]  divide_count [2];
  logic [31:0] divide_divisor [2];
  logic [30:0] azimuth_remainder [2];
  logic [30:0] elevation_remainder [2];
  logic [15:0] azimuth_quotient [2];
  logic [15:0] elevation_quotient [2];
  logic [2:0]  dividend_low_bits [2][2];
  logic [1:0]  divide_negative_azimuth;
  logic [1:0]  divide_negative_elevation;
  logic [1:0]  divide_include;
  logic [15:0] divide_level [2];
  logic [3:0]  divide_shift [2];

  // Trial difference halves, index 0 azimuth and 1 elevation. A carry out
  // means no borrow.
  logic [31:0] dividend [2][2];
  logic [16:0] difference_low [2][2];
  logic [16:0] difference_high [2][2][2];
  logic [16:0] trial_low [2][2];
  logic [16:0] trial_high [2][2][2];

  // The trial differences use prefix adders whose levels are kept as nets
  // of their own, so that the mapper cannot fold them back into a ripple of
  // majority cells, which takes about 0.9 ns a bit at the slow corner.
  localparam int DIVIDE_LEVELS = 4;
  logic [16:0] high_selected [2][2];
  logic        quotient_bit [2][2];
  logic [30:0] remainder_next [2][2];

  logic [15:0] finished_azimuth;
  logic [15:0] finished_elevation;
  logic        finished_negative_azimuth;
  logic        finished_negative_elevation;
  logic        finished_include;
  logic [15:0] finished_level;

  // A report keeps the average_shift of its first beam word, taken as that
  // word leaves its divider. The word before it has made its report by then.
  logic [3:0]  report_shift;
  logic        report_start;

  for (genvar divider = 0; divider < 2; divider++) begin : g_divider
    assign dividend[divider][0] = {azimuth_remainder[divider], dividend_low_bits[divider][0][2]};
    assign dividend[divider][1] = {elevation_remainder[divider], dividend_low_bits[divider][1][2]};
    assign divide_last[divider] = divide_active[divider] && divide_select[divider] && divide_count[divider] == 4'd15;

    for (genvar ratio = 0; ratio < 2; ratio++) begin : g_ratio
      logic [15:0] low_a;
      logic [15:0] low_b;
      logic [15:0] high_a;
      logic [15:0] high_b;

      assign low_a  = dividend[divider][ratio][15:0];
      assign low_b  = ~divide_divisor[divider][15:0];
      assign high_a = dividend[divider][ratio][31:16];
      assign high_b = ~divide_divisor[divider][31:16];

      // Low half with a carry in of 1, which folds into the generate of bit 0
      logic [15:0] low_generate_view [DIVIDE_LEVELS+1];
      logic [15:0] low_propagate_view [DIVIDE_LEVELS];
      (* keep *) logic [15:0] low_bit_propagate;
      (* keep *) logic [15:0] low_bit_generate;

      assign low_bit_propagate     = low_a ^ low_b;
      assign low_bit_generate      = (low_a & low_b) | {15'd0, low_a[0] | low_b[0]};
      assign low_generate_view[0]  = low_bit_generate;
      assign low_propagate_view[0] = low_bit_propagate;

      for (genvar level = 1; level <= DIVIDE_LEVELS; level++) begin : g_low_level
        localparam int SPAN = 1 << (level - 1);

        (* keep *) logic [15:SPAN] group_generate;

        assign group_generate           = low_generate_view[level-1][15:SPAN]
                                        | (low_propagate_view[level-1][15:SPAN] & low_generate_view[level-1][15-SPAN:0]);
        assign low_generate_view[level] = {group_generate, low_generate_view[level-1][SPAN-1:0]};

        if (level < DIVIDE_LEVELS) begin : g_propagate
          (* keep *) logic [15:2*SPAN] group_propagate;

          assign group_propagate           = low_propagate_view[level-1][15:2*SPAN] & low_propagate_view[level-1][15-SPAN:SPAN];
          assign low_propagate_view[level] = {group_propagate, (2*SPAN)'(0)};
        end
      end

      assign trial_low[divider][ratio] = {low_generate_view[DIVIDE_LEVELS][15],
                                          low_bit_propagate ^ {low_generate_view[DIVIDE_LEVELS][14:0], 1'b1}};

      // High half for both carries in, from one tree that also keeps the
      // propagate of every bit down to bit 0
      logic [15:0] high_generate_view [DIVIDE_LEVELS+1];
      logic [15:0] high_propagate_view [DIVIDE_LEVELS+1];
      (* keep *) logic [15:0] high_bit_propagate;
      (* keep *) logic [15:0] high_bit_generate;

      assign high_bit_propagate     = high_a ^ high_b;
      assign high_bit_generate      = high_a & high_b;
      assign high_generate_view[0]  = high_bit_generate;
      assign high_propagate_view[0] = high_bit_propagate;

      for (genvar level = 1; level <= DIVIDE_LEVELS; level++) begin : g_high_level
        localparam int SPAN = 1 << (level - 1);

        (* keep *) logic [15:SPAN] group_generate;
        (* keep *) logic [15:SPAN] group_propagate;

        assign group_generate             = high_generate_view[level-1][15:SPAN]
                                          | (high_propagate_view[level-1][15:SPAN] & high_generate_view[level-1][15-SPAN:0]);
        assign group_propagate            = high_propagate_view[level-1][15:SPAN] & high_propagate_view[level-1][15-SPAN:0];
        assign high_generate_view[level]  = {group_generate, high_generate_view[level-1][SPAN-1:0]};
        assign high_propagate_view[level] = {group_propagate, high_propagate_view[level-1][SPAN-1:0]};
      end

      assign trial_high[divider][ratio][0] = {high_generate_view[DIVIDE_LEVELS][15],
                                              high_bit_propagate ^ {high_generate_view[DIVIDE_LEVELS][14:0], 1'b0}};
      assign trial_high[divider][ratio][1] = {high_generate_view[DIVIDE_LEVELS][15] | high_propagate_view[DIVIDE_LEVELS][15],
                                              high_bit_propagate ^ {high_generate_view[DIVIDE_LEVELS][14:0]
                                                                    | high_propagate_view[DIVIDE_LEVELS][14:0], 1'b1}};

      assign high_selected[divider][ratio]  = difference_high[divider][ratio][difference_low[divider][ratio][16]];
      assign quotient_bit[divider][ratio]   = high_selected[divider][ratio][16];
      assign remainder_next[divider][ratio] = quotient_bit[divider][ratio]
                                            ? {high_selected[divider][ratio][14:0], difference_low[divider][ratio][15:0]}
                                            : dividend[divider][ratio][30:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_next   <= 1'b0;
      divide_active <= 2'b00;
      divide_select <= 2'b00;
      divide_finish <= 1'b0;
      for (int divider = 0; divider < 2; divider++) begin
        divide_count[divider] <= 4'd0;
      end
    end else begin
      divide_finish <= |divide_last;
      if (prepare_valid) begin
        divide_next <= !divide_next;
      end
      for (int divider = 0; divider < 2; divider++) begin
        if (prepare_valid && divide_next == 1'(divider)) begin
          divide_active[divider] <= 1'b1;
          divide_select[divider] <= 1'b0;
          divide_count[divider]  <= 4'd0;
        end else if (divide_active[divider]) begin
          divide_select[divider] <= !divide_select[divider];
          if (divide_select[divider]) begin
            divide_count[divider] <= divide_count[divider] + 4'd1;
            if (divide_count[divider] == 4'd15) begin
              divide_active[divider] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int divider = 0; divider < 2; divider++) begin
      if (prepare_valid && divide_next == 1'(divider)) begin
        divide_divisor[divider]            <= power_word;
        azimuth_remainder[divider]         <= {2'd0, azimuth_magnitude[31:3]};
        elevation_remainder[divider]       <= {2'd0, elevation_magnitude[31:3]};
        dividend_low_bits[divider][0]      <= azimuth_magnitude[2:0];
        dividend_low_bits[divider][1]      <= elevation_magnitude[2:0];
        divide_negative_azimuth[divider]   <= azimuth_negative;
        divide_negative_elevation[divider] <= elevation_negative;
        divide_include[divider]            <= prepare_include;
        divide_level[divider]              <= power_word[31:16];
        divide_shift[divider]              <= prepare_shift;
      end else if (divide_active[divider] && !divide_select[divider]) begin
        for (int ratio = 0; ratio < 2; ratio++) begin
          difference_low[divider][ratio]     <= trial_low[divider][ratio];
          difference_high[divider][ratio][0] <= trial_high[divider][ratio][0];
          difference_high[divider][ratio][1] <= trial_high[divider][ratio][1];
        end
      end else if (divide_active[divider]) begin
        azimuth_remainder[divider]    <= remainder_next[divider][0];
        elevation_remainder[divider]  <= remainder_next[divider][1];
        azimuth_quotient[divider]     <= {azimuth_quotient[divider][14:0], quotient_bit[divider][0]};
        elevation_quotient[divider]   <= {elevation_quotient[divider][14:0], quotient_bit[divider][1]};
        dividend_low_bits[divider][0] <= {dividend_low_bits[divider][0][1:0], 1'b0};
        dividend_low_bits[divider][1] <= {dividend_low_bits[divider][1][1:0], 1'b0};
      end

      if (divide_last[divider]) begin
        finished_azimuth            <= {azimuth_quotient[divider][14:0], quotient_bit[divider][0]};
        finished_elevation          <= {elevation_quotient[divider][14:0], quotient_bit[divider][1]};
        finished_negative_azimuth   <= divide_negative_azimuth[divider];
        finished_negative_elevation <= divide_negative_elevation[divider];
        finished_include            <= divide_include[divider];
        finished_level              <= divide_level[divider];
        if (report_start)
          report_shift <= divide_shift[divider];
      end
    end
  end

  // ==========================================================================
  // Ratios
  // ==========================================================================

  logic [15:0] ratio_azimuth;
  logic [15:0] ratio_elevation;
  logic [15:0] ratio_level;
  logic        ratio_include;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= divide_finish;
  end

  always_ff @(posedge gated_clk) begin
    if (divide_finish) begin
      ratio_azimuth   <= saturate(finished_azimuth, finished_negative_azimuth);
      ratio_elevation <= saturate(finished_elevation, finished_negative_elevation);
      ratio_level     <= finished_level;
      ratio_include   <= finished_include;
    end
  end

  // ==========================================================================
  // Averaging
  // ==========================================================================

  logic [25:0] sum_azimuth;
  logic [25:0] sum_elevation;
  logic [25:0] sum_level;
  logic [10:0] included_count;
  logic [12:0] snapshot_count;
  logic [10:0] included_next;
  logic [12:0] snapshot_next;
  logic [10:0] average_length;
  logic [12:0] empty_length;
  logic        report_full;
  logic        report_empty;
  logic        low_power_seen;
  logic        order_seen;

  // verilator lint_off UNUSEDSIGNAL
  logic [33:0] level_total;
  // verilator lint_on UNUSEDSIGNAL

  assign adder_a[AZIMUTH_ADDER]          = sum_azimuth;
  assign adder_b[AZIMUTH_ADDER]          = 26'(signed'(ratio_azimuth));
  assign adder_carry_in[AZIMUTH_ADDER]   = 1'b0;
  assign adder_a[ELEVATION_ADDER]        = sum_elevation;
  assign adder_b[ELEVATION_ADDER]        = 26'(signed'(ratio_elevation));
  assign adder_carry_in[ELEVATION_ADDER] = 1'b0;
  assign level_total                     = fast_add({7'd0, sum_level}, {17'd0, ratio_level}, 1'b0);

  assign included_next  = included_count + 11'd1;
  assign snapshot_next  = snapshot_count + 13'd1;
  assign report_start   = (snapshot_count == 13'd0);
  assign average_length = 11'd1 << report_shift;
  assign empty_length   = 13'd1 << (report_shift + 4'd2);
  assign report_full    = ratio_include && (included_next >= average_length);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_azimuth    <= 26'd0;
      sum_elevation  <= 26'd0;
      sum_level      <= 26'd0;
      included_count <= 11'd0;
      snapshot_count <= 13'd0;
      report_pending <= 1'b0;
      report_empty   <= 1'b0;
      low_power_seen <= 1'b0;
    end else if (report_pending) begin
      sum_azimuth    <= 26'd0;
      sum_elevation  <= 26'd0;
      sum_level      <= 26'd0;
      included_count <= 11'd0;
      snapshot_count <= 13'd0;
      report_pending <= 1'b0;
      report_empty   <= 1'b0;
      low_power_seen <= 1'b0;
    end else if (result_valid) begin
      snapshot_count <= snapshot_next;
      report_pending <= report_full || (snapshot_next >= empty_length);
      report_empty   <= !report_full && (snapshot_next >= empty_length);
      if (ratio_include) begin
        sum_azimuth    <= adder_sum[AZIMUTH_ADDER][25:0];
        sum_elevation  <= adder_sum[ELEVATION_ADDER][25:0];
        sum_level      <= level_total[25:0];
        included_count <= included_next;
      end else begin
        low_power_seen <= 1'b1;
      end
    end
  end

  // Order errors arrive at any time, so this flag runs on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      order_seen <= 1'b0;
    else if (report_pending)
      order_seen <= 1'b0;
    else if (order_error)
      order_seen <= 1'b1;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  logic [15:0] average_azimuth;
  logic [15:0] average_elevation;
  logic [15:0] average_level;

  assign average_azimuth   = 16'($signed(sum_azimuth) >>> report_shift);
  assign average_elevation = 16'($signed(sum_elevation) >>> report_shift);
  assign average_level     = 16'(sum_level >> report_shift);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid     <= 1'b0;
      report_azimuth   <= 16'd0;
      report_elevation <= 16'd0;
      report_level     <= 16'd0;
      report_status    <= 6'd0;
    end else begin
      report_valid <= report_pending;
      if (report_pending) begin
        report_azimuth   <= report_empty ? 16'd0 : average_azimuth;
        report_elevation <= report_empty ? 16'd0 : average_elevation;
        report_level     <= report_empty ? 16'd0 : average_level;
        report_status    <= {report_empty,
                             low_power_seen,
                             order_seen | order_error,
                             solver_fault,
                             !mmse_page_valid,
                             !steer_page_valid};
      end
    end
  end

endmodule
