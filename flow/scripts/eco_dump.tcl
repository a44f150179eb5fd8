source $::env(FLOW_SCRIPTS)/common.tcl

# A database, or a synthesized netlist linked against the same views, is
# written as one line a pin, so that both sides of the patch use the
# database's own names.
if {[info exists ::env(DUMP_DB)]} {
  read_db $::env(DUMP_DB)
} else {
  read_views 1
  read_verilog $::env(DUMP_NETLIST)
  link_design madiun
}
set block [ord::get_db_block]

set handle [open $::env(DUMP_OUT) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    puts $handle "T\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL BLOCK PAD PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $handle "I\t[$inst getName]\t[$master getName]\t$x\t$y\t[$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $handle "P\t[[$iterm getMTerm] getName]\t[$net getName]\t[$iterm getIoType]"
    }
  }
}
close $handle
