source $::env(FLOW_SCRIPTS)/common.tcl

read_views 1
read_verilog $::env(PNR_NETLIST)
link_design madiun
read_constraints $::env(PNR_SDC)
check_constraints $report_dir/2_check_setup.rpt

set block [ord::get_db_block]
set db [ord::get_db]

# DIE AND CORE
# The ring of pads stands 140 um inside the die edge (70 um bond pad and
# 70 um seal ring), and the core keeps CORE_MARGIN from the pads' inner edge
# for the core power ring.
set die $::env(DIE_SIZE)
set io_offset 140
set pad_height [um [[$db findMaster sg13g2_Corner] getHeight]]
set pad_inner [expr {$io_offset + $pad_height}]
set site_width 0.48
set row_height 3.78

# Rows start on whole row heights from the die origin, as
# initialize_floorplan lays them.
set core_x0 [expr {ceil(($pad_inner + $::env(CORE_MARGIN)) / $site_width) * $site_width}]
set core_y0 [expr {ceil(($pad_inner + $::env(CORE_MARGIN)) / $row_height) * $row_height}]
set core_w [expr {floor(($die - 2 * $core_x0) / $site_width) * $site_width}]
set core_h [expr {floor(($die - 2 * $core_y0) / $row_height) * $row_height}]
initialize_floorplan -die_area [list 0 0 $die $die] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_w}] [expr {$core_y0 + $core_h}]] \
  -site CoreSite
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD ORDER
# Left to right on the bottom and top edges, bottom to top on the sides.
# A supply entry takes the next free pad of that supply on the edge.
set pad_order {
  bottom {clk_core test_mode[0] test_mode[1] p0_rxv p0_rxd[0:7] vdd vss
          p0_txd[0:3] iovdd p0_txd[4:7] p0_txv}
  left   {test_clk clk_if rst_if_n p1_rxv p1_rxd[0:7] vdd vss
          p1_txd[0:3] iovss p1_txd[4:7] p1_txv}
  top    {rst_core_n p2_rxv p2_rxd[0:3] vss p2_rxd[4:7] vdd vss
          p2_txd[0:3] iovdd p2_txd[4:7] iovss p2_txv}
  right  {p3_rxv p3_rxd[0:3] vdd p3_rxd[4:7] vss vdd
          p3_txd[0:3] iovdd p3_txd[4:7] iovss p3_txv}
}
set io_rows {bottom IO_SOUTH left IO_WEST top IO_NORTH right IO_EAST}

proc find_pad {pattern} {
  set found [lsort -dictionary [get_cells -quiet $pattern]]
  if {[llength $found] == 0} {
    utl::error FLW 10 "no pad matches $pattern"
  }
  return [lindex $found 0]
}

proc pad_list {edge entries} {
  set pads {}
  set used {}
  foreach entry $entries {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend pads [get_name [find_pad u_pad_${bus}_$bit]]
      }
    } elseif {[regexp {^(\w+)\[(\d+)\]$} $entry -> bus bit]} {
      lappend pads [get_name [find_pad u_pad_${bus}_$bit]]
    } elseif {[lsearch {vdd vss iovdd iovss} $entry] >= 0} {
      set name ""
      # Sorted by name: the cell handles sort by address, which changes
      # from run to run
      foreach candidate [lsort -dictionary [lmap cell [get_cells -quiet u_pad_${entry}_${edge}*] {get_name $cell}]] {
        if {[lsearch $used $candidate] < 0} {
          set name $candidate
          break
        }
      }
      if {$name eq ""} {
        utl::error FLW 11 "edge $edge has no free $entry pad"
      }
      lappend used $name
      lappend pads $name
    } else {
      lappend pads [get_name [find_pad u_pad_$entry]]
    }
  }
  return $pads
}

# PAD RING
# The supply nets must own the pads' supply pins before the ring is joined
# by abutment, or the ring gets nets of its own and the bond pads' terminals
# land on them.
supply_connections
make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# Pads sit at equal pitch along the edge, on whole microns for the 1 um
# filler site.
set edge_length [expr {$die - 2 * $pad_inner}]
set pad_width [um [[$db findMaster sg13g2_IOPadIn] getWidth]]
set placed_pads {}
foreach {edge entries} $pad_order {
  set pads [pad_list $edge $entries]
  set count [llength $pads]
  set pitch [expr {$edge_length / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    set location [expr {floor($pad_inner + ($i + 0.5) * $pitch - $pad_width / 2.0)}]
    place_pad -row [dict get $io_rows $edge] -location $location [lindex $pads $i]
    lappend placed_pads [lindex $pads $i]
  }
  utl::info FLW 12 "$edge edge: $count pads at [format %.2f $pitch] um pitch"
}
set pad_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    incr pad_total
  }
}
if {$pad_total != [llength $placed_pads]} {
  utl::error FLW 13 "netlist has $pad_total pads, pad order places [llength $placed_pads]"
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 $placed_pads -offset {5.0 -70.0}
remove_io_rows

# MACRO PLACEMENT
# Two banks stand along each core edge, flush with it, with their pin edges
# facing the centre. Each edge's pair starts at one corner and stops short of
# the next, so the four pairs wind round the core and leave a pocket at every
# corner where the pads reach the centre on every layer. No macro row then
# crosses the core, and every crossbar bus runs over free rows. Banks on the
# left and right edges are turned a quarter, so their Metal4 supply pins run
# across the core's TopMetal1 straps.
set bank_gap 21.0
set halo 10.0
set ram_gap 60.0

# Corners go down to the track grid, so a bank flush with the top or right
# edge stays inside the core. place_macro takes the upright outline for a
# turned macro, so the database places them.
proc place_at {inst x y orient} {
  global core_x0 core_y0
  set x [expr {floor(($core_x0 + $x) / 0.48 + 1e-6) * 0.48}]
  set y [expr {floor(($core_y0 + $y) / 0.42 + 1e-6) * 0.42}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

set banks {}
set small_rams {}
foreach inst [macro_insts] {
  set name [$inst getName]
  if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    dict set banks $index $inst
  } elseif {[regexp {u_(link|desc)_ram} $name -> kind]} {
    dict set small_rams $kind $inst
  } else {
    utl::error FLW 20 "macro $name is neither a bank nor a queue manager RAM"
  }
}
if {[dict size $banks] != 8} {
  utl::error FLW 21 "the bank ring takes 8 banks, the netlist has [dict size $banks]"
}
foreach kind {link desc} {
  if {![dict exists $small_rams $kind]} {
    utl::warn FLW 23 "netlist has no $kind RAM to place"
  }
}

set bank_master [[dict get $banks 0] getMaster]
set bank_w [um [$bank_master getWidth]]
set bank_h [um [$bank_master getHeight]]
set pair_length [expr {2 * $bank_w + $bank_gap}]
set pocket_x [expr {$core_w - $pair_length}]
set pocket_y [expr {$core_h - $pair_length}]
if {min($pocket_x, $pocket_y) < $bank_h + 4 * $halo} {
  utl::error FLW 22 "bank ring does not fit in a core of [format %.2f $core_w] x [format %.2f $core_h] um"
}

# Edge, first bank, origin of the pair's first bank and step to the second.
# A quarter-turned bank is bank_h wide and bank_w tall.
set bank_edges [list \
  top    0 0.0                          [expr {$core_h - $bank_h}] R0   [list [expr {$bank_w + $bank_gap}] 0.0] \
  right  2 [expr {$core_w - $bank_h}]   $pocket_y                  R270 [list 0.0 [expr {$bank_w + $bank_gap}]] \
  bottom 4 $pocket_x                    0.0                        MX   [list [expr {$bank_w + $bank_gap}] 0.0] \
  left   6 0.0                          0.0                        R90  [list 0.0 [expr {$bank_w + $bank_gap}]]]
foreach {edge first x y orient step} $bank_edges {
  lassign $step dx dy
  place_at [dict get $banks $first] $x $y $orient
  place_at [dict get $banks [expr {$first + 1}]] [expr {$x + $dx}] [expr {$y + $dy}] $orient
  utl::info FLW 24 "$edge edge: banks $first and [expr {$first + 1}] $orient"
}

# The queue manager RAMs sit side by side in the middle of the core with
# their pins facing up, where the queue manager is placed.
set centre_x [expr {$core_w / 2.0}]
set centre_y [expr {$core_h / 2.0}]
dict for {kind inst} $small_rams {
  set ram_w [um [[$inst getMaster] getWidth]]
  set ram_h [um [[$inst getMaster] getHeight]]
  set x [expr {$kind eq "link" ? $centre_x - $ram_gap / 2.0 - $ram_w : $centre_x + $ram_gap / 2.0}]
  place_at $inst $x [expr {$centre_y - $ram_h / 2.0}] MX
}

# ROWS AND KEEP-OUTS
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  $blockage setSoft
}

# The gap between the queue manager RAMs carries the buses between the
# queue manager's halves, so the placer keeps it clear.
if {[dict size $small_rams] == 2} {
  set link_box [[dict get $small_rams link] getBBox]
  set desc_box [[dict get $small_rams desc] getBBox]
  soft_blockage [$link_box xMax] [$link_box yMin] [$desc_box xMin] [$link_box yMax]
}

global_connect

# SYNTHESIZED AREA
# The synthesized netlist's share of the core, before scan, ties and spare
# cells. Starting utilization counts those too and is judged by the
# floorplan check after global placement.
set cell_area [core_cell_area]
set macro_area 0
foreach inst [macro_insts] {
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set core_area [expr {$core_w * $core_h}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set report [open $report_dir/2_floorplan.rpt w]
puts $report "die_um          $die"
puts $report "core_um         [format %.2f $core_w] x [format %.2f $core_h] at ([format %.2f $core_x0], [format %.2f $core_y0])"
puts $report "core_area_um2   [format %.0f $core_area]"
puts $report "cell_area_um2   [format %.0f $cell_area]"
puts $report "macro_area_um2  [format %.0f $macro_area]"
puts $report "utilization_pct [format %.2f $utilization]"
close $report
utl::info FLW 30 "synthesized netlist fills [format %.2f $utilization]% of the core (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.0f $core_area] um2)"

write_db $out_dir/2_floorplan.odb
