# ====================================================================
# outline.mk
# Outline of the bad floorplan case
# ====================================================================

export FLOW_START_CELL_AREA  = 2810.0
export FLOW_START_MACRO_AREA = 5617.9
export DIE_AREA  = 0 0 157.680 108.000
export CORE_AREA = 2.160 2.160 155.520 105.840
