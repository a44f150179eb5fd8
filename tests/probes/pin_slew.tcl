# Probe: the path into one pin and every slew or capacitance over its limit,
# on a database with an extracted SPEF, in the four modes at the slow corner.
# The SPEF is read at the flow's scale for each corner (read_scaled_spef).
# Run in the flow's stage environment (see make's BACKEND_ENV) with
#   PROBE_DB=6_final.odb PROBE_SPEF=nominal.spef PROBE_PIN=inst/pin \
#   openroad -no_init -no_splash -exit tests/probes/pin_slew.tcl
# It prints what it finds and judges nothing.
source $::env(FLOW_SCRIPTS)/common.tcl
set ::clock_tree_built 1
foreach name {PROBE_DB PROBE_SPEF PROBE_PIN} {
  if {![info exists ::env($name)]} {
    puts stderr "pin_slew: $name is not set"
    exit 2
  }
}
read_db $::env(PROBE_DB)
read_scenes $::env(CTS_MODES)
set_rc_corners
read_scaled_spef $::env(PROBE_SPEF) [sta::scenes]
foreach mode $::env(CTS_MODES) {
  set_mode $mode
}
set pin [get_pins $::env(PROBE_PIN)]
if {$pin eq ""} {
  puts stderr "pin_slew: no pin $::env(PROBE_PIN)"
  exit 2
}
set net [get_nets -of_objects $pin]
puts "net [get_full_name $net], slew at the pin [get_property $pin slew_max] ns"
foreach p [get_pins -of_objects $net] {
  puts "  [get_full_name $p] [get_property $p direction] [get_property [get_cells -of_objects $p] ref_name]"
}
report_checks -through $pin -scenes [lindex [sta::scenes] 0] -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -violators -scenes [lsearch -all -inline [sta::scenes] *_slow]
