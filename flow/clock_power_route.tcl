# ====================================================================
# clock_power_route.tcl
# Timing repair on extracted wires, then the route reports
# ====================================================================

# Setup and hold are repaired once more on the extracted wires of the
# routed design, since the tree leaves a few scan input and bank paths
# within a few ps of their limits after routing. The repair routes and
# extracts again after each round and undoes a round that loses.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

source [file join [file dirname [info script]] route_report.tcl]
