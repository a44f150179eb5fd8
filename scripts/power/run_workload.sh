#!/usr/bin/env bash
set -uo pipefail

[ $# -eq 2 ] || { echo "usage: run_workload.sh NETLIST WORK_DIR"; exit 2; }

netlist=$1
work=$2
threads=${POWER_THREADS:-4}
seed=${POWER_SEED:-1}
build_limit=${POWER_BUILD_LIMIT:-2400}
run_limit=${POWER_RUN_LIMIT:-1800}
here=$(dirname "$0")
scan_sim=$here/../scan_sim
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "FAIL power workload: $1"
    exit 1
}

[ -s "$netlist" ] || fail "$netlist is missing or empty"
for file in tb/madiun_tb.sv tb/ref_model.sv "$scan_sim/gen_cells.tcl" "$scan_sim/hand_cells.sv" "$scan_sim/pad_cells.sv"; do
    [ -s "$file" ] || fail "$file is missing"
done
mkdir -p "$work"
rm -rf "$work/obj" "$work/run.log" "$work/workload.saif" "$work/gates.txt"

# CELL MODELS
# The counting clock gate replaces the plain model of hand_cells.sv.
start=$(date +%s)
SCAN_CELLS=$work/cells.v yosys -q -c "$scan_sim/gen_cells.tcl" -l "$work/cells.log" > /dev/null 2>&1 \
    || fail "no cell models from the Liberty, see $work/cells.log"
sed '/^module sg13g2_slgcp_1 /,/^endmodule/d' "$scan_sim/hand_cells.sv" > "$work/hand_cells.sv"
grep -q "sg13g2_slgcp_1" "$work/hand_cells.sv" && fail "the plain sg13g2_slgcp_1 model is still in $work/hand_cells.sv"

# BUILD
# The bench includes its own SRAM wrappers, which need the kit's behavioural
# core. Synthesis names many nets with a leading underscore, which Verilator
# leaves out of a trace by default.
status=0
timeout "$build_limit" verilator --cc --exe --timing -j "$threads" \
    --trace-saif --trace-underscore \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module madiun_tb --prefix Vbench -o workload \
    --x-initial unique --x-assign unique \
    -Mdir "$work/obj" -Itb \
    "$work/cells.v" "$work/hand_cells.sv" "$scan_sim/pad_cells.sv" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$netlist" tb/ref_model.sv tb/madiun_tb.sv \
    "$here/power_window.sv" "$here/workload_main.cpp" > "$work/build.log" 2>&1 || status=$?

# The bench's main sequence becomes one coroutine of about 160,000 lines,
# which gcc takes over 20 minutes to compile at -O1 and under 3 at -O0. Its
# files are compiled first at -O0 and the netlist's at -O1.
if [ $status -eq 0 ]; then
    bench_objects=$(grep -l "^VlCoroutine" "$work"/obj/Vbench___024root__[0-9]*.cpp | grep -v Slow | xargs -r -n 1 basename | sed 's/\.cpp$/.o/')
    [ -n "$bench_objects" ] || fail "no coroutine file of the bench in $work/obj"
    timeout "$build_limit" make -C "$work/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O0 $bench_objects \
        >> "$work/build.log" 2>&1 || status=$?
fi
# The precompiled header must match the optimization of its objects, so it
# is built again at -O1, and the bench's objects are marked newer than it to
# keep them at -O0.
optimized=(OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1)
if [ $status -eq 0 ]; then
    rm -f "$work/obj/Vbench__pch.h.fast.gch"
    make -C "$work/obj" -f Vbench.mk "${optimized[@]}" Vbench__pch.h.fast.gch >> "$work/build.log" 2>&1 || status=$?
    (cd "$work/obj" && touch $bench_objects)
fi
if [ $status -eq 0 ]; then
    timeout "$build_limit" make -C "$work/obj" -f Vbench.mk -j "$threads" "${optimized[@]}" \
        >> "$work/build.log" 2>&1 || status=$?
fi
built=$(date +%s)
if [ $status -ne 0 ]; then
    grep -E "%Error|error:" -A3 "$work/build.log" | head -n 40 || true
    [ $status -eq 124 ] && fail "build timed out after $build_limit s"
    fail "build failed (exit $status), see $work/build.log"
fi

# RUN
status=0
timeout "$run_limit" "$work/obj/workload" +test=workload +seed="$seed" +period_ns=8.695 \
    +verilator+seed+"$seed" +verilator+rand+reset+2 +saif="$work/workload.saif" \
    > "$work/run.log" 2>&1 || status=$?
finished=$(date +%s)
echo "build $((built - start)) s, run $((finished - built)) s" | tee "$work/times.txt"
[ $status -eq 124 ] && fail "simulation timed out after $run_limit s"
grep -q "^BENCH PASS" "$work/run.log" || { tail -n 20 "$work/run.log"; fail "the workload run did not pass (exit $status)"; }
[ $status -eq 0 ] || fail "simulation exit $status after a pass"
[ -s "$work/workload.saif" ] || fail "no SAIF written"

# The bench's packages stay in the SAIF as further top instances, empty,
# which OpenSTA's reader rejects (STA-0169), so only madiun_tb is kept.
awk '
    /^ \(INSTANCE / { started = 1; keep = ($2 == "madiun_tb") }
    /^\)$/ { keep = 1 }
    !started || keep { print }
' "$work/workload.saif" > "$work/workload.saif.tmp" && mv "$work/workload.saif.tmp" "$work/workload.saif"
[ "$(grep -c "^ (INSTANCE " "$work/workload.saif")" -eq 1 ] || fail "the SAIF has no single top instance madiun_tb"

# WINDOW
# The traced window must be the bench's own load window, to one interface
# cycle.
figure() {
    awk -v key="$1 $2" 'index($0, key " ") == 1 { print $3 }' "$work/run.log" | tail -n 1
}
load_start=$(figure FIGURE load_start_ns)
load_end=$(figure FIGURE load_end_ns)
window_start=$(figure POWER window_start_ns)
window_end=$(figure POWER window_end_ns)
for value in "$load_start" "$load_end" "$window_start" "$window_end"; do
    [ -n "$value" ] || fail "the run printed no load window or no traced window"
done
if [ $((window_start - load_start)) -ne 0 ] || [ $((window_end - load_end)) -lt -20 ] || [ $((window_end - load_end)) -gt 20 ]; then
    fail "traced window $window_start to $window_end ns, the bench's load window $load_start to $load_end ns"
fi
echo "window $load_start to $load_end ns, traced $window_start to $window_end ns"

# GATE ENABLES
# One line per clock gate: instance, edges in the window, edges passed, edges
# with the test enable high.
awk '$1 == "GATE" { name = $2; sub(/^[^.]*\.dut\./, "", name); gsub(/\\/, "", name); print name, $3, $4, $5 }' \
    "$work/run.log" > "$work/gates.txt"
cells=$(grep -c "sg13g2_slgcp_1" "$netlist")
lines=$(wc -l < "$work/gates.txt")
[ "$lines" -eq "$cells" ] || fail "$lines gate counts for $cells clock gates in the netlist"
echo "$lines clock gates counted"
