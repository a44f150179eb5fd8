#!/usr/bin/env bash
set -uo pipefail

[ $# -eq 3 ] || { echo "usage: run_scan_sim.sh NETLIST CHAIN_MAP WORK_DIR"; exit 2; }

netlist=$1
chain_map=$2
work=$3
threads=${SCAN_SIM_THREADS:-3}
seed=${SCAN_SIM_SEED:-1}
activity=${SCAN_SIM_ACTIVITY:-}
build_limit=${SCAN_SIM_BUILD_LIMIT:-3600}
run_limit=${SCAN_SIM_RUN_LIMIT:-900}
here=$(dirname "$0")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "FAIL scan_sim: $1"
    exit 1
}

for file in "$netlist" "$chain_map"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$work"
rm -rf "$work/obj" "$work/sim.log"
if [ -n "$activity" ]; then
    mkdir -p "$(dirname "$activity")"
    rm -f "$activity"
fi

# CELL MODELS
SCAN_CELLS=$work/cells.v yosys -q -c "$here/gen_cells.tcl" -l "$work/cells.log" > /dev/null 2>&1 \
    || fail "no cell models from the Liberty, see $work/cells.log"

# CHAIN MAP AS HIERARCHICAL REFERENCES
# The map lists chain, position and flop. Chains must be 0 to 15 and each
# must run from position 0 without a gap.
awk '
    function reference(name) {
        return name ~ /^[A-Za-z_][A-Za-z0-9_$]*$/ ? name : "\\" name " "
    }
    NF != 3 || $1 !~ /^[0-9]+$/ || $1 > 15 || $2 !~ /^[0-9]+$/ {
        printf "map line %d is not a chain from 0 to 15, a position and a flop: %s\n", NR, $0 > "/dev/stderr"
        bad = 1
        exit 1
    }
    {
        if (($1, $2) in flop) {
            printf "map line %d repeats position %d of chain %d\n", NR, $2, $1 > "/dev/stderr"
            bad = 1
            exit 1
        }
        flop[$1, $2] = reference($3)
        if ($2 + 1 > length_of[$1]) length_of[$1] = $2 + 1
        rows++
    }
    END {
        if (bad) exit 1
        start = 0
        longest = 0
        for (chain = 0; chain < 16; chain++) {
            count = length_of[chain] + 0
            lengths = lengths (chain ? ", " : "") count
            starts = starts (chain ? ", " : "") start
            start += count
            if (count > longest) longest = count
        }
        if (start != rows) {
            printf "chain map has %d flops but its positions span %d\n", rows, start > "/dev/stderr"
            exit 1
        }
        printf "localparam int FLOPS = %d;\n", rows
        printf "localparam int LONGEST = %d;\n", longest
        printf "localparam int CHAIN_LENGTH [16] = '\''{%s};\n", lengths
        printf "localparam int CHAIN_START [16] = '\''{%s};\n", starts
        printf "logic [FLOPS-1:0] flop_q;\n"
        printf "logic [FLOPS-1:0] flop_d;\n"
        flop_index = 0
        for (chain = 0; chain < 16; chain++) {
            for (position = 0; position < length_of[chain]; position++) {
                printf "assign flop_q[%d] = dut.%s.Q;\n", flop_index, flop[chain, position]
                printf "assign flop_d[%d] = dut.%s.D;\n", flop_index, flop[chain, position]
                flop_index++
            }
        }
    }' "$chain_map" > "$work/scan_map.svh" 2> "$work/scan_map.log" \
    || fail "$(head -n 1 "$work/scan_map.log")"

# BUILD
# The SRAMs take the kit's functional view. The pads take stand-ins, see
# pad_cells.sv. With an activity file the second load is traced for the
# shift-mode power, including the cells that synthesis named with a leading
# underscore, which Verilator leaves out of a trace by default.
trace=()
[ -n "$activity" ] && trace=(--trace-vcd --trace-underscore)
start=$(date +%s)
status=0
timeout "$build_limit" verilator --binary --timing -j "$threads" --build-jobs "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module scan_tb "${trace[@]}" \
    --x-initial unique --x-assign unique \
    -Mdir "$work/obj" -o scan_tb -I"$work" \
    "$work/cells.v" "$here/hand_cells.sv" \
    "$here/pad_cells.sv" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
    "$netlist" "$here/scan_tb.sv" > "$work/build.log" 2>&1 || status=$?
built=$(date +%s)
if [ $status -ne 0 ]; then
    grep -E "%Error" -A3 "$work/build.log" | head -n 40 || true
    [ $status -eq 124 ] && fail "build timed out after $build_limit s"
    fail "build failed (exit $status), see $work/build.log"
fi

# RUN
# Flops without a reset start from random values.
status=0
timeout "$run_limit" "$work/obj/scan_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    ${activity:+"+activity=$activity"} > "$work/sim.log" 2>&1 || status=$?
finished=$(date +%s)
grep -E "^chain|flops on" "$work/sim.log" || true
echo "build $((built - start)) s, run $((finished - built)) s"

verdict=$(grep -E "^(PASS|FAIL) scan_sim: " "$work/sim.log" | tail -n 1)
[ $status -eq 124 ] && fail "simulation timed out after $run_limit s"
[ -n "$verdict" ] || { tail -n 20 "$work/sim.log"; fail "no verdict from the simulation (exit $status)"; }
if [ -n "$activity" ] && [ ! -s "$activity" ]; then
    fail "no activity written to $activity"
fi
echo "$verdict"
case "$verdict" in
    PASS*) [ $status -eq 0 ] || fail "simulation exit $status after a pass" ;;
    *) exit 1 ;;
esac
