# ==============================================================================
# cts.tcl : Clock tree synthesis and post-tree timing repair
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/common.tcl
source flow/$::env(DESIGN)/clock.tcl

load_design $build_dir/scan.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock met3-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1

set report_dir $build_dir/reports/cts
file mkdir $report_dir

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own that is not
# balanced with the registers. Their clock pins are taken off the clock and
# hung on leaf nets of the free clock once the tree stands.
set sram_clock_nets {}
foreach sram [srams] {
    foreach {clock_pin data_prefix} $sram_ports {
        set iterm [$sram findITerm $clock_pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set sram_clock_nets [$sram getName] $clock_pin [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}

# ------------------------------------------------------------------------------
# Clock gate drive
# ------------------------------------------------------------------------------

# Each clock gate drives the roots of its trunk copy, so every gate takes its
# strongest variant from the clock cell list.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $clock_gate_cells} {
        continue
    }
    set strongest [lindex [lsort -dictionary [lsearch -all -inline $clock_gate_cells \
        "[regsub {_[0-9]+$} $master {}]_*"]] end]
    if {$strongest ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $strongest]
    }
}

# ------------------------------------------------------------------------------
# Clock trunk
# ------------------------------------------------------------------------------

repair_clock_inverters
set trunk_taps [build_clock_trunk core_clk]
utl::report "Clock trunk: [llength $::trunk_nets] nets, [llength $trunk_taps] taps"

create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $::trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ------------------------------------------------------------------------------
# Clock trees below the taps
# ------------------------------------------------------------------------------

clock_tree_synthesis -clk_nets [concat $trunk_taps servo_clk] {*}$clock_tree_args
set trunk_taps [merge_tap_drivers $trunk_taps]

set_propagated_clock [all_clocks]
set split_buffers [split_clock_leaves]
utl::report "Leaf split: $split_buffers clock buffers added"

set tap_buffers [balance_clock_taps $trunk_taps]
utl::report "Tap balance: $tap_buffers clock buffers added"

# ------------------------------------------------------------------------------
# Leaf balance
# ------------------------------------------------------------------------------

set balance_buffers [balance_clock_leaves]
utl::report "Leaf balance: $balance_buffers clock buffers added"

# ------------------------------------------------------------------------------
# SRAM clock pins on the free clock
# ------------------------------------------------------------------------------

# Each pin is driven at the level of the nearest free leaf net. Every leaf is
# balanced by now, so the pin arrives with its read registers.
set free_nets [free_clock_nets core_clk]
set hookup [open $report_dir/sram_clock_nets.rpt w]
dict for {name pins} $sram_clock_nets {
    set sram [$block findInst $name]
    foreach {clock_pin data_prefix} $sram_ports {
        if {![dict exists $pins $clock_pin]} {
            continue
        }
        set iterm [$sram findITerm $clock_pin]
        set net [nearest_clock_net $iterm $free_nets]
        if {$net eq "NULL"} {
            utl::warn FLW 201 "cts: no free leaf net for $name/$clock_pin, which stays on the clock root"
            $iterm connect [$block findNet [dict get $pins $clock_pin]]
            continue
        }
        set net [sram_clock_buffer clock_sram_[string map {. _} $name]_$clock_pin $iterm $net]
        puts $hookup [format "%-30s %-5s %s" $name $clock_pin [$net getName]]
    }
}
close $hookup

# Leaf balance and the SRAM buffers change leaf loads, so the slew is checked again
set split_buffers [split_clock_leaves]
utl::report "Leaf split after balance: $split_buffers clock buffers added"
detailed_placement

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $sdc_files($flow_mode)

# The scan enable is left free here, so that the shift paths from each flop
# to the next get hold repair too. The shift mode holds it at 1.
unset_case_analysis [get_ports scan_enable]

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $report_dir/before_repair.rpt
report_worst_slack -min -digits 3 >> $report_dir/before_repair.rpt
report_tns -digits 3 >> $report_dir/before_repair.rpt

# ------------------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------------------

set hold_margin 0.05

# The clock gates now stand at the trunk's centre, up to 1.2 mm from their
# enable logic, and placement left those nets unbuffered
repair_design

repair_timing -setup -setup_margin $setup_margin(cts)
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Save and report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
save_stage cts

report_clock_balance $report_dir/clock.rpt
report_corner_slack $report_dir/timing.rpt
