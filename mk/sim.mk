# ====================================================================
# sim.mk
# Top-level testbench runs
# ====================================================================

TB_TOP      = shire_tf_tb
TB_FILES    = tb/tf_reference.sv tb/tf_scoreboard.sv tb/tf_l1_model.sv tb/tf_sram_monitor.sv tb/shire_tf_tb.sv

TB_MODELS   = tb/models/tf_probe.sv tb/models/fakeram_256x64.v tb/models/tf_cells.v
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

.PHONY: sim bench bench-verilator reset-x reset-x-bad bench-faults idle-clocks idle-clocks-rtl idle-clocks-bad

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
# Seeded faults
# ------------------------------------------------------------------

# Each fault is seeded in a copy of the RTL under the build folder, and
# its run must end in BENCH FAIL with the line given. The faults are the
# sign-off draw's control survivors that change the SRAM pins and
# nothing at the ports. The lookup gate held open is seeded by
# idle-clocks-bad below.
FAULT_BUILD = $(TB_BUILD)/faults

# name @ file @ sed expression @ run @ expected line
TB_FAULTS = \
    'reset_enable_2@tf_bank.v@s/address_enable <= 1.b0;/address_enable <= (BANK == 2);/@+test=workload@bank 2 has ce_in high in reset' \
    'reset_enable_1@tf_bank.v@s/address_enable <= 1.b0;/address_enable <= (BANK == 1);/@+test=reset +seed=5@bank 1 has ce_in high in reset' \
    'enable_stuck_7@tf_bank.v@s/address_enable <= fill_here | issue_read;/address_enable <= (BANK == 7) | fill_here | issue_read;/@+test=golden@bank 7 \(reads address [0-9a-f]* with no word scheduled\|has ce_in, we_in or addr_in unknown\)'

fault_field = $$(echo "$$fault" | cut -d@ -f$(1))

bench-faults:
	@failed=0; \
	for fault in $(TB_FAULTS); do \
	    fault_name=$(call fault_field,1); fault_file=$(call fault_field,2); fault_edit=$(call fault_field,3); \
	    fault_run=$(call fault_field,4); fault_line=$(call fault_field,5); \
	    dir=$(FAULT_BUILD)/$$fault_name; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; \
	    cp $(TB_RTL) $$dir/rtl/; \
	    sed -i "$$fault_edit" $$dir/rtl/$$fault_file; \
	    if cmp -s rtl/$$fault_file $$dir/rtl/$$fault_file; then \
	        echo "FAIL  $$fault_name: the edit did not change rtl/$$fault_file"; failed=1; continue; fi; \
	    log=$$dir/run.log; \
	    $(SIM) --top $(TB_TOP) --timescale 1ns/1ps --threads $(TB_THREADS) $(TB_MODELS) \
	        $(addprefix $$dir/,$(TB_RTL)) $(TB_FILES) $$fault_run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    if grep -q -e "$$fault_line" $$log && grep -q '^BENCH FAIL' $$log; then \
	        echo "caught  $$fault_name ($$fault_run): $$(grep -m 1 -o -e "$$fault_line" $$log)"; \
	    else echo "FAIL  $$fault_name was not caught by $$fault_run, see $$log"; failed=1; fi; \
	done; \
	test $$failed -eq 0 && echo "bench-faults: every seeded fault was caught" || { echo "bench-faults: failed"; exit 1; }

# ------------------------------------------------------------------
# Idle clock check
# ------------------------------------------------------------------

# The idle_clocks run is the workload run followed by the idle clock
# check: no clock gate may pass a pulse in the 2,000 idle clocks after
# the last result (specification, section 5). The gates are seen through
# the project's clock gate models (tb/models/tf_cells.v), which report
# each gate's pulses, and the run fails when no gate reports. Sign-off's
# builds take the kit's models of the gate cells, so design.json does
# not list this run; it is the project's own, on release 1.0's RTL here
# and on the patched RTL of release 1.1 in eco/bench.mk.
IDLE_BUILD = $(TB_BUILD)/idle_clocks
IDLE_PASS  = clock gates passed no pulse in 2000 idle clocks

# $(1) label, $(2) sources, $(3) log
define idle_clock_run
	@mkdir -p $(dir $(3))
	@log=$(3); \
	$(SIM) --top $(TB_TOP) --timescale 1ns/1ps --threads $(TB_THREADS) $(2) \
		+test=idle_clocks +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	if test $$status -eq 0 && $(TB_VERDICT) && grep -q '$(IDLE_PASS)' $$log; then \
	    echo "PASS  idle clocks, $(1): $$(grep -m 1 '$(IDLE_PASS)' $$log)"; \
	else echo "FAIL  idle clocks, $(1): $$(grep -m 1 -e '^ERROR' -e 'BENCH FAIL' $$log), see $$log"; exit 1; fi
endef

idle-clocks: idle-clocks-rtl eco-idle-clocks

idle-clocks-rtl:
	$(call idle_clock_run,release 1.0 RTL,$(TB_SOURCES),$(IDLE_BUILD)/rtl.log)

# The check must fail on a build whose clock gate models do not report
# (the reports stripped from a copy of the models) and on a copy of the
# RTL with sign-off's mutant 103 seeded (the lookup gate's enable stuck
# at 1), which changes no port and no register.
IDLE_MUTANT_EDIT = s/wire lookup_enable = rst | recent_valid | /wire lookup_enable = 1\x27b1 | /
IDLE_MUTANT_LINE = clock pulses passed [0-9]* gates in 2000 idle clocks, the first at .*lookup_gate

idle-clocks-bad:
	@dir=$(IDLE_BUILD)/no_report; log=$$dir/run.log; rm -rf $$dir; mkdir -p $$dir; \
	sed -e '/initial tf_probe::/d' -e '/always @(posedge GCLK)/,/tf_probe::gate_pulse/d' tb/models/tf_cells.v > $$dir/tf_cells.v; \
	if cmp -s tb/models/tf_cells.v $$dir/tf_cells.v; then echo "FAIL  no_report: the edit did not change tb/models/tf_cells.v"; exit 1; fi; \
	$(SIM) --top $(TB_TOP) --timescale 1ns/1ps --threads $(TB_THREADS) $(filter-out tb/models/tf_cells.v,$(TB_MODELS)) $$dir/tf_cells.v \
	    -f $(TB_RTL_LIST) $(TB_FILES) +test=idle_clocks +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	if grep -q 'no clock gate cell reports its pulses' $$log && grep -q '^BENCH FAIL' $$log; then \
	    echo "caught  no_report (+test=idle_clocks): no clock gate cell reports its pulses"; \
	else echo "FAIL  a build whose gate cells do not report passed the idle clock check, see $$log"; exit 1; fi
	@dir=$(IDLE_BUILD)/mutant_103; log=$$dir/run.log; rm -rf $$dir; mkdir -p $$dir/rtl; \
	cp $(TB_RTL) $$dir/rtl/; \
	sed -i "$(IDLE_MUTANT_EDIT)" $$dir/rtl/tf_brick_tags.v; \
	if cmp -s rtl/tf_brick_tags.v $$dir/rtl/tf_brick_tags.v; then echo "FAIL  mutant_103: the edit did not change rtl/tf_brick_tags.v"; exit 1; fi; \
	$(SIM) --top $(TB_TOP) --timescale 1ns/1ps --threads $(TB_THREADS) $(TB_MODELS) \
	    $(addprefix $$dir/,$(TB_RTL)) $(TB_FILES) +test=idle_clocks +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	if grep -q -e '$(IDLE_MUTANT_LINE)' $$log && grep -q '^BENCH FAIL' $$log; then \
	    echo "caught  mutant_103 (+test=idle_clocks): $$(grep -m 1 -o -e '$(IDLE_MUTANT_LINE)' $$log)"; \
	else echo "FAIL  mutant 103 was not caught by the idle clock check, see $$log"; exit 1; fi
	@echo "idle-clocks-bad: both bad inputs failed the idle clock check"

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
