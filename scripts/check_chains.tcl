set db_file $::env(CHECK_DB)
read_db $db_file
set block [ord::get_db_block]

# The largest shift group may exceed the mean group by this share.
set group_margin_pct 5.0
if {[info exists ::env(SCAN_GROUP_MARGIN)]} {
  set group_margin_pct $::env(SCAN_GROUP_MARGIN)
}

set passed 0
set failed 0
proc result {ok what} {
  if {$ok} {
    incr ::passed
    puts "ok    $what"
  } else {
    incr ::failed
    puts "FAIL  $what"
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source pin of a net behind buffers, delay cells and inverters, with the
# number of inversions on the way
proc source_pin {net} {
  set inversions 0
  while {$net ne "NULL" && [set iterm [driver $net]] ne ""} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return [list $iterm $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $inversions]
}

proc clock_group {net} {
  while {$net ne "NULL"} {
    if {[dict exists $::gate_nets $net]} {
      return [dict get $::gate_nets $net]
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# GROUP GATES, SCAN PADS AND OUTPUT MUXES
set gate_nets {}
set pads {}
set muxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_core\.u_crt\.g_group\\?\[(\d+)\\?\]\.u_(core|if)_gate\.u_cell$} $name -> group tree]} {
    dict set gate_nets [[$inst findITerm GCLK] getNet] [list $group $tree]
  } elseif {[regexp {^u_pad_p(\d)_rxd_(\d)$} $name -> group bit] && $bit < 4} {
    dict set pads [expr {4 * $group + $bit}] $inst
  } elseif {[regexp {^u_core\.g_pin\\?\[(\d)\\?\]\.g_scan_out\\?\[(\d)\\?\]\.u_scan_out\.u_cell$} $name -> group bit]} {
    dict set muxes [expr {4 * $group + $bit}] $inst
  }
}
result [expr {[dict size $gate_nets] == 8 && [dict size $pads] == 16 && [dict size $muxes] == 16}] \
  "group gates, scan input pads and scan output muxes ([dict size $gate_nets], [dict size $pads], [dict size $muxes])"
if {$failed > 0} {
  puts "$passed passed, $failed failed"
  exit 1
}

set scan_en_roots {}
dict for {chain mux} $muxes {
  dict set scan_en_roots [lindex [source_pin [[$mux findITerm S] getNet]] 0] 1
}
set scan_en [lindex [dict keys $scan_en_roots] 0]
result [expr {[dict size $scan_en_roots] == 1 && $scan_en ne ""}] "one scan enable on every output mux select"

# FAULTS
# Each fault spoils the loaded design in one way, to show that its rule
# fails.
proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}
proc gate_net {group tree} {
  dict for {net place} $::gate_nets {
    if {$place eq [list $group $tree]} {
      return $net
    }
  }
}
set fault [expr {[info exists ::env(CHAIN_FAULT)] ? $::env(CHAIN_FAULT) : ""}]
if {$fault in {cross_group cross_tree broken_link}} {
  set chain0_last [[lindex [source_pin [[[dict get $muxes 0] findITerm A1] getNet]] 0] getInst]
}
switch $fault {
  "" {}
  cross_group {
    reconnect [$chain0_last findITerm CLK] [gate_net 1 core]
  }
  cross_tree {
    reconnect [$chain0_last findITerm CLK] [gate_net 0 if]
  }
  sync_end {
    foreach inst [$block getInsts] {
      if {[regexp {\.meta(_reg)?$} [$inst getName]]} {
        lassign [clock_group [[$inst findITerm CLK] getNet]] group tree
        set chain [expr {4 * $group + ($tree eq "if" ? 3 : 0)}]
        reconnect [[dict get $muxes $chain] findITerm A1] [[$inst findITerm Q] getNet]
        break
      }
    }
  }
  broken_link {
    [$chain0_last findITerm SCD] disconnect
  }
  spare_clocked {
    foreach inst [$block getInsts] {
      if {[regexp {^spare_\d+_\w+_flop$} [$inst getName]]} {
        reconnect [$inst findITerm CLK] [gate_net 0 core]
        break
      }
    }
  }
  default {
    error "unknown fault $fault"
  }
}

# SCAN FLOPS
# The spare cells' scan flops (spare_N_LABEL_flop) are no part of scan:
# each must stay off the trees and the chains, every input held by a tie
# cell, until a metal-only change uses it.
set place_of {}
set counters {}
set orphans {}
set spares 0
set spares_not_tied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  if {[regexp {u_crt\.(core|if)_phase} [$inst getName]]} {
    lappend counters $inst
    continue
  }
  if {[regexp {^spare_\d+_\w+_flop$} [$inst getName]]} {
    incr spares
    foreach pin {CLK D SCD SCE RESET_B} {
      set source [lindex [source_pin [[$inst findITerm $pin] getNet]] 0]
      if {$source eq "" || ![regexp {^sg13g2_tie(lo|hi)$} [[[$source getInst] getMaster] getName]]} {
        lappend spares_not_tied [plain_name $inst]/$pin
      }
    }
    continue
  }
  set place [clock_group [[$inst findITerm CLK] getNet]]
  if {$place eq ""} {
    lappend orphans [plain_name $inst]
  } else {
    dict set place_of $inst $place
  }
}
result [expr {[llength $spares_not_tied] == 0}] "spare scan flops held by tie cells ($spares flops,\
 [llength $spares_not_tied] pins not tied[expr {[llength $spares_not_tied] ? ": [lrange $spares_not_tied 0 2]" : ""}])"
result [expr {[llength $orphans] == 0}] "every scan flop sits behind a group gate ([llength $orphans] do not[lrange $orphans 0 2])"

set counter_scan 0
foreach inst $counters {
  set source [lindex [source_pin [[$inst findITerm SCE] getNet]] 0]
  if {$source eq "" || [[[$source getInst] getMaster] getName] ne "sg13g2_tielo"} {
    incr counter_scan
  }
}
result [expr {[llength $counters] == 4 && $counter_scan == 0}] \
  "shift-phase counters off the chains with scan enable tied low ([llength $counters] flops, $counter_scan not tied)"

# CROSSING FIRST STAGES
set no_end {}
dict for {inst place} $place_of {
  if {[regexp {\.meta(_reg)?$} [$inst getName]]} {
    dict set no_end $inst 1
  }
}
foreach tree {core if} {
  set queue {}
  set reached {}
  dict for {inst place} $place_of {
    set net [[$inst findITerm Q] getNet]
    if {[lindex $place 1] eq $tree && $net ne "NULL"} {
      lappend queue $net
      dict set reached $net 1
    }
  }
  for {set head 0} {$head < [llength $queue]} {incr head} {
    foreach iterm [[lindex $queue $head] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || ![$master isCore]} {
        if {[dict exists $place_of $inst] && [lindex [dict get $place_of $inst] 1] ne $tree
            && [[$iterm getMTerm] getName] eq "D"} {
          dict set no_end $inst 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        set net [$output getNet]
        if {[$output isOutputSignal] && $net ne "NULL" && ![dict exists $reached $net]} {
          dict set reached $net 1
          lappend queue $net
        }
      }
    }
  }
}

# CHAINS
# Each chain is traced from its output mux back to its scan input pad.
set on_chain {}
set chain_flops {}
set table {}
for {set chain 0} {$chain < 16} {incr chain} {
  set group [expr {$chain / 4}]
  set tree [expr {$chain % 4 == 3 ? "if" : "core"}]
  set pad [dict get $pads $chain]
  set flops {}
  set inversions 0
  set problem ""
  set net [[[dict get $muxes $chain] findITerm A1] getNet]
  while {$problem eq ""} {
    lassign [source_pin $net] source count
    incr inversions $count
    if {$source eq ""} {
      set problem "starts on an undriven net"
    } elseif {[$source getInst] eq $pad && [[$source getMTerm] getName] eq "p2c"} {
      break
    } elseif {[[[$source getInst] getMaster] getName] ne "sg13g2_sdfrbpq_1"
              || [[$source getMTerm] getName] ne "Q"} {
      set problem "reaches [plain_name [$source getInst]]/[[$source getMTerm] getName]"
    } elseif {[dict exists $on_chain [$source getInst]]} {
      set problem "meets [plain_name [$source getInst]] a second time"
    } else {
      set inst [$source getInst]
      dict set on_chain $inst $chain
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SCD] getNet]
    }
  }
  dict set chain_flops $chain $flops

  set outside 0
  set wrong_enable 0
  foreach inst $flops {
    if {![dict exists $place_of $inst] || [dict get $place_of $inst] ne [list $group $tree]} {
      incr outside
    }
    if {[lindex [source_pin [[$inst findITerm SCE] getNet]] 0] ne $scan_en} {
      incr wrong_enable
    }
  }
  set length [llength $flops]
  set first [expr {$length > 0 ? [plain_name [lindex $flops 0]] : "-"}]
  set last [expr {$length > 0 ? [plain_name [lindex $flops end]] : "-"}]
  lappend table [format "%-5d %-5d %-4s %6d  %s  %s" $chain $group $tree $length $first $last]

  result [expr {$problem eq "" && $length > 0}] "chain $chain runs from [plain_name $pad] to its output mux[expr {$problem eq "" ? "" : " (it $problem)"}]"
  result [expr {$inversions % 2 == 0}] "chain $chain keeps its polarity ($inversions inversions)"
  result [expr {$outside == 0}] "chain $chain stays in group $group on the $tree tree ($outside flops outside)"
  result [expr {$wrong_enable == 0}] "chain $chain flops take scan_en ($wrong_enable do not)"
  result [expr {$length > 0 && ![dict exists $no_end [lindex $flops end]]}] "chain $chain does not end on a crossing first stage ($last)"
}

puts "chain group tree length  first  last"
puts [join $table "\n"]

# COVERAGE AND BALANCE
set missing [expr {[dict size $place_of] - [dict size $on_chain]}]
result [expr {$missing == 0}] "every scan flop but the counters is on a chain ($missing are not)"

set group_flops {}
for {set group 0} {$group < 4} {incr group} {
  set core_lengths {}
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend core_lengths [llength [dict get $chain_flops [expr {4 * $group + $bit}]]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  result [expr {$spread <= 1}] "group $group core chains within one flop ($core_lengths)"

  set count 0
  dict for {inst place} $place_of {
    if {[lindex $place 0] == $group} {
      incr count
    }
  }
  lappend group_flops $count
}
set mean [expr {[dict size $place_of] / 4.0}]
set largest [tcl::mathfunc::max {*}$group_flops]
set excess [expr {$mean > 0 ? 100.0 * ($largest - $mean) / $mean : 0.0}]
result [expr {$excess <= $group_margin_pct}] \
  [format "largest group within %.1f%% of the mean (groups %s, %.1f%% over)" $group_margin_pct $group_flops $excess]

# CHAIN MAP
# One line per flop, scan input first, for the scan simulation.
if {[info exists ::env(CHAIN_MAP)] && $::env(CHAIN_MAP) ne ""} {
  set handle [open $::env(CHAIN_MAP) w]
  dict for {chain flops} $chain_flops {
    set position 0
    foreach inst $flops {
      puts $handle "$chain $position [plain_name $inst]"
      incr position
    }
  }
  close $handle
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
