CHECKS_MK := $(lastword $(MAKEFILE_LIST))

# INPUTS
# The layout checks judge the final database, GDS and sign-off's extracted
# parasitics by default. Any of them can point at an earlier database while
# the flow is under way, and CHECK_SPEF_DIR=estimate takes parasitics from
# placement instead.
CHECKS_OUT           ?= build/checks
CHECKS_THREADS       ?= 4
CHECK_FINAL_DB       ?= build/madiun/6_final.odb
CHECK_SYNTH_NETLIST  ?= build/madiun/1_synth.v
CHECK_SCAN_DB        ?= $(dir $(CHECK_FINAL_DB))4_scan.odb
CHECK_FINAL_NETLIST  ?= $(dir $(CHECK_FINAL_DB))6_final.v
CHECK_GDS            ?= build/madiun/6_final.gds
CHECK_GDS_TOP        ?= madiun
CHECK_SDC            ?= flow/sdc/madiun.sdc
CHECK_SPEF_DIR       ?= build/signoff/madiun/parasitics
CHECK_SHIFT_ACTIVITY ?= build/scan/sim/shift.vcd
CHECK_SHIFT_SCOPE    ?= scan_tb/dut
CHECK_HOLD_LOGS      ?=
CHECK_PYTHON         ?= $(or $(PYTHON_EXE),python3)

OWN_CHECKS := four_state clock_tree clock_slew hold_buffers utilization tm2_spacing shift_ir
OWN_CHECK_VARS := CHECKS_OUT=$(CHECKS_OUT) CHECKS_THREADS=$(CHECKS_THREADS) \
	CHECK_SCAN_DB=$(CHECK_SCAN_DB) CHECK_FINAL_DB=$(CHECK_FINAL_DB) CHECK_GDS=$(CHECK_GDS) CHECK_GDS_TOP=$(CHECK_GDS_TOP) \
	CHECK_SYNTH_NETLIST=$(CHECK_SYNTH_NETLIST) CHECK_FINAL_NETLIST=$(CHECK_FINAL_NETLIST) \
	CHECK_SDC=$(CHECK_SDC) CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) CHECK_SHIFT_ACTIVITY=$(CHECK_SHIFT_ACTIVITY) \
	CHECK_SHIFT_SCOPE=$(CHECK_SHIFT_SCOPE) CHECK_HOLD_LOGS="$(CHECK_HOLD_LOGS)" CHECK_PYTHON=$(CHECK_PYTHON)

CHECK_ENV := CHECK_OUT=$(CHECKS_OUT) CHECK_THREADS=$(CHECKS_THREADS) CHECK_SDC=$(CHECK_SDC) CHECK_SCAN_DB=$(CHECK_SCAN_DB) \
	CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) CHECK_GDS=$(CHECK_GDS) CHECK_GDS_TOP=$(CHECK_GDS_TOP) CHECK_SHIFT_ACTIVITY=$(CHECK_SHIFT_ACTIVITY) \
	CHECK_SHIFT_SCOPE=$(CHECK_SHIFT_SCOPE) QT_QPA_PLATFORM=offscreen
OPENROAD_CHECK := openroad -no_init -no_splash -threads 1 -exit

.PHONY: own-checks own-checks-faults check-four-state check-clock-tree check-clock-slew \
	check-hold-buffers check-utilization check-tm2-spacing check-shift-ir

# Runs a check with its log in CHECKS_OUT and prints its verdict line. A
# check that stops without one fails.
# Arguments: check, command.
run_own_check = @mkdir -p $(CHECKS_OUT); status=0; \
	$(2) > $(CHECKS_OUT)/$(1).log 2>&1 || status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) $(1): ' $(CHECKS_OUT)/$(1).log | tail -n 1); \
	[ -n "$$verdict" ] || verdict="FAIL $(1): no verdict (exit $$status), see $(CHECKS_OUT)/$(1).log"; \
	echo "$$verdict"; \
	case "$$verdict" in PASS*) exit $$status ;; *) exit 1 ;; esac

# CHECKS
check-four-state:
	$(call run_own_check,four_state,$(CHECK_PYTHON) scripts/checks/four_state.py \
	  --netlist synth=$(CHECK_SYNTH_NETLIST) --netlist final=$(CHECK_FINAL_NETLIST) --out $(CHECKS_OUT)/four_state)

check-clock-tree:
	$(call run_own_check,clock_tree,$(CHECK_ENV) CHECK_DB=$(CHECK_FINAL_DB) $(OPENROAD_CHECK) scripts/checks/clock_tree.tcl)

check-clock-slew:
	$(call run_own_check,clock_slew,$(CHECK_ENV) CHECK_DB=$(CHECK_FINAL_DB) $(OPENROAD_CHECK) scripts/checks/clock_slew.tcl)

check-hold-buffers:
	$(call run_own_check,hold_buffers,$(CHECK_ENV) CHECK_DB=$(CHECK_FINAL_DB) CHECK_HOLD_LOGS="$(CHECK_HOLD_LOGS)" $(OPENROAD_CHECK) scripts/checks/hold_buffers.tcl)

check-utilization:
	$(call run_own_check,utilization,$(CHECK_ENV) CHECK_DB=$(CHECK_FINAL_DB) $(OPENROAD_CHECK) scripts/checks/utilization.tcl)

check-tm2-spacing:
	$(call run_own_check,tm2_spacing,$(CHECK_PYTHON) scripts/checks/tm2_spacing.py --gds $(CHECK_GDS) --top $(CHECK_GDS_TOP) --report $(CHECKS_OUT)/tm2_spacing.rpt)

# The grid solver runs on the session's threads
check-shift-ir:
	$(call run_own_check,shift_ir,$(CHECK_ENV) CHECK_DB=$(CHECK_FINAL_DB) openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/checks/shift_ir.tcl)

# Every check runs, whatever the ones before it gave
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -s -f $(CHECKS_MK) check-$$(echo $$check | tr _ -) $(OWN_CHECK_VARS) \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# BAD INPUTS
# Each test builds a bad input from the good one in build/checks/faults and
# must see its check fail on it. FAULT_CHECKS can name a few of them.
FAULT_CHECKS ?= $(OWN_CHECKS)

own-checks-faults:
	@mkdir -p $(CHECKS_OUT)/faults; failed=""; \
	for check in $(FAULT_CHECKS); do \
	  case $$check in \
	    four_state) command="$(CHECK_PYTHON) scripts/checks/four_state_fault.py --netlist $(CHECK_FINAL_NETLIST) \
	      --out $(CHECKS_OUT)/faults/four_state" ;; \
	    tm2_spacing) command="$(CHECK_PYTHON) tests/faults/$$check.py" ;; \
	    *) command="$(OPENROAD_CHECK) tests/faults/$$check.tcl" ;; \
	  esac; \
	  log=$(CHECKS_OUT)/faults/$$check.log; \
	  $(CHECK_ENV) CHECK_DB=$(CHECK_FINAL_DB) $$command > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -E "^(PASS|FAIL) $$check fault: " $$log | tail -n 1); \
	  [ -n "$$verdict" ] || verdict="FAIL $$check fault: no verdict (exit $$status), see $$log"; \
	  echo "$$verdict"; \
	  case "$$verdict" in PASS*) [ $$status -eq 0 ] || failed="$$failed $$check" ;; *) failed="$$failed $$check" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "bad-input tests failed:$$failed"; exit 1; fi; \
	echo "every own check failed on its bad input"
