source $::env(FLOW_SCRIPTS)/common.tcl

# DESIGN RULES ON THE EXTRACTED WIRES
# The ECO rounds read the routed wires from their extraction. A net that a
# round creates or splits has no parasitics in that session, so the round's
# repair_design and its design-rule pass see only the pins on such a net.
# The second round of release run rel-2.2b left six sg13g2_buf_1 from its
# last repair_design on nets that span 250 to 400 um. Extracted, they read
# 0.76 to 1.39 ns of slew at the slow corner, and one of them, on an SRAM
# BIST address pin, failed sign-off's 0.595 ns limit for that pin (0.763 ns).
# This stage starts from the last round's database, where every net is
# routed, and reads its extraction, so each net's load is the one that
# sign-off sees. A driver whose net breaks a limit less RULES_MARGIN percent
# is given a stronger cell of its kind, or a buffer beside it where the kit
# has none. Only the touched nets are routed again, and the new extraction
# is checked against the full limits.
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
read_db $out_dir/$input.odb
set block [ord::get_db_block]

set modes $::env(CTS_MODES)
read_scenes $modes
set_rc_corners
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set slow_scenes [lsearch -all -inline [sta::scenes] *_slow]

set start [clock seconds]
read_extracted $out_dir/$input.odb $out_dir/${stage}_before.spef
timing_summary $report_dir/${stage}_timing_before.rpt

# LIMITS
# Standard-cell pins take the SDC's design-wide bound, which lies below
# their Liberty limits. An SRAM input takes the smallest max_transition of
# its master's slow Liberty (0.5952 ns for every input of both masters),
# less RULES_MARGIN percent while drivers are chosen.
set sram_limit {}
foreach master $sram_masters {
  set handle [open $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib]
  set values [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} [read $handle]]
  close $handle
  set least {}
  foreach {- value} $values {
    if {$least eq "" || $value < $least} {
      set least $value
    }
  }
  if {$least eq ""} {
    utl::error FLW 200 "no max_transition in the slow Liberty of $master"
  }
  dict set sram_limit $master $least
}
set scale [expr {1.0 - $::env(RULES_MARGIN) / 100.0}]

# Every pin over its limit at the slow corner, as a dict from pin name to
# slew and limit: report_check_types for the design-wide bound and the
# capacitance limits (each mode set, or it reports nothing), and each SRAM
# input one by one against its limit times SCALE.
proc rule_violators {sram_scale} {
  global modes slow_scenes sram_limit
  foreach mode $modes {
    set_mode $mode
  }
  set found {}
  tee -variable log -quiet [list report_check_types -max_slew -max_capacitance -violators -scenes $slow_scenes]
  set unparsed 0
  foreach line [split $log "\n"] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> name limit value slack]} {
      dict set found $name [list $value $limit]
    } elseif {[string match *VIOLATED* $line]} {
      incr unparsed
    }
  }
  if {$unparsed > 0} {
    utl::error FLW 201 "$unparsed design-rule lines not parsed"
  }
  foreach inst [macro_insts] {
    set limit [expr {[dict get $sram_limit [[$inst getMaster] getName]] * $sram_scale}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
      if {$slew > $limit} {
        dict set found [$iterm getName] [list $slew $limit]
      }
    }
  }
  return $found
}

# The incremental global route starts ahead of every edit, as in the ECO
# rounds, so that the nets that the edits create get guides too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# DRIVERS
# A buffer or inverter takes the next stronger size. Another gate takes the
# next drive of its own function where the kit has one (the same name with a
# larger last number), else a buffer beside it for the whole net. A resized
# driver keeps its net's extracted wires, so the next pass sees its new
# slew; a new buffer's net has none until the route below. Pads and SRAM
# outputs are left alone: the ECO rounds buffer SRAM outputs at the pin.
set stronger {
  sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16
}
proc next_drive {master} {
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */${base}_*] {
    set name [get_property $cell name]
    if {[regexp "^${base}_(\[0-9\]+)\$" $name -> other] && $other > $drive
        && ($best eq "" || $other < [lindex $best 1])} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}

set fixes 0
set buffered {}
set first_found {}
for {set pass 0} {$pass < 3} {incr pass} {
  set found [rule_violators $scale]
  if {$pass == 0} {
    set first_found $found
  }
  if {[dict size $found] == 0} {
    break
  }
  set done {}
  dict for {name figures} $found {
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
    if {[dict exists $done $cell_name] || ![regexp {^sg13g2_} $master] || [regexp {^sg13g2_IOPad} $master]} {
      continue
    }
    dict set done $cell_name 1
    if {[dict exists $stronger $master]} {
      replace_cell $cell [dict get $stronger $master]
      puts "rule fix: $cell_name $master -> [dict get $stronger $master] for $name at $figures"
      incr fixes
    } elseif {[set larger [next_drive $master]] ne ""} {
      replace_cell $cell $larger
      puts "rule fix: $cell_name $master -> $larger for $name at $figures"
      incr fixes
    } elseif {![regexp {^sg13g2_(buf|inv)} $master] && ![dict exists $buffered $cell_name]} {
      dict set buffered $cell_name 1
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x y
      set buffer [string map {. _ / _ \\ "" [ "" ] ""} $cell_name]_rule
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -location [list [um $x] [um $y]] \
        -buffer_name $buffer -net_name ${buffer}_net
      puts "rule fix: $cell_name $master buffered by $buffer for $name at $figures"
      incr fixes
    }
  }
}
utl::info FLW 202 "[dict size $first_found] pins over a limit with margin on the extracted wires,\
 $fixes drivers strengthened or buffered"

# LEGALIZE AND ROUTE
# Only changed cells may move. Every net on a changed cell loses its wires
# and is routed again; the rest keep theirs.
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
set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$route_arguments
  incr rounds
}
set antenna_violations [check_antennas]
set seconds [expr {[clock seconds] - $start}]

# CHECK ON THE NEW EXTRACTION
# Every limit in full, and the timing of every scene.
write_db $out_dir/${stage}.odb
read_extracted $out_dir/${stage}.odb $out_dir/${stage}.spef
timing_summary $report_dir/${stage}_timing.rpt
set left [rule_violators 1.0]
set near [rule_violators $scale]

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
puts $handle "rules_s $seconds"
puts $handle "pins_over_margin_before [dict size $first_found]"
puts $handle "drivers_fixed $fixes"
puts $handle "changed_cells $changed_cells"
puts $handle "rerouted_nets [dict size $changed_nets]"
puts $handle "antenna_nets $antenna_violations"
puts $handle "router_markers $markers"
puts $handle "pins_over_limit_after [dict size $left]"
puts $handle "pins_over_margin_after [dict size $near]"
dict for {name figures} $near {
  puts $handle "  $name [format {%.3f %.3f} {*}$figures]"
}
close $handle
utl::info FLW 203 "rules in $seconds s: $changed_cells cells changed, [dict size $changed_nets] nets rerouted,\
 $markers markers, $antenna_violations nets over the antenna ratio; after: [dict size $left] pins over a limit,\
 [dict size $near] within the margin"
if {$markers > 0} {
  utl::error FLW 204 "$markers routing markers after the rules stage, see $report_dir/${stage}_drc.rpt"
}
if {[dict size $left] > 0} {
  utl::error FLW 205 "[dict size $left] pins over a design-rule limit on the extracted wires, see $report_dir/${stage}.rpt"
}
