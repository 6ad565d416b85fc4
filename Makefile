# ----------------------------------------------------------------------------
# Makefile : implementation flow, one level at a time
# ----------------------------------------------------------------------------
# Each stage is redone when the content of one of its inputs changes, not its
# date. A stage's stamp is renewed only when the digest of its inputs changes,
# and the stage's result depends on that stamp alone.

LEVEL   ?= pca_channel
THREADS       := 4
ROUTE_THREADS := 8

.DEFAULT_GOAL := place

BUILD_DIR := build/$(LEVEL)
STAMP_DIR := $(BUILD_DIR)/stamps
LOG_DIR   := $(BUILD_DIR)/logs
VIEW_DIR  := $(BUILD_DIR)/views
CONFIG    := flow/$(LEVEL)/config.tcl

# The database that the views are written from. The placed one lets the top
# start before the partition is routed; VIEW_SOURCE=6_final gives the views
# of the routed partition.
VIEW_SOURCE ?= 5_place

export LEVEL BUILD_DIR THREADS ROUTE_THREADS VIEW_SOURCE
export FLOW_CONFIG     := $(CONFIG)
export TMPDIR          := /tmp
export OMP_NUM_THREADS := $(THREADS)

# Stages that change a database run in a fixed environment, so that a build
# repeats exactly; checks run as they are.
FIXED    := flow/scripts/fixed_env.sh
YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAGE    := $(FIXED) openroad -no_init -no_splash -exit -threads $(THREADS)
ROUTER   := $(FIXED) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
STAMP    := tclsh flow/scripts/stamp.tcl
TIMED    := /usr/bin/time -f "%e s elapsed, %M kB peak"

ifeq ($(wildcard $(CONFIG)),)
$(error no settings for level $(LEVEL): $(CONFIG) does not exist)
endif

# ----------------------------------------------------------------------------
# Level settings read from its configuration
# ----------------------------------------------------------------------------
config_value = $(shell printf 'source %s\nputs [join %s]\n' $(CONFIG) '$(1)' | tclsh)

RTL_FILES := $(call config_value,$$rtl_files)
ECO_ROUNDS := $(call config_value,[expr {[info exists eco_rounds] ? $$eco_rounds : 1}])
FLOW_SDC  := $(call config_value,[dict get $$sdc_files $$flow_mode])
MODES     := $(call config_value,[dict keys $$sdc_files])
BLOCKS    := $(call config_value,$$blocks)
CORNERS   := slow typ fast

ifeq ($(RTL_FILES),)
$(error $(CONFIG) gives no rtl_files)
endif
ifeq ($(FLOW_SDC),)
$(error $(CONFIG) gives no constraints for its flow_mode)
endif

BLOCK_VIEWS := $(foreach block,$(BLOCKS),build/$(block)/views/$(block).lef \
                 $(foreach corner,$(CORNERS),build/$(block)/views/$(block)_$(corner).lib))

# An ECO level reads its base level's settings and adds its own. One whose
# own layout is frozen takes its base level's final database as it stands.
ECO_BASE   := $(call config_value,[expr {[info exists eco_base] ? $$eco_base : ""}])
ECO_LAYOUT := $(call config_value,[expr {[info exists eco_layout] ? $$eco_layout : ""}])

COMMON := flow/scripts/common.tcl $(FIXED) $(CONFIG)@Design $(if $(ECO_BASE),flow/$(ECO_BASE)/config.tcl)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan scan pdn place cts grt route eco final views layout-views sources signoff signoff-faults picture fourstate scan-shift check-burst check-burst-faults check-line-close check-line-close-faults check-status-order check-status-order-faults check-reset-edge check-reset-edge-faults ci ci-partition ci-top check-sdc check-faults check-targets check-targets-faults early early-synth clean FORCE
.DELETE_ON_ERROR:

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan:      $(BUILD_DIR)/3_scan.odb
pdn:       $(BUILD_DIR)/4_pdn.odb
place:     $(BUILD_DIR)/5_place.odb
cts:       $(BUILD_DIR)/6_1_cts.odb
grt:       $(BUILD_DIR)/6_2_grt.odb
route:     $(BUILD_DIR)/6_3_route.odb
eco:       $(BUILD_DIR)/6_4_eco.odb
final:     $(BUILD_DIR)/6_final.odb
views:     $(VIEW_DIR)/$(LEVEL).lef $(foreach corner,$(CORNERS),$(VIEW_DIR)/$(LEVEL)_$(corner).lib)
layout-views: $(VIEW_DIR)/$(LEVEL).gds $(VIEW_DIR)/$(LEVEL).v

# stamp: STAGE, inputs, the earlier stage's result
define stamp_rule
$(STAMP_DIR)/$(1): FORCE $(3) | $(STAMP_DIR) $(LOG_DIR)
	@$(STAMP) $$@ $(2) $(3)
endef

$(STAMP_DIR) $(LOG_DIR) $(VIEW_DIR):
	mkdir -p $@

$(eval $(call stamp_rule,synth, \
  $(COMMON) $(CONFIG)@Synthesis flow/scripts/synth.tcl $(RTL_FILES), $(BLOCK_VIEWS)))
$(eval $(call stamp_rule,floorplan, \
  $(COMMON) $(CONFIG)@Floorplan flow/scripts/floorplan.tcl flow/$(LEVEL)/floorplan.tcl \
  flow/checks/macros.tcl, $(BUILD_DIR)/1_synth.v))
$(eval $(call stamp_rule,scan, \
  $(COMMON) $(CONFIG)@Scan flow/scripts/scan.tcl, $(BUILD_DIR)/2_floorplan.odb))
$(eval $(call stamp_rule,pdn, \
  $(COMMON) $(CONFIG)@Power_grid flow/scripts/pdn.tcl flow/$(LEVEL)/pdn.tcl \
  flow/checks/supply.tcl, $(BUILD_DIR)/3_scan.odb))
$(eval $(call stamp_rule,place, \
  $(COMMON) $(CONFIG)@Placement flow/scripts/place.tcl flow/scripts/stitch.tcl \
  flow/scripts/ties.tcl flow/scripts/reset_tree.tcl $(FLOW_SDC) flow/checks/sdc.tcl flow/checks/macros.tcl \
  flow/checks/supply.tcl flow/checks/ties.tcl, $(BUILD_DIR)/4_pdn.odb))
$(eval $(call stamp_rule,cts, \
  $(COMMON) $(CONFIG)@Clock_tree $(CONFIG)@Routing flow/scripts/cts.tcl flow/scripts/clock.tcl flow/scripts/channel.tcl \
  $(FLOW_SDC) flow/checks/sdc.tcl flow/checks/macros.tcl flow/checks/supply.tcl $(BLOCK_VIEWS), \
  $(BUILD_DIR)/5_place.odb))
$(eval $(call stamp_rule,grt, \
  $(COMMON) $(CONFIG)@Clock_tree $(CONFIG)@Routing flow/scripts/grt.tcl flow/scripts/clock.tcl \
  flow/scripts/diodes.tcl $(FLOW_SDC) flow/checks/sdc.tcl, $(BUILD_DIR)/6_1_cts.odb))
$(eval $(call stamp_rule,route, \
  $(COMMON) $(CONFIG)@Routing flow/scripts/route.tcl flow/checks/supply.tcl, $(BUILD_DIR)/6_2_grt.odb))
$(eval $(call stamp_rule,eco, \
  $(COMMON) $(CONFIG)@Floorplan $(CONFIG)@Clock_tree $(CONFIG)@Routing $(CONFIG)@ECO flow/scripts/extract.tcl \
  flow/scripts/clock_eco.tcl $(if $(BLOCKS),flow/scripts/block_clock.tcl) \
  flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/diodes.tcl flow/scripts/parasitics.tcl flow/scripts/clock.tcl \
  $(FLOW_SDC) flow/checks/sdc.tcl flow/checks/supply.tcl, $(BUILD_DIR)/6_3_route.odb))
ifneq ($(ECO_LAYOUT),frozen)
$(eval $(call stamp_rule,final, \
  $(COMMON) $(CONFIG)@Routing flow/scripts/finish.tcl flow/scripts/parasitics.tcl flow/scripts/clock.tcl flow/scripts/stream.py \
  $(FLOW_SDC) flow/checks/sdc.tcl flow/checks/supply.tcl flow/checks/names.tcl, $(BUILD_DIR)/6_4_eco.odb \
  $(foreach block,$(BLOCKS),build/$(block)/views/$(block).gds)))
endif
$(eval $(call stamp_rule,views, \
  $(COMMON) flow/scripts/views.tcl flow/scripts/parasitics.tcl flow/checks/sdc.tcl $(FLOW_SDC), \
  $(BUILD_DIR)/$(VIEW_SOURCE).odb))

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth
	$(TIMED) $(YOSYS) -q -l $(LOG_DIR)/1_synth.log -c flow/scripts/synth.tcl

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	$(TIMED) $(STAGE) -log $(LOG_DIR)/2_floorplan.log flow/scripts/floorplan.tcl

$(BUILD_DIR)/3_scan.odb: $(STAMP_DIR)/scan
	$(TIMED) $(STAGE) -log $(LOG_DIR)/3_scan.log flow/scripts/scan.tcl

$(BUILD_DIR)/4_pdn.odb: $(STAMP_DIR)/pdn
	$(TIMED) $(STAGE) -log $(LOG_DIR)/4_pdn.log flow/scripts/pdn.tcl

$(BUILD_DIR)/5_place.odb: $(STAMP_DIR)/place
	$(TIMED) $(STAGE) -log $(LOG_DIR)/5_place.log flow/scripts/place.tcl

$(BUILD_DIR)/6_1_cts.odb: $(STAMP_DIR)/cts
	$(TIMED) $(STAGE) -log $(LOG_DIR)/6_1_cts.log flow/scripts/cts.tcl

# Routing runs on more threads than the other stages.
$(BUILD_DIR)/6_2_grt.odb: $(STAMP_DIR)/grt
	$(TIMED) $(ROUTER) -log $(LOG_DIR)/6_2_grt.log flow/scripts/grt.tcl

$(BUILD_DIR)/6_3_route.odb: $(STAMP_DIR)/route
	$(TIMED) $(ROUTER) -log $(LOG_DIR)/6_3_route.log flow/scripts/route.tcl

# The ECO repairs the last clock, timing and slew misses on the routed
# database and routes only the nets that it touched. In each round clock
# branches move first, then a level with hardened blocks delays the blocks'
# clock pins whose registers start before the window, and the timing repair
# works on their extracted wires. A level sets its number of rounds, each on
# the wires of the round before.
$(BUILD_DIR)/6_4_eco.odb: $(STAMP_DIR)/eco
	@set -e; source=6_3_route; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  clock=6_4_clock_$$round; stem=6_4_eco_$$round; \
	  if [ $$round -eq 1 ]; then clock=6_4_clock; fi; \
	  if [ $$round -eq $(ECO_ROUNDS) ]; then stem=6_4_eco; fi; \
	  echo "ECO round $$round: $$source, clock moves to $$clock, repair to $$stem"; \
	  EXTRACT_SOURCE=$$source EXTRACT_DIR=$${source}_spef \
	    $(TIMED) $(STAGE) -log $(LOG_DIR)/$${clock}_extract.log flow/scripts/extract.tcl; \
	  CLOCK_SOURCE=$$source CLOCK_SPEF=$${source}_spef CLOCK_TARGET=$$clock CLOCK_ROUND=$$round \
	    $(TIMED) $(ROUTER) -log $(LOG_DIR)/$$clock.log flow/scripts/clock_eco.tcl; \
	  $(if $(BLOCKS),CLOCK_SPEF=$${source}_spef CLOCK_TARGET=$$clock \
	    $(TIMED) $(ROUTER) -log $(LOG_DIR)/$${clock}_blocks.log flow/scripts/block_clock.tcl;) \
	  EXTRACT_SOURCE=$$clock EXTRACT_DIR=$${clock}_spef \
	    $(TIMED) $(STAGE) -log $(LOG_DIR)/$${stem}_extract.log flow/scripts/extract.tcl; \
	  ECO_SOURCE=$$clock ECO_SPEF=$${clock}_spef ECO_STEM=$$stem \
	    $(TIMED) $(ROUTER) -log $(LOG_DIR)/$$stem.log flow/scripts/eco.tcl; \
	  source=$$stem; \
	done

# The final database, its GDS and its netlist come from one stage.
ifneq ($(ECO_LAYOUT),frozen)
$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/final
	$(TIMED) $(STAGE) -log $(LOG_DIR)/6_5_final.log flow/scripts/finish.tcl
	$(TIMED) klayout -zz -r flow/scripts/stream.py -rd build_dir=$(BUILD_DIR) \
	  -rd top=$(call config_value,$$top_module) -rd blocks_list="$(BLOCKS)" > $(LOG_DIR)/6_6_stream.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_6_stream.log; exit 1; }
endif

# Every view is written in a session of its own, with only its corner loaded,
# because a session with several corners gives the fast view the slow
# corner's clock-to-output.
$(VIEW_DIR)/$(LEVEL).lef: $(STAMP_DIR)/views | $(VIEW_DIR)
	VIEW=lef $(TIMED) $(STAGE) -log $(LOG_DIR)/7_views_lef.log flow/scripts/views.tcl

$(VIEW_DIR)/$(LEVEL)_%.lib: $(STAMP_DIR)/views | $(VIEW_DIR)
	VIEW=$* $(TIMED) $(STAGE) -log $(LOG_DIR)/7_views_$*.log flow/scripts/views.tcl

# The layout and netlist views are the routed level's own.
$(VIEW_DIR)/$(LEVEL).gds: $(BUILD_DIR)/6_final.odb | $(VIEW_DIR)
	cp $(BUILD_DIR)/6_final.gds $@

$(VIEW_DIR)/$(LEVEL).v: $(BUILD_DIR)/6_final.odb | $(VIEW_DIR)
	cp $(BUILD_DIR)/6_final.v $@

# A level that holds hardened blocks takes their views from their own build.
# Each rule has several targets, so one sub-make writes them together; a
# rule per file started one sub-make per view under -j, and two of them
# wrote the same partial Liberty file.
define block_view_rules
build/$(1)/views/%.lef $(foreach corner,$(CORNERS),build/$(1)/views/%_$(corner).lib):
	$$(MAKE) views LEVEL=$(1)

build/$(1)/views/%.gds build/$(1)/views/%.v:
	$$(MAKE) layout-views LEVEL=$(1)
endef
$(foreach block,$(BLOCKS),$(eval $(call block_view_rules,$(block))))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The stages themselves fail on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro, an unconnected supply and a tie cell over
# its fanout. check-sdc reads every mode's constraints on the placed design,
# and check-faults shows each check failing on a broken copy of this level's
# databases.

check-sdc: $(BUILD_DIR)/5_place.odb
	@set -e; for mode in $(MODES); do \
	  MODE=$$mode $(OPENROAD) -log $(LOG_DIR)/check_sdc_$$mode.log flow/checks/modes.tcl; \
	done

check-faults: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/4_pdn.odb $(BUILD_DIR)/5_place.odb
	@set -e; for fault in unmatched_name unconstrained_output overlapping_macro \
	    rotated_macro off_grid_macro unplaced_macro floating_supply overloaded_tie; do \
	  FAULT=$$fault $(OPENROAD) -log $(LOG_DIR)/fault_$$fault.log flow/checks/faults.tcl \
	    >/dev/null 2>&1 && { echo "check-faults: $$fault was not caught"; exit 1; }; \
	  grep -q "ERROR FLW-00[2-7][0-9]" $(LOG_DIR)/fault_$$fault.log \
	    || { echo "check-faults: $$fault failed for another reason"; exit 1; }; \
	  echo "check-faults: $$fault caught: $$(grep -m1 -o 'ERROR FLW-00[2-7][0-9].*' $(LOG_DIR)/fault_$$fault.log)"; \
	done

# The partition's sign-off power sources are the crossings of the top's
# TopMetal2 straps with its TopMetal1 pins, and the top's are its taps. The
# files are committed, and this rule writes them again from the top's grid.
sources: build/cunene_pca/4_pdn.odb
	TOP_DB=$< PARTITION=pca_channel SOURCES_TOML=signoff/pca_channel.power.toml \
	  TOP_SOURCES_TOML=signoff/cunene_pca.power.toml \
	  $(OPENROAD) -log build/cunene_pca/logs/sources.log flow/scripts/sources.tcl

# The placement picture is committed for the README and the run records.
picture: $(BUILD_DIR)/5_place.odb
	PICTURE_DB=$< PICTURE_BOXES=$(BUILD_DIR)/reports/picture.txt \
	  $(OPENROAD) -log $(LOG_DIR)/picture.log flow/scripts/picture.tcl
	mkdir -p doc/images
	PICTURE_BOXES=$(BUILD_DIR)/reports/picture.txt PICTURE_PNG=doc/images/$(LEVEL)_place.png \
	  klayout -zz -r flow/scripts/picture.py

check-targets: $(BUILD_DIR)/5_place.odb
	TARGETS_DB=$< $(OPENROAD) -log $(LOG_DIR)/check_targets.log flow/checks/targets.tcl

# The target check must fail on a copy with acc_lo (or the threshold table)
# turned, and on one with a count-stream pin moved to the north edge.
check-targets-faults: $(BUILD_DIR)/5_place.odb
	@set -e; for fault in flip_macro move_pin; do \
	  SOURCE_DB=$< FAULT=$$fault OUT_DB=$(BUILD_DIR)/targets_$$fault.odb \
	    $(OPENROAD) -log $(LOG_DIR)/targets_break_$$fault.log flow/checks/targets_faults.tcl >/dev/null; \
	  if TARGETS_DB=$(BUILD_DIR)/targets_$$fault.odb $(OPENROAD) -log $(LOG_DIR)/targets_$$fault.log \
	      flow/checks/targets.tcl >/dev/null 2>&1; then \
	    echo "check-targets-faults: $$fault was not caught"; exit 1; \
	  fi; \
	  echo "check-targets-faults: $$fault caught: $$(grep -m1 '^FAIL' $(LOG_DIR)/targets_$$fault.log)"; \
	done

# The project's own simulations: no link control unknown after reset in
# four-state RTL simulation, and a shift through every chain of the placed
# level on the kit's cell models.
fourstate:
	tests/fourstate/run.sh

scan-shift: $(BUILD_DIR)/5_place.odb
	tests/scan/run.sh $(LEVEL)

# The merge's result-burst bench on its own, and on a copy of the RTL that
# loses a beat in a dense burst, where every run must fail.
check-burst:
	tests/merge_burst/run.sh

check-burst-faults:
	tests/merge_burst/run.sh --faults

# The status-request order against a closing line, and on a copy of the
# RTL that writes the closed line first, where every run must fail.
check-line-close:
	tests/line_close/run.sh

check-line-close-faults:
	tests/line_close/run.sh --faults

# The status record against the packets next to its request, and on a copy
# of the RTL whose parser takes the next packet before the record is written.
check-status-order:
	tests/status_order/run.sh

check-status-order-faults:
	tests/status_order/run.sh --faults

# The link ports at a core reset assertion, and on a copy of the RTL whose
# port registers wait for the FIFO flush.
check-reset-edge:
	tests/reset_edge/run.sh

check-reset-edge-faults:
	tests/reset_edge/run.sh --faults

# Sign-off's early run: constraints and taps of the placed database, or of
# the synthesized netlist for a level that CI does not place.
early: $(BUILD_DIR)/5_place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD_DIR)/5_place.odb

early-synth: $(BUILD_DIR)/1_synth.v
	signoff run signoff/$(LEVEL).toml --early $(BUILD_DIR)/1_synth.v

include flow/mk/flat_ir.mk

include flow/mk/hier_checks.mk

include flow/mk/capture.mk

include flow/mk/layout_checks.mk

include flow/mk/antenna.mk

include flow/mk/docs.mk

include flow/mk/eco.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from the committed files to GDS, ECOs included, the sign-off
# command on each level and the project's own checks. It takes hours, so it
# runs outside CI. The faults target shows each own check failing on a
# broken input.
signoff:
	flow/scripts/signoff.sh

signoff-faults:
	$(MAKE) check-burst-faults
	$(MAKE) check-line-close-faults
	$(MAKE) check-status-order-faults
	$(MAKE) check-reset-edge-faults
	$(MAKE) LEVEL=pca_channel check-em-faults check-tm2-faults check-trunk-faults
	$(MAKE) LEVEL=cunene_pca check-flat-timing-faults check-clock-tree-faults check-flat-ir-faults
	$(MAKE) LEVEL=pca_channel check-handoff-faults
	$(MAKE) LEVEL=cunene_pca check-handoff-faults
	$(MAKE) LEVEL=cunene_pca check-antenna-strict-faults
	$(MAKE) LEVEL=pca_channel capture-sim-faults
	$(MAKE) LEVEL=cunene_pca capture-sim-faults

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The bench, its design description, the lock, the mutants and coverage at
# both levels; both levels through global placement with every flow check, the
# target check and sign-off's early run on the placed databases. Each
# sign-off run has a folder of its own, because a run empties it first.
ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_$*

ci-partition:
	$(MAKE) LEVEL=pca_channel place check-sdc check-targets check-targets-faults check-faults scan-shift early

ci-top: ci-partition
	$(MAKE) LEVEL=cunene_pca place check-sdc check-targets check-targets-faults early

# The edge-exclusion ECO's bench on the patched copy of the sources. It is
# not part of CI or make signoff.
ci-eco-%: eco-sources
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff/ci_$*

ci: ci-function-cunene_pca ci-function-pca_channel ci-partition ci-top fourstate \
    check-status-order check-status-order-faults check-reset-edge check-reset-edge-faults

clean:
	rm -rf $(BUILD_DIR)
