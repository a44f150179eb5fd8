source $::env(FLOW_SCRIPTS)/common.tcl

load_stage $out_dir/4_scan.odb
check_constraints $report_dir/5_1_check_setup.rpt

# TIE CELLS
# Synthesis shares one tie among every flop without a reset. Each pin gets
# a tie of its own here, so that global placement puts it beside the pin.
foreach tie {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */$tie] 0]
}
global_connect

# GLOBAL PLACEMENT
# Timing-driven placement stays off: with the scan flops in place its
# resizing stalls on IHP. The channel mouths and the column gap carry soft
# blockages from the floorplan.
set start [clock seconds]
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -skip_io
set seconds [expr {[clock seconds] - $start}]
utl::info FLW 60 "global placement took $seconds s"

set file [open $report_dir/5_1_gpl.rpt w]
puts $file "global_placement_s $seconds"
puts $file "density $::env(PLACE_DENSITY)"
close $file

# CLOCK LEAVES
# The two bottom stages of every group tree are built here by place, so
# that a gated and an ungated flop see the same stages. A leaf buffer
# drives at most CLOCK_LEAF_FANOUT flops within CLOCK_LEAF_REACH (half
# perimeter). Above the leaves sits a clock gate, or for flops without an
# enable a stage buffer of the gate's strength, each for at most
# CLOCK_GATE_FANOUT leaves within CLOCK_GATE_REACH. Synthesis gives each
# enable one gate, which is copied for each further set of its leaves. The
# kit's gate drives like a buf_1, so it never drives flops itself. The tree
# builder then joins the gates and stage buffers of each group.
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
set stage_master [[ord::get_db] findMaster $::env(CLOCK_STAGE_BUFFER)]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set block [ord::get_db_block]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split loads {iterm x y} into parts of at most size that span at most
# reach, by halving across the wider side
proc split_by_place {loads size reach} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && $width + $height <= $reach} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set parts [expr {([llength $loads] + $size - 1) / $size}]
  set cut [expr {(($parts + 1) / 2) * $size}]
  if {$cut >= [llength $loads]} {
    set cut [expr {[llength $loads] / 2}]
  }
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size $reach] \
    [split_by_place [lrange $sorted $cut end] $size $reach]]
}

proc part_centre {part} {
  set x 0
  set y 0
  foreach load $part {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  return [list [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]]
}

proc place_at_centre {inst part} {
  lassign [part_centre $part] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# Moves loads onto a new net driven by a new cell, and returns the cell
proc drive_part {master name part} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$inst findITerm X] connect $net
  foreach load $part {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
  place_at_centre $inst $part
  return $inst
}

# One leaf buffer for each part of the flops, returned as loads
proc build_leaves {loads prefix} {
  global leaf_master
  set leaves {}
  set index 0
  foreach part [split_by_place $loads $::env(CLOCK_LEAF_FANOUT) [dbu $::env(CLOCK_LEAF_REACH)]] {
    set leaf [drive_part $leaf_master ${prefix}_leaf$index $part]
    lappend leaves [list [$leaf findITerm A] {*}[part_centre $part]]
    incr index
  }
  return $leaves
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
        && [$inst getMaster] ne $::gate_master} {
      lappend loads [list $iterm {*}[inst_centre $inst]]
    }
  }
  return $loads
}

set gate_fanout $::env(CLOCK_GATE_FANOUT)
set gate_reach [dbu $::env(CLOCK_GATE_REACH)]
set gates {}
set group_gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} {
    if {[regexp {g_group\\?\[(\d)\\?\]\.u_(core|if)_gate} [$inst getName] -> group tree]} {
      lappend group_gates [list $inst clk_${tree}_group$group]
    } else {
      lappend gates $inst
    }
  }
}

set copies 0
set gated_flops 0
set gated_leaves 0
foreach inst $gates {
  set loads [clock_loads [[$inst findITerm GCLK] getNet]]
  incr gated_flops [llength $loads]
  set prefix [string map {\\ "" [ _ ] _ . _} [$inst getName]]
  set leaves [build_leaves $loads $prefix]
  incr gated_leaves [llength $leaves]
  set index 0
  foreach part [split_by_place $leaves $gate_fanout $gate_reach] {
    if {$index == 0} {
      set gate $inst
      set net [[$inst findITerm GCLK] getNet]
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_$index"]
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${prefix}_${index}_gclk]
      [$gate findITerm GCLK] connect $net
      incr copies
    }
    foreach load $part {
      [lindex $load 0] connect $net
    }
    place_at_centre $gate $part
    incr index
  }
}

set ungated_flops 0
set stages 0
foreach entry $group_gates {
  lassign $entry inst prefix
  set root [[$inst findITerm GCLK] getNet]
  set loads [clock_loads $root]
  incr ungated_flops [llength $loads]
  set index 0
  foreach part [split_by_place [build_leaves $loads ${prefix}_ungated] $gate_fanout $gate_reach] {
    set stage [drive_part $stage_master ${prefix}_stage$index $part]
    [$stage findITerm A] connect $root
    incr index
    incr stages
  }
}
global_connect
utl::info FLW 61 "[llength $gates] clock gates and $copies copies for $gated_flops flops on $gated_leaves leaves,\
 $stages stage buffers for $ungated_flops flops without a gate"

# SHARED TIES
# Global placement put each pin's own tie beside it. Ties of one kind are
# now shared by up to TIE_FANOUT pins within TIE_REACH, at their pins'
# centre: one tie per pin took 4,550 cells and 0.9% of the core, mostly on
# the reset pins of scan flops without a reset.
set tie_fanout $::env(TIE_FANOUT)
set tie_reach [dbu $::env(TIE_REACH)]
set ties_before 0
set ties_after 0
foreach {kind pin} {tiehi L_HI tielo L_LO} {
  set master [[ord::get_db] findMaster sg13g2_$kind]
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          if {!$found} {
            lassign [inst_centre [$iterm getInst]] x y
          }
          lappend loads [list $iterm $x $y]
        }
      }
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr ties_before
  }
  if {[llength $loads] == 0} {
    continue
  }
  set index 0
  foreach part [split_by_place $loads $tie_fanout $tie_reach] {
    set tie [odb::dbInst_create $block $master shared_${kind}_$index]
    set net [odb::dbNet_create $block shared_${kind}_${index}_net]
    [$tie findITerm $pin] connect $net
    foreach load $part {
      [lindex $load 0] connect $net
    }
    place_at_centre $tie $part
    incr index
    incr ties_after
  }
}
global_connect
utl::info FLW 62 "$ties_before tie cells shared as $ties_after"

# SCAN CHAINS
# Stitched by place before repair, so the chains' buffers come with it.
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

write_db $out_dir/5_1_gpl.odb
