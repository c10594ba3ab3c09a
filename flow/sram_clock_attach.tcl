# ====================================================================
# sram_clock_attach.tcl
# SRAM clocks onto the register tree, then timing repair
# ====================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Buffers between a clock net and the clock port, or -1 where a clock
# gate stands on the way.
proc depth {net} {
    set buffers 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0 ? $buffers : -1}]
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return -1
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return -1
        }
        incr buffers
    }
}

# --------------------------------------------------------------------
# Trunk of the tree
# --------------------------------------------------------------------

# The port net and the nets of the first two buffers below it are
# ungated and lie about a third of the register latency from the port.
set trunk {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set level [depth $net]
    if {$level >= 0 && $level <= 2} {
        lappend trunk $net
    }
}
if {![llength $trunk]} {
    utl::error FLW 851 "no trunk found in the clock tree"
}

# --------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------

# The four SRAMs of each channel share a clock buffer in the middle of
# the channel, fed from the nearest pin of the trunk, and each SRAM has
# a buffer of its own beside its clock pin, because the pin loads
# 25 fF. The SRAMs then see the clock well ahead of their own
# registers, which gives their inputs the 50 ps of hold that the macro
# asks for, while the macro's 218 ps from clock to output covers hold
# at the read-return registers.

# Pins across one channel lie a channel's width apart, those of the
# next channel two SRAM widths further.
set clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set clock [$inst findITerm clk]
        lappend clocks [list $clock [lindex [$clock getAvgXY] 1]]
    }
}
set channels {}
set channel 0
set last_x ""
foreach entry [lsort -integer -index 1 $clocks] {
    lassign $entry clock x
    if {$last_x ne "" && $x - $last_x > 1.5 * $::env(SRAM_CHANNEL_UM) * $dbu} {
        incr channel
    }
    dict lappend channels $channel $clock
    set last_x $x
}

proc clock_buffer {block master name x y input} {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return $net
}

set channel_master [$db findMaster BUFx12_ASAP7_75t_L]
set pin_master     [$db findMaster BUFx8_ASAP7_75t_L]
dict for {channel pins} $channels {
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
    set x  [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y  [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

    set tap ""
    foreach net $trunk {
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$tap eq "" || $distance < $nearest} {
                set tap $net
                set nearest $distance
            }
        }
    }
    set feed [clock_buffer $block $channel_master sram_clock_channel$channel $x $y $tap]
    utl::info FLW 852 [format "SRAM channel %d clocked at (%.1f, %.1f) from %s, %.1f um away" $channel \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$tap getName] [expr {$nearest / double($dbu)}]]

    # Each pin's buffer starts on the pin, and detailed placement moves
    # it to the nearest free site outside the macro's halo.
    foreach pin $pins {
        regexp {(\d+)} [[$pin getInst] getName] -> bank
        lassign [$pin getAvgXY] found px py
        set net [clock_buffer $block $pin_master sram_clock_bank$bank $px $py $feed]
        $pin connect $net
    }
}

# --------------------------------------------------------------------
# Timing repair behind the tree
# --------------------------------------------------------------------

# Port budgets are taken from the mean clock arrival, which exists only
# now, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold is mended with the RVT delay cells, which give about three times
# the delay of the smallest buffer in the same area. The platform bars
# them with the other fractional drives.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

repair_design -verbose
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::report_stage cts
source [file join [file dirname [info script]] stage_report.tcl]
