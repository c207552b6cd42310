// ============================================================================
// bf_covariance.sv : Covariance and cross-correlation accumulation engine
// ============================================================================

module bf_covariance (
  input  logic         clk,
  // The reset is also used synchronously for the SRAM enables
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         scan_enable,

  input  logic         slot_done,
  input  logic [9:0]   slot_number,
  input  logic         slot_window_half,
  input  logic         slot_good_sample,
  input  logic         slot_symbol_take,
  input  logic [1:0]   slot_symbol,
  input  logic [319:0] snapshot,
  input  logic [15:0]  loading,

  input  logic         solver_read_enable,
  input  logic [8:0]   solver_read_address,

  input  logic [31:0]  cov_re_p1_read_data,
  input  logic [31:0]  cov_im_p1_read_data,

  output logic         cov_re_p0_enable,
  output logic         cov_re_p0_write,
  output logic [3:0]   cov_re_p0_mask,
  output logic [8:0]   cov_re_p0_address,
  output logic [31:0]  cov_re_p0_write_data,
  output logic         cov_re_p1_enable,
  output logic [8:0]   cov_re_p1_address,

  output logic         cov_im_p0_enable,
  output logic         cov_im_p0_write,
  output logic [3:0]   cov_im_p0_mask,
  output logic [8:0]   cov_im_p0_address,
  output logic [31:0]  cov_im_p0_write_data,
  output logic         cov_im_p1_enable,
  output logic [8:0]   cov_im_p1_address,

  output logic         window_closed,
  output logic         closed_half,
  output logic         closed_has_symbol,
  output logic [15:0]  closed_loading
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [9:0] LAST_CAPTURE_SLOT = 10'd1010;
  localparam logic [9:0] LAST_CROSS_SLOT   = 10'd1020;
  localparam logic [9:0] LAST_SLOT         = 10'd1023;
  localparam logic [7:0] CROSS_BASE        = 8'd136;
  localparam logic [7:0] OWNERSHIP_CYCLES  = 8'd160;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // control state on the free-running clock
  logic        request_valid;
  logic        request_half;
  logic        request_init;
  logic        request_cov;
  logic        run_active;
  logic        flush_request;
  logic        flush_request_half;
  logic        flush_request_init;
  logic        flush_request_urgent;
  logic        flush_active;
  logic        stage_active;
  logic        contrib_valid;
  logic        op_valid;
  logic        partial_valid;
  logic        product_valid;
  logic        close_pending;
  logic        close_half;
  logic        solver_owns;
  logic [7:0]  ownership_count;
  logic        has_symbol;
  logic [1:0]  symbol_flag;
  logic        write_enable;
  logic        read_enable;

  // state on the gated clock
  logic         run_half;
  logic         run_init;
  logic         run_cov;
  logic [3:0]   row;
  logic [3:0]   column;
  logic [7:0]   entry;
  logic         flush_half;
  logic         flush_init;
  logic         flush_urgent;
  logic [3:0]   flush_index;
  logic [3:0]   stage_index;
  logic [3:0]   contrib_index;
  logic [319:0] capture_snapshot;
  logic [319:0] symbol_snapshot;
  logic [1:0]   symbol_bits;
  logic signed [11:0] contrib_re;
  logic signed [11:0] contrib_im;
  logic signed [15:0] pending_re [16];
  logic signed [15:0] pending_im [16];

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic engine_enable;
  logic engine_clk;

  assign engine_enable = slot_done
                       | request_valid
                       | run_active
                       | flush_request
                       | flush_active
                       | stage_active
                       | contrib_valid
                       | op_valid
                       | partial_valid
                       | product_valid
                       | solver_owns
                       | ~rst_n;

  bf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_enable),
    .gated_clk   (engine_clk)
  );

  // ==========================================================================
  // Slot decode
  // ==========================================================================
  logic [4:0] digit_sum;
  logic       tenth_slot;
  logic       interval_slot;
  logic       first_slot;
  logic       boundary_slot;
  logic       capture_slot;
  logic       close_slot;
  logic       symbol_load;

  // Sixteen is one modulo five, so the sum of the hex digits of slot/2
  // keeps its remainder modulo five and no divider is needed.
  assign digit_sum  = {1'b0, slot_number[4:1]} + {1'b0, slot_number[8:5]} + {4'd0, slot_number[9]};
  assign tenth_slot = ~slot_number[0]
                    & ((digit_sum == 5'd0)  | (digit_sum == 5'd5)  | (digit_sum == 5'd10)
                     | (digit_sum == 5'd15) | (digit_sum == 5'd20) | (digit_sum == 5'd25)
                     | (digit_sum == 5'd30));

  assign interval_slot = slot_done & tenth_slot & (slot_number <= LAST_CROSS_SLOT);
  assign first_slot    = slot_done & (slot_number == 10'd0);
  assign boundary_slot = slot_done & (slot_number == LAST_CROSS_SLOT);
  assign capture_slot  = interval_slot & (slot_number <= LAST_CAPTURE_SLOT);
  assign close_slot    = slot_done & (slot_number == LAST_SLOT);
  assign symbol_load   = slot_done & slot_symbol_take & slot_good_sample;

  // ==========================================================================
  // Job start
  // ==========================================================================
  logic ownership_held;
  logic request_blocked;
  logic flush_blocked;
  logic run_start;
  logic flush_start;
  logic flush_replace;
  logic queued_capture;
  logic capture_load;
  logic covariance_event;

  // Jobs that read wait while the solver copies the closed half, and while
  // a close is pending for the other half, so that the solver never meets
  // an engine read on port 1.
  assign ownership_held  = solver_owns & (ownership_count < OWNERSHIP_CYCLES);
  assign request_blocked = ~request_init
                         & (ownership_held | (close_pending & (request_half != close_half)));
  assign flush_blocked   = ~flush_request_init
                         & (ownership_held | (close_pending & (flush_request_half != close_half)));

  assign run_start   = request_valid & ~run_active & ~request_blocked;
  assign flush_start = flush_request & (~flush_active | flush_replace) & ~flush_blocked;

  // The flush after slot 1020 replaces a flush of the same half that still
  // waits for the running job and has read nothing. Otherwise that flush
  // would run after the job and take symbols of slots 1021 to 1023, which
  // belong to the next window.
  assign flush_replace = flush_active
                       & ~flush_urgent
                       & (flush_index == 4'd0)
                       & run_active
                       & flush_request_urgent
                       & ~flush_request_init
                       & (flush_request_half == flush_half);

  // The capture register belongs to the running job or to the waiting one.
  // A capture that finds it taken is lost, which needs the nine slots since
  // the previous capture to last fewer than 122 cycles.
  assign queued_capture   = request_valid & request_cov & (run_start | ~first_slot);
  assign capture_load     = capture_slot & slot_good_sample & ~(run_active & run_cov) & ~queued_capture;
  assign covariance_event = first_slot | capture_load;

  // ==========================================================================
  // Issue
  // ==========================================================================
  logic flush_go;
  logic flush_stall;
  logic issue_flush;
  logic issue_cov;
  logic issue_read;
  logic issue_valid;
  logic run_last;
  logic flush_last;
  logic stage_last;

  // A flush waits for the running covariance job, so that the capture
  // register is free as early as possible, except the flush after slot 1020,
  // which must take its sums before the next window's symbols arrive. Once
  // started, a flush runs to its end in step with the symbol terms.
  assign flush_go    = flush_active & (flush_urgent | (flush_index != 4'd0) | ~run_active);

  // A flush never reads an entry in the cycle its symbol term is added.
  assign flush_stall = contrib_valid & (contrib_index == flush_index);
  assign issue_flush = flush_go & ~flush_stall;
  assign issue_cov   = run_active & ~flush_go;
  assign issue_read  = (issue_flush & ~flush_init) | (issue_cov & ~run_init);
  assign issue_valid = issue_flush | issue_cov;
  assign run_last    = issue_cov & (row == 4'd15);
  assign flush_last  = issue_flush & (flush_index == 4'd15);
  assign stage_last  = stage_active & (stage_index == 4'd15);

  // ==========================================================================
  // Close
  // ==========================================================================
  logic old_half_busy;
  logic close_fire;
  logic reading_start;

  assign old_half_busy = (request_valid & (request_half == close_half))
                       | (run_active & (run_half == close_half))
                       | (flush_request & (flush_request_half == close_half))
                       | (flush_active & (flush_half == close_half));

  logic pipeline_busy;
  logic [8:0] op_address;
  logic [8:0] partial_address;
  logic [8:0] product_address;

  assign pipeline_busy = (op_valid & (op_address[8] == close_half))
                       | (partial_valid & (partial_address[8] == close_half))
                       | (product_valid & (product_address[8] == close_half));

  assign close_fire    = close_pending & ~old_half_busy & ~pipeline_busy;
  assign reading_start = (run_start & ~request_init) | (flush_start & ~flush_request_init);

  // ==========================================================================
  // Control registers
  // ==========================================================================

  // covariance job request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_half  <= 1'b0;
      request_init  <= 1'b0;
      request_cov   <= 1'b0;
    end else if (covariance_event) begin
      request_valid <= 1'b1;
      if (!request_valid || run_start || first_slot) begin
        request_half <= slot_window_half;
        request_init <= first_slot;
        request_cov  <= capture_load;
      end else begin
        request_cov  <= 1'b1;
      end
    end else if (run_start) begin
      request_valid <= 1'b0;
    end
  end

  // cross-correlation flush request
  // A flush with no symbol term waiting would add zero and is skipped. The
  // first interval of a window always flushes and replaces a request still
  // waiting for the old half, so the new half is written without a read.
  logic flush_event;

  assign flush_event = interval_slot
                     & (first_slot | has_symbol | symbol_load | stage_active | contrib_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_request        <= 1'b0;
      flush_request_half   <= 1'b0;
      flush_request_init   <= 1'b0;
      flush_request_urgent <= 1'b0;
    end else if (flush_event) begin
      flush_request <= 1'b1;
      if (!flush_request || flush_start || first_slot) begin
        flush_request_half   <= slot_window_half;
        flush_request_init   <= first_slot;
        flush_request_urgent <= boundary_slot;
      end else if (boundary_slot) begin
        flush_request_urgent <= 1'b1;
      end
    end else if (flush_start) begin
      flush_request <= 1'b0;
    end
  end

  // job activity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active    <= 1'b0;
      flush_active  <= 1'b0;
      stage_active  <= 1'b0;
      contrib_valid <= 1'b0;
    end else begin
      if (run_start) begin
        run_active <= 1'b1;
      end else if (run_last) begin
        run_active <= 1'b0;
      end

      if (flush_start) begin
        flush_active <= 1'b1;
      end else if (flush_last) begin
        flush_active <= 1'b0;
      end

      if (symbol_load) begin
        stage_active <= 1'b1;
      end else if (stage_last) begin
        stage_active <= 1'b0;
      end

      contrib_valid <= stage_active;
    end
  end

  // pipeline valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid      <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      op_valid      <= issue_valid;
      partial_valid <= op_valid;
      product_valid <= partial_valid;
    end
  end

  // symbol flags
  // A symbol counts from the cycle its element 0 term is added. The flush
  // read of entry 0 takes exactly the symbols added before it, because the
  // stall keeps the two apart.
  logic flush_first;
  logic symbol_first;

  assign flush_first  = issue_flush & (flush_index == 4'd0);
  assign symbol_first = contrib_valid & (contrib_index == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_symbol  <= 1'b0;
      symbol_flag <= 2'b00;
    end else begin
      if (symbol_first) begin
        has_symbol <= 1'b1;
      end else if (flush_first) begin
        has_symbol <= 1'b0;
      end

      if (flush_first) begin
        symbol_flag[flush_half] <= (symbol_flag[flush_half] & ~flush_init) | has_symbol;
      end
    end
  end

  // window close and solver ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending     <= 1'b0;
      close_half        <= 1'b0;
      window_closed     <= 1'b0;
      closed_half       <= 1'b0;
      closed_has_symbol <= 1'b0;
      solver_owns       <= 1'b0;
      ownership_count   <= 8'd0;
    end else begin
      if (close_slot) begin
        close_pending <= 1'b1;
        close_half    <= slot_window_half;
      end else if (close_fire) begin
        close_pending <= 1'b0;
      end

      window_closed <= close_fire;
      if (close_fire) begin
        closed_half       <= close_half;
        closed_has_symbol <= symbol_flag[close_half];
      end

      if (close_fire) begin
        solver_owns     <= 1'b1;
        ownership_count <= 8'd0;
      end else if (reading_start) begin
        solver_owns     <= 1'b0;
      end else if (solver_owns && ownership_count != OWNERSHIP_CYCLES) begin
        ownership_count <= ownership_count + 8'd1;
      end
    end
  end

  // Loading of the closing window
  // The loading is taken when slot 1023 is done, because the close can wait
  // for the old half's jobs and a mode packet of the next window must not
  // reach this solution.
  always_ff @(posedge engine_clk) begin
    if (close_slot) begin
      closed_loading <= loading;
    end
  end

  // ==========================================================================
  // Job counters
  // ==========================================================================
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_half <= 1'b0;
      run_init <= 1'b0;
      run_cov  <= 1'b0;
      row      <= 4'd0;
      column   <= 4'd0;
      entry    <= 8'd0;
    end else if (run_start) begin
      run_half <= request_half;
      run_init <= request_init;
      run_cov  <= request_cov;
      row      <= 4'd0;
      column   <= 4'd0;
      entry    <= 8'd0;
    end else if (issue_cov) begin
      entry <= entry + 8'd1;
      if (column == 4'd15) begin
        row    <= row + 4'd1;
        column <= row + 4'd1;
      end else begin
        column <= column + 4'd1;
      end
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_half   <= 1'b0;
      flush_init   <= 1'b0;
      flush_urgent <= 1'b0;
      flush_index  <= 4'd0;
    end else if (flush_start) begin
      flush_half   <= flush_request_half;
      flush_init   <= flush_request_init;
      flush_urgent <= flush_request_urgent;
      flush_index  <= 4'd0;
    end else if (issue_flush) begin
      flush_index <= flush_index + 4'd1;
    end
  end

  // ==========================================================================
  // Capture registers
  // ==========================================================================
  always_ff @(posedge engine_clk) begin
    if (capture_load) begin
      capture_snapshot <= snapshot;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (symbol_load) begin
      symbol_snapshot <= snapshot;
      symbol_bits     <= slot_symbol;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_index <= 4'd0;
    end else if (symbol_load) begin
      stage_index <= 4'd0;
    end else if (stage_active) begin
      stage_index <= stage_index + 4'd1;
    end
  end

  // ==========================================================================
  // Symbol terms
  // ==========================================================================
  logic [19:0]        symbol_element;
  logic signed [11:0] symbol_i;
  logic signed [11:0] symbol_q;
  logic signed [11:0] term_re;
  logic signed [11:0] term_im;

  // x * conj(s) with s = (+-1) + j(+-1): bit 0 negates the real part of s,
  // bit 1 the imaginary part
  assign symbol_element = symbol_snapshot[20*stage_index +: 20];
  assign symbol_i       = 12'(signed'(symbol_element[19:10]));
  assign symbol_q       = 12'(signed'(symbol_element[9:0]));
  assign term_re        = (symbol_bits[0] ? -symbol_i : symbol_i) + (symbol_bits[1] ? -symbol_q : symbol_q);
  assign term_im        = (symbol_bits[0] ? -symbol_q : symbol_q) + (symbol_bits[1] ? symbol_i : -symbol_i);

  always_ff @(posedge engine_clk) begin
    contrib_re    <= term_re;
    contrib_im    <= term_im;
    contrib_index <= stage_index;
  end

  // ==========================================================================
  // Pending cross-correlation sums
  // ==========================================================================
  logic signed [15:0] pending_sum_re;
  logic signed [15:0] pending_sum_im;

  assign pending_sum_re = pending_re[contrib_index] + 16'(contrib_re);
  assign pending_sum_im = pending_im[contrib_index] + 16'(contrib_im);

  // A flush takes the sum and clears the entry. A term added in the same
  // cycle stays for the next flush.
  for (genvar element = 0; element < 16; element++) begin : g_pending
    logic flush_hit;
    logic add_hit;

    assign flush_hit = issue_flush & (flush_index == 4'(element));
    assign add_hit   = contrib_valid & (contrib_index == 4'(element));

    always_ff @(posedge engine_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_re[element] <= 16'sd0;
        pending_im[element] <= 16'sd0;
      end else if (flush_hit && add_hit) begin
        pending_re[element] <= 16'(contrib_re);
        pending_im[element] <= 16'(contrib_im);
      end else if (flush_hit) begin
        pending_re[element] <= 16'sd0;
        pending_im[element] <= 16'sd0;
      end else if (add_hit) begin
        pending_re[element] <= pending_sum_re;
        pending_im[element] <= pending_sum_im;
      end
    end
  end

  // ==========================================================================
  // Operand stage
  // ==========================================================================
  logic [19:0]  element_row;
  logic [19:0]  element_column;
  logic [8:0]   issue_address;
  logic [19:0]  op_a;
  logic [19:0]  op_b;
  logic [31:0]  op_value;
  logic         op_flush;
  logic         op_init;

  assign element_row    = capture_snapshot[20*row +: 20];
  assign element_column = capture_snapshot[20*column +: 20];
  assign issue_address  = issue_flush ? {flush_half, CROSS_BASE + {4'd0, flush_index}}
                                      : {run_half, entry};

  always_ff @(posedge engine_clk) begin
    op_a       <= run_cov ? element_row : 20'd0;
    op_b       <= element_column;
    op_value   <= {pending_re[flush_index], pending_im[flush_index]};
    op_flush   <= issue_flush;
    op_init    <= issue_flush ? flush_init : run_init;
    op_address <= issue_address;
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================
  logic signed [9:0]  a_i;
  logic signed [9:0]  a_q;
  logic signed [9:0]  b_i;
  logic signed [9:0]  b_q;
  logic signed [14:0] b_i_low;
  logic signed [14:0] b_q_low;
  logic signed [14:0] b_i_high;
  logic signed [14:0] b_q_high;

  // Each 10x10 product is split at bit 5 of the second operand, so a stage
  // holds a 10x5 product only.
  assign a_i      = signed'(op_a[19:10]);
  assign a_q      = signed'(op_a[9:0]);
  assign b_i      = signed'(op_b[19:10]);
  assign b_q      = signed'(op_b[9:0]);
  assign b_i_low  = 15'(signed'({1'b0, b_i[4:0]}));
  assign b_q_low  = 15'(signed'({1'b0, b_q[4:0]}));
  assign b_i_high = 15'(signed'(b_i[9:5]));
  assign b_q_high = 15'(signed'(b_q[9:5]));

  logic signed [14:0] partial_ii_low;
  logic signed [14:0] partial_ii_high;
  logic signed [14:0] partial_qq_low;
  logic signed [14:0] partial_qq_high;
  logic signed [14:0] partial_qi_low;
  logic signed [14:0] partial_qi_high;
  logic signed [14:0] partial_iq_low;
  logic signed [14:0] partial_iq_high;
  logic [31:0]        partial_value;
  logic               partial_flush;
  logic               partial_init;

  always_ff @(posedge engine_clk) begin
    partial_ii_low  <= 15'(a_i) * b_i_low;
    partial_ii_high <= 15'(a_i) * b_i_high;
    partial_qq_low  <= 15'(a_q) * b_q_low;
    partial_qq_high <= 15'(a_q) * b_q_high;
    partial_qi_low  <= 15'(a_q) * b_i_low;
    partial_qi_high <= 15'(a_q) * b_i_high;
    partial_iq_low  <= 15'(a_i) * b_q_low;
    partial_iq_high <= 15'(a_i) * b_q_high;
    partial_value   <= op_value;
    partial_flush   <= op_flush;
    partial_init    <= op_init;
    partial_address <= op_address;
  end

  // ==========================================================================
  // Complex product
  // ==========================================================================
  logic signed [20:0] sum_re;
  logic signed [20:0] sum_im;
  logic signed [20:0] product_re;
  logic signed [20:0] product_im;
  logic               product_init;

  // x_i * conj(x_j): re = ai*bi + aq*bq, im = aq*bi - ai*bq
  always_comb begin
    sum_re = ((21'(partial_ii_high) + 21'(partial_qq_high)) <<< 5)
           + 21'(partial_ii_low) + 21'(partial_qq_low);
    sum_im = ((21'(partial_qi_high) - 21'(partial_iq_high)) <<< 5)
           + 21'(partial_qi_low) - 21'(partial_iq_low);
  end

  always_ff @(posedge engine_clk) begin
    if (partial_flush) begin
      product_re <= 21'(signed'(partial_value[31:16]));
      product_im <= 21'(signed'(partial_value[15:0]));
    end else begin
      product_re <= sum_re;
      product_im <= sum_im;
    end
    product_init    <= partial_init;
    product_address <= partial_address;
  end

  // ==========================================================================
  // Accumulate and write
  // ==========================================================================
  logic [31:0] old_re;
  logic [31:0] old_im;
  logic [8:0]  write_address;
  logic [31:0] write_re;
  logic [31:0] write_im;

  // The word read three cycles earlier is in the wrapper register now. The
  // first job of a window issues no read, so the old value is forced to zero.
  assign old_re = product_init ? 32'd0 : cov_re_p1_read_data;
  assign old_im = product_init ? 32'd0 : cov_im_p1_read_data;

  always_ff @(posedge engine_clk) begin
    write_address <= product_address;
    write_re      <= old_re + 32'(product_re);
    write_im      <= old_im + 32'(product_im);
  end

  // SRAM enables, synchronous reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_enable  <= 1'b0;
    end else begin
      write_enable <= product_valid;
      read_enable  <= solver_owns ? solver_read_enable : issue_read;
    end
  end

  // Port 1 address, solver or engine
  logic [8:0] read_address;

  always_ff @(posedge engine_clk) begin
    read_address <= solver_owns ? solver_read_address : issue_address;
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================
  assign cov_re_p0_enable     = write_enable;
  assign cov_re_p0_write      = write_enable;
  assign cov_re_p0_mask       = 4'hf;
  assign cov_re_p0_address    = write_address;
  assign cov_re_p0_write_data = write_re;
  assign cov_re_p1_enable     = read_enable;
  assign cov_re_p1_address    = read_address;

  assign cov_im_p0_enable     = write_enable;
  assign cov_im_p0_write      = write_enable;
  assign cov_im_p0_mask       = 4'hf;
  assign cov_im_p0_address    = write_address;
  assign cov_im_p0_write_data = write_im;
  assign cov_im_p1_enable     = read_enable;
  assign cov_im_p1_address    = read_address;

endmodule
