source [file join [file dirname [info script]] common.tcl]

set check utilization
set limit_pct 52.0

proc um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc is_tie {master} {
  return [expr {[$master getName] in {sg13g2_tiehi sg13g2_tielo}}]
}

proc is_spare {inst} {
  return [regexp {^spare_\d+_} [$inst getName]]
}

# STARTING NETLIST
# The scanned netlist as the scan stage wrote it. Placement splits its tie
# cells to one per pin before global placement, so they are counted in the
# layout below instead.
set scan_db_file [expr {[info exists ::env(CHECK_SCAN_DB)] ? $::env(CHECK_SCAN_DB) :
  [file join [file dirname $::env(CHECK_DB)] 4_scan.odb]}]
require_file $check $scan_db_file
require_file $check $::env(CHECK_DB)
read_db $::env(CHECK_DB)
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $scan_db_file
set scan_block [[$scan_db getChip] getBlock]

set cell_area 0.0
set cell_count 0
set scan_flops 0
set placed 0
set macro_area 0.0
set macro_count 0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
    incr macro_count
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER" && ![is_tie $master]} {
    set cell_area [expr {$cell_area + [um2 $master]}]
    incr cell_count
    if {[$inst isPlaced]} {
      incr placed
    }
    if {[$master getName] eq "sg13g2_sdfrbpq_1"} {
      incr scan_flops
    }
  }
}
if {$cell_count == 0 || $scan_flops == 0 || $placed > 0} {
  verdict $check 0 "$scan_db_file is no scanned netlist before placement\
    ($cell_count cells, $scan_flops scan flops, $placed placed)"
}

# LAYOUT
# Ties and spare clusters as the layout holds them
set block [ord::get_db_block]
set core [$block getCoreArea]
set scan_core [$scan_block getCoreArea]
foreach edge {xMin yMin xMax yMax} {
  if {[$core $edge] != [$scan_core $edge]} {
    verdict $check 0 "$::env(CHECK_DB) and $scan_db_file have different cores"
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set tie_area 0.0
set tie_count 0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_spare $inst]} {
    set spare_area [expr {$spare_area + [um2 $master]}]
    incr spare_count
  } elseif {[is_tie $master]} {
    set tie_area [expr {$tie_area + [um2 $master]}]
    incr tie_count
  }
}
# Spare clusters come with detailed placement, so an earlier database
# would give too low a figure
if {$spare_count == 0} {
  verdict $check 0 "$::env(CHECK_DB) holds no spare cells, so it is not placed yet"
}
set start_area [expr {$cell_area + $tie_area + $spare_area + $macro_area}]
set utilization [expr {100.0 * $start_area / $core_area}]

set report [open $check_out/$check.rpt w]
puts $report "scanned netlist $scan_db_file"
puts $report "layout          $::env(CHECK_DB)"
puts $report [format "core            %.2f x %.2f um, %.0f um2" [ord::dbu_to_microns [$core dx]] \
  [ord::dbu_to_microns [$core dy]] $core_area]
puts $report [format "cells           %d, %.0f um2 (%d scan flops)" $cell_count $cell_area $scan_flops]
puts $report [format "tie cells       %d, %.0f um2" $tie_count $tie_area]
puts $report [format "spare cells     %d, %.0f um2" $spare_count $spare_area]
puts $report [format "macros          %d, %.0f um2" $macro_count $macro_area]
puts $report [format "utilization     %.2f%%" $utilization]
close $report
puts [exec cat $check_out/$check.rpt]

verdict $check [expr {$utilization <= $limit_pct}] [format "starting utilization %.2f%% (limit %.0f%%),\
  cells %.0f um2, ties %.0f um2, spare cells %.0f um2 and macros %.0f um2 over a core of %.0f um2" \
  $utilization $limit_pct $cell_area $tie_area $spare_area $macro_area $core_area]
