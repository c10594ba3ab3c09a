# ====================================================================
# sram_gate.mk
# Release 1.2 SRAM clock gating, as an ECO on release 1.1
# ====================================================================

SG_BUILD   := $(BUILD)/sram_gate
SG_SRC     := $(SG_BUILD)/src
SG_PATCHES := eco/sram_gate/rtl.patch

.PHONY: sram-gate-src sram-gate-synth

# ====================================================================
# Patched sources
# ====================================================================

# Release 1.1's patched sources are copied and patched again, so the
# sources of releases 1.0 and 1.1 stay as they are.
SG_SRC_INPUTS = $(SG_PATCHES) $(ECO_SRC)/rtl/files.f

$(eval $(call stamp,sg_src,$(SG_SRC_INPUTS)))

sram-gate-src: $(SG_SRC)/rtl/files.f

$(SG_SRC)/rtl/files.f: $(SUMS)/sg_src.sum $(ECO_SRC)/rtl/files.f
	rm -rf $(SG_SRC)
	mkdir -p $(SG_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_TREES)) $(SG_SRC)/
	patch -d $(SG_SRC) -p1 --no-backup-if-mismatch -s < $(SG_PATCHES)
	sed -i 's:^$(ECO_SRC)/rtl/:$(SG_SRC)/rtl/:' $@

# ====================================================================
# Synthesis of the patched RTL
# ====================================================================

# The netlist is the reference of the equivalence checks and of
# sign-off's netlist checks. It is not placed.
SG_SYNTH_INPUTS = $(SG_SRC)/rtl/files.f $(SG_PATCHES) $(ECO_SYNTH_INPUTS) tools/synth.tcl flow/hierarchy.py

$(eval $(call stamp,sg_synth,$(SG_SYNTH_INPUTS)))

sram-gate-synth: $(SG_BUILD)/synth/shire_tf.v

# Stages follow the content stamps only, so that copying the sources
# again without a change redoes nothing after them.
$(SG_BUILD)/synth/shire_tf.v $(SG_BUILD)/synth/hierarchy.tsv &: $(SUMS)/sg_synth.sum
	rm -rf $(SG_BUILD)/synth
	mkdir -p $(SG_BUILD)/synth
	$(call synth_recipe,$(SG_BUILD)/synth,$(SG_SRC)/rtl/files.f,constraints/func.sdc)
	python3 flow/hierarchy.py --files $(SG_SRC)/rtl/files.f -o $(SG_BUILD)/synth/hierarchy.tsv \
	    --lib $(ASAP7_LIBS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib --lib $(ASAP7_LIBS)/fakeram_256x64.lib

# ====================================================================
# Testbench runs
# ====================================================================

SG_TB_BUILD   = $(SG_BUILD)/tb
SG_TB_FILES   = $(addprefix $(SG_SRC)/,$(TB_FILES))
SG_TB_MODELS  = $(addprefix $(SG_SRC)/,$(TB_MODELS))
SG_TB_SOURCES = $(SG_TB_MODELS) -f $(SG_SRC)/rtl/files.f $(SG_TB_FILES)
SG_RTL_NAMES  = $(notdir $(TB_RTL))

SG_TB_RUNS = python3 -c 'import json; print("\n".join(json.load(open("eco/sram_gate/design.json"))["bench"]["plusargs"]))'

.PHONY: sram-gate-bench sram-gate-idle-clocks sram-gate-idle-clocks-bad

sram-gate-bench: sram-gate-src
	@mkdir -p $(SG_TB_BUILD)/sim
	@$(SG_TB_RUNS) | { failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
		log=$(SG_TB_BUILD)/sim/$$name.log; \
		$(SIM) --top $(TB_TOP) --timescale 1ns/1ps --threads $(TB_THREADS) $(SG_TB_SOURCES) \
			$$args +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
		if test $$status -eq 0 && $(TB_VERDICT); then echo "pass  $$args"; \
		else echo "FAIL  $$args  ($$log)"; failed=1; fi; \
	done; exit $$failed; }

# ------------------------------------------------------------------
# Idle clock check
# ------------------------------------------------------------------

# The run of mk/sim.mk on the release 1.2 RTL. It must count exactly
# eight gates more than on release 1.1's RTL, one for each SRAM.
SG_IDLE_COUNT = sed -n 's/^\([0-9]*\) clock gates passed no pulse.*/\1/p'

sram-gate-idle-clocks: sram-gate-src eco-idle-clocks
	$(call idle_clock_run,release 1.2 patched RTL,$(SG_TB_SOURCES),$(SG_TB_BUILD)/idle_clocks/rtl.log)
	@before=$$($(SG_IDLE_COUNT) $(ECO_TB_BUILD)/idle_clocks/rtl.log); \
	after=$$($(SG_IDLE_COUNT) $(SG_TB_BUILD)/idle_clocks/rtl.log); \
	if test -n "$$before" && test -n "$$after" && test $$after -eq $$((before + 8)); then \
	    echo "PASS  idle clocks, release 1.2 counts $$after gates, release 1.1 $$before: the eight SRAM gates are seen"; \
	else echo "FAIL  idle clocks, release 1.2 counts '$$after' gates against '$$before' in release 1.1, not 8 more"; exit 1; fi

# A copy of the release 1.2 RTL in which the enable of bank 0's SRAM
# gate is held at 1 must fail the check at that gate.
SG_FAULT_SRAM_EDIT = s/^module tf_sram (/module tf_sram \#(parameter OPEN = 0) (/; s/\.enable      (ce),/.enable      (ce | (OPEN != 0)),/
SG_FAULT_TOP_EDIT  = s/tf_sram u_sram (/tf_sram \#(.OPEN (bank == 0)) u_sram (/
SG_IDLE_FAULT_LINE = clock pulses passed [0-9]* gates in 2000 idle clocks, the first at .*channel\[0\]\.u_sram\.clock_gate

sram-gate-idle-clocks-bad: sram-gate-src
	@dir=$(SG_TB_BUILD)/idle_clocks/sram_gate_open; log=$$dir/run.log; rm -rf $$dir; mkdir -p $$dir/rtl; \
	cp $(addprefix $(SG_SRC)/rtl/,$(SG_RTL_NAMES)) $$dir/rtl/; \
	sed -i "$(SG_FAULT_SRAM_EDIT)" $$dir/rtl/tf_sram.v; \
	sed -i "$(SG_FAULT_TOP_EDIT)" $$dir/rtl/shire_tf.v; \
	for file in tf_sram.v shire_tf.v; do \
	    if cmp -s $(SG_SRC)/rtl/$$file $$dir/rtl/$$file; then echo "FAIL  sram_gate_open: the edit did not change $$file"; exit 1; fi; \
	done; \
	$(SIM) --top $(TB_TOP) --timescale 1ns/1ps --threads $(TB_THREADS) $(SG_TB_MODELS) \
	    $(addprefix $$dir/rtl/,$(SG_RTL_NAMES)) $(SG_TB_FILES) +test=idle_clocks +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	if grep -q -e '$(SG_IDLE_FAULT_LINE)' $$log && grep -q '^BENCH FAIL' $$log; then \
	    echo "caught  sram_gate_open (+test=idle_clocks): $$(grep -m 1 -o -e '$(SG_IDLE_FAULT_LINE)' $$log)"; \
	else echo "FAIL  an SRAM gate held open was not caught by the idle clock check, see $$log"; exit 1; fi

# ====================================================================
# SRAM pin slack on a routed layout
# ====================================================================

# $(1): layout folder holding shire_tf.odb and shire_tf.spef,
# $(2): output folder. One session for each mode and corner.
define sram_slack_read
	@mkdir -p $(2)
	@for mode in func shift; do for corner in FF SS; do \
	    case $$corner in FF) libs='$(call views_libs,FF)';; SS) libs='$(call views_libs,SS)';; esac; \
	    SLACK_LIBS="$$libs" SLACK_DB=$(1)/shire_tf.odb SLACK_SPEF=$(1)/shire_tf.spef \
	    SLACK_SDC=constraints/$$mode.sdc SLACK_MODE=$$mode SLACK_CORNER=$$corner \
	    SLACK_OUT=$(2)/$${mode}_$$corner.tsv \
	        $(PNR) -no_init -threads 4 -exit eco/sram_gate/slack_read.tcl > $(2)/$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(2)/$${mode}_$$corner.log; exit 1; }; \
	    grep -h '^slack_read:' $(2)/$${mode}_$$corner.log; \
	done; done
	python3 eco/sram_gate/slack_summary.py $(foreach mode,func shift,$(foreach corner,FF SS,$(2)/$(mode)_$(corner).tsv)) \
	    --table $(2)/table.txt --source "$(1)"
endef

# Release 1.1's final layout, read before the ECO script places anything
SG_SLACK_START = $(foreach mode,func shift,$(foreach corner,FF SS,$(SG_BUILD)/slack_start/$(mode)_$(corner).tsv))

.PHONY: sram-gate-slack-start
sram-gate-slack-start: $(SG_SLACK_START)

$(SG_SLACK_START) &: $(ECO_BUILD)/final/shire_tf.odb $(ECO_BUILD)/final/shire_tf.spef eco/sram_gate/slack_read.tcl \
                    eco/sram_gate/slack_summary.py
	$(call sram_slack_read,$(ECO_BUILD)/final,$(SG_BUILD)/slack_start)

include tools/sram_gate.mk

.PHONY: sram-gate sram-gate-place sram-gate-lec-placed sram-gate-lec-final

# ====================================================================
# Layout
# ====================================================================

# Placement: the gates on release 1.1's final database, written as a
# database and a netlist, which must be proved equal to the patched RTL
# before the routing session starts.
SG_PLACE_INPUTS = $(ECO_BUILD)/final/shire_tf.odb $(SG_BUILD)/synth/shire_tf.v eco/sram_gate/place.tcl \
                  flow/config.mk $(SG_SLACK_START)

# The flow's own hold margin
SG_HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/config.mk)

$(eval $(call stamp,sg_place,$(SG_PLACE_INPUTS)))

sram-gate-place: $(SG_BUILD)/place/shire_tf.odb

$(SG_BUILD)/place/shire_tf.odb $(SG_BUILD)/place/shire_tf.v $(SG_BUILD)/place/touched.txt &: $(SUMS)/sg_place.sum
	rm -rf $(SG_BUILD)/place
	mkdir -p $(SG_BUILD)/place
	SG_START=$(ECO_BUILD)/final/shire_tf.odb SG_THREADS=$(THREADS) SG_REPORT=$(SG_BUILD)/place/place.rpt \
	SG_TOUCHED=$(SG_BUILD)/place/touched.txt SG_PLACED=$(SG_BUILD)/place/shire_tf.odb \
	SG_NETLIST=$(SG_BUILD)/place/shire_tf.v SG_SLACK='$(filter %_FF.tsv,$(SG_SLACK_START))' \
	HOLD_SLACK_MARGIN=$(SG_HOLD_MARGIN) \
	    $(call sg_layout_recipe,eco/sram_gate/place.tcl,$(SG_BUILD)/place/place.log)

# The proof writes its pass mark only when it holds.
$(eval $(call stamp,sg_lec,$(SG_BUILD)/place/shire_tf.v $(SG_BUILD)/synth/shire_tf.v $(SG_SRC)/rtl/files.f))

$(SG_BUILD)/place/lec.pass: $(SUMS)/sg_lec.sum
	rm -f $@
	$(call sg_lec_recipe,$(SG_BUILD)/place/shire_tf.v,$(SG_BUILD)/lec_placed)
	touch $@

sram-gate-lec-placed: $(SG_BUILD)/place/lec.pass

# Routing of the touched nets, then the flow's final stage as release
# 1.1's ECO has it
SG_ROUTE_INPUTS = $(SG_BUILD)/place/shire_tf.odb $(SG_BUILD)/place/touched.txt eco/sram_gate/route.tcl \
                  $(FLOW_BUILD)/route.sdc flow/config.mk flow/top_layer_rc.tcl flow/final_report.tcl flow/stage_report.tcl

$(eval $(call stamp,sg_route,$(SG_ROUTE_INPUTS)))

SG_FINAL = $(addprefix $(SG_BUILD)/final/shire_tf.,odb def gds v sdc spef)

sram-gate: $(SG_BUILD)/final/shire_tf.def

$(SG_FINAL) &: $(SUMS)/sg_route.sum $(SG_BUILD)/place/lec.pass
	rm -rf $(SG_ORFS_WORK) $(SG_BUILD)/final $(SG_BUILD)/reports
	mkdir -p $(SG_ORFS_RESULTS) $(SG_BUILD)/final $(SG_BUILD)/reports
	SG_PLACED=$(SG_BUILD)/place/shire_tf.odb SG_TOUCHED=$(SG_BUILD)/place/touched.txt SG_THREADS=$(THREADS) \
	SG_DRC=$(SG_BUILD)/reports/route_drc.rpt SG_OUT=$(SG_ORFS_RESULTS)/5_route.odb \
	    $(call sg_layout_recipe,eco/sram_gate/route.tcl,$(SG_BUILD)/route.log)
	cp $(FLOW_BUILD)/route.sdc $(SG_ORFS_RESULTS)/5_route.sdc
	$(SG_ORFS) do-finish do-gds > $(SG_BUILD)/final.log 2>&1 || { tail -30 $(SG_BUILD)/final.log; exit 1; }
	cat $(SG_BUILD)/reports/final_summary.rpt
	for kind in odb def v sdc spef gds; do \
	    cp $(SG_ORFS_RESULTS)/6_final.$$kind $(SG_BUILD)/final/shire_tf.$$kind || exit 1; \
	done
	cp $(ECO_BUILD)/scan_chains.txt $(SG_BUILD)/scan_chains.txt

sram-gate-lec-final: $(SG_BUILD)/final/shire_tf.v $(SG_BUILD)/synth/shire_tf.v
	$(call sg_lec_recipe,$(SG_BUILD)/final/shire_tf.v,$(SG_BUILD)/lec_final)

# The slack read of the ECO layout, as of release 1.1's
.PHONY: sram-gate-slack
sram-gate-slack: $(SG_BUILD)/final/shire_tf.def
	$(call sram_slack_read,$(SG_BUILD)/final,$(SG_BUILD)/slack)

# The proof must fail on a copy of the placed netlist whose bank 0 gate
# is enabled from the address_enable register's QN net.
.PHONY: sram-gate-lec-bad sram-gate-lec-run
sram-gate-lec-bad: $(SG_BUILD)/place/shire_tf.v $(SG_BUILD)/synth/shire_tf.v
	@mkdir -p $(SG_BUILD)/lec_bad_input
	python3 eco/sram_gate/enable_from_qn.py $(SG_BUILD)/place/shire_tf.v -o $(SG_BUILD)/lec_bad_input/shire_tf.v
	@if $(MAKE) --no-print-directory sram-gate-lec-run SG_LEC_NETLIST=$(SG_BUILD)/lec_bad_input/shire_tf.v \
	        SG_LEC_DIR=$(SG_BUILD)/lec_bad > $(SG_BUILD)/lec_bad_input/run.log 2>&1; then \
	    tail -5 $(SG_BUILD)/lec_bad_input/run.log; echo "FAIL  the proof passed a gate enabled from the QN net"; exit 1; fi; \
	grep -h -m 1 "Verdict" $(SG_BUILD)/lec_bad/run.log | cut -c1-160; \
	echo "sram-gate-lec-bad: the proof refused a gate enabled from the QN net"

sram-gate-lec-run:
	$(call sg_lec_recipe,$(SG_LEC_NETLIST),$(SG_LEC_DIR))

# ====================================================================
# Own checks, sign-off and views of the ECO layout
# ====================================================================

# As for release 1.1's ECO, through the checks' own variables. The scan
# chains are release 1.1's, which this ECO does not change.
SG_CHECK_VARS = CHECK_LAYOUTS=$(SG_BUILD) CHECK_BUILD=$(SG_BUILD)/checks \
                CHECK_FLOORPLAN=$(FLOW_BUILD)/floorplan.odb CHECK_HIERARCHY=$(SG_BUILD)/synth/hierarchy.tsv
SG_VIEW_VARS  = $(SG_CHECK_VARS) VIEWS_BUILD=$(SG_BUILD)/views VIEWS_WORK=$(SG_BUILD)/views_scratch \
                VIEWS_FINAL=$(SG_BUILD)/final POWER_FINAL=$(SG_BUILD)/final POWER_VIEWS=$(SG_BUILD)/views \
                POWER_WORK=$(SG_BUILD)/power_reports_work ECO_INNER=1

SG_SIGNOFF_CONFIG = signoff/shire_tf_sram_gate.toml

.PHONY: sram-gate-own-checks sram-gate-sram-power sram-gate-signoff sram-gate-views sram-gate-signoff-bench

sram-gate-own-checks: $(SG_BUILD)/final/shire_tf.def
	@$(MAKE) --no-print-directory own-checks $(SG_CHECK_VARS)

sram-gate-sram-power:
	python3 checks/sram_power.py $(BUILD)/signoff_sram_gate_full/power/instances.tsv --config $(SG_SIGNOFF_CONFIG)

sram-gate-signoff: sram-gate
	@status=0; \
	signoff run $(SG_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff_sram_gate_full || status=1; \
	$(MAKE) --no-print-directory sram-gate-lec-final || status=1; \
	$(MAKE) --no-print-directory sram-gate-lec-bad || status=1; \
	$(MAKE) --no-print-directory sram-gate-own-checks || status=1; \
	$(MAKE) --no-print-directory sram-gate-power-targets || status=1; \
	python3 flow/check_vt.py --def $(SG_BUILD)/final/shire_tf.def || status=1; \
	$(MAKE) --no-print-directory sram-gate-sram-power || status=1; \
	$(MAKE) --no-print-directory sram-gate-idle-clocks || status=1; \
	$(MAKE) --no-print-directory sram-gate-reset-x || status=1; \
	exit $$status

sram-gate-views: sram-gate
	@$(MAKE) --no-print-directory views $(SG_VIEW_VARS)

ifndef ECO_INNER
views: sram-gate-views
endif

# The configuration's checks that need only the patched sources
sram-gate-signoff-bench: sram-gate-src
	signoff run $(SG_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff_sram_gate_bench

# A table of gated SRAMs (each under 2 mW) must fail when judged without
# the configuration's addition and pass with it, and a configuration
# that adds nothing must fail.
SG_SRAM_TABLE = tests/cases/sram_power_gated/instances.tsv

.PHONY: sram-gate-sram-power-bad
sram-gate-sram-power-bad:
	@mkdir -p $(SG_BUILD)
	@if python3 checks/sram_power.py $(SG_SRAM_TABLE) > $(SG_BUILD)/sram_power_bad.log 2>&1 \
	    || ! grep -q '^FAIL  channel\[0\]' $(SG_BUILD)/sram_power_bad.log; then \
	    cat $(SG_BUILD)/sram_power_bad.log; echo "FAIL  a gated table judged without the addition passed"; exit 1; fi
	@echo "refused  gated table without the addition: $$(grep -c '^FAIL  channel' $(SG_BUILD)/sram_power_bad.log) SRAMs under 2 mW"
	@if python3 checks/sram_power.py $(SG_SRAM_TABLE) --config $(ECO_SIGNOFF_CONFIG) > $(SG_BUILD)/sram_power_bad.log 2>&1 \
	    || ! grep -q 'adds no power' $(SG_BUILD)/sram_power_bad.log; then \
	    cat $(SG_BUILD)/sram_power_bad.log; echo "FAIL  a configuration without macro_mw passed"; exit 1; fi
	@echo "refused  $(ECO_SIGNOFF_CONFIG): $$(grep -m 1 -o 'adds no power.*' $(SG_BUILD)/sram_power_bad.log)"
	@python3 checks/sram_power.py $(SG_SRAM_TABLE) --config $(SG_SIGNOFF_CONFIG) > $(SG_BUILD)/sram_power_bad.log 2>&1 \
	    || { cat $(SG_BUILD)/sram_power_bad.log; echo "FAIL  the gated table with the addition failed"; exit 1; }
	@echo "passed   gated table with the addition: $$(tail -n 1 $(SG_BUILD)/sram_power_bad.log)"

# ====================================================================
# Power targets
# ====================================================================

# Idle, full load and SRAM idle power at TT, from the own power check's
# analysis of the final netlist with the workload run's activity
SG_SRAM_LIB = $(ASAP7_LIBS)/fakeram_256x64.lib

.PHONY: sram-gate-power-targets sram-gate-power-targets-bad
sram-gate-power-targets:
	python3 checks/power_targets.py --load $(SG_BUILD)/checks/power/load.json \
	    --idle $(SG_BUILD)/checks/power/idle.json --sram-lib $(SG_SRAM_LIB)

# Release 1.1's group totals (typed in from its own power check) must
# miss all three targets.
sram-gate-power-targets-bad:
	@mkdir -p $(SG_BUILD)
	@if python3 checks/power_targets.py --load tests/cases/power_targets_bad/load.json \
	    --idle tests/cases/power_targets_bad/idle.json --sram-lib $(SG_SRAM_LIB) > $(SG_BUILD)/power_targets_bad.log 2>&1 \
	    || test $$(grep -c '^FAIL  ' $(SG_BUILD)/power_targets_bad.log) -ne 3; then \
	    cat $(SG_BUILD)/power_targets_bad.log; echo "FAIL  release 1.1's power did not miss the three targets"; exit 1; fi
	@grep '^FAIL  ' $(SG_BUILD)/power_targets_bad.log | sed 's/^FAIL  /refused  /'

# ------------------------------------------------------------------
# Four-state reset run
# ------------------------------------------------------------------

# The reset_x run of mk/sim.mk on the release 1.2 RTL: the SRAM gates'
# latches start unknown, and no control output may stay unknown.
.PHONY: sram-gate-reset-x
sram-gate-reset-x: sram-gate-src
	@mkdir -p $(SG_TB_BUILD)/sim
	@log=$(SG_TB_BUILD)/sim/reset_x.log; \
	$(SIM) --top $(TB_TOP) --timescale 1ns/1ps --threads $(TB_THREADS) $(SG_TB_SOURCES) \
		+test=reset_x +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	tail -n 4 $$log; \
	test $$status -eq 0 && $(TB_VERDICT) || { echo "sram-gate-reset-x: failed, see $$log"; exit 1; }
