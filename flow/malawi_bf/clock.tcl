# ==============================================================================
# clock.tcl : Malawi-BF clock tree settings and SRAM clock balance
# ==============================================================================

# ------------------------------------------------------------------------------
# Tree settings
# ------------------------------------------------------------------------------

# Below the trunk's taps the tree builder makes clusters of at most 16
# registers within 50 um. Its own rules stay off, because they stopped later
# repair (ODB-0445, GRT-0183). The trunk carries a rule of its own.
set clock_tree_args [list \
    -buf_list                     [lrange $clock_tree_buffers 1 end] \
    -root_buf                     ${cell_prefix}clkbuf_8 \
    -sink_clustering_enable \
    -sink_clustering_size         16 \
    -sink_clustering_max_diameter 50 \
    -apply_ndr                    none]
set clock_root_buffer   ${cell_prefix}clkbuf_8

# Clock-pin slew reported against the sign-off limit at the typical corner
set clock_slew_limit    0.150

# ------------------------------------------------------------------------------
# Clock trunk
# ------------------------------------------------------------------------------

# The core clock reaches every region through a trunk of clock buffers laid out
# here, and the tree builder works only below the trunk's taps. Every clock
# gate sits at the trunk's centre and drives a copy of the trunk of its own, so
# that gated and free registers pass the same number of stages. The gates'
# enable paths grow by the distance to the centre, up to about 1.2 mm. Trunk
# points that fall on a macro move to the nearest free edge, because the
# macros block met1 to met4. Segments are in um.
set trunk_buffer        ${cell_prefix}clkbuf_8
set trunk_levels        3
set trunk_max_segment   650
set trunk_macro_margin  10
set spine_max_segment   700

# Nearest point, in um, that lies outside every macro and inside the core
proc free_point {x y} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set core   [$block getCoreArea]
    set margin $::trunk_macro_margin
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] / double($dbu) - $margin}]
            set y0 [expr {[$box yMin] / double($dbu) - $margin}]
            set x1 [expr {[$box xMax] / double($dbu) + $margin}]
            set y1 [expr {[$box yMax] / double($dbu) + $margin}]
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                continue
            }
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            set inside {}
            foreach move $moves {
                lassign $move distance mx my
                if {$mx > [$core xMin] / double($dbu) && $mx < [$core xMax] / double($dbu) &&
                    $my > [$core yMin] / double($dbu) && $my < [$core yMax] / double($dbu)} {
                    lappend inside $move
                }
            }
            lassign [lindex [lsort -real -index 0 $inside] 0] distance x y
            set moved 1
        }
        if {!$moved} {
            break
        }
    }
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 5), [$core xMax] / double($dbu) - 5)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + 5), [$core yMax] / double($dbu) - 5)}]
    return [list $x $y]
}

proc place_clock_cell {inst x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc clock_buffer {name x y input} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::trunk_buffer]
    set inst   [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    lassign [free_point $x $y] x y
    place_clock_cell $inst $x $y
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    [$inst findITerm VPWR] connect [$block findNet $::power_net]
    [$inst findITerm VGND] connect [$block findNet $::ground_net]
    lappend ::trunk_nets $net
    return $net
}

# Repeaters along an L-shaped path, whose corner is taken in free space where
# possible. Returns the net at the far end.
proc clock_path {name x0 y0 x1 y1 repeaters input} {
    set corner_x $x1
    set corner_y $y0
    if {[free_point $x1 $y0] ne [list $x1 $y0]} {
        set corner_x $x0
        set corner_y $y1
    }
    set first  [expr {abs($corner_x - $x0) + abs($corner_y - $y0)}]
    set length [expr {$first + abs($x1 - $corner_x) + abs($y1 - $corner_y)}]
    set net $input
    for {set index 1} {$index <= $repeaters} {incr index} {
        set along [expr {$length * $index / double($repeaters + 1)}]
        if {$along <= $first && $first > 0} {
            set fraction [expr {$along / $first}]
            set x [expr {$x0 + ($corner_x - $x0) * $fraction}]
            set y [expr {$y0 + ($corner_y - $y0) * $fraction}]
        } else {
            set fraction [expr {($along - $first) / max($length - $first, 1e-6)}]
            set x [expr {$corner_x + ($x1 - $corner_x) * $fraction}]
            set y [expr {$corner_y + ($y1 - $corner_y) * $fraction}]
        }
        set net [clock_buffer ${name}_repeater_$index $x $y $net]
    }
    return $net
}

proc iterm_location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# One trunk copy, split in x first and then in quarters. A buffer at each node
# drives the wire to one child node, so that no buffer drives more than one
# branch, and a branch longer than the segment limit gets repeaters. The
# taps are balanced once the tree below them stands.
proc trunk_branch {name sinks box level input} {
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$level == $::trunk_levels} {
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $input
        }
        lappend ::trunk_taps [$input getName]
        return
    }
    if {$level == 0} {
        set children [list [list $x0 $y0 $x $y1] [list $x $y0 $x1 $y1]]
        set length   [expr {($x1 - $x0) / 4.0}]
    } else {
        set children [list [list $x0 $y0 $x $y] [list $x $y0 $x1 $y] \
                           [list $x0 $y $x $y1] [list $x $y $x1 $y1]]
        set length   [expr {($x1 - $x0 + $y1 - $y0) / 4.0}]
    }
    lassign [free_point $x $y] node_x node_y
    set side 0
    foreach child $children {
        lassign $child cx0 cy0 cx1 cy1
        set inside {}
        foreach iterm $sinks {
            lassign [iterm_location $iterm] sx sy
            if {$sx >= $cx0 && $sx < $cx1 && $sy >= $cy0 && $sy < $cy1} {
                lappend inside $iterm
            }
        }
        if {[llength $inside]} {
            lassign [free_point [expr {($cx0 + $cx1) / 2.0}] [expr {($cy0 + $cy1) / 2.0}]] child_x child_y
            set distance  [expr {abs($child_x - $node_x) + abs($child_y - $node_y)}]
            set repeaters [expr {max(int(ceil($distance / $::trunk_max_segment)) - 1, 0)}]
            set net [clock_buffer ${name}$side $node_x $node_y $input]
            set net [clock_path ${name}$side $node_x $node_y $child_x $child_y $repeaters $net]
            trunk_branch ${name}$side $inside $child [expr {$level + 1}] $net
        }
        incr side
    }
}

# Builds the core clock's trunk from its port and returns the tap nets
proc build_clock_trunk {port} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set box   [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                    [expr {[$core xMax] / double($dbu) + 1}] [expr {[$core yMax] / double($dbu) + 1}]]
    set ::trunk_nets {}
    set ::trunk_taps {}

    set root_net [[$block findBTerm $port] getNet]
    set gates {}
    set free_sinks {}
    foreach iterm [$root_net getITerms] {
        if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
            lappend gates [$iterm getInst]
        } else {
            lappend free_sinks $iterm
        }
    }

    # Spine from the port to the centre
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    lassign [free_point [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}] \
                        [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]] centre_x centre_y
    set spine_length [expr {abs($centre_x - $port_x) + abs($centre_y - $port_y)}]
    set spine_net [odb::dbNet_create $block clock_trunk_port_net]
    $spine_net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
        $iterm disconnect
    }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] clock_trunk_root]
    lassign [free_point $port_x $port_y] x y
    place_clock_cell $root $x $y
    [$root findITerm A] connect $root_net
    [$root findITerm X] connect $spine_net
    [$root findITerm VPWR] connect [$block findNet $::power_net]
    [$root findITerm VGND] connect [$block findNet $::ground_net]
    lappend ::trunk_nets $spine_net
    set repeaters [expr {int(ceil($spine_length / $::spine_max_segment)) - 1}]
    set centre_net [clock_path clock_trunk_spine $x $y $centre_x $centre_y $repeaters $spine_net]

    # Free registers behind a buffer, gated ones behind their gate, all at the
    # centre. The spine ends in a buffer there, which keeps the gates' clock
    # pins under the slew limit.
    set centre_net [clock_buffer clock_trunk_centre $centre_x $centre_y $centre_net]
    set free_net [clock_buffer clock_trunk_free $centre_x $centre_y $centre_net]
    trunk_branch clock_trunk_free_ $free_sinks $box 0 $free_net
    set index 0
    foreach gate $gates {
        [$gate findITerm CLK] connect $centre_net
        place_clock_cell $gate $centre_x $centre_y
        set gated_net [[$gate findITerm GCLK] getNet]
        $gated_net setSigType CLOCK
        set sinks [$gated_net getITerms]
        set sinks [lsearch -all -inline -not -exact $sinks [$gate findITerm GCLK]]
        foreach iterm $sinks {
            $iterm disconnect
        }
        lappend ::trunk_nets $gated_net
        trunk_branch clock_trunk_gated_${index}_ $sinks $box 0 $gated_net
        incr index
    }
    return $::trunk_taps
}

# Registers and macro clock pins below a clock net, through clock buffers
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $::clock_tree_buffers} {
                if {[[$inst findITerm X] getNet] ne "NULL"} {
                    lappend nets [[$inst findITerm X] getNet]
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Taps whose sinks are early by more than half a buffer get one more buffer
# beside their loads in each round, until they reach the latest tap of the
# first round. Arrivals are the slow corner's late ones.
set tap_balance_rounds 12
set tap_balance_step   0.18

proc balance_clock_taps {taps} {
    set block [ord::get_db_block]
    set count 0
    for {set round 0} {$round < $::tap_balance_rounds} {incr round} {
        estimate_parasitics -placement
        set means {}
        foreach tap $taps {
            set arrivals {}
            foreach iterm [clock_sinks [$block findNet $tap]] {
                lappend arrivals [get_property [iterm_pin $iterm] arrival_max_rise]
            }
            dict set means $tap [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
        }
        if {$round == 0} {
            set target [tcl::mathfunc::max {*}[dict values $means]]
        }
        set inserted 0
        dict for {tap mean} $means {
            if {$target - $mean <= $::tap_balance_step} {
                continue
            }
            set net    [$block findNet $tap]
            set pins   {}
            set loads  {}
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } else {
                    lappend loads $iterm
                    lappend pins [iterm_pin $iterm]
                }
            }
            set x 0.0
            set y 0.0
            foreach iterm $loads {
                lassign [iterm_location $iterm] load_x load_y
                set x [expr {$x + $load_x / [llength $loads]}]
                set y [expr {$y + $load_y / [llength $loads]}]
            }
            incr count
            insert_buffer -buffer_cell $::trunk_buffer -net $tap -load_pins $pins -location [list $x $y] \
                -buffer_name clock_tap_balance_$count -net_name clock_tap_balance_net_$count
            set new_tap [[[lindex $loads 0] getNet] getName]
            [$block findNet $new_tap] setSigType CLOCK
            set taps [lreplace $taps [lsearch -exact $taps $tap] [lsearch -exact $taps $tap] $new_tap]
            incr inserted
        }
        utl::report "Tap balance round $round: $inserted buffers, target [format %.3f $target]"
        if {!$inserted} {
            break
        }
    }
    return $count
}

# Where the tree builder puts its root buffer beside the tap's driver, the
# driver only adds a stage. It is removed and the root buffer takes its input.
proc merge_tap_drivers {taps} {
    set block  [ord::get_db_block]
    set merged {}
    foreach tap $taps {
        set net    [$block findNet $tap]
        set driver ""
        set loads  {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        set root [[lindex $loads 0] getInst]
        lassign [iterm_location [$driver findITerm X]] driver_x driver_y
        lassign [iterm_location [lindex $loads 0]] root_x root_y
        if {[llength $loads] != 1 || [[$root getMaster] getName] ni $::clock_tree_buffers ||
            abs($driver_x - $root_x) + abs($driver_y - $root_y) > 30} {
            lappend merged $tap
            continue
        }
        set input [[$driver findITerm A] getNet]
        [$root findITerm A] disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        [$root findITerm A] connect $input
        lappend merged [[[$root findITerm X] getNet] getName]
    }
    return $merged
}

# A leaf net whose slowest clock pin is over the limit at the slow corner is
# split in two halves along its longer side. The far half gets a copy of the
# driver beside it, on the driver's input, so that no stage is added.
set leaf_slew_limit  0.22
set leaf_split_rounds 3

# Names stay unique over every call, since the split runs again after the SRAM hookup
set clock_split_serial 0

proc split_clock_leaves {} {
    set block [ord::get_db_block]
    set count 0
    for {set round 0} {$round < $::leaf_split_rounds} {incr round} {
        estimate_parasitics -placement
        set inserted 0
        foreach leaf [clock_leaves] {
            lassign $leaf net driver loads registers
            set driver_inst [$driver getInst]
            if {[[$driver_inst getMaster] getName] ni $::clock_tree_buffers} {
                continue
            }
            set worst 0.0
            foreach iterm $loads {
                set worst [expr {max($worst, [get_property [iterm_pin $iterm] slew_max])}]
            }
            if {$worst <= $::leaf_slew_limit || [llength $loads] < 2} {
                continue
            }
            set xs {}
            set ys {}
            foreach iterm $loads {
                lassign [iterm_location $iterm] x y
                lappend xs $x
                lappend ys $y
            }
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set order [lsort -real -indices [expr {$axis ? $ys : $xs}]]
            set half  [expr {[llength $order] / 2}]
            set near  [lrange $order 0 [expr {$half - 1}]]
            set far   [lrange $order $half end]
            lassign [iterm_location $driver] driver_x driver_y
            if {($axis ? $driver_y : $driver_x) > [lindex [expr {$axis ? $ys : $xs}] [lindex $order $half]]} {
                lassign [list $far $near] near far
            }
            set x 0.0
            set y 0.0
            foreach index $far {
                set x [expr {$x + [lindex $xs $index]}]
                set y [expr {$y + [lindex $ys $index]}]
            }
            incr count
            incr ::clock_split_serial
            set input [[$driver_inst findITerm A] getNet]
            set copy  [odb::dbInst_create $block [$driver_inst getMaster] clock_split_$::clock_split_serial]
            set split [odb::dbNet_create $block clock_split_net_$::clock_split_serial]
            $split setSigType CLOCK
            lassign [free_point [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]] x y
            place_clock_cell $copy $x $y
            [$copy findITerm A] connect $input
            [$copy findITerm X] connect $split
            [$copy findITerm VPWR] connect [$block findNet $::power_net]
            [$copy findITerm VGND] connect [$block findNet $::ground_net]
            foreach index $far {
                set iterm [lindex $loads $index]
                $iterm disconnect
                $iterm connect $split
            }
            incr inserted
        }
        utl::report "Leaf split round $round: $inserted nets split"
        if {!$inserted} {
            break
        }
    }
    return $count
}

# An SRAM clock pin gets a buffer of its own halfway to a free leaf net's
# buffer, driven from that buffer's input, so that it sits at that leaf's level
proc sram_clock_buffer {name iterm leaf_net} {
    set block  [ord::get_db_block]
    set driver ""
    foreach load [$leaf_net getITerms] {
        if {[$load isOutputSignal]} {
            set driver [$load getInst]
        }
    }
    set input [[$driver findITerm A] getNet]
    $iterm disconnect
    lassign [iterm_location [$driver findITerm X]] driver_x driver_y
    lassign [iterm_location $iterm] pin_x pin_y
    set net [clock_buffer $name [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}] $input]
    $iterm connect $net
    return $net
}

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

# Nets that a clock port reaches through clock buffers alone, without a gate
proc free_clock_nets {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [[$inst getMaster] getName] in $::clock_tree_buffers &&
                [[$inst findITerm X] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

# The free register leaf net whose buffer lies nearest to a pin. An SRAM
# clock pin stays on the free clock, since its port serves more than one unit.
proc nearest_clock_net {iterm free_nets} {
    lassign [$iterm getAvgXY] found x y
    set best "NULL"
    set best_distance ""
    foreach net [[ord::get_db_block] getNets] {
        if {![dict exists $free_nets [$net getName]]} {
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
    set block   [ord::get_db_block]
    set count   0
    set targets {}
    for {set round 0} {$round < $::leaf_balance_rounds} {incr round} {
        estimate_parasitics -placement
        set leaves {}
        foreach leaf [clock_leaves] {
            lassign $leaf net driver loads registers
            set arrivals {}
            foreach iterm $registers {
                lappend arrivals [get_property [iterm_pin $iterm] arrival_max_rise]
            }
            set mean  [lindex [spread $arrivals] 2]
            set clock [get_property [lindex [get_property [iterm_pin [lindex $registers 0]] clocks] 0] name]
            lappend leaves [list $leaf $mean $clock]
            if {$round == 0 && (![dict exists $targets $clock] || [dict get $targets $clock] < $mean)} {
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
