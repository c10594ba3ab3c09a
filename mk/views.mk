# ====================================================================
# views.mk
# Hand-off views of the routed block
# ====================================================================

VIEWS_BUILD    = $(FLOW_BUILD)/views
VIEWS_WORK     = $(BUILD)/views_scratch
VIEWS_FINAL   ?= $(FLOW_BUILD)/final
# Functional constraints of the release whose views are written
VIEWS_FUNC_SDC ?= constraints/func.sdc
VIEWS_CORNERS       = SS TT FF
VIEWS_SHIFT_CORNERS = SS FF
VIEWS_PLATFORM      = $(FLOW_HOME)/platforms/asap7

VIEWS_TECH_LEF  = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_CELL_LEFS = $(foreach vt,L R SL,$(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(VIEWS_PLATFORM)/lef/fakeram_256x64.lef

# One corner in every Vt, then the SRAM's only view, which is typical
views_libs = $(strip $(foreach vt,LVT RVT SLVT, \
    $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz)) \
    $(VIEWS_PLATFORM)/lib/NLDM/fakeram_256x64.lib)

VIEWS_SHIFT_LIBS = $(foreach corner,$(VIEWS_SHIFT_CORNERS),$(VIEWS_BUILD)/shire_tf_shift_$(corner).lib)

VIEWS_FILES = $(addprefix $(VIEWS_BUILD)/shire_tf,.odb .def .gds .v .lef _func.sdc _shift.sdc \
                  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef)) $(VIEWS_SHIFT_LIBS)

.PHONY: views check-views check-views-bad

views: check-views power-reports

# ====================================================================
# Layout
# ====================================================================

# The final layout is copied first, because a layout run may rewrite it
# while the views are written.
VIEWS_INPUTS = $(addprefix $(VIEWS_WORK)/final/shire_tf.,odb def gds v spef)

$(VIEWS_INPUTS) &: $(addprefix $(VIEWS_FINAL)/shire_tf.,odb def gds v spef)
	rm -rf $(VIEWS_WORK)/final
	mkdir -p $(VIEWS_WORK)/final
	cp $^ $(VIEWS_WORK)/final/

VIEWS_COPIES = $(addprefix $(VIEWS_BUILD)/shire_tf.,odb def gds v)

$(VIEWS_COPIES): $(VIEWS_BUILD)/shire_tf.%: $(VIEWS_WORK)/final/shire_tf.%
	@mkdir -p $(@D)
	cp $< $@

# The ASAP7 extraction rules hold one RC corner, so every corner's
# parasitics are the same extraction.
$(VIEWS_BUILD)/shire_tf_%.spef: $(VIEWS_WORK)/final/shire_tf.spef
	@mkdir -p $(@D)
	cp $< $@

# ====================================================================
# Timing models, abstract and constraints
# ====================================================================

VIEWS_SESSION = VIEWS_LEFS='$(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS)' \
    VIEWS_DEF=$(VIEWS_WORK)/final/shire_tf.def VIEWS_SPEF=$(VIEWS_WORK)/final/shire_tf.spef \
    $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)='$(call views_libs,$(corner))') \
    $(PNR) -no_init -threads 1 -exit flow/views.tcl

# The models are written without the ports' driving cells, because the
# model counts the clock port's driver into every arc.
$(VIEWS_WORK)/model_func.sdc: $(VIEWS_FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n 'set_driving_cell' $@ || { echo "views: a driving cell is left in $@"; rm -f $@; exit 1; }

# One session for each corner
$(VIEWS_BUILD)/shire_tf_%.lib: $(VIEWS_INPUTS) $(VIEWS_WORK)/model_func.sdc flow/views.tcl
	@mkdir -p $(@D)
	@echo "views: timing model at $*"
	@VIEWS_CORNERS=$* VIEWS_SDC=$(VIEWS_WORK)/model_func.sdc VIEWS_LIBRARY=shire_tf_$* VIEWS_LIB_OUT=$@.new \
	    $(VIEWS_SESSION) > $(VIEWS_WORK)/model_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }
	@mv $@.new $@

# The shift models leave scan_en free, so that they carry its setup and
# hold, and are written without driving cells as the functional ones.
# The layout tool's timer clocks the gated registers with scan_en free
# or held at 1, and both gave the same scan_in and scan_out arcs.
$(VIEWS_WORK)/model_shift.sdc: constraints/shift.sdc
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/^[[:space:]]*set_case_analysis.*scan_en/d' $< > $@
	@! grep -n 'set_driving_cell\|set_case_analysis.*scan_en' $@ || \
	    { echo "views: a driving cell or the scan_en case is left in $@"; rm -f $@; exit 1; }

$(VIEWS_SHIFT_LIBS): $(VIEWS_BUILD)/shire_tf_shift_%.lib: $(VIEWS_INPUTS) $(VIEWS_WORK)/model_shift.sdc flow/views.tcl
	@mkdir -p $(@D)
	@echo "views: shift timing model at $*"
	@VIEWS_CORNERS=$* VIEWS_SDC=$(VIEWS_WORK)/model_shift.sdc VIEWS_LIBRARY=shire_tf_shift_$* VIEWS_LIB_OUT=$@.new \
	    $(VIEWS_SESSION) > $(VIEWS_WORK)/model_shift_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/model_shift_$*.log; exit 1; }
	@mv $@.new $@

$(VIEWS_BUILD)/shire_tf.lef: $(VIEWS_INPUTS) $(VIEWS_WORK)/model_func.sdc flow/views.tcl
	@mkdir -p $(@D)
	@echo "views: abstract"
	@VIEWS_CORNERS=SS VIEWS_SDC=$(VIEWS_WORK)/model_func.sdc VIEWS_LEF_OUT=$@.new $(VIEWS_SESSION) \
	    > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	@mv $@.new $@

# Each mode's constraints as read on the final layout, with the register
# that every port budget counts from resolved at the slow and fast
# corners together, so that no file outside the views is needed.
# $(1): mode, $(2): its constraints
define views_sdc_rule
$(VIEWS_BUILD)/shire_tf_$(1).sdc: $(2) $(VIEWS_INPUTS) flow/views.tcl
	@mkdir -p $$(@D)
	@echo "views: $(1) constraints"
	@VIEWS_CORNERS='SS FF' VIEWS_SDC=$$< VIEWS_SDC_OUT=$$@.new $$(VIEWS_SESSION) \
	    > $(VIEWS_WORK)/constraints_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/constraints_$(1).log; exit 1; }
	@mv $$@.new $$@
endef

$(eval $(call views_sdc_rule,func,$(VIEWS_FUNC_SDC)))
$(eval $(call views_sdc_rule,shift,constraints/shift.sdc))

# ====================================================================
# Read-back check
# ====================================================================

# The RTL top as a black box, one port declaration a line. The SRAM is
# a black box from its Liberty, so that no simulation model is read.
$(VIEWS_WORK)/rtl_ports.v: $(RTL_LIST) $(RTL_FILES)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $(VIEWS_PLATFORM)/lib/NLDM/fakeram_256x64.lib; read_verilog -sv $(RTL_FILES); \
	    hierarchy -top shire_tf; blackbox shire_tf; select =shire_tf; write_verilog -blackboxes -selected $@" \
	    > $(VIEWS_WORK)/rtl_ports.log 2>&1 || { tail -20 $(VIEWS_WORK)/rtl_ports.log; exit 1; }

# Ports without arcs in the models: the ten low miss address bits are
# tied low, and scan_en is held low by case analysis in the functional
# mode.
VIEWS_TIED          = $(foreach bit,0 1 2 3 4 5 6 7 8 9,miss_addr[$(bit)])
VIEWS_UNTIMED       = scan_en $(VIEWS_TIED)
VIEWS_SHIFT_UNTIMED = $(VIEWS_TIED)

# Printed with the results of the shift models
VIEWS_SHIFT_UNCHECKED = their figures are not compared with sign-off, and the functional ports \
    keep the arcs through D inputs that scan_en deselects

VIEWS_CHECK = CHECK_VIEWS_RTL=$(VIEWS_WORK)/rtl_ports.v CHECK_VIEWS_CLOCK=tex_clk \
    openroad -no_init -threads 1 -exit flow/check_views.tcl

views_check_netlist = CHECK_VIEWS_NETLIST=$(VIEWS_BUILD)/shire_tf.v \
    CHECK_VIEWS_CELL_LEFS='$(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS)' CHECK_VIEWS_CELL_LIBS='$(call views_libs,SS)' \
    CHECK_VIEWS_SDC=$(VIEWS_BUILD)/shire_tf_$(1).sdc

# OpenSTA passes no clock edge through an ASAP7 clock gate whose SE is
# held at 1, so in shift mode it leaves every gated register unclocked.
# Sign-off times them, and judges the shift constraints there.
VIEWS_SHIFT_UNJUDGED = OpenSTA stops the clock at clock gates held open by scan_en

# Models and abstract in one session, then the netlist with each mode's
# constraints, and the parasitics with the functional one
check-views: $(VIEWS_FILES) $(VIEWS_WORK)/rtl_ports.v
	@status=0; \
	CHECK_VIEWS_LIBS='$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/shire_tf_$(corner).lib)' \
	    CHECK_VIEWS_UNTIMED='$(VIEWS_UNTIMED)' CHECK_VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	    CHECK_VIEWS_SHIFT_LIBS='$(VIEWS_SHIFT_LIBS)' CHECK_VIEWS_SHIFT_UNTIMED='$(VIEWS_SHIFT_UNTIMED)' \
	    CHECK_VIEWS_SHIFT_UNCHECKED='$(VIEWS_SHIFT_UNCHECKED)' CHECK_VIEWS_LEF=$(VIEWS_BUILD)/shire_tf.lef \
	    $(VIEWS_CHECK) > $(VIEWS_WORK)/check_models.log 2>&1 || status=1; \
	$(call views_check_netlist,func) \
	    CHECK_VIEWS_SPEF='$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/shire_tf_$(corner).spef)' \
	    $(VIEWS_CHECK) > $(VIEWS_WORK)/check_func.log 2>&1 || status=1; \
	$(call views_check_netlist,shift) CHECK_VIEWS_UNJUDGED='$(VIEWS_SHIFT_UNJUDGED)' \
	    $(VIEWS_CHECK) > $(VIEWS_WORK)/check_shift.log 2>&1 || status=1; \
	for part in models func shift; do \
	    log=$(VIEWS_WORK)/check_$$part.log; \
	    grep '^PASS\|^FAIL\|^note\|^      \|^Error\|^\[ERROR' $$log; \
	    grep -q '^check-views: ' $$log || { echo "check-views: the $$part check did not finish, see $$log"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "check-views: every view read back" || { echo "check-views: failed"; exit 1; }

# Views with planted faults, which the check must refuse
VIEWS_BAD = tests/cases/views_bad

VIEWS_BAD_FAULTS = 'shire_tf.lef has every RTL port' 'shire_tf.lef marks tex_clk' \
                   'shire_tf_SS.lib has no port beyond' 'shire_tf_SS.lib has a setup arc' \
                   'shire_tf_SS.lib has an arc from tex_clk' 'shire_tf_FF.lib is faster than' \
                   'shire_tf_shift_SS.lib has a setup arc to tex_clk at every input: none at scan_en' \
                   'shire_tf_shift_SS.lib has a hold arc to tex_clk at every input: none at scan_en' \
                   'shire_tf_shift_FF.lib has a library name' 'shire_tf_shift_FF.lib has the clock insertion' \
                   'shire_tf_shift_FF.lib is faster than' \
                   'shire_tf.v has every RTL port' 'shire_tf.v drives every scan output' \
                   'shire_tf_func.sdc names only objects'

check-views-bad: $(VIEWS_WORK)/rtl_ports.v
	@CHECK_VIEWS_LIBS='$(VIEWS_BAD)/shire_tf_SS.lib $(VIEWS_BAD)/shire_tf_FF.lib' \
	    CHECK_VIEWS_UNTIMED='$(VIEWS_UNTIMED)' CHECK_VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	    CHECK_VIEWS_SHIFT_LIBS='$(VIEWS_BAD)/shire_tf_shift_SS.lib $(VIEWS_BAD)/shire_tf_shift_FF.lib' \
	    CHECK_VIEWS_SHIFT_UNTIMED='$(VIEWS_SHIFT_UNTIMED)' CHECK_VIEWS_LEF=$(VIEWS_BAD)/shire_tf.lef \
	    $(VIEWS_CHECK) > $(VIEWS_WORK)/check_bad_models.log 2>&1; \
	models=$$?; \
	CHECK_VIEWS_NETLIST=$(VIEWS_BAD)/shire_tf.v CHECK_VIEWS_SDC=$(VIEWS_BAD)/shire_tf_func.sdc \
	    CHECK_VIEWS_CELL_LEFS='$(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS)' CHECK_VIEWS_CELL_LIBS='$(call views_libs,SS)' \
	    $(VIEWS_CHECK) > $(VIEWS_WORK)/check_bad_netlist.log 2>&1; \
	netlist=$$?; \
	cat $(VIEWS_WORK)/check_bad_models.log $(VIEWS_WORK)/check_bad_netlist.log > $(VIEWS_WORK)/check_bad.log; \
	grep '^FAIL' $(VIEWS_WORK)/check_bad.log; \
	test $$models -ne 0 -a $$netlist -ne 0 || { echo "check-views-bad: the check passed bad views"; exit 1; }; \
	for item in $(VIEWS_BAD_FAULTS); do \
	    grep -q "^FAIL  $$item" $(VIEWS_WORK)/check_bad.log || \
	        { echo "check-views-bad: no failure for '$$item'"; exit 1; }; \
	done; \
	echo "check-views-bad: refused as expected"
