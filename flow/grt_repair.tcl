# ====================================================================
# grt_repair.tcl
# Timing repair and reports on global routes
# ====================================================================

# The flow's own repair at this step would bar the hold cells again, so
# it is skipped and done here, with the wires of global routing.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]

repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose {*}$::env(HOLD_REPAIR_ARGS)
global_route -start_incremental
detailed_placement
set congestion $::env(FLOW_REPORT_DIR)/grt_congestion.rpt
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
set ::report_stage grt
source [file join [file dirname [info script]] stage_report.tcl]

# Overflow counts the tracks over the capacity that is left once the
# layer adjustment has kept its share back for detailed routing.
set file [open $congestion]
set overflow 0
set edges 0
foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read $file]] {
    incr overflow $tracks
    incr edges
}
close $file
set summary [open $::env(FLOW_REPORT_DIR)/grt_summary.rpt a]
puts $summary [format "overflow          %8d tracks on %d gcell edges" $overflow $edges]
close $summary
