proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# TREE PROCEDURES
# The clock gates, stage buffers and leaf buffers built at placement are
# the tree builder's sinks, not part of its tree.
proc is_bottom_cell {inst} {
  return [expr {[is_clock_gate $inst] || [regexp {_(stage|ungated_leaf|leaf)\d+$} [$inst getName]]
    || [string match clk_stage_sram_* [$inst getName]]}]
}

proc is_tree_buffer {inst} {
  return [expr {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]] && ![is_bottom_cell $inst]}]
}

# Clock pins below a net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      lappend sinks {*}[tree_sinks [output_net $inst]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Register and macro clock pins below a net, through the tree's buffers and
# the bottom stages
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [tree_sinks $net] {
    set inst [$iterm getInst]
    if {[is_bottom_cell $inst]} {
      lappend sinks {*}[clock_sinks [output_net $inst]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Late arrival in ns of the rising edge at a pin, from the clock's own pad
proc arrival {iterm scene} {
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set time ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $scene && [string match "*(clock prop)*" [$path tag]]} {
      set time [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  return $time
}

proc latencies {sinks scene} {
  sta::worst_slack_cmd max
  set times {}
  foreach iterm $sinks {
    lappend times [arrival $iterm $scene]
  }
  return $times
}

# Minimum, mean and maximum
proc spread {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# LEAF SIZES
# Mean latency of each leaf buffer's flops, and the upper quartile of the
# leaf means of its group as the leaf's target
proc leaf_targets {scene} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst] || ![regexp {g_group\\?\[\d\\?\]\.u_(core|if)_gate} [$inst getName]]} {
      continue
    }
    set leaves {}
    foreach iterm [clock_sinks [output_net $inst]] {
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      if {[regexp {_leaf\d+$} [$driver getName]]} {
        dict lappend leaves $driver $iterm
      }
    }
    set means {}
    dict for {leaf pins} $leaves {
      lassign [spread [latencies $pins $scene]] - mean -
      dict set means $leaf $mean
    }
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {(3 * [llength $sorted]) / 4}]]
    dict for {leaf mean} $means {
      dict set result $leaf [list $mean $target]
    }
  }
  return $result
}

# One step of size for every leaf more than a step off its target
proc size_leaves {scene} {
  set sizes $::env(CTS_LEAF_SIZES)
  set step $::env(CTS_BALANCE_STEP)
  set changed 0
  dict for {leaf figures} [leaf_targets $scene] {
    lassign $figures mean target
    set size [lsearch -exact $sizes [[$leaf getMaster] getName]]
    if {$mean < $target - $step && $size > 0} {
      incr size -1
    } elseif {$mean > $target + $step && $size >= 0 && $size < [llength $sizes] - 1} {
      incr size
    } else {
      continue
    }
    replace_cell [$leaf getName] [lindex $sizes $size]
    incr changed
  }
  return $changed
}

# A buffer between each leaf still two steps early at the smallest size and
# its flops, made in the database directly (insert_buffer took about a
# second each)
proc delay_early_leaves {scene} {
  set sizes $::env(CTS_LEAF_SIZES)
  set step $::env(CTS_BALANCE_STEP)
  set delayed 0
  dict for {leaf figures} [leaf_targets $scene] {
    lassign $figures mean target
    if {$mean >= $target - 2 * $step || [[$leaf getMaster] getName] ne [lindex $sizes 0]} {
      continue
    }
    set net [output_net $leaf]
    set name [$leaf getName]_delay
    for {set n 1} {[[ord::get_db_block] findInst $name] ne "NULL"} {incr n} {
      set name [$leaf getName]_delay$n
    }
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster [lindex $sizes 0]] $name]
    set delay_net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $delay_net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $delay_net
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $delay_net
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    incr delayed
  }
  return $delayed
}

# Group index from the gate's instance name
proc group_of {gate} {
  if {![regexp {g_group\\?\[(\d+)\\?\]} [$gate getName] -> group]} {
    utl::error FLW 103 "no group index in [$gate getName]"
  }
  return $group
}

# GROUP BALANCE
# Buffers between a group gate and its driver until the group's mean
# latency is within a step of the target
proc delay_group {gate target scene} {
  set added 0
  while {$added < 12} {
    lassign [spread [latencies [clock_sinks [output_net $gate]] $scene]] - mean -
    if {$target - $mean < $::env(CTS_BALANCE_STEP)} {
      break
    }
    lassign [$gate getLocation] x y
    set name clk_balance_group[group_of $gate]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [[output_net $gate] getName] \
      -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
    incr added
  }
  return $added
}

proc inside {iterm box} {
  lassign [[$iterm getInst] getLocation] x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Bounding box of the sinks' cells, widened by margin um
proc region {sinks margin} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set margin [dbu $margin]
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}


# Group gates of each tree
proc group_gates {} {
  set gates {core {} if {}}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst] && [regexp {g_group\\?\[\d\\?\]\.u_(core|if)_gate} [$inst getName] -> tree]} {
      dict lappend gates $tree $inst
    }
  }
  return $gates
}

# Core groups aim at the slowest core group in the main scene. Each
# interface group aims at the core sinks in its own port region in the port
# scene, where test_clk runs both trees. Returns the buffers added and each
# interface group's target.
proc balance_groups {gates main_scene port_scene} {
  set added 0
  set core_means {}
  foreach gate [dict get $gates core] {
    lassign [spread [latencies [clock_sinks [output_net $gate]] $main_scene]] - mean -
    lappend core_means $mean
  }
  set core_target [tcl::mathfunc::max {*}$core_means]
  foreach gate [dict get $gates core] {
    incr added [delay_group $gate $core_target $main_scene]
  }
  set core_sinks {}
  foreach gate [dict get $gates core] {
    lappend core_sinks {*}[clock_sinks [output_net $gate]]
  }
  set port_targets {}
  foreach gate [dict get $gates if] {
    set box [region [clock_sinks [output_net $gate]] 20.0]
    set nearby {}
    foreach iterm $core_sinks {
      if {[inside $iterm $box]} {
        lappend nearby $iterm
      }
    }
    lassign [spread [latencies $nearby $port_scene]] - target -
    dict set port_targets [group_of $gate] [list [llength $nearby] $target]
    incr added [delay_group $gate $target $port_scene]
  }
  return [list $added $port_targets]
}

# BOTTOM BALANCE
# Sign-off derates the late and the early clock path apart below the point
# where two sinks' branches part, which adds about a tenth of that part of
# the latency to the skew. The late spread must therefore stay well under
# the limit. Every gate and stage buffer of the core tree whose earliest
# register comes more than CTS_BOTTOM_WINDOW ahead of the core's latest
# gets a delay cell in front of its clock input, one a round, as long as
# its own latest register stays within the core's latest. The cells are
# made in the database directly, since insert_buffer took a second each.
proc bottom_inputs {gates} {
  set inputs {}
  foreach gate $gates {
    foreach iterm [tree_sinks [output_net $gate]] {
      if {[is_bottom_cell [$iterm getInst]]} {
        lappend inputs $iterm
      }
    }
  }
  return $inputs
}

# Delay cell for a gap in ns, from the slow corner's delay at a light load
proc delay_cell {gap} {
  foreach {least cell} {0.62 sg13g2_dlygate4sd3_1 0.34 sg13g2_dlygate4sd2_1 0.24 sg13g2_dlygate4sd1_1
                        0.08 sg13g2_buf_1} {
    if {$gap >= $least} {
      return $cell
    }
  }
  return ""
}

proc delay_early_bottoms {gates scene tag round} {
  set window $::env(CTS_BOTTOM_WINDOW)
  set figures {}
  set latest 0.0
  foreach input [bottom_inputs $gates] {
    lassign [spread [latencies [clock_sinks [output_net [$input getInst]]] $scene]] low - high
    lappend figures [list $input $low $high]
    set latest [expr {max($latest, $high)}]
  }
  set added 0
  foreach entry $figures {
    lassign $entry input low high
    set gap [expr {min($latest - $window - $low, $latest - $high)}]
    set cell [delay_cell $gap]
    if {$cell eq ""} {
      continue
    }
    set inst [$input getInst]
    set name clock_delay_${tag}_${round}_$added
    set delay [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$delay findITerm X] connect $net
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    incr added
  }
  return [list $added $latest]
}

proc balance_bottoms {gates scene tag rounds} {
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [delay_early_bottoms $gates $scene $tag $round] count latest
    utl::info FLW 135 "bottom balance round $round: $count delay cells, core latest [format %.3f $latest] ns"
    incr added $count
    if {$count == 0} {
      break
    }
  }
  return $added
}
