# ==============================================================================
# sram_buffer_moved.tcl : Bad SRAM output case, one buffer moved 200 um away
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set inst  [$block findInst u_weight_sum.u_macro]
set net   [[$inst findITerm {dout1[12]}] getNet]
foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[string match *buf_* [[$load getMaster] getName]]} {
        lassign [$load getLocation] x y
        $load setPlacementStatus PLACED
        $load setLocation [expr {$x + 200 * $dbu}] $y
        puts "sram buffer edit: [$load getName] moved 200 um east"
        break
    }
}
