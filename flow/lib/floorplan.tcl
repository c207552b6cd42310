# ==============================================================================
# floorplan.tcl : Floorplan stage from the synthesized netlist
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl

load_design $build_dir/synth/$design_name.v

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

replace_scan_flops $scan_enable_port

# ------------------------------------------------------------------------------
# Outline, macros and pins
# ------------------------------------------------------------------------------

source flow/$::env(DESIGN)/floorplan.tcl

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# The kit needs no end caps. Rows are cut around each SRAM halo, and no cut row
# is shorter than the 14 um tap spacing.
tapcell -tapcell_master $tap_cell -distance 14 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

source flow/$::env(DESIGN)/pdn.tcl

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -floorplanning
}

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

save_stage floorplan

set file [open $build_dir/reports/floorplan/outline.rpt w]
puts $file [format "core_width_um           %.2f" $core_width]
puts $file [format "core_height_um          %.2f" $core_height]
puts $file [format "core_aspect             %.3f" [expr {$core_width / $core_height}]]
puts $file [format "width_at_target_um      %.2f" $width_target]
puts $file [format "cell_area_um2           %.0f" $cell_area]
puts $file [format "sram_area_um2           %.0f" $macro_area]
puts $file [format "utilization_start       %.4f" $utilization]
close $file
