# ==============================================================================
# setup.tcl : Malawi-BF block settings for every stage
# ==============================================================================

set design_name  malawi_bf
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set build_dir    build/$design_name
set tech_dir     build/tech

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set kit_dir      $::env(PDK_ROOT)/sky130A
set cell_dir     $kit_dir/libs.ref/sky130_fd_sc_hd
set cell_prefix  sky130_fd_sc_hd__
set site_name    unithd
set tap_cell     sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell     sky130_fd_sc_hd__conb_1
set tie_high     HI
set tie_low      LO
set fill_cells   {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set decap_cells  {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}

# Cells kept one site clear of their neighbours for the kit's npc.2 rule
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# Buffers at the block's ports and at the SRAM data outputs
set port_buffer  sky130_fd_sc_hd__buf_4
set macro_buffer sky130_fd_sc_hd__buf_4

set macro_names  {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

# Run-time copies: the cell LEF without the diode's gate area, and the SRAM
# LEFs with antenna gate area on the inputs
set tech_lef     $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set lef_files    [list $tech_lef $tech_dir/lef/sky130_fd_sc_hd.lef $cell_dir/lef/sky130_ef_sc_hd.lef]
foreach macro $macro_names {
    lappend lef_files $tech_dir/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# Corners by role. The SRAMs have a typical view only, which serves every
# corner and is derated in the SDC.
set corner_names(slow)     ss_100C_1v60
set corner_names(typical)  tt_025C_1v80
set corner_names(fast)     ff_n40C_1v95
set flow_corners           {slow fast}

foreach role {slow typical fast} {
    set corner $corner_names($role)
    set lib_files($role) [list $cell_dir/lib/sky130_fd_sc_hd__$corner.lib]
    foreach macro $macro_names {
        lappend lib_files($role) $tech_dir/lib/$macro.lib
    }
}

set synth_corner           slow

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Top-level parameters, each read from the environment variable of its name
set synth_parameters       {COMPLEX_MACS}

# Modules kept whole until mapping
set synth_kept_modules     {bf_input bf_beamformer bf_beam_lane bf_weight_ctrl bf_covariance
                            bf_solver bf_monopulse bf_servo_if bf_sram_256x32 bf_sram_512x32}

# Units whose sub-instances the cell table lists one by one, since
# COMPLEX_MACS sets the number of beam lanes
set cell_table_split_units {u_beamformer}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set modes                  {func shift}
set sdc_files(func)        constraints/malawi_bf_func.sdc
set sdc_files(shift)       constraints/malawi_bf_shift.sdc
set flow_mode              func

# ------------------------------------------------------------------------------
# Clock and scan ports
# ------------------------------------------------------------------------------

# Tree builders by clock port
set core_clock_port        core_clk
set other_clock_ports      {servo_clk}

# Scan ports, one bit of scan_in and scan_out a chain
set scan_enable_port       scan_enable
set scan_mode_port         scan_mode
set scan_in_port           scan_in
set scan_out_port          scan_out

# Chains 0 to 6 take the core flops and chain 7 the servo flops
set scan_chain_clocks      {core_clk core_clk core_clk core_clk core_clk core_clk core_clk servo_clk}

# ------------------------------------------------------------------------------
# Floorplan and power
# ------------------------------------------------------------------------------

set core_utilization       0.46

# Strip heights north to south in um
# The base outline holds the buses along each strip to 70% of its met3
# tracks, and the tall outline every net at a strip's fullest cut to 70% of
# met3 and of the met1 that global routing leaves.
set strip_heights(base)    {78.0 85.0 60.0 12.0}
set strip_heights(tall)    {102.0 114.0 79.0 12.0}
set outline                [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "tall"}]
set min_routing_layer      met1
set max_routing_layer      met4

# Clock nets take every routing layer, although the tree is planned with the
# RC of met3 and met4
set min_clock_layer        met1
set max_clock_layer        met4
set power_layers           {met4 met5}
set power_net              VPWR
set ground_net             VGND
set macro_power_pin        vccd1
set macro_ground_pin       vssd1
set pin_layer_horizontal   met3
set pin_layer_vertical     met2

# Units in the layout picture, in the order of the GUI's highlight colours
set picture_units          {u_solver u_covariance u_beamformer u_monopulse
                            u_weight_ctrl u_input u_servo_if}

# ------------------------------------------------------------------------------
# Generated technology set-up
# ------------------------------------------------------------------------------

# Sets dont_use_cells, clock_tree_buffers, clock_tree_inverters, clock_gate_cells
source $tech_dir/dont_use.tcl
source $tech_dir/clock_cells.tcl

# Sets setup_margin(place), (cts), (global_route), (detail_route)
source $tech_dir/margins.tcl

# Sourced once a technology is loaded, since set_layer_rc needs its layers
set layer_rc_file          $tech_dir/layer_rc.tcl
