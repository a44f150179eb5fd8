# Start cells keep their size: a cell that repair resized goes back to its
# start master, so that nothing of the start layout moves. Returns the number
# set back.
proc restore_start_sizes {start_cells} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      lassign [dict get $start_cells $name] master x y
      if {$master ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
      }
    }
  }
  return $restored
}

# Repair may rewire the pins of start cells on the scope's nets, and may
# change nothing else: every net outside the scope and every start cell
# without a pin on the scope is held.
proc hold_outside_scope {scope_nets start_cells} {
  set block [ord::get_db_block]
  set free {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $scope_nets [$net getName]]} {
      $net setDoNotTouch 1
      continue
    }
    foreach iterm [$net getITerms] {
      dict set free [[$iterm getInst] getName] 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || ([dict exists $start_cells $name] && ![dict exists $free $name])} {
      $inst setDoNotTouch 1
    }
  }
}

proc release_all {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# A start cell that repair resized keeps its new size where the wider cell
# still fits at its start place: inside its row, clear of every other cell,
# macro and blockage. The rows are free of fill during the ECO. Elsewhere it
# goes back to its start master. Returns the numbers kept and set back.
proc settle_resized {start_cells} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set hard {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set resized {}
  set occupied {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $inst
      continue
    }
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set occupied [list $x [$box yMin]] 1
    }
  }
  set kept 0
  set restored 0
  foreach inst $resized {
    lassign [dict get $start_cells [$inst getName]] master x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set free 0
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span row_x0 row_x1
        if {$x >= $row_x0 && $x + $width <= $row_x1} {
          set free 1
        }
      }
    }
    for {set site $x} {$free && $site < $x + $width} {incr site $site_width} {
      if {[dict exists $occupied [list $site $y]]} {
        set free 0
      }
    }
    foreach box $hard {
      lassign $box x0 y0 x1 y1
      if {$free && $x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
        set free 0
      }
    }
    if {!$free} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    } else {
      incr kept
    }
    $inst setLocation $x $y
    set box [$inst getBBox]
    for {set site [$box xMin]} {$site < [$box xMax]} {incr site $site_width} {
      dict set occupied [list $site [$box yMin]] 1
    }
  }
  return [list $kept $restored]
}

# CHAIN BALANCE
# Removed and added registers leave a shift group's three core chains of
# unequal length. A tail of the longest chain then moves to the end of the
# shortest, by three pin moves and no new cell: the tail's first scan input
# takes the shortest chain's last output, the shortest chain's output mux
# takes the longest chain's last output, and the longest chain's output mux
# takes the output that fed the tail. A chain never ends on the first stage
# of a crossing. Returns the nets whose pins moved.
proc chain_source {net} {
  # The driving pin behind buffers and delay cells, with inverters counted
  set inversions 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return [list $driver $inversions]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list "" $inversions]
}

proc chain_tree {net gate_nets} {
  # Group and tree of a clock net, found back through the tree to a group gate
  while {$net ne "NULL"} {
    if {[dict exists $gate_nets $net]} {
      return [dict get $gate_nets $net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc trace_chains {} {
  set block [ord::get_db_block]
  set gate_nets {}
  set pads {}
  set muxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_core\.u_crt\.g_group\\?\[(\d+)\\?\]\.u_(core|if)_gate\.u_cell$} $name -> group tree]} {
      dict set gate_nets [[$inst findITerm GCLK] getNet] [list $group $tree]
    } elseif {[regexp {^u_pad_p(\d)_rxd_(\d)$} $name -> group bit] && $bit < 4} {
      dict set pads [expr {4 * $group + $bit}] $inst
    } elseif {[regexp {^u_core\.g_pin\\?\[(\d)\\?\]\.g_scan_out\\?\[(\d)\\?\]\.u_scan_out\.u_cell$} $name -> group bit]} {
      dict set muxes [expr {4 * $group + $bit}] $inst
    }
  }
  if {[dict size $gate_nets] != 8 || [dict size $pads] != 16 || [dict size $muxes] != 16} {
    utl::error FLW 173 "chain balance: [dict size $gate_nets] group gates, [dict size $pads] scan pads and\
 [dict size $muxes] output muxes, where 8, 16 and 16 are expected"
  }
  set chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set flops {}
    set inversions 0
    set net [[[dict get $muxes $chain] findITerm A1] getNet]
    while {1} {
      lassign [chain_source $net] source count
      incr inversions $count
      if {$source eq ""} {
        utl::error FLW 174 "chain $chain starts on an undriven net"
      }
      set inst [$source getInst]
      if {$inst eq [dict get $pads $chain]} {
        break
      }
      if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [[$source getMTerm] getName] ne "Q"} {
        utl::error FLW 175 "chain $chain reaches [$inst getName]/[[$source getMTerm] getName]"
      }
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SCD] getNet]
    }
    dict set chains $chain [list [dict get $muxes $chain] $flops $inversions]
  }
  return [list $chains $gate_nets]
}

# Registers that a chain may not end on: the first stage of a crossing,
# named so, or a core-tree register whose D input another tree's register
# reaches through logic alone
proc crossing_first_stages {gate_nets} {
  set block [ord::get_db_block]
  set no_end {}
  set tree_of {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
      continue
    }
    if {[regexp {\.meta(_reg)?$} [$inst getName]]} {
      dict set no_end $inst 1
    }
    set place [chain_tree [[$inst findITerm CLK] getNet] $gate_nets]
    if {$place ne ""} {
      dict set tree_of $inst [lindex $place 1]
    }
  }
  foreach tree {core if} {
    set queue {}
    set reached {}
    dict for {inst place} $tree_of {
      set net [[$inst findITerm Q] getNet]
      if {$place eq $tree && $net ne "NULL"} {
        lappend queue $net
        dict set reached $net 1
      }
    }
    for {set head 0} {$head < [llength $queue]} {incr head} {
      foreach iterm [[lindex $queue $head] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || ![$master isCore]} {
          if {[dict exists $tree_of $inst] && [dict get $tree_of $inst] ne $tree
              && [[$iterm getMTerm] getName] eq "D"} {
            dict set no_end $inst 1
          }
          continue
        }
        foreach output [$inst getITerms] {
          set net [$output getNet]
          if {[$output isOutputSignal] && $net ne "NULL" && ![dict exists $reached $net]} {
            dict set reached $net 1
            lappend queue $net
          }
        }
      }
    }
  }
  return $no_end
}

proc balance_chains {} {
  lassign [trace_chains] chains gate_nets
  set no_end [crossing_first_stages $gate_nets]
  set touched {}
  set moves 0
  for {set group 0} {$group < 4} {incr group} {
    while {1} {
      set core {}
      foreach bit {0 1 2} {
        set chain [expr {4 * $group + $bit}]
        lappend core [list $chain [llength [lindex [dict get $chains $chain] 1]]]
      }
      set core [lsort -integer -index 1 $core]
      lassign [lindex $core 0] short short_length
      lassign [lindex $core end] long long_length
      if {$long_length - $short_length <= 1} {
        break
      }
      lassign [dict get $chains $long] long_mux long_flops
      lassign [dict get $chains $short] short_mux short_flops
      set want [expr {($long_length - $short_length) / 2}]
      set count ""
      foreach k [list $want [expr {$want - 1}] [expr {$want + 1}] [expr {$want - 2}] [expr {$want + 2}]] {
        set end_index [expr {$long_length - $k - 1}]
        if {$k >= 1 && $end_index >= 0 && ![dict exists $no_end [lindex $long_flops $end_index]]} {
          set count $k
          break
        }
      }
      if {$count eq ""} {
        utl::error FLW 176 "chain balance: no tail of chain $long may move without ending it on a crossing"
      }
      set first [lindex $long_flops end-[expr {$count - 1}]]
      set first_scan [$first findITerm SCD]
      set link_net [$first_scan getNet]
      set long_out [[$long_mux findITerm A1] getNet]
      set short_out [[$short_mux findITerm A1] getNet]
      $first_scan disconnect
      $first_scan connect $short_out
      [$long_mux findITerm A1] disconnect
      [$long_mux findITerm A1] connect $link_net
      [$short_mux findITerm A1] disconnect
      [$short_mux findITerm A1] connect $long_out
      foreach net [list $link_net $long_out $short_out] {
        dict set touched $net 1
      }
      dict set chains $long [list $long_mux [lrange $long_flops 0 end-$count]]
      dict set chains $short [list $short_mux [concat $short_flops [lrange $long_flops end-[expr {$count - 1}] end]]]
      utl::info FLW 177 "chain balance: $count registers from the end of chain $long ($long_length) to the end of chain $short ($short_length)"
      incr moves
    }
  }
  # The result is traced again: each chain must keep its polarity and the
  # lengths must agree with the moves
  lassign [trace_chains] traced -
  dict for {chain entry} $traced {
    lassign $entry mux flops inversions
    if {$inversions % 2 != 0} {
      utl::error FLW 178 "chain balance: chain $chain inverts after the moves"
    }
    if {[llength $flops] != [llength [lindex [dict get $chains $chain] 1]]} {
      utl::error FLW 179 "chain balance: chain $chain has [llength $flops] registers where the moves give\
 [llength [lindex [dict get $chains $chain] 1]]"
    }
  }
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend lengths [llength [lindex [dict get $traced $chain] 1]]
  }
  utl::info FLW 180 "chain balance: $moves tails moved, chain lengths $lengths"
  return [dict keys $touched]
}
