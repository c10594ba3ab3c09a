# ====================================================================
# eco.mk
# Release 1.1 border mode, as an ECO on release 1.0
# ====================================================================

ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_TREES   := rtl tb model tests

.PHONY: eco-src

# ====================================================================
# Patched sources
# ====================================================================

# Release 1.0's sources are copied under the build folder and patched
# there, so the committed RTL, testbench and model stay those of 1.0.
ECO_SRC_INPUTS = $(ECO_PATCHES) $(shell find $(ECO_TREES) -type f 2>/dev/null | sort)

$(eval $(call stamp,eco_src,$(ECO_SRC_INPUTS)))

eco-src: $(ECO_SRC)/rtl/files.f

$(ECO_SRC)/rtl/files.f: $(SUMS)/eco_src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	    test ! -s $$patch_file || patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch_file || exit 1; \
	done
	sed -i 's:^rtl/:$(ECO_SRC)/rtl/:' $@

include tools/eco.mk

.PHONY: eco eco-synth eco-logic

# ====================================================================
# Synthesis of the patched RTL
# ====================================================================

# The patched RTL's netlist is the reference of the ECO's equivalence
# checks. It is not placed.
ECO_SYNTH_INPUTS = $(ECO_SRC)/rtl/files.f $(ECO_PATCHES) rtl/files.f $(RTL_FILES) constraints/func.sdc \
                   tools/synth.tcl flow/hierarchy.py

$(eval $(call stamp,eco_synth,$(ECO_SYNTH_INPUTS)))

eco-synth: $(ECO_BUILD)/synth/shire_tf.v

$(ECO_BUILD)/synth/shire_tf.v $(ECO_BUILD)/synth/hierarchy.tsv &: $(SUMS)/eco_synth.sum $(ECO_SRC)/rtl/files.f
	rm -rf $(ECO_BUILD)/synth
	mkdir -p $(ECO_BUILD)/synth
	$(call synth_recipe,$(ECO_BUILD)/synth,$(ECO_SRC)/rtl/files.f,constraints/func.sdc)
	python3 flow/hierarchy.py --files $(ECO_SRC)/rtl/files.f -o $(ECO_BUILD)/synth/hierarchy.tsv \
	    --lib $(ASAP7_LIBS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib --lib $(ASAP7_LIBS)/fakeram_256x64.lib

# ====================================================================
# Added gates
# ====================================================================

$(eval $(call stamp,eco_logic,eco/border_logic.v eco/border_logic.sdc tools/eco.mk))

eco-logic: $(ECO_BUILD)/logic/border_logic.v

$(ECO_BUILD)/logic/border_logic.v: $(SUMS)/eco_logic.sum
	mkdir -p $(@D)
	$(call eco_logic_recipe,$@,border_logic,eco/border_logic.v,eco/border_logic.sdc)

# ====================================================================
# Layout
# ====================================================================

# The ECO starts from release 1.0's final database and writes a routed
# database, which the flow's final stage extracts, reports and streams
# to GDS as it did for release 1.0.
ECO_LAYOUT_INPUTS = $(FLOW_BUILD)/final/shire_tf.odb $(FLOW_BUILD)/route.sdc $(FLOW_BUILD)/scan_chains.txt \
                    $(ECO_BUILD)/logic/border_logic.v $(ECO_BUILD)/synth/shire_tf.v eco/eco.tcl \
                    flow/config.mk flow/top_layer_rc.tcl flow/final_report.tcl flow/stage_report.tcl

$(eval $(call stamp,eco_layout,$(ECO_LAYOUT_INPUTS)))

ECO_FINAL = $(addprefix $(ECO_BUILD)/final/shire_tf.,odb def gds v sdc spef)

eco: $(ECO_BUILD)/final/shire_tf.def

$(ECO_FINAL) $(ECO_BUILD)/scan_chains.txt &: $(SUMS)/eco_layout.sum
	rm -rf $(ECO_ORFS_WORK) $(ECO_BUILD)/final $(ECO_BUILD)/reports
	mkdir -p $(ECO_ORFS_RESULTS) $(ECO_BUILD)/final $(ECO_BUILD)/reports
	ECO_START=$(FLOW_BUILD)/final/shire_tf.odb ECO_SYNTH=$(ECO_BUILD)/synth/shire_tf.v \
	ECO_LOGIC=$(ECO_BUILD)/logic/border_logic.v ECO_CHAINS_IN=$(FLOW_BUILD)/scan_chains.txt \
	ECO_CHAINS_OUT=$(ECO_BUILD)/scan_chains.txt ECO_REPORT=$(ECO_BUILD)/reports/eco.rpt \
	ECO_DRC=$(ECO_BUILD)/reports/eco_drc.rpt ECO_OUT=$(ECO_ORFS_RESULTS)/5_route.odb ECO_THREADS=$(THREADS) \
	ECO_LIBS="$(SS_LIBS)" ECO_SDC=$(FLOW_BUILD)/route.sdc ECO_RC=$(ASAP7_DIR)/setRC.tcl \
	    $(call eco_layout_recipe,$(ECO_BUILD)/eco.log)
	cp $(FLOW_BUILD)/route.sdc $(ECO_ORFS_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish do-gds > $(ECO_BUILD)/final.log 2>&1 || { tail -30 $(ECO_BUILD)/final.log; exit 1; }
	cat $(ECO_BUILD)/reports/final_summary.rpt
	for kind in odb def v sdc spef gds; do \
	    cp $(ECO_ORFS_RESULTS)/6_final.$$kind $(ECO_BUILD)/final/shire_tf.$$kind || exit 1; \
	done

# ====================================================================
# Own checks, sign-off and views of the ECO layout
# ====================================================================

# The project's checks and views run on the ECO layout through their
# own variables. The starting utilization is that of release 1.0's
# floorplan, which the ECO keeps.
ECO_CHECK_VARS = CHECK_LAYOUTS=$(ECO_BUILD) CHECK_BUILD=$(ECO_BUILD)/checks \
                 CHECK_FLOORPLAN=$(FLOW_BUILD)/floorplan.odb CHECK_HIERARCHY=$(ECO_BUILD)/synth/hierarchy.tsv
ECO_VIEW_VARS  = $(ECO_CHECK_VARS) VIEWS_BUILD=$(ECO_BUILD)/views VIEWS_WORK=$(ECO_BUILD)/views_scratch \
                 VIEWS_FINAL=$(ECO_BUILD)/final POWER_FINAL=$(ECO_BUILD)/final POWER_VIEWS=$(ECO_BUILD)/views \
                 POWER_WORK=$(ECO_BUILD)/power_reports_work ECO_INNER=1

ECO_SIGNOFF_CONFIG = signoff/shire_tf_eco.toml

.PHONY: eco-own-checks eco-sram-power eco-signoff eco-views

eco-own-checks: $(ECO_BUILD)/final/shire_tf.def
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)

eco-sram-power:
	python3 checks/sram_power.py $(BUILD)/signoff_eco_full/power/instances.tsv

eco-signoff: eco
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff_eco_full || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-sram-power || status=1; \
	$(MAKE) --no-print-directory eco-idle-clocks || status=1; \
	exit $$status

eco-views: eco
	@$(MAKE) --no-print-directory views $(ECO_VIEW_VARS)

# make views writes release 1.0's views and then the ECO's.
ifndef ECO_INNER
views: eco-views
endif

# ====================================================================
# Continuous integration
# ====================================================================

.PHONY: eco-signoff-bench eco-model-test

# The ECO configuration's checks that need only the patched sources
eco-signoff-bench: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff_eco_bench

eco-model-test: eco-src
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model

include eco/bench.mk
include eco/sram_gate/sram_gate.mk
