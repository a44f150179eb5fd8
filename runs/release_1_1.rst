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
(``/var/cache/madiun-rel11/src``) with an empty build folder:

1. At commit 2635d85, ``make base`` rebuilt release 1.0's layout in
   ``build/base`` (4,202 s). Its synthesized netlist and every stage database
   (``5_place``, ``7_cts``, ``9_route``, ``9_2_eco``, ``6_final``) equal those
   of the rebuild recorded for release 1.0, byte for byte.
2. The clone moved to commit ddf4e7b, whose ``make base`` recipe and base
   commit are the same, and ``make signoff SIGNOFF_ARGS=--release`` started
   at 07:32. It found the base up to date, synthesized the new RTL, ran the
   proof and the patch (the same patch as above, 15 minutes), and went on
   with ``12_1_eco`` on 14 threads.
3. ``make signoff`` at ddf4e7b does not build the floorplan database that
   the utilization check reads, so ``make floorplan`` ran by hand in the
   clone at the same commit (starting utilization 51.62% without the spare
   cells). Commit ff6db1a makes ``make signoff`` build it.

``12_1_eco`` of the release run took 3,592 s on 14 threads. It placed the
patch and 739 buffers on its nets (20 start cells set back to their size),
and its detailed routing went between 1 and 5 violations for ten
iterations before it cleared them. It ended clean::

    [INFO FLW-0151] ECO in 3592 s: 4563 cells added, 1555 removed, 0 moved, 6047 nets rerouted, 0 markers

with no antenna violation. The patch of ddf4e7b is larger than eco-2's
(3,235 cells added against 960), because a layout net is now reused only
for equal structure.

``12_2_eco`` then read the extracted layout:

::

    round 1 before: 160 design rule misses on the patch's nets, worst setup -4.627 ns, worst hold 0.031 ns
    func_slow      setup -4.627
    capture_slow   setup -4.098

Repair's own estimate after round 1 was -2.774 ns over 108 endpoints,
worst at port 2's transmit event synchronizer (E2). Three rounds could not
close that, so the run was stopped in the routing of round 1. Release 1.1
therefore has no verdict. The cause is the larger patch: the E2 and E4
cones are now copied whole from the new netlist, and they join the ports
to the register file across the die, where eco-2 reused release 1.0's nets
for most of them (eco-2 started repair at -0.564 ns). The next step is to
reuse release 1.0's nets that are proved equal, not only those of equal
structure, so that the copied cones stay as small as in eco-2 while the
proof keeps them correct.

An earlier start of the release run, at commit 4c47b95 (the method of run
eco-2), was stopped once eco-2's sign-off showed the equivalence failure;
its ``12_1_eco`` database was byte for byte equal to eco-2's, which shows
that the ECO stages repeat exactly at a fixed thread count.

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

What is not signed off
----------------------

Release 1.1 has no sign-off verdict yet. What was judged:

- The patch of ddf4e7b, by connectivity alone (run eco-3n and
  ``make eco-netlist-check``): ``equiv``, ``rtl``, ``structure`` and
  ``crossings`` pass. Placed and routed in the release run, it left
  -4.627 ns of setup before repair (flow), which the repair did not close.
- eco-2's layout: setup +0.140 ns and hold +0.081 ns at sign-off in every
  mode and corner, ``structure``, ``frozen``, ``corners``, ``parasitics``,
  ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` pass. ``equiv``
  failed on 96 registers, which the proof-based patch of ddf4e7b addresses,
  and ``electrical`` found the link RAM's ``A_BIST_ADDR[3]`` at 0.607 ns
  against 0.595 ns on a net that the ECO did not touch. The cause of that
  slew has not been found, so it may recur.
- The release 1.1 RTL and bench (CI dry run at ddf4e7b, 606 s): bench,
  coverage (lines 97.7%, branches 97.6%) and mutants (28 of 30 and 19 of
  20, survivors 16, 30 and 98) pass, with the flow through global
  placement, ``signoff --early``, the floorplan check and the pinout
  comparison.

Not run on a release 1.1 layout: DRC, LVS, power, IR drop, gate-level
simulation, the faults, the record and every own check but utilization.
