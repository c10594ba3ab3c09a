# ====================================================================
# regions_release.tcl
# Unit regions removed, then incremental global placement
# ====================================================================

# The regions have set out the units along the data flow. Without them
# the incremental placement lets logic and registers mix at the unit
# edges and in the channels.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

global_placement -incremental -timing_driven -routability_driven \
    -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
estimate_parasitics -placement
