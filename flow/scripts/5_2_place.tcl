source $::env(FLOW_SCRIPTS)/common.tcl

load_stage $out_dir/5_1_gpl.odb

# REPAIR
# Nets between the ports and the pads carry no buffers, and the pads and
# clock gate cells are never picked by the resizer.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

# repair_design passes over every net whose driver case analysis holds
# constant, and the functional mode code holds the scan enable (6,600 loads)
# and the mode selects. The mode pins are therefore freed while it runs.
estimate_parasitics -placement
set start [clock seconds]
unset_case_analysis [get_ports {test_mode[*]}]
repair_design
set_case_analysis 0 [get_ports {test_mode[*]}]
set repair_seconds [expr {[clock seconds] - $start}]

# Setup repair on placement parasitics with ideal clocks. The fanout trees
# that repair_design builds are chains of small buffers, which the long
# broadcast nets (resets, clears, crossbar requests) cannot afford.
estimate_parasitics -placement
set start [clock seconds]
repair_timing -setup -verbose
set timing_seconds [expr {[clock seconds] - $start}]
global_connect

# SPARE CELLS
# The clusters of release 1.1, by the same names: common gates at a regular
# pitch over the rows, and one more beside each port, the crossbar and the
# queue manager. Each cluster's inputs are held by its own tie cell and
# its outputs are open, so that a later fix needs only metal. A cluster is
# laid out in one row at its site and fixed before the other cells are
# legalized around it. The spare cells and their tie nets are kept from
# repair, the flops excepted, since the tree builder stops on a flop that
# may not be touched.
set block [ord::get_db_block]
set db [ord::get_db]
set spare_kinds {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
  mux2 sg13g2_mux2_1 buf sg13g2_buf_8 flop sg13g2_sdfrbpq_1
}
set core [$block getCoreArea]
set halo [dbu $::env(SPARE_HALO)]
set macro_boxes {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set sites {}
set pitch [dbu $::env(SPARE_PITCH)]
set margin [dbu [expr {$::env(SPARE_PITCH) / 2.0}]]
for {set x [expr {[$core xMin] + $margin}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $margin}]} {$y < [$core yMax]} {incr y $pitch} {
    set clear 1
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set clear 0
      }
    }
    if {$clear} {
      lappend sites [list grid $x $y]
    }
  }
}
foreach {label pattern} {
  port0 {u_core.g_port\[0\].*} port1 {u_core.g_port\[1\].*} port2 {u_core.g_port\[2\].*}
  port3 {u_core.g_port\[3\].*} xbar {u_core.u_xbar.*} qm {u_core.u_qm.*}
} {
  set x_sum 0
  set y_sum 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]] && [[$inst getMaster] isCore]} {
      lassign [$inst getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 71 "no cells match $pattern for the spare cluster beside them"
  }
  lappend sites [list $label [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

set site_width [dbu 0.48]
set row_height [dbu 3.78]
set tie_master [$db findMaster sg13g2_tielo]
set spare_area 0.0
set spare_cells 0
set kept {}
set cluster 0
# A cluster's width, and its placed boxes: a cluster beside a block whose
# cells centre on a grid site moves to the nearest free row above or below.
set cluster_width 0
foreach {kind master} [list tie sg13g2_tielo {*}$spare_kinds] {
  incr cluster_width [[$db findMaster $master] getWidth]
}
set placed_boxes {}
proc spare_clear {x y width boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1
    if {$y == $y0 && $x < $x1 && $x + $width > $x0} {
      return 0
    }
  }
  return 1
}
foreach site $sites {
  lassign $site label x y
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  foreach shift {0 1 -1 2 -2 3 -3} {
    set y_shifted [expr {$y + $shift * $row_height}]
    if {$y_shifted >= [$core yMin] && $y_shifted + $row_height <= [$core yMax]
        && [spare_clear $x $y_shifted $cluster_width $placed_boxes]} {
      break
    }
  }
  if {![spare_clear $x $y_shifted $cluster_width $placed_boxes]} {
    utl::error FLW 197 "no free row for the spare cluster $label at ([um $x], [um $y])"
  }
  if {$shift != 0} {
    utl::info FLW 198 "spare cluster $label moved by $shift rows, clear of another cluster"
  }
  set y $y_shifted
  lappend placed_boxes [list $x $y [expr {$x + $cluster_width}]]
  set prefix spare_${cluster}_$label
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  [$tie findITerm L_LO] connect $tie_net
  set cells [list $tie]
  foreach {kind master} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
    incr spare_cells
  }
  $tie_net setDoNotTouch 1
  set orient ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x} {
      set orient [$row getOrient]
    }
  }
  if {$orient eq ""} {
    utl::error FLW 73 "no row under the spare cluster $prefix at ([um $x], [um $y])"
  }
  foreach inst $cells {
    set master [$inst getMaster]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {![$master isSequential]} {
      lappend kept $inst
    }
    incr x [$master getWidth]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  incr cluster
}
# global_connect passes over cells that may not be touched, so the spare
# cells are joined to the supplies first.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
utl::info FLW 72 "$cluster spare clusters, $spare_cells spare cells and their ties, [format %.0f $spare_area] um2"

# DETAILED PLACEMENT
set start [clock seconds]
detailed_placement
optimize_mirroring_alone 5_place
check_placement -verbose
set detail_seconds [expr {[clock seconds] - $start}]
utl::info FLW 70 "repair_design took $repair_seconds s, repair_timing $timing_seconds s, detailed placement $detail_seconds s"

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set file $report_dir/5_place_timing.rpt
file delete $file
tee -file $file -append {report_worst_slack -max -digits 3}
tee -file $file -append {report_tns -max -digits 3}
tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3}

set cell_area [core_cell_area]
set handle [open $report_dir/5_place.rpt w]
puts $handle "cell_area_um2 [format %.0f $cell_area]"
puts $handle "repair_design_s $repair_seconds"
puts $handle "repair_timing_s $timing_seconds"
puts $handle "detailed_placement_s $detail_seconds"
puts $handle "spare_clusters $cluster"
puts $handle "spare_cells $spare_cells"
puts $handle "spare_area_um2 [format %.1f $spare_area]"
close $handle

write_db $out_dir/5_place.odb
