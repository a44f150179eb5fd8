yosys -import

set top       $::env(TOP)
set build     $::env(BUILD)
set num_banks $::env(NUM_BANKS)

# LIBRARIES
set kit            $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set pad_lib        $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set sram_wide_lib  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set sram_link_lib  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
set all_libs       [list $stdcell_lib $pad_lib $sram_wide_lib $sram_link_lib]

# Kit cells stay black boxes, so the pads, the SRAMs and the cells that the
# wrappers instantiate (clock gate, clock muxes, scan output muxes) pass
# through synthesis unchanged.
foreach lib $all_libs {
    read_liberty -lib $lib
}

# Cells the mapper must leave alone: pads (ABC would take input pads as
# buffers), clock gates, tri-states, latches, delay and antenna cells, and the
# scan flops, which the scan stage swaps in itself.
set dont_use {}
foreach cell {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_* sg13g2_tiehi sg13g2_tielo
} {
    lappend dont_use -dont_use $cell
}

# ELABORATION
read_slang --top $top -G NUM_BANKS=$num_banks --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Kit cells that the RTL instantiates would be swept with an unread output,
# so they are kept through the whole run.
setattr -set keep 1 t:sg13g2_* t:RM_IHPSG13_*

# GENERIC SYNTHESIS
synth -flatten -top $top -extra-map +/choices/kogge-stone.v

# read_slang ignores a -G that the top does not declare, so the bank count is
# checked on the flat design.
set banks [llength [split [string trim [tee -q -s result.string select -list t:RM_IHPSG13_1P_512x64_c2_bm_bist]] "\n"]]
if {$banks != $num_banks} {
    error "NUM_BANKS=$num_banks did not reach the design, which has $banks data banks"
}
chformal -remove
delete t:\$print

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# CLOCK GATING
# Every set of at least CLOCK_GATE_MIN flops that share a clock and an
# enable loses the enable and gets a kit clock gate with a test enable
# (specification, Power: clock gating). The flat design gives one gate to
# each enable, behind the group gate whose clock the flops already have, so
# a gate never drives flops of two shift groups or of both trees. The test
# enable is scan_en, which opens every functional gate in shift, where the
# group gates alone stagger the edges; capture goes through the functional
# enables. Synchronizers, reset synchronizers, the mode logic and the pad
# registers have no enable in the RTL and are kept out by name as well. The
# toggle of each event synchronizer does have an enable, and stays ungated
# with the rest of its synchronizer.
set gate_min $::env(CLOCK_GATE_MIN)
set scan_enable {u_core.u_crt.scan_en}
set ungated {
  n:*.u_crt.* n:*_sync.* n:*.u_sync.* n:*.g_write_sync* n:*.g_read_sync*
  n:*.u_rx.rxd_q* n:*.u_rx.rxv_q* n:*.u_tx.txd*_reg n:*.u_tx.txv_reg*
}

# Flops that each pattern matches, for the ungated check after synthesis
set ungated_report [open $build/synth_ungated.txt w]
foreach pattern $ungated {
  set flops [string trim [tee -q -s result.string select -list t:*DFF* $pattern %i]]
  puts $ungated_report "$pattern [llength [split $flops "\n"]]"
}
close $ungated_report

if {$gate_min > 0} {
  if {[llength [split [string trim [tee -q -s result.string select -list w:$scan_enable]] "\n"]] != 1} {
    error "no wire $scan_enable for the clock gates' test enable"
  }
  # clockgate works on whole modules, so the excluded flops' enables are
  # turned into feedback muxes first.
  set excluded [list t:*DFF* [lindex $ungated 0]]
  foreach pattern [lrange $ungated 1 end] {
    lappend excluded $pattern %u
  }
  lappend excluded %i
  dffunmap -ce-only {*}$excluded
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $gate_min
  # The new gates are named after the register of their first flop, and
  # take scan_en as their test enable.
  set index 0
  yosys cd $top
  foreach cell [split [string trim [tee -q -s result.string select -list t:sg13g2_slgcp_1 {n:$auto$clockgate*} %i]] "\n"] {
    set cell [lindex [split $cell /] end]
    set name cg_$index
    yosys rename $cell $name
    set flops [lsort [split [string trim [tee -q -s result.string select -list $name %co2 t:*DFF* %i]] "\n"]]
    set first [lindex [split [lindex $flops 0] /] end]
    regsub {(\[\d+\])?_reg$} $first {} stem
    yosys rename $name ${stem}_cg$index
    yosys connect -port ${stem}_cg$index SCE "\\$scan_enable"
    incr index
  }
  yosys cd ..
  puts "clock gates: $index"
}

# FLOPS
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt -purge
setundef -zero

# LOGIC
# map runs without a delay target and maps every path for least delay. With
# the period as its target it relaxed paths that then failed once buffered.
# Sizing works to the period. ABC's buffer step is left out, because
# repair_design buffers the placed netlist by real loads.
set period_ps [expr {round($::env(CLOCK_PERIOD) * 1000)}]
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -D $period_ps -liberty $stdcell_lib {*}$dont_use -constr $build/abc.constr \
    -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c {D};dnsize -c {D};stime -c"

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# REPORTS
tee -o $build/synth_check.txt check -mapped -assert
set liberty_args {}
foreach lib $all_libs {
    lappend liberty_args -liberty $lib
}
tee -o $build/synth_stat.txt stat {*}$liberty_args

# Standard cells alone, and again without buffers and ties, which is the size
# that the planned cell count refers to
package require json
set cells_all    [list t:sg13g2_* t:sg13g2_IOPad* %d]
set cells_logic  [concat $cells_all t:sg13g2_buf_* %d t:sg13g2_tie* %d]
set cells_flops  [list t:sg13g2_*df*]
set summary [open $build/synth_size.txt w]
puts $summary "num_banks $num_banks"
foreach {name selection} [list cells $cells_all logic_cells $cells_logic flops $cells_flops] {
    set report [tee -q -s result.string stat -json -liberty $stdcell_lib {*}$selection]
    set stat [json::json2dict [string range $report [string first "\{" $report] end]]
    set design [dict get $stat modules "\\$top"]
    puts $summary "$name [dict get $design num_cells]"
    puts $summary "${name}_area_um2 [format %.0f [dict get $design area]]"
}
close $summary

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
