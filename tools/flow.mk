# ====================================================================
# flow.mk
# Synthesis, layout and equivalence recipes with the team's tools
# ====================================================================

FLOW_HOME  ?= /opt/orfs/flow
ASAP7_DIR   = $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS  = $(ASAP7_DIR)/lib/NLDM

# SS Liberty in the order that synthesis reads it, the SRAM last
SS_LIBS = $(foreach vt,LVT RVT SLVT, \
    $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(ASAP7_LIBS)/fakeram_256x64.lib

# ====================================================================
# Synthesis
# ====================================================================

# $(1): output folder, $(2): RTL file list, $(3): SDC
define synth_recipe
PLATFORM_DIR=$(ASAP7_DIR) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(THREADS) > $(1)/synth.log 2>&1 \
    || { tail -30 $(1)/synth.log; exit 1; }
grep -h "Note: \[FLOW-040\]\|Note: \[SEQ-011\]" $(1)/synth.log || true
endef

# ====================================================================
# Layout
# ====================================================================

ORFS_WORK    = $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/shire_tf/base

# Synthesis is not the flow's own, so its two results are marked as
# never to be remade, and each stage is started by its do- target.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(ORFS_WORK) \
    OPENROAD_EXE=$(shell command -v $(PNR)) \
    NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(FLOW_BUILD)/synth/shire_tf.v) \
    FLOW_REPORT_DIR=$(abspath $(FLOW_BUILD)/reports) \
    FLOW_OUTLINE=$(abspath $(FLOW_OUTLINE)) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)' \
    -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

define floorplan_recipe
rm -rf $(ORFS_WORK)
mkdir -p $(ORFS_RESULTS) $(FLOW_BUILD)/reports
cp $(FLOW_BUILD)/synth/shire_tf.v $(ORFS_RESULTS)/1_2_yosys.v
cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
$(ORFS) do-1_synth do-floorplan > $(FLOW_BUILD)/floorplan.log 2>&1 \
    || { tail -30 $(FLOW_BUILD)/floorplan.log; exit 1; }
grep -h "FLW-08\|PDN-0259\|PSM-9098" $(FLOW_BUILD)/floorplan.log || true
cp $(ORFS_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan.odb
cp $(ORFS_RESULTS)/2_floorplan.sdc $(FLOW_BUILD)/floorplan.sdc
endef

define place_recipe
mkdir -p $(ORFS_RESULTS) $(FLOW_BUILD)/reports
cp $(FLOW_BUILD)/floorplan.odb $(ORFS_RESULTS)/2_floorplan.odb
cp $(FLOW_BUILD)/floorplan.sdc $(ORFS_RESULTS)/2_floorplan.sdc
FLOW_HIERARCHY=$(abspath $(FLOW_BUILD)/synth/hierarchy.tsv) \
    $(ORFS) -o $(ORFS_RESULTS)/2_floorplan.odb -o $(ORFS_RESULTS)/2_floorplan.sdc do-place \
    > $(FLOW_BUILD)/place.log 2>&1 || { tail -30 $(FLOW_BUILD)/place.log; exit 1; }
cat $(FLOW_BUILD)/reports/place_summary.rpt
cp $(ORFS_RESULTS)/3_place.odb $(FLOW_BUILD)/place.odb
cp $(ORFS_RESULTS)/3_place.sdc $(FLOW_BUILD)/place.sdc
endef

# ====================================================================
# Equivalence
# ====================================================================

# The checker refuses paths through links and inputs in its own
# folder, so it runs in the real build folder with its inputs in in/.
LEC_DIR = $(FLOW_BUILD)/lec
comma  := ,
space  := $(subst ,, )

.PHONY: lec
lec: $(FLOW_BUILD)/place.v $(FLOW_BUILD)/synth/shire_tf.v
	rm -rf $(LEC_DIR)
	mkdir -p $(LEC_DIR)/in
	$(SYNTH) ref --top shire_tf $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	    --findings $(LEC_DIR)/in/ref.found -o $(LEC_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/remove_ports.py scan_out $(FLOW_BUILD)/place.v -o $(LEC_DIR)/in/net.v
	cp -r $(FLOW_BUILD)/synth/stages $(LEC_DIR)/in/stages
	cp -r $(FLOW_BUILD)/synth/hints $(LEC_DIR)/in/hints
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
	  echo "log_file: 'lec.log'"; } > $(LEC_DIR)/job.yaml
	cd "$$(realpath $(LEC_DIR))" && $(LEC) --config job.yaml
