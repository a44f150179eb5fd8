# A start cell that repair resized keeps its new size where the wider cell
# still fits at its start place, since the rows around it are free of fill
# during the ECO. Elsewhere it is set back to its start size. Returns the
# numbers kept and set back.
proc settle_resized {start_cells} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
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
    set free 1
    for {set site $x} {$site < $x + $width} {incr site $site_width} {
      if {[dict exists $occupied [list $site $y]]} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setLocation $x $y
      set box [$inst getBBox]
      for {set site [$box xMin]} {$site < [$box xMax]} {incr site $site_width} {
        dict set occupied [list $site [$box yMin]] 1
      }
      incr kept
    } else {
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setLocation $x $y
      set box [$inst getBBox]
      for {set site [$box xMin]} {$site < [$box xMax]} {incr site $site_width} {
        dict set occupied [list $site [$box yMin]] 1
      }
      incr restored
    }
  }
  return [list $kept $restored]
}
