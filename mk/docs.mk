# ====================================================================
# docs.mk
# Generated tables of the integration notes
# ====================================================================

DOCS_INTEGRATION = doc/integration.rst
DOCS_DEF        ?= $(FLOW_BUILD)/final/shire_tf.def
DOCS_NETLIST    ?= $(FLOW_BUILD)/final/shire_tf.v
DOCS_CHAINS     ?= $(FLOW_BUILD)/scan_chains.txt

.PHONY: doc-tables

# The tables describe the layout that stands in the build folder, so
# the layout is read as it is and never rebuilt from here.
doc-tables:
	@for file in $(DOCS_DEF) $(DOCS_NETLIST) $(DOCS_CHAINS); do \
	    test -f $$file || { echo "doc-tables: $$file is missing"; exit 1; }; \
	done
	python3 flow/pin_table.py --def $(DOCS_DEF) --update $(DOCS_INTEGRATION)
	python3 checks/scan_table.py --netlist $(DOCS_NETLIST) --chains $(DOCS_CHAINS) \
	    $(addprefix --lib ,$(CHECK_CELL_LIBS)) --update $(DOCS_INTEGRATION)
