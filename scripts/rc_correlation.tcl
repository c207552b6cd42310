# ==============================================================================
# rc_correlation.tcl : Pre-route against extracted wire capacitance
# ==============================================================================

# The routed database still holds its global-route guides, which give the
# pre-route estimate. SPEF_DIR and REPORT_DIR serve the script's own bad case.

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "malawi_bf"}]
source flow/$design/setup.tcl
source flow/lib/common.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set routed_db   [setting ROUTED_DB  $build_dir/final/$design_name.odb]
set spef_dir    [setting SPEF_DIR   $build_dir/final]
set report_dir  [setting REPORT_DIR $build_dir/reports/correlation]

# ------------------------------------------------------------------------------
# Target
# ------------------------------------------------------------------------------

set min_length      100.0
set tolerance       0.10
set required_share  0.90

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Each flow corner against the SPEF that views.tcl extracts with its rules
set corners {ss slow ff fast}
set inputs  [list $routed_db]
foreach {corner role} $corners {
    set spef($corner) $spef_dir/${design_name}_$corner_names($role).spef
    lappend inputs $spef($corner)
}
foreach file $inputs {
    if {![file exists $file]} {
        puts "FAIL  rc_correlation: $file is missing"
        exit 1
    }
}

file mkdir $report_dir
load_design $routed_db
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Routed length
# ------------------------------------------------------------------------------

set length_file $report_dir/wire_length.csv
report_wire_length -net * -detailed_route -file $length_file

set long_nets {}
set channel [open $length_file r]
# Names are taken as written, since escaped bus names must stay escaped
while {[gets $channel line] >= 0} {
    if {![regexp {^drt: (\S+) (\S+) } $line -> name length]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $length <= $min_length} {
        continue
    }
    dict set long_nets $name $length
}
close $channel

if {![dict size $long_nets]} {
    puts "FAIL  rc_correlation: no routed net is longer than $min_length um"
    exit 1
}

# ------------------------------------------------------------------------------
# Global-route estimate
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

foreach {corner role} $corners {
    set scene [sta::find_scene $corner]
    dict for {name length} $long_nets {
        dict set estimate $corner $name [[sta::find_net $name] wire_capacitance $scene max]
    }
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

foreach {corner role} $corners {
    set totals [spef_totals $spef($corner)]
    dict for {name length} $long_nets {
        set key [string map {\\ ""} $name]
        dict set extracted $corner $name [expr {[dict exists $totals $key] ? [dict get $totals $key] : 0.0}]
    }
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

proc median {values} {
    set sorted [lsort -real $values]
    set count  [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

set report [open $report_dir/rc.rpt w]
proc show {line} {
    puts $line
    puts $::report $line
}

show "Global-route estimate against extracted wire capacitance, $routed_db"
show [format "Signal nets longer than %.0f um: %d" $min_length [dict size $long_nets]]

set failed 0
set summary {}
foreach {corner role} $corners {
    set errors {}
    set rows {}
    set within 0
    set bare {}
    dict for {name length} $long_nets {
        set before [dict get $estimate $corner $name]
        set after  [dict get $extracted $corner $name]
        if {$after <= 0} {
            lappend bare $name
            continue
        }
        set error [expr {($before - $after) / $after}]
        if {abs($error) <= $tolerance} {
            incr within
        }
        lappend errors $error
        lappend rows [list $name $length $before $after $error [expr {abs($error)}]]
    }

    # A net without extracted capacitance counts as a miss
    set count  [dict size $long_nets]
    set share  [expr {double($within) / $count}]
    set middle [expr {[llength $errors] ? [median $errors] : 0.0}]
    set status [expr {$share >= $required_share ? "pass" : "FAIL"}]
    if {$status ne "pass"} {
        set failed 1
    }

    show ""
    show [format "Corner %s (%s), %s" $corner $corner_names($role) [file tail $spef($corner)]]
    show [format "  within %.0f%%    %d of %d nets, %.1f%% (target %.0f%%)  %s" \
        [expr {100 * $tolerance}] $within $count [expr {100 * $share}] [expr {100 * $required_share}] $status]
    show [format "  median error  %+.1f%%" [expr {100 * $middle}]]
    if {[llength $bare]} {
        show "  without extracted capacitance: [llength $bare] nets, first [lindex $bare 0]"
    }
    show "  worst nets"
    show [format "    %-48s %9s %10s %10s %8s" net length_um estimate_ff extract_ff error]
    foreach row [lrange [lsort -real -decreasing -index 5 $rows] 0 9] {
        lassign $row name length before after error
        show [format "    %-48s %9.1f %10.2f %10.2f %+7.1f%%" $name $length \
            [expr {$before * 1e15}] [expr {$after * 1e15}] [expr {100 * $error}]]
    }

    lappend summary $corner $count $within $share $middle $status
}
close $report

# ------------------------------------------------------------------------------
# Run record
# ------------------------------------------------------------------------------

# One line per run, so that the figure can be followed from run to run
set record_file $report_dir/rc_record.txt
set new_record  [expr {![file exists $record_file]}]
set record [open $record_file a]
if {$new_record} {
    puts $record "# Generated by scripts/rc_correlation.tcl, one line per run"
    puts $record [format "%-19s %-10s %-7s %6s %6s %7s %8s %s" \
        date commit corner nets within share median status]
}
if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit none
}
set date [clock format [clock seconds] -format "%Y-%m-%dT%H:%M:%S"]
foreach {corner count within share middle status} $summary {
    puts $record [format "%-19s %-10s %-7s %6d %6d %6.1f%% %+7.1f%% %s" \
        $date $commit $corner $count $within [expr {100 * $share}] [expr {100 * $middle}] $status]
}
close $record

if {$failed} {
    puts "FAIL  rc_correlation: fewer than [expr {round(100 * $required_share)}]% of the nets within [expr {round(100 * $tolerance)}]%"
    exit 1
}
puts "rc_correlation: pass"
exit 0
