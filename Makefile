# ----------------------------------------------------------------------------
# Makefile : synthesis, layout and checks of the flow-state engine
# ----------------------------------------------------------------------------
LEVEL       ?= fst_su
NUM_THREADS ?= 4

BUILD        ?= build
LEVEL_DIR    := $(BUILD)/$(LEVEL)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RUNTIME_DIR  := build/platform
RTL_DIR      ?= rtl

include tools/tools.mk

.PHONY: all synth floorplan power pins scan global place cts route gds views shift-hold checks ci-flow early equiv equiv-netlist image validate clean FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Libraries by corner, LVT first so that flops and clock buffers are LVT
# ----------------------------------------------------------------------------
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
lib_set = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
corner_libs = $(call lib_set,LVT,$(1)) $(call lib_set,RVT,$(1)) $(call lib_set,SLVT,$(1))
LIB_FILES_SLOW    := $(call corner_libs,SS)
LIB_FILES_FAST    := $(call corner_libs,FF)
LIB_FILES_TYPICAL := $(call corner_libs,TT)

# Run-time copy of the macro view without its power groups
MACRO_LIB := $(RUNTIME_DIR)/fakeregfile_128x64.lib

$(MACRO_LIB): scripts/strip_macro_power.py $(LIB_DIR)/fakeregfile_128x64.lib
	@mkdir -p $(@D)
	python3 scripts/strip_macro_power.py $(LIB_DIR)/fakeregfile_128x64.lib $@

# ----------------------------------------------------------------------------
# Sources and constraints of each level
# ----------------------------------------------------------------------------
RTL_PACKAGES  := $(wildcard $(RTL_DIR)/*_pkg.sv)
RTL_ALL       := $(wildcard $(RTL_DIR)/*.sv)
RTL_TOP_FILES := $(RTL_PACKAGES) $(RTL_DIR)/$(LEVEL).sv
BLACKBOXES_fst_top := fst_su fst_stu
SDC_FILE := constraints/$(LEVEL).sdc

# ----------------------------------------------------------------------------
# Content stamps: a step runs again only when what it reads has changed
# ----------------------------------------------------------------------------
# $(1) files, $(2) words that also count (commands and settings)
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

STAMPS := $(LEVEL_DIR)/stamps

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
NETLIST := $(LEVEL_DIR)/synth/netlist.v
SYNTH_RUN = $(call synth_command,$(LEVEL),$(LEVEL_DIR)/synth,$(RTL_TOP_FILES),$(SDC_FILE),$(BLACKBOXES_$(LEVEL)))

$(STAMPS)/synth.md5: FORCE $(MACRO_LIB)
	$(call stamp,tools/synth.tcl $(RTL_ALL) $(SDC_FILE) $(LIB_FILES_SLOW) $(MACRO_LIB),$(SYNTH_RUN))

$(NETLIST): $(STAMPS)/synth.md5
	@mkdir -p $(LEVEL_DIR)/synth
	$(SYNTH_RUN) > $(LEVEL_DIR)/synth.log 2>&1 || { tail -20 $(LEVEL_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(LEVEL_DIR)/synth.log
	@head -4 $(LEVEL_DIR)/synth/cell_counts.txt

synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout stages of a partition, each a script in a fresh session
# ----------------------------------------------------------------------------
ifneq ($(LEVEL),fst_top)
export LEVEL PLATFORM_DIR SDC_FILE MACRO_LIB
export WORK_DIR  := $(LEVEL_DIR)
export NETLIST
export LIB_FILES := $(LIB_FILES_SLOW)
export LIB_FILES_FAST LIB_FILES_TYPICAL

SETTINGS := flow/open.tcl flow/$(LEVEL).tcl

# $(1) stage, $(2) script
define layout_stage
	$(call pnr_command,$(2),$(LEVEL_DIR)/$(1).log) || { tail -20 $(LEVEL_DIR)/$(1).log; exit 1; }
endef

$(STAMPS)/floorplan.md5: FORCE
	$(call stamp,$(SETTINGS) flow/floorplan.tcl $(NETLIST) $(SDC_FILE) $(LIB_FILES_SLOW) $(MACRO_LIB),$(LEVEL))
$(LEVEL_DIR)/floorplan.odb: $(NETLIST) $(STAMPS)/floorplan.md5
	$(call layout_stage,floorplan,flow/floorplan.tcl)

$(STAMPS)/power.md5: FORCE
	$(call stamp,$(SETTINGS) flow/power.tcl $(LEVEL_DIR)/floorplan.odb,$(LEVEL))
$(LEVEL_DIR)/power.odb: $(LEVEL_DIR)/floorplan.odb $(STAMPS)/power.md5
	$(call layout_stage,power,flow/power.tcl)

$(STAMPS)/pins.md5: FORCE
	$(call stamp,$(SETTINGS) flow/pins.tcl $(LEVEL_DIR)/power.odb,$(LEVEL))
$(LEVEL_DIR)/pins.odb: $(LEVEL_DIR)/power.odb $(STAMPS)/pins.md5
	$(call layout_stage,pins,flow/pins.tcl)

$(STAMPS)/scan.md5: FORCE
	$(call stamp,$(SETTINGS) flow/scan_swap.tcl $(LEVEL_DIR)/pins.odb,$(LEVEL))
$(LEVEL_DIR)/scan.odb: $(LEVEL_DIR)/pins.odb $(STAMPS)/scan.md5
	$(call layout_stage,scan,flow/scan_swap.tcl)

$(STAMPS)/global.md5: FORCE
	$(call stamp,$(SETTINGS) flow/global.tcl flow/scan_stitch.tcl $(LEVEL_DIR)/scan.odb $(SDC_FILE),$(LEVEL))
$(LEVEL_DIR)/global.odb: $(LEVEL_DIR)/scan.odb $(STAMPS)/global.md5
	$(call layout_stage,global,flow/global.tcl)

$(STAMPS)/placed.md5: FORCE
	$(call stamp,$(SETTINGS) flow/detail.tcl $(LEVEL_DIR)/global.odb $(SDC_FILE),$(LEVEL))
$(LEVEL_DIR)/placed.odb: $(LEVEL_DIR)/global.odb $(STAMPS)/placed.md5
	$(call layout_stage,placed,flow/detail.tcl)

$(STAMPS)/cts.md5: FORCE
	$(call stamp,$(SETTINGS) flow/cts.tcl $(LEVEL_DIR)/placed.odb $(SDC_FILE) $(LIB_FILES_FAST),$(LEVEL))
$(LEVEL_DIR)/cts.odb: $(LEVEL_DIR)/placed.odb $(STAMPS)/cts.md5
	$(call layout_stage,cts,flow/cts.tcl)

# Routing in three steps, each restarting from the database of the one before
ROUTE_SCRIPTS := flow/route.tcl $(SDC_FILE) $(LIB_FILES_FAST)

$(STAMPS)/route_global.md5: FORCE
	$(call stamp,$(SETTINGS) $(ROUTE_SCRIPTS) $(LEVEL_DIR)/cts.odb,global)
$(LEVEL_DIR)/route_global.odb: $(LEVEL_DIR)/cts.odb $(STAMPS)/route_global.md5
	ROUTE_STEP=global $(call layout_stage,route_global,flow/route.tcl)

$(STAMPS)/route_detail.md5: FORCE
	$(call stamp,$(SETTINGS) $(ROUTE_SCRIPTS) $(LEVEL_DIR)/route_global.odb,detail)
$(LEVEL_DIR)/route_detail.odb: $(LEVEL_DIR)/route_global.odb $(STAMPS)/route_detail.md5
	ROUTE_STEP=detail $(call layout_stage,route_detail,flow/route.tcl)

$(STAMPS)/final.md5: FORCE
	$(call stamp,$(SETTINGS) $(ROUTE_SCRIPTS) $(LEVEL_DIR)/route_detail.odb,fill)
$(LEVEL_DIR)/final.odb: $(LEVEL_DIR)/route_detail.odb $(STAMPS)/final.md5
	ROUTE_STEP=fill $(call layout_stage,final,flow/route.tcl)

# ----------------------------------------------------------------------------
# GDS: the routed DEF merged with the cells' layouts
# ----------------------------------------------------------------------------
# The macro has no layout in the kit, so its cell stays empty. Pin shapes
# are copied onto drawn metal, which the top's wires then meet.
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
LAYOUT_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_128x64

$(LEVEL_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(LAYOUT_LEFS) --reference-dir $(LEVEL_DIR)

$(LEVEL_DIR)/final.gds: $(LEVEL_DIR)/final.odb $(LEVEL_DIR)/klayout.lyt flow/gds_pins.py
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(LEVEL) \
	    -rd in_def=$(LEVEL_DIR)/final.def -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" \
	    -rd out_file=$(@:.gds=.merged.gds) -rd tech_file=$(LEVEL_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LEVEL_DIR)/gds.log 2>&1 || { tail -20 $(LEVEL_DIR)/gds.log; exit 1; }
	python3 flow/gds_pins.py $(@:.gds=.merged.gds) --pin-datatype 251 --drawing-datatype 0 >> $(LEVEL_DIR)/gds.log
	mv $(@:.gds=.merged.gds) $@

gds: $(LEVEL_DIR)/final.gds

# ----------------------------------------------------------------------------
# Hand-off views: abstract, one timing view a corner and session, netlist,
# parasitics and constraints
# ----------------------------------------------------------------------------
VIEW_DIR   := $(LEVEL_DIR)/views
VIEW_SDC   := $(VIEW_DIR)/$(LEVEL).views.sdc
VIEW_FILES := $(VIEW_DIR)/$(LEVEL).lef $(VIEW_DIR)/$(LEVEL).sdc \
              $(foreach corner,SS FF TT,$(VIEW_DIR)/$(LEVEL)_$(corner).lib) \
              $(VIEW_DIR)/$(LEVEL).v $(VIEW_DIR)/$(LEVEL).spef $(VIEW_DIR)/$(LEVEL).gds

# The views' constraints leave out set_driving_cell, which write_timing_model
# would count into every arc
$(VIEW_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@

# $(1) corner, $(2) libraries
define view_run
	VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_DIR=$(VIEW_DIR) VIEW_SDC=$(VIEW_SDC) \
	    $(call layout_stage,views_$(1),flow/views.tcl)
endef

$(VIEW_DIR)/$(LEVEL).lef $(VIEW_DIR)/$(LEVEL).sdc $(foreach corner,SS FF TT,$(VIEW_DIR)/$(LEVEL)_$(corner).lib) &: \
        $(LEVEL_DIR)/final.odb $(VIEW_SDC) flow/views.tcl
	$(call view_run,SS,$(LIB_FILES_SLOW))
	$(call view_run,FF,$(LIB_FILES_FAST))
	$(call view_run,TT,$(LIB_FILES_TYPICAL))

$(VIEW_DIR)/$(LEVEL).v: $(LEVEL_DIR)/final.odb
	cp $(LEVEL_DIR)/final.v $@
$(VIEW_DIR)/$(LEVEL).spef: $(LEVEL_DIR)/final.odb
	cp $(LEVEL_DIR)/final.spef $@
$(VIEW_DIR)/$(LEVEL).gds: $(LEVEL_DIR)/final.gds
	cp $< $@

views: $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Scan shift hold at the fast corner, after the tree: the shift mode, then
# the chain hops under the flow's constraints, which clock the gated flops
# ----------------------------------------------------------------------------
HOLD_STAGE ?= cts

shift-hold: $(LEVEL_DIR)/$(HOLD_STAGE).odb
	CHECK_STAGE=$(HOLD_STAGE) CHECK_SDC=constraints/$(LEVEL).shift.sdc \
	    $(call pnr_command,flow/shift_hold.tcl,$(LEVEL_DIR)/shift_hold_$(HOLD_STAGE).log) || \
	    { grep -h "Error\|shift hold" $(LEVEL_DIR)/shift_hold_$(HOLD_STAGE).log; exit 1; }
	CHECK_STAGE=$(HOLD_STAGE) CHECK_SDC=$(SDC_FILE) \
	    $(call pnr_command,flow/shift_hold.tcl,$(LEVEL_DIR)/shift_hold_flow_$(HOLD_STAGE).log) || \
	    { grep -h "Error\|shift hold" $(LEVEL_DIR)/shift_hold_flow_$(HOLD_STAGE).log; exit 1; }
	@grep -h "^shift hold" $(LEVEL_DIR)/shift_hold_$(HOLD_STAGE).log $(LEVEL_DIR)/shift_hold_flow_$(HOLD_STAGE).log

floorplan: $(LEVEL_DIR)/floorplan.odb
power:     $(LEVEL_DIR)/power.odb
pins:      $(LEVEL_DIR)/pins.odb
scan:      $(LEVEL_DIR)/scan.odb
global:    $(LEVEL_DIR)/global.odb
place:     $(LEVEL_DIR)/placed.odb
cts:       $(LEVEL_DIR)/cts.odb
route:     $(LEVEL_DIR)/final.odb
else
place: top-place
endif

# ----------------------------------------------------------------------------
# Checks on a stage: constraints, macros and supplies
# ----------------------------------------------------------------------------
CHECK_STAGE ?= global

$(LEVEL_DIR)/checks_%.ok: $(LEVEL_DIR)/%.odb flow/checks.tcl $(SDC_FILE)
	CHECK_STAGE=$* $(call pnr_command,flow/checks.tcl,$(LEVEL_DIR)/checks_$*.log) || \
	    { grep -h "^FAIL\|Error" $(LEVEL_DIR)/checks_$*.log; exit 1; }
	@grep -h "checks passed" $(LEVEL_DIR)/checks_$*.log | tee $@

checks: $(LEVEL_DIR)/checks_$(CHECK_STAGE).ok

# The main partition through global placement and legal placement, then its
# checks. Utilization is judged on the legal placement, after the repair
# buffers that global placement leaves out.
ci-flow:
	$(MAKE) LEVEL=fst_su CHECK_STAGE=placed checks

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------------
EARLY_INPUT_fst_su  := $(BUILD)/fst_su/placed.def
EARLY_INPUT_fst_stu := $(BUILD)/fst_stu/placed.def
EARLY_INPUT_fst_top := $(BUILD)/fst_top/synth/netlist.v
EARLY_INPUT ?= $(EARLY_INPUT_$(LEVEL))

$(BUILD)/fst_su/placed.def:  $(BUILD)/fst_su/placed.odb
$(BUILD)/fst_stu/placed.def: $(BUILD)/fst_stu/placed.odb

early: $(EARLY_INPUT)
	$(call early_command,$(LEVEL),$(EARLY_INPUT))

# ----------------------------------------------------------------------------
# Equivalence of the last netlist of the flow with the RTL
# ----------------------------------------------------------------------------
EQUIV_STAGE   ?= placed
EQUIV_DIR     ?= $(LEVEL_DIR)/equiv
# equiv-netlist: a netlist that this tree did not build, such as an ECO's,
# with the synthesis stages that guide the proof
EQUIV_NETLIST ?= $(LEVEL_DIR)/$(EQUIV_STAGE).v
EQUIV_STAGES  ?= $(LEVEL_DIR)/synth/stages

define equiv_recipe
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call equiv_reference,$(LEVEL),$(EQUIV_DIR)/in/ref.v,$(RTL_TOP_FILES),scan_out)
	python3 scripts/remove_port.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(LEVEL) scan_out
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	$(call equiv_job,$(EQUIV_DIR)/job.yaml,$(LEVEL),$(LIB_FILES_SLOW) $(MACRO_LIB),$(CLOCKS_$(LEVEL)))
	$(call equiv_command,$(EQUIV_DIR),job.yaml,equiv.log) || { tail -5 $(abspath $(EQUIV_DIR))/equiv.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/equiv.log
endef

equiv: $(LEVEL_DIR)/$(EQUIV_STAGE).odb $(NETLIST)
	$(equiv_recipe)

equiv-netlist: $(MACRO_LIB)
	@test -f $(EQUIV_NETLIST) || { echo "equiv-netlist: no netlist $(EQUIV_NETLIST)"; exit 1; }
	@test -d $(EQUIV_STAGES) || { echo "equiv-netlist: no synthesis stages $(EQUIV_STAGES)"; exit 1; }
	$(equiv_recipe)

CLOCKS_fst_su  := clk
CLOCKS_fst_stu := clk
CLOCKS_fst_top := clk pclk

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
image: $(LEVEL_DIR)/placed.odb flow/image.tcl
	IMAGE_DEF=$(LEVEL_DIR)/placed.def IMAGE_FILE=$(LEVEL_DIR)/$(LEVEL).png IMAGE_RESOLUTION=0.2 \
	    $(call image_command,flow/image.tcl,$(LEVEL_DIR)/image.log)
	@mkdir -p doc/images
	convert $(LEVEL_DIR)/$(LEVEL).png -colors 8 doc/images/$(LEVEL).png

# ----------------------------------------------------------------------------
# Sign-off configurations
# ----------------------------------------------------------------------------
validate:
	for config in signoff/fst_su.toml signoff/fst_stu.toml; do $(SIGNOFF_TOOL) validate $$config || exit 1; done

clean:
	rm -rf $(LEVEL_DIR)

FORCE:

# The top level's layout
-include flow/fst_top/top.mk
include checks.mk
-include model/murphi/model.mk

# Continuous integration: the steps and their tally
.PHONY: ci
ci:
	python3 scripts/ci.py --threads $(NUM_THREADS)

# ----------------------------------------------------------------------------
# Sign-off: every revision and the grade rebuilt to their GDS and hand-off
# views, the ECOs of error injection on them, every configuration signed off,
# then the project's own checks on the routed netlists of each product
# ----------------------------------------------------------------------------
SIGNOFF_LEVELS ?= fst_su fst_stu fst_top fst_stu_east fst_top_east fst_su_fast fst_stu_fast fst_top_fast \
                  fst_su_inj fst_stu_inj fst_top_inj fst_stu_east_inj fst_top_east_inj \
                  fst_su_fast_inj fst_stu_fast_inj fst_top_fast_inj
SIGNOFF_ARGS   ?=
# Levels whose figures are written to runs/signoff.csv rather than compared
SIGNOFF_RECORD ?=
# Sign-off runs side by side; a top waits for its partitions, whose reports it reads
SIGNOFF_JOBS   ?= 3

# The 1.0 GHz revisions and the grade share no build step, so they are built
# side by side, each with NUM_THREADS, and then the ECOs of each product
.PHONY: signoff signoff-build signoff-build-base signoff-build-fast signoff-levels
signoff-build:
	$(MAKE) -j2 signoff-build-base signoff-build-fast
	$(MAKE) -j1 handoff-base_inj handoff-east_inj handoff-fast_inj

signoff-build-base:
	$(MAKE) -j1 handoff-base handoff-east east-feeds

signoff-build-fast:
	$(MAKE) -j1 handoff-fast fast-feeds

signoff-level-%: FORCE
	@mkdir -p $(SIGNOFF_DIR)
	@record=; case " $(SIGNOFF_RECORD) " in *" $* "*) record=--record ;; esac; \
	$(SIGNOFF_TOOL) run signoff/$*.toml --out $(SIGNOFF_DIR)/$* $(SIGNOFF_ARGS) $$record \
	    > $(SIGNOFF_DIR)/$*.log 2>&1; status=$$?; tail -1 $(SIGNOFF_DIR)/$*.log; exit $$status

signoff-level-fst_top:           signoff-level-fst_su signoff-level-fst_stu
signoff-level-fst_top_east:      signoff-level-fst_su signoff-level-fst_stu_east
signoff-level-fst_top_fast:      signoff-level-fst_su_fast signoff-level-fst_stu_fast
signoff-level-fst_top_inj:       signoff-level-fst_su_inj signoff-level-fst_stu_inj
signoff-level-fst_top_east_inj:  signoff-level-fst_su_inj signoff-level-fst_stu_east_inj
signoff-level-fst_top_fast_inj:  signoff-level-fst_su_fast_inj signoff-level-fst_stu_fast_inj

signoff-levels:
	$(MAKE) -k -j$(SIGNOFF_JOBS) $(addprefix signoff-level-,$(SIGNOFF_LEVELS))

signoff: signoff-build
	@failed=0; \
	$(MAKE) --no-print-directory signoff-levels || failed=1; \
	for product in all east fast base-inj east-inj fast-inj; do \
	    $(MAKE) --no-print-directory checks-$$product CHECK_STAGE_FILE=final || failed=1; \
	done; \
	test $$failed = 0

# The east revision, the 1.1 GHz grade and the hand-off views
include eco/east/east.mk
include eco/fast/fast.mk
include eco/inj/inj.mk
include handoff.mk

# ----------------------------------------------------------------------------
# The lanes run at LANES = 3 and 1 in the four-state simulator, on the RTL of
# release 1.2, whose ERR_INJECT the run uses
# ----------------------------------------------------------------------------
BENCH_LANES     ?= 3 1
BENCH_LANES_RUN := +test=lanes +seed=1
BENCH_LANES_LOG := test-lanes_seed-1.log

.PHONY: bench-lanes
bench-lanes: $(INJ_COPY)
	@failed=0; for lanes in $(BENCH_LANES); do \
	    python3 tb/run_bench.py --simulator '$(SIM_COMMAND)' --design designs/fst_top_inj.json \
	        --lanes $$lanes --work $(BUILD)/tb/lanes_$$lanes $(BENCH_LANES_RUN) || \
	        { failed=1; grep -h -m 5 "MISMATCH\|BENCH FAIL" $(BUILD)/tb/lanes_$$lanes/$(BENCH_LANES_LOG); }; \
	done; test $$failed = 0
