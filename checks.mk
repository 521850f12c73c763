# ----------------------------------------------------------------------------
# checks.mk : project checks beside sign-off and their self-tests
# ----------------------------------------------------------------------------
CHECKS_DIR   := $(BUILD)/checks
CHECK_CASES  := tests/cases/checks
MACRO_MODEL  := tb/models/fakeregfile_128x64.sv
CHECK_LEVELS := fst_su fst_stu fst_top

# Simulator command with {top} and {files}, from tools/tools.mk
SIM_COMMAND ?=

# Layout stage that the scan and SLVT checks read: placed, or final once routed
CHECK_STAGE_FILE ?= placed
CHECK_TOP_DIR    ?= $(BUILD)/fst_top/layout

.PHONY: check-scan check-reset check-reset-gates check-slvt check-ir flat-timing checks-all \
        check-scan-selftest check-reset-selftest check-slvt-selftest check-ir-selftest \
        flat-timing-selftest checks-selftest

check_netlist_fst_su  = $(BUILD)/fst_su/$(CHECK_STAGE_FILE).$(1)
check_netlist_fst_stu = $(BUILD)/fst_stu/$(CHECK_STAGE_FILE).$(1)
check_netlist_fst_top = $(CHECK_TOP_DIR)/$(CHECK_STAGE_FILE).$(1)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
SCAN_SHIFT = python3 scripts/scan_shift.py --macro-model $(MACRO_MODEL) --simulator '$(SIM_COMMAND)'

SCAN_NETLISTS_fst_su  := --netlist $(call check_netlist_fst_su,v)
SCAN_NETLISTS_fst_stu := --netlist $(call check_netlist_fst_stu,v)
SCAN_NETLISTS_fst_top := --netlist $(call check_netlist_fst_top,v) $(SCAN_NETLISTS_fst_su) $(SCAN_NETLISTS_fst_stu)

check-scan:
	@failed=0; for level in $(CHECK_LEVELS); do \
	    echo "scan shift of $$level"; \
	    case $$level in \
	        fst_su)  netlists="$(SCAN_NETLISTS_fst_su)" ;; \
	        fst_stu) netlists="$(SCAN_NETLISTS_fst_stu)" ;; \
	        fst_top) netlists="$(SCAN_NETLISTS_fst_top)" ;; \
	    esac; \
	    $(SCAN_SHIFT) --top $$level $$netlists --work $(CHECKS_DIR)/scan/$$level || failed=1; \
	done; test $$failed = 0

# ----------------------------------------------------------------------------
# Four-state reset of the top's RTL
# ----------------------------------------------------------------------------
RESET_SIM = python3 scripts/reset_sim.py --top fst_top --rtl-dir $(RTL_DIR) --macro-model $(MACRO_MODEL) \
            --simulator '$(SIM_COMMAND)'

check-reset:
	$(RESET_SIM) --work $(CHECKS_DIR)/reset/fst_top

# The same on the netlists of the layout stage, where no if statement hides an unknown
check-reset-gates:
	$(RESET_SIM) --work $(CHECKS_DIR)/reset/gates $(SCAN_NETLISTS_fst_top)

# ----------------------------------------------------------------------------
# SLVT share of each level
# ----------------------------------------------------------------------------
SLVT_SHARE = python3 scripts/slvt_share.py

check-slvt:
	$(SLVT_SHARE) $(foreach level,$(CHECK_LEVELS),--level $(level)=$(call check_netlist_$(level),def))

# ----------------------------------------------------------------------------
# IR drop of the levels added per rail
# ----------------------------------------------------------------------------
IR_SUM = python3 scripts/ir_sum.py
SIGNOFF_DIR ?= $(BUILD)/signoff

check-ir:
	$(IR_SUM) --top fst_top=$(SIGNOFF_DIR)/fst_top/report.json \
	    --partition fst_su=$(SIGNOFF_DIR)/fst_su/report.json \
	    --partition fst_stu=$(SIGNOFF_DIR)/fst_stu/report.json

# ----------------------------------------------------------------------------
# Flat timing of the whole hierarchy from the sign-off runs' layouts
# ----------------------------------------------------------------------------
FLAT_DIR   ?= $(SIGNOFF_DIR)
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

flat_netlists = $(foreach level,fst_top fst_su fst_stu,$(level)=$(1)/$(level)/layout/final.v)
flat_spefs    = $(foreach level,fst_top fst_su fst_stu,$(level)=$(1)/$(level)/parasitics/$(2).spef)

# $(1) mode, $(2) corner, $(3) folder of the sign-off runs, $(4) reports
define flat_run
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(4) \
	FLAT_LIBS="$(call top_libs,$(2)) $(MACRO_LIB)" \
	FLAT_NETLISTS="$(call flat_netlists,$(3))" FLAT_SPEFS="$(call flat_spefs,$(3),$(2))" \
	$(call pnr_command,scripts/flat_timing.tcl,$(4)/$(1)_$(2).log) || failed=1; \
	grep -h "^flat \|^PASS \|^FAIL " $(4)/$(1)_$(2).log || { echo "FAIL flat:$(1)/$(2): no result"; failed=1; };
endef

flat-timing: $(MACRO_LIB)
	@mkdir -p $(CHECKS_DIR)/flat
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner),$(FLAT_DIR),$(CHECKS_DIR)/flat))) \
	test $$failed = 0

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# The floorplan check reads the same stage as the scan and SLVT checks
CHECK_FLOORPLAN_ARGS = CHECK_TOP=$(call check_netlist_fst_top,def) \
    CHECK_PARTITIONS="fst_su=$(call check_netlist_fst_su,def) fst_stu=$(call check_netlist_fst_stu,def)"

checks-all:
	@failed=0; for target in check-scan check-reset check-reset-gates check-slvt check-ir flat-timing; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=1; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-floorplan $(CHECK_FLOORPLAN_ARGS) || failed=1; \
	test $$failed = 0

# ----------------------------------------------------------------------------
# Self-tests: every case must fail, and on the item that it names
# ----------------------------------------------------------------------------
# $(1) check command, $(2) case prefix; the command may use $$name
define check_selftest
	@mkdir -p $(CHECKS_DIR)/selftest
	@for case in $(CHECK_CASES)/$(2)_*.args; do \
	    name=$$(basename $$case .args); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    log=$(CHECKS_DIR)/selftest/$$name.log; \
	    if $(1) $$(grep -v '^#' $$case) > $$log 2>&1; then \
	        echo "FAIL $$case passed the check"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$expect" $$log || { echo "FAIL $$case did not fail on $$expect"; cat $$log; exit 1; }; \
	    echo "ok $$case fails on $$expect"; \
	done
endef

check-scan-selftest:
	$(call check_selftest,$(SCAN_SHIFT) --work $(CHECKS_DIR)/selftest/$$name,scan)

check-reset-selftest:
	$(call check_selftest,$(RESET_SIM) --work $(CHECKS_DIR)/selftest/$$name,reset)

check-slvt-selftest:
	$(call check_selftest,$(SLVT_SHARE),slvt)

check-ir-selftest:
	$(call check_selftest,$(IR_SUM),ir)

# Sign-off runs that are not there: the check must fail on them
flat-timing-selftest: $(MACRO_LIB)
	@mkdir -p $(CHECKS_DIR)/selftest/flat
	@failed=0; \
	$(call flat_run,func,SS,$(CHECKS_DIR)/selftest/no_signoff,$(CHECKS_DIR)/selftest/flat) \
	if [ $$failed = 0 ]; then echo "FAIL flat-timing passed without its inputs"; exit 1; fi; \
	grep -q "^FAIL flat:func/SS: missing" $(CHECKS_DIR)/selftest/flat/func_SS.log || \
	    { echo "FAIL flat-timing did not fail on its missing inputs"; exit 1; }; \
	echo "ok flat-timing fails on missing inputs"

checks-selftest: check-scan-selftest check-reset-selftest check-slvt-selftest check-ir-selftest flat-timing-selftest
