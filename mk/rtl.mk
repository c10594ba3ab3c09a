# ====================================================================
# rtl.mk
# RTL lint and memory-side unit tests
# ====================================================================

RTL_LIST      ?= rtl/files.f
RTL_MODELS    := tb/models/tf_probe.sv tb/models/fakeram_256x64.v tb/models/tf_cells.v
UNIT_RTL_DIR  := $(BUILD)/rtl_mem
UNIT_RTL_RUNS := tf_bank tf_brick_tags tf_issue

.PHONY: lint unit unit-rtl

# ------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------

# Both engine counts are checked, since generate blocks differ.
lint:
	verilator --lint-only -Wall --top-module shire_tf -GENGINES=2 tests/unit/lint.vlt -f $(RTL_LIST) $(RTL_MODELS)
	verilator --lint-only -Wall --top-module shire_tf -GENGINES=4 tests/unit/lint.vlt -f $(RTL_LIST) $(RTL_MODELS)

# ------------------------------------------------------------------
# Unit tests in the simulator
# ------------------------------------------------------------------

unit: unit-rtl unit-math

unit-rtl: $(UNIT_RTL_RUNS:%=$(UNIT_RTL_DIR)/%.log)

# A run passes only when it exits cleanly and prints its PASS line.
$(UNIT_RTL_DIR)/%.log: FORCE
	@mkdir -p $(@D)
	@$(SIM) --top $*_tb --timescale 1ns/1ps --seed 1 -f $(RTL_LIST) $(RTL_MODELS) tests/unit/$*_tb.sv > $@ 2>&1 \
		|| { cat $@; echo "unit: $* failed"; exit 1; }
	@grep -q '^PASS' $@ || { cat $@; echo "unit: $* gave no PASS line"; exit 1; }
	@grep '^PASS' $@

.PHONY: FORCE
FORCE:
