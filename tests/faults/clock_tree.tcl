source scripts/checks/common.tcl

set check clock_tree
set out $check_out/faults/$check
file delete -force $out
file mkdir $out
set delay_cells 4

# BAD INPUT
# Four delay cells in front of the latest clk_core sink at the slow corner,
# about 2.5 ns more on one branch of the tree
require_file $check $::env(CHECK_DB)
read_db $::env(CHECK_DB)
read_corner_views slow_1p08V_125C
set ::SDC_MODE func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set latest ""
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  set arrival [get_property $pin arrival_max_rise]
  if {$latest eq "" || $arrival > $latest_arrival} {
    set latest $pin
    set latest_arrival $arrival
  }
}
set bbox [[[sta::sta_to_db_pin $latest] getInst] getBBox]
set location [list [ord::dbu_to_microns [$bbox xMin]] [ord::dbu_to_microns [$bbox yMin]]]
for {set i 0} {$i < $delay_cells} {incr i} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $latest] -location $location \
    -buffer_name clock_fault_delay$i
}
write_db $out/bad.odb
puts "[get_full_name $latest] gets $delay_cells delay cells"

# GOOD AND BAD RUNS
# Both on placement parasitics, so that the new cells' wires count alike
proc skew {line} {
  if {![regexp {skew ([\d.]+) ns} $line -> value]} {
    return ""
  }
  return $value
}
set good [run_check scripts/checks/$check.tcl [list CHECK_SPEF_DIR estimate CHECK_OUT $out/good]]
set bad [run_check scripts/checks/$check.tcl [list CHECK_SPEF_DIR estimate CHECK_OUT $out/bad CHECK_DB $out/bad.odb]]
puts "good: $good"
puts "bad:  $bad"
set ok [expr {[string match "FAIL *" $bad] && [skew $good] ne "" && [skew $bad] ne ""
              && [skew $bad] > [skew $good] + 1.0}]
fault_verdict $check $ok "$delay_cells delay cells on one clock branch, $bad"
