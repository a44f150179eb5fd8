# The patch applied to the start database by connectivity alone, without
# placement or routing, so that sign-off's logic checks can judge the
# netlist change before the layout stages run. A new register takes the
# clock, scan enable and scan input of the first register that shares its
# clock.
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch names instance $name, which the database lacks"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch names net $name, which the database lacks"
  }
  return $net
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master hint} {
  odb::dbInst_create $::block [$::db findMaster $master] $name
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
}

proc eco_remove {name} {
  odb::dbInst_destroy [find_inst $name]
}

proc eco_register {name siblings} {
  set flop [find_inst $name]
  set sibling [find_inst [lindex $siblings 0]]
  [$flop findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  [$flop findITerm SCE] connect [[$sibling findITerm SCE] getNet]
  [$flop findITerm SCD] connect [[$sibling findITerm Q] getNet]
}

source $::env(ECO_PATCH)
global_connect
file mkdir $::env(ECO_NETLIST_OUT)
write_db $::env(ECO_NETLIST_OUT)/6_final.odb
