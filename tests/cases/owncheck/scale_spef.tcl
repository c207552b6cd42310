# ==============================================================================
# scale_spef.tcl : Bad correlation case with every capacitance scaled
# ==============================================================================

# tclsh scale_spef.tcl INPUT OUTPUT FACTOR

lassign $argv input output factor

set in  [open $input r]
set out [open $output w]
set section ""
while {[gets $in line] >= 0} {
    switch -glob -- $line {
        {\*D_NET *} {
            regexp {^(\S+ \S+ )(\S+)} $line -> head total
            set line "$head[format %.6g [expr {$total * $factor}]]"
        }
        {\*CAP*} -
        {\*RES*} -
        {\*END*} {
            set section $line
        }
        default {
            if {$section eq "*CAP" && [regexp {^(\d+ .* )(\S+)\s*$} $line -> head value]} {
                set line "$head[format %.6g [expr {$value * $factor}]]"
            }
        }
    }
    puts $out $line
}
close $in
close $out
