# Madiun-SW: RTL to signed-off GDS.

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench signoff-ci early check-floorplan model help signoff signoff-checks handoff reports

all: ci

include flow/synth.mk
-include flow/pnr.mk
-include flow/backend.mk
-include flow/handoff.mk
-include scripts/reports/reports.mk
-include scripts/pinout/pinout.mk
-include scripts/scan_sim/scan_sim.mk
-include scripts/bist_sim/bist_sim.mk
-include model/model.mk
-include scripts/checks/checks.mk
-include scripts/power/power.mk
include tests/directed/directed.mk

SIGNOFF_CONFIG := signoff/madiun.toml

# SIGN-OFF GROUPS RUN ON EVERY LANDING
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench

early: build/madiun/5_1_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early build/madiun/5_1_gpl.odb --out build/signoff/ci-early

ci: bench tx-margin directed ci-flow early check-floorplan check-pinout

# TRANSMIT MARGIN
# The directed run at the arbiter's bound fails on release 2.0's unpacker
# and passes on the patched one. It takes the pad, clock and SRAM models of
# the latest sign-off bench build.
.PHONY: tx-margin

# Where no sign-off bench build is at hand (a clean copy that sign-off
# makes for a fault leaves out its own output), one is made here.
TX_MARGIN_BENCH := build/signoff/tx-margin-bench

tx-margin:
	@if [ -z "$(TX_MARGIN_MODELS)" ] && ! ls build/signoff/*/bench/models.sv > /dev/null 2>&1; then \
	  echo "tx-margin: no sign-off bench build, so one is made: signoff run --only bench --out $(TX_MARGIN_BENCH)"; \
	  signoff run $(SIGNOFF_CONFIG) --only bench --out $(TX_MARGIN_BENCH) > build/tx-margin-bench.log 2>&1; \
	  if [ ! -f $(TX_MARGIN_BENCH)/bench/models.sv ]; then \
	    tail -n 5 build/tx-margin-bench.log; echo "FAIL tx-margin: the bench build wrote no models file"; exit 1; fi; \
	fi
	tests/tx_margin/run.sh $(TX_MARGIN_MODELS)

# HOST
# Every run record names the host that made it
.PHONY: host-info

host-info:
	@mkdir -p build
	@bash scripts/host_info.sh > build/host.txt; status=$$?; cat build/host.txt; exit $$status

# WHOLE SIGN-OFF
# Every stage is rebuilt where its inputs changed, then the sign-off command
# judges the GDS while the project's own checks that need nothing from it run
# on the same layout beside it. The checks that read sign-off's parasitics or
# activity, the hand-off views and the reports follow once it has ended. Each
# part runs whatever the ones before it gave, and the target fails if any of
# them failed.
SIGNOFF_OUT := build/signoff/madiun
SIGNOFF_ARGS ?=
# The directed and transmit-margin runs take their models from a bench build
# of their own, so that they never read the sign-off run's folder while it
# is being written.
OWN_BENCH := build/signoff/own-bench

signoff: host-info gds
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > build/signoff-run.log 2>&1 & signoff_pid=$$!; \
	echo "signoff run started (process $$signoff_pid), log build/signoff-run.log"; \
	$(MAKE) --no-print-directory signoff-checks-early || failed="$$failed own-checks"; \
	wait $$signoff_pid; \
	cat build/signoff-run.log; \
	tail -n 1 build/signoff-run.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory signoff-checks-late || failed="$$failed own-checks-late"; \
	$(MAKE) --no-print-directory handoff-views || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory reports-only || failed="$$failed reports"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

# Both parts in turn, for a layout that sign-off has already judged
signoff-checks:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-checks-early || failed="$$failed early"; \
	$(MAKE) --no-print-directory signoff-checks-late || failed="$$failed late"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# The shift activity for the IR check comes from the scan simulation, so
# that runs first. The utilization check reads the scanned netlist.
SIGNOFF_EARLY_CHECKS := four_state hold_buffers utilization tm2_spacing shift_ir
SIGNOFF_LATE_CHECKS  := clock_tree clock_slew

.PHONY: signoff-checks-early signoff-checks-late

signoff-checks-early: $(PNR_OUT)/4_scan.odb
	@failed=""; \
	if [ ! -f $(OWN_BENCH)/bench/models.sv ]; then \
	  signoff run $(SIGNOFF_CONFIG) --only bench --out $(OWN_BENCH) > build/own-bench.log 2>&1; \
	fi; \
	if [ ! -f $(OWN_BENCH)/bench/models.sv ]; then \
	  tail -n 5 build/own-bench.log; echo "FAIL own bench build: no models file in $(OWN_BENCH)/bench"; failed=" own-bench"; \
	fi; \
	for target in check-floorplan check-chains check-pinout scan-sim bist-sim tx-margin directed; do \
	  $(MAKE) --no-print-directory $$target CHECK_DB=$(PNR_OUT)/6_final.odb SCAN_DB=$(PNR_OUT)/6_final.odb \
	    PINOUT_DB=$(PNR_OUT)/6_final.odb TX_MARGIN_MODELS=$(OWN_BENCH)/bench/models.sv \
	    DIRECTED_MODELS=$(OWN_BENCH)/bench/models.sv \
	    || failed="$$failed $$target"; \
	done; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(SIGNOFF_EARLY_CHECKS)" || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

signoff-checks-late:
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(SIGNOFF_LATE_CHECKS)"
