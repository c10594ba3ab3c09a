# ====================================================================
# clock_power_cts.tcl
# Gate sizing and tree settings before the clock tree
# ====================================================================

source [file join [file dirname [info script]] cts_setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------------
# SRAM gates
# --------------------------------------------------------------------

# The SRAM gates stay off the clock net while the register tree is
# built, or the tree builder would balance them to the register
# arrival and take away the lead that the SRAM inputs' hold needs.
# sram_gate_attach.tcl hangs them on the trunk afterwards.
set sram_gates 0
foreach inst [$block getInsts] {
    if {[string match "*u_sram.clock_gate.gate" [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        incr sram_gates
    }
}
utl::info FLW 861 "$sram_gates SRAM clock gates taken off the clock net"

# --------------------------------------------------------------------
# Inferred gates as leaves
# --------------------------------------------------------------------

# Each inferred gate drives its flops directly, with no buffer behind
# it, so the buffer's internal power and input pin are saved on every
# clock that the gate passes. The gate is moved to the middle of its
# flops and sized to its load. The tree builder is told which gates are
# leaves by the tool's own hook (tools/clock_power_cts.tcl).
set leaves {}
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]] || ![string match "clockgate*" [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [expr {[lindex $xs $middle] - [[$inst getMaster] getWidth] / 2}] [lindex $ys $middle]
    lappend leaves [$inst getName]
}
detailed_placement

set ::leaf_gates $leaves
utl::info FLW 862 "[llength $leaves] inferred gates as leaves of the tree"

# --------------------------------------------------------------------
# Gate sizes
# --------------------------------------------------------------------

# The tree builder sizes the leaf gates by their load as it sizes its
# own buffers, so the LVT and RVT gates are freed for this step. It
# takes the large DC gates, whose clock pin loads the tree with 6.2 fF
# against 2.3 fF, only for the few gates with the slowest branches,
# and without them it balances the tree some 15 ps later. The design's
# own gates keep the size that synthesis gave them.
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) ICG*]
lappend ::env(DONT_USE_CELLS) *ICG*_SL
unset_dont_use [get_lib_cells {*/ICG*_ASAP7_75t_L */ICG*_ASAP7_75t_R}]
foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]] && ![string match "clockgate*" [$inst getName]] &&
        ![string match "*u_sram.clock_gate.gate" [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
