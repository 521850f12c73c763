# ----------------------------------------------------------------------------
# east.mk : east revision, narrower STU and top as an ECO
# ----------------------------------------------------------------------------
EAST_DIR     := $(BUILD)/east
EAST_SOURCE  := $(EAST_DIR)/source
EAST_FLOW    := $(EAST_SOURCE)/flow
EAST_PATCHES := eco/east/fst_stu.patch eco/east/fst_top.patch
EAST_COPY    := $(EAST_SOURCE)/patched

.PHONY: east east-stu east-top east-views east-feeds east-check-floorplan

east: east-stu east-top east-views east-feeds

# ----------------------------------------------------------------------------
# Patched copy of the base's scripts
# ----------------------------------------------------------------------------
# The copy is made again whenever a base script or a patch changes, so that
# the east layout follows the base. Only files whose content changed are
# rewritten, and a patch that no longer applies exactly stops the build.
EAST_BASE_FLOW := $(shell find flow -type f -not -path '*/__pycache__/*')

$(EAST_COPY): $(EAST_BASE_FLOW) $(EAST_PATCHES)
	rm -rf $(EAST_SOURCE).new && mkdir -p $(EAST_SOURCE).new $(EAST_FLOW)
	cp -r flow $(EAST_SOURCE).new/
	for patch in $(EAST_PATCHES); do \
	    patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(EAST_SOURCE).new < $$patch || exit 1; \
	done
	rsync -rc --delete $(EAST_SOURCE).new/flow/ $(EAST_FLOW)/
	rm -rf $(EAST_SOURCE).new
	touch $@

# ----------------------------------------------------------------------------
# STU stages, run from the copy with every path absolute
# ----------------------------------------------------------------------------
EAST_STU_DIR      := $(EAST_DIR)/fst_stu
EAST_STU_STAMPS   := $(EAST_STU_DIR)/stamps
EAST_STU_LOGS     := $(abspath $(EAST_STU_DIR))
EAST_STU_SDC      := $(abspath constraints/fst_stu.sdc)
EAST_STU_SETTINGS := $(EAST_FLOW)/open.tcl $(EAST_FLOW)/fst_stu.tcl

# The base's netlist and layouts, named by their absolute paths so that no
# rule of the base builds them again. The pins stage puts the west pins
# where the routed DEF has them, and global placement stitches the chains
# in the order of the placed one.
EAST_STU_NETLIST := $(abspath $(BUILD)/fst_stu/synth/netlist.v)
EAST_STU_BASE    := $(abspath $(BUILD)/fst_stu/final.def)
EAST_STU_CHAINS  := $(abspath $(BUILD)/fst_stu/global.def)

EAST_STU_ENV = LEVEL=fst_stu WORK_DIR=$(EAST_STU_LOGS) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	SDC_FILE=$(EAST_STU_SDC) MACRO_LIB=$(abspath $(MACRO_LIB)) NETLIST=$(EAST_STU_NETLIST) \
	BASE_PIN_DEF=$(EAST_STU_BASE) BASE_SCAN_DEF=$(EAST_STU_CHAINS) LIB_FILES="$(LIB_FILES_SLOW)" \
	LIB_FILES_FAST="$(LIB_FILES_FAST)" LIB_FILES_TYPICAL="$(LIB_FILES_TYPICAL)"

# $(1) stage, $(2) script, $(3) input, $(4) other inputs, $(5) route step
define east_stu_stage
$(EAST_STU_STAMPS)/$(1).md5: FORCE $(EAST_COPY) $(MACRO_LIB)
	$$(call stamp,$(EAST_STU_SETTINGS) $(EAST_FLOW)/$(2) $(3) $(4),fst_stu $(1))

$(EAST_STU_DIR)/$(1).odb: $(3) $(EAST_STU_STAMPS)/$(1).md5
	cd $(EAST_SOURCE) && $(if $(5),ROUTE_STEP=$(5)) $$(EAST_STU_ENV) \
	    $$(call pnr_command,flow/$(2),$(EAST_STU_LOGS)/$(1).log) || \
	    { tail -20 $(EAST_STU_LOGS)/$(1).log; exit 1; }
endef

EAST_STU_ROUTE := $(EAST_STU_SDC) $(LIB_FILES_FAST)

$(eval $(call east_stu_stage,floorplan,floorplan.tcl,$(EAST_STU_NETLIST),$(EAST_STU_SDC) $(LIB_FILES_SLOW) $(MACRO_LIB)))
$(eval $(call east_stu_stage,power,power.tcl,$(EAST_STU_DIR)/floorplan.odb))
$(eval $(call east_stu_stage,pins,pins.tcl,$(EAST_STU_DIR)/power.odb,$(EAST_STU_BASE)))
$(eval $(call east_stu_stage,scan,scan_swap.tcl,$(EAST_STU_DIR)/pins.odb))
$(eval $(call east_stu_stage,global,global.tcl,$(EAST_STU_DIR)/scan.odb,$(EAST_FLOW)/scan_stitch.tcl $(EAST_STU_SDC) \
    $(EAST_STU_CHAINS)))
$(eval $(call east_stu_stage,placed,detail.tcl,$(EAST_STU_DIR)/global.odb,$(EAST_STU_SDC)))
$(eval $(call east_stu_stage,cts,cts.tcl,$(EAST_STU_DIR)/placed.odb,$(EAST_STU_SDC) $(LIB_FILES_FAST)))
$(eval $(call east_stu_stage,route_global,route.tcl,$(EAST_STU_DIR)/cts.odb,$(EAST_STU_ROUTE),global))
$(eval $(call east_stu_stage,route_detail,route.tcl,$(EAST_STU_DIR)/route_global.odb,$(EAST_STU_ROUTE),detail))
$(eval $(call east_stu_stage,final,route.tcl,$(EAST_STU_DIR)/route_detail.odb,$(EAST_STU_ROUTE),fill))

# ----------------------------------------------------------------------------
# STU GDS
# ----------------------------------------------------------------------------
# Cell views as the base's partition rules take them, set here too since
# those rules are left out when LEVEL is fst_top
EAST_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
EAST_CELL_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
EAST_GDS_EMPTY := fakeregfile_128x64

$(EAST_STU_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(EAST_CELL_LEFS) --reference-dir $(EAST_STU_DIR)

$(EAST_STU_STAMPS)/gds.md5: FORCE $(EAST_COPY)
	$(call stamp,$(EAST_FLOW)/gds_pins.py $(EAST_STU_DIR)/final.def,gds)

$(EAST_STU_DIR)/final.gds: $(EAST_STU_DIR)/final.odb $(EAST_STU_DIR)/klayout.lyt $(EAST_STU_STAMPS)/gds.md5
	GDS_ALLOW_EMPTY='$(EAST_GDS_EMPTY)' klayout -zz -rd design_name=fst_stu \
	    -rd in_def=$(EAST_STU_DIR)/final.def -rd in_files="$(EAST_CELL_GDS)" -rd seal_file="" \
	    -rd out_file=$(@:.gds=.merged.gds) -rd tech_file=$(EAST_STU_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(EAST_STU_DIR)/gds.log 2>&1 || { tail -20 $(EAST_STU_DIR)/gds.log; exit 1; }
	python3 $(EAST_FLOW)/gds_pins.py $(@:.gds=.merged.gds) --pin-datatype 251 --drawing-datatype 0 >> $(EAST_STU_DIR)/gds.log
	mv $(@:.gds=.merged.gds) $@

# ----------------------------------------------------------------------------
# STU hand-off views
# ----------------------------------------------------------------------------
EAST_STU_VIEWS    := $(EAST_STU_DIR)/views
EAST_STU_VIEW_SDC := $(EAST_STU_VIEWS)/fst_stu.views.sdc
EAST_STU_TIMING   := $(EAST_STU_VIEWS)/fst_stu.lef $(EAST_STU_VIEWS)/fst_stu.sdc \
                     $(foreach corner,SS FF TT,$(EAST_STU_VIEWS)/fst_stu_$(corner).lib)
EAST_STU_VIEW_FILES := $(EAST_STU_TIMING) $(EAST_STU_VIEWS)/fst_stu.v $(EAST_STU_VIEWS)/fst_stu.spef \
                       $(EAST_STU_VIEWS)/fst_stu.gds

$(EAST_STU_VIEW_SDC): constraints/fst_stu.sdc
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@

# $(1) corner, $(2) libraries
define east_stu_view
	cd $(EAST_SOURCE) && VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_DIR=$(abspath $(EAST_STU_VIEWS)) \
	    VIEW_SDC=$(abspath $(EAST_STU_VIEW_SDC)) $(EAST_STU_ENV) \
	    $(call pnr_command,flow/views.tcl,$(EAST_STU_LOGS)/views_$(1).log) || \
	    { tail -20 $(EAST_STU_LOGS)/views_$(1).log; exit 1; }
endef

$(EAST_STU_STAMPS)/views.md5: FORCE $(EAST_COPY)
	$(call stamp,$(EAST_STU_SETTINGS) $(EAST_FLOW)/views.tcl $(EAST_STU_DIR)/final.def,views)

$(EAST_STU_TIMING) &: $(EAST_STU_DIR)/final.odb $(EAST_STU_VIEW_SDC) $(EAST_STU_STAMPS)/views.md5
	$(call east_stu_view,SS,$(LIB_FILES_SLOW))
	$(call east_stu_view,FF,$(LIB_FILES_FAST))
	$(call east_stu_view,TT,$(LIB_FILES_TYPICAL))

$(EAST_STU_VIEWS)/fst_stu.v: $(EAST_STU_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(EAST_STU_DIR)/final.v $@
$(EAST_STU_VIEWS)/fst_stu.spef: $(EAST_STU_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(EAST_STU_DIR)/final.spef $@
$(EAST_STU_VIEWS)/fst_stu.gds: $(EAST_STU_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

east-stu: $(EAST_STU_DIR)/final.gds $(EAST_STU_VIEW_FILES)

# ----------------------------------------------------------------------------
# Top: partition abstracts
# ----------------------------------------------------------------------------
# The base SU's views and database are read as they stand, by absolute paths,
# so that nothing here builds the SU again. The STU's come from the east run.
EAST_TOP_DIR      := $(EAST_DIR)/fst_top
EAST_TOP_LAYOUT   := $(EAST_TOP_DIR)/layout
EAST_TOP_ABSTRACT := $(EAST_TOP_DIR)/abstract
EAST_TOP_STAMPS   := $(EAST_TOP_DIR)/stamps
EAST_TOP_SCRIPTS  := $(EAST_FLOW)/fst_top

east_view_inputs = $(foreach file,$(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1).gds,$(2)/views/$(file))

# $(1) partition, $(2) its build folder
define east_abstract
$(EAST_TOP_STAMPS)/abstract_$(1).md5: FORCE $(EAST_COPY) $(call east_view_inputs,$(1),$(2)) $(2)/final.odb
	$$(call stamp,$(call east_view_inputs,$(1),$(2)) $(2)/final.odb $(EAST_TOP_SCRIPTS)/abstract_lef.tcl \
	    $(TOP_HOOKS) $(EAST_TOP_SCRIPTS)/settings.tcl,views)

$(EAST_TOP_ABSTRACT)/$(1).lef $(foreach corner,SS TT FF,$(EAST_TOP_ABSTRACT)/$(1)_$(corner).lib) &: \
        $(EAST_TOP_STAMPS)/abstract_$(1).md5
	@mkdir -p $(EAST_TOP_ABSTRACT)
	cp $(call east_view_inputs,$(1),$(2)) $(EAST_TOP_ABSTRACT)/
	ABSTRACT_DB=$(2)/final.odb ABSTRACT_LEF_FILE=$(EAST_TOP_ABSTRACT)/$(1).lef \
	    $$(call pnr_command,$(EAST_TOP_SCRIPTS)/abstract_lef.tcl,$(EAST_TOP_ABSTRACT)/$(1)_lef.log) || \
	    { tail -20 $(EAST_TOP_ABSTRACT)/$(1)_lef.log; exit 1; }
endef
$(eval $(call east_abstract,fst_su,$(abspath $(BUILD)/fst_su)))
$(eval $(call east_abstract,fst_stu,$(EAST_STU_DIR)))

.SECONDARY: $(EAST_TOP_STAMPS)/abstract_fst_su.md5 $(EAST_TOP_STAMPS)/abstract_fst_stu.md5

EAST_TOP_VIEWS := $(foreach part,$(TOP_PARTITIONS),$(EAST_TOP_ABSTRACT)/$(part).lef \
                    $(foreach corner,SS TT FF,$(EAST_TOP_ABSTRACT)/$(part)_$(corner).lib))

# ----------------------------------------------------------------------------
# Top: floorplan, placement, clock tree and routing
# ----------------------------------------------------------------------------
# The base's netlist, by its absolute path, as for the STU
EAST_TOP_NETLIST  := $(abspath $(TOP_NETLIST))
EAST_TOP_SETTINGS := $(EAST_TOP_SCRIPTS)/settings.tcl $(EAST_TOP_SCRIPTS)/load.tcl
EAST_TOP_CORNERS  := $(EAST_TOP_SETTINGS) $(EAST_TOP_SCRIPTS)/corners.tcl
EAST_TOP_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                     $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                     $(foreach part,$(TOP_PARTITIONS),$(abspath $(EAST_TOP_ABSTRACT))/$(part).lef)
east_top_libs = $(call top_libs,$(1)) $(foreach part,$(TOP_PARTITIONS),$(abspath $(EAST_TOP_ABSTRACT))/$(part)_$(1).lib)

# The chains are stitched in the order of the base's placed top
EAST_TOP_CHAINS := $(abspath $(TOP_LAYOUT))/placed.def

EAST_TOP_ENV = TOP_BUILD_DIR=$(abspath $(EAST_TOP_LAYOUT)) TOP_NETLIST=$(EAST_TOP_NETLIST) BASE_TOP_SCAN_DEF=$(EAST_TOP_CHAINS) \
	TOP_LEFS="$(EAST_TOP_LEFS)" TOP_LIBS="$(call east_top_libs,SS)" TOP_LIBS_FAST="$(call east_top_libs,FF)"

# $(1) database, $(2) script, $(3) input, $(4) other inputs, $(5) route step
define east_top_stage
$(EAST_TOP_STAMPS)/$(1).md5: FORCE $(EAST_COPY) $(4)
	$$(call stamp,$(EAST_TOP_CORNERS) $(TOP_HOOKS) $(addprefix $(EAST_TOP_SCRIPTS)/,$(2)) $(3) $(4) $(TOP_SDC),$(1))

$(EAST_TOP_LAYOUT)/$(1).odb: $(3) $(EAST_TOP_STAMPS)/$(1).md5
	@mkdir -p $(EAST_TOP_LAYOUT)
	$(if $(5),ROUTE_STEP=$(5)) $$(EAST_TOP_ENV) \
	    $$(call pnr_command,$(EAST_TOP_SCRIPTS)/$(firstword $(2)),$(EAST_TOP_LAYOUT)/$(1).log) || \
	    { tail -20 $(EAST_TOP_LAYOUT)/$(1).log; exit 1; }
	@grep -h "^$(1) \|^route_global_before \|^partition \|^region " $(EAST_TOP_LAYOUT)/$(1).log || true
endef

$(eval $(call east_top_stage,floorplan,floorplan.tcl pdn.tcl scan_swap.tcl,$(EAST_TOP_NETLIST),$(EAST_TOP_VIEWS)))
$(eval $(call east_top_stage,placed,place.tcl scan_stitch.tcl,$(EAST_TOP_LAYOUT)/floorplan.odb,$(EAST_TOP_CHAINS)))
$(eval $(call east_top_stage,cts,cts.tcl,$(EAST_TOP_LAYOUT)/placed.odb))
$(eval $(call east_top_stage,route_global,route.tcl,$(EAST_TOP_LAYOUT)/cts.odb,,global))
$(eval $(call east_top_stage,route_detail,route.tcl,$(EAST_TOP_LAYOUT)/route_global.odb,,detail))
$(eval $(call east_top_stage,final,route.tcl,$(EAST_TOP_LAYOUT)/route_detail.odb,,fill))

# ----------------------------------------------------------------------------
# Top GDS, with the partitions' GDS from the abstracts
# ----------------------------------------------------------------------------
EAST_TOP_LAYOUT_LEFS := $(EAST_CELL_LEFS) $(foreach part,$(TOP_PARTITIONS),$(abspath $(EAST_TOP_ABSTRACT))/$(part).lef)
EAST_TOP_LAYOUT_GDS  := $(EAST_CELL_GDS) $(foreach part,$(TOP_PARTITIONS),$(EAST_TOP_ABSTRACT)/$(part).gds)

$(EAST_TOP_LAYOUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(EAST_TOP_LAYOUT_LEFS) --reference-dir $(EAST_TOP_LAYOUT)

$(EAST_TOP_STAMPS)/gds.md5: FORCE $(EAST_COPY)
	$(call stamp,$(EAST_FLOW)/gds_pins.py $(EAST_TOP_LAYOUT)/final.def,gds)

$(EAST_TOP_LAYOUT)/final.gds: $(EAST_TOP_LAYOUT)/final.odb $(EAST_TOP_LAYOUT)/klayout.lyt $(EAST_TOP_STAMPS)/gds.md5
	GDS_ALLOW_EMPTY='$(EAST_GDS_EMPTY)' klayout -zz -rd design_name=fst_top \
	    -rd in_def=$(EAST_TOP_LAYOUT)/final.def -rd in_files="$(EAST_TOP_LAYOUT_GDS)" -rd seal_file="" \
	    -rd out_file=$(@:.gds=.merged.gds) -rd tech_file=$(EAST_TOP_LAYOUT)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(EAST_TOP_LAYOUT)/gds.log 2>&1 || { tail -20 $(EAST_TOP_LAYOUT)/gds.log; exit 1; }
	python3 $(EAST_FLOW)/gds_pins.py $(@:.gds=.merged.gds) --pin-datatype 251 --drawing-datatype 0 >> $(EAST_TOP_LAYOUT)/gds.log
	mv $(@:.gds=.merged.gds) $@

east-top: $(EAST_TOP_LAYOUT)/final.gds

# ----------------------------------------------------------------------------
# Top hand-off views
# ----------------------------------------------------------------------------
EAST_TOP_VIEW_DIR := $(EAST_TOP_DIR)/views
EAST_TOP_VIEW_SDC := $(EAST_TOP_VIEW_DIR)/fst_top.views.sdc
EAST_TOP_TIMING   := $(EAST_TOP_VIEW_DIR)/fst_top.lef $(EAST_TOP_VIEW_DIR)/fst_top.sdc \
                     $(foreach corner,SS FF TT,$(EAST_TOP_VIEW_DIR)/fst_top_$(corner).lib)

$(EAST_TOP_VIEW_SDC): $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@

# $(1) corner
define east_top_view
	VIEW_CORNER=$(1) VIEW_DIR=$(EAST_TOP_VIEW_DIR) VIEW_SDC=$(EAST_TOP_VIEW_SDC) \
	VIEW_LIBS="$(call east_top_libs,$(1))" TOP_BUILD_DIR=$(abspath $(EAST_TOP_LAYOUT)) \
	    $(call pnr_command,$(EAST_TOP_SCRIPTS)/views.tcl,$(EAST_TOP_VIEW_DIR)/views_$(1).log) || \
	    { tail -20 $(EAST_TOP_VIEW_DIR)/views_$(1).log; exit 1; }
endef

$(EAST_TOP_STAMPS)/views.md5: FORCE $(EAST_COPY)
	$(call stamp,$(EAST_TOP_SCRIPTS)/settings.tcl $(EAST_TOP_SCRIPTS)/views.tcl $(EAST_TOP_LAYOUT)/final.def,views)

$(EAST_TOP_TIMING) &: $(EAST_TOP_LAYOUT)/final.odb $(EAST_TOP_VIEW_SDC) $(EAST_TOP_STAMPS)/views.md5
	$(call east_top_view,SS)
	$(call east_top_view,FF)
	$(call east_top_view,TT)

$(EAST_TOP_VIEW_DIR)/fst_top.v: $(EAST_TOP_LAYOUT)/final.odb
	@mkdir -p $(@D)
	cp $(EAST_TOP_LAYOUT)/final.v $@
$(EAST_TOP_VIEW_DIR)/fst_top.spef: $(EAST_TOP_LAYOUT)/final.odb
	@mkdir -p $(@D)
	cp $(EAST_TOP_LAYOUT)/final.spef $@
$(EAST_TOP_VIEW_DIR)/fst_top.gds: $(EAST_TOP_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

east-views: $(EAST_TOP_TIMING) $(EAST_TOP_VIEW_DIR)/fst_top.v $(EAST_TOP_VIEW_DIR)/fst_top.spef \
            $(EAST_TOP_VIEW_DIR)/fst_top.gds

# ----------------------------------------------------------------------------
# Top supply feed points
# ----------------------------------------------------------------------------
# The generator names the base's file in its banner, so the banner is
# rewritten for the east one.
EAST_FEEDS := signoff/fst_top_east.feeds.toml

$(EAST_TOP_STAMPS)/feeds.md5: FORCE $(EAST_COPY)
	$(call stamp,$(EAST_TOP_SCRIPTS)/settings.tcl,feeds)

$(EAST_FEEDS) $(EAST_TOP_LAYOUT)/feeds_VDD.vsrc $(EAST_TOP_LAYOUT)/feeds_VSS.vsrc &: \
        $(EAST_TOP_LAYOUT)/placed.odb scripts/feed_points.py $(EAST_TOP_STAMPS)/feeds.md5
	python3 scripts/feed_points.py --def $(EAST_TOP_LAYOUT)/placed.def --settings $(EAST_TOP_SCRIPTS)/settings.tcl \
	    --output $(EAST_FEEDS) --sources $(EAST_TOP_LAYOUT)/feeds_
	sed -i -e '2s/.*/# fst_top_east.feeds.toml : east top-level supply feed points/' \
	    -e '4s/from the placed top;/from the placed east top (make east-feeds);/' $(EAST_FEEDS)

east-feeds: $(EAST_FEEDS)

# ----------------------------------------------------------------------------
# Floorplan check of the east layouts
# ----------------------------------------------------------------------------
# The east STU is held to 56% utilization in place of the base's 52%
EAST_CHECK_STU ?= $(EAST_STU_DIR)/final.def
EAST_CHECK_TOP ?= $(EAST_TOP_LAYOUT)/placed.def

east-check-floorplan: $(EAST_COPY)
	$(CHECK_FLOORPLAN) --settings $(EAST_TOP_SCRIPTS)/settings.tcl --partition-settings $(EAST_FLOW) \
	    --target fst_stu=56 --partition fst_stu=$(EAST_CHECK_STU) $(call placed_flag,$(EAST_CHECK_STU)) \
	    $(if $(EAST_CHECK_TOP),--top $(EAST_CHECK_TOP)) \
	    $(foreach lef,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	        $(if $(EAST_CHECK_TOP),$(EAST_TOP_ABSTRACT)/fst_su.lef $(EAST_TOP_ABSTRACT)/fst_stu.lef),--lef $(lef))

# ----------------------------------------------------------------------------
# Project checks of the east revision
# ----------------------------------------------------------------------------
# The checks of checks.mk, run again with the east STU's and top's layouts in
# place of the base's, the base SU's as they stand, and their own folder.
# Flat timing and the IR sum read the sign-off runs of fst_su, fst_stu_east
# and fst_top_east, and the revision match holds the east top to the base's.
EAST_CHECK_VARS = CHECKS_DIR=$(BUILD)/checks_east CHECK_TOP_DIR=$(EAST_TOP_LAYOUT) \
	'check_netlist_fst_stu=$(EAST_STU_DIR)/$$(CHECK_STAGE_FILE).$$(1)'

EAST_FLAT_NETLISTS = fst_top=$(SIGNOFF_DIR)/fst_top_east/layout/final.v fst_su=$(SIGNOFF_DIR)/fst_su/layout/final.v \
	fst_stu=$(SIGNOFF_DIR)/fst_stu_east/layout/final.v
east_flat_spefs = fst_top=$(SIGNOFF_DIR)/fst_top_east/parasitics/$(1).spef fst_su=$(SIGNOFF_DIR)/fst_su/parasitics/$(1).spef \
	fst_stu=$(SIGNOFF_DIR)/fst_stu_east/parasitics/$(1).spef

# $(1) mode, $(2) corner, $(3) reports
define east_flat_run
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) \
	FLAT_LIBS="$(call top_libs,$(2)) $(MACRO_LIB)" \
	FLAT_NETLISTS="$(EAST_FLAT_NETLISTS)" FLAT_SPEFS="$(call east_flat_spefs,$(2))" \
	$(call pnr_command,scripts/flat_timing.tcl,$(3)/$(1)_$(2).log) || failed=1; \
	grep -h "^flat \|^PASS \|^FAIL " $(3)/$(1)_$(2).log || { echo "FAIL flat:$(1)/$(2): no result"; failed=1; };
endef

.PHONY: checks-east east-check-ir east-flat-timing

east-check-ir:
	$(IR_SUM) --top fst_top=$(SIGNOFF_DIR)/fst_top_east/report.json \
	    --partition fst_su=$(SIGNOFF_DIR)/fst_su/report.json \
	    --partition fst_stu=$(SIGNOFF_DIR)/fst_stu_east/report.json

east-flat-timing: $(MACRO_LIB)
	@mkdir -p $(BUILD)/checks_east/flat
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call east_flat_run,$(mode),$(corner),$(BUILD)/checks_east/flat))) \
	test $$failed = 0

checks-east:
	@failed=0; for target in check-scan check-reset-gates check-slvt; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target $(EAST_CHECK_VARS) || failed=1; \
	done; \
	for target in east-check-ir east-flat-timing revision-match; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=1; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) east-check-floorplan \
	    EAST_CHECK_STU=$(EAST_STU_DIR)/$(CHECK_STAGE_FILE).def EAST_CHECK_TOP=$(EAST_TOP_LAYOUT)/$(CHECK_STAGE_FILE).def || failed=1; \
	test $$failed = 0
