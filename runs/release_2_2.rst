Release 2.2
===========

Release 2.2 is a new all-layer layout with three RTL mends (C1, C2 and C6
in the design review), starting utilization counted on the netlist that
placement starts from (C3) and core skew with OCV (C4). It is not signed off
yet. The first release run (rel-2.2) failed sign-off on five TopMetal2
spacing markers at the pad links and on two recorded figures; both are
mended. The second (rel-2.2b, in two starts) passed DRC and failed
``electrical`` at one SRAM input, mended by a design-rule stage on the
extracted wires. The third (rel-2.2c) ended with its session. The fourth
(rel-2.2d), with the cut-through start's mend, failed ``faults`` on a
fault that could not run in the project's copy and ``record`` on core
power; both are mended after it. The runs up to rel-2.2c ran on the host
of ``runs/release_2_1.rst`` with the back end on 8 threads (4 for c1);
rel-2.2d and its profiles ran on another host (its ``build/host.txt``:
``host cpu "AMD EPYC" family 25 model 1 stepping 1, cores 15``, against an
Intel Xeon family 6 model 85 for release 2.1), with the back end on 14
threads.

Directed runs
-------------

``tests/directed/run.sh`` on release 2.1's RTL, then on the present RTL
(commit 34c3cda), each with the models of a sign-off bench build:

.. code-block:: text

   release 2.1:
   FAIL cut-through rate rule: 13 of 31 retrain spacings, 0 of 31 room and 16 of 27 uplink rate-write offsets failed
   FAIL uplink enable: no answer to request 2 (write of 0000000f to register 01) within 3000 cycles of its end
   present:
   PASS cut-through rate rule: 31 retrain spacings, 31 room and 27 uplink rate-write offsets
   PASS uplink enable: requests answered with bit 0 clear and set, data stopped and counted while clear

On release 2.1 the failing spacings leave by cut-through at rate 16 and end
after 84 of 1,396 bytes with an inverted FCS (``TX_ERRORS(2)`` = 1). With the
mend the frame is stored at 16 for spacings up to 264 and goes by cut-through
at 4 from 280 on, every FCS good. The room case (a ``RATE(2)`` write that
reaches the room at its frame boundary) passes on both and guards against a
regression only. Each run takes about a minute (build 45 to 56 s).

The first form of the mend (a7e59a3) held the egress rate from the pick. It
passed the main bench and the directed runs, but the 6-bank ``banks`` run of
the locked bench failed on it (``port 0 frame of 1411 bytes ... follows rate
4, expected one of 16``): a stored frame picked long before a rate change left
at the old rate. The second form (34c3cda) holds the rate only from the
threshold through a cut-through frame. With the hold taken out (fault
``cut_through_rate_undone``) one spacing of 31 fails, at 280; the window in
which the defect shows is narrow at the pins, which is a weakness of that
fault's test.

Synthesis of the present RTL: 28,548 cells (+201 on release 2.1), 6,623 flops
(+31), 590 clock gates (+8).

Trial t1: release 2.1 at the 2,660 um die
-----------------------------------------

Release 2.1's RTL and flow (commit 03ad042) with ``LAYOUT_SOURCE=flow
DIE_SIZE=2660``, to GDS, as the baseline of the new checks. One tie per tied
pin (4,562 ties). Figures from the flow's reports and, for the tree, the new
``clock_tree`` check with sign-off's parasitics (``signoff run --only
parasitics`` on its final database):

.. list-table::
   :header-rows: 1

   * - figure
     - t1
   * - starting utilization, new count (ties one per pin)
     - 52.65%
   * - hold buffers at the tree stage
     - 98
   * - detailed route
     - 2,774 s, 0 markers, 147 diodes
   * - ECO rounds
     - 3,981 s and 3,194 s; 1,462 and 446 cells changed
   * - worst setup and hold after the ECO rounds (flow extraction)
     - +0.139 ns (``func`` slow), +0.031 ns (``func`` fast)
   * - core insertion, slow
     - 3.365 ns
   * - late-derated spread, slow
     - 0.503 ns
   * - skew with OCV, slow / typical / fast
     - **0.666** / 0.459 / 0.324 ns

The pair at the slow corner is ``u_core.u_tag.u_regs.rx_rate[7]_reg``
(group 0, late) and ``u_core.g_path[1].u_pack.wr_addr[6]_reg`` (early),
parting at the trunk's last buffer ``clk_core_trunk_4`` (1.150 ns late,
1.038 ns early). Release 2.1's tree misses the limit with OCV by 66 ps on
this layout, as expected from release 2.0's 0.820 ns without the common path
removed.

Tree-stage trial c1: delay cells ahead of early bottom stages
-------------------------------------------------------------

The clock stage of the present flow on t1's placed database. The bottom
balance (``CTS_BOTTOM_WINDOW`` 0.15 ns) put 465, 50 and 0 delay cells in
three rounds. From the stage's own report and the ``clock_tree`` check with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - t1 tree stage
     - c1
   * - core spread, stage report (from the port)
     - 0.405 ns
     - 0.245 ns
   * - latest sink, stage report
     - 3.480 ns
     - 3.486 ns
   * - skew with OCV, ``clock_tree``, slow, placement parasitics
     - 0.610 ns
     - 0.528 ns
   * - late-derated spread, same
     - 0.464 ns
     - 0.374 ns

c1 made its cells with ``insert_buffer``, about a second each. The flow now
makes them in the database directly, which took seconds for 1,685 cells in
a test on c1's database.

Trial t2: the present flow
--------------------------

The flow of commit 047654a (ties shared, die 2,660 um, bottom balance) with
the first form of the rate mend (a7e59a3's RTL), from an empty build folder.

.. list-table::
   :header-rows: 1

   * - figure
     - t2
   * - tie cells after sharing (8 pins within 150 um)
     - 680 of 4,562
   * - starting utilization (floorplan check on ``5_1_gpl.odb``)
     - 51.94% (cells 628,314 um2 with 670 ties, spares 8,230 um2, macros 1,291,438 um2, core 3,711,665 um2)
   * - bottom balance at the tree stage
     - 340, 133, 12 and 0 cells, 485 in all
   * - hold buffers at the tree stage
     - 202 (0.40% of cell area)
   * - clock stage
     - 4,020 s, of which about 18 min are the 1,080 early-leaf buffers placed with ``insert_buffer``
   * - skew with OCV at the tree stage, ``clock_tree``, placement parasitics
     - 0.547 ns (spread 0.400 ns, insertion 3.245 ns)

After detailed routing (3,318 s, 0 markers) and before the ECO rounds,
``clock_tree`` with sign-off's parasitics of ``9_route.odb`` gives 0.648 ns
of skew with OCV at the slow corner (late-derated spread 0.490 ns, insertion
3.206 ns), which fails. The earliest sink,
``u_core.g_port[2].u_port.u_rx_drop_sync.u_toggle_sync.meta_reg``, sits below
``clk_core_group2_stage28``, whose other leaves are late, so the bottom
balance cannot delay that stage at the tree stage.

The first ECO round balances again on the extracted wires: 8 group balance
buffers, 430 leaf sizes changed, 49 leaves delayed and 601, 139 and 3 delay
cells ahead of early bottom stages in three rounds (743 in all). On
``9_1_eco.odb`` with sign-off's parasitics (run m91: ``signoff run --only
parasitics`` on that database, then ``make check-clock-tree``),
``clock_tree`` passes:

.. code-block:: text

   corner                 skew     spread  insertion
   slow_1p08V_125C    0.539 ns   0.364 ns   3.267 ns
   typ_1p20V_25C      0.332 ns   0.221 ns   2.079 ns
   fast_1p32V_m40C    0.241 ns   0.166 ns   1.427 ns

The earliest sink is then ``u_core.g_port[1].u_port.u_tx_queue.entry[8][4]_reg``
(2.903 ns late) and the latest ``u_core.g_port[2].u_port.u_tx_queue.entry[5][3]_reg``
(3.267 ns). The second ECO round of t2 did not finish (the session that ran
it ended), so t2 has no final database, timing or sign-off. A balance of
the leaf buffers below the stages (test c6 on t2's tree-stage database,
placement parasitics) found no leaf to delay once three rounds of the
bottom balance had run, and is not in the flow.

The utilization margin is 0.06% (about 2,200 um2), and the present RTL adds
0.5% of cell area over release 2.1's; the second form of the mend was not
placed.

The fault entries of the two mends (run flt)
--------------------------------------------

Before the release run, sign-off's ``faults`` check was run with only the
two new entries (``cut_through_rate_undone`` and ``uplink_enable_undone``,
each with ``make directed`` as its command), in a scratch clone whose
configuration held just those two, on trial t1's final database: 2 of 2
passed in 742 s. Each patched copy built its own sign-off bench for the
pad, clock and SRAM models first, as ``make directed`` does in an empty
build.

Recorded figures (runs rec-m91 and rec-m91b)
--------------------------------------------

Sign-off's ``record`` compares a run's main figures with
``runs/signoff.csv`` within 2%. The file held release 2.0's rehearsal, and
the 2,660 um die alone moves the core area by 2.0%, so the figures that the
new layout moves were renewed before the release run, with ``signoff run
--record`` on t2's database after its first ECO round (the folder of run
m91, with ``9_1_eco.odb`` as its final database and t2's synthesized
netlist):

- rec-m91, ``--only size,placement,routing,power,record --record``: synth
  cells 28,552, die 7.0756e6 um2, core 3.7117e6 um2, cells 875,629 um2,
  wire length 4.193e6 um, power 85.05 mW;
- rec-m91b, ``--only power,goals,record --record``: core power 38.15 mW
  (the goals that need other checks' figures could not be judged in that
  run and reported errors; only its recorded figures are used).

Against release 2.0's rehearsal these are +1.5% die, +2.0% core area,
-0.8% cell area, -2.9% wire length, +4.6% power and +10.8% core power
(clock network 22.82 mW against 19.22 with the tree's 1,300 or so delay
cells). The bench figures, the slack figures (setup +0.198 ns, hold
+0.092 ns) and the endpoint and exception counts stay release 2.0's: t2 has
no final database to time, so ``record`` judges the release run's slack
against release 2.0's within 0.174 ns (2% of the period).

Release run (run rel-2.2)
-------------------------

Run rel-2.2 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
e2325e6, with ``build/`` an empty folder, in one start and at the default
thread counts (8 for placement and routing), on the host of
``runs/release_2_1.rst``. The clone's parent folder held a link to the
customer's locked files for sign-off's ``lock`` check. It started at 04:41
UTC. Two earlier starts were stopped: the first (46a2836) failed in detailed
placement (DPL-0033, port 1's spare cluster on grid cluster 3, mended in
cbf2d5b), and the second (cbf2d5b) was stopped in its clock stage once it
was clear that ``record`` would compare it with release 2.0's areas (mended
in e2325e6, section above).

Stages, from the run's log and stage reports:

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis to placement
     - about 10 minutes; port 1's spare cluster moved up one row (FLW-0198); 54 clusters, 486 spare cells and their ties, 8,230 um2
   * - clock stage
     - 3,065 s (t2: 4,020 s); 1,332 leaf sizes changed, 1,027 early leaves delayed, 365 bottom delay cells (253, 108, 4, 0), 36 balance buffers, 158 hold buffers (0.31% of cell area)
   * - global route
     - 488 s, 0 congested cells, 101 diodes
   * - detailed route
     - 2,199 s, 0 markers, 0 nets over the antenna ratio
   * - first ECO round
     - 6,346 s; 9 group balance buffers, 476 leaf sizes changed, 77 leaves delayed, 1,483 bottom delay cells (1,128, 353, 2), 237 hold buffers, 75 design-rule drivers; 2,885 cells changed, 4,568 nets rerouted, 0 markers; flow extraction: setup +0.078 ns (``func`` slow), hold +0.025 ns (``func`` and ``capture`` fast)

Skew with OCV by the ``clock_tree`` check with sign-off's parasitics of the
intermediate databases (``signoff run --only parasitics`` on a folder that
names the database as its final one, runs r9 and e1, outside the release
run):

.. list-table::
   :header-rows: 1

   * - database
     - skew with OCV, slow
     - late-derated spread
     - insertion
   * - ``9_route.odb`` (run r9)
     - 0.634 ns (fails)
     - 0.474 ns
     - 3.230 ns
   * - ``9_1_eco.odb`` (run e1)
     - 0.505 ns
     - 0.327 ns
     - 3.284 ns

After the first round the earliest sink is ``u_core.u_qm.r_frame[23]_reg``
(2.957 ns) and the latest
``u_core.g_port[3].u_port.u_tx_queue.write_bin[2]_reg`` (3.284 ns).

The rest of the run, from its log:

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - second ECO round
     - 5,279 s; 4 group balance buffers, 195 leaf sizes changed, 9 leaves delayed, 86 bottom delay cells, 3 design-rule drivers; 479 cells changed, 837 nets rerouted, 0 markers
   * - finish and GDS
     - 103 s and 1,179 s; 126,902 fill cells
   * - sign-off
     - 63 minutes (DRC 3,006 s and LVS 2,364 s the longest)
   * - own checks, hand-off views and reports
     - 33 minutes

The run took 6 h 54 min (04:41 to 11:35 UTC) and ended with

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3006 s
           fail rule/TM2.b: 5 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 μm.' at (353.78, 1488.88) in madiun, (2326.90, 1339.21) in madiun, (2326.90, 1344.11) in madiun and 2 more
   FAIL  record       19 of 21 items passed, 0 s
           fail core_power_mw: 39.655, recorded as 38.151 (within 0.763)
           fail excepted_endpoints: 25252, recorded as 24580 (within 0.02)
   SIGNOFF FAIL madiun (not signed off): 29 passed; failed: drc, record; not applicable: frozen, rebuilt, levels
   make signoff failed: signoff

Every other check passed, LVS 22 of 22, timing 75 of 75 and faults 8 of 8
among them. The picture of its final database is ``runs/layout_rel_2_2.png``
(``scripts/reports/layout_picture.tcl``). The own checks, the hand-off views and the reports ran after
the verdict and passed:

.. list-table::
   :header-rows: 1

   * - figure (run rel-2.2)
     - value
   * - setup, ``func`` and ``bist`` slow / ``shift`` and ``capture`` slow
     - +0.136 ns / +0.505 ns
   * - hold, ``func`` fast
     - +0.037 ns
   * - skew with OCV, slow (``clock_tree``)
     - 0.511 ns (limit 0.6), insertion 3.330 ns, late-derated spread 0.330 ns
   * - starting utilization (``utilization``)
     - 51.97% (limit 52%)
   * - hold buffers
     - 558 cells, 1.04% of cell area
   * - power, sign-off
     - 86.55 mW; core 39.66 mW (clock 24.24, flops 9.71, logic 3.21, SRAMs 2.50), pads 46.89 mW
   * - IR drop, sign-off
     - 0.33%
   * - directed runs
     - cut-through rate rule and uplink enable pass
   * - mutants
     - survivors 16, 31, 98 and 102

DRC markers at the pad links
----------------------------

The five markers lie where a horizontal grid strap on TopMetal2 reaches the
ring beside a pad link of its own net, at the left VSS pad and a right VDD
pad. The link's strips were laid across the pad's free stretch with only the
other net's straps kept out, so a strap of the same net could end up just
beside a strip:

.. code-block:: text

   left VSS pad:  strip 1471.28 to 1488.50, strap 1489.26 to 1494.06 (y, um), 0.76 um apart
   right VDD pad: strips end at 1339.16 and start at 1344.16, strap 1339.26 to 1344.06, 0.1 um each side

The 2,660 um die moved the pads against the 100 um strap pitch, which is why
release 2.1's layout had no such pair. The floorplan check measured only the
wide-line rule (TM2.bR) between supply shapes, and the GDS check
``tm2_spacing`` does the same, so neither saw a 0.76 um gap beside a 4.8 um
strap.

The mend (e0d6b15) lets such a strap join one strip as one piece of metal
and keeps it 5 um from every other strip, cutting the stretch into parts and
laying the strips again where it would not. The floorplan check gained an
item for the minimum space between top-metal supply shapes (TM1.b 1.64 um,
TM2.b 2 um), with a fault (``supply_space``) that places a strip 1 um from a
strap. On rel-2.2's placed database the new item fails:

.. code-block:: text

   TopMetal2 VDD and VDD 0.10 um apart at (2319.4, 1344.16) and (325.28, 1339.26)
   TopMetal2 VDD and VDD 0.10 um apart at (2319.4, 1320.83) and (325.28, 1339.26)
   TopMetal2 VSS and VSS 0.76 um apart at (300.0, 1471.28) and (346.28, 1489.26)
   FAIL  top-metal supply shapes keep the minimum space (112 shapes, 3 too close)

and on the new grid (run t24: the flow through global placement from
rel-2.2's floorplan) the floorplan check passes 45 of 45 and
``make check-floorplan-faults`` catches every fault. Four links changed:

.. list-table::
   :header-rows: 1

   * - pad
     - rel-2.2 metal
     - new metal
   * - ``u_pad_vdd_right0``
     - 55.0 um in 3 strips
     - 53.8 um in 3 strips
   * - ``u_pad_vdd_right1``
     - 55.0 um in 3 strips
     - 45.2 um in 3 strips
   * - ``u_pad_vss_left0``
     - 34.4 um in 2 strips
     - 30.2 um in 2 strips
   * - ``u_pad_vss_top1``
     - 46.2 um in 3 strips
     - 29.0 um in 2 strips

The check measures shapes that do not touch. A notch inside one piece of
metal is left to sign-off's DRC of the final layout.

The kit's extra rules, which a release of over 10,000 cells leaves out, ran
on rel-2.2's GDS in a run of their own (run drc-extra-rel22c, ``signoff run
--only drc`` without ``--release``, 5,089 s). They found the same five TM2.b
markers and nothing else.

The two ``record`` misses came from figures renewed on trial t2's first ECO
database, which had fewer delay cells in the tree than the release run's
final one. ``runs/signoff.csv`` was renewed with ``signoff run --record``
on rel-2.2's final database (run rec-rel22c, ``--only
size,placement,routing,power,slack,exceptions,constrained,goals,record``;
``goals`` could not judge the bench figures in that run and reported an
error, and only its recorded figures are used): core power 39.66 mW,
excepted endpoints 25,252, setup +0.136 ns, hold +0.037 ns, cells 884,810
um2, wire length 4.174e6 um, power 86.55 mW.

Second release run (run rel-2.2b)
---------------------------------

Run rel-2.2b is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
e0d6b15, ``build/`` empty, default threads, started at 17:29 UTC on
2026-12-29 on the same host. Its first start ended at 21:33 UTC with the
session that had started it, three minutes into the second ECO round (the
round's log stops there and no process was left). It was started again in
the same clone and ``build/`` at 21:55 UTC with the same command; the stamps
of every earlier stage were unchanged, so it went on from the first round's
database. So rel-2.2b is two starts, not the one start that a release run
asks for. Its stages, from its two logs and stage reports (other runs shared
the host during the clock stage, the detailed route and the second round):

.. list-table::
   :header-rows: 1

   * - stage
     - rel-2.2b
     - rel-2.2
   * - power grid
     - four links cut around a strap of their own net (run t24's figures)
     - links as laid before the mend
   * - placement
     - 54 spare clusters, 486 spare cells, 8,230 um2; 678 shared ties
     - the same
   * - clock stage
     - 3,526 s; 1,332 leaf sizes, 1,027 early leaves, 365 bottom delay cells, 158 hold buffers
     - 3,065 s; the same counts
   * - global route
     - 576 s, 101 diodes
     - 488 s, 101 diodes
   * - detailed route
     - 2,721 s, 0 markers
     - 2,199 s, 0 markers
   * - first ECO round
     - 7,300 s; 1,548 bottom delay cells, 271 hold buffers; 2,999 cells changed, 4,736 nets rerouted, 0 markers; flow extraction: setup +0.086 ns, hold -0.013 ns (``func`` and ``capture`` fast)
     - 6,509 s; 1,483 bottom delay cells, 237 hold buffers; 2,885 cells changed, 0 markers; setup +0.078 ns, hold +0.025 ns
   * - second ECO round (second start)
     - 4,172 s; 74 bottom delay cells, 64 hold buffers; 491 cells changed, 857 nets rerouted, 0 markers; flow extraction: setup +0.139 ns, hold +0.072 ns
     - 5,279 s; 86 bottom delay cells; 479 cells changed, 0 markers
   * - finish, GDS
     - 72 s, 717 s
     - 103 s, 1,179 s

The two runs agree up to the global route and part ways after it, where the
changed links move the routes of nearby pad nets. In the first ECO round the
bottom balance and the repairs took about 85 of the 120 minutes, and the
detailed route the rest. The second round repaired the first round's hold
miss.

Sign-off of rel-2.2b, from its log (``signoff 1.6d``):

- ``drc`` 3 of 3 (2,252 s): the mended pad links give no marker, where
  rel-2.2 had five TM2.b markers. ``lvs`` 22 of 22, ``slack`` 75 of 75,
  ``grid`` 11 of 11, ``ir`` 2 of 2, ``power`` 5 of 5, ``bench`` 17 of 17,
  ``gatesim`` 24 of 24, ``goals`` 3 of 3, and every other check up to
  ``goals`` passed.
- ``electrical`` failed, 33 of 37, the same pin in all four modes:

  .. code-block:: text

     fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_qm.u_desc_ram.u_macro/A_BIST_ADDR[1] 0.7626 ns (at most 0.5952)

- After ``goals`` the run was ended by a kill of its process group, which
  was aimed at another release run (of ff06e25, which would have repeated
  rel-2.2b) that had been started from the same shell and so shared the
  group. ``record``, the project's own checks, the hand-off views and the
  reports did not run, and no verdict line was written. With ``electrical``
  failed the verdict would have been SIGNOFF FAIL.

Cause of the slew miss
----------------------

A probe (committed as ``tests/probes/pin_slew.tcl`` with propagated clocks
added; the run below had ideal ones, which leave data slews alone; the final
database, the four modes at the slow corner, sign-off's typical SPEF at the
flow's 1.12 scale) gives the path into the pin:

.. code-block:: text

   u_core.u_bist.bist_addr[1]_reg/Q   -> hold16437 (dlygate4sd3_1) -> load_slew12284 (buf_4)
   -> wire12278 (buf_4) -> fanout12272 (buf_4) -> wire12277 (buf_8) -> fanout16183 (buf_2)
   -> load_slew16705 (buf_1, fanout 4, 0.09 pF, slew 0.57 ns at X)
   -> u_core.u_qm.u_desc_ram.u_macro/A_BIST_ADDR[1]  slew 0.76 ns, limit 0.60

``load_slew16705`` stands at (1193.8, 1455.3) um and its net spans 310 um
to two antenna cells, a buffer and the SRAM pin 220 um below. It and five
more ``sg13g2_buf_1`` (``fanout16724``, ``fanout16710``, ``fanout16704``,
``wire16708``, ``load_slew16715``) come from the second round's last
``repair_design``, which runs after hold repair. The round reads the
extracted wires of its input from SPEF, and a net that it creates or splits
has no parasitics in that session: ``repair_design`` and the round's
design-rule sweep saw only the pins on these nets. Once routed and
extracted, the five others read 0.80 to 1.39 ns against the flow's 0.75 ns
bound on standard-cell pins, which sign-off does not apply; only the SRAM
pin failed sign-off. Release 2.0's rebuilt layout (run base-1-signoff)
failed the same check at ``A_BIST_REN`` pins (0.743 ns); whether from the
same cause was not checked.

Mend: design-rule stage on the extracted wires (trial t25)
----------------------------------------------------------

Stage ``9_3_rules`` (``flow/scripts/9_rules.tcl``, d7234ca) starts from the
second round's database, where every net is routed, and reads its
extraction. A driver whose net breaks a limit takes a stronger cell: the
SDC's 0.75 ns slew bound and the capacitance limits on standard-cell pins,
and each SRAM input's Liberty slew limit less 15% (0.506 ns). The touched
nets are rerouted, the new database extracted, and the stage stops with an
error if a pin is over a limit. It does not mend the rounds' blind spot; it
catches what they leave.

Trial t25 ran the stage on rel-2.2b's second-round database (8 threads,
the script of d7234ca less the line that sets propagated clocks; t25b with
it, the same edits):

.. code-block:: text

   rule fix: fanout16724 sg13g2_buf_1 -> sg13g2_buf_4 for _35651_/B at 1.39 0.75
   rule fix: fanout16710 sg13g2_buf_1 -> sg13g2_buf_4 for _34993_/A1 at 1.34 0.75
   rule fix: load_slew16705 sg13g2_buf_1 -> sg13g2_buf_4 for u_core.u_qm.u_desc_ram.u_macro/A_BIST_ADDR[1] at 0.762580 0.50592
   rule fix: fanout16704 sg13g2_buf_1 -> sg13g2_buf_4 for ANTENNA_179/A at 0.91 0.75
   rule fix: wire16708 sg13g2_buf_1 -> sg13g2_buf_4 for _35159_/B1 at 0.83 0.75
   rule fix: load_slew16715 sg13g2_buf_1 -> sg13g2_buf_4 for _35098_/A1 at 0.80 0.75
   rule fix: wire10713 sg13g2_buf_8 -> sg13g2_buf_16 for u_core.u_qm.u_desc_ram.u_macro/A_BIST_MEN at 0.564299 0.50592
   [INFO FLW-0202] 42 pins over a limit with margin on the extracted wires, 7 drivers strengthened or buffered
   [INFO FLW-0203] rules in 838 s: 7 cells changed, 14 nets rerouted, 0 markers, 0 nets over the antenna ratio; after: 0 pins over a limit, 0 within the margin

The stage's check found the pin that sign-off failed, and 41 more over the
margin, on the database that failed; on its own output it finds none.
Both trials gave the same database (MD5 ``6fee1854...``), in 838 s and
970 s (the second beside other runs). Flow extraction after the stage
against before it: setup +0.139 ns in ``func`` and ``bist`` (unchanged),
+0.526 ns in ``shift`` and ``capture`` (+0.513 before), hold +0.073 ns at
the fast corner (+0.072 before). The probe ``tests/probes/pin_slew.tcl`` as
committed, on t25's final database with the stage's extraction: 0.221 ns at
``A_BIST_ADDR[1]``, now driven by the ``sg13g2_buf_4``, and its list of
violators is empty.

Sign-off trial t25-signoff: ``signoff run signoff/madiun.toml -D
pnr=FOLDER`` on t25's layout (``10_finish.tcl`` and ``gds.py`` of d7234ca
on t25's database, the GDS in 1,419 s beside other runs), without
``--release``, so the kit's extra DRC rules run as well. Every check that
had reported when this record was written passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    6 of 6 items passed, 90 s
   PASS  antenna      1 of 1 items passed, 193 s
   PASS  placement    3 of 3 items passed, 464 s
   PASS  equiv        6 of 6 items passed, 464 s
   PASS  bench        17 of 17 items passed, 611 s
   PASS  grid         11 of 11 items passed, 621 s
   PASS  parasitics   3 of 3 items passed, 716 s
   PASS  electrical   37 of 37 items passed, 718 s
   PASS  slack        75 of 75 items passed, 735 s
   PASS  corners      18 of 18 items passed, 736 s
   PASS  crossings    15 of 15 items passed, 746 s
   PASS  routing      6 of 6 items passed, 1320 s
   PASS  exceptions   3 of 3 items passed, 1482 s
   PASS  clocks       20 of 20 items passed, 1490 s
   PASS  constrained  33 of 33 items passed, 1491 s
   PASS  sdc          44 of 44 items passed, 1499 s
   PASS  macros       11 of 11 items passed, 1540 s
   PASS  coverage     3 of 3 items passed, 1631 s
   PASS  gatesim      24 of 24 items passed, 2004 s
   PASS  rtl          6 of 6 items passed, 2010 s
   PASS  power        5 of 5 items passed, 2011 s
   PASS  mutants      2 of 2 items passed, 2146 s
   PASS  ir           2 of 2 items passed, 2159 s
   PASS  lvs          22 of 22 items passed, 2905 s

``drc`` (the main rules and, without ``--release``, the kit's extra rules),
``goals`` and ``record`` had not reported when this record was written.

Own checks on t25's final database (``scripts/checks/checks.mk`` targets,
``clock_tree`` and ``clock_slew`` with t25-signoff's parasitics):

.. code-block:: text

   PASS utilization: starting utilization 51.97% (limit 52%), cells 624428 um2, ties 4870 um2, spare cells 8230 um2 and macros 1291438 um2 over a core of 3711665 um2
   PASS hold_buffers: hold buffers 1.11% of standard-cell area (limit 10%), 597 cells, 9850 of 885886 um2
   PASS tm2_spacing: 0 TopMetal2 gaps under 5.0 um beside a line wider than 5.0 um over more than 50.0 um (239 shapes, 122 wide parts)
   PASS four_state: synth 0 of 4488, final 0 of 6246 output pins, flops with reset and enables unknown over 400 clk_if cycles after the minimum reset
   PASS clock_tree: insertion 3.312 ns at slow_1p08V_125C (limit 3.5), skew 0.478 ns with OCV at slow_1p08V_125C (limit 0.6), late-derated spread 0.295 ns, func mode, extracted parasitics
   PASS clock_slew: not applicable, the SDC sets no clock-path slew limit in any mode

``scan_sim``, ``bist_sim``, ``shift_ir``, ``tx-margin`` and the directed
runs did not run on t25; the RTL is rel-2.2's, where they passed. The
routed layout of t25 is ``runs/layout_t25.png``.

Third release run (run rel-2.2c)
--------------------------------

Run rel-2.2c is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
d7234ca, ``build/`` empty, started at 02:25 UTC on 2026-12-30 in a process
group of its own. From rel-2.2b's stage times it needs about 7.4 hours, so
its verdict falls after the end of the session that started it, and a run
has so far not outlived its session reliably (rel-2.2b's first start did
not).

At 04:00 UTC it had finished the clock stage with the counts of rel-2.2b
(1,332 leaf sizes, 1,027 early leaves, 365 bottom delay cells, 158 hold
buffers) and was in global route.

It did not outlive its session. The next session found a new host with an
empty ``/var/cache``, so rel-2.2c's clone, ``build/`` and logs were gone and
it left no verdict. What is known of it is the line above.

Fourth release run (run rel-2.2d)
---------------------------------

Run rel-2.2d is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
a62b551, ``build/`` empty, started at 23:01 UTC on 2026-12-30 in a process
group of its own. It carries the three RTL mends, the cut-through start's
among them (``runs/cut_through_start.rst``). Two changes of a62b551 aim at a
run that fits in a session: the back-end stages run on 14 threads in place
of 8, and ``make signoff`` runs the own checks that need nothing from
sign-off beside the ``signoff run``, with a bench build of their own, and only
``clock_tree``, ``clock_slew``, the hand-off views and the reports after it.
The layout is new, so its figures are not comparable stage by stage with
rel-2.2's.

Its stages, from its log. A rehearsal of CI and the clock-stage profile
below ran beside its clock stage, and the ECO profile (at low priority)
beside its ECO rounds.

.. list-table::
   :header-rows: 1

   * - stage
     - rel-2.2d
   * - synthesis to placement
     - about 7 minutes; 54 spare clusters, 486 spare cells, 8,230 um2
   * - clock stage
     - 1,767 s; 1,373 leaf sizes, 1,090 early leaves, 669 bottom delay cells, 173 hold buffers
   * - global route
     - 272 s, 149 diodes
   * - detailed route
     - 1,169 s, 0 markers, 2 antenna rounds
   * - first ECO round
     - 2,169 s; 3 group balance buffers, 464 leaf sizes, 79 leaves delayed, 896 bottom delay cells, 35 design-rule drivers; 2,213 cells changed, 3,727 nets rerouted, 0 markers
   * - second ECO round
     - 1,642 s; 3 group balance buffers, 151 leaf sizes, 14 leaves delayed, 176 bottom delay cells, 3 design-rule drivers; 502 cells changed, 891 nets rerouted, 0 markers
   * - design-rule stage, finish, GDS
     - 295 s, 49 s, 278 s; 127,077 fill cells
   * - sign-off and the own checks beside it
     - 29 minutes (GDS at 01:11, verdict at 01:40); DRC 1,227 s, LVS 1,215 s
   * - checks on sign-off's parasitics, hand-off views, reports
     - 4 minutes

The run took 2 h 43 min (23:01 to 01:44 UTC) and ended with

.. code-block:: text

   ERROR faults       8 of 9 items passed, 536 s
           error tm2_strap_pair_close: the command fails without the fault: Error: check_floorplan.tcl, 166 basic_ios::clear: iostream error; see /var/cache/rel23-build/signoff/madiun/faults/clean-a302ce38.log
           note: the project is over 3 GB, so its copies lack 180 built files of over 1 MB; a fault's needs = [paths] adds some
   FAIL  record       19 of 21 items passed, 0 s
           fail core_power_mw: 38.654, recorded as 39.655 (within 0.793)
           fail excepted_endpoints: 24784, recorded as 25252 (within 0.02)
   SIGNOFF FAIL madiun (not signed off): 29 passed; failed: faults, record; not applicable: frozen, rebuilt, levels
   make signoff failed: signoff

Every other check passed: ``drc`` 3 of 3 (the kit's extra rules left out
at a release of over 10,000 cells), ``lvs`` 22 of 22, ``slack`` 75 of 75,
``electrical`` 37 of 37, ``bench`` 17 of 17, ``gatesim`` 24 of 24,
``mutants`` 2 of 2 (survivors 16, 31, 98 and 102), ``equiv`` 6 of 6,
``ir`` 2 of 2, ``goals`` 3 of 3. Worst setup +0.116 ns (``func`` and
``bist``, slow), worst hold +0.071 ns (fast), core power 38.65 mW, clock
network 23.25 mW. The own checks, from the same log:

.. code-block:: text

   PASS utilization: starting utilization 51.97% (limit 52%), cells 624457 um2, ties 4812 um2, spare cells 8230 um2 and macros 1291438 um2 over a core of 3711665 um2
   PASS hold_buffers: hold buffers 0.95% of standard-cell area (limit 10%), 504 cells, 8339 of 875546 um2
   PASS shift_ir: VDD 0.102%, VSS 0.100% at 1.25 times the core's shift power of 15.46 mW (limit 2.0% per rail), extracted parasitics
   PASS clock_tree: insertion 3.103 ns at slow_1p08V_125C (limit 3.5), skew 0.388 ns with OCV at slow_1p08V_125C (limit 0.6), late-derated spread 0.211 ns, func mode, extracted parasitics
   PASS scan_sim: 16 chains, 6635 flops, flush, load, capture and unload clean, seed 1
   PASS bist_sim: done after 5130 core cycles (5130 to 5131), pass bit set, index 15, seed 1
   PASS cut_through_start: 22 starts without contention on the four egress ports, the latest in cycle 8 of 0 to 8

``four_state``, ``tm2_spacing``, ``clock_slew`` (not applicable),
``tx-margin``, the other directed runs, the floorplan, chain and pinout
checks passed as well, and the hand-off views and reports were written.
The picture of its final database is ``runs/layout_rel_2_2d.png``.

The fault ``tm2_strap_pair_close`` rebuilds the grid in a copy of the
project. With the own checks now running beside sign-off, the build folder
holds their output (scan and BIST simulations, directed and transmit-margin
builds) while sign-off copies it, and it passed 3 GB. Sign-off then copies
built files over 1 MB only where a fault names them, and the fault named
the floorplan and placement databases but not the scan stage's, which the
floorplan check reads for the starting utilization since 8927e7d. The fault
now names it. ``record`` compares with the figures renewed on rel-2.2's
layout; rel-2.2d is a new layout of new RTL, and its core power is 2.5%
lower (clock network 23.25 against 24.2 mW). ``runs/signoff.csv`` is
renewed on rel-2.2d's final database by ``signoff run --only
bench,size,placement,routing,power,slack,exceptions,constrained --record``
and ``--only power,goals --record``, since core power is a goal's figure, in
rel-2.2d's clone (run rec-rel22d). ``signoff run --only faults`` there with
the mended ``needs`` (run flt-rel22d): ``PASS faults 9 of 9 items passed,
728 s``. The second record run printed ``ERROR goals`` only because it had
measured none of the goals' other figures (bench line rate, die area).

Repeat of rel-2.2d's flow (run rep-1)
-------------------------------------

``make route`` in a fresh clone of a62b551 with ``build/`` empty, on the same
host and the same thread counts, beside rel-2.2d's record runs and, from its
clock stage on, the fifth release run. MD5 of each database against
rel-2.2d's:

.. list-table::
   :header-rows: 1

   * - database
     - rel-2.2d and rep-1
   * - ``1_synth.v``
     - ``81af5b081e51...`` both
   * - ``5_place.odb``
     - ``a0211c5bfa89...`` both
   * - ``7_cts.odb``
     - ``ba33ca1fc9ae...`` both (rel-2.2e's too)
   * - ``8_grt.odb``
     - ``d59746002a9c...`` both
   * - ``9_route.odb``
     - ``633dbca3e9ed...`` both; detailed route 1,237 s, 0 markers

The ECO rounds, the finish and the GDS were not repeated.

Fifth release run (run rel-2.2e)
--------------------------------

Run rel-2.2e is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
f385477 (rel-2.2d's flow and RTL, the fault's ``needs`` mended and
rel-2.2d's figures in the record), ``build/`` empty, started at 03:25 UTC on
2026-12-31. From rel-2.2d's time it ends at about 06:10 UTC, near the end of
the session that started it, so its verdict is not in this record.

Profile of the clock stage (run prof-cts)
-----------------------------------------

The clock stage of a62b551 on rel-2.2d's placed database, 4 threads, beside
rel-2.2d, with a Tcl wrapper that times every call of the flow's clock
procedures and of the main OpenROAD commands. It stopped at the mirroring
step, after the hold repair, since its output folder lacked ``logs/``.
Totals from its report (1,867 s of wall time to that point):

.. code-block:: text

   PROFTOTAL ::sta::worst_slack_cmd                     1422.6 s   16394 calls
   PROFTOTAL ::latencies                                1415.3 s   16393 calls
   PROFTOTAL ::balance_bottoms                          1150.8 s       1 calls
   PROFTOTAL ::delay_early_bottoms                      1150.8 s       4 calls
   PROFTOTAL ::estimate_parasitics                       163.6 s      17 calls
   PROFTOTAL ::repair_timing                             152.0 s       2 calls
   PROFTOTAL ::leaf_targets                               60.3 s       4 calls
   PROFTOTAL ::balance_groups                             52.8 s       1 calls
   PROFTOTAL ::arrival                                     6.9 s   87064 calls

Three quarters of the stage is the timing update that ``latencies`` asks for
at each call (``sta::worst_slack_cmd``), 16,394 times. The first bottom
balance round took 15 s. The second and third took 362 s and 382 s, after
the first round had made 465 delay cells in the database directly, so each
update after such edits costs about a second although the round makes no
edit between its queries. Reading the arrivals themselves took 7 s. One
update per round, ahead of its queries, would take most of this time out;
the ECO rounds call the same procedures. The flow is left as it is for
release 2.2, since a change would need a layout of its own to show that it
gives the same database.

Profile of the first ECO round (run prof-eco)
---------------------------------------------

The first ECO round of a62b551 on rel-2.2d's routed database, 3 threads at
low priority beside rel-2.2d's own rounds, with the same wrapper:

.. code-block:: text

   PROFTOTAL wall 3250 s
   PROFTOTAL ::detailed_route                           1504.8 s       2 calls
   PROFTOTAL ::latencies                                1436.0 s    7189 calls
   PROFTOTAL ::sta::worst_slack_cmd                     1432.0 s    7189 calls
   PROFTOTAL ::balance_bottoms                          1172.8 s       1 calls
   PROFTOTAL ::leaf_targets                              252.3 s       2 calls
   PROFTOTAL ::read_extracted                            119.6 s       2 calls
   PROFTOTAL ::repair_design                              61.1 s       2 calls
   PROFTOTAL ::repair_timing                              34.2 s       2 calls

The detailed route, here on 3 threads, and the same timing updates take
nearly all of the round.

Idle power of rel-2.2 (run idle-rel22)
--------------------------------------

``make power-idle`` on rel-2.2's final database with sign-off's typical
SPEF of that run (``POWER_THREADS=4``, 362 s):

.. code-block:: text

   core                                    29.16 mW
   clock network                           23.19 mW
   sequential                               5.54 mW
   combinational                            0.02 mW
   macro                                    0.40 mW

The idle core is 74% of the workload's 39.66 mW, against 70% in release 2.0
(24.0 of 34.4 mW). Nearly all of the rise is in the clock network, 23.19
against release 2.0's 18.14 mW with sign-off's extraction
(``runs/idle_power.rst``); the flops draw 5.54 against 5.40 mW. The tree now
holds the delay cells added for the skew with OCV. How much of the rise they
take was not broken down.

Cut-through start cycles (run ct-start-1)
-----------------------------------------

The Specification (Data path and latency) counts a cut-through start from the
cycle in which the packer holds the word that brings the stored words up to
``THRESHOLD``. Counting the registers put the frame's first byte into a
room's TX queue in cycle 8 and into the uplink's in cycle 9, since the tag
engine's skid buffer registers port 0's transmit stream once more. The probe
``tests/probes/cut_through_start.sh`` binds a monitor into the design from a
build of the locked bench and times every cut-through start. Run ct-start-1
is the RTL of e0d6b15 with rel-2.2's sign-off models, in the bench runs
``basic:2 workload:1 multicast:10 errors:5 rates:9 counters:12`` (every one
``BENCH PASS``):

.. list-table::
   :header-rows: 1

   * - starts
     - uplink
     - rooms
   * - egress following the frame, every bank won at once
     - 42: first byte out of the unpacker in cycle 8, into port 0's TX queue in cycle 9
     - 91: cycle 8 and cycle 8
   * - a write or the first read waited a cycle
     - 2: cycle 10 at the TX queue
     - 1: cycle 9
   * - egress picked the frame after the report of the word
     - 9: 21 to 3,267 cycles
     - 40: 10 to 671 cycles

Every uncontended start took the steps of the Specification's table in the
same cycles (rate held in 2, decision in 3, unpacker start in 4, read request
in 5, grant in 6, return in 8). With the limit at cycle 8 the probe fails
(``FAIL 42 uncontended starts wrote the first byte into the transmit queue
after cycle 8``), which is the uplink's miss. With the limit at 7 it fails on
133 starts, which shows that it judges the rooms too. The late starts are
mostly an egress still sending its previous frame; in the multicast run the
queue manager's pick came 1 to 5 cycles after the report. Which of the two
delayed writes were lost arbitrations and which were the packer holding its
word was not worked out.

Not run
-------

- A release run that ends in SIGNOFF PASS, and any release run of the
  commit that mends rel-2.2d's two failures.
- Sign-off of t1 or t2 beyond the parasitics of t1.
- ``record``, the own checks, the hand-off views and the reports on
  rel-2.2b's layout, and the idle power on any layout after rel-2.2
  (idle-rel22 ran on rel-2.2's).
- The kit's extra DRC rules on a GDS of the mended grid (they ran on
  rel-2.2's GDS, run drc-extra-rel22c).
- A profile of the second ECO round, and a layout with one timing update
  per balance round.
- The kit's extra DRC rules and the idle power on rel-2.2d's layout.
