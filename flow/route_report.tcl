# ====================================================================
# route_report.tcl
# Router violations, antennas and wire length
# ====================================================================

set reports $::env(FLOW_REPORT_DIR)
file mkdir $reports

# The router's own report lists every marker that it left, also those
# between abutting macros that its count leaves out.
set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
set antennas   [check_antennas -report_file $reports/route_antennas.rpt]

set block  [ord::get_db_block]
set length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [expr {$length + [$wire getLength]}]
    }
}

set summary [open $reports/route_summary.rpt w]
puts $summary [format "router violations %8d" $violations]
puts $summary [format "antenna nets      %8d" $antennas]
puts $summary [format "signal wire       %8.0f um" [expr {$length / double([$block getDbUnitsPerMicron])}]]
close $summary

write_def [file dirname $reports]/route.def
