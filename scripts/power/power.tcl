set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(POWER_OUT)
set db $::env(POWER_DB)
set netlist $::env(POWER_NETLIST)
set saif $::env(POWER_SAIF)
set spef $::env(POWER_SPEF)
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
file mkdir $out
set_thread_count $::env(POWER_THREADS)

proc step {name} {
  global step_start
  set now [clock milliseconds]
  if {[info exists step_start]} {
    puts [format "step %s %.1f s" [lindex $step_start 1] [expr {($now - [lindex $step_start 0]) / 1000.0}]]
  }
  set step_start [list $now $name]
}

# DESIGN
step design
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
if {$db ne ""} {
  read_db $db
} else {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  read_verilog $netlist
  link_design madiun
}
set block [ord::get_db_block]

# CONSTRAINTS
# The functional mode of the flow's SDC. Any line that matches nothing
# stops the run, as in the flow.
set ::SDC_MODE func
tee -variable sdc_log -quiet [list read_sdc $::env(POWER_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matched no|no .* match|STA-03[0-9][0-9]} $line]} {
    utl::error PWR 2 "SDC object matches nothing: $line"
  }
}

# PARASITICS
# A routed database can bring its extracted SPEF. Otherwise a placed design
# gets placement estimates with the platform's layer figures, and an unplaced
# netlist has pin loads alone.
step parasitics
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {$placed} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  set parasitics "none (pin loads only)"
}

# ACTIVITY
step activity
tee -variable saif_log [list read_saif -scope $::env(POWER_SCOPE) $saif]
if {![regexp {Annotated (\d+) pin activities} $saif_log -> annotated] || $annotated == 0} {
  utl::error PWR 3 "$saif gave no pin activity under the scope $::env(POWER_SCOPE)"
}
report_activity_annotation -report_unannotated > $out/annotation.rpt

# POWER
step power
report_power -digits 5 > $out/power.rpt
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  puts $table [join [concat [list [$inst getName] [[$inst getMaster] getName]] [sta::instance_power $cell $scene]] "\t"]
}
close $table

set handle [open $out/session.txt w]
puts $handle "parasitics $parasitics"
puts $handle "annotated_pins $annotated"
close $handle
step end
