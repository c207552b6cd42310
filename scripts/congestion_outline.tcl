# ==============================================================================
# congestion_outline.tcl : Die and SRAM outlines for the congestion map
# ==============================================================================

# Runs in openroad -exit. DATABASE names the database and OUTLINE_FILE the file.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set file [open $::env(OUTLINE_FILE) w]
set die  [$block getDieArea]
puts $file [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $file [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
close $file
