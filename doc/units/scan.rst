Scan chains
===========

Every flop of ``madiun`` except the two shift-phase counters sits on one of 16
scan chains. The flow swaps each flop for ``sg13g2_sdfrbpq_1`` ahead of the
power grid (``4_scan.tcl``) and stitches the chains on the globally placed
design (``scan_stitch.tcl``, sourced at the end of ``5_1_gpl.tcl``), so that
repair and detailed placement already see the scan nets and buffer them. The
stitching is a plain database script. It finds gates, pads and muxes by name
and orders the flops by their placement, and it adds no cell except a few tie
cells.

Chains
------

Chain ``4g+i`` belongs to shift group ``g``. It starts at the input pad of
``pg_rxd[i]`` and ends at the A1 pin of the kept output mux
``u_core.g_pin[g].g_scan_out[i].u_scan_out.u_cell``, which drives
``pg_txd[i]`` while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - chains
     - group
     - tree
     - clock gate
   * - ``4g``, ``4g+1``, ``4g+2``
     - ``g``
     - core
     - ``u_core.u_crt.g_group[g].u_core_gate.u_cell``
   * - ``4g+3``
     - ``g``
     - interface
     - ``u_core.u_crt.g_group[g].u_if_gate.u_cell``

A flop's group and tree are found by walking back from its clock pin through
tree buffers and functional clock gates to one of the eight group gates. A
chain never leaves its group or its tree, so every shift path runs between
flops of one gated clock and no chain needs a lockup latch. A scan flop whose
clock reaches no group gate stops the stitching.

- ``u_crt.core_phase`` and ``u_crt.if_phase`` stay off the chains because
  they must keep counting while the groups shift. Their SCD and SCE pins are
  tied low by tie cells of their own.
- ``scan_en`` is found from the select pins of the 16 output muxes and
  connected to every SCE pin. Repair buffers it later.
- The mux's A1 pin is tied low in the RTL. The stitching connects the chain's
  last flop instead and removes the tie cell that is left without a load.

Order
-----

The core-tree flops of a group are cut into three slices of equal count
(within one flop) along the edge that holds the group's pads, and slice ``i``
goes to chain ``i`` in the pads' order along that edge. The interface-tree
flops of the group form chain ``4g+3``. Each chain then runs from its pad to
the nearest flop not yet taken, and so on to the last flop.

No chain ends on the first stage of a synchronizer, because sign-off's
crossing check fails a chain that does. First stages are every ``meta`` flop
of a ``sync_2ff`` and every flop whose D input is reached through logic from a
flop on the other tree. When the placement order puts one last, the last flop
that may end the chain moves to the end.

Shift
-----

In ``shift`` each group shifts on one ``test_clk`` edge in four, group 0 on the
first edge after ``shift`` is entered (Interface, Modes). A scan input holds
each bit for four cycles, and a scan output changes once every four cycles.
A load or unload takes ``4 x L`` cycles for the longest chain ``L``.

Rules
-----

``make check-chains`` (``scripts/check_chains.tcl``) traces every chain on a
database from its output mux back to its pad, through buffers, delay cells and
inverters, and prints each chain's group, tree, length, first and last flop. It
fails when:

- a chain does not reach its own pad, meets a flop twice or inverts an odd
  number of times,
- a chain flop lies outside the chain's group or tree, or its SCE is not on
  ``scan_en``,
- a chain ends on a synchronizer's first stage,
- a scan flop other than the two counters is on no chain, or a counter's SCE
  is not tied low,
- the three core chains of a group differ by more than one flop,
- the largest group holds more than 5% more scan flops than the mean of the
  four groups,
- a spare scan flop (``spare_N_LABEL_flop``, added by the release 1.1 ECO)
  has a clock, data, scan or reset input that no tie cell holds. Spare flops
  are otherwise no scan flops: they are on no tree and no chain until a
  metal-only change uses one.

The last figure is our own. The plan asks for equal groups, which whole units
cannot give exactly, and 5% keeps the worst shift edge close to a quarter of
the flops. ``SCAN_GROUP_MARGIN`` overrides it for a trial.
``make check-chains-faults`` spoils the database in five ways (a chain flop on
another group's clock, one on the other tree, a chain that ends on a
``meta`` flop, a broken scan link, a spare flop clocked from group 0's gate)
and expects each to add a failure. The spare fault was seen to fail on run
eco-4's final database with the chain balance applied to it in memory (``spare scan flops held by tie
cells (54 flops, 1 pins not tied: spare_53_qm_flop/CLK)``).

The chain check, the chain map and the scan simulation judge ``SCAN_DB`` as
it is and fail if it is missing: it is not a make prerequisite of theirs, so
that they never start the flow (in sign-off's fault copy the flow's inputs
are not all there).

The check also writes the chain map, one line per flop in shift order from
the scan input, which is the chain list of the hand-off.

Shift simulation
----------------

``make scan-sim`` simulates the netlist ``SCAN_NETLIST`` against the chains of
the database ``SCAN_DB`` in Verilator. By default the netlist is written from
that database. For sign-off both point at the final routed design. The cells
are the functional models that Yosys reads from the typical Liberty, with
hand-written models of the clock gates and latches, the kit's functional SRAM
view and stand-ins for the pads. Verilator rejects the kit's pad models, whose
pad pin is an inout, where they meet the top's input ports.

The testbench asserts both resets, enters ``shift``, gives four ``test_clk``
pulses while the resets are still asserted (the shift-phase counters take
their reset through synchronizers and would otherwise start from a random
value), releases the resets, then:

#. loads a random pattern into all 16 chains through the pins,
#. changes to ``capture`` and gives one ``test_clk`` pulse,
#. changes back to ``shift`` and unloads while it loads a second pattern.

Each load is 64 shifts longer than the longest chain, so the bits that come
out show each chain's length as seen from the pins. The second pattern is the
first with every other bit inverted, so two neighbouring flops that change
places always show up. The testbench samples every chain flop hierarchically,
which suits this check of our own.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - flush
     - both loads come out of every chain unchanged, after exactly the chain's length
   * - load
     - after each load every flop holds the bit that its place in the chain map predicts
   * - capture
     - after the pulse every flop holds the value of its D input just before it
   * - unload
     - the unloaded bits equal the captured values in chain order

It prints one line per chain and a verdict line ``PASS scan_sim:`` or
``FAIL scan_sim:``, and exits non-zero on a failure. ``make scan-sim-faults``
(``tests/faults/scan_sim_faults.sh``) makes two bad netlists from the good
one, one with two neighbouring flops of chain 0 swapped and one with a scan
input of chain 1 tied low, and expects the simulation to fail on both.

The simulation has no delays, so it checks connection and order only. Shift
timing, hold included, is judged by sign-off in ``shift`` mode.

Results
-------

On the full netlist the stitching gives 16 chains of 400 to 424 flops, and
the four groups hold 1,668, 1,632, 1,622 and 1,652 scan flops, at most 1.5%
over a quarter of the 6,574 chain flops (four shift-phase counter flops stay
off the chains). The shift simulation passes on the placed, the clock-tree
and the final routed netlists (Own checks, Simulation results).
