# ====================================================================
# pins_from_def.tcl
# Port shapes copied from an earlier layout's DEF
# ====================================================================

# The pin placer orders pins by the netlist's connections, so a new
# layout of the same ports would get other places. The block must drop
# into the cluster in place of the layout that it replaces, so every
# signal pin takes the layer, shape and place that it has there.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set file [open $::env(PIN_SOURCE_DEF)]
set text [read $file]
close $file
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    utl::error FLW 871 "no PINS section in $::env(PIN_SOURCE_DEF)"
}

set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;}
set copied 0
foreach {entry name layer x1 y1 x2 y2 status x y} [regexp -all -inline -- $pattern $section] {
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
        utl::error FLW 872 "pin $name of $::env(PIN_SOURCE_DEF) is not a port of the design"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [dict get {FIXED FIRM PLACED PLACED} $status]
    incr copied
}

# Every signal port must have been found
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signals
}
if {$copied != $signals} {
    utl::error FLW 873 "$copied pins copied from $::env(PIN_SOURCE_DEF) for $signals signal ports"
}
utl::info FLW 874 "$copied pins placed as in $::env(PIN_SOURCE_DEF)"
