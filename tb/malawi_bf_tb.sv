// ============================================================================
// malawi_bf_tb.sv : Self-checking top-level testbench for Malawi-BF
// ============================================================================

// The bench cannot read the top's parameter, so it is built for the same
// value through this macro (2 or 4)
`ifndef COMPLEX_MACS
`define COMPLEX_MACS 2
`endif

module malawi_bf_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  ELEMENTS          = 16;
  localparam int  DIRECTIONS        = 64;
  localparam int  WINDOW_SLOTS      = 1024;
  localparam int  COMPLEX_MACS      = `COMPLEX_MACS;
  localparam int  WORD_CYCLES       = COMPLEX_MACS == 2 ? 2 : 1;
  localparam int  SLOT_CYCLES       = ELEMENTS * WORD_CYCLES;
  localparam int  WINDOW_CYCLES     = WINDOW_SLOTS * SLOT_CYCLES;
  localparam int  BEAM_LATENCY      = COMPLEX_MACS == 2 ? 7 : 6;
  localparam int  GENERATION_CYCLES = 512;
  localparam real DRIVE_SKEW        = 1.0;
  localparam real SAMPLE_SKEW       = 0.5;
  localparam int  TYPE_STEERING     = 1;
  localparam int  TYPE_TAPER        = 2;
  localparam int  TYPE_PATTERN      = 3;
  localparam int  TYPE_MODE         = 4;

  // The interface bounds neither the command crossing nor the monopulse
  // processing time, so both allowances are generous. Allowances given in
  // slots follow the slot length of the build.
  localparam int  CROSSING_CYCLES   = 96;
  localparam int  REPORT_CYCLES     = 10 * SLOT_CYCLES;
  localparam int  FLAG_MARGIN       = 12;
  localparam int  SWAP_MARGIN       = 3 * SLOT_CYCLES;
  localparam int  GENERATION_MARGIN = 4 * SLOT_CYCLES;
  localparam int  FLAG_LEAD         = 5 * SLOT_CYCLES / 2;
  localparam int  CAPTURE_SPACING   = 10 * SLOT_CYCLES;

  // A window without a symbol sets the solver-fault bit by the later of
  // these counts after its slot 1023 and its slot 1010 end
  localparam int  NO_SYMBOL_CLOSE   = 64;
  localparam int  NO_SYMBOL_CAPTURE = 384;

  // A window's page is in use from the second slot that starts this many
  // core cycles after the window closes
  localparam int  SOLUTION_CYCLES   = 8000;

  // Runs with short dropped slots keep the slots that the covariance
  // engine takes (captures and taken symbols) as far apart in time as at
  // full rate (SLOT_CYCLES per slot), except where a test sets the spacing
  // itself. Every capture slot ends at least CAPTURE_SPACING cycles after
  // the previous one, because the interface lets an earlier one be lost.

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk                   = 1'b0;
  logic         core_rst_n                 = 1'b1;
  logic         servo_clk                  = 1'b0;
  logic         servo_rst_n                = 1'b1;
  logic         west_valid                 = 1'b0;
  logic         west_first                 = 1'b0;
  logic         west_config                = 1'b0;
  logic [3:0]   west_element               = 4'd0;
  logic [9:0]   west_i                     = 10'd0;
  logic [9:0]   west_q                     = 10'd0;
  logic         east_beam_valid;
  logic [127:0] east_beam_data;
  logic         east_beam_sync_strobe      = 1'b0;
  logic         east_servo_valid;
  logic [15:0]  east_servo_azimuth;
  logic [15:0]  east_servo_elevation;
  logic [15:0]  east_servo_level;
  logic [7:0]   east_servo_status;
  logic [5:0]   east_servo_direction       = 6'd0;
  logic         east_servo_direction_valid = 1'b0;
  logic         scan_enable                = 1'b0;
  logic         scan_mode                  = 1'b0;
  logic [7:0]   scan_in                    = 8'd0;
  logic [7:0]   scan_out;

  malawi_bf dut (
    .core_clk                   (core_clk),
    .core_rst_n                 (core_rst_n),
    .servo_clk                  (servo_clk),
    .servo_rst_n                (servo_rst_n),
    .west_valid                 (west_valid),
    .west_first                 (west_first),
    .west_config                (west_config),
    .west_element               (west_element),
    .west_i                     (west_i),
    .west_q                     (west_q),
    .east_beam_valid            (east_beam_valid),
    .east_beam_data             (east_beam_data),
    .east_beam_sync_strobe      (east_beam_sync_strobe),
    .east_servo_valid           (east_servo_valid),
    .east_servo_azimuth         (east_servo_azimuth),
    .east_servo_elevation       (east_servo_elevation),
    .east_servo_level           (east_servo_level),
    .east_servo_status          (east_servo_status),
    .east_servo_direction       (east_servo_direction),
    .east_servo_direction_valid (east_servo_direction_valid),
    .scan_enable                (scan_enable),
    .scan_mode                  (scan_mode),
    .scan_in                    (scan_in),
    .scan_out                   (scan_out)
  );

  // ==========================================================================
  // Scoreboard records
  // ==========================================================================

  class WeightSet;
    int     serial = 0;
    bit     valid = 0;
    bit     unknown = 0;
    int     direction = 0;
    longint trigger_edge = 0;
    int     allowance = 0;
    longint config_words = 0;
    int     wi[3][ELEMENTS];
    int     wq[3][ELEMENTS];
  endclass

  class MmseSet;
    bit     valid = 0;
    int     window = 0;
    int     wi[ELEMENTS];
    int     wq[ELEMENTS];
  endclass

  class Snapshot;
    longint first_edge = 0;
    longint prior_edge = 0;
    longint done_edge = 0;
    longint slot = 0;
    int     xi[ELEMENTS];
    int     xq[ELEMENTS];
  endclass

  class Report;
    int     azimuth = 0;
    int     elevation = 0;
    int     level = 0;
    bit     low_power = 0;
    bit     empty = 0;
    bit     optional = 0;
    bit     arrived = 0;
    longint beam_edge = 0;
    longint arrival_edge = 0;
    longint beam_servo_edge = 0;
    Report  previous = null;
    bit     in_flight = 0;
    longint fall_edge = 0;
    longint last_servo_edge = 0;
    logic [7:0] made_status = '0;
    logic [7:0] made_mask = '0;
  endclass

  class Transition;
    int     window = 0;
    longint from_edge = 0;
    longint until_edge = 0;
    bit     old_value = 0;
    bit     new_value = 0;
  endclass

  // ==========================================================================
  // Run control and messages
  // ==========================================================================

  string       test_name     = "workload";
  int unsigned seed          = 1;
  real         core_period   = 12.5;
  real         servo_period  = 50.0;
  real         servo_offset  = 5.0;
  real         servo_stretch = 0.0;
  int          errors        = 0;
  string       first_error   = "";

  int          error_kinds [string];

  // Prints the first few failures of each kind
  function automatic void fail(string text);
    string kind = text;
    for (int n = 0; n < text.len(); n++) begin
      if (text[n] >= "0" && text[n] <= "9" || n >= 32) begin
        kind = text.substr(0, n - 1);
        break;
      end
    end
    errors++;
    if (errors == 1)
      first_error = text;
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 4 && errors <= 1000)
      $display("[%0.1f ns] CHECK FAILED: %s", $realtime, text);
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic real rand_unit();
    return real'($urandom % 20001) / 10000.0 - 1.0;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int round_real(real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic real abs_real(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // ==========================================================================
  // Reference state of the block
  // ==========================================================================

  // Configuration tables as written through the west port
  int     steer_i     [DIRECTIONS][ELEMENTS];
  int     steer_q     [DIRECTIONS][ELEMENTS];
  bit     steer_known [DIRECTIONS][ELEMENTS];
  int     taper_i     [3][ELEMENTS];
  int     taper_q     [3][ELEMENTS];
  bit     taper_known [3][ELEMENTS];
  int     mode_loading;
  int     mode_floor;
  int     mode_shift;
  bit [127:0] pattern_bits;
  int     pattern_length;

  // Core domain
  longint core_edge;
  int     core_accept;
  bit     core_in_reset;
  bit     core_reset_applied;
  int     core_reset_count;
  longint core_release_edge;
  bit     core_checks_on;

  // Slot parser
  bit     slot_open;
  bit     slot_config;
  int     slot_next;
  longint slot_count;
  int     slot_position;
  int     slot_window;
  int     slot_symbol;
  longint slot_first_edge;
  logic [19:0] slot_words [ELEMENTS];
  bit     strobe_pending;
  int     sequence_k;
  longint config_word_count;
  longint order_event_count;
  longint order_events [$];
  bit     order_doubt [$];
  int     doubtful_words;
  longint last_word_edge;
  longint engine_slot;
  longint engine_edge;
  longint capture_edge;
  longint last_capture_slot_edge;

  // Beam expectations and sum, azimuth, elevation pages
  Snapshot  beam_queue [$];
  WeightSet beam_sets [$];
  int     set_serial;
  bit     beam_wild;
  int     beam_wild_serial;
  longint generation_busy_until;
  int     bench_direction;
  int     previous_direction;
  bit     direction_unknown;
  bit     allow_stale;
  logic [127:0] last_beam_data;
  longint beams_checked;
  longint beams_unchecked;
  Transition beams_valid_history [$];
  longint previous_beam_edge;
  longint last_snapshot_edge;

  // Covariance, cross-correlation and MMSE pages
  longint cov_re   [2][ELEMENTS][ELEMENTS];
  longint cov_im   [2][ELEMENTS][ELEMENTS];
  longint cross_re [2][ELEMENTS];
  longint cross_im [2][ELEMENTS];
  int     symbol_count [2];
  Snapshot early_capture [2];
  bit     early_capture_allowed = 1'b0;
  MmseSet mmse_sets [$];
  bit     mmse_used [int];
  int     windows_closed;
  int     force_window;
  longint force_slot;
  longint window_start_edge [int];
  longint window_close_edge [int];
  Transition mmse_valid_history [$];
  Transition fault_history [$];
  bit     fault_state;
  longint fault_due_edge;
  int     accuracy_worst;
  int     solutions;
  int     faults;
  longint update_max;
  int     update_count;
  int     update_window;

  // Monopulse
  int     mono_seen;
  int     mono_included;
  int     mono_shift;
  longint mono_sum_az;
  longint mono_sum_el;
  longint mono_sum_level;
  bit     mono_low;
  Report  report_queue [$];
  Report  last_report;
  int     report_number;
  int     reports_arrived;
  longint arrived_beam_edge;
  int     reports_empty;
  int     report_latency_max;
  int     status_seen [8];

  // Servo domain
  longint servo_edge;
  int     servo_accept;
  int     servo_awake;
  bit     servo_in_reset;
  bit     servo_reset_applied;
  longint servo_busy_edge;
  int     core_low_count;
  int     core_high_count;
  int     held_direction;
  bit     held_valid;
  bit     held_unknown;
  int     alternative_direction;
  longint refusal_events [$];
  bit     refusal_doubt [$];
  longint last_arrival_servo_edge;
  logic [15:0] shown_azimuth;
  logic [15:0] shown_elevation;
  logic [15:0] shown_level;
  logic [7:0]  shown_status;
  int     commands_accepted;
  int     commands_refused;

  // Shared write data buses (bus 0 weight controller, bus 1 solver)
  int     bus_probes      [2];
  int     bus_writes      [2];
  string  bus_writers     [2];
  longint bus_write_total [2];
  int     bus_write_most  [2];
  bit     bus_judged;
  bit     steer_written;
  bit     weight_written;
  longint steer_write_edge;
  longint weight_write_edge;
  longint bus_neighbours;

  // Measurements
  int     latency_max;
  longint rate_first_edge;
  longint rate_first_slot;
  longint rate_last_edge;
  longint rate_last_slot;
  bit     rate_on;

  // Model vectors
  bit           model_on;
  int           model_beam_index;
  int           model_report_index;
  bit           model_locked;
  longint       model_lock_window;
  logic [27:0]  model_setup   [0:32767];
  logic [27:0]  model_samples [0:262143];
  logic [159:0] model_beams   [0:32767];
  logic [55:0]  model_reports [0:8191];
  logic [31:0]  model_counts  [0:3];
  logic [7:0]   model_direction [0:0];

  function automatic void model_power_up();
    foreach (steer_known[d, e]) begin
      steer_i[d][e]     = 0;
      steer_q[d][e]     = 0;
      steer_known[d][e] = 1'b0;
    end
    foreach (taper_known[b, e]) begin
      taper_i[b][e]     = 0;
      taper_q[b][e]     = 0;
      taper_known[b][e] = 1'b0;
    end
    core_edge               = 0;
    core_accept             = 0;
    core_in_reset           = 1'b0;
    core_reset_applied      = 1'b0;
    core_reset_count        = 0;
    core_release_edge       = 0;
    core_checks_on          = 1'b0;
    config_word_count       = 0;
    order_event_count       = 0;
    doubtful_words          = 0;
    last_word_edge          = -WORD_CYCLES;
    set_serial              = 0;
    bench_direction         = -1;
    previous_direction      = -1;
    direction_unknown       = 1'b0;
    allow_stale             = 1'b0;
    beams_checked           = 0;
    beams_unchecked         = 0;
    windows_closed          = 0;
    solutions               = 0;
    accuracy_worst          = 0;
    faults                  = 0;
    update_max              = -1;
    update_count            = 0;
    update_window           = -1;
    bus_judged              = 1'b0;
    steer_written           = 1'b0;
    weight_written          = 1'b0;
    steer_write_edge        = -100;
    weight_write_edge       = -100;
    bus_neighbours          = 0;
    foreach (bus_writes[b]) begin
      bus_writes[b]      = 0;
      bus_writers[b]     = "";
      bus_write_total[b] = 0;
      bus_write_most[b]  = 0;
    end
    report_number           = 0;
    reports_arrived         = 0;
    arrived_beam_edge       = -1;
    reports_empty           = 0;
    report_latency_max      = 0;
    foreach (status_seen[b])
      status_seen[b] = 0;
    servo_edge              = 0;
    servo_accept            = 0;
    servo_awake             = 0;
    servo_in_reset          = 1'b0;
    servo_reset_applied     = 1'b0;
    servo_busy_edge         = 0;
    core_low_count          = 0;
    core_high_count         = 0;
    held_direction          = 0;
    held_valid              = 1'b0;
    held_unknown            = 1'b0;
    alternative_direction   = -1;
    last_arrival_servo_edge = 0;
    shown_azimuth           = '0;
    shown_elevation         = '0;
    shown_level             = '0;
    shown_status            = '0;
    commands_accepted       = 0;
    commands_refused        = 0;
    latency_max             = 0;
    rate_on                 = 1'b0;
    rate_first_edge         = -1;
    rate_first_slot         = 0;
    rate_last_edge          = 0;
    rate_last_slot          = 0;
    model_on                = 1'b0;
    model_beam_index        = 0;
    model_report_index      = 0;
    model_locked            = 1'b0;
    model_lock_window       = 0;
    last_report             = null;
    clear_core_model();
  endfunction

  // State that a core reset clears (SRAM contents are kept)
  function automatic void clear_core_model();
    WeightSet blank;
    MmseSet   none;
    mode_loading          = 16'h0100;
    mode_floor            = 0;
    mode_shift            = 4;
    pattern_bits          = '0;
    pattern_length        = 0;
    slot_open             = 1'b0;
    slot_config           = 1'b0;
    slot_next             = 0;
    slot_count            = 0;
    slot_position         = 0;
    slot_window           = 0;
    slot_symbol           = -1;
    strobe_pending        = 1'b0;
    sequence_k            = -1;
    engine_slot           = 0;
    engine_edge           = core_edge;
    capture_edge          = core_edge - CAPTURE_SPACING;
    last_capture_slot_edge = core_edge;
    order_events.delete();
    order_doubt.delete();
    beam_queue.delete();
    beam_sets.delete();
    blank                 = new();
    blank.serial          = ++set_serial;
    blank.valid           = 1'b0;
    blank.direction       = -1;
    blank.trigger_edge    = core_edge;
    beam_sets.push_back(blank);
    beam_wild             = 1'b0;
    beam_wild_serial      = 0;
    generation_busy_until = 0;
    last_beam_data        = '0;
    previous_beam_edge    = core_edge;
    last_snapshot_edge    = core_edge;
    for (int h = 0; h < 2; h++) begin
      clear_window(h);
    end
    mmse_sets.delete();
    none                  = new();
    none.valid            = 1'b0;
    none.window           = -1;
    mmse_sets.push_back(none);
    mmse_used.delete();
    window_start_edge.delete();
    force_window          = -1;
    force_slot            = 0;
    window_close_edge.delete();
    fault_state           = 1'b0;
    fault_due_edge        = -1;
    beams_valid_history.delete();
    mmse_valid_history.delete();
    fault_history.delete();
    mono_seen             = 0;
    mono_included         = 0;
    mono_sum_az           = 0;
    mono_sum_el           = 0;
    mono_sum_level        = 0;
    mono_low              = 1'b0;
  endfunction

  function automatic void clear_window(int index);
    for (int i = 0; i < ELEMENTS; i++) begin
      cross_re[index][i] = 0;
      cross_im[index][i] = 0;
      for (int j = 0; j < ELEMENTS; j++) begin
        cov_re[index][i][j] = 0;
        cov_im[index][i][j] = 0;
      end
    end
    symbol_count[index] = 0;
    early_capture[index] = null;
  endfunction

  // ==========================================================================
  // Weights and beams
  // ==========================================================================

  function automatic void weight_product(int si, int sq, int ti, int tq, output int wi, output int wq);
    longint re;
    longint im;
    re = longint'(si) * ti - longint'(sq) * tq;
    im = longint'(si) * tq + longint'(sq) * ti;
    wi = sat16((re + 16384) >>> 15);
    wq = sat16((im + 16384) >>> 15);
  endfunction

  function automatic logic [31:0] round_beam(longint acc_i, longint acc_q);
    logic [15:0] bi;
    logic [15:0] bq;
    bi = 16'(sat16((acc_i + 8192) >>> 14));
    bq = 16'(sat16((acc_q + 8192) >>> 14));
    return {bi, bq};
  endfunction

  function automatic logic [31:0] set_beam(WeightSet set, int beam, Snapshot snap);
    longint acc_i = 0;
    longint acc_q = 0;
    if (!set.valid)
      return 32'd0;
    for (int e = 0; e < ELEMENTS; e++) begin
      acc_i += longint'(set.wi[beam][e]) * snap.xi[e] - longint'(set.wq[beam][e]) * snap.xq[e];
      acc_q += longint'(set.wi[beam][e]) * snap.xq[e] + longint'(set.wq[beam][e]) * snap.xi[e];
    end
    return round_beam(acc_i, acc_q);
  endfunction

  function automatic logic [95:0] set_beams(WeightSet set, Snapshot snap);
    return {set_beam(set, 0, snap), set_beam(set, 1, snap), set_beam(set, 2, snap)};
  endfunction

  function automatic logic [31:0] mmse_beam(MmseSet set, Snapshot snap);
    longint acc_i = 0;
    longint acc_q = 0;
    if (!set.valid)
      return 32'd0;
    for (int e = 0; e < ELEMENTS; e++) begin
      acc_i += longint'(set.wi[e]) * snap.xi[e] - longint'(set.wq[e]) * snap.xq[e];
      acc_q += longint'(set.wi[e]) * snap.xq[e] + longint'(set.wq[e]) * snap.xi[e];
    end
    return round_beam(acc_i, acc_q);
  endfunction

  // ==========================================================================
  // Page generation model
  // ==========================================================================

  function automatic void generation_trigger(string reason, int allowance);
    WeightSet set = new();
    set.serial       = ++set_serial;
    set.direction    = bench_direction;
    set.valid        = bench_direction >= 0;
    set.unknown      = direction_unknown;
    set.trigger_edge = core_edge;
    set.allowance    = allowance;
    set.config_words = config_word_count;
    if (set.valid) begin
      for (int b = 0; b < 3; b++) begin
        for (int e = 0; e < ELEMENTS; e++) begin
          weight_product(steer_i[bench_direction][e], steer_q[bench_direction][e],
                         taper_i[b][e], taper_q[b][e], set.wi[b][e], set.wq[b][e]);
          if (!steer_known[bench_direction][e] || !taper_known[b][e])
            set.unknown = 1'b1;
        end
      end
    end
    beam_sets.push_back(set);
    generation_busy_until = core_edge + allowance + GENERATION_CYCLES + GENERATION_MARGIN;
  endfunction

  function automatic longint set_deadline(WeightSet set);
    return set.trigger_edge + set.allowance + GENERATION_CYCLES + SWAP_MARGIN + (config_word_count - set.config_words);
  endfunction

  // A write that a running generation may or may not read leaves an
  // intermediate page that the bench cannot predict.
  function automatic void relevant_write(bit steering, int direction);
    if (core_edge > generation_busy_until + (config_word_count - beam_sets[$].config_words))
      return;
    if (steering && direction != bench_direction && direction != previous_direction)
      return;
    beam_wild        = 1'b1;
    beam_wild_serial = beam_sets[$].serial;
  endfunction

  function automatic void note_transition(ref Transition history [$], input longint from_edge,
                                          input longint until_edge, input bit old_value, input bit new_value);
    Transition change;
    if (old_value == new_value)
      return;
    change            = new();
    change.from_edge  = from_edge;
    change.until_edge = until_edge;
    change.old_value   = old_value;
    change.new_value   = new_value;
    change.window      = -1;
    history.push_back(change);
    if (history.size() > 16)
      void'(history.pop_front());
  endfunction

  function automatic void check_beam_pages(Snapshot snap, logic [127:0] data);
    int found = -1;
    bit any_unknown = 1'b0;
    bit was_valid;
    logic [95:0] expected;
    foreach (beam_sets[i]) begin
      if (beam_sets[i].unknown) begin
        any_unknown = 1'b1;
        continue;
      end
      if (set_beams(beam_sets[i], snap) == data[127:32]) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      if (beam_wild || any_unknown || direction_unknown) begin
        beams_unchecked++;
        return;
      end
      expected = set_beams(beam_sets[$], snap);
      fail($sformatf("beams of snapshot (slot %0d, edge %0d): got sum %h az %h el %h, expected sum %h az %h el %h (direction %0d, %0d page sets pending)",
                     snap.slot, snap.done_edge, data[127:96], data[95:64], data[63:32],
                     expected[95:64], expected[63:32], expected[31:0], beam_sets[$].direction, beam_sets.size() - 1));
      return;
    end
    beams_checked++;
    was_valid = beam_sets[0].valid;
    for (int k = 0; k < found; k++) begin
      void'(beam_sets.pop_front());
    end
    note_transition(beams_valid_history, previous_beam_edge - FLAG_LEAD, core_edge, was_valid, beam_sets[0].valid);
    if (beam_sets[0].serial > beam_wild_serial)
      beam_wild = 1'b0;

    // A swap takes effect when a snapshot's last element is sampled, so new
    // pages are due once the previous snapshot ended after the deadline
    if (beam_sets.size() > 1 && !allow_stale && !beam_sets[$].unknown && snap.prior_edge > set_deadline(beam_sets[$])) begin
      if (set_beams(beam_sets[$], snap) == data[127:32]) begin
        while (beam_sets.size() > 1) begin
          void'(beam_sets.pop_front());
        end
      end else begin
        fail($sformatf("snapshot at edge %0d still uses old pages, the previous snapshot ended %0d cycles after the last generation start",
                       snap.done_edge, snap.prior_edge - beam_sets[$].trigger_edge));
        while (beam_sets.size() > 1) begin
          void'(beam_sets.pop_front());
        end
      end
    end
  endfunction

  function automatic void check_mmse_page(Snapshot snap, logic [127:0] data);
    int found = -1;
    bit was_valid;
    logic [31:0] expected;
    if (force_window >= 0 && snap.slot >= force_slot) begin
      force_mmse(force_window);
      force_window = -1;
    end
    foreach (mmse_sets[i]) begin
      if (mmse_beam(mmse_sets[i], snap) == data[31:0]) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      expected = mmse_beam(mmse_sets[$], snap);
      fail($sformatf("MMSE beam of snapshot (slot %0d): got %h, expected %h (window %0d weights) or an earlier set",
                     snap.slot, data[31:0], expected, mmse_sets[$].window));
      return;
    end

    // The first snapshot that tells two pages of one window apart drops
    // the other one
    if (found + 1 < mmse_sets.size() && mmse_sets[found + 1].window == mmse_sets[found].window &&
        mmse_beam(mmse_sets[found + 1], snap) != data[31:0])
      mmse_sets.delete(found + 1);
    if (found == 0)
      return;
    was_valid = mmse_sets[0].valid;
    for (int k = 0; k < found; k++) begin
      void'(mmse_sets.pop_front());
    end
    note_transition(mmse_valid_history, previous_beam_edge - FLAG_LEAD, core_edge, was_valid, mmse_sets[0].valid);
    settle_fault(mmse_sets[0].window);
    mmse_used[mmse_sets[0].window] = 1'b1;
    if (window_close_edge.exists(mmse_sets[0].window)) begin
      longint update = core_edge - window_close_edge[mmse_sets[0].window];
      if (update < 0)
        update = 0;
      update_count++;
      if (update > update_max) begin
        update_max    = update;
        update_window = mmse_sets[0].window;
      end
    end
  endfunction

  // The weights of a window must be in use once the following window closes
  function automatic void force_mmse(int window);
    bit was_valid = mmse_sets[0].valid;
    while (mmse_sets.size() > 1 && mmse_sets[1].window <= window) begin
      if (mmse_sets[0].window == mmse_sets[1].window && (mmse_sets.size() == 2 || mmse_sets[2].window > window))
        break;
      void'(mmse_sets.pop_front());
    end
    note_transition(mmse_valid_history, core_edge - WINDOW_CYCLES, core_edge, was_valid, mmse_sets[0].valid);
    settle_fault(window);
  endfunction

  function automatic void settle_fault(int window);
    foreach (fault_history[i]) begin
      if (fault_history[i].window <= window && fault_history[i].until_edge > core_edge)
        fault_history[i].until_edge = core_edge;
    end
  endfunction

  // ==========================================================================
  // MMSE solution in fixed point
  // ==========================================================================

  localparam longint OPERAND_LIMIT = (longint'(1) << 23) - 1;
  localparam int     ACC_BITS      = 50;
  localparam int     ACCURACY_LSB  = 64;

  function automatic longint wrap_bits(longint value, int bits);
    longint modulus = longint'(1) << bits;
    value = value & (modulus - 1);
    if (value >= modulus / 2)
      value = value - modulus;
    return value;
  endfunction

  function automatic longint sat24(longint value);
    if (value > OPERAND_LIMIT)
      return OPERAND_LIMIT;
    if (value < -OPERAND_LIMIT)
      return -OPERAND_LIMIT;
    return value;
  endfunction

  function automatic int bit_length(longint value);
    int length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic longint abs_long(longint value);
    return value < 0 ? -value : value;
  endfunction

  // Largest mu below 2^23 with mu^2 * m <= 2^68, found bit by bit
  function automatic longint reciprocal_root(longint mantissa);
    logic [127:0] product;
    longint       root = 0;
    longint       trial;
    for (int b = 22; b >= 0; b--) begin
      trial   = root | (longint'(1) << b);
      product = 128'(trial) * 128'(trial) * 128'(mantissa);
      if (product <= (128'd1 << 68))
        root = trial;
    end
    return root;
  endfunction

  function automatic longint scale_term(longint term, longint root, int exponent);
    int     shift      = 23 - exponent;
    longint normalized = sat24((term + (longint'(1) << (shift - 1))) >>> shift);
    return sat24((normalized * root + (longint'(1) << 21)) >>> 22);
  endfunction

  // Returns 0 where the solver keeps the previous weights. Row 16 of the
  // factor holds conj(p), then conj(y) and finally conj(w), the page value.
  // The solvers take the window as arguments and are kept out of line,
  // because Verilator would otherwise unroll them at every call site.
  function automatic bit fixed_solution(input longint r_re [ELEMENTS][ELEMENTS], input longint r_im [ELEMENTS][ELEMENTS],
                                        input longint p_re [ELEMENTS], input longint p_im [ELEMENTS],
                                        input int loading, output int page_i [ELEMENTS], output int page_q [ELEMENTS]);
    /*verilator no_inline_task*/
    longint a_re [ELEMENTS + 1][ELEMENTS];
    longint a_im [ELEMENTS + 1][ELEMENTS];
    longint root [ELEMENTS];
    int     exponent [ELEMENTS];
    longint diagonal_max = 0;
    longint vector_max   = 0;
    longint largest      = 0;
    longint term_re;
    longint term_im;
    longint part;
    int     matrix_shift;
    int     back_shift;
    int     vector_shift;
    int     shift;

    // Copy with loading, A[i][j] = conj(R[j][i])
    for (int j = 0; j < ELEMENTS; j++) begin
      for (int i = j; i < ELEMENTS; i++) begin
        a_re[i][j] = wrap_bits(r_re[j][i], 32);
        a_im[i][j] = wrap_bits(-r_im[j][i], 32);
      end
      a_re[j][j]        = wrap_bits(a_re[j][j] + 4096 * longint'(loading), 32);
      a_re[ELEMENTS][j] = wrap_bits(p_re[j], 32);
      a_im[ELEMENTS][j] = wrap_bits(-p_im[j], 32);
      if (a_re[j][j] > diagonal_max)
        diagonal_max = a_re[j][j];
      if (abs_long(a_re[ELEMENTS][j]) > vector_max)
        vector_max = abs_long(a_re[ELEMENTS][j]);
      if (abs_long(a_im[ELEMENTS][j]) > vector_max)
        vector_max = abs_long(a_im[ELEMENTS][j]);
    end
    if (vector_max == 0)
      return 1'b0;

    // Block shifts
    matrix_shift = 46 - bit_length(diagonal_max);
    back_shift   = (11 + (loading == 0 ? 1 : bit_length(loading)) + matrix_shift) >>> 1;
    vector_shift = 20 + back_shift - bit_length(vector_max);
    if (vector_shift < 0)
      vector_shift = 0;

    // Factorization and forward substitution
    for (int j = 0; j < ELEMENTS; j++) begin
      term_re = wrap_bits(a_re[j][j] << matrix_shift, ACC_BITS);
      for (int k = 0; k < j; k++) begin
        term_re = wrap_bits(term_re - (a_re[j][k] * a_re[j][k] + a_im[j][k] * a_im[j][k]), ACC_BITS);
      end
      if (term_re <= 0)
        return 1'b0;
      exponent[j] = (46 - bit_length(term_re)) >>> 1;
      root[j]     = reciprocal_root((term_re << (2 * exponent[j])) >>> 22);
      for (int i = j + 1; i <= ELEMENTS; i++) begin
        shift   = i == ELEMENTS ? vector_shift : matrix_shift;
        term_re = wrap_bits(a_re[i][j] << shift, ACC_BITS);
        term_im = wrap_bits(a_im[i][j] << shift, ACC_BITS);
        for (int k = 0; k < j; k++) begin
          term_re = wrap_bits(term_re - (a_re[i][k] * a_re[j][k] + a_im[i][k] * a_im[j][k]), ACC_BITS);
          term_im = wrap_bits(term_im - (a_im[i][k] * a_re[j][k] - a_re[i][k] * a_im[j][k]), ACC_BITS);
        end
        a_re[i][j] = scale_term(term_re, root[j], exponent[j]);
        a_im[i][j] = scale_term(term_im, root[j], exponent[j]);
      end
    end

    // Back substitution
    for (int i = ELEMENTS - 1; i >= 0; i--) begin
      term_re = wrap_bits(a_re[ELEMENTS][i] << back_shift, ACC_BITS);
      term_im = wrap_bits(a_im[ELEMENTS][i] << back_shift, ACC_BITS);
      for (int k = i + 1; k < ELEMENTS; k++) begin
        term_re = wrap_bits(term_re - (a_re[k][i] * a_re[ELEMENTS][k] - a_im[k][i] * a_im[ELEMENTS][k]), ACC_BITS);
        term_im = wrap_bits(term_im - (a_im[k][i] * a_re[ELEMENTS][k] + a_re[k][i] * a_im[ELEMENTS][k]), ACC_BITS);
      end
      a_re[ELEMENTS][i] = scale_term(term_re, root[i], exponent[i]);
      a_im[ELEMENTS][i] = scale_term(term_im, root[i], exponent[i]);
      if (abs_long(a_re[ELEMENTS][i]) > largest)
        largest = abs_long(a_re[ELEMENTS][i]);
      if (abs_long(a_im[ELEMENTS][i]) > largest)
        largest = abs_long(a_im[ELEMENTS][i]);
    end
    if (largest == 0)
      return 1'b0;

    // Normalization to 16 bits
    shift = 14 - bit_length(largest);
    for (int e = 0; e < ELEMENTS; e++) begin
      for (int part_index = 0; part_index < 2; part_index++) begin
        part = part_index == 0 ? a_re[ELEMENTS][e] : a_im[ELEMENTS][e];
        if (shift >= 0)
          part = part << shift;
        else
          part = (part + (longint'(1) << (-shift - 1))) >>> -shift;
        if (part_index == 0)
          page_i[e] = signed16(16'(part));
        else
          page_q[e] = signed16(16'(part));
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // MMSE solution in double precision
  // ==========================================================================

  // Returns the largest part difference in LSB between the page and the
  // double-precision conj(w) under the same normalization, or -1 where the
  // double-precision factorization fails
  function automatic int accuracy_lsb(input longint r_re [ELEMENTS][ELEMENTS], input longint r_im [ELEMENTS][ELEMENTS],
                                      input longint p_re [ELEMENTS], input longint p_im [ELEMENTS],
                                      input int loading, input int page_i [ELEMENTS], input int page_q [ELEMENTS]);
    /*verilator no_inline_task*/
    real ar [ELEMENTS][ELEMENTS];
    real ai [ELEMENTS][ELEMENTS];
    real lr [ELEMENTS][ELEMENTS];
    real li [ELEMENTS][ELEMENTS];
    real yr [ELEMENTS];
    real yi [ELEMENTS];
    real wr [ELEMENTS];
    real wi [ELEMENTS];
    real sum_r;
    real sum_i;
    real pivot;
    real largest = 0.0;
    real page_largest = 0.0;
    real worst = 0.0;
    int  shift;

    // Loaded covariance, Hermitian
    for (int i = 0; i < ELEMENTS; i++) begin
      for (int j = i; j < ELEMENTS; j++) begin
        ar[i][j] = real'(r_re[i][j]);
        ai[i][j] = real'(r_im[i][j]);
        ar[j][i] = ar[i][j];
        ai[j][i] = -ai[i][j];
      end
      ar[i][i] = ar[i][i] + 4096.0 * real'(loading);
      ai[i][i] = 0.0;
    end

    // Cholesky factor
    for (int j = 0; j < ELEMENTS; j++) begin
      pivot = ar[j][j];
      for (int k = 0; k < j; k++) begin
        pivot = pivot - (lr[j][k] * lr[j][k] + li[j][k] * li[j][k]);
      end
      if (pivot <= 0.0)
        return -1;
      lr[j][j] = $sqrt(pivot);
      li[j][j] = 0.0;
      for (int i = j + 1; i < ELEMENTS; i++) begin
        sum_r = ar[i][j];
        sum_i = ai[i][j];
        for (int k = 0; k < j; k++) begin
          sum_r = sum_r - (lr[i][k] * lr[j][k] + li[i][k] * li[j][k]);
          sum_i = sum_i - (li[i][k] * lr[j][k] - lr[i][k] * li[j][k]);
        end
        lr[i][j] = sum_r / lr[j][j];
        li[i][j] = sum_i / lr[j][j];
      end
    end

    // Forward and back substitution
    for (int i = 0; i < ELEMENTS; i++) begin
      sum_r = real'(p_re[i]);
      sum_i = real'(p_im[i]);
      for (int k = 0; k < i; k++) begin
        sum_r = sum_r - (lr[i][k] * yr[k] - li[i][k] * yi[k]);
        sum_i = sum_i - (lr[i][k] * yi[k] + li[i][k] * yr[k]);
      end
      yr[i] = sum_r / lr[i][i];
      yi[i] = sum_i / lr[i][i];
    end
    for (int i = ELEMENTS - 1; i >= 0; i--) begin
      sum_r = yr[i];
      sum_i = yi[i];
      for (int k = i + 1; k < ELEMENTS; k++) begin
        sum_r = sum_r - (lr[k][i] * wr[k] + li[k][i] * wi[k]);
        sum_i = sum_i - (lr[k][i] * wi[k] - li[k][i] * wr[k]);
      end
      wr[i] = sum_r / lr[i][i];
      wi[i] = sum_i / lr[i][i];
    end

    // Scale by the octave of the page, so that a largest part next to an
    // octave boundary is compared at the normalization the block chose
    for (int i = 0; i < ELEMENTS; i++) begin
      if (abs_real(wr[i]) > largest) largest = abs_real(wr[i]);
      if (abs_real(wi[i]) > largest) largest = abs_real(wi[i]);
      if (abs_real(real'(page_i[i])) > page_largest) page_largest = abs_real(real'(page_i[i]));
      if (abs_real(real'(page_q[i])) > page_largest) page_largest = abs_real(real'(page_q[i]));
    end
    if (largest == 0.0)
      return -1;
    shift = $rtoi($floor($ln(page_largest / largest) / $ln(2.0) + 0.5));
    for (int i = 0; i < ELEMENTS; i++) begin
      if (abs_real(real'(page_i[i]) - wr[i] * (2.0 ** shift)) > worst)
        worst = abs_real(real'(page_i[i]) - wr[i] * (2.0 ** shift));
      if (abs_real(real'(page_q[i]) + wi[i] * (2.0 ** shift)) > worst)
        worst = abs_real(real'(page_q[i]) + wi[i] * (2.0 ** shift));
    end
    return $rtoi($ceil(worst));
  endfunction

  // A window is solved when it closes, with the loading of that moment, and
  // its page is compared exactly
  function automatic void solve_window(int window);
    int     index = window % 2;
    int     page_i [ELEMENTS];
    int     page_q [ELEMENTS];
    int     error_lsb;
    bit     fault;
    MmseSet set;
    Snapshot early;
    longint early_re [ELEMENTS][ELEMENTS];
    longint early_im [ELEMENTS][ELEMENTS];

    fault = symbol_count[index] == 0 ||
            !fixed_solution(cov_re[index], cov_im[index], cross_re[index], cross_im[index], mode_loading, page_i, page_q);
    note_transition(fault_history, core_edge, 64'h7fff_ffff_ffff_ffff, fault_state, fault);
    if (fault_state != fault)
      fault_history[$].window = window;

    // Without a symbol the fault is known at the close
    if (symbol_count[index] == 0) begin
      fault_due_edge = core_edge + NO_SYMBOL_CLOSE;
      if (last_capture_slot_edge + NO_SYMBOL_CAPTURE > fault_due_edge)
        fault_due_edge = last_capture_slot_edge + NO_SYMBOL_CAPTURE;
      if (fault_state != fault)
        fault_history[$].until_edge = fault_due_edge;
    end
    fault_state = fault;
    windows_closed++;
    if (fault) begin
      faults++;
      return;
    end

    // Accuracy against double precision, which the interface bounds for
    // loading of at least 0x0010
    error_lsb = accuracy_lsb(cov_re[index], cov_im[index], cross_re[index], cross_im[index], mode_loading, page_i, page_q);
    if (error_lsb > accuracy_worst)
      accuracy_worst = error_lsb;
    if (mode_loading >= 16'h0010 && (error_lsb < 0 || error_lsb > ACCURACY_LSB))
      fail($sformatf("window %0d weights are %0d LSB from the double-precision solution, %0d allowed",
                     window, error_lsb, ACCURACY_LSB));

    set        = new();
    set.valid  = 1'b1;
    set.window = window;
    set.wi     = page_i;
    set.wq     = page_q;
    mmse_sets.push_back(set);
    solutions++;

    // A capture slot that ended early may be lost, so the solution without
    // it is a second page of the same window
    if (early_capture[index] == null)
      return;
    early    = early_capture[index];
    early_re = cov_re[index];
    early_im = cov_im[index];
    for (int i = 0; i < ELEMENTS; i++) begin
      for (int j = i; j < ELEMENTS; j++) begin
        early_re[i][j] -= longint'(early.xi[i]) * early.xi[j] + longint'(early.xq[i]) * early.xq[j];
        early_im[i][j] -= longint'(early.xq[i]) * early.xi[j] - longint'(early.xi[i]) * early.xq[j];
      end
    end
    if (!fixed_solution(early_re, early_im, cross_re[index], cross_im[index], mode_loading, page_i, page_q))
      return;
    error_lsb = accuracy_lsb(early_re, early_im, cross_re[index], cross_im[index], mode_loading, page_i, page_q);
    if (error_lsb > accuracy_worst)
      accuracy_worst = error_lsb;
    if (mode_loading >= 16'h0010 && (error_lsb < 0 || error_lsb > ACCURACY_LSB))
      fail($sformatf("window %0d weights without slot %0d are %0d LSB from the double-precision solution, %0d allowed",
                     window, early.slot, error_lsb, ACCURACY_LSB));
    set        = new();
    set.valid  = 1'b1;
    set.window = window;
    set.wi     = page_i;
    set.wq     = page_q;
    mmse_sets.push_back(set);
  endfunction

  // ==========================================================================
  // West port model
  // ==========================================================================

  function automatic void order_event(bit doubtful);
    order_event_count++;
    order_events.push_back(core_edge);
    order_doubt.push_back(doubtful);
    if (order_events.size() > 256) begin
      void'(order_events.pop_front());
      void'(order_doubt.pop_front());
    end
  endfunction

  function automatic void slot_end(bit good);
    if (!good)
      order_event(1'b0);
    if (slot_position == 1010)
      last_capture_slot_edge = core_edge;
    if (slot_position == WINDOW_SLOTS - 1) begin
      window_close_edge[slot_window] = core_edge;
      solve_window(slot_window);
      clear_window(slot_window % 2);
    end
  endfunction

  function automatic void symbol_value(int k, output int re, output int im);
    re = pattern_bits[2 * k] ? -1 : 1;
    im = pattern_bits[2 * k + 1] ? -1 : 1;
  endfunction

  function automatic void snapshot_end();
    Snapshot snap = new();
    int      target;
    int      sr;
    int      si;
    snap.first_edge = slot_first_edge;
    snap.prior_edge = last_snapshot_edge;
    last_snapshot_edge = core_edge;
    snap.done_edge       = core_edge;
    snap.slot       = slot_count - 1;
    for (int e = 0; e < ELEMENTS; e++) begin
      snap.xi[e] = int'($signed(slot_words[e][19:10]));
      snap.xq[e] = int'($signed(slot_words[e][9:0]));
    end
    beam_queue.push_back(snap);

    // Covariance capture
    if (slot_position % 10 == 0 && slot_position <= 1010) begin
      if (core_edge - capture_edge < CAPTURE_SPACING && early_capture_allowed)
        early_capture[slot_window % 2] = snap;
      else if (core_edge - capture_edge < CAPTURE_SPACING)
        fail($sformatf("bench ended capture slot %0d only %0d cycles after the previous capture", snap.slot,
                       core_edge - capture_edge));
      capture_edge = core_edge;
      for (int i = 0; i < ELEMENTS; i++) begin
        for (int j = i; j < ELEMENTS; j++) begin
          cov_re[slot_window % 2][i][j] += longint'(snap.xi[i]) * snap.xi[j] + longint'(snap.xq[i]) * snap.xq[j];
          cov_im[slot_window % 2][i][j] += longint'(snap.xq[i]) * snap.xi[j] - longint'(snap.xi[i]) * snap.xq[j];
        end
      end
    end

    // Cross-correlation with the frame-sync symbol
    if (slot_symbol >= 0 && slot_symbol % 10 == 0) begin
      target = slot_position >= 1021 ? slot_window + 1 : slot_window;
      symbol_value(slot_symbol, sr, si);
      for (int i = 0; i < ELEMENTS; i++) begin
        cross_re[target % 2][i] += longint'(snap.xi[i]) * sr + longint'(snap.xq[i]) * si;
        cross_im[target % 2][i] += longint'(snap.xq[i]) * sr - longint'(snap.xi[i]) * si;
      end
      symbol_count[target % 2]++;
    end
  endfunction

  function automatic void packet_word(int word, logic [19:0] value);
    int packet_type;
    int header;
    int element;
    int direction;
    int beam;
    config_word_count++;
    if (word == 0)
      return;
    packet_type = int'(slot_words[0][19:16]);
    header      = int'(slot_words[0][15:0]);
    if (word > 8 || word % 2 != 0)
      return;
    element = 4 * (header & 3) + (word - 2) / 2;
    if (packet_type == TYPE_STEERING) begin
      direction = (header >> 8) & 63;
      steer_i[direction][element]     = signed16(slot_words[word - 1][15:0]);
      steer_q[direction][element]     = signed16(value[15:0]);
      steer_known[direction][element] = 1'b1;
      relevant_write(1'b1, direction);
    end else if (packet_type == TYPE_TAPER) begin
      beam = (header >> 8) & 3;
      if (beam == 3)
        return;
      taper_i[beam][element]     = signed16(slot_words[word - 1][15:0]);
      taper_q[beam][element]     = signed16(value[15:0]);
      taper_known[beam][element] = 1'b1;
      relevant_write(1'b0, -1);
    end
  endfunction

  function automatic void packet_end();
    int packet_type = int'(slot_words[0][19:16]);
    int header      = int'(slot_words[0][15:0]);
    case (packet_type)
      TYPE_STEERING: begin
        if (bench_direction >= 0 && ((header >> 8) & 63) == bench_direction)
          generation_trigger("steering", 0);
      end
      TYPE_TAPER: begin
        if (((header >> 8) & 3) != 3 && bench_direction >= 0)
          generation_trigger("taper", 0);
      end
      TYPE_PATTERN: begin
        for (int w = 1; w <= 8; w++) begin
          pattern_bits[16 * (w - 1) +: 16] = slot_words[w][15:0];
        end
        pattern_length = (header & 63) + 1;
        sequence_k     = -1;
      end
      TYPE_MODE: begin
        mode_loading = int'(slot_words[1][15:0]);
        mode_floor   = int'(slot_words[2][15:0]);
        mode_shift   = int'(slot_words[3][3:0]);
        if (mode_shift < 2)
          mode_shift = 2;
        if (mode_shift > 10)
          mode_shift = 10;
      end
      default: ;
    endcase
  endfunction

  function automatic void accept_word();
    logic [19:0] value = {west_i, west_q};
    slot_words[slot_next] = value;
    if (slot_config)
      packet_word(slot_next, value);
    if (slot_next == ELEMENTS - 1) begin
      slot_open = 1'b0;
      slot_end(1'b1);
      if (slot_config)
        packet_end();
      else
        snapshot_end();
    end else begin
      slot_next++;
    end
  endfunction

  function automatic void slot_start();
    if (slot_open) begin
      slot_open = 1'b0;
      slot_end(1'b0);
    end
    slot_position   = int'(slot_count % WINDOW_SLOTS);
    slot_window     = int'(slot_count / WINDOW_SLOTS);
    slot_first_edge = core_edge;
    slot_count++;
    if (slot_position == 0) begin
      window_start_edge[slot_window] = core_edge;
      if (slot_window >= 2) begin
        force_window = slot_window - 2;
        force_slot   = slot_count - 1;
      end
    end
    if (strobe_pending) begin
      sequence_k     = 0;
      strobe_pending = 1'b0;
    end else if (sequence_k >= 0) begin
      sequence_k++;
    end
    if (sequence_k >= pattern_length)
      sequence_k = -1;
    slot_symbol = sequence_k;
    if ((slot_position % 10 == 0 && slot_position <= 1010) || (slot_symbol >= 0 && slot_symbol % 10 == 0)) begin
      engine_slot = slot_count - 1;
      engine_edge = core_edge;
    end
    slot_open   = 1'b1;
    slot_config = west_config;
    slot_next   = 0;
    if (west_element != 4'd0) begin
      slot_open = 1'b0;
      slot_end(1'b0);
    end else begin
      accept_word();
    end
  endfunction

  function automatic void west_step();
    bit strobe_taken = east_beam_sync_strobe === 1'b1 && pattern_length > 0;
    if (strobe_taken)
      strobe_pending = 1'b1;
    if (west_valid !== 1'b1)
      return;
    if (core_edge - last_word_edge < WORD_CYCLES)
      fail($sformatf("bench drove west words %0d cycles apart", core_edge - last_word_edge));
    last_word_edge = core_edge;
    if (west_first === 1'b1) begin
      slot_start();
    end else if (!slot_open) begin
      order_event(doubtful_words > 0);
    end else if (int'(west_element) != slot_next || west_config !== slot_config) begin
      slot_open = 1'b0;
      slot_end(1'b0);
    end else begin
      accept_word();
    end
    if (doubtful_words > 0)
      doubtful_words--;

    // A strobe beside word 15 of a good pattern packet sees the new pattern
    if (east_beam_sync_strobe === 1'b1 && !strobe_taken && pattern_length > 0)
      strobe_pending = 1'b1;
  endfunction

  // ==========================================================================
  // Monopulse model
  // ==========================================================================

  function automatic void monopulse_step(logic [127:0] data);
    longint si     = signed16(data[127:112]);
    longint sq     = signed16(data[111:96]);
    longint ai     = signed16(data[95:80]);
    longint aq     = signed16(data[79:64]);
    longint ei     = signed16(data[63:48]);
    longint eq     = signed16(data[47:32]);
    longint power  = si * si + sq * sq;
    longint num_az = ai * si + aq * sq;
    longint num_el = ei * si + eq * sq;
    int     target;

    // A report keeps the average_shift in effect at its first beam word
    if (mono_seen == 0)
      mono_shift = mode_shift;
    target = 1 << mono_shift;
    mono_seen++;
    if (power == 0 || (power >> 16) < mode_floor) begin
      mono_low = 1'b1;
    end else begin
      mono_sum_az    += sat16((num_az * 8192) / power);
      mono_sum_el    += sat16((num_el * 8192) / power);
      mono_sum_level += power >> 16;
      mono_included++;
    end
    if (mono_included == target)
      make_report(1'b0);
    else if (mono_seen == 4 * target)
      make_report(1'b1);
  endfunction

  function automatic void make_report(bit empty);
    Report report = new();
    if (empty) begin
      report.azimuth   = 0;
      report.elevation = 0;
      report.level     = 0;
    end else begin
      report.azimuth   = int'(mono_sum_az >>> mono_shift) & 16'hffff;
      report.elevation = int'(mono_sum_el >>> mono_shift) & 16'hffff;
      report.level     = int'(mono_sum_level >> mono_shift) & 16'hffff;
    end
    report.low_power       = mono_low;
    report.empty           = empty;
    report.beam_edge       = core_edge;
    report.beam_servo_edge = servo_edge;
    report.optional        = servo_in_reset || servo_accept < 3 || core_edge < servo_busy_edge + REPORT_CYCLES;
    report.previous        = last_report;
    last_report            = report;
    report_queue.push_back(report);
    report_number++;
    mono_seen      = 0;
    mono_included  = 0;
    mono_sum_az    = 0;
    mono_sum_el    = 0;
    mono_sum_level = 0;
    mono_low       = 1'b0;
  endfunction

  // ==========================================================================
  // Shared write data buses
  // ==========================================================================

  // Called by the write probes in the SRAM models
  function void probe_placed(int bus, string user);
    if (bus >= 0)
      bus_probes[bus]++;
  endfunction

  function void port_write(int bus, string user);
    bus_writes[bus]++;
    bus_writers[bus] = {bus_writers[bus], " ", user};
    if (user == "u_steer_0" || user == "u_steer_1")
      steer_written = 1'b1;
    else if (bus == 0)
      weight_written = 1'b1;
  endfunction

  // At most one port-0 write per cycle on each bus. The SRAM enables come
  // from flops with a synchronous reset, so the pins are judged from the
  // second edge after the first core reset, not from power-up.
  function automatic void bus_step();
    string names [2] = '{"weight controller", "solver"};
    for (int b = 0; b < 2; b++) begin
      if (bus_judged && bus_writes[b] > 1)
        fail($sformatf("%s write bus: %0d port-0 writes in one cycle,%s",
                       names[b], bus_writes[b], bus_writers[b]));
      if (bus_judged && bus_writes[b] > bus_write_most[b])
        bus_write_most[b] = bus_writes[b];
      bus_write_total[b] += bus_writes[b];
      bus_writes[b]       = 0;
      bus_writers[b]      = "";
    end
    bus_judged = core_reset_applied;

    // Weight writes next to a steering write show that the two met
    if (steer_written)
      steer_write_edge = core_edge;
    if (weight_written)
      weight_write_edge = core_edge;
    if ((steer_written || weight_written) && steer_write_edge != weight_write_edge &&
        abs_long(steer_write_edge - weight_write_edge) <= 2)
      bus_neighbours++;
    steer_written  = 1'b0;
    weight_written = 1'b0;
  endfunction

  function automatic void check_probes();
    if (bus_probes[0] != 5 || bus_probes[1] != 2)
      fail($sformatf("write probes found %0d SRAMs on the weight controller bus and %0d on the solver bus, expected 5 and 2",
                     bus_probes[0], bus_probes[1]));
  endfunction

  // ==========================================================================
  // Core monitor
  // ==========================================================================

  function automatic void model_core_reset();
    foreach (report_queue[i]) begin
      report_queue[i].optional = 1'b1;
    end
    clear_core_model();
    bench_direction    = -1;
    previous_direction = -1;
    core_reset_count++;
  endfunction

  function automatic void model_core_release();
    core_release_edge = core_edge;
    last_report       = null;
    if (held_valid && !servo_in_reset) begin
      previous_direction = bench_direction;
      bench_direction    = held_direction;
      direction_unknown  = held_unknown;
      generation_trigger("resend", CROSSING_CYCLES);
    end else if (held_unknown) begin
      direction_unknown = 1'b1;
    end
    if (alternative_direction >= 0 && !servo_in_reset) begin
      previous_direction = bench_direction;
      bench_direction    = alternative_direction;
      generation_trigger("resend", CROSSING_CYCLES);
    end
  endfunction

  function automatic void beam_arrived();
    logic [127:0] data = east_beam_data;
    Snapshot      snap;
    longint       latency;
    if (beam_queue.size() == 0) begin
      fail($sformatf("beam word %h without a good snapshot", data));
      last_beam_data = data;
      return;
    end
    snap    = beam_queue.pop_front();
    latency = core_edge - snap.done_edge;
    if (latency != BEAM_LATENCY)
      fail($sformatf("beam latency %0d cycles for the snapshot of slot %0d", latency, snap.slot));
    if (latency > latency_max)
      latency_max = int'(latency);
    if (rate_on) begin
      if (rate_first_edge < 0) begin
        rate_first_edge = core_edge;
        rate_first_slot = snap.slot;
      end
      rate_last_edge = core_edge;
      rate_last_slot = snap.slot;
    end
    check_beam_pages(snap, data);
    check_mmse_page(snap, data);
    if (model_on)
      model_beam_compare(snap, data);
    monopulse_step(data);
    last_beam_data     = data;
    previous_beam_edge = core_edge;
  endfunction

  function automatic void core_output_checks();
    if (scan_out !== 8'd0)
      fail($sformatf("scan_out is %h outside shift mode", scan_out));
    if (core_rst_n !== 1'b1) begin
      if (east_beam_valid !== 1'b0 || east_beam_data !== '0)
        fail("core outputs are not 0 during core reset");
      return;
    end
    if (east_beam_valid === 1'b1) begin
      beam_arrived();
    end else begin
      if (east_beam_valid !== 1'b0)
        fail("east_beam_valid is unknown");
      if (east_beam_data !== last_beam_data)
        fail($sformatf("east_beam_data changed to %h without a valid word", east_beam_data));
    end
    if (beam_queue.size() > 0 && core_edge - beam_queue[0].done_edge > 2 * BEAM_LATENCY) begin
      fail($sformatf("no beam word for the good snapshot of slot %0d", beam_queue[0].slot));
      void'(beam_queue.pop_front());
    end
  endfunction

  task automatic core_monitor();
    forever begin
      @(posedge core_clk);
      #(SAMPLE_SKEW);
      core_edge++;
      bus_step();
      if (core_rst_n !== 1'b1) begin
        if (!core_in_reset)
          model_core_reset();
        core_in_reset      = 1'b1;
        core_reset_applied = 1'b1;
        core_accept        = 0;
      end else begin
        if (core_in_reset) begin
          core_in_reset = 1'b0;
          model_core_release();
        end
        // In test mode the reset port clears the flip-flops directly, so
        // words are accepted from the first edge after the release
        if (core_accept < 3)
          core_accept = scan_mode === 1'b1 ? 3 : core_accept + 1;
      end
      if (core_reset_applied) begin
        core_output_checks();
        if (core_accept >= 3)
          west_step();
      end
      pending_first = 1'b0;
    end
  endtask

  // ==========================================================================
  // Servo monitor
  // ==========================================================================

  function automatic void model_servo_reset();
    foreach (report_queue[i]) begin
      report_queue[i].optional = 1'b1;
    end
    held_valid              = 1'b0;
    held_unknown            = 1'b0;
    refusal_events.delete();
    refusal_doubt.delete();
    shown_azimuth           = '0;
    shown_elevation         = '0;
    shown_level             = '0;
    shown_status            = '0;
    last_arrival_servo_edge = servo_edge;
  endfunction

  function automatic void command_step();
    int direction;
    if (east_servo_direction_valid !== 1'b1)
      return;
    direction = int'(east_servo_direction);
    if (core_low_count >= 3) begin
      commands_refused++;
      refusal_events.push_back(servo_edge);
      refusal_doubt.push_back(1'b0);
    end else if (core_low_count > 0 || core_high_count < 6) begin
      // Refused or accepted: both directions stay candidates until the
      // test resolves them from the beams
      $display("[%0.1f ns] note: command %0d meets a core reset edge, either outcome is accepted", $realtime, direction);
      refusal_events.push_back(servo_edge);
      refusal_doubt.push_back(1'b1);
      alternative_direction = direction;
      allow_stale           = 1'b1;
      if (!core_in_reset && core_accept >= 3) begin
        previous_direction = bench_direction;
        bench_direction    = direction;
        generation_trigger("command", CROSSING_CYCLES);
      end
    end else begin
      commands_accepted++;
      held_direction     = direction;
      held_valid         = 1'b1;
      held_unknown       = 1'b0;
      previous_direction = bench_direction;
      bench_direction    = direction;
      direction_unknown  = 1'b0;
      generation_trigger("command", CROSSING_CYCLES);
    end
  endfunction

  // Status bits 1 to 5 depend on when the report was made, which the ports
  // only bound between its last beam word and its arrival, or the fall of
  // core_rst_n before it.
  function automatic bit history_value(ref Transition history [$], input bit now_value, input longint low, input longint high,
                                       output bit ambiguous);
    bit value = now_value;
    ambiguous = 1'b0;
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (history[i].from_edge > high) begin
        value = history[i].old_value;
      end else if (history[i].until_edge >= low) begin
        ambiguous = 1'b1;
      end
    end
    return value;
  endfunction

  // Bits 2 to 7 of a report made by core edge `high`
  function automatic void core_status(Report report, longint high, output logic [7:0] expected,
                                      output logic [7:0] mask);
    bit     ambiguous;
    bit     definite;
    bit     possible;
    longint low = report.beam_edge;
    longint previous_low;
    longint previous_high;

    expected = '0;
    mask     = 8'hfc;

    // Page valid flags
    expected[2] = !history_value(beams_valid_history, beam_sets[0].valid, low, high, ambiguous);
    if (ambiguous || beam_sets.size() > 1 || beam_wild || direction_unknown)
      mask[2] = 1'b0;
    expected[3] = !history_value(mmse_valid_history, mmse_sets[0].valid, low, high, ambiguous);
    if (ambiguous || mmse_sets.size() > 1)
      mask[3] = 1'b0;
    expected[4] = history_value(fault_history, fault_state, low, high, ambiguous);
    if (ambiguous)
      mask[4] = 1'b0;

    // Order errors between the previous report and this one
    if (report.previous == null) begin
      previous_low  = core_release_edge;
      previous_high = core_release_edge;
    end else begin
      previous_low  = report.previous.beam_edge;
      previous_high = report.previous.arrived ? report.previous.arrival_edge : report.previous.beam_edge + REPORT_CYCLES;
    end
    definite = 1'b0;
    possible = 1'b0;
    foreach (order_events[i]) begin
      if (order_events[i] > previous_low - FLAG_MARGIN && order_events[i] <= high + FLAG_MARGIN) begin
        possible = 1'b1;
        if (!order_doubt[i] && order_events[i] > previous_high + FLAG_MARGIN && order_events[i] < low - FLAG_MARGIN)
          definite = 1'b1;
      end
    end
    expected[5] = definite;
    if (possible && !definite)
      mask[5] = 1'b0;

    expected[6] = report.low_power;
    expected[7] = report.empty;
  endfunction

  function automatic void check_status(Report report, logic [7:0] status);
    logic [7:0] expected;
    logic [7:0] mask;
    bit         definite;
    bit         possible;
    string      made;

    // Bits 2 to 7 as the core had them when the report was made
    if (report.in_flight) begin
      expected = report.made_status;
      mask     = report.made_mask;
      made     = $sformatf(", made before the core reset after edge %0d", report.fall_edge);
    end else begin
      core_status(report, core_edge, expected, mask);
      made     = "";
    end

    // Core reset as seen in the servo domain
    mask[0] = 1'b1;
    if (core_low_count >= 3)
      expected[0] = 1'b1;
    else if (!(core_high_count >= 6))
      mask[0] = 1'b0;

    // Command refused
    definite = 1'b0;
    possible = 1'b0;
    foreach (refusal_events[i]) begin
      if (refusal_events[i] >= last_arrival_servo_edge - 2) begin
        possible = 1'b1;
        if (!refusal_doubt[i] && refusal_events[i] > last_arrival_servo_edge + 2 &&
            refusal_events[i] < report.beam_servo_edge - 2)
          definite = 1'b1;
      end
    end
    expected[1] = definite;
    mask[1]     = !(possible && !definite);

    if (((status ^ expected) & mask) != 8'd0)
      fail($sformatf("report status %b, expected %b on the bits %b (report of beam edge %0d, arrival edge %0d%s)",
                     status, expected, mask, report.beam_edge, core_edge, made));
  endfunction

  function automatic void report_arrived();
    int    found = -1;
    Report report;
    foreach (report_queue[i]) begin
      if (int'(east_servo_azimuth) == report_queue[i].azimuth &&
          int'(east_servo_elevation) == report_queue[i].elevation &&
          int'(east_servo_level) == report_queue[i].level &&
          east_servo_status[7] == report_queue[i].empty) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("servo report az %h el %h level %h status %b matches no expected report (%0d pending, next az %h el %h level %h)",
                     east_servo_azimuth, east_servo_elevation, east_servo_level, east_servo_status,
                     report_queue.size(),
                     report_queue.size() > 0 ? report_queue[0].azimuth : 0,
                     report_queue.size() > 0 ? report_queue[0].elevation : 0,
                     report_queue.size() > 0 ? report_queue[0].level : 0));
    end else begin
      for (int k = 0; k < found; k++) begin
        report = report_queue.pop_front();
        if (!report.optional)
          fail($sformatf("report of beam edge %0d was lost", report.beam_edge));
      end
      report              = report_queue.pop_front();
      report.arrived      = 1'b1;
      report.arrival_edge = core_edge;
      arrived_beam_edge   = report.beam_edge;
      if (core_edge - report.beam_edge > report_latency_max)
        report_latency_max = int'(core_edge - report.beam_edge);
      check_status(report, east_servo_status);
      for (int b = 0; b < 8; b++) begin
        if (east_servo_status[b])
          status_seen[b]++;
      end
      reports_arrived++;
      if (report.empty)
        reports_empty++;
    end
    if (model_on)
      model_report_compare();
    last_arrival_servo_edge = servo_edge;
    shown_azimuth           = east_servo_azimuth;
    shown_elevation         = east_servo_elevation;
    shown_level             = east_servo_level;
    shown_status            = east_servo_status;
  endfunction

  function automatic void servo_output_checks();
    if (servo_rst_n !== 1'b1) begin
      if (east_servo_valid !== 1'b0 || east_servo_azimuth !== '0 || east_servo_elevation !== '0 ||
          east_servo_level !== '0 || east_servo_status !== '0)
        fail("servo outputs are not 0 during servo reset");
      return;
    end
    // The core reset passes a two-stage synchronizer that a servo reset
    // also clears, so bit 0 is judged from the sixth servo edge on
    if (servo_awake >= 6) begin
      if (core_low_count >= 3 && east_servo_status[0] !== 1'b1)
        fail("status bit 0 is not set while the core is in reset");
      if (core_high_count >= 6 && east_servo_status[0] !== 1'b0)
        fail("status bit 0 is set while the core is out of reset");
    end
    // Reports lost in a core reset
    while (report_queue.size() > 0 && report_queue[0].in_flight && servo_edge > report_queue[0].last_servo_edge) begin
      void'(report_queue.pop_front());
    end
    if (east_servo_valid === 1'b1) begin
      report_arrived();
    end else begin
      if (east_servo_valid !== 1'b0)
        fail("east_servo_valid is unknown");
      if (east_servo_azimuth !== shown_azimuth || east_servo_elevation !== shown_elevation ||
          east_servo_level !== shown_level || east_servo_status[7:1] !== shown_status[7:1])
        fail("servo report words changed without east_servo_valid");
    end
    if (report_queue.size() > 0 && core_edge > report_queue[0].beam_edge + REPORT_CYCLES) begin
      if (!report_queue[0].optional)
        fail($sformatf("no servo report for the beam of edge %0d", report_queue[0].beam_edge));
      void'(report_queue.pop_front());
    end
  endfunction

  task automatic servo_monitor();
    forever begin
      @(posedge servo_clk);
      #(SAMPLE_SKEW);
      servo_edge++;
      if (servo_rst_n !== 1'b1) begin
        if (!servo_in_reset)
          model_servo_reset();
        servo_in_reset      = 1'b1;
        servo_reset_applied = 1'b1;
        servo_accept        = 0;
        servo_awake         = 0;
      end else begin
        servo_in_reset = 1'b0;
        if (servo_accept < 3)
          servo_accept = scan_mode === 1'b1 ? 3 : servo_accept + 1;
        if (servo_awake < 8)
          servo_awake++;
      end
      if (servo_in_reset || servo_accept < 3)
        servo_busy_edge = core_edge;
      if (core_rst_n !== 1'b1) begin
        core_low_count++;
        core_high_count = 0;
      end else begin
        core_high_count++;
        core_low_count = 0;
      end
      if (servo_reset_applied && core_reset_applied) begin
        servo_output_checks();
        if (servo_accept >= 3)
          command_step();
      end
    end
  endtask

  // A report whose last beam word has left when core_rst_n falls keeps the
  // status bits 2 to 7 that the core had then. It may appear up to the third
  // servo edge after the fall and is lost if it has not appeared by then. The
  // status is taken at the fall itself, because the core monitor clears the
  // model at the next core edge.
  task automatic core_fall_monitor();
    Report      in_flight [$];
    logic [7:0] expected;
    logic [7:0] mask;
    forever begin
      @(negedge core_rst_n);
      in_flight.delete();
      foreach (report_queue[i]) begin
        if (!report_queue[i].in_flight) begin
          core_status(report_queue[i], core_edge, expected, mask);
          report_queue[i].in_flight       = 1'b1;
          report_queue[i].fall_edge       = core_edge;
          report_queue[i].last_servo_edge = servo_edge + 4;
          report_queue[i].made_status     = expected;
          report_queue[i].made_mask       = mask;
          in_flight.push_back(report_queue[i]);
        end
      end

      // The servo monitor counts this edge only after SAMPLE_SKEW
      @(posedge servo_clk);
      foreach (in_flight[i]) begin
        in_flight[i].last_servo_edge = servo_edge + 3;
      end
    end
  endtask

  // ==========================================================================
  // Model vector comparison
  // ==========================================================================

  function automatic void model_beam_compare(Snapshot snap, logic [127:0] data);
    logic [159:0] line;
    if (model_beam_index >= int'(model_counts[2])) begin
      fail($sformatf("beam word %0d beyond the %0d of the model vectors", model_beam_index, model_counts[2]));
      model_beam_index++;
      return;
    end
    line = model_beams[model_beam_index];

    // The model takes a window's weights as newest from the next window on
    if (snap.slot / WINDOW_SLOTS > model_lock_window)
      model_locked = 1'b0;
    if (data[127:32] !== line[159:64])
      fail($sformatf("model beam %0d: sum, az, el %h, model %h", model_beam_index, data[127:32], line[159:64]));
    if (data[31:0] === line[63:32]) begin
      if (line[63:32] !== line[31:0]) begin
        model_locked      = 1'b1;
        model_lock_window = snap.slot / WINDOW_SLOTS;
      end
    end else if (data[31:0] === line[31:0] && !model_locked) begin
    end else begin
      fail($sformatf("model beam %0d: MMSE %h, model %h (newest) or %h (previous, %0s)",
                     model_beam_index, data[31:0], line[63:32], line[31:0],
                     model_locked ? "no longer allowed" : "allowed"));
    end
    model_beam_index++;
  endfunction

  function automatic void model_report_compare();
    logic [55:0] line;
    if (model_report_index >= int'(model_counts[3])) begin
      fail($sformatf("servo report %0d beyond the %0d of the model vectors", model_report_index, model_counts[3]));
      model_report_index++;
      return;
    end
    line = model_reports[model_report_index];
    if (east_servo_azimuth !== line[55:40] || east_servo_elevation !== line[39:24] ||
        east_servo_level !== line[23:8] || (east_servo_status & 8'he4) !== (line[7:0] & 8'he4))
      fail($sformatf("model report %0d: %h %h %h %b, model %h %h %h %b", model_report_index,
                     east_servo_azimuth, east_servo_elevation, east_servo_level, east_servo_status,
                     line[55:40], line[39:24], line[23:8], line[7:0]));
    model_report_index++;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_servo_clock();
    #(core_period / 2.0 + servo_offset);
    forever begin
      servo_clk = 1'b1;
      #(servo_period / 2.0);
      servo_clk = 1'b0;
      #(servo_period / 2.0 + servo_stretch);
      servo_stretch = 0.0;
    end
  endtask

  // Moves the servo edges to a new offset after the core edges; one low
  // phase is stretched, so no servo period gets shorter.
  task automatic shift_servo_phase();
    real target = 2.5 + real'($urandom % 751) / 100.0;
    real delta  = target - servo_offset;
    while (delta < 0.0) delta = delta + core_period;
    @(posedge servo_clk);
    servo_stretch = delta;
    servo_offset  = target;
    @(posedge servo_clk);
  endtask

  // ==========================================================================
  // West port drivers
  // ==========================================================================

  logic [19:0] tx_words [ELEMENTS];
  int          tx_value_i [4];
  int          tx_value_q [4];
  int          gen_xi [ELEMENTS];
  int          gen_xq [ELEMENTS];
  int          gap_percent    = 0;
  bit          strobe_request = 1'b0;
  bit          drive_strobe   = 1'b0;
  int          drive_symbol   = -1;
  bit          pending_first  = 1'b0;
  bit          word_driven    = 1'b0;

  // Slots started, counting a first word that is driven but not sampled yet
  function automatic longint slots_started();
    return slot_count + (pending_first ? 1 : 0);
  endfunction

  function automatic int next_symbol();
    if (strobe_request || drive_strobe)
      return pattern_length > 0 ? 0 : -1;
    if (drive_symbol >= 0 && drive_symbol + 1 < pattern_length)
      return drive_symbol + 1;
    return -1;
  endfunction

  function automatic void west_drive(bit valid, bit first, bit config_word, int element, logic [19:0] word);
    if (valid && first) begin
      drive_symbol  = next_symbol();
      drive_strobe  = 1'b0;
      pending_first = 1'b1;
    end else if (strobe_request && pattern_length > 0) begin
      drive_strobe = 1'b1;
    end
    west_valid            = valid;
    west_first            = first;
    west_config           = config_word;
    west_element          = 4'(element);
    west_i                = word[19:10];
    west_q                = word[9:0];
    east_beam_sync_strobe = strobe_request;
    strobe_request        = 1'b0;
    word_driven           = valid;
  endfunction

  // Idle cycles that keep words WORD_CYCLES apart. A strobe request waits
  // for the next word or idle cycle of the traffic.
  task automatic word_spacing();
    repeat (WORD_CYCLES - 1) begin
      @(posedge core_clk);
      #(DRIVE_SKEW);
      west_valid            = 1'b0;
      west_first            = 1'($urandom);
      west_config           = 1'($urandom);
      west_element          = 4'($urandom);
      west_i                = 10'($urandom);
      west_q                = 10'($urandom);
      east_beam_sync_strobe = 1'b0;
      word_driven           = 1'b0;
    end
  endtask

  // Every word is followed by its spacing, and a word right after noise
  // words is preceded by it, so random gaps come on top of the spacing
  task automatic west_cycle(bit valid, bit first, bit config_word, int element, logic [19:0] word);
    if (valid && word_driven)
      word_spacing();
    @(posedge core_clk);
    #(DRIVE_SKEW);
    west_drive(valid, first, config_word, element, word);
    if (valid)
      word_spacing();
  endtask

  // Noise words keep the word spacing too, because those sampled in the
  // first accepting cycles after a core reset count as words
  function automatic void west_noise_now(bit with_valid);
    bit valid = with_valid ? 1'($urandom) : 1'b0;
    if (word_driven && WORD_CYCLES > 1)
      valid = 1'b0;
    west_drive(valid, 1'($urandom), 1'($urandom), rand_range(0, 15), 20'($urandom));
    if (with_valid)
      east_beam_sync_strobe = east_beam_sync_strobe | 1'($urandom);
  endfunction

  task automatic core_idle(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      #(DRIVE_SKEW);
      west_noise_now(1'b0);
    end
  endtask

  task automatic gaps();
    while (gap_percent > 0 && rand_range(0, 99) < gap_percent) begin
      core_idle(rand_range(1, 3));
    end
  endtask

  // Sends the first `words` words of a slot held in tx_words
  task automatic send_slot(bit config_word, int words = ELEMENTS);
    for (int e = 0; e < words; e++) begin
      if (e > 0)
        gaps();
      west_cycle(1'b1, e == 0, config_word, e, tx_words[e]);
    end
  endtask

  // A capture slot is held back until it ends CAPTURE_SPACING cycles after
  // the previous capture
  task automatic send_snapshot();
    int position = int'(slots_started() % WINDOW_SLOTS);
    for (int e = 0; e < ELEMENTS; e++) begin
      tx_words[e] = {10'(gen_xi[e]), 10'(gen_xq[e])};
    end
    gaps();
    if (position % 10 == 0 && position <= 1010) begin
      while (core_edge + SLOT_CYCLES < capture_edge + CAPTURE_SPACING) begin
        core_idle(1);
      end
    end
    send_slot(1'b0);
  endtask

  // Slot of 15 words, dropped either at its last word (element 14
  // skipped) or by the first word of the next slot
  task automatic send_dropped_slot(bit by_next_slot);
    make_snapshot(-1);
    for (int e = 0; e < ELEMENTS; e++) begin
      if (e != (by_next_slot ? 15 : 14))
        west_cycle(1'b1, e == 0, 1'b0, e, {10'(gen_xi[e]), 10'(gen_xq[e])});
    end
    west_cycle(1'b0, 1'b0, 1'b0, 0, 20'($urandom));
  endtask

  // One-word slot, dropped by the next first word
  task automatic send_stub_slot();
    west_cycle(1'b1, 1'b1, 1'b0, 0, 20'($urandom));
  endtask

  // First words of element 5, each a slot dropped at once. They come one
  // cycle slower than full-rate slots, so any ten of them keep the capture
  // spacing.
  task automatic send_lone_slots(int count);
    repeat (count) begin
      west_cycle(1'b1, 1'b1, 1'b0, 5, 20'($urandom));
      core_idle(SLOT_CYCLES + 1 - WORD_CYCLES);
    end
  endtask

  function automatic string word_count(int words);
    if (words == 1)
      return "1 word";
    return $sformatf("%0d words", words);
  endfunction

  // First words of a sample snapshot or of a packet of an unknown type,
  // left open for the next first word to cut short
  task automatic send_cut_slot(int words, bit packet);
    if (packet) begin
      fill_payload();
      tx_words[0] = {4'(rand_range(5, 15)), 16'($urandom)};
    end else begin
      make_snapshot(-1);
      for (int e = 0; e < ELEMENTS; e++) begin
        tx_words[e] = {10'(gen_xi[e]), 10'(gen_xq[e])};
      end
    end
    send_slot(packet, words);
  endtask

  // Good snapshot whose first word cuts the open slot short. It is returned
  // once its beam word has left, or as null if the bench lost it.
  task automatic snapshot_after_cut_slot(output Snapshot snap);
    longint slot = slots_started();
    make_snapshot(next_symbol());
    for (int e = 0; e < ELEMENTS; e++) begin
      tx_words[e] = {10'(gen_xi[e]), 10'(gen_xq[e])};
    end
    send_slot(1'b0);
    core_idle(1);
    snap = null;
    if (beam_queue.size() > 0 && beam_queue[$].slot == slot)
      snap = beam_queue[$];
    else
      fail($sformatf("bench: the snapshot of slot %0d after a cut slot is not in the beam queue", slot));
    core_idle(2 * BEAM_LATENCY);
  endtask

  // ==========================================================================
  // Signal scene and tables
  // ==========================================================================

  int  scene_signal_dir     = 27;
  int  scene_interferer_dir = 10;
  real scene_signal_amp     = 110.0;
  real scene_interferer_amp = 170.0;
  real scene_noise          = 12.0;
  bit  scene_zero           = 1'b0;
  int  scene_element        = -1;
  bit  scene_full_scale     = 1'b0;

  function automatic real element_phase(int direction, int element);
    real az = (real'(direction % 8) - 3.5) * 0.3;
    real el = (real'(direction / 8) - 3.5) * 0.3;
    return 3.14159265358979 * (real'(element % 4) * $sin(az) + real'(element / 4) * $sin(el));
  endfunction

  function automatic int clamp10(real value);
    int rounded = round_real(value);
    if (rounded > 511)
      return 511;
    if (rounded < -512)
      return -512;
    return rounded;
  endfunction

  function automatic void make_snapshot(int symbol);
    real sr;
    real si;
    real ir;
    real ii;
    real ps;
    real pi;
    if (symbol >= 0 && symbol < pattern_length) begin
      sr = pattern_bits[2 * symbol] ? -1.0 : 1.0;
      si = pattern_bits[2 * symbol + 1] ? -1.0 : 1.0;
    end else begin
      sr = ($urandom % 2) ? -1.0 : 1.0;
      si = ($urandom % 2) ? -1.0 : 1.0;
    end
    ir = rand_unit();
    ii = rand_unit();
    for (int e = 0; e < ELEMENTS; e++) begin
      if (scene_zero || (scene_element >= 0 && e != scene_element)) begin
        gen_xi[e] = 0;
        gen_xq[e] = 0;
      end else if (scene_full_scale) begin
        gen_xi[e] = ($urandom % 2) ? 511 : -512;
        gen_xq[e] = ($urandom % 2) ? 511 : -512;
      end else begin
        ps = element_phase(scene_signal_dir, e);
        pi = element_phase(scene_interferer_dir, e);
        gen_xi[e] = clamp10(scene_signal_amp * (sr * $cos(ps) - si * $sin(ps)) +
                            scene_interferer_amp * (ir * $cos(pi) - ii * $sin(pi)) + scene_noise * rand_unit());
        gen_xq[e] = clamp10(scene_signal_amp * (sr * $sin(ps) + si * $cos(ps)) +
                            scene_interferer_amp * (ir * $sin(pi) + ii * $cos(pi)) + scene_noise * rand_unit());
      end
    end
  endfunction

  task automatic snapshots(int count);
    repeat (count) begin
      make_snapshot(next_symbol());
      send_snapshot();
    end
  endtask

  function automatic void default_steering(int direction, int group);
    real phase;
    for (int n = 0; n < 4; n++) begin
      phase         = element_phase(direction, 4 * group + n);
      tx_value_i[n] = round_real(31000.0 * $cos(-phase));
      tx_value_q[n] = round_real(31000.0 * $sin(-phase));
    end
  endfunction

  function automatic void default_taper(int beam, int group);
    int  element;
    real weight;
    real sign;
    for (int n = 0; n < 4; n++) begin
      element = 4 * group + n;
      weight  = 0.21 * 32767.0 * ((element % 4 == 0 || element % 4 == 3) ? 0.55 : 1.0) *
                ((element / 4 == 0 || element / 4 == 3) ? 0.55 : 1.0);
      sign    = beam == 1 ? ((element % 4 < 2) ? -1.0 : 1.0) : ((element / 4 < 2) ? -1.0 : 1.0);
      case (beam)
        0:       begin tx_value_i[n] = round_real(weight); tx_value_q[n] = 0; end
        1:       begin tx_value_i[n] = round_real(sign * weight); tx_value_q[n] = round_real(weight / 8.0); end
        default: begin tx_value_i[n] = round_real(sign * weight); tx_value_q[n] = -round_real(weight / 8.0); end
      endcase
    end
  endfunction

  function automatic void random_values(bit extremes);
    for (int n = 0; n < 4; n++) begin
      if (extremes && $urandom % 2) begin
        tx_value_i[n] = ($urandom % 2) ? 32767 : -32768;
        tx_value_q[n] = ($urandom % 2) ? 32767 : -32768;
      end else begin
        tx_value_i[n] = rand_range(-32768, 32767);
        tx_value_q[n] = rand_range(-32768, 32767);
      end
    end
  endfunction

  // ==========================================================================
  // Configuration packets
  // ==========================================================================

  function automatic void fill_payload();
    for (int w = 1; w < ELEMENTS; w++) begin
      tx_words[w] = 20'($urandom);
    end
  endfunction

  function automatic void fill_values();
    for (int n = 0; n < 4; n++) begin
      tx_words[2 * n + 1] = {4'($urandom), 16'(tx_value_i[n])};
      tx_words[2 * n + 2] = {4'($urandom), 16'(tx_value_q[n])};
    end
  endfunction

  task automatic send_steering(int direction, int group, int words = ELEMENTS);
    fill_payload();
    tx_words[0] = {4'(TYPE_STEERING), 2'b00, 6'(direction), 6'b000000, 2'(group)};
    fill_values();
    gaps();
    send_slot(1'b1, words);
  endtask

  task automatic send_taper(int beam, int group, int words = ELEMENTS);
    fill_payload();
    tx_words[0] = {4'(TYPE_TAPER), 6'b000000, 2'(beam), 6'b000000, 2'(group)};
    fill_values();
    gaps();
    send_slot(1'b1, words);
  endtask

  task automatic send_pattern(int length, bit [127:0] bits);
    fill_payload();
    tx_words[0] = {4'(TYPE_PATTERN), 10'd0, 6'(length - 1)};
    for (int w = 1; w <= 8; w++) begin
      tx_words[w] = {4'($urandom), bits[16 * (w - 1) +: 16]};
    end
    gaps();
    send_slot(1'b1);
  endtask

  task automatic send_mode(int loading, int floor, int shift);
    fill_payload();
    tx_words[0] = {4'(TYPE_MODE), 16'($urandom)};
    tx_words[1] = {4'($urandom), 16'(loading)};
    tx_words[2] = {4'($urandom), 16'(floor)};
    tx_words[3] = {4'($urandom), 12'd0, 4'(shift)};
    gaps();
    send_slot(1'b1);
  endtask

  task automatic send_unknown(int packet_type, int header);
    fill_payload();
    tx_words[0] = {4'(packet_type), 16'(header)};
    gaps();
    send_slot(1'b1);
  endtask

  function automatic bit [127:0] random_pattern();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic load_tables(int first_direction, int directions);
    for (int b = 0; b < 3; b++) begin
      for (int g = 0; g < 4; g++) begin
        default_taper(b, g);
        send_taper(b, g);
      end
    end
    for (int d = 0; d < directions; d++) begin
      for (int g = 0; g < 4; g++) begin
        default_steering((first_direction + 9 * d) % DIRECTIONS, g);
        send_steering((first_direction + 9 * d) % DIRECTIONS, g);
      end
    end
  endtask

  // ==========================================================================
  // Servo port and reset drivers
  // ==========================================================================

  task automatic command(int direction);
    @(posedge servo_clk);
    #(DRIVE_SKEW);
    east_servo_direction       = 6'(direction);
    east_servo_direction_valid = 1'b1;
    @(posedge servo_clk);
    #(DRIVE_SKEW);
    east_servo_direction_valid = 1'b0;
    east_servo_direction       = 6'($urandom);
  endtask

  task automatic command_burst(int first, int second, int third);
    @(posedge servo_clk);
    #(DRIVE_SKEW);
    east_servo_direction_valid = 1'b1;
    east_servo_direction       = 6'(first);
    @(posedge servo_clk);
    #(DRIVE_SKEW);
    east_servo_direction       = 6'(second);
    @(posedge servo_clk);
    #(DRIVE_SKEW);
    east_servo_direction       = 6'(third);
    @(posedge servo_clk);
    #(DRIVE_SKEW);
    east_servo_direction_valid = 1'b0;
  endtask

  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #(DRIVE_SKEW);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_SKEW);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_servo_reset(int cycles);
    @(posedge servo_clk);
    #(DRIVE_SKEW);
    servo_rst_n = 1'b0;
    repeat (cycles) @(posedge servo_clk);
    #(DRIVE_SKEW);
    servo_rst_n = 1'b1;
  endtask

  // Servo reset with random commands while it is low; the port is quiet
  // again from the cycle in which the reset rises
  task automatic servo_reset_noisy(int cycles);
    fork
      pulse_servo_reset(cycles);
      begin
        @(posedge servo_clk);
        repeat (cycles - 1) begin
          @(posedge servo_clk);
          #(DRIVE_SKEW);
          east_servo_direction_valid = 1'($urandom);
          east_servo_direction       = 6'($urandom);
        end
        @(posedge servo_clk);
        #(DRIVE_SKEW);
        east_servo_direction_valid = 1'b0;
      end
    join
  endtask

  // Core reset with random west words while it is low; returns in the
  // cycle in which the reset rises, so the caller can drive the first
  // cycle after it
  task automatic core_reset_noisy(int cycles);
    fork
      pulse_core_reset(cycles);
      repeat (cycles) begin
        @(posedge core_clk);
        #(DRIVE_SKEW);
        west_noise_now(1'b1);
      end
    join
  endtask

  // Ends with the next word on the first accepting edge
  task automatic settle_after_core_reset();
    west_noise_now(1'b0);
    core_idle(1);
  endtask

  // Both resets together at the minimum length of section 8
  task automatic reset_both(int core_cycles = 16);
    @(posedge core_clk);
    #(DRIVE_SKEW);
    core_rst_n  = 1'b0;
    servo_rst_n = 1'b0;
    repeat (core_cycles) begin
      @(posedge core_clk);
      #(DRIVE_SKEW);
      west_noise_now(1'b1);
    end
    core_rst_n  = 1'b1;
    servo_rst_n = 1'b1;
    settle_after_core_reset();
  endtask

  // Random values on every input before the first reset
  task automatic random_start(int cycles);
    fork
      repeat (cycles) begin
        @(posedge core_clk);
        #(DRIVE_SKEW);
        west_noise_now(1'b1);
        scan_enable = 1'($urandom);
        scan_in     = 8'($urandom);
      end
      repeat (cycles / 4) begin
        @(posedge servo_clk);
        #(DRIVE_SKEW);
        east_servo_direction_valid = 1'($urandom);
        east_servo_direction       = 6'($urandom);
      end
    join
    scan_enable = 1'b0;
    scan_in     = 8'($urandom);
    east_servo_direction_valid = 1'b0;
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================

  bit stream_run   = 1'b0;
  bit stream_done  = 1'b1;
  int stream_shift = 2;

  // Full-rate snapshots; after each core reset the pattern and mode are
  // sent again, and the pattern is strobed now and then.
  task automatic streamer();
    int seen_resets = core_reset_count;
    int slots = 0;
    stream_done = 1'b0;
    while (stream_run) begin
      if (core_rst_n !== 1'b1 || core_accept < 3) begin
        @(posedge core_clk);
        #(DRIVE_SKEW);
        west_noise_now(1'b1);
      end else if (seen_resets != core_reset_count) begin
        seen_resets = core_reset_count;
        send_pattern(64, random_pattern());
        send_mode(16'h0100, 0, stream_shift);
      end else begin
        slots++;
        if (slots % 150 == 0)
          strobe_request = 1'b1;
        snapshots(1);
      end
    end
    stream_done = 1'b1;
  endtask

  task automatic stream_start();
    stream_run = 1'b1;
    fork
      streamer();
    join_none
    #1;
  endtask

  task automatic stream_stop();
    stream_run = 1'b0;
    wait (stream_done);
    core_idle(2);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Sends snapshots until a report has just been made, then lets the
  // monopulse pipeline drain before anything changes the mode
  task automatic snapshots_to_report_boundary(int limit = 4200);
    int start_number = report_number;
    for (int n = 0; n < limit && report_number == start_number; n++) begin
      snapshots(1);
    end
    core_idle(150);
  endtask

  function automatic void expect_direction(int direction, string where);
    if (beam_sets.size() != 1 || !beam_sets[0].valid || beam_sets[0].direction != direction)
      fail($sformatf("%s: pages are not settled on direction %0d (%0d sets, first direction %0d valid %0d)",
                     where, direction, beam_sets.size(), beam_sets[0].direction, beam_sets[0].valid));
  endfunction

  // Settles a direction that is one of two candidates and takes it as the
  // held and current direction from here on
  function automatic void resolve_direction(int first, int second, string where);
    if (!beam_sets[0].valid || (beam_sets[0].direction != first && beam_sets[0].direction != second))
      fail($sformatf("%s: pages show direction %0d (valid %0d), expected %0d or %0d",
                     where, beam_sets[0].direction, beam_sets[0].valid, first, second));
    while (beam_sets.size() > 1) begin
      void'(beam_sets.pop_back());
    end
    bench_direction       = beam_sets[0].direction;
    previous_direction    = bench_direction;
    if (held_valid)
      held_direction      = bench_direction;
    alternative_direction = -1;
    allow_stale           = 1'b0;
  endfunction

  function automatic void expect_invalid_pages(string where);
    if (beam_sets.size() != 1 || beam_sets[0].valid)
      fail($sformatf("%s: pages are expected to be not valid", where));
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // The update of window n happens in window n+1; its length is taken
  // from the closes, or from window n while window n+1 is still open
  function automatic longint update_window_cycles();
    if (update_window < 0)
      return 0;
    if (window_close_edge.exists(update_window + 1))
      return window_close_edge[update_window + 1] - window_close_edge[update_window];
    return window_close_edge[update_window] - window_start_edge[update_window] + 1;
  endfunction

  task automatic test_workload();
    int windows = 3;
    int end_slot;
    int position;
    int rotation = 0;
    int second_direction = 36;

    reset_both();
    load_tables(27, 2);
    send_pattern(64, random_pattern());
    send_mode(16'h0100, 4, 4);
    command(27);
    core_idle(700);

    rate_on  = 1'b1;
    end_slot = windows * WINDOW_SLOTS + 420;
    while (slots_started() < end_slot) begin
      position             = int'(slots_started() % WINDOW_SLOTS);
      scene_interferer_dir = (10 + 17 * int'(slots_started() / WINDOW_SLOTS)) % DIRECTIONS;
      if (position % 128 == 5)
        strobe_request = 1'b1;
      if (slots_started() == 1500) begin
        fork
          command(second_direction);
        join_none
      end
      if (slots_started() % 97 == 50) begin
        rotation++;
        case (rotation % 3)
          0: begin
            default_steering(45, rotation % 4);
            send_steering(45, rotation % 4);
          end
          1: send_unknown(5 + rotation % 11, rotation);
          default: begin
            default_taper(rotation % 3, rotation % 4);
            send_taper(rotation % 3, rotation % 4);
          end
        endcase
      end else begin
        snapshots(1);
      end
    end
    rate_on = 1'b0;
    core_idle(400);

    if (update_count == 0)
      fail("no window's MMSE weights were seen in use, so the update time is not measured");
    if (rate_last_slot <= rate_first_slot)
      fail("no sustained beam rate measured");
    $display("FIGURE snapshot_cycles %0d",
             (rate_last_edge - rate_first_edge + (rate_last_slot - rate_first_slot) - 1) / (rate_last_slot - rate_first_slot));
    $display("FIGURE complex_macs %0d", COMPLEX_MACS);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE weight_update_cycles %0d", update_max);
    $display("FIGURE window_cycles %0d", update_window_cycles());
  endtask

  // ==========================================================================
  // Run: model vectors
  // ==========================================================================

  function automatic bit file_present(string name);
    int handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // The vectors hold one word per cycle. At COMPLEX_MACS 2 every line is
  // followed by an idle cycle, which changes no beam or report because the
  // model counts slots and beam words, not cycles.
  task automatic play_line(logic [27:0] line);
    @(posedge core_clk);
    #(DRIVE_SKEW);
    west_valid            = line[27];
    west_first            = line[26];
    west_config           = line[25];
    west_element          = line[24:21];
    west_i                = line[20:11];
    west_q                = line[10:1];
    east_beam_sync_strobe = line[0];
    repeat (WORD_CYCLES - 1) begin
      @(posedge core_clk);
      #(DRIVE_SKEW);
      west_valid            = 1'b0;
      east_beam_sync_strobe = 1'b0;
    end
  endtask

  task automatic test_model();
    string folder = "tests/cases/";
    string names [6] = '{"model_setup.hex", "model_direction.hex", "model_samples.hex",
                         "model_beams.hex", "model_reports.hex", "model_counts.hex"};
    foreach (names[i]) begin
      if (!file_present({folder, names[i]})) begin
        fail($sformatf("model vector file %s%s is missing", folder, names[i]));
        return;
      end
    end
    $readmemh({folder, "model_counts.hex"}, model_counts);
    $readmemh({folder, "model_direction.hex"}, model_direction);
    $readmemh({folder, "model_setup.hex"}, model_setup);
    $readmemh({folder, "model_samples.hex"}, model_samples);
    $readmemh({folder, "model_beams.hex"}, model_beams);
    $readmemh({folder, "model_reports.hex"}, model_reports);
    if (model_counts[0] > 32768 || model_counts[1] > 262144 || model_counts[2] > 32768 || model_counts[3] > 8192) begin
      fail("model vector counts exceed the bench's arrays");
      return;
    end
    $display("model vectors: %0d setup cycles, %0d sample cycles, %0d beams, %0d reports, direction %0d",
             model_counts[0], model_counts[1], model_counts[2], model_counts[3], model_direction[0]);

    reset_both();
    model_on = 1'b1;
    for (int n = 0; n < int'(model_counts[0]); n++) begin
      play_line(model_setup[n]);
    end
    core_idle(1);
    command(int'(model_direction[0][5:0]));
    core_idle(2000);
    for (int n = 0; n < int'(model_counts[1]); n++) begin
      play_line(model_samples[n]);
    end
    core_idle(2000);
    if (model_beam_index != int'(model_counts[2]))
      fail($sformatf("%0d beam words, the model has %0d", model_beam_index, model_counts[2]));
    if (model_report_index != int'(model_counts[3]))
      fail($sformatf("%0d servo reports, the model has %0d", model_report_index, model_counts[3]));
  endtask

  // ==========================================================================
  // Run: packets
  // ==========================================================================

  function automatic void uniform_values(int value_i, int value_q);
    for (int n = 0; n < 4; n++) begin
      tx_value_i[n] = value_i;
      tx_value_q[n] = value_q;
    end
  endfunction

  // Kinds 0 and 1 are all {-512, -512} and all {511, 511}, kind 2 alternates
  // the two by element, and kind 3 alternates {-512, 511} and {511, -512}
  function automatic void full_scale_snapshot(int kind);
    for (int e = 0; e < ELEMENTS; e++) begin
      case (kind)
        0:       begin gen_xi[e] = -512; gen_xq[e] = -512; end
        1:       begin gen_xi[e] = 511; gen_xq[e] = 511; end
        2:       begin gen_xi[e] = e % 2 ? 511 : -512; gen_xq[e] = gen_xi[e]; end
        default: begin gen_xi[e] = e % 2 ? 511 : -512; gen_xq[e] = e % 2 ? -512 : 511; end
      endcase
    end
  endfunction

  // Sets one taper value for every element of each beam and sends full-scale
  // snapshots. The weights that the pages must hold are given as well, so
  // that a change in the bench's weight model cannot weaken the case.
  task automatic full_scale_beams(int direction, int taper_value_i [3], int taper_value_q [3],
                                  int weight_i [3], int weight_q [3], string where);
    longint checked;
    longint unchecked;

    // Tapers and settled pages
    for (int beam = 0; beam < 3; beam++) begin
      for (int g = 0; g < 4; g++) begin
        uniform_values(taper_value_i[beam], taper_value_q[beam]);
        send_taper(beam, g);
      end
    end
    snapshots(40);
    core_idle(2 * BEAM_LATENCY);
    expect_direction(direction, where);
    for (int beam = 0; beam < 3; beam++) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        if (beam_sets[0].wi[beam][e] != weight_i[beam] || beam_sets[0].wq[beam][e] != weight_q[beam]) begin
          fail($sformatf("%s: beam %0d element %0d weight {%0d, %0d}, the case needs {%0d, %0d}", where, beam, e,
                         beam_sets[0].wi[beam][e], beam_sets[0].wq[beam][e], weight_i[beam], weight_q[beam]));
          break;
        end
      end
    end

    // Full-scale snapshots
    checked   = beams_checked;
    unchecked = beams_unchecked;
    for (int kind = 0; kind < 4; kind++) begin
      repeat (2) begin
        full_scale_snapshot(kind);
        send_snapshot();
      end
    end
    core_idle(2 * BEAM_LATENCY);
    if (beams_checked - checked != 8 || beams_unchecked != unchecked)
      fail($sformatf("%s: %0d of 8 full-scale beam words matched the reference exactly, %0d unchecked", where,
                     beams_checked - checked, beams_unchecked - unchecked));
  endtask

  task automatic test_packets();
    int a = 27;
    int b = 36;
    int c = 45;
    int d = 54;

    reset_both();
    gap_percent = 20;
    load_tables(a, 4);
    send_pattern(64, random_pattern());
    command(a);
    core_idle(700);
    snapshots(24);
    expect_direction(a, "first command");

    // Steering writes to the active direction regenerate the pages
    for (int g = 0; g < 4; g++) begin
      random_values(g == 1);
      send_steering(a, g);
      snapshots(6);
    end
    snapshots(40);
    expect_direction(a, "steering writes");

    // Taper writes for every beam, with extreme values for saturation
    for (int beam = 0; beam < 3; beam++) begin
      random_values(1'b1);
      send_taper(beam, rand_range(0, 3));
      snapshots(4);
    end
    scene_full_scale = 1'b1;
    snapshots(40);
    scene_full_scale = 1'b0;
    for (int beam = 0; beam < 3; beam++) begin
      for (int g = 0; g < 4; g++) begin
        default_taper(beam, g);
        send_taper(beam, g);
      end
    end
    snapshots(40);

    // Full-scale weights and samples
    // The interface's weight rounding cannot give -32768 in both parts, which
    // would need a factor of +1.0, so all pages first hold {-32767, -32767}.
    // Then the azimuth pages hold {-32768, 32767}, the largest lane product,
    // and the elevation pages both parts saturated to 32767.
    for (int g = 0; g < 4; g++) begin
      uniform_values(-32768, -32768);
      send_steering(a, g);
    end
    full_scale_beams(a, '{32767, 32767, 32767}, '{0, 0, 0}, '{-32767, -32767, -32767}, '{-32767, -32767, -32767},
                     "most negative weights");
    full_scale_beams(a, '{32767, 0, -32768}, '{0, -32768, 0}, '{-32767, -32768, 32767}, '{-32767, 32767, 32767},
                     "largest lane products");
    for (int g = 0; g < 4; g++) begin
      default_steering(a, g);
      send_steering(a, g);
    end
    for (int beam = 0; beam < 3; beam++) begin
      for (int g = 0; g < 4; g++) begin
        default_taper(beam, g);
        send_taper(beam, g);
      end
    end
    snapshots(40);
    expect_direction(a, "default tables after full-scale weights");

    // Taper with beam 3 and unknown packet types change nothing
    random_values(1'b0);
    send_taper(3, 1);
    for (int t = 0; t < 16; t++) begin
      if (t >= 1 && t <= 4)
        continue;
      send_unknown(t, (a << 8) | (t & 3));
    end
    command(a);
    core_idle(60);
    snapshots(48);
    expect_direction(a, "unknown packets");

    // Dropped steering packets keep the values completed before the drop
    random_values(1'b0);
    send_steering(a, 2, 5);
    snapshots(8);
    random_values(1'b0);
    send_steering(a, 3, 7);
    west_cycle(1'b1, 1'b0, 1'b1, 9, 20'($urandom));
    west_cycle(1'b1, 1'b0, 1'b1, 8, 20'($urandom));
    snapshots(4);
    random_values(1'b0);
    send_steering(a, 0, 4);
    west_cycle(1'b1, 1'b0, 1'b0, 4, 20'($urandom));
    snapshots(30);
    expect_direction(a, "dropped packets before a generation");
    default_taper(0, 0);
    send_taper(0, 0);
    snapshots(48);
    expect_direction(a, "dropped packets after a generation");

    // Direction changes, the last of a burst wins
    command(b);
    core_idle(40);
    snapshots(48);
    expect_direction(b, "direction change");
    command_burst(c, d, a);
    snapshots(48);
    expect_direction(a, "command burst");

    // Steering packets for the six directions one address bit away from a,
    // and then from d, must leave the values that a new generation reads
    for (int i = 0; i < 2; i++) begin
      int target = i == 0 ? a : d;
      for (int bit_number = 0; bit_number < 6; bit_number++) begin
        for (int g = 0; g < 4; g++) begin
          random_values(1'b0);
          send_steering(target ^ (1 << bit_number), g);
        end
      end
      command(target);
      core_idle(40);
      snapshots(48);
      expect_direction(target, "steering packets for neighbouring directions");
    end
    command(a);
    snapshots(48);
    expect_direction(a, "back to the first direction");

    // Configuration packets during a generation
    fork
      command(c);
    join_none
    core_idle(12);
    default_steering(d, 1);
    send_steering(d, 1);
    snapshots(2);
    default_taper(2, 2);
    send_taper(2, 2);
    snapshots(48);
    expect_direction(c, "packets during a generation");
    random_values(1'b0);
    send_taper(1, 3);
    core_idle(8);
    random_values(1'b0);
    send_steering(c, 0);
    snapshots(48);
    expect_direction(c, "generation restarted by packets");

    // Steering writes for another direction all through a generation, so
    // that weight writes of every beam wait behind configuration writes
    for (int k = 0; k < 4; k++) begin
      fork
        command(k % 2 ? c : a);
      join_none
      core_idle(2 * k + 1);
      for (int n = 0; n < 18; n++) begin
        random_values(1'b0);
        send_steering(d, n % 4);
      end
      snapshots(24);
      expect_direction(k % 2 ? c : a, "steering writes for another direction during a generation");
    end
    command(c);
    snapshots(48);

    // Window with a single symbol after a pattern packet
    lone_symbol_after_pattern();
    shared_write_bus_case(a, c, 8, 60);

    // Direction command while a swap is pending
    random_values(1'b0);
    send_taper(0, 2);
    core_idle(700);
    command(b);
    snapshots(60);
    expect_direction(b, "command while a swap is pending");

    // Strobes beside pattern packets
    strobes_beside_pattern_packets();

    // Averaging: shortest, floor and empty reports, clamped shifts
    snapshots_to_report_boundary();
    send_mode(16'h0100, 0, 2);
    snapshots(40);
    snapshots_to_report_boundary();
    send_mode(16'h0100, 16'h0200, 2);
    snapshots(60);
    snapshots_to_report_boundary();
    send_mode(16'h0100, 16'h7fff, 0);
    snapshots(40);
    snapshots_to_report_boundary();
    send_mode(16'h0100, 0, 3);
    snapshots(40);
    mode_packet_cases();
    snapshots_to_report_boundary();
    gap_percent = 0;
    send_mode(16'h0100, 0, 15);
    snapshots(1100);
    if (reports_empty == 0)
      fail("no empty report was seen");
    expect_pattern_case_pages();
  endtask

  // Configuration writes and the weight writes of a generation share one
  // write data bus. Packets at every phase of the generation write steering
  // vectors of inactive directions in both steering SRAMs, and some restart
  // it with a new taper. Every beam after the swap must come from complete
  // new pages, and the inactive directions must keep what was written.
  task automatic shared_write_bus_case(int first, int second, int inactive_low, int inactive_high);
    int saved_gaps = gap_percent;
    int target;
    longint neighbours = bus_neighbours;

    gap_percent = 0;
    for (int k = 0; k < 16; k++) begin
      target = k % 2 ? first : second;
      fork
        command(target);
      join_none
      core_idle(2 * k);
      for (int n = 0; n < 20; n++) begin
        random_values(1'b0);
        if (k % 4 == 3 && n == 9)
          send_taper(k % 3, k / 4);
        else
          send_steering(n % 2 ? inactive_low : inactive_high, n / 2 % 4);
      end
      snapshots(24);
      expect_direction(target, $sformatf("packets at offset %0d of a generation", 2 * k));
    end

    // Steering of the inactive directions
    for (int i = 0; i < 2; i++) begin
      target = i == 0 ? inactive_low : inactive_high;
      command(target);
      core_idle(40);
      snapshots(48);
      expect_direction(target, "inactive direction written during generations");
    end

    // The probes see the bus only where they are bound
    if (bus_probes[0] > 0) begin
      if (bus_neighbours == neighbours)
        fail("no weight write came within two cycles of a steering write, so the packets never met a generation");
      $display("shared write bus: %0d weight writes within two cycles of a steering write", bus_neighbours - neighbours);
    end

    for (int beam = 0; beam < 3; beam++) begin
      for (int g = 0; g < 4; g++) begin
        default_taper(beam, g);
        send_taper(beam, g);
      end
    end
    command(second);
    snapshots(48);
    expect_direction(second, "default tapers after the shared write bus case");
    gap_percent = saved_gaps;
  endtask

  // ==========================================================================
  // Run: solver
  // ==========================================================================

  // Advances to a window position with one-word slots in place of every
  // slot that carries neither a capture nor a taken symbol
  task automatic pace_engine_slot();
    while (core_edge < engine_edge + SLOT_CYCLES * (slots_started() - engine_slot)) begin
      core_idle(1);
    end
  endtask

  task automatic advance_to(int position, bit good_all = 1'b0);
    int here;
    int symbol;
    while (int'(slots_started() % WINDOW_SLOTS) != position) begin
      here   = int'(slots_started() % WINDOW_SLOTS);
      symbol = next_symbol();
      if (good_all || (here % 10 == 0 && here <= 1010) || (symbol >= 0 && symbol % 10 == 0)) begin
        if (!good_all)
          pace_engine_slot();
        snapshots(1);
      end else begin
        send_stub_slot();
      end
    end
  endtask

  task automatic strobe_at(int position);
    advance_to(position);
    strobe_request = 1'b1;
  endtask

  task automatic test_solver();
    reset_both();
    load_tables(27, 1);
    send_pattern(64, random_pattern());
    send_mode(16'h0100, 0, 4);
    command(27);
    core_idle(700);

    // Window 0 has no symbol
    advance_to(1000);
    repeat (12) begin
      pace_engine_slot();
      snapshots(1);
    end

    $display("solver run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);
    // Window 1: zero captures, symbols with data and no loading, so the
    // first pivot is zero
    send_mode(0, 0, 4);
    scene_zero = 1'b1;
    advance_to(3);
    strobe_request = 1'b1;
    while (int'(slots_started() % WINDOW_SLOTS) < 1015) begin
      scene_zero = int'(slots_started() % WINDOW_SLOTS) % 10 == 0;
      if (int'(slots_started() % WINDOW_SLOTS) % 150 == 3)
        strobe_request = 1'b1;
      if (next_symbol() >= 0 && next_symbol() % 10 == 0 || int'(slots_started() % WINDOW_SLOTS) % 10 == 0) begin
        pace_engine_slot();
        snapshots(1);
      end else begin
        send_stub_slot();
      end
    end
    scene_zero = 1'b0;
    advance_to(1023);
    snapshots(1);

    $display("solver run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);
    // Window 2: captures with data, symbols only on zero snapshots
    send_mode(16'h0100, 0, 4);
    while (int'(slots_started() % WINDOW_SLOTS) < 1000) begin
      if (int'(slots_started() % WINDOW_SLOTS) % 200 == 7)
        strobe_request = 1'b1;
      scene_zero = next_symbol() >= 0 && int'(slots_started() % WINDOW_SLOTS) % 10 != 0;
      if (next_symbol() >= 0 && next_symbol() % 10 == 0 || int'(slots_started() % WINDOW_SLOTS) % 10 == 0) begin
        pace_engine_slot();
        snapshots(1);
      end else begin
        send_stub_slot();
      end
    end
    scene_zero = 1'b0;
    advance_to(0);

    $display("solver run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);
    // Window 3: symbol sequences at every phase of the capture grid, a
    // packet inside a sequence, and a sequence that starts in slot 1022
    for (int phase = 0; phase < 10; phase++) begin
      strobe_at(5 + 90 * phase + phase);
      if (phase == 4) begin
        repeat (10) begin
          pace_engine_slot();
          snapshots(1);
        end
        send_unknown(9, 0);
      end
    end
    advance_to(960);
    send_pattern(8, random_pattern());
    strobe_at(1022);
    advance_to(0);

    $display("solver run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);
    // Window 4 holds only the symbol carried over from window 3
    advance_to(1023, 1'b0);
    snapshots(1);

    $display("solver run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);
    // Window 5 shows the weights of window 4
    for (int n = 0; n < 300; n++) begin
      snapshots(1);
    end

    $display("solver run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);
    // Window 5: sequences in slots 1010, 1015 and 1021 with short slots
    // between them, so the capture of slot 1010 is still accumulating when
    // slot 1021 ends. The symbol of slot 1021 belongs to window 6 only.
    strobe_at(1010);
    strobe_at(1015);
    snapshots(1);
    advance_to(1021);
    strobe_request = 1'b1;
    snapshots(1);
    advance_to(0);

    $display("solver run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);
    // Window 6 opens with a capture that ends exactly CAPTURE_SPACING cycles
    // after the capture of slot 1010, whose job the update after slot 1020
    // has lengthened. Symbols follow in slots 5 and 15 with short slots
    // 10 and 20, so that both updates fall while the solver copies.
    snapshots(1);
    repeat (4) send_stub_slot();
    strobe_request = 1'b1;
    snapshots(1);
    repeat (9) send_stub_slot();
    strobe_request = 1'b1;
    snapshots(1);
    repeat (5) send_stub_slot();

    // Window 6 ends with symbols in slots 995, 1005 and 1015 around the
    // capture of slot 1000, all within one capture job, so that the update
    // requests of slots 1010 and 1020 meet while the update of slot 1000
    // waits for that job
    advance_to(995);
    strobe_request = 1'b1;
    snapshots(1);
    advance_to(1000);
    snapshots(1);
    repeat (4) send_stub_slot();
    strobe_request = 1'b1;
    snapshots(1);
    repeat (9) send_stub_slot();
    strobe_request = 1'b1;
    snapshots(1);
    advance_to(0);

    $display("solver run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);
    // Window 7 shows the weights of window 6
    for (int n = 0; n < 300; n++) begin
      snapshots(1);
    end

    // Windows 7 and 8 each take one symbol slot with data on a single
    // element, the first and then the last, so p is not all zero and both
    // must give a solution
    for (int element = 0; element < ELEMENTS; element += ELEMENTS - 1) begin
      strobe_at(505);
      scene_element = element;
      pace_engine_slot();
      snapshots(1);
      scene_element = -1;
      advance_to(0);
      $display("solver run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);
    end

    // Window 9 shows the weights of window 8
    for (int n = 0; n < 300; n++) begin
      snapshots(1);
    end
    core_idle(200);
    if (solutions < 4 || faults < 3)
      fail($sformatf("expected at least 3 faults and 4 solutions, the reference has %0d and %0d", faults, solutions));
    for (int window = 7; window <= 8; window++) begin
      if (!mmse_used.exists(window))
        fail($sformatf("the MMSE weights of window %0d were never seen in use", window));
    end

    // Window 9 closes with a solution, and window 10 holds only lone slots
    solution_among_lone_slots();

    // Windows 11 and 12 close with solutions that end before a cut slot
    // and among cut slots
    solution_before_cut_slot();
    solution_among_cut_slots();
  endtask

  // A window of good snapshots with symbols closes, and the next window
  // holds nothing but lone slots, so its solution ends where no slot opens.
  // The first good snapshot after them must use the new page (interface
  // 4.3). The lone window has no symbol, so its fault is due 64 cycles
  // after its close (interface 5.2).
  task automatic solution_among_lone_slots();
    int          window;
    MmseSet      solved;
    MmseSet      current;
    Snapshot     snap;
    logic [31:0] old_beam;
    logic [31:0] new_beam;

    // Reports of four snapshots keep the first report after the fault
    // within the allowance of expect_fault_report.
    snapshots_to_report_boundary();
    send_mode(16'h0100, 0, 2);

    // Window with symbols
    window = int'(slots_started() / WINDOW_SLOTS);
    advance_to(400, 1'b1);
    strobe_request = 1'b1;
    advance_to(700, 1'b1);
    strobe_request = 1'b1;
    advance_to(0, 1'b1);
    current = mmse_sets[0];
    solved  = mmse_sets[$];
    if (solved.window != window) begin
      fail($sformatf("bench: window %0d gave no solution", window));
      return;
    end
    $display("solver run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);

    // Window of lone slots
    send_lone_slots(WINDOW_SLOTS);
    $display("solver run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);

    // First good snapshot
    snapshots(1);
    core_idle(1);
    if (beam_queue.size() == 0) begin
      fail("bench: the first snapshot after the lone window is not in the beam queue");
      return;
    end
    snap = beam_queue[$];
    core_idle(2 * BEAM_LATENCY);
    old_beam = mmse_beam(current, snap);
    new_beam = mmse_beam(solved, snap);
    if (old_beam == new_beam)
      fail($sformatf("bench: the MMSE pages of windows %0d and %0d give the same beam for the snapshot of slot %0d",
                     current.window, window, snap.slot));
    else if (last_beam_data[31:0] !== new_beam)
      fail($sformatf("first good snapshot (slot %0d) after a window of lone slots: MMSE beam %h, expected %h from the weights of window %0d, which closed at edge %0d%s",
                     snap.slot, last_beam_data[31:0], new_beam, window, window_close_edge[window],
                     last_beam_data[31:0] === old_beam ? $sformatf(" (got the weights of window %0d)", current.window) : ""));

    // Fault of the lone window
    expect_fault_report(window + 1);
    snapshots(40);
    core_idle(200);
  endtask

  // Fills the open window with two symbol sequences and closes it with a
  // good snapshot. The page in use and the new one are returned, the new one
  // as null if the window gave no solution.
  task automatic close_window_with_symbols(output int window, output MmseSet current, output MmseSet solved);
    window = int'(slots_started() / WINDOW_SLOTS);
    strobe_at(400);
    strobe_at(700);
    advance_to(1023);
    snapshots(1);
    core_idle(1);
    current = mmse_sets[0];
    solved  = mmse_sets[$];
    if (solved.window != window) begin
      fail($sformatf("bench: window %0d gave no solution", window));
      solved = null;
    end
    $display("solver run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);
  endtask

  function automatic void expect_cut_mmse(MmseSet current, MmseSet solved, Snapshot snap, string where);
    logic [31:0] old_beam = mmse_beam(current, snap);
    logic [31:0] new_beam = mmse_beam(solved, snap);
    if (old_beam == new_beam)
      fail($sformatf("bench: the MMSE pages of windows %0d and %0d give the same beam for the snapshot of slot %0d",
                     current.window, solved.window, snap.slot));
    else if (last_beam_data[31:0] !== new_beam)
      fail($sformatf("good snapshot (slot %0d) %s: MMSE beam %h, expected %h from the weights of window %0d, which closed at edge %0d%s",
                     snap.slot, where, last_beam_data[31:0], new_beam, solved.window, window_close_edge[solved.window],
                     last_beam_data[31:0] === old_beam ? $sformatf(" (got the weights of window %0d)", current.window) : ""));
  endfunction

  // A solution that ends on an idle port, then a slot cut short by the
  // first word of a good snapshot. The good snapshot is the second slot
  // after the solution and must use its page (interface 3.1 and 4.3).
  task automatic solution_before_cut_slot();
    int      window;
    int      words = rand_range(1, 15);
    MmseSet  current;
    MmseSet  solved;
    Snapshot snap;

    close_window_with_symbols(window, current, solved);
    if (solved == null)
      return;
    snapshots(20);
    core_idle(12000);
    if (core_edge < window_close_edge[window] + SOLUTION_CYCLES)
      fail($sformatf("bench: the port is idle only until %0d cycles after window %0d closed",
                     core_edge - window_close_edge[window], window));

    send_cut_slot(words, 1'b0);
    snapshot_after_cut_slot(snap);
    if (snap == null)
      return;
    expect_cut_mmse(current, solved, snap,
                    $sformatf("that cut short a snapshot slot of %s (slot %0d) after the solution", word_count(words),
                              snap.slot - 1));
    snapshots(20);
  endtask

  // From a window close on, every slot is cut short by the next one until
  // one has started SOLUTION_CYCLES after the close. Each lasts a full slot
  // and a cycle, so the captures keep their spacing. The good snapshot that
  // cuts the last one short is the second slot in that time and must use the
  // new page (interface 3.1 and 5.2).
  task automatic solution_among_cut_slots();
    int      window;
    int      words;
    int      cut_slots = 0;
    longint  last_start;
    MmseSet  current;
    MmseSet  solved;
    Snapshot snap;

    close_window_with_symbols(window, current, solved);
    if (solved == null)
      return;
    last_start = slot_first_edge;
    while (last_start < window_close_edge[window] + SOLUTION_CYCLES) begin
      words = rand_range(1, 15);
      send_cut_slot(words, 1'b0);
      core_idle(SLOT_CYCLES + 1 - words * WORD_CYCLES);
      last_start = slot_first_edge;
      cut_slots++;
    end

    snapshot_after_cut_slot(snap);
    if (snap == null)
      return;
    expect_cut_mmse(current, solved, snap,
                    $sformatf("after %0d cut snapshot slots, the last (slot %0d) of %s and starting %0d cycles after the close",
                              cut_slots, snap.slot - 1, word_count(words), last_start - window_close_edge[window]));
    snapshots(20);
  endtask

  // ==========================================================================
  // Run: frame-sync symbols
  // ==========================================================================

  // Full-rate good slots only, so the symbol and capture grids are checked
  // apart from the handling of dropped slots
  task automatic test_symbols();
    reset_both();
    load_tables(27, 1);
    send_pattern(64, random_pattern());
    send_mode(16'h0100, 0, 4);
    command(27);
    core_idle(700);

    // Window 0 has no strobe, so its solution fails and the next one must
    // clear the solver-fault bit
    advance_to(0, 1'b1);

    // Window 1: a sequence at every phase of the capture grid
    for (int phase = 0; phase < 10; phase++) begin
      advance_to(25 + 91 * phase, 1'b1);
      case (phase)
        2: begin
          core_idle(3);
          strobe_request = 1'b1;
          core_idle(3);
        end
        4: begin
          strobe_request = 1'b1;
          snapshots(10);
          send_unknown(9, 0);
        end
        7: begin
          strobe_request = 1'b1;
          snapshots(3);
          strobe_request = 1'b1;
        end
        default: strobe_request = 1'b1;
      endcase
    end

    // A short pattern whose only symbol falls in slot 1022
    advance_to(960, 1'b1);
    send_pattern(8, random_pattern());
    advance_to(1022, 1'b1);
    strobe_request = 1'b1;
    advance_to(0, 1'b1);
    $display("symbols run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);

    // Window 2 has no strobe and holds only the symbol carried over. It
    // ends in short dropped slots, so window 3 opens early.
    advance_to(1011, 1'b1);
    close_in_short_slots();
    $display("symbols run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);

    // Window 3: full-length dropped slots inside and outside the sequences,
    // so only the counting of dropped slots differs from window 1
    while (int'(slots_started() % WINDOW_SLOTS) < 1010) begin
      if (int'(slots_started() % WINDOW_SLOTS) % 200 == 33)
        strobe_request = 1'b1;
      if (int'(slots_started() % WINDOW_SLOTS) % 10 == 0 || (next_symbol() >= 0 && next_symbol() % 10 == 0) ||
          int'(slots_started() % WINDOW_SLOTS) % 3 == 0)
        snapshots(1);
      else
        send_dropped_slot(1'($urandom));
    end
    advance_to(0, 1'b1);
    $display("symbols run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);

    // Window 4 shows the weights of window 3
    snapshots(320);
    core_idle(200);

    // Window 4 has no strobe after the symbols of the earlier windows. Its
    // fault must reach the first reports after the close, so they come
    // every four snapshots.
    snapshots_to_report_boundary();
    send_mode(16'h0100, 0, 2);
    advance_to(0, 1'b1);
    expect_fault_report(4);

    // Window 5 takes a symbol again. Window 6 has none and ends with slots
    // dropped at their first word after slot 1010, so it closes while the
    // capture of slot 1010 is still accumulated.
    advance_to(100, 1'b1);
    strobe_request = 1'b1;
    advance_to(0, 1'b1);
    advance_to(1011, 1'b1);
    repeat (13) begin
      west_cycle(1'b1, 1'b1, 1'b0, rand_range(1, 15), 20'($urandom));
    end
    expect_fault_report(6);
    snapshots(40);
    core_idle(200);
    if (solutions != 4 || faults != 3)
      fail($sformatf("expected 4 solutions and 3 faults, the reference has %0d and %0d", solutions, faults));
  endtask

  // Waits for the first report whose last beam word leaves after the fault
  // of a window without a symbol is due
  task automatic expect_fault_report(int window);
    int reports = reports_arrived;
    while (reports_arrived == reports || arrived_beam_edge < fault_due_edge) begin
      snapshots(1);
    end
    if (arrived_beam_edge > fault_due_edge + 8 * SLOT_CYCLES)
      fail($sformatf("first report after the fault of window %0d was due has its beam word %0d cycles late",
                     window, arrived_beam_edge - fault_due_edge));
    if (shown_status[4] !== 1'b1)
      fail($sformatf("report of beam edge %0d lacks the solver-fault bit of window %0d, which has no symbol and closed at edge %0d",
                     arrived_beam_edge, window, window_close_edge[window]));
  endtask

  // ==========================================================================
  // Run: window turn
  // ==========================================================================

  // Each window ends with a frame-sync sequence whose first taken symbol
  // lies in one of its last slots, so the symbols fall on both sides of the
  // turn, where the solver copies the closed half and the first capture job
  // writes the new one. The turn after slot 1021 has short slots between the
  // taken ones, so the window closes early. The sequences from slots 1011
  // and 1013 put two taken symbols behind the last capture, the first one
  // counted in the closing window and the second one in the next.
  task automatic test_turn();
    int first_symbol [6] = '{1020, 1014, 1021, 1023, 1011, 1013};

    reset_both();
    load_tables(27, 1);
    send_pattern(64, random_pattern());
    send_mode(16'h0100, 0, 4);
    command(27);
    core_idle(700);

    foreach (first_symbol[turn]) begin
      scene_interferer_dir = (10 + 17 * turn) % DIRECTIONS;
      advance_to(990);
      advance_to(first_symbol[turn], first_symbol[turn] != 1021);
      strobe_request = 1'b1;
      advance_to(70, first_symbol[turn] != 1021);
      $display("turn run: slot %0d, %0d solutions, %0d faults", slot_count, solutions, faults);
    end

    // The window after the last turn closes, and the next one shows its weights
    advance_to(0);
    advance_to(320);
    core_idle(200);

    for (int window = 0; window <= $size(first_symbol); window++) begin
      if (!mmse_used.exists(window))
        fail($sformatf("the MMSE weights of window %0d were never seen in use", window));
    end
    if (solutions != $size(first_symbol) + 1 || faults != 0)
      fail($sformatf("expected %0d solutions and no fault, the reference has %0d and %0d", $size(first_symbol) + 1,
                     solutions, faults));
  endtask

  // ==========================================================================
  // Run: west port order
  // ==========================================================================

  task automatic test_order();
    reset_both();
    gap_percent = 30;
    load_tables(27, 1);
    send_mode(16'h0100, 0, 3);

    // A strobe beside word 15 of the first pattern packet sees that pattern
    send_pattern_strobe(1, random_pattern(), 15);
    snapshots(1);
    send_pattern(64, random_pattern());
    command(27);
    core_idle(700);
    snapshots(20);

    for (int round = 0; round < 4; round++) begin
      // Element skipped
      make_snapshot(-1);
      for (int e = 0; e < ELEMENTS; e++) tx_words[e] = {10'(gen_xi[e]), 10'(gen_xq[e])};
      for (int e = 0; e < ELEMENTS; e++) begin
        if (e != 6 + round)
          west_cycle(1'b1, e == 0, 1'b0, e, tx_words[e]);
      end
      snapshots(3);

      // Element out of place, then the rest of the slot in order
      for (int e = 0; e < 6 + round; e++) begin
        west_cycle(1'b1, e == 0, 1'b0, e, tx_words[e]);
      end
      west_cycle(1'b1, 1'b0, 1'b0, 12 - round, tx_words[12 - round]);
      for (int e = 6 + round; e < ELEMENTS; e++) begin
        west_cycle(1'b1, 1'b0, 1'b0, e, tx_words[e]);
      end
      snapshots(2);

      // Element repeated
      for (int e = 0; e < 10; e++) begin
        west_cycle(1'b1, e == 0, 1'b0, e, tx_words[e]);
      end
      west_cycle(1'b1, 1'b0, 1'b0, 9, tx_words[9]);
      snapshots(2);

      // First word in mid-slot starts a new slot
      send_slot(1'b0, 5 + 3 * round);
      snapshots(3);

      // Configuration bit changes inside a slot
      for (int e = 0; e < ELEMENTS; e++) begin
        west_cycle(1'b1, e == 0, e == 11, e, tx_words[e]);
      end
      snapshots(2);

      // First word with a nonzero element inside an open slot, so that two
      // slots end together
      send_slot(1'b0, 4 + round);
      west_cycle(1'b1, 1'b1, 1'b0, 1 + round, tx_words[1]);
      snapshots(2);

      // First word with a nonzero element, then stray words
      west_cycle(1'b1, 1'b1, 1'b0, 3 + round, tx_words[0]);
      for (int e = 4; e < 9; e++) begin
        west_cycle(1'b1, 1'b0, 1'b0, e, tx_words[e]);
      end
      snapshots(2);

      // Packet dropped by a new slot
      default_steering(27, round);
      send_steering(27, round, 9);
      snapshots(3);

      // Long gaps inside and between slots, with noise on the idle lines
      make_snapshot(-1);
      for (int e = 0; e < ELEMENTS; e++) begin
        west_cycle(1'b1, e == 0, 1'b0, e, {10'(gen_xi[e]), 10'(gen_xq[e])});
        if (e == 7)
          core_idle(120);
      end
      core_idle(90);
      snapshots(3);
    end

    // Clean traffic gives reports without order errors
    gap_percent = 10;
    snapshots(70);
    gap_percent = 0;

    // Window with every kind of bad slot counted, then its solution
    while (int'(slots_started() % WINDOW_SLOTS) < 1020) begin
      if (int'(slots_started() % WINDOW_SLOTS) % 120 == 1)
        strobe_request = 1'b1;
      if (int'(slots_started() % WINDOW_SLOTS) % 10 == 0 || (next_symbol() >= 0 && next_symbol() % 10 == 0)) begin
        pace_engine_slot();
        snapshots(1);
      end else begin
        case ($urandom % 5)
          0: send_stub_slot();
          1: begin make_snapshot(-1); send_snapshot(); end
          2: begin
            make_snapshot(-1);
            for (int e = 0; e < 5; e++) west_cycle(1'b1, e == 0, 1'b0, e == 3 ? 4 : e, {10'(gen_xi[e]), 10'(gen_xq[e])});
          end
          3: begin
            make_snapshot(-1);
            for (int e = 0; e < 3; e++) west_cycle(1'b1, e == 0, 1'b0, e, {10'(gen_xi[e]), 10'(gen_xq[e])});
            west_cycle(1'b1, 1'b1, 1'b0, rand_range(1, 15), {10'(gen_xi[3]), 10'(gen_xq[3])});
          end
          default: send_unknown(12, 0);
        endcase
      end
    end
    snapshots(400);
    core_idle(200);
  endtask

  // ==========================================================================
  // Run: servo port
  // ==========================================================================

  task automatic test_servo();
    int a = 27;
    int b = 36;
    int c = 45;

    reset_both();
    gap_percent = 10;
    load_tables(a, 3);
    send_pattern(64, random_pattern());
    send_mode(16'h0100, 0, 2);
    command(a);
    core_idle(700);
    snapshots(40);
    expect_direction(a, "first command");

    // Last command wins
    command_burst(b, c, b);
    snapshots(48);
    expect_direction(b, "command burst");
    command(c);
    @(posedge servo_clk);
    command(a);
    snapshots(48);
    expect_direction(a, "two commands");

    // Refused during a core reset; the held direction returns after it
    fork
      core_reset_noisy(60);
      begin
        repeat (6) @(posedge servo_clk);
        command(c);
      end
    join
    settle_after_core_reset();
    send_mode(16'h0100, 0, 2);
    core_idle(700);
    snapshots(48);
    expect_direction(a, "resend after a refused command");
    if (commands_refused == 0)
      fail("the command during the core reset was not seen as refused");
    snapshots(40);
    if (status_seen[1] == 0)
      fail("no report carried the command-refused bit after the refused command");

    // A dropped packet leaves new steering values that only a generation
    // would use; a servo reset alone must not start one
    random_values(1'b0);
    send_steering(a, 1, 6);
    snapshots(8);
    stream_start();
    wait_core(80);
    pulse_servo_reset(4);
    wait_core(600);
    stream_stop();
    expect_direction(a, "servo reset alone");
    if (beam_sets[0].unknown)
      fail("pages unknown after the servo reset");

    // Commands in the first and second servo cycles after a servo reset
    // are dropped
    pulse_servo_reset(4);
    east_servo_direction       = 6'(c);
    east_servo_direction_valid = 1'b1;
    @(posedge servo_clk);
    #(DRIVE_SKEW);
    east_servo_direction       = 6'(b);
    @(posedge servo_clk);
    #(DRIVE_SKEW);
    east_servo_direction_valid = 1'b0;
    core_idle(300);
    snapshots(30);
    expect_direction(a, "commands right after a servo reset");

    // No held direction, so the core reset leaves the pages not valid
    core_reset_noisy(16);
    settle_after_core_reset();
    send_mode(16'h0100, 0, 2);
    core_idle(800);
    snapshots(60);
    expect_invalid_pages("core reset after a servo reset");

    // A command in the third servo cycle after a servo reset is accepted
    pulse_servo_reset(4);
    @(posedge servo_clk);
    @(posedge servo_clk);
    #(DRIVE_SKEW);
    east_servo_direction       = 6'(c);
    east_servo_direction_valid = 1'b1;
    @(posedge servo_clk);
    #(DRIVE_SKEW);
    east_servo_direction_valid = 1'b0;
    core_idle(700);
    snapshots(48);
    expect_direction(c, "command in the third cycle after a servo reset");

    // A slot that starts in the first cycle after a core reset is dropped
    core_reset_noisy(16);
    make_snapshot(-1);
    for (int e = 0; e < ELEMENTS; e++) begin
      tx_words[e] = {10'(gen_xi[e]), 10'(gen_xq[e])};
    end
    west_drive(1'b1, 1'b1, 1'b0, 0, tx_words[0]);
    for (int e = 1; e < ELEMENTS; e++) begin
      west_cycle(1'b1, 1'b0, 1'b0, e, tx_words[e]);
    end
    doubtful_words = 16;
    send_mode(16'h0100, 0, 2);
    core_idle(700);
    snapshots(48);
    expect_direction(c, "resend after the second core reset");

    // A slot that starts in the third cycle after a core reset is taken
    core_reset_noisy(16);
    settle_after_core_reset();
    snapshots(1);
    send_mode(16'h0100, 0, 2);
    core_idle(700);
    snapshots(48);
    commands_while_pages_wait(50, 51);
    command_among_lone_slots(48, 49);
    commands_before_cut_slots(51, 50);
    core_idle(200);
  endtask

  // ==========================================================================
  // Short slots at a window close and commands while pages wait
  // ==========================================================================

  // Slots 1011 to 1023 are single words dropped at once, and slot 0 of the
  // next window follows at full rate. Slot 0 then ends within
  // CAPTURE_SPACING of slot 1010, so its capture may be lost, while slots 10
  // and 20 keep the spacing and must be captured.
  task automatic close_in_short_slots();
    while (int'(slots_started() % WINDOW_SLOTS) != 0) begin
      west_cycle(1'b1, 1'b1, 1'b0, rand_range(1, 15), 20'($urandom));
    end
    make_snapshot(next_symbol());
    for (int e = 0; e < ELEMENTS; e++) begin
      tx_words[e] = {10'(gen_xi[e]), 10'(gen_xq[e])};
    end
    early_capture_allowed = 1'b1;
    send_slot(1'b0);
    early_capture_allowed = 1'b0;
  endtask

  // Two commands while no slot arrives. The pages of the first wait for a
  // slot when the second comes, and the generation of the second must not
  // wait for them, so the second slot that follows uses its pages.
  task automatic commands_while_pages_wait(int first, int second);
    int gap_setting = gap_percent;
    gap_percent = 0;
    for (int g = 0; g < 4; g++) begin
      default_steering(first, g);
      send_steering(first, g);
      default_steering(second, g);
      send_steering(second, g);
    end
    command(first);
    core_idle(rand_range(600, 900));
    command(second);
    core_idle(rand_range(CROSSING_CYCLES + GENERATION_CYCLES, 900));
    snapshots(2);
    core_idle(2 * BEAM_LATENCY);
    expect_direction(second, "second slot after two commands without a slot");
    snapshots(8);
    gap_percent = gap_setting;
  endtask

  // A command whose generation ends among lone slots. The deadline check of
  // check_beam_pages starts from the previous good snapshot, which here
  // ended before the command, so the first good snapshot after the lone
  // slots is checked against interface 4.3 directly.
  task automatic command_among_lone_slots(int first, int second);
    int       gap_setting = gap_percent;
    int       late_slots  = 0;
    longint   generation_end;
    WeightSet old_set;
    WeightSet new_set;
    Snapshot  snap;
    logic [95:0] old_beams;
    logic [95:0] new_beams;

    gap_percent = 0;
    for (int g = 0; g < 4; g++) begin
      default_steering(first, g);
      send_steering(first, g);
      default_steering(second, g);
      send_steering(second, g);
    end
    command(first);
    core_idle(700);
    snapshots(8);
    expect_direction(first, "before a command among lone slots");
    old_set = beam_sets[0];

    // Command, then lone slots only
    command(second);
    new_set = beam_sets[$];
    core_idle(CROSSING_CYCLES);
    generation_end = new_set.trigger_edge + new_set.allowance + GENERATION_CYCLES;
    repeat (60) begin
      send_lone_slots(1);
      if (slot_first_edge > generation_end)
        late_slots++;
    end
    if (late_slots < 1)
      fail($sformatf("bench: only %0d lone slots started after the generation of direction %0d ended", late_slots,
                     second));

    // First good snapshot
    snapshots(1);
    core_idle(1);
    if (beam_queue.size() == 0) begin
      fail("bench: the first snapshot after the lone slots is not in the beam queue");
      gap_percent = gap_setting;
      return;
    end
    snap = beam_queue[$];
    core_idle(2 * BEAM_LATENCY);
    old_beams = set_beams(old_set, snap);
    new_beams = set_beams(new_set, snap);
    if (old_beams == new_beams)
      fail($sformatf("bench: directions %0d and %0d give the same beams for the snapshot of slot %0d", first, second,
                     snap.slot));
    else if (last_beam_data[127:32] !== new_beams)
      fail($sformatf("first good snapshot (slot %0d) after %0d lone slots that started after the generation of direction %0d ended: got sum %h az %h el %h, expected sum %h az %h el %h%s",
                     snap.slot, late_slots, second, last_beam_data[127:96], last_beam_data[95:64], last_beam_data[63:32],
                     new_beams[95:64], new_beams[63:32], new_beams[31:0],
                     last_beam_data[127:32] === old_beams ? $sformatf(" (the pages of direction %0d)", first) : ""));
    snapshots(8);
    expect_direction(second, "after a generation that ended among lone slots");
    gap_percent = gap_setting;
  endtask

  // ==========================================================================
  // Slots cut short after a generation
  // ==========================================================================

  // A command whose generation ends on an idle port, then a slot cut short
  // by the first word of a good snapshot. The cut ends the first slot after
  // the generation (interface 3.1), so the good snapshot is the second one
  // and must use the new pages (interface 4.3).
  task automatic command_before_cut_slot(int first, int second, int words, bit packet);
    longint      generation_end;
    WeightSet    old_set;
    WeightSet    new_set;
    Snapshot     snap;
    logic [95:0] old_beams;
    logic [95:0] new_beams;
    string       slot_kind = "snapshot";

    if (packet)
      slot_kind = "packet";
    command(first);
    core_idle(700);
    snapshots(8);
    expect_direction(first, "before a command ahead of a cut slot");
    old_set = beam_sets[0];

    // Command, then an idle port
    command(second);
    new_set = beam_sets[$];
    core_idle(1500);
    generation_end = new_set.trigger_edge + new_set.allowance + GENERATION_CYCLES;
    if (core_edge <= generation_end)
      fail($sformatf("bench: the port is idle only until edge %0d, before the generation of direction %0d ends",
                     core_edge, second));

    // Cut slot and the good snapshot after it
    send_cut_slot(words, packet);
    snapshot_after_cut_slot(snap);
    if (snap == null)
      return;
    old_beams = set_beams(old_set, snap);
    new_beams = set_beams(new_set, snap);
    if (old_beams == new_beams)
      fail($sformatf("bench: directions %0d and %0d give the same beams for the snapshot of slot %0d", first, second,
                     snap.slot));
    else if (last_beam_data[127:32] !== new_beams)
      fail($sformatf("%s slot %0d, cut short after %s by the good snapshot of slot %0d after the generation of direction %0d ended: got sum %h az %h el %h, expected sum %h az %h el %h%s",
                     slot_kind, snap.slot - 1, word_count(words), snap.slot, second,
                     last_beam_data[127:96], last_beam_data[95:64], last_beam_data[63:32],
                     new_beams[95:64], new_beams[63:32], new_beams[31:0],
                     last_beam_data[127:32] === old_beams ? $sformatf(" (the pages of direction %0d)", first) : ""));
    snapshots(8);
    expect_direction(second, "after a cut slot");
  endtask

  // Cut slots of one word, of 15 words and of random lengths, two of them
  // unknown packets
  task automatic commands_before_cut_slots(int first, int second);
    int gap_setting = gap_percent;
    int words [6]   = '{1, ELEMENTS - 1, 0, 0, 1, 0};
    bit packet [6]  = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};

    gap_percent = 0;
    for (int g = 0; g < 4; g++) begin
      default_steering(first, g);
      send_steering(first, g);
      default_steering(second, g);
      send_steering(second, g);
    end
    words[2] = rand_range(2, 14);
    words[3] = rand_range(2, 14);
    words[5] = rand_range(2, 15);
    foreach (words[i]) begin
      command_before_cut_slot(first, second, words[i], packet[i]);
    end
    gap_percent = gap_setting;
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic test_resets();
    int a = 27;
    int b = 36;
    int reports;

    random_start(40);
    reset_both();
    load_tables(a, 2);
    stream_shift = 2;
    send_mode(16'h0100, 0, stream_shift);
    command(a);
    core_idle(700);
    stream_start();
    wait_core(600);

    // Core reset alone at the minimum length, in mid-traffic
    pulse_core_reset(16);
    wait_core(1400);
    expect_direction(a, "after a minimum core reset");

    // Servo reset alone at the minimum length, in mid-traffic
    servo_reset_noisy(4);
    wait_core(800);
    expect_direction(a, "after a minimum servo reset");

    // A command in the first cycle after the servo reset is dropped
    fork
      pulse_servo_reset(4);
      begin
        repeat (5) @(posedge servo_clk);
        #(DRIVE_SKEW);
        east_servo_direction       = 6'(b);
        east_servo_direction_valid = 1'b1;
        @(posedge servo_clk);
        #(DRIVE_SKEW);
        east_servo_direction_valid = 1'b0;
      end
    join
    wait_core(900);
    expect_direction(a, "command in the first cycle after a servo reset");
    command(b);
    wait_core(900);
    expect_direction(b, "command after a servo reset");

    // Both resets together at the minimum length: no held direction remains
    stream_stop();
    reset_both();
    core_idle(900);
    snapshots(40);
    expect_invalid_pages("after both resets");
    command(a);
    core_idle(700);

    // Resets of random length at random times, with noise while low
    stream_start();
    for (int round = 0; round < 6; round++) begin
      wait_core(rand_range(200, 900));
      case ($urandom % 3)
        0: pulse_core_reset(rand_range(16, 40));
        1: servo_reset_noisy(rand_range(4, 10));
        default: begin
          fork
            pulse_core_reset(rand_range(16, 40));
            servo_reset_noisy(rand_range(4, 10));
          join
          wait_core(100);
          command(round % 2 ? a : b);
        end
      endcase
    end
    wait_core(1200);
    stream_stop();
    core_idle(300);

    // In test mode with scan_enable at 0 the reset ports clear the
    // flip-flops directly, so the first edge after a release accepts a word.
    // The word here is ignored, and the first report must show it.
    scan_mode = 1'b1;
    command(a);
    core_idle(700);
    pulse_core_reset(16);
    west_drive(1'b1, 1'b0, 1'b0, 5, 20'($urandom));
    reports = reports_arrived;
    send_mode(16'h0100, 0, 2);
    for (int n = 0; n < 80 && reports_arrived == reports; n++) begin
      snapshots(1);
    end
    if (reports_arrived == reports)
      fail("no report after a core reset in test mode");
    else if (shown_status[5] !== 1'b1)
      fail("the word ignored at the first edge after a core reset in test mode is missing from the order-error bit");
    wait_core(600);
    expect_direction(a, "core reset in test mode");

    // The first servo edge after a servo reset accepts a command
    pulse_servo_reset(4);
    east_servo_direction       = 6'(b);
    east_servo_direction_valid = 1'b1;
    @(posedge servo_clk);
    #(DRIVE_SKEW);
    east_servo_direction_valid = 1'b0;
    wait_core(900);
    snapshots(8);
    expect_direction(b, "command at the first edge after a servo reset in test mode");
    scan_mode = 1'b0;
    core_idle(300);
  endtask

  // ==========================================================================
  // Mode packets during a report
  // ==========================================================================

  // A report is made this many core cycles after the beam word that
  // completes it
  localparam int REPORT_MADE = 53;

  // Snapshots at full rate and a mode packet in the next slot, whose word 15
  // then comes 25 cycles after the last beam word at COMPLEX_MACS 2
  task automatic snapshots_then_mode(int count, int floor, int shift);
    snapshots(count);
    send_mode(16'h0100, floor, shift);
  endtask

  // Included snapshots that the report under way still needs, once no beam
  // word is in flight and with no floor in the way
  function automatic int report_remaining();
    return mono_seen == 0 ? 1 << mode_shift : (1 << mono_shift) - mono_included;
  endfunction

  task automatic finish_report();
    core_idle(2 * BEAM_LATENCY);
    snapshots(report_remaining());
    core_idle(150);
  endtask

  task automatic mode_packet_cases();
    int     saved_gaps = gap_percent;
    int     number;
    Report  completed [2];
    string  names [2] = '{"average_shift 2 then 3", "power_floor 0xFFFF"};
    longint limit = REPORT_MADE + longint'($ceil(4.0 * servo_period / core_period)) + 1;

    gap_percent = 0;
    send_mode(16'h0100, 0, 2);
    finish_report();

    // Four snapshots complete a report at average_shift 2 just before a
    // packet for 3, and the next report averages eight
    number = report_number;
    snapshots_then_mode(report_remaining(), 0, 3);
    completed[0] = report_number == number + 1 ? last_report : null;
    finish_report();
    send_mode(16'h0100, 0, 2);

    // The fourth beam word leaves before the floor takes effect, so it is
    // included, and the next report is empty after 4N beam words
    number = report_number;
    snapshots_then_mode(report_remaining(), 16'hffff, 2);
    completed[1] = report_number == number + 1 ? last_report : null;
    snapshots(16);
    core_idle(150);
    send_mode(16'h0100, 0, 2);

    foreach (completed[i]) begin
      if (completed[i] == null)
        fail($sformatf("mode packet case %s: the bench made no report at the last beam word before the packet", names[i]));
      else if (!completed[i].arrived || completed[i].arrival_edge - completed[i].beam_edge > limit)
        fail($sformatf("mode packet case %s: the report completed before the packet %s", names[i],
                       completed[i].arrived ? $sformatf("arrived %0d cycles after its last beam word, %0d allowed",
                                                        completed[i].arrival_edge - completed[i].beam_edge, limit)
                                            : "never arrived"));
    end

    // The report under way keeps its length when average_shift rises after
    // its first beam word, and when it falls below the snapshots included
    snapshots_then_mode(report_remaining() + 1, 0, 5);
    finish_report();
    snapshots(20);
    send_mode(16'h0100, 0, 2);
    finish_report();
    finish_report();

    // With a floor above every snapshot as well, the report under way is
    // empty only after 4N beam words of its own N
    send_mode(16'h0100, 0, 4);
    finish_report();
    snapshots(10);
    send_mode(16'h0100, 16'hffff, 2);
    snapshots(54);
    core_idle(150);
    send_mode(16'h0100, 0, 2);
    gap_percent = saved_gaps;
  endtask

  // ==========================================================================
  // Strobes beside pattern packets
  // ==========================================================================

  int pattern_case_windows [$];

  // Random pattern whose symbol 0 differs from the one in place
  function automatic bit [127:0] other_pattern();
    bit [127:0] bits = random_pattern();
    bits[1:0] = ~pattern_bits[1:0];
    return bits;
  endfunction

  // Good pattern packet at full rate with the strobe beside one of its words
  task automatic send_pattern_strobe(int length, bit [127:0] bits, int strobe_word);
    fill_payload();
    tx_words[0] = {4'(TYPE_PATTERN), 10'd0, 6'(length - 1)};
    for (int w = 1; w <= 8; w++) begin
      tx_words[w] = {4'($urandom), bits[16 * (w - 1) +: 16]};
    end
    for (int e = 0; e < ELEMENTS; e++) begin
      strobe_request = e == strobe_word;
      west_cycle(1'b1, e == 0, 1'b1, e, tx_words[e]);
    end
  endtask

  // A pattern of one symbol with the strobe beside word 7, in a window
  // without any other strobe. The slot after the packet carries the window's
  // only symbol, so the window is solved and its page comes into use.
  task automatic lone_symbol_after_pattern();
    int window   = int'(slots_started() / WINDOW_SLOTS);
    int position = int'(slots_started() % WINDOW_SLOTS);
    if (symbol_count[window % 2] != 0 || sequence_k >= 0 || strobe_pending || position > 1000) begin
      fail($sformatf("lone symbol case: slot %0d of window %0d, which holds %0d symbols, is not free for it",
                     position, window, symbol_count[window % 2]));
      return;
    end
    send_pattern_strobe(1, other_pattern(), 7);
    snapshots(1);
    pattern_case_windows.push_back(window);
    $display("lone symbol after a pattern packet in slot %0d of window %0d", position + 1, window);
  endtask

  // Patterns of 64 symbols with the strobe beside words 1, 7, 14, 0 and 15.
  // Beside word 0 the packet itself is symbol 0, and its own pattern cancels
  // that sequence. Beside any other word the strobe waits, and the slot after
  // the packet carries symbol 0 of the new pattern. Each packet also cancels
  // the sequence of the one before.
  task automatic strobes_beside_pattern_packets();
    int strobe_words [5] = '{1, 7, 14, 0, 15};
    int saved_gaps = gap_percent;
    int window     = int'(slots_started() / WINDOW_SLOTS);
    int position   = int'(slots_started() % WINDOW_SLOTS);
    if (position > 900) begin
      fail($sformatf("pattern strobe case: slot %0d leaves too little of window %0d", position, window));
      return;
    end
    gap_percent = 0;
    foreach (strobe_words[i]) begin
      send_pattern_strobe(64, other_pattern(), strobe_words[i]);
      snapshots(12);
    end
    gap_percent = saved_gaps;
    pattern_case_windows.push_back(window);
    $display("strobes beside pattern packets from slot %0d of window %0d", position, window);
  endtask

  task automatic expect_pattern_case_pages();
    foreach (pattern_case_windows[i]) begin
      int window = pattern_case_windows[i];
      if (!window_close_edge.exists(window)) begin
        fail($sformatf("pattern strobe case: window %0d did not close in the run", window));
        continue;
      end
      while (!mmse_used.exists(window) && core_edge < window_close_edge[window] + SOLUTION_CYCLES + 3 * SLOT_CYCLES) begin
        snapshots(1);
      end
      if (!mmse_used.exists(window))
        fail($sformatf("pattern strobe case: the MMSE page of window %0d was never in use", window));
    end
  endtask

  // ==========================================================================
  // Runs: reset sweeps over transfers between the clocks
  // ==========================================================================

  task automatic test_sweep(bit core_side);
    int directions [3] = '{27, 36, 45};
    int span;
    int target;
    int previous;

    reset_both();
    load_tables(27, 3);
    stream_shift = 2;
    send_mode(16'h0100, 0, stream_shift);
    command(27);
    core_idle(700);
    stream_start();
    wait_core(800);

    // Reset start swept over every core cycle of a report transfer
    span = report_latency_max + 8;
    if (span < SLOT_CYCLES + 8)
      span = SLOT_CYCLES + 8;
    for (int offset = 0; offset <= span; offset++) begin
      shift_servo_phase();
      wait (report_number > 0);
      begin
        int before_number = report_number;
        wait (report_number != before_number);
      end
      #(SAMPLE_SKEW);
      repeat (offset) @(posedge core_clk);
      if (core_side)
        pulse_core_reset(16);
      else
        pulse_servo_reset(4);
      wait_core(core_side ? 900 : 300);
    end
    $display("report transfer swept over %0d cycles, report latency up to %0d core cycles", span + 1, report_latency_max);

    // Reset start swept over the cycles of a command transfer, counted in
    // core cycles from the servo edge that drives the command; the command
    // is sampled four core cycles later
    previous = beam_sets[0].direction;
    for (int offset = 0; offset < 36; offset++) begin
      shift_servo_phase();
      target = directions[(offset + 1) % 3];
      if (target == previous)
        target = directions[(offset + 2) % 3];
      if (!core_side && offset >= 4)
        allow_stale = 1'b1;
      fork
        command(target);
        begin
          @(posedge servo_clk);
          repeat (offset) @(posedge core_clk);
          #(DRIVE_SKEW);
          if (core_side) begin
            core_rst_n = 1'b0;
            repeat (16) @(posedge core_clk);
            #(DRIVE_SKEW);
            core_rst_n = 1'b1;
          end else begin
            servo_rst_n = 1'b0;
            #(4.0 * servo_period);
            servo_rst_n = 1'b1;
          end
        end
      join
      wait_core(1000);
      if (core_side && alternative_direction < 0)
        expect_direction(target, $sformatf("command with a core reset %0d cycles after it", offset));
      else if (!core_side && offset < 4)
        expect_direction(previous, $sformatf("command dropped by a servo reset %0d cycles after it", offset));
      else
        resolve_direction(previous, target, $sformatf("command with a %0s reset %0d cycles after it",
                                                      core_side ? "core" : "servo", offset));
      previous = beam_sets[0].direction;
      wait_core(200);
    end

    // After a servo reset nothing is held, so a core reset leaves no pages
    if (!core_side) begin
      pulse_core_reset(16);
      wait_core(1200);
      expect_invalid_pages("core reset after the servo reset sweep");
    end
    stream_stop();
    core_idle(300);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real watchdog_ns;

    model_power_up();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.5;
    void'($urandom(seed));
    servo_offset = 2.5 + real'($urandom % 751) / 100.0;
    $display("malawi_bf_tb: test %s, seed %0d, core period %0.3f ns, COMPLEX_MACS %0d", test_name, seed, core_period,
             COMPLEX_MACS);
    if (COMPLEX_MACS != 2 && COMPLEX_MACS != 4)
      fail($sformatf("COMPLEX_MACS %0d is not a value of the interface (2 or 4)", COMPLEX_MACS));

    fork
      run_core_clock();
      run_servo_clock();
      core_monitor();
      servo_monitor();
      core_fall_monitor();
    join_none

    watchdog_ns = 4.0e6 * WORD_CYCLES;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog after %0.0f ns in test %s (slot %0d, %0d reports made)",
                 watchdog_ns, test_name, slot_count, report_number);
        $finish;
      end
    join_none

    // Each run is started in a process of its own, so that Verilator emits
    // it as a separate function. With every run inlined into one function
    // the C++ compiler took about 30 minutes on this file.
    case (test_name)
      "workload":    fork test_workload(); join
      "model":       fork test_model(); join
      "packets":     fork test_packets(); join
      "solver":      fork test_solver(); join
      "symbols":     fork test_symbols(); join
      "order":       fork test_order(); join
      "servo":       fork test_servo(); join
      "resets":      fork test_resets(); join
      "sweep_core":  fork test_sweep(1'b1); join
      "sweep_servo": fork test_sweep(1'b0); join
      "turn":        fork test_turn(); join
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    core_idle(50);

    foreach (report_queue[i]) begin
      if (!report_queue[i].optional && core_edge > report_queue[i].beam_edge + REPORT_CYCLES)
        fail($sformatf("report of beam edge %0d never arrived", report_queue[i].beam_edge));
    end
    if (beams_checked == 0)
      fail("no beam word was checked");
    if ($test$plusargs("write_probe"))
      check_probes();
    $display("reports with status bits 0 to 7 set: %0d %0d %0d %0d %0d %0d %0d %0d",
             status_seen[0], status_seen[1], status_seen[2], status_seen[3],
             status_seen[4], status_seen[5], status_seen[6], status_seen[7]);
    $display("MMSE pages up to %0d LSB from the double-precision solution", accuracy_worst);
    if (bus_probes[0] > 0 || bus_probes[1] > 0)
      $display("port-0 writes: %0d on the weight controller bus and %0d on the solver bus, at most %0d and %0d in a cycle",
               bus_write_total[0], bus_write_total[1], bus_write_most[0], bus_write_most[1]);
    $display("summary: %0d beams checked exactly, %0d unchecked, %0d reports (%0d empty), %0d solutions, %0d faults, %0d commands accepted, %0d refused, %0d core edges",
             beams_checked, beams_unchecked, reports_arrived, reports_empty, solutions, faults,
             commands_accepted, commands_refused, core_edge);
    foreach (error_kinds[kind]) begin
      $display("failed checks: %0d of kind '%s'", error_kinds[kind], kind);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failed checks, first: %s", errors, first_error);
    $finish;
  end

endmodule
