# ====================================================================
# stage_report.tcl
# Timing, clock latency, port skew and gate enables
# ====================================================================

set stage   $::report_stage
set reports $::env(FLOW_REPORT_DIR)
file mkdir $reports

# --------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage}_limits.rpt

# The unit gates see the clock early in the tree, so their enables
# lose the insertion delay below them. They are listed apart.
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
report_checks -path_delay max -scenes slow -to $enables -group_path_count 40 -format end -digits 1 \
    > $reports/${stage}_gate_enables.rpt

# --------------------------------------------------------------------
# Latency and skew
# --------------------------------------------------------------------

report_clock_latency -digits 1 > $reports/${stage}_clock.rpt
report_clock_skew -digits 1 >> $reports/${stage}_clock.rpt
report_clock_skew -hold -digits 1 >> $reports/${stage}_clock.rpt

# Latency of every register clock pin at one corner, midway between
# the early and the late arrival, as the port budgets count it.
proc register_latencies {corner} {
    set latencies {}
    set db [ord::get_db]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[[$db findMaster [get_property [get_property $pin instance] ref_name]] isBlock]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp {\(tex_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
            dict set latencies [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $latencies
}

# Registers that a port reaches or that reach a port, apart from the
# clock and the held scan enable.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ne "scan_en"} {
        lappend inputs $port
    }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {![get_property $pin is_port]} {
        lappend port_registers [get_full_name [get_property $pin instance]]
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {![get_property $pin is_port]} {
        lappend port_registers [get_full_name [get_property $pin instance]]
    }
}
set port_registers [lsort -unique $port_registers]

set summary [open $reports/${stage}_summary.rpt w]
puts $summary [format "setup slack       %8.1f ps" [worst_slack -max]]
puts $summary [format "setup TNS         %8.1f ps" [total_negative_slack -max]]
puts $summary [format "hold slack        %8.1f ps" [worst_slack -min]]
puts $summary [format "hold TNS          %8.1f ps" [total_negative_slack -min]]
set enable_path [lindex [find_timing_paths -path_delay max -scenes slow -to $enables] 0]
puts $summary [format "gate enable slack %8.1f ps" [get_property $enable_path slack]]

set skew [open $reports/${stage}_port_skew.rpt w]
foreach corner {slow fast} {
    set latencies [register_latencies $corner]
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread 0.0
    set worst ""
    foreach name $port_registers {
        set pin "$name/CLK"
        if {![dict exists $latencies $pin]} continue
        set gap [expr {[dict get $latencies $pin] - $mean}]
        puts $skew [format "%-4s %8.1f %s" $corner $gap $name]
        if {abs($gap) > abs($spread)} {
            set spread $gap
            set worst $name
        }
    }
    puts $summary [format "%-4s latency     %8.1f to %.1f ps, mean %.1f ps, over %d registers" $corner \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean [llength $values]]
    puts $summary [format "%-4s port skew   %8.1f ps from the mean, at %s (%d port registers)" $corner \
        $spread $worst [llength $port_registers]]
}
close $skew
close $summary

# --------------------------------------------------------------------
# Layout for pictures
# --------------------------------------------------------------------

if {$stage ne "final"} {
    write_def [file dirname $reports]/$stage.def
}
