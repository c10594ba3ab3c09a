# ====================================================================
# place_repair.tcl
# Setup repair between global and detailed placement
# ====================================================================

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
