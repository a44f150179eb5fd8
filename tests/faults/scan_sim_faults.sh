#!/usr/bin/env bash
set -uo pipefail

[ $# -eq 3 ] || { echo "usage: scan_sim_faults.sh GOOD_NETLIST CHAIN_MAP WORK_DIR"; exit 2; }

netlist=$1
chain_map=$2
work=$3
here=$(dirname "$0")
failed=0

# Each fault spoils a copy of the good netlist on one chain, and the
# simulation must fail on that chain alone.
for fault in swap:0 open_si:1; do
    name=${fault%:*}
    chain=${fault#*:}
    mkdir -p "$work/$name"
    if ! tclsh "$here/scan_netlist_fault.tcl" "$name" "$netlist" "$chain_map" "$work/$name/madiun_bad.v" \
        > "$work/$name/fault.log" 2>&1; then
        echo "FAIL scan_sim fault: $name, no bad netlist, see $work/$name/fault.log"
        failed=1
        continue
    fi
    "$here/../../scripts/scan_sim/run_scan_sim.sh" "$work/$name/madiun_bad.v" "$chain_map" "$work/$name" \
        > "$work/$name/run.log" 2>&1
    status=$?
    verdict=$(grep -E "^(PASS|FAIL) scan_sim: " "$work/$name/run.log" | tail -n 1)
    if [ $status -eq 0 ]; then
        echo "FAIL scan_sim fault: $name passed the scan simulation"
        failed=1
    elif [[ "$verdict" != *"(chains $chain)"* ]]; then
        echo "FAIL scan_sim fault: $name, expected chain $chain alone to fail, got: ${verdict:-no verdict}"
        failed=1
    else
        echo "PASS scan_sim fault: $name ($(cat "$work/$name/fault.log")) failed chain $chain alone"
        grep "FAIL$" "$work/$name/run.log" | sed 's/^/      /'
    fi
done
exit $failed
