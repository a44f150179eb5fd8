source [file join [file dirname [info script]] common.tcl]

set check clock_tree
set insertion_limit 3.5
set skew_limit 0.6
set port_band 300.0
set port_of_edge {bottom p0 left p1 top p2 right p3}

# Register clock pins of a clock, and the other clock inputs of macros that
# it reaches (the SRAMs' A_BIST_CLK is no register clock in their Liberty)
proc clock_sinks {clock} {
  set sinks [all_registers -clock_pins -clock [get_clocks $clock]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
        foreach pin_clock [get_property $pin clocks] {
          if {[get_name $pin_clock] eq $clock} {
            lappend sinks $pin
          }
        }
      }
    }
  }
  return $sinks
}

# Edge of the core that a pin lies nearest to, and its distance in um
proc pin_edge {pin} {
  set core [[ord::get_db_block] getCoreArea]
  set bbox [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  set distances [list bottom [expr {$y - [$core yMin]}] left [expr {$x - [$core xMin]}] \
    top [expr {[$core yMax] - $y}] right [expr {[$core xMax] - $x}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return [list $best [ord::dbu_to_microns $nearest]]
}

# Group tree of a clock net: the group gate above it, found by walking up
# through buffers, inverters and delay cells. A net that no group gate
# drives belongs to the trunk (pad, mux and the phase counters on it).
proc tree_of_net {net} {
  global tree_of
  if {[dict exists $tree_of $net]} {
    return [dict get $tree_of $net]
  }
  set tree trunk
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      if {[regexp {g_group\\?\[(\d+)\\?\]} [$inst getName] -> group]} {
        set tree [expr {[string match *u_if_gate* [$inst getName]] ? "if_group" : "group"}]$group
      } else {
        set tree [tree_of_net [[$inst findITerm CLK] getNet]]
      }
    } elseif {[llength $inputs] == 1} {
      set tree [tree_of_net [[lindex $inputs 0] getNet]]
    } elseif {[string match *u_if_clock_mux* [$inst getName]]} {
      set tree if_trunk
    }
  }
  dict set tree_of $net $tree
  return $tree
}

# Cells from the clock mux down to a sink, each with the late latency at
# its output
proc branch {pin root} {
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set arrival [get_property [sta::find_pin [$driver getName]] arrival_max_rise]
    lappend cells [list [string map {\\ ""} [$inst getName]] $master [format %.3f [expr {$arrival - $root}]]]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return [lreverse $cells]
}

# Earliest, mean and latest of a list of latencies
proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

if {[info exists ::env(CHECK_CORNER)]} {
  # SESSION
  set corner $::env(CHECK_CORNER)
  set mode $::env(CHECK_MODE)
  require_file $check $::env(CHECK_DB)
  require_file $check $::env(CHECK_SDC)
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]

  # Repair of an earlier flow named some buffers and nets after a pin
  # (u_macro/A_DOUT5_buffer16423). Such a slash is part of a flat name in
  # the database, but the SPEF reader takes it for a level of hierarchy and
  # leaves the net without parasitics. These objects are renamed in this
  # session only, and the SPEF is read from a copy with the same names.
  set renames {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first / $name] < 0} {
      continue
    }
    set new [string map {/ __} $name]
    if {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
      verdict $check 0 "$corner: cannot rename $name, $new exists"
    }
    $object rename $new
    lappend renames $name $new
  }

  read_corner_views $corner
  set ::SDC_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)

  # PARASITICS
  set spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : ""}]
  if {$spef_dir eq "estimate"} {
    set parasitics [read_parasitics $check $corner]
  } else {
    set spef $spef_dir/$corner.spef
    require_file $check $spef
    if {[llength $renames] > 0} {
      set handle [open $spef]
      set text [read $handle]
      close $handle
      set split [string first "\n*PORTS" $text]
      if {$split < 0} {
        set split [string length $text]
      }
      set copy $check_out/$check/$corner.spef
      set handle [open $copy w]
      puts -nonewline $handle [string map $renames [string range $text 0 $split]]
      puts -nonewline $handle [string range $text [expr {$split + 1}] end]
      close $handle
      unset text
    } else {
      set copy $spef
    }
    if {[catch {read_spef $copy} error]} {
      verdict $check 0 "$corner: read_spef stopped on $spef: $error"
    }
    if {$copy ne $spef} {
      file delete $copy
    }
    set parasitics extracted
    puts "RESULT [list renamed $corner [expr {[llength $renames] / 2}]]"

    # Every net but those from a pin to its pad must carry parasitics
    sta::with_output_to_variable annotation {
      report_parasitic_annotation -report_unannotated
    }
    # An output pin on no net (a spare cell's) drives no wire and needs none
    set missing {}
    set open_outputs 0
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port ne ""} {
          continue
        }
        lappend missing $name
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} {
        incr open_outputs
      } elseif {[llength [$net getBTerms]] == 0} {
        lappend missing $name
      }
    }
    puts "RESULT [list open_outputs $corner $open_outputs]"
    if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
      verdict $check 0 "$corner: no parasitic annotation report from $spef"
    }
    if {[llength $missing] > 0 || $partial > 0} {
      verdict $check 0 "$corner: $spef leaves [llength $missing] drivers without parasitics\
        and $partial partly without (first [lindex $missing 0])"
    }
  }

  # The timer builds its graph on demand, and reading a pin's arrival
  # before then crashes this OpenROAD build, so timing is updated first.
  sta::find_timing

  # CORE TREE
  # Insertion counts from the pad's own pin, so the pad's buffer is part of
  # it and the board driver is not. In the scan modes test_clk runs both
  # trees, and only the sinks below the core clock mux count.
  set clock [expr {$mode in {shift capture} ? "test_clk" : "clk_core"}]
  set root_pin [get_pins u_pad_$clock/pad]
  set root_arrival [get_property $root_pin arrival_max_rise]
  set root_early [get_property $root_pin arrival_min_rise]
  set tree_of {}
  set latencies {}
  set arrivals {}
  set early_latencies {}
  foreach pin [clock_sinks $clock] {
    set tree [tree_of_net [[sta::sta_to_db_pin $pin] getNet]]
    if {[string match if_* $tree]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach value [list $arrival $early] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        verdict $check 0 "$mode/$corner: $clock reaches no rising edge at [get_full_name $pin]"
      }
    }
    set latency [expr {$arrival - $root_arrival}]
    dict lappend latencies $tree $latency
    lappend arrivals [list $latency [get_full_name $pin] $tree]
    lappend early_latencies [list [expr {$early - $root_early}] [get_full_name $pin] $tree]
  }
  if {[llength $arrivals] == 0} {
    verdict $check 0 "$mode/$corner: $clock has no sinks on the core tree"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set all {}
  foreach tree [lsort [dict keys $latencies]] {
    lassign [spread [dict get $latencies $tree]] low mean high
    puts "RESULT [list tree $corner $tree [llength [dict get $latencies $tree]] $low $mean $high]"
    lappend all {*}[dict get $latencies $tree]
  }
  lassign [spread $all] - mean -
  puts "RESULT [list core $corner [llength $arrivals] $earliest $mean $latest $earliest_pin $latest_pin $parasitics]"

  # For information, the earliest sink with the early derate
  lassign [lindex [lsort -real -index 0 $early_latencies] 0] early_earliest early_pin
  puts "RESULT [list early $corner $clock $early_earliest $early_pin]"

  puts "Latest $clock sinks at $corner in $mode:"
  foreach entry [lrange [lreverse $arrivals] 0 9] {
    puts [format "  %7.3f ns  %-8s %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
  }
  puts "Earliest $clock sinks at $corner in $mode:"
  foreach entry [lrange $arrivals 0 9] {
    puts [format "  %7.3f ns  %-8s %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
  }
  foreach end {latest earliest} pin [list $latest_pin $earliest_pin] {
    foreach cell [branch [sta::find_pin $pin] $root_arrival] {
      puts "RESULT [list branch $corner $end {*}$cell]"
    }
  }
  if {$mode ne "func"} {
    exit 0
  }

  # PORT REGIONS
  # Mean latency of each tree at the sinks within the port band of an edge
  set if_root [get_property [get_pins u_pad_clk_if/pad] arrival_max_rise]
  set region_latency {}
  foreach clock {clk_core clk_if} root [list $root_arrival $if_root] {
    foreach pin [clock_sinks $clock] {
      lassign [pin_edge $pin] edge distance
      if {$distance <= $port_band} {
        dict lappend region_latency $clock,$edge [expr {[get_property $pin arrival_max_rise] - $root}]
      }
    }
  }
  foreach edge {bottom left top right} {
    set line [list region $corner $edge]
    foreach clock {clk_core clk_if} {
      set values [expr {[dict exists $region_latency $clock,$edge] ? [dict get $region_latency $clock,$edge] : {}}]
      set mean [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : "-"}]
      lappend line [llength $values] $mean
    }
    puts "RESULT $line"
  }
  exit 0
}

# DRIVER
# The limits bind in func. The other modes and the early derate on the
# earliest sink are reported for information only.
set pairs {}
foreach mode $modes {
  foreach corner [dict keys $corner_views] {
    lappend pairs [list $mode $corner]
  }
}
set results [run_sessions $check $pairs]

set report [open $check_out/$check.rpt w]
puts $report "clk_core latency from the pad pin of u_pad_clk_core, late rising edge, func mode"
puts $report [format "%-16s %-8s %6s %10s %10s %10s %10s" corner tree sinks earliest mean latest skew]
set worst_insertion 0.0
set worst_skew 0.0
set over {}
set regions {}
set renamed {}
set mode_rows {}
set branches {}
dict for {pair lines} $results {
  lassign $pair mode corner
  foreach line $lines {
    set kind [lindex $line 0]
    if {$kind eq "core"} {
      lassign $line - - count earliest - latest
      dict set mode_rows $pair core [list $count $earliest $latest]
    } elseif {$kind eq "early"} {
      dict set mode_rows $pair early [lrange $line 2 3]
    }
    if {$mode ne "func"} {
      continue
    }
    switch $kind {
      tree {
        lassign $line - - tree count low mean high
        puts $report [format "%-16s %-8s %6d %7.3f ns %7.3f ns %7.3f ns %7.3f ns" $corner $tree $count \
          $low $mean $high [expr {$high - $low}]]
      }
      core {
        lassign $line - - count earliest mean latest earliest_pin latest_pin parasitics
        set skew [expr {$latest - $earliest}]
        puts $report [format "%-16s %-8s %6d %7.3f ns %7.3f ns %7.3f ns %7.3f ns" $corner all $count \
          $earliest $mean $latest $skew]
        puts $report "  earliest $earliest_pin\n  latest   $latest_pin"
        if {$latest > $worst_insertion} {
          set worst_insertion $latest
          set insertion_corner $corner
        }
        if {$skew > $worst_skew} {
          set worst_skew $skew
          set skew_corner $corner
        }
        if {$latest > $insertion_limit || $skew > $skew_limit} {
          lappend over $corner
        }
      }
      branch {
        dict lappend branches [lrange $line 1 2] [lrange $line 3 end]
      }
      region {
        lappend regions $line
      }
      renamed {
        lappend renamed [lindex $line 2]
      }
    }
  }
}

puts $report "\nCore tree in every mode (report only). Skew takes the late derate at both ends;"
puts $report "the early spread takes the earliest sink at the early derate."
puts $report [format "%-8s %-16s %-9s %6s %10s %10s %10s %10s %10s" mode corner clock sinks earliest latest skew \
  "early" "early"]
puts $report [format "%-8s %-16s %-9s %6s %10s %10s %10s %10s %10s" "" "" "" "" "" "" "" earliest spread]
foreach pair $pairs {
  lassign $pair mode corner
  lassign [dict get $mode_rows $pair core] count earliest latest
  lassign [dict get $mode_rows $pair early] clock early
  puts $report [format "%-8s %-16s %-9s %6d %7.3f ns %7.3f ns %7.3f ns %7.3f ns %7.3f ns" $mode $corner $clock \
    $count $earliest $latest [expr {$latest - $earliest}] $early [expr {$latest - $early}]]
}

foreach end {latest earliest} {
  puts $report "\nBranch of the $end sink at $skew_corner in func, late latency at each output"
  foreach cell [dict get $branches [list $skew_corner $end]] {
    lassign $cell name master latency
    puts $report [format "  %7.3f ns  %-20s %s" $latency $master $name]
  }
}

puts $report "\nInterface tree against core tree in the port bands (mean latency, report only)"
puts $report [format "%-16s %-7s %-5s %12s %12s %10s" corner edge port clk_core clk_if difference]
foreach line $regions {
  lassign $line - corner edge core_count core_mean if_count if_mean
  if {$core_mean eq "-" || $if_mean eq "-"} {
    puts $report [format "%-16s %-7s %-5s %12s %12s %10s" $corner $edge [dict get $port_of_edge $edge] \
      "$core_count sinks" "$if_count sinks" -]
  } else {
    puts $report [format "%-16s %-7s %-5s %9.3f ns %9.3f ns %7.3f ns" $corner $edge \
      [dict get $port_of_edge $edge] $core_mean $if_mean [expr {$if_mean - $core_mean}]]
  }
}
if {[llength $renamed] > 0 && [lindex [lsort -integer $renamed] end] > 0} {
  puts $report "\n[lindex [lsort -integer $renamed] end] instance and net names with a slash were renamed to read the SPEF"
}
close $report
puts [exec cat $check_out/$check.rpt]

set message [format "insertion %.3f ns at %s (limit %.1f), skew %.3f ns at %s (limit %.1f)" \
  $worst_insertion $insertion_corner $insertion_limit $worst_skew $skew_corner $skew_limit]
if {[llength $over] > 0} {
  append message ", over at [join $over {, }]"
}
verdict $check [expr {[llength $over] == 0}] "$message, func mode, $parasitics parasitics"
