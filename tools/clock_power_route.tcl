# ====================================================================
# clock_power_route.tcl
# Release 1.3 routed timing repair of the place-and-route tool
# ====================================================================

# Setup and hold are repaired once more on the extracted wires of the
# routed design, since the leaf gates leave a few scan input and bank
# paths within a few ps of their limits after routing. laypnr's
# repair_routed_timing repairs, routes and extracts again after each
# round, and undoes a round that loses.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

source [file join [file dirname [info script]] .. flow route_report.tcl]
