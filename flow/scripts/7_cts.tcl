source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_tree.tcl

read_db $out_dir/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# MODES AND CORNERS
# Every mode is loaded at the slow and the fast corner, so timing repair
# sees the capture paths between the two trees and the shift paths as well
# as the functional ones.
set modes $::env(CTS_MODES)
read_scenes $modes
set main_scene [lindex $modes 0]_slow
set capture_scene capture_slow

# Tree nets above the leaves are routed on Metal5 and TopMetal1, so they are
# estimated on Metal5 rather than on the platform's mixed clock wire.
set_rc_corners Metal5

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}

# DESIGN RULES
# Slew, capacitance and fanout are repaired once more before the tree, with
# the mode pins free. A net that case analysis still holds constant and
# that has more than 8 loads stops global routing (GRT-0228), so such a net
# gets a buffer tree by place: loads in groups of 8 along a serpentine, one
# buffer for each group, level by level up to the driver.
estimate_parasitics -placement
set start [clock seconds]
repair_design_all_modes $modes

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set fanout_buffer sg13g2_buf_4
proc static_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

proc buffer_level {net loads level} {
  global fanout_buffer
  set placed {}
  foreach iterm $loads {
    lassign [centre_of $iterm] x y
    set row [expr {$y / [dbu 60.0]}]
    lappend placed [list $row [expr {$row % 2 ? -$x : $x}] $iterm $x $y]
  }
  set placed [lsort -integer -index 0 [lsort -integer -index 1 $placed]]
  set buffers {}
  for {set first 0} {$first < [llength $placed]} {incr first 8} {
    set group [lrange $placed $first [expr {$first + 7}]]
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 3]
      incr y [lindex $item 4]
    }
    set name [string map {\\ "" [ "" ] "" . _} [$net getName]]_fanout_${level}_[llength $buffers]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $fanout_buffer] $name]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create [ord::get_db_block] $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach item $group {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $output
    }
    lappend buffers [$buffer findITerm A]
  }
  return $buffers
}

set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set fanout_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}
      || [dict exists $clock_nets [$net getName]]} {
    continue
  }
  set loads [static_loads $net]
  if {[llength $loads] <= 8} {
    continue
  }
  set level 0
  while {[llength $loads] > 8} {
    set loads [buffer_level $net $loads $level]
    incr level
  }
  incr fanout_nets
}
global_connect
utl::info FLW 109 "$fanout_nets nets above fanout 8 buffered by place"
set design_seconds [expr {[clock seconds] - $start}]
detailed_placement

# CLOCK STRUCTURE
# Each clock pad drives one mux, each mux drives its tree's four group
# gates and the shift-phase counter beside them.
proc pad_loads {port} {
  set loads {}
  foreach pin [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    foreach output [[$pin getInst] getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  return [lsort -unique $loads]
}

set tree_muxes {}
foreach {tree port} {core clk_core if clk_if} {
  set loads [pad_loads $port]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ne "sg13g2_mux2_2"} {
    utl::error FLW 100 "$port does not drive exactly one clock mux"
  }
  dict set tree_muxes $tree [lindex $loads 0]
}
set test_loads [pad_loads test_clk]
if {[lsort [dict values $tree_muxes]] ne [lsort $test_loads]} {
  utl::error FLW 101 "test_clk does not drive both clock muxes"
}

set gates {}
set trunk_ends {}
dict for {tree mux} $tree_muxes {
  foreach iterm [[output_net $mux] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      dict lappend gates $tree $inst
    } else {
      dict lappend trunk_ends $tree $inst
    }
  }
  if {[llength [dict get $gates $tree]] != 4} {
    utl::error FLW 102 "the $tree clock mux drives [llength [dict get $gates $tree]] gates, not 4"
  }
}


# Buffers below a net that drive no other buffer
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
      set inst [$iterm getInst]
      set deeper [leaf_buffers [output_net $inst]]
      if {[llength $deeper] == 0} {
        lappend leaves $inst
      } else {
        lappend leaves {*}$deeper
      }
    }
  }
  return $leaves
}

proc is_clock_pin {iterm} {
  return [expr {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
    && [get_property [sta::find_pin [$iterm getName]] is_register_clock]}]
}

# MUXES AND GATES
# Positions are in core coordinates. The clock pads sit at the lower-left
# corner, so the muxes go into the core's lower-left pocket beside the
# left banks. The eight gates stand in the
# column gap between the two queue manager RAMs at the core's centre, in
# two columns (core tree left, interface tree right), with the trunk ends
# and phase counters in the rows below them.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set centre_x [expr {[um [$core dx]] / 2.0}]
set centre_y [expr {[um [$core dy]] / 2.0}]
set row_height 3.78

proc place_cell {inst x y} {
  global core_x0 core_y0 row_height
  set x [expr {round(($core_x0 + $x) / 0.48) * 0.48}]
  set y [expr {round(($core_y0 + $y) / $row_height) * $row_height}]
  place_inst -name [$inst getName] -location [list $x $y] -status PLACED
}

place_cell [dict get $tree_muxes core] 210.0 4.0
place_cell [dict get $tree_muxes if] 210.0 45.0

set column {core -18.0 if 2.0}
dict for {tree tree_gates} $gates {
  set x [expr {$centre_x + [dict get $column $tree]}]
  foreach gate $tree_gates {
    place_cell $gate $x [expr {$centre_y + 2 * [group_of $gate] * $row_height}]
  }
  set row -2
  foreach inst [dict get $trunk_ends $tree] {
    place_cell $inst $x [expr {$centre_y + $row * $row_height}]
    incr row -1
  }
}

# GROUP NETS
# The gates' nets get plain names, which the tree builder needs and its
# buffers inherit.
set group_nets {}
dict for {tree tree_gates} $gates {
  foreach gate $tree_gates {
    set name clk_${tree}_group[group_of $gate]
    [output_net $gate] rename $name
    dict set group_nets $tree [group_of $gate] $name
  }
}

# TRUNKS
# Each trunk runs from its mux out of the pocket and across the free rows
# to the gates, on Metal4 and above. Those layers are thick enough that a
# strong buffer every 700 um or so carries the edge without a slow slope.
# Buffers are inserted from the gate end back to the mux, since
# insert_buffer puts the new buffer next to the net's driver. The last
# point is an offset from the centre, the others are core coordinates.
set trunk_buffer sg13g2_buf_16
set trunk_points {
  core {{222.0 4.0} {300.0 230.0} {640.0 600.0} {-18.0 -24.0}}
  if   {{222.0 45.0} {320.0 230.0} {660.0 600.0} {2.0 -24.0}}
}
set trunk_nets {}
dict for {tree points} $trunk_points {
  set mux [dict get $tree_muxes $tree]
  for {set index [llength $points]} {$index >= 1} {incr index -1} {
    lassign [lindex $points [expr {$index - 1}]] x y
    if {$index == [llength $points]} {
      set x [expr {$centre_x + $x}]
      set y [expr {$centre_y + $y}]
    }
    set name clk_${tree}_trunk_$index
    insert_buffer -buffer_cell $trunk_buffer -net [[output_net $mux] getName] \
      -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] \
      -buffer_name $name -net_name $name
    set net [output_net $mux]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        [$iterm getInst] rename $name
      }
    }
    $net rename ${name}_in
    dict lappend trunk_nets $tree $net
  }
}

# The trunks keep the default width and spacing. Sign-off's extraction left
# a gap in the double-width wire of two trunk nets (run final-2), and single
# width holds their delay within a few picoseconds.

detailed_placement
set fixed [concat [dict values $tree_muxes] {*}[dict values $gates]]
foreach inst [$block getInsts] {
  if {[regexp {^clk_(core|if)_trunk_\d+$} [$inst getName]]} {
    lappend fixed $inst
  }
}
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}

# SRAM CLOCK PINS
# The tree builder gives macro pins a shallow branch of their own, which
# clocked the SRAMs about 0.7 ns ahead of their flops. Their pins are
# therefore kept out of the tree and later get a leaf buffer of their own
# at the leaf level.
set macro_pins {}
dict for {tree groups} $group_nets {
  dict for {group name} $groups {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        dict lappend macro_pins [$iterm getInst] [list $iterm $name]
        $iterm disconnect
      }
    }
  }
}

# GROUP TREES
# One tree below each gate driver. The IHP fanout limit of 8 binds clock
# nets too, so leaves take at most 8 sinks and the root is buffered by
# distance. The tree builder takes the functional clock gates for macro
# sinks and builds them a tree of their own beside that of the stage
# buffers, so both are clustered alike. Clocks are propagated from here on.
set ::clock_tree_built 1
propagate_clocks $modes
estimate_parasitics -placement

set start [clock seconds]
set roots {}
dict for {tree groups} $group_nets {
  lappend roots {*}[dict values $groups]
}
clock_tree_synthesis -clk_nets $roots \
  -buf_list $::env(CTS_TREE_BUFFERS) \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
  -library sg13g2_stdcell_slow_1p08V_125C \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets

# A gate cell is too weak for the wire to its tree's root buffer, so each
# gate gets a strong driver beside it.
set driver_buffer sg13g2_buf_16
dict for {tree tree_gates} $gates {
  foreach gate $tree_gates {
    set name clk_${tree}_group[group_of $gate]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $driver_buffer -net [[output_net $gate] getName] \
      -location [list [expr {[um $x] + 9.0}] [um $y]] -buffer_name ${name}_driver -net_name ${name}_gated
    set net [output_net $gate]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        [$iterm getInst] rename ${name}_driver
      }
    }
    $net rename ${name}_gated
  }
}

# Each SRAM hangs from the nearest leaf that has room, through a stage
# buffer and a leaf buffer of its own, the same stages as a flop below it.
set sram_leaves 0
dict for {macro pins} $macro_pins {
  set root [$block findNet [lindex $pins 0 1]]
  set target [centre_of [lindex $pins 0 0]]
  set best ""
  set best_distance 0
  foreach leaf [leaf_buffers $root] {
    if {[llength [[output_net $leaf] getITerms]] > 8} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 106 "no leaf net with room for [$macro getName]"
  }
  set names {}
  foreach pin $pins {
    [lindex $pin 0] connect [output_net $best]
    lappend names [[lindex $pin 0] getName]
  }
  set name [string map {. _ \\ "" [ "" ] ""} [$macro getName]]
  # A new net never takes its buffer's name: the SPEF reader reads a node of
  # such a net as a pin of the instance and drops its parasitics.
  set location [list [um [lindex $target 0]] [um [lindex $target 1]]]
  insert_buffer -buffer_cell $::env(CLOCK_STAGE_BUFFER) -net [[output_net $best] getName] -load_pins $names \
    -location $location -buffer_name clk_stage_sram_$name -net_name clk_stage_sram_${name}_net
  insert_buffer -buffer_cell $::env(CLOCK_LEAF_BUFFER) -net [[[lindex $pins 0 0] getNet] getName] -load_pins $names \
    -location $location -buffer_name clk_sram_$name -net_name clk_sram_${name}_net
  incr sram_leaves
}
detailed_placement
set cts_seconds [expr {[clock seconds] - $start}]
utl::info FLW 107 "$sram_leaves SRAM leaf buffers"

# The tree builder leaves a few sinks on upper tree nets: far from the
# net's buffers their clock edge is slow, and near them it comes a buffer
# stage early (run close-2: such registers were the earliest sinks, 0.22 ns
# ahead of the mean). Each sink with a slow edge, and each sink on a net
# that also drives tree buffers, moves to the nearest leaf buffer that has
# room. SRAM leaf buffers keep their macro alone.
proc leaf_room {root} {
  set room {}
  foreach leaf [leaf_buffers $root] {
    if {[string match clk_sram_* [$leaf getName]]} {
      continue
    }
    set loads [expr {[llength [[output_net $leaf] getITerms]] - 1}]
    if {$loads < 8} {
      dict set room $leaf $loads
    }
  }
  return $room
}

proc drives_tree_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

set slow_slew $::env(CTS_SINK_SLEW)
estimate_parasitics -placement
sta::worst_slack_cmd max
set moved 0
dict for {tree groups} $group_nets {
  dict for {group name} $groups {
    set root [$block findNet $name]
    set room [leaf_room $root]
    foreach iterm [tree_sinks $root] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      if {[get_property [sta::find_pin [$iterm getName]] slew_max] <= $slow_slew
          && ![drives_tree_buffer [$iterm getNet]]} {
        continue
      }
      lassign [centre_of $iterm] x y
      set best ""
      dict for {leaf loads} $room {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq "" || [output_net $best] eq [$iterm getNet]} {
        continue
      }
      $iterm disconnect
      $iterm connect [output_net $best]
      dict incr room $best
      if {[dict get $room $best] >= 8} {
        dict unset room $best
      }
      incr moved
    }
  }
}
utl::info FLW 108 "$moved sinks moved to a nearer leaf"

# FANOUT ABOVE THE LEAVES
# The tree builder can leave a net above the leaves with more than 8 loads.
# Its loads are split by place into groups of 8, each behind a copy of the
# net's driver, and the balance below evens out the extra stage.
set split_nets 0
estimate_parasitics -placement
foreach tree_net [$block getNets] {
  set driver [$tree_net getFirstOutput]
  if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]
      || ![string match clk* [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$tree_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre_of $iterm] x y
      lappend loads [list $x $y [$iterm getName]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
  set master [[[$driver getInst] getMaster] getName]
  set base [string map {. _ \\ "" [ "" ] ""} [[$driver getInst] getName]]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x 0
    set y 0
    set names {}
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
      lappend names [lindex $load 2]
    }
    set name ${base}_split[expr {$first / 8}]
    insert_buffer -buffer_cell $master -net [$tree_net getName] -load_pins $names \
      -location [list [um [expr {$x / [llength $group]}]] [um [expr {$y / [llength $group]}]]] \
      -buffer_name $name -net_name ${name}_net
  }
  incr split_nets
}
utl::info FLW 112 "$split_nets tree nets above 8 loads split"
detailed_placement

# LEAVES BEHIND A MACRO
# The tree builder places its upper buffers by the sinks' centre and knows
# no macros. In run close-2 it hung the BIST controller's leaves, south of
# the queue manager RAMs, from a group 1 buffer on the RAMs' north side;
# Metal4 cannot cross a RAM and TopMetal1 over it is mostly supply, so the
# routed wire went round (1,365 um for a 460 um span) and those leaves were
# 0.45 ns later than their group's mean, the whole of the skew over its
# limit. A leaf buffer farther than CTS_OUTLIER_DISTANCE from its driver,
# with a macro inside the box between them, is therefore regrouped: leaves
# of one group within CTS_OUTLIER_CLUSTER of each other form a cluster, and
# each cluster gets a branch of its own, tapped from the group's upper tree
# net that is nearest by an L-shaped way that keeps CTS_OUTLIER_HALO from
# every macro and is early enough, with a repeater every CTS_BUF_DISTANCE.
# The branch is then delayed until its leaves are within a step of the
# group's mean leaf latency. A way along a macro's edge does not count as
# clear: in a trial on close-2's placed design two leaves had one 7 um
# beside the link RAM, in the crowded column gap, and global routing still
# took their net round the descriptor RAM (0.34 ns on that net against
# 0.18 ns estimated from placement).
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Whether a box (a segment, or the span of two points) comes within halo
# of a macro. A macro whose halo holds one of the ends (a leaf beside a
# RAM) counts only where the box enters the macro itself.
proc segment_blocked {x0 y0 x1 y1 {halo 0} {ends {}}} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    set margin $halo
    foreach {ex ey} $ends {
      if {$ex > $mx0 - $halo && $ex < $mx1 + $halo && $ey > $my0 - $halo && $ey < $my1 + $halo} {
        set margin 0
      }
    }
    if {max($x0, $x1) + $margin > $mx0 && min($x0, $x1) - $margin < $mx1
        && max($y0, $y1) + $margin > $my0 && min($y0, $y1) - $margin < $my1} {
      return 1
    }
  }
  return 0
}

# Clear L-shaped way from one point to another: {} when a macro or its halo
# blocks both, else the corner point of a clear one
proc clear_corner {x0 y0 x1 y1} {
  global outlier_halo
  foreach {cx cy} [list $x1 $y0 $x0 $y1] {
    set ends [list $x0 $y0 $x1 $y1]
    if {![segment_blocked $x0 $y0 $cx $cy $outlier_halo $ends]
        && ![segment_blocked $cx $cy $x1 $y1 $outlier_halo $ends]} {
      return [list $cx $cy]
    }
  }
  return {}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tree buffers below a net, through buffers, leaves included
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
      set inst [$iterm getInst]
      lappend found $inst {*}[tree_buffers [output_net $inst]]
    }
  }
  return $found
}

proc new_buffer {master name x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $inst
}

set outlier_distance [dbu $::env(CTS_OUTLIER_DISTANCE)]
set outlier_cluster [dbu $::env(CTS_OUTLIER_CLUSTER)]
set outlier_halo [dbu $::env(CTS_OUTLIER_HALO)]
set repeat_distance [dbu $::env(CTS_BUF_DISTANCE)]
set stage_delay 0.2
set branch_buffer sg13g2_buf_16
set outlier_leaves 0
set outlier_branches 0
set removed_buffers 0
set branch_report {}
estimate_parasitics -placement
dict for {tree groups} $group_nets {
  dict for {group name} $groups {
    set root [$block findNet $name]
    set leaves {}
    set outliers {}
    foreach leaf [leaf_buffers $root] {
      if {[string match clk_sram_* [$leaf getName]]} {
        continue
      }
      lappend leaves $leaf
      set driver [[[$leaf findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [inst_centre [$driver getInst]] x0 y0
      lassign [inst_centre $leaf] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $outlier_distance && [segment_blocked $x0 $y0 $x1 $y1]} {
        lappend outliers $leaf
      }
    }
    if {[llength $outliers] == 0} {
      continue
    }
    incr outlier_leaves [llength $outliers]
    set outlier_set {}
    foreach leaf $outliers {
      dict set outlier_set $leaf 1
    }
    set pins {}
    foreach leaf $leaves {
      if {![dict exists $outlier_set $leaf]} {
        lappend pins [$leaf findITerm A]
      }
    }
    lassign [spread [latencies $pins $main_scene]] - target -

    # Clusters by single linkage
    set clusters {}
    set left $outliers
    while {[llength $left] > 0} {
      set cluster [list [lindex $left 0]]
      set left [lrange $left 1 end]
      set grown 1
      while {$grown} {
        set grown 0
        set rest {}
        foreach leaf $left {
          lassign [inst_centre $leaf] x y
          set near 0
          foreach member $cluster {
            lassign [inst_centre $member] mx my
            if {abs($x - $mx) + abs($y - $my) <= $outlier_cluster} {
              set near 1
              break
            }
          }
          if {$near} {
            lappend cluster $leaf
            set grown 1
          } else {
            lappend rest $leaf
          }
        }
        set left $rest
      }
      lappend clusters $cluster
    }

    # Upper tree nets of the group that may take one more load, with the
    # latency at their loads
    set taps {}
    foreach inst [concat [list [[$root getFirstOutput] getInst]] [tree_buffers $root]] {
      set net [output_net $inst]
      if {[lsearch -exact $leaves $inst] >= 0 || [string match clk_sram_* [$inst getName]]
          || [llength [$net getITerms]] > 8} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      lassign [spread [latencies $loads $main_scene]] - latency -
      lappend taps [list $inst $net $latency]
    }

    set index 0
    foreach cluster $clusters {
      set cx 0
      set cy 0
      foreach leaf $cluster {
        lassign [inst_centre $leaf] x y
        incr cx $x
        incr cy $y
      }
      set cx [expr {$cx / [llength $cluster]}]
      set cy [expr {$cy / [llength $cluster]}]

      # Nearest tap by a clear way whose latency leaves room for the branch
      set best ""
      set earliest ""
      foreach tap $taps {
        lassign $tap inst net latency
        lassign [inst_centre $inst] tx ty
        set corner [clear_corner $tx $ty $cx $cy]
        if {$corner eq ""} {
          continue
        }
        set distance [expr {abs($cx - $tx) + abs($cy - $ty)}]
        set stages [expr {1 + $distance / $repeat_distance}]
        set arrival [expr {$latency + $stages * $stage_delay}]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
        if {$arrival > $target} {
          continue
        }
        if {$best eq "" || $distance < $best_distance} {
          set best $tap
          set best_corner $corner
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        utl::warn FLW 113 "no clear and early tap for [llength $cluster] leaves of $name near\
          ([um $cx], [um $cy]) (earliest branch $earliest ns, target $target ns);\
          they stay where the tree builder put them"
        continue
      }
      lassign $best tap_inst tap_net tap_latency
      lassign [inst_centre $tap_inst] tx ty
      lassign $best_corner kx ky

      # Repeaters along the clear way, then one driver for each 8 leaves
      set base clk_${tree}_group${group}_branch$index
      set points {}
      set walked 0
      foreach {ax ay bx by} [list $tx $ty $kx $ky $kx $ky $cx $cy] {
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        set position [expr {$repeat_distance - $walked}]
        while {$position < $length} {
          set fraction [expr {double($position) / $length}]
          lappend points [expr {round($ax + ($bx - $ax) * $fraction)}] [expr {round($ay + ($by - $ay) * $fraction)}]
          incr position $repeat_distance
        }
        set walked [expr {($walked + $length) % $repeat_distance}]
      }
      set input $tap_net
      set first ""
      set old_nets {}
      set stage 0
      foreach {px py} $points {
        set repeater [new_buffer $branch_buffer ${base}_repeater$stage $px $py $input]
        if {$first eq ""} {
          set first $repeater
        }
        set input [output_net $repeater]
        incr stage
      }
      set members [lsort -integer -index 1 [lsort -integer -index 0 [lmap leaf $cluster {
        concat [inst_centre $leaf] [list $leaf]}]]]
      for {set chunk 0} {$chunk * 8 < [llength $members]} {incr chunk} {
        set part [lrange $members [expr {$chunk * 8}] [expr {$chunk * 8 + 7}]]
        set px 0
        set py 0
        foreach member $part {
          incr px [lindex $member 0]
          incr py [lindex $member 1]
        }
        set driver [new_buffer $branch_buffer ${base}_driver$chunk [expr {$px / [llength $part]}] \
          [expr {$py / [llength $part]}] $input]
        if {$first eq ""} {
          set first $driver
        }
        foreach member $part {
          set pin [[lindex $member 2] findITerm A]
          lappend old_nets [$pin getNet]
          $pin disconnect
          $pin connect [output_net $driver]
        }
      }
      # Tree buffers left without loads go, up to the first that keeps one
      foreach net [lsort -unique $old_nets] {
        while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
          set inst [[$net getFirstOutput] getInst]
          if {![is_tree_buffer $inst]} {
            break
          }
          set above [[$inst findITerm A] getNet]
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr removed_buffers
          set net $above
        }
      }
      global_connect
      detailed_placement
      estimate_parasitics -placement

      # Delay the branch ahead of its first stage until its leaves reach the
      # target
      set cluster_pins [lmap leaf $cluster {$leaf findITerm A}]
      set delays 0
      while {$delays < 30} {
        lassign [spread [latencies $cluster_pins $main_scene]] - mean -
        set gap [expr {$target - $mean}]
        if {$gap < $::env(CTS_BALANCE_STEP)} {
          break
        }
        set cell [expr {$gap > 0.8 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
        lassign [$first getLocation] lx ly
        insert_buffer -buffer_cell $cell -net [[[$first findITerm A] getNet] getName] \
          -load_pins [list [[$first findITerm A] getName]] -location [list [um $lx] [um $ly]] \
          -buffer_name ${base}_delay -net_name ${base}_delay_net
        incr delays
      }
      lassign [spread [latencies $cluster_pins $main_scene]] - mean -
      lappend branch_report [format "%s branch %d: %d leaves near (%.0f, %.0f) from %s (%.3f ns),\
 %d repeaters, %d delay cells, leaf latency %.3f ns against %.3f ns" $name $index [llength $cluster] \
        [um $cx] [um $cy] [$tap_inst getName] $tap_latency $stage $delays $mean $target]
      incr outlier_branches
      incr index
    }
  }
}
foreach line $branch_report {
  utl::info FLW 114 $line
}
utl::info FLW 115 "$outlier_leaves leaves behind a macro, $outlier_branches branches of their own,\
 $removed_buffers emptied tree buffers removed"
detailed_placement


# LEAF SIZES
# The bottom stages vary with their loads (a gate with one leaf against one
# with three, a leaf with one flop against one with eight), which spreads
# the latency within a group by more than the tree itself. A leaf buffer
# whose flops come early is made smaller, and one whose flops come late is
# made larger, until its mean is within a step of the group's upper
# quartile. Smaller leaves also draw less power.
set resized_leaves 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set changed [size_leaves $main_scene]
  incr resized_leaves $changed
  if {$changed == 0} {
    break
  }
}
detailed_placement
utl::info FLW 117 "$resized_leaves leaf sizes changed in $round rounds"

estimate_parasitics -placement
set delayed_leaves [delay_early_leaves $main_scene]
detailed_placement
utl::info FLW 118 "$delayed_leaves early leaves delayed by a buffer"

# BALANCE
# The group trees are built apart, so a faster group gets buffers between
# its gate and its driver until its mean latency is within a step of the
# target. Core groups aim at the slowest core group in the main mode. Each
# interface group aims at the core sinks in its own port region in capture
# mode, where test_clk runs both trees.
set balance_step $::env(CTS_BALANCE_STEP)
estimate_parasitics -placement
set port_scene [expr {$capture_scene in [sta::scenes] ? $capture_scene : $main_scene}]
lassign [balance_groups $gates $main_scene $port_scene] balance_buffers port_targets
detailed_placement

# Bottom stages of the core tree ahead of the core's latest register by
# more than the window get delay cells in front of them.
estimate_parasitics -placement
set bottom_delays [balance_bottoms [dict get $gates core] $main_scene cts 4]
global_connect
detailed_placement
estimate_parasitics -placement
utl::info FLW 136 "$bottom_delays delay cells ahead of early bottom stages"

# The shift-phase counters sit on the ungated trunk end beside the gates,
# about a nanosecond ahead of the leaves, which would count against the
# skew. They get a delay branch of their own down to the leaves' latency:
# delay cells while the gap is large, then buffers. Their outputs reach
# only the gate enables, whose latches stay closed for half a period after
# the edge, so the later edge costs no timing.
proc delay_pins {pins target scene name} {
  global balance_step
  set added 0
  while {$added < 30} {
    lassign [spread [latencies $pins $scene]] - mean -
    set gap [expr {$target - $mean}]
    if {$gap < $balance_step} {
      break
    }
    set cell [expr {$gap > 0.8 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    set names {}
    foreach pin $pins {
      lappend names [$pin getName]
    }
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    insert_buffer -buffer_cell $cell -net [[[lindex $pins 0] getNet] getName] -load_pins $names \
      -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
    incr added
  }
  return $added
}

foreach tree {core if} {
  set pins {}
  foreach inst [dict get $trunk_ends $tree] {
    foreach iterm [$inst getITerms] {
      if {[is_clock_pin $iterm]} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set sinks {}
  foreach gate [dict get $gates $tree] {
    lappend sinks {*}[clock_sinks [output_net $gate]]
  }
  lassign [spread [latencies $sinks $main_scene]] - target -
  incr balance_buffers [delay_pins $pins $target $main_scene clk_${tree}_phase]
}
detailed_placement
utl::info FLW 104 "$balance_buffers balance buffers"

# CLOCK REPORT
proc clock_report {file} {
  global gates trunk_ends main_scene port_scene port_targets
  set handle [open $file w]
  puts $handle "latency in ns from the clock pad, late rising edge, $main_scene"
  puts $handle [format "%-6s %-5s %6s %7s %7s %7s %8s" tree group sinks min mean max slew_ps]
  foreach tree {core if} {
    set all {}
    foreach gate [dict get $gates $tree] {
      set sinks [clock_sinks [output_net $gate]]
      set times [latencies $sinks $main_scene]
      lappend all {*}$times
      set slew 0.0
      foreach iterm $sinks {
        set slew [expr {max($slew, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
      }
      lassign [spread $times] min mean max
      puts $handle [format "%-6s %-5s %6d %7.3f %7.3f %7.3f %8.0f" $tree [group_of $gate] [llength $sinks] \
        $min $mean $max [expr {$slew * 1000}]]
      set gated {}
      set ungated {}
      foreach iterm $sinks time $times {
        set leaf [[[$iterm getNet] getFirstOutput] getInst]
        set input [$leaf findITerm A]
        if {$input ne "NULL" && [is_clock_gate [[[$input getNet] getFirstOutput] getInst]]} {
          lappend gated $time
        } else {
          lappend ungated $time
        }
      }
      foreach kind {gated ungated} {
        if {[llength [set $kind]] > 0} {
          lassign [spread [set $kind]] min mean max
          puts $handle [format "%-6s %-5s %6d %7.3f %7.3f %7.3f  %s" $tree [group_of $gate] [llength [set $kind]] \
            $min $mean $max $kind]
        }
      }
    }
    foreach inst [dict get $trunk_ends $tree] {
      foreach iterm [$inst getITerms] {
        if {[is_clock_pin $iterm]} {
          set time [arrival $iterm $main_scene]
          lappend all $time
          puts $handle [format "%-6s phase %s %.3f" $tree [$iterm getName] $time]
        }
      }
    }
    lassign [spread $all] min mean max
    puts $handle [format "%-6s %-5s %6d %7.3f %7.3f %7.3f" $tree all [llength $all] $min $mean $max]
    puts $handle [format "%-6s skew %.3f" $tree [expr {$max - $min}]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_sram_* [$inst getName]]} {
      foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal]} {
          puts $handle [format "sram   %s %.3f" [$iterm getName] [arrival $iterm $main_scene]]
        }
      }
    }
  }
  puts $handle "\nport regions in $port_scene: interface group mean against the core sinks in its region"
  foreach gate [dict get $gates if] {
    set group [group_of $gate]
    lassign [dict get $port_targets $group] count target
    lassign [spread [latencies [clock_sinks [output_net $gate]] $port_scene]] - mean -
    puts $handle [format "group %d interface %.3f core %.3f (%d sinks) difference %.3f" $group $mean $target $count \
      [expr {$mean - $target}]]
  }
  close $handle
}

# REPAIR
# The ports are timed at the pins, so their budgets need no new reading of
# the constraints once the tree is built.
estimate_parasitics -placement
clock_report $report_dir/7_cts_clock.rpt
timing_summary $report_dir/7_cts_timing_before.rpt

set start [clock seconds]
if {$::env(SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_TNS_PERCENT) -verbose
}
set setup_seconds [expr {[clock seconds] - $start}]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set start [clock seconds]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -verbose
set hold_seconds [expr {[clock seconds] - $start}]

detailed_placement
optimize_mirroring_alone 7_cts
check_placement -verbose

# HOLD BUFFERS
# repair_timing names its hold buffers hold and a number. Any other new
# cell of the hold pass is a resized or moved one and is counted apart.
set hold_count 0
set hold_area 0.0
set other_count 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[regexp {(^|[./])hold\d+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  } else {
    incr other_count
  }
}
set cell_area [core_cell_area]

estimate_parasitics -placement
clock_report $report_dir/7_cts_clock_repaired.rpt
timing_summary $report_dir/7_cts_timing.rpt

set handle [open $report_dir/7_cts.rpt w]
puts $handle "repair_design_s $design_seconds"
puts $handle "cts_s $cts_seconds"
puts $handle "balance_buffers $balance_buffers"
puts $handle "repair_setup_s $setup_seconds"
puts $handle "repair_hold_s $hold_seconds"
puts $handle "hold_buffers $hold_count"
puts $handle "hold_buffer_area_um2 [format %.0f $hold_area]"
puts $handle "other_new_cells $other_count"
puts $handle "cell_area_um2 [format %.0f $cell_area]"
puts $handle "hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]"
close $handle
utl::info FLW 105 "tree built in $cts_seconds s, setup repair $setup_seconds s, hold repair $hold_seconds s,\
 $hold_count hold buffers ([format %.2f [expr {100.0 * $hold_area / $cell_area}]]% of cell area)"

write_db $out_dir/7_cts.odb
