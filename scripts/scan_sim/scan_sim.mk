# SCAN CHAINS AND SCAN SHIFT SIMULATION
# SCAN_DB holds the stitched chains, and SCAN_NETLIST is simulated against
# them. By default the netlist is written from SCAN_DB, the final routed
# design. Any earlier database with stitched chains can stand in while the
# flow is under way.
OPENROAD      ?= openroad
PNR_OUT       ?= build/madiun
SCAN_OUT      ?= build/scan
SCAN_DB       ?= $(PNR_OUT)/6_final.odb
SCAN_NETLIST  ?= $(SCAN_OUT)/madiun_scan.v
SCAN_MAP      := $(SCAN_OUT)/chains.map
SCAN_THREADS  ?= 3
SCAN_SIM_SEED ?= 1
SCAN_ACTIVITY ?= $(SCAN_OUT)/sim/shift.vcd

.PHONY: check-chains check-chains-faults scan-sim scan-sim-faults scan-force scan-db-exists

# The netlist and the map are written again on every run, because SCAN_DB
# may name another database than the one they came from. SCAN_DB is not a
# prerequisite: these targets judge a database that exists and never start
# the flow (in sign-off's fault copies the flow's inputs are not all there),
# and a missing one fails.
scan-db-exists:
	@test -f $(SCAN_DB) || { echo "FAIL scan: $(SCAN_DB) does not exist"; exit 1; }

$(SCAN_OUT)/madiun_scan.v: scan-force | scan-db-exists
	@mkdir -p $(SCAN_OUT)
	@SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit \
		scripts/scan_sim/write_netlist.tcl > $(SCAN_OUT)/write_netlist.log 2>&1 \
		|| { tail -n 20 $(SCAN_OUT)/write_netlist.log; echo "FAIL scan_sim: no netlist from $(SCAN_DB)"; exit 1; }

# The map is kept when a chain rule fails, so that the simulation still
# runs on the chains as they are.
$(SCAN_MAP): scan-force | scan-db-exists
	@mkdir -p $(SCAN_OUT)
	@rm -f $@
	-@CHECK_DB=$(SCAN_DB) CHAIN_MAP=$@ $(OPENROAD) -no_init -no_splash -exit scripts/check_chains.tcl \
		> $(SCAN_OUT)/chain_map.log 2>&1
	@test -s $@ || { tail -n 20 $(SCAN_OUT)/chain_map.log; echo "FAIL scan_sim: no chain map from $(SCAN_DB)"; exit 1; }

scan-force:

# CHAIN RULES
check-chains: scan-db-exists
	@mkdir -p $(SCAN_OUT)
	@status=0; CHECK_DB=$(SCAN_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_chains.tcl \
		> $(SCAN_OUT)/check_chains.log 2>&1 || status=$$?; \
	grep -v "^\[INFO" $(SCAN_OUT)/check_chains.log; exit $$status

# Every fault spoils the database in memory and must add a failure that the
# database as it is does not have
CHAIN_FAULTS := cross_group cross_tree sync_end broken_link spare_clocked

check-chains-faults: scan-db-exists
	@mkdir -p $(SCAN_OUT)
	@CHECK_DB=$(SCAN_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_chains.tcl 2>&1 \
		| grep '^FAIL' > $(SCAN_OUT)/check_chains_clean.txt; \
	for fault in $(CHAIN_FAULTS); do \
	  log=$(SCAN_OUT)/check_chains_$$fault.log; \
	  CHAIN_FAULT=$$fault CHECK_DB=$(SCAN_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_chains.tcl \
	    > $$log 2>&1; \
	  if grep '^FAIL' $$log | grep -qvxF -f $(SCAN_OUT)/check_chains_clean.txt; then \
	    echo "ok    fault $$fault:"; \
	    grep '^FAIL' $$log | grep -vxF -f $(SCAN_OUT)/check_chains_clean.txt | sed 's/^FAIL /      /'; \
	  else \
	    echo "FAIL  fault $$fault added no failure"; failed=1; \
	  fi; \
	done; exit $${failed:-0}

# SIMULATION
# SCAN_ACTIVITY is the VCD file for the shift-mode power, holding the second
# load alone. An empty value skips the trace and halves the build.
scan-sim: $(SCAN_NETLIST) $(SCAN_MAP)
	@SCAN_SIM_THREADS=$(SCAN_THREADS) SCAN_SIM_SEED=$(SCAN_SIM_SEED) SCAN_SIM_ACTIVITY=$(SCAN_ACTIVITY) \
		scripts/scan_sim/run_scan_sim.sh $(SCAN_NETLIST) $(SCAN_MAP) $(SCAN_OUT)/sim

# Every fault spoils a copy of the netlist on one chain and must make that
# chain alone fail
scan-sim-faults: $(SCAN_NETLIST) $(SCAN_MAP)
	@SCAN_SIM_THREADS=$(SCAN_THREADS) SCAN_SIM_SEED=$(SCAN_SIM_SEED) \
		tests/faults/scan_sim_faults.sh $(SCAN_NETLIST) $(SCAN_MAP) $(SCAN_OUT)/faults
