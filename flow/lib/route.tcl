# ==============================================================================
# route.tcl : Global route, antenna repair, detailed route and fill
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/$::env(DESIGN)/clock.tcl

# STAGE is grt, gate or route
set stage $::env(STAGE)
set inputs {grt cts gate grt route grt}

set ::clock_tree_built 1
load_design $build_dir/[dict get $inputs $stage].odb

# Repair takes no clock buffer or clock inverter, as in synthesis
set_dont_use [concat $dont_use_cells $clock_tree_buffers $clock_tree_inverters]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_clock_layer
set_placement_padding -masters $padded_cells -left 1 -right 1

set report_dir $build_dir/reports/[expr {$stage eq "gate" ? "grt" : $stage}]
file mkdir $report_dir

# Routing layer adjustments
# They are set only for routing, because the placer reads them as cell
# inflation.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# SRAM north pin rows
# The router leaves a north pin row one vertical track per pin, so nets that
# run along the row take the pins' exits. Its horizontal tracks are cut to a
# tenth over a box 1 um taller on each side, because the router cuts a
# region's edge rows only in part.
set pin_row_adjustment 0.9
proc sram_pin_rows {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    # Gcell grid from the die origin
    set gcell [expr {[$block getGCellTileSize] / double($dbu)}]
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach edge [list [$box yMax]] {
            set pins 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                set pin [$iterm getBBox]
                if {abs([$pin yMin] - $edge) < 2 * $dbu || abs([$pin yMax] - $edge) < 2 * $dbu} {
                    incr pins
                }
            }
            if {$pins} {
                set origin [expr {[[$block getDieArea] yMin] / double($dbu)}]
                set row [expr {$origin + floor(($edge / double($dbu) - $origin) / $gcell) * $gcell}]
                lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {$row - 1.0}] \
                                  [expr {[$box xMax] / double($dbu)}] [expr {$row + $gcell + 1.0}] \
                                  [$inst getName] $pins]
            }
        }
    }
    return $rows
}
if {$stage in {grt gate}} {
    foreach row [sram_pin_rows] {
        lassign $row x0 y0 x1 y1 name pins
        utl::report [format "SRAM pin row of %s: %.2f %.2f %.2f %.2f, %d pins" $name $x0 $y0 $x1 $y1 $pins]
        foreach layer {met1 met3} {
            set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer \
                -adjustment $pin_row_adjustment
        }
    }
}

# Shift paths keep their hold repair, as in the tree stage
unset_case_analysis [get_ports $scan_enable_port]

set diode_cell   ${cell_prefix}diode_2
set hold_margin  0.05

# Overflowing gcells in a congestion report
# The router lists at most 20,000 and writes an empty file when nothing
# overflows, so a missing file is an error.
proc overflow_count {file} {
    if {![file exists $file]} {
        error "overflow_count: the global router wrote no congestion report $file"
    }
    set count 0
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[string match "*violation type*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

# Legalization with dense bins padded
# Cells in 20 um bins over 0.32 signal pins per um2 get one site of padding
# on each side. The late detailed-route violations lie in such bins, where the
# global router counts tracks but not pin access.
set dense_bin    20.0
set dense_limit  0.32
proc legalize_dense {} {
    set padded [pad_dense_bins $::dense_bin $::dense_limit 1]
    detailed_placement
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 0 -right 0
    }
}

# Pin-access cut in dense bins
# Met1 and met2 are halved for global routing in bins over 0.30 pins per um2,
# so that the guides leave room for pin access. The route depends on the
# order of the boxes, so they keep the order of the bins' table and the gate
# reads the same list.
#
# The boxes keep one gcell clear of every SRAM. The router subtracts a
# region's cut from each gcell edge without a floor, so an edge that the
# SRAM's obstruction has already emptied wraps round to a capacity of about
# 65,534 tracks (GRT-0114). A few such edges gave met2 up to four times its
# real capacity in the resource table (R32 -210%, R33 -343%, R34 -160%);
# R34's repair then stopped on an edge usage of 65,535 (GRT-0229), which
# may be the same fault. A box that reaches an SRAM is cut into the pieces
# that lie outside it. On R34's tree database the clipped boxes left no
# such warning, and met2 derated by 23.9%.
proc box_minus {box cut} {
    lassign $box x0 y0 x1 y1
    lassign $cut a0 b0 a1 b1
    if {$a0 >= $x1 || $a1 <= $x0 || $b0 >= $y1 || $b1 <= $y0} {
        return [list $box]
    }
    set pieces {}
    if {$b1 < $y1} {
        lappend pieces [list $x0 $b1 $x1 $y1]
    }
    if {$b0 > $y0} {
        lappend pieces [list $x0 $y0 $x1 $b0]
    }
    set m0 [expr {max($y0, $b0)}]
    set m1 [expr {min($y1, $b1)}]
    if {$a0 > $x0} {
        lappend pieces [list $x0 $m0 $a0 $m1]
    }
    if {$a1 < $x1} {
        lappend pieces [list $a1 $m0 $x1 $m1]
    }
    return $pieces
}
proc boxes_off_macros {boxes} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set margin [expr {[$block getGCellTileSize] / double($dbu)}]
    set cuts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend cuts [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
                               [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
        }
    }
    set clipped 0
    set result {}
    foreach box $boxes {
        set pieces [list $box]
        foreach cut $cuts {
            set next {}
            foreach piece $pieces {
                lappend next {*}[box_minus $piece $cut]
            }
            set pieces $next
        }
        if {$pieces ne [list $box]} {
            incr clipped
        }
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$x1 - $x0 >= 1.0 && $y1 - $y0 >= 1.0} {
                lappend result $piece
            }
        }
    }
    utl::report [format "Dense bins beside an SRAM: %d of %d clipped, %d boxes" $clipped [llength $boxes] [llength $result]]
    return $result
}
set dense_cut_limit 0.30
set dense_cut       0.5
if {$stage eq "grt"} {
    set dense_boxes [boxes_off_macros [dense_bin_boxes $dense_bin $dense_cut_limit]]
    set file [open $report_dir/dense_bins.txt w]
    puts $file [join $dense_boxes \n]
    close $file
} elseif {$stage eq "gate"} {
    if {![file exists $report_dir/dense_bins.txt]} {
        error "gate: $report_dir/dense_bins.txt from the global-route stage is missing"
    }
    set file [open $report_dir/dense_bins.txt]
    set dense_boxes [split [string trim [read $file]] \n]
    close $file
}
if {$stage in {grt gate}} {
    foreach box $dense_boxes {
        foreach layer {met1 met2} {
            set_global_routing_region_adjustment $box -layer $layer -adjustment $dense_cut
        }
    }
    utl::report [format "Dense bins for global routing: %d over %.2f pins per um2, met1 and met2 cut by %.2f" \
        [llength $dense_boxes] $dense_cut_limit $dense_cut]
}

if {$stage eq "grt"} {

    # --------------------------------------------------------------------------
    # Global route
    # --------------------------------------------------------------------------

    # Trunk on default rules
    # The router gives up a double-width rule eight nets at a time and restarts
    # its iterations after each batch (GRT-0273), so the rule is dropped here.
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }

    # Ten congestion iterations, not thirty: on R34's tree database the first
    # full route ended with 291 overflowing gcells after ten and 338 after
    # thirty, with 5.7% less wire demand, setup at -0.20 ns against -0.99 ns,
    # and 38 against 75 nets whose guides leave their pins' box by more than
    # 400 um. The later iterations send long nets round the SRAM rows.
    set congestion_iterations 10
    file delete $report_dir/congestion.rpt $report_dir/congestion_repair.rpt
    global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
        -congestion_report_file $report_dir/congestion.rpt

    estimate_parasitics -global_routing
    report_corner_slack $report_dir/timing_before_repair.rpt

    # --------------------------------------------------------------------------
    # Timing repair
    # --------------------------------------------------------------------------

    # Repair, then a full route again
    # An incremental route around repair stops with GRT-0228 (edge usage 65535),
    # so the block is routed again in full. A route over the overflow limit goes
    # back to the floorplan unrepaired, while a few hundred gcells are local and
    # the route after repair may clear them.
    set overflow_limit 2000
    set overflow [overflow_count $report_dir/congestion.rpt]
    if {$overflow < $overflow_limit && ([sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin(global_route) ||
                                        [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0)} {
        # The resizer skips nets held constant, so scan_mode is freed for design
        # repair and held again for timing repair
        unset_case_analysis [get_ports $scan_mode_port]
        repair_design -slew_margin 10 -cap_margin 10
        set_case_analysis 0 [get_ports $scan_mode_port]
        repair_timing -setup -setup_margin $setup_margin(global_route)
        repair_timing -hold -hold_margin $hold_margin
        legalize_dense
        check_placement -verbose
        global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
            -congestion_report_file $report_dir/congestion_repair.rpt
        estimate_parasitics -global_routing
    }

    # --------------------------------------------------------------------------
    # Antennas
    # --------------------------------------------------------------------------

    # The 30% ratio margin covers the shift from global to detailed route.
    # Congestion is allowed, because the repair's incremental routes stop on
    # GRT-0232 while any overflow is left.
    if {$overflow < $overflow_limit} {
        set kept [release_kept_nets]
        repair_antennas $diode_cell -iterations 5 -ratio_margin 30 -allow_congestion
        keep_nets $kept
        # Diodes stand beside padded cells and have no poly to break npc.2, so
        # the padding is lifted for this check
        set_placement_padding -masters $padded_cells -left 0 -right 0
        check_placement -verbose
        set_placement_padding -masters $padded_cells -left 1 -right 1
    }

    # --------------------------------------------------------------------------
    # Design repair after the antennas
    # --------------------------------------------------------------------------

    # Repair on the routed estimates
    # Only the nets that the repair changed are routed again, because a third
    # full route detoured others. A placement estimate goes first, because after
    # the diodes the global-route estimate alone leaves the parasitics stale
    # (EST-0104).
    if {$overflow < $overflow_limit} {
        set kept [release_kept_nets]
        estimate_parasitics -placement
        estimate_parasitics -global_routing
        report_check_types -max_slew -max_capacitance -max_fanout -violators \
            > $report_dir/electrical_before_repair.rpt
        global_route -start_incremental -allow_congestion
        unset_case_analysis [get_ports $scan_mode_port]
        repair_design -slew_margin 20 -cap_margin 20
        set_case_analysis 0 [get_ports $scan_mode_port]
        repair_timing -setup -setup_margin $setup_margin(global_route)
        repair_timing -hold -hold_margin $hold_margin
        keep_nets [kept_pin_nets]
        legalize_dense
        check_placement -verbose
        global_route -end_incremental -allow_congestion
        set kept [release_kept_nets]
        repair_antennas $diode_cell -iterations 5 -ratio_margin 30 -allow_congestion
        keep_nets $kept
        set_placement_padding -masters $padded_cells -left 0 -right 0
        check_placement -verbose
        set_placement_padding -masters $padded_cells -left 1 -right 1
    }

    # --------------------------------------------------------------------------
    # Clock balance on the routed estimate
    # --------------------------------------------------------------------------

    # The routed clock nets of the east zone arrive later than the tree
    # stage's placement estimate gave, so the early subtrees are padded again
    # to the global route's arrivals, and the leaves that the routed pads
    # made late are trimmed. The moved clocks then need timing repair.
    if {$overflow < $overflow_limit} {
        set balance_serial 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp {^clock_balance_([0-9]+)$} [$inst getName] -> serial]} {
                set balance_serial [expr {max($balance_serial, $serial)}]
            }
        }
        set first_pad $balance_serial
        global_route -start_incremental -allow_congestion
        set cap [balance_clock_tree $core_clock_port global_routing]
        utl::report [format "Clock balance on the global route to %.3f ns at ss: %d pads" \
            $cap [expr {$balance_serial - $first_pad}]]
        legalize_dense
        global_route -end_incremental -allow_congestion

        # The pads' nets leave the global-route estimate stale (EST-0104)
        # until a placement estimate clears it
        estimate_parasitics -placement
        estimate_parasitics -global_routing
        global_route -start_incremental -allow_congestion
        lassign [trim_late_leaves $core_clock_port] cap late removed swapped
        utl::report [format "Leaves over %.3f ns after the balance: %d, %d pads removed, %d clock cells at their strongest size" \
            $cap $late $removed $swapped]
        legalize_dense
        global_route -end_incremental -allow_congestion
        estimate_parasitics -placement
        estimate_parasitics -global_routing
        global_route -start_incremental -allow_congestion
        repair_timing -setup -setup_margin $setup_margin(global_route)
        repair_timing -hold -hold_margin $hold_margin
        legalize_dense
        check_placement -verbose
        global_route -end_incremental -allow_congestion
        set kept [release_kept_nets]
        repair_antennas $diode_cell -iterations 5 -ratio_margin 30 -allow_congestion
        keep_nets $kept
        set_placement_padding -masters $padded_cells -left 0 -right 0
        check_placement -verbose
        set_placement_padding -masters $padded_cells -left 1 -right 1
    }
    check_antennas -report_file $report_dir/antennas.rpt

    # --------------------------------------------------------------------------
    # Save, report and gate
    # --------------------------------------------------------------------------

    estimate_parasitics -global_routing
    save_stage grt
    report_corner_slack $report_dir/timing.rpt
    report_clock_balance $report_dir/clock.rpt

    # The gate runs as a stage of its own
}

if {$stage eq "gate"} {

    # --------------------------------------------------------------------------
    # Gate
    # --------------------------------------------------------------------------

    # Detailed routing starts only without overflow and within 0.3 ns of setup.
    # The gate reads the saved guides in a session of its own, because no route
    # after the stage's last full route writes a congestion report.
    estimate_parasitics -global_routing
    set wns [sta::worst_slack_cmd max]
    file delete $report_dir/congestion_guides.rpt
    global_route -start_incremental -allow_congestion \
        -congestion_report_file $report_dir/congestion_guides.rpt
    if {![grt::have_routes]} {
        error "gate: the global router holds no routes from $build_dir/grt.odb"
    }
    # The report is written as the incremental route ends, and only when it
    # is not allowed congestion
    if {[catch {global_route -end_incremental} message]} {
        utl::report "Gate: $message"
        if {![file exists $report_dir/congestion_guides.rpt]} {
            error "gate: the route ended with an error and wrote no report"
        }
    }
    if {[file exists $report_dir/congestion_guides.rpt]} {
        set overflow [overflow_count $report_dir/congestion_guides.rpt]
    } else {
        set overflow 0
    }
    set gate [open $report_dir/gate.rpt w]
    puts $gate "overflow_gcells $overflow"
    puts $gate [format "setup_wns %.3f" [sta::time_sta_ui $wns]]
    puts $gate "setup_gate [expr {[sta::time_sta_ui $wns] > -0.3 ? "pass" : "stop"}]"
    puts $gate "status [expr {$overflow == 0 && [sta::time_sta_ui $wns] > -0.3 ? "pass" : "stop"}]"
    close $gate

} elseif {$stage eq "route"} {

    # --------------------------------------------------------------------------
    # Decap and fill
    # --------------------------------------------------------------------------

    # Decap goes in before the router, since cells added later can break
    # spacing to its wires. The filler placement is greedy, so the smallest
    # fill cells close the gaps that no decap fits.
    filler_placement -prefix DECAP_ [concat $decap_cells [lrange $fill_cells end-1 end]]
    global_connect

    # --------------------------------------------------------------------------
    # Detailed route
    # --------------------------------------------------------------------------

    # The search stops after a fixed number of passes, because a route from
    # an overflowing global route does not converge and each late pass on
    # this block takes minutes
    set droute_end_iter 24
    set antenna_rounds  1
    set route_args [list \
        -output_drc      $report_dir/drc.rpt \
        -droute_end_iter $droute_end_iter \
        -verbose         1]
    detailed_route {*}$route_args

    # Each antenna round costs another detailed route. The diodes need room,
    # so the decap makes way and plain fill closes the rows again.
    for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
        remove_fillers
        set kept [release_kept_nets]
        repair_antennas $diode_cell -iterations 1 -ratio_margin 10 -allow_congestion
        keep_nets $kept
        filler_placement -prefix FILLER_ $fill_cells
        global_connect
        detailed_route {*}$route_args
    }
    # Diodes stand beside padded cells and have no poly to break npc.2, so the
    # padding is lifted for this check
    set_placement_padding -masters $padded_cells -left 0 -right 0
    check_placement -verbose
    set_placement_padding -masters $padded_cells -left 1 -right 1

    # --------------------------------------------------------------------------
    # Save and report
    # --------------------------------------------------------------------------

    check_antennas -report_file $report_dir/antennas.rpt
    set result [open $report_dir/route.rpt w]
    puts $result "drc_count [drt::detailed_route_num_drvs]"
    puts $result "antenna_violations [ant::antenna_violation_count]"
    close $result

    # Timing on the global-route estimate. Extracted timing follows in the
    # ECO and view stages.
    estimate_parasitics -global_routing
    save_stage route
    report_corner_slack $report_dir/timing.rpt
    report_clock_balance $report_dir/clock.rpt
}
