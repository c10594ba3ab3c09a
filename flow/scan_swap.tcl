# ====================================================================
# scan_swap.tcl
# Flops to SDFH scan flops, gate test enables to scan_en
# ====================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 821 "scan_en drives nothing, so the scan flops would have no enable"
}

# --------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------

# DFFHQN and SDFH differ in their pins, so each flop is rebuilt under
# its own name. SI is held on scan_en until the chains are stitched by
# location, so that no input floats and the shift value is defined.
set flops 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_} [[$inst getMaster] getName] -> drive]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $scan_enable
    incr flops
}

# Flops of any other kind have no scan twin and break the chains.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DH|DL|SDFL)} $master]} {
        utl::error FLW 822 "[$inst getName] is a $master, which has no rising-edge scan twin"
    }
}

# --------------------------------------------------------------------
# Clock gate test enables
# --------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers. Those are
# moved to scan_en, and a tie cell left without loads is removed.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
    }
}

set gates 0
foreach inst $clock_gates {
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    set tie NULL
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                set tie [$iterm getInst]
            }
        }
        if {$tie eq "NULL"} continue
        $test_enable disconnect
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
    $test_enable connect $scan_enable
    incr gates
}

utl::info FLW 823 "scan: $flops flops swapped to SDFH, $gates clock gate test enables moved to scan_en"
