# ====================================================================
# Makefile
# Shire-TF build, simulation, layout and sign-off
# ====================================================================

BUILD   ?= build
THREADS ?= 8

include tools/tools.mk
-include mk/*.mk

.PHONY: help
help:
	@echo "targets: see README.rst"
