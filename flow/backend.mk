BACKEND_THREADS ?= 14
KLAYOUT         ?= klayout

# CLOCK TREE
CTS_MODES            ?= func capture shift bist
CTS_CLUSTER_SIZE     ?= 8
CTS_CLUSTER_DIAMETER ?= 60
CTS_BUF_DISTANCE     ?= 300
CTS_BALANCE_STEP     ?= 0.06
CTS_BOTTOM_WINDOW    ?= 0.15
CTS_SINK_SLEW        ?= 0.2
CTS_TREE_BUFFERS     ?= sg13g2_buf_8 sg13g2_buf_16
CTS_LEAF_BUFFER      ?= sg13g2_buf_8
CTS_LEAF_SIZES       ?= sg13g2_buf_2 sg13g2_buf_4
CTS_OUTLIER_DISTANCE ?= 300
CTS_OUTLIER_CLUSTER  ?= 150
CTS_OUTLIER_HALO     ?= 20

# TIMING REPAIR
SETUP_REPAIR      ?= 1
SETUP_MARGIN      ?= 0.2
SETUP_TNS_PERCENT ?= 100
HOLD_MARGIN       ?= 0.05
ECO_SETUP_MARGIN  ?= 0.15
ECO_HOLD_MARGIN   ?= 0.1
ECO_CLOCK_SLEW    ?= 0.2
ECO_CLOCK_REACH   ?= 200
RULES_MARGIN      ?= 15

# ROUTING
CLOCK_ROUTING_LAYERS ?= Metal4-TopMetal2
GRT_ITERATIONS       ?= 50
ANTENNA_MARGIN       ?= 30
ANTENNA_ROUNDS       ?= 3

BACKEND_ENV := FLOW_SCRIPTS=flow/scripts PNR_OUT=$(PNR_OUT) PNR_SDC=$(PNR_SDC) \
	PNR_THREADS=$(BACKEND_THREADS) QT_QPA_PLATFORM=offscreen FLOW_MAX_SLEW=$(FLOW_MAX_SLEW) \
	CTS_MODES="$(CTS_MODES)" CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
	CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) CTS_BUF_DISTANCE=$(CTS_BUF_DISTANCE) \
	CTS_BALANCE_STEP=$(CTS_BALANCE_STEP) CTS_BOTTOM_WINDOW=$(CTS_BOTTOM_WINDOW) CTS_SINK_SLEW=$(CTS_SINK_SLEW) CTS_TREE_BUFFERS="$(CTS_TREE_BUFFERS)" CTS_LEAF_BUFFER=$(CTS_LEAF_BUFFER) CTS_LEAF_SIZES="$(CTS_LEAF_SIZES)" \
	CLOCK_STAGE_BUFFER=$(CLOCK_STAGE_BUFFER) CLOCK_LEAF_BUFFER=$(CLOCK_LEAF_BUFFER) \
	CTS_OUTLIER_DISTANCE=$(CTS_OUTLIER_DISTANCE) CTS_OUTLIER_CLUSTER=$(CTS_OUTLIER_CLUSTER) CTS_OUTLIER_HALO=$(CTS_OUTLIER_HALO) \
	SETUP_REPAIR=$(SETUP_REPAIR) SETUP_MARGIN=$(SETUP_MARGIN) SETUP_TNS_PERCENT=$(SETUP_TNS_PERCENT) HOLD_MARGIN=$(HOLD_MARGIN) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) RULES_MARGIN=$(RULES_MARGIN) \
	MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) GRT_ITERATIONS=$(GRT_ITERATIONS) ANTENNA_MARGIN=$(ANTENNA_MARGIN) \
	ANTENNA_ROUNDS=$(ANTENNA_ROUNDS)

.PHONY: cts route eco finish gds backend-force

cts: $(PNR_OUT)/7_cts.odb
route: $(PNR_OUT)/9_route.odb
eco: $(PNR_OUT)/9_3_rules.odb
finish: $(PNR_OUT)/6_final.odb
gds: $(PNR_OUT)/6_final.gds

# STAGES
# Stamps as in the front half: a hash of the scripts, the settings and the
# previous stage's stamp, rewritten only when it changes.
# Arguments: stage, script, input files, settings, previous stage and, for
# a script that serves two stages, the variables that tell them apart.
define backend_stage
$(PNR_OUT)/$(1).stamp: backend-force $(3) $(PNR_OUT)/$(5).stamp
	@mkdir -p $(PNR_OUT)/logs
	@{ echo "$(strip $(4) $(6))"; $(OPENROAD) -version; \
	   sha256sum flow/scripts/common.tcl flow/scripts/$(2) $(3) $(PNR_OUT)/$(5).stamp; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_OUT)/$(1).odb: $(PNR_OUT)/$(1).stamp | $(PNR_OUT)/$(5).odb
	@echo "openroad $(2) > $(PNR_OUT)/logs/$(1).log"
	@start=$$$$(date +%s); \
	 $(BACKEND_ENV) $(6) $(OPENROAD) -no_init -no_splash -exit flow/scripts/$(2) > $(PNR_OUT)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(PNR_OUT)/logs/$(1).log; exit 1; }; \
	 echo "  $(1) took $$$$(( $$$$(date +%s) - start )) s"
	@grep -h "FLW-0" $(PNR_OUT)/logs/$(1).log | sed 's/^/  /' || true
	@touch $$@
endef

$(eval $(call backend_stage,7_cts,7_cts.tcl,$(PNR_SDC) flow/scripts/clock_tree.tcl flow/scripts/mirror.tcl,$(FLOW_MAX_SLEW) $(CTS_MODES) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) $(CTS_BALANCE_STEP) $(CTS_BOTTOM_WINDOW) $(CTS_SINK_SLEW) $(CTS_TREE_BUFFERS) $(CTS_LEAF_BUFFER) $(CTS_LEAF_SIZES) $(CLOCK_STAGE_BUFFER) $(CLOCK_LEAF_BUFFER) $(CTS_OUTLIER_DISTANCE) $(CTS_OUTLIER_CLUSTER) $(CTS_OUTLIER_HALO) $(SETUP_REPAIR) $(SETUP_MARGIN) $(SETUP_TNS_PERCENT) $(HOLD_MARGIN),5_place))
$(eval $(call backend_stage,8_grt,8_grt.tcl,$(PNR_SDC),$(FLOW_MAX_SLEW) $(CTS_MODES) $(SETUP_MARGIN) $(SETUP_TNS_PERCENT) $(HOLD_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_ROUTING_LAYERS) $(GRT_ITERATIONS) $(ANTENNA_MARGIN),7_cts))
$(eval $(call backend_stage,9_route,9_route.tcl,$(PNR_SDC),$(ANTENNA_MARGIN) $(ANTENNA_ROUNDS),8_grt))
$(eval $(call backend_stage,9_1_eco,9_eco.tcl,$(PNR_SDC) flow/scripts/extract.tcl flow/scripts/clock_tree.tcl,$(FLOW_MAX_SLEW) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_CLOCK_SLEW) $(ECO_CLOCK_REACH) $(CTS_MODES) $(SETUP_MARGIN) $(SETUP_TNS_PERCENT) $(HOLD_MARGIN) $(ANTENNA_MARGIN) $(ANTENNA_ROUNDS) $(CTS_LEAF_SIZES) $(CTS_BALANCE_STEP) $(CTS_BOTTOM_WINDOW),9_route,ECO_INPUT=9_route ECO_STAGE=9_1_eco))
$(eval $(call backend_stage,9_2_eco,9_eco.tcl,$(PNR_SDC) flow/scripts/extract.tcl flow/scripts/clock_tree.tcl,$(FLOW_MAX_SLEW) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_CLOCK_SLEW) $(ECO_CLOCK_REACH) $(CTS_MODES) $(SETUP_MARGIN) $(SETUP_TNS_PERCENT) $(HOLD_MARGIN) $(ANTENNA_MARGIN) $(ANTENNA_ROUNDS) $(CTS_LEAF_SIZES) $(CTS_BALANCE_STEP) $(CTS_BOTTOM_WINDOW),9_1_eco,ECO_INPUT=9_1_eco ECO_STAGE=9_2_eco))
$(eval $(call backend_stage,9_3_rules,9_rules.tcl,$(PNR_SDC) flow/scripts/extract.tcl,$(FLOW_MAX_SLEW) $(CTS_MODES) $(RULES_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_ROUTING_LAYERS) $(ANTENNA_MARGIN) $(ANTENNA_ROUNDS),9_2_eco,ECO_INPUT=9_2_eco ECO_STAGE=9_3_rules))
$(eval $(call backend_stage,6_final,10_finish.tcl,$(PNR_SDC),,9_3_rules,FINISH_INPUT=9_3_rules FILL_RESTORE= FILL_PREFIX=FILLER_))

backend-force:

# GDS
# KLayout streams the final DEF with the kit's cell, pad and SRAM layouts,
# adds the kit's seal ring and fills the die.
$(PNR_OUT)/6_final.gds.stamp: backend-force flow/scripts/gds.py $(PNR_OUT)/6_final.stamp
	@{ $(KLAYOUT) -v; sha256sum flow/scripts/gds.py $(PNR_OUT)/6_final.stamp; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_OUT)/6_final.gds: $(PNR_OUT)/6_final.gds.stamp | $(PNR_OUT)/6_final.odb
	@echo "klayout gds.py > $(PNR_OUT)/logs/6_final_gds.log"
	@start=$$(date +%s); \
	 PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout QT_QPA_PLATFORM=offscreen \
	 $(KLAYOUT) -n sg13g2 -zz -r flow/scripts/gds.py \
	  -rd def_file=$(PNR_OUT)/6_final.def -rd output=$@ \
	  > $(PNR_OUT)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 30 $(PNR_OUT)/logs/6_final_gds.log; exit 1; }; \
	 echo "  6_final.gds took $$(( $$(date +%s) - start )) s"
	@touch $@
