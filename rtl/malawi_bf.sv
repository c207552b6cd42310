// ============================================================================
// malawi_bf.sv : Malawi-BF beam processor top level
// ============================================================================

module malawi_bf #(
  parameter int COMPLEX_MACS = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         servo_clk,
  input  logic         servo_rst_n,
  input  logic         west_valid,
  input  logic         west_first,
  input  logic         west_config,
  input  logic [3:0]   west_element,
  input  logic [9:0]   west_i,
  input  logic [9:0]   west_q,
  output logic         east_beam_valid,
  output logic [127:0] east_beam_data,
  input  logic         east_beam_sync_strobe,
  output logic         east_servo_valid,
  output logic [15:0]  east_servo_azimuth,
  output logic [15:0]  east_servo_elevation,
  output logic [15:0]  east_servo_level,
  output logic [7:0]   east_servo_status,
  input  logic [5:0]   east_servo_direction,
  input  logic         east_servo_direction_valid,
  input  logic         scan_enable,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // Scan insertion connects the chains to these ports
  assign scan_out = 8'd0;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  // The input unit and the weight read enable take the synchronizer output,
  // so that the first west word after a reset is the one sampled at the
  // third rising edge and its weight is read in the next cycle. Every other
  // core unit, the core side of the servo interface included, takes its own
  // copy, released one cycle later, before any output of the input unit can
  // reach it.
  localparam int BEAMFORMER_RESET = 0;
  localparam int WEIGHT_RESET     = 1;
  localparam int COVARIANCE_RESET = 2;
  localparam int SOLVER_RESET     = 3;
  localparam int MONOPULSE_RESET  = 4;
  localparam int SERVO_RESET      = 5;

  // The synchronizer output is also used synchronously for the read enable
  /* verilator lint_off SYNCASYNCNET */
  logic       core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [5:0] unit_reset_n;
  logic       servo_reset_n;
  logic       core_reset_servo_n;
  logic       servo_reset_core_n;

  // Only the core synchronizer has unit copies
  // verilator lint_off UNUSEDSIGNAL
  logic       servo_reset_copy_n;
  logic       core_reset_servo_copy_n;
  logic       servo_reset_core_copy_n;
  // verilator lint_on UNUSEDSIGNAL

  bf_reset_sync #(
    .COPIES (6)
  ) u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_n),
    .copy_rst_n  (unit_reset_n)
  );

  bf_reset_sync u_servo_reset (
    .clk         (servo_clk),
    .async_rst_n (servo_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (servo_reset_n),
    .copy_rst_n  (servo_reset_copy_n)
  );

  bf_reset_sync u_core_reset_servo (
    .clk         (servo_clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_servo_n),
    .copy_rst_n  (core_reset_servo_copy_n)
  );

  bf_reset_sync u_servo_reset_core (
    .clk         (core_clk),
    .async_rst_n (servo_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (servo_reset_core_n),
    .copy_rst_n  (servo_reset_core_copy_n)
  );

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Input unit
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

  // Beamformer
  logic         weight_read_enable;
  logic [7:0]   weight_sum_address;
  logic [7:0]   weight_az_address;
  logic [7:0]   weight_el_address;
  logic [7:0]   weight_mmse_address;
  logic         steer_page;
  logic         mmse_page;
  logic         steer_page_valid;
  logic         mmse_page_valid;
  logic         steer_swap_done;
  logic         mmse_swap_done;

  // Weight controller
  logic         steer_swap_request;
  // verilator lint_off UNUSEDSIGNAL
  logic         generation_busy;
  // verilator lint_on UNUSEDSIGNAL

  // Covariance engine
  logic         solver_read_slot;
  logic [31:0]  cov_re_read_data;
  logic [31:0]  cov_im_read_data;
  logic         window_closed;
  logic         closed_half;
  logic         closed_has_symbol;
  logic [15:0]  closed_loading;

  // Solver
  logic [31:0]  solver_write_data;
  logic         solver_read_enable;
  logic [8:0]   solver_read_address;
  logic         mmse_swap_request;
  logic         solver_fault;
  // verilator lint_off UNUSEDSIGNAL
  logic         solver_busy;
  // verilator lint_on UNUSEDSIGNAL

  // Monopulse unit
  logic         report_valid;
  logic [15:0]  report_azimuth;
  logic [15:0]  report_elevation;
  logic [15:0]  report_level;
  logic [7:2]   report_status;

  // Servo interface
  logic         direction_valid;
  logic [5:0]   direction;

  // ==========================================================================
  // SRAM port nets
  // ==========================================================================

  // Weight SRAMs, port 0
  logic         weight_sum_p0_enable;
  logic         weight_sum_p0_write;
  logic [3:0]   weight_sum_p0_mask;
  logic [7:0]   weight_sum_p0_address;
  logic         weight_az_p0_enable;
  logic         weight_az_p0_write;
  logic [3:0]   weight_az_p0_mask;
  logic [7:0]   weight_az_p0_address;
  logic         weight_el_p0_enable;
  logic         weight_el_p0_write;
  logic [3:0]   weight_el_p0_mask;
  logic [7:0]   weight_el_p0_address;
  logic         weight_mmse_p0_enable;
  logic         weight_mmse_p0_write;
  logic [3:0]   weight_mmse_p0_mask;
  logic [7:0]   weight_mmse_p0_address;

  // Shared buses of the weight controller. The read bus runs as two chains
  // through the wrappers, one from each end of the channel.
  logic [31:0]  weight_write_data;
  logic [4:0]   read_select;
  logic [31:0]  read_chain_sum;
  logic [31:0]  read_chain_steer_0;
  logic [31:0]  read_bus_west;
  logic [31:0]  read_chain_el;
  logic [31:0]  read_bus_east;

  // Weight SRAMs, port 1
  logic [31:0]  weight_sum_p1_read_data;
  logic [31:0]  weight_az_p1_read_data;
  logic [31:0]  weight_el_p1_read_data;
  logic [31:0]  weight_mmse_p1_read_data;

  // Covariance SRAMs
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
  // Only one port's read data is used, by the build parameter
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]  cov_re_p1_read_data;
  logic [31:0]  cov_im_p1_read_data;
  logic [31:0]  cov_re_p0_read_data;
  logic [31:0]  cov_im_p0_read_data;
  // verilator lint_on UNUSEDSIGNAL

  // Cholesky SRAMs
  logic         chol_re_p0_enable;
  logic         chol_re_p0_write;
  logic [3:0]   chol_re_p0_mask;
  logic [7:0]   chol_re_p0_address;
  logic [31:0]  chol_re_p0_write_data;
  logic [31:0]  chol_re_p0_read_data;
  logic         chol_im_p0_enable;
  logic         chol_im_p0_write;
  logic [3:0]   chol_im_p0_mask;
  logic [7:0]   chol_im_p0_address;
  logic [31:0]  chol_im_p0_read_data;

  // Steering SRAMs
  logic         steer_0_p0_enable;
  logic         steer_0_p0_write;
  logic [3:0]   steer_0_p0_mask;
  logic [8:0]   steer_0_p0_address;
  logic         steer_1_p0_enable;
  logic         steer_1_p0_write;
  logic [3:0]   steer_1_p0_mask;
  logic [8:0]   steer_1_p0_address;

  // Port 1 of the factor and steering SRAMs is tied off inside the wrapper,
  // and port 0 of the weight, covariance and factor SRAMs has no read chain
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]  chol_re_p1_read_data;
  logic [31:0]  chol_im_p1_read_data;
  logic [31:0]  steer_0_p1_read_data;
  logic [31:0]  steer_1_p1_read_data;
  logic [31:0]  weight_sum_p0_read_data;
  logic [31:0]  weight_az_p0_read_data;
  logic [31:0]  weight_el_p0_read_data;
  logic [31:0]  weight_mmse_p0_read_data;
  logic [31:0]  steer_0_p0_read_data;
  logic [31:0]  steer_1_p0_read_data;
  logic [31:0]  unused_chain [5];
  // verilator lint_on UNUSEDSIGNAL

  // ==========================================================================
  // Input unit
  // ==========================================================================

  bf_input u_input (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_enable          (scan_enable),
    .west_valid           (west_valid),
    .west_first           (west_first),
    .west_config          (west_config),
    .west_element         (west_element),
    .west_i               (west_i),
    .west_q               (west_q),
    .sync_strobe          (east_beam_sync_strobe),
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

  // ==========================================================================
  // Beamformer
  // ==========================================================================

  bf_beamformer #(
    .COMPLEX_MACS (COMPLEX_MACS)
  ) u_beamformer (
    .clk                 (core_clk),
    .rst_n               (unit_reset_n[BEAMFORMER_RESET]),
    .read_rst_n          (core_reset_n),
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
    .weight_sum_data     (weight_sum_p1_read_data),
    .weight_az_data      (weight_az_p1_read_data),
    .weight_el_data      (weight_el_p1_read_data),
    .weight_mmse_data    (weight_mmse_p1_read_data),
    .weight_read_enable  (weight_read_enable),
    .weight_sum_address  (weight_sum_address),
    .weight_az_address   (weight_az_address),
    .weight_el_address   (weight_el_address),
    .weight_mmse_address (weight_mmse_address),
    .steer_page          (steer_page),
    .mmse_page           (mmse_page),
    .steer_page_valid    (steer_page_valid),
    .mmse_page_valid     (mmse_page_valid),
    .steer_swap_done     (steer_swap_done),
    .mmse_swap_done      (mmse_swap_done),
    .east_beam_valid     (east_beam_valid),
    .east_beam_data      (east_beam_data)
  );

  // ==========================================================================
  // Weight controller
  // ==========================================================================

  bf_weight_ctrl u_weight_ctrl (
    .clk                      (core_clk),
    .rst_n                    (unit_reset_n[WEIGHT_RESET]),
    .scan_enable              (scan_enable),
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
    .read_bus_west            (read_bus_west),
    .read_bus_east            (read_bus_east),
    .read_select              (read_select),
    .weight_sum_p0_enable     (weight_sum_p0_enable),
    .weight_sum_p0_write      (weight_sum_p0_write),
    .weight_sum_p0_mask       (weight_sum_p0_mask),
    .weight_sum_p0_address    (weight_sum_p0_address),
    .weight_az_p0_enable      (weight_az_p0_enable),
    .weight_az_p0_write       (weight_az_p0_write),
    .weight_az_p0_mask        (weight_az_p0_mask),
    .weight_az_p0_address     (weight_az_p0_address),
    .weight_el_p0_enable      (weight_el_p0_enable),
    .weight_el_p0_write       (weight_el_p0_write),
    .weight_el_p0_mask        (weight_el_p0_mask),
    .weight_el_p0_address     (weight_el_p0_address),
    .steer_0_p0_enable        (steer_0_p0_enable),
    .steer_0_p0_write         (steer_0_p0_write),
    .steer_0_p0_mask          (steer_0_p0_mask),
    .steer_0_p0_address       (steer_0_p0_address),
    .steer_1_p0_enable        (steer_1_p0_enable),
    .steer_1_p0_write         (steer_1_p0_write),
    .steer_1_p0_mask          (steer_1_p0_mask),
    .steer_1_p0_address       (steer_1_p0_address),
    .write_data               (weight_write_data),
    .steer_swap_request       (steer_swap_request),
    .generation_busy          (generation_busy)
  );

  // ==========================================================================
  // Covariance engine
  // ==========================================================================

  // The engine and the solver copy read port 1 with two ports and port 0
  // with one
  if (COMPLEX_MACS == 4) begin : g_cov_two_ports
    assign cov_re_read_data = cov_re_p1_read_data;
    assign cov_im_read_data = cov_im_p1_read_data;
  end else begin : g_cov_one_port
    assign cov_re_read_data = cov_re_p0_read_data;
    assign cov_im_read_data = cov_im_p0_read_data;
  end

  bf_covariance #(
    .COMPLEX_MACS (COMPLEX_MACS)
  ) u_covariance (
    .clk                  (core_clk),
    .rst_n                (unit_reset_n[COVARIANCE_RESET]),
    .scan_enable          (scan_enable),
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

  // ==========================================================================
  // Solver
  // ==========================================================================

  bf_solver u_solver (
    .clk                       (core_clk),
    .rst_n                     (unit_reset_n[SOLVER_RESET]),
    .scan_enable               (scan_enable),
    .window_closed             (window_closed),
    .closed_half               (closed_half),
    .closed_has_symbol         (closed_has_symbol),
    .loading                   (closed_loading),
    .cov_re_data               (cov_re_read_data),
    .cov_im_data               (cov_im_read_data),
    .mmse_page                 (mmse_page),
    .mmse_swap_done            (mmse_swap_done),
    .chol_re_p0_read_data      (chol_re_p0_read_data),
    .chol_im_p0_read_data      (chol_im_p0_read_data),
    .solver_read_enable        (solver_read_enable),
    .solver_read_address       (solver_read_address),
    .solver_read_slot          (solver_read_slot),
    .chol_re_p0_enable         (chol_re_p0_enable),
    .chol_re_p0_write          (chol_re_p0_write),
    .chol_re_p0_mask           (chol_re_p0_mask),
    .chol_re_p0_address        (chol_re_p0_address),
    .chol_re_p0_write_data     (chol_re_p0_write_data),
    .chol_im_p0_enable         (chol_im_p0_enable),
    .chol_im_p0_write          (chol_im_p0_write),
    .chol_im_p0_mask           (chol_im_p0_mask),
    .chol_im_p0_address        (chol_im_p0_address),
    .weight_mmse_p0_enable     (weight_mmse_p0_enable),
    .weight_mmse_p0_write      (weight_mmse_p0_write),
    .weight_mmse_p0_mask       (weight_mmse_p0_mask),
    .weight_mmse_p0_address    (weight_mmse_p0_address),
    .shared_write_data         (solver_write_data),
    .mmse_swap_request         (mmse_swap_request),
    .solver_fault              (solver_fault),
    .solver_busy               (solver_busy)
  );

  // ==========================================================================
  // Monopulse unit
  // ==========================================================================

  bf_monopulse u_monopulse (
    .clk              (core_clk),
    .rst_n            (unit_reset_n[MONOPULSE_RESET]),
    .scan_enable      (scan_enable),
    .east_beam_valid  (east_beam_valid),
    .east_beam_data   (east_beam_data),
    .power_floor      (power_floor),
    .average_shift    (average_shift),
    .order_error      (order_error),
    .steer_page_valid (steer_page_valid),
    .mmse_page_valid  (mmse_page_valid),
    .solver_fault     (solver_fault),
    .report_valid     (report_valid),
    .report_azimuth   (report_azimuth),
    .report_elevation (report_elevation),
    .report_level     (report_level),
    .report_status    (report_status)
  );

  // ==========================================================================
  // Servo interface
  // ==========================================================================

  bf_servo_if u_servo_if (
    .core_clk                   (core_clk),
    .servo_clk                  (servo_clk),
    .core_rst_n                 (unit_reset_n[SERVO_RESET]),
    .servo_rst_n                (servo_reset_n),
    .core_rst_servo_n           (core_reset_servo_n),
    .servo_rst_core_n           (servo_reset_core_n),
    .report_valid               (report_valid),
    .report_azimuth             (report_azimuth),
    .report_elevation           (report_elevation),
    .report_level               (report_level),
    .report_status              (report_status),
    .east_servo_direction       (east_servo_direction),
    .east_servo_direction_valid (east_servo_direction_valid),
    .east_servo_valid           (east_servo_valid),
    .east_servo_azimuth         (east_servo_azimuth),
    .east_servo_elevation       (east_servo_elevation),
    .east_servo_level           (east_servo_level),
    .east_servo_status          (east_servo_status),
    .direction_valid            (direction_valid),
    .direction                  (direction)
  );

  // ==========================================================================
  // Weight SRAMs
  // ==========================================================================

  // Read chain, west part: u_weight_sum, u_steer_0, u_weight_az. East part:
  // u_weight_el, u_steer_1. Both end at the weight controller.

  bf_sram_256x32 u_weight_sum (
    .clk               (core_clk),
    .p0_enable         (weight_sum_p0_enable),
    .p0_write          (weight_sum_p0_write),
    .p0_mask           (weight_sum_p0_mask),
    .p0_address        (weight_sum_p0_address),
    .p0_write_data     (weight_write_data),
    .p0_read_data      (weight_sum_p0_read_data),
    .p0_read_select    (read_select[2]),
    .p0_read_chain_in  (32'd0),
    .p0_read_chain_out (read_chain_sum),
    .p1_enable         (weight_read_enable),
    .p1_address        (weight_sum_address),
    .p1_read_data      (weight_sum_p1_read_data)
  );

  bf_sram_256x32 u_weight_az (
    .clk               (core_clk),
    .p0_enable         (weight_az_p0_enable),
    .p0_write          (weight_az_p0_write),
    .p0_mask           (weight_az_p0_mask),
    .p0_address        (weight_az_p0_address),
    .p0_write_data     (weight_write_data),
    .p0_read_data      (weight_az_p0_read_data),
    .p0_read_select    (read_select[3]),
    .p0_read_chain_in  (read_chain_steer_0),
    .p0_read_chain_out (read_bus_west),
    .p1_enable         (weight_read_enable),
    .p1_address        (weight_az_address),
    .p1_read_data      (weight_az_p1_read_data)
  );

  bf_sram_256x32 u_weight_el (
    .clk               (core_clk),
    .p0_enable         (weight_el_p0_enable),
    .p0_write          (weight_el_p0_write),
    .p0_mask           (weight_el_p0_mask),
    .p0_address        (weight_el_p0_address),
    .p0_write_data     (weight_write_data),
    .p0_read_data      (weight_el_p0_read_data),
    .p0_read_select    (read_select[4]),
    .p0_read_chain_in  (32'd0),
    .p0_read_chain_out (read_chain_el),
    .p1_enable         (weight_read_enable),
    .p1_address        (weight_el_address),
    .p1_read_data      (weight_el_p1_read_data)
  );

  bf_sram_256x32 u_weight_mmse (
    .clk               (core_clk),
    .p0_enable         (weight_mmse_p0_enable),
    .p0_write          (weight_mmse_p0_write),
    .p0_mask           (weight_mmse_p0_mask),
    .p0_address        (weight_mmse_p0_address),
    .p0_write_data     (solver_write_data),
    .p0_read_data      (weight_mmse_p0_read_data),
    .p0_read_select    (1'b0),
    .p0_read_chain_in  (32'd0),
    .p0_read_chain_out (unused_chain[0]),
    .p1_enable         (weight_read_enable),
    .p1_address        (weight_mmse_address),
    .p1_read_data      (weight_mmse_p1_read_data)
  );

  // ==========================================================================
  // Covariance SRAMs
  // ==========================================================================

  // Port 1 is used only with two ports

  bf_sram_512x32 #(
    .PORT1_USED (COMPLEX_MACS == 4)
  ) u_cov_re (
    .clk               (core_clk),
    .p0_enable         (cov_re_p0_enable),
    .p0_write          (cov_re_p0_write),
    .p0_mask           (cov_re_p0_mask),
    .p0_address        (cov_re_p0_address),
    .p0_write_data     (cov_re_p0_write_data),
    .p0_read_data      (cov_re_p0_read_data),
    .p0_read_select    (1'b0),
    .p0_read_chain_in  (32'd0),
    .p0_read_chain_out (unused_chain[1]),
    .p1_enable         (cov_re_p1_enable),
    .p1_address        (cov_re_p1_address),
    .p1_read_data      (cov_re_p1_read_data)
  );

  bf_sram_512x32 #(
    .PORT1_USED (COMPLEX_MACS == 4)
  ) u_cov_im (
    .clk               (core_clk),
    .p0_enable         (cov_im_p0_enable),
    .p0_write          (cov_im_p0_write),
    .p0_mask           (cov_im_p0_mask),
    .p0_address        (cov_im_p0_address),
    .p0_write_data     (cov_im_p0_write_data),
    .p0_read_data      (cov_im_p0_read_data),
    .p0_read_select    (1'b0),
    .p0_read_chain_in  (32'd0),
    .p0_read_chain_out (unused_chain[2]),
    .p1_enable         (cov_im_p1_enable),
    .p1_address        (cov_im_p1_address),
    .p1_read_data      (cov_im_p1_read_data)
  );

  // ==========================================================================
  // Cholesky SRAMs
  // ==========================================================================

  bf_sram_256x32 #(
    .PORT1_USED (1'b0)
  ) u_chol_re (
    .clk               (core_clk),
    .p0_enable         (chol_re_p0_enable),
    .p0_write          (chol_re_p0_write),
    .p0_mask           (chol_re_p0_mask),
    .p0_address        (chol_re_p0_address),
    .p0_write_data     (chol_re_p0_write_data),
    .p0_read_data      (chol_re_p0_read_data),
    .p0_read_select    (1'b0),
    .p0_read_chain_in  (32'd0),
    .p0_read_chain_out (unused_chain[3]),
    .p1_enable         (1'b0),
    .p1_address        (8'd0),
    .p1_read_data      (chol_re_p1_read_data)
  );

  bf_sram_256x32 #(
    .PORT1_USED (1'b0)
  ) u_chol_im (
    .clk               (core_clk),
    .p0_enable         (chol_im_p0_enable),
    .p0_write          (chol_im_p0_write),
    .p0_mask           (chol_im_p0_mask),
    .p0_address        (chol_im_p0_address),
    .p0_write_data     (solver_write_data),
    .p0_read_data      (chol_im_p0_read_data),
    .p0_read_select    (1'b0),
    .p0_read_chain_in  (32'd0),
    .p0_read_chain_out (unused_chain[4]),
    .p1_enable         (1'b0),
    .p1_address        (8'd0),
    .p1_read_data      (chol_im_p1_read_data)
  );

  // ==========================================================================
  // Steering SRAMs
  // ==========================================================================

  bf_sram_512x32 #(
    .PORT1_USED (1'b0)
  ) u_steer_0 (
    .clk               (core_clk),
    .p0_enable         (steer_0_p0_enable),
    .p0_write          (steer_0_p0_write),
    .p0_mask           (steer_0_p0_mask),
    .p0_address        (steer_0_p0_address),
    .p0_write_data     (weight_write_data),
    .p0_read_data      (steer_0_p0_read_data),
    .p0_read_select    (read_select[0]),
    .p0_read_chain_in  (read_chain_sum),
    .p0_read_chain_out (read_chain_steer_0),
    .p1_enable         (1'b0),
    .p1_address        (9'd0),
    .p1_read_data      (steer_0_p1_read_data)
  );

  bf_sram_512x32 #(
    .PORT1_USED (1'b0)
  ) u_steer_1 (
    .clk               (core_clk),
    .p0_enable         (steer_1_p0_enable),
    .p0_write          (steer_1_p0_write),
    .p0_mask           (steer_1_p0_mask),
    .p0_address        (steer_1_p0_address),
    .p0_write_data     (weight_write_data),
    .p0_read_data      (steer_1_p0_read_data),
    .p0_read_select    (read_select[1]),
    .p0_read_chain_in  (read_chain_el),
    .p0_read_chain_out (read_bus_east),
    .p1_enable         (1'b0),
    .p1_address        (9'd0),
    .p1_read_data      (steer_1_p1_read_data)
  );
endmodule
