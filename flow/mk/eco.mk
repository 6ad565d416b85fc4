# ----------------------------------------------------------------------------
# eco.mk : edge-exclusion ECO on release 1.3's routed databases
# ----------------------------------------------------------------------------
# rtl/, model/ and tb/ stay as release 1.3 has them, so that the base levels
# rebuild its databases. The ECO's source changes are patches, applied here
# to a copy, and the ECO levels read that copy.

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
