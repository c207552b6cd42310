# ==============================================================================
# place.tcl : Placement stage with timing and congestion reports
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/common.tcl

load_design $build_dir/floorplan.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer

set report_dir $build_dir/reports/place
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc overlap {box1 box2} {
    lassign $box1 ax0 ay0 ax1 ay1
    lassign $box2 bx0 by0 bx1 by1
    set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Target density 0.25 above the density of every free row, gaps included.
# Opening the gaps to cells gave less overflow than keeping them free. A lower
# target spread each unit further, and on these narrow regions the longer
# wires cost more routing than the lower density saved (0.60 to 0.80 tried).
set rows {}
foreach row [$block getRows] {
    lappend rows [box_list [$row getBBox]]
}
set free_area 0.0
foreach row $rows {
    set free_area [expr {$free_area + [overlap $row $row]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
# The target leaves 12 points of room above the mean row density, so that
# timing repair can upsize and buffer in the band and the channel without the
# legalizer pushing cells far (run R07)
set density [expr {min(0.95, ceil(100 * ($cell_area / $free_area + 0.12)) / 100)}]
utl::report [format "Free row area %.0f um2, cell area %.0f um2, target density %.2f" \
    [expr {$free_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $density]

# Routability mode gave more overflow here, because it inflates cells in the
# band and the channel whose congestion comes from the SRAM buses
global_placement -density $density -timing_driven

# ------------------------------------------------------------------------------
# Electrical and timing repair
# ------------------------------------------------------------------------------

# The function constraints hold scan_enable and scan_mode at 0 by case
# analysis, so repair_design would leave their nets unbuffered (7,000 scan
# enable pins). Both are freed for this pass, and the constraints are read
# again afterwards.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_enable scan_mode}]
set start [clock seconds]
repair_design -slew_margin 20 -cap_margin 20
utl::report "repair_design took [expr {[clock seconds] - $start}] s"
read_sdc $sdc_files($flow_mode)

# Setup is repaired here, ahead of legalization, so that the clock stage
# starts near closure. Half of the negative slack is the aim.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin(place) -repair_tns 50

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

# conb_1 beside some cells breaks npc.2, so tie cells keep one site on each side
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place

# ------------------------------------------------------------------------------
# Placed timing at the slow corner
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_tns -max -digits 3 > $report_dir/timing.rpt
report_wns -max -digits 3 >> $report_dir/timing.rpt
report_worst_slack -max -digits 3 >> $report_dir/timing.rpt
report_worst_slack -min -digits 3 >> $report_dir/timing.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 3 >> $report_dir/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/electrical.rpt

# ------------------------------------------------------------------------------
# Utilization by region
# ------------------------------------------------------------------------------

set core  [$block getCoreArea]

proc sram_box {wrapper} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$wrapper\[./\]u_macro\$" [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "place: no SRAM under $wrapper"
}

set weight  [sram_box u_weight_sum]
set cov     [sram_box u_cov_re]
set steer   [sram_box u_steer_0]
set chol    [sram_box u_chol_re]

# Region boxes in database units, x0 y0 x1 y1
set regions [dict create \
    west_zone   [list [$core xMin] [$weight yMin] [$weight xMin] [$weight yMax]] \
    beam_band   [list [$core xMin] [$cov yMax]    [$core xMax]   [$weight yMin]] \
    channel     [list [$core xMin] [$steer yMax]  [$core xMax]   [$cov yMin]] \
    east_zone   [list [$chol xMax] [$steer yMin]  [$core xMax]   [$cov yMax]] \
    north_strip [list [$core xMin] [$weight yMax] [$core xMax]   [$core yMax]] \
    south_strip [list [$core xMin] [$core yMin]   [$core xMax]   [$steer yMin]]]

set file [open $report_dir/regions.rpt w]
puts $file [format "%-12s %10s %10s %10s %7s" region area_um2 rows_um2 cells_um2 util]
dict for {name box} $regions {
    set row_area 0.0
    foreach row $rows {
        set row_area [expr {$row_area + [overlap $row $box]}]
    }
    set cell_area 0.0
    lassign $box x0 y0 x1 y1
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {$x + [$master getWidth] / 2}]
        set y [expr {$y + [$master getHeight] / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set scale [expr {double($dbu) * $dbu}]
    puts $file [format "%-12s %10.0f %10.0f %10.0f %6.1f%%" $name \
        [expr {($x1 - $x0) * double($y1 - $y0) / $scale}] [expr {$row_area / $scale}] \
        [expr {$cell_area / $scale}] [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]]
}
close $file

# ------------------------------------------------------------------------------
# Congestion estimate
# ------------------------------------------------------------------------------

# Adjustments follow the kit's experience on met1 to met4. They are set only
# here, because the placer would read them as cell inflation. Nets above 1,000
# pins (the ideal clocks, which the tree replaces) are left out, because with
# them the router can stop on an edge usage beyond 65,535 (GRT-0229). The extra
# iterations stop at 10, because on this layout more of them raised the
# overflow (34,000 at 10 and 112,000 at 20 on one placement).
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -allow_congestion -congestion_iterations 10 -skip_large_fanout_nets 1000 -verbose \
    -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_tns -max -digits 3 > $report_dir/timing_groute.rpt
report_wns -max -digits 3 >> $report_dir/timing_groute.rpt
report_worst_slack -max -digits 3 >> $report_dir/timing_groute.rpt
