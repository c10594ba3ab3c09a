# ====================================================================
# flow.mk
# Synthesis, floorplan and placement of shire_tf
# ====================================================================

FLOW_BUILD   := $(BUILD)/shire_tf
SUMS         := $(FLOW_BUILD)/sums
RTL_LIST     ?= rtl/files.f
FLOW_OUTLINE ?= flow/outline.mk
FLOW_CONFIG  ?= flow/config.mk
# Functional constraints that synthesis and the flow's repairs are given
FLOW_SDC     ?= constraints/func.sdc
# Flow settings files that FLOW_CONFIG includes, which every layout
# stage depends on as it does on FLOW_CONFIG
FLOW_CONFIG_DEPS ?=
# Hook scripts of a configuration other than flow/config.mk's
FLOW_FLOORPLAN_EXTRA ?=
FLOW_CTS_EXTRA ?=
FLOW_GRT_EXTRA ?=
FLOW_ROUTE_EXTRA ?=
RTL_FILES     = $(shell sed -e 's://.*::' -e 's:\#.*::' -e '/^[+-]/d' $(RTL_LIST) 2>/dev/null)

# Cells that layout may not add. DFFHQx4 has no scan twin, and the
# platform's own list is replaced on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# This fragment is read ahead of the Makefile's own targets, so its
# help target is named as the default here.
.DEFAULT_GOAL := help

include tools/flow.mk

.PHONY: synth outline floorplan place cts grt route final check-floorplan check-floorplan-bad check-vt FORCE
FORCE:

# ====================================================================
# Content stamps
# ====================================================================

# A stamp holds the checksums of a stage's inputs and is rewritten only
# when one of them changes, so a stage reruns on content, not on dates.
# Inputs that are made by an earlier stage are brought up to date first.
# $(1): stamp name, $(2): input files
define stamp
$(SUMS)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_INPUTS     = $(RTL_LIST) $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl flow/hierarchy.py
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth/shire_tf.v $(FLOW_BUILD)/synth/hierarchy.tsv $(FLOW_SDC) \
                   $(FLOW_CONFIG) $(FLOW_OUTLINE) flow/floorplan_setup.tcl flow/pins.tcl flow/scan_swap.tcl \
                   flow/macros.tcl flow/pdn.tcl flow/pdn_check.tcl $(FLOW_FLOORPLAN_EXTRA) $(FLOW_CONFIG_DEPS)
PLACE_INPUTS     = $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/floorplan.sdc $(FLOW_BUILD)/synth/hierarchy.tsv \
                   $(FLOW_CONFIG) flow/regions.tcl flow/regions_release.tcl flow/scan_stitch.tcl \
                   flow/place_repair.tcl flow/place_report.tcl $(FLOW_CONFIG_DEPS)

CTS_INPUTS       = $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/place.sdc $(FLOW_SDC) $(FLOW_CONFIG) \
                   flow/cts_setup.tcl flow/sram_clock_attach.tcl flow/stage_report.tcl $(FLOW_CTS_EXTRA) $(FLOW_CONFIG_DEPS)
GRT_INPUTS       = $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/cts.sdc $(FLOW_CONFIG) flow/grt_setup.tcl \
                   flow/grt_repair.tcl flow/stage_report.tcl $(FLOW_GRT_EXTRA) $(FLOW_CONFIG_DEPS)
ROUTE_INPUTS     = $(FLOW_BUILD)/grt.odb $(FLOW_BUILD)/grt.sdc $(FLOW_CONFIG) flow/route_setup.tcl \
                   flow/route_report.tcl $(FLOW_ROUTE_EXTRA) $(FLOW_CONFIG_DEPS)
FINAL_INPUTS     = $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.sdc $(FLOW_CONFIG) flow/top_layer_rc.tcl \
                   flow/final_report.tcl flow/stage_report.tcl $(FLOW_CONFIG_DEPS)

$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,grt,$(GRT_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stamp,final,$(FINAL_INPUTS)))

# ====================================================================
# Synthesis
# ====================================================================

synth: $(FLOW_BUILD)/synth/shire_tf.v

$(FLOW_BUILD)/synth/shire_tf.v $(FLOW_BUILD)/synth/cells.rpt $(FLOW_BUILD)/synth/hierarchy.tsv &: $(SUMS)/synth.sum
	@test -s $(RTL_LIST) || { echo "synth: $(RTL_LIST) is missing"; exit 1; }
	rm -rf $(FLOW_BUILD)/synth
	mkdir -p $(FLOW_BUILD)/synth
	$(call synth_recipe,$(FLOW_BUILD)/synth,$(RTL_LIST),$(FLOW_SDC))
	python3 flow/hierarchy.py --files $(RTL_LIST) -o $(FLOW_BUILD)/synth/hierarchy.tsv \
	    --lib $(ASAP7_LIBS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib --lib $(ASAP7_LIBS)/fakeram_256x64.lib

# The outline is fixed at the first synthesis and then kept, so it is
# rewritten only on request.
outline: $(FLOW_BUILD)/synth/cells.rpt
	python3 flow/outline.py --cells $< -o $(FLOW_OUTLINE) \
	    --seq-lib $(ASAP7_LIBS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	    --macro-lef $(ASAP7_DIR)/lef/fakeram_256x64.lef

# ====================================================================
# Floorplan and placement
# ====================================================================

floorplan: $(FLOW_BUILD)/floorplan.odb

$(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/floorplan.sdc &: $(SUMS)/floorplan.sum
	@test -f $(FLOW_OUTLINE) || { echo "floorplan: no outline yet, run make outline"; exit 1; }
	$(floorplan_recipe)

place: $(FLOW_BUILD)/place.odb

$(FLOW_BUILD)/place.odb $(FLOW_BUILD)/place.sdc $(FLOW_BUILD)/place.def $(FLOW_BUILD)/place.v \
$(FLOW_BUILD)/scan_chains.txt &: $(SUMS)/place.sum
	$(place_recipe)

# ====================================================================
# Clock tree and routing
# ====================================================================

cts: $(FLOW_BUILD)/cts.odb

$(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/cts.sdc $(FLOW_BUILD)/cts.def &: $(SUMS)/cts.sum
	$(cts_recipe)

grt: $(FLOW_BUILD)/grt.odb

$(FLOW_BUILD)/grt.odb $(FLOW_BUILD)/grt.sdc $(FLOW_BUILD)/grt.def &: $(SUMS)/grt.sum
	$(grt_recipe)

route: $(FLOW_BUILD)/route.odb

$(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.sdc $(FLOW_BUILD)/route.def &: $(SUMS)/route.sum
	$(route_recipe)

# Final database, DEF, GDS, netlist, SDC and SPEF, as sign-off reads them
FINAL_FILES = $(addprefix $(FLOW_BUILD)/final/shire_tf.,odb def gds v sdc spef)

final: $(FLOW_BUILD)/final/shire_tf.def

$(FINAL_FILES) &: $(SUMS)/final.sum
	$(final_recipe)

# ====================================================================
# Floorplan check
# ====================================================================

check-floorplan: $(FLOW_BUILD)/place.def
	python3 flow/check_floorplan.py --def $< --outline $(FLOW_OUTLINE) --config $(FLOW_CONFIG) \
	    --macro-lef $(ASAP7_DIR)/lef/fakeram_256x64.lef

check-vt: $(FLOW_BUILD)/place.def
	python3 flow/check_vt.py --def $<

# A placed DEF with a turned SRAM, a row in a keep-out and a request pin
# on the south edge, which the check must refuse.
check-floorplan-bad:
	@python3 flow/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	    --outline tests/cases/floorplan_bad/outline.mk --config flow/config.mk \
	    --macro-lef $(ASAP7_DIR)/lef/fakeram_256x64.lef > $(BUILD)/floorplan_bad.log 2>&1; \
	status=$$?; grep -v '^PASS' $(BUILD)/floorplan_bad.log; \
	test $$status -ne 0 || { echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; }; \
	for item in 'orientation FN' 'keep-outs' 'pins of the request'; do \
	    grep -q "^FAIL .*$$item" $(BUILD)/floorplan_bad.log || \
	        { echo "check-floorplan-bad: no failure for $$item"; exit 1; }; \
	done; \
	echo "check-floorplan-bad: refused as expected"

# ====================================================================
# Placement checks
# ====================================================================

# The placed stage fails on an unconstrained endpoint or a constraint
# that matched nothing. An illegal macro or an open supply already
# stops the floorplan itself.
PLACE_CHECKS ?= $(FLOW_BUILD)/reports/place_checks.rpt
PLACE_LOGS   ?= $(FLOW_BUILD)/floorplan.log $(FLOW_BUILD)/place.log

.PHONY: check-place check-place-bad

check-place: $(FLOW_BUILD)/place.def
	@test -s $(PLACE_CHECKS) || { echo "check-place: no $(PLACE_CHECKS)"; exit 1; }
	@for log in $(PLACE_LOGS); do test -s $$log || { echo "check-place: no $$log"; exit 1; }; done
	@grep -q '^check_setup 1$$' $(PLACE_CHECKS) || \
	    { echo "check-place: unconstrained or unclocked endpoints, see $(FLOW_BUILD)/place.log"; exit 1; }
	@if grep -h 'not found\.' $(PLACE_LOGS); then \
	    echo "check-place: a name in the constraints matched nothing"; exit 1; fi
	@echo "check-place: every endpoint constrained, every constraint matched"

check-place-bad:
	@if $(MAKE) --no-print-directory check-place PLACE_CHECKS=tests/cases/place_bad/place_checks.rpt \
	    PLACE_LOGS=tests/cases/place_bad/floorplan.log; then \
	    echo "check-place-bad: the check passed a bad placement"; exit 1; \
	else echo "check-place-bad: refused as expected"; fi
