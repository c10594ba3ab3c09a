# ====================================================================
# power_report.tcl
# Power of every cell in each activity window at TT
# ====================================================================

set_thread_count $::env(POWER_THREADS)
set out $::env(POWER_OUT)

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

read_spef $::env(POWER_SPEF)
sta::redirect_file_begin $out/parasitics.txt
report_parasitic_annotation
sta::redirect_file_end

# --------------------------------------------------------------------
# Cells, their groups, kinds and loads
# --------------------------------------------------------------------

# Groups in the order that report_power tests them: SRAMs, then cells
# whose every output is in the clock network (buffers, inverters and
# clock gates of the tree), then cells with a register or latch.
set cells {}
set pins {}
set table [open $out/cells.tsv w]
foreach cell [get_cells *] {
    set master [get_lib_cells -quiet -of_objects $cell]
    if {$master eq ""} {
        continue
    }
    lappend cells $cell

    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set clocked 1
    foreach pin $outputs {
        if {[get_property $pin clocks] eq ""} {
            set clocked 0
        }
    }
    if {[get_property $master is_macro] || [get_property $master is_memory]} {
        set group sram
    } elseif {$clocked} {
        set group clock
    } elseif {[get_property $master is_sequential]} {
        set group register
    } else {
        set group logic
    }

    if {[get_property $cell is_clock_gate]} {
        set kind gate
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $cell is_inverter]} {
        set kind inverter
    } else {
        set kind other
    }

    # Pins whose activity the clock tree tables need
    if {$group eq "clock" || $group eq "register"} {
        foreach pin [get_pins -of_objects $cell] {
            set direction [get_property $pin direction]
            set port [get_property $pin liberty_port]
            set clock [expr {[get_property $port is_clock] || [get_property $port is_register_clock]}]
            if {$direction ni {input output} || ($group eq "register" && !$clock && $direction ne "output")} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            set load 0
            if {$net ne ""} {
                set load [get_property $net capacitance]
            }
            lappend pins [list $pin [get_full_name $cell] [get_property $pin name] $direction $clock \
                              [get_property $port capacitance] $load]
        }
    }

    set loads {}
    foreach pin $outputs {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {$sinks eq ""} {
            continue
        }
        foreach load [get_cells -of_objects $sinks] {
            lappend loads [get_full_name $load]
        }
    }
    puts $table [join [list [get_full_name $cell] [get_name $master] $group $kind [join [lsort -unique $loads] " "]] "\t"]
}
close $table
puts "cells with power models: [llength $cells]"

# --------------------------------------------------------------------
# Windows
# --------------------------------------------------------------------

foreach {window saif} $::env(POWER_WINDOWS) {
    read_saif -scope $::env(POWER_SCOPE) $saif
    sta::redirect_file_begin $out/$window.annotation.txt
    report_activity_annotation
    sta::redirect_file_end
    report_power
    report_power -digits 6 -format json > $out/$window.groups.json
    report_power -instances $cells -digits 6 -format json > $out/$window.instances.json

    # Pin activity of the clock tree and the registers
    set table [open $out/$window.pins.tsv w]
    foreach row $pins {
        lassign $row pin cell name direction clock capacitance load
        lassign [get_property $pin activity] density duty origin
        puts $table [join [list $cell $name $direction $clock $capacitance $load $density $origin] "\t"]
    }
    close $table
}
