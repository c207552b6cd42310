// ============================================================================
// datapath_tb.sv : Unit testbench for the input unit and beamformer
// ============================================================================

`timescale 1ns / 1ps

module datapath_tb;

  parameter int COMPLEX_MACS = 4;

  localparam int LATENCY = (COMPLEX_MACS == 4) ? 6 : 7;
  localparam int SPACING = (COMPLEX_MACS == 4) ? 1 : 2;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic         rst_n;
  logic         west_valid;
  logic         west_first;
  logic         west_config;
  logic [3:0]   west_element;
  logic [9:0]   west_i;
  logic [9:0]   west_q;
  logic         sync_strobe;
  logic         steer_swap_request;
  logic         mmse_swap_request;
  logic [3:0]   p0_enable;
  logic [7:0]   p0_address;
  logic [31:0]  p0_write_data;

  logic         sample_valid;
  logic [3:0]   sample_element;
  logic [9:0]   sample_i;
  logic [9:0]   sample_q;
  logic         sample_last;
  logic         sample_drop;
  logic         slot_boundary;
  logic         slot_restart;
  logic         slot_done;
  logic [9:0]   slot_number;
  logic         slot_window_half;
  logic         slot_good_sample;
  logic         slot_symbol_take;
  logic [1:0]   slot_symbol;
  logic [319:0] snapshot;
  logic         config_write;
  logic         config_steer;
  logic [5:0]   config_direction;
  logic [1:0]   config_beam;
  logic [3:0]   config_element;
  logic [31:0]  config_data;
  logic         config_end;
  logic         config_end_steer;
  logic [5:0]   config_end_direction;
  logic [15:0]  loading;
  logic [15:0]  power_floor;
  logic [3:0]   average_shift;
  logic         order_error;

  logic         weight_read_enable;
  logic [7:0]   weight_address [4];
  logic [31:0]  weight_data [4];
  logic [31:0]  unused_read_data [4];
  logic         steer_page;
  logic         mmse_page;
  logic         steer_page_valid;
  logic         mmse_page_valid;
  logic         steer_swap_done;

  // Weight controller stand-in
  // The controller holds its swap request from the end of a generation until
  // steer_swap_done, so a one-cycle request here is held the same way.
  logic         steer_request_drive;
  logic         steer_request_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      steer_request_held <= 1'b0;
    else
      steer_request_held <= (steer_request_held | steer_request_drive) & ~steer_swap_done;
  end

  assign steer_swap_request = steer_request_drive | steer_request_held;
  logic         mmse_swap_done;
  logic         east_beam_valid;
  logic [127:0] east_beam_data;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  bf_input u_input (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_enable          (1'b0),
    .west_valid           (west_valid),
    .west_first           (west_first),
    .west_config          (west_config),
    .west_element         (west_element),
    .west_i               (west_i),
    .west_q               (west_q),
    .sync_strobe          (sync_strobe),
    .sample_valid         (sample_valid),
    .sample_element       (sample_element),
    .sample_i             (sample_i),
    .sample_q             (sample_q),
    .sample_last          (sample_last),
    .sample_drop          (sample_drop),
    .slot_boundary        (slot_boundary),
    .slot_restart         (slot_restart),
    .slot_done            (slot_done),
    .slot_number          (slot_number),
    .slot_window_half     (slot_window_half),
    .slot_good_sample     (slot_good_sample),
    .slot_symbol_take     (slot_symbol_take),
    .slot_symbol          (slot_symbol),
    .snapshot             (snapshot),
    .config_write         (config_write),
    .config_steer         (config_steer),
    .config_direction     (config_direction),
    .config_beam          (config_beam),
    .config_element       (config_element),
    .config_data          (config_data),
    .config_end           (config_end),
    .config_end_steer     (config_end_steer),
    .config_end_direction (config_end_direction),
    .loading              (loading),
    .power_floor          (power_floor),
    .average_shift        (average_shift),
    .order_error          (order_error)
  );

  bf_beamformer #(.COMPLEX_MACS(COMPLEX_MACS)) u_beamformer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .read_rst_n          (rst_n),
    .sample_valid        (sample_valid),
    .sample_element      (sample_element),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .sample_last         (sample_last),
    .sample_drop         (sample_drop),
    .slot_boundary       (slot_boundary),
    .slot_restart        (slot_restart),
    .steer_swap_request  (steer_swap_request),
    .mmse_swap_request   (mmse_swap_request),
    .weight_sum_data     (weight_data[0]),
    .weight_az_data      (weight_data[1]),
    .weight_el_data      (weight_data[2]),
    .weight_mmse_data    (weight_data[3]),
    .weight_read_enable  (weight_read_enable),
    .weight_sum_address  (weight_address[0]),
    .weight_az_address   (weight_address[1]),
    .weight_el_address   (weight_address[2]),
    .weight_mmse_address (weight_address[3]),
    .steer_page          (steer_page),
    .mmse_page           (mmse_page),
    .steer_page_valid    (steer_page_valid),
    .mmse_page_valid     (mmse_page_valid),
    .steer_swap_done     (steer_swap_done),
    .mmse_swap_done      (mmse_swap_done),
    .east_beam_valid     (east_beam_valid),
    .east_beam_data      (east_beam_data)
  );

  for (genvar beam = 0; beam < 4; beam++) begin : g_weight
    bf_sram_256x32 u_weight (
      .clk           (clk),
      .p0_enable     (p0_enable[beam]),
      .p0_write      (p0_enable[beam]),
      .p0_mask       (4'hf),
      .p0_address    (p0_address),
      .p0_write_data (p0_write_data),
      .p0_read_data  (unused_read_data[beam]),
      .p1_enable     (weight_read_enable),
      .p1_address    (weight_address[beam]),
      .p1_read_data  (weight_data[beam])
    );
  end

  // ==========================================================================
  // Reference state
  // ==========================================================================

  int          errors = 0;
  int          edge_count = 0;
  int          weight_i [4][2][16];
  int          weight_q [4][2][16];
  int          slot_count = 0;
  int          next_symbol = -1;
  int          pattern_length = 0;
  logic [127:0] pattern_bits;
  int          current_symbol;

  logic [127:0] expected_beams [$];
  int           expected_edges [$];
  logic [15:0]  expected_slots [$];
  logic [319:0] expected_snapshots [$];
  logic [44:0]  expected_writes [$];
  logic [6:0]   expected_ends [$];
  int           beams_seen = 0;
  int           order_errors = 0;
  int           steer_swaps = 0;
  int           mmse_swaps = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic logic [15:0] round_saturate(input longint value);
    longint rounded;
    rounded = (value + 8192) >>> 14;
    if (rounded > 32767) begin
      return 16'h7fff;
    end
    if (rounded < -32768) begin
      return 16'h8000;
    end
    return 16'(rounded);
  endfunction

  function automatic logic [31:0] beam_value(input int beam, input int page, input bit page_valid,
                                             input int xi [16], input int xq [16]);
    longint acc_i;
    longint acc_q;
    acc_i = 0;
    acc_q = 0;
    for (int e = 0; e < 16; e++) begin
      acc_i += longint'(weight_i[beam][page][e]) * xi[e] - longint'(weight_q[beam][page][e]) * xq[e];
      acc_q += longint'(weight_i[beam][page][e]) * xq[e] + longint'(weight_q[beam][page][e]) * xi[e];
    end
    if (!page_valid) begin
      return 32'd0;
    end
    return {round_saturate(acc_i), round_saturate(acc_q)};
  endfunction

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  task automatic idle(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      west_valid         = 1'b0;
      west_first         = 1'b0;
      sync_strobe        = 1'b0;
      steer_request_drive = 1'b0;
      mmse_swap_request  = 1'b0;
      p0_enable          = 4'd0;
    end
  endtask

  // One word, followed by the idle cycles that the beamformer needs
  task automatic send_word(input bit first, input bit packet, input int element,
                           input int value_i, input int value_q, input bit strobe = 1'b0,
                           input bit steer_request = 1'b0, input bit mmse_request = 1'b0);
    @(negedge clk);
    west_valid         = 1'b1;
    west_first         = first;
    west_config        = packet;
    west_element       = 4'(element);
    west_i             = 10'(value_i);
    west_q             = 10'(value_q);
    sync_strobe        = strobe;
    steer_request_drive = steer_request;
    mmse_swap_request  = mmse_request;
    p0_enable          = 4'd0;
    if (strobe && pattern_length > 0) begin
      next_symbol = 0;
    end
    if (first) begin
      current_symbol = next_symbol;
      next_symbol    = (next_symbol >= 0 && next_symbol + 1 < pattern_length) ? next_symbol + 1 : -1;
      slot_count++;
    end
    if (SPACING > 1) begin
      idle(SPACING - 1);
    end
  endtask

  // Slot record: good, take, symbol, window half, 0, slot number
  task automatic expect_slot(input int number, input bit good_sample, input int symbol);
    bit         take;
    logic [1:0] bits;
    take = good_sample && symbol >= 0 && symbol % 10 == 0;
    bits = take ? pattern_bits[2*symbol +: 2] : 2'b00;
    expected_slots.push_back({good_sample, take, bits, 1'((number >> 10) & 1), 1'b0, 10'(number)});
  endtask

  task automatic write_weight(input int beam, input int page, input int element, input int value_i,
                              input int value_q);
    @(negedge clk);
    west_valid          = 1'b0;
    sync_strobe         = 1'b0;
    p0_enable           = 4'd0;
    p0_enable[beam]     = 1'b1;
    p0_address          = 8'(page * 16 + element);
    p0_write_data       = {16'(value_i), 16'(value_q)};
    weight_i[beam][page][element] = value_i;
    weight_q[beam][page][element] = value_q;
  endtask

  task automatic random_page(input int page);
    for (int beam = 0; beam < 4; beam++) begin
      for (int e = 0; e < 16; e++) begin
        write_weight(beam, page, e, $signed(16'($urandom)), $signed(16'($urandom)));
      end
    end
    idle(1);
  endtask

  // A good sample snapshot with optional gaps and swap requests
  task automatic snapshot_good(input int steer_use, input bit steer_valid, input int mmse_use,
                               input bit mmse_valid, input int max_gap = 0, input bit strobe = 1'b0,
                               input int steer_request_at = -1, input int mmse_request_at = -1,
                               input int fixed_i = 1024, input int fixed_q = 1024);
    int xi [16];
    int xq [16];
    logic [319:0] words;
    int number;
    for (int e = 0; e < 16; e++) begin
      xi[e] = (fixed_i < 1024) ? fixed_i : $signed(10'($urandom));
      xq[e] = (fixed_q < 1024) ? fixed_q : $signed(10'($urandom));
      words[20*e +: 20] = {10'(xi[e]), 10'(xq[e])};
    end
    number = slot_count;
    for (int e = 0; e < 16; e++) begin
      send_word(e == 0, 1'b0, e, xi[e], xq[e], strobe && e == 0, e == steer_request_at,
                e == mmse_request_at);
      if (e == 15) begin
        expected_edges.push_back(edge_count + 1 - SPACING + 1);
      end
      if (max_gap > 0 && e < 15) begin
        idle($urandom_range(max_gap, 0));
      end
    end
    expected_beams.push_back({beam_value(0, steer_use, steer_valid, xi, xq),
                              beam_value(1, steer_use, steer_valid, xi, xq),
                              beam_value(2, steer_use, steer_valid, xi, xq),
                              beam_value(3, mmse_use, mmse_valid, xi, xq)});
    expect_slot(number, 1'b1, current_symbol);
    expected_snapshots.push_back(words);
  endtask

  // A configuration packet from its header and fifteen 16-bit fields
  task automatic send_packet(input logic [19:0] header, input logic [15:0] fields [15]);
    int number;
    number = slot_count;
    send_word(1'b1, 1'b1, 0, header[19:10], header[9:0]);
    for (int w = 1; w < 16; w++) begin
      send_word(1'b0, 1'b1, w, {4'h0, fields[w-1][15:10]}, fields[w-1][9:0]);
    end
    expect_slot(number, 1'b0, current_symbol);
  endtask

  // ==========================================================================
  // Checkers
  // ==========================================================================

  always @(posedge clk) begin
    #1;
    if (east_beam_valid) begin
      beams_seen++;
      if (expected_beams.size() == 0) begin
        $display("ERROR: unexpected beam word %h", east_beam_data);
        errors++;
      end else begin
        logic [127:0] expected;
        int           sample_edge;
        expected    = expected_beams.pop_front();
        sample_edge = expected_edges.pop_front();
        if (east_beam_data !== expected) begin
          $display("ERROR: beam %0d is %h, expected %h", beams_seen, east_beam_data, expected);
          errors++;
        end
        if (edge_count - sample_edge != LATENCY) begin
          $display("ERROR: beam %0d latency %0d cycles", beams_seen, edge_count - sample_edge);
          errors++;
        end
      end
    end
    if (slot_done) begin
      if (expected_slots.size() == 0) begin
        $display("ERROR: unexpected slot done %0d", slot_number);
        errors++;
      end else begin
        logic [15:0] expected;
        expected = expected_slots.pop_front();
        if ({slot_good_sample, slot_symbol_take, slot_symbol, slot_window_half, 1'b0, slot_number} !==
            expected) begin
          $display("ERROR: slot done %0d good %b take %b symbol %b, expected %h", slot_number,
                   slot_good_sample, slot_symbol_take, slot_symbol, expected);
          errors++;
        end
        if (slot_good_sample) begin
          logic [319:0] words;
          words = expected_snapshots.pop_front();
          if (snapshot !== words) begin
            $display("ERROR: snapshot of slot %0d differs", slot_number);
            errors++;
          end
        end
      end
    end
    if (config_write) begin
      logic [44:0] expected;
      expected = expected_writes.pop_front();
      if ({config_steer, config_direction, config_beam, config_element, config_data} !== expected) begin
        $display("ERROR: configuration write %h, expected %h",
                 {config_steer, config_direction, config_beam, config_element, config_data}, expected);
        errors++;
      end
    end
    if (config_end) begin
      logic [6:0] expected;
      expected = expected_ends.pop_front();
      if ({config_end_steer, config_end_direction} !== expected) begin
        $display("ERROR: configuration end %b %0d", config_end_steer, config_end_direction);
        errors++;
      end
    end
    order_errors += int'(order_error);
    steer_swaps  += int'(steer_swap_done);
    mmse_swaps   += int'(mmse_swap_done);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [15:0] fields [15];
    int          number;
    int          order_before;

    rst_n              = 1'b0;
    west_valid         = 1'b0;
    west_first         = 1'b0;
    west_config        = 1'b0;
    west_element       = 4'd0;
    west_i             = 10'd0;
    west_q             = 10'd0;
    sync_strobe        = 1'b0;
    steer_request_drive = 1'b0;
    mmse_swap_request  = 1'b0;
    p0_enable          = 4'd0;
    p0_address         = 8'd0;
    p0_write_data      = 32'd0;
    pattern_bits       = 128'd0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Weights in both pages
    random_page(0);
    random_page(1);

    // Pages not valid after reset
    snapshot_good(0, 1'b0, 0, 1'b0);
    idle(2);
    if (steer_page_valid || mmse_page_valid) begin
      $display("ERROR: page valid after reset");
      errors++;
    end

    // Swap requested in idle time waits for the end of the next slot
    @(negedge clk);
    steer_request_drive = 1'b1;
    mmse_swap_request  = 1'b1;
    idle(5);
    if (steer_page !== 1'b0 || mmse_page !== 1'b0 || steer_page_valid || mmse_page_valid) begin
      $display("ERROR: swap took effect in idle time");
      errors++;
    end
    snapshot_good(0, 1'b0, 0, 1'b0);
    idle(1);
    if (steer_page !== 1'b1 || mmse_page !== 1'b1 || !steer_page_valid || !mmse_page_valid) begin
      $display("ERROR: swap did not take effect after the slot");
      errors++;
    end

    // Full rate, then gaps in west_valid
    snapshot_good(1, 1'b1, 1, 1'b1);
    snapshot_good(1, 1'b1, 1, 1'b1);
    snapshot_good(1, 1'b1, 1, 1'b1, 3);
    snapshot_good(1, 1'b1, 1, 1'b1, 2);

    // Element out of order: the slot is dropped and its tail is ignored
    order_before = order_errors;
    number = slot_count;
    for (int e = 0; e < 7; e++) begin
      send_word(e == 0, 1'b0, e, 5, 7);
    end
    expect_slot(number, 1'b0, current_symbol);
    send_word(1'b0, 1'b0, 8, 5, 7);
    for (int e = 9; e < 16; e++) begin
      send_word(1'b0, 1'b0, e, 5, 7);
    end
    snapshot_good(1, 1'b1, 1, 1'b1);

    // A first word inside a slot starts a new good slot
    number = slot_count;
    for (int e = 0; e < 10; e++) begin
      send_word(e == 0, 1'b0, e, 9, 3);
    end
    expect_slot(number, 1'b0, current_symbol);
    snapshot_good(1, 1'b1, 1, 1'b1);

    // A first word with a nonzero index ends two slots at once
    number = slot_count;
    for (int e = 0; e < 5; e++) begin
      send_word(e == 0, 1'b0, e, 1, 2);
    end
    expect_slot(number, 1'b0, current_symbol);
    send_word(1'b1, 1'b0, 5, 1, 2);
    expect_slot(number + 1, 1'b0, current_symbol);
    snapshot_good(1, 1'b1, 1, 1'b1);
    idle(4);
    if (order_errors - order_before != 10) begin
      $display("ERROR: %0d order errors, expected 10", order_errors - order_before);
      errors++;
    end

    // Swaps between snapshots, with extreme weights in the new steering page
    for (int e = 0; e < 16; e++) begin
      write_weight(0, 0, e, -32768, 32767);
      write_weight(1, 0, e, 32767, -32768);
    end
    idle(1);
    snapshot_good(1, 1'b1, 1, 1'b1, 0, 1'b0, 8, -1);
    snapshot_good(0, 1'b1, 1, 1'b1, 0, 1'b0, -1, 15);
    idle(5);
    snapshot_good(0, 1'b1, 1, 1'b1, 0, 1'b0, -1, -1, -512, -512);
    snapshot_good(0, 1'b1, 0, 1'b1, 0, 1'b0, -1, -1, 511, -512);
    idle(10);
    if (steer_swaps != 2 || mmse_swaps != 2) begin
      $display("ERROR: %0d steering and %0d MMSE swaps", steer_swaps, mmse_swaps);
      errors++;
    end

    // Steering packet, direction 5, group 2
    fields[0] = 16'h1111;
    for (int w = 1; w < 15; w++) begin
      fields[w] = 16'(w * 4099);
    end
    for (int n = 0; n < 4; n++) begin
      expected_writes.push_back({1'b1, 6'd5, 2'd1, 4'(8 + n), fields[2*n], fields[2*n+1]});
    end
    expected_ends.push_back({1'b1, 6'd5});
    send_packet({4'd1, 2'b00, 6'd5, 6'd0, 2'd2}, fields);

    // Taper packet for beam 3 is ignored
    send_packet({4'd2, 6'd0, 2'd3, 6'd0, 2'd0}, fields);

    // Taper packet for the elevation beam, group 1
    for (int n = 0; n < 4; n++) begin
      expected_writes.push_back({1'b0, 6'd2, 2'd2, 4'(4 + n), fields[2*n], fields[2*n+1]});
    end
    expected_ends.push_back({1'b0, 6'd2});
    send_packet({4'd2, 6'd0, 2'd2, 6'd0, 2'd1}, fields);

    // Mode packet with a shift above the range
    fields[0] = 16'h1234;
    fields[1] = 16'h0042;
    fields[2] = 16'h000f;
    send_packet({4'd4, 16'd0}, fields);
    idle(2);
    if (loading !== 16'h1234 || power_floor !== 16'h0042 || average_shift !== 4'd10) begin
      $display("ERROR: mode fields %h %h %0d", loading, power_floor, average_shift);
      errors++;
    end

    // Pattern of 25 symbols, then a strobe on the next slot
    for (int w = 0; w < 8; w++) begin
      fields[w] = 16'($urandom);
      pattern_bits[16*w +: 16] = fields[w];
    end
    send_packet({4'd3, 10'd0, 6'd24}, fields);
    pattern_length = 25;
    snapshot_good(0, 1'b1, 0, 1'b1, 0, 1'b1);
    for (int s = 1; s < 12; s++) begin
      snapshot_good(0, 1'b1, 0, 1'b1);
    end
    send_packet({4'd4, 16'd0}, fields);
    for (int s = 0; s < 9; s++) begin
      snapshot_good(0, 1'b1, 0, 1'b1, 1);
    end
    snapshot_good(0, 1'b1, 0, 1'b1);
    idle(20);

    // Extreme weights and elements
    // The weights are rewritten in the pages in use between snapshots, so that
    // each beam takes all four extreme weights without a swap. Weight {-32768,
    // -32768} with element {-512, -512} gives the largest product, 2^25.
    for (int turn = 0; turn < 4; turn++) begin
      for (int beam = 0; beam < 4; beam++) begin
        int weight_choice;
        weight_choice = (beam + turn) % 4;
        for (int e = 0; e < 16; e++) begin
          write_weight(beam, 0, e, (weight_choice & 2) ? 32767 : -32768,
                       (weight_choice & 1) ? 32767 : -32768);
        end
      end
      idle(1);
      for (int element_choice = 0; element_choice < 4; element_choice++) begin
        snapshot_good(0, 1'b1, 0, 1'b1, 0, 1'b0, -1, -1, (element_choice & 2) ? 511 : -512,
                      (element_choice & 1) ? 511 : -512);
      end
      idle(10);
    end
    if (steer_page !== 1'b0 || mmse_page !== 1'b0) begin
      $display("ERROR: extreme weights written outside the pages in use");
      errors++;
    end

    // Summary
    if (expected_beams.size() != 0 || expected_slots.size() != 0 || expected_writes.size() != 0
        || expected_ends.size() != 0) begin
      $display("ERROR: %0d beams, %0d slots, %0d writes, %0d ends not seen", expected_beams.size(),
               expected_slots.size(), expected_writes.size(), expected_ends.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors, %0d beams", errors, beams_seen);
    end
    $display("PASS: COMPLEX_MACS %0d, %0d beams, latency %0d cycles, %0d slots", COMPLEX_MACS,
             beams_seen, LATENCY, slot_count);
    $finish;
  end

endmodule
