source $::env(FLOW_SCRIPTS)/common.tcl

read_db $out_dir/6_final.odb
set handoff_dir $out_dir/handoff
file mkdir $handoff_dir

# CORNER
# One corner a session: with several loaded, a timing model takes the slow
# corner's clock-to-output into the fast view.
set corner $::env(HANDOFF_CORNER)
set views [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner]
lassign $views stdcell io sram
read_liberty $kit_dir/sg13g2_stdcell/lib/$stdcell.lib
read_liberty $kit_dir/sg13g2_io/lib/$io.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram.lib
}
set ::clock_tree_built 1
read_constraints $::env(PNR_SDC)
read_spef $out_dir/6_final.spef

# VIEWS
# The timing model is written in the functional mode, the one that chip
# integration times the part in.
write_timing_model -library_name madiun_$corner $handoff_dir/madiun_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/madiun.lef
  write_sdc -no_timestamp $handoff_dir/madiun_func.sdc
}
utl::info FLW 140 "hand-off views for $corner written to $handoff_dir"
