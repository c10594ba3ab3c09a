# ====================================================================
# slack_read.tcl
# SRAM pin slack and clock arrival on a routed layout
# ====================================================================

# One corner and one mode a session, with the layout's own extraction.
foreach library $::env(SLACK_LIBS) {
    read_liberty $library
}
read_db $::env(SLACK_DB)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

set mode   $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set out    [open $::env(SLACK_OUT) w]
puts $out "# mode\tcorner\tcheck\tpin\tslack_ps\tother_end"

proc row {args} {
    puts $::out [join $args "\t"]
}

set macros [get_cells -filter "ref_name == fakeram_256x64" *]
if {[llength $macros] != 8} {
    error "slack_read: [llength $macros] SRAM macros found, expected 8"
}

# --------------------------------------------------------------------
# Macro inputs: hold, and setup
# --------------------------------------------------------------------

set inputs 0
foreach macro $macros {
    set name [get_full_name $macro]
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set pin_name [get_full_name $pin]
        if {[string match */clk $pin_name]} continue
        foreach {check delay} {hold min setup max} {
            set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
            if {$path eq ""} {
                error "slack_read: no $check path to $pin_name"
            }
            row $mode $corner $check $pin_name [format %.2f [get_property $path slack]] \
                [get_full_name [get_property $path startpoint]]
        }
        incr inputs
    }
}
if {$inputs != 592} {
    error "slack_read: $inputs SRAM inputs read, expected 592"
}

# --------------------------------------------------------------------
# Read data: setup and hold at the read-return registers
# --------------------------------------------------------------------

set outputs 0
foreach macro $macros {
    set pins [get_pins -of_objects $macro -filter "direction == output"]
    foreach {check delay} {setup max hold min} {
        foreach path [find_timing_paths -from $pins -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
            row $mode $corner $check [get_full_name [get_property $path startpoint]] \
                [format %.2f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
            if {$check eq "setup"} {
                incr outputs
            }
        }
    }
}
if {$outputs != 512} {
    error "slack_read: $outputs read-data paths found, expected 512"
}

# --------------------------------------------------------------------
# Clock arrivals
# --------------------------------------------------------------------

# SRAM clock pins and every pin of the trunk that feeds the SRAM
# channel buffers, early and late
foreach macro $macros {
    set pin [get_pins -of_objects $macro -filter "name == clk"]
    row $mode $corner arrival [get_full_name $pin] [format %.2f [get_property $pin arrival_min_rise]] \
        [format %.2f [get_property $pin arrival_max_rise]]
}
foreach cell [get_cells sram_clock_channel*] {
    set pin [get_pins -of_objects $cell -filter "name == A"]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set trunk_input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        row $mode $corner arrival [get_full_name $trunk_input] [format %.2f [get_property $trunk_input arrival_min_rise]] \
            [format %.2f [get_property $trunk_input arrival_max_rise]]
        row $mode $corner arrival [get_full_name $driver] [format %.2f [get_property $driver arrival_min_rise]] \
            [format %.2f [get_property $driver arrival_max_rise]]
    }
    row $mode $corner arrival [get_full_name $pin] [format %.2f [get_property $pin arrival_min_rise]] \
        [format %.2f [get_property $pin arrival_max_rise]]
}
# SRAM clock gates, where the layout has them: delay from CLK to GCLK
foreach gate [get_cells -quiet *u_sram.clock_gate.gate] {
    set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
    set gated_pin [get_pins -of_objects $gate -filter "name == GCLK"]
    row $mode $corner gate_delay [get_full_name $gated_pin] \
        [format %.2f [expr {[get_property $gated_pin arrival_min_rise] - [get_property $clock_pin arrival_min_rise]}]] \
        [format %.2f [expr {[get_property $gated_pin arrival_max_rise] - [get_property $clock_pin arrival_max_rise]}]]
}
close $out
puts "slack_read: $mode $corner, 592 SRAM inputs and 512 read-data paths written to $::env(SLACK_OUT)"
