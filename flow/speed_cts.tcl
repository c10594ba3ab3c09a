# ====================================================================
# speed_cts.tcl
# Release 1.4 hook ahead of the clock tree
# ====================================================================

# Repairs take LVT before SLVT; widely spread inferred gates are cloned
# (gate_split.tcl); then release 1.3's leaf-gate set-up, whose last
# line is the place-and-route tool's own option (tools/).
source [file join [file dirname [info script]] lvt_first.tcl]
source [file join [file dirname [info script]] gate_split.tcl]
source [file join [file dirname [info script]] .. tools clock_power_cts.tcl]
