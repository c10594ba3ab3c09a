# ====================================================================
# power.tcl
# Standard-cell power of each activity window at TT
# ====================================================================

set_thread_count $::env(POWER_THREADS)

# --------------------------------------------------------------------
# Layout and libraries
# --------------------------------------------------------------------

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# --------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    report_parasitic_annotation
} else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
}

# --------------------------------------------------------------------
# Windows
# --------------------------------------------------------------------

foreach {window saif} $::env(POWER_WINDOWS) {
    read_saif -scope $::env(POWER_SCOPE) $saif
    report_activity_annotation
    report_power
    report_power -digits 6 -format json > $::env(POWER_OUT)/$window.json
}
