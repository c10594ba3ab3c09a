# ====================================================================
# route_setup.tcl
# Decap and filler cells before detailed routing
# ====================================================================

# Every gap in the rows is filled before the wires are drawn, because
# the decap cells carry M1 shapes that a later insertion would place
# against finished wires. The cells have no Liberty view and draw no
# power in the analysis.
filler_placement -prefix FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
