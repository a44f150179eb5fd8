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
