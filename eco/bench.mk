# ====================================================================
# bench.mk
# Patched testbench runs and seeded border-mode faults
# ====================================================================

ECO_TB_BUILD  = $(ECO_BUILD)/tb
ECO_TB_FILES  = $(addprefix $(ECO_SRC)/,$(TB_FILES))
ECO_TB_MODELS = $(addprefix $(ECO_SRC)/,$(TB_MODELS))
ECO_RTL_NAMES = $(notdir $(TB_RTL))
ECO_TB_SOURCES = $(ECO_TB_MODELS) -f $(ECO_SRC)/rtl/files.f $(ECO_TB_FILES)

# One line of plusargs for each run that the ECO's design.json lists
ECO_TB_RUNS = python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))'

.PHONY: eco-bench eco-bench-verilator eco-bench-faults eco-idle-clocks

# ------------------------------------------------------------------
# Simulator, four states
# ------------------------------------------------------------------

eco-bench: eco-src
	@mkdir -p $(ECO_TB_BUILD)/sim
	@$(ECO_TB_RUNS) | { failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
		log=$(ECO_TB_BUILD)/sim/$$name.log; \
		$(SIM) --top $(TB_TOP) --timescale 1ns/1ps --threads $(TB_THREADS) $(ECO_TB_SOURCES) \
			$$args +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
		if test $$status -eq 0 && $(TB_VERDICT); then echo "pass  $$args"; \
		else echo "FAIL  $$args  ($$log)"; failed=1; fi; \
	done; exit $$failed; }

# ------------------------------------------------------------------
# Verilator, built as sign-off builds the bench
# ------------------------------------------------------------------

eco-bench-verilator: eco-src
	@mkdir -p $(ECO_TB_BUILD)/verilator
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
		--x-initial unique --x-assign unique --top-module $(TB_TOP) -j $(TB_THREADS) \
		--Mdir $(ECO_TB_BUILD)/verilator -o bench $(ECO_TB_SOURCES) > $(ECO_TB_BUILD)/verilator/build.log 2>&1 \
		|| { tail -n 20 $(ECO_TB_BUILD)/verilator/build.log; exit 1; }
	@$(ECO_TB_RUNS) | { failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
		log=$(ECO_TB_BUILD)/verilator/$$name.log; \
		$(ECO_TB_BUILD)/verilator/bench +verilator+seed+1 $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
		cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
		if test $$status -eq 0 && $(TB_VERDICT); then echo "pass  $$args  ($$cpu s)"; \
		else echo "FAIL  $$args  ($$log)"; failed=1; fi; \
	done; exit $$failed; }

# ------------------------------------------------------------------
# Idle clock check
# ------------------------------------------------------------------

# The idle_clocks run of mk/sim.mk on the patched RTL, with the patched
# copy of the project's clock gate models
eco-idle-clocks: eco-src
	$(call idle_clock_run,release 1.1 patched RTL,$(ECO_TB_SOURCES),$(ECO_TB_BUILD)/idle_clocks/rtl.log)

# ------------------------------------------------------------------
# Seeded border-mode faults
# ------------------------------------------------------------------

# Each fault is seeded in a copy of the patched RTL, and its run must end
# in BENCH FAIL with the line of the border check given. Each run is
# first made on the patched RTL itself, where it must pass.
ECO_FAULT_BUILD = $(ECO_TB_BUILD)/faults

# name @ file @ sed expression @ run @ expected line
ECO_FAULTS = \
    'mode_not_loaded@tf_brick_tags.v@s/border_mode <= head_coordinates\[58\];/border_mode <= 1\x27b0;/@+test=edges +seed=1@outside sample in border mode returned [0-9a-f]*, expected 0000' \
    'mode_from_bit_17@tf_brick_tags.v@s/border_mode <= head_coordinates\[58\];/border_mode <= head_coordinates[57];/@+test=edges +seed=1@sample in clamp mode returned 0000 as in border mode' \
    'mode_kept_by_reset@tf_brick_tags.v@s/border_mode <= 1.b0;/border_mode <= border_mode;/@+test=reset +seed=5@sample in clamp mode returned 0000 as in border mode' \
    'mode_two_clocks_late@tf_brick_tags.v@s/assign head_outside = border_mode & (|head_beyond);/reg border_late, border_later; always \x40(posedge clk) begin border_late <= border_mode; border_later <= border_late; end assign head_outside = border_later \& (|head_beyond);/@+test=config +seed=4@outside sample in border mode returned [0-9a-f]*, expected 0000' \
    'centre_outside@tf_brick_tags.v@s/> {last, 8.d0};/>= {last, 8\x27d0};/@+test=edges +seed=1@inside sample in border mode returned 0000' \
    'no_z_test@tf_brick_tags.v@s/border_mode & (|head_beyond);/border_mode \& (|head_beyond[1:0]);/@+test=golden@outside sample in border mode returned [0-9a-f]*, expected 0000' \
    'marker_ignored@tf_tree.v@s/z1_base <= (y2_g1z == 12.d0) ? 18.d0 : y_hold;/z1_base <= y_hold;/@+test=config +seed=4@outside sample in border mode returned [0-9a-f]*, expected 0000' \
    'outside_taken_late@tf_brick_tags.v@s/assign take = head_valid & ~stall & ~lookup_valid;/reg outside_wait; always \x40(posedge clk) outside_wait <= ~rst \& head_outside \& ~outside_wait; assign take = head_valid \& ~stall \& ~lookup_valid \& ~(head_outside \& ~outside_wait);/@+test=misses +seed=3@border pass \(result [0-9]* took [0-9]* clocks\|miss [0-9]* is [0-9a-f]* at clock\)'

eco_fault_field = $$(echo "$$fault" | cut -d@ -f$(1))

eco-bench-faults: eco-src
	@failed=0; \
	mkdir -p $(ECO_FAULT_BUILD); \
	for fault in $(ECO_FAULTS); do echo "$(call eco_fault_field,4)"; done | sort -u | while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); log=$(ECO_FAULT_BUILD)/clean_$$name.log; \
	    $(SIM) --top $(TB_TOP) --timescale 1ns/1ps --threads $(TB_THREADS) $(ECO_TB_SOURCES) \
	        $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	    if test $$status -eq 0 && $(TB_VERDICT); then echo "pass    $$args on the patched RTL"; \
	    else echo "FAIL  $$args fails on the patched RTL, see $$log"; exit 1; fi; \
	done || failed=1; \
	for fault in $(ECO_FAULTS); do \
	    fault_name=$(call eco_fault_field,1); fault_file=$(call eco_fault_field,2); fault_edit=$(call eco_fault_field,3); \
	    fault_run=$(call eco_fault_field,4); fault_line=$(call eco_fault_field,5); \
	    dir=$(ECO_FAULT_BUILD)/$$fault_name; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; \
	    cp $(addprefix $(ECO_SRC)/rtl/,$(ECO_RTL_NAMES)) $$dir/rtl/; \
	    sed -i "$$fault_edit" $$dir/rtl/$$fault_file; \
	    if cmp -s $(ECO_SRC)/rtl/$$fault_file $$dir/rtl/$$fault_file; then \
	        echo "FAIL  $$fault_name: the edit did not change $(ECO_SRC)/rtl/$$fault_file"; failed=1; continue; fi; \
	    log=$$dir/run.log; \
	    $(SIM) --top $(TB_TOP) --timescale 1ns/1ps --threads $(TB_THREADS) $(ECO_TB_MODELS) \
	        $(addprefix $$dir/rtl/,$(ECO_RTL_NAMES)) $(ECO_TB_FILES) $$fault_run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    if grep -q -e "$$fault_line" $$log && grep -q '^BENCH FAIL' $$log; then \
	        echo "caught  $$fault_name ($$fault_run): $$(grep -m 1 -o -e "$$fault_line" $$log)"; \
	    else echo "FAIL  $$fault_name was not caught by $$fault_run, see $$log"; failed=1; fi; \
	done; \
	test $$failed -eq 0 && echo "eco-bench-faults: every seeded border fault was caught" || { echo "eco-bench-faults: failed"; exit 1; }
