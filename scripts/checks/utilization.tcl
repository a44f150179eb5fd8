source [file join [file dirname [info script]] common.tcl]

set check utilization
set limit_pct 52.0

require_file $check $::env(CHECK_DB)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# STARTING UTILIZATION
# Cells and macros of the synthesized netlist over the core that the pad
# ring leaves, as the rows were laid before the macros cut them. Scan flops,
# ties, the clock tree and repair come later and do not count.
proc um2 {width height} {
  return [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
}

set core [$block getCoreArea]
set core_area [um2 [$core dx] [$core dy]]
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [um2 [$master getWidth] [$master getHeight]]}]
    incr cell_count
    if {[$inst isPlaced]} {
      incr placed
    }
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 [$master getWidth] [$master getHeight]]}]
    incr macro_count
  }
}
if {$core_area == 0 || $cell_count == 0} {
  verdict $check 0 "$::env(CHECK_DB) has no core or no cells"
}
set row_area 0.0
foreach row [$block getRows] {
  set bbox [$row getBBox]
  set row_area [expr {$row_area + [um2 [$bbox dx] [$bbox dy]]}]
}
# Spare cells that an ECO added to the layout count as netlist cells
set spare_area 0.0
if {[info exists ::env(CHECK_SPARE_REPORT)] && $::env(CHECK_SPARE_REPORT) ne ""} {
  require_file $check $::env(CHECK_SPARE_REPORT)
  set handle [open $::env(CHECK_SPARE_REPORT)]
  set found [regexp -line {^spare_area_um2 ([0-9.]+)$} [read $handle] -> spare_area]
  close $handle
  if {!$found} {
    verdict $check 0 "$::env(CHECK_SPARE_REPORT) gives no spare cell area"
  }
}
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]

set report [open $check_out/$check.rpt w]
puts $report "database        $::env(CHECK_DB)"
puts $report [format "core            %.2f x %.2f um, %.0f um2" [ord::dbu_to_microns [$core dx]] \
  [ord::dbu_to_microns [$core dy]] $core_area]
puts $report [format "cells           %d, %.0f um2 (%d placed)" $cell_count $cell_area $placed]
puts $report [format "spare cells     %.0f um2" $spare_area]
puts $report [format "macros          %d, %.0f um2" $macro_count $macro_area]
puts $report [format "rows after cut  %.0f um2, cells fill %.1f%% of them" $row_area [expr {100.0 * $cell_area / $row_area}]]
puts $report [format "utilization     %.2f%%" $utilization]
close $report
puts [exec cat $check_out/$check.rpt]

# Placed cells mean the database is past the floorplan, with repair in it
if {$placed > 0} {
  verdict $check 0 [format "utilization %.2f%%, but %d cells are placed, so this is no floorplan database" \
    $utilization $placed]
}
verdict $check [expr {$utilization <= $limit_pct}] [format "starting utilization %.2f%% (limit %.0f%%), cells %.0f um2, spare cells %.0f um2 and macros %.0f um2 over a core of %.0f um2" \
  $utilization $limit_pct $cell_area $spare_area $macro_area $core_area]
