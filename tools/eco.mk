# ====================================================================
# eco.mk
# Tool recipes of the release 1.1 ECO
# ====================================================================

# The added gates are synthesised alone from every Vt at SS,
# with the cells that layout may not add left out.
ECO_LOGIC_LIBS = $(foreach vt,LVT RVT SLVT, \
    $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# $(1): output netlist, $(2): module, $(3): source, $(4): SDC
define eco_logic_recipe
$(SYNTH) --top $(2) $(addprefix --lib ,$(ECO_LOGIC_LIBS)) --threads $(THREADS) \
    $(foreach cell,$(FLOW_DONT_USE),--dont-use '$(cell)') --same-polarity --sdc $(4) \
    -o $(1) $(3) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
grep -h "Note: \[FLOW-04[06]\]\|SDC-" $(1).log || true
endef

# The ECO script runs on the release 1.0 database in the layout tool.
# $(1): log
define eco_layout_recipe
$(PNR) -exit eco/eco.tcl > $(1) 2>&1 || { tail -30 $(1); exit 1; }
grep -h "^eco: " $(1)
endef

# The flow's own final stage, on the ECO's routed database
ECO_ORFS_WORK    = $(abspath $(ECO_BUILD))/orfs
ECO_ORFS_RESULTS = $(ECO_ORFS_WORK)/results/asap7/shire_tf/base

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(ECO_ORFS_WORK) \
    OPENROAD_EXE=$(shell command -v $(PNR)) \
    NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(ECO_BUILD)/synth/shire_tf.v) \
    FLOW_REPORT_DIR=$(abspath $(ECO_BUILD)/reports) \
    FLOW_OUTLINE=$(abspath $(FLOW_OUTLINE)) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)' \
    HOLD_REPAIR_ARGS='$(HOLD_REPAIR_ARGS)' \
    $(foreach stem,1_2_yosys 2_floorplan 3_place 4_cts 5_1_grt 5_route, \
        -o $(ECO_ORFS_RESULTS)/$(stem).odb -o $(ECO_ORFS_RESULTS)/$(stem).sdc) \
    -o $(ECO_ORFS_RESULTS)/1_2_yosys.v

# ====================================================================
# Equivalence of the ECO layout with the patched RTL
# ====================================================================

ECO_LEC_DIR = $(ECO_BUILD)/lec
ECO_RTL_FILES = $(shell sed -e 's://.*::' -e 's:\#.*::' -e '/^[+-]/d' $(ECO_SRC)/rtl/files.f 2>/dev/null)

.PHONY: eco-lec
eco-lec: $(ECO_BUILD)/final/shire_tf.v $(ECO_BUILD)/synth/shire_tf.v
	rm -rf $(ECO_LEC_DIR)
	mkdir -p $(ECO_LEC_DIR)/in
	$(SYNTH) ref --top shire_tf $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	    --findings $(ECO_LEC_DIR)/in/ref.found -o $(ECO_LEC_DIR)/in/ref.v $(ECO_RTL_FILES)
	python3 tools/remove_ports.py scan_out $(ECO_BUILD)/final/shire_tf.v -o $(ECO_LEC_DIR)/in/net.v
	cp -r $(ECO_BUILD)/synth/stages $(ECO_LEC_DIR)/in/stages
	cp -r $(ECO_BUILD)/synth/hints $(ECO_LEC_DIR)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'shire_tf'"; \
	  echo "verilog_design2_top: 'shire_tf'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['tex_clk']"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages', 'in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'lec.log'"; } > $(ECO_LEC_DIR)/job.yaml
	cd "$$(realpath $(ECO_LEC_DIR))" && $(LEC) --config job.yaml
