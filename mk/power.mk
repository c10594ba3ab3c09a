# ====================================================================
# power.mk
# Hand-off power reports of the final layout
# ====================================================================

# The reports go beside the views of mk/views.mk, whose folder name is
# given again here because that file is read after this one.
POWER_WORK      = $(BUILD)/power_reports_work
POWER_FINAL    ?= $(FLOW_BUILD)/final
POWER_VIEWS    ?= $(FLOW_BUILD)/views
POWER_ACTIVITY  = $(CHECK_BUILD)/power
POWER_THREADS  ?= $(CHECK_THREADS)
POWER_RUN      ?=
POWER_SDC      ?= constraints/func.sdc
POWER_SCOPE     = TOP/shire_tf_tb/dut
POWER_PLATFORM  = $(FLOW_HOME)/platforms/asap7

POWER_LEFS = $(POWER_PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(POWER_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(POWER_PLATFORM)/lef/fakeram_256x64.lef

# Every Vt at TT, then the SRAM's only view, which is typical
POWER_LIBS = $(foreach vt,LVT RVT SLVT, \
    $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
    $(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(POWER_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz)) \
    $(POWER_PLATFORM)/lib/NLDM/fakeram_256x64.lib

POWER_REPORTS = $(addprefix $(POWER_VIEWS)/shire_tf_power_,full.rpt idle.rpt)

.PHONY: power-reports power-reports-bad

power-reports: $(POWER_REPORTS)

# ====================================================================
# Layout
# ====================================================================

# The final layout is copied first, because a layout run may rewrite it
# while the reports are written. The copies take the date of the newest
# original, so that nothing after them is redone while the layout stays.
POWER_LAYOUT = $(addprefix $(POWER_WORK)/in/shire_tf.,v def spef)
POWER_INPUTS = $(POWER_LAYOUT) $(POWER_WORK)/in/hierarchy.tsv

$(POWER_INPUTS) &: $(addprefix $(POWER_FINAL)/shire_tf.,v def spef) $(FLOW_BUILD)/synth/hierarchy.tsv
	rm -rf $(POWER_WORK)/in
	mkdir -p $(POWER_WORK)/in
	cp $^ $(POWER_WORK)/in/
	touch -r $$(ls -t $^ | head -n 1) $(POWER_INPUTS)

# ====================================================================
# Activity
# ====================================================================

# The workload run and its two windows are those of the own power
# check. Its files are taken when that check last ran on exactly this
# layout and after every change to the testbench, and otherwise the
# check is run again on the copies. Its verdict does not stop the
# reports, but its activity must be there.
POWER_BENCH   = $(wildcard tb/*.sv tb/models/*.v tb/models/*.sv) checks/power_run.sh \
                checks/power_harness.cpp checks/cell_models.py checks/saif_window.py
POWER_WINDOWS = $(addprefix $(POWER_WORK)/activity/,load.saif idle.saif workload.log)

power_fresh = cmp -s $(POWER_WORK)/in/shire_tf.v $(POWER_ACTIVITY)/in/netlist.v \
    && cmp -s $(POWER_WORK)/in/shire_tf.def $(POWER_ACTIVITY)/in/layout.def \
    && cmp -s $(POWER_WORK)/in/shire_tf.spef $(POWER_ACTIVITY)/in/parasitics.spef \
    && grep -qx 'BENCH PASS' $(POWER_ACTIVITY)/workload.log \
    && test -s $(POWER_ACTIVITY)/load.saif && test -s $(POWER_ACTIVITY)/idle.saif \
    && test -z "$$(find $(POWER_BENCH) -newer $(POWER_ACTIVITY)/workload.log)"

$(POWER_WINDOWS) &: $(POWER_INPUTS) $(POWER_BENCH)
	@rm -rf $(POWER_WORK)/activity
	@mkdir -p $(POWER_WORK)/activity
	@if $(power_fresh); then \
	    echo "power-reports: activity of the own power check in $(POWER_ACTIVITY)"; \
	else \
	    echo "power-reports: own power check on the final layout, see $(POWER_WORK)/own_power.log"; \
	    $(MAKE) --no-print-directory own-power CHECK_NETLIST=$(POWER_WORK)/in/shire_tf.v \
	        CHECK_DEF=$(POWER_WORK)/in/shire_tf.def CHECK_SPEF=$(POWER_WORK)/in/shire_tf.spef \
	        CHECK_THREADS=$(POWER_THREADS) > $(POWER_WORK)/own_power.log 2>&1; \
	    grep -E '^(PASS|FAIL)  ' $(POWER_WORK)/own_power.log | tail -n 1; \
	    $(power_fresh) || { echo "FAIL  power reports: the own check left no activity of this layout"; exit 1; }; \
	fi
	@cp $(POWER_ACTIVITY)/load.saif $(POWER_ACTIVITY)/idle.saif $(POWER_ACTIVITY)/workload.log \
	    $(POWER_WORK)/activity/
	@sed -n 's/^FIGURE \(load\|idle\)_\(start\|end\)_ns /  \1 \2 /p' $(POWER_WORK)/activity/workload.log

# ====================================================================
# Power of every cell
# ====================================================================

POWER_TOOL = $(addprefix $(POWER_WORK)/tool/,cells.tsv parasitics.txt \
                 $(foreach window,full idle,$(window).groups.json $(window).instances.json $(window).annotation.txt \
                     $(window).pins.tsv))

$(POWER_TOOL) &: $(POWER_INPUTS) $(POWER_WINDOWS) $(POWER_SDC) checks/power_report.tcl
	@rm -rf $(POWER_WORK)/tool
	@mkdir -p $(POWER_WORK)/tool
	@echo "power-reports: power of every cell at TT"
	@POWER_THREADS=$(POWER_THREADS) POWER_LEFS='$(POWER_LEFS)' POWER_LIBS='$(strip $(POWER_LIBS))' \
	    POWER_DEF=$(POWER_WORK)/in/shire_tf.def POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_WORK)/in/shire_tf.spef \
	    POWER_SCOPE=$(POWER_SCOPE) POWER_OUT=$(POWER_WORK)/tool \
	    POWER_WINDOWS='full $(POWER_WORK)/activity/load.saif idle $(POWER_WORK)/activity/idle.saif' \
	    $(PNR) -no_init -exit checks/power_report.tcl > $(POWER_WORK)/tool.log 2>&1 \
	    || { tail -n 20 $(POWER_WORK)/tool.log; rm -rf $(POWER_WORK)/tool; \
	         echo "FAIL  power reports: power analysis failed, see $(POWER_WORK)/tool.log"; exit 1; }

# ====================================================================
# Reports
# ====================================================================

power_title_full  = full load
power_title_idle  = idle
power_window_full = load
power_window_idle = idle

$(POWER_VIEWS)/shire_tf_power_%.rpt: $(POWER_TOOL) $(POWER_WINDOWS) checks/power_report.py
	@mkdir -p $(@D)
	@rm -f $@
	@python3 checks/power_report.py --window $* --title '$(power_title_$*)' \
	    --start-figure $(power_window_$*)_start_ns --end-figure $(power_window_$*)_end_ns \
	    --workload $(POWER_WORK)/activity/workload.log --groups $(POWER_WORK)/tool/$*.groups.json \
	    --instances $(POWER_WORK)/tool/$*.instances.json --annotation $(POWER_WORK)/tool/$*.annotation.txt \
	    --parasitics $(POWER_WORK)/tool/parasitics.txt --cells $(POWER_WORK)/tool/cells.tsv \
	    --hierarchy $(POWER_WORK)/in/hierarchy.tsv --pins $(POWER_WORK)/tool/$*.pins.tsv \
	    $(addprefix --layout ,$(POWER_LAYOUT)) \
	    $(if $(POWER_RUN),--run $(POWER_RUN)) -o $@

# ====================================================================
# Refusals of bad inputs
# ====================================================================

# A consistent set of small tool outputs must pass, and each fault
# made of it must be refused with its own line.
POWER_BAD = tests/cases/power_reports_bad

# $(1): window, $(2): groups, $(3): instances, $(4): annotation, $(5): cells, $(6): pins
power_bad_report = python3 checks/power_report.py --window $(1) --title $(1) \
    --start-figure $(power_window_$(1))_start_ns --end-figure $(power_window_$(1))_end_ns \
    --workload $(POWER_BAD)/workload.log --groups $(POWER_BAD)/$(2) --instances $(POWER_BAD)/$(3) \
    --annotation $(POWER_BAD)/$(4) --parasitics $(POWER_BAD)/parasitics.txt --cells $(POWER_BAD)/$(5) \
    --hierarchy $(POWER_BAD)/hierarchy.tsv --pins $(POWER_BAD)/$(6) -o $(POWER_WORK)/bad/$(1).rpt

power-reports-bad:
	@mkdir -p $(POWER_WORK)/bad
	@$(call power_bad_report,full,full.groups.json,full.instances.json,full.annotation.txt,cells.tsv,full.pins.tsv) \
	    > $(POWER_WORK)/bad/base.log 2>&1 \
	    || { cat $(POWER_WORK)/bad/base.log; echo "power-reports-bad: the consistent case did not pass"; exit 1; }
	$(call refuse,power_reports_missing,^FAIL  power report idle: .*idle\.instances\.json is missing, \
	    $(call power_bad_report,idle,idle.groups.json,idle.instances.json,idle.annotation.txt,cells.tsv,idle.pins.tsv))
	$(call refuse,power_reports_annotation,^FAIL  power report full: no annotation counts, \
	    $(call power_bad_report,full,full.groups.json,full.instances.json,garbled.annotation.txt,cells.tsv,full.pins.tsv))
	$(call refuse,power_reports_total,^FAIL  power report full: internal power of the groups adds up, \
	    $(call power_bad_report,full,total.groups.json,full.instances.json,full.annotation.txt,cells.tsv,full.pins.tsv))
	$(call refuse,power_reports_cells,^FAIL  power report full: Registers: internal power of its cells, \
	    $(call power_bad_report,full,full.groups.json,full.instances.json,full.annotation.txt,gate.cells.tsv,full.pins.tsv))
	$(call refuse,power_reports_gate_activity,^FAIL  power report full: clockgate\$$_1/GCLK has no activity of the window, \
	    $(call power_bad_report,full,full.groups.json,full.instances.json,full.annotation.txt,cells.tsv,nogate.pins.tsv))
	$(call refuse,power_reports_gate_opens,^FAIL  power report full: u_request\.queue_gate\.gate opens on 120 clock toggles of the 80, \
	    $(call power_bad_report,full,full.groups.json,full.instances.json,full.annotation.txt,cells.tsv,opens.pins.tsv))
	@echo "power-reports-bad: every fault refused"
