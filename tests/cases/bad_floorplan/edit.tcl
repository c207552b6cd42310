# ==============================================================================
# edit.tcl : Bad floorplan case, SRAM turned and row in an opening
# ==============================================================================

# Row B turns u_weight_az to MY, so that its port-0 address faces the opening
# to u_weight_el, where the weight controller works
set inst [[ord::get_db_block] findInst u_weight_az.u_macro]
if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst u_weight_az/u_macro]
}
set x [[$inst getBBox] xMin]
set y [[$inst getBBox] yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM

# A row of 20 sites in the opening between u_weight_sum and u_weight_az
set block [ord::get_db_block]
foreach name {u_weight_sum.u_macro u_weight_sum/u_macro} {
    set west [$block findInst $name]
    if {$west ne "NULL"} {
        break
    }
}
set row  [lindex [$block getRows] 0]
set site [$row getSite]
set x    [expr {[[$west getBBox] xMax] + 6 * [$site getWidth]}]
set y    [expr {[[$west getBBox] yMin] + 20 * [$site getHeight]}]
odb::dbRow_create $block opening_row $site $x $y R0 HORIZONTAL 20 [$site getWidth]
