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
        fast-pins-selftest fast-update-match fast-update-match-selftest fast-update-proof \
        fast-update-proof-selftest checks-fast fast-check-ir \
        fast-flat-timing fast-check-floorplan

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

# ----------------------------------------------------------------------------
# Top supply feed points
# ----------------------------------------------------------------------------
# The grade's top has the base's floorplan, so the points should come out as
# the base's. The generator names the base's file in its banner, so the
# banner is rewritten for the grade's.
FAST_FEEDS      := signoff/fst_top_fast.feeds.toml
FAST_TOP_LAYOUT := $(FAST_DIR)/fst_top/layout

$(FAST_FEEDS) $(FAST_TOP_LAYOUT)/feeds_VDD.vsrc $(FAST_TOP_LAYOUT)/feeds_VSS.vsrc &: \
        $(FAST_TOP_LAYOUT)/placed.odb scripts/feed_points.py $(FAST_COPY)
	python3 scripts/feed_points.py --def $(FAST_TOP_LAYOUT)/placed.def --settings $(FAST_SOURCE)/flow/fst_top/settings.tcl \
	    --output $(FAST_FEEDS) --sources $(FAST_TOP_LAYOUT)/feeds_
	sed -i -e '2s/.*/# fst_top_fast.feeds.toml : 1.1 GHz top-level supply feed points/' \
	    -e '4s/from the placed top;/from the placed 1.1 GHz top (make fast-feeds);/' $(FAST_FEEDS)

fast-feeds: $(FAST_FEEDS)

# ----------------------------------------------------------------------------
# Die pins held to the base's
# ----------------------------------------------------------------------------
# The die pins of the grade's hand-off against the base's committed pin file:
# each port on the same edge and layer at the same place. The partitions'
# pins are placed again with their own netlists, and only the top's reach the
# chip. The self-test moves one pin of the base's file and must see it named.
PIN_MATCH := python3 scripts/pin_match.py

fast-pins:
	$(PIN_MATCH) --base handoff/fst_top.base.pins.csv --other $(HANDOFF_DIR)/fast/fst_top/fst_top.pins.csv

fast-pins-selftest:
	@mkdir -p $(FAST_DIR)/selftest
	@sed -e 's/^\(req_valid,input,west,M4,[0-9.]*\),\([0-9.]*\)$$/\1,9.000/' handoff/fst_top.base.pins.csv \
	    > $(FAST_DIR)/selftest/moved_pin.csv
	@! cmp -s handoff/fst_top.base.pins.csv $(FAST_DIR)/selftest/moved_pin.csv || \
	    { echo "FAIL the self-test could not move req_valid"; exit 1; }
	@if $(PIN_MATCH) --base handoff/fst_top.base.pins.csv --other $(FAST_DIR)/selftest/moved_pin.csv \
	        > $(FAST_DIR)/selftest/moved_pin.log 2>&1; then \
	    echo "FAIL a moved pin passed the pin match"; exit 1; \
	fi
	@grep -q "^FAIL pins:req_valid" $(FAST_DIR)/selftest/moved_pin.log || \
	    { echo "FAIL the pin match did not name req_valid"; cat $(FAST_DIR)/selftest/moved_pin.log; exit 1; }
	@$(PIN_MATCH) --base handoff/fst_top.base.pins.csv --other handoff/fst_top.base.pins.csv \
	    > $(FAST_DIR)/selftest/same_pins.log 2>&1 || \
	    { echo "FAIL the base's pin file did not match itself"; cat $(FAST_DIR)/selftest/same_pins.log; exit 1; }
	@echo "ok a moved req_valid fails the pin match, and the base's file matches itself"

# ----------------------------------------------------------------------------
# METER and ADD update held to the base's
# ----------------------------------------------------------------------------
# The grade's two products and update beside the base's, on random and corner
# inputs. The base's modules are renamed in generated copies so that both
# versions compile together. The self-test drops the carry-out correction
# from a copy of the grade's update and must see the bench name a mismatch.
UPDATE_MATCH_DIR     := $(FAST_DIR)/update_match
UPDATE_MATCH_BENCH   := tests/fast/update_match_tb.sv
UPDATE_MATCH_VECTORS ?= 20000000

# $(1) folder, $(2) grade's update
define update_match_files
	@mkdir -p $(1)
	@sed -e 's/\<fst_meter_product\>/base_meter_product/' rtl/fst_meter_product.sv > $(1)/base_meter_product.sv
	@sed -e 's/\<fst_su_update\>/base_su_update/' rtl/fst_su_update.sv > $(1)/base_su_update.sv
	@printf '%s\n' rtl/fst_pkg.sv $(1)/base_meter_product.sv $(1)/base_su_update.sv \
	    $(FAST_SOURCE)/rtl/fst_meter_product.sv $(2) $(UPDATE_MATCH_BENCH) > $(1)/files.f
endef

update_match_sim = $(subst {top},update_match_tb,$(subst {files},$(1)/files.f,$(SIM_COMMAND))) \
	+vectors=$(UPDATE_MATCH_VECTORS) > $(1)/sim.log 2>&1

fast-update-match: $(FAST_COPY)
	$(call update_match_files,$(UPDATE_MATCH_DIR),$(FAST_SOURCE)/rtl/fst_su_update.sv)
	@$(call update_match_sim,$(UPDATE_MATCH_DIR)) || { cat $(UPDATE_MATCH_DIR)/sim.log; exit 1; }
	@grep -q "^PASS update match" $(UPDATE_MATCH_DIR)/sim.log || \
	    { echo "FAIL the update match gave no result"; cat $(UPDATE_MATCH_DIR)/sim.log; exit 1; }
	@grep "^PASS update match" $(UPDATE_MATCH_DIR)/sim.log

fast-update-match-selftest: $(FAST_COPY)
	$(call update_match_files,$(UPDATE_MATCH_DIR)/selftest,$(UPDATE_MATCH_DIR)/selftest/fst_su_update.sv)
	@sed -e 's/{carry_out_c, burst_c}/{2'"'"'b00, burst_c}/' $(FAST_SOURCE)/rtl/fst_su_update.sv \
	    > $(UPDATE_MATCH_DIR)/selftest/fst_su_update.sv
	@! cmp -s $(FAST_SOURCE)/rtl/fst_su_update.sv $(UPDATE_MATCH_DIR)/selftest/fst_su_update.sv || \
	    { echo "FAIL the self-test could not drop the carry-out correction"; exit 1; }
	@if $(call update_match_sim,$(UPDATE_MATCH_DIR)/selftest); then \
	    echo "FAIL an update without the carry-out correction passed the update match"; exit 1; \
	fi
	@grep -q "^FAIL update match" $(UPDATE_MATCH_DIR)/selftest/sim.log || \
	    { echo "FAIL the update match named no mismatch"; cat $(UPDATE_MATCH_DIR)/selftest/sim.log; exit 1; }
	@grep "^FAIL update match" $(UPDATE_MATCH_DIR)/selftest/sim.log
	@echo "ok an update without the carry-out correction fails the update match"

# ----------------------------------------------------------------------------
# METER and ADD update proved equal to the base's
# ----------------------------------------------------------------------------
# Two products and the update in one proof stay undecided, so the path is
# proved in three parts that chain. The base's product adds up to elapsed
# times rate exactly, and the grade's adds up to it modulo 2^53. The grade's
# update then equals the base's on any products that satisfy both, which
# every pair of real products does. The wrappers hold their outputs at zero
# elsewhere, since the equivalence job takes no assumption. Each part's
# netlist is proved against the other side's RTL and against its own, so no
# step rests on synthesis alone. The self-test drops the carry-out
# correction and must end as a difference, with its waves.
UPDATE_PROOF_DIR   := $(FAST_DIR)/update_proof
UPDATE_PROOF_WRAPS := tests/fast/update_proof
UPDATE_PROOF_PKG   := $(FAST_SOURCE)/rtl/fst_pkg.sv
UPDATE_PROOF_BASE  := $(UPDATE_PROOF_DIR)/base

# $(1) job folder, $(2) top, $(3) netlist folder, $(4) reference sources
define update_proof_job
	mkdir -p $(1)/in
	cp -r $(3)/netlist.v $(3)/stages $(1)/in/
	$(call equiv_reference,$(2),$(1)/in/ref.v,$(UPDATE_PROOF_PKG) $(4))
	$(call proof_job,$(1)/job.yaml,$(2))
endef

# $(1) part, $(2) top, $(3) candidate sources, $(4) reference sources
define update_proof_part
	rm -rf $(UPDATE_PROOF_DIR)/$(1) && mkdir -p $(UPDATE_PROOF_DIR)/$(1)/netlist
	$(call proof_synth,$(2),$(UPDATE_PROOF_DIR)/$(1)/netlist,$(UPDATE_PROOF_PKG) $(3))
	$(call update_proof_job,$(UPDATE_PROOF_DIR)/$(1)/reference,$(2),$(UPDATE_PROOF_DIR)/$(1)/netlist,$(4))
	$(call update_proof_job,$(UPDATE_PROOF_DIR)/$(1)/own,$(2),$(UPDATE_PROOF_DIR)/$(1)/netlist,$(3))
	$(call equiv_command,$(UPDATE_PROOF_DIR)/$(1)/reference,job.yaml,proof.log) || \
	    { echo "FAIL update proof $(1): netlist against the reference"; \
	      tail -5 $(abspath $(UPDATE_PROOF_DIR)/$(1))/reference/proof.log; exit 1; }
	$(call equiv_command,$(UPDATE_PROOF_DIR)/$(1)/own,job.yaml,proof.log) || \
	    { echo "FAIL update proof $(1): netlist against its own RTL"; \
	      tail -5 $(abspath $(UPDATE_PROOF_DIR)/$(1))/own/proof.log; exit 1; }
	@echo "PASS update proof $(1)"
endef

fast-update-proof: $(FAST_COPY) $(MACRO_LIB)
	$(call update_match_files,$(UPDATE_PROOF_BASE),$(FAST_SOURCE)/rtl/fst_su_update.sv)
	$(call update_proof_part,base_product,product_total,\
	    $(UPDATE_PROOF_WRAPS)/product_exact.sv,\
	    $(UPDATE_PROOF_BASE)/base_meter_product.sv $(UPDATE_PROOF_WRAPS)/base_product_total.sv)
	$(call update_proof_part,grade_product,product_total,\
	    $(FAST_SOURCE)/rtl/fst_meter_product.sv $(UPDATE_PROOF_WRAPS)/grade_product_total.sv,\
	    $(UPDATE_PROOF_WRAPS)/product_modulo.sv)
	$(call update_proof_part,update,update_given_products,\
	    $(FAST_SOURCE)/rtl/fst_su_update.sv $(UPDATE_PROOF_WRAPS)/grade_update_given.sv,\
	    $(UPDATE_PROOF_BASE)/base_su_update.sv $(UPDATE_PROOF_WRAPS)/base_update_given.sv)

fast-update-proof-selftest: $(FAST_COPY) $(MACRO_LIB)
	$(call update_match_files,$(UPDATE_PROOF_BASE),$(FAST_SOURCE)/rtl/fst_su_update.sv)
	rm -rf $(UPDATE_PROOF_DIR)/selftest && mkdir -p $(UPDATE_PROOF_DIR)/selftest/netlist
	@sed -e 's/{carry_out_c, burst_c}/{2'"'"'b00, burst_c}/' $(FAST_SOURCE)/rtl/fst_su_update.sv \
	    > $(UPDATE_PROOF_DIR)/selftest/fst_su_update.sv
	@! cmp -s $(FAST_SOURCE)/rtl/fst_su_update.sv $(UPDATE_PROOF_DIR)/selftest/fst_su_update.sv || \
	    { echo "FAIL the self-test could not drop the carry-out correction"; exit 1; }
	$(call proof_synth,update_given_products,$(UPDATE_PROOF_DIR)/selftest/netlist,$(UPDATE_PROOF_PKG) \
	    $(UPDATE_PROOF_DIR)/selftest/fst_su_update.sv $(UPDATE_PROOF_WRAPS)/grade_update_given.sv)
	$(call update_proof_job,$(UPDATE_PROOF_DIR)/selftest/reference,update_given_products,\
	    $(UPDATE_PROOF_DIR)/selftest/netlist,\
	    $(UPDATE_PROOF_BASE)/base_su_update.sv $(UPDATE_PROOF_WRAPS)/base_update_given.sv)
	@status=0; ( $(call equiv_command,$(UPDATE_PROOF_DIR)/selftest/reference,job.yaml,proof.log) ) || status=$$?; \
	if [ $$status != 1 ]; then \
	    echo "FAIL an update without the carry-out correction ended with status $$status, not as a difference"; \
	    tail -5 $(UPDATE_PROOF_DIR)/selftest/reference/proof.log; exit 1; \
	fi
	@test -s $(UPDATE_PROOF_DIR)/selftest/reference/difference.vcd || \
	    { echo "FAIL the update proof left no waves of the difference"; exit 1; }
	@echo "ok an update without the carry-out correction fails the update proof"

# ----------------------------------------------------------------------------
# Project checks of the grade
# ----------------------------------------------------------------------------
# The checks of checks.mk on the grade's RTL, layouts and sign-off runs. The
# IR sum reads the sign-off runs at 1.65 mW a macro, and flat timing the
# grade's constraints at 0.909 ns.
FAST_CHECK_VARS = CHECKS_DIR=$(FAST_DIR)/checks RTL_DIR=$(FAST_SOURCE)/rtl CHECK_TOP_DIR=$(FAST_TOP_LAYOUT) \
	'check_netlist_fst_su=$(FAST_DIR)/fst_su/$$(CHECK_STAGE_FILE).$$(1)' \
	'check_netlist_fst_stu=$(FAST_DIR)/fst_stu/$$(CHECK_STAGE_FILE).$$(1)'

FAST_FLAT_NETLISTS = $(foreach level,$(FAST_LEVELS),$(level)=$(FAST_SIGNOFF)/$(level)_fast/layout/final.v)
fast_flat_spefs = $(foreach level,$(FAST_LEVELS),$(level)=$(FAST_SIGNOFF)/$(level)_fast/parasitics/$(1).spef)

# $(1) mode, $(2) corner, $(3) reports
define fast_flat_run
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) FLAT_SDC=constraints/fst_top_fast.$(1).sdc \
	FLAT_LIBS="$(call top_libs,$(2)) $(MACRO_LIB)" \
	FLAT_NETLISTS="$(FAST_FLAT_NETLISTS)" FLAT_SPEFS="$(call fast_flat_spefs,$(2))" \
	$(call pnr_command,scripts/flat_timing.tcl,$(3)/$(1)_$(2).log) || failed=1; \
	grep -h "^flat \|^PASS \|^FAIL " $(3)/$(1)_$(2).log || { echo "FAIL flat:$(1)/$(2): no result"; failed=1; };
endef

fast-check-ir:
	$(IR_SUM) --top fst_top=$(FAST_SIGNOFF)/fst_top_fast/report.json \
	    --partition fst_su=$(FAST_SIGNOFF)/fst_su_fast/report.json \
	    --partition fst_stu=$(FAST_SIGNOFF)/fst_stu_fast/report.json

fast-flat-timing: $(MACRO_LIB)
	@mkdir -p $(FAST_DIR)/checks/flat
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call fast_flat_run,$(mode),$(corner),$(FAST_DIR)/checks/flat))) \
	test $$failed = 0

# The grade's layouts at the base's targets, by the copy's settings
FAST_CHECK_STAGE ?= final

fast-check-floorplan: $(FAST_COPY)
	$(CHECK_FLOORPLAN) --settings $(FAST_SOURCE)/flow/fst_top/settings.tcl --partition-settings $(FAST_SOURCE)/flow \
	    --top $(FAST_TOP_LAYOUT)/$(FAST_CHECK_STAGE).def \
	    --partition fst_su=$(FAST_DIR)/fst_su/$(FAST_CHECK_STAGE).def --partition fst_stu=$(FAST_DIR)/fst_stu/$(FAST_CHECK_STAGE).def \
	    $(call placed_flag,$(FAST_DIR)/fst_su/$(FAST_CHECK_STAGE).def) \
	    $(foreach lef,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	        $(FAST_DIR)/fst_top/abstract/fst_su.lef $(FAST_DIR)/fst_top/abstract/fst_stu.lef,--lef $(lef))

checks-fast:
	@failed=0; for target in check-scan check-reset check-reset-gates check-slvt; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target $(FAST_CHECK_VARS) || failed=1; \
	done; \
	for target in fast-check-ir fast-flat-timing fast-pins; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=1; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fast-check-floorplan FAST_CHECK_STAGE=$(CHECK_STAGE_FILE) || failed=1; \
	test $$failed = 0

# ----------------------------------------------------------------------------
# Hand-off of the grade
# ----------------------------------------------------------------------------
VIEWS_fast_fst_top  := $(FAST_DIR)/fst_top/views
LAYOUT_fast_fst_top := $(FAST_TOP_LAYOUT)
VIEWS_fast_fst_su   := $(FAST_DIR)/fst_su/views
LAYOUT_fast_fst_su  := $(FAST_DIR)/fst_su
VIEWS_fast_fst_stu  := $(FAST_DIR)/fst_stu/views
LAYOUT_fast_fst_stu := $(FAST_DIR)/fst_stu

SDC_NAME_fast_fst_top := fst_top_fast
SDC_NAME_fast_fst_su  := fst_su_fast
SDC_NAME_fast_fst_stu := fst_stu_fast

define handoff_build_fast
	$(MAKE) --no-print-directory NUM_THREADS=$(NUM_THREADS) fast
endef
