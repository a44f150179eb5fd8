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
