# ====================================================================
# speed_resize.tcl
# Release 1.4 hook ahead of the placement repair
# ====================================================================

# The scan chains are stitched by location as in every release, and the
# repairs of the stage take LVT before SLVT.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] lvt_first.tcl]
