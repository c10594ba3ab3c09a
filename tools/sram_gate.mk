# ====================================================================
# sram_gate.mk
# Tool recipes of the release 1.2 ECO
# ====================================================================

# The placement and routing sessions run in the layout tool.
# $(1): script, $(2): log
define sg_layout_recipe
$(PNR) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
grep -h "^sram_gate: " $(2)
endef

# The flow's own final stage, on the ECO's routed database
SG_ORFS_WORK    = $(abspath $(SG_BUILD))/orfs
SG_ORFS_RESULTS = $(SG_ORFS_WORK)/results/asap7/shire_tf/base

SG_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(SG_ORFS_WORK) \
    OPENROAD_EXE=$(shell command -v $(PNR)) \
    NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(SG_BUILD)/synth/shire_tf.v) \
    FLOW_REPORT_DIR=$(abspath $(SG_BUILD)/reports) \
    FLOW_OUTLINE=$(abspath $(FLOW_OUTLINE)) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)' \
    HOLD_REPAIR_ARGS='$(HOLD_REPAIR_ARGS)' \
    $(foreach stem,1_2_yosys 2_floorplan 3_place 4_cts 5_1_grt 5_route, \
        -o $(SG_ORFS_RESULTS)/$(stem).odb -o $(SG_ORFS_RESULTS)/$(stem).sdc) \
    -o $(SG_ORFS_RESULTS)/1_2_yosys.v

# ====================================================================
# Equivalence with the release 1.2 patched RTL
# ====================================================================

SG_RTL_FILES = $(shell sed -e 's://.*::' -e 's:\#.*::' -e '/^[+-]/d' $(SG_SRC)/rtl/files.f 2>/dev/null)

# $(1): netlist, $(2): folder. Scan is held off, as in the flow's own
# check, since the RTL has no scan chains.
define sg_lec_recipe
rm -rf $(2)
mkdir -p $(2)/in
$(SYNTH) ref --top shire_tf $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
    --findings $(2)/in/ref.found -o $(2)/in/ref.v $(SG_RTL_FILES) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
python3 tools/remove_ports.py scan_out $(1) -o $(2)/in/net.v
cp -r $(SG_BUILD)/synth/stages $(2)/in/stages
cp -r $(SG_BUILD)/synth/hints $(2)/in/hints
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
  echo "log_file: 'lec.log'"; } > $(2)/job.yaml
cd "$$(realpath $(2))" && $(LEC) --config job.yaml > run.log 2>&1; status=$$?; tail -15 run.log; exit $$status
endef
