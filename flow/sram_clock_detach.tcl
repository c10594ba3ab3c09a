# ====================================================================
# sram_clock_detach.tcl
# SRAM clock pins off the net before the tree is built
# ====================================================================

# The tree builder would give the SRAMs a macro tree of their own,
# clocked well ahead of the flops. Their clock pins are taken off here
# and hung on the register tree once it is built.
set detached 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    [$inst findITerm clk] disconnect
    incr detached
}
utl::info FLW 841 "$detached SRAM clock pins taken off the clock net"
