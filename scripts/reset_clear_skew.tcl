# ==============================================================================
# reset_clear_skew.tcl : Skew between the two clears of each reset
# ==============================================================================

# One corner a session
# Each reset port reaches the servo interface through two synchronizers, one
# per domain, and the crossings stay safe while the two clears land within
# about 11 ns of each other. The report gives no verdict.

set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "malawi_bf"}]
source flow/$design/setup.tcl

set role      $::env(CORNER)
set corner    $corner_names($role)
set final_dir $build_dir/final
set database  $final_dir/$design_name.odb
set spef      $final_dir/${design_name}_$corner.spef

foreach file [list $database $spef $sdc_files(func)] {
    if {![file exists $file]} {
        puts "FAIL  reset_clear_skew: $file is missing"
        exit 1
    }
}

set_thread_count $threads
define_corners $corner
foreach file $lib_files($role) {
    read_liberty $file
}
read_db $database
read_spef $spef
read_sdc $sdc_files(func)

# Timing through the asynchronous clear arcs
# The reset ports carry no input delay in the constraints and no hold
# paths, so their exceptions are dropped here and an input delay of zero
# gives every arrival from the port's edge.
set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -from [get_ports {core_rst_n servo_rst_n}]
set_input_delay 0 -clock core_clk  [get_ports core_rst_n]
set_input_delay 0 -clock servo_clk [get_ports servo_rst_n]

# Arrival at a pin on the latest or earliest path from a port, in ns after
# the launching edge, read from the path report
proc port_arrival {port pin delay} {
    sta::redirect_string_begin
    report_checks -from [get_ports $port] -through $pin -path_delay $delay \
        -fields {input_pins} -format full -digits 3
    set report [sta::redirect_string_end]
    set name [get_full_name $pin]
    set launch ""
    foreach line [split $report "\n"] {
        if {$launch eq "" && [regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> launch]} {
            continue
        }
        if {$launch ne "" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s} $line -> delay_value time pin_name] &&
            $pin_name eq $name} {
            return [expr {$time - $launch}]
        }
    }
    puts "FAIL  reset_clear_skew: no $delay path from $port through $name"
    exit 1
}

# Earliest and latest arrival from a port at a list of pins
proc arrival_span {port pins} {
    set earliest ""
    set latest   ""
    foreach pin $pins {
        set early [port_arrival $port $pin min]
        set late  [port_arrival $port $pin max]
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
    }
    return [list $earliest $latest]
}

# Clear pins of the servo interface's registers on one clock
proc clear_pins {clock {except ""}} {
    set pins {}
    foreach register [all_registers -clock $clock] {
        set name [get_full_name $register]
        if {![string match u_servo_if.* $name] || ($except ne "" && [string match $except $name])} {
            continue
        }
        set pin [get_pins -quiet "$name/RESET_B"]
        if {[llength $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Pairs
# ------------------------------------------------------------------------------

# servo_rst_n clears the servo side itself and, through the core-domain
# synchronizer, the report toggle and the level that masks the request toggle
# in the core. core_rst_n clears the core side through unit copy 5 and,
# through the servo-domain synchronizer, the level that masks the report in
# the servo domain.
set pairs [list \
    servo_rst_n [clear_pins servo_clk] \
        [concat [get_pins u_servo_if.report_toggle*/RESET_B] [get_pins u_servo_if.u_servo_reset_sync.meta*/D]] \
    core_rst_n [clear_pins core_clk u_servo_if.report_toggle*] \
        [get_pins u_servo_if.u_core_reset_sync.meta*/D]]

puts [format "Reset clears at the servo interface, corner %s (ns from the port's edge)" $corner]
puts [format "%-12s %6s %8s %8s %6s %8s %8s %8s" reset own_pins earliest latest other earliest latest skew]
foreach {port own other} $pairs {
    if {[llength $own] == 0 || [llength $other] == 0} {
        puts "FAIL  reset_clear_skew: $port has [llength $own] and [llength $other] clear pins"
        exit 1
    }
    lassign [arrival_span $port $own] own_early own_late
    lassign [arrival_span $port $other] other_early other_late
    set skew [expr {max($own_late - $other_early, $other_late - $own_early)}]
    puts [format "%-12s %6d %8.3f %8.3f %6d %8.3f %8.3f %8.3f" $port [llength $own] $own_early $own_late \
        [llength $other] $other_early $other_late $skew]
}
