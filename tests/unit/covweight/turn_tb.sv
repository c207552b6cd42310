// ============================================================================
// turn_tb.sv : Covariance engine window turn testbench
// ============================================================================

module turn_tb #(
  parameter int COMPLEX_MACS = 2
);

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int ENTRIES         = 152;
  localparam int MODELS          = 128;
  localparam int ERROR_LINES     = 12;
  localparam int WORD_GAP        = 4 / COMPLEX_MACS;
  localparam int SLOT_CYCLES     = 16 * WORD_GAP;
  localparam int CAPTURE_SPACING = 10 * SLOT_CYCLES;
  localparam int JOB_CYCLES      = 136 * WORD_GAP;
  localparam int UPDATE_CYCLES   = 16 * WORD_GAP;

  // Good slot right after a dropped one
  localparam int RESTART_CYCLES  = 2 + 15 * WORD_GAP;

  // Slot 1020 ends at every offset from just before the end of slot 1000's
  // job to just after the end of its update
  localparam int UPDATE_FIRST    = JOB_CYCLES - 16;
  localparam int UPDATE_STEPS    = UPDATE_CYCLES + 33;

  // Slot 1010 ends at every offset around the end of slot 1000's job, once
  // with a symbol and once without, and slot 1020 a gap after it
  localparam int BEHIND_FIRST    = JOB_CYCLES - SLOT_CYCLES - 16;
  localparam int BEHIND_STEPS    = 80;
  localparam int BEHIND_GAP      = 2 * SLOT_CYCLES;

  localparam int TAIL_CASE       = 0;
  localparam int UPDATE_CASE     = 1;
  localparam int BEHIND_CASE     = 2;
  localparam int RANDOM_CASE     = 3;
  localparam int CASES           = 4;

  // The plusarg case=N runs one case only, seed=N sets the seed, windows=N
  // the length of the random sweep, and trace=N prints the turn events of
  // windows N and N+1 in each case run.
  int only_case      = -1;
  int seed           = 1;
  int random_windows = 32;
  int trace_window   = -1;

  initial begin
    void'($value$plusargs("case=%d", only_case));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("windows=%d", random_windows));
    void'($value$plusargs("trace=%d", trace_window));
  end

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         slot_done;
  logic [9:0]   slot_number;
  logic         slot_window_half;
  logic         slot_good_sample;
  logic         slot_symbol_take;
  logic [1:0]   slot_symbol;
  logic [319:0] snapshot;
  logic         solver_read_enable;
  logic [8:0]   solver_read_address;
  logic         solver_read_slot;
  logic [31:0]  cov_re_read_data;
  logic [31:0]  cov_im_read_data;

  logic [31:0]  cov_re_p1_read_data;
  logic [31:0]  cov_im_p1_read_data;
  logic [31:0]  cov_re_p0_read_data;
  logic [31:0]  cov_im_p0_read_data;
  logic         cov_re_p0_enable;
  logic         cov_re_p0_write;
  logic [3:0]   cov_re_p0_mask;
  logic [8:0]   cov_re_p0_address;
  logic [31:0]  cov_re_p0_write_data;
  logic         cov_re_p1_enable;
  logic [8:0]   cov_re_p1_address;
  logic         cov_im_p0_enable;
  logic         cov_im_p0_write;
  logic [3:0]   cov_im_p0_mask;
  logic [8:0]   cov_im_p0_address;
  logic [31:0]  cov_im_p0_write_data;
  logic         cov_im_p1_enable;
  logic [8:0]   cov_im_p1_address;
  logic         window_closed;
  logic         closed_half;
  logic         closed_has_symbol;
  logic [15:0]  loading = 16'd0;
  logic [15:0]  closed_loading;

  bf_covariance #(
    .COMPLEX_MACS (COMPLEX_MACS)
  ) u_covariance (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_enable          (1'b0),
    .slot_done            (slot_done),
    .slot_number          (slot_number),
    .slot_window_half     (slot_window_half),
    .slot_good_sample     (slot_good_sample),
    .slot_symbol_take     (slot_symbol_take),
    .slot_symbol          (slot_symbol),
    .snapshot             (snapshot),
    .loading              (loading),
    .solver_read_enable   (solver_read_enable),
    .solver_read_address  (solver_read_address),
    .solver_read_slot     (solver_read_slot),
    .cov_re_read_data     (cov_re_read_data),
    .cov_im_read_data     (cov_im_read_data),
    .cov_re_p0_enable     (cov_re_p0_enable),
    .cov_re_p0_write      (cov_re_p0_write),
    .cov_re_p0_mask       (cov_re_p0_mask),
    .cov_re_p0_address    (cov_re_p0_address),
    .cov_re_p0_write_data (cov_re_p0_write_data),
    .cov_re_p1_enable     (cov_re_p1_enable),
    .cov_re_p1_address    (cov_re_p1_address),
    .cov_im_p0_enable     (cov_im_p0_enable),
    .cov_im_p0_write      (cov_im_p0_write),
    .cov_im_p0_mask       (cov_im_p0_mask),
    .cov_im_p0_address    (cov_im_p0_address),
    .cov_im_p0_write_data (cov_im_p0_write_data),
    .cov_im_p1_enable     (cov_im_p1_enable),
    .cov_im_p1_address    (cov_im_p1_address),
    .window_closed        (window_closed),
    .closed_half          (closed_half),
    .closed_has_symbol    (closed_has_symbol),
    .closed_loading       (closed_loading)
  );

  assign cov_re_read_data = (COMPLEX_MACS == 4) ? cov_re_p1_read_data : cov_re_p0_read_data;
  assign cov_im_read_data = (COMPLEX_MACS == 4) ? cov_im_p1_read_data : cov_im_p0_read_data;

  bf_sram_512x32 #(
    .PORT1_USED (COMPLEX_MACS == 4)
  ) u_cov_re (
    .clk               (clk),
    .p0_enable         (cov_re_p0_enable),
    .p0_write          (cov_re_p0_write),
    .p0_mask           (cov_re_p0_mask),
    .p0_address        (cov_re_p0_address),
    .p0_write_data     (cov_re_p0_write_data),
    .p0_read_data      (cov_re_p0_read_data),
    .p0_read_select    (1'b0),
    .p0_read_chain_in  (32'd0),
    .p0_read_chain_out (),
    .p1_enable         (cov_re_p1_enable),
    .p1_address        (cov_re_p1_address),
    .p1_read_data      (cov_re_p1_read_data)
  );

  bf_sram_512x32 #(
    .PORT1_USED (COMPLEX_MACS == 4)
  ) u_cov_im (
    .clk               (clk),
    .p0_enable         (cov_im_p0_enable),
    .p0_write          (cov_im_p0_write),
    .p0_mask           (cov_im_p0_mask),
    .p0_address        (cov_im_p0_address),
    .p0_write_data     (cov_im_p0_write_data),
    .p0_read_data      (cov_im_p0_read_data),
    .p0_read_select    (1'b0),
    .p0_read_chain_in  (32'd0),
    .p0_read_chain_out (),
    .p1_enable         (cov_im_p1_enable),
    .p1_address        (cov_im_p1_address),
    .p1_read_data      (cov_im_p1_read_data)
  );

  // ==========================================================================
  // Error report
  // ==========================================================================
  int errors = 0;
  int case_errors = 0;

  function automatic void report_error(input string message);
    if (errors < ERROR_LINES) begin
      $display("ERROR %s", message);
    end else if (errors == ERROR_LINES) begin
      $display("ERROR lines after the first %0d are left out", ERROR_LINES);
    end
    errors++;
    case_errors++;
  endfunction

  // ==========================================================================
  // Software model
  // ==========================================================================
  int model_re [MODELS][ENTRIES];
  int model_im [MODELS][ENTRIES];
  bit model_symbol [MODELS];

  function automatic int element_i(input logic [319:0] value, input int element);
    return int'(signed'(value[20*element + 10 +: 10]));
  endfunction

  function automatic int element_q(input logic [319:0] value, input int element);
    return int'(signed'(value[20*element +: 10]));
  endfunction

  function automatic void model_clear();
    for (int window = 0; window < MODELS; window++) begin
      model_symbol[window] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        model_re[window][entry] = 0;
        model_im[window][entry] = 0;
      end
    end
  endfunction

  // The products are formed out of line, because Verilator would otherwise
  // unroll them at every call site of the slot task.
  function automatic void capture_terms(input logic [319:0] value, output int term_re [136],
                                        output int term_im [136]);
    /*verilator no_inline_task*/
    int entry;
    entry = 0;
    for (int row = 0; row < 16; row++) begin
      for (int column = row; column < 16; column++) begin
        term_re[entry] = element_i(value, row) * element_i(value, column)
                       + element_q(value, row) * element_q(value, column);
        term_im[entry] = element_q(value, row) * element_i(value, column)
                       - element_i(value, row) * element_q(value, column);
        entry++;
      end
    end
  endfunction

  function automatic void model_capture(input int window, input logic [319:0] value);
    int term_re [136];
    int term_im [136];
    capture_terms(value, term_re, term_im);
    for (int entry = 0; entry < 136; entry++) begin
      model_re[window][entry] += term_re[entry];
      model_im[window][entry] += term_im[entry];
    end
  endfunction

  function automatic void model_cross(input int window, input logic [319:0] value, input logic [1:0] symbol);
    int sign_re;
    int sign_im;
    sign_re = symbol[0] ? -1 : 1;
    sign_im = symbol[1] ? -1 : 1;
    for (int element = 0; element < 16; element++) begin
      model_re[window][136 + element] += element_i(value, element) * sign_re + element_q(value, element) * sign_im;
      model_im[window][136 + element] += element_q(value, element) * sign_re - element_i(value, element) * sign_im;
    end
    model_symbol[window] = 1'b1;
  endfunction

  // ==========================================================================
  // Cycle count, capture probe and trace
  // ==========================================================================
  int cycle = 0;
  int done_cycle = 0;
  bit done_capture = 1'b0;
  bit tracing = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (slot_done) begin
      done_cycle   = cycle;
      done_capture = u_covariance.capture_load;
    end

    if (tracing && u_covariance.run_start) begin
      $display("cycle %0d: job start, half %0d, init %0d, capture %0d", cycle, u_covariance.request_half,
               u_covariance.request_init, u_covariance.request_cov);
    end
    if (tracing && u_covariance.flush_start) begin
      $display("cycle %0d: update start, half %0d, init %0d, urgent %0d", cycle, u_covariance.flush_request_half,
               u_covariance.flush_request_init, u_covariance.flush_request_urgent);
    end
    if (tracing && window_closed) begin
      $display("cycle %0d: window closed, half %0d", cycle, closed_half);
    end
  end

  // ==========================================================================
  // Solver stand-in
  // ==========================================================================
  int closed_count = 0;

  // The stand-in requests in the cycle after a read slot, and the word is
  // in the wrapper register three cycles after the request.
  task automatic read_half(input int window);
    int mismatches;
    int requested;
    int checked;
    int request_entry [$];
    bit slot_before;
    mismatches  = 0;
    requested   = 0;
    checked     = 0;
    slot_before = 1'b0;
    while (checked < ENTRIES) begin
      @(negedge clk);
      if (request_entry.size() == 3) begin
        if (request_entry[0] >= 0) begin
          if (cov_re_read_data !== model_re[window][request_entry[0]]
              || cov_im_read_data !== model_im[window][request_entry[0]]) begin
            if (mismatches < 4) begin
              report_error($sformatf("window %0d entry %0d: read %h %h, expected %h %h", window, request_entry[0],
                                     cov_re_read_data, cov_im_read_data,
                                     model_re[window][request_entry[0]], model_im[window][request_entry[0]]));
            end
            mismatches++;
          end
          checked++;
        end
        void'(request_entry.pop_front());
      end
      if (slot_before && requested < ENTRIES) begin
        solver_read_enable  <= 1'b1;
        solver_read_address <= {window[0], 8'(requested)};
        request_entry.push_back(requested);
        requested++;
      end else begin
        solver_read_enable <= 1'b0;
        request_entry.push_back(-1);
      end
      slot_before = solver_read_slot;
    end
    solver_read_enable <= 1'b0;
    if (mismatches != 0) begin
      report_error($sformatf("window %0d: %0d of %0d entries differ", window, mismatches, ENTRIES));
    end
  endtask

  initial begin
    solver_read_enable  = 1'b0;
    solver_read_address = 9'd0;
    forever begin
      @(negedge clk);
      if (window_closed) begin
        if (closed_half !== 1'(closed_count)) begin
          report_error($sformatf("window %0d closed half %0d", closed_count, closed_half));
        end
        if (closed_has_symbol !== model_symbol[closed_count]) begin
          report_error($sformatf("window %0d symbol flag %0d, expected %0d", closed_count, closed_has_symbol,
                                 model_symbol[closed_count]));
        end
        read_half(closed_count);
        closed_count++;
      end
    end
  end

  // ==========================================================================
  // Slot source
  // ==========================================================================
  int previous_capture_end = 0;
  int legal_captures = 0;
  int lost_legal = 0;
  int lost_early = 0;

  function automatic logic [319:0] random_snapshot();
    logic [319:0] value;
    for (int word = 0; word < 10; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // One slot event the given number of cycles after the previous one. A
  // good capture slot that ends the legal spacing after the previous capture
  // slot must be loaded, and an earlier one is modelled as the engine took
  // it. The spacing counts from the slot ten lower whatever it held.
  task automatic emit_slot(input int window, input int number, input bit good, input bit take,
                           input int length);
    logic [319:0] value;
    logic [1:0]   symbol;
    bit           capture_slot;
    bit           legal;
    string        verdict;
    value  = random_snapshot();
    symbol = 2'($urandom);
    tracing = (trace_window >= 0) && (window == trace_window || window == trace_window + 1)
            && (number >= 990 || number <= 40);

    repeat (length - 1) @(negedge clk);
    slot_done        <= 1'b1;
    slot_number      <= 10'(number);
    slot_window_half <= window[0];
    slot_good_sample <= good;
    slot_symbol_take <= good & take;
    slot_symbol      <= symbol;
    snapshot         <= value;
    @(negedge clk);
    slot_done        <= 1'b0;
    slot_good_sample <= 1'($urandom);
    slot_symbol_take <= 1'($urandom);
    snapshot         <= random_snapshot();

    capture_slot = (number % 10 == 0) && (number <= 1010);
    if (tracing && (number >= 1010 || number == 0) && !(capture_slot && good)) begin
      $display("cycle %0d: window %0d slot %0d done, good %0d, symbol %0d", done_cycle, window, number, good,
               good & take);
    end
    if (capture_slot) begin
      legal = (done_cycle - previous_capture_end >= CAPTURE_SPACING);
      if (good && legal) begin
        legal_captures++;
        if (!done_capture) begin
          lost_legal++;
          report_error($sformatf("window %0d slot %0d lost, %0d cycles after the previous capture slot",
                                 window, number, done_cycle - previous_capture_end));
        end
      end
      if (good && !legal && !done_capture) begin
        lost_early++;
      end
      if (tracing && good) begin
        verdict = done_capture ? "captured" : "lost";
        $display("cycle %0d: window %0d slot %0d done, %0d cycles after the previous capture slot, %s", done_cycle,
                 window, number, done_cycle - previous_capture_end, verdict);
      end
      if (good && (done_capture || legal)) begin
        model_capture(window, value);
      end
      previous_capture_end = done_cycle;
    end
    if (good && take) begin
      model_cross((number <= 1020) ? window : window + 1, value, symbol);
    end
  endtask

  // Full-rate slots of the given window until the one before it is read
  task automatic close_out(input int window, input int first_length);
    for (int number = 0; number < 1024 && closed_count < window; number++) begin
      emit_slot(window, number, 1'b1, 1'b0, (number == 0) ? first_length : SLOT_CYCLES);
    end
    repeat (1000) @(negedge clk);
    if (closed_count != window) begin
      report_error($sformatf("%0d windows read, expected %0d", closed_count, window));
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Window 0 at full rate to slot 1010 and slots 1011 to 1023 dropped at
  // their first word. Slot 0 of window 1 ends too early and may be lost, and
  // slots 10 to 40 follow at full rate and must be captured.
  task automatic tail_case();
    int length;
    for (int number = 0; number <= 1010; number++) begin
      emit_slot(0, number, 1'b1, 1'b0, SLOT_CYCLES);
    end
    for (int number = 1011; number < 1024; number++) begin
      emit_slot(0, number, 1'b0, 1'b0, WORD_GAP);
    end
    for (int number = 0; number < 1024; number++) begin
      length = (number == 0) ? RESTART_CYCLES : (number <= 40) ? SLOT_CYCLES : WORD_GAP;
      emit_slot(1, number, number <= 40, 1'b0, length);
    end
    close_out(2, RESTART_CYCLES);
  endtask

  // Slot 1000 is captured and takes a symbol, slot 1010 takes one shortly
  // after it, and slot 1020 ends a stepped time after slot 1000, so that it
  // meets the updates of slots 1000 and 1010 at every offset. Slots 1011 to
  // 1023 are dropped, and slot 0 of the next window follows as early as it
  // can with a symbol.
  task automatic update_case();
    int length;
    bit good;
    bit take;
    for (int window = 0; window < UPDATE_STEPS; window++) begin
      for (int number = 0; number < 1024; number++) begin
        good   = 1'b1;
        take   = (number == 0) || (number == 1000) || (number == 1010) || ($urandom % 8 == 0);
        length = SLOT_CYCLES;
        if (number == 0 && window > 0) begin
          length = RESTART_CYCLES;
        end else if (number > 40 && number <= 990) begin
          good   = 1'b0;
          length = WORD_GAP;
        end else if (number > 1000 && number < 1010) begin
          good   = 1'b0;
          length = WORD_GAP;
        end else if (number == 1010) begin
          length = RESTART_CYCLES;
        end else if (number == 1011) begin
          good   = 1'b0;
          length = UPDATE_FIRST + window - 18 * WORD_GAP - RESTART_CYCLES;
        end else if (number > 1011) begin
          good   = 1'b0;
          length = WORD_GAP;
        end
        emit_slot(window, number, good, take, length);
      end
    end
    close_out(UPDATE_STEPS, RESTART_CYCLES);
  endtask

  // Slot 1009 takes a symbol and slot 1010 follows at full rate about when
  // slot 1000's job ends. A captured slot 1010 starts a job, and its update
  // may wait behind that job after the update of slot 1000 has taken every
  // term. Slot 0 of the next window takes a symbol while the job still runs.
  task automatic behind_case();
    int length;
    bit good;
    bit take;
    for (int window = 0; window < BEHIND_STEPS; window++) begin
      for (int number = 0; number < 1024; number++) begin
        good   = 1'b1;
        take   = (number == 0) || (number == 1000) || (number == 1009) || (number == 1010 && window % 2 == 1);
        length = SLOT_CYCLES;
        if (number == 0 && window > 0) begin
          length = RESTART_CYCLES;
        end else if (number > 40 && number <= 990) begin
          good   = 1'b0;
          length = WORD_GAP;
        end else if (number == 1001) begin
          good   = 1'b0;
          length = BEHIND_FIRST + window / 2 - 7 * WORD_GAP - SLOT_CYCLES;
        end else if (number > 1001 && number < 1009) begin
          good   = 1'b0;
          length = WORD_GAP;
        end else if (number == 1011) begin
          good   = 1'b0;
          length = WORD_GAP + BEHIND_GAP;
        end else if (number > 1011) begin
          good   = 1'b0;
          length = WORD_GAP;
        end
        emit_slot(window, number, good, take, length);
      end
    end
    close_out(BEHIND_STEPS, RESTART_CYCLES);
  endtask

  // Random windows, with the slots around each close cut short, dropped,
  // bad or spread out, and symbols throughout. The middle of a window is
  // dropped slots to keep the run short.
  task automatic random_case();
    int length;
    int tail_short;
    int shape;
    bit good;
    bit take;
    bit short_slot;
    for (int window = 0; window < random_windows; window++) begin
      shape      = int'($urandom % 4);
      tail_short = int'($urandom % 14);
      for (int number = 0; number < 1024; number++) begin
        good       = ($urandom % 8 != 0);
        take       = ($urandom % 3 == 0);
        length     = SLOT_CYCLES + (($urandom % 4 == 0) ? int'($urandom % SLOT_CYCLES) : 0);
        short_slot = 1'b0;
        if (number >= 50 && number < 960) begin
          good   = 1'b0;
          length = WORD_GAP;
        end else if (number >= 960 && number < 980) begin
          good   = 1'b1;
          take   = ($urandom % 16 == 0);
          length = SLOT_CYCLES;
        end else if (number >= 1024 - tail_short) begin
          short_slot = 1'b1;
        end else if (shape != 0 && number % 10 != 0 && ($urandom % ((shape == 3) ? 2 : 6) == 0)) begin
          short_slot = 1'b1;
        end
        if (short_slot) begin
          good   = 1'b0;
          length = ($urandom % 2 == 0) ? WORD_GAP : WORD_GAP + int'($urandom % (SLOT_CYCLES - WORD_GAP));
        end
        if (number == 0 && window > 0 && $urandom % 2 == 0) begin
          length = RESTART_CYCLES;
        end
        emit_slot(window, number, good, take, length);
      end
    end
    close_out(random_windows, SLOT_CYCLES);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  string case_name [CASES] = '{"dropped tail", "late update", "update behind job", "random sweep"};

  initial begin
    slot_done        = 1'b0;
    slot_number      = 10'd0;
    slot_window_half = 1'b0;
    slot_good_sample = 1'b0;
    slot_symbol_take = 1'b0;
    slot_symbol      = 2'd0;
    snapshot         = '0;

    if (random_windows + 1 >= MODELS) begin
      random_windows = MODELS - 2;
    end

    for (int index = 0; index < CASES; index++) begin
      if (only_case >= 0 && index != only_case) begin
        continue;
      end

      // Each case starts from reset with its own seed
      rst_n <= 1'b0;
      repeat (5) @(negedge clk);
      void'($urandom(seed + index));
      model_clear();
      closed_count         = 0;
      case_errors          = 0;
      legal_captures       = 0;
      lost_legal           = 0;
      lost_early           = 0;
      previous_capture_end = cycle - CAPTURE_SPACING;
      rst_n <= 1'b1;
      repeat (3) @(negedge clk);

      case (index)
        TAIL_CASE:   tail_case();
        UPDATE_CASE: update_case();
        BEHIND_CASE: behind_case();
        RANDOM_CASE: random_case();
        default:     ;
      endcase

      $display("COMPLEX_MACS %0d %s: %0d windows read, captures lost %0d of %0d at the legal spacing and %0d early,",
               COMPLEX_MACS, case_name[index], closed_count, lost_legal, legal_captures, lost_early,
               " %0d errors", case_errors);
    end

    if (errors == 0) begin
      $display("PASS turn_tb");
    end else begin
      $display("FAIL turn_tb: %0d errors", errors);
    end
    $finish;
  end

  // Runaway guard
  initial begin
    #(12.5 * 5000000);
    $display("FAIL turn_tb: timeout");
    $finish;
  end

endmodule
