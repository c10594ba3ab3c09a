# ====================================================================
# macros.tcl
# SRAM array placement in the north-east corner
# ====================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# --------------------------------------------------------------------
# Banks by number
# --------------------------------------------------------------------

# The bank number is the first index in the instance path (channel[5]
# or u_bank5), and gives the parity (px, py, pz) in bits 0, 1 and 2.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    if {![regexp {(\d+)} $name -> number]} {
        utl::error FLW 801 "SRAM $name has no bank number in its path"
    }
    dict set banks $number $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 802 "expected SRAM banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

# --------------------------------------------------------------------
# Array geometry
# --------------------------------------------------------------------

# Four columns of two rows, flush with the north and east core edges.
# The lowest pin of an SRAM lies 48 nm above its bottom edge, so a wire
# into it breaks the M4 corner spacing to an SRAM that abuts below. The
# rows are therefore kept a few M4 tracks apart.
# Columns 0 and 1 face each other across channel A (z parity 0),
# columns 2 and 3 across channel B (z parity 1).
set master  [[dict get $banks 0] getMaster]
set width   [expr {[$master getWidth]  / double($dbu)}]
set height  [expr {[$master getHeight] / double($dbu)}]
set channel $::env(SRAM_CHANNEL_UM)

set core_right [expr {[$core xMax] / double($dbu)}]
set core_top   [expr {[$core yMax] / double($dbu)}]
set array_left [expr {$core_right - 4 * $width - 2 * $channel}]

set column_x [list \
    $array_left \
    [expr {$array_left + $width + $channel}] \
    [expr {$array_left + 2 * $width + $channel}] \
    [expr {$array_left + 3 * $width + 2 * $channel}]]
set gap     $::env(SRAM_ROW_GAP_UM)
set row_y [list [expr {$core_top - 2 * $height - $gap}] [expr {$core_top - $height}]]

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

# Pins sit on the west edge at R0, so the west column of each pair is
# mirrored (MY) to turn its pins toward the channel.
dict for {number inst} $banks {
    set px     [expr {$number & 1}]
    set py     [expr {($number >> 1) & 1}]
    set pz     [expr {($number >> 2) & 1}]
    set column [expr {2 * $pz + $px}]
    set orient [expr {$px == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] \
        -location [list [lindex $column_x $column] [lindex $row_y $py]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
