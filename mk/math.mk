# ====================================================================
# math.mk
# Unit tests and lint of the filter arithmetic modules
# ====================================================================

UNIT_MATH_DIR  := $(BUILD)/rtl_math
UNIT_MATH_GATE := $(CURDIR)/rtl/tf_clock_gate.v $(CURDIR)/tb/models/tf_probe.sv $(CURDIR)/tb/models/tf_cells.v

# A suffix sets ENGINES for the modules that take it
UNIT_MATH_RUNS := tf_weights tf_engine tf_select.2 tf_select.4 tf_tree.2 tf_tree.4 tf_result
LINT_MATH_RUNS := tf_weights tf_engine tf_select.2 tf_select.4 tf_tree.2 tf_tree.4 tf_result

.PHONY: unit-math lint-math

unit-math: $(UNIT_MATH_RUNS:%=$(UNIT_MATH_DIR)/%.log)

lint-math: $(LINT_MATH_RUNS:%=$(UNIT_MATH_DIR)/%.lint)

# ------------------------------------------------------------------
# Unit tests in the simulator
# ------------------------------------------------------------------

# The testbench must print its PASS line as well as exit cleanly, so a
# run that stops early never counts as a pass.
$(UNIT_MATH_DIR)/%.log: FORCE
	@mkdir -p $(@D)
	@cd $(@D) && $(SIM) $(CURDIR)/rtl/$(basename $*).v $(UNIT_MATH_GATE) $(CURDIR)/tests/unit/$(basename $*)_tb.sv \
		--top $(basename $*)_tb $(if $(suffix $*),-GENGINES=$(subst .,,$(suffix $*))) > $(@F) 2>&1 \
		|| { cat $(@F); echo "unit-math: $* failed"; exit 1; }
	@grep -q '^PASS' $@ || { cat $@; echo "unit-math: $* gave no PASS line"; exit 1; }
	@grep '^PASS' $@

# ------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------

$(UNIT_MATH_DIR)/%.lint: FORCE
	@mkdir -p $(@D)
	verilator --lint-only -Wall --top-module $(basename $*) $(if $(suffix $*),-GENGINES=$(subst .,,$(suffix $*))) \
		tests/unit/lint.vlt rtl/$(basename $*).v $(UNIT_MATH_GATE)
	@touch $@

.PHONY: FORCE
FORCE:
