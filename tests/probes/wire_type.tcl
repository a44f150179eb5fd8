# wire_type NET TYPE: write a net's wire again, entry for entry, with
# every path of the given wire type (FIXED or ROUTED). The detailed router
# keeps a path marked FIXED as it is, where a net-level wire type has no
# effect on it. The geometry is unchanged: sig_masked gives the same text
# before and after.
proc wire_type {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  # The decoder's rectangle needs output arguments, which Tcl can't give,
  # so the patch rectangles are read from the raw entries, in the same
  # order: opcode 0x0e carries the first offset, the next three entries
  # the others. The probe compares every rewritten wire with sig_masked.
  set rects {}
  set entries [$wire length]
  for {set i 0} {$i < $entries} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 0xe} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i+1}]] [$wire getData [expr {$i+2}]] [$wire getData [expr {$i+3}]]]
    }
  }
  set rect_index 0
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set ops {}
  while {1} {
    set op [$dec next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_PATH} {
      lappend ops [list PATH [$dec getLayer] NULL]
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      lappend ops [list JUNCTION [$dec getJunctionValue] [$dec getLayer] NULL]
    } elseif {$op == $::odb::dbWireDecoder_SHORT} {
      lappend ops [list SHORT [$dec getJunctionValue] [$dec getLayer] NULL]
    } elseif {$op == $::odb::dbWireDecoder_VWIRE} {
      lappend ops [list VWIRE [$dec getJunctionValue] [$dec getLayer] NULL]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lappend ops [list POINT [$dec getJunctionId] {*}[$dec getPoint]]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lappend ops [list POINT_EXT [$dec getJunctionId] {*}[$dec getPoint_ext]]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      lappend ops [list VIA [$dec getJunctionId] [$dec getVia]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list TECH_VIA [$dec getJunctionId] [$dec getTechVia]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend ops [list RECT {*}[lindex $rects $rect_index]]
      incr rect_index
    } elseif {$op == $::odb::dbWireDecoder_ITERM} {
      lappend ops [list ITERM [$dec getITerm]]
    } elseif {$op == $::odb::dbWireDecoder_BTERM} {
      lappend ops [list BTERM [$dec getBTerm]]
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      # a path's rule follows the path
      set last [lindex $ops end]
      lset ops end [lreplace $last end end [$dec getRule]]
    } else {
      error "wire_type: op $op on [$net getName]"
    }
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  set ids {}
  foreach item $ops {
    set kind [lindex $item 0]
    switch $kind {
      PATH {
        lassign $item - layer rule
        if {$rule eq "NULL"} { $enc newPath $layer $type } else { $enc newPath $layer $type $rule }
      }
      JUNCTION {
        lassign $item - j layer rule
        set j [dict get $ids $j]
        if {$rule eq "NULL"} { $enc newPath $j $type } else { $enc newPath $j $type $rule }
      }
      SHORT {
        lassign $item - j layer rule
        set j [dict get $ids $j]
        if {$rule eq "NULL"} { $enc newPathShort $j $layer $type } else { $enc newPathShort $j $layer $type $rule }
      }
      VWIRE {
        lassign $item - j layer rule
        set j [dict get $ids $j]
        if {$rule eq "NULL"} { $enc newPathVirtualWire $j $layer $type } else { $enc newPathVirtualWire $j $layer $type $rule }
      }
      POINT { lassign $item - old x y; dict set ids $old [$enc addPoint $x $y] }
      POINT_EXT { lassign $item - old x y e; dict set ids $old [$enc addPoint $x $y $e] }
      VIA { lassign $item - old via; dict set ids $old [$enc addVia $via] }
      TECH_VIA { lassign $item - old via; dict set ids $old [$enc addTechVia $via] }
      RECT { lassign $item - a b c d; $enc addRect $a $b $c $d }
      ITERM { $enc addITerm [lindex $item 1] }
      BTERM { $enc addBTerm [lindex $item 1] }
    }
  }
  $enc end
  return 1
}
# sig_masked NET: the wire's raw entries without their wire-type bits
proc sig_masked {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return none }
  set parts {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    lappend parts [expr {[$wire getOpcode $i] & 0x1f}]:[$wire getData $i]
  }
  return [join $parts ,]
}
