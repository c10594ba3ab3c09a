# ====================================================================
# clock_power_cts.tcl
# Release 1.3 clock tree hook of the place-and-route tool
# ====================================================================

# The flow's own part moves, lists and frees the leaf gates. Marking
# them as leaves is laypnr's own option of set_cts_config: the tree
# builder then builds nothing behind them and balances through them.
source [file join [file dirname [info script]] .. flow clock_power_cts.tcl]
set_cts_config -leaf_gates [get_cells $::leaf_gates]
