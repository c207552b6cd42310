# ==============================================================================
# rc_nets.tcl : Routed length and extracted capacitance per net
# ==============================================================================

# ------------------------------------------------------------------------------
# Routed length
# ------------------------------------------------------------------------------

# Total and per-layer length of each route in a report_wire_length file. Names
# are taken as written, since escaped bus names must stay escaped.
proc read_lengths {file} {
    set lengths {}
    set columns {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] eq "tool"} {
            set columns $line
            continue
        }
        if {![regexp {^(?:drt|grt): } $line]} {
            continue
        }
        set row {}
        foreach column $columns value [regexp -all -inline {\S+} $line] {
            dict set row $column $value
        }
        dict set lengths [dict get $row net] $row
    }
    close $channel
    return $lengths
}

# Signal and clock nets whose detailed route is longer than min_length
proc long_nets {routes min_length} {
    set block [ord::get_db_block]
    set nets {}
    dict for {name row} $routes {
        set net [$block findNet $name]
        set length [dict get $row total_wl]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $length <= $min_length} {
            continue
        }
        dict set nets $name $length
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Extracted capacitance
# ------------------------------------------------------------------------------

# The totals are taken from the SPEF's net headers. read_spef is avoided here
# because it drops the coupling nodes of a net that shares its name with an
# instance (STA-1652), which leaves such nets unannotated. Names are compared
# without backslashes, because the SPEF escapes dots and dollars that the
# database does not.
proc spef_totals {file} {
    set units  {FF 1e-15 PF 1e-12 NF 1e-9}
    set scale  1e-12
    set names  {}
    set totals {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        switch -glob -- $line {
            {\*C_UNIT *} {
                lassign $line keyword amount unit
                set scale [expr {$amount * [dict get $units [string toupper $unit]]}]
            }
            {\*D_NET *} {
                regexp {^\S+ (\S+) (\S+)} $line -> name total
                if {[dict exists $names $name]} {
                    set name [dict get $names $name]
                }
                dict set totals [string map {\\ ""} $name] [expr {$total * $scale}]
            }
            {\*[0-9]*} {
                if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
                    dict set names $index $name
                }
            }
        }
    }
    close $channel
    return $totals
}

# Extracted capacitance in F of each named net, 0 where the SPEF has none
proc extracted_capacitance {file nets} {
    set totals [spef_totals $file]
    set values {}
    dict for {name length} $nets {
        set key [string map {\\ ""} $name]
        dict set values $name [expr {[dict exists $totals $key] ? [dict get $totals $key] : 0.0}]
    }
    return $values
}
