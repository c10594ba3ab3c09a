# ====================================================================
# clock_power_attach.tcl
# Clock root delay, SRAM gates onto the trunk, then repair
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

# --------------------------------------------------------------------
# Leaf gates in RVT
# --------------------------------------------------------------------

# An RVT gate takes about a tenth less internal energy on each clock
# than the LVT gate of the same size, which is worth 0.2 mW over the
# leaf gates. The tree builder balances faster with LVT gates and
# builds a larger tree where it may only use RVT ones, so the gates
# are swapped once the tree stands. Their flops then see the clock a
# few ps later, within the tree's skew, and the repair below meets any
# hold that this takes.
set swapped 0
foreach inst [$block getInsts] {
    if {![string match "clockgate*" [$inst getName]]} continue
    if {[regexp {^(ICGx[0-9])_ASAP7_75t_L$} [[$inst getMaster] getName] -> size]} {
        $inst swapMaster [$db findMaster ${size}_ASAP7_75t_R]
        incr swapped
    }
}
utl::info FLW 866 "$swapped leaf gates swapped from LVT to RVT"

# --------------------------------------------------------------------
# Delay at the clock pin
# --------------------------------------------------------------------

# Without the buffers behind the inferred gates the registers see the
# clock earlier than in release 1.2, whose mean arrival the chip's tree
# is balanced to. Buffers on the port net, ahead of every tap, give
# that time back on the one net that switches on every clock.
set port_net [[$block findBTerm tex_clk] getNet]
set port_box [[lindex [[$block findBTerm tex_clk] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_master [$db findMaster [expr {[info exists ::env(CLOCK_ROOT_MASTER)] ? $::env(CLOCK_ROOT_MASTER) : "BUFx12_ASAP7_75t_L"}]]
for {set stage 0} {$stage < $::env(CLOCK_ROOT_BUFFERS)} {incr stage} {
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set net [clock_buffer $block $root_master clock_root_delay$stage $root_x $root_y $port_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}
utl::info FLW 863 "$::env(CLOCK_ROOT_BUFFERS) delay buffers on the clock port net"

# --------------------------------------------------------------------
# Trunk of the tree
# --------------------------------------------------------------------

# The port net, the delay buffers' nets and the nets of the first two
# tree buffers below them are ungated.
set trunk_depth [expr {2 + $::env(CLOCK_ROOT_BUFFERS)}]
set trunk {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set level [depth $net]
    if {$level >= 0 && $level <= $trunk_depth} {
        lappend trunk $net
    }
}
if {![llength $trunk]} {
    utl::error FLW 851 "no trunk found in the clock tree"
}

# --------------------------------------------------------------------
# SRAM clocks
# --------------------------------------------------------------------

# Each SRAM's gate takes the clock from a buffer in the middle of its
# channel, fed from the nearest pin of the trunk, and drives a buffer
# beside the SRAM's clock pin, which loads 25 fF. The gate and that
# buffer start on the pin, and detailed placement moves them to free
# sites outside the macro's halo. The SRAMs then see the clock well
# ahead of their registers, which gives their inputs the 50 ps of hold
# that the macro asks for.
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

    foreach pin $pins {
        set macro [$pin getInst]
        regexp {(\d+)} [$macro getName] -> bank
        set gate [$block findInst "channel\[$bank\].u_sram.clock_gate.gate"]
        if {$gate eq "NULL"} {
            utl::error FLW 864 "no clock gate for SRAM [$macro getName]"
        }
        lassign [$pin getAvgXY] found px py
        $gate setLocation $px $py
        [$gate findITerm CLK] connect $feed
        set gated [[$gate findITerm GCLK] getNet]
        $pin disconnect
        set net [clock_buffer $block $pin_master sram_clock_bank$bank $px $py $gated]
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

# Release 1.4 puts the scan chains in order of clock arrival here, once
# every register has its arrival and before the repair; release 1.3
# sets no such script.
if {[info exists ::env(POST_TREE_TCL)] && $::env(POST_TREE_TCL) ne ""} {
    source $::env(POST_TREE_TCL)
}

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
