# ====================================================================
# speed.mk
# OpenROAD flow settings of release 1.4, the 1.1 GHz speed grade
# ====================================================================

# Release 1.4 is a new layout of release 1.2's RTL with release 1.3's
# clock structure, outline, pins, macro places and power grid, closed
# at a 909 ps clock (doc/speed.rst). Every setting of
# flow/clock_power.mk holds unless it is set again below.
include $(dir $(DESIGN_CONFIG))clock_power.mk

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

# The 909 ps clock with the locked uncertainties and port budgets; the
# flow's repairs and the hooks read this file.
export SDC_FILE = $(PROJECT_DIR)/constraints/func_speed.sdc

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

# The floorplan's own setup repair runs before any wire or clock tree
# exists, and at 909 ps it buffered 175 nets where it buffered 90 at
# 1.0 ns, which took the starting utilization from 53.11% to 53.51%,
# over release 1.0's band of 52.5 to 53.5% (run r23). Synthesis's
# buffers are taken out at the floorplan instead, and placement buffers
# with the wires it sees.
export REMOVE_ABC_BUFFERS = 1

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

# Repairs take LVT before SLVT from here on (lvt_first.tcl).
export PRE_RESIZE_TCL = $(FLOW_DIR)/speed_resize.tcl

# --------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------

# Inferred gates whose flops span more than GATE_SPLIT_SPAN_UM
# (half-perimeter) are cloned before the tree, down to clusters of
# GATE_SPLIT_MIN_FLOPS, in place of release 1.3's buffer behind the
# gate: at 909 ps with release 1.3's flow, gates over 60 um came out
# some 50 ps late, and those of 40 to 60 um up to 34 ps late (run r23).
export PRE_CTS_TCL          = $(FLOW_DIR)/speed_cts.tcl
export GATE_SPLIT_SPAN_UM   = 40
export GATE_SPLIT_MIN_FLOPS = 1

# The tree builder balances the clones and all other leaves more
# closely than release 1.3's tree, and with its default slew aim of
# 37.5 ps at the leaves it put 626 buffers in the tree (run r24). Its
# leaves drive leaf gates' clock pins, not registers, so they aim at
# 50 ps, which sign-off's 60 ps at TT leaves room for. A BUFx16f root
# drives the trunk faster, and one RVT BUFx16f on the port net sets the
# mean register arrival to release 1.3's, the RVT cell giving more of
# its delay at SS than at FF, as the mean's window asks (doc/speed.rst).
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L -max_skew 40 -max_sink_slew 70 -max_slew 50
export CLOCK_ROOT_BUFFERS = 1
export CLOCK_ROOT_MASTER  = BUFx16f_ASAP7_75t_R

# Once the tree stands, the scan chains are put in order of clock
# arrival in bins of SCAN_ARRIVAL_BIN_PS, latest first, each chain
# keeping its flops (scan_restitch.tcl).
export POST_TREE_TCL       = $(FLOW_DIR)/scan_restitch.tcl
export SCAN_ARRIVAL_BIN_PS = 10

# --------------------------------------------------------------------
# Global and detailed route
# --------------------------------------------------------------------

# Leaf gates are sized up on the global routes where their edge at SS
# is over GATE_SLEW_PS, which sizes 71 gates where 65 ps sized 729.
# Sign-off reads the slowest clock pin edge at 49.3 ps at TT (run r25),
# within its 60 ps.
export GATE_SLEW_PS = 75

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/speed_grt_setup.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/speed_route.tcl
