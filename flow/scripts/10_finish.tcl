source $::env(FLOW_SCRIPTS)/common.tcl

read_db $out_dir/$::env(FINISH_INPUT).odb
set block [ord::get_db_block]

# CORNERS
# The final report reads the tree at all three corners, since the clock
# slew limit holds at the typical one.
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
define_corners {*}[dict keys $corner_views]
dict for {corner views} $corner_views {
  lassign $views stdcell io sram
  read_liberty -corner $corner $platform_dir/lib/$stdcell.lib
  read_liberty -corner $corner $kit_dir/sg13g2_io/lib/$io.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_$sram.lib
  }
}
set ::clock_tree_built 1
read_constraints $::env(PNR_SDC)
set_rc_corners

# FILL CELLS
# Plain fill only: the kit's decap cells break M1.b beside some cells.
# Every gap keeps its fill cells. Their own Activ and GatPoly, over a third
# of their area each, is most of what the density rules ask of the rows,
# and rows without gaps leave no NWell notch.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set start [clock seconds]

# After an ECO the start layout's fill comes back, name and place, wherever
# no cell now stands. The gaps that are left get new fill.
set fill_kept 0
set fill_dropped {}
if {$::env(FILL_RESTORE) ne ""} {
  set occupied {}
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
      set box [$inst getBBox]
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        dict set occupied [list $x [$box yMin]] 1
      }
    }
  }
  set handle [open $::env(FILL_RESTORE)]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line name master orient x y
    set lib_master [[ord::get_db] findMaster $master]
    set free 1
    for {set site $x} {$site < $x + [$lib_master getWidth]} {incr site $site_width} {
      if {[dict exists $occupied [list $site $y]]} {
        set free 0
        break
      }
    }
    if {!$free} {
      lappend fill_dropped $name
      continue
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr fill_kept
  }
  close $handle
  set handle [open $report_dir/10_fill_dropped.txt w]
  puts $handle [join $fill_dropped "\n"]
  close $handle
  utl::info FLW 132 "$fill_kept fill cells of the start layout kept, [llength $fill_dropped] made way"
}
filler_placement -prefix $::env(FILL_PREFIX) $fill_masters

global_connect
check_placement -verbose
set fill_seconds [expr {[clock seconds] - $start}]
set fill_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    incr fill_cells
  }
}

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells $fill_masters $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_pwr.v
file copy -force $::env(PNR_SDC) $out_dir/6_final.sdc

# EXTRACTION
# With the kit's cut resistances, as in the ECO's extraction
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_scaled_spef $out_dir/6_final.spef [dict keys $corner_views]

# CLOCK TREE AS BUILT
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend sinks {*}[tree_sinks [output_net $inst]]
    } elseif {$master ne "sg13g2_antennanp"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Late arrival in ns of the rising edge at a pin, from the clock's own pad
proc arrival {iterm corner} {
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set time ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
      set time [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  return $time
}

# Slew in ns at a pin at one corner, the slower edge
proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set slew 0.0
  foreach edge {rise fall} {
    set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $edge [sta::find_scenes $corner] max 0 4])}]
  }
  return $slew
}

proc spread {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

sta::worst_slack_cmd max
set handle [open $report_dir/10_clock.rpt w]
puts $handle "latency in ns from the clock pad (late rising edge), clock pin slew in ps, extracted"
puts $handle [format "%-5s %-6s %-6s %6s %7s %7s %7s %7s %8s" corner tree group sinks min mean max skew slew_ps]
foreach corner [dict keys $corner_views] {
  foreach tree {core if} {
    set all {}
    set all_slew 0.0
    foreach group {0 1 2 3} {
      set net [$block findNet clk_${tree}_group$group]
      if {$net eq "NULL"} {
        utl::error FLW 130 "no net clk_${tree}_group$group in the database"
      }
      set times {}
      set slew 0.0
      foreach iterm [tree_sinks $net] {
        lappend times [arrival $iterm $corner]
        set slew [expr {max($slew, [pin_slew [sta::find_pin [$iterm getName]] $corner])}]
      }
      lappend all {*}$times
      set all_slew [expr {max($all_slew, $slew)}]
      lassign [spread $times] min mean max
      puts $handle [format "%-5s %-6s %-6s %6d %7.3f %7.3f %7.3f %7.3f %8.0f" $corner $tree $group [llength $times] \
        $min $mean $max [expr {$max - $min}] [expr {$slew * 1000}]]
    }
    lassign [spread $all] min mean max
    puts $handle [format "%-5s %-6s %-6s %6d %7.3f %7.3f %7.3f %7.3f %8.0f" $corner $tree all [llength $all] \
      $min $mean $max [expr {$max - $min}] [expr {$all_slew * 1000}]]
  }
}
close $handle

# TIMING
set handle [open $report_dir/10_timing.rpt w]
foreach corner [dict keys $corner_views] {
  foreach {side label} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    set slack [expr {$path eq "" ? "none" : [format %.3f [expr {[$path slack] * 1e9}]]}]
    puts $handle [format "%-5s %-5s %s" $corner $label $slack]
  }
}
close $handle

set handle [open $report_dir/10_finish.rpt w]
puts $handle "fill_s $fill_seconds"
puts $handle "fill_cells $fill_cells"
puts $handle "fill_kept $fill_kept"
puts $handle "fill_dropped [llength $fill_dropped]"
puts $handle "cell_area_um2 [format %.0f [core_cell_area]]"
close $handle
utl::info FLW 131 "$fill_cells fill cells in $fill_seconds s"
