Transmit margin at the arbiter's bound
======================================

The unpacker holds one word of a frame. In release 2.0 it asks for the next
word only once the last byte of the buffered word has entered the transmit
queue, so a word takes ``12 + w`` core cycles, where ``w`` is the arbitration
wait. At the round-robin bound of ``w`` = 7 that is 19 cycles, against 18.4
cycles for a word at 400 Mb/s, and the specification counts that such a
frame runs dry at byte 96 (Rates and cut-through). Release 2.1 patches the
unpacker (``eco/unpacker_tx_margin.patch``) to issue the read in the cycle
in which that last byte is pushed. A word then takes ``11 + w`` cycles, 18
at ``w`` = 7.

Directed run
------------

The testbench ``tests/tx_margin/tx_margin_tb.sv`` drives ``madiun`` at its
pins and holds the reads of one egress port at the bank arbiters:

- A module bound into each bank slice withholds the held reader's request at
  the arbiter input for 7 cycles after it rises. In the cycle in which the
  read is due, the other requests of that bank are withheld, so the real
  arbiter grants it exactly 7 cycles late. The crossbar's own grant, address
  and two-cycle read return are kept.
- All four ports receive and transmit at 400 Mb/s. The three rooms send 5
  frames each to the uplink, which is loaded three times over, so frames
  wait in its queue. The uplink sends 15 downstream frames, mostly
  broadcast.
- Frames are 256 to 1,500 bytes, with 8 to 32 idle cycles between them. The
  interface clock starts at a seeded offset and carries a few picoseconds of
  seeded jitter, so the crossing phase at each frame start varies.
- Every frame is compared at the pins byte for byte, FCS included, and in
  order for each pair of ports. An inverted FCS fails the run.
- A module bound into each port records the transmit-queue fill as
  ``port_tx`` sees it at each data slot, leaving out slots at which the
  frame's end entry is already in the queue. The run also fails when a held
  read did not wait exactly 7 cycles, when the held port's queue never
  filled, or when the held port sent fewer than 4 frames.

Each of the four runs holds one egress port in turn (``+hold=1``, ``2``,
``4``, ``8`` with seeds 1 to 4). We ran them on the RTL of 988d8b1 (the
unpacker last changed in 8479cc1), and on the same RTL with the patch as it
stands in the working tree, applied by ``make eco-rtl``:

.. code-block:: sh

   tests/tx_margin/run.sh build/signoff/h1-base/bench/models.sv

The models file is the one that a sign-off bench build writes.

Result
------

Release 2.0 runs dry in every data frame of the held port, at bytes 96 to
128 on the rooms as the specification counts, and later on the uplink, whose
egress inserts a 4-byte tag. With the patch no frame runs dry and the
lowest fill is 4 entries, which is the specification's count for ``w`` = 6
before the fix, the same timing. The fill is lowest by byte 21 and rises over the frame, and the held
port's queue fills up.

.. list-table::
   :header-rows: 1

   * - held port
     - frames
     - ran dry, release 2.0
     - dry after byte, release 2.0
     - ran dry, patched
     - lowest fill, patched (bytes 1 to 15 / later)
   * - 0 (uplink)
     - 18
     - 15
     - 172 to 196
     - 0
     - 5 / 7
   * - 1
     - 11
     - 11
     - 104 to 128
     - 0
     - 4 / 4
   * - 2
     - 10
     - 10
     - 104 to 128
     - 0
     - 4 / 4
   * - 3
     - 12
     - 12
     - 96 to 128
     - 0
     - 4 / 4

The uplink's 18 frames include the three configuration answers, which do not
pass the unpacker. Every held read waited exactly 7 cycles (1,038 to 1,650
reads a run). Lines from the logs under ``build/h1/tx_margin``::

   release 2.0, +hold=8 +seed=4
   BENCH FAIL at 25917 ns: port 3 frame 1 of 722 bytes left after 132 bytes with an inverted FCS
   TXMARGIN port 3 held reads 1199 waited_7 1199 longer 0 frames 12 head_lowest 0 body_lowest 0 at_byte 128 highest 8 full_cycles 0 dry 12
   BENCH FAIL with 13 errors

   patched, +hold=8 +seed=4
   TXMARGIN port 3 held reads 1199 waited_7 1199 longer 0 frames 12 head_lowest 4 body_lowest 4 at_byte 20 highest 14 full_cycles 379 dry 0
   TXMARGIN lowest_fill 4 head 4 body 4, reads held 7 cycles
   BENCH PASS

Two further sets of runs with the same seeds bound the margin
(``+hold_cycles=6`` on release 2.0, ``+hold_cycles=8`` on the patch). Release
2.0 with every read held 6 cycles passes with a lowest fill of 4 on every
port, the same as the patch at 7. The patch with every read held 8 cycles
runs dry on every port at the same bytes as release 2.0 at 7. The patch
therefore leaves one cycle of arbitration wait, 0.4 cycles a word. The
overwrite assertion that the patch adds to the unpacker was enabled in every
run and did not fire.

Sign-off
--------

The testbench is an ``[[extra_bench]]`` of ``signoff/madiun.toml``.
Sign-off applies its bench rules (no binding, no reference into ``dut``) and
its bench check to the design's own bench only. It runs extra benches for
coverage and mutants. In the coverage build the design keeps its
hierarchy, and the four runs held the reads and passed with the patch. The
mutant build flattens the design, so nothing is bound there and the runs
check only the frames at the pins (``+hold_optional=1``, which prints
``TXMARGIN hold not attached``). The script runs without that option, so a
missing hold fails there.

.. code-block:: sh

   signoff run signoff/madiun.toml -j 4 --only mutants,coverage --out build/signoff/h1-mut

::

   PASS  coverage     3 of 3 items passed, 2010 s
   PASS  mutants      2 of 2 items passed, 2412 s
   all      27 of 30 caught (2 others proved equivalent, 1 set aside)
   control  18 of 20 caught

The mutant run used the testbench before some small edits (a time format,
two local names, a comment and an unused assignment). Coverage was repeated with the final testbench
(``--only coverage --out build/signoff/h1-cov``) and passed again, with the
same figures from the four runs.

One survivor is the patch itself: mutant 31 inverts ``b_used_next = 1'b0``
at the word's last byte, which puts the read back one cycle, to release
2.0's timing. It survives because no run of the mutant build holds reads.
With that change made by hand to a copy of the patched unpacker, the script
fails on every held port at the same bytes as release 2.0.

Not checked
-----------

- The netlists. The hold reaches into the bank slices, which synthesis
  flattens.
- Two held ports at once. Two held readers due at one bank in one cycle
  cannot both be granted, so some reads then wait 8 cycles.
- A frequency offset between the interface and core clocks. Both run at
  their nominal periods.
- Contention at the link RAM together with the hold. Only the bank
  arbiters were held.
- Which frames went by cut-through. The testbench does not tell cut-through
  and stored frames apart.
