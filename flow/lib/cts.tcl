# ==============================================================================
# cts.tcl : Clock tree synthesis and post-tree timing repair
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/common.tcl
source flow/$::env(DESIGN)/clock.tcl

load_design $build_dir/scan.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer
set_placement_padding -masters $tie_cell -left 1 -right 1

set report_dir $build_dir/reports/cts
file mkdir $report_dir

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own that is not
# balanced with the registers. Their clock pins are taken off the clock and
# hung on the leaf nets of their read registers once the tree stands.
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

# Each clock gate drives the root of its branch's tree. At drive 1 the branch
# root slewed by 1 ns at the slow corner, so every gate takes its strongest
# variant from the clock cell list.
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
# Clock trees
# ------------------------------------------------------------------------------

repair_clock_inverters
clock_tree_synthesis {*}$clock_tree_args

# ------------------------------------------------------------------------------
# SRAM clock pins on their read registers' leaf nets
# ------------------------------------------------------------------------------

set hookup [open $report_dir/sram_clock_nets.rpt w]
dict for {name pins} $sram_clock_nets {
    set sram [$block findInst $name]
    set nets {}
    foreach {clock_pin data_prefix} $sram_ports {
        if {[dict exists $pins $clock_pin]} {
            dict set nets $clock_pin [common_clock_net [read_registers $sram $data_prefix]]
        }
    }

    # A port without read registers takes the nearest register leaf net, and
    # the original clock net only where there is none
    dict for {clock_pin net} $nets {
        if {$net eq "NULL"} {
            set net [nearest_clock_net [$sram findITerm $clock_pin]]
        }
        if {$net eq "NULL"} {
            utl::warn FLW 201 "cts: no register leaf net for $name/$clock_pin, which stays on the clock root"
            set net [$block findNet [dict get $pins $clock_pin]]
        }
        [$sram findITerm $clock_pin] connect $net
        puts $hookup [format "%-30s %-5s %s" $name $clock_pin [$net getName]]
    }
}
close $hookup

# ------------------------------------------------------------------------------
# Leaf balance
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
set balance_buffers [balance_clock_leaves]
utl::report "Leaf balance: $balance_buffers clock buffers added"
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
