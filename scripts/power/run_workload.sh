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

fail() {
    echo "FAIL power workload: $1"
    exit 1
}

source "$here/sim_common.sh"

[ -s "$netlist" ] || fail "$netlist is missing or empty"
for file in tb/madiun_tb.sv tb/ref_model.sv; do
    [ -s "$file" ] || fail "$file is missing"
done
mkdir -p "$work"
rm -rf "$work/obj" "$work/run.log" "$work/workload.saif" "$work/gates.txt"

start=$(date +%s)
cell_models

# BUILD
status=0
timeout "$build_limit" verilator "${verilator_options[@]}" --top-module madiun_tb -Mdir "$work/obj" \
    "${model_files[@]}" "$netlist" tb/ref_model.sv tb/madiun_tb.sv \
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
timeout "$run_limit" "$work/obj/bench" +test=workload +seed="$seed" +period_ns=8.695 \
    +verilator+seed+"$seed" +verilator+rand+reset+2 +saif="$work/workload.saif" +scope=madiun_tb.dut \
    > "$work/run.log" 2>&1 || status=$?
finished=$(date +%s)
echo "build $((built - start)) s, run $((finished - built)) s" | tee "$work/times.txt"
[ $status -eq 124 ] && fail "simulation timed out after $run_limit s"
grep -q "^BENCH PASS" "$work/run.log" || { tail -n 20 "$work/run.log"; fail "the workload run did not pass (exit $status)"; }
[ $status -eq 0 ] || fail "simulation exit $status after a pass"
[ -s "$work/workload.saif" ] || fail "no SAIF written"

keep_top madiun_tb "$work/workload.saif"

# WINDOW
# The traced window must be the bench's own load window, to one interface
# cycle.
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

gate_counts "$netlist"
