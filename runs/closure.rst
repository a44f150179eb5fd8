Closure runs
============

Run final-3 left five classes of misses at sign-off: setup (-0.030 ns),
core clock skew (0.71 ns), slew and capacitance at the link RAM's BIST
address, DRC in the supply pad links, and two own checks that could not
run. Three runs followed, all on 8 threads from the same synthesized
netlist, with the drop counter fix of commit 80cffe7 in the RTL.

- close-1 was built from the floorplan to the GDS with the scripts of
  commit 3adf65f (in a clone of that commit). It served to judge the new ECO
  stage and was timed by ``signoff run --only timing``. Its pad links still
  carry the via conflict described below.
- close-2 was built from synthesis to the GDS in one build folder with the
  flow scripts of commit 59d388f: the stages up to detailed routing ran
  once their last change had landed (commit 5538bc8), and the ECO rounds,
  finish and GDS ran again after the ECO fix of commit 59d388f. Every stage
  stamp equals the one that commit computes, so ``make signoff`` there
  rebuilds nothing. It gave the first SIGNOFF PASS, with the own clock-tree
  check failing on 0.680 ns of skew.
- close-3 is the closing run, with the flow scripts of commit c51e306.
  That flow changes the tree stage and a comment in
  ``flow/scripts/common.tcl``, so every stage ran again: floorplan to
  placement gave close-2's ``5_place.odb`` byte for byte, and the tree
  stage onwards ran in a clone of the commit on those files. ``make signoff`` then
  ran in the main checkout on that build folder at the same flow scripts
  and rebuilt nothing.

Parasitic corners
-----------------

Sign-off extracts the layout once with the kit's rules and cut resistances
and reads it at the slow corner with ``*C_UNIT 1.12 PF`` and at the fast
corner with 0.88. The flow repaired on nominal extraction before, which is
why run final-3 read +0.265 ns where sign-off read -0.030 ns. The flow now
scales its estimates and its extracted SPEF the same way in every scene
(``set_rc_corners`` and ``read_scaled_spef`` in ``flow/scripts/common.tcl``),
and its extraction sets the kit's cut resistances, which the estimates had
left at the platform's 2 ohm in the database. On run final-3's database the
flow then reads the link RAM's ``A_BIST_ADDR[0]`` at 0.855 ns, where
sign-off read 0.851 ns.

Two differences remain, both known:

- The flow reads the kit's standard-cell Liberty and sign-off reads the
  platform's copy. On run final-3's worst path the kit's reads 0.2 ns
  slower (``make reports`` on that layout: -0.227 ns with the kit's,
  -0.030 ns with the platform's, equal to sign-off). The flow is therefore
  pessimistic by that much at setup and by 0.04 ns at hold.
- Global-route estimates against extraction on run close-1: over 53,654
  signal nets the extracted wire capacitance totals 0.94 of the estimate;
  nets over 0.1 pF come out 12% above their estimate, nets under 10 fF at
  half of it. The estimates keep the platform's 2 ohm cuts, against the kit's
  20 ohm in extraction. We have not measured how much of the step below
  comes from the cut resistance.

Setup from stage to stage
-------------------------

The worst setup slack in ``func`` at the slow corner, from the flow's own
reports, and the worst slack over the write data pins of banks 1 and 3,
from ``scripts/reports/endpoint_slack.tcl`` on each stage's database
(placement estimates before detailed routing, extraction after, both at
sign-off's scale):

.. list-table::
   :header-rows: 1

   * - stage
     - final-3, design (nominal RC)
     - close-2, design
     - close-2, bank 1 and 3 write data
     - close-3, design
     - close-3, bank 1 and 3 write data
   * - placement (ideal clocks)
     - -0.019
     - -0.026
     - +0.182
     - -0.026
     - +0.182
   * - clock tree
     - -0.009
     - +0.049
     - +0.245
     - +0.041
     - +0.240
   * - global route, after repair
     - +0.091
     - +0.148
     - +0.214 (placement estimate)
     - +0.106
     - +0.207 (placement estimate)
   * - detailed route
     - -0.722
     - -0.554
     - -0.554
     - -0.340
     - -0.315
   * - ECO round 1
     - +0.088
     - -0.181
     - +0.144
     - -0.367
     - +0.213
   * - ECO round 2
     - +0.265
     - +0.146
     - +0.146
     - +0.089
     - +0.206
   * - sign-off (platform Liberty)
     - -0.030
     - +0.177
     - +0.303
     - +0.181
     - +0.370

The step at detailed routing is still there (0.45 ns in close-3, 0.70 ns
in close-2, 0.81 ns in final-3). It sits on the write path from room 1's packer to the banks on
the far edge: the write select leaves ``wr_req_reg`` (110 fF on an
``sdfrbpq_1``), passes six levels of ``buf_1`` fanout buffers (3.2 ns) and
then 11 ``buf_2`` repeaters (2.7 ns) into ``A_DIN[31]`` of bank 1. Both ECO
rounds take it from -0.554 ns to +0.146 ns, and sign-off reads +0.303 ns
on those pins with its Liberty; the first round changed 956
cells and the second 139, against 935 and 147 in final-3. In close-3 the
first round changed 966 cells and left the design at -0.367 ns: its
repair reads the routed database's extraction, where the nets of the
buffers it has just inserted have no parasitics yet (``EST-0027``), and
the incremental route then gave the bank 3 read path (``rdata[13]_reg``)
longer wires than repair assumed. The second round, on the new
extraction, changed 132 cells and ended at +0.089 ns.
Sign-off reads close-3 at +0.181 ns, worst at bank 1's ``rdata[26]_reg``
(the SRAM read path), and the write pins of banks 1 and 3 at +0.370 ns.
The second figure comes from a timing session of our own on sign-off's
slow-corner SPEF with sign-off's Liberty files; its worst path equals
sign-off's to the picosecond.

We kept the RTL as frozen. The path report gives no reason for a register
stage as long as the ECO closes it. A stage in the write word would take
one of the two cycles that the pipeline chart (7 cycles) leaves under the
9-cycle cut-through bound. Moving the write path onto
upper layers with strong repeaters by plan, or calibrating the global-route
estimate so that repair sees the step before detailed routing, is the next
step if a later change of the RTL or floorplan reopens it.

Clock tree after the ECO
------------------------

In run final-3 the flow's clock report put the latest core sinks in
group 1 at 3.07 ns. They are the BIST controller's registers, below bank 4:
the group 1 tree net ``clknet_5_24__leaf_clk_core_group1`` leaves its
buffer above the bank and reaches five leaf buffers under it. Routed, the net
is 1,365 um long (Metal4 802 um, Metal5 391 um, Metal3 166 um) for a
straight distance of about 460 um, carries 0.344 pF, and its far leaves see
a 0.53 ns edge.

The ECO now splits such a net: far loads whose edge is slow (0.3 ns for a
tree buffer, 0.2 ns for a register at the slow corner) and that lie more
than 200 um from the driver get a ``buf_16`` of their own. In close-1 the
buffer sat at the far loads' centre and was split again in the second
round; in close-2 it sits halfway and a net is split once. Neither moved
the latest group 1 sink: 3.085 ns in close-1 and 3.100 ns in close-2,
against 2.94 ns at the tree (estimate). The detour is the cause, and the
split leaves it in place. The fix belongs to the tree: a branch of its own
for the BIST controller's registers from the trunk, or the group 1 tree
routed over the bank on TopMetal1. Both need a run from the tree on.

The own ``clock_tree`` check on close-2's final database with sign-off's
parasitics (func mode, from the clock pad):

.. list-table::
   :header-rows: 1

   * - corner
     - core insertion, earliest / mean / latest (ns)
     - core skew (ns)
     - group 1 skew (ns)
   * - slow
     - 2.269 / 2.487 / 2.948
     - 0.680
     - 0.666
   * - typical
     - 1.467 / 1.611 / 1.971
     - 0.504
     - 0.503
   * - fast
     - 0.999 / 1.106 / 1.403
     - 0.404
     - 0.404

Insertion meets its 3.5 ns everywhere. Skew is 80 ps over the 0.6 ns at the
slow corner, and only group 1 comes near it; without group 1's BIST branch
the largest group skew is 0.477 ns (group 2). Sign-off's ``clocks`` check,
which judges clock-pin slew and the registers on port paths, passes.

Run close-3: the clock tree
---------------------------

Read on close-2's database, the detour was not round bank 4, as the
paragraphs above say, but round the descriptor RAM. The tree builder put
``clkbuf_5_24__f_clk_core_group1`` and its sibling ``clkbuf_5_25`` at
(1,426, 1,440) and (1,431, 1,425) um, just north of the descriptor RAM
(1,350 to 1,587 um in x, 1,224 to 1,415 um in y), and hung from them the
eight leaves of the BIST controller at y = 635 to 672 um, south of it and
just above bank 4. Metal4 cannot cross the RAM and TopMetal1 over it is
mostly supply, so before the ECO the routed net ran east to x = 1,728 um
and down Metal4 beside the RAM. Measured on close-2's final database with
sign-off's slow-corner SPEF, those leaves' inputs arrived 0.58 ns after
the input of ``clkbuf_5_24``, through the ECO's split buffer, where one
leaf stage below a level-5 or level-6 buffer takes about 0.25 ns elsewhere
in the tree.

The other end of the spread was a buffer stage. The earliest core sinks
(2.269 ns against a mean of 2.487 ns) were single registers that the tree
builder had left on level-5 and level-6 nets beside the leaf buffers they
feed, which the old sink move kept because their edge was sharp.

The tree stage now does two things after the tree is built (commits
917570f and c51e306, ``doc/clocking.rst``). Sinks on any net that also
drives tree buffers move to the nearest leaf with room (105 sinks). A leaf
more than 300 um from its driver, with a macro inside the box between
them, counts as behind a macro; such leaves are clustered, and each
cluster gets a branch from its group's nearest upper tree net that has an
L-shaped way keeping 20 um from every macro and is early enough, with a
repeater every 300 um, then delay cells until the branch reaches the
group's mean leaf latency. In close-3 the rule found 16 leaves and built
six branches; group 1's eight BIST leaves hang from the group's root
driver through two repeaters down the column gap between the queue
manager RAMs, with two ``buf_2`` in front.

Two trials on close-2's placed database judged the rule before the run,
both with the tree built and measured on global routes (slow corner,
func, from the clock pad):

.. list-table::
   :header-rows: 1

   * - tree
     - core skew, placement estimate (ns)
     - core skew, global-route estimate (ns)
     - latest sinks on global routes
   * - close-2 (commit 59d388f)
     - 0.367
     - --
     - --
   * - trial tree-a (commit 917570f): a leaf counts only when a macro crosses both L-shaped ways
     - 0.180
     - 0.396
     - two BIST leaves left on ``clknet_5_24``, whose L-shaped way ran 7 um beside the link RAM; global routing still took the net round the descriptor RAM (0.34 ns on that net against 0.18 ns estimated)
   * - trial tree-b (commit c51e306): a macro in the box, ways kept 20 um from macros
     - 0.180
     - 0.212
     - BIST leaves at 2.497 ns against a mean of 2.413 ns

The figures of run close-3, at the tree stage with placement estimates
(``reports/7_cts_clock_repaired.rpt``), on the routed database before the
ECO with the flow's slow-scaled extraction, and at the end from the flow's
final report and from the own check on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - point
     - core skew, slow (ns)
     - earliest / latest core sink (ns)
   * - tree stage, placement estimate (from the port)
     - 0.180
     - 2.652 / 2.833
   * - detailed route, before the ECO, flow extraction at sign-off's slow scale (from the pad)
     - 0.437
     - 2.283 / 2.720
   * - final database, flow extraction (``10_clock.rpt``, from the port)
     - 0.447
     - 2.412 / 2.859
   * - final database, own ``clock_tree`` check, sign-off SPEF (from the pad)
     - 0.447
     - 2.260 / 2.707

The own check puts the typical corner at 0.317 ns and the fast corner at
0.238 ns, and the insertion at 2.707 ns at most, so both of its bars are
met at every corner. Sign-off's own clock figure reads 0.424 ns.

The latest sinks are four registers of room 3's packer on one group 3
leaf (``clknet_leaf_60_clk_core_group3``) north of the link RAM, 282 um
from its driver on the RAM's south side, just under the rule's 300 um,
then bank 6's SRAM. The earliest are three registers of the tag engine's
strip unit on ``clknet_leaf_56_clk_core_group2``, the one leaf of group
2's second branch, 0.21 ns ahead of the group mean: the stage set the
branch's delay on placement estimates, which read its long wire slower
than the routed upper-layer wire. The BIST branch sits at its group's
mean: its registers arrive at 2.478 to 2.492 ns against group 1's mean of
2.479 ns. That figure comes from a timing session of our own on the same
SPEF and views, whose earliest sink equals the check's to the picosecond.
Balancing the branches on global-route estimates, and a lower distance
bar, would take both tails in; neither is needed for the 0.6 ns bar.

Design rules
------------

The ECO ends with a sweep over the slow scenes: a buffer or inverter over
its slew or capacitance limit is swapped for a stronger one, and any other
gate gets one ``buf_8`` beside it for the whole net. In close-1 the sweep
buffered the failing load pin instead, and each of three passes stacked
another buffer in front of the same pin, which cost 0.37 ns on the worst
path after the first round; in close-2's first attempt it did the same
behind an SRAM output (0.40 ns). Both are fixed in commit 59d388f.

Supply pad links
----------------

Where a pad's link strip lands on a core TopMetal1 strap, the grid's own
TopVia2 array from that strap to the TopMetal2 ring lay under the link's
array, 0.95 um apart and partly merged. We streamed the ten pad windows
(each pad with 150 um around it) of the placed grid and ran the kit's
TopVia2, TopMetal2 and TopVia1 tables on them:

.. list-table::
   :header-rows: 1

   * - windows of
     - TV2.b
     - TV2.a
     - markers away from the windows' cut edges
   * - the grid of commit eb206b6
     - 178
     - 518
     - 178 TV2.b and 140 TV2.a
   * - the grid of commit 7ee52b4
     - 0
     - 378
     - none

The link now leaves out every via within TV2.b's 1.06 um of a TopVia2
already on the net. The remaining markers lie on the windows' cut edges,
where clipping cuts vias and wires.

Sign-off of run close-2
-----------------------

``make signoff SIGNOFF_ARGS=--record`` on close-2's layout (commit 59d388f's
flow, the bench of commit c6b86a4; 70 minutes, DRC the longest at
3,252 s):

::

    PASS  slack        75 of 75 items passed, 562 s
    PASS  electrical   37 of 37 items passed, 553 s
    PASS  clocks       20 of 20 items passed, 598 s
    PASS  lvs          22 of 22 items passed, 1495 s
    PASS  drc          3 of 3 items passed, 3252 s
    PASS  faults       4 of 4 items passed, 369 s
    SIGNOFF PASS madiun: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - final-3
     - close-2
   * - setup, func and bist, slow (ns)
     - -0.030
     - +0.177 (``rdata[13]_reg`` of bank 3)
   * - setup, shift and capture, slow (ns)
     - met
     - +0.542
   * - hold, every mode, fast (ns)
     - met
     - +0.101 (bank 0 ``A_DIN[40]``)
   * - slew, capacitance, fanout
     - link RAM BIST address 0.85 ns, one buffer at 355 fF
     - met
   * - DRC
     - 1,512 off-grid TopVia2, 50 off-grid TopMetal2, 70 TV2.a, 178 TV2.b
     - clean (1,068 recommended exit-length markers where bond pads meet their pad cells, inside the kit's cells, not counted)
   * - LVS
     - pass
     - pass
   * - power at the workload (mW)
     - 113.4
     - 114.3
   * - cell area (um2)
     - 910,094
     - 927,492

The project's own checks on the same layout, run by ``make signoff`` after
the sign-off command:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``, ``check-chains``, ``check-pinout``
     - pass (44, 90 items; the pinout equals the final database's)
   * - ``scan_sim``
     - pass: 16 chains, 6,574 flops, flush, load, capture and unload
   * - ``bist_sim``
     - pass: done after 5,130 core cycles, pass bit set
   * - ``four_state``
     - pass: synthesized and final netlists, 0 of 3,241 judged signals unknown after reset
   * - ``clock_tree``
     - **fail**: skew 0.680 ns at the slow corner (above), insertion 2.948 ns
   * - ``clock_slew``
     - not applicable: the SDC sets no clock-path slew limit
   * - ``hold_buffers``
     - 1.02% of standard-cell area (580 cells)
   * - ``utilization``
     - 51.57% starting utilization
   * - ``tm2_spacing``
     - no TopMetal2 gap under 5 um beside a wide line
   * - ``shift_ir``
     - VDD 0.100%, VSS 0.101% at 1.25 times 15.91 mW of shift power

Close-2 was therefore signed off by the sign-off command, and not by the
project's own bar: the core clock skew stayed open in ``signoff/pending``.

Sign-off of run close-3
-----------------------

``make signoff SIGNOFF_ARGS=--record`` in the main checkout on close-3's
build folder (flow scripts of commit c51e306). It rebuilt no stage, the
sign-off command took 48 minutes (DRC the longest at 2,625 s) and the whole
target 66:

::

    PASS  slack        75 of 75 items passed, 295 s
    PASS  electrical   37 of 37 items passed, 288 s
    PASS  clocks       20 of 20 items passed, 475 s
    PASS  lvs          22 of 22 items passed, 1258 s
    PASS  drc          3 of 3 items passed, 2625 s
    PASS  faults       4 of 4 items passed, 284 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS madiun: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS clock_tree: insertion 2.707 ns at slow_1p08V_125C (limit 3.5), skew 0.447 ns at slow_1p08V_125C (limit 0.6), func mode, extracted parasitics
    own checks passed
    make signoff passed

.. list-table::
   :header-rows: 1

   * - figure
     - close-2
     - close-3
   * - setup, func and bist, slow (ns)
     - +0.177 (``rdata[13]_reg`` of bank 3)
     - +0.181 (``rdata[26]_reg`` of bank 1, from ``A_DOUT[26]``)
   * - setup, shift and capture, slow (ns)
     - +0.542
     - +0.717
   * - hold, every mode, fast (ns)
     - +0.101 (bank 0 ``A_DIN[40]``)
     - +0.118 (``select_issue[28]_reg`` to ``select_issue[0]_reg/SCD`` in the crossbar)
   * - core clock skew, own check, slow / typical / fast (ns)
     - 0.680 / 0.504 / 0.404
     - 0.447 / 0.317 / 0.238
   * - core insertion, latest, slow (ns)
     - 2.948
     - 2.707
   * - clock pin slew, typical (ps)
     - within 150
     - 63 worst
   * - slew, capacitance, fanout
     - met
     - met
   * - DRC, LVS
     - clean, pass
     - clean, pass
   * - power at the workload (mW)
     - 114.3
     - 114.4
   * - cell area (um2)
     - 927,492
     - 926,204
   * - hold buffers (own check)
     - 1.02%, 580 cells
     - 0.95%, 536 cells

The project's own checks on close-3's layout, run by ``make signoff`` after
the sign-off command, all pass:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan``, ``check-chains``, ``check-pinout``
     - pass (44, 90 items; the pinout equals the final database's)
   * - ``scan_sim``
     - pass: 16 chains, 6,574 flops, flush, load, capture and unload
   * - ``bist_sim``
     - pass: done after 5,130 core cycles, pass bit set
   * - ``four_state``
     - pass: synthesized and final netlists, 0 of 3,241 judged signals unknown after reset
   * - ``clock_tree``
     - pass: skew 0.447 ns at the slow corner, insertion 2.707 ns
   * - ``clock_slew``
     - not applicable: the SDC sets no clock-path slew limit
   * - ``hold_buffers``
     - 0.95% of standard-cell area (536 cells)
   * - ``utilization``
     - 51.57% starting utilization
   * - ``tm2_spacing``
     - no TopMetal2 gap under 5 um beside a wide line
   * - ``shift_ir``
     - VDD 0.100%, VSS 0.103% at 1.25 times 15.90 mW of shift power

The hand-off views were written and read back and the reports by mode
were written from the same database (``runs/reports_close3.rst``). Run
close-3 is signed off by the sign-off command and by the project's own
checks, and ``signoff/pending`` is empty.

