# ====================================================================
# regions.tcl
# Unit regions that guide the first global placement
# ====================================================================

# The placer closes every region that holds cells to all other cells,
# so a region here is a fence around the unit's registers alone, sized
# to leave room for its logic around it. It guides one global placement
# and is taken away before the incremental one (regions_release.tcl).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
set width  [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set halo   2.0

# --------------------------------------------------------------------
# SRAM array and channels
# --------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend srams $inst
    }
}
set array_left   [tcl::mathfunc::min {*}[lmap inst $srams {expr {[[$inst getBBox] xMin] / double($dbu)}}]]
set array_bottom [tcl::mathfunc::min {*}[lmap inst $srams {expr {[[$inst getBBox] yMin] / double($dbu)}}]]

# Each SRAM faces its channel: an MY column's pins look east, an R0
# column's pins look west. The SRAM's own registers take the half of
# the channel at its pins, over the height of the SRAM.
set channels {}
foreach inst $srams {
    set box    [$inst getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top    [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set left  [expr {[$box xMax] / double($dbu)}]
        set right [expr {$left + $::env(SRAM_CHANNEL_UM) / 2.0}]
    } else {
        set right [expr {[$box xMin] / double($dbu)}]
        set left  [expr {$right - $::env(SRAM_CHANNEL_UM) / 2.0}]
    }
    dict set channels $inst [list $left $bottom $right $top]
}

# --------------------------------------------------------------------
# Unit regions
# --------------------------------------------------------------------

# The planned boxes follow the data flow from the request pins (west,
# north half) through the array to the result pins (west, south half).
# Each fence is its box shrunk toward an anchor (fractions of the box).
set below_array [expr {$array_bottom - $halo}]
set boxes [dict create \
    request [list $x0 [expr {$y0 + 0.55 * $height}] [expr {min($x0 + 0.30 * $width, $array_left - $halo)}] $y1] \
    centre  [list [expr {$x0 + 0.30 * $width}] [expr {$y0 + 0.40 * $height}] [expr {$array_left - $halo}] $y1] \
    engines [list [expr {$x0 + 0.28 * $width}] $y0 [expr {$x0 + 0.62 * $width}] [expr {min($y0 + 0.40 * $height, $below_array)}]] \
    buffers [list [expr {max($x0 + 0.62 * $width, $array_left)}] $y0 $x1 $below_array] \
    tree    [list $x0 $y0 [expr {$x0 + 0.28 * $width}] [expr {$y0 + 0.50 * $height}]]]

set anchors [dict create \
    request {0.3 0.6} \
    centre  {0.5 0.5} \
    engines {0.5 0.5} \
    buffers {0.5 1.0} \
    tree    {0.3 0.4}]

# Registers fill their fence to this density.
set fence_density 0.25

set unit_region [dict create \
    tf_request    request \
    tf_brick_tags request \
    tf_weights    centre \
    tf_issue      centre \
    tf_engine     engines \
    tf_select     buffers \
    tf_bank       buffers \
    tf_tree       tree \
    tf_result     tree]

# --------------------------------------------------------------------
# Instance paths of the units
# --------------------------------------------------------------------

# Synthesis keeps the hierarchy in register names (u_tags.u_wx.q), and
# the flattened RTL hierarchy gives the module behind each path.
set paths {}
set file [open $::env(FLOW_HIERARCHY)]
foreach line [split [read $file] "\n"] {
    lassign [split $line "\t"] path module
    if {$path ne ""} {
        lappend paths [list $path $module]
    }
}
close $file
set paths [lsort -decreasing -command {apply {{a b} {
    expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}
}}} $paths]

proc unit_of {name paths} {
    foreach entry $paths {
        if {[string first "[lindex $entry 0]." $name] == 0} {
            return $entry
        }
    }
    return {}
}

# --------------------------------------------------------------------
# Registers next to the SRAM pins
# --------------------------------------------------------------------

# A bank register whose output reaches an SRAM input, or whose input
# comes from an SRAM output, through at most two cells belongs in that
# SRAM's channel. The rest of the bank lies south of the array, and
# registers of other units near the SRAM pins stay in their own units.
proc neighbours {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {$direction eq "out" && ![$iterm isOutputSignal]} continue
        if {$direction eq "in" && [$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {$direction eq "out" && ![$other isInputSignal]} continue
            if {$direction eq "in" && ![$other isOutputSignal]} continue
            lappend found [$other getInst]
        }
    }
    return [lsort -unique $found]
}

set channel_of {}
foreach sram $srams {
    foreach direction {in out} {
        set wave [list $sram]
        for {set step 0} {$step < 3} {incr step} {
            set next {}
            foreach inst $wave {
                foreach other [neighbours $inst $direction] {
                    if {[string match SDFH* [[$other getMaster] getName]]} {
                        dict set channel_of $other $sram
                    } elseif {![[$other getMaster] isBlock]} {
                        lappend next $other
                    }
                }
            }
            set wave $next
        }
    }
}

# --------------------------------------------------------------------
# Members
# --------------------------------------------------------------------

set members {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set unit [unit_of [string map {\\ {}} [$inst getName]] $paths]
    if {$unit eq ""} continue
    set module [lindex $unit 1]
    if {$module eq "tf_bank" && [dict exists $channel_of $inst]} {
        dict lappend members [[dict get $channel_of $inst] getName] $inst
    } elseif {[dict exists $unit_region $module]} {
        dict lappend members [dict get $unit_region $module] $inst
    }
}

# --------------------------------------------------------------------
# Fences
# --------------------------------------------------------------------

proc fence {block name box dbu insts} {
    set region [odb::dbRegion_create $block $name]
    lassign $box left bottom right top
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    utl::info FLW 831 [format "region %-10s %5d registers in %.1f x %.1f um at (%.1f, %.1f)" \
        $name [llength $insts] [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom]
}

proc area_of {insts dbu} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    return $area
}

dict for {name box} $boxes {
    if {![dict exists $members $name]} continue
    set insts [dict get $members $name]
    lassign $box left bottom right top
    lassign [dict get $anchors $name] anchor_x anchor_y
    set scale [expr {min(1.0, sqrt([area_of $insts $dbu] / $fence_density / (($right - $left) * ($top - $bottom))))}]
    set fence_width  [expr {$scale * ($right - $left)}]
    set fence_height [expr {$scale * ($top - $bottom)}]
    set fence_left   [expr {$left + $anchor_x * ($right - $left - $fence_width)}]
    set fence_bottom [expr {$bottom + $anchor_y * ($top - $bottom - $fence_height)}]
    fence $block $name [list $fence_left $fence_bottom [expr {$fence_left + $fence_width}] \
        [expr {$fence_bottom + $fence_height}]] $dbu $insts
}

# Bank registers at the SRAM pins take their half of the channel.
foreach sram $srams {
    if {[dict exists $members [$sram getName]]} {
        regexp {(\d+)} [$sram getName] -> number
        fence $block channel_$number [dict get $channels $sram] $dbu [dict get $members [$sram getName]]
    }
}
