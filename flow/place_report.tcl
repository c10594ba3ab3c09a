# ====================================================================
# place_report.tcl
# Placed timing, Vt mix and hand-off files
# ====================================================================

set reports $::env(FLOW_REPORT_DIR)
file mkdir $reports

# --------------------------------------------------------------------
# Timing at the slow and fast corners
# --------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -format end -digits 1 \
    > $reports/place_setup_ends.rpt

# Clock gate enables lose the insertion delay of the tree once it is
# built, so their slack before the tree is reported apart.
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
report_checks -path_delay max -scenes slow -to $enables -group_path_count 40 -format end -digits 1 \
    > $reports/place_gate_enables.rpt

set summary [open $reports/place_summary.rpt w]
puts $summary [format "setup slack   %8.1f ps" [worst_slack -max]]
puts $summary [format "setup TNS     %8.1f ps" [total_negative_slack -max]]
puts $summary [format "hold slack    %8.1f ps" [worst_slack -min]]

# --------------------------------------------------------------------
# Cells by threshold voltage
# --------------------------------------------------------------------

# SLVT may make up at most 32% of the standard cells. Taps and fill
# are physical only and are left out of the count.
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        dict incr counts $vt
        incr total
    }
}
dict for {vt count} $counts {
    puts $summary [format "cells %-4s %8d  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $total}]]
}
close $summary

# --------------------------------------------------------------------
# Stage checks
# --------------------------------------------------------------------

# check_setup gives 1 when no endpoint is unconstrained or unclocked,
# no input lacks a delay and no loop is left; make check-place reads
# the result, so the placed database is still written for inspection.
set checks [open $reports/place_checks.rpt w]
puts $checks "check_setup [check_setup -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks -verbose]"
close $checks
check_placement -verbose

# --------------------------------------------------------------------
# Layout and netlist
# --------------------------------------------------------------------

set outputs [file dirname $reports]
write_def $outputs/place.def
write_verilog -remove_cells {TAPCELL*} $outputs/place.v
