# ====================================================================
# cts_setup.tcl
# Clock wire values and SRAM clock pins before the tree
# ====================================================================

# The platform prices clock wires at the average of all layers (51
# ohm/um). The trunks are routed on M5 and above, so the tree is sized
# for M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own,
# clocked well ahead of the flops. Their clock pins are taken off here
# and hung on the register tree once it is built (sram_clock_attach.tcl).
set detached 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    [$inst findITerm clk] disconnect
    incr detached
}
utl::info FLW 841 "$detached SRAM clock pins taken off the clock net"
