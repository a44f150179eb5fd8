Testbench
=========

The top-level testbench ``madiun_tb`` drives and watches ``madiun`` at its
pins only, and judges every frame that leaves against a reference model
written from the Interface note. It has twelve runs, selected by
``+test=NAME`` with a ``+seed=N`` that varies the traffic and the phase of the
clocks. A run ends with ``BENCH PASS`` when no check failed, and every failed
check prints a line that starts with ``BENCH FAIL``. Two more builds of the
same bench drive the core at 6 and at 10 banks (Bank counts, below).

Structure
---------

The bench has three files: the module ``madiun_tb`` (clocks, resets, PHY
drivers, transmit monitor, configuration access and the runs), the package
``ref_model`` (CRC-32, frame building, tags, register model and the
scoreboard that holds the expected traffic) and ``sram_models.sv``, which
``madiun_tb.sv`` includes.

- ``clk_core`` takes its period from ``+period_ns``. ``clk_if`` starts at a
  seeded offset and carries up to 8 ps of seeded jitter per cycle, so its phase
  against the core clock drifts through every relation during a run.
  ``test_clk`` runs at 20 ns throughout.
- Each port has a PHY driver that sends queued frames with strobes on the slots
  of a phase accumulator at the PHY's rate, at least 8 idle cycles between
  frames, and noise on ``pN_rxd`` in idle cycles.
- Inputs change and outputs are sampled at the falling edge of ``clk_if``,
  half a cycle away from the edge that the design uses.
- Both resets are low from time zero, and no output is judged before the
  second ``clk_if`` edge, so a netlist from a random start state is judged
  only after the reset has acted.
- A watchdog ends a run that is still going after 1.5 ms (2.5 ms for
  ``banks``) with ``BENCH FAIL``.
- The two RAM macros are simulated by the bench's own models in
  ``sram_models.sv``. They instantiate the kit's behavioural core as the kit's
  wrappers do, and a run can hold one read bit of chosen macros at zero. Each
  model takes its BIST index from its instance path (``g_bank[N]``,
  ``u_link_ram``, ``u_desc_ram``). A renamed instance therefore plants no
  fault, and the ``bist`` run fails.

Every data frame that the bench sends carries a 32-bit number after its
EtherType (bytes 14 to 17, or 18 to 21 behind a tag). The monitor finds the
ingress frame by that number, so each frame that leaves is traced to exactly
one frame that arrived.

Checks on every frame
---------------------

A frame on a transmit pin ends when four cycles pass without a strobe. Each
one is checked as follows.

.. list-table::
   :header-rows: 1

   * - check
     - rule
     - Interface section
   * - content
     - the ingress frame with the tag inserted (upstream, control word of type data with the ingress port's bit) or removed (downstream), zero padding to 60 bytes, and a fresh FCS
     - Frames on the pins, Forwarding
   * - FCS
     - good, or inverted only for a frame that was bad at its ingress, that met a reset, or that may have run dry after a retrain
     - Frames on the pins
   * - order
     - per ingress room at the uplink, and per room over all downstream frames, own and shared alike; a frame may be missing only where the model allows a drop
     - Forwarding
   * - slots
     - the strobes of the frame fall exactly on the slots of an accumulator at one allowed rate, the smaller of ``RATE`` and the measured rate
     - Frames on the pins
   * - gap
     - from the last strobe of a frame to the first of the next there are at least ``16 * GAP / rate + 1`` cycles
     - Frames on the pins
   * - cut-through
     - a frame that starts before its ingress ended never has an egress rate above the ingress rate
     - Cut-through and latency
   * - multicast
     - a frame for several rooms leaves at all of them or at none
     - Buffer and admission
   * - resets
     - no frame starts during a reset, and a frame that a core reset meets is padded to 60 bytes and closed with an inverted FCS, or completed with a good FCS where the port had already taken its end, ending no later than 8 cycles plus its padding and ten more slots after the reset
     - Resets
   * - restart
     - after an interface reset in ``reset_if``, the first frame that each port sends of those it held starts within 32 cycles of the release, plus one cycle per byte and one per frame of the held frames that never left whole
     - Resets

Answers are checked for swapped addresses, the answer tag, the echoed sequence
number, operation and address, the status, the value (against the register
model, or against the run's expectation for counters and ``STATUS``), zero
padding and a length of 64 bytes. No uplink frame may start between 64 cycles
after the end of a request and its answer. An answer that no waiting request
explains fails the run.

At the end of each phase the bench drains the switch: it waits until the
receive pins are idle and every transmit pin has been quiet for a while. A
frame that had to leave and did not fails the run, and from then on no copy of
it may appear.

Counters are read after a drain. ``RX_FRAMES`` counts the frames that left
with a good FCS somewhere, ``RX_DROPS`` the rest, ``TX_FRAMES`` and
``TX_ERRORS`` the good and inverted frames seen at the pins. The model counts
every dropped frame once, so two drops in one core cycle (one found by the
port and one by the queue manager) must add two. ``STATUS`` must
show the switch ready, no unlisted bits, and 512 free cells whenever the
switch is idle.

Where the outcome is free
-------------------------

The model is strict wherever the Interface note fixes the outcome. It widens
only in these cases.

- Admission. The model estimates each queue's cells from above: frames in
  reception count with their 24-cell reservation and every frame stays
  counted until its last copy has left the pins. A frame may be refused only
  when that estimate comes within three reservations of a limit, or when a run
  marks a queue as oversubscribed. A frame for one room may also be refused
  while that room has shared frames waiting and the multicast list is near its
  limit.
- Register writes. A write reaches the ports at a frame boundary after the
  request ended, so a frame that starts within 100 cycles of the request's end
  may use the old or the new value.
- Resets. Frames in reception when a reset comes, frames that a reset met on
  the pins, and the next two frames of each stream at an interface reset may
  be lost. After a core release a frame may be taken or dropped until the
  stated bound (600 core cycles plus 4 interface cycles), and after an
  interface release until the tenth edge. A port may or may not keep its
  measured rate over a reset, except from the interface-reset step of
  ``rates`` on, which keeps it. A room that has nothing queued for it and
  ended no frame in the last 16 cycles keeps exact transmit counts over an
  interface reset.
- Closing after a core reset. The interface side sees the core reset through
  its synchronizer, so a frame already queued for transmission may start up to
  3 interface cycles after ``rst_core_n`` falls. It must then be closed like
  any frame that the reset met.
- Retrains. A frame slower than the rate its port measured last may start by
  cut-through on the old figure, run dry and leave with an inverted FCS.
- Uplink counters. Whether ``RX_FRAMES`` and ``RX_DROPS`` of the uplink count
  configuration requests is not stated, so requests widen the expected
  range. Answers leave with a good FCS, so ``TX_FRAMES`` of the uplink counts
  them, but only the last step of ``counters`` holds it to that. The other
  runs still let the count include them or not, and let an interface reset
  add up to two frames to the transmit counts of a busy port.
- The accumulator may restart at a frame start, so the gap bound allows the
  next frame one cycle after the last empty slot.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - run
     - traffic and checks
     - Interface sections
     - review cases
   * - ``workload``
     - Every port at 400 Mb/s for 130 us. The rooms oversubscribe the uplink three times over and the uplink broadcasts to the rooms, whose egress needs ``GAP`` slots per frame against 8 idle cycles at the ingress, so every egress backs up and frames start by cut-through as well as stored. Prints the line rate, the cut-through latency and the window for power.
     - Frames on the pins, Cut-through and latency, Buffer and admission
     - O4, O5, L3, B4
   * - ``basic``
     - Upstream frames from rooms at 400, 200 and 125 Mb/s, including 64 and 1522 bytes. Downstream unicast and multicast frames interleaved, with 64-byte frames. ``GAP`` set to 12 and 40 on two rooms. Frames of 64 to 80 bytes queued behind a long one at every egress with ``RATE`` at 4 (8 on the uplink), so that each is stored whole before it leaves. A 900-byte frame must go by cut-through into the idle uplink and into an idle room. All counters and 512 free cells at the end.
     - Frames on the pins, Forwarding, Cut-through and latency
     - O1, O3, O5
   * - ``registers``
     - Reset value of every register, unknown addresses and operations (status 1), writes to read-only registers, every clamp (``RATE`` 0, 3, 17, 31 and all ones, ``THRESHOLD`` 0 and 7), field widths, writes with bits above the field (``RATE`` 0x108, 0x20 and 0x8000002C, ``THRESHOLD`` 0x10C and 0x10005), a distinct value in every writable register and a read-back of all of them, and a counter cleared by a write.
     - Configuration, Registers
     - L5, E5
   * - ``config``
     - Two requests behind one held request (dropped and counted), requests with a corrupted FCS, an inverted FCS, 63 and 1527 bytes (dropped and counted), a 300-byte request (answered), a burst of requests while the rooms oversubscribe the uplink, and a clear of ``RX_FRAMES`` swept from 60 cycles before to 60 cycles after a counted frame.
     - Configuration, Registers
     - L5
   * - ``errors``
     - Bad FCS at 100 and 1000 bytes, runts of 20 and 56 to 63 bytes with a good FCS into idle egress ports, 1522 and 1523 bytes from a room, 1526 and 1527 from the uplink, a 2000-byte endless strobe, masks naming no room or only the uplink, an untagged frame, tags of type answer and reserved, a disabled room at both ends, ``THRESHOLD`` written to 3 and 0, and the uplink queue oversubscribed at ``QLIMIT`` 40. Each group ends with 512 free cells and its counters. Last, twenty uplink frames whose tag names only disabled room 3, each refused at admission while a room 1 frame starts at one of five offsets, one of which puts the refusal on the uplink packer's first-word load cycle. Each is followed by an uplink frame that must leave intact.
     - Frames on the pins, Forwarding, Buffer and admission
     - O3, L3, R5, E1
   * - ``reset_if``
     - Three interface resets of 160 ns in mid-traffic in both directions. In two of them the PHYs stop and a frame on every port starts on the tenth edge after the release, and must pass. In the third the PHYs keep sending through the reset. Registers must keep their values. A fourth reset comes with the receive pins idle while every egress, at 100 Mb/s with a gap of 100 slots, holds stored frames. After every reset each port must resume within the restart bound.
     - Resets
     - L2, R1
   * - ``reset_core``
     - Two core resets of 160 ns in mid-traffic in both directions, then registers at reset values and 512 free cells, and a train of minimum frames on two ports across the ready bound.
     - Resets
     - L2, R1
   * - ``reset_both``
     - Both resets together from a busy state with random settings, then fifteen resets that land half a cycle later each time, from five to twelve cycles after the last byte of a frame in each direction, rotating over interface, core and both. A frame on every port after each must pass.
     - Resets
     - L2, R1
   * - ``rates``
     - ``RATE`` of the uplink written up and down during cut-through frames, a room whose PHY retrains from 400 to 150 and then 300 Mb/s, ``RX_RATE`` at 100, 150, 200, 275, 300 and 400 Mb/s, and ``RATE`` capping a higher measured rate. Last, an interface reset after room 1 was measured at 100 Mb/s under a ``RATE`` of 16, after which ``RX_RATE`` must still read 4 and a downstream frame must go to room 1 by cut-through at rate 4.
     - Frames on the pins, Cut-through and latency, Registers, Resets
     - L4, R3, E4
   * - ``multicast``
     - 48 broadcast frames, whose reservations add up to more than twice the buffer, then 512 free cells. A room at 100 Mb/s holding shared frames at ``MCAST_LIMIT`` 40 while unicast frames to another room pass. A room disabled while it sends a shared frame, which must still leave whole, and enabled again. A room at 100 Mb/s disabled with two frames on its own list and five on the shared list, where its own frames must leave and no shared frame may start once the write has settled. The uplink disabled with nine room frames stored, after which room frames must be refused, then a core reset.
     - Forwarding, Buffer and admission, Registers
     - O1, O2, O4, R2, E3
   * - ``bist``
     - ``capture`` and ``shift`` with both resets asserted, where every ``pN_txv`` must stay low. Then ``test_mode`` 01 from reset. ``p0_txv`` must rise between 8 n and 14 n core cycles after the release (n = 512) with ``p0_txd[7]`` high and ``p0_txd[3:0]`` 15, and every other transmit pin low. Eleven more BIST runs follow, each from a reset, with one read bit held at zero in each macro in turn and then in bank 6 and the descriptor RAM together. Each must clear ``p0_txd[7]`` and name the lowest failing macro.
     - Modes, Resets
     -
   * - ``counters``
     - Drops at every ingress (frames while a room is disabled, runts of 3, 4, 5 and 40 bytes, a bad FCS) with every counter of every port read. A write to each of the 16 counters, which must then read 0. On each room, eight pairs of a 300-byte frame with a bad FCS, during which the room is disabled, and a 64-byte frame that the room then refuses, 8 or 9 idle cycles later and from a random start. ``RX_DROPS`` must count both frames of every pair. After an interface reset, one runt, one good frame and one bad 1000-byte frame by cut-through for each room and a bad frame to the uplink, then a second interface reset with the pins idle, after which every count must be exact. Last, ``TX_FRAMES`` and ``TX_ERRORS`` held to the pins exactly: answers on the uplink, a frame that runs dry at the uplink after room 2 retrains from 400 to 150 Mb/s, and a stored frame that an interface reset cuts on room 1's pins.
     - Registers, Resets
     - E2

Review cases of release 1.0
---------------------------

The review of release 1.0's RTL against the Interface note found five cases
(E1 to E5 in the Design review). Sign-off takes at most twelve runs, so each
case is a step at the end of the run closest to it, and each of those five
runs fails on the RTL of release 1.0. The steps judge only pins and
registers. Two of them hold the model to a reading that the other runs leave
open, from the step on.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what must hold
   * - E1
     - ``errors``
     - the uplink frame after a refused one leaves intact, with 512 free cells at the end
   * - E2
     - ``counters``
     - ``TX_FRAMES`` and ``TX_ERRORS`` equal the good and inverted frames at the pins, answers included, and a frame cut by an interface reset counts in neither
   * - E3
     - ``multicast``
     - a room disabled with a backlog starts no shared frame once the write has settled, and an uplink disabled with a backlog admits no room frame
   * - E4
     - ``rates``
     - an interface reset alone keeps ``RX_RATE``, and the port sends at the lower of ``RATE`` and that measurement
   * - E5
     - ``registers``
     - a write of 0x108 to ``RATE`` reads back 8, and bits above ``THRESHOLD``'s field are ignored too

E1 needs an admission refusal in the cycle in which the uplink's packer loads
its first word. Once the tag is read, the packer takes the address bytes in a
burst and loads that word eight core cycles after the frame's start entry.
With the queue manager idle, the answer to its admission request comes four
cycles after the start. A room 1 frame whose start reaches its own packer
three core cycles earlier wins the queue manager for its admission and then
for the refill of its spare cell, which delays the uplink's answer by four
cycles onto the load cycle. The step sweeps the room frame's start from 13 to 17
interface cycles after the uplink frame's in four rounds, and offset 15 gives
the alignment in every round. The bench cannot see this cycle, so a probe
bound into the packers from a build outside the bench counts it
(``tests/probes``, run with the models that a sign-off bench build writes).
On the RTL of release 1.0 it counted four refusals in the load cycle in every
``errors`` run we made (seeds 5, 15, 23, 25, 33, 105, 205 and 305, and seeds
23 and 33 at 6 and 10 banks), and each gave one failure of the step.

Bank counts
-----------

``NUM_BANKS`` is a parameter of ``madiun_core``, and the top passes none, so
the top is always built with eight banks. Two more builds of the bench,
``[[extra_bench]]`` in the sign-off configuration, define ``MADIUN_BANKS`` as 6
and as 10. The bench then takes ``madiun_core`` with that count as its design
under test, without the pad ring, and the model takes its cell size and
reservation from the same define (48 bytes and 32 cells at 6 banks, 80 bytes
and 19 cells at 10). Each build runs ``banks``, ``basic`` and ``errors``
(seeds 21 to 23 at 6 banks, 31 to 33 at 10). ``multicast`` is not run there,
because its limit case is sized for 64-byte cells.

In ``banks`` the uplink and room 1 transmit at 100 Mb/s with a gap of 255
slots and ``QLIMIT`` at 1023, while every port receives frames of 1300 to 1526
bytes at 400 Mb/s for 9,000 cycles, half of them the longest. Those two
queues take the whole buffer. For 9,000 more cycles the uplink then sends the
longest frames to room 2, 200 idle cycles apart, so that the cells of one
frame return before the next asks for admission. Each is refused or admitted
with about one reservation free, and goes by cut-through into the idle room.
At least one frame must be refused (no queue limit is near, so only a full
buffer refuses), at least three frames must reach room 2 by cut-through after
the first refusal, and the buffer must return to 512 free cells with exact
counters. A frame admitted with fewer cells than it needs would stall its
packer and leave with an inverted FCS.

We ran ``banks`` once, outside the sign-off command, on two copies of the RTL
with a planted fault. With 24 reserved cells at 6 banks it failed with frames
that no ingress frame explains and frames of the wrong length. With the
seventh bit of the last-cell count dropped at 10 banks it failed with frames
64 bytes short.

These benches count for coverage. They never see a mutant, because the
mutated design is the top at eight banks, and at a release only the design's
own bench counts. Seven and nine banks are not run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
   * - ``line_rate_pct``
     - ``workload``
     - lowest over the four egress ports of the share of slots that carried frame bytes or the minimum gap, counted over the slots in which the port was sending or had a stored frame waiting
   * - ``cycles``
     - every run
     - ``clk_core`` cycles of the run
   * - ``cut_through_latency_ns``
     - ``workload``, ``basic``
     - first strobe in to first strobe out of the first frame that went by cut-through
   * - ``load_start_ns``, ``load_end_ns``
     - ``workload``
     - the loaded window, for the power estimate

The 9-cycle bound for cut-through words is an RTL assertion and is not
measured here. The pin-to-pin latency of a cut-through frame includes the
receive pipeline, the 8-word threshold (64 bytes at the ingress rate) and the
transmit pipeline.

Results
-------

Measured on the RTL with Verilator 5.046 in run ``bench-5``
(``build/signoff/bench-5``), on commit d07d951 with uncommitted testbench
changes (longer quiet windows for the drains after the slow phases of
``reset_if`` and ``banks``). The run was made with this command:

.. code-block:: sh

   signoff run signoff/madiun.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench-5

The twelve runs of the bench check took 5.9 s of wall clock together. The
simulated time is each run's core cycles at 8.695 ns. The wall clock of each
run comes from running it again with the program that ``bench-5`` built (the
mutants check's program for the bank-count benches, with no mutant on).

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - wall clock
     - result
   * - ``workload``
     - 237 us
     - 0.23 s
     - pass, line rate 100.00%, cut-through latency 1620 ns
   * - ``basic``
     - 355 us
     - 0.40 s
     - pass
   * - ``registers``
     - 345 us
     - 0.30 s
     - pass
   * - ``config``
     - 448 us
     - 0.40 s
     - pass
   * - ``errors``
     - 310 us
     - 0.28 s
     - pass
   * - ``reset_if``
     - 675 us
     - 0.62 s
     - pass
   * - ``reset_core``
     - 367 us
     - 0.40 s
     - pass
   * - ``reset_both``
     - 351 us
     - 0.32 s
     - pass
   * - ``rates``
     - 338 us
     - 0.31 s
     - pass
   * - ``multicast``
     - 335 us
     - 0.31 s
     - pass
   * - ``bist``
     - 762 us
     - 0.62 s
     - pass
   * - ``counters``
     - 736 us
     - 0.75 s
     - pass

.. list-table::
   :header-rows: 1

   * - banks
     - run
     - simulated
     - wall clock
     - result
   * - 6
     - ``banks``
     - 1005 us
     - 1.17 s
     - pass, 5 frames to room 2 by cut-through after the first refusal
   * - 6
     - ``basic``
     - 355 us
     - 0.30 s
     - pass
   * - 6
     - ``errors``
     - 309 us
     - 0.25 s
     - pass
   * - 10
     - ``banks``
     - 1302 us
     - 1.23 s
     - pass, 5 frames to room 2 by cut-through after the first refusal
   * - 10
     - ``basic``
     - 355 us
     - 0.32 s
     - pass
   * - 10
     - ``errors``
     - 321 us
     - 0.32 s
     - pass

All twelve runs also passed with their seeds raised by 20 and by 30 (seeds 21
to 32 and 31 to 42), and the three runs of each bank-count bench with seeds
41 to 46, all with the programs of ``bench-5``. Gate-level runs have not been
made with this version of the bench.

In ``reset_if`` with seeds 6 to 1406 in steps of 10 (141 runs, 660 restarts
of a port), every restart met its bound. The largest time above the held
bytes was 23 cycles, on the uplink with nothing held ahead, against the 32
that the Interface note allows.

Run tests-e (commit e735225) ran the bench with the review steps on the RTL of
release 1.0. The five runs with a step failed and the other seven passed, in
5.1 s together; the longest, ``counters``, now simulates 891 us in 0.74 s.
Its record gives the time of each run and the lines that each step printed.

Coverage and mutants
--------------------

Both figures come from the sign-off command over all runs together, in the
runs ``cov1``, ``mut1`` and ``cov3`` under ``build/verif`` and ``bench-5``
under ``build/signoff``. The RTL is the same in the first two commits below.
Commit 80cffe7 then gave ``RX_DROPS`` separate inputs for the two drop
sources. In ``bench-5`` the two bank-count benches count as well. The
design's own bench alone reaches 97.7% of the lines and 97.6% of the
branches, and catches 28 of 30 and 18 of 20 mutants, which is what binds at a
release.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - lines
     - branches
     - mutants, all modules
     - mutants, control logic
   * - ``cov1``, ``mut1``
     - 93f3b5a
     - 96.92% (1670 of 1723)
     - 96.45% (842 of 873)
     - 26 of 30
     - 19 of 20
   * - ``cov3``
     - 091fe67 with uncommitted testbench changes
     - 97.33% (1677 of 1723)
     - 97.25% (849 of 873)
     - 27 of 30
     - 19 of 20
   * - ``bench-5``
     - d07d951 with uncommitted testbench changes
     - 97.68% (1683 of 1723)
     - 97.59% (852 of 873)
     - 28 of 30
     - 18 of 20

The ``bist`` run now catches the fail flag of bank 6 that never set (mutant
18 of ``bench-5``), because the bench's RAM models hold a read bit of each
macro at zero in turn. On the mutated design of run ``cov3``, where it
survived, the ``bist`` run fails with that mutant on and passes without it.
Four mutants of ``bench-5`` were not caught, and they are still the ones
that the bench does not catch. We ran the mutants check alone on the bench of
commit 18a56e6 (before the review steps) and the RTL of release 1.0::

   signoff run signoff/madiun.toml --only mutants -j 4 --out build/signoff/mut

It caught 28 of 30 and 19 of 20 in 687 s. Mutants 13, 30 and 97 survived,
and the prover showed 101 equivalent. A run from a clean clone of the same
commit left 101 undecided and counted it as a survivor (18 of 20), so which of
the two figures a run gives depends on the prover's time. We found no test
that follows the Interface note and reaches any of the four:

- Mutant 13, the toggle of room 3's drop events without its reset
  (``event_sync``). The interface reset also raises the interface side's
  view of the core reset, which clears the toggle on every ``clk_if`` edge
  of the reset and on at least two after it, before the core side stops
  masking the toggle. The toggle therefore differs only between the reset's
  falling edge and the next ``clk_if`` edge, while the core side already
  masks it. The ``counters`` run already does the direct test: one runt on
  each room after an interface reset (an odd count on room 3), a second
  interface reset, then a read of ``RX_DROPS``, and it passes with the
  mutant on. Only a reset with no ``clk_if`` edge in it would show the
  mutant, and the Interface note asks for 8 cycles.
- Mutant 30, the link queue condition in room 3's unpacker stuck at 0 for
  the byte count only. The count is then also written into the second slot
  when the condition holds. After such a cycle the second slot is empty, and
  it is only read after a later link has written all of its fields, so the
  extra write is never read. The mutant is equivalent. The short stored
  frames in ``basic`` exercise the path.
- Mutant 97, port 3's settings handshake with the acknowledge set instead of
  cleared by the interface reset. The settings then reach the interface side
  one core cycle later after that reset. A build with a probe, outside the
  bench, saw the settings valid on the sixth or seventh ``clk_if`` edge after
  the release, and the Interface note allows the first accepted frame from
  the tenth and a restart of stored frames up to 32 cycles after the
  release. ``reset_if`` checks both after all four of its resets. A bound
  tight enough to see one core cycle would need the synchronizers' exact
  phases, which the Interface note does not fix.
- Mutant 101, ``RX_DROPS`` of a room taking its add when no drop event came
  (``drop_events != 2'd0`` stuck at 1). The add is then of zero, so the
  mutant is equivalent.

The sign-off run on the layout of run close-3 (commit 0122178) recorded 28
of 30 and 19 of 20 with 13, 30 and 97 proved equivalent. Neither run since
repeated those proofs, so we count the three as survivors.

The draw has been renumbered since (the same changes are 16, 30, 98 and
102 in release 2.0's runs). Rehearsal reh-1 of release 2.0 proved 102, the
add of zero, equivalent and caught 19 of 20 in the control logic. The
release run rel-2.0 on the same RTL and bench left 102 undecided and
counted it as a survivor, 18 of 20 (``runs/release_2_0.rst``). The
probe ``tests/probes/rx_drops_add_zero.sh`` proves the change equivalent on
``reg_file`` alone with every input free (Yosys ``equiv_make``,
``equiv_simple`` and ``equiv_induct``, registers matched by name, 612 of
612 points proved). As its bad input, the same change on the ``RX_FRAMES``
count, which then adds 1 in every cycle, leaves 64 points unproven, and the
probe fails on it. The mutants check does not read the probe, so 102 stays
a listed survivor.

With the review steps in, five runs fail on the RTL of release 1.0, and the
mutants check needs every run to pass with no mutant on, so it is judged
again once the fixes are in.

Of the 21 branches not reached, two belong to the scan modes with the resets
released. The others are a full receive queue at a frame's end, an empty free
list, an admission request before the ready flag, a start or end entry where
the tag engine expects none, the default items of two state machines, a frame
end while the packer's word is loaded, a cut frame whose close waits for the
packer, and two link queue cases in the unpacker. The ``banks`` runs at 6 and
10 banks fill the buffer and still never empty the free list, as admission
intends.

What the bench does not decide
------------------------------

- Whether a clear and a counted event fall in the same core cycle cannot be
  set up from the pins. The ``config`` run sweeps the clear over the event and
  checks that every read is 0 or 1, 0 long before and 1 long after.
- Whether the two drop events of a pair in ``counters`` fall in one core cycle
  cannot be seen at the pins either. A build with a probe on the two event
  lines, outside the bench, counted 4 such pairs in ``counters`` with seed 12.
  The same run fails on the RTL before commit 80cffe7, which ORed the two
  sources (``RX_DROPS`` of every room short by one or two).
- The time at which the free list is built is seen only through the ready
  bound, because ``STATUS`` cannot be read before the switch is ready.
- A frame whose first strobe comes in the first cycle after the core reset's
  ready point is covered only by the train of minimum frames across the
  bound, since that cycle is not visible at the pins.
- The RTL has no scan chains, so ``shift`` and ``capture`` are run only with
  both resets asserted, and the scan outputs are not judged.
