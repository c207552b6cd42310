// ============================================================================
// bf_solver.sv : Cholesky solver for the MMSE weights
// ============================================================================

// The synchronized reset clears the control flops asynchronously and the
// SRAM request flops synchronously, as the SRAM write rule requires.
/* verilator lint_off SYNCASYNCNET */
module bf_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        window_closed,
  input  logic        closed_half,
  input  logic        closed_has_symbol,
  input  logic [15:0] loading,

  output logic        solver_read_enable,
  output logic [8:0]  solver_read_address,
  input  logic [31:0] cov_re_data,
  input  logic [31:0] cov_im_data,

  output logic        chol_re_p0_enable,
  output logic        chol_re_p0_write,
  output logic [3:0]  chol_re_p0_mask,
  output logic [7:0]  chol_re_p0_address,
  output logic [31:0] chol_re_p0_write_data,
  input  logic [31:0] chol_re_p0_read_data,

  output logic        chol_im_p0_enable,
  output logic        chol_im_p0_write,
  output logic [3:0]  chol_im_p0_mask,
  output logic [7:0]  chol_im_p0_address,
  output logic [31:0] chol_im_p0_write_data,
  input  logic [31:0] chol_im_p0_read_data,

  output logic        weight_mmse_p0_enable,
  output logic        weight_mmse_p0_write,
  output logic [3:0]  weight_mmse_p0_mask,
  output logic [7:0]  weight_mmse_p0_address,
  output logic [31:0] weight_mmse_p0_write_data,

  input  logic        mmse_page,
  input  logic        mmse_swap_done,
  output logic        mmse_swap_request,
  output logic        solver_fault,
  output logic        solver_busy
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0] VECTOR_BASE = 8'd136;
  localparam logic [7:0] LAST_ENTRY  = 8'd151;

  // Covariance read latency from the request flop to copy_re: the covariance
  // engine registers the request once more before the SRAM.
  localparam int COPY_LAST = 4;

  localparam logic [23:0] OPERAND_MAX = 24'h7FFFFF;
  localparam logic [23:0] OPERAND_MIN = 24'h800001;

  localparam logic [4:0] IDLE           = 5'd0;
  localparam logic [4:0] COPY           = 5'd1;
  localparam logic [4:0] COPY_DRAIN     = 5'd2;
  localparam logic [4:0] SETUP_MATRIX   = 5'd3;
  localparam logic [4:0] SETUP_VECTOR   = 5'd4;
  localparam logic [4:0] JOB_START      = 5'd5;
  localparam logic [4:0] ISSUE_ROOT     = 5'd6;
  localparam logic [4:0] ISSUE_INIT     = 5'd7;
  localparam logic [4:0] ISSUE_A        = 5'd8;
  localparam logic [4:0] ISSUE_B        = 5'd9;
  localparam logic [4:0] WAIT_ACC       = 5'd10;
  localparam logic [4:0] PIVOT_EXPONENT = 5'd11;
  localparam logic [4:0] PIVOT_MANTISSA = 5'd12;
  localparam logic [4:0] RSQRT          = 5'd13;
  localparam logic [4:0] ROOT_WRITE     = 5'd14;
  localparam logic [4:0] WAIT_RESULT    = 5'd15;
  localparam logic [4:0] NEXT           = 5'd16;
  localparam logic [4:0] OUTPUT_WAIT    = 5'd17;
  localparam logic [4:0] OUTPUT_SETUP   = 5'd18;
  localparam logic [4:0] SWAP           = 5'd19;
  localparam logic [4:0] WAIT_SWAP      = 5'd20;
  localparam logic [4:0] FAULT          = 5'd21;
  localparam logic [4:0] RSQRT_START    = 5'd22;

  localparam logic [1:0] FACTOR = 2'd0;
  localparam logic [1:0] BACK   = 2'd1;
  localparam logic [1:0] OUTPUT = 2'd2;

  localparam logic [1:0] TAG_ROOT = 2'd0;
  localparam logic [1:0] TAG_INIT = 2'd1;
  localparam logic [1:0] TAG_A    = 2'd2;
  localparam logic [1:0] TAG_B    = 2'd3;

  function automatic logic [5:0] bit_length(input logic [49:0] value);
    bit_length = 6'd0;
    for (int n = 0; n < 50; n++) begin
      if (value[n]) begin
        bit_length = 6'(n + 1);
      end
    end
  endfunction

  function automatic logic signed [23:0] saturate(input logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      saturate = OPERAND_MAX;
    end else if (value < -26'sd8388607) begin
      saturate = OPERAND_MIN;
    end else begin
      saturate = value[23:0];
    end
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic active;
  logic gate_enable;
  logic gated_clk;
  logic finish;

  assign gate_enable = window_closed | active;

  bf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (finish) begin
      active <= 1'b0;
    end else if (window_closed) begin
      active <= 1'b1;
    end
  end

  assign solver_busy = active;

  // ==========================================================================
  // Control state
  // ==========================================================================

  logic [4:0] state;
  logic [1:0] phase;
  logic [3:0] column;
  logic [4:0] row;
  logic [3:0] term;
  logic [3:0] term_count;
  logic [7:0] column_base;
  logic [7:0] copy_index;
  logic [7:0] next_diagonal;
  logic [4:0] diagonal_step;
  logic       half;
  logic [15:0] loading_held;

  logic [7:0] root_address;
  logic [7:0] init_address;
  logic [5:0] init_shift;
  logic [7:0] pointer_a;
  logic [7:0] pointer_b;
  logic       unit_step_a;
  logic       unit_step_b;
  logic       conjugate;

  logic [5:0] matrix_shift;
  logic [5:0] vector_shift;
  logic [5:0] back_shift;
  logic [5:0] loading_half;

  logic [30:0] diagonal_or;
  logic [31:0] vector_or;
  logic [22:0] largest_or;
  logic [4:0]  output_shift;

  logic [22:0] root_mu;
  logic [4:0]  root_exponent;
  logic [4:0]  pivot_exponent;
  logic [23:0] pivot_mantissa;
  logic        rsqrt_start;
  logic        rsqrt_done;
  logic [22:0] rsqrt_root;

  // ==========================================================================
  // Pipeline tokens
  // ==========================================================================

  logic        issue_valid;
  logic [1:0]  issue_tag;
  logic        issue_last;
  logic [7:0]  issue_address;
  logic [2:0]  tag_valid;
  logic [1:0]  tag_kind [3];
  logic [2:0]  tag_last;
  logic        pass_two;
  logic        pass_two_last;

  logic        copy_request;
  logic [COPY_LAST:0] copy_valid;
  logic [COPY_LAST:0] copy_diagonal;
  logic [COPY_LAST:0] copy_vector;
  logic [7:0]         copy_address [COPY_LAST+1];
  logic        copy_stats_diagonal;
  logic        copy_stats_vector;

  logic        acc_done;
  logic        norm_start;
  logic        norm_valid_1;
  logic        norm_valid_2;
  logic        norm_valid_3;
  logic        round_valid;
  logic        result_write;
  logic        result_back;
  logic        root_write;
  logic        output_write;

  // ==========================================================================
  // Datapath registers
  // ==========================================================================

  logic signed [31:0] copy_re;
  logic signed [31:0] copy_im;
  logic [31:0]        copy_abs_re;
  logic [31:0]        copy_abs_im;

  logic signed [23:0] hold_a_re;
  logic signed [23:0] hold_a_im;
  logic signed [23:0] hold_b_re;
  logic signed [23:0] hold_b_im;

  logic signed [23:0] operand_x [2];
  logic signed [23:0] operand_y [2];
  logic               operand_valid;
  logic               operand_im;
  logic               operand_last;
  logic               operand_subtract;
  logic               operand_scale;

  logic signed [29:0] partial [2][4];
  logic signed [35:0] pair_low [2];
  logic signed [35:0] pair_high [2];
  logic signed [47:0] product [2];
  logic [2:0]         multiply_valid;
  logic [2:0]         multiply_im;
  logic [2:0]         multiply_last;
  logic [2:0]         multiply_subtract;
  logic [2:0]         multiply_scale;

  logic signed [48:0] term_value;
  logic               term_valid;
  logic               term_im;
  logic               term_last;

  logic signed [49:0] acc_re;
  logic signed [49:0] acc_im;
  logic signed [49:0] acc_sum;

  logic [4:0]         norm_shift;
  logic signed [50:0] norm_re_1;
  logic signed [50:0] norm_im_1;
  logic signed [25:0] norm_re_2;
  logic signed [25:0] norm_im_2;
  logic               over_re_2;
  logic               over_im_2;
  logic signed [23:0] normalized_re;
  logic signed [23:0] normalized_im;

  logic signed [25:0] round_re;
  logic signed [25:0] round_im;
  logic [22:0]        result_abs_re;
  logic [22:0]        result_abs_im;

  // ==========================================================================
  // Request flops on the free-running clock
  // ==========================================================================

  // Enables and writes leave synchronously reset flops so that a reset
  // cannot cut an SRAM write short.
  logic chol_request;
  logic chol_write_request;
  logic mmse_request;
  logic chol_enable_q;
  logic chol_write_q;
  logic mmse_enable_q;
  logic cov_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chol_enable_q <= 1'b0;
      chol_write_q  <= 1'b0;
      mmse_enable_q <= 1'b0;
      cov_enable_q  <= 1'b0;
    end else begin
      chol_enable_q <= chol_request;
      chol_write_q  <= chol_write_request;
      mmse_enable_q <= mmse_request;
      cov_enable_q  <= copy_request;
    end
  end

  assign solver_read_enable = cov_enable_q;
  assign chol_re_p0_enable     = chol_enable_q;
  assign chol_im_p0_enable     = chol_enable_q;
  assign chol_re_p0_write      = chol_write_q;
  assign chol_im_p0_write      = chol_write_q;
  assign weight_mmse_p0_enable = mmse_enable_q;
  assign weight_mmse_p0_write  = mmse_enable_q;
  assign chol_re_p0_mask       = 4'hF;
  assign chol_im_p0_mask       = 4'hF;
  assign weight_mmse_p0_mask   = 4'hF;

  assign chol_request       = issue_valid | chol_write_request;
  assign chol_write_request = copy_valid[COPY_LAST] | root_write | result_write;
  assign mmse_request       = output_write;

  // ==========================================================================
  // Address and write data
  // ==========================================================================

  logic [7:0]  chol_address_q;
  logic [31:0] chol_re_data_q;
  logic [31:0] chol_im_data_q;
  logic [7:0]  mmse_address_q;
  logic [31:0] mmse_data_q;
  logic [8:0]  cov_address_q;

  always_ff @(posedge gated_clk) begin
    cov_address_q <= {half, copy_index};
    if (copy_valid[COPY_LAST]) begin
      chol_address_q <= copy_address[COPY_LAST];
      chol_re_data_q <= copy_re + (copy_diagonal[COPY_LAST] ? {4'd0, loading_held, 12'd0} : 32'd0);
      chol_im_data_q <= -copy_im;
    end else if (root_write) begin
      chol_address_q <= column_base;
      chol_re_data_q <= {3'd0, root_exponent, 1'b0, root_mu};
      chol_im_data_q <= 32'd0;
    end else if (result_write) begin
      chol_address_q <= init_address;
      chol_re_data_q <= 32'(saturate(round_re));
      chol_im_data_q <= 32'(saturate(round_im));
    end else begin
      chol_address_q <= issue_address;
    end
    if (output_write) begin
      mmse_address_q <= {3'd0, !mmse_page, row[3:0]};
      mmse_data_q    <= {normalized_re[15:0], normalized_im[15:0]};
    end
  end


  assign solver_read_address    = cov_address_q;
  assign chol_re_p0_address        = chol_address_q;
  assign chol_im_p0_address        = chol_address_q;
  assign chol_re_p0_write_data     = chol_re_data_q;
  assign chol_im_p0_write_data     = chol_im_data_q;
  assign weight_mmse_p0_address    = mmse_address_q;
  assign weight_mmse_p0_write_data = mmse_data_q;

  // ==========================================================================
  // Read issue
  // ==========================================================================

  always_comb begin
    issue_valid   = 1'b0;
    issue_tag     = TAG_INIT;
    issue_last    = 1'b0;
    issue_address = init_address;
    case (state)
      ISSUE_ROOT: begin
        issue_valid   = 1'b1;
        issue_tag     = TAG_ROOT;
        issue_address = root_address;
      end
      ISSUE_INIT: begin
        issue_valid   = 1'b1;
        issue_tag     = TAG_INIT;
        issue_last    = (term_count == 4'd0);
        issue_address = init_address;
      end
      ISSUE_A: begin
        issue_valid   = 1'b1;
        issue_tag     = TAG_A;
        issue_address = pointer_a;
      end
      ISSUE_B: begin
        issue_valid   = 1'b1;
        issue_tag     = TAG_B;
        issue_last    = (term == term_count - 4'd1);
        issue_address = pointer_b;
      end
      default: begin
      end
    endcase
  end

  assign copy_request = (state == COPY);

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  logic [7:0] step;

  assign step          = {4'd0, 4'd15 - term};
  assign finish        = (state == FAULT) || (state == WAIT_SWAP && mmse_swap_done);
  assign rsqrt_start   = (state == RSQRT_START);
  assign root_write    = (state == ROOT_WRITE);
  assign norm_start    = (state == WAIT_ACC) && acc_done && !(phase == FACTOR && row == {1'b0, column});

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      phase             <= FACTOR;
      column            <= 4'd0;
      row               <= 5'd0;
      term              <= 4'd0;
      column_base       <= 8'd0;
      copy_index        <= 8'd0;
      half              <= 1'b0;
      loading_held      <= 16'd0;
      solver_fault      <= 1'b0;
      mmse_swap_request <= 1'b0;
    end else begin
      mmse_swap_request <= 1'b0;
      case (state)

        // start of a window
        IDLE: begin
          if (window_closed) begin
            half         <= closed_half;
            loading_held <= loading;
            copy_index   <= 8'd0;
            state        <= closed_has_symbol ? COPY : FAULT;
          end
        end

        // copy of the closed half
        COPY: begin
          copy_index <= copy_index + 8'd1;
          if (copy_index == LAST_ENTRY) begin
            state <= COPY_DRAIN;
          end
        end

        COPY_DRAIN: begin
          if (copy_valid == '0 && !copy_stats_diagonal && !copy_stats_vector) begin
            state <= SETUP_MATRIX;
          end
        end

        SETUP_MATRIX: begin
          state <= (vector_or == 32'd0) ? FAULT : SETUP_VECTOR;
        end

        SETUP_VECTOR: begin
          phase       <= FACTOR;
          column      <= 4'd0;
          row         <= 5'd0;
          column_base <= 8'd0;
          state       <= JOB_START;
        end

        // one inner product and scale
        JOB_START: begin
          term <= 4'd0;
          state <= (phase == BACK) ? ISSUE_ROOT : ISSUE_INIT;
        end

        ISSUE_ROOT: begin
          state <= ISSUE_INIT;
        end

        ISSUE_INIT: begin
          state <= (term_count == 4'd0) ? WAIT_ACC : ISSUE_A;
        end

        ISSUE_A: begin
          state <= ISSUE_B;
        end

        ISSUE_B: begin
          term <= term + 4'd1;
          state <= (term == term_count - 4'd1) ? WAIT_ACC : ISSUE_A;
        end

        WAIT_ACC: begin
          if (acc_done) begin
            state <= (phase == FACTOR && row == {1'b0, column}) ? PIVOT_EXPONENT : WAIT_RESULT;
          end
        end

        // pivot and its reciprocal root
        PIVOT_EXPONENT: begin
          state <= (acc_re[49] || acc_re == 50'd0) ? FAULT : PIVOT_MANTISSA;
        end

        PIVOT_MANTISSA: begin
          state <= RSQRT_START;
        end

        RSQRT_START: begin
          state <= RSQRT;
        end

        RSQRT: begin
          if (rsqrt_done) begin
            state <= ROOT_WRITE;
          end
        end

        ROOT_WRITE: begin
          state <= NEXT;
        end

        WAIT_RESULT: begin
          if (result_write || output_write) begin
            state <= NEXT;
          end
        end

        // loop control
        NEXT: begin
          state <= JOB_START;
          case (phase)
            FACTOR: begin
              if (row == 5'd16) begin
                if (column == 4'd15) begin
                  phase <= BACK;
                  row   <= 5'd15;
                end else begin
                  column      <= column + 4'd1;
                  row         <= {1'b0, column + 4'd1};
                  column_base <= column_base + 8'd16 - {4'd0, column};
                end
              end else begin
                row <= row + 5'd1;
              end
            end
            BACK: begin
              if (row == 5'd0) begin
                state <= OUTPUT_WAIT;
              end else begin
                row         <= row - 5'd1;
                column_base <= column_base - (8'd17 - {3'd0, row});
              end
            end
            default: begin
              if (row == 5'd15) begin
                state <= SWAP;
              end else begin
                row <= row + 5'd1;
              end
            end
          endcase
        end

        OUTPUT_WAIT: begin
          state <= OUTPUT_SETUP;
        end

        OUTPUT_SETUP: begin
          phase <= OUTPUT;
          row   <= 5'd0;
          state <= (largest_or == 23'd0) ? FAULT : JOB_START;
        end

        // page hand-over
        SWAP: begin
          mmse_swap_request <= 1'b1;
          solver_fault      <= 1'b0;
          state             <= WAIT_SWAP;
        end

        WAIT_SWAP: begin
          if (mmse_swap_done) begin
            state <= IDLE;
          end
        end

        FAULT: begin
          solver_fault <= 1'b1;
          state        <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Job parameters
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (state == JOB_START) begin
      root_address <= column_base;
      case (phase)
        FACTOR: begin
          term_count  <= column;
          pointer_b   <= {4'd0, column};
          unit_step_b <= 1'b0;
          conjugate   <= 1'b1;
          if (row == 5'd16) begin
            init_address <= VECTOR_BASE + {4'd0, column};
            init_shift   <= vector_shift;
            pointer_a    <= VECTOR_BASE;
            unit_step_a  <= 1'b1;
          end else begin
            init_address <= column_base + {3'd0, row} - {4'd0, column};
            init_shift   <= matrix_shift;
            pointer_a    <= {3'd0, row};
            unit_step_a  <= 1'b0;
          end
        end
        BACK: begin
          term_count   <= 4'd15 - row[3:0];
          init_address <= VECTOR_BASE + {3'd0, row};
          init_shift   <= back_shift;
          pointer_a    <= column_base + 8'd1;
          pointer_b    <= VECTOR_BASE + 8'd1 + {3'd0, row};
          unit_step_a  <= 1'b1;
          unit_step_b  <= 1'b1;
          conjugate    <= 1'b0;
        end
        default: begin
          term_count   <= 4'd0;
          init_address <= VECTOR_BASE + {3'd0, row};
          init_shift   <= 6'd13;
        end
      endcase
    end else if (state == ISSUE_B) begin
      pointer_a <= pointer_a + (unit_step_a ? 8'd1 : step);
      pointer_b <= pointer_b + (unit_step_b ? 8'd1 : step);
    end
  end

  // ==========================================================================
  // Copy statistics and block shifts
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      next_diagonal <= 8'd0;
      diagonal_step <= 5'd16;
      diagonal_or   <= 31'd0;
      vector_or     <= 32'd0;
    end else begin
      if (copy_request && copy_index == next_diagonal) begin
        next_diagonal <= next_diagonal + {3'd0, diagonal_step};
        diagonal_step <= diagonal_step - 5'd1;
      end
      if (copy_stats_diagonal && !chol_re_data_q[31]) begin
        diagonal_or <= diagonal_or | chol_re_data_q[30:0];
      end
      if (copy_stats_vector) begin
        vector_or <= vector_or | copy_abs_re | copy_abs_im;
      end
    end

    if (state == SETUP_MATRIX) begin
      matrix_shift <= 6'd46 - bit_length({19'd0, diagonal_or});
      loading_half <= 6'((7'd57 - {1'b0, bit_length({19'd0, diagonal_or})}
                    + {1'b0, (loading_held == 16'd0) ? 6'd1 : bit_length({34'd0, loading_held})}) >> 1);
    end
    if (state == SETUP_VECTOR) begin
      back_shift   <= loading_half;
      vector_shift <= (7'd20 + {1'b0, loading_half} > {1'b0, bit_length({18'd0, vector_or})})
                    ? 6'(7'd20 + {1'b0, loading_half} - {1'b0, bit_length({18'd0, vector_or})})
                    : 6'd0;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid          <= '0;
      copy_diagonal       <= '0;
      copy_vector         <= '0;
      copy_stats_diagonal <= 1'b0;
      copy_stats_vector   <= 1'b0;
    end else begin
      copy_valid          <= {copy_valid[COPY_LAST-1:0], copy_request};
      copy_diagonal       <= {copy_diagonal[COPY_LAST-1:0], copy_request && copy_index == next_diagonal && diagonal_step != 5'd0};
      copy_vector         <= {copy_vector[COPY_LAST-1:0], copy_request && copy_index >= VECTOR_BASE};
      copy_stats_diagonal <= copy_valid[COPY_LAST] && copy_diagonal[COPY_LAST];
      copy_stats_vector   <= copy_valid[COPY_LAST] && copy_vector[COPY_LAST];
    end
  end

  always_ff @(posedge gated_clk) begin
    copy_address[0] <= copy_index;
    for (int stage = 1; stage <= COPY_LAST; stage++) begin
      copy_address[stage] <= copy_address[stage-1];
    end
    copy_re         <= cov_re_data;
    copy_im         <= cov_im_data;
  end

  // ==========================================================================
  // Read tags
  // ==========================================================================

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid     <= 3'd0;
      tag_last      <= 3'd0;
      pass_two      <= 1'b0;
      pass_two_last <= 1'b0;
    end else begin
      tag_valid     <= {tag_valid[1:0], issue_valid};
      tag_last      <= {tag_last[1:0], issue_last};
      pass_two      <= tag_valid[2] && tag_kind[2] == TAG_B;
      pass_two_last <= tag_last[2];
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_kind[0] <= issue_tag;
    tag_kind[1] <= tag_kind[0];
    tag_kind[2] <= tag_kind[1];
  end

  // ==========================================================================
  // Read data and operands
  // ==========================================================================

  logic signed [23:0] read_re;
  logic signed [23:0] read_im;
  logic signed [49:0] init_re;
  logic signed [49:0] init_im;

  assign read_re = chol_re_p0_read_data[23:0];
  assign read_im = chol_im_p0_read_data[23:0];
  assign init_re = 50'(signed'(chol_re_p0_read_data)) <<< init_shift;
  assign init_im = 50'(signed'(chol_im_p0_read_data)) <<< init_shift;

  always_ff @(posedge gated_clk) begin
    if (tag_valid[2] && tag_kind[2] == TAG_ROOT) begin
      root_mu       <= chol_re_p0_read_data[22:0];
      root_exponent <= chol_re_p0_read_data[28:24];
    end else if (rsqrt_done) begin
      root_mu       <= rsqrt_root;
      root_exponent <= pivot_exponent;
    end
    if (tag_valid[2] && tag_kind[2] == TAG_A) begin
      hold_a_re <= read_re;
      hold_a_im <= read_im;
    end
    if (tag_valid[2] && tag_kind[2] == TAG_B) begin
      hold_b_re <= read_re;
      hold_b_im <= read_im;
    end
  end

  // operand pairs: pass one forms the real part, pass two the imaginary part
  always_ff @(posedge gated_clk) begin
    if (tag_valid[2] && tag_kind[2] == TAG_B) begin
      operand_x[0] <= hold_a_re;
      operand_y[0] <= read_re;
      operand_x[1] <= hold_a_im;
      operand_y[1] <= read_im;
    end else if (pass_two) begin
      operand_x[0] <= hold_a_im;
      operand_y[0] <= hold_b_re;
      operand_x[1] <= hold_a_re;
      operand_y[1] <= hold_b_im;
    end else begin
      operand_x[0] <= normalized_re;
      operand_y[0] <= {1'b0, root_mu};
      operand_x[1] <= normalized_im;
      operand_y[1] <= {1'b0, root_mu};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid    <= 1'b0;
      operand_im       <= 1'b0;
      operand_last     <= 1'b0;
      operand_subtract <= 1'b0;
      operand_scale    <= 1'b0;
    end else begin
      operand_valid    <= (tag_valid[2] && tag_kind[2] == TAG_B) || pass_two || (norm_valid_3 && phase != OUTPUT);
      operand_im       <= pass_two;
      operand_last     <= pass_two && pass_two_last;
      operand_subtract <= !(pass_two ^ conjugate);
      operand_scale    <= norm_valid_3 && phase != OUTPUT;
    end
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  // Each 24 x 24 product is split into four 24 x 6 slices and summed over
  // two further stages to meet the clock period. A scale product carries its
  // rounding constant from the first sum.
  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 2; m++) begin
      partial[m][0] <= 30'(operand_x[m] * $signed({1'b0, operand_y[m][5:0]}));
      partial[m][1] <= 30'(operand_x[m] * $signed({1'b0, operand_y[m][11:6]}));
      partial[m][2] <= 30'(operand_x[m] * $signed({1'b0, operand_y[m][17:12]}));
      partial[m][3] <= 30'(operand_x[m] * $signed(operand_y[m][23:18]));
      pair_low[m]   <= 36'(partial[m][0]) + (36'(partial[m][1]) <<< 6) + (multiply_scale[0] ? 36'sd2097152 : 36'sd0);
      pair_high[m]  <= 36'(partial[m][2]) + (36'(partial[m][3]) <<< 6);
      product[m]    <= 48'(pair_low[m]) + (48'(pair_high[m]) <<< 12);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid    <= 3'd0;
      multiply_im       <= 3'd0;
      multiply_last     <= 3'd0;
      multiply_subtract <= 3'd0;
      multiply_scale    <= 3'd0;
    end else begin
      multiply_valid    <= {multiply_valid[1:0], operand_valid};
      multiply_im       <= {multiply_im[1:0], operand_im};
      multiply_last     <= {multiply_last[1:0], operand_last};
      multiply_subtract <= {multiply_subtract[1:0], operand_subtract};
      multiply_scale    <= {multiply_scale[1:0], operand_scale};
    end
  end

  // ==========================================================================
  // Accumulation
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    if (multiply_subtract[2]) begin
      term_value <= 49'(product[0]) - 49'(product[1]);
    end else begin
      term_value <= 49'(product[0]) + 49'(product[1]);
    end
    round_re <= product[0][47:22];
    round_im <= product[1][47:22];

    if (tag_valid[2] && tag_kind[2] == TAG_INIT) begin
      acc_re <= init_re;
      acc_im <= init_im;
    end else if (term_valid && term_im) begin
      acc_im <= acc_sum;
    end else if (term_valid) begin
      acc_re <= acc_sum;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid  <= 1'b0;
      term_im     <= 1'b0;
      term_last   <= 1'b0;
      round_valid <= 1'b0;
      acc_done    <= 1'b0;
    end else begin
      term_valid  <= multiply_valid[2] && !multiply_scale[2];
      term_im     <= multiply_im[2];
      term_last   <= multiply_last[2];
      round_valid <= multiply_valid[2] && multiply_scale[2];
      acc_done    <= (tag_valid[2] && tag_kind[2] == TAG_INIT && tag_last[2]) || (term_valid && term_last);
    end
  end

  // ==========================================================================
  // Normalization and results
  // ==========================================================================

  assign acc_sum    = (term_im ? acc_im : acc_re) - 50'(term_value);
  assign norm_shift = (phase == OUTPUT) ? output_shift : 5'd23 - root_exponent;

  always_ff @(posedge gated_clk) begin
    norm_re_1 <= $signed({acc_re, 1'b0}) >>> norm_shift;
    norm_im_1 <= $signed({acc_im, 1'b0}) >>> norm_shift;

    norm_re_2 <= 26'((27'($signed(norm_re_1[25:0])) + 27'sd1) >>> 1);
    norm_im_2 <= 26'((27'($signed(norm_im_1[25:0])) + 27'sd1) >>> 1);
    over_re_2 <= (norm_re_1[50:25] != {26{norm_re_1[50]}});
    over_im_2 <= (norm_im_1[50:25] != {26{norm_im_1[50]}});

    normalized_re <= over_re_2 ? (norm_re_1[50] ? OPERAND_MIN : OPERAND_MAX) : saturate(norm_re_2);
    normalized_im <= over_im_2 ? (norm_im_1[50] ? OPERAND_MIN : OPERAND_MAX) : saturate(norm_im_2);

    if (state == PIVOT_EXPONENT) begin
      pivot_exponent <= 5'((6'd46 - bit_length({4'd0, acc_re[45:0]})) >> 1);
    end
    if (state == PIVOT_MANTISSA) begin
      pivot_mantissa <= 24'(({4'd0, acc_re[45:0]} << {pivot_exponent, 1'b0}) >> 22);
    end

    if (state == SETUP_VECTOR) begin
      largest_or <= 23'd0;
    end else if (result_back) begin
      largest_or <= largest_or | result_abs_re | result_abs_im;
    end
    if (state == OUTPUT_SETUP) begin
      output_shift <= 5'(bit_length({27'd0, largest_or}) - 6'd1);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid_1     <= 1'b0;
      norm_valid_2     <= 1'b0;
      norm_valid_3     <= 1'b0;
      result_back      <= 1'b0;
    end else begin
      norm_valid_1     <= norm_start;
      norm_valid_2     <= norm_valid_1;
      norm_valid_3     <= norm_valid_2;
      result_back      <= result_write && phase == BACK;
    end
  end

  assign result_write  = round_valid;
  assign result_abs_re = chol_re_data_q[23] ? 23'(-chol_re_data_q[23:0]) : chol_re_data_q[22:0];
  assign result_abs_im = chol_im_data_q[23] ? 23'(-chol_im_data_q[23:0]) : chol_im_data_q[22:0];
  assign copy_abs_re   = chol_re_data_q[31] ? -chol_re_data_q : chol_re_data_q;
  assign copy_abs_im   = chol_im_data_q[31] ? -chol_im_data_q : chol_im_data_q;
  assign output_write = norm_valid_3 && phase == OUTPUT;

  // ==========================================================================
  // Reciprocal square root
  // ==========================================================================

  bf_rsqrt u_rsqrt (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .start    (rsqrt_start),
    .mantissa (pivot_mantissa),
    .done     (rsqrt_done),
    .root     (rsqrt_root)
  );

endmodule
/* verilator lint_on SYNCASYNCNET */
