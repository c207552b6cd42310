# ==============================================================================
# floorplan.tcl : Malawi-BF outline, SRAM rows, fences and pins
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Rounds a database value up or down to a grid that starts at origin
proc snap {value grid {origin 0} {direction up}} {
    set steps [expr {double($value - $origin) / $grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {$origin + round($steps) * $grid}]
}

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

# Strip heights in um, north to south, from the setup's outline
lassign $strip_heights($outline) north_strip beam_band channel south_strip
utl::report "Outline $outline, strips $strip_heights($outline) um"

# SRAMs west to east with their orientations. Rows A and C turn port 0 north,
# row B turns port 1 north to the band and port 0 south to the channel.
set row_a {u_cov_re R180 u_cov_im MX u_chol_re R180}
set row_b {u_weight_sum R0 u_weight_az MY u_weight_el R0 u_weight_mmse MY}
set row_c {u_steer_0 R180 u_steer_1 MX u_chol_im R180}

# Openings between neighbours, west to east. The 40 um openings of rows A
# and C face the two port-0 address edges, the 15 um gaps two dead edges.
set row_a_west         160.0
set row_b_west         40.0
set row_c_west         0.0
set row_a_openings     {40.0 15.0}
set row_b_openings     {30.0 30.0 30.0}
set row_c_openings     {40.0 15.0}

set core_margin        10.0
set macro_halo         5.0
set aspect_limits      {1.5 1.6}
set min_east_zone      240.0

# SRAM top edges go 0.8 um above a multiple of 6.9 um, an offset that routes
# on this kit
set top_edge_grid      6.9
set top_edge_offset    0.8

# ------------------------------------------------------------------------------
# Macros by query
# ------------------------------------------------------------------------------

# The wrapper holds its SRAM as u_macro, so the flat name is u_weight_sum.u_macro
# or u_weight_sum/u_macro depending on how the netlist was written.
proc find_macro {wrapper} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[lsearch -exact $::macro_names [$master getName]] < 0} {
            continue
        }
        if {[regexp "^[string map {. \\.} $wrapper]\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one SRAM under $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

foreach {wrapper orientation} [concat $row_a $row_b $row_c] {
    set sram($wrapper) [find_macro $wrapper]
}

proc width_of {wrapper} {
    return [[$::sram($wrapper) getMaster] getWidth]
}

proc height_of {wrapper} {
    return [[$::sram($wrapper) getMaster] getHeight]
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

set site        [[[ord::get_db] findMaster $tap_cell] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set core_x0     [snap [um $core_margin] $site_width]
set core_y0     [snap [um $core_margin] $row_height]

# Top edge of the form k * 6.9 um + 0.8 um in die coordinates, the nearest or
# the next one up
proc top_edge {nominal {direction nearest}} {
    set grid   [um $::top_edge_grid]
    set offset [um $::top_edge_offset]
    set steps  [expr {double($nominal - $offset) / $grid}]
    set steps  [expr {$direction eq "up" ? ceil($steps - 1e-9) : round($steps)}]
    return [expr {$offset + round($steps) * $grid}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Row tops from the stack, south to north. Each row is as tall as its 2 kB
# SRAMs, and the 1 kB SRAMs of rows A and C stand on the row's south edge.
set height_a  [height_of u_cov_re]
set height_b  [height_of u_weight_sum]
set height_c  [height_of u_steer_0]

set top_c     [top_edge [expr {$core_y0 + [um $south_strip] + $height_c}]]
set top_b     [top_edge [expr {$top_c + [um $channel] + $height_b}]]
set top_a     [top_edge [expr {$top_b + [um $beam_band] + $height_a}]]
set y_a       [expr {$top_a - $height_a}]
set y_b       [expr {$top_b - $height_b}]
set y_c       [expr {$top_c - $height_c}]
set core_y1   [snap [expr {$top_a + [um $north_strip]}] $row_height $core_y0]
set core_height [microns [expr {$core_y1 - $core_y0}]]

# Cell area at the floorplan, scan flops in and no taps yet
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Width for the target utilization, held within the aspect limits
set width_target [expr {($cell_area / $core_utilization + $macro_area) / $core_height}]
lassign $aspect_limits aspect_min aspect_max
set core_width [expr {min(max($width_target, $aspect_min * $core_height), $aspect_max * $core_height)}]
set core_x1    [snap [expr {$core_x0 + [um $core_width]}] $site_width $core_x0]
set core_width [microns [expr {$core_x1 - $core_x0}]]
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]

utl::report [format "Cell area %.0f um2, SRAM area %.0f um2" $cell_area $macro_area]
utl::report [format "Width at %.0f%% utilization %.2f um, aspect %.3f" \
    [expr {100 * $core_utilization}] $width_target [expr {$width_target / $core_height}]]
utl::report [format "Core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] [expr {100 * $utilization}]]

set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]

initialize_floorplan -site [$site getName] \
    -die_area  [list 0 0 [microns $die_x1] [microns $die_y1]] \
    -core_area [list [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]]
make_tracks

# ------------------------------------------------------------------------------
# SRAM rows
# ------------------------------------------------------------------------------

proc place_sram {wrapper x y orientation} {
    set inst $::sram($wrapper)
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM

    set halo [um $::macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    utl::report [format "%-14s %-4s %9.3f %9.3f %9.3f %9.3f" $wrapper $orientation \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# A shorter SRAM stands on the row's south edge, raised to the next top-edge
# grid point, so the strip over its port-0 data pins is taller
proc place_row {macros west openings row_y row_top} {
    set x [snap [expr {$::core_x0 + [um $west]}] $::site_width $::core_x0]
    foreach {wrapper orientation} $macros gap [concat $openings 0] {
        set height [height_of $wrapper]
        set y [expr {$row_y + $height == $row_top ? $row_y :
                     [top_edge [expr {$row_y + $height}] up] - $height}]
        place_sram $wrapper $x $y $orientation
        set x [snap [expr {$x + [width_of $wrapper] + [um $gap]}] $::site_width $::core_x0]
    }
}

place_row $row_a $row_a_west $row_a_openings $y_a $top_a
place_row $row_b $row_b_west $row_b_openings $y_b $top_b
place_row $row_c $row_c_west $row_c_openings $y_c $top_c

# The 15 um tie gaps would leave rows of 5 um, too short for a tap, so rows
# under the tap spacing are dropped here, before the taps go in
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

proc box_of {wrapper} {
    set box [$::sram($wrapper) getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------------------------
# Openings without rows
# ------------------------------------------------------------------------------

# The openings between the SRAMs of a row, row B's west opening and the south
# strip carry only crossing nets. They get no rows, so that no cell moves
# across an SRAM row into one, and no blockage, which the global placer
# would count against every fence's free area.
proc remove_rows_in {box} {
    lassign $box x0 y0 x1 y1
    foreach row [$::block getRows] {
        set bbox [$row getBBox]
        if {[$bbox yMax] <= $y0 || [$bbox yMin] >= $y1 || [$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} {
            continue
        }
        set site   [$row getSite]
        set orient [$row getOrient]
        set name   [$row getName]
        set y      [$bbox yMin]
        set parts  [list [list [$bbox xMin] [expr {min($x0, [$bbox xMax])}]] \
                         [list [expr {max($x1, [$bbox xMin])}] [$bbox xMax]]]
        odb::dbRow_destroy $row
        set index 0
        foreach part $parts {
            lassign $part start end
            set start [snap $start $::site_width $::core_x0 up]
            set sites [expr {($end - $start) / $::site_width}]
            if {$sites * $::site_width >= [um 14]} {
                odb::dbRow_create $::block ${name}_$index $site $start $y $orient HORIZONTAL \
                    $sites $::site_width
            }
            incr index
        }
    }
}

proc row_openings {macros} {
    set boxes {}
    set previous ""
    foreach {wrapper orientation} $macros {
        if {$previous ne ""} {
            lassign [box_of $previous] -> west_y0 west_x1 west_y1
            lassign [box_of $wrapper] east_x0 east_y0 -> east_y1
            lappend boxes [list $west_x1 [expr {min($west_y0, $east_y0)}] \
                               $east_x0 [expr {max($west_y1, $east_y1)}]]
        }
        set previous $wrapper
    }
    return $boxes
}

set crossing_openings [concat [row_openings $row_a] [row_openings $row_b] [row_openings $row_c]]
lappend crossing_openings [list $core_x0 $y_b [lindex [box_of u_weight_sum] 0] $top_b]
set row_c_south $y_c
foreach {wrapper orientation} $row_c {
    set row_c_south [expr {min($row_c_south, [lindex [box_of $wrapper] 1])}]
}
lappend crossing_openings [list $core_x0 $core_y0 [lindex [box_of u_chol_im] 2] $row_c_south]
foreach box $crossing_openings {
    remove_rows_in $box
}
utl::report "[llength $crossing_openings] crossing openings hold no rows"

set row_a_end [lindex [box_of u_chol_re] 2]
set row_b_end [lindex [box_of u_weight_mmse] 2]
set row_c_end [lindex [box_of u_chol_im] 2]
set east_zone [microns [expr {$core_x1 - max($row_a_end, $row_b_end)}]]
utl::report [format "Rows end at %.2f, %.2f and %.2f um, east zone %.2f um wide" \
    [microns [expr {$row_a_end - $core_x0}]] [microns [expr {$row_b_end - $core_x0}]] \
    [microns [expr {$row_c_end - $core_x0}]] $east_zone]
if {$east_zone < $min_east_zone} {
    error "floorplan: the east zone is $east_zone um wide, under $min_east_zone um"
}

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# Region edges in database units
set band_y0     $top_b
set band_y1     $y_a
set channel_y0  $top_c
set channel_y1  $y_b
set north_y0    $top_a
set east_x0     [expr {max($row_a_end, $row_b_end)}]
set south_x0    $row_c_end
set opening_x1  [lindex [box_of u_cov_re] 0]

# Cells by name prefix, the longest match deciding. The snapshot and both
# capture registers join the input unit, so the one-cycle 320-bit copy stays
# inside the west opening.
set prefixes [dict create \
    input       {u_input u_covariance.capture_snapshot u_covariance.symbol_snapshot} \
    covariance  {u_covariance} \
    beamformer  {u_beamformer} \
    weight_ctrl {u_weight_ctrl} \
    solver      {u_solver} \
    monopulse   {u_monopulse u_servo_if}]

set fence_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name  [$inst getName]
    set best  0
    dict for {fence list} $prefixes {
        foreach prefix $list {
            set length [string length $prefix]
            if {$length > $best && [string equal -length $length $prefix $name] &&
                [string index $name $length] in {. / [ \\}} {
                dict set fence_of $inst $fence
                set best $length
            }
        }
    }
}

# Element muxes of the capture registers carry no register name. A covariance
# cell joins the input unit when at least half of its inputs come from it,
# for as many passes as the mux tree has levels.
proc driver_fence {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[dict exists $::fence_of $inst]} {
                return [dict get $::fence_of $inst]
            }
        }
    }
    return ""
}

set mux_levels 5
set joined 0
for {set pass 0} {$pass < $mux_levels} {incr pass} {
    set added {}
    dict for {inst fence} $fence_of {
        if {$fence ne "covariance" || [[$inst getMaster] isSequential]} {
            continue
        }
        set inputs 0
        set linked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            incr inputs
            if {[driver_fence $net] eq "input"} {
                incr linked
            }
        }
        if {$inputs > 0 && 2 * $linked >= $inputs} {
            lappend added $inst
        }
    }
    foreach inst $added {
        dict set fence_of $inst input
    }
    incr joined [llength $added]
}

# The rest of the operand path, up to the engine's operand registers, joins
# too, so that only the registered operands and the selects cross the edge
# between the input and covariance fences
set front {}
dict for {inst fence} $fence_of {
    if {$fence eq "input" && [[$inst getMaster] isSequential] &&
        [string match "u_covariance.*" [$inst getName]]} {
        lappend front $inst
    }
}
while {[llength $front]} {
    set next {}
    foreach inst $front {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {![$load isInputSignal] || ![dict exists $fence_of $cell] ||
                    [dict get $fence_of $cell] ne "covariance" || [[$cell getMaster] isSequential]} {
                    continue
                }
                dict set fence_of $cell input
                lappend next $cell
                incr joined
            }
        }
    }
    set front $next
}
utl::report "Capture muxes: $joined covariance cells join the input unit"

# Operand issue of the monopulse unit
# The monopulse unit reads the beam word in place at the output stage through
# its issue muxes. The operand registers and the cells that feed only them
# join the beamformer, so that 24 registered operand bits and the selects
# cross the east zone to the monopulse unit instead of the 96 beam bits, which
# crowded the solver's wiring beside u_weight_mmse.
set issue_members [dict create]
foreach inst [$block getInsts] {
    if {![string match u_monopulse.* [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL" &&
        [regexp {^u_monopulse\.issue_(multiplicand|byte)\\?\[} [[$data getNet] getName]]} {
        dict set issue_members $inst 1
    }
}
set issue_registers [dict size $issue_members]
set grown 1
while {$grown} {
    set grown 0
    foreach inst [dict keys $issue_members] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach source [$net getITerms] {
                set cell [$source getInst]
                if {![$source isOutputSignal] || [dict exists $issue_members $cell] ||
                    [[$cell getMaster] isSequential] || ![dict exists $fence_of $cell] ||
                    [dict get $fence_of $cell] ne "monopulse"} {
                    continue
                }
                set dedicated 1
                foreach output [$cell getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                        continue
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $issue_members [$load getInst]]} {
                            set dedicated 0
                        }
                    }
                }
                if {$dedicated} {
                    dict set issue_members $cell 1
                    set grown 1
                }
            }
        }
    }
}
if {$issue_registers == 0} {
    error "floorplan: no operand registers of the monopulse unit"
}
foreach inst [dict keys $issue_members] {
    dict set fence_of $inst beamformer
}
utl::report "Operand issue: $issue_registers registers and [expr {[dict size $issue_members] - $issue_registers}] cells of the monopulse unit join the beamformer"

set fence_area [dict create]
dict for {inst fence} $fence_of {
    set master [$inst getMaster]
    dict set fence_area $fence [expr {([dict exists $fence_area $fence] ? [dict get $fence_area $fence] : 0.0) +
        [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The east zone is split between the solver (north) and the monopulse unit
# with the servo interface (south), at the height that loads both alike. The
# monopulse part also takes the corner east of row C.
set solver_area    [dict get $fence_area solver]
set monopulse_area [dict get $fence_area monopulse]
set zone_area  [expr {[microns [expr {$core_x1 - $east_x0}]] * $core_height +
                      [microns [expr {$east_x0 - $south_x0}]] * [microns [expr {$channel_y0 - $core_y0}]]}]
set south_area [expr {$zone_area * $monopulse_area / ($solver_area + $monopulse_area)}]
set split_y    [snap [expr {$core_y0 + [um [expr {$south_area / [microns [expr {$core_x1 - $south_x0}]]}]]}] \
                    $row_height $core_y0]
if {$split_y > $channel_y0} {
    error "floorplan: the monopulse fence reaches the channel"
}

# One box per fence, x0 y0 x1 y1, because the global placer spreads a fence's
# cells over the bounding box of its region. No fence reaches into an opening
# of a row, so the openings keep their tracks for the nets that cross. They
# carry no placement blockage, because the global placer counts the whole of
# every blockage against each fence's free area (GPL-0301).
set fences [dict create \
    input       [list $core_x0    $band_y0    $opening_x1 $core_y1] \
    covariance  [list $opening_x1 $north_y0   $east_x0    $core_y1] \
    beamformer  [list $opening_x1 $band_y0    $east_x0    $band_y1] \
    weight_ctrl [list $core_x0    $channel_y0 $east_x0    $channel_y1] \
    solver      [list $east_x0    $split_y    $core_x1    $core_y1] \
    monopulse   [list $south_x0   $core_y0    $core_x1    $split_y]]

# Distance from a point to a box, zero inside
proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    return [expr {hypot($dx, $dy)}]
}

proc nearest_fence {x y} {
    set best ""
    dict for {name box} $::fences {
        set distance [box_distance $x $y $box]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

# The SRAM pin that a cell connects to directly, as a point 10 um out from
# the SRAM edge that holds it, or an empty list. Clock and reset nets reach
# every SRAM and are passed over.
proc sram_pin_point {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
            continue
        }
        foreach other [$net getITerms] {
            set macro [$other getInst]
            if {![[$macro getMaster] isBlock]} {
                continue
            }
            set pin  [$other getBBox]
            set box  [$macro getBBox]
            set x    [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y    [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set away [um 10]
            set edges [list \
                [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $away}] $y] \
                [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $away}] $y] \
                [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $away}]] \
                [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $away}]]]
            return [lindex [lsort -real -index 0 -stride 2 $edges] 1]
        }
    }
    return {}
}

# Cells outside every unit (SRAM wrappers, resets, top-level muxes) join the
# fence beside the SRAM pin they serve, or else the fence of most of their
# neighbours. Left in no fence, the global placer would put them only where
# no fence lies, far from their SRAM pins.
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![dict exists $fence_of $inst]} {
        lappend others $inst
    }
}
set unplaced {}
foreach inst $others {
    set point [sram_pin_point $inst]
    if {[llength $point]} {
        dict set fence_of $inst [nearest_fence {*}$point]
    } else {
        lappend unplaced $inst
    }
}

# A wrapper's read bus gates and select flop stay with its port-0 read
# registers, since the bus runs along the port-0 side
set others {}
foreach inst $unplaced {
    set name [$inst getName]
    if {[regexp {^([^./]+)[./]} $name -> wrapper]} {
        set register [$block findInst "$wrapper.p0_read_data\\\[0\\\]"]
        if {$register ne "NULL" && [dict exists $fence_of $register]} {
            dict set fence_of $inst [dict get $fence_of $register]
            continue
        }
    }
    lappend others $inst
}
# The rest join the fence of most of their loads, in passes, so that a chain
# such as a reset synchronizer follows its loads. Input nets over 64 pins,
# such as clocks, cast no vote, while driven nets count up to 2,000 pins.
set remaining $others
while {[llength $remaining]} {
    set joined_now   {}
    set joined_later {}
    set waiting      {}
    foreach inst $remaining {
        set load_votes  [dict create]
        set other_votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set limit [expr {[$iterm isOutputSignal] ? 2000 : 64}]
            if {[$net getITermCount] > $limit} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![dict exists $fence_of $neighbour]} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    dict incr load_votes [dict get $fence_of $neighbour]
                } else {
                    dict incr other_votes [dict get $fence_of $neighbour]
                }
            }
        }
        if {[dict size $load_votes]} {
            lappend joined_now $inst [lindex [lsort -integer -decreasing -stride 2 -index 1 $load_votes] 0]
        } else {
            lappend waiting $inst
            if {[dict size $other_votes]} {
                lappend joined_later $inst [lindex [lsort -integer -decreasing -stride 2 -index 1 $other_votes] 0]
            }
        }
    }
    if {![llength $joined_now]} {
        set joined_now $joined_later
        set waiting {}
        foreach inst $remaining {
            if {![dict exists $joined_now $inst]} {
                lappend waiting $inst
            }
        }
    }
    if {![llength $joined_now]} {
        break
    }
    foreach {inst fence} $joined_now {
        dict set fence_of $inst $fence
    }
    set remaining $waiting
}
foreach inst $remaining {
    dict set fence_of $inst [nearest_fence [expr {($core_x0 + $core_x1) / 2}] [expr {($core_y0 + $core_y1) / 2}]]
}
utl::report "[llength $others] cells outside the units join a fence"
dict for {inst fence} $fence_of {
    if {[string match "u_core_reset.*" [$inst getName]]} {
        utl::report "[$inst getName] joins $fence"
    }
}

dict for {name box} $fences {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group($name) [odb::dbGroup_create $region $name]
}
set count [dict create]
dict for {inst fence} $fence_of {
    $group($fence) addInst $inst
    dict incr count $fence
}

dict for {name box} $fences {
    lassign $box x0 y0 x1 y1
    set area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
    utl::report [format "Fence %-12s %6d cells %9.0f um2 in %9.0f um2 of outline, %4.1f%%" $name \
        [dict get $count $name] [dict get $fence_area $name] $area \
        [expr {100 * [dict get $fence_area $name] / $area}]]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Places ports in order along an edge, centred on a point, spread evenly over
# span um and snapped to the tracks of the edge's pin layer
proc place_edge_pins {ports edge center span} {
    set tech [ord::get_db_tech]
    if {$edge in {west east}} {
        set layer [$tech findLayer $::pin_layer_horizontal]
    } else {
        set layer [$tech findLayer $::pin_layer_vertical]
    }
    set pitch  [$layer getPitch]
    set offset [$layer getOffset]
    set width  [microns [$layer getWidth]]
    set depth  [expr {max(1.0, [$layer getArea] / $width)}]

    set count  [llength $ports]
    set tracks [expr {max($count - 1, int([um $span] / $pitch))}]
    set first  [snap [expr {$center - $tracks * $pitch / 2}] $pitch $offset]
    set index  0
    foreach port $ports {
        set step     [expr {$count > 1 ? round(double($index) * $tracks / ($count - 1)) : 0}]
        set position [expr {$first + $step * $pitch}]
        switch $edge {
            west  {set location [list [expr {$depth / 2}] [microns $position]]}
            east  {set location [list [expr {[microns $::die_x1] - $depth / 2}] [microns $position]]}
            south {set location [list [microns $position] [expr {$depth / 2}]]}
        }
        if {$edge in {west east}} {
            set size [list $depth $width]
        } else {
            set size [list $width $depth]
        }
        place_pin -pin_name $port -layer [$layer getName] -location $location \
            -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# West element port and core clock beside the west opening and the band
set west_ports [port_names {core_clk core_rst_n west_valid west_first west_config \
                            west_element* west_i* west_q*}]
place_edge_pins $west_ports west $band_y1 [expr {2.72 * [llength $west_ports]}]

# Beam port on the east edge, centred on the band. The pins need 88.4 um at
# one met3 track, more than the band, and are spread over 95 um.
set beam_ports [port_names {east_beam_valid east_beam_sync_strobe east_beam_data*}]
place_edge_pins $beam_ports east [expr {($band_y0 + $band_y1) / 2}] 95.0

# Beam pin keep-out
# A partial blockage holds the cells at the beam pins to half of the sites,
# 10 um beyond the pins' span at each end, because fully packed rows there
# left route shorts. It raises the solver fence's load by about 2%.
set beam_keepout_depth   40.0
set beam_keepout_margin  10.0
set beam_keepout_density 50.0
set beam_keepout [odb::dbBlockage_create $block \
    [expr {$core_x1 - [um $beam_keepout_depth]}] \
    [expr {($band_y0 + $band_y1) / 2 - [um [expr {95.0 / 2 + $beam_keepout_margin}]]}] \
    $core_x1 \
    [expr {($band_y0 + $band_y1) / 2 + [um [expr {95.0 / 2 + $beam_keepout_margin}]]}]]
$beam_keepout setMaxDensity $beam_keepout_density
utl::report [format "Beam pin keep-out: %.0f um deep, %.0f%% density" $beam_keepout_depth $beam_keepout_density]

# Servo port beside the monopulse unit and servo interface in the east zone
set servo_ports [port_names {servo_clk servo_rst_n east_servo_*}]
place_edge_pins $servo_ports east [expr {($core_y0 + $channel_y0) / 2}] \
    [expr {2.72 * [llength $servo_ports]}]

# Scan port on the south edge of the east zone
# Row C and its tie strip hold no rows from the west edge to u_chol_im, so a
# port below them lies about 450 um from the nearest cell.
set scan_ports [port_names {scan_enable scan_mode scan_in* scan_out*}]
set scan_span  [expr {4.6 * [llength $scan_ports]}]
place_edge_pins $scan_ports south [expr {$south_x0 + [um [expr {$scan_span / 2 + 20.0}]]}] $scan_span

set unplaced {}
foreach term [$block getBTerms] {
    if {[llength [$term getBPins]] == 0} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a side: $unplaced"
}
