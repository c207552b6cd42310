// ============================================================================
// covariance_tb.sv : Covariance engine testbench against a software sum
// ============================================================================

module covariance_tb #(
  parameter int COMPLEX_MACS = 2
);

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int WINDOWS      = 5;
  localparam int STRESS_SLOTS = 1024;
  localparam int ENTRIES      = 152;
  localparam int SLOT_CYCLES  = 64 / COMPLEX_MACS;
  localparam int GAP_RANGE    = 12 * COMPLEX_MACS / 4;

  // Window 1 closes at full rate, with symbol slots at 1019 to 1021
  localparam int TURN_WINDOW  = 1;

  // In window 2 slot 1020 ends while the update of slot 1010's interval is
  // running, two cycles after the capture job of slot 1010, and slot 1021
  // takes a symbol at once. Slots 1014 and 1019 are dropped and short.
  localparam int LATE_WINDOW  = 2;
  localparam int JOB_CYCLES   = (COMPLEX_MACS == 4) ? 136 : 272;
  localparam int LATE_SHORT   = (JOB_CYCLES + 4 - 8 * SLOT_CYCLES) / 2;

  // Window 3 ends with slots 1011 to 1023 dropped at their first word, one
  // word time apart, and window 4 follows at full rate. Its slot 0 ends too
  // early after slot 1010 and may be lost, but slots 10 and 20 keep the
  // spacing and must be captured.
  localparam int TAIL_WINDOW  = 4;
  localparam int WORD_CYCLES  = SLOT_CYCLES / 16;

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
    .clk           (clk),
    .p0_enable     (cov_re_p0_enable),
    .p0_write      (cov_re_p0_write),
    .p0_mask       (cov_re_p0_mask),
    .p0_address    (cov_re_p0_address),
    .p0_write_data (cov_re_p0_write_data),
    .p0_read_data  (cov_re_p0_read_data),
    .p0_read_select    (1'b0),
    .p0_read_chain_in  (32'd0),
    .p0_read_chain_out (),
    .p1_enable     (cov_re_p1_enable),
    .p1_address    (cov_re_p1_address),
    .p1_read_data  (cov_re_p1_read_data)
  );

  bf_sram_512x32 #(
    .PORT1_USED (COMPLEX_MACS == 4)
  ) u_cov_im (
    .clk           (clk),
    .p0_enable     (cov_im_p0_enable),
    .p0_write      (cov_im_p0_write),
    .p0_mask       (cov_im_p0_mask),
    .p0_address    (cov_im_p0_address),
    .p0_write_data (cov_im_p0_write_data),
    .p0_read_data  (cov_im_p0_read_data),
    .p0_read_select    (1'b0),
    .p0_read_chain_in  (32'd0),
    .p0_read_chain_out (),
    .p1_enable     (cov_im_p1_enable),
    .p1_address    (cov_im_p1_address),
    .p1_read_data  (cov_im_p1_read_data)
  );

  // ==========================================================================
  // Software model
  // ==========================================================================
  int errors = 0;
  int model_re [WINDOWS + 2][ENTRIES];
  int model_im [WINDOWS + 2][ENTRIES];
  bit model_symbol [WINDOWS + 2];
  bit model_exact [WINDOWS + 2];
  int optional_re [WINDOWS + 2][ENTRIES];
  int optional_im [WINDOWS + 2][ENTRIES];
  bit model_optional [WINDOWS + 2];

  function automatic int element_i(input logic [319:0] value, input int element);
    return int'(signed'(value[20*element + 10 +: 10]));
  endfunction

  function automatic int element_q(input logic [319:0] value, input int element);
    return int'(signed'(value[20*element +: 10]));
  endfunction

  // An optional capture is also summed apart, so that the half may be read
  // back with it or without it
  task automatic model_capture(input int window, input logic [319:0] value, input bit optional);
    int entry;
    int term_re;
    int term_im;
    entry = 0;
    for (int row = 0; row < 16; row++) begin
      for (int column = row; column < 16; column++) begin
        term_re = element_i(value, row) * element_i(value, column)
                + element_q(value, row) * element_q(value, column);
        term_im = element_q(value, row) * element_i(value, column)
                - element_i(value, row) * element_q(value, column);
        model_re[window][entry] += term_re;
        model_im[window][entry] += term_im;
        if (optional) begin
          optional_re[window][entry] += term_re;
          optional_im[window][entry] += term_im;
        end
        entry++;
      end
    end
    if (optional) begin
      model_optional[window] = 1'b1;
    end
  endtask

  task automatic model_cross(input int window, input logic [319:0] value, input logic [1:0] symbol);
    int sign_re;
    int sign_im;
    sign_re = symbol[0] ? -1 : 1;
    sign_im = symbol[1] ? -1 : 1;
    for (int element = 0; element < 16; element++) begin
      model_re[window][136 + element] += element_i(value, element) * sign_re + element_q(value, element) * sign_im;
      model_im[window][136 + element] += element_q(value, element) * sign_re - element_i(value, element) * sign_im;
    end
    model_symbol[window] = 1'b1;
  endtask

  // ==========================================================================
  // Slot source
  // ==========================================================================
  logic [319:0] garbage;

  function automatic logic [319:0] random_snapshot();
    logic [319:0] value;
    for (int word = 0; word < 10; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // One slot event after a slot of the given length in cycles
  task automatic emit_slot(input int window, input int number, input bit good,
                           input bit take, input int length, input bit optional = 1'b0);
    logic [319:0] value;
    logic [1:0]   symbol;
    value  = random_snapshot();
    symbol = 2'($urandom);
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

    if (good && (number % 10 == 0) && number <= 1010) begin
      model_capture(window, value, optional);
    end
    if (good && take) begin
      model_cross((number <= 1020) ? window : window + 1, value, symbol);
    end
  endtask

  // Taken symbol slots, counted from the first slot after reset. Slots 65,
  // 66 and 1022 come from restarted sequences.
  function automatic bit symbol_slot(input int slot);
    case (slot)
      3, 13, 23, 33, 43, 53, 63, 65, 66, 75, 500, 1010, 1011, 1020, 1021, 1022, 1023,
      1024, 1033, 1034, 1043, 1724, 2043, 2044, 2045, 3053, 3068, 3069:
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Port use
  // ==========================================================================
  // Port cycles from one capture to the next, and the ends of the copy and
  // of the first job after each close, counted from the end of slot 1023
  int cycle = 0;
  int port_cycles = 0;
  int close_cycle = 0;
  int last_copy_cycle = 0;
  int first_job_end = 0;
  int turn_limit = 0;
  bit turn_open = 1'b0;
  bit turn_half = 1'b0;
  int turn_count = 0;
  int previous_capture = -1;
  int most_job_ports = 0;

  always @(posedge clk) begin
    cycle++;
    port_cycles += int'(cov_re_p0_enable) + int'(cov_re_p1_enable);
    if (slot_done && slot_good_sample && slot_number % 10 == 0 && slot_number <= 1010) begin
      if (int'(slot_number) == previous_capture + 10 && port_cycles > most_job_ports) begin
        most_job_ports = port_cycles;
      end
      previous_capture = int'(slot_number);
      port_cycles      = 0;
    end
    if (slot_done && slot_number == 10'd1023) begin
      close_cycle = cycle;
      turn_open   = 1'b1;
      turn_half   = ~slot_window_half;
    end
    if (turn_open && cov_re_p0_enable && cov_re_p0_write && cov_re_p0_address == {turn_half, 8'd151}) begin
      first_job_end = cycle;
    end

    // Only the turn at full rate must be done by the end of slot 10
    if (turn_open && slot_done && slot_number == 10'd10) begin
      turn_limit = cycle;
      turn_open  = 1'b0;
      $display("window turn %0d: copy requested by cycle %0d, first job written by cycle %0d, slot 10 done in cycle %0d",
               turn_count, last_copy_cycle - close_cycle, (first_job_end == 0) ? -1 : first_job_end - close_cycle,
               turn_limit - close_cycle);
      if (turn_count == TURN_WINDOW
          && (first_job_end == 0 || first_job_end > turn_limit || last_copy_cycle > turn_limit)) begin
        $display("ERROR window turn not done by the end of slot 10");
        errors++;
      end
      first_job_end = 0;
      turn_count++;
    end
  end

  // ==========================================================================
  // Solver stand-in
  // ==========================================================================
  // Every input is driven and every output sampled on the falling edge, so
  // that no stimulus races the rising edge in either simulator.
  int closed_count = 0;
  logic [15:0] expected_loading;

  // Loading changes every cycle, and the window takes the value of the
  // cycle in which slot 1023 is done
  always @(negedge clk) begin
    loading <= loading + 16'd1;
  end

  always @(posedge clk) begin
    if (slot_done && slot_number == 10'd1023)
      expected_loading <= loading;
  end

  // The stand-in drives the request that the solver's flop would hold, so it
  // requests in the cycle after a read slot. The data is in the wrapper
  // register three cycles after the request.
  task automatic read_half(input int window);
    int mismatches;
    int requested;
    int checked;
    int request_entry [$];
    bit slot_before;
    int entry;
    bit kept;
    bit lost;
    int kept_mismatches;
    int lost_mismatches;
    mismatches      = 0;
    kept_mismatches = 0;
    lost_mismatches = 0;
    requested   = 0;
    checked     = 0;
    slot_before = 1'b0;
    while (checked < ENTRIES) begin
      @(negedge clk);
      if (request_entry.size() == 3) begin
        if (request_entry[0] >= 0) begin
          entry = request_entry[0];
          kept  = cov_re_read_data === model_re[window][entry] && cov_im_read_data === model_im[window][entry];
          lost  = model_optional[window]
                  && cov_re_read_data === model_re[window][entry] - optional_re[window][entry]
                  && cov_im_read_data === model_im[window][entry] - optional_im[window][entry];
          kept_mismatches += int'(!kept);
          lost_mismatches += int'(!lost);
          if (model_exact[window] && !kept && !lost) begin
            if (mismatches < 8) begin
              $display("ERROR window %0d entry %0d: read %h %h, expected %h %h", window, entry,
                       cov_re_read_data, cov_im_read_data, model_re[window][entry], model_im[window][entry]);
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
        last_copy_cycle = cycle;
      end else begin
        solver_read_enable <= 1'b0;
        request_entry.push_back(-1);
      end
      slot_before = solver_read_slot;
    end
    solver_read_enable <= 1'b0;

    // The optional capture is either in every entry or in none
    if (model_exact[window] && model_optional[window]) begin
      $display("window %0d: %0d entries match the sums with the early capture of slot 0, %0d the sums without it", window,
               ENTRIES - kept_mismatches, ENTRIES - lost_mismatches);
      if (mismatches == 0 && kept_mismatches > 0 && lost_mismatches > 0) begin
        $display("ERROR window %0d holds the early capture of slot 0 in some entries only", window);
        mismatches++;
      end
    end
    errors += mismatches;
    $display("window %0d: %0d entries checked, %0d mismatches, symbol %0d",
             window, model_exact[window] ? ENTRIES : 0, mismatches, closed_has_symbol);
  endtask

  initial begin
    solver_read_enable  = 1'b0;
    solver_read_address = 9'd0;
    forever begin
      @(negedge clk);
      if (window_closed) begin
        if (closed_half !== 1'(closed_count)) begin
          $display("ERROR window %0d closed half %0d", closed_count, closed_half);
          errors++;
        end
        if (closed_loading !== expected_loading) begin
          $display("ERROR window %0d loading %h, expected %h", closed_count, closed_loading, expected_loading);
          errors++;
        end
        if (model_exact[closed_count] && closed_has_symbol !== model_symbol[closed_count]) begin
          $display("ERROR window %0d symbol flag %0d", closed_count, closed_has_symbol);
          errors++;
        end
        read_half(closed_count);
        closed_count++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  initial begin
    int slot;
    int length;
    bit good;
    bit short_used;

    slot_done        = 1'b0;
    slot_number      = 10'd0;
    slot_window_half = 1'b0;
    slot_good_sample = 1'b0;
    slot_symbol_take = 1'b0;
    slot_symbol      = 2'd0;
    snapshot         = '0;
    for (int window = 0; window < WINDOWS + 2; window++) begin
      model_exact[window]    = (window < WINDOWS);
      model_symbol[window]   = 1'b0;
      model_optional[window] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        model_re[window][entry]    = 0;
        model_im[window][entry]    = 0;
        optional_re[window][entry] = 0;
        optional_im[window][entry] = 0;
      end
    end

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    // Normal windows: full-length slots with gaps and bad slots, at most one
    // of them cut short in each group of ten. Slot 0 of the second window is
    // bad, so its half starts from zero.
    slot = 0;
    for (int window = 0; window < WINDOWS; window++) begin
      for (int number = 0; number < 1024; number++) begin
        good   = ($urandom % 8 != 0) && !(window == 1 && number == 0) && !(number == 20);
        length = SLOT_CYCLES + (($urandom % 4 == 0) ? int'($urandom % GAP_RANGE) : 0);
        if (!good && number % 10 != 0 && ($urandom % 2 == 0)) begin
          length = 1 + int'($urandom % (SLOT_CYCLES - 1));
        end
        if ((window == TURN_WINDOW && number >= 1000) || (window == TURN_WINDOW + 1 && number <= 30)) begin
          good   = (number != 0) || (window != 1);
          length = SLOT_CYCLES;
        end
        if (number % 10 == 1) begin
          short_used = 1'b0;
        end
        if (length < SLOT_CYCLES) begin
          if (short_used) begin
            length = SLOT_CYCLES;
          end
          short_used = 1'b1;
        end
        if (window == LATE_WINDOW && number >= 1001 && number <= 1021) begin
          good   = (number != 1014) && (number != 1019);
          length = good ? SLOT_CYCLES : LATE_SHORT;
        end
        if (window == TAIL_WINDOW - 1 && number >= 1000) begin
          good   = (number <= 1010);
          length = good ? SLOT_CYCLES : WORD_CYCLES;
        end
        if (window == TAIL_WINDOW && number <= 30) begin
          good   = 1'b1;
          length = SLOT_CYCLES;
        end
        emit_slot(window, number, good, symbol_slot(slot), length, window == TAIL_WINDOW && number == 0);
        slot++;
      end
    end

    // Stress window: short dropped slots and a strobe storm. Captures may be
    // lost here, so only the engine's handshakes are checked.
    for (int number = 0; number < STRESS_SLOTS; number++) begin
      good   = ($urandom % 3 != 0);
      length = good ? SLOT_CYCLES : 1 + int'($urandom % 6);
      emit_slot(WINDOWS, number, good, ($urandom % 2 == 0), length);
    end

    // Closing slot of the next window so the stress window is read back
    for (int number = 0; number < 1024; number++) begin
      emit_slot(WINDOWS + 1, number, 1'b1, 1'b0, SLOT_CYCLES);
      if (closed_count > WINDOWS) begin
        break;
      end
    end
    repeat (800) @(negedge clk);

    $display("port cycles between two captures: at most %0d", most_job_ports);

    if (closed_count != WINDOWS + 1) begin
      $display("ERROR %0d windows closed, expected %0d", closed_count, WINDOWS + 1);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS covariance_tb");
    end else begin
      $display("FAIL covariance_tb: %0d errors", errors);
    end
    $finish;
  end

  // Runaway guard
  initial begin
    #(12.5 * 800000);
    $display("FAIL covariance_tb: timeout");
    $finish;
  end

endmodule
