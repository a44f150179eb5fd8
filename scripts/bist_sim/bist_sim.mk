# BIST SIMULATION
# BIST_NETLIST is written from BIST_DB by default. For sign-off BIST_DB is
# the final routed design.
OPENROAD      ?= openroad
PNR_OUT       ?= build/madiun
BIST_OUT      ?= build/bist
BIST_DB       ?= $(PNR_OUT)/6_final.odb
BIST_NETLIST  ?= $(BIST_OUT)/madiun_bist.v
BIST_THREADS  ?= 3
BIST_SIM_SEED ?= 1

.PHONY: bist-sim bist-sim-faults bist-force

# Written again on every run, because BIST_DB may name another database
# than the one it came from
$(BIST_OUT)/madiun_bist.v: $(BIST_DB) bist-force
	@mkdir -p $(BIST_OUT)
	@SCAN_DB=$(BIST_DB) SCAN_NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit \
		scripts/scan_sim/write_netlist.tcl > $(BIST_OUT)/write_netlist.log 2>&1 \
		|| { tail -n 20 $(BIST_OUT)/write_netlist.log; echo "FAIL bist_sim: no netlist from $(BIST_DB)"; exit 1; }

bist-force:

bist-sim: $(BIST_NETLIST)
	@BIST_SIM_THREADS=$(BIST_THREADS) BIST_SIM_SEED=$(BIST_SIM_SEED) \
		scripts/bist_sim/run_bist_sim.sh $(BIST_NETLIST) $(BIST_OUT)/sim

# Every fault breaks one cell of a copy of the netlist and must make the
# simulation fail with the planted cause
bist-sim-faults: $(BIST_NETLIST)
	@BIST_SIM_THREADS=$(BIST_THREADS) BIST_SIM_SEED=$(BIST_SIM_SEED) \
		scripts/bist_sim/bist_sim_faults.sh $(BIST_NETLIST) $(BIST_OUT)/faults
