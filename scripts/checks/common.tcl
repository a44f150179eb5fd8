set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set check_out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
set check_threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
file mkdir $check_out

# CORNERS
# Standard cells, pads and SRAMs for each sign-off corner. The kit ships the
# SRAMs' fast view at -55 C only, which is the nearest to -40 C.
set corner_views {
  slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  typ_1p20V_25C   {stdcell typ_1p20V_25C   io typ_1p2V_3p3V_25C    sram typ_1p20V_25C}
  fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
set modes {func bist shift capture}

proc verdict {check ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $check: $message"
  exit [expr {$ok ? 0 : 1}]
}

proc require_file {check path} {
  if {![file isfile $path]} {
    verdict $check 0 "$path is missing"
  }
}

proc sram_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $masters [$master getName]] < 0} {
      lappend masters [$master getName]
    }
  }
  return $masters
}

proc read_corner_views {corner} {
  global kit_dir corner_views
  set views [dict get $corner_views $corner]
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $views stdcell].lib
  read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_[dict get $views io].lib
  foreach master [sram_masters] {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $views sram].lib
  }
}

# Parasitics come from CHECK_SPEF_DIR/<corner>.spef. The word "estimate"
# instead takes them from placement, for databases that are not routed
# yet; the verdict then says so. The platform's layer RC suits timing, but
# set_layer_rc would also replace the kit's resistances in
# analyze_power_grid, so a check of the grid asks for the kit's own layers.
proc read_parasitics {check corner {layer_rc platform}} {
  set source [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : ""}]
  if {$source eq "estimate"} {
    if {$layer_rc eq "kit"} {
      set_wire_rc -signal -layer Metal3
      set_wire_rc -clock -layer Metal5
    } else {
      source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    }
    estimate_parasitics -placement
    return "placement estimate"
  }
  require_file $check $source/$corner.spef
  read_spef $source/$corner.spef
  return "extracted"
}

# One mode and corner in this session: database, views, constraints with
# propagated clocks, and parasitics.
proc load_session {check mode corner {layer_rc platform}} {
  require_file $check $::env(CHECK_DB)
  require_file $check $::env(CHECK_SDC)
  read_db $::env(CHECK_DB)
  read_corner_views $corner
  set ::SDC_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  return [read_parasitics $check $corner $layer_rc]
}

# SESSIONS
# Runs this script once for each mode and corner pair, CHECK_THREADS at a
# time, and returns the RESULT lines of each session's log by pair.
proc run_sessions {check pairs} {
  global check_out check_threads
  file mkdir $check_out/$check
  set results {}
  set pending $pairs
  while {[llength $pending] > 0} {
    set batch [lrange $pending 0 [expr {$check_threads - 1}]]
    set pending [lrange $pending $check_threads end]
    set pipes {}
    foreach pair $batch {
      lassign $pair mode corner
      set log $check_out/$check/${mode}_$corner.log
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_CORNER) $corner
      set command "openroad -no_init -no_splash -threads 1 -exit [info script] > $log 2>&1"
      lappend pipes $pair $log [open [list | sh -c $command] r]
    }
    unset ::env(CHECK_MODE) ::env(CHECK_CORNER)
    foreach {pair log pipe} $pipes {
      read $pipe
      catch {close $pipe}
      set lines {}
      set failure ""
      set handle [open $log]
      foreach line [split [read $handle] "\n"] {
        if {[string match "RESULT *" $line]} {
          lappend lines [string range $line 7 end]
        } elseif {[string match "FAIL $check: *" $line]} {
          set failure [string range $line [string length "FAIL $check: "] end]
        }
      }
      close $handle
      if {$failure ne ""} {
        verdict $check 0 "[join $pair /]: $failure"
      }
      if {[llength $lines] == 0} {
        verdict $check 0 "the [join $pair /] session stopped without a result, see $log"
      }
      dict set results $pair $lines
    }
  }
  return $results
}

# BAD-INPUT TESTS
# Runs a check script in its own session with some variables changed, and
# returns its verdict line.
proc run_check {script overrides} {
  set saved {}
  foreach {name value} $overrides {
    if {[info exists ::env($name)]} {
      dict set saved $name $::env($name)
    }
    set ::env($name) $value
  }
  catch {exec openroad -no_init -no_splash -threads 1 -exit $script 2>@1} output
  foreach {name value} $overrides {
    if {[dict exists $saved $name]} {
      set ::env($name) [dict get $saved $name]
    } else {
      unset ::env($name)
    }
  }
  set line ""
  foreach candidate [split $output "\n"] {
    if {[regexp {^(PASS|FAIL) \w+: } $candidate]} {
      set line $candidate
    }
  }
  return $line
}

proc fault_verdict {check ok message} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $check fault: $message"
  exit [expr {$ok ? 0 : 1}]
}
