# HAND-OFF VIEWS
# GDS, abstract LEF, a Liberty model at each corner, the netlist with and
# without supply pins, SPEF at maximum and minimum RC, and the SDC of each
# mode, gathered in HANDOFF_DIR. Every view is read back in a fresh session
# before the target passes.
HANDOFF_DIR      ?= $(PNR_OUT)/handoff
HANDOFF_WORK     ?= $(PNR_OUT)/handoff_work
HANDOFF_SPEF     ?= $(PNR_OUT)/6_final.spef
HANDOFF_SPEF_MAX ?= $(PNR_OUT)/6_final_max.spef
HANDOFF_SPEF_MIN ?= $(PNR_OUT)/6_final_min.spef
HANDOFF_JOBS     ?= 4
HANDOFF_MODES    := func bist capture shift
STA              ?= sta

# The kit's standard-cell Liberty, as the flow reads it. Sign-off reads the
# older copy in $(FLOW_HOME)/platforms/ihp-sg13g2/lib, which this variable
# can name to compare.
STDCELL_LIB_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib

HANDOFF_ENV := FLOW_SCRIPTS=flow/scripts PNR_OUT=$(PNR_OUT) PNR_SDC=$(PNR_SDC) PNR_THREADS=1 \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) STDCELL_LIB_DIR=$(STDCELL_LIB_DIR) \
	QT_QPA_PLATFORM=offscreen

.PHONY: handoff handoff-views handoff-sessions handoff-faults

handoff: $(PNR_OUT)/6_final.gds
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views

# Copies a SPEF and declares '|' as its divider. Net names of the flow's
# SPEF hold a '/' (the buffers named after SRAM pins), which every reader
# takes for the hierarchy divider. The design is flat, so no name may hold
# a '|'. Arguments: source, copy.
define spef_copy
if grep -v '^\*DIVIDER' $(1) | grep -q '|'; then echo "$(1): a name holds a '|'"; exit 1; fi; \
sed '1,40s/^\*DIVIDER \/$$/*DIVIDER |/' $(1) > $(2); \
grep -q '^\*DIVIDER |$$' $(2) || { echo "$(1): no divider line"; exit 1; }
endef

# Only the files are taken from PNR_OUT, so this runs on any finished
# layout without rebuilding it.
handoff-views:
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@for file in $(PNR_OUT)/6_final.odb $(PNR_OUT)/6_final.gds $(PNR_OUT)/6_final.v $(PNR_OUT)/6_final_pwr.v \
	    $(HANDOFF_SPEF) $(HANDOFF_SPEF_MAX) $(HANDOFF_SPEF_MIN) $(PNR_SDC); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@cp $(PNR_OUT)/6_final.gds $(HANDOFF_DIR)/madiun.gds
	@cmp -s $(PNR_OUT)/6_final.gds $(HANDOFF_DIR)/madiun.gds || { echo "handoff: madiun.gds differs from its source"; exit 1; }
	@cp $(PNR_OUT)/6_final.v $(HANDOFF_DIR)/madiun.v
	@cp $(PNR_OUT)/6_final_pwr.v $(HANDOFF_DIR)/madiun_pwr.v
	@$(call spef_copy,$(HANDOFF_SPEF_MAX),$(HANDOFF_DIR)/madiun_max.spef)
	@$(call spef_copy,$(HANDOFF_SPEF_MIN),$(HANDOFF_DIR)/madiun_min.spef)
	@$(call spef_copy,$(HANDOFF_SPEF),$(HANDOFF_WORK)/madiun_nominal.spef)
	@grep -q '^\*C_UNIT 1.12 PF' $(HANDOFF_DIR)/madiun_max.spef || { echo "handoff: $(HANDOFF_SPEF_MAX) is not scaled by 1.12"; exit 1; }
	@grep -q '^\*C_UNIT 0.88 PF' $(HANDOFF_DIR)/madiun_min.spef || { echo "handoff: $(HANDOFF_SPEF_MIN) is not scaled by 0.88"; exit 1; }
	@grep -v -E '^\s*(set_driving_cell|set_load)\s' $(PNR_SDC) > $(HANDOFF_WORK)/madiun_model.sdc
	@start=$$(date +%s); \
	 $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HANDOFF_JOBS) handoff-sessions || exit 1; \
	 echo "hand-off views written and read back in $$(( $$(date +%s) - start )) s:"; \
	 ls $(HANDOFF_DIR) | sed 's/^/  /'

# SESSIONS
# Views are written first: the Liberty model of each corner (and, at the
# slow corner, the LEF and the layout's ports), and the SDC of each mode
# with the database's slack at the corners that are read back. The read-back
# sessions then load the views alone.
handoff_spef = $(if $(filter slow,$(1)),$(HANDOFF_DIR)/madiun_max.spef,$(if $(filter fast,$(1)),$(HANDOFF_DIR)/madiun_min.spef,$(HANDOFF_WORK)/madiun_nominal.spef))
handoff_word = $(word $(1),$(subst _, ,$(2)))

HANDOFF_WRITTEN := $(foreach corner,slow typ fast,$(HANDOFF_WORK)/model_$(corner).done) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(mode)_slow.done)
HANDOFF_READ := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/readback_$(mode)_slow.done) \
	$(HANDOFF_WORK)/readback_func_fast.done $(HANDOFF_WORK)/readback_layout.done

handoff-sessions: $(HANDOFF_READ)

# Arguments: tool and script, session name, variables
define handoff_session
@echo "$(firstword $(1)) $(notdir $(lastword $(1))) > $(HANDOFF_WORK)/$(2).log"
@$(HANDOFF_ENV) $(3) $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 \
  || { grep -h -E "ERROR|Error" $(HANDOFF_WORK)/$(2).log | tail -n 5; echo "handoff failed in $(2), see $(HANDOFF_WORK)/$(2).log"; exit 1; }
@grep -h -E "FLW-01(4[07]|5[378])|^readback:" $(HANDOFF_WORK)/$(2).log | sed 's/^/  /' || true
@touch $@
endef

HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -threads 1 -exit $(addprefix flow/scripts/,$(1))
HANDOFF_STA      = $(STA) -no_init -no_splash -threads 1 -exit $(addprefix flow/scripts/,$(1))

$(HANDOFF_WORK)/model_%.done:
	$(call handoff_session,$(call HANDOFF_OPENROAD,11_handoff.tcl),model_$*,HANDOFF_CORNER=$* HANDOFF_SPEF=$(call handoff_spef,$*) \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/madiun_model.sdc)

$(HANDOFF_WORK)/sdc_%.done:
	$(call handoff_session,$(call HANDOFF_OPENROAD,11_sdc.tcl),sdc_$*,HANDOFF_MODE=$(call handoff_word,1,$*) \
	  HANDOFF_CORNER=$(call handoff_word,2,$*) HANDOFF_SPEF=$(call handoff_spef,$(call handoff_word,2,$*)))

$(HANDOFF_WORK)/readback_layout.done: $(HANDOFF_WORK)/model_slow.done
	$(call handoff_session,$(call HANDOFF_OPENROAD,11_readback_layout.tcl),readback_layout,)

# The Liberty models are read back once, in func at the slow corner
$(HANDOFF_WORK)/readback_%.done: $(HANDOFF_WORK)/sdc_%.done | $(HANDOFF_WRITTEN)
	$(call handoff_session,$(call HANDOFF_STA,11_readback.tcl),readback_$*,HANDOFF_MODE=$(call handoff_word,1,$*) \
	  HANDOFF_CORNER=$(call handoff_word,2,$*) HANDOFF_SPEF=$(call handoff_spef,$(call handoff_word,2,$*)) \
	  HANDOFF_LIBERTY=$(if $(filter func_slow,$*),1,0))

# BAD VIEWS
# Each test spoils one view of a finished hand-off in a folder of its own
# and must see its read-back fail for the planted reason.
handoff-faults:
	@[ -s $(HANDOFF_WORK)/layout_counts.txt ] || { echo "handoff-faults: no finished hand-off in $(HANDOFF_DIR), run make handoff-views"; exit 1; }
	@$(HANDOFF_ENV) HANDOFF_JOBS=$(HANDOFF_JOBS) OPENROAD_COMMAND="$(call HANDOFF_OPENROAD,)" STA_COMMAND="$(call HANDOFF_STA,)" \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/scripts/11_faults.tcl
