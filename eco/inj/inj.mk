# ----------------------------------------------------------------------------
# inj.mk : error injection as an ECO of the released layouts
# ----------------------------------------------------------------------------
INJ_DIR         := $(BUILD)/inj
INJ_BUILD       := $(abspath $(INJ_DIR))
INJ_PATCH       := eco/inj/fst_inj.patch
INJ_SOURCE      := $(INJ_DIR)/source
INJ_FAST_SOURCE := $(INJ_DIR)/fast_source

# Synthesis of the new RTL runs at the release's thread count, so that the
# patch repeats whatever NUM_THREADS the caller gives
INJ_SYNTH_THREADS := 8

.PHONY: inj inj-source inj-synth inj-base inj-east inj-fast inj-views

inj: inj-base inj-east inj-fast

# ----------------------------------------------------------------------------
# Patched copies of the sources: the base's, and the grade's with its patches
# ----------------------------------------------------------------------------
INJ_TREES  := $(FAST_TREES)
INJ_INPUTS := $(FAST_INPUTS)

INJ_COPY      := $(INJ_DIR)/source.stamp
INJ_FAST_COPY := $(INJ_DIR)/fast_source.stamp

# $(1) copy, $(2) its stamp, $(3) patches in order
define inj_copy
$(2): $(INJ_INPUTS)
	rm -rf $(1).new && mkdir -p $(1).new $(1)
	cp -r $(INJ_TREES) $(1).new/
	for patch in $(3); do \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(1).new < $$$$patch || exit 1; \
	done
	rsync -rc --delete --exclude /build $(1).new/ $(1)/
	rm -rf $(1).new
	touch $$@
endef
$(eval $(call inj_copy,$(INJ_SOURCE),$(INJ_COPY),$(INJ_PATCH)))
$(eval $(call inj_copy,$(INJ_FAST_SOURCE),$(INJ_FAST_COPY),$(FAST_PATCHES) $(INJ_PATCH)))

inj-source: $(INJ_COPY) $(INJ_FAST_COPY)

# ----------------------------------------------------------------------------
# Synthesis of the new RTL, each product with its own constraints
# ----------------------------------------------------------------------------
inj_make_base = $(MAKE) --no-print-directory -C $(INJ_SOURCE) BUILD=$(INJ_BUILD)/base \
	NUM_THREADS=$(INJ_SYNTH_THREADS) LEVEL=$(1)
inj_make_fast = $(MAKE) --no-print-directory -C $(INJ_FAST_SOURCE) BUILD=$(INJ_BUILD)/fast \
	NUM_THREADS=$(INJ_SYNTH_THREADS) LEVEL=$(1) SDC_FILE=constraints/$(1)_fast.sdc

$(INJ_DIR)/base/%/synth/netlist.v: $(INJ_COPY) FORCE
	$(call inj_make_base,$*) synth

$(INJ_DIR)/fast/%/synth/netlist.v: $(INJ_FAST_COPY) FORCE
	$(call inj_make_fast,$*) synth

inj-synth: $(foreach level,fst_su fst_stu fst_top,$(INJ_DIR)/base/$(level)/synth/netlist.v \
                                                  $(INJ_DIR)/fast/$(level)/synth/netlist.v)

# ----------------------------------------------------------------------------
# Patch of one level: released routed netlist against the new synthesis
# ----------------------------------------------------------------------------
# $(1) ECO folder, $(2) released netlist, $(3) new netlist, $(4) partition boxes
define inj_patch_rule
$(1)/stamps/patch.md5: FORCE $(2) $(3) $(MACRO_LIB)
	$$(call stamp,$(2) $(3) scripts/eco_patch.py $(MACRO_LIB),$(4))

$(1)/patch.tcl: $(1)/stamps/patch.md5
	@mkdir -p $(1)
	python3 scripts/eco_patch.py --routed $(2) --new $(3) \
	    $(foreach lib,$(LIB_FILES_SLOW) $(MACRO_LIB),--lib $(lib)) \
	    $(foreach box,$(4),--box $(box)) --skip-endpoint 'port/scan_out*' \
	    -o $(1)/patch.json --tcl $(1)/patch.tcl > $(1)/patch.log 2>&1 || { tail -5 $(1)/patch.log; exit 1; }
	@head -1 $(1)/patch.log
endef

# Released checksums: the routed DEF and netlist that each ECO starts from
# $(1) ECO folder, $(2) released folder
define inj_released_rule
$(1)/released.md5: FORCE $(2)/final.def $(2)/final.v
	@mkdir -p $(1)
	@md5sum $(2)/final.def $(2)/final.v > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$@"; fi
endef

# ----------------------------------------------------------------------------
# ECO of a routed partition: flow/eco.tcl, run from the source tree whose
# settings built the released layout
# $(1) ECO folder, $(2) level, $(3) released folder, $(4) tree to run in,
# $(5) constraints
# ----------------------------------------------------------------------------
inj_partition_env = LEVEL=$(2) WORK_DIR=$(abspath $(1)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	SDC_FILE=$(abspath $(5)) MACRO_LIB=$(abspath $(MACRO_LIB)) \
	LIB_FILES="$(LIB_FILES_SLOW)" LIB_FILES_FAST="$(LIB_FILES_FAST)" \
	ECO_PATCH=$(abspath $(1))/patch.tcl ECO_START=$(abspath $(3))/final.odb \
	ECO_START_SPEF=$(abspath $(3))/final.spef ECO_BAND=$(if $(filter 1,$(INJ_BAND)),$(abspath $(1))/band.tcl)

# Obstructions of exactly the released tops' wires over each partition's
# edge band during its incremental routes, so that no new wire of the
# partition meets a wire of a top that was routed against its released
# abstract. Earlier forms on the band's free space left routing violations
# against the pins and wires beside them (run 033).
INJ_BAND ?= 1

# $(6) build folder of the ECO folder, for the rules of the GDS and the views,
# $(7) the released routed tops that place this partition: their wires over it
# are kept clear of new wires
define inj_partition_rule
$(1)/band.tcl: $(7) flow/fst_top/band_used.tcl
	@mkdir -p $(1)
	@rm -f $$@.new
	for top in $(7); do \
	    BAND_DB=$$$$(realpath $$$$top) BAND_MASTER=$(2) BAND_TOP_LEVEL=6 BAND_OUT=$$@.part \
	        $(call pnr_command,flow/fst_top/band_used.tcl,$(1)/band.log.part) || \
	        { tail -20 $(1)/band.log.part; exit 1; }; \
	    cat $$@.part >> $$@.new; cat $(1)/band.log.part >> $$@.new.log; \
	done
	@rm -f $$@.part $(1)/band.log.part
	@mv $$@.new.log $(1)/band.log
	@grep "^band_used" $(1)/band.log
	mv $$@.new $$@

$(1)/stamps/eco.md5: FORCE $(1)/patch.tcl $(1)/released.md5 $(1)/band.tcl $(INJ_TREE_STAMP_$(4))
	$$(call stamp,$(1)/patch.tcl $(1)/released.md5 $(1)/band.tcl $(4)/flow/eco.tcl $(4)/flow/eco_edit.tcl \
	    $(4)/flow/open.tcl $(4)/flow/$(2).tcl $(5),$(2) band=$(INJ_BAND))

$(1)/final.odb: $(1)/stamps/eco.md5
	cd $(4) && $(call inj_partition_env,$(1),$(2),$(3),$(4),$(5)) \
	    $(call pnr_command,flow/eco.tcl,$(abspath $(1))/eco.log) || { tail -20 $(abspath $(1))/eco.log; exit 1; }
	@grep -h "^ECO gates\|^ECO registers\|^ECO chain\|^final " $(1)/eco.log

$(1)/frozen.toml: $(1)/final.odb scripts/frozen_except.py
	python3 scripts/frozen_except.py $(1)/eco_cells.txt --start $(3)/final.def -o $$@

# The GDS and the hand-off views, as the partition's own rules make them
$(1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	    --lef-files $(LAYOUT_LEFS) --reference-dir $(1)

$(1)/final.gds: $(1)/final.odb $(1)/klayout.lyt flow/gds_pins.py
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(2) \
	    -rd in_def=$(1)/final.def -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" \
	    -rd out_file=$$(@:.gds=.merged.gds) -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	python3 flow/gds_pins.py $$(@:.gds=.merged.gds) --pin-datatype 251 --drawing-datatype 0 >> $(1)/gds.log
	mv $$(@:.gds=.merged.gds) $$@

$(1)/views/$(2).lef: $(1)/final.odb $(1)/final.gds $(1)/frozen.toml
	@mkdir -p $(1)/views
	grep -v '^\s*set_driving_cell' $(5) > $(1)/views/$(2).views.sdc
	for corner in SS FF TT; do \
	    case $$$$corner in SS) libs="$(LIB_FILES_SLOW)";; FF) libs="$(LIB_FILES_FAST)";; TT) libs="$(LIB_FILES_TYPICAL)";; esac; \
	    cd $(if $(filter $(EAST_SOURCE),$(4)),.,$(4)) && LEVEL=$(2) WORK_DIR=$(abspath $(1)) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	        MACRO_LIB=$(abspath $(MACRO_LIB)) VIEW_CORNER=$$$$corner VIEW_LIBS="$$$$libs" VIEW_DIR=$(abspath $(1))/views \
	        VIEW_SDC=$(abspath $(1))/views/$(2).views.sdc \
	        $(call pnr_command,flow/views.tcl,$(abspath $(1))/views_$$$$corner.log) || \
	        { tail -20 $(abspath $(1))/views_$$$$corner.log; exit 1; }; \
	    cd $(CURDIR); \
	done
	cp $(1)/final.v $(1)/views/$(2).v
	cp $(1)/final.spef $(1)/views/$(2).spef
	cp $(1)/final.gds $(1)/views/$(2).gds
endef

INJ_FAST_RELEASED := $(BUILD)/fast

# The copies whose scripts the ECO runs are brought up to date first
INJ_TREE_STAMP_$(EAST_SOURCE) := $(EAST_COPY)
INJ_TREE_STAMP_$(FAST_SOURCE) := $(FAST_COPY)

$(eval $(call inj_patch_rule,$(INJ_DIR)/base/fst_su,$(BUILD)/fst_su/final.v,$(INJ_DIR)/base/fst_su/synth/netlist.v))
$(eval $(call inj_patch_rule,$(INJ_DIR)/base/fst_stu,$(BUILD)/fst_stu/final.v,$(INJ_DIR)/base/fst_stu/synth/netlist.v))
$(eval $(call inj_patch_rule,$(INJ_DIR)/east/fst_stu,$(EAST_STU_DIR)/final.v,$(INJ_DIR)/base/fst_stu/synth/netlist.v))
$(eval $(call inj_patch_rule,$(INJ_DIR)/fast/fst_su,$(INJ_FAST_RELEASED)/fst_su/final.v,$(INJ_DIR)/fast/fst_su/synth/netlist.v))
$(eval $(call inj_patch_rule,$(INJ_DIR)/fast/fst_stu,$(INJ_FAST_RELEASED)/fst_stu/final.v,$(INJ_DIR)/fast/fst_stu/synth/netlist.v))

$(eval $(call inj_released_rule,$(INJ_DIR)/base/fst_su,$(BUILD)/fst_su))
$(eval $(call inj_released_rule,$(INJ_DIR)/base/fst_stu,$(BUILD)/fst_stu))
$(eval $(call inj_released_rule,$(INJ_DIR)/east/fst_stu,$(EAST_STU_DIR)))
$(eval $(call inj_released_rule,$(INJ_DIR)/fast/fst_su,$(INJ_FAST_RELEASED)/fst_su))
$(eval $(call inj_released_rule,$(INJ_DIR)/fast/fst_stu,$(INJ_FAST_RELEASED)/fst_stu))

$(eval $(call inj_partition_rule,$(INJ_DIR)/base/fst_su,fst_su,$(BUILD)/fst_su,.,constraints/fst_su.sdc,$(INJ_DIR)/base,$(TOP_LAYOUT)/final.odb $(EAST_TOP_LAYOUT)/final.odb))
$(eval $(call inj_partition_rule,$(INJ_DIR)/base/fst_stu,fst_stu,$(BUILD)/fst_stu,.,constraints/fst_stu.sdc,$(INJ_DIR)/base,$(TOP_LAYOUT)/final.odb))
$(eval $(call inj_partition_rule,$(INJ_DIR)/east/fst_stu,fst_stu,$(EAST_STU_DIR),$(EAST_SOURCE),constraints/fst_stu.sdc,$(INJ_DIR)/east,$(EAST_TOP_LAYOUT)/final.odb))
$(eval $(call inj_partition_rule,$(INJ_DIR)/fast/fst_su,fst_su,$(INJ_FAST_RELEASED)/fst_su,$(FAST_SOURCE),constraints/fst_su_fast.sdc,$(INJ_DIR)/fast,$(FAST_TOP_LAYOUT)/final.odb))
$(eval $(call inj_partition_rule,$(INJ_DIR)/fast/fst_stu,fst_stu,$(INJ_FAST_RELEASED)/fst_stu,$(FAST_SOURCE),constraints/fst_stu_fast.sdc,$(INJ_DIR)/fast,$(FAST_TOP_LAYOUT)/final.odb))

inj-base-partitions: $(foreach level,fst_su fst_stu,$(INJ_DIR)/base/$(level)/views/$(level).lef)
inj-east-partitions: $(INJ_DIR)/east/fst_stu/views/fst_stu.lef
inj-fast-partitions: $(foreach level,fst_su fst_stu,$(INJ_DIR)/fast/$(level)/views/$(level).lef)

# ----------------------------------------------------------------------------
# ECO of the routed top: the partitions' ECO'd views, the top's own patch
# $(1) ECO folder, $(2) released top folder, $(3) tree to run in, $(4) top
# constraints, $(5) SU ECO folder, $(6) STU ECO folder, $(7) new netlist
# ----------------------------------------------------------------------------
inj_top_libs = $(call top_libs,$(2)) $(foreach part,$(TOP_PARTITIONS),$(abspath $(1))/abstract/$(part)_$(2).lib)

inj_top_env = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) TOP_BUILD_DIR=$(abspath $(1))/layout \
	TOP_SDC=$(abspath $(4)) TOP_LIBS="$(call inj_top_libs,$(1),SS)" TOP_LIBS_FAST="$(call inj_top_libs,$(1),FF)" \
	ECO_PATCH=$(abspath $(1))/patch.tcl ECO_START=$(abspath $(2))/layout/final.odb \
	ECO_START_SPEF=$(abspath $(2))/layout/final.spef ECO_ABSTRACT_ADDED=$(abspath $(1))/abstract/added.tcl

define inj_top_rule
$(eval $(call inj_released_rule,$(1),$(2)/layout))

$(1)/stamps/patch.md5: FORCE $(7) $(MACRO_LIB) $(5)/final.odb $(6)/final.odb
	$$(call stamp,$(2)/layout/final.v $(7) $(5)/final.v $(6)/final.v scripts/eco_patch.py $(MACRO_LIB),fst_top)

$(1)/patch.tcl: $(1)/stamps/patch.md5
	@mkdir -p $(1)
	python3 scripts/eco_patch.py --routed $(2)/layout/final.v --new $(7) \
	    $(foreach lib,$(LIB_FILES_SLOW) $(MACRO_LIB),--lib $(lib)) \
	    --box fst_su=$(5)/final.v --box fst_stu=$(6)/final.v --skip-endpoint 'port/scan_out*' \
	    -o $(1)/patch.json --tcl $(1)/patch.tcl > $(1)/patch.log 2>&1 || { tail -5 $(1)/patch.log; exit 1; }
	@head -1 $(1)/patch.log

# The partitions' views, and their abstracts with real shapes along the edges
$(1)/abstract/fst_su.lef: $(5)/views/fst_su.lef
	@mkdir -p $(1)/abstract
	cp $(foreach file,fst_su_SS.lib fst_su_TT.lib fst_su_FF.lib fst_su.gds,$(5)/views/$(file)) $(1)/abstract/
	ABSTRACT_DB=$(abspath $(5))/final.odb ABSTRACT_LEF_FILE=$(abspath $(1))/abstract/fst_su.lef \
	    $(call pnr_command,$(3)/flow/fst_top/abstract_lef.tcl,$(1)/abstract/fst_su_lef.log) || \
	    { tail -20 $(1)/abstract/fst_su_lef.log; exit 1; }

$(1)/abstract/fst_stu.lef: $(6)/views/fst_stu.lef
	@mkdir -p $(1)/abstract
	cp $(foreach file,fst_stu_SS.lib fst_stu_TT.lib fst_stu_FF.lib fst_stu.gds,$(6)/views/$(file)) $(1)/abstract/
	ABSTRACT_DB=$(abspath $(6))/final.odb ABSTRACT_LEF_FILE=$(abspath $(1))/abstract/fst_stu.lef \
	    $(call pnr_command,$(3)/flow/fst_top/abstract_lef.tcl,$(1)/abstract/fst_stu_lef.log) || \
	    { tail -20 $(1)/abstract/fst_stu_lef.log; exit 1; }

# What each partition's ECO added to the obstruction of its abstract, against
# the released abstract that the top was routed with
$(1)/abstract/added.tcl: $(1)/abstract/fst_su.lef $(1)/abstract/fst_stu.lef scripts/abstract_diff.py
	python3 scripts/abstract_diff.py $(foreach part,fst_su fst_stu,$(part)=$(1)/abstract/$(part).lef,$(2)/abstract/$(part).lef) \
	    -o $$@

$(1)/stamps/eco.md5: FORCE $(1)/patch.tcl $(1)/released.md5 $(1)/abstract/fst_su.lef $(1)/abstract/fst_stu.lef \
        $(1)/abstract/added.tcl $(INJ_TREE_STAMP_$(3))
	$$(call stamp,$(1)/patch.tcl $(1)/released.md5 $(1)/abstract/added.tcl $(foreach part,fst_su fst_stu,$(1)/abstract/$(part).lef \
	    $(1)/abstract/$(part)_SS.lib $(1)/abstract/$(part)_FF.lib) $(3)/flow/fst_top/eco.tcl $(3)/flow/eco_edit.tcl \
	    $(3)/flow/fst_top/corners.tcl $(3)/flow/fst_top/settings.tcl $(4),fst_top)

$(1)/layout/final.odb: $(1)/stamps/eco.md5
	@mkdir -p $(1)/layout
	cd $(3) && $(call inj_top_env,$(1),$(2),$(3),$(4)) \
	    $(call pnr_command,flow/fst_top/eco.tcl,$(abspath $(1))/layout/eco.log) || \
	    { tail -20 $(abspath $(1))/layout/eco.log; exit 1; }
	@grep -h "^ECO gates\|^ECO repair\|^final " $(1)/layout/eco.log

$(1)/frozen.toml: $(1)/layout/final.odb scripts/frozen_except.py
	python3 scripts/frozen_except.py $(1)/layout/eco_cells.txt --start $(2)/layout/final.def -o $$@

$(1)/layout/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(1)/abstract/fst_su.lef $(1)/abstract/fst_stu.lef
	@mkdir -p $(1)/layout
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	    --lef-files $(LAYOUT_LEFS) $(abspath $(1))/abstract/fst_su.lef $(abspath $(1))/abstract/fst_stu.lef \
	    --reference-dir $(1)/layout

$(1)/layout/final.gds: $(1)/layout/final.odb $(1)/layout/klayout.lyt flow/gds_pins.py $(1)/abstract/fst_su.lef \
        $(1)/abstract/fst_stu.lef
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=fst_top \
	    -rd in_def=$(1)/layout/final.def -rd in_files="$(LAYOUT_GDS) $(1)/abstract/fst_su.gds $(1)/abstract/fst_stu.gds" \
	    -rd seal_file="" -rd out_file=$$(@:.gds=.merged.gds) -rd tech_file=$(1)/layout/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(1)/layout/gds.log 2>&1 || { tail -20 $(1)/layout/gds.log; exit 1; }
	python3 flow/gds_pins.py $$(@:.gds=.merged.gds) --pin-datatype 251 --drawing-datatype 0 >> $(1)/layout/gds.log
	mv $$(@:.gds=.merged.gds) $$@

# Hand-off views of the top, one corner a session
$(1)/views/fst_top.views.sdc: $(4)
	@mkdir -p $(1)/views
	grep -v '^\s*set_driving_cell' $$< > $$@

$(1)/views/fst_top.lef: $(1)/layout/final.odb $(1)/layout/final.gds $(1)/views/fst_top.views.sdc $(1)/frozen.toml
	for corner in SS FF TT; do \
	    VIEW_CORNER=$$$$corner VIEW_DIR=$(abspath $(1))/views VIEW_SDC=$(abspath $(1))/views/fst_top.views.sdc \
	    VIEW_LIBS="$$$$(case $$$$corner in SS) echo '$(call inj_top_libs,$(1),SS)';; FF) echo '$(call inj_top_libs,$(1),FF)';; \
	        TT) echo '$(call inj_top_libs,$(1),TT)';; esac)" TOP_BUILD_DIR=$(abspath $(1))/layout \
	    $(call pnr_command,$(3)/flow/fst_top/views.tcl,$(1)/views/views_$$$$corner.log) || \
	        { tail -20 $(1)/views/views_$$$$corner.log; exit 1; }; \
	done
	cp $(1)/layout/final.v $(1)/views/fst_top.v
	cp $(1)/layout/final.spef $(1)/views/fst_top.spef
	cp $(1)/layout/final.gds $(1)/views/fst_top.gds
endef

$(eval $(call inj_top_rule,$(INJ_DIR)/base/fst_top,$(TOP_DIR),.,$(TOP_SDC),$(INJ_DIR)/base/fst_su,$(INJ_DIR)/base/fst_stu,$(INJ_DIR)/base/fst_top/synth/netlist.v))
$(eval $(call inj_top_rule,$(INJ_DIR)/east/fst_top,$(EAST_TOP_DIR),$(EAST_SOURCE),$(TOP_SDC),$(INJ_DIR)/base/fst_su,$(INJ_DIR)/east/fst_stu,$(INJ_DIR)/base/fst_top/synth/netlist.v))
$(eval $(call inj_top_rule,$(INJ_DIR)/fast/fst_top,$(FAST_DIR)/fst_top,$(FAST_SOURCE),constraints/fst_top_fast.sdc,$(INJ_DIR)/fast/fst_su,$(INJ_DIR)/fast/fst_stu,$(INJ_DIR)/fast/fst_top/synth/netlist.v))

inj-base: inj-base-partitions $(INJ_DIR)/base/fst_top/views/fst_top.lef
inj-east: inj-east-partitions $(INJ_DIR)/east/fst_top/views/fst_top.lef
inj-fast: inj-fast-partitions $(INJ_DIR)/fast/fst_top/views/fst_top.lef

# ----------------------------------------------------------------------------
# Hand-off folders of the three products with injection
# ----------------------------------------------------------------------------
# $(1) product, $(2) ECO folder of the product's STU
define inj_handoff
VIEWS_$(1)_inj_fst_top  := $(INJ_DIR)/$(1)/fst_top/views
LAYOUT_$(1)_inj_fst_top := $(INJ_DIR)/$(1)/fst_top/layout
VIEWS_$(1)_inj_fst_su   := $(INJ_DIR)/$(if $(filter east,$(1)),base,$(1))/fst_su/views
LAYOUT_$(1)_inj_fst_su  := $(INJ_DIR)/$(if $(filter east,$(1)),base,$(1))/fst_su
VIEWS_$(1)_inj_fst_stu  := $(INJ_DIR)/$(1)/fst_stu/views
LAYOUT_$(1)_inj_fst_stu := $(INJ_DIR)/$(1)/fst_stu
SDC_NAME_$(1)_inj_fst_top := $(SDC_NAME_$(1)_fst_top)
SDC_NAME_$(1)_inj_fst_su  := $(SDC_NAME_$(1)_fst_su)
SDC_NAME_$(1)_inj_fst_stu := $(SDC_NAME_$(1)_fst_stu)
define handoff_build_$(1)_inj
	$(MAKE) --no-print-directory NUM_THREADS=$(NUM_THREADS) inj-$(1)
endef
endef
$(foreach product,base east fast,$(eval $(call inj_handoff,$(product))))

# ----------------------------------------------------------------------------
# Project checks of the products with injection, on their ECO'd layouts and
# the sign-off runs of their _inj configurations
# ----------------------------------------------------------------------------
.PHONY: checks-base-inj checks-east-inj checks-fast-inj inj-check-ir inj-flat-timing inj-check-floorplan \
        inj-revision-match inj-fast-pins inj-pins inj-pin-files

INJ_PRODUCTS := base east fast

# Level folder of a product: the east revision keeps the base's ECO'd SU
inj_level = $(INJ_DIR)/$(if $(and $(filter east,$(1)),$(filter fst_su,$(2))),base,$(1))/$(2)
inj_config = $(2)$(if $(and $(filter east,$(1)),$(filter-out fst_su,$(2))),_east)$(if $(filter fast,$(1)),_fast)_inj
inj_rtl = $(if $(filter fast,$(1)),$(INJ_FAST_SOURCE),$(INJ_SOURCE))/rtl

# $(1) product
inj_check_vars = CHECKS_DIR=$(INJ_DIR)/checks_$(1) RTL_DIR=$(call inj_rtl,$(1)) \
	CHECK_TOP_DIR=$(call inj_level,$(1),fst_top)/layout CHECK_STAGE_FILE=final \
	'check_netlist_fst_su=$(call inj_level,$(1),fst_su)/final.$$(1)' \
	'check_netlist_fst_stu=$(call inj_level,$(1),fst_stu)/final.$$(1)'

INJ_PRODUCT ?= base

inj-check-ir:
	$(IR_SUM) --top fst_top=$(SIGNOFF_DIR)/$(call inj_config,$(INJ_PRODUCT),fst_top)/report.json \
	    --partition fst_su=$(SIGNOFF_DIR)/$(call inj_config,$(INJ_PRODUCT),fst_su)/report.json \
	    --partition fst_stu=$(SIGNOFF_DIR)/$(call inj_config,$(INJ_PRODUCT),fst_stu)/report.json

inj_flat_netlists = $(foreach level,fst_top fst_su fst_stu,$(level)=$(SIGNOFF_DIR)/$(call inj_config,$(INJ_PRODUCT),$(level))/layout/final.v)
inj_flat_spefs    = $(foreach level,fst_top fst_su fst_stu,$(level)=$(SIGNOFF_DIR)/$(call inj_config,$(INJ_PRODUCT),$(level))/parasitics/$(1).spef)
INJ_FLAT_SDC_fast := constraints/fst_top_fast

# $(1) mode, $(2) corner, $(3) reports
define inj_flat_run
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) \
	$(if $(INJ_FLAT_SDC_$(INJ_PRODUCT)),FLAT_SDC=$(INJ_FLAT_SDC_$(INJ_PRODUCT)).$(1).sdc) \
	FLAT_LIBS="$(call top_libs,$(2)) $(MACRO_LIB)" \
	FLAT_NETLISTS="$(inj_flat_netlists)" FLAT_SPEFS="$(call inj_flat_spefs,$(2))" \
	$(call pnr_command,scripts/flat_timing.tcl,$(3)/$(1)_$(2).log) || failed=1; \
	grep -h "^flat \|^PASS \|^FAIL " $(3)/$(1)_$(2).log || { echo "FAIL flat:$(1)/$(2): no result"; failed=1; };
endef

inj-flat-timing: $(MACRO_LIB)
	@mkdir -p $(INJ_DIR)/checks_$(INJ_PRODUCT)/flat
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call inj_flat_run,$(mode),$(corner),$(INJ_DIR)/checks_$(INJ_PRODUCT)/flat))) \
	test $$failed = 0

INJ_TREE_base := .
INJ_TREE_east := $(EAST_SOURCE)
INJ_TREE_fast := $(FAST_SOURCE)
INJ_TARGET_east := --target fst_stu=56

inj-check-floorplan:
	$(CHECK_FLOORPLAN) --settings $(INJ_TREE_$(INJ_PRODUCT))/flow/fst_top/settings.tcl \
	    --partition-settings $(INJ_TREE_$(INJ_PRODUCT))/flow $(INJ_TARGET_$(INJ_PRODUCT)) \
	    --top $(call inj_level,$(INJ_PRODUCT),fst_top)/layout/final.def \
	    --partition fst_su=$(call inj_level,$(INJ_PRODUCT),fst_su)/final.def \
	    --partition fst_stu=$(call inj_level,$(INJ_PRODUCT),fst_stu)/final.def \
	    $(foreach lef,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	        $(INJ_DIR)/$(INJ_PRODUCT)/fst_top/abstract/fst_su.lef $(INJ_DIR)/$(INJ_PRODUCT)/fst_top/abstract/fst_stu.lef,--lef $(lef))

# The east revision's SU layout and pins held to the base's, both with injection
inj-revision-match:
	$(REVISION_MATCH) --base-def $(INJ_DIR)/base/fst_top/layout/final.def --east-def $(INJ_DIR)/east/fst_top/layout/final.def \
	    --base-su-lef $(INJ_DIR)/base/fst_top/abstract/fst_su.lef --east-su-lef $(INJ_DIR)/east/fst_top/abstract/fst_su.lef \
	    --base-su-gds $(INJ_DIR)/base/fst_top/abstract/fst_su.gds --east-su-gds $(INJ_DIR)/east/fst_top/abstract/fst_su.gds

# Die pins of each product as released: the committed pin file of the ECO'd
# top, which sign-off's rebuilt check holds to the built one, pin by pin
# against the released product's
inj-pins:
	$(PIN_MATCH) --base handoff/fst_top.$(INJ_PRODUCT).pins.csv --other handoff/fst_top.$(INJ_PRODUCT)_inj.pins.csv

# The ECO'd tops' pin files, generated from their routed layouts
inj-pin-files:
	@failed=0; for product in $(INJ_PRODUCTS); do \
	    layout=$(INJ_DIR)/$$product/fst_top/layout; \
	    python3 scripts/pin_file.py --def $$layout/final.def --netlist $$layout/final.v \
	        --output handoff/fst_top.$${product}_inj.pins.csv || failed=1; \
	done; test $$failed = 0

# The grade's die pins as the base's
inj-fast-pins:
	$(PIN_MATCH) --base handoff/fst_top.base.pins.csv --other $(HANDOFF_DIR)/fast_inj/fst_top/fst_top.pins.csv

# Equivalence of each ECO'd STU netlist with the new RTL of its product, by
# the equivalence checker with the synthesis stages of the new RTL. It stands
# in for sign-off's equiv at the three STUs, whose proof leaves the SECDED
# decode's next states undecided (signoff/pending). The east STU has the
# base's RTL and synthesis. The self-test holds the released STU netlist,
# which lacks injection, to the new RTL, and must end as a difference.
inj_equiv_synth = $(if $(filter fast,$(1)),fast,base)
inj_equiv_make  = $(MAKE) --no-print-directory -C $(if $(filter fast,$(1)),$(INJ_FAST_SOURCE),$(INJ_SOURCE)) \
	BUILD=$(INJ_BUILD)/$(call inj_equiv_synth,$(1)) NUM_THREADS=$(NUM_THREADS) LEVEL=fst_stu \
	EQUIV_STAGES=$(INJ_BUILD)/$(call inj_equiv_synth,$(1))/fst_stu/synth/stages \
	EQUIV_NETLIST=$(abspath $(2)) EQUIV_DIR=$(abspath $(3)) equiv-netlist

.PHONY: inj-equiv-stu inj-equiv-selftest
inj-equiv-stu: $(INJ_COPY) $(INJ_FAST_COPY)
	@$(call inj_equiv_make,$(INJ_PRODUCT),$(call inj_level,$(INJ_PRODUCT),fst_stu)/final.v,\
	    $(call inj_level,$(INJ_PRODUCT),fst_stu)/equiv) > $(INJ_DIR)/equiv_stu_$(INJ_PRODUCT).log 2>&1 && \
	    echo "PASS inj-equiv-stu $(INJ_PRODUCT): $$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' \
	        $(call inj_level,$(INJ_PRODUCT),fst_stu)/equiv/equiv.log)" || \
	    { echo "FAIL inj-equiv-stu $(INJ_PRODUCT): see $(INJ_DIR)/equiv_stu_$(INJ_PRODUCT).log"; \
	      tail -3 $(INJ_DIR)/equiv_stu_$(INJ_PRODUCT).log; exit 1; }

inj-equiv-selftest: $(INJ_COPY)
	@status=0; $(call inj_equiv_make,base,$(BUILD)/fst_stu/final.v,$(INJ_DIR)/base/fst_stu/equiv_selftest) \
	    > $(INJ_DIR)/equiv_selftest.log 2>&1 || status=$$?; \
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(INJ_DIR)/base/fst_stu/equiv_selftest/equiv.log 2>/dev/null || \
	    { echo "FAIL the released STU netlist, without injection, was not found different from the new RTL (status $$status)"; \
	      tail -3 $(INJ_DIR)/equiv_selftest.log; exit 1; }
	@echo "ok the released STU netlist, without injection, fails inj-equiv-stu against the new RTL"

# $(1) product, $(2) checks of that product alone
define inj_checks
checks-$(1)-inj:
	@failed=0; for target in check-scan check-reset check-reset-gates check-slvt; do \
	    $$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $$$$target $$(call inj_check_vars,$(1)) || failed=1; \
	done; \
	for target in inj-check-ir inj-flat-timing inj-check-floorplan inj-pins inj-equiv-stu $(2); do \
	    $$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $$$$target INJ_PRODUCT=$(1) || failed=1; \
	done; \
	test $$$$failed = 0
endef
$(eval $(call inj_checks,base,inj-equiv-selftest))
$(eval $(call inj_checks,east,inj-revision-match))
$(eval $(call inj_checks,fast,inj-fast-pins))

# ----------------------------------------------------------------------------
# Pictures of the ECO'd partitions with the added cells marked
# ----------------------------------------------------------------------------
.PHONY: inj-images

inj_image = python3 scripts/eco_picture.py --gds $(1)/final.gds --def $(1)/final.def --record $(1)/eco_cells.txt \
	--top $(2) --width 360 -o doc/images/$(3).png

inj-images:
	@mkdir -p doc/images
	$(call inj_image,$(INJ_DIR)/base/fst_su,fst_su,fst_su_inj)
	$(call inj_image,$(INJ_DIR)/base/fst_stu,fst_stu,fst_stu_inj)
	$(call inj_image,$(INJ_DIR)/east/fst_stu,fst_stu,fst_stu_east_inj)
	$(call inj_image,$(INJ_DIR)/fast/fst_su,fst_su,fst_su_fast_inj)
	$(call inj_image,$(INJ_DIR)/fast/fst_stu,fst_stu,fst_stu_fast_inj)
