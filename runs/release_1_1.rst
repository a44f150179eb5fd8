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
register input is changed when the proof leaves it unproven. A macro or pad
input, which the proof does not reach, is changed when its cone differs from
the layout's both in structure (buffers and inverter pairs aside) and in
value on 16,384 random patterns. A changed sink gets the new netlist's cone,
built from layout nets of the same structure where they exist and from new
cells elsewhere. Gates that drive nothing afterwards go, and a removed
register leaves its scan chain. The script stops if the patch reads a net
whose driver it removes. On release 1.0's own netlist the patch is empty.

``12_1_eco`` applies the patch and adds the spare clusters. New registers
start at the middle of the cells that feed them, new gates at the middle of
their neighbours, and only new cells are legalized. A new register takes the
nearest leaf of its shift group's tree with fewer than eight sinks, and
joins a chain of that group after the nearest register of its clock. The
patch's nets are buffered on placement estimates, every touched net is
routed again, and the rest keep their wires. ``12_2_eco`` extracts the
routed layout, then repairs in up to three rounds with every net and cell
outside the patch held, and routes what repair changed. The finishing stage
puts release 1.0's fill back wherever no new cell stands.

The patch (``build/madiun/reports/12_patch.rpt``):

::

    registers added      44
    registers removed    30
    sinks changed        372
    cells added          3235
    cells removed        1555
    scan pins bypassed   5
    inserted pins kept   16
    unproven inputs      284
    unproven wires       0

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

@FINAL_RUN@
