Release 1.1
===========

Release 1.1 fixes the five cases of the release 1.0 read-through (E1 to E5
in the Design review) as a functional ECO on release 1.0's routed layout,
and adds spare cells. The RTL fixes and the bench steps that cover them are
in run tests-e (``runs/eco_tests.rst``). This record covers the ECO stage,
the runs that built it, and the release run.

ECO stage
---------

The stage starts from release 1.0's final database, which ``make base``
rebuilds from commit d13fe73 in ``build/base`` with that commit's own
makefiles. Release 1.0's record shows that this rebuild gives every stage
database byte for byte.

The netlist change is derived in two steps. A Yosys proof
(``flow/scripts/eco_equiv.tcl``, ``equiv_simple -seq 1``) between release
1.0's synthesized netlist and the new one names the register inputs whose
next state changes, with every other register as a cut point: 284 D inputs,
exactly the registers that the five RTL fixes touch. ``eco_patch.py`` then
reads three dumps, one line a pin, written by OpenROAD so that both sides
use the database's names: the start layout, release 1.0's netlist and the
new one. Registers, macros, pads and the cells that the RTL instantiates keep
their names through the flow and are the leaves, and every input of a leaf
(clock pins and the scan pins that the scan stage wires aside) is a sink. A
register input is changed when the proof leaves it unproven. Every other
sink is kept when its cone equals the layout's in structure (buffers and
inverter pairs aside); where only the values on 16,384 random patterns
agree, Z3 must prove the two cones equal, with every leaf a free variable,
or the sink is changed. A changed sink gets the new netlist's cone, built
from layout nets where they serve and from new cells elsewhere. A layout
net serves when it has the same structure, or when its pattern values, or
their complement, equal the new net's and Z3 proves the pair equal (a
complement then costs one inverter). A pair that Z3 refutes or leaves
undecided is not used, and the script refuses to run unless its prover
first refutes a differing pair and proves two equal ones. Gates that drive
nothing afterwards go, and a removed register leaves its scan chain. The
script stops if the patch reads a net whose driver it removes. On release
1.0's own netlist the patch of the earlier method (ddf4e7b) was empty; the
present method has not been run on it.

``12_1_eco`` applies the patch and adds the spare clusters. New registers
start at the middle of the cells that feed them, new gates at the middle of
their neighbours, and only new cells are legalized. A new register takes the
nearest leaf of its shift group's tree with fewer than eight sinks, and
joins a chain of that group after the nearest register of its clock.
Since removed and added registers leave a group's three core chains of
unequal length, tails then move from the longest chain to the end of the
shortest, by three pin moves each and no new cell, until the three are
within one register; no chain may end on a crossing's first stage. The
patch's nets are buffered on placement estimates, every touched net is
routed again, and the rest keep their wires. ``12_2_eco`` extracts the
routed layout, then repairs in up to three rounds and routes what repair
changed. A net outside the patch joins the repair scope when one of its
pins misses a slew limit tighter than the flow's 0.75 ns bound, that is, a
Liberty pin limit that sign-off holds, such as an SRAM input's: release 1.0
met all of those, so such a miss comes from the ECO's routing. Repair holds every net outside the patch and every start cell
without a pin on the patch's nets. A start cell on those nets that repair
resized keeps its new size where it fits in place, and goes back otherwise,
so no start cell moves. The finishing stage puts release 1.0's fill back
wherever no new cell stands.

Sign-off's ``[frozen]`` section keeps ``placement``, ``pins``, ``pin_order``
and ``outline`` against ``build/base/build/madiun/6_final.odb``. Its
``except`` list, ``signoff/madiun_eco.toml``, is written from the patch's
removed cells by ``flow/scripts/eco_frozen.py`` and compared with the
committed copy by ``make eco-frozen``. The fill that makes way is not
listed: the check leaves fill cells out, and in run eco-t1 it failed on
952 listed fill names that matched no change.

The patch (``build/madiun/reports/12_patch.rpt``, commit 198a547):

::

    registers added      44
    registers removed    30
    sinks changed        372
    cells added          1466
    cells removed        1154
    scan pins bypassed   5
    inserted pins kept   16
    unproven inputs      284
    unproven wires       0
    sinks proved equal   5612 of 5612
    reuse pairs proved   1261 of 1496 (235 refuted or undecided, of which 0 undecided)
    reused layout nets   847

Z3 refuted 235 of the 1,496 candidate pairs, each a net whose pattern
values matched a layout net that computes something else; those nets were
built from new cells. The patch of ddf4e7b, which reused layout nets for
equal structure only, added 3,235 cells and removed 1,555.

The 44 new registers are each port's two transmit event synchronizers
(E2) and its ``cut`` flag. The 30 removed are the unpacker's two event
registers in each path (E2) and 22 bits of the tag engine's request data
that no field reads any more (E5).

Runs that built the stage
-------------------------

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - worst setup before repair (func / capture, ns, slow corner)
     - result
   * - eco-t1
     - the E5 change alone, on a scratch copy of the RTL
     - +0.088 / +0.567 (as release 1.0)
     - 20 sinks, 51 cells. Sign-off ``structure``, ``crossings`` and ``equiv`` pass. ``frozen`` failed only on the fill names in its list, which the check leaves out. ``rtl`` differed in the 20 ``cfg_rate`` bits, as it must against the unchanged RTL.
   * - eco-t2
     - all five fixes; cells at the centre of their neighbours
     - -7.49 / -9.46
     - 720 design rule misses. New cells sat halfway between a port and the register file.
   * - eco-t3
     - new registers at the centre of the cells that feed them
     - -4.21 / -8.01
     - 547 design rule misses
   * - eco-t4
     - the patch's nets buffered before routing
     - -1.10 / -1.47
     - repair with every resized start cell set back stalled near -0.1 ns on its estimates
   * - eco-1
     - median placement, repair holds what lies outside the patch
     - -0.638 / -0.565
     - Three repair rounds ended at -0.015 ns in func and -0.116 ns in capture (flow figures), with 13 start cells resized in place. Two rounds with every resized start cell set back, and one that set the patch stage's buf_4 cells back to buf_1 with them, had stalled at -0.31 and -0.51 ns first. Sign-off's ``structure`` check then found 70 undriven pins: the dead-logic sweep had removed 131 gates whose outputs the patch's new cells read. ``frozen`` passed on this layout (946 cells removed, 13 resized, none moved).
   * - eco-2
     - the sweep counts the patch's own reads and the patch script stops if it reads a net whose driver it removes
     - -0.564 (worst mode, flow)
     - Three rounds ended at -0.053 ns (flow), 18 misses of the flow's 0.75 ns slew bound left. Sign-off on this layout (``--only structure,equiv,frozen,timing``): setup +0.140 ns, hold +0.081 ns, ``structure`` and ``frozen`` pass, and ``equiv`` fails on 96 registers of the queue manager (E3) and of the port settings (E4). The random patterns had missed E3's change behind the grant condition, and a net reused for equal patterns in the E4 cone differed. ``electrical`` found the link RAM's ``A_BIST_ADDR[3]`` at 0.607 ns, over its 0.595 ns limit, on a net that the ECO did not touch.
   * - eco-4n
     - the patch of 198a547, reusing layout nets that Z3 proves equal
     - --
     - Applied by connectivity alone (``flow/scripts/eco_netlist.tcl``, as ``make eco-netlist-check``): sign-off ``structure``, ``crossings``, ``equiv`` and ``rtl`` pass (98 s).
   * - eco-4
     - that patch placed, routed and repaired (``12_1_eco`` and ``12_2_eco`` on 7 threads, finish, GDS)
     - -1.057 (func, flow)
     - ``12_1_eco``: 2,347 cells added, 1,154 removed, 0 moved, 3,008 nets rerouted, 0 markers. Repair ended at -0.090 ns (flow). Whole sign-off run with ``--record``: setup +0.120 ns, hold +0.078 ns, DRC (with the extra rules) and LVS clean, ``equiv``, ``frozen`` (2,357 added, 1,154 removed, 9 resized, 0 moved, 5,283 nets rerouted), ``power`` (114.4 mW) and ``ir`` pass. Failed: ``electrical``, the BIST address ``A_BIST_ADDR[5]`` at the queue manager's descriptor and link RAMs (0.629 and 0.611 ns against 0.595), on a net whose wires the router had changed; and ``faults``, whose commands walked make back into ``make base`` in sign-off's copy and failed there. Own checks: the chains of each group spread by up to 25 registers, and three checks failed on the spare cells (``four_state``, ``clock_tree``, ``check-chains``).
   * - eco-5
     - chain balance in ``12_1_eco``, slew-limited nets outside the patch join the repair scope (53b0ead, 7 threads)
     - -0.868 (func, flow)
     - The chains came out within one register (417/417/416, 407/407/406, 396/395/395, 412/412/412). The two BIST address nets joined the scope. Repair ended at -0.324 ns (flow), at a ``TX_FRAMES`` counter bit whose path runs through release 1.0's register address decode: repair_design had changed nets of that path in rounds 2 and 3, which then had no parasitics, and setup repair found no miss.
   * - eco-6 to eco-9
     - data nets of the paths that miss setup join the scope; setup repair follows the round's extracted slack; placement estimates under the extraction; setup repair ahead of slew repair
     - -0.868 (func, flow)
     - Stopped. The estimates under the extraction stopped both repairs with EST-0104 (inconsistent parasitics state) in eco-7 to eco-9, so that line was taken out again.

Release run
-----------

The release run is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone
whose build folder started empty. It went
in four starts, each at a later commit, and make redid only the stages
whose inputs' content had changed:

1. At commit 5ea9129, ``make base`` rebuilt release 1.0's layout in
   ``build/base`` (71 minutes). Its ``6_final.odb`` equals, byte for byte,
   that of the earlier rebuild that the release 1.0 record compares with
   release 1.0's own (the GDS was not compared).
2. At 5dc2a6e, ``make signoff SIGNOFF_ARGS=--release`` found the base up to
   date, synthesized the new RTL, ran the proof and the patch (the patch
   above) and ``12_1_eco`` on 14 threads (1,193 s)::

       [INFO FLW-0180] chain balance: 9 tails moved, chain lengths 417 417 416 427 407 407 406 423 396 395 395 423 412 412 412 423
       [INFO FLW-0151] ECO in 1191 s: 2385 cells added, 1154 removed, 0 moved, 3054 nets rerouted, 0 markers

   Its database equals, byte for byte, that of run eco-5 on 7 threads. The
   run was stopped early in ``12_2_eco`` to take the repair change of
   0c86108 (run eco-5 had ended that stage at -0.324 ns).
3. At 0c86108, make redid ``12_2_eco`` alone (1,269 s; its database equals
   run eco-10's)::

       round 1 before: 69 design rule misses on the patch's nets, worst setup -0.868 ns, worst hold 0.040 ns
       round 2 before: 35 design rule misses on the patch's nets, worst setup -0.342 ns, worst hold 0.042 ns
       round 3 before: 35 design rule misses on the patch's nets, worst setup 0.015 ns, worst hold 0.042 ns
       setup_after_ns 0.029
       hold_after_ns 0.042

   then the finish (67 s: 121,747 fill cells of release 1.0 kept, 3,330
   made way), the GDS (245 s) and sign-off. Sign-off's ``electrical`` failed
   at the slow corner in every mode on the descriptor RAM's
   ``A_BIST_ADDR[5]`` (0.61 ns against 0.595), and the run was stopped in
   DRC. This is what stage ``12_3_eco`` was written for.
4. At d0eb414, make redid ``12_3_eco`` (325 s: one ``sg13g2_buf_8`` for the
   two queue manager RAM pins of that net, 0 misses left, 0 markers; its
   database equals the one that the same stage gave in ``/work``'s build on
   8 threads), the finish (60 s: 121,745 fill cells of release 1.0 kept,
   3,332 made way), the GDS (234 s) and sign-off:

   ::

       SIGNOFF FAIL madiun (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, levels
       FAIL  record       19 of 20 items passed, 0 s
               fail excepted_endpoints: 28444, recorded as 28436 (within 0.02)

   Every other check passed: DRC (1,216 s) and LVS (1,233 s) clean,
   ``electrical`` 37 of 37, ``slack`` 75 of 75, ``frozen`` 5 of 5, ``equiv``,
   ``faults`` 4 of 4, ``gatesim`` 24 of 24, ``power`` and ``ir``. The record
   came from run eco-4, whose chains were not yet balanced; the check
   held the count of excepted endpoints to the bar in its message, which
   28,444 against 28,436 missed. ``lock`` was not applicable,
   because the clone lies outside the folder that holds the lock; with a
   link to it beside the clone, ``signoff run --only lock`` passed there.

The two finishes differ only by the buffer of ``12_3_eco``. The finishing
stage puts release 1.0's fill back from ``12_start_fill.txt`` site by site,
in file order and on one thread, so its counts follow from the database it
reads. The buffer ``eco12_slew_buf117943`` (``sg13g2_buf_8``, 6.24 um wide)
at 1,324.8 um in the row at 1,413.72 um covers release 1.0's fill cells
``FILLER_277_1996`` and ``FILLER_277_2004``, the two more that made way at
d0eb414. The output of the two starts::

    6_final took 67 s                                                           (0c86108)
    [INFO FLW-0132] 121747 fill cells of the start layout kept, 3330 made way
    [INFO FLW-0131] 125344 fill cells in 6 s
    6_final took 60 s                                                           (d0eb414)
    [INFO FLW-0132] 121745 fill cells of the start layout kept, 3332 made way
    [INFO FLW-0131] 125344 fill cells in 6 s

The release run's ``build/madiun/logs/6_final.log`` is that of d0eb414.
``/work``'s build, whose ``12_3_eco.odb`` equals the release run's byte for
byte, gave the same 121,745 and 3,332, the same list of fill cells that made
way and an equal ``6_final.odb``. Until 825c008 this record gave the counts
of the start at 0c86108 for the finish at d0eb414.

Figures of that sign-off run (d0eb414, layout of the release run):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, worst mode and corner (``func``/``bist``, slow)
     - +0.172 ns; ``shift``/``capture`` +0.422 ns
   * - hold, worst (``shift`` at the fast corner)
     - +0.084 ns
   * - ``frozen``
     - 2,390 cells added, 1,154 removed, 12 resized, 0 moved, 5,336 nets rerouted; placement, pins, pin order and outline pass
   * - power (workload, typical corner)
     - 114.4 mW
   * - IR drop (sign-off)
     - VDD 0.342%, VSS 0.386% (at most 1.6%)
   * - clock slew (typical)
     - 50 ps worst (at most 150)
   * - cell area, wire length
     - 944,010 um2, 4.835 m
   * - slack before and after the ECO (flow figures, slow corner)
     - release 1.0: +0.181 ns at sign-off; after ``12_1_eco`` -0.868 ns; after ``12_2_eco`` +0.029 ns; after ``12_3_eco`` +0.040 ns

Check of the patch on its own
-----------------------------

Run eco-3n applied the patch of ddf4e7b to release 1.0's final database by
connectivity alone, with each new register clocked from a leaf of its
group, and wrote the result without placement or routing. Sign-off judged
its netlist against the resynthesized RTL
(``signoff run signoff/madiun.toml --only equiv,structure`` and
``--only rtl,crossings``, with ``-D pnr=`` naming that folder). The same
steps are now the target ``make eco-netlist-check``
(``flow/scripts/eco_netlist.tcl``):

::

    PASS  structure    6 of 6 items passed, 12 s
    PASS  equiv        6 of 6 items passed, 18 s
    PASS  crossings    15 of 15 items passed, 24 s
    PASS  rtl          6 of 6 items passed, 72 s

``make eco-netlist-check`` at commit 7b52d60 repeated the check from the
committed target: its patch equals the release run's byte for byte, and
structure, crossings, equiv and rtl pass again (equiv in 36 s, rtl in 77 s).

So the proof-based patch gives the new RTL's function, where eco-2's patch
did not. Placement, routing and repair add only buffers and sizes, which
keep the function, but no layout with this patch has been judged.

Verdict
-------

The release run's last start was ``make signoff SIGNOFF_ARGS=--release`` at
0f05fa4 in the same clone, with a link to the lock's folder beside it. make
found every stage up to date, so the layout is the one that the starts at
5dc2a6e, 0c86108 and d0eb414 built, and ran sign-off, the own checks, the
hand-off views and the reports. Sign-off (an excerpt: the checks that
the release bars name, and the verdict line; all 32 checks that apply
passed):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   37 of 37 items passed, 146 s
    PASS  slack        75 of 75 items passed, 154 s
    PASS  frozen       5 of 5 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  drc          3 of 3 items passed, 1311 s
    PASS  lvs          22 of 22 items passed, 1405 s
    PASS  faults       4 of 4 items passed, 407 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS madiun: 32 passed; not applicable: rebuilt, levels

Own checks, hand-off and reports of the same ``make signoff``:

::

    44 passed, 0 failed   (check-floorplan)
    91 passed, 0 failed   (check-chains)
    PASS check_pinout: doc/pinout.rst equals the table of build/madiun/6_final.odb
    PASS scan_sim: 16 chains, 6588 flops, flush, load, capture and unload clean, seed 1
    PASS bist_sim: done after 5130 core cycles (5130 to 5131), pass bit set, index 15, seed 1
    PASS four_state: synth 0 of 3277, final 0 of 3331 output pins, flops with reset and enables unknown over 400 clk_if cycles after the minimum reset
    PASS clock_tree: insertion 2.693 ns at slow_1p08V_125C (limit 3.5), skew 0.415 ns at slow_1p08V_125C (limit 0.6), func mode, extracted parasitics
    PASS clock_slew: not applicable, the SDC sets no clock-path slew limit in any mode
    PASS hold_buffers: hold buffers 0.92% of standard-cell area (limit 10%), 534 cells, 8720 of 944007 um2
    PASS utilization: starting utilization 51.84% (limit 52%), cells 586213 um2, spare cells 8230 um2 and macros 1291438 um2 over a core of 3637712 um2
    PASS tm2_spacing: 0 TopMetal2 gaps under 5.0 um beside a line wider than 5.0 um over more than 50.0 um (231 shapes, 122 wide parts)
    PASS shift_ir: VDD 0.102%, VSS 0.104% at 1.25 times the core's shift power of 16.08 mW (limit 2.0% per rail), extracted parasitics
    own checks passed
      [INFO FLW-0140] hand-off views for typ written to build/madiun/handoff (565 pad links and open outputs without wire)
      [INFO FLW-0140] hand-off views for fast written to build/madiun/handoff (565 pad links and open outputs without wire)
      [INFO FLW-0140] hand-off views for slow written to build/madiun/handoff (565 pad links and open outputs without wire)
    reports in build/madiun/reports/final, 126 s
    make signoff passed

Commit 0f05fa4 carries the tag ``v1.1``. An earlier start of this last
step had been made by ``make -n signoff`` by mistake: make runs a recipe
line that calls ``$(MAKE)`` even under ``-n``, so sign-off ran, but with
``n`` in ``MAKEFLAGS``, and the faults' own ``make`` commands then only
printed their recipes. Its ``faults`` check failed on all three of those
faults for that reason (``the command exited with 0 and did not print``),
and every other check passed, ``lock`` and ``record`` included. That run is
not the release verdict.

That ``make signoff`` at d0eb414 then stopped in the hand-off views and the
reports, whose annotation check counted the spare cells' 486 open outputs
as drivers without parasitics. With 455be5c both ran clean in the same
clone on the same layout (``make handoff-views reports-only``).

Own checks on the layout of d0eb414 (same ``make signoff``): floorplan
check 44 passed, chain check 91 passed, pinout equal, scan shift
simulation clean on 16 chains and 6,588 flops, BIST simulation done after
5,130 core cycles with the pass bit set, ``four_state`` passes,
``clock_tree`` insertion 2.693 ns and skew 0.415 ns at the slow corner,
hold buffers 0.92% of cell area (534 cells), utilization 51.84% with the
spare cells, 0 TopMetal2 spacing faults, shift IR drop VDD 0.102% and VSS
0.104%.
