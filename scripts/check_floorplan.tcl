source $::env(FLOW_SCRIPTS)/common.tcl

set db_file $::env(CHECK_DB)
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : ""}]
read_db $db_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc result {ok what} {
  if {$ok} {
    incr ::passed
    puts "ok    $what"
  } else {
    incr ::failed
    puts "FAIL  $what"
  }
}

proc overlaps {a b {gap 0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}]
}

proc box {object} {
  set bbox [$object getBBox]
  return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}

# SPECIFICATION FIGURES
set utilization_limit 52.0
set halo [dbu 10.0]
set corner_pocket [dbu 100.0]
set bank_sides {0 top 1 top 2 right 3 right 4 bottom 5 bottom 6 left 7 left}
set bank_orients {top R0 right R270 bottom MX left R90}
set tm2_wide [dbu 5.0]
set tm2_space [dbu 5.0]
set tm2_run [dbu 50.0]
set edge_table {
  bottom {signals {clk_core p0_* test_mode*} count 24 vdd 1 vss 1 iovdd 1 iovss 0}
  left   {signals {test_clk clk_if p1_* rst_if_n} count 24 vdd 1 vss 1 iovdd 0 iovss 1}
  top    {signals {p2_* rst_core_n} count 24 vdd 1 vss 2 iovdd 1 iovss 1}
  right  {signals {p3_*} count 23 vdd 2 vss 1 iovdd 1 iovss 1}
}

# FAULTS
# Each fault spoils the loaded design in one way, to show that its check
# fails.
set macros [macro_insts]
proc find_macro {pattern} {
  foreach inst $::macros {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}
switch $fault {
  "" {}
  macro_orientation {
    set inst [find_macro {g_bank\\?\[0\\?\]}]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
  macro_grid {
    set inst [find_macro {g_bank\\?\[1\\?\]}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$inst getBBox] xMin] + 1}] [[$inst getBBox] yMin]
  }
  macro_overlap {
    set inst [find_macro {u_link_ram}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$inst getBBox] xMin] + [dbu 100.0]}] [[$inst getBBox] yMin]
  }
  pad_side {
    set first [$block findInst u_pad_clk_core]
    set second [$block findInst u_pad_test_clk]
    $first setPlacementStatus PLACED
    $second setPlacementStatus PLACED
    set first_orient [$first getOrient]
    set first_origin [$first getOrigin]
    $first setOrient [$second getOrient]
    $first setOrigin {*}[$second getOrigin]
    $second setOrient $first_orient
    $second setOrigin {*}$first_origin
  }
  supply_open {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isCore]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  tm2_spacing {
    set vdd [$block findNet VDD]
    set swire [odb::dbSWire_create $vdd ROUTED]
    set y [expr {[$core yMin] + [dbu 60.0]}]
    odb::dbSBox_create $swire [$tech findLayer TopMetal2] [expr {[$core xMin] + [dbu 100.0]}] $y \
      [expr {[$core xMin] + [dbu 300.0]}] [expr {$y + [dbu 8.0]}] STRIPE
    odb::dbSBox_create $swire [$tech findLayer TopMetal2] [expr {[$core xMin] + [dbu 100.0]}] [expr {$y + [dbu 11.0]}] \
      [expr {[$core xMin] + [dbu 300.0]}] [expr {$y + [dbu 19.0]}] STRIPE
  }
  supply_space {
    # A VDD strip 1 um beside a horizontal VDD grid strap on TopMetal2
    set strap {}
    foreach swire [[$block findNet VDD] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getWireShapeType] eq "STRIPE" && [[$sbox getTechLayer] getName] eq "TopMetal2"
            && [$sbox getDX] > [dbu 1000.0]} {
          set strap $sbox
          break
        }
      }
      if {$strap ne ""} {
        break
      }
    }
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    set x0 [expr {[$strap xMin] + [dbu 100.0]}]
    odb::dbSBox_create $swire [$tech findLayer TopMetal2] $x0 [expr {[$strap yMax] + [dbu 1.0]}] \
      [expr {$x0 + [dbu 15.0]}] [expr {[$strap yMax] + [dbu 16.0]}] STRIPE
  }
  sram_supply {
    set inst [find_macro {g_bank\\?\[2\\?\]}]
    set bbox [$inst getBBox]
    foreach swire [[$block findNet VDD] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox xMin] >= [$bbox xMin] && [$sbox xMax] <= [$bbox xMax]
            && [$sbox yMin] >= [$bbox yMin] && [$sbox yMax] <= [$bbox yMax]} {
          odb::dbSBox_destroy $sbox
        }
      }
    }
  }
  keepout {
    odb::dbBlockage_destroy [lindex [$block getBlockages] 0]
  }
  routing_layer {
    set ::env(MAX_ROUTING_LAYER) Metal5
  }
  utilization {
    set ::extra_area [expr {0.2 * ([um [$core dx]] * [um [$core dy]])}]
  }
  default {
    error "unknown fault $fault"
  }
}

# DIE AND CORE
set die_um [um [$die dx]]
result [expr {[$die dx] == [$die dy] && abs($die_um - $::env(DIE_SIZE)) < 0.001}] \
  "die is square at [format %.2f $die_um] um (DIE_SIZE $::env(DIE_SIZE))"

# STARTING UTILIZATION
# Counted on the netlist that placement starts from: the scan stage's
# netlist, one tie cell for each pin that a tie holds (placement splits the
# ties before global placement), and the spare clusters that detailed
# placement adds. Clock leaves, repair and fill do not count.
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $::env(PNR_OUT)/4_scan.odb
set scan_block [[$scan_db getChip] getBlock]
set ties {sg13g2_tiehi sg13g2_tielo}
set cell_area [expr {[info exists extra_area] ? $extra_area : 0.0}]
set macro_area 0.0
set tie_pins {sg13g2_tiehi 0 sg13g2_tielo 0}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] in $ties} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          dict incr tie_pins [$master getName] [$load isInputSignal]
        }
      }
    }
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}

# Ties and spares as placed, where placement has made them
set placed_ties {sg13g2_tiehi 0 sg13g2_tielo 0}
set placed_spares 0
set spare_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_\d+_} [$inst getName]]} {
    incr placed_spares
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  } elseif {[$master getName] in $ties} {
    dict incr placed_ties [$master getName]
  }
  if {[$master isCore] && [$inst isPlaced]} {
    incr placed_cells
  }
}
set tie_count 0
foreach name $ties {
  set master [[ord::get_db] findMaster $name]
  set count [dict get [expr {$placed_cells > 0 ? $placed_ties : $tie_pins}] $name]
  set cell_area [expr {$cell_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
  incr tie_count $count
}

# Before detailed placement the spare clusters are laid out here as the
# placement stage lays them: one at each SPARE_PITCH grid point clear of the
# macros and their SPARE_HALO, and one beside each of six units.
set spare_masters {sg13g2_tielo sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1
  sg13g2_inv_1 sg13g2_mux2_1 sg13g2_buf_8 sg13g2_sdfrbpq_1}
set spare_halo [dbu $::env(SPARE_HALO)]
set spare_pitch [dbu $::env(SPARE_PITCH)]
set spare_margin [dbu [expr {$::env(SPARE_PITCH) / 2.0}]]
set clusters 6
for {set x [expr {[$core xMin] + $spare_margin}]} {$x < [$core xMax]} {incr x $spare_pitch} {
  for {set y [expr {[$core yMin] + $spare_margin}]} {$y < [$core yMax]} {incr y $spare_pitch} {
    set clear 1
    foreach inst $macros {
      lassign [box $inst] x0 y0 x1 y1
      if {$x >= $x0 - $spare_halo && $x <= $x1 + $spare_halo && $y >= $y0 - $spare_halo && $y <= $y1 + $spare_halo} {
        set clear 0
      }
    }
    incr clusters $clear
  }
}
set cluster_area 0.0
foreach name $spare_masters {
  set master [[ord::get_db] findMaster $name]
  set cluster_area [expr {$cluster_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$placed_spares > 0} {
  result [expr {$placed_spares == $clusters * [llength $spare_masters]}] \
    "$placed_spares spare cells placed, [expr {$clusters * [llength $spare_masters]}] expected in $clusters clusters"
} else {
  set spare_area [expr {$clusters * $cluster_area}]
}

set scan_core [$scan_block getCoreArea]
set same_core [expr {[$scan_core xMin] == [$core xMin] && [$scan_core yMin] == [$core yMin]
                     && [$scan_core xMax] == [$core xMax] && [$scan_core yMax] == [$core yMax]}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
result $same_core "4_scan.odb has the same core as the database checked"
result [expr {$utilization <= $utilization_limit}] [format "starting utilization %.2f%% (limit %.0f%%):\
  cells %.0f um2 with %d ties, spare cells %.0f um2, macros %.0f um2, core %.0f um2" $utilization \
  $utilization_limit $cell_area $tie_count $spare_area $macro_area $core_area]
set present 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isBlock]} {
    set present [expr {$present + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts "info  present utilization [format %.2f [expr {100.0 * $present / ([um [$core dx]] * [um [$core dy]])}]]%"

# PADS
proc edge_of {inst} {
  lassign [box $inst] x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  set cx [expr {($x0 + $x1) / 2.0 - [$die xCenter]}]
  set cy [expr {($y0 + $y1) / 2.0 - [$die yCenter]}]
  if {abs($cy) > abs($cx)} {
    return [expr {$cy < 0 ? "bottom" : "top"}]
  }
  return [expr {$cx < 0 ? "left" : "right"}]
}

set pads {}
set fillers {}
set bondpads 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $name]} {
    dict lappend pads [edge_of $inst] $inst
  } elseif {[string match sg13g2_Filler* $name]} {
    dict lappend fillers [edge_of $inst] $inst
  } elseif {[$inst getMaster] eq [[ord::get_db] findMaster bondpad_70x70]} {
    incr bondpads
  }
}

proc port_of {pad} {
  set iterm [$pad findITerm pad]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  foreach bterm [[$iterm getNet] getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc along {edge inst} {
  lassign [box $inst] x0 y0 x1 y1
  return [expr {$edge in {bottom top} ? $x0 : $y0}]
}

set total 0
dict for {edge spec} $edge_table {
  set edge_pads [expr {[dict exists $pads $edge] ? [dict get $pads $edge] : {}}]
  set kinds {vdd 0 vss 0 iovdd 0 iovss 0}
  set strays {}
  set signals 0
  foreach pad $edge_pads {
    switch [[$pad getMaster] getName] {
      sg13g2_IOPadVdd { dict incr kinds vdd }
      sg13g2_IOPadVss { dict incr kinds vss }
      sg13g2_IOPadIOVdd { dict incr kinds iovdd }
      sg13g2_IOPadIOVss { dict incr kinds iovss }
      default {
        incr signals
        set port [port_of $pad]
        set matched 0
        foreach pattern [dict get $spec signals] {
          if {[string match $pattern $port]} {
            set matched 1
          }
        }
        if {!$matched} {
          lappend strays "[$pad getName] ($port)"
        }
      }
    }
  }
  incr total [llength $edge_pads]
  result [expr {[llength $edge_pads] == [dict get $spec count]}] \
    "$edge edge holds [llength $edge_pads] pads (table [dict get $spec count])"
  result [expr {[llength $strays] == 0}] "$edge edge signals belong to it[expr {[llength $strays] ? ": stray [join $strays {, }]" : ""}]"
  set supplies_ok 1
  foreach kind {vdd vss iovdd iovss} {
    if {[dict get $kinds $kind] != [dict get $spec $kind]} {
      set supplies_ok 0
    }
  }
  result $supplies_ok "$edge edge supplies $kinds"

  # Pads never abut: an I/O filler fills every gap
  set ordered [lsort -command [list apply {{edge a b} {expr {[along $edge $a] - [along $edge $b]}}} $edge] $edge_pads]
  set edge_fillers [expr {[dict exists $fillers $edge] ? [dict get $fillers $edge] : {}}]
  set gaps_ok 1
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    lassign [box [lindex $ordered [expr {$i - 1}]]] px0 py0 px1 py1
    lassign [box [lindex $ordered $i]] nx0 ny0 nx1 ny1
    set gap_start [expr {$edge in {bottom top} ? $px1 : $py1}]
    set gap_end [expr {$edge in {bottom top} ? $nx0 : $ny0}]
    set filled 0
    foreach filler $edge_fillers {
      set start [along $edge $filler]
      if {$start >= $gap_start && $start < $gap_end} {
        lassign [box $filler] fx0 fy0 fx1 fy1
        incr filled [expr {$edge in {bottom top} ? $fx1 - $fx0 : $fy1 - $fy0}]
      }
    }
    if {$gap_end - $gap_start < [dbu 1.0] || $filled != $gap_end - $gap_start} {
      set gaps_ok 0
    }
  }
  result $gaps_ok "$edge edge pads are apart, with I/O fill in every gap"
  dict set ordered_pads $edge $ordered
}
result [expr {$total == 95 && $bondpads == 95}] "ring holds $total pads and $bondpads bond pads (95)"

set bottom [dict get $ordered_pads bottom]
set left [dict get $ordered_pads left]
result [expr {[port_of [lindex $bottom 0]] eq "clk_core"}] \
  "clk_core is the leftmost bottom pad, next to the lower-left corner"
result [expr {[lsort [list [port_of [lindex $left 0]] [port_of [lindex $left 1]]]] eq {clk_if test_clk}}] \
  "test_clk and clk_if are the lowest pads on the left edge"

# MACROS
set grid [$tech getManufacturingGrid]
set banks {}
set small_rams {}
foreach inst $macros {
  if {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set banks $index $inst
  } else {
    lappend small_rams $inst
  }
}
result [expr {[dict size $banks] == 8 && [llength $small_rams] == 2}] \
  "8 data banks and 2 queue manager RAMs ([dict size $banks] and [llength $small_rams])"

# The pin edge is found from the pins themselves: the side of the macro
# towards which the mean of its signal pins lies furthest, as a share of
# the macro's width or height.
proc pin_edge {inst} {
  lassign [box $inst] x0 y0 x1 y1
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set dx [expr {($sum_x / $count - ($x0 + $x1) / 2.0) / ($x1 - $x0)}]
  set dy [expr {($sum_y / $count - ($y0 + $y1) / 2.0) / ($y1 - $y0)}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx < 0 ? "left" : "right"}]
  }
  return [expr {$dy < 0 ? "bottom" : "top"}]
}

set legal 1
set on_grid 1
set on_track 1
set fixed 1
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    set legal 0
    puts "      [$inst getName] leaves the core"
  }
  if {$x0 % $grid || $y0 % $grid} {
    set on_grid 0
  }
  if {$x0 % [dbu 0.48] || $y0 % [dbu 0.42]} {
    set on_track 0
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    set fixed 0
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [box $inst] [box $other] [expr {2 * $halo}]]} {
      set legal 0
      puts "      [$inst getName] is within two halos of [$other getName]"
    }
  }
}
result $legal "macros lie inside the core and keep two halos apart"
result $on_grid "macros are on the manufacturing grid"
result $on_track "macro origins are on the 0.48 x 0.42 um track grid"
result $fixed "macros are fixed"

set orient_ok 1
set faces_ok 1
set flush_ok 1
set facing {top bottom bottom top left right right left}
dict for {index inst} $banks {
  set side [dict get $bank_sides $index]
  set want [dict get $bank_orients $side]
  if {[$inst getOrient] ne $want} {
    set orient_ok 0
    puts "      bank $index is [$inst getOrient], wants $want"
  }
  if {[pin_edge $inst] ne [dict get $facing $side]} {
    set faces_ok 0
    puts "      bank $index on the $side edge has its pins at the [pin_edge $inst] edge"
  }
  lassign [box $inst] x0 y0 x1 y1
  set distance [dict get [list bottom [expr {$y0 - [$core yMin]}] top [expr {[$core yMax] - $y1}] \
    left [expr {$x0 - [$core xMin]}] right [expr {[$core xMax] - $x1}]] $side]
  if {$distance > [dbu 0.48]} {
    set flush_ok 0
    puts "      bank $index stands [format %.2f [um $distance]] um off the $side edge"
  }
}
foreach inst $small_rams {
  if {[$inst getOrient] ne "MX" || [pin_edge $inst] ne "top"} {
    set orient_ok 0
  }
}
result $orient_ok "banks are R0 on top, R270 on the right, MX at the bottom, R90 on the left, queue manager RAMs MX"
result $faces_ok "bank pin edges face the core's centre"
result $flush_ok "banks stand flush with their core edge"

# Every corner of the core keeps a pocket free of macros, where the pads
# reach the centre on every layer.
set pockets_ok 1
foreach {name x y} [list lower-left [$core xMin] [$core yMin] lower-right [$core xMax] [$core yMin] \
    upper-right [$core xMax] [$core yMax] upper-left [$core xMin] [$core yMax]] {
  set free 0
  # The pocket lies beside the corner along one edge, past the depth of a
  # turned bank, so it is searched along both edges.
  foreach along {x y} {
    set depth [dbu 200.0]
    if {$along eq "x"} {
      set px0 [expr {$x == [$core xMin] ? $x + $depth : $x - $depth - $corner_pocket}]
      set py0 [expr {$y == [$core yMin] ? $y : $y - $depth}]
      set pocket [list $px0 $py0 [expr {$px0 + $corner_pocket}] [expr {$py0 + $depth}]]
    } else {
      set px0 [expr {$x == [$core xMin] ? $x : $x - $depth}]
      set py0 [expr {$y == [$core yMin] ? $y + $depth : $y - $depth - $corner_pocket}]
      set pocket [list $px0 $py0 [expr {$px0 + $depth}] [expr {$py0 + $corner_pocket}]]
    }
    set clear 1
    foreach inst $macros {
      if {[overlaps [box $inst] $pocket]} {
        set clear 0
      }
    }
    set free [expr {$free || $clear}]
  }
  if {!$free} {
    set pockets_ok 0
    puts "      the $name corner has no free pocket"
  }
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $small_rams {
  lassign [box $inst] x0 y0 x1 y1
  if {abs(($x0 + $x1) / 2 - $centre_x) > [dbu 300.0] || $y0 > $centre_y || $y1 < $centre_y} {
    set pockets_ok 0
    puts "      [$inst getName] is not in the middle of the core"
  }
}
result $pockets_ok "every core corner keeps a 100 um pocket free of macros, queue manager RAMs in the middle"

# KEEP-OUTS
set rows_ok 1
foreach row [$block getRows] {
  foreach inst $macros {
    if {[overlaps [box $row] [box $inst] [expr {$halo - [dbu 0.5]}]]} {
      set rows_ok 0
    }
  }
}
result $rows_ok "no placement row lies within a macro's 10 um halo"

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box $blockage]
  }
}
proc covered {area boxes} {
  lassign $area x0 y0 x1 y1
  foreach candidate $boxes {
    lassign $candidate bx0 by0 bx1 by1
    if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
      return 1
    }
  }
  return 0
}
set soft_ok 1
if {[llength $small_rams] == 2} {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $small_rams] first second
  lassign [box $first] - y0 x0 y1
  set x1 [[$second getBBox] xMin]
  if {![covered [list $x0 $y0 $x1 $y1] $soft]} {
    set soft_ok 0
    puts "      the gap between the queue manager RAMs has no soft blockage"
  }
}
result $soft_ok "a soft blockage holds the gap between the queue manager RAMs"

# Cells in a halo count only once the cells sit on rows
set cells 0
set on_rows 0
set in_halo 0
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [[$row getBBox] yMin] 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  incr cells
  if {[dict exists $row_ys [[$inst getBBox] yMin]]} {
    incr on_rows
  }
  foreach macro $macros {
    if {[overlaps [box $inst] [box $macro] [expr {$halo - [dbu 0.5]}]]} {
      incr in_halo
      break
    }
  }
}
if {$cells > 0 && $on_rows == $cells} {
  result [expr {$in_halo == 0}] "no legalized cell lies within a macro halo ($in_halo)"
} else {
  puts "info  cells not legalized yet, $in_halo of $cells within a macro halo"
}

# SUPPLY
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $open] == 0}] \
  "every supply pin is on a supply net of its kind[expr {[llength $open] ? ": [llength $open] open, first [lindex $open 0]" : ""}]"

# Before legalization the cells are off their rows, so the grid is checked
# without them.
set has_grid [expr {[llength [[$block findNet VDD] getSWires]] > 0}]
set legalized [expr {$cells > 0 && $on_rows == $cells}]
if {$has_grid} {
  foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net {*}[expr {$legalized ? "" : "-floorplanning"}]} message]}]
    result $grid_ok "$net grid is connected[expr {$grid_ok ? "" : ": $message"}]"
  }

  set links 0
  set supply_pads 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
      continue
    }
    incr supply_pads
    set net [$block findNet [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [overlaps [box $inst] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]} {
          incr links
          break
        }
      }
    }
  }
  result [expr {$links == $supply_pads && $supply_pads == 10}] "all $supply_pads core supply pads are strapped to the core ring ($links)"

  # Every SRAM's Metal4 supply pins take vias from the grid above, Metal5
  # straps on upright macros and TopMetal1 stacks on turned ones.
  set sram_ok 1
  foreach inst $macros {
    foreach net {VDD VSS} {
      set vias 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] || ![overlaps [box $inst] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]} {
            continue
          }
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "Metal4"} {
            incr vias
          }
        }
      }
      if {$vias == 0} {
        set sram_ok 0
        puts "      [$inst getName] has no $net via on its Metal4 pins"
      }
    }
  }
  result $sram_ok "the supply grid reaches every SRAM's Metal4 pins of both nets by vias"

  # TopMetal2 lines wider than 5 um keep 5 um from any line that runs beside
  # them for more than 50 um (TM2.bR), over every supply shape.
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
          lappend shapes [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }
  set violations 0
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
    set wide_a [expr {min($ax1 - $ax0, $ay1 - $ay0) > $tm2_wide}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
      if {!$wide_a && min($bx1 - $bx0, $by1 - $by0) <= $tm2_wide} {
        continue
      }
      set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$dx < 0 && $dy < 0} {
        if {$net_a ne $net_b} {
          incr violations
          puts "      TopMetal2 short between $net_a and $net_b at ([um $ax0], [um $ay0])"
        }
        continue
      }
      if {$dx >= 0 && $dy < 0} {
        set run [expr {-$dy}]
        set space $dx
      } elseif {$dy >= 0 && $dx < 0} {
        set run [expr {-$dx}]
        set space $dy
      } else {
        continue
      }
      if {$space > 0 && $space < $tm2_space && $run > $tm2_run} {
        incr violations
        puts "      TopMetal2 $net_a and $net_b [format %.2f [um $space]] um apart over [format %.1f [um $run]] um at ([um $ax0], [um $ay0])"
      }
    }
  }
  result [expr {$violations == 0}] "TopMetal2 supply lines keep the wide-line spacing ($count shapes, $violations too close)"

  # Any two supply shapes on a top metal, of one net or two, keep the
  # layer's minimum space (TM1.b 1.64 um, TM2.b 2.0 um), measured edge to
  # edge and corner to corner. Shapes that overlap or touch are one piece of
  # metal and are not measured against each other, so a notch inside one
  # piece is left to the layout rule check of the final layout.
  set space_violations 0
  set space_count 0
  foreach {layer_name min_space} [list TopMetal1 [dbu 1.64] TopMetal2 [dbu 2.0]] {
    set shapes {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
            lappend shapes [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    }
    set count [llength $shapes]
    incr space_count $count
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
        if {$dx == 0 && $dy == 0} {
          continue
        }
        if {$dx * $dx + $dy * $dy < $min_space * $min_space} {
          incr space_violations
          puts "      $layer_name $net_a and $net_b [format %.2f [um [expr {int(round(sqrt($dx * $dx + $dy * $dy)))}]]] um apart at ([um $ax0], [um $ay0]) and ([um $bx0], [um $by0])"
        }
      }
    }
  }
  result [expr {$space_violations == 0}] "top-metal supply shapes keep the minimum space ($space_count shapes, $space_violations too close)"
} else {
  puts "info  no power grid yet"
}

# ROUTING LAYERS
set top_layer ""
set limits [open signoff/madiun.limits.toml]
set table ""
foreach line [split [read $limits] "\n"] {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> table]} {
    continue
  }
  if {$table eq "routing" && [regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> top_layer]} {
    break
  }
}
close $limits
result [expr {$top_layer ne "" && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "routing runs $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), top layer of the limits '$top_layer'"
set tracks_ok 1
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  if {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    if {[lindex [$grid getGridPatternX 0] 2] != [dbu 0.48] || [lindex [$grid getGridPatternY 0] 2] != [dbu 0.42]} {
      set tracks_ok 0
    }
  }
}
result $tracks_ok "Metal1 to Metal5 tracks at 0.48 x 0.42 um"
set high_wires 0
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
result [expr {$high_wires == 0}] "no signal wire above $top_layer ($high_wires)"

# SCAN
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || ![$master isSequential] || [string match *lgcp* [$master getName]]} {
    continue
  }
  if {[$master getName] eq "sg13g2_sdfrbpq_1"} {
    incr scan
  } else {
    lappend plain [$inst getName]
  }
}
if {$scan > 0} {
  result [expr {[llength $plain] == 0}] "every flop is sg13g2_sdfrbpq_1 ($scan, [llength $plain] others)"
  set links {}
  set heads 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
      continue
    }
    set net [[$inst findITerm SCD] getNet]
    # Hold repair puts buffers and delay cells on some links, which the
    # trace passes back through to the driving flop.
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [[$driver getInst] getMaster]
      if {$cell eq [$inst getMaster]} {
        if {[$driver getInst] ne $inst} {
          dict set links [$driver getInst] $inst
        }
        break
      }
      if {![regexp {^sg13g2_(buf|dlygate)} [$cell getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {[dict size $links] == 0} {
    puts "info  scan chains not stitched yet"
  } else {
    set next $links
    set tails [dict values $links]
    set lengths {}
    dict for {from to} $links {
      if {$from ni $tails} {
        set length 1
        set at $from
        while {[dict exists $next $at]} {
          set at [dict get $next $at]
          incr length
        }
        lappend lengths $length
      }
    }
    result [expr {[llength $lengths] == 16}] "16 scan chains ([llength $lengths], lengths [lsort -integer $lengths])"
  }
} else {
  puts "info  scan flops not in place yet"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
