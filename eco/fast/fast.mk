# ----------------------------------------------------------------------------
# fast.mk : 1.1 GHz grade of the base revision
# ----------------------------------------------------------------------------
FAST_DIR      := $(BUILD)/fast
FAST_BUILD    := $(abspath $(FAST_DIR))
FAST_SOURCE   := $(FAST_DIR)/source
FAST_PATCHES  := $(sort $(wildcard eco/fast/*.patch))
FAST_COPY     := $(FAST_DIR)/source.stamp
FAST_SIGNOFF  := $(SIGNOFF_DIR)
FAST_LEVELS   := fst_su fst_stu fst_top

.PHONY: fast fast-source fast-synth fast-su fast-stu fast-top fast-views fast-feeds fast-pins \
        fast-pins-selftest checks-fast fast-check-ir fast-flat-timing fast-check-floorplan

fast: fast-su fast-stu fast-top fast-views fast-feeds

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The grade builds from a copy of the repository with its patches applied, so
# that the RTL and scripts of the 1.0 GHz revisions stay as they are. The copy
# is refreshed whenever a source or a patch changes; only files whose content
# changed are rewritten, and a patch that no longer applies exactly stops the
# build.
FAST_TREES := Makefile checks.mk handoff.mk constraints designs eco flow model rtl scripts tb tests tools
FAST_INPUTS := $(shell find $(FAST_TREES) -type f -not -path '*/__pycache__/*' 2>/dev/null)

$(FAST_COPY): $(FAST_INPUTS)
	rm -rf $(FAST_SOURCE).new && mkdir -p $(FAST_SOURCE).new $(FAST_SOURCE)
	cp -r $(FAST_TREES) $(FAST_SOURCE).new/
	for patch in $(FAST_PATCHES); do \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(FAST_SOURCE).new < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude /build $(FAST_SOURCE).new/ $(FAST_SOURCE)/
	rm -rf $(FAST_SOURCE).new
	touch $@

fast-source: $(FAST_COPY)

# ----------------------------------------------------------------------------
# Levels, each built by the copy's own rules in the grade's build folder
# ----------------------------------------------------------------------------
# Each level reads the grade's constraints in place of the base's. The top
# takes the partitions' routed views as they stand.
FAST_MAKE = $(MAKE) --no-print-directory -C $(FAST_SOURCE) BUILD=$(FAST_BUILD) NUM_THREADS=$(NUM_THREADS)

fast_level = $(FAST_MAKE) LEVEL=$(1) SDC_FILE=constraints/$(1)_fast.sdc

FAST_TOP_MAKE = $(FAST_MAKE) SDC_FILE=constraints/fst_top_fast.sdc TOP_SDC=constraints/fst_top_fast.sdc \
	PARTITIONS_BUILT=1

fast-synth: $(FAST_COPY)
	$(call fast_level,fst_su) synth
	$(call fast_level,fst_stu) synth
	$(call fast_level,fst_top) synth

fast-su: $(FAST_COPY)
	$(call fast_level,fst_su) views gds

fast-stu: $(FAST_COPY)
	$(call fast_level,fst_stu) views gds

fast-top: fast-su fast-stu
	$(FAST_TOP_MAKE) top-gds

fast-views: fast-top
	$(FAST_TOP_MAKE) top-views

# A stage of one level, for work between runs: make fast-stage FAST_LEVEL=fst_su FAST_TARGET=place
FAST_LEVEL  ?= fst_su
FAST_TARGET ?= place

fast-stage: $(FAST_COPY)
	$(if $(filter fst_top,$(FAST_LEVEL)),$(FAST_TOP_MAKE),$(call fast_level,$(FAST_LEVEL))) $(FAST_TARGET)
