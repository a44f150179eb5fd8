Cut-through start
=================

A cut-through frame's first byte must reach its egress port's transmit queue
by cycle 8, counted from the grant of the packer's write of the word that
brings the stored words up to ``THRESHOLD`` (Specification, Data path and
latency). The probe ``tests/probes/cut_through_start.sh`` had found the uplink
one cycle late at 3c22fad (run ct-start-1): the rate rule's mend compared the
rates in a register one cycle after the hold, and port 0's transmit stream
passes the tag engine's skid buffer, one register more than a room's.

Check
-----

The directed case ``cut_through_start`` (``tests/directed``, run by ``make
directed``) sets every egress to the ingress rate, measures 400 Mb/s on every
port with a 100-byte frame, then sends frames of 300, 700 and 1500 bytes from
each room to the uplink and from the uplink to each room, one at a time. It
traces each start from the packer's write grants to the start entry in the
transmit queue, and fails on any start without contention after cycle 8, on
an egress with no such start, on a frame stored whole and on any frame error.

Both runs below used the pad, clock and SRAM models of the bench build
``so-bench`` (``signoff run --only lock,design,bench`` on 0bea757's RTL,
``PASS bench 17 of 17``) and the bench of 0bea757.

.. list-table::
   :header-rows: 1

   * - egress
     - ct-dir-old: 3c22fad's RTL
     - ct-dir-new: 0bea757's RTL
   * - 0, uplink
     - 12 starts, all in cycle 9
     - 12 starts, cycle 8
   * - 1
     - 4 starts, cycle 8
     - 4 starts, cycle 7
   * - 2
     - 3 starts, cycle 8
     - 3 starts, cycle 7
   * - 3
     - 3 starts, cycle 8
     - 3 starts, cycle 7

Run ct-dir-old (exit 2):

.. code-block:: text

   PASS cut-through rate rule: 31 retrain spacings, 31 room and 27 uplink rate-write offsets
   PASS uplink enable: requests answered with bit 0 clear and set, data stopped and counted while clear
   FAIL cut_through_start: port 0 wrote the first byte of 12 of 12 cut-through starts into its transmit queue after cycle 8, the latest in cycle 9

Run ct-dir-new (exit 0):

.. code-block:: text

   PASS cut-through rate rule: 31 retrain spacings, 31 room and 27 uplink rate-write offsets
   PASS uplink enable: requests answered with bit 0 clear and set, data stopped and counted while clear
   PASS cut_through_start: 22 starts without contention on the four egress ports, the latest in cycle 8 of 0 to 8

Mend
----

The egress now compares its held rate with the ingress rate in the cycle of
the hold and starts the frame in that cycle (Queue manager, Transmit rates).
Whether the port holds the rate comes from two registers one cycle old,
``r_settled`` (the port's ``rate_settled``) and ``r_rate_seen`` (``tx_rate``),
so the path from the port's handshake at the die's edge still has a cycle of
its own. A rate that changes in the cycle of the threshold fails the
comparison, and that frame is stored whole. The tag engine is unchanged.

Faults, each applied to a copy of the tree as committed in a62b551 (the RTL
and bench of 0bea757) and run with ``make directed`` (run flt-ct):

.. list-table::
   :header-rows: 1

   * - fault
     - line printed
   * - ``cut_through_start_late`` (the registered comparison of 3c22fad)
     - ``FAIL cut_through_start: port 0 wrote the first byte of 12 of 12 cut-through starts into its transmit queue after cycle 8, the latest in cycle 9``
   * - ``cut_through_rate_undone``
     - ``FAIL cut-through rate rule: 1 of 31 retrain spacings, 0 of 31 room and 0 of 27 uplink rate-write offsets failed``
   * - ``uplink_enable_undone``
     - ``FAIL uplink enable: no answer to request 2 (write of 0000000f to register 01) within 3000 cycles of its end``

The first fault passes the other two cases, and the other two pass
``cut_through_start``, so each case answers for its own mend.

Timing of the decision (run qm-path-1)
--------------------------------------

The decision path was timed on the layout of release run rel-2.2d
(``runs/release_2_2.rst``) and on no other. The probe
``tests/probes/qm_decision_path.tcl`` ran on its final database with
sign-off's slow extraction, in ``func`` mode with 5% OCV. The worst path from
``tx_rate`` runs through the comparison into a clock gate's enable of the
start registers with 3.41 ns of slack. From ``r_rate_seen`` it is 3.90 ns,
from ``r_settled`` 4.03 ns, and into ``r_settled`` 4.26 ns. The chip's worst
setup slack, elsewhere, is 0.116 ns.

.. code-block:: text

   u_core.u_qm.start_cut_cg528/GATE (sg13g2_slgcp_1)   11.00    7.59    3.41 (MET)
   u_core.u_qm.start[0]_reg/D (sg13g2_sdfrbpq_1)   11.10    7.34    3.76 (MET)
   u_core.u_qm.r_state[6]_reg/D (sg13g2_sdfrbpq_1)   11.10    7.12    3.99 (MET)

Not checked here
----------------

- The case times starts without contention only. A start that loses a bank
  or finds the transmit queue full is listed by the bench and not held to
  the bound, as the Specification allows.
- The fast corner and the other modes were not reported for the decision
  path; sign-off's ``slack`` passed in every mode and corner on that layout.
