# ====================================================================
# model.mk
# Reference model tests, estimates and golden vectors
# ====================================================================

PYTHON ?= python3

.PHONY: model-test model-figures model-golden

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

model-figures:
	$(PYTHON) -m model.figures

model-golden:
	$(PYTHON) -m model.golden
