# ==============================================================================
# stitch_test_chains.tcl : Scan netlist for testing the shift simulation
# ==============================================================================

# Run by openroad with SOURCE_NETLIST, OUTPUT_NETLIST and CHAINS_FILE set. The
# chains are cut in instance-name order, since no placement exists here, so
# the netlist only serves to exercise the simulation.

set design_name  malawi_bf
set cell_prefix  sky130_fd_sc_hd__
set kit_dir      $::env(PDK_ROOT)/sky130A/libs.ref
set cell_dir     $kit_dir/sky130_fd_sc_hd
set macro_dir    $kit_dir/sky130_sram_macros
set core_chains  7
set servo_chain  7

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_dir/lef/sky130_fd_sc_hd.lef
read_liberty $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_lef $macro_dir/lef/$macro.lef
    read_liberty $macro_dir/lib/${macro}_TT_1p8V_25C.lib
}
read_verilog $::env(SOURCE_NETLIST)
link_design $design_name

source flow/lib/scan.tcl
replace_scan_flops scan_enable

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

# Follows the clock net back through clock gates to a clock port
proc clock_root {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set clock_pin [$driver findITerm CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
                error "clock_root: [$driver getName] drives [$net getName] and has no clock"
            }
            return [clock_root [$clock_pin getNet]]
        }
    }
    error "clock_root: net [$net getName] has no driver"
}

set core_flops  {}
set servo_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    switch [clock_root [[$inst findITerm CLK] getNet]] {
        core_clk  { lappend core_flops  [list [$inst getName] $inst] }
        servo_clk { lappend servo_flops [list [$inst getName] $inst] }
        default   { error "[$inst getName] is clocked by neither core_clk nor servo_clk" }
    }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set core_flops  [lsort -index 0 $core_flops]
set servo_flops [lsort -index 0 $servo_flops]
set core_count  [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $core_count / $core_chains}]
    set last  [expr {($chain + 1) * $core_count / $core_chains - 1}]
    set members($chain) [lrange $core_flops $first $last]
}
set members($servo_chain) $servo_flops

set enable_net [[$block findBTerm scan_enable] getNet]
set and_master [$db findMaster ${cell_prefix}and2_1]
set chains_out [open $::env(CHAINS_FILE) w]
puts $chains_out "# chain_index length"

for {set chain 0} {$chain <= $servo_chain} {incr chain} {
    # Scan input port
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set serial  [$in_term getNet]
    if {$serial eq "NULL"} {
        set serial [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $serial
    }

    foreach member $members($chain) {
        set inst [lindex $member 1]
        set scan_pin [$inst findITerm SCD]
        if {[$scan_pin getNet] ne "NULL"} {
            $scan_pin disconnect
        }
        $scan_pin connect $serial
        set q_pin [$inst findITerm Q]
        set serial [$q_pin getNet]
        if {$serial eq "NULL"} {
            set serial [odb::dbNet_create $block "[$inst getName]__scan_q"]
            $q_pin connect $serial
        }
    }

    # Output port, gated by the shift enable
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $serial
    [$gate findITerm B] connect $enable_net
    [$gate findITerm X] connect $out_net

    puts $chains_out "$chain [llength $members($chain)]"
}
close $chains_out

write_verilog $::env(OUTPUT_NETLIST)
