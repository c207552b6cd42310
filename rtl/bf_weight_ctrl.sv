// ============================================================================
// bf_weight_ctrl.sv : Configuration writes and sum/difference weight generation
// ============================================================================

module bf_weight_ctrl (
  input  logic        clk,
  // The reset is also used synchronously for the SRAM enables
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_enable,

  input  logic        config_write,
  input  logic        config_steer,
  input  logic [5:0]  config_direction,
  input  logic [1:0]  config_beam,
  input  logic [3:0]  config_element,
  input  logic [31:0] config_data,
  input  logic        config_end,
  input  logic        config_end_steer,
  input  logic [5:0]  config_end_direction,

  input  logic        direction_valid,
  input  logic [5:0]  direction,

  input  logic        steer_page,
  input  logic        steer_swap_done,

  input  logic [31:0] read_bus_west,
  input  logic [31:0] read_bus_east,
  output logic [4:0]  read_select,

  output logic        weight_sum_p0_enable,
  output logic        weight_sum_p0_write,
  output logic [3:0]  weight_sum_p0_mask,
  output logic [7:0]  weight_sum_p0_address,

  output logic        weight_az_p0_enable,
  output logic        weight_az_p0_write,
  output logic [3:0]  weight_az_p0_mask,
  output logic [7:0]  weight_az_p0_address,

  output logic        weight_el_p0_enable,
  output logic        weight_el_p0_write,
  output logic [3:0]  weight_el_p0_mask,
  output logic [7:0]  weight_el_p0_address,

  output logic        steer_0_p0_enable,
  output logic        steer_0_p0_write,
  output logic [3:0]  steer_0_p0_mask,
  output logic [8:0]  steer_0_p0_address,

  output logic        steer_1_p0_enable,
  output logic        steer_1_p0_write,
  output logic [3:0]  steer_1_p0_mask,
  output logic [8:0]  steer_1_p0_address,

  output logic [31:0] write_data,

  output logic        steer_swap_request,
  output logic        generation_busy
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [2:0] STATE_IDLE     = 3'd0;
  localparam logic [2:0] STATE_READ     = 3'd1;
  localparam logic [2:0] STATE_FETCH    = 3'd2;
  localparam logic [2:0] STATE_MULTIPLY = 3'd3;
  localparam logic [2:0] STATE_DRAIN    = 3'd4;
  localparam logic [2:0] STATE_SWAP     = 3'd5;

  localparam logic [3:0] TAPER_BASE     = 4'd2;
  localparam logic [1:0] FETCH_LAST     = 2'd2;
  localparam logic [3:0] STEP_LAST      = 4'd11;
  localparam logic [1:0] OPERAND_LAST   = 2'd3;

  // Read select bits, one per SRAM on the shared read bus
  localparam int SELECT_STEER_0 = 0;
  localparam int SELECT_STEER_1 = 1;
  localparam int SELECT_SUM     = 2;

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic [2:0]  state;

  logic        direction_known;
  logic [5:0]  current_direction;
  logic [3:0]  element;
  logic [1:0]  operand;
  logic [1:0]  fetch_count;
  logic [3:0]  step;

  logic [31:0] steer_value;
  logic [31:0] taper_value [3];

  logic        hold_valid;
  logic [1:0]  hold_beam;
  logic [3:0]  hold_element;
  logic [31:0] hold_weight;
  logic [15:0] weight_re;

  logic [2:0]  weight_enable;
  logic        weight_write;
  logic [7:0]  weight_address;
  logic [1:0]  steer_enable;
  logic        steer_write;
  logic [8:0]  steer_address;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic control_enable;
  logic control_clk;

  assign control_enable = config_write | config_end | direction_valid | (state != STATE_IDLE) | ~rst_n;

  bf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_enable),
    .gated_clk   (control_clk)
  );

  // ==========================================================================
  // Generation triggers
  // ==========================================================================
  logic generating;
  logic affecting_write;
  logic packet_trigger;
  logic result_overrun;
  logic trigger;

  // A value written into a running generation's inputs restarts it, so the
  // swapped pages never hold a value written after the generation started,
  // even when the packet is dropped later.
  assign generating      = (state == STATE_READ) | (state == STATE_FETCH)
                         | (state == STATE_MULTIPLY) | (state == STATE_DRAIN);
  assign affecting_write = config_write
                         & (config_steer ? (config_direction == current_direction) : (config_beam != 2'd3));
  assign packet_trigger  = config_end
                         & (~config_end_steer | (config_end_direction == current_direction));
  assign trigger         = direction_valid
                         | (direction_known & (packet_trigger | (generating & (affecting_write | result_overrun))));

  // ==========================================================================
  // Port arbitration
  // ==========================================================================
  logic read_issue;
  logic hold_issue;

  // Configuration writes first, then weight writes, then taper and steering
  // reads. A configuration write of any kind holds back the weight write,
  // because both use the one write data bus.
  assign hold_issue = hold_valid & ~config_write;
  assign read_issue = (state == STATE_READ) & ~config_write & ~hold_valid & ~trigger;

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic pipeline_empty;
  logic drain_done;
  logic [6:0] stage_valid;

  assign pipeline_empty = (stage_valid == 7'd0);
  assign drain_done     = (state == STATE_DRAIN) & pipeline_empty & ~hold_valid & ~trigger;

  // The swap request is held while the finished pages wait in SWAP, and a
  // trigger there withdraws it and restarts at once. The beamformer can still
  // take the swap in the two cycles after the trigger. It then puts in the
  // finished pages, and the first new weight, 19 cycles after the trigger at
  // the earliest, goes to the page that is inactive by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= STATE_IDLE;
      steer_swap_request <= 1'b0;
    end else begin
      steer_swap_request <= drain_done | ((state == STATE_SWAP) & ~steer_swap_done & ~trigger);
      case (state)
        STATE_IDLE: begin
          if (trigger) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (read_issue && operand == OPERAND_LAST) begin
            state <= STATE_FETCH;
          end
        end
        STATE_FETCH: begin
          if (trigger) begin
            state <= STATE_READ;
          end else if (fetch_count == FETCH_LAST) begin
            state <= STATE_MULTIPLY;
          end
        end
        STATE_MULTIPLY: begin
          if (trigger) begin
            state <= STATE_READ;
          end else if (step == STEP_LAST) begin
            state <= (element == 4'd15) ? STATE_DRAIN : STATE_READ;
          end
        end
        STATE_DRAIN: begin
          if (trigger) begin
            state <= STATE_READ;
          end else if (drain_done) begin
            state <= STATE_SWAP;
          end
        end
        STATE_SWAP: begin
          if (trigger) begin
            state <= STATE_READ;
          end else if (steer_swap_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign generation_busy = (state != STATE_IDLE);

  // ==========================================================================
  // Direction and counters
  // ==========================================================================
  logic restart;

  // Every trigger begins at element 0, in whichever state it comes
  assign restart = trigger;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      direction_known   <= 1'b0;
      current_direction <= 6'd0;
    end else if (direction_valid) begin
      direction_known   <= 1'b1;
      current_direction <= direction;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      element     <= 4'd0;
      operand     <= 2'd0;
      fetch_count <= 2'd0;
      step        <= 4'd0;
    end else begin
      if (restart) begin
        element <= 4'd0;
      end else if (state == STATE_MULTIPLY && step == STEP_LAST) begin
        element <= element + 4'd1;
      end

      if (restart) begin
        operand <= 2'd0;
      end else if (read_issue) begin
        operand <= operand + 2'd1;
      end

      if (read_issue) begin
        fetch_count <= 2'd0;
      end else if (state == STATE_FETCH) begin
        fetch_count <= fetch_count + 2'd1;
      end

      if (state == STATE_MULTIPLY) begin
        step <= step + 4'd1;
      end else begin
        step <= 4'd0;
      end
    end
  end

  // ==========================================================================
  // Operand reads
  // ==========================================================================

  // The four operands of an element are read one SRAM at a time, steering
  // first and then the sum, azimuth and elevation tapers. A read issued in
  // cycle t is in its wrapper register in cycle t+3. The select leaves here
  // in cycle t+2 and is registered at the wrapper, which then gates its word
  // onto the shared read bus.
  logic [4:0]  select_issue;
  logic [4:0]  select_first;
  logic [3:0]  capture_issue;
  logic [3:0]  capture_first;
  logic [3:0]  capture_second;
  logic [3:0]  capture_now;
  logic [31:0] read_bus;

  assign select_issue  = (operand == 2'd0) ? 5'(1 << (current_direction[5] ? SELECT_STEER_1 : SELECT_STEER_0))
                                           : 5'(1 << (SELECT_SUM + int'(operand) - 1));
  assign capture_issue = 4'(1 << operand);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_first   <= 5'd0;
      read_select    <= 5'd0;
      capture_first  <= 4'd0;
      capture_second <= 4'd0;
      capture_now    <= 4'd0;
    end else begin
      select_first   <= read_issue ? select_issue : 5'd0;
      read_select    <= select_first;
      capture_first  <= read_issue ? capture_issue : 4'd0;
      capture_second <= capture_first;
      capture_now    <= capture_second;
    end
  end

  assign read_bus = read_bus_west | read_bus_east;

  always_ff @(posedge control_clk) begin
    if (capture_now[0]) begin
      steer_value <= read_bus;
    end
    if (capture_now[1]) begin
      taper_value[0] <= read_bus;
    end
    if (capture_now[2]) begin
      taper_value[1] <= read_bus;
    end
    if (capture_now[3]) begin
      taper_value[2] <= read_bus;
    end
  end

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // {carry, sum} of two 17-bit words and a carry in. The carry enters through
  // an extra low bit to keep a two-operand adder, which maps to a prefix tree
  // where a three-operand sum would map to a ripple of full adders.
  function automatic logic [17:0] add_carry(input logic [17:0] x,
                                            input logic [17:0] y,
                                            input logic        carry_in);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    total = {1'b0, x, 1'b1} + {1'b0, y, carry_in};
    return total[18:1];
  endfunction

  // 3:2 carry-save compressor, returns {carry, sum}
  function automatic logic [63:0] compress(input logic [31:0] x,
                                           input logic [31:0] y,
                                           input logic [31:0] z);
    logic [31:0] sum_bits;
    logic [31:0] carry_bits;
    sum_bits   = x ^ y ^ z;
    carry_bits = {(x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]), 1'b0};
    return {carry_bits, sum_bits};
  endfunction

  // Radix-4 Booth digit of three multiplier bits, returns {negative, two,
  // one}. The digit 0 from bits 111 comes out as a negative zero, which the
  // row and its carry-in bit still add up to zero.
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits == 3'b100) | (bits == 3'b011);
    return {bits[2], two, one};
  endfunction

  // Partial product row of the multiplicand and a digit, 18 bits with the
  // sign bit inverted. A negative digit inverts the row, and its +1 is added
  // as a separate bit.
  function automatic logic [17:0] product_row(input logic [15:0] value,
                                              input logic [2:0]  digit);
    logic [17:0] value_wide;
    logic [17:0] magnitude;
    logic [17:0] signed_row;
    value_wide = {{2{value[15]}}, value};
    magnitude  = ({18{digit[0]}} & value_wide) | ({18{digit[1]}} & {value_wide[16:0], 1'b0});
    signed_row = magnitude ^ {18{digit[2]}};
    return {~signed_row[17], signed_row[16:0]};
  endfunction

  // ==========================================================================
  // Multiplier issue
  // ==========================================================================
  // Steps 4b to 4b+3 form beam b: sI*tI, sQ*tQ, sI*tQ, sQ*tI
  logic [1:0]         issue_beam;
  logic [1:0]         issue_part;
  logic [31:0]        issue_taper;
  logic signed [15:0] multiplicand;
  logic signed [15:0] multiplier;

  assign issue_beam   = step[3:2];
  assign issue_part   = step[1:0];
  assign issue_taper  = (issue_beam == 2'd0) ? taper_value[0]
                      : (issue_beam == 2'd1) ? taper_value[1]
                      : taper_value[2];

  logic [15:0]     m0_a;
  logic [7:0][2:0] m0_digit;
  logic [3:0]      m0_step;
  logic [3:0]      m0_element;
  logic [16:0]     multiplier_extended;
  logic [7:0][2:0] multiplier_digit;

  assign multiplicand        = signed'((issue_part == 2'd0 || issue_part == 2'd2) ? steer_value[31:16] : steer_value[15:0]);
  assign multiplier          = signed'((issue_part == 2'd0 || issue_part == 2'd3) ? issue_taper[31:16] : issue_taper[15:0]);
  assign multiplier_extended = {multiplier, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_encode
    assign multiplier_digit[digit] = booth_digit(multiplier_extended[2*digit +: 3]);
  end

  always_ff @(posedge control_clk) begin
    m0_a       <= multiplicand;
    m0_digit   <= multiplier_digit;
    m0_step    <= step;
    m0_element <= element;
  end

  // ==========================================================================
  // Multiplier pipeline
  // ==========================================================================

  // The 16x16 product is formed from eight Booth rows, the carry-in bits of
  // the negative rows and the sign correction. Stage 1 compresses them to
  // four rows and stage 2 to a sum and a carry row. The carry-propagate add
  // is split at bit 17: the low part in stage 3 and the high part, with the
  // registered carry, in stage 4.
  localparam logic [31:0] SIGN_CORRECTION = 32'(-(64'd21845 << 17));

  logic [31:0]      row [8];
  logic [31:0]      row_correction;
  logic [63:0]      level1_a;
  logic [63:0]      level1_b;
  logic [63:0]      level1_c;
  logic [63:0]      level2_a;
  logic [63:0]      level2_b;
  logic [31:0]      m1_row [4];
  logic [3:0]       m1_step;
  logic [3:0]       m1_element;
  logic [63:0]      level3;
  logic [63:0]      level4;
  logic [31:0]      m2_sum;
  logic [31:0]      m2_carry;
  logic [3:0]       m2_step;
  logic [3:0]       m2_element;
  logic [17:0]      m3_low;
  logic [14:0]      m3_sum_high;
  logic [14:0]      m3_carry_high;
  logic [3:0]       m3_step;
  logic [3:0]       m3_element;
  logic [16:0]      m4_product_low;
  logic [14:0]      m4_product_high;
  logic [3:0]       m4_step;
  logic [3:0]       m4_element;

  // The carry-in bit of row k sits in the free low bits of row k+1. That of
  // the top row is added with the correction.
  for (genvar row_number = 0; row_number < 8; row_number++) begin : g_row
    if (row_number == 0) begin : g_first
      assign row[row_number] = 32'(product_row(m0_a, m0_digit[row_number]));
    end else begin : g_next
      assign row[row_number] = 32'({product_row(m0_a, m0_digit[row_number]), 1'b0, m0_digit[row_number-1][2]}) << (2 * row_number - 2);
    end
  end

  assign row_correction = SIGN_CORRECTION | {17'd0, m0_digit[7][2], 14'd0};

  assign level1_a = compress(row[0], row[1], row[2]);
  assign level1_b = compress(row[3], row[4], row[5]);
  assign level1_c = compress(row[6], row[7], row_correction);
  assign level2_a = compress(level1_a[31:0], level1_a[63:32], level1_b[31:0]);
  assign level2_b = compress(level1_b[63:32], level1_c[31:0], level1_c[63:32]);
  assign level3   = compress(m1_row[0], m1_row[1], m1_row[2]);
  assign level4   = compress(level3[31:0], level3[63:32], m1_row[3]);

  always_ff @(posedge control_clk) begin
    m1_row[0]  <= level2_a[31:0];
    m1_row[1]  <= level2_a[63:32];
    m1_row[2]  <= level2_b[31:0];
    m1_row[3]  <= level2_b[63:32];
    m1_step    <= m0_step;
    m1_element <= m0_element;

    m2_sum     <= level4[31:0];
    m2_carry   <= level4[63:32];
    m2_step    <= m1_step;
    m2_element <= m1_element;

    m3_low        <= {1'b0, m2_sum[16:0]} + {1'b0, m2_carry[16:0]};
    m3_sum_high   <= m2_sum[31:17];
    m3_carry_high <= m2_carry[31:17];
    m3_step       <= m2_step;
    m3_element    <= m2_element;

    m4_product_low  <= m3_low[16:0];
    m4_product_high <= 15'(add_carry({3'd0, m3_sum_high}, {3'd0, m3_carry_high}, m3_low[17]));
    m4_step         <= m3_step;
    m4_element      <= m3_element;
  end

  // ==========================================================================
  // Accumulate, round and saturate
  // ==========================================================================
  logic               m4_first;
  logic               m4_negate;
  logic [16:0]        base_low;
  logic [15:0]        base_high;
  logic [17:0]        m5_low;
  logic [14:0]        m5_product_high;
  logic               m5_first;
  logic               m5_negate;
  logic [3:0]         m5_step;
  logic [3:0]         m5_element;
  logic [15:0]        term_high;
  logic [1:0]         m6_low;
  logic [15:0]        m6_high;
  logic [3:0]         m6_step;
  logic [3:0]         m6_element;
  logic signed [17:0] sum_shifted;
  logic [15:0]        rounded;

  // re = sI*tI - sQ*tQ, im = sI*tQ + sQ*tI, each started at 2^14 for rounding.
  // The 33-bit sum is split at bit 17 like the product: the low part is
  // accumulated in stage 5 and the high part, with the registered carry, in
  // stage 6. A negated product is added inverted with a carry in of 1.
  assign m4_first  = ~m4_step[0];
  assign m4_negate = (m4_step[1:0] == 2'd1);
  assign base_low  = m4_first ? 17'd16384 : m5_low[16:0];
  assign base_high = m5_first ? 16'd0 : m6_high;
  assign term_high = {m5_product_high[14], m5_product_high} ^ {16{m5_negate}};

  always_ff @(posedge control_clk) begin
    m5_low          <= add_carry({1'b0, base_low}, {1'b0, m4_product_low ^ {17{m4_negate}}}, m4_negate);
    m5_product_high <= m4_product_high;
    m5_first        <= m4_first;
    m5_negate       <= m4_negate;
    m5_step         <= m4_step;
    m5_element      <= m4_element;

    m6_low          <= m5_low[16:15];
    m6_high         <= 16'(add_carry({2'd0, base_high}, {2'd0, term_high}, m5_low[17]));
    m6_step         <= m5_step;
    m6_element      <= m5_element;
  end

  assign sum_shifted = {m6_high, m6_low};
  assign rounded     = (sum_shifted > 18'sd32767)  ? 16'h7fff
                     : (sum_shifted < -18'sd32768) ? 16'h8000
                     : sum_shifted[15:0];

  // ==========================================================================
  // Weight hold
  // ==========================================================================
  logic result_re;
  logic result_im;

  assign result_re      = stage_valid[6] & (m6_step[1:0] == 2'd1);
  assign result_im      = stage_valid[6] & (m6_step[1:0] == 2'd3);
  assign result_overrun = result_im & hold_valid & ~hold_issue;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 7'd0;
      hold_valid  <= 1'b0;
    end else if (restart) begin
      stage_valid <= 7'd0;
      hold_valid  <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:0], state == STATE_MULTIPLY};
      if (result_im) begin
        hold_valid <= 1'b1;
      end else if (hold_issue) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (result_re) begin
      weight_re <= rounded;
    end
    if (result_im) begin
      hold_weight  <= {weight_re, rounded};
      hold_beam    <= m6_step[3:2];
      hold_element <= m6_element;
    end
  end

  // ==========================================================================
  // SRAM requests
  // ==========================================================================
  logic       config_taper;
  logic [2:0] taper_read;
  logic [1:0] steer_read;

  assign config_taper = config_write & ~config_steer & (config_beam != 2'd3);
  assign steer_read   = (read_issue && operand == 2'd0) ? {current_direction[5], ~current_direction[5]} : 2'b00;
  assign taper_read   = read_issue ? {operand == 2'd3, operand == 2'd2, operand == 2'd1} : 3'b000;

  // enables and write strobes, synchronous reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_enable <= 3'b000;
      weight_write  <= 1'b0;
      steer_enable  <= 2'b00;
      steer_write   <= 1'b0;
    end else begin
      if (config_taper) begin
        weight_enable <= 3'(1 << config_beam);
        weight_write  <= 1'b1;
      end else if (hold_issue) begin
        weight_enable <= 3'(1 << hold_beam);
        weight_write  <= 1'b1;
      end else begin
        weight_enable <= taper_read;
        weight_write  <= 1'b0;
      end

      if (config_write && config_steer) begin
        steer_enable <= {config_direction[5], ~config_direction[5]};
        steer_write  <= 1'b1;
      end else begin
        steer_enable <= steer_read;
        steer_write  <= 1'b0;
      end
    end
  end

  // addresses and the shared write data
  always_ff @(posedge control_clk) begin
    if (config_taper) begin
      weight_address <= {TAPER_BASE, config_element};
    end else if (hold_issue) begin
      weight_address <= {3'd0, ~steer_page, hold_element};
    end else if (read_issue) begin
      weight_address <= {TAPER_BASE, element};
    end

    if (config_write && config_steer) begin
      steer_address <= {config_direction[4:0], config_element};
    end else if (read_issue) begin
      steer_address <= {current_direction[4:0], element};
    end

    if (config_write) begin
      write_data <= config_data;
    end else if (hold_issue) begin
      write_data <= hold_weight;
    end
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================
  assign weight_sum_p0_enable  = weight_enable[0];
  assign weight_sum_p0_write   = weight_write;
  assign weight_sum_p0_mask    = 4'hf;
  assign weight_sum_p0_address = weight_address;

  assign weight_az_p0_enable   = weight_enable[1];
  assign weight_az_p0_write    = weight_write;
  assign weight_az_p0_mask     = 4'hf;
  assign weight_az_p0_address  = weight_address;

  assign weight_el_p0_enable   = weight_enable[2];
  assign weight_el_p0_write    = weight_write;
  assign weight_el_p0_mask     = 4'hf;
  assign weight_el_p0_address  = weight_address;

  assign steer_0_p0_enable     = steer_enable[0];
  assign steer_0_p0_write      = steer_write;
  assign steer_0_p0_mask       = 4'hf;
  assign steer_0_p0_address    = steer_address;

  assign steer_1_p0_enable     = steer_enable[1];
  assign steer_1_p0_write      = steer_write;
  assign steer_1_p0_mask       = 4'hf;
  assign steer_1_p0_address    = steer_address;

`ifndef SYNTHESIS
  // ==========================================================================
  // Shared bus checks
  // ==========================================================================

  // A second write in the cycle of another would put one word into two
  // SRAMs, and a second read select would OR two words on the read bus.
  logic [4:0] bus_writers;

  assign bus_writers = {weight_enable & {3{weight_write}}, steer_enable & {2{steer_write}}};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((bus_writers & (bus_writers - 5'd1)) == 5'd0)
        else $error("weight controller: writes %b share the write data bus", bus_writers);
      assert ((read_select & (read_select - 5'd1)) == 5'd0)
        else $error("weight controller: selects %b share the read bus", read_select);
    end
  end
`endif

endmodule
