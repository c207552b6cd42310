# ==============================================================================
# floorplan.tcl : Malawi-BF outline, SRAM rows and pins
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

# Row stack from north to south, heights in um. Macro rows take the height of
# their SRAMs. The channel is taller than the first plan (60 um), because the
# port-0 buses of six SRAMs meet there and its horizontal tracks overflowed
# first in global routing. The band and the north strip give up the height,
# and the band still holds the beam port at one track.
set north_strip        34.0
set beam_band          92.0
set channel            87.0
set south_strip        20.0

set row_n_macros       {u_weight_sum u_weight_az u_weight_el u_weight_mmse}
set row_m_macros       {u_cov_re u_cov_im u_chol_re}
set row_s_macros       {u_steer_0 u_steer_1 u_chol_im}
set row_orientation    {n MX m R0 s MX}

# Gaps between neighbours, west to east. The wide gap of row N carries the
# weight write bus from the channel to the north strip.
set row_n_gaps         {60.0 40.0 40.0}
set row_m_gaps         {60.0 60.0}
set row_ms_west        40.0

set core_margin        10.0
set macro_halo         5.0
set aspect_limits      {1.5 1.6}

# SRAM top edges go 0.8 um above a multiple of 6.9 um, an offset that routed
# on this kit, where offsets of 2.5 um and 3.6 um overflowed in global routing.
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

foreach wrapper [concat $row_n_macros $row_m_macros $row_s_macros] {
    set sram($wrapper) [find_macro $wrapper]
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

# Heights from the stack, south to north
set height_n  [[$sram(u_weight_sum) getMaster] getHeight]
set height_m  [[$sram(u_cov_re) getMaster] getHeight]
set height_s  [[$sram(u_steer_0) getMaster] getHeight]

set top_s     [top_edge [expr {$core_y0 + [um $south_strip] + $height_s}]]
set top_m     [top_edge [expr {$top_s + [um $channel] + $height_m}]]
set top_n     [top_edge [expr {$top_m + [um $beam_band] + $height_n}]]
set y_s       [expr {$top_s - $height_s}]
set y_m       [expr {$top_m - $height_m}]
set y_n       [expr {$top_n - $height_n}]
set core_y1   [snap [expr {$top_n + [um $north_strip]}] $row_height $core_y0]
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
    utl::report [format "%-14s %-3s %9.3f %9.3f %9.3f %9.3f" $wrapper $orientation \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Row N is flush with the east edge, so the west zone takes the remainder
set x $core_x1
foreach wrapper [lreverse $row_n_macros] gap [concat [lreverse $row_n_gaps] 0] {
    set x [expr {$x - [[$sram($wrapper) getMaster] getWidth]}]
    place_sram $wrapper $x $y_n [dict get $row_orientation n]
    set x [snap [expr {$x - [um $gap]}] $site_width $core_x0 down]
}
set west_zone_x1 [[$sram(u_weight_sum) getBBox] xMin]

# Rows M and S start 40 um in from the west edge, u_chol_im under u_chol_re
# A shorter SRAM in row M or S keeps its port-0 edge on the channel
set x [snap [expr {$core_x0 + [um $row_ms_west]}] $site_width $core_x0]
foreach wrapper $row_m_macros gap [concat $row_m_gaps 0] {
    set height [[$sram($wrapper) getMaster] getHeight]
    set y [expr {[top_edge [expr {$y_m + $height}] up] - $height}]
    place_sram $wrapper $x $y [dict get $row_orientation m]
    set x [snap [expr {$x + [[$sram($wrapper) getMaster] getWidth] + [um $gap]}] $site_width $core_x0]
}
set x [snap [expr {$core_x0 + [um $row_ms_west]}] $site_width $core_x0]
foreach wrapper [lrange $row_s_macros 0 end-1] gap $row_m_gaps {
    place_sram $wrapper $x [expr {$top_s - [[$sram($wrapper) getMaster] getHeight]}] \
        [dict get $row_orientation s]
    set x [snap [expr {$x + [[$sram($wrapper) getMaster] getWidth] + [um $gap]}] $site_width $core_x0]
}
place_sram u_chol_im [[$sram(u_chol_re) getBBox] xMin] \
    [expr {$top_s - [[$sram(u_chol_im) getMaster] getHeight]}] [dict get $row_orientation s]

set east_zone_x0 [[$sram(u_chol_re) getBBox] xMax]
if {$west_zone_x1 - $core_x0 < [um 60] || $core_x1 - $east_zone_x0 < [um 60]} {
    error "floorplan: the rows leave no room for the west or east zone"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Places ports in order along an edge, centred on a point, one pin every
# pitch tracks of the edge's pin layer
proc place_edge_pins {ports edge center tracks} {
    set tech [ord::get_db_tech]
    if {$edge in {west east}} {
        set layer [$tech findLayer $::pin_layer_horizontal]
    } else {
        set layer [$tech findLayer $::pin_layer_vertical]
    }
    set pitch  [expr {[$layer getPitch] * $tracks}]
    set offset [$layer getOffset]
    set width  [microns [$layer getWidth]]
    set depth  [expr {max(1.0, [$layer getArea] / $width)}]

    set position [expr {$center - ([llength $ports] - 1) * $pitch / 2}]
    set position [snap $position [$layer getPitch] $offset]
    foreach port $ports {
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
        set position [expr {$position + $pitch}]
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

# West element port and core clock beside the west zone and the band
set band_y0 [[$sram(u_cov_re) getBBox] yMax]
set band_y1 [[$sram(u_weight_sum) getBBox] yMin]
set west_ports [port_names {core_clk core_rst_n west_valid west_first west_config \
                            west_element* west_i* west_q*}]
place_edge_pins $west_ports west [expr {($band_y0 + $top_n) / 2}] 4

# Beam port on the east edge at one-track spacing, centred on the band
set beam_ports [port_names {east_beam_valid east_beam_sync_strobe east_beam_data*}]
if {[llength $beam_ports] * [[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitch] \
        > $band_y1 - $band_y0} {
    error "floorplan: [llength $beam_ports] beam pins do not fit the band edge"
}
place_edge_pins $beam_ports east [expr {($band_y0 + $band_y1) / 2}] 1

# Servo port beside the east zone
set servo_ports [port_names {servo_clk servo_rst_n east_servo_*}]
place_edge_pins $servo_ports east [expr {($y_s + $top_m) / 2}] 4

# Scan port on the south edge
set scan_ports [port_names {scan_enable scan_mode scan_in* scan_out*}]
place_edge_pins $scan_ports south [expr {($core_x0 + $core_x1) / 2}] 10

set unplaced {}
foreach term [$block getBTerms] {
    if {[llength [$term getBPins]] == 0} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a side: $unplaced"
}
