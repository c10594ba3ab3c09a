# ====================================================================
# checks.mk
# Project checks of targets outside sign-off
# ====================================================================

CHECK_BUILD    = $(BUILD)/checks
CHECK_LAYOUTS  = $(BUILD)/shire_tf
CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_LIBS     = $(CHECK_PLATFORM)/lib/NLDM
CHECK_LEFS     = $(CHECK_PLATFORM)/lef
CHECK_THREADS ?= 3

# The latest layout: the final files once they exist, else the placed ones
CHECK_STAGE   ?= $(if $(wildcard $(CHECK_LAYOUTS)/final/shire_tf.def),final,place)
CHECK_STEM     = $(if $(filter final,$(CHECK_STAGE)),$(CHECK_LAYOUTS)/final/shire_tf,$(CHECK_LAYOUTS)/$(CHECK_STAGE))
CHECK_NETLIST ?= $(CHECK_STEM).v
CHECK_DEF     ?= $(CHECK_STEM).def
CHECK_SPEF    ?= $(wildcard $(basename $(CHECK_DEF)).spef)
CHECK_SDC     ?= constraints/func.sdc
# Clock period of the workload run that gives the power check its activity
CHECK_PERIOD_NS ?= 1
CHECK_CHAINS  ?= $(CHECK_LAYOUTS)/scan_chains.txt
CHECK_HIERARCHY ?= $(wildcard $(CHECK_LAYOUTS)/synth/hierarchy.tsv)
CHECK_FLOORPLAN ?= $(CHECK_LAYOUTS)/floorplan.odb
CHECK_OUTLINE ?= flow/outline.mk

# Flops, clock gates, buffers and inverters at TT in every Vt
CHECK_CELL_LIBS = $(foreach vt,LVT RVT SLVT, \
    $(CHECK_LIBS)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
    $(CHECK_LIBS)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz)
CHECK_CELL_LEFS = $(foreach vt,L R SL,$(CHECK_LEFS)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(CHECK_LEFS)/fakeram_256x64.lef
CHECK_MODELS    = tb/models/tf_probe.sv $(CHECK_BUILD)/models/cells.v tb/models/fakeram_256x64.v

.PHONY: own-checks own-gating own-power own-scan own-utilization-start own-utilization-final
.PHONY: own-checks-bad own-gating-bad own-power-bad own-scan-bad own-utilization-bad

# ====================================================================
# All checks
# ====================================================================

# One verdict line for each check. A check that prints no verdict has
# not run, and counts as failed. The inputs are copied first, because a
# layout run may rewrite them while the checks read them.
OWN_CHECKS = own-gating own-power own-scan own-utilization-start own-utilization-final
OWN_INPUTS = $(CHECK_BUILD)/inputs

own-checks:
	@rm -rf $(OWN_INPUTS)
	@mkdir -p $(OWN_INPUTS)
	@echo "layout $(CHECK_STAGE): $(CHECK_NETLIST) $(CHECK_DEF) $(if $(CHECK_SPEF),$(CHECK_SPEF),(no SPEF))"
	@for file in $(CHECK_NETLIST):netlist.v $(CHECK_DEF):layout.def $(CHECK_SPEF):layout.spef \
	    $(CHECK_CHAINS):scan_chains.txt $(CHECK_FLOORPLAN):floorplan.odb; do \
	    test ! -s $${file%%:*} || cp $${file%%:*} $(OWN_INPUTS)/$${file##*:}; \
	done
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    log=$(CHECK_BUILD)/$$check.log; \
	    $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(OWN_INPUTS)/netlist.v \
	        CHECK_DEF=$(OWN_INPUTS)/layout.def CHECK_SPEF=$(if $(CHECK_SPEF),$(OWN_INPUTS)/layout.spef) \
	        CHECK_CHAINS=$(OWN_INPUTS)/scan_chains.txt CHECK_FLOORPLAN=$(OWN_INPUTS)/floorplan.odb \
	        > $$log 2>&1; status=$$?; \
	    verdict=$$(grep -E '^(PASS|FAIL)  ' $$log | tail -n 1); \
	    if [ -z "$$verdict" ]; then verdict="FAIL  $$check: no verdict, see $$log"; fi; \
	    if [ $$status -ne 0 ] && [ "$${verdict#PASS}" != "$$verdict" ]; then \
	        verdict="FAIL  $$check: exit $$status after '$$verdict', see $$log"; fi; \
	    echo "$$verdict"; \
	    case "$$verdict" in FAIL*) failed=1 ;; esac; \
	done; \
	exit $$failed

# ====================================================================
# Gated flops
# ====================================================================

own-gating:
	python3 checks/gated_flops.py --netlist $(CHECK_NETLIST) $(addprefix --lib ,$(CHECK_CELL_LIBS)) \
	    $(addprefix --hierarchy ,$(CHECK_HIERARCHY))

# ====================================================================
# Idle against full-load power
# ====================================================================

own-power:
	VERILATE="$(VERILATE)" PNR="$(PNR)" FLOW_HOME=$(FLOW_HOME) \
	    bash checks/power_run.sh --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --sdc $(CHECK_SDC) \
	    $(addprefix --spef ,$(CHECK_SPEF)) --out $(CHECK_BUILD)/power --threads $(CHECK_THREADS) \
	    --period-ns $(CHECK_PERIOD_NS)

# ====================================================================
# Scan shift
# ====================================================================

$(CHECK_BUILD)/models/cells.v: checks/cell_models.py tb/models/tf_cells.v
	python3 checks/cell_models.py --stdcell $(CHECK_PLATFORM)/verilog/stdcell \
	    --gate-model tb/models/tf_cells.v -o $@

own-scan: $(CHECK_BUILD)/models/cells.v
	python3 checks/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    $(addprefix --lib ,$(CHECK_CELL_LIBS)) --models $(CHECK_MODELS) \
	    --testbench tests/scan/scan_shift_tb.sv --simulator "$(SIM)" --out $(CHECK_BUILD)/scan

# ====================================================================
# Utilization
# ====================================================================

# The floorplan database is the layout tool's own, so it is written out
# as DEF first.
own-utilization-start:
	@mkdir -p $(CHECK_BUILD)
	@test -s $(CHECK_FLOORPLAN) || { echo "FAIL  starting utilization: no $(CHECK_FLOORPLAN)"; exit 1; }
	CHECK_ODB=$(CHECK_FLOORPLAN) CHECK_DEF=$(CHECK_BUILD)/floorplan.def \
	    $(PNR) -no_init -exit checks/odb_to_def.tcl > $(CHECK_BUILD)/floorplan_def.log 2>&1 \
	    || { tail -n 5 $(CHECK_BUILD)/floorplan_def.log; echo "FAIL  starting utilization: no floorplan DEF"; exit 1; }
	python3 checks/utilization.py --stage start --def $(CHECK_BUILD)/floorplan.def \
	    --outline $(CHECK_OUTLINE) $(addprefix --lef ,$(CHECK_CELL_LEFS))

own-utilization-final:
	python3 checks/utilization.py --stage final --def $(CHECK_DEF) $(addprefix --lef ,$(CHECK_CELL_LEFS))

# ====================================================================
# Refusals of bad inputs
# ====================================================================

# Each check runs on a bad input and must print its own failure line.
# $(1): log name, $(2): expected line pattern, $(3): command
define refuse
@mkdir -p $(CHECK_BUILD)
@log=$(CHECK_BUILD)/$(1).log; \
$(3) > $$log 2>&1; status=$$?; \
grep -E '^(FAIL|structure|simulation: FAIL)' $$log; \
test $$status -ne 0 || { echo "$(1): the check passed a bad input"; exit 1; }; \
grep -Eq '$(2)' $$log || { echo "$(1): no line matching '$(2)'"; exit 1; }; \
echo "$(1): refused as expected"
endef

own-gating-bad:
	$(call refuse,gating_bad,^FAIL  gated flops 28\.6%,python3 checks/gated_flops.py \
	    --netlist tests/cases/gating_bad/netlist.v --hierarchy tests/cases/gating_bad/hierarchy.tsv \
	    $(addprefix --lib ,$(CHECK_CELL_LIBS)))

own-utilization-bad:
	$(call refuse,utilization_bad,^FAIL  starting utilization 59\.37%,python3 checks/utilization.py \
	    --stage start --def tests/cases/utilization_bad/floorplan.def \
	    --outline tests/cases/utilization_bad/outline.mk $(addprefix --lef ,$(CHECK_CELL_LEFS)))

own-power-bad:
	$(call refuse,power_bad,^FAIL  idle power 26\.,python3 checks/power_ratio.py \
	    --load tests/cases/power_bad/load.json --idle tests/cases/power_bad/idle.json \
	    --log tests/cases/power_bad/annotation.log)

# A copy of the netlist with chain 5 cut at its 300th flop
own-scan-bad: $(CHECK_BUILD)/models/cells.v
	@mkdir -p $(CHECK_BUILD)
	python3 checks/scan_break.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --chain 5 --position 300 -o $(CHECK_BUILD)/scan_bad.v
	$(call refuse,scan_bad,^simulation: FAIL  chain 5: ,python3 checks/scan_shift.py \
	    --netlist $(CHECK_BUILD)/scan_bad.v --chains $(CHECK_CHAINS) $(addprefix --lib ,$(CHECK_CELL_LIBS)) \
	    --models $(CHECK_MODELS) --testbench tests/scan/scan_shift_tb.sv --simulator "$(SIM)" \
	    --out $(CHECK_BUILD)/scan_bad)

own-checks-bad: own-gating-bad own-utilization-bad own-power-bad own-scan-bad
