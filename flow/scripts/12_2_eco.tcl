source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl

set ::clock_tree_built 1
set start [clock seconds]
read_db $out_dir/12_1_eco.odb
set block [ord::get_db_block]

set modes $::env(CTS_MODES)
read_scenes $modes
set_rc_corners
# The two weakest buffers are left out: a patch load on a net at the fanout
# limit of 8 made the tree's repair split it with buf_1 cells, which added
# 0.3 to 0.5 ns to release 1.0 paths through that net (run eco-1).
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_buf_1 sg13g2_buf_2}

# SCOPE
# Repair may change only the patch's cells and the nets that the patch
# touched, and the cells that it adds itself. Spare cells stay out.
set scope_cells {}
set scope_nets {}
set handle [open $out_dir/12_1_eco_scope.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^cell (.+)$} $line -> name]} {
    dict set scope_cells $name 1
  } elseif {[regexp {^net (.+)$} $line -> name]} {
    dict set scope_nets $name 1
  }
}
close $handle
utl::info FLW 160 "repair scope: [dict size $scope_cells] cells and [dict size $scope_nets] nets"

# Every cell outside the scope must stay where it is and keep its size
set start_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $scope_cells [$inst getName]]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

proc worst_slack {side} {
  set worst inf
  foreach scene [sta::scenes] {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [$path slack] * 1e9)}]
    }
  }
  return $worst
}

# Pins on the patch's nets over the flow's slew or capacitance bound at the
# slow corner
proc rule_misses {} {
  set slow_scenes [lsearch -all -inline [sta::scenes] *_slow]
  tee -variable rule_log -quiet [list report_check_types -max_slew -max_capacitance -violators -scenes $slow_scenes]
  set pins {}
  foreach line [split $rule_log "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {$pin ne "" && [dict exists $::scope_nets [get_full_name [get_nets -of_objects $pin]]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Nets outside the patch with a pin over a slew limit tighter than the
# flow's bound: a Liberty pin limit, such as an SRAM input's, which
# sign-off holds. Release 1.0 met every such limit, so a miss there comes
# from the ECO's routing, which may move a neighbouring net's wires (run
# eco-4: the BIST address at two queue manager RAMs). Such a net joins the
# scope.
proc tight_slew_nets {} {
  set slow_scenes [lsearch -all -inline [sta::scenes] *_slow]
  tee -variable slew_log -quiet [list report_check_types -max_slew -violators -scenes $slow_scenes]
  set nets {}
  foreach line [split $slew_log "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name limit]
        && [string is double -strict $limit] && $limit < $::env(FLOW_MAX_SLEW)} {
      set pin [get_pins -quiet $pin_name]
      if {$pin ne ""} {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $::scope_nets $net]} {
          dict set nets $net 1
        }
      }
    }
  }
  return [dict keys $nets]
}

# Data nets of every path that misses setup at the slow corner, from its
# end back to the start register's output. Release 1.0 met setup, so each
# such path ends in or runs through the patch's cones; its start cells'
# nets join the scope, so that repair may buffer them and size their cells
# in place (run eco-5: a TX_FRAMES counter path spent 1.8 ns in release
# 1.0's buf_1 chain of the register address decode, outside the scope).
proc critical_path_nets {} {
  set nets {}
  foreach scene [lsearch -all -inline [sta::scenes] *_slow] {
    foreach end [find_timing_paths -path_delay max -scenes $scene -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
      foreach pin [[$end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} {
          break
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[$net getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          break
        }
        if {![dict exists $::scope_nets [$net getName]]} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  return [dict keys $nets]
}

# WEAK BUFFERS
# The patch stage's buffers of the two weakest sizes become buf_4 in the
# first round, which legalizes them with the other new cells.
set weak {}
foreach inst [$block getInsts] {
  if {[dict exists $scope_cells [$inst getName]] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    lappend weak $inst
  }
}

# ROUNDS
# Each round extracts the routed layout, repairs, legalizes the new and
# resized cells and routes their nets again. Setup and hold repair run only
# where the patch left a negative slack, with every cell and net outside the
# scope held.
set input 12_1_eco
set rounds_run 0
set summary {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {$round > 1} {
    write_db $out_dir/12_2_eco_round[expr {$round - 1}].odb
    set input 12_2_eco_round[expr {$round - 1}]
  }
  read_extracted $out_dir/$input.odb $out_dir/12_2_eco_round${round}_before.spef
  timing_summary $report_dir/12_2_eco_round${round}_before.rpt
  set outside [tight_slew_nets]
  foreach net $outside {
    dict set scope_nets $net 1
  }
  if {[llength $outside] > 0} {
    utl::info FLW 172 "round $round: [llength $outside] nets outside the patch over a pin's own slew limit join the scope: $outside"
  }
  set critical [critical_path_nets]
  foreach net $critical {
    dict set scope_nets $net 1
  }
  if {[llength $critical] > 0} {
    utl::info FLW 181 "round $round: [llength $critical] nets of paths that miss setup join the scope"
  }
  set misses [rule_misses]
  set setup_before [worst_slack max]
  set hold_before [worst_slack min]
  lappend summary [format "round %d before: %d design rule misses on the patch's nets, worst setup %.3f ns, worst hold %.3f ns" \
    $round [llength $misses] $setup_before $hold_before]
  utl::info FLW 166 [lindex $summary end]
  if {[llength $misses] == 0 && $setup_before >= 0 && $hold_before >= 0 && ($round > 1 || [llength $weak] == 0)} {
    break
  }
  incr rounds_run
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  if {$round == 1} {
    foreach inst $weak {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    }
    utl::info FLW 171 "[llength $weak] buffers of the patch stage made buf_4"
  }
  hold_outside_scope $scope_nets $start_cells
  set skips {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap}
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode[*]}]
  }
  if {[catch {repair_design -slew_margin 15 -cap_margin 15} message]} {
    utl::warn FLW 163 "repair_design stopped: $message"
  }
  foreach mode $modes {
    set_mode $mode
    lassign [dict get $mode_codes $mode] high low
    set_case_analysis $high [get_ports {test_mode[1]}]
    set_case_analysis $low [get_ports {test_mode[0]}]
  }
  # Setup repair follows the extracted slack of the round start. The nets
  # that repair_design changed have no parasitics now and read too well
  # (run eco-5 then found no setup miss at -0.34 ns extracted), so setup
  # repair aims at a margin.
  if {$setup_before < 0 && [catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(SETUP_TNS_PERCENT) {*}$skips -verbose} message]} {
    utl::warn FLW 164 "repair_timing -setup stopped: $message"
  }
  if {$hold_before < 0 && [catch {repair_timing -hold -hold_margin 0 -setup_margin 0 {*}$skips -verbose} message]} {
    utl::warn FLW 165 "repair_timing -hold stopped: $message"
  }
  release_all

  # Whatever repair added joins the scope for the next round
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      dict set scope_cells $name 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set scope_nets [$net getName] 1
        }
      }
    }
  }
  lassign [settle_resized $start_cells] resize_kept resize_restored
  set fixes 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr fixes
    }
  }
  utl::info FLW 170 "round $round: resized start cells, $resize_kept kept in place, $resize_restored set back"

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set unchanged [expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]}]
    set held [expr {[dict exists $start_cells $name] && ![dict exists $scope_cells $name]}]
    if {($unchanged || $held) && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  supply_connections

  set changed_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    if {[dict exists $start_cells $name] && ![dict exists $scope_cells $name]
        && [lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} {
      utl::error FLW 168 "$name, which repair may not change, moved"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/12_2_eco_round${round}_congestion.rpt
  set route_arguments [list -output_drc $report_dir/12_2_eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_arguments
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(ANTENNA_ROUNDS)} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$route_arguments
    incr antenna_rounds
  }
  lappend summary "round $round: $fixes cells added by repair, [dict size $changed_nets] nets routed again"
  utl::info FLW 169 [lindex $summary end]
}
set antenna_violations [check_antennas]
set seconds [expr {[clock seconds] - $start}]

# TIMING AFTER THE REPAIR
write_db $out_dir/12_2_eco.odb
read_extracted $out_dir/12_2_eco.odb $out_dir/12_2_eco.spef
timing_summary $report_dir/12_2_eco_timing.rpt
set misses_after [llength [rule_misses]]

set markers 0
if {[file exists $report_dir/12_2_eco_drc.rpt]} {
  set handle [open $report_dir/12_2_eco_drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
}
set handle [open $report_dir/12_2_eco.rpt w]
puts $handle "eco_s $seconds"
puts $handle [join $summary "\n"]
puts $handle "repair_rounds $rounds_run"
puts $handle "rule_misses_after $misses_after"
puts $handle [format "setup_after_ns %.3f" [worst_slack max]]
puts $handle [format "hold_after_ns %.3f" [worst_slack min]]
puts $handle "antenna_nets $antenna_violations"
puts $handle "router_markers $markers"
close $handle
utl::info FLW 161 "repair in $seconds s: $rounds_run rounds, $misses_after design rule misses left on the patch's nets,\
 $markers markers, $antenna_violations nets over the antenna ratio"
if {$markers > 0} {
  utl::error FLW 162 "$markers routing markers after the repair, see $report_dir/12_2_eco_drc.rpt"
}
