source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl

# LAST FIXES ON THE ROUTED DATABASE
# A pin that misses its own slew limit, one tighter than the flow's bound
# (an SRAM input's), after the repair rounds gets a buffer of its own: the
# pins of that net that carry such a limit move to a new sg13g2_buf_8 at
# their middle. Only the new buffer is placed, only the two nets are routed
# again, and no start cell moves or changes size. In the release run of
# 5dc2a6e the BIST address bit 5 of the queue manager's descriptor RAM was
# left at 0.61 ns against 0.595 at sign-off: repair_design in 12_2_eco had
# the net in its scope but could only size its driver, which did not fit in
# place.
set ::clock_tree_built 1
set start [clock seconds]
read_db $out_dir/12_2_eco.odb
set block [ord::get_db_block]

set modes $::env(CTS_MODES)
read_scenes $modes
set_rc_corners
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Pins over a slew limit tighter than the flow's bound at the slow corner,
# as pin names with their slew
proc tight_slew_pins {} {
  set slow_scenes [lsearch -all -inline [sta::scenes] *_slow]
  tee -variable slew_log -quiet [list report_check_types -max_slew -violators -scenes $slow_scenes]
  set pins {}
  foreach line [split $slew_log "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin_name limit slew]
        && [string is double -strict $limit] && $limit < $::env(FLOW_MAX_SLEW)} {
      dict set pins $pin_name $slew
    }
  }
  return $pins
}

# The pins of a net that carry such a limit: the macros' inputs
proc tight_limit_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend loads $iterm
    }
  }
  return $loads
}

read_extracted $out_dir/12_2_eco.odb $out_dir/12_3_eco_before.spef
set misses_before [tight_slew_pins]
utl::info FLW 190 "[dict size $misses_before] pins over their own slew limit: $misses_before"

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set fixed_nets {}
set buffers {}
if {[dict size $misses_before] > 0} {
  global_route -start_incremental
  set index 0
  dict for {pin_name slew} $misses_before {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$iterm getNet]
    if {[dict exists $fixed_nets [$net getName]]} {
      continue
    }
    set loads [tight_limit_loads $net]
    if {[llength $loads] == 0} {
      utl::error FLW 191 "$pin_name misses its slew limit, but [$net getName] reaches no macro input"
    }
    set x 0
    set y 0
    set load_pins {}
    foreach load $loads {
      set box [$load getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      lappend load_pins [get_pins [$load getName]]
    }
    set x [expr {$x / [llength $loads] / double([$block getDbUnitsPerMicron])}]
    set y [expr {$y / [llength $loads] / double([$block getDbUnitsPerMicron])}]
    incr index
    set name eco12_slew_buf$index
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pins -location [list $x $y] \
      -buffer_name $name -net_name eco12_slew_net$index
    # The tool may append a number to the names that it is given: the new
    # net is the one that the loads now sit on, and its driver the buffer
    set new_net [[lindex $loads 0] getNet]
    set buffer ""
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$new_net eq "NULL" || [$new_net getName] eq [$net getName] || $buffer eq ""
        || [[$buffer getMaster] getName] ne "sg13g2_buf_8"} {
      utl::error FLW 196 "insert_buffer left the loads of [$net getName] without a new buffer"
    }
    set name [$buffer getName]
    dict set fixed_nets [$net getName] $net
    dict set fixed_nets [$new_net getName] $new_net
    lappend buffers $name
    utl::info FLW 192 [format "%s drives %d pins of %s from %.1f, %.1f um" $name [llength $loads] [$net getName] $x $y]
  }

  # Only the new buffers may move
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      utl::error FLW 193 "$name moved or changed size"
    }
  }
  dict for {name net} $fixed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/12_3_eco_congestion.rpt
  set route_arguments [list -output_drc $report_dir/12_3_eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_arguments
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(ANTENNA_ROUNDS)} {
    repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$route_arguments
    incr antenna_rounds
  }
}
set antenna_violations [check_antennas]
write_db $out_dir/12_3_eco.odb

read_extracted $out_dir/12_3_eco.odb $out_dir/12_3_eco.spef
set misses_after [tight_slew_pins]
timing_summary $report_dir/12_3_eco_timing.rpt
set markers 0
if {[file exists $report_dir/12_3_eco_drc.rpt]} {
  set handle [open $report_dir/12_3_eco_drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
}
set seconds [expr {[clock seconds] - $start}]
set handle [open $report_dir/12_3_eco.rpt w]
puts $handle "eco_s $seconds"
puts $handle "tight_slew_misses_before [dict size $misses_before] $misses_before"
puts $handle "buffers [llength $buffers] $buffers"
puts $handle "nets_routed [dict size $fixed_nets]"
puts $handle "tight_slew_misses_after [dict size $misses_after] $misses_after"
puts $handle "antenna_nets $antenna_violations"
puts $handle "router_markers $markers"
close $handle
utl::info FLW 194 "last fixes in $seconds s: [llength $buffers] buffers, [dict size $misses_after] pins over their own slew limit left,\
 $markers markers, $antenna_violations nets over the antenna ratio"
if {$markers > 0 || [dict size $misses_after] > 0} {
  utl::error FLW 195 "last fixes left $markers routing markers and [dict size $misses_after] slew misses"
}
