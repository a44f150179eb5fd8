#!/bin/bash
set -euo pipefail

# The pad, clock cell and SRAM core models come from a sign-off bench build,
# which writes them beside its program. The RAM wrappers are the bench's own.
if [ $# -lt 1 ]; then
  echo "usage: tests/probes/tx_margin.sh MODELS_SV [TEST:SEED ...]"
  exit 2
fi
models=$1
shift
if ! grep -q "module SRAM_1P_behavioral_bm_bist" "$models"; then
  echo "FAIL $models holds no SRAM core model"
  exit 1
fi
runs=${*:-"workload:1 basic:2 config:4 errors:5 rates:9 multicast:10 counters:12"}
obj=build/probes/tx_margin
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# BUILD
rm -rf $obj
mkdir -p $obj
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module madiun_tb --prefix Vbench -o bench --Mdir $obj --output-split-cfuncs 1000 \
  -Itb -Irtl "$models" $files tb/ref_model.sv tb/madiun_tb.sv tests/probes/tx_margin_probe.sv \
  > $obj.build.log 2>&1 || { tail -n 20 $obj.build.log; echo "FAIL build"; exit 1; }
make -s -C $obj -f Vbench.mk -j 3 OPT_FAST=-O0 OPT_GLOBAL=-O0 >> $obj.build.log 2>&1 || { tail -n 20 $obj.build.log; echo "FAIL build"; exit 1; }

# RUN
# Three runs at a time.
for run in $runs; do
  test=${run%%:*}
  seed=${run##*:}
  $obj/bench +test=$test +seed=$seed +period_ns=8.695 > $obj.$test.log 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    sleep 1
  done
done
wait

# RESULTS
failed=0
for run in $runs; do
  test=${run%%:*}
  log=$obj.$test.log
  echo "== $test"
  grep -E "^PROBE (fill|wait|dry)|^BENCH" $log || true
  if ! grep -q "^BENCH PASS" $log; then
    echo "FAIL bench run $test did not pass"
    failed=1
  fi
  if ! grep -q "^PROBE fill" $log; then
    echo "FAIL no frame was measured in $test"
    failed=1
  fi
  if grep -q "^PROBE fill .* dry_with_words [1-9]" $log; then
    echo "FAIL a frame ran dry while its unpacker had its words in $test"
    failed=1
  fi
done
exit $failed
