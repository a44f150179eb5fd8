#!/usr/bin/env bash
set -uo pipefail

here=$(dirname "$0")
out=$POWER_OUT
db=${POWER_DB:-}
netlist=$POWER_NETLIST
bench=${POWER_BENCH:-workload}
started=$(date +%s)

fail() {
    echo "FAIL power estimate: $1"
    exit 1
}

mkdir -p "$out"
rm -f "$out/summary.txt" "$out/power.rpt" "$out/instances.tsv" "$out/times.txt"

# NETLIST
if [ -n "$db" ]; then
    [ -s "$db" ] || fail "$db is missing or empty"
    SCAN_DB=$db SCAN_NETLIST=$out/netlist.v openroad -no_init -no_splash -threads "$POWER_THREADS" -exit \
        "$here/../scan_sim/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
        || { tail -n 20 "$out/write_netlist.log"; fail "no netlist from $db"; }
    netlist=$out/netlist.v
fi
[ -s "$netlist" ] || fail "$netlist is missing or empty"
written=$(date +%s)

# ACTIVITY
case $bench in
    workload|idle) ;;
    *) fail "POWER_BENCH is $bench, not workload or idle" ;;
esac
"$here/run_$bench.sh" "$netlist" "$out/sim" || fail "the $bench simulation failed"
simulated=$(date +%s)

# POWER
POWER_DB=$db POWER_NETLIST=$netlist POWER_SAIF=$out/sim/$bench.saif POWER_SPEF=${POWER_SPEF:-} \
POWER_SDC=flow/sdc/madiun.sdc POWER_OUT=$out POWER_SCOPE=$POWER_SCOPE POWER_THREADS=$POWER_THREADS \
    openroad -no_init -no_splash -threads "$POWER_THREADS" -exit "$here/power.tcl" > "$out/power.log" 2>&1 \
    || { grep -E "ERROR|Error" "$out/power.log" | tail -n 5; fail "the power session failed, see $out/power.log"; }
analysed=$(date +%s)

label="${db:-$netlist}${POWER_SPEF:+ with $POWER_SPEF}"
python3 "$here/summary.py" --out "$out" --netlist "$netlist" --label "$label" --window "$bench" || fail "no summary"
{
    echo "netlist $((written - started)) s"
    cat "$out/sim/times.txt"
    echo "power $((analysed - simulated)) s"
    echo "total $(($(date +%s) - started)) s"
} | tee "$out/times.txt"
