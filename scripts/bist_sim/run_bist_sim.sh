#!/usr/bin/env bash
set -uo pipefail

[ $# -ge 2 ] || { echo "usage: run_bist_sim.sh NETLIST WORK_DIR [EXTRA_SOURCE ...]"; exit 2; }

netlist=$1
work=$2
shift 2
extra=("$@")
threads=${BIST_SIM_THREADS:-3}
seed=${BIST_SIM_SEED:-1}
build_limit=${BIST_SIM_BUILD_LIMIT:-3600}
run_limit=${BIST_SIM_RUN_LIMIT:-900}
here=$(dirname "$0")
scan_sim=$here/../scan_sim
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "FAIL bist_sim: $1"
    exit 1
}

[ -s "$netlist" ] || fail "$netlist is missing or empty"
for file in "${extra[@]}"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$work"
rm -rf "$work/obj" "$work/sim.log"

# CELL MODELS
# Standard cells come from the Liberty, as for the scan simulation.
SCAN_CELLS=$work/cells.v yosys -q -c "$scan_sim/gen_cells.tcl" -l "$work/cells.log" > /dev/null 2>&1 \
    || fail "no cell models from the Liberty, see $work/cells.log"

# BUILD
start=$(date +%s)
status=0
timeout "$build_limit" verilator --binary --timing -j "$threads" --build-jobs "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module bist_tb \
    --x-initial unique --x-assign unique \
    -Mdir "$work/obj" -o bist_tb \
    "$work/cells.v" "$scan_sim/hand_cells.sv" "$scan_sim/pad_cells.sv" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
    "${extra[@]}" "$netlist" "$here/bist_tb.sv" > "$work/build.log" 2>&1 || status=$?
built=$(date +%s)
if [ $status -ne 0 ]; then
    grep -E "%Error" -A3 "$work/build.log" | head -40
    [ $status -eq 124 ] && fail "build timed out after $build_limit s"
    fail "build failed (exit $status), see $work/build.log"
fi

# RUN
# Flops without a reset and the SRAM arrays start from random values.
status=0
timeout "$run_limit" "$work/obj/bist_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    > "$work/sim.log" 2>&1 || status=$?
finished=$(date +%s)
echo "build $((built - start)) s, run $((finished - built)) s"

verdict=$(grep -E "^(PASS|FAIL) bist_sim: " "$work/sim.log" | tail -n 1)
[ $status -eq 124 ] && fail "simulation timed out after $run_limit s"
[ -n "$verdict" ] || { tail -n 20 "$work/sim.log"; fail "no verdict from the simulation (exit $status)"; }
echo "$verdict"
case "$verdict" in
    PASS*) [ $status -eq 0 ] || fail "simulation exit $status after a pass" ;;
    *) exit 1 ;;
esac
