#!/usr/bin/env bash
set -uo pipefail

[ $# -eq 2 ] || { echo "usage: bist_sim_faults.sh GOOD_NETLIST WORK_DIR"; exit 2; }

netlist=$1
work=$2
here=$(dirname "$0")
failed=0

# FAULTS
# Each fault gives one instance of the good netlist a broken model from
# fault_cells.sv. Fields: name, cell, instance pattern, model, words that the
# failing verdict must contain.
faults=(
    "bank_bit|RM_IHPSG13_1P_512x64_c2_bm_bist|g_bank\\[5\\]\\.\\S*u_macro|_stuck|lowest failing macro 5 of"
    "descriptor_address|RM_IHPSG13_1P_512x16_c2_bm_bist|u_desc_ram\\.\\S*u_macro|_alias|lowest failing macro 9 of"
    "done_pin|sg13g2_IOPadOut16mA|u_pad_p0_txv|_stuck|done never rose"
)

for fault in "${faults[@]}"; do
    IFS='|' read -r name cell instance model expected <<< "$fault"
    mkdir -p "$work/$name"
    bad=$work/$name/madiun_bad.v
    sed -E "s/^(\\s*)$cell (\\\\?\\S*$instance\\s)/\\1$cell$model \\2/" "$netlist" > "$bad"
    edits=$(grep -cE "^\\s*$cell$model " "$bad")
    target=$(grep -E "^\\s*$cell$model " "$bad" | awk '{print $2}' | tr -d '\\' | head -n 1)
    if [ "$edits" != 1 ]; then
        echo "FAIL bist_sim fault: $name, $edits instances matched instead of one"
        failed=1
        continue
    fi
    "$here/run_bist_sim.sh" "$bad" "$work/$name" "$here/fault_cells.sv" > "$work/$name/run.log" 2>&1
    status=$?
    verdict=$(grep -E "^(PASS|FAIL) bist_sim: " "$work/$name/run.log" | tail -n 1)
    if [ $status -eq 0 ]; then
        echo "FAIL bist_sim fault: $name passed the BIST simulation"
        failed=1
    elif [[ "$verdict" != *"$expected"* ]]; then
        echo "FAIL bist_sim fault: $name, expected \"$expected\", got: ${verdict:-no verdict}"
        failed=1
    else
        echo "PASS bist_sim fault: $name ($cell$model at $target), ${verdict#FAIL bist_sim: }"
    fi
done
exit $failed
