# ====================================================================
# clock_power_trial.tcl
# Arrival groups, hold and SRAM pin slack of one mode and corner
# ====================================================================

# One mode and one corner a session. Without a SPEF the wires are
# estimated from the placement, as on the trial tree.
foreach library $::env(TRIAL_LIBS) {
    read_liberty $library
}
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
if {$::env(TRIAL_SPEF) ne ""} {
    read_spef $::env(TRIAL_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set mode   $::env(TRIAL_MODE)
set corner $::env(TRIAL_CORNER)
set out    [open $::env(TRIAL_OUT) w]
puts $out "# mode\tcorner\tkind\tname\tvalue_ps\tother"

proc row {args} {
    puts $::out [join $args "\t"]
}

# --------------------------------------------------------------------
# Arrival groups
# --------------------------------------------------------------------

# A register is grouped by the cells between it and the nearest clock
# gate: an inferred gate alone, an inferred gate and a buffer, or the
# buffers of an RTL gate's subtree.
proc driver_cell {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$drivers eq ""} {
        return ""
    }
    return [get_cells -of_objects [lindex $drivers 0]]
}

set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "fakeram_256x64"} continue
    set driver [driver_cell $pin]
    set group ungated
    set buffers 0
    while {$driver ne ""} {
        set name [get_full_name $driver]
        set master [get_property $driver ref_name]
        if {[string match ICG* $master]} {
            if {[string match clockgate* $name]} {
                set group [expr {$buffers ? "inferred gate, buffer" : "inferred gate"}]
            } else {
                set group "RTL gate subtree"
            }
            break
        }
        incr buffers
        set driver [driver_cell [get_pins -of_objects $driver -filter "direction == input"]]
    }
    dict lappend groups $group $pin
}

dict for {group pins} $groups {
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {[regexp {\(tex_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2}]
        }
    }
    set count [llength $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    row $mode $corner arrival_mean $group [format %.1f $mean] $count
    row $mode $corner arrival_min $group [format %.1f [tcl::mathfunc::min {*}$arrivals]] $count
    row $mode $corner arrival_max $group [format %.1f [tcl::mathfunc::max {*}$arrivals]] $count

    set data [get_pins -of_objects [get_cells -of_objects $pins] -filter "direction == input && name != CLK"]
    set path [lindex [find_timing_paths -to $data -path_delay min] 0]
    if {$path ne ""} {
        row $mode $corner hold_worst $group [format %.1f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]]
    }
}

# --------------------------------------------------------------------
# SRAM inputs and read data
# --------------------------------------------------------------------

set macros [get_cells -filter "ref_name == fakeram_256x64" *]
set inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
set worst ""
foreach pin $inputs {
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
    }
}
row $mode $corner sram_input_hold_worst $worst_pin [format %.1f $worst] [llength $inputs]

set outputs [get_pins -of_objects $macros -filter "direction == output"]
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $outputs -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
    set path [lindex $paths 0]
    row $mode $corner held_word_${check}_worst [get_full_name [get_property $path endpoint]] \
        [format %.1f [get_property $path slack]] [llength $paths]
}

# --------------------------------------------------------------------
# Whole design
# --------------------------------------------------------------------

row $mode $corner setup_worst design [format %.1f [worst_slack -max]] ""
row $mode $corner hold_worst design [format %.1f [worst_slack -min]] ""
close $out
