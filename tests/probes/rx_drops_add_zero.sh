#!/bin/bash
set -euo pipefail

# The mutant holds the RX_DROPS add enable at 1, so the add is of zero
# when no drop event came. The proof matches registers by name and must
# close. The same change on the RX_FRAMES count adds 1 in every cycle, and
# the proof must fail on it.
out=build/probes/rx_drops_add_zero
rm -rf $out
mkdir -p $out

# MUTANTS
mutate() {
  local pattern=$1 file=$2
  if [ "$(grep -c "$pattern" rtl/reg_file.sv)" != 1 ]; then
    echo "FAIL '$pattern' is not in rtl/reg_file.sv exactly once"
    exit 1
  fi
  sed "s/$pattern/end else if (1'b1) begin/" rtl/reg_file.sv > $file
}
mutate "end else if (drop_events != 2'd0) begin" $out/add_zero.sv
mutate "end else if (rx_stored\[p\]) begin" $out/frames_always.sv

# PROOF
prove() {
  local mutant=$1 log=$2
  cat > $out/${log}.ys <<SCRIPT
read_slang rtl/reg_file.sv
hierarchy -top reg_file
proc
async2sync
opt_clean
rename reg_file gold
design -stash gold
read_slang $mutant
hierarchy -top reg_file
proc
async2sync
opt_clean
rename reg_file gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
SCRIPT
  yosys -q -l $out/$log.log $out/${log}.ys > /dev/null 2>&1
}

failed=0
if prove $out/add_zero.sv add_zero && grep -q "0 are unproven" $out/add_zero.log; then
  echo "PASS add of zero: $(grep -m1 -o "Of those cells .*" $out/add_zero.log)"
else
  echo "FAIL add of zero not proved equivalent, see $out/add_zero.log"
  failed=1
fi
if prove $out/frames_always.sv frames_always; then
  echo "FAIL bad input: RX_FRAMES counting every cycle was proved equivalent"
  failed=1
elif grep -q "unproven \$equiv cells in 'equiv_status -assert'" $out/frames_always.log; then
  echo "PASS bad input: $(grep -m1 -o "Found a total of .*" $out/frames_always.log)"
else
  echo "FAIL bad input: the proof stopped without a verdict, see $out/frames_always.log"
  failed=1
fi
exit $failed
