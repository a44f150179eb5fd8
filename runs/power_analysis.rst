Run power-1: workload power estimate and functional clock gates
================================================================

Release 1.1 has no functional clock gate, and the clock takes most of its
core power at the workload. Synthesis now gives every set of flops that share
a clock and an enable an ``sg13g2_slgcp_1`` with its test enable on
``scan_en``, and ``CLOCK_GATE_MIN`` sets the smallest set that gets one. We
need the workload power of a netlist before it is routed, to choose that size
and to follow the gates through placement and clock tree synthesis, so we
wrote our own estimate in ``scripts/power``. Sign-off still judges the final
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
  from ``scripts/power/power_window.sv``. A module bound into ``madiun_tb``
  opens the SAIF trace of ``dut`` when the bench starts its load and closes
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

   make power-estimate POWER_DB=/var/cache/madiun-rel12/build/madiun/6_final.odb POWER_OUT=build/power/rel11
   make power-estimate POWER_NETLIST=build/madiun/1_synth.v POWER_OUT=build/power/madiun_1_synth
   make power-table POWER_SIGNOFF_INSTANCES=/var/cache/madiun-rel12/build/signoff/madiun/power/instances.tsv \
     POWER_SIGNOFF_CORE_MW=67.49

The Makefile takes these targets once it has the line
``-include scripts/power/power.mk``. Until then they run with
``make -f Makefile -f scripts/power/power.mk``, as here.

Calibration on release 1.1
--------------------------

We ran the estimate on release 1.1's final database
(``/var/cache/madiun-rel12/build/madiun/6_final.odb``, no functional gates),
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
The rest of the difference is small and was not traced. The estimate takes
the kit's standard-cell Liberty and sign-off its own copy of the platform's.

Run times, with at most four threads:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - netlist from the database
     - 3 s
   * - Verilator build of bench and netlist
     - 296 s (``build/madiun/1_synth.v``, three threads)
   * - workload simulation with the SAIF
     - 10 s (synthesized netlist) to 17 s (final database)
   * - OpenROAD power session
     - 5 s unplaced, 15 s with placement parasitics, 21 s with SPEF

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

The count at 4 matches the 427 gates of ``build/madiun/1_synth.v``.
Going from 4 to 1 adds 155 gates for 0.9 mW. With the lower per-flop clock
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
   * - ``build/madiun/1_synth.v`` (427 gates)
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
their combinational power is low as well. The figure for production
(``CLOCK_GATE_MIN=4``) is therefore 34 to 37 mW of core power before the
placed and routed layout confirms it.

Not checked
-----------

- The first two builds at ``-O1`` ran over 20 minutes on one file, the bench's
  main sequence as a single coroutine, and were stopped. Those files are now
  compiled at ``-O0``. The calibration and ``build/cg1`` runs resumed their
  builds by hand after that change, and their SAIFs were cut by hand to the
  ``madiun_tb`` scope, because OpenSTA rejected the bench's packages as further
  top instances (``STA-0169``). The run of ``build/madiun/1_synth.v`` was the
  first whole ``make power-estimate`` and stopped at the same error, so its
  SAIF was cut with the same ``awk`` step that ``run_workload.sh`` now runs,
  and its power session was run by hand. No run has yet gone through the
  script in its final form from start to end.
- No placed or clock-tree database with functional gates was estimated,
  because none exists yet.
- Glitch power is left out, because the simulation has no cell delays.
- No clock tree has been built with the functional gates. The savings
  assume that the tree below a gate costs the same per flop as release 1.1's
  leaves, and that the upper tree is unchanged.
- Removing the enable muxes of the gated flops also saves some combinational
  power, which the table does not count.
- The sets of flops at ``CLOCK_GATE_MIN`` = 2 and 8 are taken from the gates
  of ``build/cg1``, not from netlists synthesized at those sizes.
