// ============================================================================
// bf_input.sv : West port sampling, slot tracking and configuration
// ============================================================================

module bf_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         west_valid,
  input  logic         west_first,
  input  logic         west_config,
  input  logic [3:0]   west_element,
  input  logic [9:0]   west_i,
  input  logic [9:0]   west_q,
  input  logic         sync_strobe,
  output logic         sample_valid,
  output logic [3:0]   sample_element,
  output logic [9:0]   sample_i,
  output logic [9:0]   sample_q,
  output logic         sample_last,
  output logic         sample_drop,
  output logic         slot_boundary,
  output logic         slot_restart,
  output logic         slot_done,
  output logic [9:0]   slot_number,
  output logic         slot_window_half,
  output logic         slot_good_sample,
  output logic         slot_symbol_take,
  output logic [1:0]   slot_symbol,
  output logic [319:0] snapshot,
  output logic         config_write,
  output logic         config_steer,
  output logic [5:0]   config_direction,
  output logic [1:0]   config_beam,
  output logic [3:0]   config_element,
  output logic [31:0]  config_data,
  output logic         config_end,
  output logic         config_end_steer,
  output logic [5:0]   config_end_direction,
  output logic [15:0]  loading,
  output logic [15:0]  power_floor,
  output logic [3:0]   average_shift,
  output logic         order_error
);

  localparam logic [3:0] TYPE_STEERING = 4'd1;
  localparam logic [3:0] TYPE_TAPER    = 4'd2;
  localparam logic [3:0] TYPE_PATTERN  = 4'd3;
  localparam logic [3:0] TYPE_MODE     = 4'd4;

  // ==========================================================================
  // Slot tracking at the west port
  // ==========================================================================

  logic       slot_open;
  logic       slot_config;
  logic       word_start;
  logic       word_start_bad;
  logic       word_in_order;
  logic       word_continue;
  logic       word_accepted;
  logic       word_ignored;
  logic       slot_complete;
  logic       slot_dropped;
  logic [3:0] prefetch_element;
  logic [3:0] prefetch_next;
  logic       prefetch_wrap;

  assign slot_open      = (prefetch_element != 4'd0);
  assign word_start     = west_valid & west_first;
  assign word_start_bad = word_start & (west_element != 4'd0);
  assign word_in_order  = (west_element == prefetch_element) & (west_config == slot_config);
  assign word_continue  = west_valid & ~west_first & slot_open & word_in_order;
  assign word_accepted  = (word_start & ~word_start_bad) | word_continue;
  assign word_ignored   = west_valid & ~west_first & ~slot_open;
  assign slot_complete  = word_continue & (west_element == 4'd15);
  assign slot_dropped   = slot_open & west_valid & (west_first | ~word_in_order);

  // The counter wraps from 15 to 0 when a slot completes
  always_comb begin
    prefetch_next = prefetch_element;
    if (word_accepted) begin
      prefetch_next = west_element + 4'd1;
    end else if (slot_dropped | word_start_bad) begin
      prefetch_next = 4'd0;
    end
  end

  assign prefetch_wrap = (prefetch_next == 4'd0);

  // Every slot end is a page swap point. A first word with a non-zero index
  // is a slot of its own that ends at once, even when no slot was open. A
  // first word with index 0 ends the open slot and enters E0 at the same
  // edge, so the beamformer must switch its read page there too.
  assign slot_boundary = word_start_bad | (slot_open & (prefetch_wrap | word_start));
  assign slot_restart  = slot_open & word_start & ~word_start_bad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_element <= 4'd0;
      slot_config      <= 1'b0;
    end else begin
      prefetch_element <= prefetch_next;
      if (word_start) begin
        slot_config <= west_config;
      end
    end
  end

  // ==========================================================================
  // E0 register
  // ==========================================================================

  logic packet_word;
  logic start_event;
  logic start_bad_event;
  logic end_event;
  logic end_complete;
  logic end_config;
  logic strobe_event;

  always_ff @(posedge clk) begin
    sample_element <= west_element;
    sample_i       <= west_i;
    sample_q       <= west_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid    <= 1'b0;
      sample_last     <= 1'b0;
      sample_drop     <= 1'b0;
      packet_word     <= 1'b0;
      start_event     <= 1'b0;
      start_bad_event <= 1'b0;
      end_event       <= 1'b0;
      end_complete    <= 1'b0;
      end_config      <= 1'b0;
      strobe_event    <= 1'b0;
      order_error     <= 1'b0;
    end else begin
      sample_valid    <= word_accepted & ~west_config;
      sample_last     <= slot_complete & ~west_config;
      sample_drop     <= slot_dropped & ~slot_config;
      packet_word     <= word_accepted & west_config;
      start_event     <= word_start;
      start_bad_event <= word_start_bad;
      end_event       <= slot_dropped | slot_complete;
      end_complete    <= slot_complete;
      end_config      <= slot_config;
      strobe_event    <= sync_strobe;
      order_error     <= slot_dropped | word_start_bad | word_ignored;
    end
  end

  // ==========================================================================
  // Current snapshot
  // ==========================================================================

  for (genvar element = 0; element < 16; element++) begin : g_snapshot
    always_ff @(posedge clk) begin
      if (sample_valid && sample_element == element) begin
        snapshot[20*element +: 20] <= {sample_i, sample_q};
      end
    end
  end

  // ==========================================================================
  // Configuration packets
  // ==========================================================================

  logic         config_clk;
  logic [15:0]  payload;
  logic [3:0]   packet_index;
  logic [3:0]   header_type;
  logic [5:0]   header_high;
  logic [5:0]   header_low;
  logic         steer_or_taper;
  logic         value_write;
  logic         packet_end;
  logic         pattern_commit;
  logic [15:0]  value_i;
  logic [127:0] pattern_shadow;
  logic [127:0] pattern;
  logic [5:0]   pattern_last;
  logic         pattern_present;
  logic [15:0]  loading_shadow;
  logic [15:0]  power_floor_shadow;
  logic [3:0]   average_shift_shadow;
  logic         config_enable;

  // Configuration clock gate
  // The gated registers change only at the edge after a packet word is in E0.
  // The clock also runs during reset, because a reset that is already low at
  // power-up has no falling edge to clear the gated registers.
  assign config_enable = packet_word | ~rst_n;

  bf_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_enable),
    .gated_clk   (config_clk)
  );

  assign payload        = {sample_i[5:0], sample_q};
  assign packet_index   = sample_element;
  assign steer_or_taper = (header_type == TYPE_STEERING)
                        | ((header_type == TYPE_TAPER) & (header_high[1:0] != 2'd3));
  assign value_write    = packet_word & steer_or_taper & ~packet_index[0]
                        & (packet_index >= 4'd2) & (packet_index <= 4'd8);
  assign packet_end     = packet_word & (packet_index == 4'd15);
  assign pattern_commit = packet_end & (header_type == TYPE_PATTERN);

  // Header and steering or taper values
  always_ff @(posedge config_clk) begin
    if (packet_index == 4'd0) begin
      header_type <= sample_i[9:6];
      header_high <= payload[13:8];
      header_low  <= payload[5:0];
    end
    if (packet_index[0]) begin
      value_i <= payload;
    end
    if (value_write) begin
      config_data <= {value_i, payload};
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_steer         <= 1'b0;
      config_direction     <= 6'd0;
      config_beam          <= 2'd0;
      config_element       <= 4'd0;
      config_end_steer     <= 1'b0;
      config_end_direction <= 6'd0;
    end else begin
      if (value_write) begin
        config_steer     <= (header_type == TYPE_STEERING);
        config_direction <= header_high;
        config_beam      <= header_high[1:0];
        config_element   <= {header_low[1:0], packet_index[2:1] - 2'd1};
      end
      if (packet_end) begin
        config_end_steer     <= (header_type == TYPE_STEERING);
        config_end_direction <= header_high;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write <= 1'b0;
      config_end   <= 1'b0;
    end else begin
      config_write <= value_write;
      config_end   <= packet_end & steer_or_taper;
    end
  end

  // Pattern and mode shadows
  always_ff @(posedge config_clk) begin
    for (int word = 1; word <= 8; word++) begin
      if (header_type == TYPE_PATTERN && packet_index == 4'(word)) begin
        pattern_shadow[16*(word-1) +: 16] <= payload;
      end
    end
    if (pattern_commit) begin
      pattern <= pattern_shadow;
    end
    if (header_type == TYPE_MODE) begin
      if (packet_index == 4'd1) begin
        loading_shadow <= payload;
      end
      if (packet_index == 4'd2) begin
        power_floor_shadow <= payload;
      end
      if (packet_index == 4'd3) begin
        average_shift_shadow <= payload[3:0];
      end
    end
  end

  // Pattern length and mode fields
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_present <= 1'b0;
      pattern_last    <= 6'd0;
      loading         <= 16'h0100;
      power_floor     <= 16'h0000;
      average_shift   <= 4'd4;
    end else begin
      if (pattern_commit) begin
        pattern_present <= 1'b1;
        pattern_last    <= header_low;
      end
      if (packet_end && header_type == TYPE_MODE) begin
        loading     <= loading_shadow;
        power_floor <= power_floor_shadow;
        if (average_shift_shadow < 4'd2) begin
          average_shift <= 4'd2;
        end else if (average_shift_shadow > 4'd10) begin
          average_shift <= 4'd10;
        end else begin
          average_shift <= average_shift_shadow;
        end
      end
    end
  end

  // ==========================================================================
  // Frame-sync symbols and window count
  // ==========================================================================

  // Slot events are handled one cycle after E0, so a pattern that ends in
  // E0 is already in place for the next slot and for a strobe beside it.
  logic        sequence_active;
  logic [5:0]  sequence_index;
  logic        sequence_armed;
  logic        sequence_waiting;
  logic        symbol_valid;
  logic [5:0]  symbol_index;
  logic        symbol_capture;
  logic [1:0]  symbol_bits;
  logic [10:0] slot_count;
  logic [10:0] open_slot_count;
  logic        open_symbol_capture;
  logic [1:0]  open_symbol_bits;

  // A strobe that waits for its slot holds index 0, and a new pattern keeps
  // it. Only a sequence that has reached its first slot is cancelled.
  assign sequence_armed   = strobe_event & (pattern_present | pattern_commit);
  assign sequence_waiting = (sequence_index == 6'd0);
  assign symbol_valid     = sequence_armed | (sequence_active & (sequence_waiting | ~pattern_commit));
  assign symbol_index     = sequence_armed ? 6'd0 : sequence_index;

  // A slot start and the end of a packet are never in E0 together, so the
  // start terms leave out pattern_commit, which also loads the 128 pattern
  // bits.
  logic       start_armed;
  logic       start_valid;
  logic [5:0] start_index;

  assign start_armed = strobe_event & pattern_present;
  assign start_valid = start_armed | sequence_active;
  assign start_index = start_armed ? 6'd0 : sequence_index;
  assign symbol_bits = pattern[{start_index, 1'b0} +: 2];

  always_comb begin
    case (start_index)
      6'd0, 6'd10, 6'd20, 6'd30, 6'd40, 6'd50, 6'd60: symbol_capture = start_valid;
      default:                                       symbol_capture = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active     <= 1'b0;
      sequence_index      <= 6'd0;
      slot_count          <= 11'd0;
      open_slot_count     <= 11'd0;
      open_symbol_capture <= 1'b0;
      open_symbol_bits    <= 2'd0;
    end else if (start_event) begin
      sequence_active     <= start_valid & (start_index != pattern_last);
      sequence_index      <= start_index + 6'd1;
      slot_count          <= slot_count + 11'd1;
      open_slot_count     <= slot_count;
      open_symbol_capture <= symbol_capture;
      open_symbol_bits    <= symbol_bits;
    end else begin
      sequence_active     <= symbol_valid;
      sequence_index      <= symbol_index;
    end
  end

  // Slot done events
  // A first word with a nonzero index ends its own slot at once. When it also
  // drops an open slot, two slots end together and the second is reported one
  // cycle later. No slot is open then, so at most one report waits.
  logic        waiting_done;
  logic [10:0] waiting_count;
  logic        good_sample;

  assign good_sample = end_complete & ~end_config;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_done        <= 1'b0;
      slot_number      <= 10'd0;
      slot_window_half <= 1'b0;
      slot_good_sample <= 1'b0;
      slot_symbol_take <= 1'b0;
      slot_symbol      <= 2'd0;
      waiting_done     <= 1'b0;
      waiting_count    <= 11'd0;
    end else begin
      waiting_done  <= (waiting_done | end_event) & start_bad_event;
      waiting_count <= slot_count;
      if (waiting_done) begin
        slot_done                       <= 1'b1;
        {slot_window_half, slot_number} <= waiting_count;
        slot_good_sample                <= 1'b0;
        slot_symbol_take                <= 1'b0;
        slot_symbol                     <= 2'd0;
      end else if (end_event) begin
        slot_done                       <= 1'b1;
        {slot_window_half, slot_number} <= open_slot_count;
        slot_good_sample                <= good_sample;
        slot_symbol_take                <= good_sample & open_symbol_capture;
        slot_symbol                     <= (good_sample & open_symbol_capture) ? open_symbol_bits : 2'd0;
      end else if (start_bad_event) begin
        slot_done                       <= 1'b1;
        {slot_window_half, slot_number} <= slot_count;
        slot_good_sample                <= 1'b0;
        slot_symbol_take                <= 1'b0;
        slot_symbol                     <= 2'd0;
      end else begin
        slot_done                       <= 1'b0;
      end
    end
  end

endmodule
