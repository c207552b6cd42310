// ============================================================================
// bf_beam_lane.sv : Complex multiply-accumulate lane for one or two beams
// ============================================================================

(* keep_hierarchy *)
module bf_beam_lane #(
  parameter int BEAMS = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic               sample_last,
  input  logic [3:0]         sample_element,
  input  logic [9:0]         sample_i,
  input  logic [9:0]         sample_q,
  input  logic [31:0]        weight_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        weight_second,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               result_valid,
  output logic signed [30:0] result_first_i,
  output logic signed [30:0] result_first_q,
  output logic signed [30:0] result_second_i,
  output logic signed [30:0] result_second_q
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Each partial product row is an 18-bit signed value whose sign bit is
  // inverted, which adds 2^17 to it. The ten rows of one complex part add
  // 2^17 * 4^k twice for k = 0 to 4, and this constant takes it back modulo
  // 2^27.
  localparam logic [26:0] SIGN_CORRECTION = 27'(-(2 * 341 * (1 << 17)));

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // 3:2 carry-save compressor, returns {carry, sum}
  function automatic logic [53:0] compress(input logic [26:0] x,
                                           input logic [26:0] y,
                                           input logic [26:0] z);
    logic [26:0] sum_bits;
    logic [26:0] carry_bits;
    sum_bits   = x ^ y ^ z;
    carry_bits = {(x[25:0] & y[25:0]) | (x[25:0] & z[25:0]) | (y[25:0] & z[25:0]), 1'b0};
    return {carry_bits, sum_bits};
  endfunction

  // Radix-4 Booth digit of three element bits, returns {negative, two, one}.
  // The digit 0 from bits 111 comes out as a negative zero, which the row
  // and its carry-in bit still add up to zero.
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits == 3'b100) | (bits == 3'b011);
    return {bits[2], two, one};
  endfunction

  // Partial product row of a weight and a digit, 18 bits with the sign bit
  // inverted. A negative digit inverts the row, and its +1 is added as a
  // separate bit.
  function automatic logic [17:0] product_row(input logic [15:0] weight,
                                              input logic [2:0]  digit);
    logic [17:0] weight_wide;
    logic [17:0] magnitude;
    logic [17:0] signed_row;
    weight_wide = {{2{weight[15]}}, weight};
    magnitude   = ({18{digit[0]}} & weight_wide) | ({18{digit[1]}} & {weight_wide[16:0], 1'b0});
    signed_row  = magnitude ^ {18{digit[2]}};
    return {~signed_row[17], signed_row[16:0]};
  endfunction

  // ==========================================================================
  // Element copy
  // ==========================================================================

  // Every lane keeps its own copy of the E0 element, so that the wires from
  // the west edge end at a register in the lane.
  logic       copy_valid;
  logic       copy_start;
  logic       copy_last;
  logic [9:0] copy_i;
  logic [9:0] copy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= 1'b0;
      copy_start <= 1'b0;
      copy_last  <= 1'b0;
    end else begin
      copy_valid <= sample_valid;
      copy_start <= sample_valid & (sample_element == 4'd0);
      copy_last  <= sample_valid & sample_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      copy_i <= sample_i;
      copy_q <= sample_q;
    end
  end

  // ==========================================================================
  // L stage
  // ==========================================================================

  // The weight of this element is in the wrapper register in the same cycle.
  // The element is held as five Booth digits per part, because it is known a
  // cycle before its weight.
  logic             lane_valid;
  logic             lane_start;
  logic             lane_last;
  logic             lane_second;
  logic [4:0][2:0]  digit_i;
  logic [4:0][2:0]  digit_q;
  logic [4:0][2:0]  copy_digit_i;
  logic [4:0][2:0]  copy_digit_q;
  logic [10:0]      copy_i_extended;
  logic [10:0]      copy_q_extended;

  assign copy_i_extended = {copy_i, 1'b0};
  assign copy_q_extended = {copy_q, 1'b0};

  for (genvar digit = 0; digit < 5; digit++) begin : g_encode
    assign copy_digit_i[digit] = booth_digit(copy_i_extended[2*digit +: 3]);
    assign copy_digit_q[digit] = booth_digit(copy_q_extended[2*digit +: 3]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid  <= 1'b0;
      lane_start  <= 1'b0;
      lane_last   <= 1'b0;
      lane_second <= 1'b0;
    end else begin
      lane_valid  <= copy_valid;
      lane_start  <= copy_start;
      lane_last   <= copy_last;
      lane_second <= (BEAMS == 2) & lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_valid) begin
      digit_i <= copy_digit_i;
      digit_q <= copy_digit_q;
    end
  end

  // ==========================================================================
  // M1 stage
  // ==========================================================================

  // product_i = wI * xI + wQ * (-xQ) and product_q = wI * xQ + wQ * xI, each
  // as ten Booth rows, the carry-in bits of the negative rows and the sign
  // correction. Four levels of 3:2 compressors leave three rows.
  logic [31:0]      weight;
  logic [15:0]      weight_i;
  logic [15:0]      weight_q;
  logic [4:0][2:0]  digit_q_negated;
  logic             multiply_valid;
  logic             multiply_start;
  logic             multiply_last;
  logic             multiply_second;

  if (BEAMS == 2) begin : g_two_beams
    logic [31:0] weight_hold;

    always_ff @(posedge clk) begin
      if (lane_valid) begin
        weight_hold <= weight_second;
      end
    end

    assign weight = lane_second ? weight_hold : weight_first;
  end else begin : g_one_beam
    assign weight = weight_first;
  end

  assign weight_i = weight[31:16];
  assign weight_q = weight[15:0];

  // -xQ has the digits of xQ with the sign inverted, a negative zero included
  for (genvar digit = 0; digit < 5; digit++) begin : g_negate
    assign digit_q_negated[digit] = {~digit_q[digit][2], digit_q[digit][1:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid  <= 1'b0;
      multiply_start  <= 1'b0;
      multiply_last   <= 1'b0;
      multiply_second <= 1'b0;
    end else begin
      multiply_valid  <= lane_valid | lane_second;
      multiply_start  <= lane_second ? multiply_start : lane_start;
      multiply_last   <= lane_second ? multiply_last : lane_last;
      multiply_second <= lane_second;
    end
  end

  // Rows and compressors, part 0 real and part 1 imaginary
  logic [26:0] partial [2][3];

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [4:0][2:0] digit_a;
    logic [4:0][2:0] digit_b;
    logic [26:0]     row_a [5];
    logic [26:0]     row_b [5];
    logic [26:0]     row_correction;
    logic [53:0]     level1_a;
    logic [53:0]     level1_b;
    logic [53:0]     level1_c;
    logic [53:0]     level2_a;
    logic [53:0]     level2_b;
    logic [53:0]     level3_a;
    logic [53:0]     level3_b;
    logic [53:0]     level4;

    // Rows A take weight I and rows B weight Q
    assign digit_a = (part == 0) ? digit_i : digit_q;
    assign digit_b = (part == 0) ? digit_q_negated : digit_i;

    // The carry-in bit of row k sits in the free low bits of row k+1. Those
    // of the top rows are added with the correction.
    for (genvar row = 0; row < 5; row++) begin : g_row
      if (row == 0) begin : g_first
        assign row_a[row] = 27'(product_row(weight_i, digit_a[row]));
        assign row_b[row] = 27'(product_row(weight_q, digit_b[row]));
      end else begin : g_next
        assign row_a[row] = 27'({product_row(weight_i, digit_a[row]), 1'b0, digit_a[row-1][2]}) << (2 * row - 2);
        assign row_b[row] = 27'({product_row(weight_q, digit_b[row]), 1'b0, digit_b[row-1][2]}) << (2 * row - 2);
      end
    end

    assign row_correction = SIGN_CORRECTION
                          | {17'd0, digit_a[4][2] & digit_b[4][2], digit_a[4][2] ^ digit_b[4][2], 8'd0};

    assign level1_a = compress(row_a[0], row_a[1], row_a[2]);
    assign level1_b = compress(row_a[3], row_a[4], row_b[0]);
    assign level1_c = compress(row_b[1], row_b[2], row_b[3]);
    assign level2_a = compress(level1_a[26:0], level1_a[53:27], level1_b[26:0]);
    assign level2_b = compress(level1_b[53:27], level1_c[26:0], level1_c[53:27]);
    assign level3_a = compress(level2_a[26:0], level2_a[53:27], level2_b[26:0]);
    assign level3_b = compress(level2_b[53:27], row_b[4], row_correction);
    assign level4   = compress(level3_a[26:0], level3_a[53:27], level3_b[26:0]);

    always_ff @(posedge clk) begin
      partial[part][0] <= level4[26:0];
      partial[part][1] <= level4[53:27];
      partial[part][2] <= level3_b[53:27];
    end
  end

  // ==========================================================================
  // M2 stage
  // ==========================================================================

  // The last compressor leaves a sum and a carry row, and the carry row is
  // zero in bits 2:0 for every input. The prefix adder takes bits 26:3 only,
  // so that no kept net is a constant.
  localparam int PRODUCT_WIDTH  = 24;
  localparam int PRODUCT_LEVELS = $clog2(PRODUCT_WIDTH - 1);

  logic               product_valid;
  logic               product_start;
  logic               product_last;
  logic               product_second;
  logic signed [26:0] product [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      product_start  <= 1'b0;
      product_last   <= 1'b0;
      product_second <= 1'b0;
    end else begin
      product_valid  <= multiply_valid;
      product_start  <= multiply_start;
      product_last   <= multiply_last;
      product_second <= multiply_second;
    end
  end

  // Each prefix level is kept as a net of its own, so that the mapper cannot
  // fold the tree back into a ripple of majority cells, which takes about
  // 0.9 ns a bit at the slow corner.
  for (genvar part = 0; part < 2; part++) begin : g_product
    // The carry row's low bits are zero and unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [53:0]               level5;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [PRODUCT_WIDTH-1:0]  add_a;
    logic [PRODUCT_WIDTH-1:0]  add_b;
    logic [PRODUCT_WIDTH-2:0]  generate_view [PRODUCT_LEVELS+1];
    logic [PRODUCT_WIDTH-2:0]  propagate_view [PRODUCT_LEVELS];
    (* keep *) logic [PRODUCT_WIDTH-1:0] bit_propagate;
    (* keep *) logic [PRODUCT_WIDTH-2:0] bit_generate;

    assign level5 = compress(partial[part][0], partial[part][1], partial[part][2]);
    assign add_a  = level5[26:3];
    assign add_b  = level5[53:30];

    assign bit_propagate     = add_a ^ add_b;
    assign bit_generate      = add_a[PRODUCT_WIDTH-2:0] & add_b[PRODUCT_WIDTH-2:0];
    assign generate_view[0]  = bit_generate;
    assign propagate_view[0] = bit_propagate[PRODUCT_WIDTH-2:0];

    for (genvar level = 1; level <= PRODUCT_LEVELS; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);

      (* keep *) logic [PRODUCT_WIDTH-2:SPAN] group_generate;

      assign group_generate       = generate_view[level-1][PRODUCT_WIDTH-2:SPAN]
                                  | (propagate_view[level-1][PRODUCT_WIDTH-2:SPAN]
                                     & generate_view[level-1][PRODUCT_WIDTH-2-SPAN:0]);
      assign generate_view[level] = {group_generate, generate_view[level-1][SPAN-1:0]};

      if (level < PRODUCT_LEVELS) begin : g_propagate
        (* keep *) logic [PRODUCT_WIDTH-2:2*SPAN] group_propagate;

        assign group_propagate       = propagate_view[level-1][PRODUCT_WIDTH-2:2*SPAN]
                                     & propagate_view[level-1][PRODUCT_WIDTH-2-SPAN:SPAN];
        assign propagate_view[level] = {group_propagate, (2*SPAN)'(0)};
      end
    end

    always_ff @(posedge clk) begin
      product[part] <= {bit_propagate ^ {generate_view[PRODUCT_LEVELS], 1'b0}, level5[2:0]};
    end
  end

  // ==========================================================================
  // A stage
  // ==========================================================================

  // One adder per part serves both accumulators, and the second beam's
  // accumulator is selected in front of it.
  localparam int ACCUMULATOR_WIDTH  = 31;
  localparam int ACCUMULATOR_LEVELS = $clog2(ACCUMULATOR_WIDTH - 1);

  logic        accumulate_first;
  logic [30:0] accumulator_base [2];
  logic [30:0] accumulator_sum [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_valid & product_last & ((BEAMS == 1) | product_second);
    end
  end

  assign accumulate_first = product_valid & ~product_second;

  if (BEAMS == 2) begin : g_second_base
    assign accumulator_base[0] = product_start ? 31'd0 : product_second ? result_second_i : result_first_i;
    assign accumulator_base[1] = product_start ? 31'd0 : product_second ? result_second_q : result_first_q;
  end else begin : g_first_base
    assign accumulator_base[0] = product_start ? 31'd0 : result_first_i;
    assign accumulator_base[1] = product_start ? 31'd0 : result_first_q;
  end

  for (genvar part = 0; part < 2; part++) begin : g_accumulator
    logic [ACCUMULATOR_WIDTH-1:0]  add_a;
    logic [ACCUMULATOR_WIDTH-1:0]  add_b;
    logic [ACCUMULATOR_WIDTH-2:0]  generate_view [ACCUMULATOR_LEVELS+1];
    logic [ACCUMULATOR_WIDTH-2:0]  propagate_view [ACCUMULATOR_LEVELS];
    (* keep *) logic [ACCUMULATOR_WIDTH-1:0] bit_propagate;
    (* keep *) logic [ACCUMULATOR_WIDTH-2:0] bit_generate;

    assign add_a = accumulator_base[part];
    assign add_b = 31'(product[part]);

    assign bit_propagate     = add_a ^ add_b;
    assign bit_generate      = add_a[ACCUMULATOR_WIDTH-2:0] & add_b[ACCUMULATOR_WIDTH-2:0];
    assign generate_view[0]  = bit_generate;
    assign propagate_view[0] = bit_propagate[ACCUMULATOR_WIDTH-2:0];

    for (genvar level = 1; level <= ACCUMULATOR_LEVELS; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);

      (* keep *) logic [ACCUMULATOR_WIDTH-2:SPAN] group_generate;

      assign group_generate       = generate_view[level-1][ACCUMULATOR_WIDTH-2:SPAN]
                                  | (propagate_view[level-1][ACCUMULATOR_WIDTH-2:SPAN]
                                     & generate_view[level-1][ACCUMULATOR_WIDTH-2-SPAN:0]);
      assign generate_view[level] = {group_generate, generate_view[level-1][SPAN-1:0]};

      if (level < ACCUMULATOR_LEVELS) begin : g_propagate
        (* keep *) logic [ACCUMULATOR_WIDTH-2:2*SPAN] group_propagate;

        assign group_propagate       = propagate_view[level-1][ACCUMULATOR_WIDTH-2:2*SPAN]
                                     & propagate_view[level-1][ACCUMULATOR_WIDTH-2-SPAN:SPAN];
        assign propagate_view[level] = {group_propagate, (2*SPAN)'(0)};
      end
    end

    assign accumulator_sum[part] = bit_propagate ^ {generate_view[ACCUMULATOR_LEVELS], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (accumulate_first) begin
      result_first_i <= accumulator_sum[0];
      result_first_q <= accumulator_sum[1];
    end
  end

  if (BEAMS == 2) begin : g_second_accumulator
    logic accumulate_second;

    assign accumulate_second = product_valid & product_second;

    always_ff @(posedge clk) begin
      if (accumulate_second) begin
        result_second_i <= accumulator_sum[0];
        result_second_q <= accumulator_sum[1];
      end
    end
  end else begin : g_no_second_accumulator
    assign result_second_i = 31'sd0;
    assign result_second_q = 31'sd0;
  end

endmodule
