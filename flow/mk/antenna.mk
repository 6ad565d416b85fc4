# ----------------------------------------------------------------------------
# antenna.mk : strict antenna check of the final GDS
# ----------------------------------------------------------------------------
# The kit's antenna deck counts a net as protected when any diffusion joins
# it, even one that only a higher metal reaches, and the router's view of a
# hardened block has no antenna figures. The strict deck is the kit's deck
# with a diffusion counted only on the layers at and above the one that
# joins it, and with its metal and via limits lowered to a floor, so that a
# passing layout still shows its worst gates. The check judges them against
# the kit's own limits. The deck is made from the installed one at run time,
# outside the repository, in a folder named after the checkout, so that two
# checkouts on one machine can run it at once. It takes about 22 minutes on
# the top.

.PHONY: check-antenna-strict check-antenna-strict-faults

ANTENNA_GDS       ?= $(BUILD_DIR)/6_final.gds
ANTENNA_DB        ?= $(BUILD_DIR)/6_final.odb
ANTENNA_BLOCK_DB  ?= build/BLOCK/6_final.odb
ANTENNA_WORK      ?= $(TMPDIR)/cunene-antenna-$(LEVEL)-$(shell printf %s $(CURDIR) | md5sum | cut -c1-8)
ANTENNA_REPORT    ?= $(BUILD_DIR)/reports/antenna_strict.txt
ANTENNA_FAULT_DIR ?= $(BUILD_DIR)/faults
ANTENNA_TIMEOUT   ?= 7200
ANTENNA_FLOOR     ?= 0.5
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_RULES     := $(ANTENNA_KIT_DECKS)/sg13g2_tech_default.json
ANTENNA_JUDGE     := $(if $(ANTENNA_DB),openroad -python -no_init -no_splash -exit,python3) flow/checks/antenna.py

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The deck's net evaluation runs on one thread whatever it is given, but an
# unset thread count takes every processor for the tiled steps. A kit deck
# that no longer takes the edits would run as its own lenient self, so each
# edit is counted before the run.
check-antenna-strict:
	@test -f $(ANTENNA_GDS) || { echo "check-antenna-strict: $(ANTENNA_GDS) does not exist"; exit 1; }
	@test -f $(ANTENNA_KIT_DECKS)/antenna.drc || { echo "check-antenna-strict: no antenna deck in $(ANTENNA_KIT_DECKS)"; exit 1; }
	mkdir -p $(ANTENNA_WORK)
	rm -f $(ANTENNA_WORK)/antenna_strict.lyrdb $(ANTENNA_REPORT)

	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s/^\(ant_[bd]_ratio = drc_rules\['Ant_[bd]'\]\.to_f\)/\1 * $(ANTENNA_FLOOR)/" \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" \
	  $(ANTENNA_KIT_DECKS)/antenna.drc > $(ANTENNA_WORK)/strict.drc

	@test $$(grep -c "put('has_diode', 0)" $(ANTENNA_WORK)/strict.drc) -eq 1 \
	  && test $$(grep -c '"d" => diode, var =>' $(ANTENNA_WORK)/strict.drc) -eq 1 \
	  && test $$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_WORK)/strict.drc) -eq 1 \
	  && test $$(grep -c "^ant_[bd]_ratio = .*to_f \* $(ANTENNA_FLOOR)" $(ANTENNA_WORK)/strict.drc) -eq 2 \
	  && test $$(grep -c "^script_dir = '/" $(ANTENNA_WORK)/strict.drc) -eq 1 \
	  || { echo "check-antenna-strict: the kit's deck did not take the strict edits"; exit 1; }

	timeout $(ANTENNA_TIMEOUT) $(TIMED) klayout -b -r $(ANTENNA_WORK)/strict.drc \
	  -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(LEVEL) -rd threads=$(THREADS) \
	  -rd report=$(abspath $(ANTENNA_WORK))/antenna_strict.lyrdb > $(ANTENNA_WORK)/antenna_strict.log 2>&1 \
	  || { tail -20 $(ANTENNA_WORK)/antenna_strict.log; echo "check-antenna-strict: the deck did not finish"; exit 1; }
	@tail -1 $(ANTENNA_WORK)/antenna_strict.log

	LEVEL=$(LEVEL) ANTENNA_LYRDB=$(ANTENNA_WORK)/antenna_strict.lyrdb ANTENNA_REPORT=$(ANTENNA_REPORT) \
	  ANTENNA_RULES=$(ANTENNA_RULES) ANTENNA_DB=$(ANTENNA_DB) ANTENNA_BLOCK_DB=$(ANTENNA_BLOCK_DB) $(ANTENNA_JUDGE)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Small databases stand in for the deck's report. A marker at 250 must fail,
# as must a missing, empty or cut-short report, a shape that cannot be read,
# a marker that counts a diode (the kit's own deck) and a kit without its
# rule values. A marker at 210 passes with a written reason.
check-antenna-strict-faults:
	@mkdir -p $(ANTENNA_FAULT_DIR)
	@set -e; for fault in over_limit missing empty cut_short unparsed kit_deck no_rules within_margin; do \
	  lyrdb=$(ANTENNA_FAULT_DIR)/antenna_$$fault.lyrdb; report=$(ANTENNA_FAULT_DIR)/antenna_$$fault.txt; \
	  rules=$(ANTENNA_RULES); \
	  case $$fault in \
	    over_limit)    expected='^FAIL  Ant.b .*1 gates over 220.0, worst 250.0' ;; \
	    missing)       expected='^FAIL  inputs .*does not exist' ;; \
	    empty)         expected='^FAIL  inputs .*is empty' ;; \
	    cut_short)     expected='^FAIL  inputs .*rules missing' ;; \
	    unparsed)      expected='^FAIL  inputs .*cannot parse item 1' ;; \
	    kit_deck)      expected='^FAIL  inputs .*not from the strict deck' ;; \
	    no_rules)      rules=$(ANTENNA_FAULT_DIR)/no_kit/sg13g2_tech_default.json; \
	                   expected="^FAIL  inputs .*rule values .* do not exist" ;; \
	    within_margin) expected='^PASS  antenna .*1 gates need a written reason' ;; \
	  esac; \
	  rm -f $$lyrdb $$report; \
	  case $$fault in \
	    missing)  ;; \
	    no_rules) LEVEL=$(LEVEL) ANTENNA_FAULT=within_margin ANTENNA_LYRDB=$$lyrdb python3 flow/checks/antenna.py ;; \
	    *)        LEVEL=$(LEVEL) ANTENNA_FAULT=$$fault ANTENNA_LYRDB=$$lyrdb python3 flow/checks/antenna.py ;; \
	  esac; \
	  if LEVEL=$(LEVEL) ANTENNA_LYRDB=$$lyrdb ANTENNA_REPORT=$$report ANTENNA_RULES=$$rules ANTENNA_DB= \
	      python3 flow/checks/antenna.py > $(ANTENNA_FAULT_DIR)/antenna_$$fault.log 2>&1; then \
	    if [ $$fault = within_margin ] && grep -q "$$expected" $$report; then \
	      echo "check-antenna-strict-faults: within_margin passes: $$(grep -m1 "$$expected" $$report)"; continue; \
	    fi; \
	    echo "check-antenna-strict-faults: $$fault was not caught"; exit 1; \
	  fi; \
	  if [ $$fault = within_margin ]; then \
	    echo "check-antenna-strict-faults: within_margin failed, but 210 is inside the margin"; exit 1; \
	  fi; \
	  grep -q "$$expected" $$report || { echo "check-antenna-strict-faults: $$fault failed for another reason"; exit 1; }; \
	  echo "check-antenna-strict-faults: $$fault caught: $$(grep -m1 "$$expected" $$report)"; \
	done
