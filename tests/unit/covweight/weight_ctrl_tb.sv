// ============================================================================
// weight_ctrl_tb.sv : Weight controller testbench with packets during generation
// ============================================================================

module weight_ctrl_tb;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        config_write;
  logic        config_steer;
  logic [5:0]  config_direction;
  logic [1:0]  config_beam;
  logic [3:0]  config_element;
  logic [31:0] config_data;
  logic        config_end;
  logic        config_end_steer;
  logic [5:0]  config_end_direction;
  logic        direction_valid;
  logic [5:0]  direction;
  logic        steer_page;
  logic        steer_swap_done;
  logic        steer_swap_request;
  logic        generation_busy;

  logic        weight_p0_enable     [3];
  logic        weight_p0_write      [3];
  logic [3:0]  weight_p0_mask       [3];
  logic [7:0]  weight_p0_address    [3];
  logic [31:0] weight_p0_read_data  [3];
  logic [31:0] weight_chain         [3];
  logic        weight_p1_enable;
  logic [7:0]  weight_p1_address;
  logic [31:0] weight_p1_read_data  [3];

  logic        steer_p0_enable      [2];
  logic        steer_p0_write       [2];
  logic [3:0]  steer_p0_mask        [2];
  logic [8:0]  steer_p0_address     [2];
  logic [31:0] steer_p0_read_data   [2];
  logic [31:0] steer_chain          [2];
  logic [31:0] write_data;
  logic [4:0]  read_select;
  logic [31:0] steer_p1_read_data   [2];

  bf_weight_ctrl u_weight_ctrl (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_enable              (1'b0),
    .config_write             (config_write),
    .config_steer             (config_steer),
    .config_direction         (config_direction),
    .config_beam              (config_beam),
    .config_element           (config_element),
    .config_data              (config_data),
    .config_end               (config_end),
    .config_end_steer         (config_end_steer),
    .config_end_direction     (config_end_direction),
    .direction_valid          (direction_valid),
    .direction                (direction),
    .steer_page               (steer_page),
    .steer_swap_done          (steer_swap_done),
    .read_bus_west            (weight_chain[1]),
    .read_bus_east            (steer_chain[1]),
    .read_select              (read_select),
    .weight_sum_p0_enable     (weight_p0_enable[0]),
    .weight_sum_p0_write      (weight_p0_write[0]),
    .weight_sum_p0_mask       (weight_p0_mask[0]),
    .weight_sum_p0_address    (weight_p0_address[0]),
    .weight_az_p0_enable      (weight_p0_enable[1]),
    .weight_az_p0_write       (weight_p0_write[1]),
    .weight_az_p0_mask        (weight_p0_mask[1]),
    .weight_az_p0_address     (weight_p0_address[1]),
    .weight_el_p0_enable      (weight_p0_enable[2]),
    .weight_el_p0_write       (weight_p0_write[2]),
    .weight_el_p0_mask        (weight_p0_mask[2]),
    .weight_el_p0_address     (weight_p0_address[2]),
    .steer_0_p0_enable        (steer_p0_enable[0]),
    .steer_0_p0_write         (steer_p0_write[0]),
    .steer_0_p0_mask          (steer_p0_mask[0]),
    .steer_0_p0_address       (steer_p0_address[0]),
    .steer_1_p0_enable        (steer_p0_enable[1]),
    .steer_1_p0_write         (steer_p0_write[1]),
    .steer_1_p0_mask          (steer_p0_mask[1]),
    .steer_1_p0_address       (steer_p0_address[1]),
    .write_data               (write_data),
    .steer_swap_request       (steer_swap_request),
    .generation_busy          (generation_busy)
  );

  for (genvar beam = 0; beam < 3; beam++) begin : g_weight
    bf_sram_256x32 u_weight (
      .clk               (clk),
      .p0_enable         (weight_p0_enable[beam]),
      .p0_write          (weight_p0_write[beam]),
      .p0_mask           (weight_p0_mask[beam]),
      .p0_address        (weight_p0_address[beam]),
      .p0_write_data     (write_data),
      .p0_read_data      (weight_p0_read_data[beam]),
      .p0_read_select    (read_select[2 + beam]),
      .p0_read_chain_in  ((beam == 1) ? steer_chain[0] : 32'd0),
      .p0_read_chain_out (weight_chain[beam]),
      .p1_enable         (weight_p1_enable),
      .p1_address        (weight_p1_address),
      .p1_read_data      (weight_p1_read_data[beam])
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_steer
    bf_sram_512x32 #(.PORT1_USED(1'b0)) u_steer (
      .clk               (clk),
      .p0_enable         (steer_p0_enable[bank]),
      .p0_write          (steer_p0_write[bank]),
      .p0_mask           (steer_p0_mask[bank]),
      .p0_address        (steer_p0_address[bank]),
      .p0_write_data     (write_data),
      .p0_read_data      (steer_p0_read_data[bank]),
      .p0_read_select    (read_select[bank]),
      .p0_read_chain_in  ((bank == 0) ? weight_chain[0] : weight_chain[2]),
      .p0_read_chain_out (steer_chain[bank]),
      .p1_enable         (1'b0),
      .p1_address        (9'd0),
      .p1_read_data      (steer_p1_read_data[bank])
    );
  end

  // ==========================================================================
  // Software model
  // ==========================================================================
  // Every input is driven and every output sampled on the falling edge.
  int          errors = 0;
  logic [31:0] model_steer [64][16];
  logic [31:0] model_taper [3][16];

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end else if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [31:0] model_weight(input int beam, input int dir, input int element);
    longint steer_i;
    longint steer_q;
    longint taper_i;
    longint taper_q;
    steer_i = longint'(signed'(model_steer[dir][element][31:16]));
    steer_q = longint'(signed'(model_steer[dir][element][15:0]));
    taper_i = longint'(signed'(model_taper[beam][element][31:16]));
    taper_q = longint'(signed'(model_taper[beam][element][15:0]));
    return {saturate((steer_i * taper_i - steer_q * taper_q + 16384) >>> 15),
            saturate((steer_i * taper_q + steer_q * taper_i + 16384) >>> 15)};
  endfunction

  // ==========================================================================
  // Beamformer stand-in
  // ==========================================================================
  // As in the beamformer, the request is a level that is taken at the end
  // of a slot, and the swap clears it. A slot ends in one cycle of ten on
  // average, and none while slots_paused is set.
  int swap_count = 0;
  bit slots_paused = 1'b0;
  bit swap_pending = 1'b0;
  bit slot_end;

  initial begin
    steer_page      = 1'b0;
    steer_swap_done = 1'b0;
    forever begin
      @(negedge clk);
      slot_end         = !slots_paused && ($urandom % 10 == 0);
      steer_swap_done <= swap_pending && slot_end;
      if (swap_pending && slot_end) begin
        steer_page <= ~steer_page;
        swap_count++;
      end
      swap_pending = rst_n && steer_swap_request && !(swap_pending && slot_end) && !steer_swap_done;
    end
  end

  // The active page is never written
  always @(negedge clk) begin
    for (int beam = 0; beam < 3; beam++) begin
      if (rst_n && weight_p0_enable[beam] && weight_p0_write[beam]
          && weight_p0_address[beam] < 8'd32 && weight_p0_address[beam][4] == steer_page) begin
        $display("ERROR beam %0d write to active page at %h", beam, weight_p0_address[beam]);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================
  task automatic write_value(input bit steer, input int dir, input int beam, input int element,
                             input logic [31:0] value);
    @(negedge clk);
    config_write     <= 1'b1;
    config_steer     <= steer;
    config_direction <= 6'(dir);
    config_beam      <= 2'(beam);
    config_element   <= 4'(element);
    config_data      <= value;
    if (steer) begin
      model_steer[dir][element] = value;
    end else if (beam < 3) begin
      model_taper[beam][element] = value;
    end
    @(negedge clk);
    config_write     <= 1'b0;
    config_data      <= $urandom;
  endtask

  task automatic end_packet(input bit steer, input int dir);
    @(negedge clk);
    config_end           <= 1'b1;
    config_end_steer     <= steer;
    config_end_direction <= 6'(dir);
    @(negedge clk);
    config_end           <= 1'b0;
  endtask

  // Four values of group g, as in one packet
  task automatic send_group(input bit steer, input int dir, input int beam, input int group, input bit good);
    for (int n = 0; n < 4; n++) begin
      write_value(steer, dir, beam, 4 * group + n, $urandom);
    end
    if (good) begin
      end_packet(steer, dir);
    end
  endtask

  task automatic command(input int dir);
    @(negedge clk);
    direction_valid <= 1'b1;
    direction       <= 6'(dir);
    @(negedge clk);
    direction_valid <= 1'b0;
  endtask

  // Waits for the swap that ends the running generation and the idle state
  task automatic wait_generation(input int limit);
    int cycles;
    cycles = 0;
    while (generation_busy) begin
      @(negedge clk);
      cycles++;
      if (cycles > limit) begin
        $display("ERROR generation still busy after %0d cycles", limit);
        errors++;
        break;
      end
    end
  endtask

  task automatic check_active(input int dir, input string label);
    int mismatches;
    logic [31:0] expected;
    mismatches = 0;
    for (int step = 0; step < 18; step++) begin
      @(negedge clk);
      if (step >= 2) begin
        for (int beam = 0; beam < 3; beam++) begin
          expected = model_weight(beam, dir, step - 2);
          if (weight_p1_read_data[beam] !== expected) begin
            if (mismatches < 6) begin
              $display("ERROR %s beam %0d element %0d: %h, expected %h", label, beam, step - 2,
                       weight_p1_read_data[beam], expected);
            end
            mismatches++;
          end
        end
      end
      weight_p1_enable  <= (step < 16);
      weight_p1_address <= {3'd0, steer_page, 4'(step)};
    end
    errors += mismatches;
    $display("%s: 48 weights checked, %0d mismatches", label, mismatches);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  initial begin
    int start;
    int swaps;
    int request_seen;
    bit request_was;

    config_write         = 1'b0;
    config_steer         = 1'b0;
    config_direction     = 6'd0;
    config_beam          = 2'd0;
    config_element       = 4'd0;
    config_data          = 32'd0;
    config_end           = 1'b0;
    config_end_steer     = 1'b0;
    config_end_direction = 6'd0;
    direction_valid      = 1'b0;
    direction            = 6'd0;
    weight_p1_enable     = 1'b0;
    weight_p1_address    = 8'd0;

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    // Steering for directions 5 and 40, tapers, a beam-3 taper that is ignored
    for (int group = 0; group < 4; group++) begin
      send_group(1'b1, 5, 0, group, 1'b1);
      send_group(1'b1, 40, 0, group, 1'b1);
      for (int beam = 0; beam < 4; beam++) begin
        send_group(1'b0, 0, beam, group, 1'b1);
      end
    end

    // Extreme values for saturation and rounding
    write_value(1'b1, 5, 0, 0, {16'h8000, 16'h8000});
    write_value(1'b0, 0, 0, 0, {16'h8000, 16'h7fff});
    write_value(1'b1, 5, 0, 1, {16'h7fff, 16'h7fff});
    write_value(1'b0, 0, 1, 1, {16'h7fff, 16'h8001});
    end_packet(1'b0, 0);

    repeat (20) @(negedge clk);
    if (generation_busy || swap_count != 0) begin
      $display("ERROR generation before the first direction command");
      errors++;
    end

    // First direction
    command(5);
    start = $time;
    while (!steer_swap_request) begin
      @(negedge clk);
    end
    $display("generation with no packet: swap requested after %0d cycles", int'(($time - start) / 12.5));
    wait_generation(600);
    $display("generation with no packet: %0d cycles including the swap", int'(($time - start) / 12.5));
    check_active(5, "direction 5");

    // New direction with a taper packet and a dropped steering packet for it
    // during the generation
    command(40);
    repeat (100) @(negedge clk);
    send_group(1'b0, 0, 1, 2, 1'b1);
    repeat (37) @(negedge clk);
    send_group(1'b1, 40, 0, 3, 1'b0);
    wait_generation(1200);
    check_active(40, "direction 40 with packets");

    // Steering packets for an inactive direction in each steering SRAM while
    // a generation writes its pages. Each configuration write takes the
    // write data bus, and the generation's writes wait for free cycles.
    command(5);
    repeat (30) @(negedge clk);
    for (int burst = 0; burst < 12; burst++) begin
      send_group(1'b1, (burst % 2 == 0) ? 33 : 9, 0, burst % 4, 1'b1);
      repeat (burst % 5) @(negedge clk);
    end
    wait_generation(2400);
    check_active(5, "direction 5 with packets to inactive directions");
    command(40);
    wait_generation(1200);
    check_active(40, "direction 40 again");

    // A steering packet for another direction starts no generation
    swaps = swap_count;
    send_group(1'b1, 7, 0, 0, 1'b1);
    repeat (50) @(negedge clk);
    if (generation_busy || swap_count != swaps) begin
      $display("ERROR generation after a packet for another direction");
      errors++;
    end

    // A steering packet for the current direction regenerates
    send_group(1'b1, 40, 0, 1, 1'b1);
    wait_generation(1200);
    if (swap_count != swaps + 1) begin
      $display("ERROR no swap after a steering packet for the current direction");
      errors++;
    end
    check_active(40, "direction 40 steering update");

    // A command while the swap is pending runs again after the swap
    command(5);
    while (!steer_swap_request) begin
      @(negedge clk);
    end
    command(40);
    command(5);
    wait_generation(2400);
    check_active(5, "command during swap");

    // Reset in mid-generation, then a fresh command
    command(40);
    repeat (150) @(negedge clk);
    rst_n <= 1'b0;
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (20) @(negedge clk);
    if (generation_busy) begin
      $display("ERROR generation after reset without a command");
      errors++;
    end
    command(40);
    wait_generation(1200);
    check_active(40, "after reset");

    // Two commands while no slot ends. The pages of the first wait for the
    // swap when the second comes, and the first swap after the pause must
    // bring in the pages of the second.
    for (int group = 0; group < 4; group++) begin
      send_group(1'b1, 50, 0, group, 1'b1);
      send_group(1'b1, 51, 0, group, 1'b1);
    end
    slots_paused = 1'b1;
    command(50);
    repeat (600 + $urandom % 301) @(negedge clk);
    command(51);
    swaps        = swap_count;
    request_seen = -1;
    request_was  = steer_swap_request;
    for (int cycle = 0; cycle < 600 + $urandom % 301; cycle++) begin
      @(negedge clk);
      if (steer_swap_request && !request_was && request_seen < 0) begin
        request_seen = cycle;
      end
      request_was = steer_swap_request;
    end
    $display("second command without a slot: swap request raised %0d cycles after it", request_seen);
    if (request_seen < 0 || request_seen > 512) begin
      $display("ERROR generation of the second command did not end within 512 cycles");
      errors++;
    end
    slots_paused = 1'b0;
    while (swap_count == swaps) begin
      @(negedge clk);
    end
    check_active(51, "first swap after two commands without a slot");
    wait_generation(1200);
    check_active(51, "second command without a slot, settled");

    if (errors == 0) begin
      $display("PASS weight_ctrl_tb");
    end else begin
      $display("FAIL weight_ctrl_tb: %0d errors", errors);
    end
    $finish;
  end

  // Runaway guard
  initial begin
    #(12.5 * 200000);
    $display("FAIL weight_ctrl_tb: timeout");
    $finish;
  end

endmodule
