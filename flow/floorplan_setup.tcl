# ====================================================================
# floorplan_setup.tcl
# Cell restrictions before the floorplan's first timing repair
# ====================================================================

# The floorplan step resizes cells before any later step has barred
# the platform's low-drive cells, so the list is applied here already.
set_dont_use $::env(DONT_USE_CELLS)
