# ====================================================================
# sram_clock_attach.tcl
# SRAM clocks onto the register tree, then timing repair
# ====================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Ungated leaf nets of the tree
# --------------------------------------------------------------------

# A leaf net drives flop clock pins, and its buffers lead back to the
# clock port without a clock gate on the way.
proc ungated {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return 0
        }
        set net $input
    }
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set flops 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops > 0 && $driver ne "" && [ungated $net]} {
        lappend leaves [list $net $driver]
    }
}
if {![llength $leaves]} {
    utl::error FLW 851 "no ungated leaf net of the clock tree"
}

# --------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------

# Each SRAM takes the leaf whose buffer stands nearest its clock pin,
# among the channel registers that it works with.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set clock [$inst findITerm clk]
    lassign [$clock getAvgXY] found x y
    set best ""
    set distance 0
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [$driver getAvgXY] found dx dy
        set d [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $d < $distance} {
            set best $net
            set distance $d
        }
    }
    $clock connect $best
    utl::info FLW 852 "[$inst getName] clocked from [$best getName], [expr {$distance / double($dbu)}] um away"
}

# --------------------------------------------------------------------
# Timing repair behind the tree
# --------------------------------------------------------------------

# Port budgets are taken from the mean clock arrival, which exists only
# now, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -hold -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
check_placement -verbose
