# ====================================================================
# sim.mk
# Top-level testbench runs
# ====================================================================

TB_TOP      = shire_tf_tb
TB_FILES    = tb/tf_reference.sv tb/tf_scoreboard.sv tb/tf_l1_model.sv tb/shire_tf_tb.sv
TB_MODELS   = tb/models/fakeram_256x64.v tb/models/tf_cells.v
TB_RTL_LIST = rtl/files.f
TB_RTL      = $(shell sed -e 's://.*::' -e 's:\#.*::' -e '/^[+-]/d' $(TB_RTL_LIST) 2>/dev/null)
TB_SOURCES  = $(TB_MODELS) -f $(TB_RTL_LIST) $(TB_FILES)
TB_BUILD    = $(BUILD)/tb
TB_THREADS ?= 2
PERIOD_NS  ?= 1
TEST       ?= edges
SEED       ?= 1

# One line of plusargs for each run that design.json lists
TB_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# A run passes when it exits cleanly and its last line is BENCH PASS.
TB_VERDICT = tail -n 40 $$log | grep -v -e '^FIGURE ' -e '^- ' -e '^\s*$$' | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: sim bench bench-verilator reset-x reset-x-bad

# ------------------------------------------------------------------
# Simulator, four states
# ------------------------------------------------------------------

sim:
	@mkdir -p $(TB_BUILD)/sim
	@log=$(TB_BUILD)/sim/$(TEST).log; \
	$(SIM) --top $(TB_TOP) --timescale 1ns/1ps --threads $(TB_THREADS) $(TB_SOURCES) \
		+test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	tail -n 4 $$log; \
	test $$status -eq 0 && $(TB_VERDICT) || { echo "sim: $(TEST) failed, see $$log"; exit 1; }

bench:
	@mkdir -p $(TB_BUILD)/sim
	@$(TB_RUNS) | { failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
		log=$(TB_BUILD)/sim/$$name.log; \
		$(SIM) --top $(TB_TOP) --timescale 1ns/1ps --threads $(TB_THREADS) $(TB_SOURCES) \
			$$args +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
		if test $$status -eq 0 && $(TB_VERDICT); then echo "pass  $$args"; \
		else echo "FAIL  $$args  ($$log)"; failed=1; fi; \
	done; exit $$failed; }

# Every flop starts unknown, and no control output may stay unknown
# after the minimum reset.
reset-x:
	@mkdir -p $(TB_BUILD)/sim
	@log=$(TB_BUILD)/sim/reset_x.log; \
	$(SIM) --top $(TB_TOP) --timescale 1ns/1ps --threads $(TB_THREADS) $(TB_SOURCES) \
		+test=reset_x +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	tail -n 4 $$log; \
	test $$status -eq 0 && $(TB_VERDICT) || { echo "reset-x: failed, see $$log"; exit 1; }

# The same run must fail on a handshake register that misses its reset.
# A copy of the RTL under the build folder drops rst_n from req_ready,
# and the run must end in BENCH FAIL with req_ready unknown after the
# first edge of reset.
RESET_BAD      = $(TB_BUILD)/reset_x_bad
RESET_BAD_LINE = control output unknown after reset: req_ready x

reset-x-bad:
	@rm -rf $(RESET_BAD)
	@mkdir -p $(RESET_BAD)/rtl
	@cp $(TB_RTL) $(RESET_BAD)/rtl/
	@sed -i 's/req_ready <= rst_n & /req_ready <= /' $(RESET_BAD)/rtl/tf_request.v
	@if cmp -s rtl/tf_request.v $(RESET_BAD)/rtl/tf_request.v; then \
		echo "reset-x-bad: the reset term of req_ready was not found in rtl/tf_request.v"; exit 1; fi
	@log=$(RESET_BAD)/reset_x.log; \
	$(SIM) --top $(TB_TOP) --timescale 1ns/1ps --threads $(TB_THREADS) $(TB_MODELS) \
		$(addprefix $(RESET_BAD)/,$(TB_RTL)) $(TB_FILES) +test=reset_x +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	grep -m 1 -e '$(RESET_BAD_LINE)' $$log; \
	if grep -q -e '$(RESET_BAD_LINE)' $$log && grep -q '^BENCH FAIL' $$log && ! $(TB_VERDICT); then \
		echo "reset-x-bad: the four-state reset check failed as it must"; \
	else echo "reset-x-bad: the check did not catch req_ready without reset, see $$log"; exit 1; fi

# ------------------------------------------------------------------
# Verilator, built as sign-off builds the bench
# ------------------------------------------------------------------

$(TB_BUILD)/verilator/bench: $(TB_FILES) $(TB_MODELS) $(TB_RTL_LIST) $(TB_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
		--x-initial unique --x-assign unique --top-module $(TB_TOP) -j $(TB_THREADS) \
		--Mdir $(@D) -o bench $(TB_SOURCES) > $(@D)/build.log 2>&1 \
		|| { tail -n 20 $(@D)/build.log; exit 1; }

bench-verilator: $(TB_BUILD)/verilator/bench
	@$(TB_RUNS) | { failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
		log=$(TB_BUILD)/verilator/$$name.log; \
		$< +verilator+seed+1 $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
		cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
		if test $$status -eq 0 && $(TB_VERDICT); then echo "pass  $$args  ($$cpu s)"; \
		else echo "FAIL  $$args  ($$log)"; failed=1; fi; \
	done; exit $$failed; }
