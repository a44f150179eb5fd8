source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/11_views.tcl

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set out $::env(REPORTS_DIR)/timing/${mode}_$corner
file mkdir $out

# SESSION
# One mode at one corner, as sign-off times it, on the final database
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
read_corner_liberty $corner
read_mode_constraints $::env(PNR_SDC) $mode
read_parasitics $::env(REPORT_SPEF)
set pad_links [check_annotation $out/annotation.rpt]
set summary [open $out/summary.txt w]
puts $summary [list session $mode $corner [file tail $::env(REPORT_SPEF)] [llength $pad_links]]

proc clock_name {clock} {
  return [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
}

# SETUP AND HOLD BY CLOCK
# Every endpoint's worst path, grouped by the clock that captures it and
# the kind of check
set handle [open $out/clocks.rpt w]
puts $handle [format "%-10s %-14s %9s %9s %11s %8s" clock check endpoints "WNS ns" "TNS ns" failing]
foreach side {max min} {
  set groups {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set key [list [clock_name [get_property $end endpoint_clock]] [$end check_role]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack 0.0 0]
    }
    lassign [dict get $groups $key] count worst total failing
    incr count
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set groups $key [list $count [expr {min($worst, $slack)}] $total $failing]
  }
  if {[dict size $groups] == 0} {
    utl::error FLW 170 "no timed endpoint for $side in $mode at $corner"
  }
  foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] count worst total failing
    puts $handle [format "%-10s %-14s %9d %9.3f %11.3f %8d" {*}$key $count $worst $total $failing]
    puts $summary [list clock_check $side {*}$key $count [format %.3f $worst] [format %.3f $total] $failing]
  }
}
close $handle

# WORST PATHS
# The five worst of each path group, which is a clock, the asynchronous
# checks or the bounded paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $out/hold_paths.rpt

# PORT BUDGETS
# The worst path from each input and to each output, against the delays
# that the SDC sets at the pins
set handle [open $out/ports.rpt w]
puts $handle [format "%-14s %-6s %-10s %9s %9s  %s" port side clock "setup ns" "hold ns" "other end of the setup path"]
set worst {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set line [list [get_full_name $port] $direction]
  set clock ""
  set other ""
  foreach side {max min} {
    set end [lindex [find_timing_paths $option $port -path_delay $side -group_path_count 1] 0]
    if {$end eq ""} {
      lappend line none
      continue
    }
    set slack [expr {[$end slack] * 1e9}]
    lappend line [format %.3f $slack]
    if {$direction eq "input"} {
      set clock [clock_name [get_property $end endpoint_clock]]
      set other [get_full_name [get_property $end endpoint]]
    } else {
      set clock [clock_name [get_property $end startpoint_clock]]
      set other [get_full_name [get_property $end startpoint]]
    }
    set key "$direction,$side"
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name $port]]
    }
  }
  lassign $line name side setup hold
  puts $handle [format "%-14s %-6s %-10s %9s %9s  %s" $name $side $clock $setup $hold $other]
}
close $handle
foreach key {input,max input,min output,max output,min} {
  if {[dict exists $worst $key]} {
    lassign [dict get $worst $key] slack port
    puts $summary [list port {*}[split $key ,] [format %.3f $slack] $port]
  } else {
    puts $summary [list port {*}[split $key ,] none -]
  }
}

# CLOCK TREES
# Latency of each group tree from the clock's pad pin, so the pad itself
# counts and the board driver does not. The walk passes buffers, inverters,
# delay cells and clock gates (CLK to GCLK), so that gated flops count as
# sinks and the gates do not. Antenna diodes are no sinks. Note that a pin's
# arrival property crashes OpenROAD before the timing graph is built, which
# the path searches above have done.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } elseif {[string match sg13g2_*lgcp_* [$master getName]]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        utl::error FLW 197 "[$iterm getName] is on the clock net [$net getName]"
      }
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend sinks {*}[tree_sinks $gated]
      }
    } elseif {![string match sg13g2_antenna* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set tree_clocks [dict get {
  func    {core clk_core if clk_if}
  bist    {core clk_core if clk_if}
  capture {core test_clk if test_clk}
  shift   {core test_clk if test_clk}
} $mode]
set handle [open $out/clock_trees.rpt w]
puts $handle "latency in ns from the clock's pad pin, late rising edge"
puts $handle [format "%-5s %-9s %-6s %6s %7s %7s %7s %7s" tree clock group sinks min mean max skew]
dict for {tree clock} $tree_clocks {
  set root [get_property [get_pins u_pad_$clock/pad] arrival_max_rise]
  set every {}
  foreach group {0 1 2 3 all} {
    if {$group eq "all"} {
      set latencies $every
    } else {
      set net [$block findNet clk_${tree}_group$group]
      if {$net eq "NULL"} {
        utl::error FLW 171 "no net clk_${tree}_group$group in the database"
      }
      set latencies {}
      foreach iterm [tree_sinks $net] {
        set arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e3} {
          utl::error FLW 172 "$clock reaches no rising edge at [$iterm getName] in $mode"
        }
        lappend latencies [expr {$arrival - $root}]
      }
      if {[llength $latencies] == 0} {
        utl::error FLW 173 "clk_${tree}_group$group has no sinks"
      }
      lappend every {*}$latencies
    }
    set latencies [lsort -real $latencies]
    set low [lindex $latencies 0]
    set high [lindex $latencies end]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $handle [format "%-5s %-9s %-6s %6d %7.3f %7.3f %7.3f %7.3f" $tree $clock $group [llength $latencies] \
      $low $mean $high [expr {$high - $low}]]
    puts $summary [list tree $tree $clock $group [llength $latencies] [format %.3f $low] [format %.3f $high] \
      [format %.3f [expr {$high - $low}]]]
  }
}
close $handle
close $summary
utl::info FLW 174 "timing reports for $mode at $corner in $out"
