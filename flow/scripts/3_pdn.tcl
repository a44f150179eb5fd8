source $::env(FLOW_SCRIPTS)/common.tcl

read_db $out_dir/2_floorplan.odb
read_views 0

supply_connections
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Ring widths, strap widths and pitches are derived in the floorplan
# section of the specification. TopMetal2 straps stay at 4.8 um, below the
# width at which the wide-line spacing rule (TM2.bR) starts.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 15.0 -spacings 6.0 \
  -core_offsets 4.0
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 100.0 -spacing 44.0 \
  -offset 25.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.8 -pitch 100.0 -spacing 45.2 \
  -offset 25.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# On upright macros Metal5 straps cross the Metal4 supply pins (VDD!,
# VDDARRAY!, VSS!) and reach the TopMetal1 straps above. On the banks turned
# a quarter the pins run across the TopMetal1 straps, which take them by
# stacked vias.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R0 R180 MX MY} -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 40.0 -spacing 17.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
define_pdn_grid -name sram_turned_grid -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R90 R270 MXR90 MYR90} -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram_turned_grid -layers {Metal4 TopMetal1}

pdngen

# PAD LINKS
# pdngen finds no pin of the IHP supply pads that faces the core: their
# vdd and vss buses stop 2 um short of the pad's inner edge, and the vdd
# pad's TopMetal2 pin blocks a strap over the pad. Each core supply pad is
# therefore joined to its ring by a strap drawn here, on TopMetal2 or
# TopMetal1, in the widest stretch of the pad that no strap of the other
# net crosses.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set link_layers {TopMetal2 TopMetal1}
set margin [dbu 5.0]
set via [$tech findVia TopVia2EWNS]

proc pad_side {box} {
  global core
  if {[$box yMax] <= [$core yMin]} { return bottom }
  if {[$box yMin] >= [$core yMax]} { return top }
  if {[$box xMax] <= [$core xMin]} { return left }
  return right
}

# Shapes as {layer x0 y0 x1 y1 type}
proc net_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$box getWireShapeType]]
    }
  }
  return $shapes
}

proc ring_shape {net side} {
  global core
  set best {}
  foreach shape [net_shapes $net] {
    lassign $shape layer x0 y0 x1 y1 type
    if {$type ne "RING"} {
      continue
    }
    switch $side {
      bottom { set ok [expr {$y1 <= [$core yMin] && $x1 - $x0 > $y1 - $y0}] }
      top    { set ok [expr {$y0 >= [$core yMax] && $x1 - $x0 > $y1 - $y0}] }
      left   { set ok [expr {$x1 <= [$core xMin] && $y1 - $y0 > $x1 - $x0}] }
      right  { set ok [expr {$x0 >= [$core xMax] && $y1 - $y0 > $x1 - $x0}] }
    }
    if {$ok} {
      set best $shape
    }
  }
  return $best
}

# Along runs parallel to the pad's edge, across points into the core
proc to_axes {side x0 y0 x1 y1} {
  if {$side eq "bottom" || $side eq "top"} {
    return [list $x0 $x1 $y0 $y1]
  }
  return [list $y0 $y1 $x0 $x1]
}

proc from_axes {side a0 a1 c0 c1} {
  if {$side eq "bottom" || $side eq "top"} {
    return [list $a0 $c0 $a1 $c1]
  }
  return [list $c0 $a0 $c1 $a1]
}

proc free_window {lo hi blocked} {
  set best {}
  set start $lo
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list $hi $hi]]] {
    lassign $span b0 b1
    set end [expr {min($b0, $hi)}]
    if {$end > $start && ($best eq "" || $end - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start $end]
    }
    set start [expr {max($start, $b1)}]
  }
  return $best
}

# Boxes of the net's vias up to TopMetal2, which the link's vias keep their
# 1.06 um spacing from (TV2.b). A link that lands on a grid strap met the
# strap's own via array there (178 TV2.b and 70 merged cuts in run final-3).
proc top_vias {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getTopLayer] getName] eq "TopMetal2"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc add_via_array {swire x0 y0 x1 y1} {
  global via taken
  set pitch [dbu 2.0]
  set edge [dbu 1.0]
  set keep [dbu [expr {0.45 + 1.06}]]
  set near {}
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 + $keep > $x0 && $bx0 - $keep < $x1 && $by1 + $keep > $y0 && $by0 - $keep < $y1} {
      lappend near $box
    }
  }
  for {set x [expr {$x0 + $edge}]} {$x <= $x1 - $edge} {incr x $pitch} {
    for {set y [expr {$y0 + $edge}]} {$y <= $y1 - $edge} {incr y $pitch} {
      set clear 1
      foreach box $near {
        lassign $box bx0 by0 bx1 by1
        if {$x + $keep > $bx0 && $x - $keep < $bx1 && $y + $keep > $by0 && $y - $keep < $by1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        lappend taken [list [expr {$x - [dbu 0.45]}] [expr {$y - [dbu 0.45]}] [expr {$x + [dbu 0.45]}] [expr {$y + [dbu 0.45]}]]
      }
    }
  }
}

set links 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set pin [expr {$master eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]
  set net [[$inst findITerm $pin] getNet]
  set other [$block findNet [expr {[$net getName] eq "VDD" ? "VSS" : "VDD"}]]
  set box [$inst getBBox]
  set side [pad_side $box]
  lassign [to_axes $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]] pad_a0 pad_a1
  lassign [ring_shape $net $side] ring_layer rx0 ry0 rx1 ry1
  lassign [to_axes $side $rx0 $ry0 $rx1 $ry1] - - ring_c0 ring_c1

  # Source: the pin's shape on the highest link layer in the pad's inner half
  set source {}
  foreach geometry [[$inst findITerm $pin] getGeometries] {
    lassign $geometry layer rect
    set name [$layer getName]
    if {$name ni $link_layers} {
      continue
    }
    lassign [to_axes $side [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] a0 a1 c0 c1
    lassign [to_axes $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]] - - p0 p1
    set middle [expr {($p0 + $p1) / 2}]
    if {($side eq "bottom" || $side eq "left") ? $c0 < $middle : $c1 > $middle} {
      continue
    }
    if {$source eq "" || [lsearch $link_layers $name] < [lsearch $link_layers [lindex $source 0]]} {
      set source [list $name $a0 $a1 $c0 $c1]
    }
  }
  if {$source eq ""} {
    utl::error FLW 50 "[$inst getName]: no $pin pin on [join $link_layers { or }] inside the pad"
  }
  lassign $source source_layer - - source_c0 source_c1
  set c0 [expr {min($source_c0, $ring_c0)}]
  set c1 [expr {max($source_c1, $ring_c1)}]

  # Pick the link layer and the stretch of the pad free of the other net
  set chosen {}
  foreach layer [concat $source_layer [lsearch -all -inline -not $link_layers $source_layer]] {
    set blocked {}
    foreach shape [net_shapes $other] {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer ne $layer} {
        continue
      }
      lassign [to_axes $side $x0 $y0 $x1 $y1] a0 a1 sc0 sc1
      if {$sc1 + $margin > $c0 && $sc0 - $margin < $c1} {
        lappend blocked [list [expr {$a0 - $margin}] [expr {$a1 + $margin}]]
      }
    }
    set window [free_window [expr {$pad_a0 + [dbu 7.5]}] [expr {$pad_a1 - [dbu 7.5]}] $blocked]
    if {$window ne "" && [lindex $window 1] - [lindex $window 0] >= [dbu 10.0]} {
      set chosen [list $layer {*}$window]
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 51 "[$inst getName]: no free stretch to link [$net getName] to its ring"
  }
  lassign $chosen layer a0 a1

  # The link is drawn as strips of at most 25 um with 5 um between them,
  # because a TopMetal line over 30 um wide needs slits (Slt.c) and wide
  # parallel lines keep 5 um (TM2.bR). A grid strap of the link's own net on
  # the link's layer that crosses the link's span may join one strip, as one
  # piece of metal with it, and keeps 5 um from every other strip. A strap
  # that would stand closer to a strip than that, or join two, is kept out:
  # the stretch is cut into parts 5 um clear of it, each at least 10 um
  # wide, and the strips are laid again. A strip that ends short of such a
  # strap leaves a space under the minimum (TM1.b 1.64 um, TM2.b 2 um; 0.76
  # and 0.1 um in run rel-2.2). Strip widths are whole multiples of twice
  # the manufacturing grid, so every strip edge and via centre stays on it
  # (off-grid TopVia2 in run final-2).
  set swire [odb::dbSWire_create $net ROUTED]
  set taken [top_vias $net]
  set gap [dbu 5.0]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set own {}
  foreach shape [net_shapes $net] {
    lassign $shape shape_layer x0 y0 x1 y1 type
    if {$shape_layer ne $layer || $type eq "RING"} {
      continue
    }
    lassign [to_axes $side $x0 $y0 $x1 $y1] sa0 sa1 sc0 sc1
    if {$sc1 + $gap > $c0 && $sc0 - $gap < $c1 && $sa1 + $gap > $a0 && $sa0 - $gap < $a1} {
      lappend own [list $sa0 $sa1]
    }
  }
  set kept_out {}
  while 1 {
    set parts {}
    set start $a0
    foreach span [concat [lsort -integer -index 0 $kept_out] [list [list $a1 $a1]]] {
      lassign $span b0 b1
      set end [expr {min($b0, $a1)}]
      if {$end - $start >= [dbu 10.0]} {
        lappend parts [list $start $end]
      }
      set start [expr {max($start, $b1)}]
    }
    if {$parts eq ""} {
      utl::error FLW 199 "[$inst getName]: its own net's straps leave no stretch of 10 um to link [$net getName] to its ring"
    }
    set strip_spans {}
    foreach part $parts {
      lassign $part p0 p1
      set strips [expr {int(ceil(double($p1 - $p0 + $gap) / ([dbu 25.0] + $gap)))}]
      set strip_width [expr {(($p1 - $p0) - ($strips - 1) * $gap) / $strips / (2 * $grid) * (2 * $grid)}]
      for {set strip 0} {$strip < $strips} {incr strip} {
        set s0 [expr {$p0 + $strip * ($strip_width + $gap)}]
        lappend strip_spans [list $s0 [expr {$s0 + $strip_width}]]
      }
    }
    set clash {}
    foreach strap $own {
      lassign $strap sa0 sa1
      set joined 0
      set near 0
      foreach span $strip_spans {
        lassign $span s0 s1
        set distance [expr {max($s0 - $sa1, $sa0 - $s1)}]
        if {$distance <= 0} {
          incr joined
        } elseif {$distance < $gap} {
          incr near
        }
      }
      if {$near > 0 || $joined > 1} {
        lappend clash [list [expr {$sa0 - $gap}] [expr {$sa1 + $gap}]]
      }
    }
    if {$clash eq ""} {
      break
    }
    lappend kept_out {*}$clash
  }
  set width 0
  foreach span $strip_spans {
    lassign $span s0 s1
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}[from_axes $side $s0 $s1 $c0 $c1] STRIPE
    foreach {end_layer e0 e1} [list $source_layer $source_c0 $source_c1 $ring_layer $ring_c0 $ring_c1] {
      if {$end_layer ne $layer} {
        add_via_array $swire {*}[from_axes $side $s0 $s1 $e0 $e1]
      }
    }
    incr width [expr {$s1 - $s0}]
  }
  incr links
  utl::info FLW 52 "[$inst getName]: [$net getName] linked to its ring on $layer, [format %.1f [um $width]] um of metal in [llength $strip_spans] strips, [llength $kept_out] own straps kept out"
}
if {$links != 10} {
  utl::error FLW 53 "linked $links core supply pads, expected 10"
}

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/3_pdn_$net.rpt
}
write_db $out_dir/3_pdn.odb
