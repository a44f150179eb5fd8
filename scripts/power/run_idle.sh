#!/usr/bin/env bash
set -uo pipefail

[ $# -eq 2 ] || { echo "usage: run_idle.sh NETLIST WORK_DIR"; exit 2; }

netlist=$1
work=$2
threads=${POWER_THREADS:-4}
seed=${POWER_SEED:-1}
idle_cycles=${POWER_IDLE_CYCLES:-20000}
build_limit=${POWER_BUILD_LIMIT:-2400}
run_limit=${POWER_RUN_LIMIT:-1800}
here=$(dirname "$0")

fail() {
    echo "FAIL power idle: $1"
    exit 1
}

source "$here/sim_common.sh"

[ -s "$netlist" ] || fail "$netlist is missing or empty"
# The bench's SRAM wrappers take their fault settings from its model package.
for file in "$here/idle_tb.sv" tb/ref_model.sv; do
    [ -s "$file" ] || fail "$file is missing"
done
mkdir -p "$work"
rm -rf "$work/obj" "$work/run.log" "$work/idle.saif" "$work/gates.txt"

start=$(date +%s)
cell_models

# BUILD
status=0
timeout "$build_limit" verilator "${verilator_options[@]}" --top-module madiun_idle_tb -Mdir "$work/obj" \
    "${model_files[@]}" "$netlist" tb/ref_model.sv "$here/idle_tb.sv" "$here/workload_main.cpp" \
    > "$work/build.log" 2>&1 || status=$?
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
timeout "$run_limit" "$work/obj/bench" +seed="$seed" +idle_cycles="$idle_cycles" \
    +verilator+seed+"$seed" +verilator+rand+reset+2 +saif="$work/idle.saif" +scope=madiun_idle_tb.dut \
    > "$work/run.log" 2>&1 || status=$?
finished=$(date +%s)
echo "build $((built - start)) s, run $((finished - built)) s" | tee "$work/times.txt"
[ $status -eq 124 ] && fail "simulation timed out after $run_limit s"
grep -q "^IDLE PASS" "$work/run.log" || { tail -n 20 "$work/run.log"; fail "the idle run did not pass (exit $status)"; }
[ $status -eq 0 ] || fail "simulation exit $status after a pass"
[ -s "$work/idle.saif" ] || fail "no SAIF written"

keep_top madiun_idle_tb "$work/idle.saif"

# WINDOW
# The SAIF must cover the bench's idle window, which holds exactly the
# asked number of core cycles. The clock's half period of 4.3475 ns is
# rounded to the picosecond, so a core cycle lasts 8.696 ns here.
window_start=$(figure POWER window_start_ns)
window_end=$(figure POWER window_end_ns)
saif_ps=$(figure POWER saif_ps)
for value in "$window_start" "$window_end" "$saif_ps"; do
    [ -n "$value" ] || fail "the run printed no idle window"
done
difference=$((saif_ps - 1000 * (window_end - window_start)))
[ ${difference#-} -le 1000 ] || fail "traced $saif_ps ps, the bench's window $window_start to $window_end ns"
grep -q "^(DURATION $saif_ps)" "$work/idle.saif" || fail "the SAIF's duration is not the traced $saif_ps ps"
edges=$(awk '$1 == "(clk_core" { for (i = 2; i < NF; i++) if ($i == "(TC") print $(i + 1) + 0; exit }' "$work/idle.saif")
[ -n "$edges" ] || fail "no toggle count of clk_core in the SAIF"
[ $((edges - 2 * idle_cycles)) -ge -2 ] && [ $((edges - 2 * idle_cycles)) -le 2 ] \
    || fail "clk_core toggled $edges times in the SAIF, $idle_cycles core cycles expected"
echo "$(figure IDLE ready_if_cycles) interface cycles to ready, window $window_start to $window_end ns"

gate_counts "$netlist"
