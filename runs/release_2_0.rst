Release 2.0: functional clock gating on a fresh layout
======================================================

Release 1.1 drew 67.5 mW in its core at the workload, and 90% of it followed
the clock. Release 2.0 gives every enable of the RTL a clock gate in
synthesis and lays the chip out again with the flow (``LAYOUT_SOURCE=flow``),
on release 1.1's floorplan, pads, macro places, grid and outline. The RTL
and the locked testbench are those of release 1.1. The design change is in
the specification (Power) and the clock tree in ``doc/clocking.rst`` (Tree
below the gates). This record holds the trial runs of the change, the
rehearsal reh-1 and the release run rel-2.0 of commit 3a09aab (tag
``v2.0``), which signed release 2.0 off.

Design change
-------------

- Synthesis (``flow/synth.tcl``) runs Yosys ``clockgate`` after the
  registers are named. Every set of flops with one clock and one enable gets
  an ``sg13g2_slgcp_1`` whose test enable is ``scan_en``
  (``CLOCK_GATE_MIN=1``): 582 functional gates over 5,329 of the 6,592
  flops. The enable muxes go, so the synthesized cell area falls from
  584,627 to 525,290 um2.
- Placement (``flow/scripts/5_1_gpl.tcl``) builds the two bottom stages of
  every group tree by place: leaf buffers of at most 8 flops within 60 um,
  and above them the gate, copied for each further set of at most 3 leaves
  within 80 um, or a stage buffer for flops without an enable. In the
  trials this gave 1,301 gate cells (582 and 719 copies) on 2,122 leaves and
  322 stage buffers over the 1,259 flops without an enable.
- Placement adds release 1.1's 54 spare clusters by query, with the same
  names and contents (8,230 um2), and fixes them before the other cells are
  legalized.
- The clock stage joins the gates and stage buffers of each group, sizes the
  leaf buffers by their flops' latency and delays the early ones. The ECO
  rounds repeat the group balance, the leaf sizing and the delays on the
  extracted wires.
- The flow, the own checks, the hand-off views and the power estimate read
  the platform's standard-cell Liberty, which sign-off reads. Release 1.1's
  flow read the kit's newer release of it.
- The flow's parasitic estimate takes the kit's cut resistances and a fit of
  the extracted wires per layer (Metal2 to TopMetal2), in place of the
  platform's figures, which gave the cuts a tenth of their resistance,
  Metal5 half its capacitance and the two top metals none.

Trial runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - scripts
     - what it showed
   * - flow-1
     - a30ff81 without the early-leaf delay, leaf sizes up to ``buf_8``, ten
       threads; ``9_2_eco``, finishing and the GDS run by hand with 3fedc65's
       ``9_eco.tcl``, after an edit of that script stopped ``9_1_eco`` at its
       last line
     - the whole flow routes clean and passes 28 sign-off checks (run
       trial1); the tree misses its skew limit
   * - flow-2
     - a30ff81 with the early-leaf delay; 3fedc65's ECO round (clock balance
       on the extracted wires), four threads; stopped after ``9_1_eco``
     - the early-leaf delay takes the estimated skew from 0.595 to 0.441 ns,
       but routing spreads the tree as in flow-1
   * - reh-1
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone at 85259d9,
       default threads; the first start at 3fedc65 stopped in the tree
       stage on a variable that had moved, and make took up the same clone
       at 85259d9 from the tree stage on
     - see Rehearsal below

Figures of flow-1 at the slow corner, func mode, from the stage reports:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - note
   * - placement (``5_place_timing.rpt``)
     - -0.033
     - --
     - ideal clocks
   * - tree, after repair (``7_cts_timing.rpt``)
     - +0.199
     - +0.093
     - 101 hold buffers
   * - global route, before and after repair (``8_grt_timing_*.rpt``)
     - -0.478, +0.142
     - +0.195
     - no overflow, 209 diodes
   * - detailed route, extracted (``9_1_eco_timing_before.rpt``)
     - -0.242
     - -0.028 (fast)
     - 698 s, no marker
   * - first ECO round (``9_1_eco_timing.rpt``)
     - +0.072
     - -0.137 (fast)
     - 1,144 cells changed, 2,195 nets rerouted
   * - second ECO round (``9_2_eco_timing.rpt``)
     - +0.205
     - +0.003 (fast)
     - 447 cells changed, 745 nets rerouted, 256 leaves resized

Detailed routing started 0.384 ns behind global route on the worst path, the
bank write path from a packer to an SRAM's ``A_DIN``, against 0.45 ns in
release 1.0. A fit of flow-1's extracted wires against its routed lengths
showed the platform's layer figures as the cause (Metal5 read at 0.086
instead of 0.179 fF/um, cuts at 2 instead of 20 ohm). With the kit's cut
resistances and the fitted figures the same routed database reads 0.156 ns
optimistic on that path instead of 0.459 ns. The rest is coupling, 41% of
the extracted capacitance, which differs from one net to the next, so the
0.1 ns aim is not reached on that database. The fitted figures are in the
flow from 3fedc65 on, and reh-1 is its first run with them.

Sign-off of flow-1 (trial1)
---------------------------

``signoff run signoff/madiun.toml --out build/signoff/trial1`` on flow-1's
layout::

   SIGNOFF FAIL madiun (not signed off): 28 passed; failed: grid, ir, record;
   not applicable: frozen, rebuilt, levels

- ``grid`` and ``ir`` failed on the spare cells: their 972 supply pins were
  on no net, because ``global_connect`` passes over cells that are marked
  not to be touched. They are now joined first (3fedc65), and a placement
  with the fix has no open supply pin.
- ``record`` compares with release 1.1's ``runs/signoff.csv``, which the
  rehearsal writes again.
- Passed, among others: ``equiv``, ``rtl`` (the gates' test enable held at 0,
  a new ``[[inserted]]`` entry), ``gatesim`` 24 of 24 on the synthesized and
  the final netlist, ``mutants`` with release 1.1's survivors 16, 30 and 98,
  ``crossings``, ``electrical`` 37 of 37, ``clocks``, ``slack`` 75 of 75, DRC
  with density (3,125 s), LVS, ``faults`` 4 of 4 and ``goals`` 3 of 3.
- Setup +0.205 ns, hold +0.003 ns. Power 78.7 mW, core 31.8 mW
  (``core_power_mw``), against 114.4 and 67.5 mW in release 1.1.

Own checks on flow-1's final database with trial1's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``clock_tree``
     - FAIL: insertion 3.392 ns (limit 3.5), skew 0.945 ns (limit 0.6) at the slow corner
   * - ``hold_buffers``
     - PASS: 1.49% of standard-cell area, 799 cells
   * - ``utilization``
     - PASS: 50.17% with the spare cells

Clock tree after routing
------------------------

The tree stage balances on placement estimates, and routing then spreads the
groups and branches well beyond them.

.. list-table::
   :header-rows: 1

   * - run and stage
     - core skew (ns)
     - latest core sink (ns)
     - source
   * - flow-1, tree stage
     - 0.595
     - 3.346
     - ``7_cts_clock.rpt``, placement parasitics
   * - flow-1, final
     - 0.945
     - 3.392
     - own check ``clock_tree``, trial1's SPEF
   * - flow-2, tree stage
     - 0.441
     - 3.297
     - ``7_cts_clock.rpt``, placement parasitics
   * - flow-2, after ``9_1_eco``
     - 0.938
     - 3.498
     - own check ``clock_tree`` on the round's own SPEF
   * - flow-2, after ``9_2_eco`` with the tree-leaf balance
     - 0.773
     - 3.501
     - own check ``clock_tree`` on the round's own SPEF

On flow-2's first ECO round the tree builder's leaves alone spread from
2.371 to 2.995 ns at their inputs (0.32 ns from the 5th to the 95th
percentile), and the three bottom stages add 0.31 ns to the earliest flops
(a light stage buffer, leaf and flop load) and 0.67 ns to the latest. The
latest sinks are the queue manager's ``admit_ok`` registers and the BIST
counter, on branches that pass the middle RAMs. The balance of the groups
and of the bottom leaves on the extracted wires did not narrow it
(0.945 against 0.938 ns), because the spread lies in the branches above the
leaves. A further step that delays early tree leaves at their inputs and
enlarges late ones (``balance_tree_leaves``, ad0107d) was tried. Its trial on
flow-2's second round, run by hand with four threads, added 3 group
buffers, delayed 144 tree leaves, enlarged 26, delayed 48 bottom leaves and
resized 59, and routed clean (502 cells changed, 879 nets rerouted, no
marker, setup +0.091 ns and hold +0.074 ns). Groups 0, 2 and 3 then spread
by 0.29 to 0.45 ns, but group 1 by 0.773 ns: its latest sinks, the queue
manager's ``admit_ok`` registers, hang on a branch that reaches the leaves
at 2.975 ns, 0.4 ns after the mean, and no delay elsewhere can make up for
a branch that is late. The balance step took 25 minutes in that round,
since every ``insert_buffer`` updates the timing of the extracted design.
The step is not in the flow: the rehearsal reh-1, whose tree was built with
the fitted layer figures and ``sg13g2_buf_8`` leaves, met the limits
without it (below).

Power
-----

Estimates by ``make power-estimate`` and ``make power-idle``, typical
corner, placement parasitics (``runs/power_analysis.rst``), and sign-off's
figure for flow-1:

.. list-table::
   :header-rows: 1

   * - layout
     - window
     - core (mW)
     - clock network (mW)
     - flops (mW)
     - source
   * - release 1.1
     - workload
     - 67.5
     - 35.6
     - 25.8
     - sign-off of the release run
   * - release 1.1
     - idle
     - 58.8
     - 30.6
     - 27.8
     - ``make power-idle``, placement parasitics
   * - flow-1
     - workload
     - 31.8
     - --
     - --
     - trial1, sign-off
   * - flow-2, tree stage (``cts3``)
     - workload
     - 29.1
     - 13.9
     - 9.8
     - ``make power-estimate``
   * - flow-2, tree stage (``cts3``)
     - idle
     - 18.7
     - 12.8
     - 5.4
     - ``make power-idle``

Rehearsal
---------

Run reh-1 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
with ``build/`` empty, at the default thread
counts. The flow is 85259d9's, which later commits keep.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - note
   * - placement
     - -0.024
     - --
     - ideal clocks, 54 spare clusters
   * - tree, after repair
     - --
     - --
     - estimated core skew 0.391 ns, latest sink 3.412 ns; 98 hold buffers
   * - global route, before and after repair
     - -0.419, +0.101
     - +0.061 (fast +0.001)
     - no overflow, 98 diodes
   * - detailed route, extracted (``9_1_eco_timing_before.rpt``)
     - +0.106
     - +0.099
     - 1,241 s, no marker
   * - first ECO round
     - +0.163
     - +0.036
     - 1,356 cells changed, 2,489 nets rerouted, 382 leaves resized, 154 delayed
   * - second ECO round
     - +0.198
     - +0.092 (fast)
     - 445 cells changed, 830 nets rerouted, 121 leaves resized, 192 delayed

Detailed routing started within 0.005 ns of global route on the worst path
(+0.101 against +0.106 ns), against 0.384 ns in flow-1 and 0.45 ns in
release 1.0, with the fitted layer figures of 3fedc65.

The sign-off and the own checks of reh-1::

   SIGNOFF PASS madiun: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS clock_tree: insertion 3.097 ns at slow_1p08V_125C (limit 3.5), skew 0.584 ns at slow_1p08V_125C (limit 0.6), func mode, extracted parasitics
   PASS hold_buffers: hold buffers 0.89% of standard-cell area (limit 10%)
   PASS utilization: starting utilization 50.17% (limit 52%)
   PASS shift_ir: VDD 0.111%, VSS 0.104% at 1.25 times the core's shift power of 14.93 mW
   PASS scan_sim: 16 chains, 6588 flops, flush, load, capture and unload clean, seed 1
   PASS bist_sim: done after 5130 core cycles (5130 to 5131), pass bit set, index 15, seed 1
   PASS four_state, clock_slew (not applicable), tm2_spacing
   make signoff passed

Setup +0.198 ns (``func`` and ``bist``) and +0.765 ns (``shift`` and
``capture``), hold +0.092 ns, clock slew 95 ps, DRC with density clean
(3,520 s), LVS passes, IR drop VDD 0.21% and VSS 0.25%. Power at the
workload 81.3 mW: core 34.4 mW (goal 45), clock network 19.2, flip-flops
9.7, combinational 3.1, SRAMs 2.5 and pads 46.9 mW. ``make power-idle`` on
the final database with sign-off's typical SPEF gives 24.0 mW of idle core
power (clock network 18.1, flip-flops 5.4 mW). ``runs/signoff.csv`` holds
the run's figures. Its final database equals rel-2.0's, whose picture is
``runs/layout_release_2_0.png``.

Release run
-----------

Run rel-2.0 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
3a09aab, with ``build/`` an empty folder,
in one start and at the default thread counts (8 for placement and routing,
8 for the back end). It took 164 minutes from the empty folder to the
verdict: 112 minutes of flow to the GDS, then sign-off, the own checks, the
hand-off views and the reports. The flow files of 3a09aab are 85259d9's,
and every stage repeated reh-1's log lines (98 hold buffers, 98 diodes,
1,356 and 445 cells changed in the two ECO rounds). The final database
``6_final.odb`` has the same MD5 sum as reh-1's (``202ce0a2...``). The GDS
differs in bytes only, since the stream's header holds its date.

::

   SIGNOFF PASS madiun: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       21 of 21 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1534 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          22 of 22 items passed, 1449 s
   PASS  mutants      2 of 2 items passed, 1014 s
   PASS clock_tree: insertion 3.097 ns at slow_1p08V_125C (limit 3.5), skew 0.584 ns at slow_1p08V_125C (limit 0.6), func mode, extracted parasitics
   PASS hold_buffers: hold buffers 0.89% of standard-cell area (limit 10%), 475 cells, 7887 of 883045 um2
   PASS utilization: starting utilization 50.17% (limit 52%)
   PASS shift_ir: VDD 0.111%, VSS 0.104% at 1.25 times the core's shift power of 14.93 mW
   PASS scan_sim: 16 chains, 6588 flops, flush, load, capture and unload clean, seed 1
   PASS bist_sim: done after 5130 core cycles (5130 to 5131), pass bit set, index 15, seed 1
   make signoff passed

The goal ``core_power_mw`` reads 34.43 mW against at most 45. The timing,
power and IR figures are reh-1's: setup +0.198 ns (``func`` and ``bist``)
and +0.765 ns (``shift`` and ``capture``), hold +0.092 ns, clock slew
95 ps, IR drop VDD 0.21% and VSS 0.25%, power at the workload 81.3 mW with
34.4 mW in the core. ``make power-idle`` on rel-2.0's final database with
its typical SPEF gives 23.96 mW of idle core power (clock network 18.14,
flip-flops 5.40, SRAMs 0.40 mW), with 1,309 gates counted (the 1,301
functional gate cells and the eight group gates).

Two results differ from reh-1:

- The ``drc`` check ran the kit's main rules with density, and left out
  the extra rules, as sign-off does at a release of over 10,000 cells
  (1,534 s against reh-1's 3,520 s with them). The extra rules then ran
  on rel-2.0's GDS in a run of their own, ``signoff run
  signoff/madiun.toml --only drc --out build/signoff/drc-extra``, which
  ran 863 rules with density in 3,414 s and passed with no marker.
- ``mutants`` caught 18 of 20 in the control logic against reh-1's 19 of 20.
  Mutant 102 (``drop_events != 2'd0`` stuck at 1 in ``reg_file``, an add of
  zero to ``RX_DROPS``) was proved equivalent in reh-1 and left undecided
  here, so it counts as a survivor. The all-module draw is 28 of 30 in both,
  with survivors 16 and 30.

Not run or open
---------------

- The core skew is 16 ps inside its limit.
- Mutant 102 is equivalent by the reasoning in ``doc/testbench.rst`` and
  by the probe ``tests/probes/rx_drops_add_zero.sh``, but sign-off's prover
  decides it in some runs only (reh-1 yes, rel-2.0 no), so it stays a
  listed survivor.
- The clock-tree lines of v2.0's ``make reports`` summary stop at the
  functional gates (core spread 0.806 ns). The walk is fixed after the tag
  (``reports_release_2_0.rst``).
