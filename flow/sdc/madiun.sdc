# MODE
if {[info exists ::SDC_MODE]} {
    set mode $::SDC_MODE
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} else {
    set mode func
}
if {$mode ni {func bist capture shift flow}} {
    error "SDC_MODE must be func, bist, capture, shift or flow, not '$mode'"
}
set scan_mode [expr {$mode in {capture shift}}]
set flow_mode [expr {$mode eq "flow"}]

# CLOCKS
# The clock muxes pass either both functional clocks or test_clk to the two
# trees, so each mode has only the clocks that it uses.
if {$flow_mode} {
    create_clock -name clk_core -period 8.695 [get_ports clk_core]
    create_clock -name clk_if   -period 20.0  [get_ports clk_if]
    create_clock -name test_clk -period 20.0  [get_ports test_clk]
    # The flow repairs all modes in one pass with the mode pins left free, so
    # shift and capture paths get hold repair too. The clock muxes put either
    # test_clk or the functional clocks on the trees, never both.
    set_clock_groups -physically_exclusive -group test_clk -group {clk_core clk_if}
    set port_clock {clk_if test_clk}
} elseif {$scan_mode} {
    create_clock -name test_clk -period 20.0 [get_ports test_clk]
    set port_clock test_clk
} else {
    create_clock -name clk_core -period 8.695 [get_ports clk_core]
    create_clock -name clk_if   -period 20.0  [get_ports clk_if]
    set port_clock clk_if
}
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE PINS
# Hold the mode code at its pins. The code changes only while both resets are
# asserted or, between capture and shift, in a test_clk cycle without an edge,
# so no path from these pins is timed.
if {!$flow_mode} {
    set mode_code [dict get {func {0 0} bist {0 1} capture {1 0} shift {1 1}} $mode]
    set_case_analysis [lindex $mode_code 0] [get_ports {test_mode[1]}]
    # The low bit of the mode code, as above.
    set_case_analysis [lindex $mode_code 1] [get_ports {test_mode[0]}]
} else {
    # With the mode pins free in the flow, they are static levels and start
    # no timed path.
    set_false_path -from [get_ports {test_mode[*]}]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ELECTRICAL
# Slew limits stay with Liberty: the output pads drive the board's 10 pF with
# edges of about 4 ns, which a design-wide limit would flag at every pad.
set_max_fanout 8 [current_design]

# The flow repairs to a tighter slew than Liberty's 2.5 ns, so that no small
# cell is left driving a long wire. Sign-off reads Liberty's limits alone.
if {[info exists ::flow_max_slew]} {
    set_max_transition $::flow_max_slew [current_design]
}

set clock_ports [get_ports {clk_core clk_if test_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {test_mode[*] rst_core_n rst_if_n p*_rx*}]
set_load 10 [all_outputs]

# PORTS
# Ports are timed at the pins against the interface clock at its own pad, so
# the tree's insertion delay counts against the board budget. In the scan
# modes the tester drives and samples the same pins on test_clk.
set uplink_inputs [get_ports p0_rx*]
set room_inputs   [get_ports {p1_rx* p2_rx* p3_rx*}]
foreach clock $port_clock {
    set_input_delay -clock $clock -add_delay -max 8.0 $uplink_inputs
    set_input_delay -clock $clock -add_delay -max 9.0 $room_inputs
    set_input_delay -clock $clock -add_delay -min 2.0 [concat $uplink_inputs $room_inputs]
}

set crossing_bound 8.695

if {$mode eq "bist"} {
    set status_outputs [get_ports p0_tx*]
    set_output_delay -clock $port_clock -max 8.0 [get_ports {p1_tx* p2_tx* p3_tx*}]
    set_output_delay -clock $port_clock -min 0.0 [get_ports {p1_tx* p2_tx* p3_tx*}]
    # In bist the uplink transmit pins show the BIST status from clk_core
    # registers. The status is static once p0_txv rises and the tester reads
    # it without a clock, so these pins are bounded like asynchronous outputs.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to $status_outputs
    # No hold requirement on the static BIST status, as above.
    set_false_path -hold -from [get_clocks clk_core] -to $status_outputs
} else {
    foreach clock $port_clock {
        set_output_delay -clock $clock -add_delay -max 8.0 [get_ports p*_tx*]
        set_output_delay -clock $clock -add_delay -min 0.0 [get_ports p*_tx*]
    }
}

# RESETS
# Both resets are asynchronous inputs. They reach the reset synchronizers in
# the functional modes and every flop through the bypass in the scan modes,
# and each path from the pad is bounded to one core period.
set reset_ports [get_ports {rst_core_n rst_if_n}]
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_ports
# A raw reset releases into a synchronizer in the functional modes, and the
# tester releases it with test_clk stopped in the scan modes, so it has no
# removal check.
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
if {!$scan_mode} {
    # clk_core and clk_if are asynchronous. Every crossing goes through a
    # synchronizer or a Gray-coded queue pointer, so the data path is bounded
    # to one core period and carries no hold requirement.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks clk_if]
    # The reverse direction, as above.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_if] -to [get_clocks clk_core]
    # No hold check between the asynchronous clocks, as above.
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_if]
    # The reverse direction, as above.
    set_false_path -hold -from [get_clocks clk_if] -to [get_clocks clk_core]
}

# SCAN INPUTS IN THE FUNCTIONAL MODES
# The scan inputs reach the core tree only at the SCD pin of each core
# chain's first flop. The mode code holds scan_en low in func and bist, so that
# pin is never selected there, but the Liberty checks SCD whatever SCE holds,
# and the 9 ns room budget alone is over the crossing bound. The SCD checks of
# those flops are disabled in these two modes; shift and capture time them.
proc scan_input_loads {pin} {
    set loads {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                lappend loads {*}[scan_input_loads $out]
            }
        } else {
            lappend loads $load
        }
    }
    return $loads
}

if {$mode in {func bist}} {
    set scan_first {}
    foreach pad_pin [get_pins -quiet {u_pad_p*_rxd_0/p2c u_pad_p*_rxd_1/p2c u_pad_p*_rxd_2/p2c}] {
        foreach load [scan_input_loads $pad_pin] {
            if {[get_property $load lib_pin_name] eq "SCD"} {
                lappend scan_first [get_cells -of_objects $load]
            }
        }
    }
    if {[llength $scan_first] > 0} {
        # The SCD setup and hold checks of the chains' first flops, as above.
        set_disable_timing -from CLK -to SCD $scan_first
    }
}
