# ====================================================================
# murphi.mk
# Model checks of the brick cache protocol
# ====================================================================

MURPHI_SOURCE     := model/murphi
MURPHI_BUILD      := $(BUILD)/murphi
MURPHI_MODELS     := cache_messages cache_pipeline
MURPHI_THREADS    ?= 2
MURPHI_TIME_LIMIT ?= 600
RUMUR             ?= rumur
MURPHI_CC         ?= cc
MURPHI_CFLAGS     := -O2 -mcx16 -pthread

# Seeded faults, each of which the checker must report
MURPHI_FAULTS_cache_messages := 1 2 3 4 5 6
MURPHI_FAULTS_cache_pipeline := 1 2 3 4 5

MURPHI_CONTROLS := $(foreach model,$(MURPHI_MODELS),$(foreach fault,$(MURPHI_FAULTS_$(model)),$(model)_fault$(fault)))

.PHONY: model model-controls $(MURPHI_MODELS:%=model-%) $(MURPHI_CONTROLS:%=control-%)

model: $(MURPHI_MODELS:%=model-%)

model-controls: $(MURPHI_CONTROLS:%=control-%)

# ====================================================================
# Verifiers
# ====================================================================

$(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m
	mkdir -p $(@D)
	$(RUMUR) --threads $(MURPHI_THREADS) --pack-state off --output $@ $<

$(MURPHI_BUILD)/controls/%.c: $(MURPHI_BUILD)/controls/%.m
	$(RUMUR) --threads $(MURPHI_THREADS) --pack-state off --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $@ $<

# ====================================================================
# Models
# ====================================================================

# A verifier exits 0 only when it has explored every state without an
# error; a time-out, a crash or a reported error fails the target.
$(MURPHI_MODELS:%=model-%): model-%: $(MURPHI_BUILD)/%.verifier
	timeout $(MURPHI_TIME_LIMIT) $< > $(MURPHI_BUILD)/$*.log 2>&1 \
	  || { tail -n 80 $(MURPHI_BUILD)/$*.log; echo "$*: error found or run failed"; exit 1; }
	grep -q 'No error found' $(MURPHI_BUILD)/$*.log
	@echo "$*: $$(grep -E 'states, .* rules fired' $(MURPHI_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"

# ====================================================================
# Seeded-fault controls
# ====================================================================

define murphi_control
$(MURPHI_BUILD)/controls/$(1)_fault$(2).m: $(MURPHI_SOURCE)/$(1).m
	mkdir -p $$(@D)
	sed 's/^\(  FAULT *: \)0;/\1$(2);/' $$< > $$@
	grep -q '^  FAULT *: $(2);' $$@

control-$(1)_fault$(2): $(MURPHI_BUILD)/controls/$(1)_fault$(2).verifier
	if timeout $(MURPHI_TIME_LIMIT) $$< > $(MURPHI_BUILD)/controls/$(1)_fault$(2).log 2>&1; then \
	  echo "$(1) fault $(2): not caught"; exit 1; \
	fi
	grep -q 'error(s) found' $(MURPHI_BUILD)/controls/$(1)_fault$(2).log
	@echo "$(1) fault $(2): $$$$(awk '/error trace for the error/ { found = 1; next } found && NF { print; exit } /violated/ { print; exit }' \
	  $(MURPHI_BUILD)/controls/$(1)_fault$(2).log | sed 's/^[[:space:]]*//')"
endef

$(foreach model,$(MURPHI_MODELS),$(foreach fault,$(MURPHI_FAULTS_$(model)),$(eval $(call murphi_control,$(model),$(fault)))))
