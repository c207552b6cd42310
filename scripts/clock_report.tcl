# ==============================================================================
# clock_report.tcl : SRAM clock insertion and skew per corner and mode
# ==============================================================================

# One corner a session: CORNER is a role (slow, typical or fast) and MODE a
# mode. CLOCK_EDIT names an edit of the database for the script's own bad case.
#
# Clock-pin slew against the SDC's design-wide limit and the skew of the
# registers on port paths are judged by sign-off's electrical and clocks
# checks, so they are not repeated here.

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "malawi_bf"}]
source flow/$design/setup.tcl
source flow/$design/clock.tcl

set role       $::env(CORNER)
set mode       $::env(MODE)
set corner     $corner_names($role)
set final_dir  $build_dir/final
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/reports/clocks"}]
set database   $final_dir/$design_name.odb
set spef       $final_dir/${design_name}_$corner.spef

foreach file [list $database $spef $sdc_files($mode)] {
    if {![file exists $file]} {
        puts "FAIL  clock_report: $file is missing"
        exit 1
    }
}
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

set_thread_count $threads
define_corners $corner
foreach file $lib_files($role) {
    read_liberty $file
}
read_db $database
if {[info exists ::env(CLOCK_EDIT)]} {
    source $::env(CLOCK_EDIT)
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc_files($mode)

# ------------------------------------------------------------------------------
# SRAM clock pins against their read registers
# ------------------------------------------------------------------------------

set failures {}
set rows {}
set sram_list [srams]
if {![llength $sram_list]} {
    lappend failures "no SRAM in $database"
}

foreach sram $sram_list {
    set name [$sram getName]
    foreach {clock_pin data_prefix} $sram_ports {
        set pin    [get_pins "$name/$clock_pin"]
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            lappend failures "no clock at $name/$clock_pin"
            continue
        }
        set clock_names [lsort [lmap clock $clocks {get_property $clock name}]]
        set insertion   [get_property $pin arrival_max_rise]

        set arrivals {}
        foreach register [read_registers $sram $data_prefix] {
            lappend arrivals [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]
        }
        if {[llength $arrivals]} {
            lassign [spread $arrivals] earliest latest mean
            lappend rows [format "%-26s %-5s %-10s %8.3f %5d %8.3f %8.3f %8.3f %+9.3f %+9.3f" \
                [string map {.u_macro ""} $name] $clock_pin [join $clock_names ,] $insertion [llength $arrivals] \
                $earliest $latest $mean [expr {$earliest - $insertion}] [expr {$latest - $insertion}]]
        } else {
            lappend rows [format "%-26s %-5s %-10s %8.3f %5d %8s %8s %8s %9s %9s" \
                [string map {.u_macro ""} $name] $clock_pin [join $clock_names ,] $insertion 0 . . . . .]
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set file [open $report_dir/sram_${mode}_$corner.rpt w]
set lines [list \
    "SRAM clock pins against their read registers, mode $mode, corner $corner (late arrivals, ns)" \
    [format "%-26s %-5s %-10s %8s %5s %8s %8s %8s %9s %9s" \
        sram pin clock pin_arr regs reg_min reg_max reg_mean skew_min skew_max]]
lappend lines {*}$rows
foreach failure $failures {
    lappend lines "FAIL  $failure"
}
foreach line $lines {
    puts $line
    puts $file $line
}
close $file

if {[llength $failures]} {
    puts "FAIL  clock_report: [llength $failures] SRAM clock pins not measured in mode $mode at $corner"
    exit 1
}
puts "clock_report: $mode $corner measured"
exit 0
