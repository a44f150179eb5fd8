read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Fill, decap, pad fill, corners and supply pads have no signal pin. They are
# left out, so that a routed database needs no model for any of them.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical $name]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    dict set physical $name 1
  }
}
puts "left out: [lsort [dict keys $physical]]"

# NAME CLASHES
# Repair and the clock tree can name a buffer after the net it drives. One
# Verilog scope holds both names, so the net is renamed here. The instance
# keeps its name, because the activity of the shift simulation is matched to
# the database by instance and pin.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  if {[llength [$net getBTerms]] > 0} {
    $inst rename $new
  } else {
    $net rename $new
  }
  incr renamed
}
puts "renamed $renamed nets or instances whose names clashed"

write_verilog -remove_cells [dict keys $physical] $::env(SCAN_NETLIST)
