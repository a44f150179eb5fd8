source $::env(FLOW_SCRIPTS)/common.tcl

# Metal-only ECO of release 2.1 on release 2.0's final database. Each of
# the four unpackers issues its next read one cycle earlier, in the cycle in
# which its word buffer is freed (the transmit margin, review item T1). The
# gate that combines the buffer's state with the read request feeds both
# the read issue and the frame end. The read issue gets a copy of it, built
# from spare cells, in which the buffer's state is replaced by its next
# state: the flop's own enable selects between its D and Q. No cell is
# added, removed or moved, and the fill stays.

set ::clock_tree_built 1
set start [clock seconds]
set count_only [expr {[info exists ::env(ECO_COUNT_ONLY)] && $::env(ECO_COUNT_ONLY)}]
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# START STATE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# QUERIES
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 160 "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 161 "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Registers, macros and pads end a cone
proc is_register {inst} {
  return [regexp {^(sg13g2_(s?df|slgcp|lgcp|dl|IOPad)|RM_)} [master_of $inst]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [um [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# The clock gate above a register, through the leaf and stage buffers
proc clock_gate_of {flop} {
  set net [pin_net $flop CLK]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match sg13g2_*lgcp_* [master_of $driver]]} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|inv)_} [master_of $driver]]} {
      break
    }
    set net [pin_net $driver A]
  }
  utl::error FLW 162 "no clock gate above [$flop getName]"
}

# Registers reached from a pin through combinational cells
proc cone_registers {iterm} {
  set found {}
  set seen {}
  set front [list $iterm]
  while {[llength $front] > 0} {
    set next {}
    foreach sink $front {
      set inst [$sink getInst]
      if {[is_register $inst]} {
        dict set found "[$inst getName]/[[$sink getMTerm] getName]" 1
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set out [output_iterm $inst]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      foreach load [[$out getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend next $load
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

proc reaches {registers name_start} {
  foreach register $registers {
    if {[string first $name_start $register] == 0} {
      return 1
    }
  }
  return 0
}

# SPARE CLUSTERS
# Every spare input is tied low by its cluster's tie cell. A spare whose
# inputs are all still on that net is free.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_[a-z0-9]+)_(nand2|nor2|inv|mux2|buf|flop|tie)(_\d+)?$} [$inst getName] -> cluster kind]} {
    dict lappend clusters $cluster [list $kind $inst]
  }
}
if {[dict size $clusters] == 0} {
  utl::error FLW 163 "no spare cells in the start database"
}
set tie_nets {}
dict for {cluster cells} $clusters {
  foreach cell $cells {
    lassign $cell kind inst
    if {$kind eq "tie"} {
      dict set tie_nets $cluster [[output_iterm $inst] getNet]
    }
  }
}

proc spare_is_free {inst tie_net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc free_spares {cluster kind} {
  global clusters tie_nets
  set free {}
  foreach cell [dict get $clusters $cluster] {
    lassign $cell cell_kind inst
    if {$cell_kind eq $kind && [spare_is_free $inst [dict get $tie_nets $cluster]]} {
      lappend free $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free]
}

# THE GATE COPY
# The copy of the shared gate, in spare cells, for each form that synthesis
# may have given it. Each entry: the cells in build order as {kind inputs},
# where an input is "state" (the buffer's next state), "other" (the gate's
# other input) or the index of an earlier cell, and the last cell drives the
# read issue side.
proc copy_recipe {master state_pin} {
  regsub {_\d+$} $master "" function
  switch -- "$function $state_pin" {
    "sg13g2_nor2 A" - "sg13g2_nor2 B" {
      return {{nor2 {state other}}}
    }
    "sg13g2_nand2 A" - "sg13g2_nand2 B" {
      return {{nand2 {state other}}}
    }
    "sg13g2_nand2b A_N" {
      return {{inv {state}} {nand2 {0 other}}}
    }
    "sg13g2_nand2b B" {
      return {{inv {other}} {nand2 {0 state}}}
    }
    "sg13g2_nor2b B_N" {
      return {{inv {state}} {nor2 {0 other}}}
    }
    "sg13g2_nor2b A" {
      return {{inv {other}} {nor2 {0 state}}}
    }
    "sg13g2_and2 A" - "sg13g2_and2 B" {
      return {{nand2 {state other}} {inv {0}}}
    }
    "sg13g2_or2 A" - "sg13g2_or2 B" {
      return {{nor2 {state other}} {inv {0}}}
    }
  }
  utl::error FLW 164 "no spare recipe for $master with the buffer state on $state_pin"
}

# PLAN
# For each unpacker: the buffer's flop, its next state's D and enable, the
# one gate that reads its Q, and which of that gate's loads lead to the read
# request and which to the frame end.
set plans {}
foreach path {0 1 2 3} {
  # The database keeps the netlist's escaped brackets in its names
  set prefix "u_core.g_path\\\[$path\\\].u_unpack."
  set flop [find_inst ${prefix}b_used_reg]
  set q_net [pin_net $flop Q]
  set d_net [pin_net $flop D]
  set gate [clock_gate_of $flop]
  set enable_net [pin_net $gate GATE]

  set readers {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal] && ![is_register [$iterm getInst]]} {
      lappend readers $iterm
    }
  }
  if {[llength $readers] != 1} {
    utl::error FLW 165 "${prefix}b_used drives [llength $readers] gates, the ECO expects one"
  }
  set reader [lindex $readers 0]
  set shared [$reader getInst]
  set state_pin [[$reader getMTerm] getName]
  set other_net NULL
  foreach iterm [$shared getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $q_net} {
      set other_net [$iterm getNet]
    }
  }
  if {$other_net eq "NULL"} {
    utl::error FLW 166 "[$shared getName] has no second input"
  }
  set shared_net [[output_iterm $shared] getNet]

  set issue_loads {}
  set end_loads {}
  foreach load [$shared_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set registers [cone_registers $load]
    set to_request [reaches $registers "${prefix}rd_req_"]
    set to_end [reaches $registers "${prefix}busy_"]
    if {$to_request && !$to_end} {
      lappend issue_loads $load
    } elseif {$to_end && !$to_request} {
      lappend end_loads $load
    } else {
      utl::error FLW 167 "[$load getName] leads to the read request $to_request and the frame end $to_end"
    }
  }
  if {[llength $issue_loads] == 0 || [llength $end_loads] == 0} {
    utl::error FLW 168 "[$shared getName]: [llength $issue_loads] loads to the read request,\
 [llength $end_loads] to the frame end"
  }

  set recipe [copy_recipe [master_of $shared] $state_pin]
  set anchors [list [center $flop] [center $shared] [center [driver_inst $d_net]] \
    [center [driver_inst $enable_net]] [center [driver_inst $other_net]]]
  foreach load $issue_loads {
    lappend anchors [center [$load getInst]]
  }
  set sum_x 0
  set sum_y 0
  foreach anchor $anchors {
    incr sum_x [lindex $anchor 0]
    incr sum_y [lindex $anchor 1]
  }
  set anchor [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
  dict set plans $path [dict create prefix $prefix flop $flop q_net $q_net d_net $d_net gate $gate \
    enable_net $enable_net shared $shared state_pin $state_pin other_net $other_net shared_net $shared_net \
    issue_loads $issue_loads end_loads $end_loads recipe $recipe anchor $anchor]
}

# COUNT
# The cells each unpacker needs against the free spares of the clusters
# nearest to its logic, before any change.
set handle [open $report_dir/13_spare_count.rpt w]
puts $handle "unpacker  shared gate                 state pin  issue loads  end loads  cells needed"
dict for {path plan} $plans {
  set needed {mux2}
  foreach step [dict get $plan recipe] {
    lappend needed [lindex $step 0]
  }
  dict set plans $path needed $needed
  puts $handle [format "%-9s %-27s %-10s %-12d %-10d %s" $path "[master_of [dict get $plan shared]] [[dict get $plan shared] getName]" \
    [dict get $plan state_pin] [llength [dict get $plan issue_loads]] [llength [dict get $plan end_loads]] $needed]
}
puts $handle ""
puts $handle "nearest clusters to each unpacker's logic (distance in um from the centroid of the pins to join)"
set ranked {}
dict for {path plan} $plans {
  set rows {}
  dict for {cluster cells} $clusters {
    set mux [lindex [free_spares $cluster mux2] 0]
    if {$mux eq ""} {
      continue
    }
    lappend rows [list [distance_um [dict get $plan anchor] [center $mux]] $cluster]
  }
  set rows [lsort -real -index 0 $rows]
  dict set ranked $path $rows
  foreach row [lrange $rows 0 3] {
    lassign $row distance cluster
    set free {}
    foreach kind {nand2 nor2 inv mux2} {
      lappend free "$kind [llength [free_spares $cluster $kind]]"
    }
    puts $handle [format "  %s  %-22s %7.1f  free: %s" $path $cluster $distance [join $free ", "]]
  }
}
close $handle

# CLUSTER CHOICE
# A cluster has one mux, so each unpacker takes its own. Of the four
# nearest clusters that can carry each change, the choice with the least
# total distance wins, which keeps one unpacker from taking another's
# nearest cluster.
proc carries {cluster needed} {
  foreach kind [lsort -unique $needed] {
    if {[llength [free_spares $cluster $kind]] < [llength [lsearch -all $needed $kind]]} {
      return 0
    }
  }
  return 1
}

set candidates {}
dict for {path plan} $plans {
  set rows {}
  foreach row [dict get $ranked $path] {
    if {[carries [lindex $row 1] [dict get $plan needed]]} {
      lappend rows $row
    }
    if {[llength $rows] == 4} {
      break
    }
  }
  if {[llength $rows] == 0} {
    utl::error FLW 170 "no spare cluster can carry unpacker $path's change"
  }
  dict set candidates $path $rows
}
set best_total ""
set best {}
set choices {{}}
dict for {path rows} $candidates {
  set grown {}
  foreach choice $choices {
    foreach row $rows {
      lappend grown [list {*}$choice $row]
    }
  }
  set choices $grown
}
foreach choice $choices {
  set clusters_taken {}
  set total 0.0
  foreach row $choice {
    lappend clusters_taken [lindex $row 1]
    set total [expr {$total + [lindex $row 0]}]
  }
  if {[llength [lsort -unique $clusters_taken]] != [llength $clusters_taken]} {
    continue
  }
  if {$best_total eq "" || $total < $best_total} {
    set best_total $total
    set best $clusters_taken
  }
}
if {$best_total eq ""} {
  utl::error FLW 174 "no choice of spare clusters gives each unpacker one of its own"
}
set handle [open $report_dir/13_spare_count.rpt a]
puts $handle ""
puts $handle [format "chosen: %s, %.1f um in all" [join $best ", "] $best_total]
close $handle
if {$count_only} {
  utl::info FLW 169 "spare count written to $report_dir/13_spare_count.rpt"
  exit
}

# PARASITICS AND TIMING BEFORE
read_scenes $::env(CTS_MODES)
set_rc_corners
read_extracted $::env(ECO_BASE_DB) $out_dir/13_before.spef
timing_summary $report_dir/13_timing_before.rpt

# ROUTING SET-UP
# The incremental global route starts ahead of every edit, so that the new
# nets get guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# PATCH
set touched {}
set used {}
# The spares and their tie nets are dont_touch from placement on. They are
# freed for the edit and held again after it.
set held_insts {}
set held_nets {}
proc free_for_edit {object kind} {
  global held_insts held_nets
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    if {$kind eq "inst"} {
      lappend held_insts $object
    } else {
      lappend held_nets $object
    }
  }
}

proc connect {inst pin net} {
  global touched
  free_for_edit $inst inst
  free_for_edit $net net
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    free_for_edit $old net
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

proc new_net {name} {
  global touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  dict set touched $name $net
  return $net
}

set input_pins {mux2 {A0 A1 S} nand2 {A B} nor2 {A B} inv {A}}
foreach path [dict keys $plans] chosen $best {
  set plan [dict get $plans $path]

  # Next state of the buffer flag: the enable selects D over Q
  set tag eco21_path${path}
  set mux [lindex [free_spares $chosen mux2] 0]
  set state_net [new_net ${tag}_b_used_next]
  connect $mux A0 [dict get $plan q_net]
  connect $mux A1 [dict get $plan d_net]
  connect $mux S [dict get $plan enable_net]
  connect $mux X $state_net
  set cells [list $mux]

  # Copy of the shared gate for the read issue side
  set outputs {}
  set index 0
  set recipe [dict get $plan recipe]
  foreach step $recipe {
    lassign $step kind inputs
    set inst [lindex [free_spares $chosen $kind] 0]
    foreach pin [dict get $input_pins $kind] input $inputs {
      if {$input eq "state"} {
        set net $state_net
      } elseif {$input eq "other"} {
        set net [dict get $plan other_net]
      } else {
        set net [lindex $outputs $input]
      }
      connect $inst $pin $net
    }
    set out_net [new_net ${tag}_copy$index]
    connect $inst [expr {$kind eq "mux2" ? "X" : "Y"}] $out_net
    lappend outputs $out_net
    lappend cells $inst
    incr index
  }
  foreach load [dict get $plan issue_loads] {
    connect [$load getInst] [[$load getMTerm] getName] [lindex $outputs end]
  }
  foreach inst $cells {
    lappend used [list $path $chosen [$inst getName] [master_of $inst] \
      [format %.1f [distance_um [dict get $plan anchor] [center $inst]]]]
  }
}

foreach inst [lsort -unique $held_insts] {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# ROUTING
# Only the touched nets lose their wires. The tie nets lose the spare
# inputs that now carry logic.
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $report_dir/13_spare_eco_congestion.rpt
set route_arguments [list -output_drc $report_dir/13_spare_eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_arguments
check_antennas -report_file $report_dir/13_antennas.rpt
set antenna_violations [check_antennas]
write_db $out_dir/13_spare_eco.odb

# NO CELL CHANGED
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y orient
  if {$master ne [master_of $inst]} {
    incr resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}]

# TIMING AFTER
read_extracted $out_dir/13_spare_eco.odb $out_dir/13_spare_eco.spef
timing_summary $report_dir/13_timing_after.rpt
set handle [open $report_dir/13_issue_paths.rpt w]
dict for {path plan} $plans {
  foreach load [dict get $plan issue_loads] {
    puts $handle "unpacker $path, through [$load getName]"
    puts $handle [report_checks -through [sta::find_pin [$load getName]] -path_delay max -format end -scenes func_slow]
  }
}
close $handle

# REPORT
set markers 0
if {[file exists $report_dir/13_spare_eco_drc.rpt]} {
  set handle [open $report_dir/13_spare_eco_drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
}
set seconds [expr {[clock seconds] - $start}]
set handle [open $report_dir/13_spare_eco.rpt w]
puts $handle "eco_s $seconds"
puts $handle "cells_added $added"
puts $handle "cells_removed $removed"
puts $handle "cells_resized $resized"
puts $handle "cells_moved $moved"
puts $handle "nets_rerouted $rerouted"
puts $handle "antenna_nets $antenna_violations"
puts $handle "router_markers $markers"
puts $handle "spares_used [llength $used]"
foreach row $used {
  puts $handle "spare $row"
}
foreach name [lsort [dict keys $touched]] {
  puts $handle "net $name"
}
close $handle
utl::info FLW 171 "spare ECO in $seconds s: [llength $used] spare cells used, $rerouted nets rerouted,\
 $added added, $removed removed, $moved moved, $resized resized, $markers markers, $antenna_violations antenna nets"
if {$added + $removed + $moved + $resized > 0} {
  utl::error FLW 172 "the spare ECO changed cells of the start layout"
}
if {$markers > 0 || $antenna_violations > 0} {
  utl::error FLW 173 "$markers routing markers and $antenna_violations antenna nets after the spare ECO"
}
