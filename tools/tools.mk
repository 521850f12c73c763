# ----------------------------------------------------------------------------
# tools.mk : tool commands and flags for the make flow
# ----------------------------------------------------------------------------

# Programs
SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= laypnr
EQUIV_TOOL   ?= eqcheck
SIGNOFF_TOOL ?= signoff
IMAGE_TOOL   ?= openroad

# Library cells that synthesis must not pick: low-drive and fractional cells,
# scan flops (swapped in after the floorplan), clock gates other than those
# instantiated, flops that have no scan twin, and flops other than LVT.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* \
                  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# Synthesis: tools/synth.tcl with its words as pairs
# $(1) level, $(2) output folder, $(3) sources, $(4) SDC, $(5) black boxes
synth_command = $(SYNTH_TOOL) tools/synth.tcl \
	top $(1) out $(2) rtl '$(strip $(3))' library_dir '$(RTL_DIR)' \
	libs '$(strip $(LIB_FILES_SLOW))' macro_lib $(MACRO_LIB) \
	sdc $(4) sdc_dir /opt/signoff blackboxes '$(strip $(5))' \
	dont_use '$(strip $(SYNTH_DONT_USE))' threads $(NUM_THREADS)

# Place and route: one stage script in a fresh session
# $(1) stage script, $(2) log
pnr_command = $(PNR_TOOL) -threads $(NUM_THREADS) -exit -no_init $(1) > $(2) 2>&1

# Simulation for the project checks: {top} and {files} are filled in by the
# scripts; -nospecify, since the cell models' timing is not used
SIM_TOOL    ?= poppy
SIM_COMMAND ?= $(SIM_TOOL) sim -nospecify --threads $(NUM_THREADS) --top {top} -f {files}

# Layout picture from a DEF
image_command = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -exit -no_init -no_splash $(1) > $(2) 2>&1

# Equivalence: the job file is read from the level's build folder
# $(1) folder, $(2) job file, $(3) log
equiv_command = cd "$$(realpath $(1))" && $(EQUIV_TOOL) --config $(2) > $(3) 2>&1

# Early sign-off of constraints and taps
early_command = $(SIGNOFF_TOOL) run signoff/$(1).toml --early $(2)

# Equivalence reference from the RTL, without the ports that scan rewires
# $(1) level, $(2) output, $(3) sources, $(4) ports to remove
equiv_reference = $(SYNTH_TOOL) ref --top $(1) \
	$(foreach lib,$(LIB_FILES_SLOW) $(MACRO_LIB),--lib $(lib)) -y $(RTL_DIR) \
	$(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
	$(foreach port,$(4),--remove-port $(port)) \
	--findings $(2).findings -o $(2) $(3) > $(2).log 2>&1

# Equivalence job: scan held off, several clocks without the control rule
# $(1) job file, $(2) level, $(3) libraries, $(4) clocks
EQUIV_WALL_S ?= 1800
equiv_job = { \
	echo "input_paths:"; \
	echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	echo "verilog_design1_top: '$(2)'"; \
	echo "verilog_design2_top: '$(2)'"; \
	echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(3),'$(abspath $(lib))'))]"; \
	echo "mode: replace"; \
	echo "golden_x: free"; \
	echo "coarse_cells: true"; \
	echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(4),'$(clock)'))]"; \
	echo "constants: {scan_en: 0}"; \
	$(if $(word 2,$(4)),echo "control_rule: off";) \
	echo "hints: ['in/stages']"; \
	echo "threads: $(NUM_THREADS)"; \
	echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	} > $(1)
comma := ,

# Synthesis of a block without clocks for a proof, with its stages kept
# $(1) top, $(2) output folder, $(3) sources
proof_synth = $(SYNTH_TOOL) --top $(1) $(foreach lib,$(LIB_FILES_SLOW),--lib $(lib)) \
	$(foreach cell,$(SYNTH_DONT_USE),--dont-use '$(cell)') --same-polarity \
	--threads $(NUM_THREADS) --stages $(2)/stages -o $(2)/netlist.v $(3) > $(2)/synth.log 2>&1

# Equivalence job of a block without clocks; a difference leaves its waves
# $(1) job file, $(2) top
PROOF_WALL_S ?= 600
proof_job = { \
	echo "input_paths:"; \
	echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	echo "verilog_design1_top: '$(2)'"; \
	echo "verilog_design2_top: '$(2)'"; \
	echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIB_FILES_SLOW) $(MACRO_LIB),'$(abspath $(lib))'))]"; \
	echo "mode: replace"; \
	echo "golden_x: free"; \
	echo "coarse_cells: true"; \
	echo "clock: []"; \
	echo "hints: ['in/stages']"; \
	echo "threads: $(NUM_THREADS)"; \
	echo "budget_wall_s: $(PROOF_WALL_S)"; \
	echo "trace_vcd: difference.vcd"; \
	} > $(1)
