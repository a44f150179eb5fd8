source $::env(FLOW_SCRIPTS)/common.tcl

set ::clock_tree_built 1
read_db $out_dir/9_route.odb
set block [ord::get_db_block]

# MODES AND CORNERS
set modes $::env(CTS_MODES)
read_scenes $modes
source $platform_dir/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}

# PARASITICS
# The routed wires are extracted with the platform's rules, in a session of
# their own, and read into every scene, the slow and the fast alike.
# Sign-off extracts the slow corner with about 11% more RC, which the ECO's
# setup margin covers.
proc read_extracted {db file} {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$file openroad -no_init -no_splash -exit \
    $::env(FLOW_SCRIPTS)/extract.tcl > $file.log 2>@1
  foreach scene [sta::scenes] {
    read_spef -corner $scene $file
  }
}
set start [clock seconds]
read_extracted $out_dir/9_route.odb $out_dir/9_1_eco_before.spef
timing_summary $report_dir/9_1_eco_timing_before.rpt

# REPAIR
# Only new and resized cells may move. Every other placed cell is locked
# while the repairs are legalized, and set free again after.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
repair_design_all_modes $modes
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(SETUP_TNS_PERCENT) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/9_1_eco_congestion.rpt
set route_arguments [list -output_drc $report_dir/9_1_eco_drc.rpt -drc_report_iter_step 10 -verbose 1]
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
write_db $out_dir/9_1_eco.odb
read_extracted $out_dir/9_1_eco.odb $out_dir/9_1_eco.spef
timing_summary $report_dir/9_1_eco_timing.rpt

set markers 0
if {[file exists $report_dir/9_1_eco_drc.rpt]} {
  set handle [open $report_dir/9_1_eco_drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
}
set handle [open $report_dir/9_1_eco.rpt w]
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
  utl::error FLW 126 "$markers routing markers after the ECO, see $report_dir/9_1_eco_drc.rpt"
}
