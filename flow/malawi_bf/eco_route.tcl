# ==============================================================================
# eco_route.tcl : Malawi-BF ECO route of the edited nets and fill
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/$::env(DESIGN)/clock.tcl

set ::clock_tree_built 1
load_design $build_dir/eco_edit.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_clock_layer
set_placement_padding -masters $padded_cells -left 1 -right 1

set eco_dir    $build_dir/eco
set report_dir $build_dir/reports/eco
set block      [ord::get_db_block]
set log        [open $report_dir/eco.rpt a]

# ------------------------------------------------------------------------------
# Nets of blocked pins
# ------------------------------------------------------------------------------

# A pin that an earlier attempt found without access point (DRT-1231) loses
# its net's wires, and the net is routed again from its guide. Each attempt
# runs in a session of its own, because a route that stopped leaves its
# violations in the session (run R19).
set blocked_file $eco_dir/blocked_pins.txt
set blocked_nets 0
if {[file exists $blocked_file]} {
    set channel [open $blocked_file r]
    foreach pin [split [string trim [read $channel]] "\n"] {
        set split [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "eco_route: no instance for the blocked pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr blocked_nets
        }
    }
    close $channel
}
puts $log "blocked_pin_nets_rerouted $blocked_nets"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Kept wires stay, and the router completes the nets that lost theirs. The
# passes stop at the route stage's count, because two violations that the
# route stage left on run R24 held through 40 more passes of a minute each.
set route_args [list \
    -output_drc      $report_dir/drc.rpt \
    -droute_end_iter 24 \
    -verbose         1]

# The search and repair leaves a few violations in place on kept wires (run
# R24: two held through 27 passes). The signal nets that the report names at
# them lose their wires and are routed again from their guides, at most
# twice after each route. A round stops after 10 passes, so that both rounds
# together take less time than one full route session.
proc violation_nets {report block} {
    set nets {}
    set channel [open $report r]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^([a-z]+):} $source -> kind] && $kind ne "net"} {
                continue
            }
            regsub {^net:} $source "" name
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
                && [$net getWire] ne "NULL"} {
                dict set nets $name $net
            }
        }
    }
    close $channel
    return [dict values $nets]
}

proc route_and_release {route_args report block log} {
    detailed_route {*}$route_args
    for {set round 0} {$round < 2 && [drt::detailed_route_num_drvs] > 0} {incr round} {
        set nets [violation_nets $report $block]
        puts $log "violation_round drc_count [drt::detailed_route_num_drvs] nets_rerouted [llength $nets]"
        if {![llength $nets]} {
            return
        }
        foreach net $nets {
            odb::dbWire_destroy [$net getWire]
        }
        detailed_route {*}[dict replace $route_args -droute_end_iter 10]
    }
}

# The route stage's own leftover violations are released before the first
# route, since more passes do not move them
set released [violation_nets $build_dir/reports/route/drc.rpt $block]
foreach net $released {
    odb::dbWire_destroy [$net getWire]
}
puts $log "route_violation_nets_rerouted [llength $released]"

route_and_release $route_args $report_dir/drc.rpt $block $log

# Rerouted long nets can break antenna rules again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    set kept [release_kept_nets]
    repair_antennas ${cell_prefix}diode_2 -iterations 1 -ratio_margin 10 -allow_congestion
    keep_nets $kept
    route_and_release $route_args $report_dir/drc.rpt $block $log
}

# ------------------------------------------------------------------------------
# Fill, save and report
# ------------------------------------------------------------------------------

# Decap only went in before the first detailed route. Plain fill is safe next
# to wires.
filler_placement -prefix FILLER_ $fill_cells
global_connect
# Antenna repair puts its diodes beside any cell, the padded ones too. A
# diode has no poly and cannot break npc.2, so the padding is left out of
# this check.
set_placement_padding -masters $padded_cells -left 0 -right 0
check_placement -verbose
set_placement_padding -masters $padded_cells -left 1 -right 1

puts $log "drc_count [drt::detailed_route_num_drvs]"
puts $log "antenna_violations [ant::antenna_violation_count]"
close $log

estimate_parasitics -global_routing
save_stage eco
report_corner_slack $report_dir/timing.rpt
