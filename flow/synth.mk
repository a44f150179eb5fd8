SYNTH_MK := $(lastword $(MAKEFILE_LIST))

BUILD     ?= build/madiun
NUM_BANKS ?= 8

# Smallest set of flops with one enable that gets a clock gate (0: none);
# the choice is made in the specification's Power section.
CLOCK_GATE_MIN ?= 1

SYNTH_PYTHON ?= $(or $(PYTHON_EXE),python3)

# DESIGN
TOP          ?= $(shell jq -r '.top' design.json)
RTL_FILES    ?= $(shell jq -r '.files[]' design.json)
CLOCK_PERIOD ?= $(shell jq -r '.clocks[0].period_ns' design.json)

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := \
	$(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth synth-size synth-force

synth: $(BUILD)/1_synth.v

# SYNTHESIS
# The stamp holds a hash of everything that synthesis reads. It is rewritten
# only when that hash changes, so the netlist is rebuilt on a change of
# content and never on a file date alone.
$(BUILD)/1_synth.stamp: synth-force
	@for file in $(RTL_FILES); do [ -f $$file ] || { echo "synth: $$file is missing"; exit 1; }; done
	@mkdir -p $(BUILD)
	@{ echo "$(TOP) $(NUM_BANKS) $(CLOCK_PERIOD) $(CLOCK_GATE_MIN) $(RTL_FILES)"; \
	   yosys -V; \
	   sha256sum $(SYNTH_MK) flow/synth.tcl $(RTL_FILES) $(SYNTH_LIBS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A netlist that fails the ungated check is removed, so that the next make
# synthesizes again instead of taking it as built.
$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	TOP=$(TOP) BUILD=$(BUILD) NUM_BANKS=$(NUM_BANKS) CLOCK_PERIOD=$(CLOCK_PERIOD) CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) \
	RTL_FILES="$(RTL_FILES)" \
	yosys -q -c flow/synth.tcl -l $(BUILD)/synth.log
	@$(SYNTH_PYTHON) scripts/checks/synth_ungated.py --netlist $@ --patterns $(BUILD)/synth_ungated.txt \
	  > $(BUILD)/synth_ungated.log 2>&1; status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) synth_ungated: ' $(BUILD)/synth_ungated.log | tail -n 1); \
	echo "$${verdict:-FAIL synth_ungated: no verdict (exit $$status), see $(BUILD)/synth_ungated.log}"; \
	case "$$status $$verdict" in "0 PASS"*) ;; *) rm -f $@; exit 1 ;; esac
	@cat $(BUILD)/synth_size.txt

synth-force:

# SIZE STUDY
# Cells at each bank count, without buffers and ties, against the planned
# 30,000. The study synthesizes madiun_core, which owns NUM_BANKS, because
# the pad ring adds no counted cells. Each count has its own build folder.
SIZE_BANKS := 6 8 10

synth-size: $(foreach banks,$(SIZE_BANKS),build/size$(banks)/1_synth.v)
	@{ printf '%-6s %8s %12s %8s %14s\n' banks cells logic_cells flops logic_area_um2; \
	   for banks in $(SIZE_BANKS); do \
	       awk -v banks=$$banks '{ value[$$1] = $$2 } END { printf "%-6s %8s %12s %8s %14s\n", banks, value["cells"], value["logic_cells"], value["flops"], value["logic_cells_area_um2"] }' \
	           build/size$$banks/synth_size.txt; \
	   done; } | tee build/synth_size.txt

build/size%/1_synth.v: synth-force
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth NUM_BANKS=$* BUILD=build/size$* TOP=madiun_core
