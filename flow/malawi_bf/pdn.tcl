# ==============================================================================
# pdn.tcl : Malawi-BF power grid on met1, met4 and met5
# ==============================================================================

# Strap sizing
# Load at 1.8 V: ten SRAMs at 6 mW and standard cells estimated at 60 mW
# (0.45 mm2 of cells, about 9,000 flops at 80 MHz, clock tree included), so
# 120 mW or 67 mA per rail. The budget is 3% of 1.8 V, 54 mV per rail.
#   met5, fed only at the east and west edges as the worst case:
#     dV = J * P5 * (R5 / W5) * L^2 / 8, J = 67 mA / 3.2 mm2 = 2.1e-8 A/um2,
#     R5 = 0.0285 ohm/sq, L = 2,230 um, so dV = 3.7e-4 V * P5 / W5.
#     Half the budget (27 mV) allows P5 / W5 up to 73.
#   met4 between met5 straps and met1 rails between met4 straps, with cells
#     at twice the average density (6.8e-8 A/um2):
#     dV4 = J * P4 * (R4 / W4) * P5^2 / 8 with R4 = 0.047 ohm/sq,
#     dV1 = J * 2.72 um * (R1 / 0.48 um) * P4^2 / 8 with R1 = 0.125 ohm/sq.
#     Both stay under 1 mV for pitches up to 100 um.
# The drop therefore does not set the pitches. Every row gap and every strip
# must hold a VPWR and VGND pair instead, because the SRAMs block met1 to met4
# and cut the rails and met4 straps into short segments. The narrowest gaps
# leave 36 um and the south strip 20 um, which gives:
#   met4  1.6 um pairs, 1.7 um apart, every 29.44 um (32 tracks)
#   met5  3.2 um pairs, 1.6 um apart, every 27.2 um (8 tracks)
# Estimated drop with met5 fed at its edges: 3.7e-4 * 27.2 / 3.2 = 3.1 mV,
# plus under 0.1 mV in met4 and met1, about 0.2% of the supply.

set met4_width    1.6
set met4_spacing  1.7
set met4_pitch    29.44
set met5_width    3.2
set met5_spacing  1.6
set met5_pitch    27.2
set pdn_halo      2.0

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net $power_net  -inst_pattern .* -pin_pattern "^${macro_power_pin}\$"
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern "^${macro_ground_pin}\$"
global_connect

set_voltage_domain -name Core -power $power_net -ground $ground_net

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

# The first met5 pair sits in the middle of the south strip
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set macro_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    }
}
set south_strip [expr {double($macro_bottom - $core_bottom) / $dbu - $pdn_halo}]
set met5_offset [expr {($south_strip - 2 * $met5_width - $met5_spacing) / 2}]

define_pdn_grid -name core_grid -voltage_domains Core -pins met5
add_pdn_stripe  -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core_grid -layer met4 -width $met4_width -spacing $met4_spacing \
    -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe  -grid core_grid -layer met5 -width $met5_width -spacing $met5_spacing \
    -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The core met5 straps cross each SRAM and land on its met4 supply pins
define_pdn_grid -name sram_grid -voltage_domains Core -macro -cells $macro_names \
    -halo [list $pdn_halo $pdn_halo $pdn_halo $pdn_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
