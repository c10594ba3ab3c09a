# ====================================================================
# pdn_check.tcl
# Supply nets connected from the M9 pins to every macro
# ====================================================================

# A grid with parts cut off stops the floorplan here, so no later step
# runs on a supply that does not reach its cells.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
