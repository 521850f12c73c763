# ----------------------------------------------------------------------------
# handoff.mk : hand-off views, pin files and revision match
# ----------------------------------------------------------------------------
REVISIONS      ?= base east fast
HANDOFF_DIR    := $(BUILD)/handoff
HANDOFF_LEVELS := fst_top fst_su fst_stu

.PHONY: handoff pin-files revision-match revision-match-selftest

# ----------------------------------------------------------------------------
# Views and layouts of each revision
# ----------------------------------------------------------------------------
VIEWS_base_fst_top  := $(BUILD)/fst_top/views
LAYOUT_base_fst_top := $(BUILD)/fst_top/layout
VIEWS_base_fst_su   := $(BUILD)/fst_su/views
LAYOUT_base_fst_su  := $(BUILD)/fst_su
VIEWS_base_fst_stu  := $(BUILD)/fst_stu/views
LAYOUT_base_fst_stu := $(BUILD)/fst_stu

# The east revision keeps the base's SU
VIEWS_east_fst_top  := $(BUILD)/east/fst_top/views
LAYOUT_east_fst_top := $(BUILD)/east/fst_top/layout
VIEWS_east_fst_su   := $(VIEWS_base_fst_su)
LAYOUT_east_fst_su  := $(LAYOUT_base_fst_su)
VIEWS_east_fst_stu  := $(BUILD)/east/fst_stu/views
LAYOUT_east_fst_stu := $(BUILD)/east/fst_stu

define handoff_build_base
	$(MAKE) --no-print-directory LEVEL=fst_su NUM_THREADS=$(NUM_THREADS) views
	$(MAKE) --no-print-directory LEVEL=fst_stu NUM_THREADS=$(NUM_THREADS) views
	$(MAKE) --no-print-directory NUM_THREADS=$(NUM_THREADS) top-views top-gds
endef

# The east rules come from the revision's own make include. Without it the
# targets are unknown and the hand-off of that revision stops here.
define handoff_build_east
	$(MAKE) --no-print-directory NUM_THREADS=$(NUM_THREADS) east-stu east-top east-views || \
	    { echo "handoff east: make east-stu east-top east-views failed, so the east views are not built"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Hand-off folder of a revision: one folder a level
# ----------------------------------------------------------------------------
handoff_views  = $(foreach file,$(2).gds $(2).lef $(2)_SS.lib $(2)_TT.lib $(2)_FF.lib $(2).v $(2).spef,\
                   $(VIEWS_$(1)_$(2))/$(file))
handoff_inputs = $(call handoff_views,$(1),$(2)) $(LAYOUT_$(1)_$(2))/final.def $(LAYOUT_$(1)_$(2))/final.v \
                 $(foreach mode,sdc func.sdc shift.sdc,constraints/$(call handoff_sdc,$(1),$(2)).$(mode))

# Constraints of a level in a revision: the level's own, or those named by
# SDC_NAME_revision_level
handoff_sdc = $(or $(SDC_NAME_$(1)_$(2)),$(2))

# The mode files source the level's constraints by their path in the
# repository, so the hand-off copy takes them in at that line.
# $(1) level, $(2) mode, $(3) output
define mode_sdc
	@grep -q '^source constraints/$(1).sdc$$' constraints/$(1).$(2).sdc || \
	    { echo "handoff: constraints/$(1).$(2).sdc does not source constraints/$(1).sdc"; exit 1; }
	sed -e '/^source constraints\/$(1).sdc$$/{r constraints/$(1).sdc' -e 'd;}' constraints/$(1).$(2).sdc > $(3)
endef

# The kit's extraction rules hold one process corner, so the one SPEF stands
# for every corner.
# $(1) revision, $(2) level
define handoff_level
	@missing=; for file in $(call handoff_inputs,$(1),$(2)); do \
	    test -s $$file || missing="$$missing $$file"; \
	done; test -z "$$missing" || { echo "handoff $(1): $(2) is not built, missing:$$missing"; exit 1; }
	@rm -rf $(HANDOFF_DIR)/$(1)/$(2) && mkdir -p $(HANDOFF_DIR)/$(1)/$(2)
	cp $(filter-out %.spef,$(call handoff_views,$(1),$(2))) $(HANDOFF_DIR)/$(1)/$(2)/
	for corner in SS TT FF; do \
	    cp $(VIEWS_$(1)_$(2))/$(2).spef $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$$corner.spef || exit 1; \
	done
	$(call mode_sdc,$(call handoff_sdc,$(1),$(2)),func,$(HANDOFF_DIR)/$(1)/$(2)/$(2).func.sdc)
	$(call mode_sdc,$(call handoff_sdc,$(1),$(2)),shift,$(HANDOFF_DIR)/$(1)/$(2)/$(2).shift.sdc)
	python3 scripts/pin_file.py --def $(LAYOUT_$(1)_$(2))/final.def --netlist $(LAYOUT_$(1)_$(2))/final.v \
	    --output $(HANDOFF_DIR)/$(1)/$(2)/$(2).pins.csv
endef

# HANDOFF_BUILD=0 copies the views as they stand, without running their make
# targets first
HANDOFF_BUILD ?= 1

handoff: $(addprefix handoff-,$(REVISIONS))

handoff-%: FORCE
	$(if $(VIEWS_$*_fst_top),,$(error handoff: unknown revision $*, known are base, east and fast))
	+$(if $(filter 1,$(HANDOFF_BUILD)),$(handoff_build_$*))
	$(call handoff_level,$*,fst_top)
	$(call handoff_level,$*,fst_su)
	$(call handoff_level,$*,fst_stu)
	cd $(HANDOFF_DIR)/$* && md5sum $(addsuffix /*,$(HANDOFF_LEVELS)) > MD5SUMS
	@echo "handoff $*: $(HANDOFF_DIR)/$*"

# ----------------------------------------------------------------------------
# Committed pin files of the top, one a revision
# ----------------------------------------------------------------------------
pin-files:
	@mkdir -p handoff
	@failed=0; for revision in $(REVISIONS); do \
	    case $$revision in \
	        base) layout=$(LAYOUT_base_fst_top) ;; \
	        east) layout=$(LAYOUT_east_fst_top) ;; \
	        fast) layout=$(LAYOUT_fast_fst_top) ;; \
	        *) echo "pin-files: unknown revision $$revision"; failed=1; continue ;; \
	    esac; \
	    python3 scripts/pin_file.py --def $$layout/final.def --netlist $$layout/final.v \
	        --output handoff/fst_top.$$revision.pins.csv || failed=1; \
	done; test $$failed = 0

# ----------------------------------------------------------------------------
# East revision held to the base: fixed pins, SU placements and SU views
# ----------------------------------------------------------------------------
REVISION_MATCH := python3 scripts/revision_match.py

# The SU abstract and GDS that each top was laid out and merged with
REVISION_SU_base := $(BUILD)/fst_top/abstract/fst_su
REVISION_SU_east := $(BUILD)/east/fst_top/abstract/fst_su

revision-match:
	$(REVISION_MATCH) --base-def $(LAYOUT_base_fst_top)/final.def --east-def $(LAYOUT_east_fst_top)/final.def \
	    --base-su-lef $(REVISION_SU_base).lef --east-su-lef $(REVISION_SU_east).lef \
	    --base-su-gds $(REVISION_SU_base).gds --east-su-gds $(REVISION_SU_east).gds

# Every bad case must fail on the item it names, the cut-down pair must pass,
# and the pin file must refuse a pin off the edge and an unplaced one
REVISION_SELFTEST := $(HANDOFF_DIR)/selftest
REVISION_GOOD := --base-def tests/cases/revision_base.def --east-def tests/cases/revision_east.def \
                 $(foreach side,base east,$(foreach view,lef gds,--$(side)-su-$(view) tests/cases/revision_su.lef))

revision-match-selftest:
	@mkdir -p $(REVISION_SELFTEST)
	@for case in tests/cases/revision_*.args; do \
	    name=$$(basename $$case .args); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    log=$(REVISION_SELFTEST)/$$name.log; \
	    if $(REVISION_MATCH) $$(grep -v '^#' $$case) > $$log 2>&1; then \
	        echo "FAIL $$case passed the check"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$expect" $$log || { echo "FAIL $$case did not fail on $$expect"; cat $$log; exit 1; }; \
	    echo "ok $$case fails on $$expect"; \
	done
	@$(REVISION_MATCH) $(REVISION_GOOD) > $(REVISION_SELFTEST)/good.log 2>&1 || \
	    { echo "FAIL the matching cut-down pair did not pass"; cat $(REVISION_SELFTEST)/good.log; exit 1; }
	@echo "ok tests/cases/revision_east.def matches tests/cases/revision_base.def"
	@log=$(REVISION_SELFTEST)/pins_off_edge.log; \
	if python3 scripts/pin_file.py --def tests/cases/revision_pins_off_edge.def > $$log 2>&1; then \
	    echo "FAIL the pin file took a pin off the edge"; exit 1; \
	fi; \
	grep -q "req_valid: on no edge" $$log && grep -q "pclk: no placed pin" $$log || \
	    { echo "FAIL the pin file did not name the pin off the edge and the unplaced pin"; cat $$log; exit 1; }; \
	echo "ok tests/cases/revision_pins_off_edge.def fails on req_valid and pclk"
