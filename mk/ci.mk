# ====================================================================
# ci.mk
# Continuous integration and sign-off targets
# ====================================================================

SIGNOFF_CONFIG ?= signoff/shire_tf.toml
SIGNOFF_JOBS   ?= 4

.PHONY: ci signoff-bench signoff-early

# Function, then the layout through placement and its checks
CI_STEPS = model=model-test \
           lint=lint \
           unit=unit \
           bench=signoff-bench \
           place=place \
           place_checks=check-place \
           place_checks_bad_input=check-place-bad \
           floorplan=check-floorplan \
           floorplan_bad_input=check-floorplan-bad \
           vt=check-vt \
           equivalence=lec \
           early=signoff-early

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
