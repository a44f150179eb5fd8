Floorplan
=========

``madiun`` is a square, pad-limited die. A ring of 95 pads surrounds a core
ring of supply lines. Inside it the eight data banks stand two to an edge,
flush with the core edge and with their pins facing the centre, so the whole
middle of the core is free of macros and holds the crossbar slices, the queue
manager and its two RAMs, and each port's logic next to its own edge. The
clock pads sit at the lower-left corner.
The flow scripts (``flow/scripts``) find every pad, macro and supply pad by
name pattern or master, and place them from the figures derived here.

Die and core
------------

The pads stand in one row per edge, 140 um inside the die edge (70 um of bond
pad and 70 um for the seal ring), and are 180 um tall, so the pads' inner edge
is 320 um from the die edge. The smallest ring, 24 pads of 80 um per edge
between 180 um corners, gives a 2,560 um die with a core of about 1,830 um.
That core would start about 58% full, against the specification's 52%, so
the die is set by utilization (Specification, Starting utilization). The
netlist that placement starts from has 0.634 mm2 of standard cells (the
scanned netlist with shared ties and the spare clusters) and the macros take
1.291 mm2, so a 52% start needs 3.703 mm2 of core, a 1,924 um square core
and a 2,655 um die. We take 2,660 um (make variable ``DIE_SIZE``), the
largest die that the outline goal allows, which starts at 51.97% in release
2.2's release run rel-2.2f. Releases up to 2.1 had a 2,640 um die, sized on the
synthesized netlist before scan.

The core keeps 45 um (``CORE_MARGIN``) from the pads' inner edge for the core
power ring. Rows are 3.78 um tall on whole row heights from the die origin and
sites are 0.48 um wide, so the core edges are rounded to them.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 2,660 x 2,660 um
   * - pads' inner edge
     - 320 um from each die edge
   * - core
     - 1,929.12 x 1,924.02 um at (365.28, 366.66), 3.712 mm2, 509 rows
   * - macros
     - 1.291 mm2 (eight 784.48 x 191.34 um, two 236.8 x 191.34 um)
   * - starting utilization
     - 51.97% in release run rel-2.2f, limit 52%

The floorplan check holds the starting utilization to 52% at every CI run,
on the globally placed database, and the own check ``utilization`` on the
final layout.

Pad ring
--------

Each edge has 2,020 um between its corners. Pads sit at an equal pitch,
84.17 um for the 24 pads of the bottom, left and top edges and 87.83 um for
the 23 of the right edge, so the gaps are 4 to 8 um and I/O fillers close
every gap. No pad abuts another pad, because some of the kit's
supply pads break its rules where they do. Core supply pads sit near the middle
of each edge, and an IO supply pad stands among each edge's outputs.

Pads are listed from the lower-left corner: left to right on the bottom and top
edges, bottom to top on the left and right edges.

.. list-table::
   :header-rows: 1

   * - edge
     - pads in order
   * - bottom
     - ``clk_core``, ``test_mode[0]``, ``test_mode[1]``, ``p0_rxv``, ``p0_rxd[0]`` to ``[7]``, VDD, VSS, ``p0_txd[0]`` to ``[3]``, IOVDD, ``p0_txd[4]`` to ``[7]``, ``p0_txv``
   * - left
     - ``test_clk``, ``clk_if``, ``rst_if_n``, ``p1_rxv``, ``p1_rxd[0]`` to ``[7]``, VDD, VSS, ``p1_txd[0]`` to ``[3]``, IOVSS, ``p1_txd[4]`` to ``[7]``, ``p1_txv``
   * - top
     - ``rst_core_n``, ``p2_rxv``, ``p2_rxd[0]`` to ``[3]``, VSS, ``p2_rxd[4]`` to ``[7]``, VDD, VSS, ``p2_txd[0]`` to ``[3]``, IOVDD, ``p2_txd[4]`` to ``[7]``, IOVSS, ``p2_txv``
   * - right
     - ``p3_rxv``, ``p3_rxd[0]`` to ``[3]``, VDD, ``p3_rxd[4]`` to ``[7]``, VSS, VDD, ``p3_txd[0]`` to ``[3]``, IOVDD, ``p3_txd[4]`` to ``[7]``, IOVSS, ``p3_txv``

Signal pads are named ``u_pad_<pin>`` with bus bits as ``_<bit>``, and supply
pads ``u_pad_<supply>_<edge><k>``. The bond pads go on every pad, and the
supply nets take the pads' supply pins before the ring is joined by abutment,
so the bond pads' terminals belong to VDD, VSS, IOVDD and IOVSS.

Bank ring and macros
--------------------

Positions are in core coordinates (origin at the core's lower-left corner).
The banks' pins all lie on the bottom edge in orientation R0, so each bank is
turned until that edge faces the centre.

.. list-table::
   :header-rows: 1

   * - edge
     - banks
     - orientation
     - place
   * - top
     - 0 and 1
     - R0
     - from the left corner, flush with the top edge
   * - right
     - 2 and 3
     - R270
     - from the top corner, flush with the right edge
   * - bottom
     - 4 and 5
     - MX
     - from the right corner, flush with the bottom edge
   * - left
     - 6 and 7
     - R90
     - from the bottom corner, flush with the left edge

The two banks of an edge are 21 um apart (two halos and a track's rounding),
so a pair is 1,589.96 um long and stops about 319 um short of the next corner.
The pairs wind round the core, and every corner keeps a pocket about 128 um
wide and 191 um deep beside the next pair's end. The pockets join the pads to the middle on
every layer, and the lower-left one takes the clock pads' muxes and the start
of both clock trunks. Everywhere else a pad's wire crosses a bank on Metal5,
TopMetal1 or TopMetal2, which the SRAMs leave free.

The link RAM and the descriptor RAM stand side by side in the middle of the
core, 60 um apart and both MX, with their pins facing up. The queue manager is
placed round them, and the clock tree's group gates stand in the gap between
them.

The floorplan stage stops unless it finds eight banks, and warns when a queue
manager RAM is missing, while the floorplan check requires all ten macros.

Macro corners are rounded down to the 0.48 x 0.42 um track grid, which lies on
the 5 nm manufacturing grid, so a bank flush with the top or right edge stays
inside the core. The SRAM pins themselves lie off any common grid, so the
router reaches them off track. Macros are placed FIRM by the database, since
``place_macro`` checks a turned macro against its upright outline.

Each macro has a 10 um halo: rows are cut there, and row pieces under 20 um are
dropped. A soft placement blockage keeps the gap between the queue manager RAMs
free of the placer's cells, for the clock gates and the wires between the two
halves of the queue manager.

We moved to this ring from a 2 x 4 array in the middle of the core, two bank
rows to a channel, after its global route overflowed (runs tclose-r2 and
tclose-r6, First placements of the full netlist). In that array every bus between the
lower and upper halves had to cross a bank row, over which only TopMetal1 and
a 60 um column gap run vertically. In the ring no bus crosses a macro, and
the first global route of the same netlist had no overflow (run fp2, Bank ring floorplan).

Tracks and routing layers
-------------------------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - track pitch (um)
   * - Metal1, Metal3, Metal5
     - horizontal
     - 0.42 (x tracks at 0.48)
   * - Metal2, Metal4
     - vertical
     - 0.48 (y tracks at 0.42)
   * - TopMetal1
     - vertical
     - 3.28
   * - TopMetal2
     - horizontal
     - 4.0

The 0.48 um vertical pitch matches the site width and the 0.42 um horizontal
pitch divides the row height into nine tracks. TopMetal1's minimum width and
spacing are both 1.64 um, so its legal pitch is 3.28 um, which leaves 239
tracks over a bank. The flow reads the kit's own technology LEF, standard cell,
pad and SRAM views, the same that synthesis and sign-off read. That LEF holds
the TopMetal1 pitch and the TopMetal2 wide-line spacing (below) as rules, so
the router keeps them on signal wires. The bond pad view comes from the
OpenROAD flow's platform.

Signals route on Metal2 to TopMetal2, which is the top layer of the
specification's limits, and Metal1 carries cell pins and rails. Global routing
takes 65% of Metal2's capacity and 50% of Metal3's for pin access and 15% of
every higher layer. Clock nets are left to the clock tree stage.

Power grid
----------

Five VDD and five VSS pads feed a core ring, a TopMetal mesh carries the
current inward, Metal5 straps or stacked vias reach the SRAMs and Metal1 rails
feed the rows.

.. list-table::
   :header-rows: 1

   * - part
     - layer
     - width (um)
     - pitch and place
   * - core ring
     - TopMetal2 on the bottom and top sides, TopMetal1 on the left and right
     - 15
     - VSS inside, 4 um from the core, VDD outside 6 um further out
   * - vertical straps
     - TopMetal1
     - 6
     - 100 um for each net, VDD and VSS 50 um apart
   * - horizontal straps
     - TopMetal2
     - 4.8
     - 100 um for each net, VDD and VSS 50 um apart
   * - row rails
     - Metal1
     - 0.44
     - every row boundary
   * - SRAM straps
     - Metal5
     - 3
     - 40 um for each net over every upright macro (banks 0, 1, 4, 5 and the two queue manager RAMs), with vias down to the Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` and up to the TopMetal1 straps
   * - SRAM stacks
     - Metal4 to TopMetal1
     - 6
     - on the turned banks (2, 3, 6 and 7) the Metal4 pins run across the TopMetal1 straps, which take them by stacked vias
   * - pad links
     - TopMetal2 or TopMetal1
     - strips of 10 to 25, 5 apart
     - one link of 28 to 65 um from each core supply pad to its ring, split into strips because a TopMetal line over 30 um wide needs slits (Slt.c)

The kit's supply pads show no pin that faces the core: their ``vdd`` and
``vss`` buses stop 2 um short of the pad's inner edge, and the VDD pad's
TopMetal2 pin blocks pdngen's strap over the pad, so pdngen's pad connection
joins none of them. The power grid stage draws each link itself. A VDD pad's
TopMetal2 pin runs straight into the outer ring on the bottom and top edges,
and reaches the TopMetal1 ring of the sides through a via array. A VSS pad's
TopMetal1 bus goes under the VDD ring on TopMetal1 on the bottom and top edges,
and over it on TopMetal2 on the sides. Each link takes the widest stretch of
its pad that no strap of the other net crosses within 5 um. A grid strap of
the link's own net on the link's layer may join one strip, as one piece of
metal, and is otherwise kept 5 um from every strip, so that no strip ends
just short of it (TM1.b, TM2.b). The stretch is then cut into parts around
the strap, each at least 10 um wide. On the present die this cuts the links
of ``u_pad_vdd_right0``, ``u_pad_vdd_right1``, ``u_pad_vss_left0`` and
``u_pad_vss_top1``, and the narrowest link keeps 20.4 um of metal.

Where a link lands on a core strap of its own net, the grid already has a
TopVia2 array there from the strap to the ring. The link's own vias keep
TV2.b's 1.06 um from every TopVia2 on the net and leave the rest to the
grid's array; drawn over it, the two arrays stood 0.95 um apart and partly
merged (178 TV2.b and 70 TV2.a in run final-3).

TopMetal2 wide-line spacing
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two TopMetal2 lines must keep 5 um apart where one of them is wider than 5 um
and they run side by side for more than 50 um (the kit's TM2.bR). The grid
meets it by these widths and distances:

- The two ring lines are 15 um wide and 6 um apart, 1 um over the rule.
- The mesh straps are 4.8 um wide, so no pair of straps and no signal wire
  beside a strap falls under the rule.
- The first horizontal strap lies 25 um inside the core, 29 um from the inner
  ring.
- The outer ring keeps 5.3 um (sides) and 6.7 um (bottom and top) from the
  pads' inner edge, and the pads' own TopMetal2 shapes end at least 28 um
  further out. The ring starts beyond the corner cells' span.
- A vertical pad link (bottom and top edges) is about 60 um long, and the
  TopMetal2 shapes of the next pads run beside it for 15 um at most.
  Horizontal links (sides) keep 5 um from the other net's straps, and run
  beside them for under 40 um. A strap of the link's own net either joins a
  strip or keeps 5 um from it.

Signal wires near a wide ring line or pad link are held to the rule by the
kit's LEF. The floorplan check measures every pair of TopMetal2 supply shapes
on the database against this rule, and every pair of top-metal supply shapes
against the layer's minimum space.

IR drop estimate
^^^^^^^^^^^^^^^^

At 80 mW the core draws 67 mA on each rail. The figures below use the kit's
sheet resistances (TopMetal1 0.021, TopMetal2 0.0145 ohm per square) and
take the whole current as spread evenly over the core.

.. list-table::
   :header-rows: 1

   * - part
     - estimate (mV)
     - basis
   * - ring
     - up to 7
     - 15 um lines carry the current up to about 1,050 um along the ring from the nearest pad of the rail
   * - mesh
     - 2 to 3
     - 0.35 and 0.30 ohm per square for the two strap directions, fed from the ring on all sides
   * - rails, vias and pad links
     - under 1
     - a rail carries its rows' current for at most 50 um to a strap
   * - total
     - about 11
     - against 19.2 mV (1.6% of 1.2 V) at the workload's power

Sign-off measures the drop at the workload's power, fed at the pads.

Flow
----

Each stage is one OpenROAD script with its own database in ``build/madiun``,
run by ``make`` (``flow/pnr.mk``) on 8 threads. A stage's stamp holds a hash of
its scripts, settings and the previous stage's stamp, so a stage reruns only
when its inputs change.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - database
     - work
   * - ``floorplan``
     - ``2_floorplan.tcl``
     - ``2_floorplan.odb``
     - die, rows, tracks, pad ring, macros, halos, soft blockages, starting utilization
   * - ``pdn``
     - ``3_pdn.tcl``
     - ``3_pdn.odb``
     - ring, mesh, SRAM straps, pad links, ``check_power_grid``
   * - ``scan``
     - ``4_scan.tcl``
     - ``4_scan.odb``
     - every flop to ``sg13g2_sdfrbpq_1``
   * - ``ci-flow``
     - ``5_1_gpl.tcl``
     - ``5_1_gpl.odb``
     - one tie cell per pin, global placement
   * - ``place``
     - ``5_2_place.tcl``
     - ``5_place.odb``
     - ``repair_design``, detailed placement, slow-corner timing report
   * - ``grt``
     - ``6_grt.tcl``
     - ``6_grt.odb``
     - global route, overflow per layer, timing, congestion map picture
   * - ``cts``
     - ``7_cts.tcl``
     - ``7_cts.odb``
     - clock muxes, trunks and group gates by place, group trees, SRAM leaves, balance, setup and hold repair in every mode
   * - (``route``)
     - ``8_grt.tcl``
     - ``8_grt.odb``
     - global route with the clock layers, design-rule, setup and hold repair on its parasitics, antenna diodes
   * - ``route``
     - ``9_route.tcl``
     - ``9_route.odb``
     - detailed route, antenna repair rounds, no router marker allowed
   * - ``eco``
     - ``9_eco.tcl``
     - ``9_1_eco.odb``, ``9_2_eco.odb``
     - two rounds on extracted parasitics at sign-off's scale: design rules with 15% margin, SRAM output buffers, long clock nets split, setup with 0.15 ns and hold with 0.1 ns margin, a last design-rule sweep, incremental reroute of the touched nets
   * - ``eco``
     - ``9_rules.tcl``
     - ``9_3_rules.odb``
     - design rules on the second round's extracted wires, where every net is routed: a driver whose net breaks a limit (the SDC's slew bound, capacitance, an SRAM input's Liberty slew limit less 15%) takes a stronger cell, the touched nets are rerouted, and the stage stops if a pin is over a limit on the new extraction
   * - ``finish``
     - ``10_finish.tcl``
     - ``6_final.odb``
     - fill cells, final netlist, DEF, SPEF, clock and timing reports at three corners
   * - ``gds``
     - ``gds.py``
     - ``6_final.gds``
     - stream with the kit's layouts, seal ring, metal, Activ and GatPoly fill

The SDC (``flow/sdc/madiun.sdc``, mode ``func``) is read at every stage, and
the floorplan and placement stages stop on a constraint that matches no object
or on an endpoint that no constraint reaches. Registers that see both
``clk_core`` and ``test_clk`` through the clock muxes are reported but allowed.

``scan_replace`` crashes on a flop whose supply pins are connected, so the scan
stage releases the flops' supply pins, swaps the flops and connects the pins
again. The scan inputs and enables stay open until the chains are stitched,
and until then they are left out of the unconstrained-endpoint count.

Global placement is not timing-driven, because its resizing stalls on IHP with
the scan flops in place. It runs at a target density of 0.60 (``PLACE_DENSITY``)
with one site of padding beside each cell.

Floorplan check
---------------

``make check-floorplan`` (``scripts/check_floorplan.tcl``) judges a database,
by default the globally placed one, against the figures above. CI runs it
after the flow through global placement, and ``make check-floorplan-faults``
spoils the database in memory in one way at a time to show that each check
fails.

.. list-table::
   :header-rows: 1

   * - check
     - fault that fails it
   * - die square at ``DIE_SIZE``
     -
   * - starting utilization at most 52%
     - cells added to the scanned netlist (``utilization``)
   * - pads per edge, their signals and supplies, I/O fill in every gap, 95 bond pads
     - ``clk_core`` and ``test_clk`` swapped (``pad_side``)
   * - ``clk_core`` leftmost on the bottom, ``test_clk`` and ``clk_if`` lowest on the left
     - ``pad_side``
   * - macros inside the core, two halos apart, fixed, on the manufacturing and track grids
     - a RAM moved onto its neighbour (``macro_overlap``), a bank off grid (``macro_grid``)
   * - banks R0, R270, MX and R90 by edge, pins facing the centre (found from the pins), flush with their edge, RAMs MX
     - bank 0 mirrored to MX (``macro_orientation``)
   * - a 150 um pocket free of macros at every core corner, RAMs in the middle
     - ``macro_orientation``
   * - no row within a halo, a soft blockage between the RAMs, no legalized cell in a halo
     - the blockage removed (``keepout``)
   * - every supply pin on a supply net of its kind, ``check_power_grid`` on VDD and VSS, ten pad links
     - a cell's VDD pin released (``supply_open``)
   * - supply vias on the Metal4 pins of both nets in every SRAM
     - the VDD vias over bank 2 removed (``sram_supply``)
   * - TopMetal2 wide-line spacing
     - two wide lines 3 um apart (``tm2_spacing``)
   * - minimum space between top-metal supply shapes that do not touch (TM1.b 1.64 um, TM2.b 2 um)
     - a strip 1 um beside a VDD strap (``supply_space``)
   * - routing up to the limits' top layer, Metal1 to Metal5 tracks at 0.48 x 0.42 um, no signal wire above it
     - ``MAX_ROUTING_LAYER`` set to Metal5 (``routing_layer``)
   * - every flop a scan flop, 16 chains once stitched
     -
