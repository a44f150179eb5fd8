#!/bin/bash
set -euo pipefail

# The pad, clock cell and SRAM core models come from a sign-off bench build,
# which writes them beside its program. The RAM wrappers are the bench's own.
if [ $# -ge 1 ]; then
  models=$1
else
  models=$(ls -t build/signoff/*/bench/models.sv 2>/dev/null | head -n 1 || true)
fi
if [ -z "$models" ] || ! grep -q "module SRAM_1P_behavioral_bm_bist" "$models"; then
  echo "FAIL no models file with the SRAM core model; run 'signoff run signoff/madiun.toml --only bench' first or name one"
  exit 1
fi

# Each run holds the reads of one egress port (seed:mask).
runs="1:1 2:2 3:4 4:8"
out=build/tx_margin
mkdir -p $out

# BUILD
design=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
grep -q "rtl/unpacker.sv" <<< "$design" || { echo "FAIL design.json does not name rtl/unpacker.sv"; exit 1; }
cp rtl/unpacker.sv $out/unpacker_rel20.sv
patch -s --no-backup-if-mismatch -r - $out/unpacker_rel20.sv < tests/tx_margin/release_2_0_unpacker.patch \
  || { echo "FAIL tests/tx_margin/release_2_0_unpacker.patch does not apply to rtl/unpacker.sv"; exit 1; }
build() {
  local name=$1
  local unpacker=$2
  local files=${design/rtl\/unpacker.sv/$unpacker}
  rm -rf $out/$name
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --top-module tx_margin_tb --prefix Vbench -o bench \
    --Mdir $out/$name --output-split-cfuncs 1000 -Itb -Irtl \
    "$models" $files tb/ref_model.sv tests/tx_margin/tx_margin_tb.sv \
    > $out/$name.build.log 2>&1 || { tail -n 20 $out/$name.build.log; echo "FAIL build $name"; exit 1; }
  make -s -C $out/$name -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $out/$name.build.log 2>&1 \
    || { tail -n 20 $out/$name.build.log; echo "FAIL build $name"; exit 1; }
}
build rel20 $out/unpacker_rel20.sv
build present rtl/unpacker.sv

# RUN
for name in rel20 present; do
  for run in $runs; do
    seed=${run%%:*}
    mask=${run##*:}
    $out/$name/bench +seed=$seed +hold=$mask +period_ns=8.695 > $out/$name.hold$mask.log 2>&1 &
  done
  wait
done

# RESULTS
failed=0
printf "%-6s %-5s %-7s %-7s %-12s %-8s %-10s %s\n" rtl port frames dry "dry bytes" lowest head/body verdict
for name in rel20 present; do
  for run in $runs; do
    mask=${run##*:}
    log=$out/$name.hold$mask.log
    port=$(grep -oP "^TXMARGIN port \K\d(?= held)" $log || echo "-")
    frames=$(grep -oP "^TXMARGIN port \d held .* frames \K\d+" $log || echo "-")
    dry=$(grep -oP "^TXMARGIN port \d held .* dry \K\d+" $log || echo "-")
    lowest=$(grep -oP "^TXMARGIN lowest_fill \K\d+" $log || echo "-")
    parts=$(grep -oP "^TXMARGIN lowest_fill \d+ head \K\d+ body \d+" $log | sed "s/ body /\//" || echo "-")
    spots=$(grep -oP "^TXMARGIN dry .* after \K\d+" $log | sort -n | sed -n "1p;\$p" | paste -sd- || true)
    if grep -q "^BENCH PASS" $log && ! grep -q "^BENCH FAIL" $log; then
      verdict=pass
    else
      verdict=fail
    fi
    printf "%-6s %-5s %-7s %-7s %-12s %-8s %-10s %s\n" $name "$port" "$frames" "$dry" "${spots:--}" "$lowest" "$parts" $verdict

    if [ $name = rel20 ]; then
      if [ $verdict = pass ] || [ "$dry" = "-" ] || [ "$dry" = 0 ] || ! grep -q "inverted FCS" $log; then
        echo "FAIL release 2.0 with reads held on port mask $mask did not run dry at the pins; see $log"
        failed=1
      fi
    else
      if [ $verdict = fail ] || [ "$dry" != 0 ] || [ "$lowest" = "-" ] || [ "$lowest" = 0 ]; then
        echo "FAIL the present unpacker with reads held on port mask $mask did not pass; see $log"
        failed=1
      fi
    fi
  done
done
for run in $runs; do
  grep -m 1 "inverted FCS" $out/rel20.hold${run##*:}.log || true
done

if [ $failed = 0 ]; then
  echo "PASS release 2.0 runs dry with every read held 7 cycles, the present unpacker does not"
fi
exit $failed
