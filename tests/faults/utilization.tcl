source scripts/checks/common.tcl

set check utilization
set out $check_out/faults/$check
file delete -force $out
file mkdir $out
set added_pct 3.0

# BAD INPUT
# Unplaced delay cells worth 3% of the core added to the scanned netlist,
# as if synthesis had grown before placement
set scan_db_file [expr {[info exists ::env(CHECK_SCAN_DB)] ? $::env(CHECK_SCAN_DB) :
  [file join [file dirname $::env(CHECK_DB)] 4_scan.odb]}]
require_file $check $scan_db_file
read_db $scan_db_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
set count [expr {int(ceil($added_pct / 100.0 * $core_area / $cell_area))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master utilization_fault_$i
}
write_db $out/bad_scan.odb
set added [expr {100.0 * $count * $cell_area / $core_area}]
puts [format "%d delay cells added, %.3f%% of the core" $count $added]

# GOOD AND BAD RUNS
proc figure {line} {
  if {![regexp {starting utilization ([\d.]+)%} $line -> value]} {
    return ""
  }
  return $value
}
set good [run_check scripts/checks/$check.tcl [list CHECK_OUT $out/good]]
set bad [run_check scripts/checks/$check.tcl [list CHECK_OUT $out/bad CHECK_SCAN_DB $out/bad_scan.odb]]
puts "good: $good"
puts "bad:  $bad"
set ok [expr {[string match "FAIL *starting utilization*" $bad] && [figure $good] ne "" && [figure $bad] ne ""
              && abs([figure $bad] - [figure $good] - $added) < 0.02}]
fault_verdict $check $ok [format "%.2f%% of the core added before placement, %s" $added $bad]
