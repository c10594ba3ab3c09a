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

# Fill makes way. Each added cell then takes the free site nearest its
# target that no wire or via of another net crosses on M1 or M2, so that
# the router reaches its pins without moving a wire of a net that the
# change does not touch.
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

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Wires and vias on M1 and M2 of the nets that the change leaves alone,
# in a window round a point, widened by a spacing margin
proc foreign_shapes {x y reach margin} {
    set window [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    set shapes {}
    set shape [odb::dbShape]
    foreach net [$::block getNets] {
        if {[dict exists $::touched [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        if {![overlaps $window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [[$shape getVia] getTechVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ni {M1 M2}} continue
            set rect [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                          [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
            if {[overlaps $window $rect]} {
                lappend shapes $rect
            }
        }
    }
    return $shapes
}

set reach [expr {8 * $dbu}]
set margin [expr {$dbu / 10}]
foreach inst $added {
    lassign [dict get $targets $inst] target_x target_y
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set window [list [expr {$target_x - $reach}] [expr {$target_y - $reach}] \
                     [expr {$target_x + $reach}] [expr {$target_y + $reach}]]
    set blocked [foreign_shapes $target_x $target_y $reach $margin]
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        if {[lsearch -exact $added $other] >= 0 && [lsearch -exact $added $other] > [lsearch -exact $added $inst]} continue
        set box [$other getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[overlaps $window $rect]} {
            lappend blocked $rect
        }
    }
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] < [lindex $window 1] || [$row_box yMin] > [lindex $window 3]} continue
        if {[$row_box yMax] - [$row_box yMin] != $height} continue
        set site_width [[$row getSite] getWidth]
        set first [expr {max([$row_box xMin], [lindex $window 0])}]
        set first [expr {[$row_box xMin] + (($first - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
        for {set x $first} {$x + $width <= min([$row_box xMax], [lindex $window 2])} {incr x $site_width} {
            set rect [list $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]
            set distance [expr {abs($x + $width / 2 - $target_x) + abs([$row_box yMin] + $height / 2 - $target_y)}]
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            set free 1
            foreach block_rect $blocked {
                if {[overlaps $rect $block_rect]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list $distance $x [$row_box yMin] [$row getOrient]]
            }
        }
    }
    if {$best eq ""} {
        error "sram_gate: no free site without foreign M1 or M2 wires within 8 um of [plain [$inst getName]]'s target"
    }
    lassign $best distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The sites are legal, so the legaliser, with every other cell locked,
# must leave the added cells where they are.
set chosen [dict create]
foreach inst $added {
    dict set chosen $inst [centre $inst]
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
foreach inst $added {
    if {[centre $inst] ne [dict get $chosen $inst]} {
        error "sram_gate: the legaliser moved [plain [$inst getName]] off its chosen site"
    }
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
