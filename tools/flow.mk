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

# Hold repair pads no end that already meets the hold margin. Without
# this the repair keeps slack in hand at ends that meet it narrowly,
# which took 1,100 more delay cells in one global routing step.
HOLD_REPAIR_ARGS = -hold_missed_only

# Synthesis is not the flow's own, so its two results are marked as
# never to be remade, and each stage is started by its do- target.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
    WORK_HOME=$(ORFS_WORK) \
    OPENROAD_EXE=$(shell command -v $(PNR)) \
    NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(FLOW_BUILD)/synth/shire_tf.v) \
    FLOW_REPORT_DIR=$(abspath $(FLOW_BUILD)/reports) \
    FLOW_OUTLINE=$(abspath $(FLOW_OUTLINE)) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)' \
    HOLD_REPAIR_ARGS='$(HOLD_REPAIR_ARGS)' \
    -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

define floorplan_recipe
rm -rf $(ORFS_WORK)
mkdir -p $(ORFS_RESULTS) $(FLOW_BUILD)/reports
cp $(FLOW_BUILD)/synth/shire_tf.v $(ORFS_RESULTS)/1_2_yosys.v
cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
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

# Each later stage starts from the database that the stage before it
# saved under the build folder, copied back under the flow's own name.
# $(1): saved stem, $(2): flow stem
define orfs_input
cp $(FLOW_BUILD)/$(1).odb $(ORFS_RESULTS)/$(2).odb
cp $(FLOW_BUILD)/$(1).sdc $(ORFS_RESULTS)/$(2).sdc
endef

ORFS_KEEP = -o $(ORFS_RESULTS)/2_floorplan.odb -o $(ORFS_RESULTS)/2_floorplan.sdc \
            -o $(ORFS_RESULTS)/3_place.odb -o $(ORFS_RESULTS)/3_place.sdc \
            -o $(ORFS_RESULTS)/4_cts.odb -o $(ORFS_RESULTS)/4_cts.sdc \
            -o $(ORFS_RESULTS)/5_1_grt.odb -o $(ORFS_RESULTS)/5_1_grt.sdc \
            -o $(ORFS_RESULTS)/5_route.odb -o $(ORFS_RESULTS)/5_route.sdc

define cts_recipe
mkdir -p $(ORFS_RESULTS) $(FLOW_BUILD)/reports
$(call orfs_input,place,3_place)
$(ORFS) $(ORFS_KEEP) do-cts > $(FLOW_BUILD)/cts.log 2>&1 || { tail -30 $(FLOW_BUILD)/cts.log; exit 1; }
grep -h "FLW-085\|CTS-0911" $(FLOW_BUILD)/cts.log || true
cat $(FLOW_BUILD)/reports/cts_summary.rpt
cp $(ORFS_RESULTS)/4_cts.odb $(FLOW_BUILD)/cts.odb
cp $(ORFS_RESULTS)/4_cts.sdc $(FLOW_BUILD)/cts.sdc
endef

define grt_recipe
mkdir -p $(ORFS_RESULTS) $(FLOW_BUILD)/reports
$(call orfs_input,cts,4_cts)
$(ORFS) $(ORFS_KEEP) do-5_1_grt > $(FLOW_BUILD)/grt.log 2>&1 || { tail -30 $(FLOW_BUILD)/grt.log; exit 1; }
cat $(FLOW_BUILD)/reports/grt_summary.rpt
cp $(ORFS_RESULTS)/5_1_grt.odb $(FLOW_BUILD)/grt.odb
cp $(ORFS_RESULTS)/5_1_grt.sdc $(FLOW_BUILD)/grt.sdc
endef

define route_recipe
mkdir -p $(ORFS_RESULTS) $(FLOW_BUILD)/reports
$(call orfs_input,grt,5_1_grt)
$(ORFS) $(ORFS_KEEP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
    > $(FLOW_BUILD)/route.log 2>&1 || { tail -30 $(FLOW_BUILD)/route.log; exit 1; }
cat $(FLOW_BUILD)/reports/route_summary.rpt
cp $(ORFS_RESULTS)/5_route.odb $(FLOW_BUILD)/route.odb
cp $(ORFS_RESULTS)/5_route.sdc $(FLOW_BUILD)/route.sdc
endef

# The GDS is streamed by KLayout from the final DEF, whose technology
# file finds the LEF views relative to the results folder.
define final_recipe
mkdir -p $(ORFS_RESULTS) $(FLOW_BUILD)/reports $(FLOW_BUILD)/final
$(call orfs_input,route,5_route)
$(ORFS) $(ORFS_KEEP) do-finish do-gds > $(FLOW_BUILD)/final.log 2>&1 || { tail -30 $(FLOW_BUILD)/final.log; exit 1; }
cat $(FLOW_BUILD)/reports/final_summary.rpt
for kind in odb def v sdc spef gds; do \
    cp $(ORFS_RESULTS)/6_final.$$kind $(FLOW_BUILD)/final/shire_tf.$$kind || exit 1; \
done
endef

# ====================================================================
# Equivalence
# ====================================================================

# The checker refuses paths through links and inputs in its own
# folder, so it runs in the real build folder with its inputs in in/.
LEC_DIR     ?= $(FLOW_BUILD)/lec
LEC_NETLIST ?= $(FLOW_BUILD)/place.v
comma  := ,
space  := $(subst ,, )

.PHONY: lec
lec: $(LEC_NETLIST) $(FLOW_BUILD)/synth/shire_tf.v
	rm -rf $(LEC_DIR)
	mkdir -p $(LEC_DIR)/in
	$(SYNTH) ref --top shire_tf $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	    --findings $(LEC_DIR)/in/ref.found -o $(LEC_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/remove_ports.py scan_out $(LEC_NETLIST) -o $(LEC_DIR)/in/net.v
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
