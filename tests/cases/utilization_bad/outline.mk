# ====================================================================
# outline.mk
# Outline settings for a floorplan filled to 59%
# ====================================================================

export FLOW_START_CELL_AREA  = 13.85
export FLOW_START_MACRO_AREA = 0.0
export DIE_AREA  = 0 0 15.120 6.480
export CORE_AREA = 2.160 2.160 12.960 4.320
