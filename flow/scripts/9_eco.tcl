source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/clock_tree.tcl

set ::clock_tree_built 1
# ROUND
# The same script runs twice: the first round starts from the routed
# database, the second from the first round's, for what the first round's
# own changes left.
set input $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
read_db $out_dir/$input.odb
set block [ord::get_db_block]

# MODES AND CORNERS
set modes $::env(CTS_MODES)
read_scenes $modes
set_rc_corners
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}

# PARASITICS
# The routed wires are extracted in a session of their own and read into
# every scene at sign-off's scale for its corner.
set start [clock seconds]
read_extracted $out_dir/$input.odb $out_dir/${stage}_before.spef
timing_summary $report_dir/${stage}_timing_before.rpt

# REPAIR
# Only new and resized cells may move. Every other placed cell is locked
# while the repairs are legalized, and set free again after.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The incremental global route starts ahead of every edit, so that the nets
# that the repairs create get guides too. Started later, it left 296 new
# nets without a wire (run final-1).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Design rules with 15% margin on sign-off's scaled load. The mode pins are
# free while it runs, as in the earlier stages.
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports {test_mode[*]}]
}
repair_design -slew_margin 15 -cap_margin 15
foreach mode $modes {
  set_mode $mode
  lassign [dict get $mode_codes $mode] high low
  set_case_analysis $high [get_ports {test_mode[1]}]
  set_case_analysis $low [get_ports {test_mode[0]}]
}

# An SRAM output that drives more than 50 um of wire breaks the macro's
# 64 fF limit, and repair_design passes over macro outputs. Such a net gets
# a buffer at the pin, named without the pin's slash, which the SPEF and
# SAIF readers take for hierarchy.
set sram_buffers 0
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set sta_net [get_nets -of_objects [sta::find_pin [$iterm getName]]]
    set load 0.0
    foreach scene [sta::scenes] {
      set load [expr {max($load, [$sta_net capacitance $scene max])}]
    }
    if {$load > 50e-15} {
      lassign [$iterm getAvgXY] - x y
      set name [string map {. _ / _ \\ "" [ "" ] ""} [$iterm getName]]_buffer
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list [um $x] [um $y]] \
        -buffer_name $name -net_name ${name}_net
      incr sram_buffers
    }
  }
}
utl::info FLW 127 "$sram_buffers SRAM outputs buffered at the pin"
# CLOCK BRANCHES
# A tree net that reaches some of its loads over a long wire gives them a
# slow edge: one level of group 1 ran 380 um to five leaf buffers, which
# then took 0.55 ns and made that branch 0.5 ns late (run final-3). Such far
# loads get a buffer of their own halfway along, which halves the wire that
# each stage drives, ahead of timing repair so that hold is repaired on the
# tree as it ends. A buffer at the far loads' centre left the whole wire in
# front of it (run close-1). A net is split once, in the first round. A
# register's clock pin counts as slow from ECO_CLOCK_SLEW at the slow
# corner, which keeps sign-off's 150 ps at the typical one (208 ps on one
# register in run close-1), a tree buffer's input from 0.3 ns.
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [string match clock_branch* [$net getName]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match clock_branch* [[$iterm getInst] getName]]} {
      set loads {}
      break
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    continue
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set far {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
    set limit [expr {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]] ? 0.3 : $::env(ECO_CLOCK_SLEW)}]
    if {$slew > $limit && abs($x - $driver_x) + abs($y - $driver_y) > [dbu $::env(ECO_CLOCK_REACH)]} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
    continue
  }
  set x_sum 0
  set y_sum 0
  set pins {}
  foreach iterm $far {
    lassign [$iterm getAvgXY] - x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    lappend pins [sta::find_pin [$iterm getName]]
  }
  set name clock_branch_$clock_buffers
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $pins \
    -location [list [um [expr {($x_sum / [llength $far] + $driver_x) / 2}]] [um [expr {($y_sum / [llength $far] + $driver_y) / 2}]]] \
    -buffer_name $name -net_name ${name}_net]
  [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
  incr clock_buffers
}
utl::info FLW 131 "$clock_buffers clock nets split at their far loads"

# CLOCK BALANCE
# Routing moves the groups' latencies apart from the estimates that the tree
# stage balanced (0.945 ns of core skew after the ECO rounds of trial run
# flow-1, 0.595 ns estimated at the tree). On the extracted wires the groups
# are balanced again, the leaf buffers sized and the early leaves delayed,
# as at the tree stage.
set main_scene [lindex $modes 0]_slow
set port_scene [expr {"capture_slow" in [sta::scenes] ? "capture_slow" : $main_scene}]
set gates [group_gates]
lassign [balance_groups $gates $main_scene $port_scene] balance_buffers -
set delayed_leaves [delay_early_leaves $main_scene]
set resized_leaves [size_leaves $main_scene]
set bottom_delays [balance_bottoms [dict get $gates core] $main_scene [string map {_ ""} $stage] 3]
global_connect
utl::info FLW 132 "$balance_buffers group balance buffers, $resized_leaves leaf sizes changed,\
 $delayed_leaves leaves delayed, $bottom_delays delay cells ahead of early bottom stages, on the extracted wires"

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(SETUP_TNS_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# Hold delay cells that drive an SRAM pin directly break its 0.6 ns input
# slew limit, so the design rules are repaired once more.
repair_design -slew_margin 15 -cap_margin 15

# DESIGN RULES LEFT
# repair_design leaves a few drivers over their limit, such as a buffer
# whose net also carries antenna diodes (355 fF on a 300 fF buf_1 in run
# final-3). Such a buffer or inverter is swapped for a stronger one, and any
# other gate gets one buffer beside it for the whole net. A buffer at the
# failing load pin left the long wire in front of it, and each pass added
# another (run close-1). SRAM outputs are buffered above and pads never.
set stronger {
  sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
}
set slow_scenes [lsearch -all -inline [sta::scenes] *_slow]
set rule_fixes 0
set buffered {}
for {set pass 0} {$pass < 3} {incr pass} {
  tee -variable rule_log -quiet [list report_check_types -max_slew -max_capacitance -violators -scenes $slow_scenes]
  set failing {}
  foreach line [split $rule_log "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      dict set failing $name 1
    }
  }
  if {[dict size $failing] == 0} {
    break
  }
  set done {}
  foreach name [dict keys $failing] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $done $cell_name]} {
      continue
    }
    dict set done $cell_name 1
    if {[dict exists $stronger $master]} {
      replace_cell $cell [dict get $stronger $master]
      incr rule_fixes
    } elseif {[regexp {^sg13g2_} $master] && ![regexp {^sg13g2_(buf|inv|IOPad)} $master]
        && ![dict exists $buffered $cell_name]} {
      dict set buffered $cell_name 1
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x y
      set buffer [string map {. _ / _ \\ "" [ "" ] ""} $cell_name]_rule
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -location [list [um $x] [um $y]] \
        -buffer_name $buffer -net_name ${buffer}_net
      incr rule_fixes
    }
  }
}
utl::info FLW 129 "$rule_fixes drivers strengthened or buffered for design rules"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# REROUTE
# Every net on a new, resized or moved cell loses its wires and is routed
# again. The rest keep theirs.
set changed_cells 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed_cells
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
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
set route_arguments [list -output_drc $report_dir/${stage}_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_arguments
  incr rounds
}
set antenna_violations [check_antennas]
set seconds [expr {[clock seconds] - $start}]

# TIMING AFTER THE ECO
write_db $out_dir/${stage}.odb
read_extracted $out_dir/${stage}.odb $out_dir/${stage}.spef
timing_summary $report_dir/${stage}_timing.rpt

set markers 0
if {[file exists $report_dir/${stage}_drc.rpt]} {
  set handle [open $report_dir/${stage}_drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
}
set handle [open $report_dir/${stage}.rpt w]
puts $handle "eco_s $seconds"
puts $handle "changed_cells $changed_cells"
puts $handle "rerouted_nets [dict size $changed_nets]"
puts $handle "antenna_rounds $rounds"
puts $handle "antenna_nets $antenna_violations"
puts $handle "router_markers $markers"
close $handle
utl::info FLW 125 "ECO in $seconds s: $changed_cells cells changed, [dict size $changed_nets] nets rerouted,\
 $markers markers, $antenna_violations nets over the antenna ratio"
if {$markers > 0} {
  utl::error FLW 126 "$markers routing markers after the ECO, see $report_dir/${stage}_drc.rpt"
}
