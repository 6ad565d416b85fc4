# ----------------------------------------------------------------------------
# docs.mk : tables generated for the documents
# ----------------------------------------------------------------------------
# PINS_RUN names the run that wrote the abstract (PINS_RUN=T15).

.PHONY: integration-pins

PINS_LEF   ?= build/handoff/cunene_pca/cunene_pca.lef
PINS_TABLE ?= doc/integration_pins.rst
PINS_RUN   ?=

integration-pins:
	python3 flow/scripts/pin_table.py $(if $(PINS_RUN),--run $(PINS_RUN)) $(PINS_LEF) $(PINS_TABLE)
