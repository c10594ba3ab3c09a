# ====================================================================
# Makefile
# Shire-TF build, simulation, layout and sign-off
# ====================================================================

BUILD   ?= build
THREADS ?= 8

include tools/tools.mk
-include mk/*.mk
include eco/eco.mk

.PHONY: help
help:
	@echo "targets: see README.rst"

# ====================================================================
# Layout picture
# ====================================================================

PICTURE_DEF ?= $(BUILD)/shire_tf/place.def
PICTURE_PNG ?= doc/images/shire_tf_place.png

.PHONY: picture
picture: $(PICTURE_DEF)
	@mkdir -p $(dir $(PICTURE_PNG))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(BUILD)/picture_full.png \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	convert $(BUILD)/picture_full.png -resize 70% -colors 32 $(PICTURE_PNG)
