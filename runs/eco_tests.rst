Run tests-e: bench steps for the review cases of release 1.0
=============================================================

The review of release 1.0's RTL against the Interface note found five cases
(E1 to E5 in the Design review). We wrote one bench step for each from the
Interface note, and ran the bench on the RTL of release 1.0 (tag ``v1.0``;
``rtl/`` has not changed since), where every step must fail. Sign-off takes
at most twelve runs and the bench already had twelve, so each step ends the
run closest to its case. The steps are described in the Testbench note
(Review cases of release 1.0).

Run tests-e was made at commit e735225 with

.. code-block:: sh

   signoff run signoff/madiun.toml --only lock,design,bench,coverage -j 4 --out build/signoff/tb

and one run is repeated with the program that it built, for example

.. code-block:: sh

   build/signoff/tb/bench/obj/bench +verilator+seed+1 +test=errors +seed=5 +period_ns=8.695

Result
------

Lock and design pass. The bench check fails in exactly the five runs that
carry a step, and the other seven runs pass::

   FAIL  bench        12 of 17 items passed, 729 s
   ERROR coverage     1 of 2 items passed, 730 s
           error run: run test=registers,seed=3 of madiun_tb does not pass

The first failing line of each step, from the logs under
``build/signoff/tb/bench``:

.. list-table::
   :header-rows: 1
   :widths: 6 16 48 30

   * - case
     - run
     - failing line at release 1.0
     - line after the fix
   * - E1
     - ``+test=errors +seed=5``
     - ``BENCH FAIL at 325142 ns: port 1 frame 5a000045 from port 0: 64 bytes differ from the 60 expected``
     - ``BENCH PASS`` (run bench-e)
   * - E2
     - ``+test=counters +seed=12``
     - ``BENCH FAIL at 763934 ns: port 0 counter 7 reads 0, expected 8 to 8``
     - ``BENCH PASS`` (run bench-e)
   * - E3
     - ``+test=multicast +seed=10``
     - ``BENCH FAIL at 456471 ns: room 2 started shared frame 5a00004c 1553 cycles after it was disabled``
     - ``BENCH PASS`` (run bench-e)
   * - E4
     - ``+test=rates +seed=9``
     - ``BENCH FAIL at 362702 ns: port 1 frame of 124 bytes at cycle 18008 follows rate 16, expected one of 4``
     - ``BENCH PASS`` (run bench-e)
   * - E5
     - ``+test=registers +seed=3``
     - ``BENCH FAIL at 228772 ns: register 00000020 reads 00000010, expected 00000008``
     - ``BENCH PASS`` (run bench-e)

Each run then goes on and reports the rest of its case:

- E1: one failure per refusal in the load cycle, four in all, each an uplink
  frame to room 1 one word (8 bytes) too long with a good FCS.
- E2: after the retrain the uplink's ``TX_FRAMES`` reads 2 against 10 and
  ``TX_ERRORS`` 0 against 1, and after the interface reset room 1's
  ``TX_FRAMES`` reads 2 against 1 (``port 1 counter 7 reads 2, expected 1 to 1``).
- E3: room 2 starts all four shared frames and the frame for it alone after
  it was disabled, and the disabled uplink takes the three room frames that
  follow (``port 0 sent frame 5a00005a from port 1, which must be dropped``).
- E4: the downstream frame after the interface reset goes to room 1 at rate
  16 by cut-through from an ingress at rate 8, runs dry and leaves with an
  inverted FCS. ``RX_RATE`` still reads 4.
- E5: ``RATE`` reads 16 after 0x108, 0x20 and 0x8000002C (8, 4 and 12
  expected), and ``THRESHOLD`` 255 after 0x10C and 0x10005 (12 and 8).

Coverage gives no figure on this RTL, because the command takes coverage only
from a bench whose runs all pass. It can be judged again once the fixes are
in.

Run times
---------

Every run stays far inside the bench's 40 seconds. Wall clock is Verilator's
own figure in each log of run tests-e; the step adds the difference in
simulated time to its run (``bench-5`` figures in the Testbench note).

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - before the step
     - wall clock
     - result at release 1.0
   * - ``registers``
     - 366 us
     - 345 us
     - 0.30 s
     - fail, 8 lines
   * - ``errors``
     - 399 us
     - 310 us
     - 0.34 s
     - fail, 4 lines
   * - ``rates``
     - 398 us
     - 338 us
     - 0.34 s
     - fail, 4 lines
   * - ``multicast``
     - 588 us
     - 335 us
     - 0.53 s
     - fail, 8 lines
   * - ``counters``
     - 891 us
     - 736 us
     - 0.74 s
     - fail, 6 lines

The other seven runs are unchanged and passed, and all twelve took 5.1 s
together.

Reaching the load cycle
-----------------------

E1 needs a refusal in the one core cycle in which the uplink's packer loads
its first word. The sweep in ``errors`` places a room 1 frame 13 to 17
interface cycles after the refused uplink frame, in four rounds. The probe in
``tests/probes`` (``tests/probes/load_refusal.sh build/signoff/tb/bench/models.sv``)
showed that offset 15 lands the refusal on the load cycle in every round,
and the other offsets never do::

   PROBE refusal in the load cycle 1 at 325017 ns in madiun_tb.dut.u_core.g_path[0].u_pack.u_load_refusal_probe
   ...
   PASS 4 refusals in the load cycle

It counted four with seeds 5, 15, 23, 25, 33, 105, 205 and 305, and with
seeds 23 and 33 at 6 and 10 banks, where ``errors`` fails the same way.

Check on a trial fix
--------------------

A step that failed a design following the Interface note would be a fault of
the bench. We therefore ran the bench on a scratch copy of the RTL with a
trial fix for each case (not part of this repository): no word load in a
refused cycle, the counters fed by the port interfaces' events, no pick for
a reader whose enable differs from its active state, the port's transmit
rate capped by ``RX_RATE``, and the clamps taken on the field alone. All
twelve runs passed with the design's seeds and with the seeds raised by 20
and by 30, the ``errors`` runs at 6 and 10 banks passed, and the probe still
counted four refusals in the load cycle in each ``errors`` run.

The sign-off command on a copy of commit 6a6b619 with that trial RTL
(``--only bench,coverage,mutants -j 4``) gave an estimate of what the bench
will show once the fixes are in:

.. list-table::
   :header-rows: 1

   * - check
     - trial fix, bench of commit 6a6b619
     - release 1.0, bench of commit 18a56e6
   * - bench
     - all 12 runs pass
     - all 12 runs pass
   * - lines
     - 97.68% (1681 of 1721)
     - 97.68% (1683 of 1723, ``bench-5``)
   * - branches
     - 97.59% (851 of 872)
     - 97.59% (852 of 873, ``bench-5``)
   * - mutants, all modules
     - 28 of 30
     - 28 of 30
   * - mutants, control logic
     - 19 of 20
     - 19 of 20 (18 of 20 from a clean clone)

The survivors are the same three in both draws (room 3's drop toggle, room
3's link queue condition and port 3's settings handshake), and the drop
counter's add of zero was proved equivalent in both. The Testbench note
(Coverage and mutants) gives the reason that no test reaches them.

Not run
-------

- The passing lines after the project's fix, and gate-level runs.
- Coverage and mutants on the RTL of release 1.0 with these steps. Coverage
  needs every run to pass, and the mutants check needs the same with no
  mutant on.

After the fix
-------------

Run bench-e ran the bench on the fixed RTL at commit 56aa67a, which holds
the five RTL fixes and the five steps:

.. code-block:: sh

   signoff run signoff/madiun.toml --only lock,design,bench --out build/signoff/bench-e

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 180 s

Each of the five runs ends with ``BENCH PASS`` in its log. Coverage and
mutants on the fixed RTL come from the release 1.1 sign-off run.
