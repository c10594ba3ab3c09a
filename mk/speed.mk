# ====================================================================
# speed.mk
# Release 1.4: the 1.1 GHz speed grade of release 1.2's RTL
# ====================================================================

# The speed grade runs the stages of mk/flow.mk in a build folder of
# its own, on release 1.2's patched sources (eco/sram_gate/sram_gate.mk),
# with the flow settings of flow/speed.mk and the 909 ps constraints.
SP_BUILD       := $(BUILD)/speed
SP_CONFIG       = flow/speed.mk
SP_SDC          = constraints/func_speed.sdc
SP_CTS_HOOKS    = $(CP_CTS_HOOKS) flow/speed_cts.tcl flow/gate_split.tcl flow/lvt_first.tcl flow/scan_restitch.tcl
SP_GRT_HOOKS    = $(CP_GRT_HOOKS) flow/speed_grt_setup.tcl flow/lvt_first.tcl
SP_ROUTE_HOOKS  = tools/speed_route.tcl

# Pins are copied from release 1.0's placed DEF, as for release 1.3,
# whose pins the frozen check compares them with.
SP_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(SP_BUILD) RTL_LIST=$(SG_SRC)/rtl/files.f \
          FLOW_CONFIG=$(SP_CONFIG) FLOW_SDC=$(SP_SDC) FLOW_CTS_EXTRA='$(SP_CTS_HOOKS)' \
          FLOW_GRT_EXTRA='$(SP_GRT_HOOKS)' FLOW_ROUTE_EXTRA='$(SP_ROUTE_HOOKS)' \
          FLOW_FLOORPLAN_EXTRA='flow/pins_from_def.tcl $(CP_PIN_SOURCE)' \
          FLOW_CONFIG_DEPS='flow/clock_power.mk flow/config.mk flow/speed_resize.tcl flow/lvt_first.tcl' \
          PIN_SOURCE_DEF=$(abspath $(CP_PIN_SOURCE))

SP_STAGES = synth floorplan place cts grt route final

.PHONY: $(addprefix speed-,$(SP_STAGES)) speed

$(addprefix speed-,$(SP_STAGES)): speed-%: sram-gate-src $(CP_PIN_SOURCE)
	$(SP_FLOW) $*

speed: speed-final

# ====================================================================
# Checks of the placed database
# ====================================================================

# Release 1.4's placement held to its own constraints and flow
# settings, as CI runs it: no unconstrained endpoint and no constraint
# that matches nothing, the floorplan check on the settings of
# flow/speed.mk, the starting utilization band, the Vt mix, and
# sign-off's early run on the placed DEF.
.PHONY: speed-check-place speed-check-floorplan speed-check-vt speed-signoff-early

speed-check-place: speed-place
	$(SP_FLOW) check-place

speed-check-floorplan: speed-place
	$(SP_FLOW) check-floorplan
	$(MAKE) --no-print-directory own-utilization-start $(SP_CHECK_VARS)

speed-check-vt: speed-place
	$(SP_FLOW) check-vt

speed-signoff-early: speed-place
	signoff run $(SP_SIGNOFF_CONFIG) --early $(SP_BUILD)/place.def -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff_speed_early

# ====================================================================
# Measurement
# ====================================================================

# Endpoint slack by path class on a stage's database, one session for
# each mode and corner: flow/endpoint_slack.tcl writes every endpoint's
# slack and the cells of the paths below SP_CENSUS_BELOW_PS, and
# scripts/path_classes.py counts them by class and unit. Without SPEF
# files the wires are estimated from the placement; before the tree the
# clock is ideal (SP_SLACK_PROPAGATED 0).
SP_SLACK_DB         ?= $(SP_BUILD)/place.odb
SP_SLACK_SPEF_SS    ?=
SP_SLACK_SPEF_FF    ?=
SP_SLACK_PROPAGATED ?= 0
SP_SLACK_OUT        ?= $(SP_BUILD)/slack
SP_CENSUS_BELOW_PS  ?= 0
SP_SLACK_SDC_func    = $(SP_SDC)
SP_SLACK_SDC_shift   = constraints/shift.sdc

.PHONY: speed-slack speed-measure-final
speed-slack:
	@rm -rf $(SP_SLACK_OUT)
	@mkdir -p $(SP_SLACK_OUT)
	@for mode in func shift; do for corner in SS FF; do \
	    case $$corner in FF) libs='$(call views_libs,FF)'; spef='$(SP_SLACK_SPEF_FF)';; \
	                     SS) libs='$(call views_libs,SS)'; spef='$(SP_SLACK_SPEF_SS)';; esac; \
	    case $$mode in func) sdc=$(SP_SLACK_SDC_func);; shift) sdc=$(SP_SLACK_SDC_shift);; esac; \
	    SLACK_LIBS="$$libs" SLACK_DB=$(SP_SLACK_DB) SLACK_SPEF="$$spef" SLACK_SDC=$$sdc \
	    SLACK_PROPAGATED=$(SP_SLACK_PROPAGATED) SLACK_MODE=$$mode SLACK_CORNER=$$corner \
	    CENSUS_BELOW_PS=$(SP_CENSUS_BELOW_PS) SLACK_OUT=$(SP_SLACK_OUT)/$${mode}_$$corner.tsv \
	    PLATFORM_DIR=$(ASAP7_DIR) $(PNR) -no_init -threads 2 -exit flow/endpoint_slack.tcl \
	        > $(SP_SLACK_OUT)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	@for file in $(foreach mode,func shift,$(foreach corner,SS FF,$(SP_SLACK_OUT)/$(mode)_$(corner).tsv)); do \
	    test -s $$file || { echo "FAIL  speed-slack: no $$file, see its log"; exit 1; }; done
	python3 scripts/path_classes.py --below-ps $(SP_CENSUS_BELOW_PS) \
	    $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)/$(corner)=$(SP_SLACK_OUT)/$(mode)_$(corner).tsv)) \
	    > $(SP_SLACK_OUT)/classes.txt
	@head -n 60 $(SP_SLACK_OUT)/classes.txt

# Release 1.3's final layout timed at 909 ps by sign-off (timing only,
# both modes, its corners, derates and extraction), counted by class;
# the cells of the failing paths are read on sign-off's SPEF files.
SP_MEASURE = $(BUILD)/signoff_speed_measure

speed-measure-final:
	signoff run signoff/shire_tf_speed.toml --only timing -D layout=$(CP_BUILD) -j $(SIGNOFF_JOBS) \
	    --out $(SP_MEASURE) || true
	python3 scripts/path_classes.py \
	    $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)/$(corner)=$(SP_MEASURE)/timing/$(mode)/$(corner)/sta.tsv)) \
	    > $(SP_BUILD)/measure_final_classes.txt
	$(MAKE) --no-print-directory speed-slack SP_SLACK_DB=$(CP_BUILD)/final/shire_tf.odb SP_SLACK_PROPAGATED=1 \
	    SP_SLACK_SPEF_SS=$(SP_MEASURE)/parasitics/SS.spef SP_SLACK_SPEF_FF=$(SP_MEASURE)/parasitics/FF.spef \
	    SP_SLACK_OUT=$(SP_BUILD)/measure_final

# ====================================================================
# Equivalence
# ====================================================================

# The placed and the final netlist are each proved equal to release
# 1.2's patched RTL, scan held off as in the flow's own check.
.PHONY: speed-lec-placed speed-lec-final

speed-lec-placed: sram-gate-src
	$(SP_FLOW) lec LEC_DIR=$(SP_BUILD)/lec_placed

speed-lec-final: sram-gate-src
	$(SP_FLOW) lec LEC_DIR=$(SP_BUILD)/lec_final LEC_NETLIST=$(SP_BUILD)/final/shire_tf.v

# ====================================================================
# Own checks, targets, sign-off and views
# ====================================================================

# The power check's workload runs at the 909 ps clock and its analysis
# reads the 909 ps constraints.
SP_CHECK_VARS = CHECK_LAYOUTS=$(SP_BUILD) CHECK_BUILD=$(SP_BUILD)/checks \
                CHECK_FLOORPLAN=$(SP_BUILD)/floorplan.odb CHECK_HIERARCHY=$(SP_BUILD)/synth/hierarchy.tsv \
                CHECK_SDC=$(SP_SDC) CHECK_PERIOD_NS=0.909
SP_VIEW_VARS  = $(SP_CHECK_VARS) VIEWS_BUILD=$(SP_BUILD)/views VIEWS_WORK=$(SP_BUILD)/views_scratch \
                VIEWS_FINAL=$(SP_BUILD)/final VIEWS_FUNC_SDC=$(SP_SDC) POWER_FINAL=$(SP_BUILD)/final \
                POWER_VIEWS=$(SP_BUILD)/views POWER_WORK=$(SP_BUILD)/power_reports_work \
                POWER_SDC=$(SP_SDC) ECO_INNER=1

SP_SIGNOFF_CONFIG = signoff/shire_tf_speed.toml
SP_SIGNOFF_OUT    = $(BUILD)/signoff_speed_full

.PHONY: speed-own-checks speed-sram-power speed-sram-power-bad speed-power-targets speed-power-targets-bad \
        speed-arrival speed-arrival-bad speed-signoff speed-views speed-signoff-bench

speed-own-checks: speed-final
	@$(MAKE) --no-print-directory own-checks $(SP_CHECK_VARS)

# At 1.1 GHz the workload alone charges each SRAM about 2.1 to 2.2 mW,
# so the bar is the 2.2 mW that the configuration adds.
SP_SRAM_BAR = --min-mw 2.2

speed-sram-power:
	python3 checks/sram_power.py $(SP_SIGNOFF_OUT)/power/instances.tsv --config $(SP_SIGNOFF_CONFIG) $(SP_SRAM_BAR)

# The 1.1 GHz table of a release 1.4 drop run judged without the
# addition must fail, and with it pass.
SP_SRAM_TABLE = tests/cases/sram_power_speed/instances.tsv

speed-sram-power-bad:
	@mkdir -p $(SP_BUILD)
	@if python3 checks/sram_power.py $(SP_SRAM_TABLE) $(SP_SRAM_BAR) > $(SP_BUILD)/sram_power_bad.log 2>&1 \
	    || ! grep -q '^FAIL  channel' $(SP_BUILD)/sram_power_bad.log; then \
	    cat $(SP_BUILD)/sram_power_bad.log; echo "FAIL  a 1.1 GHz table without the addition passed"; exit 1; fi
	@echo "refused  1.1 GHz table without the addition: $$(grep -c '^FAIL  channel' $(SP_BUILD)/sram_power_bad.log) SRAMs under 2.2 mW"
	@python3 checks/sram_power.py $(SP_SRAM_TABLE) --config $(SP_SIGNOFF_CONFIG) $(SP_SRAM_BAR) \
	    > $(SP_BUILD)/sram_power_bad.log 2>&1 \
	    || { cat $(SP_BUILD)/sram_power_bad.log; echo "FAIL  the 1.1 GHz table with the addition failed"; exit 1; }
	@echo "passed   1.1 GHz table with the addition: $$(tail -n 1 $(SP_BUILD)/sram_power_bad.log)"

# Release 1.4's targets at 1.1 GHz, from the own power check's analysis
# of the final netlist with the workload's activity at 909 ps
SP_TARGETS = --load-max-mw 40.0 --idle-max-mw 1.6 --clock-max-mw 7.7 --standard-max-mw 22.0 --release 1.4

speed-power-targets:
	python3 checks/power_targets.py --load $(SP_BUILD)/checks/power/load.json \
	    --idle $(SP_BUILD)/checks/power/idle.json --sram-lib $(SG_SRAM_LIB) $(SP_TARGETS)

# Release 1.1's group totals (run r13) must miss four of the five
# release 1.4 targets: its SRAMs run free, so idle, full load and SRAM
# idle miss, and its tree of 9.4 mW misses the clock target. Its
# standard cells (21.3 mW at 1.0 GHz) pass 22.0 mW.
speed-power-targets-bad:
	@mkdir -p $(SP_BUILD)
	@if python3 checks/power_targets.py --load tests/cases/power_targets_bad/load.json \
	    --idle tests/cases/power_targets_bad/idle.json --sram-lib $(SG_SRAM_LIB) $(SP_TARGETS) \
	    > $(SP_BUILD)/power_targets_bad.log 2>&1 || test $$(grep -c '^FAIL  ' $(SP_BUILD)/power_targets_bad.log) -ne 4 \
	    || ! grep -q '^FAIL  clock tree' $(SP_BUILD)/power_targets_bad.log; then \
	    cat $(SP_BUILD)/power_targets_bad.log; echo "FAIL  release 1.1's power did not miss the four release 1.4 targets"; exit 1; fi
	@grep '^FAIL  ' $(SP_BUILD)/power_targets_bad.log | sed 's/^FAIL  /refused  /'

# Mean register arrival at SS and FF within 5 ps of release 1.3's, as
# the flow's final reports of both layouts give it
speed-arrival:
	$(CP_ARRIVAL) --reference $(CP_BUILD)/reports/final_summary.rpt --layout $(SP_BUILD)/reports/final_summary.rpt

# The whole sign-off, then the own checks, which run even when it fails
speed-signoff: speed-final
	@status=0; \
	signoff run $(SP_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SP_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory speed-lec-final || status=1; \
	$(MAKE) --no-print-directory speed-own-checks || status=1; \
	$(MAKE) --no-print-directory speed-power-targets || status=1; \
	$(MAKE) --no-print-directory speed-arrival || status=1; \
	python3 flow/check_vt.py --def $(SP_BUILD)/final/shire_tf.def || status=1; \
	$(SP_FLOW) check-floorplan || status=1; \
	$(MAKE) --no-print-directory speed-sram-power || status=1; \
	$(MAKE) --no-print-directory sram-gate-idle-clocks || status=1; \
	$(MAKE) --no-print-directory sram-gate-reset-x || status=1; \
	exit $$status

speed-views: speed-final
	@$(MAKE) --no-print-directory views $(SP_VIEW_VARS)

ifndef ECO_INNER
views: speed-views
endif

# The configuration's checks that need only the patched sources, with
# the bench at the 909 ps clock of eco/speed/design.json
speed-signoff-bench: sram-gate-src
	signoff run $(SP_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff_speed_bench
