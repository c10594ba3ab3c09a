# ====================================================================
# check_views.tcl
# Hand-off views read back against the RTL ports
# ====================================================================

set failures 0

proc verdict {passed what {detail ""}} {
    if {$passed} {
        puts "PASS  $what"
    } else {
        puts "FAIL  $what: $detail"
        incr ::failures
    }
}

# At most a few names in a message, then the count
proc some {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
}

# First table entry after a timing type in a Liberty text
proc first_value {text type} {
    if {![regexp -indices "timing_type\\s*:\\s*$type\\s*;" $text found]} {
        return ""
    }
    if {![regexp -start [lindex $found 1] {values\s*\(\s*"\s*([-0-9.eE]+)} $text -> value]} {
        return ""
    }
    return $value
}

# One pin's group in a Liberty text, up to the next pin or bus
proc pin_text {text name} {
    set quoted [string map {[ \\[ ] \\]} $name]
    if {![regexp -indices "pin\\s*\\(\\s*\"?$quoted\"?\\s*\\)" $text found]} {
        return ""
    }
    set start [lindex $found 1]
    set end end
    if {[regexp -indices -start $start {\n\s*(pin|bus)\s*\(} $text next]} {
        set end [lindex $next 0]
    }
    return [string range $text $start $end]
}

# Ports that a view holds, against the RTL's: {name direction} pairs
proc compare_ports {view found} {
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $::expected {
        if {![dict exists $found $name]} {
            lappend missing $name
        } elseif {[dict get $found $name] ne $direction} {
            lappend turned "$name ([dict get $found $name], RTL $direction)"
        }
    }
    dict for {name direction} $found {
        if {![dict exists $::expected $name]} {
            lappend extra $name
        }
    }
    verdict [expr {![llength $missing]}] "$view has every RTL port" "missing [some $missing]"
    verdict [expr {![llength $extra]}] "$view has no port beyond the RTL's" "extra [some $extra]"
    verdict [expr {![llength $turned]}] "$view port directions equal the RTL's" [some $turned]
    puts "      $view: [dict size $found] signal ports, RTL [dict size $::expected]"
}

# --------------------------------------------------------------------
# RTL ports
# --------------------------------------------------------------------

# The port list is the top module as a black box, written by Yosys with
# one declaration a line.
set clock $::env(CHECK_VIEWS_CLOCK)
set expected {}
set handle [open $::env(CHECK_VIEWS_RTL)]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction msb lsb name]} {
        continue
    }
    if {$msb eq ""} {
        dict set expected $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set expected "$name\[$bit\]" $direction
    }
}
close $handle
verdict [dict exists $expected $clock] "RTL top has the clock port $clock" "no such port in $::env(CHECK_VIEWS_RTL)"

# --------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------

# Read ahead of the models, because a Liberty clock pin of the same cell
# would mark the LEF pin as a clock whatever the LEF says.
if {[info exists ::env(CHECK_VIEWS_LEF)]} {
    set view [file tail $::env(CHECK_VIEWS_LEF)]
    read_lef $::env(CHECK_VIEWS_TECH_LEF)
    set master ""
    if {![file readable $::env(CHECK_VIEWS_LEF)]} {
        verdict 0 "$view is read" "no such file"
    } elseif {[catch {read_lef $::env(CHECK_VIEWS_LEF)} message]} {
        verdict 0 "$view is read" $message
    } else {
        set master [[ord::get_db] findMaster shire_tf]
        verdict [expr {$master ne "NULL" && $master ne ""}] "$view holds the macro shire_tf" "no such macro"
    }
    if {$master ne "" && $master ne "NULL"} {
        set found {}
        set clocks {}
        set supplies {}
        set bare {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set shapes 0
            foreach mpin [$mterm getMPins] {
                incr shapes [llength [$mpin getGeometry]]
            }
            if {!$shapes} {
                lappend bare $name
            }
            switch -- [$mterm getSigType] {
                POWER -
                GROUND {
                    lappend supplies "$name [$mterm getSigType]"
                    continue
                }
                CLOCK {
                    lappend clocks $name
                }
            }
            dict set found $name [string tolower [$mterm getIoType]]
        }
        compare_ports $view $found
        verdict [expr {$clocks eq [list $clock]}] "$view marks $clock, and only it, as a clock" "clock pins: [some $clocks]"
        verdict [expr {"VDD POWER" in $supplies && "VSS GROUND" in $supplies}] "$view has the VDD and VSS pins" \
            "supply pins: [some $supplies]"
        verdict [expr {![llength $bare]}] "$view gives every pin a shape" "no shape at [some $bare]"
        set micron [[ord::get_db] getDbuPerMicron]
        puts [format "      %s: %.3f x %.3f um" $view [expr {double([$master getWidth]) / $micron}] \
            [expr {double([$master getHeight]) / $micron}]]
    }
}

# --------------------------------------------------------------------
# Liberty models
# --------------------------------------------------------------------

# The functional models come first, because each shift model is
# compared with the functional one of its corner.
set insertions {}

foreach {mode libs_name untimed_name} {
    func  CHECK_VIEWS_LIBS       CHECK_VIEWS_UNTIMED
    shift CHECK_VIEWS_SHIFT_LIBS CHECK_VIEWS_SHIFT_UNTIMED
} {
    set untimed [expr {[info exists ::env($untimed_name)] ? $::env($untimed_name) : {}}]
    set previous ""

    foreach lib_file [expr {[info exists ::env($libs_name)] ? $::env($libs_name) : {}}] {
        set view [file tail $lib_file]
        if {![file readable $lib_file]} {
            verdict 0 "$view is read" "no such file"
            continue
        }
        set before [get_libs -quiet *]
        if {[catch {read_liberty $lib_file} message]} {
            verdict 0 "$view is read" $message
            continue
        }

        # A library that takes the name of one read before is kept apart by
        # OpenSTA, but a chip session that loads both finds only the first.
        set library ""
        foreach candidate [get_libs -quiet *] {
            if {$candidate ni $before} {
                set library $candidate
            }
        }
        if {$library eq ""} {
            verdict 0 "$view holds the cell shire_tf" "no library was read"
            continue
        }
        set library_name [get_name $library]
        set namesakes [lsearch -all -exact [lmap other [get_libs -quiet *] {get_name $other}] $library_name]
        verdict [expr {[llength $namesakes] == 1}] "$view has a library name of its own" \
            "$library_name is also the name of a model read before"
        set cell [$library find_liberty_cell shire_tf]
        verdict [expr {$cell ni {"" NULL}}] "$view holds the cell shire_tf" "library '$library_name' has no such cell"
        if {$cell in {"" NULL}} {
            continue
        }

        # Ports, bus members one by one
        set found {}
        set clocks {}
        set supplies 0
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port is_pwr_gnd]} {
                incr supplies
                continue
            }
            set members [list $port]
            if {[$port is_bus]} {
                set members {}
                set bits [$port member_iterator]
                while {[$bits has_next]} {
                    lappend members [$bits next]
                }
                $bits finish
            }
            foreach member $members {
                dict set found [$member name] [get_property $member direction]
                if {[get_property $member is_clock]} {
                    lappend clocks [$member name]
                }
            }
        }
        $ports finish
        compare_ports $view $found
        verdict [expr {$clocks eq [list $clock]}] "$view marks $clock, and only it, as a clock" "clock pins: [some $clocks]"
        verdict [expr {$supplies >= 2}] "$view has its supply pins" "$supplies supply pins"

        # Arcs by role
        set arcs {}
        foreach arc_set [$cell timing_arc_sets] {
            set role [$arc_set role]
            if {[string match "*clock tree path" $role]} {
                dict lappend arcs insertion $role
                continue
            }
            if {[$arc_set from] eq "NULL" || [$arc_set to] eq "NULL"} {
                continue
            }
            set from [[$arc_set from] name]
            set to [[$arc_set to] name]
            switch -- $role {
                setup -
                hold {
                    if {$from eq $clock} {
                        dict lappend arcs $role $to
                    }
                }
                "Reg Clk to Q" {
                    if {$from eq $clock} {
                        dict lappend arcs output $to
                    }
                }
            }
        }
        foreach role {setup hold output insertion} {
            if {![dict exists $arcs $role]} {
                dict set arcs $role {}
            }
        }
        set no_setup {}
        set no_hold {}
        set no_output {}
        dict for {name direction} $expected {
            if {$name eq $clock || $name in $untimed} {
                continue
            }
            if {$direction eq "input"} {
                if {$name ni [dict get $arcs setup]} { lappend no_setup $name }
                if {$name ni [dict get $arcs hold]} { lappend no_hold $name }
            } elseif {$name ni [dict get $arcs output]} {
                lappend no_output $name
            }
        }
        verdict [expr {![llength $no_setup]}] "$view has a setup arc to $clock at every input" "none at [some $no_setup]"
        verdict [expr {![llength $no_hold]}] "$view has a hold arc to $clock at every input" "none at [some $no_hold]"
        verdict [expr {![llength $no_output]}] "$view has an arc from $clock to every output" "none at [some $no_output]"
        verdict [expr {[llength [dict get $arcs insertion]] == 2}] "$view gives the clock insertion delay" \
            "[llength [dict get $arcs insertion]] clock tree path arcs"

        # The first entries of the insertion and of the first output arc,
        # to see that every corner is faster than the one before it
        set handle [open $lib_file]
        set text [read $handle]
        close $handle
        set earliest [first_value $text min_clock_tree_path]
        set insertion [first_value $text max_clock_tree_path]
        set output [first_value $text rising_edge]
        puts "      $view: latest insertion $insertion, first clock-to-output $output"
        dict set insertions $view [list $earliest $insertion]

        if {$previous ne ""} {
            lassign $previous earlier earlier_insertion earlier_output
            verdict [expr {$insertion ne "" && $output ne "" && $insertion < $earlier_insertion && $output < $earlier_output}] \
                "$view is faster than $earlier" \
                "insertion $insertion against $earlier_insertion, clock-to-output $output against $earlier_output"
        }
        set previous [list $view $insertion $output]

        # The shift model must reach every register through the clock gates,
        # as the functional model does. A clock stopped at the gates held
        # open by scan_en would leave the insertion of the ungated registers.
        if {$mode eq "shift"} {
            set scan_enable [pin_text $text scan_en]
            set scan_setup [first_value $scan_enable setup_rising]
            set scan_hold [first_value $scan_enable hold_rising]
            puts "      $view: scan_en setup [expr {$scan_setup eq "" ? "none" : $scan_setup}],\
                hold [expr {$scan_hold eq "" ? "none" : $scan_hold}]"
            set functional [string map {_shift_ _} $view]
            if {![dict exists $insertions $functional]} {
                verdict 0 "$view has the clock insertion of $functional" "$functional was not read"
            } else {
                lassign [dict get $insertions $functional] functional_earliest functional_latest
                verdict [expr {$earliest ne "" && $insertion ne "" && $functional_earliest ne "" && $functional_latest ne ""
                               && abs($earliest - $functional_earliest) <= 1 && abs($insertion - $functional_latest) <= 1}] \
                    "$view has the clock insertion of $functional" \
                    "earliest $earliest against $functional_earliest, latest $insertion against $functional_latest"
            }
        }
    }

    if {$mode eq "shift" && [info exists ::env(CHECK_VIEWS_SHIFT_UNCHECKED)] && [info exists ::env($libs_name)]} {
        puts "note  shift models: $::env(CHECK_VIEWS_SHIFT_UNCHECKED)"
    }
}

# --------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------

if {[info exists ::env(CHECK_VIEWS_NETLIST)]} {
    set view [file tail $::env(CHECK_VIEWS_NETLIST)]
    foreach lef $::env(CHECK_VIEWS_CELL_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CHECK_VIEWS_CELL_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(CHECK_VIEWS_NETLIST)
    link_design shire_tf

    set found {}
    foreach port [get_ports *] {
        dict set found [get_full_name $port] [get_property $port direction]
    }
    compare_ports $view $found

    # Each chain end must reach a scan flop through buffers alone, so
    # that no scan output is still tied off.
    set open {}
    foreach port [get_ports scan_out*] {
        set net [get_nets [get_full_name $port]]
        set reached 0
        for {set depth 0} {$depth < 8} {incr depth} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                break
            }
            set cell [get_property [get_cells -of_objects $driver] ref_name]
            if {[string match SDF* $cell]} {
                set reached 1
                break
            }
            if {![string match BUF* $cell]} {
                break
            }
            set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
        }
        if {!$reached} {
            lappend open [get_full_name $port]
        }
    }
    verdict [expr {![llength $open]}] "$view drives every scan output from a scan flop" "not at [some $open]"
}

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

# Every object query in the constraints must match, because a reference
# pin that matches nothing would silently drop the port budget.
if {[info exists ::env(CHECK_VIEWS_SDC)]} {
    set view [file tail $::env(CHECK_VIEWS_SDC)]
    set unmatched {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        rename $command views_$command
        proc $command {args} [string map [list COMMAND $command] {
            set objects [views_COMMAND {*}$args]
            if {![llength $objects]} {
                lappend ::unmatched "COMMAND $args"
            }
            return $objects
        }]
    }
    set status [catch {source $::env(CHECK_VIEWS_SDC)} message]
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        rename $command {}
        rename views_$command $command
    }
    verdict [expr {!$status}] "$view is read on the netlist" $message
    verdict [expr {![llength $unmatched]}] "$view names only objects of the netlist" "nothing matches [some $unmatched]"
    if {[info exists ::env(CHECK_VIEWS_UNJUDGED)]} {
        puts "note  $view: endpoints not judged, $::env(CHECK_VIEWS_UNJUDGED)"
    } else {
        set clean [check_setup -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks -verbose]
        verdict $clean "$view constrains every endpoint and input" "see the report above"
    }
}

# --------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------

# A driver without loads has no wire, so only a net that reaches a load
# must be annotated.
foreach spef [expr {[info exists ::env(CHECK_VIEWS_SPEF)] ? $::env(CHECK_VIEWS_SPEF) : {}}] {
    set view [file tail $spef]
    if {[catch {read_spef $spef} message]} {
        verdict 0 "$view is read on the netlist" $message
        continue
    }
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {![llength $net] || $net eq "NULL"} {
            continue
        }
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -filter "direction == output" [get_full_name $net]]]
        if {$loads} {
            lappend missing $name
        }
    }
    verdict [expr {![llength $missing]}] "$view annotates every loaded net" "no parasitics at [some $missing]"
}

if {$failures} {
    puts "check-views: $failures failed"
    exit 1
}
puts "check-views: all passed"
