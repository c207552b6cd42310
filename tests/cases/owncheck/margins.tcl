# ==============================================================================
# margins.tcl : Bad margins case, negative and in picoseconds
# ==============================================================================

set setup_margin(place)         -300
set setup_margin(cts)           -200
set setup_margin(global_route)  -150
set setup_margin(detail_route)  -100
