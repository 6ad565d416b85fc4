# ----------------------------------------------------------------------------
# eco.mk : deferred edge-exclusion ECO levels
# ----------------------------------------------------------------------------
# The ECO was made on release 1.3's routed databases, and its levels run at
# commit ff0b04e, where rtl/, model/ and tb/ are release 1.3's. Since release
# 1.4 those folders hold newer sources, so the ECO levels are built by neither
# make signoff nor CI. The ECO's source changes are patches, applied here to
# a copy, and the ECO levels read that copy.

.PHONY: eco-sources

ECO_SOURCE_DIR := build/eco/src
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh))

eco-sources: $(ECO_SOURCE_DIR)/applied

build/eco/stamps:
	mkdir -p $@

build/eco/stamps/sources: FORCE | build/eco/stamps
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_BASE_FILES)

# The copy is written beside the old one and moved in whole, so a patch that
# does not apply leaves no half-patched tree behind.
$(ECO_SOURCE_DIR)/applied: build/eco/stamps/sources
	rm -rf $(ECO_SOURCE_DIR).partial
	mkdir -p $(ECO_SOURCE_DIR).partial
	cp -r rtl model tb $(ECO_SOURCE_DIR).partial/
	set -e; for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO_SOURCE_DIR).partial < $$patch; \
	done
	printf '%s\n' $(ECO_PATCHES) > $(ECO_SOURCE_DIR).partial/applied
	rm -rf $(ECO_SOURCE_DIR)
	mv $(ECO_SOURCE_DIR).partial $(ECO_SOURCE_DIR)

# An ECO level synthesizes the patched copy.
ifneq ($(ECO_BASE),)
$(STAMP_DIR)/synth: | $(ECO_SOURCE_DIR)/applied
endif

# ----------------------------------------------------------------------------
# Level with a frozen layout
# ----------------------------------------------------------------------------
# The top keeps its base level's final database, DEF and netlist. Only its GDS
# is streamed again, with the ECO'd partition's layout in place of the old
# one. The partition's abstract must be the one that the frozen database was
# placed and routed with, so the stage stops on any difference. The stream
# script finds a block's views under the block's own name, so it runs in a
# scratch folder that gives the ECO level's views that name.
ifeq ($(ECO_LAYOUT),frozen)
ECO_BASE_DIR := build/$(ECO_BASE)

$(eval $(call stamp_rule,final, \
  $(COMMON) flow/scripts/stream.py $(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/6_final.def \
  $(ECO_BASE_DIR)/6_final.v $(foreach block,$(BLOCKS),build/$(block)/views/$(block).gds \
  build/$(block)/views/$(block).lef), ))

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/final
	@set -e; for block in $(BLOCKS); do \
	  base=build/$${block%_eco}/views/$${block%_eco}.lef; \
	  cmp -s $$base build/$$block/views/$$block.lef \
	    || { echo "eco: build/$$block/views/$$block.lef differs from $$base"; exit 1; }; \
	done
	cp $(ECO_BASE_DIR)/6_final.def $(ECO_BASE_DIR)/6_final.v $(BUILD_DIR)/
	cp $(ECO_BASE_DIR)/6_final.odb $(BUILD_DIR)/6_final.odb.partial
	@set -e; stage=$$(mktemp -d /tmp/streamXXXXXX); trap 'rm -rf "$$stage"' EXIT; \
	for block in $(BLOCKS); do \
	  name=$${block%_eco}; mkdir -p $$stage/build/$$name/views; \
	  for view in lef gds; do \
	    ln -s $(abspath build)/$$block/views/$$block.$$view $$stage/build/$$name/views/$$name.$$view; \
	  done; \
	done; \
	cd $$stage; \
	$(TIMED) klayout -zz -r $(abspath flow/scripts/stream.py) -rd build_dir=$(abspath $(BUILD_DIR)) \
	  -rd top=$(call config_value,$$top_module) -rd blocks_list="$(BLOCKS:%_eco=%)" \
	  > $(abspath $(LOG_DIR))/6_6_stream.log 2>&1 || { tail -20 $(abspath $(LOG_DIR))/6_6_stream.log; exit 1; }
	mv $(BUILD_DIR)/6_final.odb.partial $@
endif
