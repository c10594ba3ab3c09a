# ====================================================================
# speed_grt_setup.tcl
# Release 1.4 hook ahead of global routing
# ====================================================================

# The routing settings of every release, and the repairs of the stage
# take LVT before SLVT.
source [file join [file dirname [info script]] grt_setup.tcl]
source [file join [file dirname [info script]] lvt_first.tcl]
