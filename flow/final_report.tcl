# ====================================================================
# final_report.tcl
# Timing and clock reports on the extracted layout
# ====================================================================

# The flow reads the SPEF for one corner only, which leaves fast-corner
# hold a few ps off. It is read for each corner here.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::report_stage final
source [file join [file dirname [info script]] stage_report.tcl]
