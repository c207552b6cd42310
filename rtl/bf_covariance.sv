// ============================================================================
// bf_covariance.sv : Covariance and cross-correlation accumulation engine
// ============================================================================

module bf_covariance #(
  parameter int COMPLEX_MACS = 2
) (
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
  output logic         solver_read_slot,

  input  logic [31:0]  cov_re_read_data,
  input  logic [31:0]  cov_im_read_data,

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
  localparam bit         TWO_PORTS         = (COMPLEX_MACS == 4);

  // The solver copies 152 entries, one each cycle on port 1 with two ports,
  // and one every second cycle on port 0 alone. The count covers its last
  // request and the two registers in front of the SRAM.
  localparam logic [8:0] OWNERSHIP_CYCLES  = TWO_PORTS ? 9'd160 : 9'd312;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // control state on the free-running clock
  logic        request_valid;
  logic        request_half;
  logic        request_init;
  logic        request_cov;
  logic        request_wait;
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
  logic [8:0]  ownership_count;
  logic        has_symbol;
  logic [1:0]  symbol_flag;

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
  logic [15:0]  stage_select;
  logic [3:0]   contrib_index;
  logic [319:0] capture_snapshot;
  logic [319:0] symbol_snapshot;
  logic [1:0]   symbol_bits;
  logic signed [11:0] contrib_re;
  logic signed [11:0] contrib_im;
  logic signed [15:0] pending_re [16];
  logic signed [15:0] pending_im [16];
  logic [15:0]        pending_valid;

  // ==========================================================================
  // Prefix adders
  // ==========================================================================

  // The adders of the symbol terms, the pending sums, the product and the
  // write data are Kogge-Stone trees whose levels are kept as nets of their
  // own, so that the mapper cannot fold them back into a ripple of majority
  // cells, which takes about 0.9 ns a bit at the slow corner. No operand bit
  // may be a constant, or a kept net would become one. The carry in is
  // folded into the generate of bit 0, and no carry out is formed.
  localparam int TERM_RE_ADDER    = 0;
  localparam int TERM_IM_ADDER    = 1;
  localparam int PENDING_RE_ADDER = 2;
  localparam int PENDING_IM_ADDER = 3;
  localparam int PRODUCT_RE_ADDER = 4;
  localparam int PRODUCT_IM_ADDER = 5;
  localparam int WRITE_RE_ADDER   = 6;
  localparam int WRITE_IM_ADDER   = 7;
  localparam int ADDERS           = 8;
  localparam int ADDER_MAX        = 33;

  function automatic int adder_width(input int adder);
    case (adder)
      TERM_RE_ADDER, TERM_IM_ADDER:       return 12;
      PENDING_RE_ADDER, PENDING_IM_ADDER: return 16;
      PRODUCT_RE_ADDER, PRODUCT_IM_ADDER: return 18;
      default:                            return 32;
    endcase
  endfunction

  logic [ADDER_MAX-2:0] adder_a [ADDERS];
  logic [ADDER_MAX-2:0] adder_b [ADDERS];
  logic                 adder_carry_in [ADDERS];
  // verilator lint_off UNUSEDSIGNAL
  logic [ADDER_MAX-1:0] adder_sum [ADDERS];
  // verilator lint_on UNUSEDSIGNAL

  for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
    localparam int WIDTH  = adder_width(adder);
    localparam int PREFIX = WIDTH - 1;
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

  // A first job without a capture of slot 0 waits until slot 10 is done and
  // takes its capture, or writes zeros if there is none. Started at once, it
  // would run for a whole job after the closing window's last one, and the
  // job of slot 10 behind it and the copy would still hold the capture
  // register when slot 20 ends.
  assign run_start   = request_valid & ~run_active & ~request_blocked & ~request_wait;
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
  // the previous capture to last fewer than 122 cycles with two ports, or
  // fewer than 243 with one.
  assign queued_capture   = request_valid & request_cov & (run_start | ~first_slot);
  assign capture_load     = capture_slot & slot_good_sample & ~(run_active & run_cov) & ~queued_capture;
  assign covariance_event = first_slot | capture_load;

  // ==========================================================================
  // Issue
  // ==========================================================================
  logic flush_go;
  logic flush_stall;
  logic flush_abort;
  logic flush_drain;
  logic issue_slot;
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
  assign issue_flush = flush_go & ~flush_stall & ~flush_drain & issue_slot;
  assign issue_cov   = run_active & ~flush_go & issue_slot;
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
      request_wait  <= 1'b0;
    end else if (covariance_event) begin
      request_valid <= 1'b1;
      if (!request_valid || run_start || first_slot) begin
        request_half <= slot_window_half;
        request_init <= first_slot;
        request_cov  <= capture_load;
      end else begin
        request_cov  <= 1'b1;
      end
      request_wait <= first_slot & ~capture_load;
    end else if (run_start) begin
      request_valid <= 1'b0;
    end else if (interval_slot) begin
      request_wait  <= 1'b0;
    end
  end

  // cross-correlation flush request
  // A flush with no symbol term waiting would add zero and is skipped. The
  // first interval of a window always flushes and replaces a request still
  // waiting for the old half, so the new half is written without a read.
  // A request still waiting, or a flush still held behind the running job,
  // when slot 1020 ends becomes the urgent flush, although the running flush
  // may have taken its terms already. Otherwise it could run after slot 1023
  // and take terms of slot 0 into the old half.
  logic flush_event;

  assign flush_event = interval_slot
                     & (first_slot | has_symbol | symbol_load | stage_active | contrib_valid
                      | (boundary_slot & (flush_request | flush_active)));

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
      end else if (flush_last || flush_abort) begin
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
      ownership_count   <= 9'd0;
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
        ownership_count <= 9'd0;
      end else if (reading_start) begin
        solver_owns     <= 1'b0;
      end else if (solver_owns && ownership_count != OWNERSHIP_CYCLES) begin
        ownership_count <= ownership_count + 9'd1;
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

  // Each capture register has a clock gate of its own, so that the load
  // decision drives one gate and not 320 enables.
  logic capture_clk;
  logic symbol_clk;

  bf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  bf_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_load),
    .test_enable (scan_enable),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_snapshot <= snapshot;
  end

  always_ff @(posedge symbol_clk) begin
    symbol_snapshot <= snapshot;
    symbol_bits     <= slot_symbol;
  end

  // The stage index is also kept one-hot, so that the symbol element is
  // selected by an AND-OR of 20 loads per select and not by a decoded index.
  // The element is selected a cycle ahead, from the select's next value, and
  // held in a register: the AND-OR then ends at that register and not at the
  // term adders behind it, which took the select, the AND-OR and the adders
  // in one cycle and missed setup at ss on the routed block. A symbol load
  // takes element 0 of the new snapshot, and the last stage shifts the select
  // out and takes zero, as the select itself gives.
  logic [19:0] symbol_element;
  logic [19:0] element_next;

  always_comb begin
    element_next = 20'd0;
    for (int element = 1; element < 16; element++) begin
      element_next = element_next | ({20{stage_select[element-1]}} & symbol_snapshot[20*element +: 20]);
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_index    <= 4'd0;
      stage_select   <= 16'd0;
      symbol_element <= 20'd0;
    end else if (symbol_load) begin
      stage_index    <= 4'd0;
      stage_select   <= 16'd1;
      symbol_element <= snapshot[19:0];
    end else if (stage_active) begin
      stage_index    <= stage_index + 4'd1;
      stage_select   <= {stage_select[14:0], 1'b0};
      symbol_element <= element_next;
    end
  end

  // ==========================================================================
  // Symbol terms
  // ==========================================================================

  // x * conj(s) with s = (+-1) + j(+-1): bit 0 negates the real part of s,
  // bit 1 the imaginary part. Each term is the sum of two parts that are
  // inverted where negated, and their two +1 bits are taken by a compressor
  // and the free low bit of its carry row, so a single two-operand add
  // remains.
  logic [11:0] symbol_i;
  logic [11:0] symbol_q;
  logic [11:0] re_first;
  logic [11:0] re_second;
  logic [11:0] im_first;
  logic [11:0] im_second;
  logic        im_second_negate;
  logic [11:0] re_sum;
  logic [11:0] re_carry;
  logic [11:0] im_sum;
  logic [11:0] im_carry;
  logic [11:0] term_re;
  logic [11:0] term_im;

  assign symbol_i         = {{2{symbol_element[19]}}, symbol_element[19:10]};
  assign symbol_q         = {{2{symbol_element[9]}}, symbol_element[9:0]};
  assign im_second_negate = ~symbol_bits[1];

  assign re_first  = symbol_i ^ {12{symbol_bits[0]}};
  assign re_second = symbol_q ^ {12{symbol_bits[1]}};
  assign im_first  = symbol_q ^ {12{symbol_bits[0]}};
  assign im_second = symbol_i ^ {12{im_second_negate}};

  assign re_sum    = re_first ^ re_second ^ {11'd0, symbol_bits[0]};
  assign re_carry  = {(re_first[10:0] & re_second[10:0]) | ((re_first[10:0] ^ re_second[10:0]) & {10'd0, symbol_bits[0]}),
                      symbol_bits[1]};
  assign im_sum    = im_first ^ im_second ^ {11'd0, symbol_bits[0]};
  assign im_carry  = {(im_first[10:0] & im_second[10:0]) | ((im_first[10:0] ^ im_second[10:0]) & {10'd0, symbol_bits[0]}),
                      im_second_negate};

  assign adder_a[TERM_RE_ADDER]        = 32'(re_sum);
  assign adder_b[TERM_RE_ADDER]        = 32'(re_carry);
  assign adder_carry_in[TERM_RE_ADDER] = 1'b0;
  assign adder_a[TERM_IM_ADDER]        = 32'(im_sum);
  assign adder_b[TERM_IM_ADDER]        = 32'(im_carry);
  assign adder_carry_in[TERM_IM_ADDER] = 1'b0;
  assign term_re                       = adder_sum[TERM_RE_ADDER][11:0];
  assign term_im                       = adder_sum[TERM_IM_ADDER][11:0];

  always_ff @(posedge engine_clk) begin
    contrib_re    <= term_re;
    contrib_im    <= term_im;
    contrib_index <= stage_index;
  end

  // ==========================================================================
  // Pending cross-correlation sums
  // ==========================================================================
  logic signed [15:0] pending_pick_re;
  logic signed [15:0] pending_pick_im;
  logic               pick_clear;
  logic signed [15:0] pending_sum_re;
  logic signed [15:0] pending_sum_im;

  // The sum that a term adds to is picked a cycle ahead, at the stage index
  // that becomes the term's index. A flush of that entry in the same cycle
  // clears it. No term is added to that entry in the same cycle, because two
  // symbol loads are at least 16 cycles apart.
  assign pick_clear = issue_flush & (flush_index == stage_index);

  always_ff @(posedge engine_clk) begin
    pending_pick_re <= (pick_clear | ~pending_valid[stage_index]) ? 16'sd0 : pending_re[stage_index];
    pending_pick_im <= (pick_clear | ~pending_valid[stage_index]) ? 16'sd0 : pending_im[stage_index];
  end

  assign adder_a[PENDING_RE_ADDER]        = 32'(pending_pick_re);
  assign adder_b[PENDING_RE_ADDER]        = 32'(16'(contrib_re));
  assign adder_carry_in[PENDING_RE_ADDER] = 1'b0;
  assign adder_a[PENDING_IM_ADDER]        = 32'(pending_pick_im);
  assign adder_b[PENDING_IM_ADDER]        = 32'(16'(contrib_im));
  assign adder_carry_in[PENDING_IM_ADDER] = 1'b0;
  assign pending_sum_re                   = adder_sum[PENDING_RE_ADDER][15:0];
  assign pending_sum_im                   = adder_sum[PENDING_IM_ADDER][15:0];

  // A flush takes the sum and clears the entry. A term added in the same
  // cycle stays for the next flush. An entry that is not valid reads as
  // zero, so only its valid bit needs a reset.
  for (genvar element = 0; element < 16; element++) begin : g_pending
    logic flush_hit;
    logic add_hit;

    assign flush_hit = issue_flush & (flush_index == 4'(element));
    assign add_hit   = contrib_valid & (contrib_index == 4'(element));

    always_ff @(posedge engine_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_valid[element] <= 1'b0;
      end else if (add_hit) begin
        pending_valid[element] <= 1'b1;
      end else if (flush_hit) begin
        pending_valid[element] <= 1'b0;
      end
    end

    always_ff @(posedge engine_clk) begin
      if (flush_hit && add_hit) begin
        pending_re[element] <= 16'(contrib_re);
        pending_im[element] <= 16'(contrib_im);
      end else if (add_hit) begin
        pending_re[element] <= pending_sum_re;
        pending_im[element] <= pending_sum_im;
      end
    end
  end

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  // 3:2 carry-save compressor, returns {carry, sum}
  function automatic logic [41:0] compress(input logic [20:0] x,
                                           input logic [20:0] y,
                                           input logic [20:0] z);
    logic [20:0] sum_bits;
    logic [20:0] carry_bits;
    sum_bits   = x ^ y ^ z;
    carry_bits = {(x[19:0] & y[19:0]) | (x[19:0] & z[19:0]) | (y[19:0] & z[19:0]), 1'b0};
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

  // Partial product row of an element part and a digit, 12 bits with the
  // sign bit inverted. A negative digit inverts the row, and its +1 is added
  // as a separate bit.
  function automatic logic [11:0] product_row(input logic [9:0] value,
                                              input logic [2:0] digit);
    logic [11:0] value_wide;
    logic [11:0] magnitude;
    logic [11:0] signed_row;
    value_wide = {{2{value[9]}}, value};
    magnitude  = ({12{digit[0]}} & value_wide) | ({12{digit[1]}} & {value_wide[10:0], 1'b0});
    signed_row = magnitude ^ {12{digit[2]}};
    return {~signed_row[11], signed_row[10:0]};
  endfunction

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  // The column element is held as five Booth digits per part
  logic [19:0]      element_row;
  logic [19:0]      element_column;
  logic [10:0]      column_i_extended;
  logic [10:0]      column_q_extended;
  logic [4:0][2:0]  column_digit_i;
  logic [4:0][2:0]  column_digit_q;
  logic [8:0]       issue_address;
  logic [19:0]      op_a;
  logic [4:0][2:0]  op_digit_i;
  logic [4:0][2:0]  op_digit_q;
  logic [31:0]      op_value;
  logic             op_flush;
  logic             op_init;

  assign element_row       = capture_snapshot[20*row +: 20];
  assign element_column    = capture_snapshot[20*column +: 20];
  assign column_i_extended = {element_column[19:10], 1'b0};
  assign column_q_extended = {element_column[9:0], 1'b0};
  assign issue_address     = issue_flush ? {flush_half, CROSS_BASE + {4'd0, flush_index}}
                                         : {run_half, entry};

  for (genvar digit = 0; digit < 5; digit++) begin : g_encode
    assign column_digit_i[digit] = booth_digit(column_i_extended[2*digit +: 3]);
    assign column_digit_q[digit] = booth_digit(column_q_extended[2*digit +: 3]);
  end

  always_ff @(posedge engine_clk) begin
    op_a       <= run_cov ? element_row : 20'd0;
    op_digit_i <= column_digit_i;
    op_digit_q <= column_digit_q;
    op_value   <= pending_valid[flush_index] ? {pending_re[flush_index], pending_im[flush_index]} : 32'd0;
    op_flush   <= issue_flush;
    op_init    <= issue_flush ? flush_init : run_init;
    op_address <= issue_address;
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // x_i * conj(x_j): re = ai*bi + aq*bq and im = aq*bi + ai*(-bq), each as
  // ten Booth rows, the carry-in bits of the negative rows and the sign
  // correction. Four levels of 3:2 compressors leave three rows.
  localparam logic [20:0] SIGN_CORRECTION = 21'(-(2 * 341 * (1 << 11)));

  logic [9:0]       a_i;
  logic [9:0]       a_q;
  logic [4:0][2:0]  op_digit_q_negated;
  logic [20:0]      partial [2][3];
  logic [31:0]      partial_value;
  logic             partial_flush;
  logic             partial_init;

  assign a_i = op_a[19:10];
  assign a_q = op_a[9:0];

  // -bq has the digits of bq with the sign inverted, a negative zero included
  for (genvar digit = 0; digit < 5; digit++) begin : g_negate
    assign op_digit_q_negated[digit] = {~op_digit_q[digit][2], op_digit_q[digit][1:0]};
  end

  // Part 0 real and part 1 imaginary
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [9:0]       value_a;
    logic [9:0]       value_b;
    logic [4:0][2:0]  digit_a;
    logic [4:0][2:0]  digit_b;
    logic [20:0]      row_a [5];
    logic [20:0]      row_b [5];
    logic [20:0]      row_correction;
    logic [41:0]      level1_a;
    logic [41:0]      level1_b;
    logic [41:0]      level1_c;
    logic [41:0]      level2_a;
    logic [41:0]      level2_b;
    logic [41:0]      level3_a;
    logic [41:0]      level3_b;
    logic [41:0]      level4;

    assign value_a = (part == 0) ? a_i : a_q;
    assign value_b = (part == 0) ? a_q : a_i;
    assign digit_a = op_digit_i;
    assign digit_b = (part == 0) ? op_digit_q : op_digit_q_negated;

    // The carry-in bit of row k sits in the free low bits of row k+1. Those
    // of the top rows are added with the correction.
    for (genvar row_number = 0; row_number < 5; row_number++) begin : g_row
      if (row_number == 0) begin : g_first
        assign row_a[row_number] = 21'(product_row(value_a, digit_a[row_number]));
        assign row_b[row_number] = 21'(product_row(value_b, digit_b[row_number]));
      end else begin : g_next
        assign row_a[row_number] = 21'({product_row(value_a, digit_a[row_number]), 1'b0, digit_a[row_number-1][2]}) << (2 * row_number - 2);
        assign row_b[row_number] = 21'({product_row(value_b, digit_b[row_number]), 1'b0, digit_b[row_number-1][2]}) << (2 * row_number - 2);
      end
    end

    assign row_correction = SIGN_CORRECTION
                          | {11'd0, digit_a[4][2] & digit_b[4][2], digit_a[4][2] ^ digit_b[4][2], 8'd0};

    assign level1_a = compress(row_a[0], row_a[1], row_a[2]);
    assign level1_b = compress(row_a[3], row_a[4], row_b[0]);
    assign level1_c = compress(row_b[1], row_b[2], row_b[3]);
    assign level2_a = compress(level1_a[20:0], level1_a[41:21], level1_b[20:0]);
    assign level2_b = compress(level1_b[41:21], level1_c[20:0], level1_c[41:21]);
    assign level3_a = compress(level2_a[20:0], level2_a[41:21], level2_b[20:0]);
    assign level3_b = compress(level2_b[41:21], row_b[4], row_correction);
    assign level4   = compress(level3_a[20:0], level3_a[41:21], level3_b[20:0]);

    always_ff @(posedge engine_clk) begin
      partial[part][0] <= level4[20:0];
      partial[part][1] <= level4[41:21];
      partial[part][2] <= level3_b[41:21];
    end
  end

  always_ff @(posedge engine_clk) begin
    partial_value   <= op_value;
    partial_flush   <= op_flush;
    partial_init    <= op_init;
    partial_address <= op_address;
  end

  // ==========================================================================
  // Complex product
  // ==========================================================================

  // The last compressor leaves a sum and a carry row, and the carry row is
  // zero in bits 2:0 for every input, so the adder takes bits 20:3 only.
  // verilator lint_off UNUSEDSIGNAL
  logic [41:0] level5 [2];
  // verilator lint_on UNUSEDSIGNAL
  logic [20:0] product_re;
  logic [20:0] product_im;
  logic        product_init;
  logic        product_flush;

  for (genvar part = 0; part < 2; part++) begin : g_product
    assign level5[part]                            = compress(partial[part][0], partial[part][1], partial[part][2]);
    assign adder_a[PRODUCT_RE_ADDER + part]        = 32'(level5[part][20:3]);
    assign adder_b[PRODUCT_RE_ADDER + part]        = 32'(level5[part][41:24]);
    assign adder_carry_in[PRODUCT_RE_ADDER + part] = 1'b0;
  end

  always_ff @(posedge engine_clk) begin
    if (partial_flush) begin
      product_re <= 21'(signed'(partial_value[31:16]));
      product_im <= 21'(signed'(partial_value[15:0]));
    end else begin
      product_re <= {adder_sum[PRODUCT_RE_ADDER][17:0], level5[0][2:0]};
      product_im <= {adder_sum[PRODUCT_IM_ADDER][17:0], level5[1][2:0]};
    end
    product_init    <= partial_init;
    product_flush   <= partial_flush;
    product_address <= partial_address;
  end

  // ==========================================================================
  // Flush after slot 1020 with one port
  // ==========================================================================

  // A flush issues every second cycle here, while symbol terms are added
  // every cycle. If the flush after slot 1020 waited for a running flush,
  // the terms of a symbol in slot 1021 would overtake it, so the running
  // flush is dropped and the flush after slot 1020, which reads every entry
  // again, starts at once. Its first read waits until no flush write is in
  // the pipeline, so that no entry is read before the dropped flush has
  // written it.
  assign flush_abort = ~TWO_PORTS & flush_event & boundary_slot & flush_active & ~flush_urgent & ~flush_init;
  assign flush_drain = ~TWO_PORTS & (flush_index == 4'd0)
                     & ((op_valid & op_flush) | (partial_valid & partial_flush) | (product_valid & product_flush));

  // ==========================================================================
  // Accumulate and write
  // ==========================================================================

  // The word read three cycles earlier is in the wrapper register now. The
  // first job of a window issues no read, so the old value is forced to zero.
  logic [31:0] write_re;
  logic [31:0] write_im;

  assign adder_a[WRITE_RE_ADDER]        = product_init ? 32'd0 : cov_re_read_data;
  assign adder_b[WRITE_RE_ADDER]        = 32'(signed'(product_re));
  assign adder_carry_in[WRITE_RE_ADDER] = 1'b0;
  assign adder_a[WRITE_IM_ADDER]        = product_init ? 32'd0 : cov_im_read_data;
  assign adder_b[WRITE_IM_ADDER]        = 32'(signed'(product_im));
  assign adder_carry_in[WRITE_IM_ADDER] = 1'b0;

  always_ff @(posedge engine_clk) begin
    write_re <= adder_sum[WRITE_RE_ADDER][31:0];
    write_im <= adder_sum[WRITE_IM_ADDER][31:0];
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================
  logic       read_request;
  logic [8:0] read_request_address;

  assign read_request         = solver_owns ? solver_read_enable : issue_read;
  assign read_request_address = solver_owns ? solver_read_address : issue_address;

  assign cov_re_p0_mask       = 4'hf;
  assign cov_re_p0_write_data = write_re;
  assign cov_im_p0_mask       = 4'hf;
  assign cov_im_p0_write_data = write_im;

  if (TWO_PORTS) begin : g_two_ports

    // Writes on port 0, engine and solver reads on port 1
    logic       write_enable;
    logic       read_enable;
    logic [8:0] write_address;
    logic [8:0] read_address;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable <= 1'b0;
        read_enable  <= 1'b0;
      end else begin
        write_enable <= product_valid;
        read_enable  <= read_request;
      end
    end

    always_ff @(posedge engine_clk) begin
      write_address <= product_address;
      read_address  <= read_request_address;
    end

    assign issue_slot        = 1'b1;
    assign solver_read_slot  = 1'b1;

    assign cov_re_p0_enable  = write_enable;
    assign cov_re_p0_write   = write_enable;
    assign cov_re_p0_address = write_address;
    assign cov_re_p1_enable  = read_enable;
    assign cov_re_p1_address = read_address;
    assign cov_im_p0_enable  = write_enable;
    assign cov_im_p0_write   = write_enable;
    assign cov_im_p0_address = write_address;
    assign cov_im_p1_enable  = read_enable;
    assign cov_im_p1_address = read_address;

  end else begin : g_one_port

    // Reads and writes alternate on port 0. An operation issued in a cycle
    // of phase 1 reads in the next cycle and writes four cycles after its
    // issue, so engine reads fall in phase 0 and writes in phase 1. The
    // solver reads in phase 0 too, and its request passes two registers, so
    // it may request in phase 0 only.
    logic       port_phase;
    logic       read_phase;
    logic       port_enable;
    logic       port_write;
    logic [8:0] port_address;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_phase <= 1'b0;
        read_phase <= 1'b1;
      end else begin
        port_phase <= ~port_phase;
        read_phase <= port_phase;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_enable <= 1'b0;
        port_write  <= 1'b0;
      end else begin
        port_enable <= product_valid | read_request;
        port_write  <= product_valid;
      end
    end

    always_ff @(posedge engine_clk) begin
      port_address <= product_valid ? product_address : read_request_address;
    end

    assign issue_slot        = port_phase;
    assign solver_read_slot  = read_phase;

    assign cov_re_p0_enable  = port_enable;
    assign cov_re_p0_write   = port_write;
    assign cov_re_p0_address = port_address;
    assign cov_re_p1_enable  = 1'b0;
    assign cov_re_p1_address = 9'd0;
    assign cov_im_p0_enable  = port_enable;
    assign cov_im_p0_write   = port_write;
    assign cov_im_p0_address = port_address;
    assign cov_im_p1_enable  = 1'b0;
    assign cov_im_p1_address = 9'd0;

`ifndef SYNTHESIS
    // One request per port cycle
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(product_valid && read_request))
          else $error("covariance port 0: read and write in one cycle, address %h and %h",
                      read_request_address, product_address);
      end
    end
`endif

  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Port checks
  // ==========================================================================

  // An engine read while the solver owns the read path would be dropped.
  // A read of an entry whose read-modify-write is between its issue and its
  // SRAM write would return the value from before that write, so no read
  // may meet an operation of the same address in the pipeline.
  logic read_meets_write;

  assign read_meets_write = read_request
                          & ((op_valid & (op_address == read_request_address))
                           | (partial_valid & (partial_address == read_request_address))
                           | (product_valid & (product_address == read_request_address)));

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(solver_owns && issue_read))
        else $error("covariance: engine read while the solver owns the read path");
      assert (!read_meets_write)
        else $error("covariance: read of %h before its pending write", read_request_address);
    end
  end
`endif

endmodule
