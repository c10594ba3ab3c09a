# ====================================================================
# scan_stitch.tcl
# Scan chains stitched by location, scan_en buffer tree
# ====================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Halves a list of {object x y} at the median of one coordinate.
proc halves {items axis} {
    set index  [expr {$axis eq "x" ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set middle [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

proc longer_axis {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    expr {$width >= $height ? "x" : "y"}
}

proc new_buffer {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    return $inst
}

# --------------------------------------------------------------------
# scan_en loads
# --------------------------------------------------------------------

# Buffers and inverter pairs that earlier repair put on scan_en are
# taken out, so the tree below is built on the loads alone.
set scan_enable [[$block findBTerm scan_en] getNet]
set wave [list [list $scan_enable 0]]
set loads {}
while {[llength $wave]} {
    set next {}
    foreach entry $wave {
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)x} $master -> kind]} {
                set output [$inst findITerm Y]
                lappend next [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
                odb::dbInst_destroy $inst
            } elseif {$inverted} {
                utl::error FLW 864 "[$inst getName] takes scan_en inverted"
            } else {
                lappend loads $iterm
            }
        }
        if {$net ne $scan_enable} {
            odb::dbNet_destroy $net
        }
    }
    set wave $next
}
foreach iterm $loads {
    if {[$iterm getNet] ne $scan_enable} {
        $iterm connect $scan_enable
    }
}

# --------------------------------------------------------------------
# Flops in sixteen areas
# --------------------------------------------------------------------

# Cuts alternate in x and y at the median, so every chain has the same
# length within one and covers one compact area. The first and third
# cuts give the column, the second and fourth the row, and the pins of
# a column's chains lie below it on the south edge (pins.tcl).
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}

set areas [list $flops]
foreach axis {x y x y} {
    set cut {}
    foreach area $areas {
        lappend cut {*}[halves $area $axis]
    }
    set areas $cut
}

# Area index bits are (x1 y2 x3 y4), chain number is column * 4 + row.
set chains {}
for {set index 0} {$index < 16} {incr index} {
    set column [expr {2 * (($index >> 3) & 1) + (($index >> 1) & 1)}]
    set row    [expr {2 * (($index >> 2) & 1) + ($index & 1)}]
    dict set chains [expr {4 * $column + $row}] [lindex $areas $index]
}

# --------------------------------------------------------------------
# Order within a chain
# --------------------------------------------------------------------

# Flops behind one clock gate follow each other in the chain, because
# they share the last branch of the tree and so shift without a hold
# risk. The gates' groups are visited in vertical stripes about 6 um
# wide, up the first and down the next, in an even number, so that a
# chain starts and ends at the bottom of its area next to its pins,
# scan_in on the west and scan_out on the east.
set stripe_um 6.0
proc serpentine {items stripe_um dbu} {
    set xs    [lmap item $items {lindex $item 1}]
    set left  [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left)}]
    set count [expr {2 * max(1, round($width / $dbu / $stripe_um / 2.0))}]
    set stripes [lrepeat $count {}]
    foreach item $items {
        set stripe [expr {min($count - 1, int(($count * ([lindex $item 1] - $left)) / $width))}]
        lset stripes $stripe [concat [lindex $stripes $stripe] [list $item]]
    }
    set order {}
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $direction -index 2 [lindex $stripes $stripe]]
    }
    return $order
}

proc chain_order {items stripe_um dbu} {
    set groups {}
    foreach item $items {
        dict lappend groups [[[lindex $item 0] findITerm CLK] getNet] $item
    }
    set centres {}
    dict for {net members} $groups {
        set count [llength $members]
        set x [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 1}]] / $count}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $members {lindex $item 2}]] / $count}]
        lappend centres [list $net $x $y]
    }

    # Within a group each next flop is the nearest one left.
    set last_x [tcl::mathfunc::min {*}[lmap item $items {lindex $item 1}]]
    set last_y [tcl::mathfunc::min {*}[lmap item $items {lindex $item 2}]]
    set order {}
    foreach centre [serpentine $centres $stripe_um $dbu] {
        set members [dict get $groups [lindex $centre 0]]
        while {[llength $members]} {
            set best 0
            set nearest {}
            set index 0
            foreach item $members {
                set distance [expr {abs([lindex $item 1] - $last_x) + abs([lindex $item 2] - $last_y)}]
                if {$nearest eq {} || $distance < $nearest} {
                    set best $index
                    set nearest $distance
                }
                incr index
            }
            set item [lindex $members $best]
            lappend order $item
            lassign $item inst last_x last_y
            set members [lreplace $members $best $best]
        }
    }
    return $order
}

# --------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------

# Every SDFH has only QN, so each flop inverts the shifted value. The
# chain's SI pins leave scan_en for the QN of the flop before, and the
# ports get a buffer each.
set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set chain_file  [open [file dirname $::env(FLOW_REPORT_DIR)]/scan_chains.txt w]
puts $chain_file "# chain scan_in flops_in_shift_order scan_out"

foreach chain [lsort -integer [dict keys $chains]] {
    set order [chain_order [dict get $chains $chain] $stripe_um $dbu]
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set input_net [$scan_in getNet]
    if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $input_net
    }
    lassign [centre [lindex [lindex $order 0] 0]] x y
    set buffer [new_buffer $block $port_buffer scan_in_buffer$chain $x $y]
    set link [odb::dbNet_create $block scan_chain${chain}_in]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $link

    set names {}
    set position 0
    foreach item $order {
        set inst [lindex $item 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $link
        set output [$inst findITerm QN]
        set link [$output getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block scan_chain${chain}_link$position]
            $output connect $link
        }
        lappend names [string map {\\ {}} [$inst getName]]
        incr position
    }

    # The port was tied low until now.
    set output_net [$scan_out getNet]
    foreach iterm [$output_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            utl::error FLW 863 "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    lassign [centre [lindex [lindex $order end] 0]] x y
    set buffer [new_buffer $block $port_buffer scan_out_buffer$chain $x $y]
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect $output_net

    puts $chain_file "$chain scan_in\[$chain\] [join $names { }] scan_out\[$chain\]"
    utl::info FLW 861 "scan chain $chain: [llength $names] flops"
}
close $chain_file

# --------------------------------------------------------------------
# scan_en buffer tree
# --------------------------------------------------------------------

# Loads are cut across the longer side into two to four slices of
# equal count, down to clusters of at most 48 pins within 45 um (half
# perimeter). Each cluster gets a buffer at its centre, and each cut a
# buffer that drives the slices below it. The nets are kept from later
# repair, since scan_en is held by case analysis in both modes and no
# repair would see their slews.
set leaf_master  [$db findMaster BUFx6f_ASAP7_75t_R]
set inner_master [$db findMaster BUFx8_ASAP7_75t_R]
set cluster_size 48
set cluster_span [expr {45 * $dbu}]
set ::scan_buffers 0

proc span {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc scan_tree {block items leaf_master inner_master cluster_size cluster_span} {
    set count [llength $items]
    set cx [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double($count))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double($count))}]
    if {$count <= 2 || ($count <= $cluster_size && [span $items] <= $cluster_span)} {
        set master $leaf_master
        set below $items
    } else {
        set master $inner_master
        set below {}
        set parts  [expr {min(4, max(2, ($count + $cluster_size - 1) / $cluster_size))}]
        set index  [expr {[longer_axis $items] eq "x" ? 1 : 2}]
        set sorted [lsort -integer -index $index $items]
        for {set part 0} {$part < $parts} {incr part} {
            set slice [lrange $sorted [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
            set driver [scan_tree $block $slice $leaf_master $inner_master $cluster_size $cluster_span]
            lappend below [list $driver {*}[centre [$driver getInst]]]
        }
    }
    set name scan_enable_buffer$::scan_buffers
    set net  [odb::dbNet_create $block scan_enable_net$::scan_buffers]
    incr ::scan_buffers
    set buffer [new_buffer $block $master $name $cx $cy]
    [$buffer findITerm Y] connect $net
    foreach item $below {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    $net setDoNotTouch 1
    return [$buffer findITerm A]
}

set enable_loads {}
foreach iterm [$scan_enable getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend enable_loads [list $iterm {*}[centre [$iterm getInst]]]
    }
}
set root [scan_tree $block $enable_loads $leaf_master $inner_master $cluster_size $cluster_span]
$root connect $scan_enable

utl::info FLW 862 "scan_en: [llength $enable_loads] loads under $::scan_buffers buffers"
