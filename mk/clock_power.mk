# ====================================================================
# clock_power.mk
# Release 1.3: the clock power respin of release 1.2's RTL
# ====================================================================

# The respin runs the stages of mk/flow.mk in a build folder of its own,
# on release 1.2's patched sources (eco/sram_gate/sram_gate.mk), with
# the flow settings of flow/clock_power.mk.
CP_BUILD       := $(BUILD)/clock_power
CP_CONFIG       = flow/clock_power.mk
CP_CTS_HOOKS    = flow/clock_power_cts.tcl tools/clock_power_cts.tcl flow/clock_power_attach.tcl
CP_GRT_HOOKS    = flow/clock_power_grt.tcl
CP_ROUTE_HOOKS  = tools/clock_power_route.tcl

# Pins are copied from release 1.0's placed DEF, whose pins every later
# release keeps.
CP_PIN_SOURCE  := $(BUILD)/shire_tf/place.def

CP_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(CP_BUILD) RTL_LIST=$(SG_SRC)/rtl/files.f \
          FLOW_CONFIG=$(CP_CONFIG) FLOW_CTS_EXTRA='$(CP_CTS_HOOKS)' \
          FLOW_GRT_EXTRA='$(CP_GRT_HOOKS)' FLOW_ROUTE_EXTRA='$(CP_ROUTE_HOOKS)' \
          FLOW_FLOORPLAN_EXTRA='flow/pins_from_def.tcl $(CP_PIN_SOURCE)' PIN_SOURCE_DEF=$(abspath $(CP_PIN_SOURCE))

CP_STAGES = synth floorplan place cts grt route final

.PHONY: $(addprefix clock-power-,$(CP_STAGES)) clock-power

$(addprefix clock-power-,$(CP_STAGES)): clock-power-%: sram-gate-src $(CP_PIN_SOURCE)
	$(CP_FLOW) $*

clock-power: clock-power-final

# ====================================================================
# Trial tree
# ====================================================================

# Arrival groups, hold by group, SRAM input hold and the read-data
# paths on a stage's database, one session for each mode and corner.
# Without a SPEF the wires are estimated from the placement.
CP_TRIAL_DB   ?= $(CP_BUILD)/cts.odb
CP_TRIAL_SPEF ?=
CP_TRIAL_OUT  ?= $(CP_BUILD)/trial

.PHONY: clock-power-trial
clock-power-trial:
	@rm -rf $(CP_TRIAL_OUT)
	@mkdir -p $(CP_TRIAL_OUT)
	@for mode in func shift; do for corner in FF SS; do \
	    case $$corner in FF) libs='$(call views_libs,FF)';; SS) libs='$(call views_libs,SS)';; esac; \
	    TRIAL_LIBS="$$libs" TRIAL_DB=$(CP_TRIAL_DB) TRIAL_SPEF='$(CP_TRIAL_SPEF)' TRIAL_SDC=constraints/$$mode.sdc \
	    TRIAL_MODE=$$mode TRIAL_CORNER=$$corner TRIAL_OUT=$(CP_TRIAL_OUT)/$${mode}_$$corner.tsv \
	    PLATFORM_DIR=$(ASAP7_DIR) $(PNR) -no_init -threads 2 -exit flow/clock_power_trial.tcl \
	        > $(CP_TRIAL_OUT)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	@for file in $(foreach mode,func shift,$(foreach corner,FF SS,$(CP_TRIAL_OUT)/$(mode)_$(corner).tsv)); do \
	    test -s $$file || { echo "FAIL  clock-power-trial: no $$file, see its log"; exit 1; }; \
	    grep -v '^#' $$file; \
	done

# ====================================================================
# Equivalence
# ====================================================================

# The placed and the final netlist are each proved equal to release
# 1.2's patched RTL, scan held off as in the flow's own check.
.PHONY: clock-power-lec-placed clock-power-lec-final

clock-power-lec-placed: sram-gate-src
	$(CP_FLOW) lec LEC_DIR=$(CP_BUILD)/lec_placed

clock-power-lec-final: sram-gate-src
	$(CP_FLOW) lec LEC_DIR=$(CP_BUILD)/lec_final LEC_NETLIST=$(CP_BUILD)/final/shire_tf.v

# ====================================================================
# Own checks, targets, sign-off and views
# ====================================================================

CP_CHECK_VARS = CHECK_LAYOUTS=$(CP_BUILD) CHECK_BUILD=$(CP_BUILD)/checks \
                CHECK_FLOORPLAN=$(CP_BUILD)/floorplan.odb CHECK_HIERARCHY=$(CP_BUILD)/synth/hierarchy.tsv
CP_VIEW_VARS  = $(CP_CHECK_VARS) VIEWS_BUILD=$(CP_BUILD)/views VIEWS_WORK=$(CP_BUILD)/views_scratch \
                VIEWS_FINAL=$(CP_BUILD)/final POWER_FINAL=$(CP_BUILD)/final POWER_VIEWS=$(CP_BUILD)/views \
                POWER_WORK=$(CP_BUILD)/power_reports_work ECO_INNER=1

CP_SIGNOFF_CONFIG = signoff/shire_tf_clock_power.toml

.PHONY: clock-power-own-checks clock-power-sram-power clock-power-power-targets clock-power-arrival \
        clock-power-arrival-bad clock-power-signoff clock-power-views clock-power-signoff-bench

clock-power-own-checks: clock-power-final
	@$(MAKE) --no-print-directory own-checks $(CP_CHECK_VARS)

clock-power-sram-power:
	python3 checks/sram_power.py $(BUILD)/signoff_clock_power_full/power/instances.tsv --config $(CP_SIGNOFF_CONFIG)

# Release 1.3's targets beside those of release 1.2, from the own power
# check's analysis of the final netlist with the workload's activity
clock-power-power-targets:
	python3 checks/power_targets.py --load $(CP_BUILD)/checks/power/load.json \
	    --idle $(CP_BUILD)/checks/power/idle.json --sram-lib $(SG_SRAM_LIB) \
	    --load-max-mw 35.0 --idle-max-mw 1.5 --clock-max-mw 7.0 --standard-max-mw 19.0 --release 1.3

# Mean register arrival at SS and FF within 5 ps of release 1.2's, as
# the flow's final reports of both layouts give it
CP_ARRIVAL = python3 checks/mean_arrival.py --within 5

clock-power-arrival:
	$(CP_ARRIVAL) --reference $(SG_BUILD)/reports/final_summary.rpt --layout $(CP_BUILD)/reports/final_summary.rpt

clock-power-arrival-bad:
	@if $(CP_ARRIVAL) --reference tests/cases/mean_arrival_bad/reference.rpt \
	    --layout tests/cases/mean_arrival_bad/layout.rpt > $(BUILD)/mean_arrival_bad.log 2>&1 \
	    || ! grep -q '^FAIL  mean arrival slow' $(BUILD)/mean_arrival_bad.log; then \
	    cat $(BUILD)/mean_arrival_bad.log; echo "FAIL  a layout 21.9 ps late at SS passed the arrival check"; exit 1; fi
	@echo "refused  $$(grep -m 1 '^FAIL  mean arrival slow' $(BUILD)/mean_arrival_bad.log | cut -c7-)"

# The whole sign-off, then the own checks, which run even when it fails
clock-power-signoff: clock-power-final
	@status=0; \
	signoff run $(CP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff_clock_power_full || status=1; \
	$(MAKE) --no-print-directory clock-power-lec-final || status=1; \
	$(MAKE) --no-print-directory clock-power-own-checks || status=1; \
	$(MAKE) --no-print-directory clock-power-power-targets || status=1; \
	$(MAKE) --no-print-directory clock-power-arrival || status=1; \
	python3 flow/check_vt.py --def $(CP_BUILD)/final/shire_tf.def || status=1; \
	$(CP_FLOW) check-floorplan || status=1; \
	$(MAKE) --no-print-directory clock-power-sram-power || status=1; \
	$(MAKE) --no-print-directory sram-gate-idle-clocks || status=1; \
	$(MAKE) --no-print-directory sram-gate-reset-x || status=1; \
	exit $$status

clock-power-views: clock-power-final
	@$(MAKE) --no-print-directory views $(CP_VIEW_VARS)

ifndef ECO_INNER
views: clock-power-views
endif

# The configuration's checks that need only the patched sources
clock-power-signoff-bench: sram-gate-src
	signoff run $(CP_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff_clock_power_bench

# Release 1.1's group totals must miss all five release 1.3 targets.
.PHONY: clock-power-power-targets-bad
clock-power-power-targets-bad:
	@mkdir -p $(CP_BUILD)
	@if python3 checks/power_targets.py --load tests/cases/power_targets_bad/load.json \
	    --idle tests/cases/power_targets_bad/idle.json --sram-lib $(SG_SRAM_LIB) \
	    --load-max-mw 35.0 --idle-max-mw 1.5 --clock-max-mw 7.0 --standard-max-mw 19.0 --release 1.3 \
	    > $(CP_BUILD)/power_targets_bad.log 2>&1 || test $$(grep -c '^FAIL  ' $(CP_BUILD)/power_targets_bad.log) -ne 5; then \
	    cat $(CP_BUILD)/power_targets_bad.log; echo "FAIL  release 1.1's power did not miss the five release 1.3 targets"; exit 1; fi
	@grep '^FAIL  ' $(CP_BUILD)/power_targets_bad.log | sed 's/^FAIL  /refused  /'
