# CORNERS
# The kit ships the SRAMs' fast view at -55 C only, the nearest to -40 C.
set view_corners {
  slow {stdcell sg13g2_stdcell_slow_1p08V_125C io sg13g2_io_slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  typ  {stdcell sg13g2_stdcell_typ_1p20V_25C   io sg13g2_io_typ_1p2V_3p3V_25C    sram typ_1p20V_25C}
  fast {stdcell sg13g2_stdcell_fast_1p32V_m40C io sg13g2_io_fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}

# One corner a session. With several loaded, a timing model takes the slow
# corner's clock-to-output into the fast view.
proc read_corner_liberty {corner} {
  global view_corners kit_dir sram_masters
  set views [dict get $view_corners $corner]
  read_liberty $::env(STDCELL_LIB_DIR)/[dict get $views stdcell].lib
  read_liberty $kit_dir/sg13g2_io/lib/[dict get $views io].lib
  foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $views sram].lib
  }
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    utl::error FLW 141 "$path is missing or empty"
  }
}

# The constraints as sign-off reads them: the SDC of one mode with every
# clock propagated, and none of the flow's own slew bound.
proc read_mode_constraints {sdc mode} {
  unset -nocomplain ::flow_max_slew
  set ::SDC_MODE $mode
  set ::clock_tree_built 1
  read_constraints $sdc
}

# PARASITICS
# Some net names hold a '/' (the buffers named after SRAM pins), so the
# hand-off SPEF declares '|' as its divider. The timer parses names with the
# network's divider, which is set to the file's while it reads.
proc read_parasitics {spef} {
  require_file $spef
  set handle [open $spef]
  set header [read $handle 2000]
  close $handle
  if {![regexp -line {^\*DIVIDER (\S)\s*$} $header -> divider]} {
    utl::error FLW 142 "$spef has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# A net that joins a bond pad, its pad and the port only is drawn by the
# abutting cells and has no wire, so extraction writes nothing for it. Every
# other driver must be annotated.
proc open_output {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  return [expr {$iterm ne "NULL" && [$iterm getNet] eq "NULL"}]
}

proc pad_link {name} {
  set block [ord::get_db_block]
  set terminal [$block findBTerm $name]
  if {$terminal eq "NULL"} {
    set terminal [$block findITerm $name]
  }
  if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
    return 0
  }
  set net [$terminal getNet]
  if {[$net getWire] ne "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(PAD|COVER)} [[[$iterm getInst] getMaster] getType]]} {
      return 0
    }
  }
  return 1
}

# Returns the drivers left out as pad links
proc check_annotation {report} {
  tee -variable text -quiet {report_parasitic_annotation -report_unannotated}
  set handle [open $report w]
  puts $handle $text
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    utl::error FLW 143 "report_parasitic_annotation gave no counts, see $report"
  }
  set names {}
  set section 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section 1
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section 0
    } elseif {$section && [string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  if {[llength $names] != $count} {
    utl::error FLW 144 "$count unannotated drivers counted but [llength $names] listed, see $report"
  }
  # An output on no net (the release 1.1 spare cells' open outputs) drives
  # no wire and needs no parasitics. It is expected among the unannotated
  # drivers like a pad link, and returned with them for the read-back.
  set pad_links {}
  set misses {}
  set open_outputs 0
  foreach name $names {
    if {[pad_link $name]} {
      lappend pad_links $name
    } elseif {[open_output $name]} {
      lappend pad_links $name
      incr open_outputs
    } else {
      lappend misses $name
    }
  }
  if {$open_outputs > 0} {
    utl::info FLW 139 "$open_outputs open outputs without parasitics, which drive no net"
  }
  if {[llength $misses] > 0 || $partial > 0} {
    utl::error FLW 145 "[llength $misses] drivers without parasitics ([lrange $misses 0 4]) and $partial partly annotated, see $report"
  }
  return $pad_links
}
