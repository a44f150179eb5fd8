#!/bin/bash
set -euo pipefail

# The pad, clock cell and SRAM core models come from a sign-off bench build,
# which writes them beside its program.
if [ $# -lt 1 ]; then
  echo "usage: tests/probes/cut_through_start.sh MODELS_SV [LIMIT] [TEST:SEED ...]"
  exit 2
fi
models=$1
limit=${2:-8}
shift
if [ $# -gt 0 ]; then
  shift
fi
if ! grep -q "module SRAM_1P_behavioral_bm_bist" "$models"; then
  echo "FAIL $models holds no SRAM core model"
  exit 1
fi
runs=${*:-"basic:2 workload:1 multicast:10 errors:5 rates:9 counters:12"}
obj=build/probes/cut_through_start
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# BUILD
# The bench is kept while no source is newer, so that runs at other limits
# reuse it.
stale=yes
if [ -x $obj/bench ] && [ -z "$(find design.json rtl tb "$models" tests/probes/cut_through_start_probe.sv -newer $obj/bench)" ]; then
  stale=no
fi
if [ $stale = yes ]; then
  rm -rf $obj
  mkdir -p $obj
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module madiun_tb --prefix Vbench -o bench --Mdir $obj --output-split-cfuncs 1000 \
    -Itb -Irtl "$models" $files tb/ref_model.sv tb/madiun_tb.sv tests/probes/cut_through_start_probe.sv \
    > $obj.build.log 2>&1 || { tail -n 20 $obj.build.log; echo "FAIL build"; exit 1; }
  make -s -C $obj -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 >> $obj.build.log 2>&1 || { tail -n 20 $obj.build.log; echo "FAIL build"; exit 1; }
fi

# RUN
failed=0
rm -f $obj.starts
for run in $runs; do
  test=${run%%:*}
  seed=${run##*:}
  log=$obj.$test.$seed.log
  $obj/bench +test=$test +seed=$seed +period_ns=8.695 > $log 2>&1 || true
  echo "== $test seed $seed"
  grep -E "^PROBE|^BENCH" $log || true
  if ! grep -q "^BENCH PASS" $log; then
    echo "FAIL bench run $test seed $seed did not pass"
    failed=1
  fi
  grep "^PROBE start" $log | sed "s/^/$test:$seed /" >> $obj.starts || true
done

# HISTOGRAMS
# Uplink is port 0, the rooms are ports 1 to 3. A start is late when its
# egress took the frame only after the stored words had passed THRESHOLD, and
# uncontended when its egress was waiting, its threshold word and first read
# each won their bank at once, and the transmit path never refused the first
# byte. Histograms are given for uncontended starts, for every start whose
# egress was waiting, and for all starts.
awk -v limit="$limit" '
  function add(class, group, step, value) {
    count[class " " group " " step " " value]++
  }
  / incomplete / { incomplete++; next }
  {
    for (i = 1; i <= NF; i++) {
      if ($i == "port") port = $(i + 1)
      if ($i == "first_out") first = $(i + 1)
      if ($i == "queue") queue = $(i + 1)
    }
    side = (port == 0) ? "uplink" : "rooms"
    seen[first + 0]; seen[queue + 0]
    starts[side]++
    kinds = "all"
    if ($NF != "late") kinds = kinds " waiting"
    else late[side]++
    if ($NF == "uncontended") {
      kinds = kinds " uncontended"
      clean_starts[side]++
      if (queue + 0 > limit + 0) {
        over++
        print "OVER " $0
      }
    }
    n = split(kinds, list, " ")
    for (c = 1; c <= n; c++) {
      add(list[c], side, "first_out", first + 0)
      add(list[c], side, "queue", queue + 0)
      add(list[c], "port" port, "first_out", first + 0)
      add(list[c], "port" port, "queue", queue + 0)
    }
  }
  END {
    values = 0
    for (v in seen) sorted[++values] = v + 0
    for (i = 2; i <= values; i++) {
      v = sorted[i]
      for (j = i - 1; j >= 1 && sorted[j] > v; j--) sorted[j + 1] = sorted[j]
      sorted[j + 1] = v
    }
    split("uncontended waiting all", classes, " ")
    split("uplink rooms port1 port2 port3", groups, " ")
    for (c = 1; c <= 3; c++) {
      for (g = 1; g <= 5; g++) {
        for (s = 0; s < 2; s++) {
          step = s ? "queue" : "first_out"
          line = ""
          for (i = 1; i <= values; i++) {
            key = classes[c] " " groups[g] " " step " " sorted[i]
            if (key in count) line = line " " sorted[i] ":" count[key]
          }
          if (line != "") printf "HISTOGRAM %s %s %s%s\n", classes[c], groups[g], step, line
        }
      }
    }
    printf "STARTS uplink %d (uncontended %d, late %d) rooms %d (uncontended %d, late %d) incomplete %d\n",
           starts["uplink"], clean_starts["uplink"], late["uplink"],
           starts["rooms"], clean_starts["rooms"], late["rooms"], incomplete
    if (starts["uplink"] == 0 || starts["rooms"] == 0) {
      print "FAIL no cut-through start was measured on the uplink or on the rooms"
      exit 1
    }
    if (clean_starts["uplink"] == 0 || clean_starts["rooms"] == 0) {
      print "FAIL no uncontended start was measured on the uplink or on the rooms"
      exit 1
    }
    if (incomplete > 0) {
      printf "FAIL %d starts could not be followed to the transmit queue\n", incomplete
      exit 1
    }
    if (over > 0) {
      printf "FAIL %d uncontended starts wrote the first byte into the transmit queue after cycle %d\n", over, limit
      exit 1
    }
    printf "PASS every uncontended start wrote its first byte into the transmit queue by cycle %d\n", limit
  }
' $obj.starts || failed=1
exit $failed
