# ====================================================================
# speed_route.tcl
# Release 1.4 routed timing repair of the place-and-route tool
# ====================================================================

# As release 1.3's hook (clock_power_route.tcl), in the parts of
# flow/lvt_first.tcl: laypnr's repair_routed_timing first repairs setup
# alone (-skip_hold) with the SLVT and delay cells barred, then once
# more with SLVT free if setup still misses its margin, and last with
# the delay cells free for hold, padding only the ends that miss, as
# the repairs before routing do (HOLD_REPAIR_ARGS). It repairs, routes and extracts again
# after each round, and undoes a round that loses.
set extract [list -ext_model_file $::env(RCX_RULES)]
set margins [list -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)]
set slvt   [get_lib_cells -quiet -filter "dont_use == false" *_ASAP7_75t_SL]
set delays [get_lib_cells $::env(HOLD_CELLS)]

set_dont_use $slvt
set_dont_use $delays
repair_routed_timing {*}$margins -skip_hold -extract_args $extract
unset_dont_use $slvt
set worst [worst_slack -max]
if {$worst < $::env(ROUTED_SETUP_MARGIN)} {
    utl::info FLW 879 [format "LVT routed repair left setup at %.1f ps; repair again with SLVT" $worst]
    repair_routed_timing {*}$margins -skip_hold -extract_args $extract
}

set_dont_use $slvt
unset_dont_use $delays
repair_routed_timing {*}$margins -hold_args $::env(HOLD_REPAIR_ARGS) -extract_args $extract
unset_dont_use $slvt

source [file join [file dirname [info script]] .. flow route_report.tcl]
