# ====================================================================
# eco.tcl
# Border-mode ECO on the release 1.0 routed database
# ====================================================================

read_db $::env(ECO_START)
set_thread_count $::env(ECO_THREADS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

# Start cells, fill aside, which makes way for the new cells
set start_insts {}
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
        lappend start_insts $inst
    }
}
set start_nets  [$block getNets]

proc note {text} {
    puts $::report $text
    puts "eco: $text"
}

proc plain {name} {
    string map {\\ ""} $name
}

# --------------------------------------------------------------------
# Registers of release 1.0 by their RTL names
# --------------------------------------------------------------------

set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9_]*$} [plain [$inst getName]] -> base]} {
        dict set registers $base $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in the start database"
    }
    dict get $::registers $name
}

# The net on a pin, made when the pin is open (an unread flop output)
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name "eco_[regsub -all {[^A-Za-z0-9]+} [plain [$inst getName]] _]_$pin"
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    return $net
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

# Nets whose pins change, rerouted at the end
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# --------------------------------------------------------------------
# Incremental routing
# --------------------------------------------------------------------

# Layers and adjustment as the flow's global routing set them. From here
# the router records every net that the edits below change.
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# --------------------------------------------------------------------
# Nets of the added logic's ports
# --------------------------------------------------------------------

set ports [dict create]

for {set axis 0} {$axis < 3} {incr axis} {
    for {set bit 0} {$bit < 12} {incr bit} {
        set index [expr {12 * $axis + $bit}]
        set field [expr {20 * $axis + 8 + $bit}]
        dict set ports "capture_n\[$index\]" [pin_net [register "u_request.capture\[$field\]"] QN]
        for {set entry 0} {$entry < 4} {incr entry} {
            dict set ports "queue${entry}_n\[$index\]" [pin_net [register "u_request.queue\[$entry\]\[$field\]"] QN]
        }
        dict set ports "dimension_n\[$index\]" [pin_net [register "u_brick_tags.dimension\[$index\]"] QN]
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        set index [expr {8 * $axis + $bit}]
        dict set ports "fractions\[$index\]" \
            [pin_net [register "u_issue.weight\[$axis\].generator.fraction_s1\[$bit\]"] D]
    }
}
dict set ports empty_n [pin_net [register u_request.queue_empty] QN]
for {set bit 0} {$bit < 2} {incr bit} {
    dict set ports "head_n\[$bit\]" [pin_net [register "u_request.head\[$bit\]"] QN]
}
dict set ports reset_n [pin_net [register "u_stall.rst_copy\[0\]"] QN]

# The weight and base registers take their D from the added gates.
set rewired {}
for {set bit 0} {$bit < 12} {incr bit} {
    set flop [register "u_issue.weight\[2\].generator.g1_s3\[$bit\]"]
    dict set ports "g1_in\[$bit\]" [pin_net $flop D]
    dict set ports "g1_out\[$bit\]" [new_net "eco_g1_out_$bit"]
    lappend rewired $flop "g1_out\[$bit\]"
    dict set ports "g1z_n\[$bit\]" [pin_net [register "u_tree.y2_g1z\[$bit\]"] QN]
}
for {set bit 0} {$bit < 18} {incr bit} {
    set flop [register "u_tree.z1_base\[$bit\]"]
    dict set ports "base_in\[$bit\]" [pin_net $flop D]
    dict set ports "base_out\[$bit\]" [new_net "eco_base_out_$bit"]
    lappend rewired $flop "base_out\[$bit\]"
}

set start_ports [lsearch -all -inline -not -regexp [dict keys $ports] {_out\[}]

# --------------------------------------------------------------------
# New registers
# --------------------------------------------------------------------

# Named as synthesis of the patched RTL names them, and clocked by the
# gated clock of the stage that they belong to.
set synth_text [read [open $::env(ECO_SYNTH)]]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_flops {}

foreach {base role stage_register} {
    u_brick_tags.border_mode border_mode "u_brick_tags.dimension\[34\]"
    u_issue.outside_s1       outside_s1  "u_issue.weight\[2\].generator.fraction_s1\[0\]"
    u_issue.outside_s2       outside_s2  "u_issue.weight\[2\].generator.fraction_s2\[0\]"
} {
    if {![regexp "\\\\([string map {. \\.} $base]\\\$\[A-Z0-9_\]+) " $synth_text -> name]} {
        error "eco: register $base not found in the patched netlist"
    }
    set flop [odb::dbInst_create $block $flop_master $name]
    set reference [register $stage_register]
    attach [$flop findITerm CLK] [pin_net $reference CLK]
    dict set ports "${role}_n" [new_net "eco_${role}_n"]
    dict set ports "${role}_d" [new_net "eco_${role}_d"]
    [$flop findITerm QN] connect [dict get $ports "${role}_n"]
    [$flop findITerm D] connect [dict get $ports "${role}_d"]
    touch [pin_net $reference CLK]
    lappend new_flops $flop
    note "register $name on the clock of $stage_register"
}

# --------------------------------------------------------------------
# Added gates
# --------------------------------------------------------------------

set text [read [open $::env(ECO_LOGIC)]]
regsub -all {/\*.*?\*/} $text "" text
regsub -all {//[^\n]*} $text "" text
if {[regexp {\massign\M} $text]} {
    error "eco: the gate netlist holds an assign, which the ECO does not place"
}

set cells [regexp -all -inline {(\S+_ASAP7_75t_\S+)\s+(\S+)\s*\(([^;]*)\)\s*;} $text]
set pin_pattern {\.(\w+)\s*\(\s*([^()]*?)\s*\)}

# A release 1.0 net that several added gates read gets one buffer, so
# that its own paths see a single added load.
set uses [dict create]
foreach {match master name pins} $cells {
    foreach {pin_match pin expression} [regexp -all -inline $pin_pattern $pins] {
        dict incr uses [string map {" " ""} $expression]
    }
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set new_cells {}
foreach port $start_ports {
    if {![dict exists $uses $port] || [dict get $uses $port] < 2} continue
    set source [dict get $ports $port]
    set index [llength $new_cells]
    set buffer [odb::dbInst_create $block $buffer_master "eco_border_input$index"]
    set buffered [new_net "eco_border_input${index}_y"]
    attach [$buffer findITerm A] $source
    [$buffer findITerm Y] connect $buffered
    touch $source
    dict set ports $port $buffered
    lappend new_cells $buffer
}

set used [dict create]
foreach {match master name pins} $cells {
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $block $lib_master "eco_border[string map {_ ""} $name]"]
    foreach {pin_match pin expression} [regexp -all -inline $pin_pattern $pins] {
        set expression [string map {" " ""} $expression]
        if {$expression eq ""} continue
        if {[dict exists $ports $expression]} {
            set net [dict get $ports $expression]
            dict set used $expression 1
        } elseif {[regexp {^_(\d+)_$} $expression -> number]} {
            set net [$block findNet "eco_border_$number"]
            if {$net eq "NULL"} {
                set net [new_net "eco_border_$number"]
            }
        } else {
            error "eco: cell $name pin $pin reads $expression, which is no port or wire"
        }
        attach [$inst findITerm $pin] $net
    }
    lappend new_cells $inst
}

# Every port must be used, or a name went wrong.
foreach port [dict keys $ports] {
    if {![dict exists $used $port]} {
        error "eco: the gate netlist does not use port $port"
    }
}

foreach {flop port} $rewired {
    set iterm [$flop findITerm D]
    touch [$iterm getNet]
    detach $iterm
    attach $iterm [dict get $ports $port]
}

foreach {port net} $ports {
    touch $net
}
foreach inst [concat $new_cells $new_flops] {
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
}
note "added [llength $new_cells] gates and [llength $new_flops] registers"

# --------------------------------------------------------------------
# Placement near the loads
# --------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set added [concat $new_cells $new_flops]
set is_new [dict create]
foreach inst $added {
    dict set is_new $inst 1
}

# Signal nets of each new cell, large nets (clock leaves) aside
set links [dict create]
foreach inst $added {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > 40} continue
        lappend nets $net
    }
    dict set links $inst $nets
}

# Each cell moves to the mean of the centroids of its nets, with the
# start cells fixed, until the new cells settle.
set places [dict create]
foreach inst $added {
    dict set places $inst {}
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach net [dict get $links $inst] {
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {$other eq $inst} continue
                if {[dict exists $is_new $other]} {
                    set place [dict get $places $other]
                    if {$place eq {}} continue
                } else {
                    set place [centre $other]
                }
                set sum_x [expr {$sum_x + [lindex $place 0]}]
                set sum_y [expr {$sum_y + [lindex $place 1]}]
                incr count
            }
        }
        if {$count > 0} {
            dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

foreach inst $added {
    set place [dict get $places $inst]
    if {$place eq {}} {
        error "eco: [$inst getName] has no placed neighbour"
    }
    set master [$inst getMaster]
    $inst setLocation [expr {int([lindex $place 0] - [$master getWidth] / 2)}] \
        [expr {int([lindex $place 1] - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------

# Each new register goes into the link of the nearest chain flop whose
# successor is a flop. The link's scan input net moves to the new
# register, whose output then feeds the successor.
set chains {}
foreach line [split [read [open $::env(ECO_CHAINS_IN)]] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lappend chains $line
}

# Links whose two flops share the new register's clock net come first,
# so that the clock skew across the new links stays small. A hold
# buffer on the new register's scan input covers the rest.
set hold_master [$db findMaster HB1xp67_ASAP7_75t_R]
set hold_cells {}
foreach flop $new_flops {
    lassign [centre $flop] x y
    set clock [[$flop findITerm CLK] getNet]
    set best {}
    set best_cost inf
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set fields [lindex $chains $chain]
        set flops [lrange $fields 2 end-1]
        for {set position 0} {$position < [llength $flops] - 1} {incr position} {
            set inst [$block findInst [lindex $flops $position]]
            set after [$block findInst [lindex $flops $position+1]]
            if {$inst eq "NULL" || $after eq "NULL"} {
                error "eco: chain flop [lindex $flops $position] is not in the database"
            }
            lassign [centre $inst] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            set shared [expr {([[$inst findITerm CLK] getNet] eq $clock) + ([[$after findITerm CLK] getNet] eq $clock)}]
            set cost [expr {$distance + (2 - $shared) * 1e9}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best_distance $distance
                set best_shared $shared
                set best [list $chain $position $inst $after]
            }
        }
    }
    lassign $best chain position previous next
    set scan_net [[$next findITerm SI] getNet]
    detach [$next findITerm SI]
    set hold [odb::dbInst_create $block $hold_master "eco_border_hold[llength $new_cells]"]
    set delayed [new_net "eco_border_hold[llength $new_cells]_y"]
    lassign [centre $flop] hold_x hold_y
    $hold setLocation [expr {int($hold_x)}] [expr {int($hold_y)}]
    $hold setPlacementStatus PLACED
    [$hold findITerm VDD] connect [$block findNet VDD]
    [$hold findITerm VSS] connect [$block findNet VSS]
    attach [$hold findITerm A] $scan_net
    [$hold findITerm Y] connect $delayed
    lappend new_cells $hold
    dict set is_new $hold 1
    lappend hold_cells $hold
    attach [$flop findITerm SI] $delayed
    attach [$next findITerm SI] [[$flop findITerm QN] getNet]
    attach [$flop findITerm SE] [[$previous findITerm SE] getNet]
    touch $scan_net
    touch [[$flop findITerm QN] getNet]
    touch [[$previous findITerm SE] getNet]

    set fields [lindex $chains $chain]
    set fields [linsert $fields [expr {$position + 3}] [plain [$flop getName]]]
    lset chains $chain $fields
    note [format "chain %s: %s after %s, %.2f um away, %d of the link's flops on its clock net" \
        [lindex $fields 0] [plain [$flop getName]] [plain [$previous getName]] [expr {$best_distance / $dbu}] \
        $best_shared]
}

set chain_file [open $::env(ECO_CHAINS_OUT) w]
puts $chain_file "# chain scan_in flops_in_shift_order scan_out"
foreach fields $chains {
    puts $chain_file [join $fields " "]
}
close $chain_file

# Fill makes way, the start cells are locked, and only the new cells
# are legalised.
set filler_masters {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        lappend filler_masters [[$inst getMaster] getName]
    }
}
set filler_masters [lsort -unique $filler_masters]
remove_fillers

set statuses [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst]} continue
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}

set worst 0.0
foreach inst $added {
    lassign [dict get $places $inst] target_x target_y
    lassign [centre $inst] x y
    set distance [expr {(abs($x - $target_x) + abs($y - $target_y)) / $dbu}]
    set worst [expr {max($worst, $distance)}]
}
note [format "legalised: the furthest new cell lies %.2f um from its target" $worst]

# --------------------------------------------------------------------
# Timing of the new paths
# --------------------------------------------------------------------

# With every start cell and net held, repair can size and buffer only
# the added logic. Wires are estimated from placement, so the repair
# keeps a margin for the routed layout.
foreach library $::env(ECO_LIBS) {
    read_liberty $library
}
read_sdc $::env(ECO_SDC)
source $::env(ECO_RC)
estimate_parasitics -placement

set held_insts {}
foreach inst $start_insts {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net $start_nets {
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

set new_endpoints [get_pins -of_objects [get_cells {u_issue.outside_s* u_brick_tags.border_mode*}] -filter "name == D"]
set before [get_property [lindex [find_timing_paths -path_delay max -to $new_endpoints] 0] slack]
repair_timing -setup -setup_margin 30 -skip_last_gasp
set after [get_property [lindex [find_timing_paths -path_delay max -to $new_endpoints] 0] slack]
note [format "new registers' setup slack at placement: %.1f ps before repair, %.1f ps after" $before $after]

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Cells that the repair added or sized are legalised with the rest held.
set statuses [dict create]
foreach inst $start_insts {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
note "cells added: [expr {[llength [$block getInsts]] - [llength $start_insts]}]"

filler_placement -prefix FILLER_ $filler_masters
check_placement -verbose

# --------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------

set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
note "nets rerouted: $rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
global_connect

write_db $::env(ECO_OUT)
close $report
