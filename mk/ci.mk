# ====================================================================
# ci.mk
# Continuous integration and sign-off targets
# ====================================================================

SIGNOFF_CONFIG ?= signoff/shire_tf.toml
SIGNOFF_JOBS   ?= 4
SIGNOFF_ARGS   ?=

.PHONY: ci signoff-bench signoff-early

# Function, then the layout through placement and its checks. Release
# 1.1's function checks (eco-signoff-bench) run in make signoff only,
# inside its configuration's whole sign-off, to keep CI near 20 minutes.
# Releases 1.2, 1.3 and 1.4 share their RTL, so release 1.4's function
# checks, at its 909 ps clock, and its flow through placement, with the
# placed netlist's proof, stand for all three here; those of releases
# 1.2 and 1.3 run in make signoff. Release 1.4's placement is held to
# the placement, floorplan and Vt checks and sign-off's early run with
# its own constraints and flow settings, as release 1.0's is.
CI_STEPS = model=model-test \
           lint=lint \
           unit=unit \
           bench=signoff-bench \
           reset_x=reset-x \
           reset_x_bad_input=reset-x-bad \
           bench_faults_bad_input=bench-faults \
           idle_clocks=idle-clocks \
           idle_clocks_bad_input=idle-clocks-bad \
           place=place \
           place_checks=check-place \
           place_checks_bad_input=check-place-bad \
           floorplan=check-floorplan \
           floorplan_bad_input=check-floorplan-bad \
           vt=check-vt \
           own_checks=own-checks \
           own_checks_bad_input=own-checks-bad \
           sram_power_bad_input=sram-power-bad \
           views_bad_input=check-views-bad \
           power_reports_bad_input=power-reports-bad \
           equivalence=lec \
           early=signoff-early \
           eco_model=eco-model-test \
           eco_bench_faults=eco-bench-faults \
           speed_bench=speed-signoff-bench \
           sram_gate_reset_x=sram-gate-reset-x \
           sram_gate_idle_clocks=sram-gate-idle-clocks \
           sram_gate_idle_clocks_bad_input=sram-gate-idle-clocks-bad \
           sram_gate_sram_power_bad_input=sram-gate-sram-power-bad \
           sram_gate_power_targets_bad_input=sram-gate-power-targets-bad \
           clock_power_power_targets_bad_input=clock-power-power-targets-bad \
           clock_power_arrival_bad_input=clock-power-arrival-bad \
           speed_place=speed-place \
           speed_place_checks=speed-check-place \
           speed_floorplan=speed-check-floorplan \
           speed_vt=speed-check-vt \
           speed_early=speed-signoff-early \
           speed_equivalence=speed-lec-placed \
           speed_sram_power_bad_input=speed-sram-power-bad \
           speed_power_targets_bad_input=speed-power-targets-bad

ci:
	bash scripts/ci_steps.sh $(CI_STEPS)

# ====================================================================
# Sign-off runs
# ====================================================================

signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff_bench

signoff-early: $(BUILD)/shire_tf/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/shire_tf/place.def -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff_early

# ====================================================================
# Whole sign-off
# ====================================================================

# Every level from the checkout to GDS, the sign-off command, then the
# project's own checks (with the idle clock check on the RTL), which run
# even when the command fails so that every miss is seen in one pass.
# Release 1.0 comes first, then the release 1.1 ECO on its final
# database (eco/eco.mk), then the release 1.2 ECO on release 1.1's
# (eco/sram_gate/sram_gate.mk), then the release 1.3 respin
# (mk/clock_power.mk), then the release 1.4 speed grade (mk/speed.mk).
.PHONY: signoff sram-power sram-power-bad

signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff_full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory sram-power || status=1; \
	$(MAKE) --no-print-directory idle-clocks-rtl || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory sram-gate-signoff || status=1; \
	$(MAKE) --no-print-directory clock-power-signoff || status=1; \
	$(MAKE) --no-print-directory speed-signoff || status=1; \
	exit $$status

sram-power:
	python3 checks/sram_power.py $(BUILD)/signoff_full/power/instances.tsv

sram-power-bad:
	@python3 checks/sram_power.py tests/cases/sram_power_bad/instances.tsv > $(BUILD)/sram_power_bad.log 2>&1; \
	status=$$?; cat $(BUILD)/sram_power_bad.log; \
	test $$status -ne 0 && grep -q '^FAIL  channel\[0\]' $(BUILD)/sram_power_bad.log || \
	    { echo "sram-power-bad: the check passed a bad power table"; exit 1; }; \
	echo "sram-power-bad: refused as expected"
