PNR_OUT     ?= build/madiun
PNR_NETLIST ?= $(PNR_OUT)/1_synth.v
PNR_SDC     ?= flow/sdc/madiun.sdc
PNR_THREADS ?= 8
OPENROAD    ?= openroad

# FLOORPLAN
DIE_SIZE    ?= 2660
CORE_MARGIN ?= 45

# PLACEMENT
PLACE_DENSITY ?= 0.60
CLOCK_LEAF_BUFFER  ?= sg13g2_buf_4
CLOCK_LEAF_FANOUT  ?= 8
CLOCK_LEAF_REACH   ?= 60
CLOCK_STAGE_BUFFER ?= sg13g2_buf_1
CLOCK_GATE_FANOUT  ?= 3
CLOCK_GATE_REACH   ?= 80
TIE_FANOUT         ?= 8
TIE_REACH          ?= 150
FLOW_MAX_SLEW ?= 0.75

# SPARE CELLS
SPARE_PITCH ?= 220
SPARE_HALO  ?= 20

# ROUTING
MIN_ROUTING_LAYER ?= Metal2
MAX_ROUTING_LAYER ?= TopMetal2
GRT_SKIP_FANOUT   ?= 200

PNR_ENV := FLOW_SCRIPTS=flow/scripts PNR_OUT=$(PNR_OUT) PNR_NETLIST=$(PNR_NETLIST) \
	PNR_SDC=$(PNR_SDC) PNR_THREADS=$(PNR_THREADS) DIE_SIZE=$(DIE_SIZE) \
	CORE_MARGIN=$(CORE_MARGIN) PLACE_DENSITY=$(PLACE_DENSITY) CLOCK_LEAF_BUFFER=$(CLOCK_LEAF_BUFFER) CLOCK_LEAF_FANOUT=$(CLOCK_LEAF_FANOUT) CLOCK_LEAF_REACH=$(CLOCK_LEAF_REACH) \
	CLOCK_STAGE_BUFFER=$(CLOCK_STAGE_BUFFER) CLOCK_GATE_FANOUT=$(CLOCK_GATE_FANOUT) CLOCK_GATE_REACH=$(CLOCK_GATE_REACH) TIE_FANOUT=$(TIE_FANOUT) TIE_REACH=$(TIE_REACH) FLOW_MAX_SLEW=$(FLOW_MAX_SLEW) \
	MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	GRT_SKIP_FANOUT=$(GRT_SKIP_FANOUT) SPARE_PITCH=$(SPARE_PITCH) SPARE_HALO=$(SPARE_HALO) QT_QPA_PLATFORM=offscreen

.PHONY: floorplan pdn scan place grt ci-flow check-floorplan check-floorplan-faults pnr-force

floorplan: $(PNR_OUT)/2_floorplan.odb
pdn: $(PNR_OUT)/3_pdn.odb
scan: $(PNR_OUT)/4_scan.odb
place: $(PNR_OUT)/5_place.odb
grt: $(PNR_OUT)/6_grt.odb
ci-flow: $(PNR_OUT)/5_1_gpl.odb

# STAGES
# A stage's stamp holds a hash of its scripts, its settings and the stamp
# of the stage before it, and is rewritten only when that hash changes. A
# stage therefore reruns on a change of content, never on a file date, and
# a fresh checkout picks up the databases that are still valid.
# Arguments: stage, script, input files, settings, previous stage.
define pnr_stage
$(PNR_OUT)/$(1).stamp: pnr-force $(3) $(if $(5),$(PNR_OUT)/$(5).stamp)
	@mkdir -p $(PNR_OUT)/logs
	@{ echo "$(4)"; $(OPENROAD) -version; \
	   sha256sum flow/scripts/common.tcl flow/scripts/$(2) $(3) \
	     $(if $(5),$(PNR_OUT)/$(5).stamp); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_OUT)/$(1).odb: $(PNR_OUT)/$(1).stamp | $(if $(5),$(PNR_OUT)/$(5).odb)
	@echo "openroad $(2) > $(PNR_OUT)/logs/$(1).log"
	@$(PNR_ENV) $(OPENROAD) -no_init -no_splash -exit flow/scripts/$(2) > $(PNR_OUT)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(PNR_OUT)/logs/$(1).log; exit 1; }
	@grep -h "FLW-00" $(PNR_OUT)/logs/$(1).log | sed 's/^/  /' || true
	@touch $$@
endef

$(eval $(call pnr_stage,2_floorplan,2_floorplan.tcl,$(PNR_NETLIST) $(PNR_SDC),$(DIE_SIZE) $(CORE_MARGIN),))
$(eval $(call pnr_stage,3_pdn,3_pdn.tcl,,,2_floorplan))
$(eval $(call pnr_stage,4_scan,4_scan.tcl,$(PNR_SDC),,3_pdn))
$(eval $(call pnr_stage,5_1_gpl,5_1_gpl.tcl,$(PNR_SDC) flow/scripts/scan_stitch.tcl,$(PLACE_DENSITY) $(CLOCK_LEAF_BUFFER) $(CLOCK_LEAF_FANOUT) $(CLOCK_LEAF_REACH) $(CLOCK_STAGE_BUFFER) $(CLOCK_GATE_FANOUT) $(CLOCK_GATE_REACH) $(TIE_FANOUT) $(TIE_REACH),4_scan))
$(eval $(call pnr_stage,5_place,5_2_place.tcl,$(PNR_SDC) flow/scripts/mirror.tcl,$(FLOW_MAX_SLEW) $(SPARE_PITCH) $(SPARE_HALO),5_1_gpl))
$(eval $(call pnr_stage,6_grt,6_grt.tcl,$(PNR_SDC),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(GRT_SKIP_FANOUT),5_place))

pnr-force:

# FLOORPLAN AND SCAN CHECK
# CHECK_DB names the database to judge, the globally placed one by default.
CHECK_DB ?= $(PNR_OUT)/5_1_gpl.odb
CHECK_FAULTS := utilization macro_orientation macro_grid macro_overlap pad_side keepout \
	sram_supply supply_open tm2_spacing supply_space routing_layer

check-floorplan: $(CHECK_DB)
	@status=0; $(PNR_ENV) CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  > $(PNR_OUT)/logs/check_floorplan.log 2>&1 || status=$$?; \
	  grep -v "^\[INFO" $(PNR_OUT)/logs/check_floorplan.log; exit $$status

# Every fault spoils the database in memory and must make the check fail
check-floorplan-faults: $(CHECK_DB)
	@for fault in $(CHECK_FAULTS); do \
	  log=$(PNR_OUT)/logs/check_fault_$$fault.log; \
	  if $(PNR_ENV) CHECK_DB=$(CHECK_DB) CHECK_FAULT=$$fault $(OPENROAD) -no_init -no_splash -exit \
	      scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "FAIL  fault $$fault passed the check"; failed=1; \
	  elif ! grep -q '^FAIL' $$log; then \
	    echo "FAIL  fault $$fault stopped the check before a verdict"; failed=1; \
	  else \
	    echo "ok    fault $$fault:"; grep '^FAIL' $$log | sed 's/^FAIL /     /'; \
	  fi; \
	done; exit $${failed:-0}
