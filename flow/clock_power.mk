# ====================================================================
# clock_power.mk
# OpenROAD flow settings of release 1.3, the clock power respin
# ====================================================================

# Release 1.3 is a new layout of release 1.2's RTL with release 1.0's
# outline, pins, macro places and power grid. Every setting of
# flow/config.mk holds; only the clock tree differs (doc/clock_power.rst).
include $(dir $(DESIGN_CONFIG))config.mk

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

# Every signal pin as in release 1.0's placed DEF (PIN_SOURCE_DEF, given
# by the make rules), where the pin placer would order them anew.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_from_def.tcl

# --------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------

# Inferred gates drive their flops without a buffer, and the tree
# builder sizes them to their load. CLOCK_ROOT_BUFFERS restores release 1.2's mean register arrival if
# the tree comes out early.
export PRE_CTS_TCL        = $(PROJECT_DIR)/tools/clock_power_cts.tcl
export POST_CTS_TCL       = $(FLOW_DIR)/clock_power_attach.tcl
export CLOCK_ROOT_BUFFERS = 0

# --------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------

# Leaf gates whose edge at SS on the global routes is above GATE_SLEW_PS
# (ps) are sized up before the repair. The far flops of a gate that is
# still slow at the largest size, or whose flops span more than
# SPLIT_SPAN_UM, get a buffer of their own.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/clock_power_grt.tcl
export GATE_SLEW_PS          = 65
export SPLIT_SPAN_UM         = 60

# --------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------

export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/clock_power_route.tcl
export ROUTED_SETUP_MARGIN   = 4
export ROUTED_HOLD_MARGIN    = 4
