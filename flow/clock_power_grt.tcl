# ====================================================================
# clock_power_grt.tcl
# Slow leaf gates sized up, then the global route repair
# ====================================================================

# --------------------------------------------------------------------
# Slow leaf gates
# --------------------------------------------------------------------

# The tree builder sizes a leaf gate for the tree's own slew aim, which
# leaves a few gates with far-spread flops near sign-off's 60 ps at TT.
# Those whose edge at SS on the global routes is above GATE_SLEW_PS
# are sized up further, in RVT and then to LVT and SLVT, before the repair legalizes and
# routes them again. Placement estimates are too far off for this,
# since they price the gated nets at the average layer.
set db    [ord::get_db]
set block [ord::get_db_block]
estimate_parasitics -global_routing

set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
                ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_SL}
set resized 0
set slow {}
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]] || ![string match "clockgate*" [$inst getName]]} continue
    set pin [get_pins [$inst getName]/GCLK]
    if {[get_property $pin slew_max] <= $::env(GATE_SLEW_PS)} continue
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {_ASAP7_75t_R} size_name
    set size [lsearch $gate_sizes $size_name]
    while {[get_property $pin slew_max] > $::env(GATE_SLEW_PS) && $size < [llength $gate_sizes] - 1} {
        incr size
        $inst swapMaster [$db findMaster [lindex $gate_sizes $size]]
    }
    incr resized
    if {[get_property $pin slew_max] > $::env(GATE_SLEW_PS)} {
        lappend slow $inst
    }
}
utl::info FLW 862 "$resized leaf gates sized up after the tree, [llength $slow] still above $::env(GATE_SLEW_PS) ps"

# A gate whose flops span more than SPLIT_SPAN_UM (half-perimeter)
# drives two clusters far apart, and the wire between them keeps its
# edge slow at any size; the global routes read it short. The cluster
# away from the gate gets a buffer of its own, split at the widest gap
# along the longer side of the group.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]] || ![string match "clockgate*" [$inst getName]]} continue
    if {[lsearch -exact $slow $inst] >= 0} continue
    set box [[[$inst findITerm GCLK] getNet] getTermBBox]
    if {([$box dx] + [$box dy]) / double($dbu) > $::env(SPLIT_SPAN_UM)} {
        lappend slow $inst
    }
}

set far_master [$db findMaster BUFx4_ASAP7_75t_L]
foreach inst $slow {
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] ne $inst} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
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
    lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
    set gate_at [expr {$axis == 1 ? $gate_x : $gate_y}]
    set near [lrange $loads 0 [expr {$cut - 1}]]
    set far  [lrange $loads $cut end]
    if {abs($gate_at - [lindex $far 0 $axis]) < abs($gate_at - [lindex $near end $axis])} {
        set far $near
    }
    set middle [lindex $far [expr {[llength $far] / 2}]]
    set buffer [odb::dbInst_create $block $far_master "[$inst getName]_far"]
    $buffer setLocation [lindex $middle 1] [lindex $middle 2]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set net [odb::dbNet_create $block "[$inst getName]_far_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    foreach load $far {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
    }
    utl::info FLW 865 "[$inst getName]: [llength $far] of [llength $loads] flops behind a buffer of their own"
}

source [file join [file dirname [info script]] grt_repair.tcl]
