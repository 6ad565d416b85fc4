# ----------------------------------------------------------------------------
# layout_checks.mk : electromigration, TM2.bR and trunk rule checks
# ----------------------------------------------------------------------------
# Each check reads the level's routed database or GDS as it stands (make
# final builds them), writes its report in build/LEVEL/reports and fails on
# a miss. The electromigration check also needs a sign-off run of the level
# with the power and ir checks, on the same database, in EM_RUN. Each fault
# target breaks a copy in LAYOUT_FAULT_DIR and shows its check failing.

.PHONY: check-em check-em-faults check-tm2 check-tm2-faults check-trunk check-trunk-faults

LAYOUT_FAULT_DIR ?= $(BUILD_DIR)/faults
EM_DB            ?= $(BUILD_DIR)/6_final.odb
EM_RUN           ?= build/signoff/$(LEVEL)
TM2_GDS          ?= $(BUILD_DIR)/6_final.gds
TRUNK_DB         ?= $(BUILD_DIR)/6_final.odb
KLAYOUT          := klayout -zz -r

$(LAYOUT_FAULT_DIR):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Electromigration
# ----------------------------------------------------------------------------
check-em: | $(LOG_DIR)
	EM_DB=$(EM_DB) EM_RUN=$(EM_RUN) EM_REPORT=$(BUILD_DIR)/reports/em.txt \
	  $(OPENROAD) -log $(LOG_DIR)/check_em.log flow/checks/em.tcl

# Every VSS rail at an eighth of its width must fail on Metal1, a run folder without the
# VSS currents must fail as an input, and a segment where no shape lies must
# fail as one that cannot be judged.
check-em-faults: | $(LOG_DIR) $(LAYOUT_FAULT_DIR)
	@set -e; for fault in narrow_rail no_vss stray_segment; do \
	  FAULT=$$fault SOURCE_DB=$(EM_DB) SOURCE_RUN=$(EM_RUN) FAULT_DIR=$(LAYOUT_FAULT_DIR) \
	    $(OPENROAD) -log $(LOG_DIR)/em_break_$$fault.log flow/checks/em_faults.tcl >/dev/null; \
	  database=$(EM_DB); run=$(EM_RUN); \
	  case $$fault in \
	    narrow_rail) database=$(LAYOUT_FAULT_DIR)/em_narrow_rail.odb; expected='^FAIL  Metal1 .*mA/um' ;; \
	    no_vss)      run=$(LAYOUT_FAULT_DIR)/em_no_vss; expected='^FAIL  inputs .*VSS.current.csv' ;; \
	    stray_segment) run=$(LAYOUT_FAULT_DIR)/em_stray_segment; expected='^FAIL  Metal1 .*cannot judge' ;; \
	  esac; \
	  report=$(LAYOUT_FAULT_DIR)/em_$$fault.txt; \
	  if EM_DB=$$database EM_RUN=$$run EM_REPORT=$$report \
	      $(OPENROAD) -log $(LOG_DIR)/em_$$fault.log flow/checks/em.tcl >/dev/null 2>&1; then \
	    echo "check-em-faults: $$fault was not caught"; exit 1; \
	  fi; \
	  grep -q "$$expected" $$report || { echo "check-em-faults: $$fault failed for another reason"; exit 1; }; \
	  echo "check-em-faults: $$fault caught: $$(grep -m1 "$$expected" $$report)"; \
	done

# ----------------------------------------------------------------------------
# TopMetal2 spacing
# ----------------------------------------------------------------------------
check-tm2: | $(LOG_DIR)
	LEVEL=$(LEVEL) TM2_GDS=$(TM2_GDS) TM2_REPORT=$(BUILD_DIR)/reports/tm2.txt \
	  $(KLAYOUT) flow/checks/tm2.py > $(LOG_DIR)/check_tm2.log 2>&1 \
	  || { cat $(LOG_DIR)/check_tm2.log; exit 1; }
	@cat $(LOG_DIR)/check_tm2.log

# Two wide lines 3 um apart must fail, as must an unreadable GDS and a kit
# without its layer map; the same lines beside each other for 40 um pass.
check-tm2-faults: | $(LOG_DIR) $(LAYOUT_FAULT_DIR)
	@set -e; for fault in close_lines unreadable no_layer_map short_run; do \
	  gds=$(LAYOUT_FAULT_DIR)/tm2_$$fault.gds; kit=$(PDK_ROOT); \
	  case $$fault in \
	    no_layer_map) gds=$(TM2_GDS); kit=$(LAYOUT_FAULT_DIR)/no_kit; expected='^FAIL  inputs .*layer map' ;; \
	    unreadable)   expected='^FAIL  inputs .*cannot be read' ;; \
	    *)            expected='^FAIL  TM2.bR' ;; \
	  esac; \
	  if [ $$fault != no_layer_map ]; then \
	    LEVEL=$(LEVEL) FAULT=$$fault OUT_GDS=$$gds $(KLAYOUT) flow/checks/tm2_faults.py >/dev/null; \
	  fi; \
	  report=$(LAYOUT_FAULT_DIR)/tm2_$$fault.txt; \
	  if PDK_ROOT=$$kit LEVEL=$(LEVEL) TM2_GDS=$$gds TM2_REPORT=$$report \
	      $(KLAYOUT) flow/checks/tm2.py > $(LOG_DIR)/tm2_$$fault.log 2>&1; then \
	    if [ $$fault = short_run ]; then \
	      echo "check-tm2-faults: short_run passes: $$(grep -m1 '^PASS' $$report)"; continue; \
	    fi; \
	    echo "check-tm2-faults: $$fault was not caught"; exit 1; \
	  fi; \
	  if [ $$fault = short_run ]; then \
	    echo "check-tm2-faults: short_run failed, but its lines run beside each other for 40 um only"; exit 1; \
	  fi; \
	  grep -q "$$expected" $$report || { echo "check-tm2-faults: $$fault failed for another reason"; exit 1; }; \
	  echo "check-tm2-faults: $$fault caught: $$(grep -m1 "$$expected" $$report)"; \
	done

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
check-trunk: | $(LOG_DIR)
	TRUNK_DB=$(TRUNK_DB) TRUNK_REPORT=$(BUILD_DIR)/reports/trunk.txt \
	  $(OPENROAD) -log $(LOG_DIR)/check_trunk.log flow/checks/trunk.tcl

# The clk_core port net without its rule, and a new wire at 1.5 times the
# minimum spacing beside it, must each fail.
check-trunk-faults: | $(LOG_DIR) $(LAYOUT_FAULT_DIR)
	@set -e; for fault in no_rule close_neighbour; do \
	  database=$(LAYOUT_FAULT_DIR)/trunk_$$fault.odb; report=$(LAYOUT_FAULT_DIR)/trunk_$$fault.txt; \
	  case $$fault in \
	    no_rule)         expected='rule none, not clock_trunk' ;; \
	    close_neighbour) expected='closer than twice the minimum spacing.*planted_neighbour' ;; \
	  esac; \
	  SOURCE_DB=$(TRUNK_DB) FAULT=$$fault OUT_DB=$$database \
	    $(OPENROAD) -log $(LOG_DIR)/trunk_break_$$fault.log flow/checks/trunk_faults.tcl >/dev/null; \
	  if TRUNK_DB=$$database TRUNK_REPORT=$$report \
	      $(OPENROAD) -log $(LOG_DIR)/trunk_$$fault.log flow/checks/trunk.tcl >/dev/null 2>&1; then \
	    echo "check-trunk-faults: $$fault was not caught"; exit 1; \
	  fi; \
	  grep -q "$$expected" $$report || { echo "check-trunk-faults: $$fault failed for another reason"; exit 1; }; \
	  echo "check-trunk-faults: $$fault caught: $$(grep -m1 -o "$$expected" $$report)"; \
	done
