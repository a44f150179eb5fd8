# WORKLOAD POWER ESTIMATE
# POWER_DB is any database of the flow, from which the netlist is written.
# With POWER_DB empty, POWER_NETLIST is taken as it is (a synthesized
# netlist, unplaced). POWER_SPEF may bring extracted wires for a routed
# database. Results go to POWER_OUT.
PNR_OUT       ?= build/madiun
POWER_DB      ?=
POWER_NETLIST ?= $(PNR_OUT)/1_synth.v
POWER_SPEF    ?=
POWER_SOURCE   = $(if $(POWER_DB),$(POWER_DB),$(POWER_NETLIST))
POWER_OUT     ?= build/power/$(notdir $(patsubst %/,%,$(dir $(POWER_SOURCE))))_$(basename $(notdir $(POWER_SOURCE)))
POWER_THREADS ?= 4
POWER_SEED    ?= 1
POWER_SCOPE   ?= madiun_tb/dut

.PHONY: power-estimate power-idle power-table

power-estimate:
	@POWER_DB=$(POWER_DB) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(POWER_OUT) \
	 POWER_THREADS=$(POWER_THREADS) POWER_SEED=$(POWER_SEED) POWER_SCOPE=$(POWER_SCOPE) POWER_BENCH=workload \
	 scripts/power/estimate.sh

# IDLE POWER
# The same steps on our idle bench (scripts/power/idle_tb.sv), which
# releases both resets, waits until the ports are ready and traces
# POWER_IDLE_CYCLES core cycles with every port input quiet.
POWER_IDLE_OUT    ?= $(POWER_OUT)_idle
POWER_IDLE_CYCLES ?= 20000

power-idle:
	@POWER_DB=$(POWER_DB) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(POWER_IDLE_OUT) \
	 POWER_THREADS=$(POWER_THREADS) POWER_SEED=$(POWER_SEED) POWER_SCOPE=madiun_idle_tb/dut POWER_BENCH=idle \
	 POWER_IDLE_CYCLES=$(POWER_IDLE_CYCLES) scripts/power/estimate.sh

# GATE TABLE
# Enable duty of every functional gate of POWER_GATE_NETLIST (synthesized
# with CLOCK_GATE_MIN=1), against the clock figures of release 1.1's
# sign-off (its instance table and its core power, total less pads).
# POWER_REFERENCE_OUT is the estimate of release 1.1's final
# database, whose netlist and activity give each flop's clock.
POWER_GATE_NETLIST      ?= build/cg1/1_synth.v
POWER_GATE_OUT          ?= build/power/cg1
POWER_REFERENCE_OUT     ?= build/power/rel11
POWER_SIGNOFF_INSTANCES ?=
POWER_SIGNOFF_CORE_MW   ?=

power-table:
	@[ -n "$(POWER_SIGNOFF_INSTANCES)" ] && [ -n "$(POWER_SIGNOFF_CORE_MW)" ] \
	  || { echo "FAIL power table: give POWER_SIGNOFF_INSTANCES and POWER_SIGNOFF_CORE_MW"; exit 1; }
	@for file in $(POWER_GATE_OUT)/sim/gates.txt $(POWER_REFERENCE_OUT)/netlist.v \
	    $(POWER_REFERENCE_OUT)/sim/workload.saif $(POWER_SIGNOFF_INSTANCES); do \
	  [ -s $$file ] || { echo "FAIL power table: $$file is missing or empty"; exit 1; }; \
	done
	python3 scripts/power/gate_table.py --netlist $(POWER_GATE_NETLIST) --gates $(POWER_GATE_OUT)/sim/gates.txt \
	  --reference-netlist $(POWER_REFERENCE_OUT)/netlist.v --reference-saif $(POWER_REFERENCE_OUT)/sim/workload.saif \
	  --reference-scope $(POWER_SCOPE) --signoff-instances $(POWER_SIGNOFF_INSTANCES) \
	  --signoff-core-mw $(POWER_SIGNOFF_CORE_MW) \
	  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --csv runs/power_gates.csv --groups-csv runs/power_groups.csv | tee $(POWER_GATE_OUT)/table.txt
