yosys -import

# Registers whose next state the RTL change alters, found by proof between
# release 1.0's synthesized netlist (gold) and the new one (gate). Flattened
# kit cells keep their pins as named wires, so each register's D input is
# compared by name, with the other registers' outputs as cut points.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib

# The latch-based clock gates have no function in the Liberty
read_verilog -lib $::env(FLOW_SCRIPTS)/eco_clock_gates.v

read_verilog $::env(EQUIV_GOLD)
yosys rename madiun gold
read_verilog $::env(EQUIV_GATE)
yosys rename madiun gate
hierarchy -check
flatten gold gate
async2sync gold gate
yosys rename -hide gold/w:_* gold/c:_* gate/w:_* gate/c:_*
opt_clean gold gate
equiv_make gold gate equiv
equiv_simple -seq 1 equiv
tee -o $::env(EQUIV_OUT) equiv_status equiv
