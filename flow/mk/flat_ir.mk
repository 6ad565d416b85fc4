# ----------------------------------------------------------------------------
# flat_ir.mk : flat IR drop of the assembled die
# ----------------------------------------------------------------------------
# The power of every cell comes from its level's sign-off run.

FLAT_IR_DIR       ?= build/flat_ir
TOP_DB            ?= build/cunene_pca/6_final.odb
CHANNEL_DB        ?= build/pca_channel/6_final.odb
TOP_POWER_RUN     ?= build/signoff/cunene_pca
CHANNEL_POWER_RUN ?= build/signoff/pca_channel
FLAT_IR_SIGNOFF   ?= signoff/cunene_pca.toml

FLAT_IR_DB        := $(FLAT_IR_DIR)/flat_die.odb
FLAT_IR_LOGS      := $(FLAT_IR_DIR)/logs
FLAT_IR_FAULTS    := $(FLAT_IR_DIR)/faults

# Both scripts read the top's settings, whatever LEVEL is.
FLAT_IR_LEVEL     := LEVEL=cunene_pca BUILD_DIR=build/cunene_pca FLOW_CONFIG=flow/cunene_pca/config.tcl
FLAT_IR_POWER     := CHANNEL_POWER_RUN=$(CHANNEL_POWER_RUN) TOP_POWER_RUN=$(TOP_POWER_RUN)

.PHONY: check-flat-ir check-flat-ir-faults

# The stamp fails on a missing database, so the check never starts from a
# flat die of older inputs.
$(FLAT_IR_DIR)/stamps/flat_die: FORCE
	@$(STAMP) $@ $(TOP_DB) $(CHANNEL_DB) flow/checks/flat_die.tcl flow/checks/supply.tcl \
	  flow/scripts/common.tcl

$(FLAT_IR_DB): $(FLAT_IR_DIR)/stamps/flat_die
	@mkdir -p $(FLAT_IR_LOGS)
	$(FLAT_IR_LEVEL) TOP_DB=$(TOP_DB) CHANNEL_DB=$(CHANNEL_DB) FLAT_DB=$@ \
	  $(TIMED) $(OPENROAD) -log $(FLAT_IR_LOGS)/flat_die.log flow/checks/flat_die.tcl

check-flat-ir: $(FLAT_IR_DB)
	$(FLAT_IR_LEVEL) $(FLAT_IR_POWER) SIGNOFF_CONFIG=$(FLAT_IR_SIGNOFF) FLAT_DB=$< \
	  $(TIMED) $(OPENROAD) -log $(FLAT_IR_LOGS)/flat_ir.log flow/checks/flat_ir.tcl

# Each broken input must stop its check with the error named beside it: a
# top cell that takes a partition cell's name, a partition cell with a
# floating VDD pin, the die without its north taps, every tap moved off the
# grid, feed points named off the grid, a partition cell missing from the
# flat die, and a logic cell that no power table lists.
flat_ir_build_faults := name_clash:TOP_DB:FLW-0410 floating_supply:CHANNEL_DB:FLW-0040
flat_ir_check_faults := north_taps:3_sources_on_3_taps off_grid:is_off_the_grid off_grid_points:is_off_the_grid \
                        missing_instance:instances_in_its_power_table unlisted_cell:has_signal_pins_and_no_power_figure

check-flat-ir-faults: $(FLAT_IR_DB)
	@mkdir -p $(FLAT_IR_FAULTS)
	@set -e; for entry in $(flat_ir_build_faults); do \
	  fault=$${entry%%:*}; rest=$${entry#*:}; input=$${rest%%:*}; expected=$${rest#*:}; \
	  if [ $$input = TOP_DB ]; then source=$(TOP_DB); else source=$(CHANNEL_DB); fi; \
	  broken=$(FLAT_IR_FAULTS)/$$fault.odb; \
	  FAULT=$$fault SOURCE_DB=$$source OUT_DB=$$broken CHANNEL_DB=$(CHANNEL_DB) \
	    $(OPENROAD) -log $(FLAT_IR_FAULTS)/$$fault.break.log flow/checks/flat_faults.tcl >/dev/null; \
	  top=$(TOP_DB); channel=$(CHANNEL_DB); \
	  if [ $$input = TOP_DB ]; then top=$$broken; else channel=$$broken; fi; \
	  if $(FLAT_IR_LEVEL) TOP_DB=$$top CHANNEL_DB=$$channel FLAT_DB=$(FLAT_IR_FAULTS)/$$fault.flat.odb \
	      $(OPENROAD) -log $(FLAT_IR_FAULTS)/$$fault.log flow/checks/flat_die.tcl >/dev/null 2>&1; then \
	    echo "check-flat-ir-faults: $$fault was not caught"; exit 1; \
	  fi; \
	  grep -q "ERROR $$expected" $(FLAT_IR_FAULTS)/$$fault.log \
	    || { echo "check-flat-ir-faults: $$fault failed for another reason"; exit 1; }; \
	  echo "check-flat-ir-faults: $$fault caught: $$(grep -m1 "ERROR $$expected" $(FLAT_IR_FAULTS)/$$fault.log)"; \
	  rm -f $$broken $(FLAT_IR_FAULTS)/$$fault.flat.odb; \
	done
	@set -e; for entry in $(flat_ir_check_faults); do \
	  fault=$${entry%%:*}; expected=$$(echo $${entry#*:} | tr _ ' '); \
	  broken=$(FLAT_IR_FAULTS)/$$fault.odb; config=$(FLAT_IR_FAULTS)/$$fault.toml; \
	  FAULT=$$fault SOURCE_DB=$(FLAT_IR_DB) OUT_DB=$$broken OUT_CONFIG=$$config \
	    $(OPENROAD) -log $(FLAT_IR_FAULTS)/$$fault.break.log flow/checks/flat_faults.tcl >/dev/null; \
	  if $(FLAT_IR_LEVEL) $(FLAT_IR_POWER) SIGNOFF_CONFIG=$$config FLAT_DB=$$broken \
	      $(OPENROAD) -log $(FLAT_IR_FAULTS)/$$fault.log flow/checks/flat_ir.tcl >/dev/null 2>&1; then \
	    echo "check-flat-ir-faults: $$fault was not caught"; exit 1; \
	  fi; \
	  grep -q "^FAIL .*$$expected" $(FLAT_IR_FAULTS)/$$fault.log \
	    || { echo "check-flat-ir-faults: $$fault failed for another reason"; exit 1; }; \
	  echo "check-flat-ir-faults: $$fault caught:"; grep "^FAIL" $(FLAT_IR_FAULTS)/$$fault.log | sed 's/^/  /'; \
	  rm -f $$broken; \
	done
