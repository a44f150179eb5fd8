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

# Driver pin of the net on a pin, "" where a port drives the net
proc net_driver {pin_name} {
  set net [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return ""
  }
  return [$driver getName]
}

# Clock input of the cell that drives a tree node, found as the one input
# that the clock reaches, and whether the cell inverts. Memoized in node_up.
proc node_input {node clock} {
  global node_up
  if {[dict exists $node_up $node]} {
    return [dict get $node_up $node]
  }
  set inst [[sta::sta_to_db_pin [sta::find_pin $node]] getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {[lsearch -exact [lmap one [get_property $pin clocks] {get_name $one}] $clock] >= 0} {
      lappend inputs [$iterm getName]
    }
  }
  if {[llength $inputs] > 1} {
    verdict clock_tree 0 "$clock reaches [llength $inputs] inputs of [$inst getName]"
  }
  set port [[sta::find_pin $node] liberty_port]
  set inverts [expr {$port ne "NULL" && [string index [$port function] 0] eq "!"}]
  set result [list [lindex $inputs 0] $inverts]
  dict set node_up $node $result
  return $result
}

# Path from a sink up to the root as {node transition branch} entries: each
# driver pin, the transition there that gives a rising edge at the sink,
# and the load pin on its net through which the path passes
proc path_up {sink clock} {
  set path {}
  set load $sink
  set transition rise
  while {[set node [net_driver $load]] ne ""} {
    lappend path [list $node $transition $load]
    lassign [node_input $node $clock] load inverts
    if {$inverts} {
      set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
    }
    if {$load eq "" || [llength $path] > 100} {
      break
    }
  }
  return $path
}

# Late or early arrival of a transition at a pin, memoized
proc arrival {pin side transition} {
  global arrivals_of
  set key $pin,$side,$transition
  if {![dict exists $arrivals_of $key]} {
    set value [get_property [sta::find_pin $pin] arrival_${side}_$transition]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      verdict clock_tree 0 "no $side $transition arrival at $pin"
    }
    dict set arrivals_of $key $value
  }
  return [dict get $arrivals_of $key]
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
  set node_up {}
  set arrivals_of {}
  set latencies {}
  set arrivals {}
  foreach pin [clock_sinks $clock] {
    set tree [tree_of_net [[sta::sta_to_db_pin $pin] getNet]]
    if {[string match if_* $tree]} {
      continue
    }
    set sink [[sta::sta_to_db_pin $pin] getName]
    set latency [expr {[arrival $sink max rise] - $root_arrival}]
    dict lappend latencies $tree $latency
    lappend arrivals [list $latency $sink $tree]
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
  puts "RESULT [list core $corner [llength $arrivals] $earliest $mean $latest \
    [string map {\\ ""} $earliest_pin] [string map {\\ ""} $latest_pin] $parasitics]"

  puts "Latest $clock sinks at $corner in $mode:"
  foreach entry [lrange [lreverse $arrivals] 0 9] {
    puts [format "  %7.3f ns  %-8s %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
  }
  puts "Earliest $clock sinks at $corner in $mode:"
  foreach entry [lrange $arrivals 0 9] {
    puts [format "  %7.3f ns  %-8s %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
  }

  # OCV SKEW
  # Every node of the tree (a driver pin) keeps, for each load on its net,
  # the largest late delay from the node to a sink below that load and the
  # smallest early delay. The two sinks of a pair part at the node where
  # they fall under different loads, and the delays from there leave out
  # their common path as sign-off's pessimism removal does.
  set below {}
  foreach entry $arrivals {
    set sink [lindex $entry 1]
    set late [arrival $sink max rise]
    set early [arrival $sink min rise]
    foreach step [path_up $sink $clock] {
      lassign $step node transition load
      set late_delay [expr {$late - [arrival $node max $transition]}]
      set early_delay [expr {$early - [arrival $node min $transition]}]
      if {[dict exists $below $node $load]} {
        lassign [dict get $below $node $load] most most_sink least least_sink
        if {$late_delay > $most} {
          lassign [list $late_delay $sink] most most_sink
        }
        if {$early_delay < $least} {
          lassign [list $early_delay $sink] least least_sink
        }
        dict set below $node $load [list $most $most_sink $least $least_sink]
      } else {
        dict set below $node $load [list $late_delay $sink $early_delay $sink]
      }
    }
  }
  set skew ""
  dict for {node loads} $below {
    if {[dict size $loads] < 2} {
      continue
    }
    set by_late [lsort -real -decreasing -index 1 [lmap {load value} $loads {list $load {*}[lrange $value 0 1]}]]
    set by_early [lsort -real -index 1 [lmap {load value} $loads {list $load {*}[lrange $value 2 3]}]]
    foreach late_entry [lrange $by_late 0 1] {
      foreach early_entry [lrange $by_early 0 1] {
        lassign $late_entry late_load late_delay late_sink
        lassign $early_entry early_load early_delay early_sink
        if {$late_load ne $early_load && ($skew eq "" || $late_delay - $early_delay > $skew)} {
          set skew [expr {$late_delay - $early_delay}]
          set pair [list $late_sink $early_sink $node]
        }
      }
    }
  }
  if {$skew eq ""} {
    verdict $check 0 "$mode/$corner: the $clock tree has no node with two branches"
  }

  # Pair that sets the figure, each branch from the common node down
  lassign $pair late_sink early_sink common
  set common_inst [[sta::sta_to_db_pin [sta::find_pin $common]] getInst]
  foreach side {max min} sink [list $late_sink $early_sink] end {late early} {
    set path [path_up $sink $clock]
    set index [lsearch -index 0 -exact $path $common]
    set common_transition [lindex $path $index 1]
    set origin [arrival $common $side $common_transition]
    if {$side eq "max"} {
      set common_late [expr {$origin - $root_arrival}]
    } else {
      set common_early [expr {$origin - $root_early}]
    }
    foreach step [lreverse [lrange $path 0 [expr {$index - 1}]]] {
      lassign $step node transition
      set inst [[sta::sta_to_db_pin [sta::find_pin $node]] getInst]
      puts "RESULT [list branch $corner $end [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] \
        [format %.3f [expr {[arrival $node $side $transition] - $origin}]]]"
    }
    puts "RESULT [list branch $corner $end [string map {\\ ""} $sink] sink \
      [format %.3f [expr {[arrival $sink $side rise] - $origin}]]]"
  }
  puts "RESULT [list ocv $corner $skew [string map {\\ ""} $late_sink] [string map {\\ ""} $early_sink] \
    [string map {\\ ""} [$common_inst getName]] [[$common_inst getMaster] getName] $common_late $common_early]"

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
# The limits bind in func. The other modes are reported for information.
set pairs {}
foreach mode $modes {
  foreach corner [dict keys $corner_views] {
    lappend pairs [list $mode $corner]
  }
}
set results [run_sessions $check $pairs]

set report [open $check_out/$check.rpt w]
puts $report "clk_core latency from the pad pin of u_pad_clk_core, late rising edge, func mode"
puts $report [format "%-16s %-8s %6s %10s %10s %10s %10s" corner tree sinks earliest mean latest spread]
set worst_insertion -1e9
set worst_skew -1e9
set over {}
set regions {}
set renamed {}
set mode_rows {}
set branches {}
set ocv {}
dict for {pair lines} $results {
  lassign $pair mode corner
  foreach line $lines {
    set kind [lindex $line 0]
    if {$kind eq "core"} {
      lassign $line - - count earliest - latest
      dict set mode_rows $pair core [list $count $earliest $latest]
    } elseif {$kind eq "ocv"} {
      dict set mode_rows $pair ocv [lindex $line 2]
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
        puts $report [format "%-16s %-8s %6d %7.3f ns %7.3f ns %7.3f ns %7.3f ns" $corner all $count \
          $earliest $mean $latest [expr {$latest - $earliest}]]
        puts $report "  earliest $earliest_pin\n  latest   $latest_pin"
        dict set ocv $corner insertion $latest
        dict set ocv $corner spread [expr {$latest - $earliest}]
        if {$latest > $worst_insertion} {
          set worst_insertion $latest
          set insertion_corner $corner
        }
      }
      ocv {
        lassign $line - - skew late_sink early_sink common common_master common_late common_early
        dict set ocv $corner skew $skew
        dict set ocv $corner pair [list $late_sink $early_sink $common $common_master $common_late $common_early]
        if {$skew > $worst_skew} {
          set worst_skew $skew
          set skew_corner $corner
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
dict for {corner figures} $ocv {
  if {[dict get $figures insertion] > $insertion_limit || [dict get $figures skew] > $skew_limit} {
    lappend over $corner
  }
}

puts $report "\nSkew with OCV in func: late derate on the later sink, early derate on the earlier,"
puts $report "common path removed"
puts $report [format "%-16s %10s %10s %10s" corner skew spread insertion]
dict for {corner figures} $ocv {
  puts $report [format "%-16s %7.3f ns %7.3f ns %7.3f ns" $corner [dict get $figures skew] \
    [dict get $figures spread] [dict get $figures insertion]]
}

puts $report "\nCore tree in every mode (report only). The spread takes the late derate at both ends."
puts $report [format "%-8s %-16s %-9s %6s %10s %10s %10s %10s" mode corner clock sinks earliest latest spread skew]
foreach pair $pairs {
  lassign $pair mode corner
  lassign [dict get $mode_rows $pair core] count earliest latest
  puts $report [format "%-8s %-16s %-9s %6d %7.3f ns %7.3f ns %7.3f ns %7.3f ns" $mode $corner \
    [expr {$mode in {shift capture} ? "test_clk" : "clk_core"}] $count $earliest $latest \
    [expr {$latest - $earliest}] [dict get $mode_rows $pair ocv]]
}

lassign [dict get $ocv $skew_corner pair] late_sink early_sink common common_master common_late common_early
puts $report "\nPair that sets the skew at $skew_corner in func"
puts $report [format "  common node  %s (%s), latency %.3f ns late, %.3f ns early" $common $common_master \
  $common_late $common_early]
puts $report "  later sink   $late_sink\n  earlier sink $early_sink"
foreach end {late early} sink [list $late_sink $early_sink] {
  puts $report "\nBranch to the [expr {$end eq "late" ? "later" : "earlier"} ] sink, $end delay from the common node"
  foreach cell [dict get $branches [list $skew_corner $end]] {
    lassign $cell name master delay
    puts $report [format "  %7.3f ns  %-20s %s" $delay $master $name]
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

set message [format "insertion %.3f ns at %s (limit %.1f), skew %.3f ns with OCV at %s (limit %.1f),\
  late-derated spread %.3f ns" $worst_insertion $insertion_corner $insertion_limit $worst_skew $skew_corner \
  $skew_limit [dict get $ocv $skew_corner spread]]
if {[llength $over] > 0} {
  append message ", over at [join $over {, }]"
}
verdict $check [expr {[llength $over] == 0}] "$message, func mode, $parasitics parasitics"
