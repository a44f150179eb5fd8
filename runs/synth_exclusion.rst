Synthesis exclusions from clock gating
======================================

Synthesis keeps the synchronizers, the mode logic and the pad registers
away from the functional clock gates by name (``flow/synth.tcl``, Clock
gating). The pattern for the transmit pad registers, ``n:*.u_tx.txd_reg*``,
matched no cell in release 2.0. Synthesis splits the nets before it names
the registers, so the cells are called ``u_tx.txd[0]_reg`` to
``u_tx.txd[7]_reg``, and Yosys only warns when a selection is empty. The
registers load on every edge and have no enable, so no gate was ever built
for them and release 2.0 is not affected. The specification says they are
excluded by name, which was not true.

Fix
---

- The pattern is now ``n:*.u_tx.txd*_reg``.
- Synthesis writes the number of flops that each pattern matches to
  ``synth_ungated.txt`` beside the netlist.
- ``make synth`` runs ``scripts/checks/synth_ungated.py`` on the netlist. It
  fails when a pattern matches no flop, when a pad register, a synchronizer
  flop (``meta_reg`` and its ``q_reg``) or a flop of the mode logic
  (``u_crt``) is matched by no pattern, and when any of these or any
  matched flop has a functional gate in its clock path. A functional gate is
  an ``sg13g2_slgcp_1`` whose test enable is not tied low, and the walk
  passes buffers, inverters and delay cells. A netlist that fails is
  removed, so the next ``make`` synthesizes again.

Each pattern, on release 2.0's RTL:

.. list-table::
   :header-rows: 1

   * - pattern
     - meant for
     - flops before
     - flops after
   * - ``n:*.u_crt.*``
     - mode logic and reset synchronizers
     - 12
     - 12
   * - ``n:*_sync.*``
     - every synchronizer instance (``u_*_sync``)
     - 252
     - 252
   * - ``n:*.u_sync.*``
     - synchronizers of the queue pointers
     - 160
     - 160
   * - ``n:*.g_write_sync*``, ``n:*.g_read_sync*``
     - the same, by generate block
     - 80 each
     - 80 each
   * - ``n:*.u_rx.rxd_q*``, ``n:*.u_rx.rxv_q*``
     - receive pad registers
     - 32, 4
     - 32, 4
   * - ``n:*.u_tx.txd_reg*``, now ``n:*.u_tx.txd*_reg``
     - transmit data pad registers
     - 0
     - 32
   * - ``n:*.u_tx.txv_reg*``
     - transmit valid pad registers
     - 4
     - 4

Every other pattern matches what it is meant for, with two remarks:

- ``n:*_sync.*`` also takes the whole of each event synchronizer
  (``u_rx_drop_sync``, ``u_tx_good_sync``, ``u_tx_error_sync``), including
  the source toggle. The 12 toggles do have an enable and stay ungated, as
  in release 2.0. The comment in ``flow/synth.tcl`` now says so.
- The three queue-pointer patterns are contained in ``n:*_sync.*``. They
  are kept, since they cost nothing and the check holds each to a match.

Same netlist
------------

Release 2.0's RTL (``git archive 3a09aab``, with ``rtl/unpacker.sv`` as
tagged) was synthesized with the old and the new ``flow/synth.tcl`` in
``build/h2``, as ``flow/synth.mk`` calls it::

   TOP=madiun BUILD=build/h2/synth_old NUM_BANKS=8 CLOCK_PERIOD=8.695 CLOCK_GATE_MIN=1 \
     RTL_FILES="<files of 3a09aab's design.json>" yosys -q -c <old synth.tcl> -l build/h2/synth_old/synth.log
   (the same with BUILD=build/h2/synth_new and the new synth.tcl)

.. list-table::
   :header-rows: 1

   * - netlist
     - MD5 of ``1_synth.v``
   * - old ``synth.tcl``
     - ``abb17680fc742638aa034107dcf36185``
   * - new ``synth.tcl``
     - ``abb17680fc742638aa034107dcf36185``
   * - rebuilt release 2.0 (``build/base``)
     - ``abb17680fc742638aa034107dcf36185``
   * - ``make synth`` in a copy of the project with the fix
     - ``abb17680fc742638aa034107dcf36185``

The netlists are equal byte for byte: 28,259 cells, 6,592 flops, 590
clock gates (582 functional and the eight group gates), 5,329 flops behind
a functional gate. Each run took 1 minute 49 seconds on one thread.

The check
---------

On the new netlist::

   pattern                          synthesis  netlist
   n:*.u_tx.txd*_reg                       32       32
   4 mode logic flops, 72 pad register flops, 216 synchronizer flops
   328 excluded flops, 0 behind a functional gate
   PASS synth_ungated: 9 patterns keep 328 flops ungated, 292 of them pad registers, synchronizers and mode logic; no excluded flop behind any of 582 functional gates

The release 2.1 RTL (``design.json`` with the patched unpacker of
``build/eco_rtl``) synthesized with the new script passes the check too,
with 578 functional gates. It was seen to fail on two bad inputs:

- ``tests/faults/txd_pattern_unmatched.patch`` puts the old pattern back.
  ``make synth`` in a copy of the project with the patch applied stopped::

     n:*.u_tx.txd_reg*                        0        0
     FAIL synth_ungated: n:*.u_tx.txd_reg* matches no flop, and 32 more
     make: *** [flow/synth.mk:44: build/madiun/1_synth.v] Error 1

  The 32 further findings are the transmit data registers of the four
  ports, matched by no pattern. The netlist was removed. With the patch
  taken out again, ``make synth`` in the same copy passed and gave the
  netlist above.
- ``tests/faults/synth_ungated.py`` reconnects the clock of
  ``u_core.g_port[0].u_port.u_tx.txd[0]_reg`` to the output of a
  functional gate on the same clock and runs the check on the good and the
  bad netlist::

     good: PASS synth_ungated: 9 patterns keep 328 flops ungated, ...
     bad:  FAIL synth_ungated: u_core.g_port[0].u_port.u_tx.txd[0]_reg is clocked through u_core.g_port[0].u_port.u_config.acknowledge_cg570
     PASS synth_ungated fault: ...

Not done
--------

- Neither fault is in ``signoff/madiun.toml`` yet, so sign-off does not
  plant them. Both were run by hand as above.
- ``make synth-size`` synthesizes ``madiun_core``, and there synthesis
  stops before the clock gates with ``no wire u_core.u_crt.scan_en``, with
  the old ``flow/synth.tcl`` as with the new. At that top
  ``n:*.u_crt.*`` would also match nothing. Neither was changed.
- The rest of the flow was not run on the new ``flow/synth.tcl``. The
  synthesis stamp hashes the script, so the next ``make`` rebuilds every
  stage, from the same netlist.
