#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${1:-$root/rtl}
models=${2:-${DIRECTED_MODELS:-}}
if [ ! -d "$rtl_dir" ]; then
  echo "FAIL directed: no RTL folder $rtl_dir"
  exit 1
fi
rtl_dir=$(cd "$rtl_dir" && pwd)
if [ -n "$models" ] && [ -f "$models" ]; then
  models=$(cd "$(dirname "$models")" && pwd)/$(basename "$models")
fi
cd "$root"
out=${DIRECTED_OUT:-build/directed}
jobs=${DIRECTED_JOBS:-3}
export DIRECTED_TIMEOUT=${DIRECTED_TIMEOUT:-300}    # seconds per run
started=$(date +%s)

# The pad, clock cell and SRAM core models come from a sign-off bench build,
# which writes them beside its program. The RAM wrappers are the bench's own.
if [ -z "$models" ]; then
  models=$(ls -t build/signoff/*/bench/models.sv 2>/dev/null | head -n 1 || true)
fi
if [ -z "$models" ] || [ ! -f "$models" ] || ! grep -q "module SRAM_1P_behavioral_bm_bist" "$models"; then
  echo "FAIL directed: no models file with the SRAM core model; run 'signoff run signoff/madiun.toml --only bench' first or name one"
  exit 1
fi

# FILE LIST
# design.json gives the order. Its RTL entries are taken from the folder
# under test, the unpacker too wherever design.json keeps it.
files=$(python3 - "$rtl_dir" <<'EOF'
import json
import os
import sys

rtl = sys.argv[1]
for name in json.load(open("design.json"))["files"]:
    if os.path.basename(name) == "unpacker.sv":
        name = os.path.join(rtl, "unpacker.sv")
    elif name.startswith("rtl/"):
        name = os.path.join(rtl, name[len("rtl/"):])
    print(name)
EOF
) || { echo "FAIL directed: design.json could not be read"; exit 1; }
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "FAIL directed: $file is missing"
    exit 1
  fi
done

# BUILD
rm -rf "$out"
mkdir -p "$out/logs"
echo "directed: RTL from $rtl_dir, models from $models, output in $out"
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module directed_tb --prefix Vbench -o bench \
  --Mdir "$out/obj" --output-split-cfuncs 1000 -Itb -I"$rtl_dir" \
  "$models" $files tb/ref_model.sv tests/directed/directed_tb.sv \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; echo "FAIL directed: the bench did not build"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "FAIL directed: the bench did not build"; exit 1; }
built=$(date +%s)

# RUNS
# cut_through_rate: room 2's last byte from 120 cycles before to 360 after
# the start of the uplink frame for it. room_rate_write: that frame starts
# from 80 cycles after to 400 before the end of the frame on room 2's pins
# that carries a RATE write to room 2. rate_write: the request that raises
# the uplink's RATE ends from 64 cycles before to 352 after the start of the
# room frame for the uplink.
step=${DIRECTED_STEP:-16}
spacings=$(seq -120 "$step" 360)
leads=$(seq -80 "$step" 400)
write_ends=$(seq -64 "$step" 352)
{
  for offset in $spacings; do echo "cut_through_rate $offset"; done
  for offset in $leads; do echo "room_rate_write $offset"; done
  for offset in $write_ends; do echo "rate_write $offset"; done
  echo "uplink_enable 0"
  echo "cut_through_start 0"
} > "$out/runs.txt"
seed=${DIRECTED_SEED:-0}
while read -r test offset; do
  seed=$((seed + 1))
  echo "$test $offset $seed"
done < "$out/runs.txt" \
  | xargs -P "$jobs" -L 1 bash -c 'timeout "$DIRECTED_TIMEOUT" "$0"/obj/bench +test=$1 +offset=$2 +seed=$3 +period_ns=8.695 > "$0/logs/$1.$2.log" 2>&1' "$out"
finished=$(date +%s)

# RESULTS
verdict() {
  local log=$1
  if [ ! -f "$log" ] || ! grep -q "^BENCH " "$log"; then
    echo "none"
  elif grep -q "^BENCH FAIL" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    echo "fail"
  else
    echo "pass"
  fi
}

field() {
  grep -oP "^CASE .* $2 \K\S+" "$1" 2>/dev/null | head -n 1 || true
}

table() {
  local test=$1
  local title=$2
  local list=$3
  local failed=0
  local count=0
  local reasons=""
  printf "%-8s %-12s %-9s %-5s %-9s %-10s %-10s %s\n" "$title" path start rate FCS bytes TX_ERRORS verdict
  for offset in $list; do
    local log=$out/logs/$test.$offset.log
    local result
    result=$(verdict "$log")
    if [ "$result" = pass ] && ! grep -q "^CASE " "$log"; then
      result=none
    fi
    printf "%-8s %-12s %-9s %-5s %-9s %-10s %-10s %s\n" "$offset" "$(field "$log" path)" \
      "$(field "$log" start_after_ingress_end)" "$(field "$log" rate)" "$(field "$log" fcs)" \
      "$(field "$log" bytes)" "$(field "$log" tx_errors)" "$result"
    count=$((count + 1))
    if [ "$result" != pass ]; then
      failed=$((failed + 1))
      reasons+="  $offset: $(grep -m 1 -oP "^BENCH FAIL at .*?: \K.*" "$log" 2>/dev/null || echo "no verdict in $log")"$'\n'
    fi
  done
  printf "%s" "$reasons"
  echo "$failed $count" > "$out/$test.count"
}

echo
echo "Retrain of room 2 during the uplink frame for it (start: first byte out less last byte in, cycles)"
table cut_through_rate spacing "$spacings"
echo
echo "RATE of room 2 reaching it at the end of a frame, the uplink frame for it started lead cycles before that end"
table room_rate_write lead "$leads"
echo
echo "RATE of the uplink raised during the room frame for it"
table rate_write write_end "$write_ends"
echo
echo "Uplink enable"
enable_log=$out/logs/uplink_enable.0.log
grep -E "^ENABLE|^BENCH" "$enable_log" 2>/dev/null || echo "no output in $enable_log"
echo
echo "Cut-through start (core cycles from the grant of the THRESHOLD word's write to the first byte in the transmit queue)"
start_log=$out/logs/cut_through_start.0.log
grep -E "^EGRESS|^BENCH" "$start_log" 2>/dev/null || echo "no output in $start_log"

# VERDICTS
status=0
read -r spacing_fails spacing_count < "$out/cut_through_rate.count"
read -r lead_fails lead_count < "$out/room_rate_write.count"
read -r write_fails write_count < "$out/rate_write.count"
echo
if [ "$spacing_fails" = 0 ] && [ "$lead_fails" = 0 ] && [ "$write_fails" = 0 ]; then
  echo "PASS cut-through rate rule: $spacing_count retrain spacings, $lead_count room and $write_count uplink rate-write offsets"
else
  echo "FAIL cut-through rate rule: $spacing_fails of $spacing_count retrain spacings, $lead_fails of $lead_count room and $write_fails of $write_count uplink rate-write offsets failed"
  status=1
fi
case $(verdict "$enable_log") in
  pass)
    echo "PASS uplink enable: requests answered with bit 0 clear and set, data stopped and counted while clear"
    ;;
  fail)
    echo "FAIL uplink enable: $(grep -m 1 -oP "^BENCH FAIL at .*?: \K.*" "$enable_log")"
    status=1
    ;;
  *)
    echo "FAIL uplink enable: no verdict in $enable_log"
    status=1
    ;;
esac
start_result=$(verdict "$start_log")
if [ "$start_result" = pass ] && ! grep -q "^CASE " "$start_log"; then
  start_result=none
fi
case $start_result in
  pass)
    echo "PASS cut_through_start: $(field "$start_log" uncontended) starts without contention on the four egress ports, the latest in cycle $(field "$start_log" worst_cycle) of 0 to $(field "$start_log" bound)"
    ;;
  fail)
    echo "FAIL cut_through_start: $(grep -m 1 -oP "^BENCH FAIL at .*?: \K.*" "$start_log")"
    status=1
    ;;
  *)
    echo "FAIL cut_through_start: no verdict in $start_log"
    status=1
    ;;
esac
echo "directed: build $((built - started)) s, runs $((finished - built)) s on $jobs jobs"
exit $status
