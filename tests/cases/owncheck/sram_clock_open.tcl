# ==============================================================================
# sram_clock_open.tcl : Bad clock case with one SRAM clock pin open
# ==============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk0] disconnect
        puts "clock edit: [$inst getName]/clk0 disconnected"
        break
    }
}
