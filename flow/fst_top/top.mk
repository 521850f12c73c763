# ----------------------------------------------------------------------------
# top.mk : top-level abstracts, floorplan, placement and checks
# ----------------------------------------------------------------------------
TOP_DIR        := $(BUILD)/fst_top
TOP_LAYOUT     := $(TOP_DIR)/layout
TOP_ABSTRACT   := $(TOP_DIR)/abstract
TOP_STAMPS     := $(TOP_DIR)/stamps
TOP_SCRIPTS    := flow/fst_top
TOP_PARTITIONS := fst_su fst_stu
export TOP_HOOKS := $(abspath tools/top_hooks.tcl)

# Partition stage that the abstracts are written from: views takes the
# partitions' routed hand-off views as they stand, placed or pins write them
# from an earlier database. With PARTITIONS_BUILT=1 the partitions' databases
# are taken as they stand.
ABSTRACT_STAGE   ?= views
ABSTRACT_CTS     ?= 0
PARTITIONS_BUILT ?= 0

.PHONY: top-synth top-partitions top-abstract top-floorplan top-place top-cts top-route top-gds top-route-estimate top-feeds top-ir \
        top-views top-image top-validate check-floorplan check-floorplan-selftest

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------
top_lib_set = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
top_libs = $(foreach vt,LVT RVT SLVT,$(call top_lib_set,$(vt),$(1)))

# ----------------------------------------------------------------------------
# Inputs from the other levels
# ----------------------------------------------------------------------------
TOP_NETLIST := $(TOP_DIR)/synth/netlist.v

top-synth:
	$(MAKE) LEVEL=fst_top synth

top-partitions:
	@test "$(PARTITIONS_BUILT)" = 1 || for part in $(TOP_PARTITIONS); do \
	    $(MAKE) LEVEL=$$part $(if $(filter views,$(ABSTRACT_STAGE)),views,$(BUILD)/$$part/$(ABSTRACT_STAGE).odb) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Partition abstracts: one LEF each, one timing view per corner and session
# ----------------------------------------------------------------------------
TOP_VIEWS := $(foreach part,$(TOP_PARTITIONS),$(TOP_ABSTRACT)/$(part).lef \
               $(foreach corner,SS TT FF,$(TOP_ABSTRACT)/$(part)_$(corner).lib))

# $(1) partition, $(2) corner, $(3) 1 to write the LEF too
define abstract_run
	ABSTRACT_BLOCK=$(1) ABSTRACT_CORNER=$(2) ABSTRACT_DIR=$(TOP_ABSTRACT) ABSTRACT_LEF=$(3) \
	ABSTRACT_DB=$(BUILD)/$(1)/$(ABSTRACT_STAGE).odb ABSTRACT_SDC=constraints/$(1).sdc \
	ABSTRACT_LIBS="$(call top_libs,$(2)) $(MACRO_LIB)" ABSTRACT_CTS=$(ABSTRACT_CTS) \
	$(call pnr_command,$(TOP_SCRIPTS)/abstract.tcl,$(TOP_ABSTRACT)/$(1)_$(2).log) || \
	    { tail -20 $(TOP_ABSTRACT)/$(1)_$(2).log; exit 1; }
endef

ifeq ($(ABSTRACT_STAGE),views)
# The partitions' views are copied, so that the top keeps one consistent set
# while the partitions are rebuilt
# The abstract is written again from the routed database, with the
# partition's own shapes along its edges, so that the router reaches its pins.
abstract_inputs = $(foreach file,$(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1).gds,$(BUILD)/$(1)/views/$(file))

$(TOP_STAMPS)/abstract_%.md5: FORCE | top-partitions
	$(call stamp,$(call abstract_inputs,$*) $(BUILD)/$*/final.odb $(TOP_SCRIPTS)/abstract_lef.tcl $(TOP_HOOKS) $(TOP_SCRIPTS)/settings.tcl,views)

$(TOP_ABSTRACT)/%.lef $(TOP_ABSTRACT)/%_SS.lib $(TOP_ABSTRACT)/%_TT.lib $(TOP_ABSTRACT)/%_FF.lib &: \
        $(TOP_STAMPS)/abstract_%.md5
	@mkdir -p $(TOP_ABSTRACT)
	cp $(call abstract_inputs,$*) $(TOP_ABSTRACT)/
	ABSTRACT_DB=$(BUILD)/$*/final.odb ABSTRACT_LEF_FILE=$(TOP_ABSTRACT)/$*.lef \
	    $(call pnr_command,$(TOP_SCRIPTS)/abstract_lef.tcl,$(TOP_ABSTRACT)/$*_lef.log) || \
	    { tail -20 $(TOP_ABSTRACT)/$*_lef.log; exit 1; }
else
$(TOP_STAMPS)/abstract_%.md5: FORCE | top-partitions $(MACRO_LIB)
	$(call stamp,$(BUILD)/$*/$(ABSTRACT_STAGE).odb constraints/$*.sdc $(TOP_SCRIPTS)/abstract.tcl $(MACRO_LIB),$(ABSTRACT_STAGE))

$(TOP_ABSTRACT)/%.lef $(TOP_ABSTRACT)/%_SS.lib $(TOP_ABSTRACT)/%_TT.lib $(TOP_ABSTRACT)/%_FF.lib &: \
        $(TOP_STAMPS)/abstract_%.md5
	@mkdir -p $(TOP_ABSTRACT)
	$(call abstract_run,$*,SS,1)
	$(call abstract_run,$*,TT,0)
	$(call abstract_run,$*,FF,0)
endif

top-abstract: $(TOP_VIEWS)

.SECONDARY: $(foreach part,$(TOP_PARTITIONS),$(TOP_STAMPS)/abstract_$(part).md5)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
export TOP_BUILD_DIR := $(abspath $(TOP_LAYOUT))
export TOP_NETLIST
export TOP_SDC       := constraints/fst_top.sdc
export TOP_DONT_USE  := $(SYNTH_DONT_USE)
export TOP_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                        $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                        $(foreach part,$(TOP_PARTITIONS),$(abspath $(TOP_ABSTRACT))/$(part).lef)
export TOP_LIBS      := $(call top_libs,SS) \
                        $(foreach part,$(TOP_PARTITIONS),$(abspath $(TOP_ABSTRACT))/$(part)_SS.lib)
export TOP_LIBS_FAST := $(call top_libs,FF) \
                        $(foreach part,$(TOP_PARTITIONS),$(abspath $(TOP_ABSTRACT))/$(part)_FF.lib)

TOP_SETTINGS := $(TOP_SCRIPTS)/settings.tcl $(TOP_SCRIPTS)/load.tcl

$(TOP_STAMPS)/floorplan.md5: FORCE | top-synth $(TOP_VIEWS)
	$(call stamp,$(TOP_SETTINGS) $(addprefix $(TOP_SCRIPTS)/,floorplan.tcl pdn.tcl scan_swap.tcl) \
	    $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS),floorplan)

$(TOP_LAYOUT)/floorplan.odb: $(TOP_STAMPS)/floorplan.md5 $(TOP_VIEWS)
	@mkdir -p $(TOP_LAYOUT)
	$(call pnr_command,$(TOP_SCRIPTS)/floorplan.tcl,$(TOP_LAYOUT)/floorplan.log) || \
	    { tail -20 $(TOP_LAYOUT)/floorplan.log; exit 1; }

$(TOP_STAMPS)/placed.md5: FORCE
	$(call stamp,$(TOP_SETTINGS) $(addprefix $(TOP_SCRIPTS)/,place.tcl scan_stitch.tcl) \
	    $(TOP_LAYOUT)/floorplan.odb $(TOP_SDC),placed)

$(TOP_LAYOUT)/placed.odb: $(TOP_LAYOUT)/floorplan.odb $(TOP_STAMPS)/placed.md5
	$(call pnr_command,$(TOP_SCRIPTS)/place.tcl,$(TOP_LAYOUT)/placed.log) || \
	    { tail -20 $(TOP_LAYOUT)/placed.log; exit 1; }
	@cat $(TOP_LAYOUT)/reports/placed_worst.rpt $(TOP_LAYOUT)/reports/placed_wns.rpt $(TOP_LAYOUT)/reports/placed_tns.rpt

top-floorplan: $(TOP_LAYOUT)/floorplan.odb
top-place: $(TOP_LAYOUT)/placed.odb

# ----------------------------------------------------------------------------
# Clock tree, routing in three steps, and the GDS
# ----------------------------------------------------------------------------
TOP_CORNERS := $(TOP_SETTINGS) $(TOP_SCRIPTS)/corners.tcl

$(TOP_STAMPS)/cts.md5: FORCE
	$(call stamp,$(TOP_CORNERS) $(TOP_SCRIPTS)/cts.tcl $(TOP_LAYOUT)/placed.odb $(TOP_SDC),cts)

$(TOP_LAYOUT)/cts.odb: $(TOP_LAYOUT)/placed.odb $(TOP_STAMPS)/cts.md5
	$(call pnr_command,$(TOP_SCRIPTS)/cts.tcl,$(TOP_LAYOUT)/cts.log) || \
	    { tail -20 $(TOP_LAYOUT)/cts.log; exit 1; }
	@grep -h "^cts " $(TOP_LAYOUT)/cts.log

# $(1) step, $(2) database before, $(3) database written
define top_route_step
$(TOP_STAMPS)/route_$(1).md5: FORCE
	$$(call stamp,$(TOP_CORNERS) $(TOP_HOOKS) $(TOP_SCRIPTS)/route.tcl $(TOP_LAYOUT)/$(2).odb $(TOP_SDC),$(1))

$(TOP_LAYOUT)/$(3).odb: $(TOP_LAYOUT)/$(2).odb $(TOP_STAMPS)/route_$(1).md5
	ROUTE_STEP=$(1) $$(call pnr_command,$(TOP_SCRIPTS)/route.tcl,$(TOP_LAYOUT)/$(3).log) || \
	    { tail -20 $(TOP_LAYOUT)/$(3).log; exit 1; }
	@grep -h "^$(3) \|^route_global_before " $(TOP_LAYOUT)/$(3).log || true
endef
$(eval $(call top_route_step,global,cts,route_global))
$(eval $(call top_route_step,detail,route_global,route_detail))
$(eval $(call top_route_step,fill,route_detail,final))

# The partitions' GDS from the copied views stand in for their abstracts
TOP_LAYOUT_LEFS := $(LAYOUT_LEFS) $(foreach part,$(TOP_PARTITIONS),$(abspath $(TOP_ABSTRACT))/$(part).lef)
TOP_LAYOUT_GDS  := $(LAYOUT_GDS) $(foreach part,$(TOP_PARTITIONS),$(TOP_ABSTRACT)/$(part).gds)

$(TOP_LAYOUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TOP_LAYOUT_LEFS) --reference-dir $(TOP_LAYOUT)

$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.odb $(TOP_LAYOUT)/klayout.lyt flow/gds_pins.py
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=fst_top \
	    -rd in_def=$(TOP_LAYOUT)/final.def -rd in_files="$(TOP_LAYOUT_GDS)" -rd seal_file="" \
	    -rd out_file=$(@:.gds=.merged.gds) -rd tech_file=$(TOP_LAYOUT)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LAYOUT)/gds.log 2>&1 || { tail -20 $(TOP_LAYOUT)/gds.log; exit 1; }
	python3 flow/gds_pins.py $(@:.gds=.merged.gds) --pin-datatype 251 --drawing-datatype 0 >> $(TOP_LAYOUT)/gds.log
	mv $(@:.gds=.merged.gds) $@

top-cts: $(TOP_LAYOUT)/cts.odb
top-route: $(TOP_LAYOUT)/final.odb
top-gds: $(TOP_LAYOUT)/final.gds

# ----------------------------------------------------------------------------
# Hand-off views of the top: abstract, one timing view a corner and session,
# netlist, parasitics, constraints and GDS
# ----------------------------------------------------------------------------
TOP_VIEW_DIR   := $(TOP_DIR)/views
TOP_VIEW_SDC   := $(TOP_VIEW_DIR)/fst_top.views.sdc
TOP_VIEW_FILES := $(TOP_VIEW_DIR)/fst_top.lef $(TOP_VIEW_DIR)/fst_top.sdc \
                  $(foreach corner,SS FF TT,$(TOP_VIEW_DIR)/fst_top_$(corner).lib) \
                  $(TOP_VIEW_DIR)/fst_top.v $(TOP_VIEW_DIR)/fst_top.spef $(TOP_VIEW_DIR)/fst_top.gds

$(TOP_VIEW_SDC): $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@

# $(1) corner
define top_view_run
	VIEW_CORNER=$(1) VIEW_DIR=$(TOP_VIEW_DIR) VIEW_SDC=$(TOP_VIEW_SDC) \
	VIEW_LIBS="$(call top_libs,$(1)) $(foreach part,$(TOP_PARTITIONS),$(TOP_ABSTRACT)/$(part)_$(1).lib)" \
	    $(call pnr_command,$(TOP_SCRIPTS)/views.tcl,$(TOP_VIEW_DIR)/views_$(1).log) || \
	    { tail -20 $(TOP_VIEW_DIR)/views_$(1).log; exit 1; }
endef

$(TOP_VIEW_DIR)/fst_top.lef $(TOP_VIEW_DIR)/fst_top.sdc $(foreach corner,SS FF TT,$(TOP_VIEW_DIR)/fst_top_$(corner).lib) &: \
        $(TOP_LAYOUT)/final.odb $(TOP_VIEW_SDC) $(TOP_SCRIPTS)/views.tcl
	$(call top_view_run,SS)
	$(call top_view_run,FF)
	$(call top_view_run,TT)

$(TOP_VIEW_DIR)/fst_top.v: $(TOP_LAYOUT)/final.odb
	cp $(TOP_LAYOUT)/final.v $@
$(TOP_VIEW_DIR)/fst_top.spef: $(TOP_LAYOUT)/final.odb
	cp $(TOP_LAYOUT)/final.spef $@
$(TOP_VIEW_DIR)/fst_top.gds: $(TOP_LAYOUT)/final.gds
	cp $< $@

top-views: $(TOP_VIEW_FILES)

# Global route of the placed top, for its congestion and timing
top-route-estimate: $(TOP_LAYOUT)/placed.odb
	$(call pnr_command,$(TOP_SCRIPTS)/route_estimate.tcl,$(TOP_LAYOUT)/route_estimate.log) || \
	    { tail -20 $(TOP_LAYOUT)/route_estimate.log; exit 1; }
	@grep -h "worst slack\|^tns" $(TOP_LAYOUT)/route_estimate.log

# ----------------------------------------------------------------------------
# Supply feed points and the drop estimate
# ----------------------------------------------------------------------------
TOP_FEEDS := $(TOP_LAYOUT)/feeds_

signoff/fst_top.feeds.toml $(TOP_FEEDS)VDD.vsrc $(TOP_FEEDS)VSS.vsrc &: $(TOP_LAYOUT)/placed.odb scripts/feed_points.py
	python3 scripts/feed_points.py --def $(TOP_LAYOUT)/placed.def --output signoff/fst_top.feeds.toml \
	    --sources $(TOP_FEEDS)

top-feeds: signoff/fst_top.feeds.toml

top-ir: $(TOP_FEEDS)VDD.vsrc
	TOP_FEEDS=$(abspath $(TOP_FEEDS)) $(call pnr_command,$(TOP_SCRIPTS)/ir_estimate.tcl,$(TOP_LAYOUT)/ir.log) || \
	    { tail -20 $(TOP_LAYOUT)/ir.log; exit 1; }
	@grep -h "Worstcase IR drop" $(TOP_LAYOUT)/ir.log

# ----------------------------------------------------------------------------
# Floorplan check, picture and sign-off configuration
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py

# Partition layouts from legal placement are judged with the allowance for
# what the clock tree and repair add later
placed_flag = $(if $(filter %/placed.def,$(1)),--placed)

# The layouts checked; CI may name a partition's earlier stage or leave the
# top out (CHECK_TOP=)
CHECK_TOP        ?= $(TOP_LAYOUT)/placed.def
CHECK_PARTITIONS ?= fst_su=$(BUILD)/fst_su/placed.def fst_stu=$(BUILD)/fst_stu/placed.def

check-floorplan:
	$(CHECK_FLOORPLAN) $(if $(CHECK_TOP),--top $(CHECK_TOP)) $(addprefix --partition ,$(CHECK_PARTITIONS)) \
	    $(call placed_flag,$(CHECK_PARTITIONS))

# The bad case must fail, and fail on the check that it was made for
check-floorplan-selftest:
	@mkdir -p $(TOP_DIR)
	@for case in tests/cases/floorplan_*.args; do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if $(CHECK_FLOORPLAN) $$(grep -v '^#' $$case) > $(TOP_DIR)/selftest.log 2>&1; then \
	        echo "FAIL $$case passed the check"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$expect" $(TOP_DIR)/selftest.log || \
	        { echo "FAIL $$case did not fail on $$expect"; cat $(TOP_DIR)/selftest.log; exit 1; }; \
	    echo "ok $$case fails on $$expect"; \
	done

top-image: $(TOP_LAYOUT)/placed.odb $(TOP_SCRIPTS)/image.tcl
	IMAGE_DEF=$(TOP_LAYOUT)/placed.def IMAGE_FILE=$(abspath $(TOP_LAYOUT))/fst_top.png IMAGE_RESOLUTION=0.25 \
	    $(call image_command,$(TOP_SCRIPTS)/image.tcl,$(TOP_LAYOUT)/image.log)
	@mkdir -p doc/images
	convert $(TOP_LAYOUT)/fst_top.png -colors 8 $(TOP_LAYOUT)/fst_top.small.png
	@test $$(stat -c %s $(TOP_LAYOUT)/fst_top.small.png) -lt 204800 || { echo "fst_top.png is over 200 KB"; exit 1; }
	cp $(TOP_LAYOUT)/fst_top.small.png doc/images/fst_top.png

top-validate:
	$(SIGNOFF_TOOL) validate signoff/fst_top.toml
