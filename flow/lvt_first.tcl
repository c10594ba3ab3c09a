# ====================================================================
# lvt_first.tcl
# Setup repair in LVT first, with buffers; hold repair with delay cells
# ====================================================================

# An SLVT cell leaks about ten times the LVT cell of the same size, so
# at 909 ps the idle target, not the 32% limit, bounds SLVT
# (doc/speed.rst). Sourced by release 1.4's hooks ahead of a stage's
# repair, it makes every later repair_timing of the stage run in parts:
#   1. setup, with the SLVT cells and the delay cells (HOLD_CELLS) barred;
#   2. setup again with the SLVT cells free, only if setup still misses
#      its margin;
#   3. hold, with the delay cells as the stage had them and SLVT barred.
# In release 1.3 one call repaired both, and its setup part also took
# the delay cells as buffers: 607 of the 2,332 delay cells on the
# global routes of the first release 1.4 layout (run r24). Cells that
# were barred before stay barred.
if {[info commands ::lvt_first_repair_timing] eq ""} {
    rename ::repair_timing ::lvt_first_repair_timing

    proc ::lvt_first_usable {pattern} {
        get_lib_cells -quiet -filter "dont_use == false" $pattern
    }

    proc ::repair_timing {args} {
        set setup [expr {[lsearch -exact $args -setup] >= 0 || [lsearch -exact $args -hold] < 0}]
        set hold  [expr {[lsearch -exact $args -hold] >= 0}]
        set common [lsearch -all -inline -not -regexp $args {^-(setup|hold)$}]
        set slvt   [::lvt_first_usable *_ASAP7_75t_SL]
        set delays [::lvt_first_usable $::env(HOLD_CELLS)]
        set margin 0.0
        set index [lsearch -exact $args -setup_margin]
        if {$index >= 0} {
            set margin [lindex $args [expr {$index + 1}]]
        }
        if {$setup} {
            set_dont_use $slvt
            set_dont_use $delays
            ::lvt_first_repair_timing -setup {*}$common
            unset_dont_use $slvt
            set worst [worst_slack -max]
            if {$worst < $margin} {
                utl::info FLW 877 [format "LVT repair left setup at %.1f ps; repair again with SLVT" $worst]
                ::lvt_first_repair_timing -setup {*}$common
            } else {
                utl::info FLW 878 [format "LVT repair met setup at %.1f ps; no SLVT taken" $worst]
            }
            unset_dont_use $delays
        }
        if {$hold} {
            set_dont_use $slvt
            ::lvt_first_repair_timing -hold {*}$common
            unset_dont_use $slvt
        }
    }
}
