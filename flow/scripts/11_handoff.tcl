source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/11_views.tcl

set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

read_db $out_dir/6_final.odb
set block [ord::get_db_block]

# LIBERTY
# The read-back sessions load the same files
read_corner_liberty $corner
set handle [open $work_dir/liberty_$corner.txt w]
foreach library [get_libs *] {
  puts $handle [get_property $library filename]
}
close $handle

# CONSTRAINTS
# The timing model is written in func, the mode that chip integration times
# the part in. Its SDC is a copy without set_driving_cell and set_load,
# because write_timing_model would count the port driver into every arc.
read_mode_constraints $::env(HANDOFF_MODEL_SDC) func
write_sdc -no_timestamp $work_dir/model_$corner.sdc
set handle [open $work_dir/model_$corner.sdc]
set model_sdc [read $handle]
close $handle
if {[regexp -line {^\s*(set_driving_cell|set_load)\s.*$} $model_sdc line]} {
  utl::error FLW 146 "the model's constraints still hold '$line'"
}

# PARASITICS
read_parasitics $::env(HANDOFF_SPEF)
set pad_links [check_annotation $work_dir/annotation_model_$corner.rpt]
set handle [open $work_dir/pad_links_$corner.txt w]
puts $handle [join [lsort $pad_links] "\n"]
close $handle

# VIEWS
write_timing_model -library_name madiun_$corner $handoff_dir/madiun_$corner.lib
require_file $handoff_dir/madiun_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/madiun.lef
  require_file $handoff_dir/madiun.lef

  # Ports, pins and instance counts of the layout, which the read-back
  # sessions compare the netlists with
  set handle [open $work_dir/layout_ports.txt w]
  foreach bterm [$block getBTerms] {
    puts $handle [list [$bterm getName] [$bterm getIoType] [$bterm getSigType]]
  }
  close $handle
  set fill_cells 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      incr fill_cells
    }
  }
  set handle [open $work_dir/layout_counts.txt w]
  puts $handle [list instances [llength [$block getInsts]] fill_cells $fill_cells]
  close $handle
}
utl::info FLW 140 "hand-off views for $corner written to $handoff_dir ([llength $pad_links] pad links and open outputs without wire)"
