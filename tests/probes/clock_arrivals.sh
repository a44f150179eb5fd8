#!/bin/bash
set -euo pipefail

# How far an ECO moved the core clock's arrival at each sink.
#
#   tests/probes/clock_arrivals.sh START.odb START_SPEF END.odb END_SPEF [MAX_MOVE_PS]
#
# START_SPEF and END_SPEF are the flow's SPEF prefixes: PREFIX_max.spef,
# PREFIX.spef and PREFIX_min.spef for the slow, typical and fast corners
# (the ECO stage writes build/madiun/13_before* for its start and
# build/madiun/13_spare_eco* for its result). The own check clock_tree runs
# on each, from a copy that also writes every sink's late arrival, and the
# probe prints each corner's skew in func mode to the femtosecond, the
# number of sinks that moved by more than 1 ps and the largest move. It
# fails when a sink moved by more than MAX_MOVE_PS (default 16, the skew
# margin of release 2.0), when the two sink sets differ, or when a run
# gives no arrivals.
if [ $# -lt 4 ] || [ $# -gt 5 ]; then
  echo "FAIL clock_arrivals: usage: $0 START.odb START_SPEF END.odb END_SPEF [MAX_MOVE_PS]"
  exit 1
fi
limit=${5:-16}
out=build/probes/clock_arrivals
rm -rf $out
mkdir -p $out

# A copy of the check that writes the arrivals it sorts
line='  set arrivals [lsort -real -index 0 $arrivals]'
if [ "$(grep -cxF "$line" scripts/checks/clock_tree.tcl)" != 1 ]; then
  echo "FAIL clock_arrivals: the sort of the arrivals is not in scripts/checks/clock_tree.tcl exactly once"
  exit 1
fi
cp scripts/checks/common.tcl $out/common.tcl
awk -v line="$line" '{ print } $0 == line {
  print "  set dump [open $::env(CHECK_OUT)/arrivals_${corner}_${mode}.txt w]"
  print "  foreach entry $arrivals { puts $dump [format \"%s %.6f\" [lindex $entry 1] [lindex $entry 0]] }"
  print "  close $dump"
}' scripts/checks/clock_tree.tcl > $out/clock_tree.tcl

run() {
  local side=$1 db=$2 spef=$3
  mkdir -p $out/$side/spef
  for pair in slow_1p08V_125C:_max typ_1p20V_25C: fast_1p32V_m40C:_min; do
    local file=${spef}${pair#*:}.spef
    if [ ! -f "$file" ]; then
      echo "FAIL clock_arrivals: no $file"
      exit 1
    fi
    ln -s "$(realpath "$file")" $out/$side/spef/${pair%%:*}.spef
  done
  CHECK_OUT=$out/$side CHECK_THREADS=1 CHECK_SDC=flow/sdc/madiun.sdc CHECK_SPEF_DIR=$out/$side/spef \
    CHECK_DB=$db QT_QPA_PLATFORM=offscreen \
    openroad -no_init -no_splash -threads 1 -exit $out/clock_tree.tcl > $out/$side.log 2>&1 || true
}
run start "$1" "$2" &
run end "$3" "$4" &
wait

status=0
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  a=$out/start/arrivals_${corner}_func.txt
  b=$out/end/arrivals_${corner}_func.txt
  for file in $a $b; do
    if [ ! -s $file ]; then
      echo "FAIL clock_arrivals: no arrivals in $file (see $out/*.log)"
      exit 1
    fi
  done
  if ! cmp -s <(cut -d' ' -f1 $a | sort) <(cut -d' ' -f1 $b | sort); then
    echo "FAIL clock_arrivals: $corner: the sinks differ"
    status=1
    continue
  fi
  join <(sort $a) <(sort $b) | awk -v corner=$corner -v limit=$limit '
    NR == 1 { emin = $2; emax = $2; fmin = $3; fmax = $3 }
    {
      if ($2 < emin) emin = $2; if ($2 > emax) emax = $2
      if ($3 < fmin) fmin = $3; if ($3 > fmax) fmax = $3
      d = ($3 - $2) * 1000; a = d < 0 ? -d : d
      if (a > 1) moved++
      if (a > worst) { worst = a; signed = d; pin = $1 }
    }
    END {
      printf "%s func: skew start %.6f ns, end %.6f ns (%+.3f ps); %d of %d sinks moved over 1 ps, most %+.3f ps at %s\n",
        corner, emax - emin, fmax - fmin, (fmax - fmin - emax + emin) * 1000, moved, NR, signed, pin
      if (worst > limit) { printf "FAIL clock_arrivals: %s: a sink moved %.3f ps, over %s ps\n", corner, worst, limit; exit 1 }
    }' || status=1
done
if [ $status = 0 ]; then
  echo "PASS clock_arrivals: no sink moved over $limit ps"
fi
exit $status
