#!/bin/bash
set -euo pipefail

# The cell and RAM models come from a sign-off bench build, which writes them
# beside its program.
if [ $# -lt 1 ]; then
  echo "usage: tests/probes/load_refusal.sh MODELS_SV [SEED] [BANKS]"
  exit 2
fi
models=$1
seed=${2:-5}
banks=${3:-8}
obj=build/probes/load_refusal_$banks
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
defines=""
if [ "$banks" != 8 ]; then
  defines="-DMADIUN_BANKS=$banks"
fi

# BUILD
mkdir -p build/probes
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY $defines \
  --top-module madiun_tb --prefix Vbench -o bench --Mdir $obj --output-split-cfuncs 1000 \
  -Itb -Irtl "$models" $files tb/ref_model.sv tb/madiun_tb.sv tests/probes/load_refusal_probe.sv \
  > $obj.build.log 2>&1
make -s -C $obj -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 >> $obj.build.log 2>&1

# RUN
$obj/bench +test=errors +seed=$seed +period_ns=8.695 > $obj.log 2>&1 || true
grep -E "^PROBE|^BENCH" $obj.log
count=$(grep -c "^PROBE" $obj.log || true)
if [ "$count" -eq 0 ]; then
  echo "FAIL no refusal reached a packer's load cycle"
  exit 1
fi
echo "PASS $count refusals in the load cycle"
