# ====================================================================
# scan_restitch.tcl
# Scan chains put in order of clock arrival once the tree stands
# ====================================================================

# The chains are stitched by location after the first placement, when
# no register has a clock arrival yet (scan_stitch.tcl). With the leaf
# gates of release 1.3 the flops behind neighbouring gates see the clock
# up to some 60 ps apart, and each scan hop whose capturing flop is
# clocked later than its launching one needs hold cells: 1,380 of
# release 1.3's 3,116. Here each chain keeps its flops, so the chain
# count, lengths and areas stay those of release 1.0, and only their
# order changes: the flops are taken in bins of SCAN_ARRIVAL_BIN_PS of
# their late clock arrival, latest bin first, and within a bin by
# clock gate and location as before. A hop between bins then always
# runs from a later to an earlier clock, which adds to its hold slack,
# and a hop within a bin sees at most the bin's width.
#
# Sourced by clock_power_attach.tcl after the tree, the SRAM clocks and
# the constraints are in place and the parasitics are estimated, and
# before the repair.

# The order within a bin is that of scan_stitch.tcl, whose procedures
# are repeated here because sourcing that file would stitch anew.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bin_ps $::env(SCAN_ARRIVAL_BIN_PS)

proc hop_length {order} {
    set total 0
    set last ""
    foreach item $order {
        if {$last ne ""} {
            set total [expr {$total + abs([lindex $item 1] - [lindex $last 1]) + abs([lindex $item 2] - [lindex $last 2])}]
        }
        set last $item
    }
    return $total
}

# Clock arrival of every flop, and the risk of each hop as stitched:
# how much later the capturing flop is clocked than the launching one.
proc arrival_of {inst} {
    get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}

proc late_hops {order} {
    set count 0
    set last ""
    foreach item $order {
        if {$last ne "" && [lindex $item 3] - [lindex $last 3] > 10.0} {
            incr count
        }
        set last $item
    }
    return $count
}

set chain_file_name [file dirname $::env(FLOW_REPORT_DIR)]/scan_chains.txt
set lines {}
set stream [open $chain_file_name]
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lappend lines $line
}
close $stream
if {[llength $lines] != 16} {
    utl::error FLW 873 "$chain_file_name lists [llength $lines] chains, not 16"
}

set chain_file [open $chain_file_name w]
puts $chain_file "# chain scan_in flops_in_shift_order scan_out"
set before_um 0
set after_um 0
set before_late 0
set after_late 0
foreach line $lines {
    set fields [split $line " "]
    set chain [lindex $fields 0]
    set items {}
    foreach name [lrange $fields 2 end-1] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 874 "chain $chain: no flop $name"
        }
        lappend items [list $inst {*}[centre $inst] [arrival_of $inst]]
    }
    set before_um [expr {$before_um + [hop_length $items]}]
    incr before_late [late_hops $items]

    # Bins of arrival, latest first; within a bin, the order by gate
    # and location of scan_stitch_order.tcl.
    set bins [dict create]
    foreach item $items {
        dict lappend bins [expr {int(floor([lindex $item 3] / $bin_ps))}] $item
    }
    set order {}
    foreach bin [lsort -integer -decreasing [dict keys $bins]] {
        lappend order {*}[chain_order [dict get $bins $bin] $stripe_um $dbu]
    }
    set after_um [expr {$after_um + [hop_length $order]}]
    incr after_late [late_hops $order]

    # The chain is stitched again from its input buffer, which moves
    # beside the new first flop, as the output buffer does beside the
    # new last flop.
    set in_buffer  [$block findInst scan_in_buffer$chain]
    set out_buffer [$block findInst scan_out_buffer$chain]
    if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
        utl::error FLW 875 "chain $chain: no scan port buffers"
    }
    set link [[$in_buffer findITerm Y] getNet]
    set old_nets {}
    foreach item $order {
        set inst [lindex $item 0]
        set scan_input [$inst findITerm SI]
        set old [$scan_input getNet]
        if {$old ne "NULL" && $old ne $link} {
            lappend old_nets $old
        }
        $scan_input disconnect
        $scan_input connect $link
        set output [$inst findITerm QN]
        set link [$output getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block scan_chain${chain}_hop[string map {\\ {} $ _ [ _ ] _ . _} [$inst getName]]]
            $output connect $link
        }
    }
    set out_input [$out_buffer findITerm A]
    set old [$out_input getNet]
    if {$old ne "NULL" && $old ne $link} {
        lappend old_nets $old
    }
    $out_input disconnect
    $out_input connect $link

    lassign [centre [lindex $order 0 0]] x y
    $in_buffer setLocation $x $y
    lassign [centre [lindex $order end 0]] x y
    $out_buffer setLocation $x $y

    # A link net that the old order made for a flop whose QN drives
    # nothing else is left with its driver alone: it goes.
    foreach net [lsort -unique $old_nets] {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {!$loads && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }

    set names [lmap item $order {string map {\\ {}} [[lindex $item 0] getName]}]
    puts $chain_file "$chain scan_in\[$chain\] [join $names { }] scan_out\[$chain\]"
}
close $chain_file
detailed_placement
estimate_parasitics -placement
utl::info FLW 876 [format "scan chains in order of arrival (bins of %g ps): %d hops to a flop clocked over 10 ps later before, %d after; hops %.0f um before, %.0f um after" \
    $bin_ps $before_late $after_late [expr {$before_um / double($dbu)}] [expr {$after_um / double($dbu)}]]
