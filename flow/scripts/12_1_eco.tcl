source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl

set ::clock_tree_built 1
set start [clock seconds]
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# START STATE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# FILL
# The start layout's fill goes for now and comes back in the finishing
# stage wherever no new cell took its place.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set handle [open $out_dir/12_start_fill.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    puts $handle "[$inst getName] $master [$inst getOrient] [join [$inst getLocation]]"
    odb::dbInst_destroy $inst
  }
}
close $handle

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# PATCH
# The patch names every object by its name in the database. Nets whose
# pins change lose their wires and are routed again.
set new_cells {}
set hints {}
set registers {}
set touched {}
set removed_cells {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 140 "patch names instance $name, which the database lacks"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 141 "patch names net $name, which the database lacks"
  }
  return $net
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 142 "net $name already exists"
  }
  dict set ::touched [odb::dbNet_create $::block $name] 1
}

proc eco_cell {name master hint} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    utl::error FLW 143 "no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  lappend ::new_cells $inst
  dict set ::hints $inst $hint
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 144 "$inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched $old 1
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  dict set ::touched $net 1
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched $net 1
    }
  }
  lappend ::removed_cells $name
  odb::dbInst_destroy $inst
}

proc eco_register {name siblings} {
  dict set ::registers [find_inst $name] $siblings
}

source $::env(ECO_PATCH)
utl::info FLW 145 "patch: [llength $new_cells] cells added, [llength $removed_cells] removed,\
 [dict size $registers] new registers"

# SPARE CELLS
# Clusters of common gates at a regular pitch over the rows, and one more
# beside each port, the crossbar and the queue manager. Every input is held
# by the cluster's own tie cell and every output is left open, so that a
# later fix needs only metal.
set spare_kinds {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
  mux2 sg13g2_mux2_1 buf sg13g2_buf_8 flop sg13g2_sdfrbpq_1
}
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set halo [dbu $::env(SPARE_HALO)]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

set sites {}
set pitch [dbu $::env(SPARE_PITCH)]
set margin [dbu [expr {$::env(SPARE_PITCH) / 2.0}]]
for {set x [expr {[$core xMin] + $margin}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $margin}]} {$y < [$core yMax]} {incr y $pitch} {
    if {[clear_of_macros $x $y]} {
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
    utl::error FLW 146 "no cells match $pattern for the spare cluster beside them"
  }
  lappend sites [list $label [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

set tie_master [$db findMaster sg13g2_tielo]
set spare_cells {}
set cluster 0
foreach site $sites {
  lassign $site label x y
  set prefix spare_${cluster}_$label
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  [$tie findITerm L_LO] connect $tie_net
  dict set touched $tie_net 1
  lappend new_cells $tie
  dict set hints $tie ""
  dict set spare_at $tie [list $x $y]
  foreach {kind master} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend new_cells $inst
    lappend spare_cells $inst
    dict set hints $inst ""
    dict set spare_at $inst [list $x $y]
  }
  incr cluster
}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
utl::info FLW 147 "$cluster spare clusters, [llength $spare_cells] spare cells and their ties,\
 [format %.0f $spare_area] um2"

# PLACEMENT
# A new register starts at the middle of the placed cells that feed its
# D input through the patch's gates, so that each register sits by its own
# logic and a crossing's long wire falls on the path into the next domain.
# A new gate then starts at the middle of the placed cells that share its
# nets, leaving out nets of over 30 pins such as resets, and is moved to the
# middle of its neighbours a few times more. Only new cells may then move.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_new {}
foreach inst $new_cells {
  dict set is_new $inst 1
  if {[dict exists $spare_at $inst]} {
    lassign [dict get $spare_at $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc cone_sources {inst depth} {
  set sources {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE} || [llength [$net getITerms]] > 30} {
      continue
    }
    set source [driver_of $net]
    if {$source eq "NULL"} {
      continue
    }
    if {![dict exists $::is_new $source] || [$source isPlaced]} {
      if {[$source isPlaced]} {
        lappend sources $source
      }
    } elseif {$depth > 0 && ![[$source getMaster] isSequential]} {
      lappend sources {*}[cone_sources $source [expr {$depth - 1}]]
    }
  }
  return $sources
}

# The median of the anchors' centres, which stays with the bulk of a
# cell's connections where one of them lies far away
proc place_at_center {inst anchors} {
  set xs {}
  set ys {}
  foreach anchor $anchors {
    lassign [center $anchor] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $anchors] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  $inst setPlacementStatus PLACED
}

set waiting [dict keys $registers]
for {set pass 0} {$pass < 10 && [llength $waiting] > 0} {incr pass} {
  set next {}
  foreach flop $waiting {
    set sources [cone_sources $flop 8]
    if {[llength $sources] == 0} {
      lappend next $flop
    } else {
      place_at_center $flop $sources
    }
  }
  set waiting $next
}

proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 30} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lappend result $neighbour
      }
    }
  }
  return $result
}

set waiting {}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    lappend waiting $inst
  }
}
for {set pass 0} {$pass < 10 && [llength $waiting] > 0} {incr pass} {
  set next {}
  foreach inst $waiting {
    set anchors [neighbours $inst]
    if {[llength $anchors] == 0 && $pass < 9} {
      lappend next $inst
      continue
    }
    if {[llength $anchors] == 0} {
      set hint [dict get $hints $inst]
      if {$hint ne "" && [set anchor [$block findInst $hint]] ne "NULL" && [$anchor isPlaced]} {
        set anchors [list $anchor]
      } else {
        $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
        $inst setPlacementStatus PLACED
        continue
      }
    }
    place_at_center $inst $anchors
  }
  set waiting $next
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    if {![dict exists $spare_at $inst] && ![dict exists $registers $inst]} {
      set anchors [neighbours $inst]
      if {[llength $anchors] > 0} {
        place_at_center $inst $anchors
      }
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
supply_connections

# NEW REGISTERS ON THE TREE AND IN THE CHAINS
# A new register takes the leaf net nearest to it among those that clock
# the registers sharing its clock in the new netlist, so it stays in their
# shift group, preferring a leaf with fewer than eight sinks. It then goes
# into the chain after the nearest of those registers whose output feeds
# exactly one scan input.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend loads {*}[scan_loads [output_net [$iterm getInst]]]
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# Each leaf net of the trees by the gate net of its group, found through
# the tree's buffers
proc tree_root {net} {
  set path {}
  while {$net ne "NULL" && ![dict exists $::root_of $net]} {
    lappend path $net
    set source [driver_inst $net]
    if {$source eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$source getMaster] getName]]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  set root [expr {[dict exists $::root_of $net] ? [dict get $::root_of $net] : $net}]
  foreach visited $path {
    dict set ::root_of $visited $root
  }
  return $root
}
set root_of {}
set leaves_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![dict exists $registers $inst]} {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne "NULL"} {
      dict set leaves_of [tree_root $leaf] $leaf 1
    }
  }
}

set crowded_leaves 0
dict for {flop siblings} $registers {
  lassign [center $flop] x y
  set best ""
  set best_score inf
  set nearest ""
  set nearest_distance inf
  set group [tree_root [[[find_inst [lindex $siblings 0]] findITerm CLK] getNet]]
  foreach leaf [dict keys [dict get $leaves_of $group]] {
    lassign [center [driver_inst $leaf]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {[sink_count $leaf] < 8 && $distance < $best_score} {
      set best $leaf
      set best_score $distance
    }
  }
  foreach name $siblings {
    set sibling [find_inst $name]
    lassign [center $sibling] sibling_x sibling_y
    set sibling_distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
    set loads [scan_loads [output_net $sibling]]
    if {[llength $loads] == 1 && $sibling_distance < $nearest_distance} {
      set nearest $sibling
      set nearest_distance $sibling_distance
      set successor [lindex $loads 0]
    }
  }
  if {$best eq ""} {
    incr crowded_leaves
    set best [[[find_inst [lindex $siblings 0]] findITerm CLK] getNet]
  }
  if {$nearest eq ""} {
    utl::error FLW 148 "no register in the chains beside new register [$flop getName]"
  }
  [$flop findITerm CLK] connect $best
  dict set touched $best 1

  # The new register goes in right ahead of the successor's scan input, so
  # any buffer or delay cell on the way from the predecessor stays in use
  # and no start cell is removed here.
  set scan_net [$successor getNet]
  $successor disconnect
  set q_net [output_net $flop]
  $successor connect $q_net
  [$flop findITerm SCD] connect $scan_net
  [$flop findITerm SCE] connect [[$nearest findITerm SCE] getNet]
  dict set touched $scan_net 1
  dict set touched [[$nearest findITerm SCE] getNet] 1
  utl::info FLW 149 [format "%s at %.1f, %.1f um on %s (%.0f um from its buffer), scan after %s (%.0f um)" \
    [$flop getName] [um $x] [um $y] [$best getName] [um $best_score] [$nearest getName] [um $nearest_distance]]
}
if {$crowded_leaves > 0} {
  utl::warn FLW 150 "$crowded_leaves new registers on a leaf that already has eight sinks"
}

# Removed and added registers leave the core chains of a group unequal:
# tails move between them until they are within one register
foreach net [balance_chains] {
  dict set touched $net 1
}

# BUFFERING
# The patch's long nets are buffered on placement estimates before they
# are routed, so that routing runs on nets of sensible length.
set modes $::env(CTS_MODES)
read_scenes $modes
set_rc_corners
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
estimate_parasitics -placement
set scope_names {}
dict for {net -} $touched {
  if {![string match spare_* [$net getName]]} {
    dict set scope_names [$net getName] 1
  }
}
hold_outside_scope $scope_names $before
set cells_before [llength [$block getInsts]]
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports {test_mode[*]}]
}
if {[catch {repair_design -slew_margin 15 -cap_margin 15} message]} {
  utl::warn FLW 154 "repair_design stopped: $message"
}
foreach mode $modes {
  set_mode $mode
  lassign [dict get $mode_codes $mode] high low
  set_case_analysis $high [get_ports {test_mode[1]}]
  set_case_analysis $low [get_ports {test_mode[0]}]
}
release_all
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && ![dict exists $is_new $inst] && ![string match spare_* $name]} {
    lappend new_cells $inst
    dict set is_new $inst 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net 1
      }
    }
  }
}
set restored [restore_start_sizes $before]
utl::info FLW 155 "[expr {[llength [$block getInsts]] - $cells_before}] buffers on the patch's nets,\
 $restored start cells set back to their size"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
supply_connections

# ROUTING
# Every touched net is routed again. The rest keep their wires.
set rerouted 0
set touched_names {}
set empty_nets {}
dict for {net -} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend empty_nets $net
    continue
  }
  lappend touched_names [$net getName]
  incr rerouted
}
global_route -end_incremental -congestion_report_file $report_dir/12_1_eco_congestion.rpt
set route_arguments [list -output_drc $report_dir/12_1_eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_arguments

set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_arguments
  incr rounds
}
set antenna_violations [check_antennas]

# Nets that the patch left without a pin go once routing is done, since the
# incremental global route still holds them until it ends.
foreach net $empty_nets {
  odb::dbNet_destroy $net
}
write_db $out_dir/12_1_eco.odb

# REPORT
set markers 0
if {[file exists $report_dir/12_1_eco_drc.rpt]} {
  set handle [open $report_dir/12_1_eco_drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
}
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set seconds [expr {[clock seconds] - $start}]
set handle [open $report_dir/12_1_eco.rpt w]
puts $handle "eco_s $seconds"
puts $handle "cells_added $added"
puts $handle "cells_removed [llength $removed_cells]"
puts $handle "cells_resized $resized"
puts $handle "cells_moved $moved"
puts $handle "spare_clusters $cluster"
puts $handle "spare_cells [llength $spare_cells]"
puts $handle "spare_area_um2 [format %.1f $spare_area]"
puts $handle "new_registers [dict size $registers]"
puts $handle "crowded_leaves $crowded_leaves"
puts $handle "nets_rerouted $rerouted"
puts $handle "antenna_rounds $rounds"
puts $handle "antenna_nets $antenna_violations"
puts $handle "router_markers $markers"
close $handle
set handle [open $report_dir/12_1_eco_removed.txt w]
puts $handle [join $removed_cells "\n"]
close $handle

# The cells and nets that later repair may change: the patch's own cells
# and every net that it touched. Spare cells stay out.
set handle [open $out_dir/12_1_eco_scope.txt w]
foreach inst $new_cells {
  if {[lsearch -exact $spare_cells $inst] < 0 && ![string match spare_* [$inst getName]]} {
    puts $handle "cell [$inst getName]"
  }
}
foreach name $touched_names {
  if {![string match spare_* $name]} {
    puts $handle "net $name"
  }
}
close $handle
utl::info FLW 151 "ECO in $seconds s: $added cells added, [llength $removed_cells] removed, $moved moved,\
 $rerouted nets rerouted, $markers markers"
if {$moved > 0} {
  utl::error FLW 152 "$moved cells of the start layout moved"
}
if {$markers > 0} {
  utl::error FLW 153 "$markers routing markers after the ECO, see $report_dir/12_1_eco_drc.rpt"
}
