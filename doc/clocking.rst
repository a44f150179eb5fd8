Clocking
========

The three clock pads sit at the lower-left corner of the die, and both clock
muxes sit just inside the core corner next to them. Each mux drives a
buffered trunk to the centre of the core, where the eight group clock gates
stand together. Below each gate a tree of its own fans out over its shift
group's flops and SRAMs. The core tree and the interface tree are built the
same way and are balanced against each other at the port regions. The clock
stage (``flow/scripts/7_cts.tcl``) builds both trees from the placed
database, then reads the constraints again and repairs setup and hold. It
first repairs slew, capacitance and fanout once more, since the scan
enable, stitched after global placement, reached the tree stage with 6,610
loads on one inverter.

Clock entry
-----------

``clk_core`` is the leftmost pad of the bottom edge, and ``test_clk`` and
``clk_if`` are the lowest two of the left edge, so all three pads meet at the
core's lower-left corner.

.. list-table::
   :header-rows: 1

   * - tree
     - mux (``sg13g2_mux2_2``)
     - inputs
     - position in the core
   * - core
     - ``u_core.u_crt.u_core_clock_mux.u_cell``
     - ``clk_core``, ``test_clk``
     - (210, 4) um
   * - interface
     - ``u_core.u_crt.u_if_clock_mux.u_cell``
     - ``clk_if``, ``test_clk``
     - (210, 45) um

The stage finds each mux as the one load of its clock pad and stops when
``test_clk`` does not reach both muxes or when a mux does not drive exactly
four gates.

Trunks
------

Each trunk has four ``sg13g2_buf_16``. The first stands beside its mux in
the core's lower-left pocket, the second just above the bottom banks' row at
(300, 230) um, the third at (640, 600) um on the diagonal to the centre, and
the fourth in the gap between the queue manager RAMs, just below the gates.
The trunk runs about 1,900 um of Manhattan wire from the pocket to the
centre, at most 750 um between two buffers.

Global routing keeps every clock net above the leaves on Metal4 to
TopMetal2 (``CLOCK_ROUTING_LAYERS``), which covers the trunks and the upper
levels of each group tree. These layers are thick and wide enough that a
strong buffer drives a millimetre of wire with a sharp edge, so three
stages are enough and each costs little more than its own cell delay. The
trunk nets keep the default width and spacing. With twice both, sign-off's
extraction left a gap in the wider wire of two trunk nets (run final-2), and
single width holds their delay within a few picoseconds.

These nets were first kept to Metal5 and TopMetal1 alone. TopMetal1 is the
only vertical layer over the SRAM rows, and the bank buses cross the rows
there too, so global routing of an earlier netlist ended 50 rounds with
6,286 overflows (3,830 on Metal4 and 2,270 on TopMetal1, in the bank rows).
With Metal4 to TopMetal2 and the full capacity of both TopMetal layers the
same netlist routed in 11 rounds without overflow.

Group gates and trees
---------------------

The eight gates (``u_core.u_crt.g_group[g].u_core_gate.u_cell`` and
``u_if_gate.u_cell``, ``sg13g2_slgcp_1``) are placed in two columns in the
40 um wide row strip between the link RAM and the descriptor RAM, core tree
on the left, interface tree on the right. The shift-phase counters, which
are clocked ahead of the gates, stand in the rows below.

The two bottom stages of each group are built at placement, before the tree
builder runs (Tree below the gates), so the tree builder's sinks are the
functional clock gates and stage buffers of the group, not its flops. The
tree builder runs once on the eight gate nets (``-clk_nets``), so each
group gets a tree of its own and the trunks are left alone. It takes the
functional gates for macro sinks and builds them a tree beside the one for
the stage buffers, so both are clustered with the same size and diameter
(``-macro_clustering_size``). Its buffers are ``sg13g2_buf_8`` and
``sg13g2_buf_16`` (``CTS_TREE_BUFFERS``), with ``sg13g2_buf_8`` leaves
(``CTS_LEAF_BUFFER``), each for at most eight gates or stage buffers; release 1.1's tree had ``sg13g2_buf_16`` leaves
throughout, which drew 19.6 mW at the workload. The IHP fanout
limit of 8 holds on clock nets, so leaves take at most 8 sinks within 60 um
(``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``), and the upper levels get a
buffer every 300 um at most (``CTS_BUF_DISTANCE``). After the tree is built
the stage changes it in five places:

- Each gate gets an ``sg13g2_buf_16`` beside it. The gate cell alone drove
  the wire to its tree's root with a 350 ps edge.
- The SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``) are taken off their
  group net before the tree is built, because the tree builder gives macro
  pins a shallow branch of their own, which clocked the SRAMs about 0.7 ns
  ahead of their flops. Each SRAM then hangs from the nearest leaf with
  room through a stage buffer and a leaf buffer of its own, the same two
  stages as a flop, so it sits at flop depth.
- The tree builder leaves some sinks on upper tree nets. Far from the
  buffers that drive them their edge is slow, and near them it comes a
  buffer stage early: in run close-2 such registers were the earliest core
  sinks, 0.22 ns ahead of the mean. Every sink on a net that also drives
  tree buffers, and every sink whose slow-corner slew is over 200 ps
  (``CTS_SINK_SLEW``), moves to the nearest leaf with room (105 sinks in
  run close-3). SRAM leaf buffers keep their macro alone.
- The tree builder places its upper buffers by the sinks' centre and knows
  no macros. In run close-2 it hung the BIST controller's eight leaves,
  south of the queue manager RAMs, from group 1 buffers on the RAMs' north
  side. Metal4 cannot cross a RAM and TopMetal1 over it carries mostly
  supply, so the routed net went round the descriptor RAM (1,365 um for a
  460 um span), and those registers were the latest core sinks, 0.46 ns
  after the mean. A leaf farther than 300 um from its driver
  (``CTS_OUTLIER_DISTANCE``) with a macro inside the box between them now
  counts as behind a macro. Such leaves of one group, within 150 um of each
  other (``CTS_OUTLIER_CLUSTER``), get a branch of their own: it is tapped
  from the group's upper tree net nearest to them by an L-shaped way that
  keeps 20 um from every macro (``CTS_OUTLIER_HALO``) and is early enough,
  has an ``sg13g2_buf_16`` every 300 um and one for each eight leaves, and
  is delayed ahead of its first stage (``sg13g2_buf_2``, or a delay cell
  while the gap is over 0.8 ns) until its leaves are within 60 ps of the
  group's mean leaf latency. A way that runs along a macro's edge does not
  count as clear: in a trial on close-2's placement two leaves had one 7 um
  beside the link RAM, and global routing still took their net round the
  descriptor RAM. In run close-3, 16 leaves got six branches; group 1's
  BIST branch runs from the group's root driver down the column gap
  between the two RAMs.
- The shift-phase counters get a delay branch down to the leaves' latency,
  so that they are ordinary sinks for skew. Their outputs reach only the
  gate enables, whose latches stay closed for half a period after the edge.

Tree below the gates
--------------------

The kit's gate cell drives like an ``sg13g2_buf_1``, and synthesis gives one
gate to each enable, which can cover up to 71 flops over 400 um. Placed at
their centre, such a gate drove its flops with edges of up to 700 ps at the
slow corner, and a tree built over gates and flops together clocked the
gated flops a stage later than the others (trial runs of the clock stage).
The placement stage (``flow/scripts/5_1_gpl.tcl``) therefore builds the
two bottom stages of every group by place after global placement:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - load
   * - leaf buffer
     - ``sg13g2_buf_4`` (``CLOCK_LEAF_BUFFER``), resized later
     - at most 8 flops within 60 um, half perimeter (``CLOCK_LEAF_FANOUT``, ``CLOCK_LEAF_REACH``)
   * - gate, for flops with an enable
     - ``sg13g2_slgcp_1``, copied for each further set of the enable's leaves
     - at most 3 leaves within 80 um (``CLOCK_GATE_FANOUT``, ``CLOCK_GATE_REACH``)
   * - stage buffer, for flops without an enable
     - ``sg13g2_buf_1`` (``CLOCK_STAGE_BUFFER``), the gate's drive
     - the same as a gate

Each leaf set is cut from its register's flops by halving across the wider
side of their box until it holds few enough within the reach, and each cell
stands at the centre of its loads. A copy of a gate keeps the gate's name
with a number and shares its enable and test enable. Every gate and every
stage buffer then sits directly below the group's tree, so a gated and an
ungated flop see the same two stages, and only the tree above the gates and
stage buffers runs on every edge. Scan stitching, which follows, finds each
flop's group through these cells as before.

After the tree is built the leaf buffers are sized by the latency of their
flops. The bottom stages vary with their loads: a gate with one leaf was
0.16 ns and one with three 0.27 ns in a trial. A leaf whose flops are more
than 60 ps ahead of the group's upper quartile is made smaller, and one more
than 60 ps behind it larger, among ``sg13g2_buf_2``, ``sg13g2_buf_4`` and
``sg13g2_buf_8`` (``CTS_LEAF_SIZES``), in up to three rounds. The smallest
size is ``sg13g2_buf_2``, since a ``buf_1`` leaf with eight flops gave a
265 ps edge at the slow corner, and the largest ``sg13g2_buf_4``, since a
larger leaf loads its gate and made the flops of a three-leaf gate the
latest of the core (3.33 ns in a trial). A leaf that is still more than two
steps early at the smallest size gets an ``sg13g2_buf_2`` between it and its
flops. In a trial on the same placement these steps took the core skew from
0.595 to 0.441 ns at the slow corner (placement parasitics) and the latest
core sink from 3.346 to 3.297 ns.

Balance
-------

The group trees are built apart, so their latencies differ by the depth and
spread of each group. The stage measures the mean late arrival of every
group at the slow corner and puts ``sg13g2_buf_2`` between a gate and its
driver until the group's mean is within 60 ps (``CTS_BALANCE_STEP``) of the
target.

- Core groups aim at the slowest core group, in ``func``.
- Each interface group aims at the mean of the core sinks inside the box of
  its own sinks, in ``capture``, where ``test_clk`` runs both trees. That
  keeps the paths through the elastic queues close to zero skew in
  ``capture``, so they need few hold buffers (finding B3 of the design
  review).

The group balance evens out the means, not the spread inside a group. The
skew limit holds with OCV (Specification, Clock skew): below the trunk end,
where sinks of different groups part, the late and early derates add about
a tenth of each branch's latency to the late spread, about 0.15 ns at the
slow corner. The stage therefore delays the early bottom stages after the
group balance. Every gate and stage buffer of the core tree (SRAM stage
buffers included) whose earliest register comes more than 0.15 ns
(``CTS_BOTTOM_WINDOW``) ahead of the core's latest sink gets a delay cell in
front of its clock input, sized to the gap (``sg13g2_dlygate4sd3_1``,
``sd2``, ``sd1`` or ``sg13g2_buf_1``), as long as its own latest register
stays within the core's latest. This repeats up to four times, and both ECO
rounds repeat it three times on the extracted wires. The cells are named
``clock_delay_<stage>_<round>_<n>``. Only the bottom stages that come early
get one, so the latest sink and the insertion stay as they were.

The SRAMs are not clocked ahead of their bank slice's flops. With their
own leaf buffers they sit at leaf depth, around the core mean, and their
inputs need few hold buffers; an early clock would only help the read
path, which is not the worst one.

Repair after the tree
---------------------

The stage sets ``::clock_tree_built`` and reads the SDC again once the tree
is balanced, so that every clock is propagated. Ports are timed at the pins
against the clock at its own pad, so the interface tree's insertion counts
against the board budgets. Timing repair then sees every mode
(``CTS_MODES``) at the slow and the fast corner, eight scenes in one
session, so the shift paths and the capture paths between the two trees get
hold repair as well as the functional ones.

.. list-table::
   :header-rows: 1

   * - step
     - setting
   * - setup repair
     - margin 0.2 ns (``SETUP_MARGIN``), the worst ``SETUP_TNS_PERCENT`` of the violating endpoints (100 by default)
   * - hold repair
     - margin 0.05 ns (``HOLD_MARGIN``), setup margin 0
   * - detailed placement
     - after each change to the netlist

Hold buffers keep the name that ``repair_timing`` gives them (``hold`` and a
number), which the hold-buffer check counts.

Figures
-------

The figures of release 2.0's gated trees, at the tree stage and after
routing, are in ``runs/release_2_0.rst`` (Clock tree after routing). In
release 2.0's release run (rel-2.0, commit 3a09aab) the final tree had
0.584 ns of core skew and 3.097 ns of insertion at the slow corner, as in
rehearsal reh-1. The figures below are release 1.0's tree,
before the functional gates.

The tree stage's own report (``reports/7_cts_clock_repaired.rpt``) gives
the figures below on the full netlist, with parasitics estimated from
placement at sign-off's slow-corner scale, after repair. Latency is the
late arrival of the rising edge from the clock port, so it includes the
board driver that the SDC puts on the port (about 0.1 ns). Run close-2 is
the tree before the changes for sinks on upper nets and leaves behind a
macro, run close-3 the tree with them, both on the same placed database.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - close-2
     - close-3
   * - core sinks (flops, SRAM clock pins, phase counters)
     -
     - 4,912
     - 4,912
   * - core insertion, minimum / mean / maximum
     - 3.5 ns at most
     - 2.571 / 2.729 / 2.937 ns
     - 2.652 / 2.740 / 2.833 ns
   * - core skew over every sink
     - 0.6 ns at most
     - 0.367 ns
     - 0.180 ns
   * - interface insertion, minimum / mean / maximum
     -
     - 2.594 / 2.747 / 2.808 ns
     - 2.698 / 2.744 / 2.808 ns
   * - interface skew
     -
     - 0.214 ns
     - 0.110 ns
   * - SRAM clock pins
     - within the skew
     - 2.719 to 2.934 ns
     - 2.683 to 2.833 ns
   * - interface against core at the port regions (``capture``)
     - within 0.3 ns
     - -0.025 to +0.009 ns
     - -0.041 to -0.004 ns
   * - worst clock pin slew, slow corner
     - 150 ps at the typical corner
     - 192 ps
     - 94 ps
   * - hold buffers at the tree stage
     - under 10% of cell area
     - 215 cells, 0.39%
     - 172 cells, 0.31%

Estimates from placement do not see a wire that routing takes round a
macro, which is how close-2's 0.367 ns became 0.680 ns once extracted. The
same tree measured on global routes (``estimate_parasitics
-global_routing``, slow corner, from the pad) gives 0.396 ns of core skew
in a trial with a first form of the rule (a leaf counted as behind a macro
only when a macro crossed both L-shaped ways, which left two BIST leaves on
their old net), and 0.212 ns with the rule as above; the routed and extracted figures of run close-3 are in
``runs/closure.rst``.

Worst slack after the tree stage's repair in run close-3, in ns, with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``func``
     - +0.041
     - +0.080
     - +5.173
     - +0.047
   * - ``capture``
     - +0.224
     - +0.062
     - +4.965
     - +0.047
   * - ``shift``
     - +0.224
     - +0.062
     - +4.965
     - +0.048
   * - ``bist``
     - +0.041
     - +0.080
     - +5.173
     - +0.047

The setup figures include the flow's 0.2 ns repair margin (``SETUP_MARGIN``)
only as a goal: repair stops where no move gains, and global routing and
the ECO rounds take the design on from here.

Skew
----

The skew figure is defined in the specification (Sizes and margins, Clock
skew): over every pair of the core tree's flop and SRAM clock pins, the late
delay from their last common pin to one less the early delay to the other,
``func``, at every corner. The own check ``clock_tree`` judges that figure.
For information only, its report also gives the late-derated spread, the
core tree in ``bist``, ``shift`` and ``capture``, and the cells on the
branches of the pair that sets the figure.

Up to release 2.1 the figure was the late-derated spread, and the tables
below give that and the early spread of release 2.0's tree.

Release run rel-2.0 gave 0.584 ns at the slow corner with sign-off's SPEF.
Its database was not at hand, so the figures below come from the check on the
rebuilt release 2.0 database (``build/base``, commit 3a09aab rebuilt with
its own flow), with the flow's own extraction (``6_final.spef``, scaled to
maximum and minimum RC for the slow and fast corners) in place of
sign-off's SPEF. The rebuild repeats the release run through the tree stage
(98 hold buffers) but departs from it at global routing (117 diodes against
98), so its figures are near the release's but not equal to them.

.. list-table:: Core tree, rebuilt release 2.0 database, 4,914 sinks (ns)
   :header-rows: 1

   * - corner
     - skew, ``func`` and ``bist``
     - early spread, ``func`` and ``bist``
     - skew, ``shift`` and ``capture``
     - early spread, ``shift`` and ``capture``
     - latest sink, ``func``
   * - slow
     - 0.568
     - 0.820
     - 0.568
     - 0.821
     - 3.175
   * - typical
     - 0.385
     - 0.546
     - 0.385
     - 0.546
     - 2.062
   * - fast
     - 0.278
     - 0.388
     - 0.278
     - 0.389
     - 1.429

``bist`` runs ``clk_core`` through the same cells as ``func`` and gives the
same figures. In ``shift`` and ``capture`` ``test_clk`` enters through its
own pad and the other input of the same mux, which adds 11 ps to every sink
at the slow corner and leaves the skew alone. The early spread is larger by
a tenth of the earliest sink's latency (0.25 ns at the slow corner), as the
specification expects.

.. list-table:: Core groups at the slow corner, ``func`` (ns)
   :header-rows: 1

   * - group
     - sinks
     - earliest
     - mean
     - latest
     - spread
   * - 0
     - 1,250
     - 2.883
     - 3.020
     - 3.158
     - 0.275
   * - 1
     - 1,224
     - 2.752
     - 2.956
     - 3.175
     - 0.424
   * - 2
     - 1,190
     - 2.684
     - 2.922
     - 3.153
     - 0.469
   * - 3
     - 1,248
     - 2.607
     - 2.905
     - 3.084
     - 0.477

The remaining two sinks are the core shift-phase counter, at 2.894 ns.

Skew margin
^^^^^^^^^^^

The core skew is release 2.0's narrowest margin: 16 ps in rel-2.0
(0.584 ns) and 32 ps on the rebuilt database (0.568 ns). The group means
lie within 0.12 ns of each other, so the spread comes from inside the
groups. On the rebuilt database two branches set its ends:

- The latest sinks are ``u_core.u_qm.admit_ok[0]_reg`` and ``[3]`` of group
  1, at 3.175 ns, 0.22 ns after the core mean. Their stage buffer
  ``clk_core_group1_stage2`` (``sg13g2_buf_1``) stands at (1195, 1172) um,
  south of the link RAM, and hangs from the tree leaf
  ``clkbuf_leaf_37_clk_core_group1`` at (1165, 1448) um on the RAM's north
  side, whose five other loads lie within 40 um of it. That leaf net
  carries 0.184 pF of wire, and the stage buffer takes 0.28 ns against
  0.10 ns on the earliest branch. The branch is the tree stage's, not the
  ECO rounds'. The step for leaves behind a macro checks the tree
  builder's leaf buffers against their drivers, and not a gate or stage
  buffer against its leaf. The ``admit_ok`` registers were also the latest
  sinks of trial flow-2, on a branch past the middle RAMs
  (``runs/release_2_0.rst``).
- The earliest sinks are ``u_core.u_xbar.g_bank[2].u_slice.u_ram.rdata``
  registers of group 3, at 2.607 ns. Their stage buffer
  ``clk_core_group3_stage69`` hangs straight from the upper tree buffer
  ``clkbuf_5_23__f_clk_core_group3``, one stage short, and its leaf's
  delay buffer from the ECO rounds did not make up for it. Of the 1,242
  gates and stage buffers of the core tree, 21 hang from an upper tree
  buffer. Their inputs see the clock at 2.297 to 2.426 ns, against a mean
  of 2.53 ns for those below a leaf buffer, and 103 sinks sit below them.

Both are layout changes for the next all-layer layout, to the clock stage
(``flow/scripts/7_cts.tcl``):

- Check every gate and stage buffer against the leaf buffer that drives it,
  as the leaves are checked against their drivers, and give one across a
  macro a leaf on its own side of the macro.
- Put a leaf buffer above every gate and stage buffer that the tree
  builder hangs from an upper tree buffer, so that every one of them is
  the same number of stages below its group gate.

Without the 105 sinks below these two branches the spread on the rebuilt
database is 0.49 ns, so the two changes are worth about 0.08 ns and would
leave a margin of about 0.1 ns. This is an estimate from the figures
above, not a trial. The next sinks lie within 20 ps at the late end (the
unpacker's ``q_next`` registers of group 0, 3.158 ns) and 60 ps at the
early end. The rest lies in the trees themselves. At the inputs of the
gates and stage buffers the tree builder's trees spread by 0.28 to 0.37 ns
in groups 1 to 3 (0.14 ns in group 0), and the two stages below vary from
0.24 to 0.58 ns. The tree-leaf balance tried on flow-2 did not narrow such
a spread, so a margin much beyond 0.1 ns needs a tree built closer to
balance at its sinks.

Flow
----

.. list-table::
   :header-rows: 1

   * - target
     - script
     - database
     - work
   * - ``cts``
     - ``7_cts.tcl``
     - ``7_cts.odb``
     - muxes and gates placed, trunks, group trees, SRAM leaves, balance, setup and hold repair
   * - ``route``
     - ``8_grt.tcl``, ``9_route.tcl``
     - ``8_grt.odb``, ``9_route.odb``
     - global route, antenna repair, detailed route
   * - ``eco``
     - ``9_eco.tcl``
     - ``9_1_eco.odb``, ``9_2_eco.odb``
     - two rounds on the routed database: long clock nets split, setup and hold repair on extracted parasitics, design rules, incremental route
   * - ``eco``
     - ``9_rules.tcl``
     - ``9_3_rules.odb``
     - design rules on the second round's extracted wires: drivers strengthened where a net breaks a limit less 15%, touched nets rerouted, every limit checked on the new extraction
   * - ``finish``
     - ``10_finish.tcl``
     - ``6_final.odb``
     - fill cells, final database, DEF, netlists, extracted clock and timing report
   * - ``gds``
     - ``gds.py``
     - ``6_final.gds``
     - stream-out, seal ring, fill

The stages run on 14 threads (``BACKEND_THREADS``), which leaves a core for the rest of the host. Their stamps follow the
front half's: a hash of the scripts, the settings and the previous stage's
stamp.
