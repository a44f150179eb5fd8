set reports_dir $::env(REPORTS_DIR)
set modes {func bist capture shift}
set corners {slow fast}

proc read_lines {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "reports: $path is missing or empty"
    exit 1
  }
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}

proc worse {a b} {
  if {$a eq "none"} {
    return $b
  }
  if {$b eq "none"} {
    return $a
  }
  return [expr {$a < $b ? $a : $b}]
}

set text {}

# TIMING
lappend text "Timing in ns, extracted parasitics at maximum RC (slow) and minimum RC (fast). Ports give the worst slack at the pins."
lappend text [format "%-8s %-5s %8s %8s %7s %8s %8s %7s %8s %8s %8s %8s" mode corner setup TNS failing hold TNS failing \
  "in setup" "in hold" "out setup" "out hold"]
set trees {}
foreach mode $modes {
  foreach corner $corners {
    set setup none
    set hold none
    set setup_tns 0.0
    set hold_tns 0.0
    set setup_failing 0
    set hold_failing 0
    set ports {}
    foreach line [read_lines $reports_dir/timing/${mode}_$corner/summary.txt] {
      switch [lindex $line 0] {
        clock_check {
          lassign $line - side clock role count worst total failing
          if {$side eq "max"} {
            set setup [worse $setup $worst]
            set setup_tns [expr {$setup_tns + $total}]
            incr setup_failing $failing
          } else {
            set hold [worse $hold $worst]
            set hold_tns [expr {$hold_tns + $total}]
            incr hold_failing $failing
          }
        }
        port {
          lassign $line - direction side slack
          dict set ports $direction,$side $slack
        }
        tree {
          lassign $line - tree clock group sinks low high skew
          dict set trees [list $mode $corner $tree $clock] $group [list $sinks $low $high $skew]
        }
      }
    }
    lappend text [format "%-8s %-5s %8s %8.3f %7d %8s %8.3f %7d %8s %8s %8s %8s" $mode $corner \
      $setup $setup_tns $setup_failing $hold $hold_tns $hold_failing \
      [dict get $ports input,max] [dict get $ports input,min] [dict get $ports output,max] [dict get $ports output,min]]
  }
}

# CLOCK TREES
lappend text ""
lappend text "Clock trees, latency in ns from the clock's pad pin"
lappend text [format "%-8s %-5s %-5s %-9s %6s %7s %7s %7s  %s" mode corner tree clock sinks min max skew "worst group skew"]
dict for {key groups} $trees {
  lassign [dict get $groups all] sinks low high skew
  set worst_group ""
  set worst_skew -1
  dict for {group figures} $groups {
    if {$group ne "all" && [lindex $figures 3] > $worst_skew} {
      set worst_skew [lindex $figures 3]
      set worst_group $group
    }
  }
  lappend text [format "%-8s %-5s %-5s %-9s %6d %7.3f %7.3f %7.3f  %.3f (group %s)" {*}$key $sinks $low $high $skew \
    $worst_skew $worst_group]
}

# IR DROP
lappend text ""
lappend text "Static IR drop at typ_1p20V_25C, fed at the bond pads"
lappend text "Core power is the standard cells and SRAMs, carried by VDD and returned by VSS, so it is the same on both rails."
lappend text "The pads draw from the IO supply and are left out of the grids. Sign-off's chip power counts core and pads together."
lappend text [format "%-6s %-4s %9s %9s %9s %9s %8s  %s" mode rail "core mW" "x1.25 mW" "pads mW" "worst mV" percent \
  "worst node (x y um, layer, instance)"]
foreach mode {func shift} {
  lassign [lindex [read_lines $reports_dir/ir/$mode/power.txt] 0] - - core_power - pad_power
  foreach rail {VDD VSS} {
    lassign [lindex [read_lines $reports_dir/ir/$mode/$rail.txt] 0] - - - sources total drop percent place layer instance
    lappend text [format "%-6s %-4s %9.2f %9.2f %9.2f %9.3f %7.3f%%  %s, %s, %s" $mode $rail $core_power $total $pad_power \
      $drop $percent $place $layer $instance]
  }
}

set handle [open $reports_dir/summary.rpt w]
puts $handle [join $text "\n"]
close $handle
puts [join $text "\n"]
