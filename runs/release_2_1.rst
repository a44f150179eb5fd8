Release 2.1
===========

Release 2.1 is release 2.0's layout with a metal-only ECO on release 1.1's
spare cells, which the 2.0 flow carries, for the unpacker's transmit margin
(T1 in the design review). It is signed off: its release run rel-2.1 (the
last section) is commit 347c0c7, tag ``v2.1``. The sections before it are
the trials on the way there.

All runs in this record ran on one host:

.. code-block:: text

   host cpu "Intel(R) Xeon(R) Processor @ 2.00GHz" family 6 model 85 stepping 4, cores 15,
   fma yes, avx2 yes, avx512f yes, libm fma, glibc 2.41, openroad 26Q2, tunables none

(``scripts/host_info.sh``). The host of release 2.0's rehearsal and release
run recorded no such line, so its CPU model is not known.

Base rebuild (run base-1)
-------------------------

``make base`` at ab718df rebuilt release 2.0 from 3a09aab with that commit's
own makefiles, ``build/`` empty, default thread counts (8 for the back end),
in 3 h 35 min on a loaded machine. Synthesis gives the same netlist as
release 2.0 (MD5 ``abb17680...``, ``runs/synth_exclusion.rst``), and the
stages repeat the release run up to the clock tree (placement worst slack
-0.024 ns, 98 hold buffers). The first stage that differs is global route:

.. list-table::
   :header-rows: 1

   * - figure
     - release run rel-2.0 (reh-1's figures)
     - base-1
   * - worst setup slack before the global-route repair
     - -0.419 ns
     - -0.885 ns
   * - antenna diodes
     - 98
     - 117
   * - first and second ECO rounds, cells changed
     - 1,356 and 445
     - 1,321 and 398
   * - final slow-corner setup, fast-corner hold (flow's extraction)
     - +0.198, +0.092 ns
     - +0.135, -0.026 ns
   * - fill cells
     - --
     - 123,006
   * - ``6_final.odb`` MD5
     - ``202ce0a2...``
     - ``ba719f4c...``

These are the figures that a ``make signoff`` of 988d8b1 on another host
gave before it was cut off, so base-1 repeats that host and not the release
host. The cause was traced to one command. ``optimize_mirroring``, the last
command of the placement and tree stages, visits nets in the order of a
table keyed by their heap addresses and keeps a flip that leaves the wire
length unchanged, so the session's heap history decides the orientation of
one buffer (``wire6640``). After the tree stage the two orientations route
differently: with the buffer in MY the global route gives the release's
-0.419 ns and 98 diodes, in R0 it gives base-1's. No thread count or library
setting reaches that order.

A study of the stage databases (run mirror-1, on this host) confirmed the
cause:

- Thread counts of 4 and 8 gave identical databases for 5_place, 7_cts and
  8_grt. Masking FMA in the math library (``GLIBC_TUNABLES`` with
  ``glibc.cpu.hwcaps=-FMA``; glibc 2.41 silently ignores the old
  ``_Usable`` names) changed none of the databases from 2_floorplan to
  5_1_gpl or of 8_grt.
- A database saved after every command of 5_place was identical up to
  ``optimize_mirroring`` and differed in one instance after it. On a saved
  database that command alone flips between the two outcomes when the
  memory layout is disturbed with a preloaded library.
- A 7_cts run whose only change was one more ``write_db`` gave the MY
  orientation. From it the later stages repeated the release run (-0.419 ns
  and 98 diodes at global route, ECO rounds of 1,356 and 445 cells) and
  the final ``6_final.odb`` had the release run's MD5, ``202ce0a2...``, on
  this host.
- Running ``optimize_mirroring`` in an OpenROAD session of its own on the
  written database, with the orientations copied back by name, gave the
  same result for every disturbance tried (5 for 5_place, 2 for 7_cts, the
  release's orientation in 7_cts).

That change is now in the flow (``optimize_mirroring_alone`` in
``flow/scripts/common.tcl``, ``flow/scripts/mirror.tcl``), and ``make
base`` applies the same change to release 2.0's sources
(``eco/base_mirroring.patch``) before it builds them. It changes no
command's settings, only the session in which one command runs, and on
this host it gives the orientation of the release run. The base rebuild
with it is run base-2 below.

Base rebuild with the mirroring change (run base-2)
---------------------------------------------------

``make base`` at 33de4e3 in the same build folder as base-1: the sources of
3a09aab with ``eco/base_mirroring.patch``, 8 back-end threads, started at
the floorplan (synthesis was unchanged and kept). It took 3 h 42 min on a
loaded machine. Every figure that the release record gives came out again:

.. list-table::
   :header-rows: 1

   * - stage
     - release run rel-2.0 (reh-1's figures)
     - base-2
   * - 5_place, 7_cts databases
     - --
     - ``3da0b47f...``, ``ea669999...`` (18,551 and 19,650 cells mirrored in a session of their own)
   * - 8_grt: setup before the repair, wirelength, diodes
     - -0.419 ns, --, 98
     - -0.419 ns, 5,255,942 um, 98
   * - ECO rounds, cells changed and nets rerouted
     - 1,356 and 2,489; 445 and 830
     - 1,356 and 2,489; 445 and 830
   * - fill cells
     - --
     - 123,143
   * - ``6_final.odb`` MD5
     - ``202ce0a2...``
     - ``202ce0a22ec5232f863efb985c3112eb``

``make base-check`` then gave
``base: build/base/build/madiun/6_final.odb md5 202ce0a22ec5232f863efb985c3112eb
equals release 2.0's release run (202ce0a2...)``, so release 2.0's sign-off
need not judge the base again: it is the release's database. On another
host the change gives the release's orientation wherever a fresh OpenROAD
session lays out the heap as it did here; this rests on measurements on
this host, not on a guarantee.

Release 2.0's sign-off on base-1 (run base-1-signoff)
-----------------------------------------------------

``signoff run signoff/madiun.toml`` of release 2.0's configuration on
base-1, in the base folder. Of its checks, every layout, logic, deck and
function check that finished passed (LVS 22 of 22, equivalence, routing,
grid, IR, power, mutants, gate-level runs), but two failed:

.. code-block:: text

   FAIL  electrical   33 of 37 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_qm.u_desc_ram.u_macro/A_BIST_REN
              0.7429 ns (at most 0.5952), u_core.u_qm.u_link_ram.u_macro/A_BIST_REN 0.7418 ns
   FAIL  slack        72 of 75 items passed
         fail hold/func/fast_1p32V_m40C: -0.026011 ns (at least 0),
              u_core.g_path[1].u_pack.wr_data[2]_reg/Q to u_core.u_xbar.g_bank[6].u_slice.u_ram.u_macro/A_DIN[2];
              2 of 15627 endpoints miss, by 0.03134 ns in all

The slew misses are the same three SRAM BIST read enables in every mode, and
the hold misses the same two SRAM data inputs in ``func``, ``capture`` and
``bist``. Release 2.0's flow therefore does not give a signed-off layout on
every host: its margins (16 ps of skew, 0.092 ns of hold) do not cover the
spread of one buffer's orientation. The base check of the 2.1 flow
(``make base-check``, ``flow/scripts/base_verdict.py``) stops on this
verdict before the ECO.

Spare count and ECO trial (run eco-1)
-------------------------------------

The first form of the fix issues the next read in the cycle in which the
buffered word's last byte is pushed (``eco/unpacker_tx_margin.patch``). In
each unpacker the one gate that reads ``b_used`` feeds both the read issue
and the frame end, so the read issue gets a copy of that gate in spare
cells with ``b_used`` replaced by its next state, a spare mux of the flop's
D and Q under its clock gate's enable. ``make spare-count`` on base-1:

.. list-table::
   :header-rows: 1

   * - unpacker
     - shared gate
     - cells needed
     - cluster chosen
     - distance (um)
   * - 0
     - ``sg13g2_nor2_1 _23808_``
     - mux2, nor2
     - ``spare_23_grid``
     - 248
   * - 1
     - ``sg13g2_nand2b_1 _26924_``
     - mux2, inv, nand2
     - ``spare_29_grid``
     - 251
   * - 2
     - ``sg13g2_nor2_1 _27478_``
     - mux2, nor2
     - ``spare_30_grid``
     - 134
   * - 3
     - ``sg13g2_nand2b_1 _28159_``
     - mux2, inv, nand2
     - ``spare_36_grid``
     - 137

Unpackers 1 and 3 both have ``spare_36_grid`` nearest, and a cluster has one
mux, so the stage takes the choice with the least total distance (771 um).
The stage ``13_spare_eco`` of b4de963 (``make gds`` with the base verdict
taken as given, since base-1-signoff ran beside it) on base-1 then used 10
spare cells, rerouted 34
nets, added, removed, moved and resized no cell, and left no router marker
and no antenna violation (1,131 s, 8 threads). The finishing stage added no
fill (123,006 cells as in base-1). Sign-off on the result (run eco-1-signoff,
cut short at the end of the session) passed ``frozen`` 6 of 6 with
``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree`` kept, and ``placement``, ``antenna``, ``structure`` and
``parasitics``. Its timing, deck and project checks had not finished when
the session ended.

The rerouted nets, drawn by ``scripts/reports/eco_picture.tcl`` over the
final layout, are in ``runs/eco1_nets.png``: the four unpackers' logic lies
around the two central RAMs.

Timing fails by far:

.. code-block:: text

   slow setup  +0.135 ns (base-1)  ->  -4.688 ns (eco-1)
   Startpoint: u_core.u_crt.u_if_down_sync.q_reg
   Endpoint:   u_core.g_path[1].u_unpack.q_next[4]_reg
     ...  fanout trees of the interface-down flag  ...   7.814
     _27101_/Y (nand2_1)  9.855   _40564_/Y (o21ai_1, enable of b_used)  10.898
     spare_29_grid_mux2/X  11.385   spare_29_grid_nand2_0/Y  12.152
     _26925_/Y (read issue)  12.518  ...  q_next[4]_reg/D  15.634
     slack -4.688

The last byte's push depends on the transmit queue's full flag, which
carries the interface-down clear and arrives late in the cycle. In release
2.0 it ends at ``b_used``, ``b_full`` and ``byte_pos``. The fix puts it in
front of the read issue and everything the issue updates, about 3.5 ns more
of logic. No repair within the ECO's scope can recover that, and an
all-layer implementation of the same RTL would have the same depth. The fix
must therefore take its cycle elsewhere, with the transmit queue's flag kept
out of the read issue. The candidate is to offer the word's first byte
straight from the read data in the cycle in which it returns, which leaves
the read issue and the buffer's overwrite rule as in release 2.0.

Second form (run bypass-1)
--------------------------

The candidate offers the word's first byte from the read bus in the cycle
in which it returns. Only byte lane 0 is bypassed, since ``byte_pos`` is 0
in that cycle, and the read issue and the word buffer's overwrite rule stay
as in release 2.0. A word then also takes ``11 + w`` cycles. As a patch on
release 2.0's unpacker:

.. code-block:: diff

   --- a/rtl/unpacker.sv
   +++ b/rtl/unpacker.sv
   @@ -97,2 +97,3 @@
        logic [2:0]  byte_pos;
   +    logic [63:0] head_word;    // b_data, with byte 0 from the read bus in the return cycle

   @@ -301,2 +302,5 @@
                end
   +
   +            // A one-byte last word can end in its return cycle, so the
   +            // clear must override the fill.
                if (word_end) begin
   @@ -323,4 +327,9 @@

   +    // The word's first byte is offered in the cycle in which it returns,
   +    // which saves a cycle per word. Only byte lane 0 is bypassed, because
   +    // byte_pos is always 0 in that cycle.
   +    assign head_word = {b_data[63:8], rd_rvalid ? rd_rdata[7:0] : b_data[7:0]};
   +
        always_comb begin
   -        out_valid = busy & (b_full | end_due);
   +        out_valid = busy & (b_full | rd_rvalid | end_due);
            out_port  = ingress_port;
   @@ -331,3 +340,12 @@
                out_kind = first_out ? KIND_START : KIND_DATA;
   -            out_data = b_data[8*byte_pos +: 8];
   +            out_data = head_word[8*byte_pos +: 8];
   +        end
   +    end
   +
   +    // bypass only into an empty buffer
   +    always_ff @(posedge clk) begin
   +        if (rd_rvalid) begin
   +            assert (!b_full);
   +            assert (byte_pos == 3'd0);
   +            assert (!sending_end);
            end
   @@ -398,6 +416,6 @@

   -            // two cycles on the read-return path, one into the buffer
   +            // two cycles on the read-return path
                if (b_alloc) begin
                    b_timed <= req_timed;
   -                b_age   <= req_age + 5'd3;
   +                b_age   <= req_age + 5'd2;
                end
   @@ -406,4 +424,4 @@

   -    // Once in the buffer a word waits only for the transmit stream, so its
   -    // age is final there.
   +    // From its return cycle on a word waits only for the transmit stream,
   +    // so its age is final there.
        always_ff @(posedge clk) begin

In a clone of 73624a2 with this patch in place of the first form, sign-off's
bench passed 17 of 17 (``bench_cut_through_latency_ns=1620``, as in release
2.0), and ``tests/tx_margin/run.sh`` gave:

.. list-table::
   :header-rows: 1

   * - held port
     - release 2.0
     - bypass: ran dry
     - bypass: lowest fill (bytes 1 to 15 / later)
   * - 0 (uplink)
     - 15 of 18 frames dry
     - 0
     - 4 / 7
   * - 1
     - 11 of 11 dry
     - 0
     - 4 / 4
   * - 2
     - 10 of 10 dry
     - 0
     - 4 / 5
   * - 3
     - 12 of 12 dry
     - 0
     - 4 / 4

A mutant run on it (``--only mutants``) caught 28 of 30 and 18 of 20, and no
mutant fell on the changed lines.

As an ECO it needs at least 9 cells per unpacker: a mux on each of the
eight ``b_data[0..7]`` outputs (the buffer's byte lane 0, since unpacker 0
has no separate ``out_data`` nets in release 2.0's netlist) selecting
``rd_rdata`` under ``rd_rvalid``, and a NOR of ``b_full`` and ``rd_rvalid``
in place of the inverter on ``out_valid``'s ``b_full`` term. A cluster holds
one mux, so 8 clusters per unpacker would be needed. With lanes built from
three NAND2 or three NOR2 as well, 17 cells in 4 clusters carry it. That
recipe, applied by script to release 2.0's synthesized netlist, equals the
synthesized bypass RTL in an ABC miter cut at every register, gate, pad and
macro (24,126 points, UNSAT; the unchanged netlist against the same target
gives SAT). Its timing was only estimated, from base-1's routed paths
shifted by the later read data: 0.1 ns of slack on unpacker 1's lane 4 and
0.24 ns on its ``out_valid`` path, before the detour to the spares. No
layout of it has been made.

The select in the built patch follows ``rd_rvalid``. Release 2.1 selects
on ``b_full`` instead (``b_full ? b_data[7:0] : rd_rdata[7:0]``), which is
the same wherever the byte is offered: a read returns only into an empty
buffer (asserted), and with the buffer empty and no read returning the byte
is either not offered or the end marker goes out with data 0. The read
strobe arrives late (7.4 to 7.6 ns into the 8.7 ns cycle at two of the
unpackers) and then reaches only the ``out_valid`` term, while ``b_full``
comes straight from a flop. That form passed the bench 17 of 17, the
directed run with a lowest fill of 4 on every port, every read held 8
cycles ran dry, and a mutant run caught 28 of 30 and 18 of 20 (run
tx-margin-2, ``runs/tx_margin.rst``). It is ``eco/unpacker_tx_margin.patch``
as committed.

Second form on the spares (runs eco21-2 to eco21-5)
---------------------------------------------------

Each run is ``flow/scripts/13_spare_eco.tcl`` as it stood, run by hand on
release 2.0's final database from run mirror-1's chain (``6_final.odb``
MD5 ``202ce0a2...``, the release run's), with the environment that ``make``
gives the stage and 4 to 8 threads. Timing is the stage's own: the
flow's extraction at the slow corner, ``func``.

.. list-table::
   :header-rows: 1

   * - run
     - mapping
     - spare cells, nets
     - least lane slack (ns)
     - antenna nets
     - what it showed
   * - eco21-2
     - lanes on a cluster's MUX2 or on three NAND2 or NOR2 taken from any of
       the unpacker's four clusters; clusters by distance
     - 68, 161
     - -1.607
     - 17
     - Lanes spread over two clusters lose up to 3.9 ns: the read bus's
       weak drivers (NAND4 of size 1) and the spares' outputs drive several
       hundred um of new wire. ``b_full`` alone drove 15 inputs.
   * - eco21-3
     - a cluster carries two lanes, one on its MUX2 and one on a select of
       NAND2, NAND2, NOR2, INV and INV; its BUF8 repeats ``b_full``; lanes
       take clusters in order of margin at 2.2 ps per um of added wire
     - 116, 206
     - +0.013
     - 7
     - All lanes met, but the estimate missed one lane by 0.7 ns: its read
       bus driver (NAND4 of size 1) took 1.4 ns on 90 fF. ``b_full``, a
       flop of size 1 driving four BUF8s across the unpackers' area, reached
       a 2.43 ns slew.
   * - eco21-4
     - as eco21-3, with the estimate by driver (``drive_ps``) and one BUF8
       driving the other three
     - 116, 206
     - +0.443
     - 8
     - The lanes keep at least 0.44 ns. The antenna misses are on Metal3 to
       Metal5, on nets that climb to a layer and come down to a small gate
       (scan inputs, spare inputs).
   * - eco21-5
     - as eco21-4, the new nets routed globally up to Metal4 only
     - 116, 206
     - +0.458
     - 0
     - No antenna miss and no router marker; setup +0.198 ns and hold
       +0.092 ns, as before the change; 963 s at 8 threads.

Two probes between eco21-4 and eco21-5 decided the antenna handling. Jumper
insertion (``repair_antennas -jumper_only``) after the incremental global
route, in a copy of the stage, left the detailed router with over 10,000
violations and a standard cell without an access point (``DRT-1231`` on
``_33444_/A1``), so it is not used. Ripping up eco21-4's eight nets and
routing them again with guides on Metal2 and Metal3 cleared four of them;
the router still took Metal4 on the others. The stage keeps that rip-up
as a fallback of at most three rounds, which eco21-5 did not need.

eco21-2's own count of changed cells reported every cell as resized,
although a dump of every instance's master, place and orientation from the
start and the ECO databases showed no difference. The count was rewritten
to compare the stored and the present lists directly, and it reports 0
from eco21-3 on. Sign-off's ``frozen`` check, which compares the databases
itself, is the measure of record.

In eco21-5 each unpacker uses four clusters (two lanes each) and one NOR2
for ``out_valid``, 29 cells an unpacker:

.. list-table::
   :header-rows: 1

   * - unpacker
     - clusters of its lanes
     - ``out_valid`` NOR2
     - least slack of its lanes, out_valid (ns)
   * - 0
     - spare_22_grid, spare_15_grid, spare_16_grid, spare_17_grid
     - spare_22_grid_nor2_1
     - +0.667, +1.767
   * - 1
     - spare_21_grid, spare_52_xbar, spare_34_grid, spare_23_grid
     - spare_29_grid_nor2_1
     - +0.560, +0.598
   * - 2
     - spare_27_grid, spare_48_port0, spare_28_grid, spare_29_grid
     - spare_30_grid_nor2_1
     - +0.458, +1.722
   * - 3
     - spare_33_grid, spare_35_grid, spare_41_grid, spare_51_port3
     - spare_36_grid_nor2_0
     - +0.923, +2.004

The rerouted nets, drawn by ``scripts/reports/eco_picture.tcl`` over the
final layout, are in ``runs/eco21_nets.png``.

Sign-off trial (runs eco21-signoff and eco21-faults)
----------------------------------------------------

``make signoff`` at b178983 in a clone whose ``build/base`` held release
2.0's final database from run mirror-1's chain (MD5 ``202ce0a2...``, byte
for byte base-2's) in place of a rebuild; ``make base-check`` accepted it
on its MD5. From there make ran the flow as committed: synthesis of the
patched RTL to global placement (for the faults and the floorplan check),
``13_spare_eco`` (919 s, the same database as eco21-5, MD5 ``7211a7d2...``),
fill (123,143 cells), GDS, ``signoff run signoff/madiun.toml`` and the own
checks. The clone sat outside the project's folder, so the ``lock`` check
had nothing to compare and reported N/A.

.. code-block:: text

   PASS  design       14 of 14      PASS  power        5 of 5
   PASS  size         2 of 2        PASS  gatesim      24 of 24
   PASS  structure    6 of 6        PASS  rtl          6 of 6
   PASS  placement    3 of 3        PASS  ir           2 of 2
   PASS  frozen       6 of 6        PASS  mutants      2 of 2
   PASS  bench        17 of 17      PASS  lvs          22 of 22
   PASS  equiv        6 of 6        PASS  drc          3 of 3 (5,749 s, the kit's extra rules too)
   PASS  antenna      1 of 1        PASS  goals        3 of 3
   PASS  grid         11 of 11      FAIL  faults       4 of 6
   PASS  parasitics   3 of 3        PASS  record       21 of 21
   PASS  electrical   37 of 37      PASS  routing      6 of 6
   PASS  slack        75 of 75      PASS  macros       11 of 11
   PASS  corners      18 of 18      PASS  coverage     3 of 3
   PASS  crossings    15 of 15      PASS  clocks       20 of 20
   PASS  exceptions   3 of 3        PASS  constrained  33 of 33
   PASS  sdc          44 of 44
   SIGNOFF FAIL madiun (not signed off): 30 passed; failed: faults; not applicable: lock, rebuilt, levels

Its figures: setup +0.198 ns and hold +0.092 ns (as release 2.0), power
81.383 mW and core power 34.486 mW (release 2.0: 81.33 and 34.4), cell
area 8.8304e5 um2, and ``frozen`` kept base layers, placement, pins, pin
order, outline and clock tree with 0 changes: 0 cells added, removed,
resized or moved, 268 nets rerouted. ``record`` passed 21 of 21 against
release 2.0's ``runs/signoff.csv``.

268 is more than the 206 nets that the stage touched. A comparison of the
start and final DEF's routes found the 206 and 62 more whose connections
are unchanged: neighbours that the detailed router moved while it cleared
its own violations around the new wires. The stage's claim that only the
touched nets are rerouted is therefore not met; the router's rip-up of
neighbours is not held back by the stage.

The two faults failed for reasons of their own, not of the design:

- ``tx_margin_fix_undone``: sign-off runs the command on a clean copy
  first, and the copy leaves out sign-off's own output folder, where the
  bench models were, so ``make tx-margin`` failed without the fault. The
  target now makes a bench build (``signoff run --only bench``) when no
  models file is at hand.
- ``cut_through_word_late``: the fault held every cut-through word until
  age 5, one cycle over the bound on release 2.0. With the second form a
  word's first byte leaves a cycle earlier, so age 5 stays inside the bound
  and no bench item failed. With age 6 the bench fails on the bound's
  assertion (``unpacker.sv:434``, 10 runs; run ctl-6, ``--only bench`` with
  the fault in place).

``signoff run signoff/madiun.toml --only faults`` on the same build, with
both changes (48dad28), passed 6 of 6 in 684 s (run eco21-faults). No
sign-off run with every check passing has been made on one commit yet.

The own checks of ``make signoff`` on the same final database: the
floorplan check 44 of 44, the scan chains 91 of 91, the pinout table,
``scan_sim`` (16 chains, 6,588 flops), ``bist_sim`` (done after 5,130
cycles) and ``make tx-margin`` passed, and so did ``four_state`` (0
unknown outputs), ``clock_tree`` (insertion 3.097 ns, skew 0.584 ns, both as
in release 2.0, so the ECO spent none of the 16 ps), ``hold_buffers``
(0.89%), ``tm2_spacing`` and ``shift_ir`` (VDD 0.111%, VSS 0.105%).
``utilization`` failed, because the trial's base folder held only the
final database and not the placement report that the check reads. With
base-2's ``reports/5_place.rpt`` copied there, ``make
check-utilization`` passed: 50.18% (limit 52%), spare cells 8,230 um2. The
hand-off views (each read back as written) and the reports passed, and the
run ended with ``make signoff failed: signoff own-checks``: the faults and
the utilization check above.


Neighbour nets and clock arrivals (runs routes-1, arrivals-1, fixed-1 to fixed-3)
-----------------------------------------------------------------------------------

Sign-off counts rerouted nets but does not name them. Two probes name them
and measure what they did to the core clock, on the start (release 2.0's
final database, MD5 ``202ce0a2...``) and eco21-signoff's ECO database
(``13_spare_eco.odb``, MD5 ``7211a7d2...``), with the flow's extraction
that the stage writes before and after its edit (``13_before*.spef``,
``13_spare_eco*.spef``).

- Run routes-1, ``tests/probes/eco_routes.py`` (a net's route is its
  wire's raw entries as stored): 50,856 nets at the start and 50,968 at
  the end; the 206 that the stage names are the 112 new nets and 94
  existing ones, all rerouted; 62 nets that the stage does not name were
  rerouted too, 268 in all, as sign-off's ``nets_rerouted``. Two of the 62
  are clock nets: ``u_core_g_path_2__u_unpack_b_data_cg231_11_gclk`` (a
  gate output of unpacker 2's word buffer) and
  ``u_core_g_port_3__u_port_u_rx_crc_cg470_leaf2_net`` (a leaf of port 3's
  receive CRC). The other 60 are signal nets near the lanes: 34 buffer
  outputs, 17 other logic nets, three read-bus flop outputs
  (``bank_rdata``), two SRAM outputs (``u_ram.dout``), three other flop
  outputs and one tie-high net. With a limit of
  0 the probe fails on this pair; it also fails when it is given the start
  database twice, since the stage's new nets are missing.
- Run arrivals-1, ``tests/probes/clock_arrivals.sh`` (the own check
  ``clock_tree`` with every sink's late arrival written out), ``func``:

  .. code-block:: text

     slow_1p08V_125C func: skew start 0.583933 ns, end 0.583751 ns (-0.182 ps); 1028 of 4914 sinks moved over 1 ps, most +14.083 ps at u_core.g_path[1].u_unpack.b_data[40]_reg/CLK
     typ_1p20V_25C func: skew start 0.383197 ns, end 0.383230 ns (+0.033 ps); 769 of 4914 sinks moved over 1 ps, most +8.482 ps at u_core.g_path[1].u_unpack.b_data[16]_reg/CLK
     fast_1p32V_m40C func: skew start 0.274346 ns, end 0.274387 ns (+0.041 ps); 644 of 4914 sinks moved over 1 ps, most +4.500 ps at u_core.g_path[1].u_unpack.b_data[16]_reg/CLK

  With a limit of 10 ps a sink the probe failed on this pair (14.083 ps);
  its default limit is the 16 ps of skew margin. The skew figure moved by
  0.2 ps; the arrivals that moved most are the word-buffer flops of
  unpackers 1 and 2, whose clock leaves run beside the new lane wires.

Three copies of the stage held existing wires during its detailed route
(4 and 3 threads, outputs outside the repository):

- fixed-1 set the net-level wire type of every untouched net to FIXED. The
  router rerouted the same 62 nets: it reads the wire type of each path,
  not of the net.
- fixed-2 marked every path of every untouched net FIXED
  (``tests/probes/wire_type.tcl``, which writes each wire again entry for
  entry; on all 50,773 routed signal nets of the start the rewritten wires
  equal the old ones but for the wire-type bits). The router could not
  clear its own violations around the held wires: 970 after the first
  iteration, 43 from the ninth on, and the eleventh iteration had run 10
  minutes at 9.7 GB when it was stopped. Holding every neighbour is not a
  way to route these lanes.
- fixed-3 held the 6,375 clock nets only. The router converged to 0
  violations in four iterations, no antenna net, the same setup (+0.198 ns)
  and hold (+0.092 ns) and lane slacks; ``eco_routes.py`` found 60
  untouched nets rerouted, none of them a clock net. The clock arrivals
  came out as in arrivals-1 (skew -0.182 ps at the slow corner, the same
  largest move): the moves come from the new wires beside the clock
  leaves, not from the two rerouted clock nets.

``tests/probes/eco_fixed_wires.sh clock`` is fixed-3 made repeatable: it
writes the stage's copy with the wire-type edits, runs it on
``build/base`` and ends with ``eco_routes.py``. Its run fixed-3p (4
threads, 1,136 s for the stage) gave the same: 0 markers, 0 antenna nets,
206 nets touched, 60 untouched nets rerouted and no clock net among them,
266 in all. Release 2.1's stage does
not hold the clock nets: its release run had started when fixed-3 was
measured, and the release is that run's commit. The change belongs in the
next ECO.

Release run (run rel-2.1)
-------------------------

Run rel-2.1 is ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of
347c0c7, with ``build/`` an empty folder, in one start and at the default
thread counts (8 for placement and routing), on the host above. The
clone's parent folder held a link to the customer's locked files, so that
sign-off's ``lock`` check had them to compare (it passed, 3 of 3). It
started at 23:03 UTC, gave the sign-off verdict at 03:39 UTC (276 minutes)
and ended with ``make signoff passed`` at 04:17 UTC (314 minutes).

- **Base** (``make base``, release 2.0's sources of 3a09aab with
  ``eco/base_mirroring.patch``): 192 minutes from the empty folder to its
  GDS. Every stage repeated release 2.0's release run: 98 hold buffers and
  98 diodes, detailed route 2,508 s with 0 markers, ECO rounds that changed
  1,356 and 445 cells, 123,143 fill cells. ``6_final.odb`` MD5
  ``202ce0a22ec5232f863efb985c3112eb``, equal to release 2.0's release
  run, so ``make base-check`` passed on the MD5 and release 2.0's own
  sign-off was not needed.
- **ECO** (``13_spare_eco``, 944 s): 116 spare cells, 206 nets touched, 0
  cells added, removed, moved or resized, 0 markers, 0 antenna nets. Its
  database is byte for byte eco21-5's and eco21-signoff's (MD5
  ``7211a7d2beb07ae48c28a8b9a76cc9ef``); finishing kept the fill (123,143
  cells) and the final database has the same MD5. GDS 740 s.
- **Sign-off** (``signoff run signoff/madiun.toml --release``, 53 minutes):

.. code-block:: text

   PASS  lock         3 of 3        PASS  macros       11 of 11
   PASS  design       14 of 14      PASS  gatesim      24 of 24
   PASS  size         2 of 2        PASS  power        5 of 5
   PASS  structure    6 of 6        PASS  coverage     3 of 3
   PASS  antenna      1 of 1        PASS  routing      6 of 6
   PASS  placement    3 of 3        PASS  rtl          6 of 6
   PASS  grid         11 of 11      PASS  mutants      2 of 2
   PASS  parasitics   3 of 3        PASS  ir           2 of 2
   PASS  electrical   37 of 37      PASS  lvs          22 of 22 (1,862 s)
   PASS  slack        75 of 75      PASS  drc          3 of 3 (2,250 s)
   PASS  crossings    15 of 15      PASS  goals        3 of 3
   PASS  corners      18 of 18      PASS  faults       6 of 6 (830 s)
   PASS  equiv        6 of 6        PASS  record       21 of 21
   PASS  bench        17 of 17      N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  frozen       6 of 6        N/A   levels       no macro is a hardened block
   PASS  exceptions   3 of 3
   PASS  clocks       20 of 20
   PASS  constrained  33 of 33
   PASS  sdc          44 of 44
   SIGNOFF PASS madiun: 32 passed; not applicable: rebuilt, levels

Its figures equal eco21-signoff's, since the database is the same: setup
+0.198 ns (``func``, ``bist``) and +0.765 ns (``shift``, ``capture``) at
the slow corner, hold +0.092 ns (``shift`` and ``capture`` at the fast
corner), clock slew 95 ps, IR drop VDD 0.212% and VSS 0.246% (limit 1.6%),
power 81.383 mW, core power 34.486 mW (goal at most 45), clock network
19.220, flip-flops 9.648, combinational 3.117, SRAMs 2.500 and pads 46.897
mW; lines 97.7%, branches 97.6%, mutants 28 of 30 and 18 of 20 (survivors
16, 30, 98, 102); ``frozen``: base layers, placement, pins, pin order,
outline and clock tree with 0 changes, 0 cells added, removed, resized or
moved, 268 nets rerouted (the 206 touched and 62 neighbours, section
above). ``record`` compared 21 figures with ``runs/signoff.csv``, which
holds release 2.0's rehearsal: all within 2%, power 81.383 against 81.328
mW, synthesis cells 28,426 against 28,338 (the patch), wire length
4.350e6 against 4.318e6 um. The kit's extra DRC rules were not run, since
this is a release of over 10,000 cells; they ran on the same database in
eco21-signoff and found no marker.

The rest of ``make signoff`` on the same build, all passed:

.. code-block:: text

   PASS check_pinout: doc/pinout.rst equals the table of build/madiun/6_final.odb
   PASS scan_sim: 16 chains, 6588 flops, flush, load, capture and unload clean, seed 1
   PASS bist_sim: done after 5130 core cycles (5130 to 5131), pass bit set, index 15, seed 1
   PASS release 2.0 runs dry with every read held 7 cycles, the patched unpacker does not
   PASS four_state: synth 0 of 4441, final 0 of 5933 output pins, flops with reset and enables unknown over 400 clk_if cycles after the minimum reset
   PASS clock_tree: insertion 3.097 ns at slow_1p08V_125C (limit 3.5), skew 0.584 ns at slow_1p08V_125C (limit 0.6), func mode, extracted parasitics
   PASS clock_slew: not applicable, the SDC sets no clock-path slew limit in any mode
   PASS hold_buffers: hold buffers 0.89% of standard-cell area (limit 10%), 475 cells, 7887 of 883045 um2
   PASS utilization: starting utilization 50.18% (limit 52%), cells 525853 um2, spare cells 8230 um2 and macros 1291438 um2 over a core of 3637712 um2
   PASS tm2_spacing: 0 TopMetal2 gaps under 5.0 um beside a line wider than 5.0 um over more than 50.0 um (222 shapes, 122 wide parts)
   PASS shift_ir: VDD 0.111%, VSS 0.105% at 1.25 times the core's shift power of 14.97 mW (limit 2.0% per rail), extracted parasitics
   hand-off views written and read back in 175 s (GDS, LEF, netlist with and without supplies, SPEF at maximum and minimum RC, Liberty at three corners, SDC of four modes)
   reports in build/madiun/reports/final, 210 s
   make signoff passed

The floorplan check (44 of 44) and the scan chain check (91 of 91) passed
too. The hand-off read-back timed the written netlist, SPEF and SDC: func
at the slow corner setup 0.1982 ns and hold 0.2313 ns, shift 0.7645 and
0.2214 ns, func at the fast corner 5.3745 and 0.1002 ns. The databases of
rel-2.1 are those of the probes' runs routes-1 and arrivals-1 above (the
same MD5), so their figures are rel-2.1's: 62 untouched nets rerouted, two
of them clock nets, and the core skew moved by -0.18 ps.

``runs/signoff.csv`` still holds release 2.0's rehearsal figures; rel-2.1
was not a ``--record`` run. The layout picture of rel-2.1's final database
is ``runs/layout_release_2_1.png`` (``scripts/reports/layout_picture.tcl``).
