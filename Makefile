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

.PHONY: all synth floorplan power pins scan global place checks ci-flow early eqcheck image validate clean FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Libraries: SS corner, LVT first so that flops and clock buffers are LVT
# ----------------------------------------------------------------------------
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
lib_set = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
LIB_FILES_SLOW := $(call lib_set,LVT) $(call lib_set,RVT) $(call lib_set,SLVT)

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

floorplan: $(LEVEL_DIR)/floorplan.odb
power:     $(LEVEL_DIR)/power.odb
pins:      $(LEVEL_DIR)/pins.odb
scan:      $(LEVEL_DIR)/scan.odb
global:    $(LEVEL_DIR)/global.odb
place:     $(LEVEL_DIR)/placed.odb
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

# The main partition through global placement, then its checks
ci-flow:
	$(MAKE) LEVEL=fst_su CHECK_STAGE=global checks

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
EQUIV_STAGE ?= global
EQUIV_DIR   := $(LEVEL_DIR)/equiv

eqcheck: $(LEVEL_DIR)/$(EQUIV_STAGE).odb $(NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call equiv_reference,$(LEVEL),$(EQUIV_DIR)/in/ref.v,$(RTL_TOP_FILES),scan_out)
	python3 scripts/remove_port.py $(LEVEL_DIR)/$(EQUIV_STAGE).v $(EQUIV_DIR)/in/netlist.v $(LEVEL) scan_out
	cp -r $(LEVEL_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	$(call equiv_job,$(EQUIV_DIR)/job.yaml,$(LEVEL),$(LIB_FILES_SLOW) $(MACRO_LIB),$(CLOCKS_$(LEVEL)))
	$(call equiv_command,$(EQUIV_DIR),job.yaml,equiv.log) || { tail -5 $(abspath $(EQUIV_DIR))/equiv.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/equiv.log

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
