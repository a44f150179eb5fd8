First whole sign-off run
========================

Run fp2-full is the first whole run of the sign-off command, on the routed
and filled trial layout of run fp2 (2,700 um die, bank ring, commit 1ef425e
with the flow and testbench as they stood then, uncommitted): ``signoff run signoff/madiun.toml -D
pnr=build/fp2``. It ended SIGNOFF FAIL. Most checks passed, and each miss
had one of four causes.

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, design, size, bench, mutants, coverage, sdc, constrained, exceptions
     - pass (lines 97.3%, branches 96.8%, mutants 90% and 95%)
   * - placement, macros, grid, routing, antenna, corners, clocks, lvs
     - pass (no router marker, 4.66 m of wire, 385,735 vias)
   * - rtl, structure, equiv, crossings, gatesim, power, ir, parasitics
     - could not run, cause 1
   * - slack, electrical
     - miss, causes 2 and 3
   * - drc
     - miss, cause 4

Causes and fixes:

1. The clock tree stage named a new net after its new buffer. Yosys then
   refused the final netlist, and the SPEF reader took nodes of such nets
   for pins and left 18 clock nets without parasitics:

   ::

       ERROR: Cannot add cell `\clk_balance_group012617' because a signal with the same name was already created
       fail slow_1p08V_125C: 18 of 51386 loaded nets have no or partial parasitics

   Every net that the tree stage adds now ends in ``_net``.

2. Setup at the slow corner: -1.979 ns in ``func`` and ``bist``, from room 1's
   packer request through nor2_1 and o21ai_1 cells that drove 130 to 150 fF
   of wire (1.3 to 1.6 ns each). Global route had read the same path at
   +0.006 ns, and sign-off's slow extraction takes 12% more capacitance.
   Hold at the fast corner: -0.026 ns into a bank's data pins in ``capture``
   and ``bist``. The flow now repairs to a 0.75 ns slew bound of its own, and
   a new ECO stage repairs setup and hold on extracted parasitics with 0.3 ns
   and 0.1 ns of margin.

3. Slew, capacitance and fanout: 90 pins over Liberty's 2.5 ns slew, worst
   4.63 ns at a group gate's enable, which the tree stage moves to the centre
   after the last repair; 12 buffers over 300 fF, on nets that case analysis
   held constant through the repairs after placement; one tree root with 16
   loads. repair_design now runs with the mode pins free at the tree, global
   route and ECO stages, and the tree stage splits any tree net above 8
   loads.

4. DRC found no rule broken in the wiring or the cells. It reported the
   density rules (Activ 29.6%, GatPoly 9.9%, Metal1 and Metal2 under 35%
   globally, and 800 um windows under 25% on Metal2 to Metal5), five NWell
   notches (NW.b) where fill cells of two rows end 0.96 um apart, and
   slits missing on the ten supply pad links (Slt.c, TopMetal lines over
   30 um wide). The pad links are now drawn as strips of at most 25 um with
   5 um between them. Fill density and the NWell notches are open work on
   the GDS script and the fill-cell step.

The run took about 30 minutes, DRC (1,763 s) and LVS (1,078 s) the longest.
LVS matched every pin and port with the SRAMs, pads and bond pads as black
boxes.
