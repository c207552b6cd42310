// ============================================================================
// bf_beamformer.sv : Weight paging, beam lanes and east output stage
// ============================================================================

module bf_beamformer #(
  parameter int COMPLEX_MACS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_rst_n,
  input  logic         sample_valid,
  input  logic [3:0]   sample_element,
  input  logic [9:0]   sample_i,
  input  logic [9:0]   sample_q,
  input  logic         sample_last,
  input  logic         sample_drop,
  input  logic         slot_boundary,
  input  logic         slot_restart,
  input  logic         steer_swap_request,
  input  logic         mmse_swap_request,
  input  logic [31:0]  weight_sum_data,
  input  logic [31:0]  weight_az_data,
  input  logic [31:0]  weight_el_data,
  input  logic [31:0]  weight_mmse_data,
  output logic         weight_read_enable,
  output logic [7:0]   weight_sum_address,
  output logic [7:0]   weight_az_address,
  output logic [7:0]   weight_el_address,
  output logic [7:0]   weight_mmse_address,
  output logic         steer_page,
  output logic         mmse_page,
  output logic         steer_page_valid,
  output logic         mmse_page_valid,
  output logic         steer_swap_done,
  output logic         mmse_swap_done,
  output logic         east_beam_valid,
  output logic [127:0] east_beam_data
);

  // The weight address follows the element in E0, so a slot restarted by an
  // early first word still reads element 0. Dropped slots need no action
  // because every accumulator restarts at element 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_sample_drop;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_sample_drop = sample_drop;

  // ==========================================================================
  // Page control
  // ==========================================================================

  // A page bit flips only where a slot ends, never in idle cycles, so the
  // snapshot boundary does not depend on gaps in west_valid. The address
  // uses a copy one cycle later, because E0 still holds the last element of
  // the slot then. Where a first word cuts the open slot short, E0 takes
  // element 0 of the new slot at that edge, so the copy takes the new page
  // at once.
  logic steer_pending;
  logic mmse_pending;
  logic steer_swap;
  logic mmse_swap;
  logic steer_address_page;
  logic mmse_address_page;
  logic steer_address_valid;
  logic mmse_address_valid;

  // The steering request is a level that the weight controller withdraws when
  // a new generation starts, so steer_pending follows it. The MMSE request is
  // a pulse and is held here until its swap.
  assign steer_swap    = steer_pending & slot_boundary;
  assign mmse_swap     = mmse_pending & slot_boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_pending       <= 1'b0;
      mmse_pending        <= 1'b0;
      steer_page          <= 1'b0;
      mmse_page           <= 1'b0;
      steer_page_valid    <= 1'b0;
      mmse_page_valid     <= 1'b0;
      steer_swap_done     <= 1'b0;
      mmse_swap_done      <= 1'b0;
      steer_address_page  <= 1'b0;
      mmse_address_page   <= 1'b0;
      steer_address_valid <= 1'b0;
      mmse_address_valid  <= 1'b0;
    end else begin
      steer_pending       <= steer_swap_request & ~steer_swap & ~steer_swap_done;
      mmse_pending        <= mmse_swap_request | (mmse_pending & ~mmse_swap);
      steer_swap_done     <= steer_swap;
      mmse_swap_done      <= mmse_swap;
      if (steer_swap && slot_restart) begin
        steer_address_page  <= ~steer_page;
        steer_address_valid <= 1'b1;
      end else begin
        steer_address_page  <= steer_page;
        steer_address_valid <= steer_page_valid;
      end
      if (mmse_swap && slot_restart) begin
        mmse_address_page  <= ~mmse_page;
        mmse_address_valid <= 1'b1;
      end else begin
        mmse_address_page  <= mmse_page;
        mmse_address_valid <= mmse_page_valid;
      end
      if (steer_swap) begin
        steer_page       <= ~steer_page;
        steer_page_valid <= 1'b1;
      end
      if (mmse_swap) begin
        mmse_page       <= ~mmse_page;
        mmse_page_valid <= 1'b1;
      end
    end
  end

  // Weight read port
  // The read enable has a reset of its own that is released with the input
  // unit, one cycle ahead of rst_n, so that the weight of the first word
  // after a reset is read in the cycle after the word enters E0.
  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      weight_read_enable <= 1'b0;
    end else begin
      weight_read_enable <= 1'b1;
    end
  end

  assign weight_sum_address  = {3'b000, steer_address_page, sample_element};
  assign weight_az_address   = {3'b000, steer_address_page, sample_element};
  assign weight_el_address   = {3'b000, steer_address_page, sample_element};
  assign weight_mmse_address = {3'b000, mmse_address_page, sample_element};

  // Page validity of the snapshot in the lanes
  logic steer_beams_enabled;
  logic mmse_beam_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_beams_enabled <= 1'b0;
      mmse_beam_enabled   <= 1'b0;
    end else if (sample_valid && sample_last) begin
      steer_beams_enabled <= steer_address_valid;
      mmse_beam_enabled   <= mmse_address_valid;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [3:0]         result_valid;
  logic signed [30:0] sum_i;
  logic signed [30:0] sum_q;
  logic signed [30:0] az_i;
  logic signed [30:0] az_q;
  logic signed [30:0] el_i;
  logic signed [30:0] el_q;
  logic signed [30:0] mmse_i;
  logic signed [30:0] mmse_q;

  if (COMPLEX_MACS == 4) begin : g_four_lanes
    logic signed [30:0] unused_i [4];
    logic signed [30:0] unused_q [4];

    bf_beam_lane #(.BEAMS(1)) u_lane_sum (
      .clk             (clk),
      .rst_n           (rst_n),
      .sample_valid    (sample_valid),
      .sample_last     (sample_last),
      .sample_element  (sample_element),
      .sample_i        (sample_i),
      .sample_q        (sample_q),
      .weight_first    (weight_sum_data),
      .weight_second   (32'd0),
      .result_valid    (result_valid[0]),
      .result_first_i  (sum_i),
      .result_first_q  (sum_q),
      .result_second_i (unused_i[0]),
      .result_second_q (unused_q[0])
    );

    bf_beam_lane #(.BEAMS(1)) u_lane_az (
      .clk             (clk),
      .rst_n           (rst_n),
      .sample_valid    (sample_valid),
      .sample_last     (sample_last),
      .sample_element  (sample_element),
      .sample_i        (sample_i),
      .sample_q        (sample_q),
      .weight_first    (weight_az_data),
      .weight_second   (32'd0),
      .result_valid    (result_valid[1]),
      .result_first_i  (az_i),
      .result_first_q  (az_q),
      .result_second_i (unused_i[1]),
      .result_second_q (unused_q[1])
    );

    bf_beam_lane #(.BEAMS(1)) u_lane_el (
      .clk             (clk),
      .rst_n           (rst_n),
      .sample_valid    (sample_valid),
      .sample_last     (sample_last),
      .sample_element  (sample_element),
      .sample_i        (sample_i),
      .sample_q        (sample_q),
      .weight_first    (weight_el_data),
      .weight_second   (32'd0),
      .result_valid    (result_valid[2]),
      .result_first_i  (el_i),
      .result_first_q  (el_q),
      .result_second_i (unused_i[2]),
      .result_second_q (unused_q[2])
    );

    bf_beam_lane #(.BEAMS(1)) u_lane_mmse (
      .clk             (clk),
      .rst_n           (rst_n),
      .sample_valid    (sample_valid),
      .sample_last     (sample_last),
      .sample_element  (sample_element),
      .sample_i        (sample_i),
      .sample_q        (sample_q),
      .weight_first    (weight_mmse_data),
      .weight_second   (32'd0),
      .result_valid    (result_valid[3]),
      .result_first_i  (mmse_i),
      .result_first_q  (mmse_q),
      .result_second_i (unused_i[3]),
      .result_second_q (unused_q[3])
    );
  end else begin : g_two_lanes
    logic [1:0] lane_valid;

    bf_beam_lane #(.BEAMS(2)) u_lane_sum_az (
      .clk             (clk),
      .rst_n           (rst_n),
      .sample_valid    (sample_valid),
      .sample_last     (sample_last),
      .sample_element  (sample_element),
      .sample_i        (sample_i),
      .sample_q        (sample_q),
      .weight_first    (weight_sum_data),
      .weight_second   (weight_az_data),
      .result_valid    (lane_valid[0]),
      .result_first_i  (sum_i),
      .result_first_q  (sum_q),
      .result_second_i (az_i),
      .result_second_q (az_q)
    );

    bf_beam_lane #(.BEAMS(2)) u_lane_el_mmse (
      .clk             (clk),
      .rst_n           (rst_n),
      .sample_valid    (sample_valid),
      .sample_last     (sample_last),
      .sample_element  (sample_element),
      .sample_i        (sample_i),
      .sample_q        (sample_q),
      .weight_first    (weight_el_data),
      .weight_second   (weight_mmse_data),
      .result_valid    (lane_valid[1]),
      .result_first_i  (el_i),
      .result_first_q  (el_q),
      .result_second_i (mmse_i),
      .result_second_q (mmse_q)
    );

    assign result_valid = {lane_valid[1], lane_valid[1], lane_valid[0], lane_valid[0]};
  end

  // ==========================================================================
  // O stage
  // ==========================================================================

  // Rounding adds bit 13 to the value shifted right by 14
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] round_saturate(input logic signed [30:0] value);
    logic signed [17:0] rounded;
    rounded = 18'($signed(value[30:14])) + 18'(value[13]);
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_beam_valid <= 1'b0;
      east_beam_data  <= 128'd0;
    end else begin
      east_beam_valid <= result_valid[0];
      if (result_valid[0]) begin
        east_beam_data[127:96] <= steer_beams_enabled ? {round_saturate(sum_i), round_saturate(sum_q)} : 32'd0;
      end
      if (result_valid[1]) begin
        east_beam_data[95:64] <= steer_beams_enabled ? {round_saturate(az_i), round_saturate(az_q)} : 32'd0;
      end
      if (result_valid[2]) begin
        east_beam_data[63:32] <= steer_beams_enabled ? {round_saturate(el_i), round_saturate(el_q)} : 32'd0;
      end
      if (result_valid[3]) begin
        east_beam_data[31:0] <= mmse_beam_enabled ? {round_saturate(mmse_i), round_saturate(mmse_q)} : 32'd0;
      end
    end
  end

endmodule
