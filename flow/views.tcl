# ====================================================================
# views.tcl
# Timing model, abstract and constraints of the routed block
# ====================================================================

# --------------------------------------------------------------------
# Libraries and layout
# --------------------------------------------------------------------

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}

set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(VIEWS_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

read_def $::env(VIEWS_DEF)

foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_SPEF)
}

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree, which
# the constraints measure only once the tree is marked as built.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEWS_SDC_OUT)]} {
    write_sdc $::env(VIEWS_SDC_OUT)
}

# --------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------

# One corner only: with several loaded, the fast model was written with
# the slow clock-to-output delays.
if {[info exists ::env(VIEWS_LIB_OUT)]} {
    if {[llength $corners] != 1} {
        error "views: a timing model needs exactly one corner, got $corners"
    }
    write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name shire_tf $::env(VIEWS_LIB_OUT)
}

# --------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------

# The layout leaves the clock pin marked as a signal. It is marked as a
# clock so that the chip's tree builder treats it as a clock sink.
if {[info exists ::env(VIEWS_LEF_OUT)]} {
    [[ord::get_db_block] findBTerm tex_clk] setSigType CLOCK
    write_abstract_lef $::env(VIEWS_LEF_OUT)
}
