# ====================================================================
# gate_split.tcl
# Inferred clock gates with far-spread flops cloned before the tree
# ====================================================================

# Release 1.3 gave the far cluster of a widely spread gate a buffer
# behind the gate after the tree, and those flops then saw the clock a
# buffer later than all others (the latest 69 registers in the release
# 1.3 flow at 909 ps, up to 85 ps after the median). Here the gate is
# cloned instead: a copy with the same clock, enable and test enable
# drives the far cluster, so both halves are leaves of the tree and the
# tree builder balances each to the register arrival. Both copies latch
# the same enable on the same edge, so every flop is clocked as before.
# A cluster is cut at the widest gap along the longer side of its
# flops until no gate's flops span more than GATE_SPLIT_SPAN_UM
# (half-perimeter) or a cluster has fewer than GATE_SPLIT_MIN_FLOPS.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set split_span  [expr {$::env(GATE_SPLIT_SPAN_UM) * $dbu}]
set split_min   $::env(GATE_SPLIT_MIN_FLOPS)

proc load_points {net skip} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $skip} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    return $loads
}

proc spread {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
         [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Cuts a list of loads at the widest gap along its longer side.
proc cut_loads {loads} {
    lassign [spread $loads] width height
    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $loads]} {incr index} {
        set gap [expr {[lindex $loads $index $axis] - [lindex $loads [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    list [lrange $loads 0 [expr {$cut - 1}]] [lrange $loads $cut end]
}

proc clone_gate {block gate loads suffix} {
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
    lassign [[lindex $loads 0 0] getAvgXY] found x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    # The test enable's leaf nets of the scan_en tree are kept from
    # repair (scan_stitch.tcl), and stay so after the clone joins them.
    foreach pin {CLK ENA SE VDD VSS} {
        set net [[$gate findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$clone findITerm $pin] connect $net
        $net setDoNotTouch $kept
    }
    set gated [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_$suffix"]
    $gated setSigType CLOCK
    [$clone findITerm GCLK] connect $gated
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $gated
    }
    return $clone
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]] && [string match "clockgate*" [$inst getName]]} {
        lappend gates $inst
    }
}

set clones 0
set split_gates 0
foreach gate $gates {
    set work [list [list $gate [load_points [[$gate findITerm GCLK] getNet] $gate]]]
    set count 0
    while {[llength $work]} {
        set work [lassign $work entry]
        lassign $entry owner loads
        lassign [spread $loads] width height
        if {$width + $height <= $split_span || [llength $loads] < 2 * $split_min} continue
        lassign [cut_loads $loads] near far
        if {[llength $near] < $split_min || [llength $far] < $split_min} continue
        incr count
        set clone [clone_gate $block $gate $far split$count]
        incr clones
        lappend work [list $owner $near] [list $clone $far]
    }
    if {$count} {
        incr split_gates
    }
}
utl::info FLW 872 "$split_gates inferred gates cloned into $clones more for flops spread over $::env(GATE_SPLIT_SPAN_UM) um"
