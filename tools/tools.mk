# ====================================================================
# tools.mk
# Tool commands for synthesis, layout, simulation, equivalence
# ====================================================================

SYNTH     ?= gatesyn
PNR       ?= laypnr
SIM       ?= poppy sim
VERILATE  ?= poppy verilate
LEC       ?= eqcheck
