# ==============================================================================
# stage_margins.tcl : Stage setup margins against the sign-off WNS
# ==============================================================================

# With STAGE set, one stage's database is timed at ss in mode func and its WNS
# written to REPORT_DIR/STAGE.wns. Without it, the stage figures are compared
# with sign-off's. MARGINS names the margins of the script's own bad case.

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "malawi_bf"}]
source flow/$design/setup.tcl
source flow/lib/common.tcl
if {[info exists ::env(MARGINS)]} {
    source $::env(MARGINS)
}

set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/reports/margins"}]
file mkdir $report_dir

set signoff_report build/signoff/$design_name/report.json
set final_db       $build_dir/final/$design_name.odb
set signoff_figure setup_slack_${flow_mode}_$corner_names(slow)_ns

# Database, clock and parasitics of each stage
set stages [dict create \
    place         [list place.odb               ideal       placement] \
    cts           [list cts.odb                 propagated  placement] \
    global_route  [list grt.odb                 propagated  global_routing] \
    detail_route  [list route.odb               propagated  global_routing] \
    signoff       [list final/$design_name.odb  propagated  extracted]]

proc write_figure {stage source parasitics wns} {
    set file [open $::report_dir/$stage.wns w]
    puts $file [list $stage $source $parasitics $wns]
    close $file
    puts [format "stage_margins: %s WNS %.3f ns (%s, %s)" $stage $wns $source $parasitics]
}

if {[info exists ::env(STAGE)]} {

    # --------------------------------------------------------------------------
    # Sign-off figure from the sign-off report
    # --------------------------------------------------------------------------

    set stage $::env(STAGE)
    if {![dict exists $stages $stage]} {
        puts "FAIL  stage_margins: unknown stage $stage"
        exit 1
    }
    file delete $report_dir/$stage.wns

    # The report counts only when it is newer than the final database, so
    # that a figure of an earlier layout is never taken
    if {$stage eq "signoff" && [file exists $signoff_report] && [file exists $final_db] &&
        [file mtime $signoff_report] > [file mtime $final_db]} {
        set channel [open $signoff_report r]
        set text [read $channel]
        close $channel
        set pattern [format {"%s":\s*(?:\{\s*"value":\s*)?(-?[0-9.eE+-]+)} $signoff_figure]
        if {[regexp $pattern $text -> wns]} {
            write_figure signoff $signoff_report report.json $wns
            exit 0
        }
    }

    # --------------------------------------------------------------------------
    # Stage timing
    # --------------------------------------------------------------------------

    lassign [dict get $stages $stage] database clock parasitics
    set database $build_dir/$database
    if {![file exists $database]} {
        puts "FAIL  stage_margins: $database is missing"
        exit 1
    }

    if {$clock eq "propagated"} {
        set ::clock_tree_built 1
    }
    load_design $database $flow_mode

    # Extraction goes through a SPEF, because the timer reads only annotated
    # parasitics
    if {$parasitics eq "extracted"} {
        define_process_corner -ext_model_index 0 ss
        extract_parasitics -ext_model_file $kit_dir/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
        write_spef $report_dir/$stage.spef
        read_spef -corner ss $report_dir/$stage.spef
    } else {
        estimate_parasitics -$parasitics
    }

    set wns [sta::time_sta_ui [sta::worst_slack_scene ss max]]
    report_checks -path_delay max -scenes ss -format end -group_path_count 5 -digits 3 \
        > $report_dir/$stage.rpt
    write_figure $stage $database $parasitics $wns
    exit 0
}

# ------------------------------------------------------------------------------
# Margins against the shift to sign-off
# ------------------------------------------------------------------------------

set figures {}
foreach stage [dict keys $stages] {
    set file $report_dir/$stage.wns
    if {![file exists $file]} {
        puts "FAIL  stage_margins: $file is missing, run the stage timing first"
        exit 1
    }
    set channel [open $file r]
    lassign [gets $channel] name source parasitics wns
    close $channel

    # A figure older than its database belongs to an earlier layout
    if {[file exists $source] && [file mtime $file] < [file mtime $source]} {
        puts "FAIL  stage_margins: $file is older than $source, run the stage timing again"
        exit 1
    }
    dict set figures $stage [list $source $parasitics $wns]
}

set signoff_wns [lindex [dict get $figures signoff] 2]

set report [open $report_dir/margins.rpt w]
set lines [list \
    "Setup WNS at $corner_names(slow), mode $flow_mode, against sign-off ([lindex [dict get $figures signoff] 0])" \
    [format "%-14s %-16s %9s %9s %9s %9s  %s" stage parasitics wns_ns shift_ns margin_ns needed_ns status]]

# The margin that a stage needs is its shift rounded up to 10 ps, and none
# where the stage was pessimistic
set failed  0
set summary {}
foreach stage {place cts global_route detail_route} {
    lassign [dict get $figures $stage] source parasitics wns
    set shift  [expr {$wns - $signoff_wns}]
    set needed [expr {max(0.0, ceil(100.0 * $shift - 1e-6) / 100.0)}]
    set margin $setup_margin($stage)
    set status [expr {$margin >= $shift ? "pass" : "FAIL"}]
    if {$status ne "pass"} {
        set failed 1
    }
    lappend lines [format "%-14s %-16s %9.3f %9.3f %9.3f %9.2f  %s" $stage $parasitics $wns $shift $margin $needed $status]
    lappend summary $stage $wns $shift $margin $needed $status
}
lappend lines [format "%-14s %-16s %9.3f" signoff [lindex [dict get $figures signoff] 1] $signoff_wns]

foreach line $lines {
    puts $line
    puts $report $line
}
close $report

# ------------------------------------------------------------------------------
# Run record
# ------------------------------------------------------------------------------

# One line per stage each run, so that the margins can be set from the
# shifts seen over several runs
set record_file $report_dir/margin_record.txt
set new_record  [expr {![file exists $record_file]}]
set record [open $record_file a]
if {$new_record} {
    puts $record "# Generated by scripts/stage_margins.tcl, one line per stage each run"
    puts $record [format "%-19s %-10s %-14s %9s %9s %9s %9s %9s  %s" \
        date commit stage wns_ns signoff_ns shift_ns margin_ns needed_ns status]
}
if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit none
}
set date [clock format [clock seconds] -format "%Y-%m-%dT%H:%M:%S"]
foreach {stage wns shift margin needed status} $summary {
    puts $record [format "%-19s %-10s %-14s %9.3f %9.3f %9.3f %9.3f %9.2f  %s" \
        $date $commit $stage $wns $signoff_wns $shift $margin $needed $status]
}
close $record

if {$failed} {
    puts "FAIL  stage_margins: a stage was more optimistic than its margin"
    exit 1
}
puts "stage_margins: pass"
exit 0
