Run power-1: workload and idle power, functional clock gates
============================================================

Release 1.1 has no functional clock gate, and the clock takes most of its
core power at the workload. Synthesis now gives every set of flops that share
a clock and an enable an ``sg13g2_slgcp_1`` with its test enable on
``scan_en``, and ``CLOCK_GATE_MIN`` sets the smallest set that gets one.
Production synthesis now uses ``CLOCK_GATE_MIN=1`` (582 functional gates in
``build/madiun/1_synth.v``), because the 155 sets of one to three flops are
open on 3.1% of the workload's edges and save 1.3 mW together (Gate table).
We need the power of a netlist before it is routed, to choose that size and
to follow the gates through placement and clock tree synthesis, so we wrote
our own estimate in ``scripts/power``. Sign-off still judges the final
layout.

Estimate
--------

``make power-estimate`` runs three steps:

- With ``POWER_DB`` set, the Verilog netlist is written from the database by
  ``scripts/scan_sim/write_netlist.tcl``. Otherwise ``POWER_NETLIST`` is
  taken as it is.
- The locked testbench is built against the netlist with Verilator and runs
  ``+test=workload +seed=1 +period_ns=8.695``. The cell models come from the
  kit's typical Liberty (``scripts/scan_sim/gen_cells.tcl``), the clock gate
  from ``scripts/power/counting_gate.sv``. A module bound into ``madiun_tb``
  (``scripts/power/power_window.sv``) opens the SAIF trace of ``dut`` when the bench starts its load and closes
  it 6,500 interface cycles later, and the script fails unless that window
  equals the bench's own ``FIGURE load_start_ns`` and ``FIGURE load_end_ns``.
  The gate model is the latch-based gate of ``hand_cells.sv`` with three
  counters, and prints for each gate the rising clock edges in the window,
  the edges that passed and the edges with ``SCE`` high.
- OpenROAD reads the database (or the netlist with the kit's LEF), the
  typical Liberty of the cells, pads and SRAMs, the functional mode of
  ``flow/sdc/madiun.sdc`` and the SAIF under ``madiun_tb/dut``. A placed
  design gets ``estimate_parasitics -placement``, and ``POWER_SPEF`` can bring
  extracted wires instead. Before clock tree synthesis the tree is projected
  from release 1.1's figures per flop (Clock figures below).

.. code-block:: sh

   make power-estimate POWER_DB=RELEASE_1_1_CLONE/build/madiun/6_final.odb POWER_OUT=build/power/rel11
   make power-estimate POWER_NETLIST=build/madiun/1_synth.v POWER_OUT=build/power/madiun_1_synth
   make power-table POWER_SIGNOFF_INSTANCES=RELEASE_1_1_CLONE/build/signoff/madiun/power/instances.tsv \
     POWER_SIGNOFF_CORE_MW=67.49

``make power-idle`` runs the same steps on our own idle testbench instead of
the workload (Idle power below).

Calibration on release 1.1
--------------------------

``RELEASE_1_1_CLONE`` stands for the folder of release 1.1's release-run
clone on its host.

We ran the estimate on release 1.1's final database
(``RELEASE_1_1_CLONE/build/madiun/6_final.odb``, no functional gates),
once with placement parasitics and once with the release run's extracted
``6_final.spef`` at nominal capacitance. Both read the same SAIF. The traced
window was exactly the bench's::

   FIGURE load_start_ns 21652
   POWER window_start_ns 21652
   FIGURE load_end_ns 151652
   POWER window_end_ns 151652
   BENCH PASS

.. list-table:: Release 1.1 at the workload, typical corner (mW)
   :header-rows: 1

   * - group
     - sign-off
     - estimate, placement parasitics
     - estimate, extracted SPEF
   * - total
     - 114.4
     - 110.2
     - 115.4
   * - pads
     - 46.9
     - 46.9
     - 46.9
   * - core (total less pads)
     - 67.5
     - 63.2
     - 68.5
   * - clock network
     - 35.6
     - 31.1
     - 36.3
   * - flip-flops (sequential)
     - 25.8
     - 26.0
     - 26.0
   * - combinational
     - 3.6
     - 3.6
     - 3.7
   * - SRAM macros
     - 2.5
     - 2.5
     - 2.5

The SAIF annotates 182,983 pins, and ``report_activity_annotation`` lists no
unannotated pin (its count of unannotated pins underflows, because the SAIF
annotates 20 pins more than its own total). With extracted wires the estimate
is within 0.8 mW of sign-off in every group and 1.0 mW (0.9%) in total.
Placement parasitics read the clock network 4.5 mW low, because the tree's
wires are longer than the placement estimate, so pre-route figures of the
clock are low by about 13%.
The rest of the difference is small and was not traced. These calibration
runs read the kit's standard-cell Liberty. ``power.tcl`` now reads the
platform's copy (``$FLOW_HOME/platforms/ihp-sg13g2/lib``), as sign-off does.

Clock figures
-------------

The figures per flop come from release 1.1's sign-off instance table
(``instances.tsv``) together with the netlist and the SAIF of the calibration
run, which tell each flop's leaf buffer and whether its output toggled.

.. list-table::
   :header-rows: 1

   * - figure
     - core tree
     - interface tree
     - how it is derived
   * - flops on leaf buffers
     - 4,890
     - 1,696
     - flops whose clock net is driven by ``clkbuf_leaf_*_clk_core_*`` or ``*_clk_if_*``
   * - clock power of one flop (uW)
     - 4.99
     - 2.20
     - mean internal power of the flops whose output never toggled in the window (1,082 and 187 flops)
   * - leaf tree per flop (uW)
     - 4.00
     - 1.46
     - total power of the leaf buffers (19.55 and 2.47 mW in 913 and 251 buffers) over the flops
   * - upper tree per flop (uW)
     - 2.47
     - 0.83
     - every other clock buffer of the tree, trunk and SRAM clock buffers included (12.08 and 1.40 mW), over the flops
   * - one leaf buffer (uW)
     - 21.4
     - 9.8
     - ``sg13g2_buf_16``, the only clock buffer of the tree

A gate that is closed saves the flop's clock power and the leaf tree below
it. The upper tree still reaches the gate. The idle flops hold a zero, and
flops that hold a one draw less (the 3.8 uW group of the table), so the flop
saving may be up to a quarter high.

From the kit's typical Liberty at a 50 ps clock slew and 30 fF of load, one
``sg13g2_slgcp_1`` costs 22.1 fJ per clock cycle while closed (14.9 fJ of
internal energy at ``CLK`` and 7.2 fJ for its 5 fF clock pin) and 37.1 fJ while
open. One gated flop saves 78.1 fJ per closed cycle on the core tree and
73.2 fJ on the interface tree. A group of n flops at duty d therefore pays
for its gate when n (1 - d) is above 0.28 + 0.48 d, so even one flop is worth
a gate below a duty of about 50%. A group smaller than one leaf buffer's load
(about five flops) that gets a leaf buffer of its own changes the result by
at most 0.1 mW in total (last column of the table below).

Gate table
----------

The enable duty of each gate is the share of clock edges in the window that
passed it, from ``build/cg1/1_synth.v`` (``CLOCK_GATE_MIN=1``, 582 functional
gates). The eight group gates are left out. The saving of a gate is the
number of its flops times (1 - duty) times the clock figures above, and the
net saving subtracts the gate's own cost. ``runs/power_gates.csv`` lists every
gate and ``runs/power_groups.csv`` every register group, both written by
``make power-table`` (``scripts/power/gate_table.py``). A register group joins
the same register in every port, path or bank. Its shift groups are read from
the group gate that clocks it. The table below holds the 40 groups that give
85% of the net saving, with related registers of one unit on one line, then
the rest. The flops without an enable follow in a second table.

.. list-table:: Gated register groups, workload window of ``build/cg1/1_synth.v``
   :header-rows: 1

   * - register group
     - tree
     - shift groups
     - gates
     - flops
     - duty %
     - flops saving (uW)
     - tree saving (uW)
     - net (uW)
   * - ``u_core.g_port[*].u_port.u_tx_queue.entry[*]``
     - core
     - 0-3
     - 64
     - 640
     - 2.6
     - 3,109
     - 2,492
     - 5,436
   * - ``u_core.g_path[*].u_pack.word_bytes`` and others
     - core
     - 0, 2, 3
     - 4
     - 284
     - 2.9
     - 1,374
     - 1,102
     - 2,466
   * - ``u_core.g_path[*].u_unpack.b_data``
     - core
     - 0, 2, 3
     - 4
     - 256
     - 5.2
     - 1,210
     - 970
     - 2,170
   * - ``u_core.g_port[*].u_port.u_rx_queue.entry[*]``
     - if
     - 0-3
     - 64
     - 640
     - 6.1
     - 1,323
     - 876
     - 2,125
   * - ``u_core.g_path[*].u_pack.fill``
     - core
     - 0, 2, 3
     - 32
     - 256
     - 5.3
     - 1,209
     - 969
     - 2,094
   * - ``u_core.g_path[*].u_unpack.q_cnt`` and others
     - core
     - 0, 2, 3
     - 8
     - 128
     - 0.6
     - 634
     - 508
     - 1,122
   * - ``u_core.u_tag.u_strip.request_header``
     - core
     - 2
     - 1
     - 96
     - 0.0
     - 479
     - 384
     - 860
   * - ``u_core.u_qm.w_field`` and others
     - core
     - 1
     - 4
     - 96
     - 0.0
     - 478
     - 384
     - 852
   * - ``u_core.u_tag.u_strip.header``
     - core
     - 2
     - 1
     - 96
     - 2.1
     - 469
     - 376
     - 842
   * - ``u_core.u_qm.l_tail_count`` and others
     - core
     - 1
     - 5
     - 75
     - 0.0
     - 374
     - 300
     - 661
   * - ``u_core.u_tag.u_regs`` counters (``tx_errors``, ``rx_drops``, ``rx_frames``, ``tx_frames``)
     - core
     - 0
     - 16
     - 256
     - 0.0
     - 1,276
     - 1,023
     - 2,258
   * - ``u_core.g_port[*].u_port.u_config.hold``
     - core
     - 0-3
     - 4
     - 56
     - 0.0
     - 279
     - 224
     - 493
   * - ``u_core.g_path[*].u_unpack.fetch_cell`` and others
     - core
     - 0, 2, 3
     - 4
     - 56
     - 0.8
     - 277
     - 222
     - 489
   * - ``u_core.u_qm`` list registers (``l_tail``, ``l_cells``, ``l_head``)
     - core
     - 1
     - 15
     - 150
     - 0.0
     - 747
     - 599
     - 1,309
   * - ``u_core.u_xbar.g_bank[*].u_slice.pointer``
     - core
     - 2, 3
     - 8
     - 56
     - 2.8
     - 271
     - 218
     - 468
   * - ``u_core.g_path[*].u_unpack`` read and request registers (``rd_addr``, ``b_bytes``, ``req_bytes``, ``read_cell``, ``link_cell``, ``read_index``)
     - core
     - 0, 2, 3
     - 24
     - 244
     - 3.9
     - 1,170
     - 938
     - 2,045
   * - ``u_core.u_qm`` write and read registers (``w_bank``, ``r_frame``, ``w_cur``, ``w_spare2``, ``r_pending``, ``w_count``, ``w_succ``, ``r_pointer``)
     - core
     - 1
     - 29
     - 272
     - 0.7
     - 1,347
     - 1,080
     - 2,353
   * - ``u_core.u_tag.u_regs`` settings (``qlimit``, ``cfg_gap``, ``threshold``)
     - core
     - 0
     - 12
     - 104
     - 0.0
     - 518
     - 416
     - 904
   * - ``u_core.g_path[*].u_pack`` address and length (``wr_addr``, ``frame_bytes``)
     - core
     - 0, 2, 3
     - 8
     - 80
     - 14.2
     - 342
     - 274
     - 595
   * - ``u_core.g_port[*].u_port.u_config.target_data``
     - if
     - 0-3
     - 4
     - 56
     - 0.0
     - 123
     - 82
     - 200
   * - 105 further groups
     - both
     - 0-3
     - 271
     - 1,432
     - 46.3
     - 3,215
     - 2,509
     - 5,096
   * - total
     - both
     - 0-3
     - 582
     - 5,329
     - 14.7
     - 20,225
     - 15,944
     - 34,836

The 105 further groups include the only gates that cost more than they save
(24 gates on 252 flops, open on 95% to 100% of the edges). They are the
frame CRC and byte counters of the port interfaces and the payload
registers of the tag buffers. Each loses at most 7.3 uW.

.. list-table:: Flops without a gate in ``build/cg1/1_synth.v``
   :header-rows: 1

   * - unit
     - tree
     - flops
     - what they are
   * - ``u_core.u_xbar.g_bank[*].u_slice.u_ram``
     - core
     - 512
     - SRAM read data registers, loaded every cycle
   * - ``u_core.g_port[*].u_port`` receive side (``u_rx``, queue pointers and synchronizers)
     - if 112, core 76
     - 188
     - pad registers, synchronizers, pointers without an enable
   * - ``u_core.g_port[*].u_port`` transmit side
     - if 132, core 92
     - 224
     - pad registers, synchronizers, pointers without an enable
   * - ``u_core.u_qm``
     - core
     - 109
     - registers without an enable
   * - ``u_core.u_xbar``
     - core
     - 64
     - registers without an enable
   * - ``u_core.g_path[*].u_pack`` and ``u_unpack``
     - core
     - 60
     - registers without an enable
   * - ``u_core.u_tag``
     - core
     - 35
     - registers without an enable
   * - ``u_core.u_bist``
     - core
     - 27
     - registers without an enable
   * - ``u_core.g_port[*].u_port.u_config`` and the port top
     - core 16, if 16
     - 32
     - settings handshake
   * - ``u_core.u_crt``
     - core 4, if 4, test 4
     - 12
     - reset synchronizers and the shift-group counter (``test_clk``)

Summary
-------

- 5,329 of 6,592 flops are gated (80.8%): 3,897 of 4,892 on the core tree
  and 1,432 of 1,696 on the interface tree.
- The flop-weighted mean duty is 14.7%: 5.9% on the core tree and 38.6% on
  the interface tree, where the CRC and byte counters are enabled on nearly
  every edge.
- 389 gates (3,147 flops) are open on under 5% of the edges, and 39 gates
  (631 flops) on over half of them.

.. list-table:: Predicted core power at the workload from release 1.1's 67.5 mW
   :header-rows: 1

   * - ``CLOCK_GATE_MIN``
     - gates
     - gated flops
     - net saving (mW)
     - core (mW)
     - core, small gates with a leaf buffer of their own (mW)
   * - 1
     - 582
     - 5,329
     - 34.8
     - 32.7
     - 32.8
   * - 2
     - 475
     - 5,222
     - 34.3
     - 33.2
     - 33.3
   * - 4
     - 427
     - 5,114
     - 33.5
     - 34.0
     - 34.0
   * - 8
     - 370
     - 4,815
     - 31.6
     - 35.9
     - 35.9

The count at 4 matches the 427 gates of the earlier ``build/madiun/1_synth.v``.
Going from 4 to 1 adds 155 gates for 1.3 mW. With the lower per-flop clock
power of flops that hold a one, the saving at ``CLOCK_GATE_MIN=4`` is about
4 mW smaller (core about 38 mW).

The estimate of the synthesized netlists themselves, with their own SAIFs
and the tree projected from the clock figures, reads about 2 mW above the
table (``build/power/*/summary.txt``):

.. list-table:: Synthesized netlists at the workload, typical corner (mW)
   :header-rows: 1

   * - netlist
     - total
     - pads
     - core with projected tree
     - clock network with projected tree
     - sequential
     - combinational
     - macro
     - table
   * - ``build/cg1/1_synth.v`` (582 gates)
     - 63.3 (netlist alone)
     - 46.9
     - 34.7
     - 20.6
     - 11.3
     - 1.1
     - 1.8
     - 32.7
   * - ``build/madiun/1_synth.v`` at ``CLOCK_GATE_MIN=4`` (427 gates)
     - 64.3 (netlist alone)
     - 46.9
     - 36.5
     - 21.1
     - 12.5
     - 1.1
     - 1.8
     - 34.0

Both annotate every pin (105,058 and 105,104 pins). The SRAMs read 1.8 mW
against 2.5 mW, because an unplaced netlist has ideal slews at the macro
pins. The netlists have no scan flops and no hold or repair buffers, so
their combinational power is low as well. The clock-tree databases below
replace these figures.

Clock-tree databases
--------------------

We estimated two clock-tree databases of the release 2.0 flow. Each was
copied into ``build/power`` first, because the flow's runs rewrite their own
databases, and both get placement parasitics.

- ``build/power/cts1.odb`` holds an earlier tree on a ``CLOCK_GATE_MIN=4``
  netlist, with 1,172 clock gate cells (the eight group gates, the
  functional gates and their copies per set of leaves).
- ``build/power/cts3.odb`` is a copy of ``build/ctsx/7_cts.odb``, built on
  ``build/ctsx/1_synth.v`` (``CLOCK_GATE_MIN=1``, 582 functional gates), with
  the two bottom clock stages built by placement. It has 1,309 clock gate
  cells.

.. code-block:: sh

   make power-estimate POWER_DB=build/power/cts1.odb POWER_OUT=build/power/cts1
   make power-estimate POWER_DB=build/power/cts3.odb POWER_OUT=build/power/cts3

.. list-table:: Clock-tree databases at the workload, placement parasitics, typical corner (mW)
   :header-rows: 1

   * - group
     - ``cts1.odb``
     - ``cts3.odb``
   * - total
     - 74.75
     - 75.97
   * - pads
     - 46.90
     - 46.90
   * - core
     - 27.85
     - 29.07
   * - clock network
     - 11.80
     - 13.88
   * - sequential
     - 10.63
     - 9.75
   * - combinational
     - 2.93
     - 2.95
   * - macro
     - 2.50
     - 2.50

Every pin is annotated (157,523 and 157,975 pins). cts3
has 0.9 mW less flop power than cts1 and 2.1 mW more in the clock network,
so its core is 1.2 mW higher. We did not trace that difference. The flow's
log of the new tree (``build/ctsx/logs/7_cts.log``) reports its leaf sizing
and delay buffers::

   [INFO FLW-0117] 1346 leaf sizes changed in 2 rounds
   [INFO FLW-0118] 1061 early leaves delayed by a buffer
   [INFO FLW-0104] 30 balance buffers

Both cores are under the 45 mW goal. Note that placement parasitics read
release 1.1's clock network 4.5 mW (13%) low (Calibration). The first
command was run again with the current scripts
(``POWER_OUT=build/power/cts1_rerun``). It wrote the same SAIF and gate
counts, byte for byte, and the same power report.

Idle power
----------

We report the idle power (switch ready, no traffic) beside the workload.
The locked testbench's workload run has no quiet window, because it
configures, loads and drains, so ``make power-idle`` runs our own testbench
``scripts/power/idle_tb.sv`` (top ``madiun_idle_tb``) through the same
netlist, model and power steps:

- ``madiun`` is connected as in the locked testbench, with the same clocks
  (``clk_core`` 8.695 ns, ``clk_if`` 20 ns with the seeded offset and jitter,
  ``test_clk`` 20 ns), ``test_mode`` at 00, every ``pN_rxv`` low and every
  ``pN_rxd`` at 0. The cell, pad and SRAM models are those of the workload
  run.
- Both resets are held for 11 ``clk_if`` cycles, then ``rst_if_n`` and
  ``rst_core_n`` are released in turn.
- The testbench waits for the ``ready_seen`` flop of every port interface,
  which the netlist keeps under its RTL name. It fails unless all four are
  set within 600 core cycles plus 6 ``clk_if`` cycles after ``rst_core_n``
  rises, which is about the bound of the locked testbench's ``wait_ready``.
- After 1,000 further core cycles the SAIF traces 20,000 core cycles
  (``POWER_IDLE_CYCLES``). The run fails if a ``pN_txv`` is high or a ready
  flag drops in the window, and otherwise prints ``IDLE PASS``.
  ``run_idle.sh`` then holds the SAIF's duration to the window and the
  toggle count of ``clk_core`` to twice the cycles.

Note that the simulator rounds the half period of 4.3475 ns to 4.348 ns, so
the window lasts 173.92 us. The locked testbench uses the same delay, so its
clock is rounded the same way. Every run reached ready 226 ``clk_if`` cycles
after ``rst_core_n`` rose::

   IDLE ready_if_cycles 226
   POWER window_start_ns 13440
   POWER window_end_ns 187360
   IDLE PASS

.. code-block:: sh

   make power-idle POWER_DB=RELEASE_1_1_CLONE/build/madiun/6_final.odb POWER_IDLE_OUT=build/power/rel11_idle
   make power-idle POWER_DB=build/power/cts1.odb POWER_IDLE_OUT=build/power/cts1_idle
   make power-idle POWER_DB=build/power/cts3.odb POWER_IDLE_OUT=build/power/cts3_idle
   make power-estimate POWER_DB=RELEASE_1_1_CLONE/build/madiun/6_final.odb POWER_OUT=build/power/rel11_rerun

The last command repeats the calibration's workload run with the platform's
Liberty, so that every row below reads the same library. It gives 62.62 mW
of core power, against 63.24 mW with the kit's Liberty. The workload rows of
cts1 and cts3 are those of the table above.

.. list-table:: Idle and workload power, placement parasitics, typical corner (mW)
   :header-rows: 1

   * - database
     - window
     - core
     - clock network
     - sequential
     - combinational
     - macro
     - pads
   * - ``6_final.odb`` of release 1.1
     - workload
     - 62.62
     - 30.58
     - 26.03
     - 3.51
     - 2.50
     - 46.92
   * - ``6_final.odb`` of release 1.1
     - idle
     - 58.76
     - 30.58
     - 27.76
     - 0.02
     - 0.40
     - 0.02
   * - ``build/power/cts1.odb``
     - workload
     - 27.85
     - 11.80
     - 10.63
     - 2.93
     - 2.50
     - 46.90
   * - ``build/power/cts1.odb``
     - idle
     - 17.57
     - 10.81
     - 6.34
     - 0.02
     - 0.40
     - 0.02
   * - ``build/power/cts3.odb``
     - workload
     - 29.07
     - 13.88
     - 9.75
     - 2.95
     - 2.50
     - 46.90
   * - ``build/power/cts3.odb``
     - idle
     - 18.66
     - 12.83
     - 5.40
     - 0.02
     - 0.40
     - 0.02

With the functional gates the idle core power falls from 58.8 mW (release
1.1) to 18.7 mW (cts3). It is still 64% of the workload figure, because the
clock network hardly changes between idle and load (12.8 against 13.9 mW on
cts3). The trunk, the tree above the gates and the gates themselves run on
every edge. Release 1.1, which has no functional gate, draws the same
30.58 mW in its clock network in both windows, and its flops draw more when
idle because they hold zeros (Clock figures). The pads draw almost nothing
while the outputs hold still.

Of the 1,301 functional gate cells of cts3, 1,279 pass at most 1% of the
idle window's edges (``build/power/cts3_idle/sim/gates.txt``). The other 22
are open on most edges although no frame moves. They clock the transmit
slot-rate registers of the ports, ``f_head``, ``r_active`` and ``w_cells`` of
the queue manager, and ``out_payload`` and ``spare_valid`` of the three tag
buffers.

Run times
---------

With at most four threads, while other runs shared the machine:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - netlist from the database
     - 1 to 3 s
   * - Verilator build of the locked testbench and netlist
     - 296 s (``build/madiun/1_synth.v``, three threads), 347 to 380 s (clock-tree databases)
   * - Verilator build of the idle testbench and netlist
     - 176 to 186 s
   * - workload simulation with the SAIF
     - 10 s (synthesized netlist) to 19 s (clock-tree databases)
   * - idle simulation with the SAIF
     - 3 to 5 s
   * - OpenROAD power session
     - 5 s unplaced, 8 to 15 s with placement parasitics, 21 s with SPEF
   * - ``make power-estimate`` on a clock-tree database
     - 376 s (cts3), 410 s (cts1 again)
   * - ``make power-idle``
     - 192 to 205 s

Not checked
-----------

- No routed database with functional gates has been estimated, and no
  clock-tree database with extracted wires. Every release 2.0 figure above
  has placement parasitics.
- The calibration, ``build/cg1`` and synthesized ``build/madiun/1_synth.v``
  runs came before the scripts' final form. Their builds were resumed by
  hand after the bench's coroutine moved to ``-O0``, their SAIFs were cut by
  hand to the bench's scope (OpenSTA's ``STA-0169``), and the last one's power
  session was run by hand. The clock-tree and idle runs went through
  ``make power-estimate`` and ``make power-idle`` from start to end.
- The gate table assumes that the tree below a gate costs the same per flop
  as release 1.1's leaves, and that the upper tree is unchanged. The trees
  built since were not compared with that assumption gate by gate.
- Glitch power is left out, because the simulation has no cell delays.
- Removing the enable muxes of the gated flops also saves some combinational
  power, which the table does not count.
- The sets of flops at ``CLOCK_GATE_MIN`` = 2 and 8 are taken from the gates
  of ``build/cg1``, not from netlists synthesized at those sizes.
- The idle window follows one release of both resets with one seed.
  ``test_clk`` runs in it, as in the locked testbench.
