Specification
=============

Madiun-SW is a four-port Ethernet switch for plastic optical fiber home
networks, sold as its own chip and built in IHP SG13G2 as one flat level
(``madiun``). Three room ports connect to POF PHYs that train between 100 and
400 Mb/s, and the uplink connects to the gateway SoC. Each port is a byte-wide,
system-synchronous interface on one common 50 MHz interface clock. Frames are
stored once in a common buffer of SRAM banks and forwarded by a four-byte tag,
so the switch keeps no address table. Upstream frames get the tag with their
ingress port at the uplink, downstream frames bring a tag with their egress
rooms, and configuration travels in band as tagged frames on the uplink.

The pins and registers are specified in the Interface note, the hierarchy and
internal signals in the Microarchitecture note, and the die in the Floorplan
note. Each unit has its own note. This note ties them together and derives the
main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - clock
     - estimate (cells)
     - unit note
   * - port interface
     - 4
     - both
     - 1,800 each
     - Port interface
   * - packer and unpacker
     - 4 of each
     - core
     - 900 per port
     - Packer and unpacker
   * - bank crossbar
     - 1 (one slice per bank)
     - core
     - 4,500
     - Bank crossbar
   * - queue manager
     - 1
     - core
     - 4,000
     - Queue manager
   * - tag and configuration engine
     - 1
     - core
     - 4,000
     - Tag engine
   * - SRAM BIST controller
     - 1
     - core
     - 1,000
     - SRAM BIST
   * - clock, reset and test control
     - 1
     - all
     - 300
     - Clock, reset and test

The estimates add up to about 24,600 cells before scan, clock tree and repair.
The planned size is 30,000 cells and ten macros. At the first synthesis we
count cells at 6, 8 and 10 banks and set ``NUM_BANKS`` to the value nearest the
planned size. If the count is still more than 20% off, the planned size is
corrected. The design is neither padded nor cut to reach it.

The first synthesis gave 34,573, 36,446 and 38,516 cells at 6, 8 and 10 banks
(run ``size-1``, in the runs folder). Only eight banks give the ten macros, so
``NUM_BANKS`` stays at 8 and the planned size is corrected to about 36,500
cells.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - period
     - clocks
   * - ``clk_core``
     - lower-left corner, bottom edge
     - 8.695 ns (115 MHz)
     - everything behind the elastic queues, all SRAMs
   * - ``clk_if``
     - lower-left corner, left edge
     - 20 ns (50 MHz)
     - pad registers, interface side of the elastic queues
   * - ``test_clk``
     - lower-left corner, left edge
     - 20 ns (50 MHz)
     - every scan flop in ``shift`` and ``capture``

``clk_core`` and ``clk_if`` are asynchronous. Data crosses between them only
through the elastic queues (gray-coded pointers), toggle handshakes for the
port registers, and ``sync_2ff`` for single control bits. The constraints bound
every crossing path to one core period (8.695 ns), the specification's limit.

Each tree starts at a ``clock_mux`` just inside the corner and splits into four
shift groups, each behind its own ``clock_gate``.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - mode
     - core tree
     - interface tree
     - group gates
   * - 00
     - ``func``
     - ``clk_core``
     - ``clk_if``
     - open
   * - 01
     - ``bist``
     - ``clk_core``
     - ``clk_if``
     - open, ports idle
   * - 10
     - ``capture``
     - ``test_clk``
     - ``test_clk``
     - open, all groups pulse together
   * - 11
     - ``shift``
     - ``test_clk``
     - ``test_clk``
     - one group per ``test_clk`` cycle

The clock muxes are static, so a mode change that moves a tree to another
clock is made only while both resets are asserted. ``shift`` and ``capture``
both select ``test_clk``, so they alternate with the resets released. In the
scan modes the reset synchronizers are bypassed to the pads, and a reset would
clear the pattern. The pin rules are in the Interface note (Modes).

Resets
------

``rst_core_n`` and ``rst_if_n`` are active low. Each is asserted
asynchronously in its own domain and released there through ``sync_2ff``. Each
also reaches the other domain through a synchronizer (``if_down_core``,
``core_down_if``) and acts there as a synchronous clear. A reset of one domain
alone then works as follows:

- The domain in reset is cleared at once.
- The other side of every elastic queue and handshake is cleared
  synchronously by the synchronized reset. It is never cleared
  asynchronously, because its flops feed logic that keeps running.
- That side accepts no transfer while its clear is active. The pointers of the
  domain in reset pass one more register after their synchronizer than the
  clear does, so the surviving side always sees its clear before it can see a
  pointer that has moved.
- Start and end marks travel through the queues with the bytes. After the
  reset the receive side discards bytes to the next inter-frame gap and the
  transmit side discards entries to the next start mark. The domain that
  stayed up closes its open frames with the error flag, so no fragment leaves
  with a good FCS.

The outcome at the pins is given in the Interface note (Resets).

Each reset must last until the far side is clear, before the domain in reset
begins its release (two cycles of its own clock after the pin rises). The
chain to the far side is one cycle for the phase of the pin against the far
clock, one for a first synchronizer flop that resolves late, the two
synchronizer flops and the clear register.

.. list-table::
   :header-rows: 1

   * - reset
     - cleared through the far domain
     - chain
     - minimum
   * - ``rst_if_n``
     - core side of the eight elastic queues and of the register handshakes
     - 5 core cycles (43 ns)
     - 8 ``clk_if`` cycles (160 ns)
   * - ``rst_core_n``
     - interface side of the queues and handshakes, frames being sent are ended
     - 5 ``clk_if`` cycles (100 ns)
     - 8 ``clk_if`` cycles (160 ns)

We round the longer chain up to 8 ``clk_if`` cycles and use the same figure for
both resets. It is also 18 core cycles, well over the core side's chain. Both
clocks must run through a reset of one domain, because the far side is cleared
by its own clock. With both resets asserted together every flop is cleared at
once, and the clocks are needed only for the release.

After ``rst_core_n`` rises, the core leaves reset two cycles later and the
queue manager builds the free list in about 520 core cycles. The ready flag
then takes up to four ``clk_if`` cycles to reach each port. A port accepts
frames about 4.6 us (231 ``clk_if`` cycles) after the pin rises. The register
file sits in the core domain and keeps its values through ``rst_if_n``. Each
port must apply the current ``RATE``, ``GAP`` and enable values from its first
frame after that reset (Port interface note).

Data path and latency
---------------------

A word's path through the core, for a frame that its egress already sends by
cut-through, counted in core cycles from the cycle in which the packer's word
register holds the word:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - writer request, bank arbitration, select and SRAM write
   * - 1
     - write reported to the queue manager
   * - 2
     - queue manager marks the word readable, and the waiting unpacker registers its read request
   * - 3
     - reader request, bank arbitration and SRAM read
   * - 4
     - SRAM access, read data registered in the RAM wrapper
   * - 5
     - read-return bus to the unpacker, which writes the word into its buffer and its first byte into the TX elastic queue

The bound is 9 cycles (cycles 0 to 8). This table is for a word that the
unpacker is already waiting for, which is any word of a cut-through frame that
is written after the unpacker has sent everything before it. On the uplink the
tag engine registers the transmit stream once more (Tag engine note), so every
byte enters port 0's TX queue one cycle later.

The frame's first byte takes longer, because the egress decides on the
cut-through start only when the stored words reach ``THRESHOLD``, and the
unpacker then begins with the frame's first word. Counted in the same way from
the word that brings the stored words up to ``THRESHOLD``:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - writer request, bank arbitration, select and SRAM write
   * - 1
     - write reported to the queue manager
   * - 2
     - stored words reach ``THRESHOLD``, the egress holds its transmit rate, compares it with the ingress rate and starts the frame by cut-through (Interface, Cut-through and latency)
   * - 3
     - unpacker takes the start and the frame's first cell
   * - 4
     - unpacker registers the read request for the frame's first word
   * - 5
     - reader request, bank arbitration and SRAM read
   * - 6
     - SRAM access, read data registered in the RAM wrapper
   * - 7
     - read-return bus to the unpacker, the frame's first byte into the TX elastic queue

On a room port the first byte enters the TX queue in cycle 7. On the uplink
the tag engine's register puts it into port 0's TX queue in cycle 8, the last
cycle of the bound. The directed run ``cut_through_start`` (``make
directed``) times every start without contention on the four egress ports
and fails on one later than cycle 8. Release 2.2's signed-off layout
carries this one-cycle decision; the path from the held rate to the decision
had 3.41 ns of setup slack at the slow corner on the same layout (probe
``tests/probes/qm_decision_path.tcl``, run qm-path-1 on rel-2.2d, whose
sign-off figures release 2.2's release run repeats).

Both tables hold when every write and read wins its bank at the first request,
the TX queue has room and the egress is already following the frame when the
word is reported. A lost arbitration or a full TX queue is contention and
delays the word beyond the bound. Merged reads are not contention. An egress
that is still sending an earlier frame, or that the queue manager lets pick
the frame only after the report, starts later (49 of the 185 starts in run
ct-start-1).

An assertion in the unpacker checks the bound in every bench run. It times
every word of a cut-through frame that becomes readable after the frame's
start, from the word's write to the cycle in which its first byte leaves the
unpacker, and leaves out the cycles in which the word waits for contention or
for older words of the frame. The words that were readable when the unpacker
took the start are not timed (``timed_from`` holds their count). The
assertion therefore never times the word that brings the frame to
``THRESHOLD``, and the start rests on the steps above and on the simulation
figure.

Frames stored whole are outside the bound. A 1,522-byte frame from a room at
100 Mb/s waits about 14,000 core cycles for its end before the 400 Mb/s uplink
may start it. Once the end is in, a stored frame starts within 12 core cycles
of its end entry at the packer when its egress is idle (Interface, Cut-through
and latency). An idle egress takes the frame from its list soon after its
admission and waits for its end, so the path runs as follows. The queue
manager's steps are detailed in its note.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - end entry at the packer, partial last word registered
   * - 1
     - last word written
   * - 2
     - write and frame end reported to the queue manager
   * - 3
     - egress sees the frame's end and starts the frame
   * - 4 to 8
     - cycles 4 to 8 of the cut-through start above

That is 9 of the 12 cycles, and 10 on the uplink. At the pins the core path
adds to the receive and transmit crossings, the first transmit slot and the
pad registers, which we estimate at about 0.3 us together. A stored frame
also waits 8 ``clk_if`` cycles (160 ns) for its end to be detected. These are
estimates from the steps above, and the workload run is to measure them
(planned).

.. list-table::
   :header-rows: 1

   * - case
     - first byte in to first byte out (estimate)
   * - cut-through
     - ``8 * THRESHOLD + 4`` bytes at the ingress rate (4 more on the uplink, for the tag), plus about 0.3 us. That is 1.7 us at 400 Mb/s with ``THRESHOLD`` at 8
   * - stored whole
     - the frame's length at the ingress rate, plus about 0.5 us

The last four received bytes are always held back at the ingress until the
frame's end is known, because they may be the FCS. That is the ``+ 4``
above.

A 400 Mb/s port moves 50 MB/s, one 64-bit word every 18.4 core cycles in each
direction. Four ports in both directions need 0.43 words per core cycle, and
the crossbar moves ``NUM_BANKS`` words per cycle (5.4% load at eight banks).
A round-robin arbiter over eight requesters makes a request wait at most 7
cycles, well inside a port's word interval, so the packers keep up at line
rate. The sustained workload must reach at least 99% of line rate, the
specification's throughput goal.

The arbitration wait is not the whole cost of a transmit word. The unpacker
holds one word and issues the read for the next in the cycle after the last
byte of the word before has entered the transmit queue. The returning word's
first byte is offered to the transmit queue in the cycle in which it comes
back from the bank, beside its write into the word buffer, and the other
seven follow from the buffer. A word therefore takes ``11 + w`` core cycles:
eight byte pushes, one for the request, ``w`` cycles of arbitration and two
for the read return, the second of which pushes the first byte. That is 11
cycles without contention and 18 at the round-robin bound of 7, against the
18.4 of a word at 400 Mb/s. A read goes out only with the buffer empty and
no read outstanding, as in release 2.0, so a word is never written over; an
assertion in the unpacker checks that a read returns only into an empty
buffer and at byte 0.

The transmit side starts a frame once 8 entries are in view, and a push comes
into view there two to three interface cycles later, so the fill is lowest
in the first bytes of a frame. Counted from the push of the first word's last
byte, the bytes of the next word are pushed at ``4 + w + j`` cycles
(``j`` = 0 to 7) and each later word ``11 + w`` cycles after the one before.
At the worst phase of the crossing a byte pushed at time ``t`` is in view at
the k-th slot after the start when ``t`` is under ``k`` x 20 ns. With the same
``w`` on every word of a 400 Mb/s frame this gives a lowest fill of 6 entries
at ``w`` of 0 to 2, 5 at 3 to 5 and 4 at 6 or 7, after which the fill rises,
by about a sixth of an entry per word at ``w`` = 7. The transmit margin at
the arbiter's bound is therefore 4 entries at 400 Mb/s. Release 2.0 pushed
a word's first byte one cycle later, from the buffer (``12 + w``), and there
a frame whose every read waited 7 cycles ran dry at byte 96 and left with an
inverted FCS.

Release 2.1 takes the cycle at the read return and not at the read issue.
Issuing the read one cycle earlier, in the cycle in which the buffer is
freed, gives the same count, but puts the transmit queue's full flag, which
carries the interface-down clear and settles late in the cycle, in front of
the read issue; on release 2.0's layout that path missed setup by 4.69 ns
(run eco-1, ``runs/release_2_1.rst``).

The margin per word is 0.4 cycles at the bound. A frame whose reads all
waited 8 cycles, or 7 cycles and one more stall on every word, would run dry
as in release 2.0. The links are fetched two cells ahead, so a cell boundary
adds no stall while the link RAM keeps up.

The directed run ``make tx-margin`` (``tests/tx_margin``) holds every read of
one egress port for exactly 7 cycles at the bank arbiters, with all four
ports at 400 Mb/s and frames of 256 to 1,500 bytes at seeded crossing
phases, and compares every frame at the pins. On release 2.1's unpacker no
frame runs dry and the lowest fill is 4 entries on every port, in the
first 21 bytes of a frame. On release 2.0's unpacker every frame of a held
room runs dry between bytes 96 and 128 (``runs/tx_margin.rst``).

Without the holds the bound is seldom reached. Every read of a frame waits 7
cycles only when all seven other requesters of each bank (four writers and
three readers at other addresses) request within the six cycles after the
reader's own request, in round-robin order, word after word. A writer, or a
reader held back by its own full queue, moves one bank per 18.4 cycles at
400 Mb/s and per 19.6 at 375 Mb/s, so it drifts out of that window within
about ten words. Release 2.1's margin does not rest on that drift.

The probe ``tests/probes/tx_margin.sh MODELS_SV`` binds to every port and
unpacker of the bench and records the fill as ``port_tx`` sees it at each
data slot, leaving out the slots at which the frame's end entry is already in
view. With the models of release 2.0's sign-off bench build and the RTL of
825c008 (release 2.0's unpacker) it gave the following. No read waited more
than 2 cycles (the uplink in ``multicast``), and the longest time from a
word's last byte to the next word in the buffer was ``5 + w`` cycles, release
2.0's count. The probe was not rerun on release 2.1's unpacker.

.. list-table::
   :header-rows: 1

   * - run
     - egress rate (Mb/s)
     - frames
     - lowest fill, bytes 1 to 15
     - lowest fill, later bytes
     - ran dry
   * - ``workload``, seed 1
     - 400
     - 78
     - 6
     - 10
     - 0
   * - ``basic``, seed 2
     - 400
     - 49
     - 6
     - 11
     - 0
   * - ``basic``, seed 2
     - 100 to 200
     - 45
     - 8
     - 14
     - 0
   * - ``config``, seed 4
     - 400
     - 64
     - 6
     - 12
     - 0
   * - ``errors``, seed 5
     - 400
     - 93
     - 6
     - 10
     - 0
   * - ``rates``, seed 9
     - 400
     - 21
     - 6
     - 12
     - 1
   * - ``rates``, seed 9
     - 100 to 300
     - 16
     - 7
     - 12
     - 0
   * - ``multicast``, seed 10
     - 400
     - 199
     - 6
     - 11
     - 0
   * - ``multicast``, seed 10
     - 100 to 200
     - 23
     - 8
     - 14
     - 0
   * - ``counters``, seed 12
     - 400
     - 181
     - 6
     - 11
     - 1
   * - ``counters``, seed 12
     - 100
     - 1
     - 8
     - 15
     - 0

The two frames that ran dry are the uplink's cut-through frames after a room
retrains to a lower rate (Rates and cut-through), whose unpacker waited for
its ingress. The probe fails when a frame runs dry while its unpacker holds
its words, which no run did.

Memories and cell format
------------------------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - content
   * - data banks
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - ``NUM_BANKS``
     - 784.48 x 191.34
     - 512 cells, word w of every cell in bank w
   * - link RAM
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 1
     - 236.8 x 191.34
     - one link word per cell
   * - descriptor RAM
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 1
     - 236.8 x 191.34
     - one descriptor per frame, at its first cell's address

Byte masks are tied high, because a partial last word is written whole and its
byte count is kept separately. ``A_DLY`` is tied to 1 as the macro datasheet
asks. The macro's clock to output is 6.31 to 6.73 ns at the slow corner (the
kit's Liberty), too long to use in the cycle it arrives, so the RAM wrapper
registers the read data and every read has two cycles of latency.

The buffer keeps frames without FCS, and without the tag on the uplink. The
longest stored frame is therefore 1,518 bytes, and a frame reserves
``RESERVE_CELLS = ceil(1518 / CELL_BYTES)`` cells at admission.

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - ``CELL_BYTES``
     - buffer
     - ``RESERVE_CELLS``
     - last-cell count bits
     - crossbar load
   * - 6
     - 48
     - 24 KiB
     - 32
     - 6
     - 7.2%
   * - 7
     - 56
     - 28 KiB
     - 28
     - 6
     - 6.2%
   * - 8
     - 64
     - 32 KiB
     - 24
     - 6
     - 5.4%
   * - 9
     - 72
     - 36 KiB
     - 22
     - 7
     - 4.8%
   * - 10
     - 80
     - 40 KiB
     - 19
     - 7
     - 4.3%

Link word, one per cell:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - next cell of the frame. In the frame's last cell, the first cell of the next frame on the same list
   * - 9
     - last: this cell is the last of its frame
   * - 15:10
     - bytes in the last cell minus one, bits 5:0 (last cell only)

Descriptor, one per frame:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - last cell
   * - 11:9
     - rooms. Downstream frames: bit k-1 set for each room k named. Upstream frames: the ingress room, one-hot
   * - 12
     - complete: the frame's end is stored
   * - 13
     - error: the frame ended with an error
   * - 14
     - bit 6 of bytes in the last cell minus one (9 and 10 banks, zero otherwise)
   * - 15
     - spare, written as zero

At 9 and 10 banks the last cell holds up to 72 or 80 bytes, and its count needs
seven bits. The link word has no free bit, so the seventh bit goes into a spare
descriptor bit, written with the complete flag at the frame's end.

Lists and multicast
-------------------

Free cells form a list through the link RAM. Every frame is on exactly one
frame list, chained through the next field of its last cell, so one link per
frame is enough. The uplink has a list for upstream frames, each room has a
list for downstream frames that name only that room, and one multicast
list holds the downstream frames that name more than one room.

Each room walks the multicast list with its own pointer. It sends the frames
that name it and skips the others by their descriptor's last cell. A frame at
the head of the list returns to the free list once all three room pointers
have passed it, so frames are released in list order and no reference count
is kept. A room sends its downstream frames in arrival order: a frame that
names one room joins the multicast list while that room still has multicast
frames waiting, and otherwise its own list. An earlier rule, alternation
between the two lists, broke that order, and the message model found it with
two frames (Queue manager, model checking).

A change of a room's enable bit takes effect at the room's next frame
boundary. A disabled room's multicast pointer moves to the tail only once its
reader is between frames, and follows the tail from then on, so the cells of a
frame that a room is still reading never return to the free list.

The multicast list drains at the pace of its slowest enabled room, which holds
every frame behind its pointer for the other rooms too. The list therefore has
its own cell limit, ``MCAST_LIMIT``. When a frame would take the list over it,
the frame is dropped at the uplink's ingress. Unicast frames are not affected.
At the reset value of 160 cells and 64-byte cells the list holds 10 KiB, which a
room at 100 Mb/s needs about 0.8 ms to send. The
admission rule itself is in the Interface note (Buffer and admission).

Rates and cut-through
---------------------

Each port measures the strobe density of every frame it receives, in 25 Mb/s
steps rounded down, and reports it in ``RX_RATE``. Rounding down keeps the
measure at or below the PHY's trained rate. The measure is used twice:

- The port's transmit rate is the lower of ``RATE`` and ``RX_RATE`` once a
  frame has been measured, so the switch does not send to a PHY faster than
  that PHY last sent, whatever ``RATE`` holds.
- An egress starts a frame by cut-through only if its transmit rate is not
  above the ingress port's measured rate, so the egress cannot catch up with
  the ingress inside a frame. The full rule is in the Interface note
  (Cut-through and latency).

The measure comes from the last frame. After a PHY retrains to a lower rate,
its first frame can still start by cut-through on the old measure and run dry,
and the port transmits at the old rate until a frame at the new rate has
arrived. A frame that runs dry leaves with an inverted FCS and is counted.

The floor of ``THRESHOLD`` is 8 words (64 stored bytes). A frame that reaches
it has at least 68 bytes on the wire (72 on the uplink), so a runt never starts
by cut-through and is always stored whole and dropped, and a cut-through frame
never needs padding. A length or FCS error found after a cut-through start
ends the frame with an inverted FCS.

Sizes and margins
-----------------

Timing budgets
^^^^^^^^^^^^^^

Budgets are for the slow corner (1.08 V, 125 C) with 5% OCV derates, a setup
uncertainty of 0.26 ns (8.435 ns left of the core period) and a hold
uncertainty of 50 ps. Cell figures are from the kit's Liberty at that corner.
Wire and logic figures marked "about" are estimates until the first placed
design. The kit's SRAM views for the fast corner are characterized at -55 C,
while the sign-off fast corner is at -40 C.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - basis
   * - SRAM clock to read register
     - 7.07 ns of 8.435 ns
     - clock to output up to 6.73 ns, derated. The 1.37 ns left covers the register's setup (0.2 to 0.4 ns), up to 50 um of wire and skew. Clocking each SRAM 0.3 ns before its slice adds 0.3 ns here
   * - writer register to SRAM (cycle 0)
     - about 4.9 ns of 8.435 ns
     - clock to output 0.44 ns, about 2.2 mm of repeated wire (about 1.2 ns), round-robin arbiter and grant (about 1.2 ns), 8-way select (about 0.5 ns), fan-out along the 784 um macro edge (about 0.4 ns), SRAM setup up to 0.97 ns on ``A_MEN``, 4.7 ns before derating. The early SRAM clock takes 0.3 ns of the remaining 3.5 ns
   * - bank read register to unpacker register
     - about 2.5 ns of 8.435 ns
     - read-return multiplexer and up to 2.2 mm of repeated wire
   * - crossing paths
     - 8.695 ns
     - ``set_max_delay`` on gray pointers, toggles and synchronizer inputs, the specification's limit
   * - port input setup (``func``)
     - about 10 ns spare
     - 9 ns board delay (8 ns on the uplink), input pad 0.13 ns, delay cells below, against 20 ns plus the ``clk_if`` latency at the register (2.3 to 3.1 ns)
   * - port input hold (``func``, ``shift``)
     - short by up to 1.2 ns without delay cells
     - 2 ns board minimum plus 0.13 ns pad, against the latency at the register derated up, plus 50 ps. Hold repair adds two or three ``sg13g2_dlygate4sd3_1`` (0.54 to 0.82 ns each) per input register. At the fast corner the tree is about half as long and hold passes without them
   * - port output (``func``)
     - about 8.3 ns of 12 ns
     - ``clk_if`` latency about 3.1 ns derated, clock to output 0.44 ns, ``sg13g2_IOPadOut16mA`` 4.2 to 4.4 ns into 10 pF
   * - SRAM input hold
     - hold buffers on about 1,330 pins
     - hold is up to 1.22 ns on data and 1.38 ns on address at the slow corner (0.87 to 0.99 ns at 0.1 ns slews), and up to 0.64 ns at the fast corner. The early SRAM clock takes 0.3 ns off. The pins are data, address and controls on both ports of all ten macros
   * - ``capture`` paths through the elastic queues
     - ordinary timed paths
     - both trees carry ``test_clk``. The interface tree is built to the core tree's latency at the port regions within 0.3 ns, so few hold buffers are needed

In ``shift`` the scan inputs and outputs are timed against ``test_clk`` with
the room ports' board figures, so the input hold row applies to them too. A
shift path never leaves its group, so it is timed on one gated clock.

One or two ``sg13g2_dlygate4sd3_1`` (16.3 um2) on each of the 1,330 SRAM pins
come to 22,000 to 43,000 um2. At 50% utilization of the trial core (3.87 mm2,
of which the macros take 1.29 mm2) the cells cover about 0.65 mm2, so hold
buffers take 3 to 7% of the cell area against the specification's limit of
10%.

Clock insertion
^^^^^^^^^^^^^^^

The core clock enters at the lower-left corner and runs on a buffered trunk
with a non-default rule (TopMetal1 vertical, Metal5 horizontal) to the centre
of the core, where the four group gates sit. Each group's tree fans out from
there to its own region. The longest route is about 2.6 mm from the pad to the
centre and 2 mm from there to the far corner.

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ns)
     - basis
   * - clock pad and ``clock_mux``
     - 0.35
     - ``sg13g2_IOPadIn`` 0.13 ns into a light load, ``sg13g2_mux2_2`` about 0.2 ns
   * - trunk to the centre
     - 1.2
     - about 2.6 mm, repeated (estimate)
   * - group gate and its driver
     - 0.4
     - ``sg13g2_slgcp_1`` 0.11 to 0.4 ns with its load
   * - group tree
     - 1.2
     - about 2 mm and the fan-out to the group's sinks (estimate)
   * - total
     - 3.15
     - against the 3.5 ns limit, 0.35 ns margin

The interface tree reaches the four port regions and is built to the core
tree's latency there (``capture`` above). Its latency enters the port
budgets, because the ports are timed at the pins.

Clock skew
^^^^^^^^^^

Skew is limited to 0.6 ns on the core tree, with OCV. The own check
``clock_tree`` measures it on the final database:

- Sinks are the clock pins of every flop on the core tree, the core
  shift-phase counter ahead of the group gates included, and the clock
  pins of all ten SRAMs (``A_CLK`` and ``A_BIST_CLK``). Clock gates, both
  group and functional, and the tree's buffers are not sinks. The
  interface tree has no skew limit.
- Two sinks i and j share their clock path down to the output pin c of
  their last common cell. Their skew is the late delay from c to i less the
  early delay from c to j, on the rising edge at both sinks. Late and early
  take the SDC's derates (1.05 and 0.95 on cell and net delays). The path
  above c is common to both, so it drops out, as sign-off's removal of
  common-path pessimism (CRPR) takes it out of every timing path.
- The figure is the largest skew over all ordered pairs of sinks. The check
  finds it exactly in one walk of the tree, which keeps at each node the
  largest late delay and the smallest early delay below each of its
  branches, and reports the pair, c and both branches.
- The mode is ``func``.
- The limit holds at every sign-off corner, each with its extracted
  parasitics. The slow corner gives the largest figure.

Insertion is the latest sink's late latency, which is the arrival of the
rising edge at the sink less its arrival at the pin of the ``clk_core`` pad
(``u_pad_clk_core/pad``), so the pad counts and the board driver does not.
The check also reports the spread of the late latencies (latest less
earliest, both derated late), which shows the tree's own balance, and both
figures in ``bist``, ``shift`` and ``capture`` for information.

The plan clocked each SRAM 0.3 ns ahead of its bank slice and set that much
of the limit aside. The tree as built hangs every SRAM at flop depth
(Clocking, Balance), so the SRAM clock pins are ordinary sinks and the whole
0.6 ns applies to every sink. The early-clock allowances in the timing
budgets above are unused.

Crossbar buses
^^^^^^^^^^^^^^

Each bank's slice sits along that bank's pin edge, on the inner side of the
bank ring (Floorplan, Bank ring and macros), and every crossbar bus reaches all eight
slices across the free middle of the core.

.. list-table::
   :header-rows: 1

   * - bus
     - wires
   * - write (4 writers: data 64, cell 9, bank 4)
     - 308
   * - read request (4 readers: cell 9, bank 4)
     - 52
   * - read return (4 readers: data 64)
     - 256
   * - requests, grants and return valids
     - 20
   * - total
     - 636

The middle of the core is about 1,570 um square with every routing layer
free, which gives about 3,270 tracks on each of Metal2 to Metal5 across it, so
the buses take a small share of any cut through the middle. No bus crosses a
macro. The far slices are up to about 2.4 mm of wire from a port's packer,
which the writer-to-SRAM budget above allows for.

IR drop
^^^^^^^

The limit is 2% of the supply at 1.25 times the workload's power, which is
1.6% at the workload's power. Sign-off computes power and drop at the typical
corner (1.2 V), so the budget is 19.2 mV on each of VDD and VSS. ``madiun`` is
one flat level, so the whole budget belongs to its grid, from the pads to the
cell rails and macro pins. The same 19.2 mV applies at the power of the scan
shift simulation. We expect 40 to 80 mW at full load, 33 to 67 mA over five
pads of each rail (7 to 13 mA per pad). The first workload power run replaces
this estimate.

Starting utilization
^^^^^^^^^^^^^^^^^^^^

The limit is 52% of the core that the ring leaves, which is the core area
inside the core ring, before the macro halos cut the rows. We count the
netlist that placement starts from:

- every standard cell of the scanned netlist (``4_scan.odb``), so each flop
  counts as the scan flop ``sg13g2_sdfrbpq_1`` (63.50 um2, against 48.99 um2
  for the ``sg13g2_dfrbpq_1`` that synthesis writes),
- the tie cells, which placement gives every tied pin ahead of global
  placement and then shares among up to 8 pins within 150 um
  (``TIE_FANOUT``, ``TIE_REACH``),
- the spare clusters, which placement adds before detailed placement,
- the ten macros.

Clock-tree buffers (the leaves that placement builds included), repair and
hold buffers, antenna diodes and fill are left out. The own check
``utilization`` measures the figure on the final layout. The floorplan check
measures it on the globally placed database in CI, where it lays out the
spare clusters from their grid because detailed placement has not yet added
them.

Power
-----

The part is always on in a home network, so the workload power is its
standing power. Sign-off of release 1.1 measured it at the typical corner
over the bench's sustained-load window.

.. list-table:: Release 1.1 at the workload (sign-off)
   :header-rows: 1

   * - group
     - mW
   * - whole chip (``power_mw``)
     - 114.4
   * - pads (``pad_power_mw``)
     - 46.9
   * - core, the difference
     - 67.5
   * - clock network
     - 35.6
   * - flip-flops
     - 25.8
   * - combinational logic
     - 3.6
   * - ten SRAMs
     - 2.5

About 90% of the core's power followed the clock. The pads' share is set by
the board loads and the output rates, which the core cannot change. The
core's target from release 2.0 on is at most 45 mW at the same workload,
a third below release 1.1, and sign-off judges it as the goal
``core_power_mw`` (``power_mw`` less ``pad_power_mw``).

Clock gating
^^^^^^^^^^^^

Most registers of the data path load only on an event: a byte into a word,
a word into a queue entry, a cell into a list. The workload's activity
(``runs/power_analysis.rst``) puts 81% of the flops behind an enable, with a
mean duty of 6% on the core tree and 39% on the interface tree, where the
CRC and the byte counters load on nearly every edge.

Synthesis turns each enable into a functional clock gate. Every set of flops
that shares a clock and an enable loses its enable mux and gets an
``sg13g2_slgcp_1`` whose test enable is ``scan_en``. The RTL keeps its
enables as plain conditions, so its bench, coverage and mutants are those of
release 1.1, and sign-off proves each gate against the enable it replaces.
Since the flat design has one gate for each enable behind the group gate
that already clocks its flops, a functional gate never drives flops of two
shift groups or of both trees. Synchronizers, reset synchronizers, the mode
logic and the pad registers are excluded by name. Apart from the source
toggle of each event synchronizer, none of them has an enable. The check
after synthesis (``scripts/checks/synth_ungated.py``) fails when a pattern
matches no flop, when one of these registers is matched by no pattern, and
when one of them is behind a functional gate.

A closed gate saves its flops' clock power and the leaf buffers below it,
about 78 fJ per flop and core edge at the typical corner, and costs 22 fJ
itself. One flop is therefore worth a gate below a duty of about 50%. The
sets of one to three flops have a mean duty of 3% in the workload and save
1.3 mW together, so every enable gets a gate (``CLOCK_GATE_MIN`` of 1).

In ``shift`` ``scan_en`` holds every functional gate open, and the group
gates alone stagger the edges, so at most a quarter of the flops still
switch on one edge. In ``capture`` the functional enables act as in
``func``, and a register whose enable is low holds its value. ``bist`` runs
the BIST controller and the RAM wrappers as in release 1.1.

Tree below the gates
^^^^^^^^^^^^^^^^^^^^

The kit's gate cell drives like an ``sg13g2_buf_1``, and one enable can cover
up to 71 flops spread over 400 um, so a gate never drives flops itself. The
two bottom stages of every group tree are built by place before the tree
builder runs (Clocking, Tree below the gates):

- A leaf buffer drives at most 8 flops within 60 um.
- Above the leaves stands a clock gate, or for flops without an enable a
  stage buffer of the gate's strength, for at most 3 leaves within 80 um.
  An enable whose leaves lie farther apart gets a copy of its gate for
  each further set.

A gated and an ungated flop thus see the same two stages below the tree,
and the tree builder balances the gates and stage buffers of each group.
Only the tree above the gates runs on every edge.

Test
----

Scan flops are ``sg13g2_sdfrbpq_1``. The flops fall into four shift groups of
equal size, one for each port's region of the die, with the common logic split
between them by place. Port ``p``'s interface, packer and unpacker are in group
``p``. There are 16 chains, four per group: three on the core tree and one on
the interface tree. The chains of group ``p`` use the scan pins of port ``p``
(chains ``4p`` to ``4p+3``). A chain never leaves its group or its tree, so it
needs no lockup latch.

In ``shift`` a two-bit counter on ``test_clk`` opens one group's gates on both
trees per cycle, so each flop shifts once in four cycles and at most a quarter
of the flops switch on any edge. This keeps the shift IR drop within the same
limit as functional mode. The counter is on no chain and is cleared whenever
the mode is not ``shift``, so group 0 shifts on the first rising edge after
``shift`` is entered and group ``p`` on edges ``p+1``, ``p+5`` and so on.
Loading a pattern takes four ``test_clk`` cycles per flop of the longest chain.
In ``capture`` every group pulses together. The functional clock gates are the
group gates' kit cell with their test enable on ``scan_en``, which is high in
``shift`` only (Power, Clock gating).
SRAM enables are forced low while ``scan_en`` is high, and the macros are
covered by BIST, not by scan.

The BIST controller runs March C- (10 operations per word) on all ten macros in
parallel at 115 MHz through their BIST ports. It starts when ``rst_core_n``
is released in ``bist`` mode and raises ``p0_txv`` on the 5,129th core cycle (44.6 us, Integration, BIST). Each RAM
wrapper compares its own read data and keeps a sticky fail flag, so only one
fail bit per macro travels back. The controller leaves one idle cycle before
and after ``A_BIST_EN`` changes, as the macro datasheet asks. The result
appears on the uplink transmit pins (Interface, Modes).

Model checking
--------------

The queue manager's cell ownership and frame order are model-checked in Murphi
before its RTL is written. ``make model`` runs two models, outside CI. The
message model (``qm_messages``) holds the messages between the packers, the
readers and the queue manager, and treats any message that a state does not
expect as an error.
The pipeline model (``qm_pipeline``) follows the queue manager's pipeline cycle
by cycle, with its tables and only the stalls and bypasses stated here. Both
check ownership, data, order and deadlock at the smallest size at which
requests collide. What they leave out, what they find and what the model
writer had to decide are listed in the queue manager's unit note, with the
state counts of each run. Both pass in both traffic directions. Two planted
protocol faults are run as well and each must be caught: the old rule of
alternating between a room's own and the shared list (which breaks arrival
order) and a disable that moves a room's pointer at once (which frees a frame
under its reader). The resulting bench cases are listed in the testbench
note.
