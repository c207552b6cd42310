# ==============================================================================
# global_place.tcl : Global placement and legalization for CI
# ==============================================================================

source flow/$::env(DESIGN)/setup.tcl
source flow/lib/common.tcl

load_design $build_dir/floorplan.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Same fences and target densities as the full placement
report_fence_loads
global_placement -density uniform
release_fences
release_partial_blockages

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Global placement leaves cells inside the SRAM keep-outs, which the floorplan
# check rejects, so the cells are legalized without any timing repair
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $build_dir/global_place.odb
