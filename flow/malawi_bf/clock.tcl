# ==============================================================================
# clock.tcl : Malawi-BF clock tree settings and SRAM clock balance
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------

# The trees' root nets keep the default rule, because the tree's non-default
# rules stopped later repair (ODB-0445, GRT-0183).
set clock_root_buffer   ${cell_prefix}clkbuf_8
set clock_tree_args [list \
    -buf_list                     [lrange $clock_tree_buffers 1 end] \
    -root_buf                     $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size         16 \
    -sink_clustering_max_diameter 50 \
    -repair_clock_nets \
    -apply_ndr                    none]

# Clock-pin slew reported against the sign-off limit at the typical corner
set clock_slew_limit    0.150

# ------------------------------------------------------------------------------
# SRAM clock pins and their read registers
# ------------------------------------------------------------------------------

# Each SRAM clock pin with the data pins whose registers it is balanced with
set sram_ports {clk0 dout0 clk1 dout1}

proc srams {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::macro_names} {
            lappend found $inst
        }
    }
    return $found
}

# Registers whose D pin a data pin drives, through any buffers that repair
# added on the way
proc read_registers {sram data_prefix} {
    set registers {}
    set nets {}
    foreach iterm [$sram getITerms] {
        if {[string match "${data_prefix}*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            set pin  [[$load getMTerm] getName]
            if {$pin eq "D" && [$inst findITerm CLK] ne "NULL"} {
                lappend registers $inst
            } elseif {$pin eq "A" && [string match "*buf_*" [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return [lsort -unique $registers]
}

# The clock net that reaches most of the registers
proc common_clock_net {registers} {
    set count {}
    foreach register $registers {
        set net [[$register findITerm CLK] getNet]
        if {$net ne "NULL"} {
            dict incr count [$net getName]
        }
    }
    if {![dict size $count]} {
        return "NULL"
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    return [[ord::get_db_block] findNet $best]
}

# The register leaf net whose buffer lies nearest to a pin
proc nearest_clock_net {iterm} {
    lassign [$iterm getAvgXY] found x y
    set best "NULL"
    set best_distance ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set registers 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set driver [$load getInst]
            } elseif {[is_register [$load getInst]]} {
                incr registers
            }
        }
        if {$driver eq "" || !$registers || [[$driver getMaster] getName] ni $::clock_tree_buffers} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Leaf balance
# ------------------------------------------------------------------------------

# The tree builder leaves some registers one buffer level above the rest, and
# gated branches early, which at the slow corner puts over 0.5 ns between
# leaves. The registers and SRAM clock pins of each clock net form a group.
# A group that is early by more than half a buffer's delay moves behind one
# more buffer of its driver's size. Arrivals are the slow corner's late ones,
# and the target is the latest group of the same clock.
set leaf_balance_rounds 3

proc clock_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set registers {}
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$inst getMaster] isBlock]} {
                lappend loads $iterm
            } elseif {[is_register $inst]} {
                lappend loads $iterm
                lappend registers $iterm
            }
        }
        if {$driver ne "" && [llength $registers]} {
            lappend leaves [list $net $driver $loads $registers]
        }
    }
    return $leaves
}

proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc balance_clock_leaves {} {
    set block [ord::get_db_block]
    set count 0
    for {set round 0} {$round < $::leaf_balance_rounds} {incr round} {
        estimate_parasitics -placement
        set leaves {}
        set targets {}
        foreach leaf [clock_leaves] {
            lassign $leaf net driver loads registers
            set arrivals {}
            foreach iterm $registers {
                lappend arrivals [get_property [iterm_pin $iterm] arrival_max_rise]
            }
            set mean  [lindex [spread $arrivals] 2]
            set clock [get_property [lindex [get_property [iterm_pin [lindex $registers 0]] clocks] 0] name]
            lappend leaves [list $leaf $mean $clock]
            if {![dict exists $targets $clock] || [dict get $targets $clock] < $mean} {
                dict set targets $clock $mean
            }
        }

        set inserted 0
        foreach item $leaves {
            lassign $item leaf mean clock
            lassign $leaf net driver loads registers
            set target [dict get $targets $clock]
            set driver_inst [$driver getInst]
            set master [[$driver_inst getMaster] getName]
            if {$master ni $::clock_tree_buffers} {
                set master $::clock_root_buffer
            }
            set input [$driver_inst findITerm A]
            if {$input eq "NULL"} {
                set input [$driver_inst findITerm CLK]
            }
            set delay [expr {[get_property [iterm_pin $driver] arrival_max_rise] - \
                             [get_property [iterm_pin $input] arrival_max_rise]}]
            if {$target - $mean <= 0.5 * $delay} {
                continue
            }

            set x 0
            set y 0
            set pins {}
            foreach iterm $loads {
                lassign [$iterm getAvgXY] found load_x load_y
                incr x $load_x
                incr y $load_y
                lappend pins [iterm_pin $iterm]
            }
            set dbu [$block getDbUnitsPerMicron]
            set location [list [expr {$x / [llength $loads] / double($dbu)}] [expr {$y / [llength $loads] / double($dbu)}]]
            incr count
            insert_buffer -buffer_cell $master -net [$net getName] -load_pins $pins -location $location \
                -buffer_name clock_balance_$count -net_name clock_balance_net_$count
            [[lindex $loads 0] getNet] setSigType CLOCK
            incr inserted
        }
        utl::report "Leaf balance round $round: $inserted buffers, targets $targets"
        if {!$inserted} {
            break
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Registers on port paths
# ------------------------------------------------------------------------------

set data_inputs  {west_* east_beam_sync_strobe east_servo_direction*}
set data_outputs {east_beam_* east_servo_*}

# Clock gates have a clock pin too, but no data to time
proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" &&
                  ![[$inst getMaster] isBlock]}]
}

# Registers that the data ports reach, or that reach them, through logic only
proc port_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        set net  [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        set forward  [expr {[$term getIoType] eq "INPUT"}]
        set patterns [expr {$forward ? $::data_inputs : $::data_outputs}]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set net  [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            if {[dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                if {$forward == [$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_register $inst]} {
                    lappend registers $inst
                    continue
                }
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$forward == [$other isOutputSignal] && [$other getNet] ne "NULL" &&
                        [[$other getNet] getSigType] ni {POWER GROUND}} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $registers]
}

# ------------------------------------------------------------------------------
# Clock balance report
# ------------------------------------------------------------------------------

# Latest arrival at the slow corner and earliest at the fast corner, in ns
proc clock_arrivals {pins} {
    set late  {}
    set early {}
    foreach pin $pins {
        lappend late  [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    return [list $late $early]
}

proc spread {values} {
    if {![llength $values]} {
        return [list 0 0 0]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# Insertion delay and skew at each SRAM clock pin against its read registers,
# at the registers on port paths, and the worst clock-pin slew
proc report_clock_balance {file} {
    set out [open $file w]

    puts $out "SRAM clock pins against their read registers (ns, slow late / fast early)"
    puts $out [format "%-24s %-5s %4s %8s %8s %8s %8s %8s %8s" \
        sram pin regs pin_slow reg_min reg_max pin_fast reg_min reg_max]
    set worst 0.0
    foreach sram [srams] {
        foreach {clock_pin data_prefix} $::sram_ports {
            set registers [read_registers $sram $data_prefix]
            if {![llength $registers]} {
                continue
            }
            set name [$sram getName]
            lassign [clock_arrivals [get_pins "$name/$clock_pin"]] pin_late pin_early
            set register_pins {}
            foreach register $registers {
                lappend register_pins [get_pins "[$register getName]/CLK"]
            }
            lassign [clock_arrivals $register_pins] late early
            lassign [spread $late] late_min late_max
            lassign [spread $early] early_min early_max
            foreach value [list [expr {$pin_late - $late_min}] [expr {$pin_late - $late_max}] \
                               [expr {$pin_early - $early_min}] [expr {$pin_early - $early_max}]] {
                set worst [expr {max($worst, abs($value))}]
            }
            puts $out [format "%-24s %-5s %4d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" [string map {.u_macro ""} $name] \
                $clock_pin [llength $registers] $pin_late $late_min $late_max $pin_early $early_min $early_max]
        }
    }
    puts $out [format "worst_sram_skew %.3f" $worst]

    # Registers on port paths, by clock
    set by_clock {}
    foreach register [port_registers] {
        set pin [get_pins "[$register getName]/CLK"]
        foreach clock [get_property $pin clocks] {
            dict lappend by_clock [get_property $clock name] $pin
        }
    }
    puts $out ""
    puts $out "Registers on port paths (ns)"
    puts $out [format "%-10s %5s %8s %8s %8s %8s %8s %8s %9s %9s" \
        clock regs slow_min slow_max slow_mean fast_min fast_max fast_mean slow_dev fast_dev]
    dict for {clock pins} $by_clock {
        lassign [clock_arrivals $pins] late early
        lassign [spread $late] late_min late_max late_mean
        lassign [spread $early] early_min early_max early_mean
        puts $out [format "%-10s %5d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %9.3f %9.3f" $clock [llength $pins] \
            $late_min $late_max $late_mean $early_min $early_max $early_mean \
            [expr {max($late_max - $late_mean, $late_mean - $late_min)}] \
            [expr {max($early_max - $early_mean, $early_mean - $early_min)}]]
    }

    # Clock-pin slew at the slow corner over every clock net
    set worst_slew 0.0
    set worst_pin ""
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set slew [get_property [get_pins $name] slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin  $name
            }
        }
    }
    puts $out ""
    puts $out [format "worst_clock_pin_slew_slow %.3f at %s (typical limit %.3f)" \
        $worst_slew $worst_pin $::clock_slew_limit]
    close $out

    # Skew as the timer sees it
    tee -quiet -append -file $file {report_clock_skew -setup -digits 3}
    tee -quiet -append -file $file {report_clock_skew -hold -digits 3}
    tee -quiet -append -file $file {report_clock_latency -digits 3}
}

# ------------------------------------------------------------------------------
# Slack per corner
# ------------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one lead, the other two follow
proc report_corner_slack {file} {
    close [open $file w]
    foreach {scene side} {ss max ff min ss min ff max} {
        tee -quiet -append -file $file [list report_checks -path_delay $side -scenes $scene \
            -format end -group_path_count 1 -endpoint_path_count 1 -digits 3]
    }
    tee -quiet -append -file $file {report_wns -max -digits 3}
    tee -quiet -append -file $file {report_tns -max -digits 3}
    tee -quiet -append -file $file {report_wns -min -digits 3}
    tee -quiet -append -file $file {report_tns -min -digits 3}
}
