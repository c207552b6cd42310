# ==============================================================================
# eco.tcl : Malawi-BF timing and electrical ECO on the routed block
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/$::env(DESIGN)/clock.tcl

# Rounds
# Each round reads the database that the last one routed, extracted again.
set round      [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set last_round [expr {[info exists ::env(ECO_LAST_ROUND)] ? $::env(ECO_LAST_ROUND) : 1}]
set eco_input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/route.odb"}]

set ::clock_tree_built 1
load_design $eco_input

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_clock_layer
set_placement_padding -masters $padded_cells -left 1 -right 1

set eco_dir    $build_dir/eco
set report_dir $build_dir/reports/eco
file mkdir $report_dir

# Extracted parasitics of the routed block, one session per corner
read_spef -corner ss $eco_dir/${design_name}_$corner_names(slow).spef
read_spef -corner ff $eco_dir/${design_name}_$corner_names(fast).spef

# Shift paths are repaired with the function paths
unset_case_analysis [get_ports scan_enable]

report_corner_slack $report_dir/before_$round.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_before_$round.rpt

# ------------------------------------------------------------------------------
# Need for edits
# ------------------------------------------------------------------------------

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
set log [open $report_dir/eco.rpt [expr {$round == 1 ? "w" : "a"}]]
puts $log [format "round %d before setup_wns %.3f hold_wns %.3f electrical %d" $round $setup_wns $hold_wns $electrical]

# Slew, capacitance and fanout misses are repaired until none is left or a
# round fixes none of them
set previous_file $eco_dir/electrical_previous.txt
set previous ""
if {$round > 1 && [file exists $previous_file]} {
    set channel [open $previous_file r]
    set previous [string trim [read $channel]]
    close $channel
}
set channel [open $previous_file w]
puts $channel $electrical
close $channel
set electrical_edits [expr {$electrical > 0 && $round <= $last_round &&
                            ($previous eq "" || $electrical < $previous)}]

# Timing edits are off unless ECO_EDITS is 1, because their nets are routed
# again through the full north strip. The stage then only clears the route
# stage's violations.
set eco_edits [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : 0}]

set round_file $eco_dir/round.txt
if {!$electrical_edits && (!$eco_edits || $round > 1 || ($setup_wns >= 0 && $hold_wns >= 0 && $electrical == 0))} {
    puts $log "round $round edits none (electrical $electrical, previous round [expr {$previous eq "" ? "none" : $previous}], ECO_EDITS $eco_edits)"
    close $log
    set channel [open $round_file w]
    puts $channel none
    close $channel
    write_db $build_dir/eco_edit.odb
    exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

remove_fillers

# Connectivity and place of every cell before the edits
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getId]
    }
    return [lsort -integer $pins]
}
set before_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}
set before_cells {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock-path slew
# ------------------------------------------------------------------------------

# Next size of an over-limit clock cell
# The tree meets the clock-path slew limit on placement parasitics, and a few
# long leaf and trunk nets end over it once extracted.
proc stronger_clock_cell {master} {
    foreach family [list $::clock_tree_buffers $::clock_tree_inverters $::clock_gate_cells] {
        set index [lsearch -exact $family $master]
        if {$index < 0} {
            continue
        }
        set prefix [regsub {_[0-9]+$} $master ""]
        foreach candidate [lrange $family [expr {$index + 1}] end] {
            if {[regsub {_[0-9]+$} $candidate ""] eq $prefix} {
                return $candidate
            }
        }
    }
    return ""
}

# A net whose pins' box covers an SRAM must go round it, so it is never held
# to that box
proc covers_macro {net} {
    set terms [$net getTermBBox]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$terms xMax] && [$box xMax] > [$terms xMin] &&
            [$box yMin] < [$terms yMax] && [$box yMax] > [$terms yMin]} {
            return 1
        }
    }
    return 0
}

set clock_limits [clock_path_slew_limits]
set clock_drivers {}
foreach pin [clock_network_pins] {
    set limit ""
    foreach clock [get_property $pin clocks] {
        set name [get_property $clock name]
        if {[dict exists $clock_limits $name] && ($limit eq "" || [dict get $clock_limits $name] < $limit)} {
            set limit [dict get $clock_limits $name]
        }
    }
    if {$limit eq "" || [get_property $pin slew_max] <= $limit} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_drivers [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}
# A net whose driver has no stronger size is routed again instead, within
# its pins' box where its guides detour (below)
set resized_clock_cells 0
set clock_reroutes {}
dict for {name inst} $clock_drivers {
    set stronger [stronger_clock_cell [[$inst getMaster] getName]]
    if {$stronger ne ""} {
        replace_cell $name $stronger
        incr resized_clock_cells
    } elseif {![covers_macro [[clock_output $inst] getNet]]} {
        set net [[clock_output $inst] getNet]
        dict set clock_reroutes [$net getName] $net
    }
}
puts $log "clock drivers over the clock-path limit [dict size $clock_drivers], resized $resized_clock_cells, rerouted [dict size $clock_reroutes]"


set eco_hold_margin 0.02

# Repair takes no clock cell and no buffer below buf_4, which could end up
# driving a long routed net
set_dont_use [concat $clock_tree_buffers $clock_tree_inverters \
    ${cell_prefix}buf_1 ${cell_prefix}buf_2]

# Design rules on the extracted parasitics
# The resizer times the nets that it changes on placement estimates, so a
# margin is kept and the next round's extraction judges them. Constant nets
# are skipped by the resizer, so scan_mode is freed for this step.
if {$electrical_edits} {
    unset_case_analysis [get_ports $scan_mode_port]
    if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
        puts $log "round $round design repair stopped: $message"
    } else {
        puts $log "round $round design repair done"
    }
    set_case_analysis 0 [get_ports $scan_mode_port]
}

# Nets over a limit on the extracted parasitics
# Most of them were sent round a macro row by the global route, which the
# resizer does not see, so each is routed again, within its pins' box where
# its guides detour (below). Port nets are kept, and so are nets whose pins'
# box covers an SRAM.
proc violating_nets {file} {
    set block [ord::get_db_block]
    set nets  {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            continue
        }
        set net NULL
        if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
            }
            if {$inst ne "NULL" && [$inst findITerm $term_name] ne "NULL"} {
                set net [[$inst findITerm $term_name] getNet]
            }
        } elseif {[$block findBTerm $pin] ne "NULL"} {
            set net [[$block findBTerm $pin] getNet]
        }
        if {$net eq "NULL"} {
            error "eco: no net for $pin in $file"
        }
        if {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND} && ![covers_macro $net]} {
            dict set nets [$net getName] $net
        }
    }
    close $channel
    return $nets
}
set electrical_reroutes {}
if {$electrical_edits} {
    set electrical_reroutes [violating_nets $report_dir/electrical_before_$round.rpt]
}
puts $log "round $round nets over a limit routed again [dict size $electrical_reroutes]"

# Timing repair with ECO_EDITS, or where the design repair left negative slack.
# A move that rebuilds a net from its global route can stop with RSZ-0074 on
# a routed database read afresh. A setup repair that stops so keeps its moves,
# and the report says so.
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $log [format "round %d after design repair setup_wns %.3f hold_wns %.3f" $round $setup_after $hold_after]
foreach {step command} [list \
    setup      [list repair_timing -setup -setup_margin 0.0] \
    hold       [list repair_timing -hold -hold_margin $eco_hold_margin]] {
    if {!$eco_edits && ($step eq "setup" ? $setup_after : $hold_after) >= 0} {
        continue
    }
    if {[catch $command message]} {
        puts $log "$step stopped: $message"
    } else {
        puts $log "$step done"
    }
}

# Only new and resized cells move, with a site clear on each side, so that no
# new cell takes the pin access of a kept one (DRT-1231)
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name] &&
        [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters $padded_cells -left 1 -right 1
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
# Repair may have removed some of them, so they are found again by name
foreach name [dict keys [dict merge $clock_reroutes $electrical_reroutes]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $log "edits cells [expr {[llength [$block getInsts]] - [dict size $before_cells]}] nets_rerouted [dict size $touched]"

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion.rpt

# ------------------------------------------------------------------------------
# Guides of the rerouted nets
# ------------------------------------------------------------------------------

# The incremental route sends rerouted nets round the full north strip. A
# guide that leaves its net's pins by more than two gcells is replaced by the
# pins' box, one gcell wider on each side, on every signal layer.
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
set gcell  [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
proc grid_below {lines value} {
    set result [lindex $lines 0]
    foreach line $lines {
        if {$line <= $value} {
            set result $line
        }
    }
    return $result
}
proc grid_above {lines value limit} {
    foreach line $lines {
        if {$line >= $value} {
            return $line
        }
    }
    return $limit
}
set die [$block getDieArea]
set signal_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] >= [[[[ord::get_db] getTech] findLayer $min_routing_layer] getRoutingLevel] &&
        [$layer getRoutingLevel] <= [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel] &&
        [$layer getType] eq "ROUTING"} {
        lappend signal_layers $layer
    }
}
set held_guides 0
dict for {name net} $touched {
    set guides [$net getGuides]
    if {![llength $guides] || [covers_macro $net]} {
        continue
    }
    set terms [$net getTermBBox]
    set xmin [expr {[$terms xMin] - 2 * $gcell}]
    set ymin [expr {[$terms yMin] - 2 * $gcell}]
    set xmax [expr {[$terms xMax] + 2 * $gcell}]
    set ymax [expr {[$terms yMax] + 2 * $gcell}]
    set detour 0
    foreach guide $guides {
        set box [$guide getBox]
        if {[$box xMin] < $xmin || [$box yMin] < $ymin || [$box xMax] > $xmax || [$box yMax] > $ymax} {
            set detour 1
            break
        }
    }
    if {!$detour} {
        continue
    }
    set box [odb::Rect]
    $box init [grid_below $grid_x [expr {[$terms xMin] - $gcell}]] \
              [grid_below $grid_y [expr {[$terms yMin] - $gcell}]] \
              [grid_above $grid_x [expr {[$terms xMax] + $gcell}] [$die xMax]] \
              [grid_above $grid_y [expr {[$terms yMax] + $gcell}] [$die yMax]]
    $net clearGuides
    foreach layer $signal_layers {
        odb::dbGuide_create $net $layer $layer $box 0
    }
    incr held_guides
}
puts $log "nets with guides held to their pins $held_guides"

global_connect
close $log
set channel [open $round_file w]
puts $channel edits
close $channel

# The route follows in sessions of its own (eco_route.tcl)
write_db $build_dir/eco_edit.odb
