# ====================================================================
# pins.tcl
# Port placement by interface and edge
# ====================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set middle     [expr {$die_height / 2}]

# West edge of the SRAM array, as macros.tcl places it.
set sram       [[ord::get_db] findMaster fakeram_256x64]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set array_left [expr {[$core xMax] / double($dbu) - 4 * $sram_width - 2 * $::env(SRAM_CHANNEL_UM)}]

# --------------------------------------------------------------------
# Ports by interface
# --------------------------------------------------------------------

set groups [dict create request {} result {} clock {} miss {} fill {} scan {}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        req_*   { dict lappend groups request $name }
        res_*   { dict lappend groups result  $name }
        miss_*  { dict lappend groups miss    $name }
        fill_*  { dict lappend groups fill    $name }
        scan_*  { dict lappend groups scan    $name }
        tex_clk -
        rst_n   { dict lappend groups clock   $name }
        default { utl::error FLW 811 "port $name belongs to no interface" }
    }
}

# --------------------------------------------------------------------
# Edges
# --------------------------------------------------------------------

# Request in the north half of the west edge and result in the south
# half, with clock and reset between them. Miss pins lie west of the
# array above the lookup, fill pins over the array, scan on the south.
set gap 4.0
set regions [dict create \
    request [format "left:%.3f-%.3f"   [expr {$middle + $gap}] [expr {$die_height - $gap}]] \
    clock   [format "left:%.3f-%.3f"   [expr {$middle - $gap}] [expr {$middle + $gap}]] \
    result  [format "left:%.3f-%.3f"   $gap [expr {$middle - $gap}]] \
    miss    [format "top:%.3f-%.3f"    [expr {$array_left / 2}] [expr {$array_left - $gap}]] \
    fill    [format "top:%.3f-%.3f"    $array_left [expr {$die_width - $gap}]] \
    scan    [format "bottom:%.3f-%.3f" $gap [expr {$die_width - $gap}]]]

dict for {interface names} $groups {
    set_io_pin_constraint -pin_names $names -region [dict get $regions $interface]
}

place_pins -hor_layers $::env(PIN_LAYERS_ACROSS_X) -ver_layers $::env(PIN_LAYERS_ACROSS_Y) \
    -corner_avoidance $gap

# --------------------------------------------------------------------
# Scan pins
# --------------------------------------------------------------------

# The chains are stitched after placement, so the pin placer sees no
# loads on the scan ports and crowds them together. They are set out
# here instead: the south edge is cut into four quarters, one for each
# column of four chains (scan_stitch.tcl), and each quarter holds the
# in and out pins of its chains in turn. scan_en takes the middle.
set scan_layer [lindex $::env(PIN_LAYERS_ACROSS_Y) 0]
set chains     [llength [lsearch -all -glob [dict get $groups scan] scan_in*]]
set per_column [expr {$chains / 4}]
set quarter    [expr {($die_width - 2 * $gap) / 4.0}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set column [expr {$chain / $per_column}]
    set row    [expr {$chain % $per_column}]
    set left   [expr {$gap + $column * $quarter}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $scan_layer \
        -location [list [expr {$left + (2 * $row + 0.5) * $quarter / (2 * $per_column)}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $scan_layer \
        -location [list [expr {$left + (2 * $row + 1.5) * $quarter / (2 * $per_column)}] 0] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer $scan_layer -location [list [expr {$die_width / 2}] 0] \
    -force_to_die_boundary

# The flow's own pin step is skipped once a footprint script has run,
# so these places hold from here on.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
