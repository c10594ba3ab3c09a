# ====================================================================
# endpoint_slack.tcl
# Slack of every endpoint and the cells of the paths that miss
# ====================================================================

# One mode and one corner a session, as sign-off times them. The rows
# take the columns of sign-off's own slack table, so that
# scripts/path_classes.py reads both:
#   slack  max|min  setup|hold  -  SLACK_NS  ENDPOINT  STARTPOINT
# and for each path whose slack is below CENSUS_BELOW_PS:
#   path_cell  ENDPOINT  INSTANCE  MASTER
# Without a SPEF the wires are estimated from the placement; before the
# tree (SLACK_PROPAGATED 0) the clock is ideal.
foreach library $::env(SLACK_LIBS) {
    read_liberty $library
}
read_db $::env(SLACK_DB)
if {$::env(SLACK_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SLACK_SDC)
if {$::env(SLACK_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}
if {$::env(SLACK_SPEF) ne ""} {
    read_spef $::env(SLACK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set out   [open $::env(SLACK_OUT) w]
set below $::env(CENSUS_BELOW_PS)
set rows  0
puts $out "# mode $::env(SLACK_MODE), corner $::env(SLACK_CORNER), database $::env(SLACK_DB)"

foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack eq "INF" || $slack eq ""} continue
        set end   [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        puts $out [join [list slack $side $check - [format %.6f [expr {$slack / 1000.0}]] $end $start] "\t"]
        incr rows
        if {$slack >= $below} continue
        set seen {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {[lsearch -exact $seen $name] >= 0} continue
            lappend seen $name
            puts $out [join [list path_cell $side $end $name [get_property $cell ref_name]] "\t"]
        }
    }
}
close $out
if {!$rows} {
    utl::error FLW 870 "no endpoint has a slack"
}
utl::info FLW 871 "$rows endpoint slacks written to $::env(SLACK_OUT)"
