Integration notes
=================

``madiun`` is a complete die: a square, pad-limited ring of 95 pads around the
core, with seal ring and fill, in IHP SG13G2. The core runs from 1.2 V and the
pads from 3.3 V. Four byte-wide PHY ports share one 50 MHz interface clock, the
core runs on its own 115 MHz clock, and a third clock drives scan. These notes
are for the board and test engineers. The pin behaviour and registers are
specified in the Interface note. The Pinout note gives every pad in ring
order with its cell, position and function in each mode, and is generated
from the layout.

Pads
----

The uplink takes the bottom edge, and rooms 1, 2 and 3 take the left, top and
right edges. All three clock pads sit at the lower-left corner,
where the previous part put them. Pads are numbered counter-clockwise from
that corner, so ``clk_core`` is pad 1 and ``clk_if`` and ``test_clk`` are pads
94 and 95 on the left edge.

Each port has ``pN_rxd[7:0]`` and ``pN_rxv`` in, ``pN_txd[7:0]`` and ``pN_txv``
out. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, and no
edge carries more than nine 16 mA outputs. Timing assumes 10 pF on every
output. That is over the pads' Liberty limit of 2.1 to 6.5 pF (by corner) but
within their delay tables, which reach 15 pF, so a board load over 10 pF is
outside what was timed.

Supplies
--------

Sign-off computed 114.4 mW at the testbench's sustained workload (all ports
at line rate) in run close-3, 114.3 mW in run close-2 and 113.4 mW in run
final-3, whose split follows, at the typical corner (1.2 V core, 3.3 V pads,
25 C). Its power table gives one figure per cell, without splitting a pad cell
between its core and IO supplies. We book the output pads to IOVDD, because
their power is almost all the 10 pF board load at 3.3 V, and every other cell
to VDD. The split, from that run's table:

- standard cells 63.96 mW, SRAMs 2.50 mW, input pads 0.09 mW, so VDD carries
  66.5 mW, which is 55.5 mA at 1.2 V,
- the 36 output pads 46.82 mW, which is 14.2 mA at 3.3 V on IOVDD.

Each ground carries the current of its supply. The current per pad assumes
that the pads of a rail share it evenly, which the grid does not guarantee.
These are means over the workload's load window, and no peak current has
been computed.

.. list-table::
   :header-rows: 1

   * - rail
     - pads
     - nominal
     - current at the workload
     - per pad
   * - VDD
     - 5 (one per edge, two on the right)
     - 1.2 V
     - 55.5 mA
     - 11.1 mA
   * - VSS
     - 5 (one per edge, two on the top)
     - 0 V
     - 55.5 mA
     - 11.1 mA
   * - IOVDD
     - 3 (bottom, top, right)
     - 3.3 V
     - 14.2 mA
     - 4.7 mA
   * - IOVSS
     - 3 (left, top, right)
     - 0 V
     - 14.2 mA
     - 4.7 mA

In ``shift`` the own IR check read 15.8 mW in the core and 14.2 mW in the
pads from the scan shift simulation (run final-3), which is 13.1 mA on VDD and
4.3 mA on IOVDD.

The IO supply rails run unbroken round the ring. The bottom edge has no IOVSS
pad and the left edge no IOVDD pad, so the uplink's and room 1's output
drivers draw part of their current through the pads of the neighbouring
edges.

Board timing
------------

The ports are system-synchronous and timed at the pins. The board distributes
the reference clock to the switch and to all four PHYs, and every figure is
counted from the rising edge of that clock at the switch's own pin. The
clock tree inside the switch is already part of these figures, so board skew
between the switch and a PHY must fit inside them.

.. list-table::
   :header-rows: 1

   * - mode
     - reference
     - receive pins
     - transmit pins
   * - ``func``
     - ``clk_if``
     - uplink valid from 8 ns after a rising edge until 2 ns after the next one, rooms from 9 ns
     - change no earlier than the rising edge and settle within 12 ns of it, into 10 pF
   * - ``bist``
     - ``clk_if``
     - as ``func``, and held low because the ports are idle
     - ``p0_txd`` and ``p0_txv`` carry the static result (BIST below), the others are low
   * - ``shift``, ``capture``
     - ``test_clk``
     - as ``func``
     - as ``func``

The figures are the SDC's input and output delays (``flow/sdc/madiun.sdc``).
The receive windows give 12 ns of setup at 50 MHz (11 ns on the rooms) and
2 ns of hold. Inputs are timed with edges as from the kit's ``sg13g2_buf_4``
and clock pins as from ``sg13g2_buf_8``. Timing assumes a 50% duty cycle on
every clock. ``clk_core`` has no phase or frequency relation to ``clk_if``.
``test_clk`` is used only in the scan modes and should be held low otherwise.
The resets are asynchronous and ``test_mode`` is static, so neither has a
window.

Clock insertion
---------------

``clk_core`` enters at pad 1 and runs through the clock mux in the lower-left
corner and a trunk to the four group gates at the core's centre. The flow's
clock report of run close-3 (``reports/10_clock.rpt``, sign-off's parasitic
scaling) gives these latencies from the clock port, late rising edge:

.. list-table::
   :header-rows: 1

   * - corner
     - core tree mean
     - core tree latest
     - core tree skew
     - interface tree mean
     - interface tree latest
   * - slow (1.08 V, 125 C)
     - 2.63 ns
     - 2.86 ns
     - 0.45 ns
     - 2.55 ns
     - 2.62 ns
   * - typical (1.2 V, 25 C)
     - 1.69 ns
     - 1.86 ns
     - 0.32 ns
     - 1.64 ns
     - 1.70 ns
   * - fast (1.32 V, -40 C)
     - 1.16 ns
     - 1.28 ns
     - 0.24 ns
     - 1.13 ns
     - 1.18 ns

The specification allows 3.5 ns of insertion and 0.6 ns of skew. The
project's own clock-tree check, on sign-off's extraction and from the pad,
reads 2.707 ns latest insertion and 0.447 ns skew at the slow corner, so
both limits are met at every corner. ``test_clk`` drives both trees through the same muxes in the
scan modes and is not reported separately.

Reset sequencing
----------------

At power-up:

#. Set ``test_mode`` (00 for normal use) and hold both resets low.
#. Start ``clk_core`` and ``clk_if``, and keep both resets low for at least
   8 ``clk_if`` cycles (160 ns) with both clocks running.
#. Release the resets in either order.

A port accepts a frame whose first strobe comes on the tenth ``clk_if`` edge
after ``rst_if_n`` rises (the eleventh when the reset synchronizer resolves
late). After ``rst_core_n`` rises the queue manager first builds its free
list, and the switch is ready within 600 ``clk_core`` cycles plus 4 ``clk_if``
cycles (about 5.3 us). ``STATUS`` bit 16 then reads 1.

Either reset may also be asserted alone at any time in ``func`` mode, for the
same 160 ns and with both clocks running, because the far side of every queue
is cleared by its own clock. What each reset does to traffic is listed in the
Interface note (Resets).

Mode changes
------------

- Between ``func``, ``bist`` and the scan pair: assert both resets, change
  ``test_mode``, then release the resets as at power-up.
- Between ``shift`` and ``capture``: keep the resets released, change
  ``test_mode[0]`` while ``test_clk`` is low, and give the next rising edge of
  ``test_clk`` at least one period (20 ns) after the change. That time is for
  the decoded ``scan_en`` and the group gate enables to settle.
- Leaving the scan pair: assert both resets first, because the scan modes
  pass the resets straight to the flops and a change of ``test_mode[1]`` with
  the resets released switches both clock trees under running flops.

In the scan modes the resets reach the flops straight from their pads,
without synchronizers, so they stay high through shift and capture.

Scan access
-----------

There are 16 chains in four shift groups. Chain ``4N+i`` starts at
``pN_rxd[i]`` and ends at ``pN_txd[i]``, for port ``N`` from 0 to 3 and ``i``
from 0 to 3. Chains ``4N`` to ``4N+2`` are on the core tree of group ``N`` and
chain ``4N+3`` on its interface tree. The lengths of run final-3, from its
scan simulation:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - core chains
     - interface chain
     - scan flops
   * - 0
     - ``p0_rxd[3:0]`` to ``p0_txd[3:0]``
     - 414, 415, 415
     - 424
     - 1,668
   * - 1
     - ``p1_rxd[3:0]`` to ``p1_txd[3:0]``
     - 404, 404, 404
     - 420
     - 1,632
   * - 2
     - ``p2_rxd[3:0]`` to ``p2_txd[3:0]``
     - 400, 401, 401
     - 420
     - 1,622
   * - 3
     - ``p3_rxd[3:0]`` to ``p3_txd[3:0]``
     - 410, 411, 411
     - 420
     - 1,652

The two shift-phase counters are on no chain. In ``shift`` each group shifts
on one ``test_clk`` edge in four: group 0 on the first rising edge after
``shift`` is entered, group ``N`` on edges ``N+1``, ``N+5``, ``N+9`` and so on.
The counters are cleared whenever the mode is not ``shift``, so every shift
sequence starts with group 0. A pattern is handled as follows:

#. Enter ``shift`` (11) with both resets asserted, then release them with
   ``test_clk`` low.
#. Load. Before each edge of group ``N``, drive the next bit of each of its
   four chains on ``pN_rxd[3:0]`` and hold it until the group's next edge,
   four cycles later. Port ``N``'s scan outputs change after each edge of
   group ``N`` and hold for four cycles, so read them before the group's
   next edge. A load takes four cycles per flop of the longest chain, 1,696
   ``test_clk`` cycles (33.9 us) for 424 flops.
#. Capture. Change to ``capture`` (10) as above and give one ``test_clk``
   pulse. It clocks every group together, and the receive pins are sampled
   on that edge like in ``func``.
#. Unload. Return to ``shift`` and shift the response out while the next
   pattern goes in.

The bits at the pins keep the board timing of ``func`` against ``test_clk``.
The SRAM macros are disabled while ``scan_en`` is high and are tested by
BIST, not by scan. ``pN_txd[7:4]`` and ``pN_txv`` follow shifting flops in
``shift`` and carry no data.

BIST
----

#. Assert both resets, set ``test_mode`` to 01, hold the resets for 8
   ``clk_if`` cycles with both clocks running and the receive pins low, and
   release both.
#. The test starts when ``rst_core_n`` is released and runs March C- on all
   ten macros at once. ``p0_txv`` rises on the 5,129th rising ``clk_core``
   edge after ``rst_core_n`` rises, counting the first edge after the release
   as one (the 5,130th when the reset synchronizer resolves late), 44.6 us at
   115 MHz.
#. Read ``p0_txd`` once ``p0_txv`` is high. A pass reads 8'h8F: bit 7 set,
   bits 6:4 low and the failing-macro index 15 in bits 3:0. On a fail bit 7 is
   low and bits 3:0 give the lowest failing macro (0 to 7 the banks, 8 the
   link RAM, 9 the descriptor RAM).
#. Assert both resets before changing the mode. The result is not kept after
   the mode changes.

The status pins are static once ``p0_txv`` rises, so the tester may read them
without a clock. The other transmit pins stay low throughout ``bist``. The
BIST simulation of release 2.1's final netlist (run rel-2.1) sees
``p0_txv`` rise on the 5,129th edge, with a pass.

Configuration
-------------

Registers are reached in band, through tagged request frames on the uplink,
and the answers come back on the uplink. There is no separate host bus. A
request carries the EtherType ``0x88B5`` and a control word of type 1 after
the source address, then a sequence number, the operation (1 read, 2 write),
the register address, a zero byte and four bytes of write data. The answer
has type 2 and echoes the sequence number, operation and address, with a
status byte and the register's value after the operation. The switch holds
one request at a time, and a request that arrives while another is pending
is dropped and counted in ``CFG_DROPS``. The byte positions, the answer's
addresses and every register are in the Interface note (Configuration,
Registers).

Spare cells
-----------

The layout carries spare gates for fixes that change metal only. Placement
(``flow/scripts/5_2_place.tcl``) puts in release 1.1's clusters by query,
with the same names and contents: 48 clusters at a 220 um pitch over the
standard-cell rows (clear of the SRAMs by 20 um) and one more beside each
port, the crossbar and the queue manager, at the mean place of that block's
cells, 54 in all. A block's cluster that would overlap another cluster
moves to the nearest free row above or below. Each cluster is laid out in
one row and fixed before the other cells are legalized around it, and
holds:

.. list-table::
   :header-rows: 1

   * - instance
     - cell
   * - ``spare_N_SITE_nand2_0``, ``_nand2_1``
     - ``sg13g2_nand2_1``
   * - ``spare_N_SITE_nor2_0``, ``_nor2_1``
     - ``sg13g2_nor2_1``
   * - ``spare_N_SITE_inv_0``, ``_inv_1``
     - ``sg13g2_inv_1``
   * - ``spare_N_SITE_mux2``
     - ``sg13g2_mux2_1``
   * - ``spare_N_SITE_buf``
     - ``sg13g2_buf_8``
   * - ``spare_N_SITE_flop``
     - ``sg13g2_sdfrbpq_1``
   * - ``spare_N_SITE_tie``
     - ``sg13g2_tielo``, holding every input of the cluster

``N`` numbers the clusters and ``SITE`` is ``grid`` or the block that the
cluster serves (``port0`` to ``port3``, ``xbar``, ``qm``). Every spare input,
the flop's clock and reset included, is tied low through the cluster's tie
cell, and every output is open. The 540 cells take 8,230 um2, about 0.9% of
the 883,045 um2 of standard cells in release 2.0's final database (release
run rel-2.0), and count in the starting utilization.

A fix that the spares can carry is made as a metal-only ECO on the final
database:

1. Rebuild the release (``make finish`` at its tag) and pick the spares
   nearest to the logic to change, by name (``get_cells spare_*``).
2. In a stage of its own, read ``6_final.odb`` and start an incremental
   global route (``global_route -start_incremental``).
3. Disconnect the chosen spare inputs from their tie net and connect them
   and the outputs to the logic. A spare flop takes its clock from a leaf
   buffer of its shift group's tree and goes into a chain of that group, as
   the release 1.1 ECO does for new registers.
4. Destroy the wires of every touched net (``odb::dbWire_destroy``), end the
   incremental route and run ``detailed_route``.
5. Write the fill and the GDS, and sign off with ``[frozen]`` keeping
   ``placement`` and ``base_layers``, so that only metal and via layers may
   differ.

Release 2.2's layout uses none of them: its mends are in the RTL. The
clusters, their cells and their places by query are those above, and every
spare input is tied low. Release 2.1's ECO used 116 spare cells from 18
clusters of release 2.0's layout (``runs/release_2_1.rst``); that ECO runs
at tag ``v2.1``.

Open items
----------

Release 2.1 (commit 347c0c7, tag ``v2.1``) is signed off. Its release run
rel-2.1 rebuilt release 2.0's layout byte for byte, made the metal-only ECO
for the unpacker's transmit margin on the spare cells and passed the
sign-off command with ``--release`` in every mode at every corner, with DRC
and LVS clean, and every own check of the project
(``runs/release_2_1.rst``). Release 2.0 (commit 3a09aab, tag ``v2.0``) is
signed off too (``runs/release_2_0.rst``). Both have the RTL of release
1.1, in which the five defects E1 to E5 of release 1.0 are fixed (Design
review, Release 1.0 read-through); 2.1 adds the unpacker's change. What a
board or tester should know of the limitations that remain:

- The interval between a ``shift`` and ``capture`` code change and the next
  ``test_clk`` edge is our choice of one period. Sign-off times each mode with
  ``test_mode`` constant, so the change itself is not timed.
- Frames are delimited by an 8-cycle gap in the strobe, because the ring has
  no pads left for frame enables (Interface, Frames on the pins).
- After a PHY retrains to a higher rate, the port keeps the old rate until
  ``RX_RATE`` has updated and the settings handshake has brought the new
  value, about 8 ``clk_if`` cycles after the register changes. A frame that
  started by cut-through before that keeps the old rate to its end, so it
  never leaves faster than the rate its cut-through decision compared. A
  retrain to a lower rate takes effect in the port as soon as the lower-rate
  frame ends. A core reset alone leaves the port's own measured rate in place
  while ``RX_RATE`` reads 0.
- Release 2.1's unpacker keeps every 400 Mb/s frame fed when every read
  waits the arbiter's bound of 7 cycles (lowest transmit queue fill 4
  entries in the directed run), with a margin of one cycle of wait: with
  reads held 8 cycles it runs dry again (Specification, Rates and
  cut-through). Release 2.0's margin is negative at the bound.
- The idle core draws about 70% of its power at the workload (24.0 against
  34.4 mW at the typical corner), since the clock tree above the functional
  gates runs on every edge and 22 gates stay open while no frame moves.
- The core clock tree meets its skew limit by 16 ps (0.584 ns against
  0.6 ns). The figure is defined in the Specification (Clock skew), and
  the branches that set it are in Clocking (Skew margin). Release 2.1's ECO
  left the figure within 0.2 ps but moved the arrival at some word-buffer
  flops by up to 14 ps, through the coupling of its new wires.

The following concern sign-off rather than the board:

- Sign-off leaves out the kit's extra DRC rules at a release of this size.
  They were run on rel-2.0's GDS on their own (863 rules), and on release
  2.1's database in its sign-off trial, and found no marker.
- The detailed route of release 2.1's ECO moved 62 nets besides the 206
  that the ECO touched, two of them clock nets (``runs/release_2_1.rst``).
- Mutants 16, 30, 98 and 102 survive the testbench (Testbench). Mutant
  102 is an equivalent change to ``RX_DROPS``, which a probe proves.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - item
     - content
   * - GDS
     - the die with seal ring and fill
   * - LEF
     - abstract of the die: outline, pads and bond pads
   * - Liberty
     - timing model of ``madiun`` at its pins in ``func`` mode, at the slow, typical and fast corners
   * - netlist
     - the final netlist, with scan chains and every ECO
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - one file for each mode: ``func``, ``bist``, ``shift``, ``capture``
   * - pinout
     - the Pinout note, written from the layout by ``make pinout-doc`` and compared with it by ``make check-pinout``
   * - scan chains
     - the flops of each chain in shift order
   * - reports
     - setup and hold in each mode at each corner, static IR drop in ``func`` and ``shift``, DRC and LVS
   * - simulations
     - scan shift through every chain and BIST, on the final netlist

The Makefile builds these views from a clean checkout with the installed tools.
