# ====================================================================
# place.tcl
# SRAM clock gates placed on the release 1.1 routed database
# ====================================================================

read_db $::env(SG_START)
set_thread_count $::env(SG_THREADS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(SG_REPORT) w]

proc note {text} {
    puts $::report $text
    puts "sram_gate: $text"
}

proc plain {name} {
    string map {\\ ""} $name
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "sram_gate: net [$net getName] has no driver"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The scan enable tree is marked dont_touch, so its nets are freed for
# the connection and marked again.
proc attach {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc detach {iterm} {
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

# Nets whose pins change, rerouted by route.tcl
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# --------------------------------------------------------------------
# SRAM clock paths
# --------------------------------------------------------------------

# Each macro's clock pin is driven by its own BUFx8, fed by the
# channel buffer that four macros share.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    error "sram_gate: [llength $macros] SRAM macros found, expected 8"
}

set channel_buffers [dict create]
set paths {}
foreach macro $macros {
    set pin_net [[$macro findITerm clk] getNet]
    set pin_buffer [driver_of $pin_net]
    set feed [[$pin_buffer findITerm A] getNet]
    set channel_buffer [driver_of $feed]
    set enable [[$macro findITerm ce_in] getNet]
    if {![string match BUF* [[$pin_buffer getMaster] getName]] || ![string match BUF* [[$channel_buffer getMaster] getName]]} {
        error "sram_gate: the clock of [$macro getName] does not come through two buffers"
    }
    dict set channel_buffers $channel_buffer 1
    lappend paths [list $macro $pin_buffer $feed $enable]
}

# --------------------------------------------------------------------
# SRAM hold before the change
# --------------------------------------------------------------------

# Worst FF hold slack of each macro's inputs on the start layout, in
# either mode, from the slack read of eco/sram_gate/slack_read.tcl
set start_hold [dict create]
foreach table $::env(SG_SLACK) {
    foreach line [split [read [open $table]] "\n"] {
        if {$line eq "" || [string match "#*" $line]} continue
        lassign [split $line "\t"] mode corner check pin slack
        if {$corner ne "FF" || $check ne "hold" || [string match */rd_out* $pin]} continue
        set macro [string map {\\ ""} [lindex [split $pin /] 0]]
        if {![dict exists $start_hold $macro] || $slack < [dict get $start_hold $macro]} {
            dict set start_hold $macro $slack
        }
    }
}
if {[dict size $start_hold] != 8} {
    error "sram_gate: the slack read covers [dict size $start_hold] macros, expected 8"
}

# A channel moves to the early tap when one of its macros would keep
# less than the flow's hold margin once the gate's delay is added.
# The gate's delay is its late delay at FF, 1.05 derate included, the
# largest of the eight read on the first ECO layout (run r14).
set gate_delay 12.0
set needed [expr {$gate_delay + $::env(HOLD_SLACK_MARGIN)}]
set early_channels [dict create]
foreach path $paths {
    lassign $path macro pin_buffer feed enable
    set slack [dict get $start_hold [plain [$macro getName]]]
    set channel_buffer [driver_of $feed]
    set verdict "kept"
    if {$slack < $needed} {
        dict set early_channels $channel_buffer 1
        set verdict "short"
    }
    note [format "%s: FF hold %.2f ps before the gate, %.2f ps needed, %s" [plain [$macro getName]] $slack $needed $verdict]
}

# --------------------------------------------------------------------
# Early tap for the channels that need it
# --------------------------------------------------------------------

# The channel buffer takes the clock from a buffer of its own on the
# port net, beside the root buffer, so that the trunk's own nets keep
# their wires and every register its clock.
set added {}
if {[dict size $early_channels]} {
    set port_net [[$block findBTerm tex_clk] getNet]
    set root_iterms [$port_net getITerms]
    if {[llength $root_iterms] != 1} {
        error "sram_gate: the clock port drives [llength $root_iterms] pins, expected the root buffer alone"
    }
    set root_buffer [[lindex $root_iterms 0] getInst]

    set tap_buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] sram_clock_root]
    set tap_net [odb::dbNet_create $block sram_clock_root_out]
    $tap_net setSigType CLOCK
    attach [$tap_buffer findITerm A] $port_net
    [$tap_buffer findITerm Y] connect $tap_net
    [$tap_buffer findITerm VDD] connect [$block findNet VDD]
    [$tap_buffer findITerm VSS] connect [$block findNet VSS]
    lassign [centre $root_buffer] x y
    $tap_buffer setLocation [expr {$x - [[$tap_buffer getMaster] getWidth] / 2}] [expr {$y - [[$tap_buffer getMaster] getHeight] / 2}]
    $tap_buffer setPlacementStatus PLACED
    lappend added $tap_buffer
    touch $port_net
    touch $tap_net

    foreach channel_buffer [dict keys $early_channels] {
        set input [$channel_buffer findITerm A]
        set leaf_net [$input getNet]
        touch $leaf_net
        detach $input
        attach $input $tap_net
        note "[$channel_buffer getName] moved from [$leaf_net getName] to [$tap_net getName], beside [$root_buffer getName]"
    }
}

# --------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------

# Every SE pin of the layout is on the scan enable tree; each gate takes
# the net of the nearest one.
set enable_pins {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend enable_pins $iterm
    }
}

set gate_master [$db findMaster ICGx2_ASAP7_75t_L]
set gates {}
foreach path $paths {
    lassign $path macro pin_buffer feed enable
    regexp {channel\\?\[(\d+)\\?\]} [$macro getName] -> bank
    set name "channel\\\[$bank\\\].u_sram.clock_gate.gate"
    set gate [odb::dbInst_create $block $gate_master $name]
    if {$gate eq "NULL"} {
        error "sram_gate: instance $name exists already"
    }
    set gated [odb::dbNet_create $block "sram_clock_gate${bank}_out"]
    $gated setSigType CLOCK

    # CLK from the channel net, GCLK to the pin buffer
    set buffer_input [$pin_buffer findITerm A]
    detach $buffer_input
    attach [$gate findITerm CLK] $feed
    [$gate findITerm GCLK] connect $gated
    attach $buffer_input $gated

    # The enable is the net on the macro's own ce_in pin. Every flop has
    # only QN, so the address_enable register's own net is inverted.
    attach [$gate findITerm ENA] $enable

    lassign [centre $pin_buffer] x y
    set nearest ""
    foreach iterm $enable_pins {
        lassign [centre [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set scan_net [$iterm getNet]
        }
    }
    attach [$gate findITerm SE] $scan_net

    # The net must come from the scan_en port through buffers only.
    set source $scan_net
    while {![llength [$source getBTerms]]} {
        set buffer [driver_of $source]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            error "sram_gate: [$scan_net getName] is driven through [$buffer getName], not the scan enable tree"
        }
        set source [[$buffer findITerm A] getNet]
    }
    if {[[lindex [$source getBTerms] 0] getName] ne "scan_en"} {
        error "sram_gate: [$scan_net getName] does not come from scan_en"
    }

    [$gate findITerm VDD] connect [$block findNet VDD]
    [$gate findITerm VSS] connect [$block findNet VSS]
    foreach net [list $feed $gated $enable $scan_net] {
        touch $net
    }

    # Beside the pin buffer
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
    $gate setPlacementStatus PLACED
    lappend gates $gate
    lappend added $gate
    note [format "%s: CLK on %s, ENA on %s, SE on %s (%.1f um away)" [plain $name] [$feed getName] \
        [plain [$enable getName]] [$scan_net getName] [expr {$nearest / double($dbu)}]]
}

# --------------------------------------------------------------------
# Legalisation
# --------------------------------------------------------------------

# Fill makes way, the start cells are locked, and only the gates move.
set filler_masters {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        lappend filler_masters [[$inst getMaster] getName]
    }
}
set filler_masters [lsort -unique $filler_masters]
remove_fillers

set targets [dict create]
foreach inst $added {
    dict set targets $inst [centre $inst]
}
set statuses [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $targets $inst]} continue
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
filler_placement -prefix FILLER_ $filler_masters
check_placement -verbose

foreach gate $added {
    lassign [dict get $targets $gate] target_x target_y
    lassign [centre $gate] x y
    note [format "%s placed at (%.2f, %.2f), %.2f um from its target" [plain [$gate getName]] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]]
}
note "cells added: [llength $added], nets touched: [dict size $touched]"

set touched_file [open $::env(SG_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
    puts $touched_file $name
}
close $touched_file

# The netlist for the equivalence check leaves out the cells that have
# no signal pin (fill and taps), as the flow's final netlist does.
set physical_only {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal} {
            lappend physical_only [$master getName]
        }
    }
}
write_db $::env(SG_PLACED)
write_verilog -remove_cells $physical_only $::env(SG_NETLIST)
close $report
