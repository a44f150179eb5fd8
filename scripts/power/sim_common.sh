# Needs fail, here, work and threads from the calling script.
scan_sim=$here/../scan_sim
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# CELL MODELS
# The counting clock gate replaces the plain model of hand_cells.sv.
cell_models() {
    for file in "$scan_sim/gen_cells.tcl" "$scan_sim/hand_cells.sv" "$scan_sim/pad_cells.sv" tb/sram_models.sv; do
        [ -s "$file" ] || fail "$file is missing"
    done
    SCAN_CELLS=$work/cells.v yosys -q -c "$scan_sim/gen_cells.tcl" -l "$work/cells.log" > /dev/null 2>&1 \
        || fail "no cell models from the Liberty, see $work/cells.log"
    sed '/^module sg13g2_slgcp_1 /,/^endmodule/d' "$scan_sim/hand_cells.sv" > "$work/hand_cells.sv"
    grep -q "sg13g2_slgcp_1" "$work/hand_cells.sv" && fail "the plain sg13g2_slgcp_1 model is still in $work/hand_cells.sv"
    model_files=("$work/cells.v" "$work/hand_cells.sv" "$scan_sim/pad_cells.sv"
                 "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$here/counting_gate.sv")
}

# BUILD OPTIONS
# The bench includes its own SRAM wrappers, which need the kit's behavioural
# core. Synthesis names many nets with a leading underscore, which Verilator
# leaves out of a trace by default.
verilator_options=(--cc --exe --timing -j "$threads" --trace-saif --trace-underscore
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-UNOPTFLAT
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY
    --timescale 1ns/1ps -DFUNCTIONAL --prefix Vbench -o bench
    --x-initial unique --x-assign unique -Itb)
optimized=(OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1)

# TOP INSTANCE
# The bench's packages stay in the SAIF as further top instances, empty,
# which OpenSTA's reader rejects (STA-0169), so only the bench top is kept.
keep_top() {
    local top=$1 saif=$2
    awk -v top="$top" '
        /^ \(INSTANCE / { started = 1; keep = ($2 == top) }
        /^\)$/ { keep = 1 }
        !started || keep { print }
    ' "$saif" > "$saif.tmp" && mv "$saif.tmp" "$saif"
    [ "$(grep -c "^ (INSTANCE " "$saif")" -eq 1 ] || fail "the SAIF has no single top instance $top"
}

# GATE ENABLES
# One line per clock gate: instance, edges in the window, edges passed, edges
# with the test enable high.
gate_counts() {
    local netlist=$1 cells lines
    awk '$1 == "GATE" { name = $2; sub(/^[^.]*\.dut\./, "", name); gsub(/\\/, "", name); print name, $3, $4, $5 }' \
        "$work/run.log" > "$work/gates.txt"
    cells=$(grep -c "sg13g2_slgcp_1" "$netlist")
    lines=$(wc -l < "$work/gates.txt")
    [ "$lines" -eq "$cells" ] || fail "$lines gate counts for $cells clock gates in the netlist"
    echo "$lines clock gates counted"
}

# WINDOW FIGURES
figure() {
    awk -v key="$1 $2" 'index($0, key " ") == 1 { print $3 }' "$work/run.log" | tail -n 1
}
