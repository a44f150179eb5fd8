#!/bin/bash
set -euo pipefail

# The spare ECO stage with the existing wires held during its detailed
# route: a copy of flow/scripts/13_spare_eco.tcl that, before the router
# starts, marks every path of the chosen nets FIXED (tests/probes/wire_type.tcl)
# and, after the last antenna round, marks them ROUTED again.
#
#   tests/probes/eco_fixed_wires.sh clock|all [THREADS]
#
# clock holds the clock nets, all holds every net that the stage did not
# touch. It needs release 2.0's final database in build/base (make base),
# writes its database and reports in build/probes/eco_fixed_<kind>, and
# ends with tests/probes/eco_routes.py on the start and the result.
kind=${1:-}
threads=${2:-4}
case "$kind" in
  clock) select='[$net getSigType] ne "CLOCK"' ;;
  all) select='0' ;;
  *) echo "FAIL eco_fixed_wires: usage: $0 clock|all [THREADS]"; exit 1 ;;
esac
base=build/base/build/madiun/6_final.odb
if [ ! -f $base ]; then
  echo "FAIL eco_fixed_wires: no $base (make base)"
  exit 1
fi
out=build/probes/eco_fixed_$kind
rm -rf $out
mkdir -p $out

# THE STAGE'S COPY
stage=flow/scripts/13_spare_eco.tcl
anchor() {
  if [ "$(grep -cxF "$1" $stage)" != "$2" ]; then
    echo "FAIL eco_fixed_wires: '$1' is not in $stage $2 times"
    exit 1
  fi
}
anchor 'source $::env(FLOW_SCRIPTS)/common.tcl' 1
anchor 'detailed_route {*}$route_arguments' 1
anchor 'set rerouted [dict size $touched]' 1
awk -v select="$select" -v probes="$PWD/tests/probes" '
  $0 == "source $::env(FLOW_SCRIPTS)/common.tcl" {
    print; print "source " probes "/wire_type.tcl"; next
  }
  $0 == "detailed_route {*}$route_arguments" {
    print "set held_wires {}"
    print "foreach net [$block getNets] {"
    print "  if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getWire] eq \"NULL\" || " select "} { continue }"
    print "  set was [sig_masked $net]"
    print "  wire_type $net FIXED"
    print "  if {[sig_masked $net] ne $was} { utl::error FLW 990 \"[$net getName]: the rewritten wire differs\" }"
    print "  lappend held_wires $net"
    print "}"
    print "utl::info FLW 991 \"[llength $held_wires] nets held FIXED for the detailed route\""
    print; next
  }
  $0 == "set rerouted [dict size $touched]" {
    print "foreach net $held_wires { wire_type $net ROUTED }"
    print; next
  }
  { print }' $stage > $out/13_spare_eco.tcl

# RUN
make -s --eval 'probe-env: ; @printf "%s\n" '"'"'$(SPARE_ECO_ENV)'"'"'' probe-env PNR_OUT=$out > $out/env
sed -i "s/PNR_THREADS=[0-9]*/PNR_THREADS=$threads/g" $out/env
status=0
eval env $(cat $out/env) openroad -no_init -no_splash -exit $out/13_spare_eco.tcl > $out/stage.log 2>&1 || status=$?
grep -E "FLW-099[01]|FLW-0171|DRT-0199" $out/stage.log | tail -n 3 || true
if [ $status != 0 ] || [ ! -f $out/13_spare_eco.odb ]; then
  echo "FAIL eco_fixed_wires: the stage stopped (exit $status), see $out/stage.log"
  exit 1
fi
openroad -python -no_splash tests/probes/eco_routes.py $base $out/13_spare_eco.odb $out/reports/13_spare_eco.rpt 1000 \
  | grep -v '^untouched [^c]'
