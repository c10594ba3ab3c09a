# ====================================================================
# config.mk
# OpenROAD flow settings of shire_tf
# ====================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export DESIGN_NAME     = shire_tf
export DESIGN_NICKNAME = shire_tf
export PLATFORM        = asap7

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

# Synthesis runs ahead of the flow, which takes its netlist as given.
export VERILOG_FILES       = $(addprefix $(PROJECT_DIR)/,$(shell cat $(PROJECT_DIR)/rtl/files.f 2>/dev/null))
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/shire_tf/synth/shire_tf.v

export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# --------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

# Die and core are fixed from the first synthesis.
FLOW_OUTLINE ?= $(FLOW_DIR)/outline.mk
include $(FLOW_OUTLINE)

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan_setup.tcl
export SRAM_CHANNEL_UM     = 14
export SRAM_ROW_GAP_UM     = 0.288
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Pins are placed inside the floorplan step by a footprint script, so
# the flow's own pin step keeps them where they are.
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export PIN_LAYERS_ACROSS_X = M4 M6
export PIN_LAYERS_ACROSS_Y = M5 M7

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/pdn_check.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/regions_release.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/scan_stitch.tcl
export TNS_END_PERCENT        = 100
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_report.tcl
export FLOW_REPORT_DIR       ?= $(PROJECT_DIR)/build/shire_tf/reports

# --------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------

# One tree from tex_clk through the unit gates and the stage gates. The
# skew bound keeps the port registers near the mean arrival, which the
# port budgets count from.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -root_buf BUFx12_ASAP7_75t_L -max_skew 40 -max_sink_slew 70
export PRE_CTS_TCL  = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/sram_clock_attach.tcl

# Port budgets follow the built tree, so timing is repaired in the hook
# after the SDC has been read again. Hold is mended with the RVT delay
# cells from here on, with a margin for extraction.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE          = $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 8
export HOLD_CELLS             = HB*xp67_ASAP7_75t_R

# --------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL     = $(FLOW_DIR)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/grt_repair.tcl
export SKIP_INCREMENTAL_REPAIR  = 1
export ROUTING_LAYER_ADJUSTMENT = 0.25

# --------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------

export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/route_setup.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl

# --------------------------------------------------------------------
# Final report
# --------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/top_layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
