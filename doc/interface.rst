Interface
=========

This is what ``madiun`` shows at its pins and registers. A testbench can be
written from it alone. Times are in cycles of the named clock.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 115 MHz
   * - ``clk_if``
     - in
     -
     - interface clock, 50 MHz, asynchronous to ``clk_core``
   * - ``test_clk``
     - in
     -
     - scan clock, 50 MHz
   * - ``test_mode[1:0]``
     - in
     - static
     - mode select, below
   * - ``rst_core_n``
     - in
     - asynchronous
     - core reset, active low
   * - ``rst_if_n``
     - in
     - asynchronous
     - interface reset, active low
   * - ``pN_rxd[7:0]``
     - in
     - ``clk_if``
     - receive byte of port N (0 uplink, 1 to 3 rooms)
   * - ``pN_rxv``
     - in
     - ``clk_if``
     - receive strobe: ``pN_rxd`` holds a byte in this cycle
   * - ``pN_txd[7:0]``
     - out
     - ``clk_if``
     - transmit byte
   * - ``pN_txv``
     - out
     - ``clk_if``
     - transmit strobe

Inputs are sampled on the rising edge of ``clk_if``. Outputs change after the
rising edge of ``clk_if``, from registers.

Modes
-----

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - mode
     - behaviour
   * - 00
     - ``func``
     - switching
   * - 01
     - ``bist``
     - March C- on all ten SRAMs from the release of ``rst_core_n``; ports idle
   * - 10
     - ``capture``
     - every flop clocked by ``test_clk``
   * - 11
     - ``shift``
     - scan chains shift on ``test_clk``, one shift group per cycle

``test_mode`` may change between ``func``, ``bist`` and the scan pair only
while both resets are asserted. It may change between ``shift`` and
``capture`` at any time. In ``shift`` the 16 scan inputs are ``pN_rxd[3:0]``
and the 16 scan outputs ``pN_txd[3:0]`` (chain ``4N+i`` on bit ``i`` of port
``N``). Each group shifts on one ``test_clk`` cycle in four, starting with
group 0 on the first rising edge after ``shift`` is entered, so a scan input
must hold each bit for four cycles.

In ``bist`` the uplink transmit pins show the result, which is not kept
after the mode changes:

.. list-table::
   :header-rows: 1

   * - pin
     - meaning
   * - ``p0_txv``
     - high once the test has ended
   * - ``p0_txd[7]``
     - high when every macro passed (valid with ``p0_txv``)
   * - ``p0_txd[3:0]``
     - lowest failing macro (0 to 7 banks, 8 link RAM, 9 descriptor RAM), 15 when none failed

The other transmit pins are low in ``bist``. The ``clk_core`` edge on which
``p0_txv`` rises is given in the Integration notes (BIST).

Frames on the pins
------------------

A frame runs from the first byte of the destination address to the last byte
of the FCS, without preamble. On receive, bytes come on strobe cycles, at least
one strobe in every four cycles. A frame starts with the first strobe after an
idle gap and ends when eight cycles pass with no strobe. A received frame is
dropped and counted when it is shorter than 64 bytes, longer than 1522 bytes
(1526 on the uplink, whose downstream frames carry the tag), has a bad FCS, or
starts while its room port is disabled or before the switch is ready. The
uplink takes frames whatever ``CONTROL`` bit 0 holds (Registers).

Each port measures the rate of every frame it takes in: the strobes in the
first 64 cycles from its first strobe, divided by four and rounded down (4, 8
and 16 at 100, 200 and 400 Mb/s). A frame shorter than 64 bytes, or one
refused at its first strobe (room port disabled, switch not ready), is not measured
and leaves the previous measurement in place. A measurement takes effect when
its frame ends, or for a frame over the length limit when the byte past the
limit arrives. Until then the measurement before it applies, also to a frame
that starts meanwhile.

On transmit, ``pN_txv`` is high for one cycle per byte, in the slots of the
port's transmit rate. The rate is the smaller of the port's ``RATE`` register
and the rate measured on the port's last received frame (when one has been
measured). The port takes its rate between frames, up to a frame's start, and
a new ``RATE`` or measurement reaches it about 8 ``clk_if`` cycles after the
register changes. A frame that starts by cut-through keeps the rate that its
egress compared (Cut-through and latency), even when ``RATE`` or the
measurement rises before it starts. Only a lower measurement of the port's
own received frame takes effect in it. Slots come from a phase accumulator: each cycle the rate code
(4 to 16) is added, and a slot falls in the cycle where the sum reaches 16,
which then drops by 16. Between two frames at least ``GAP`` slots pass with
``pN_txv`` low. Every frame leaves with at least 60 bytes before its FCS
(zero padding) and a freshly computed FCS. A frame that failed after its
transmission began (bad FCS or length found at its ingress, or its transmit
queue ran dry) leaves with the bitwise inverse of the correct FCS.

Forwarding
----------

.. list-table::
   :header-rows: 1

   * - ingress
     - frame
     - goes to
   * - room N
     - any
     - the uplink, with the tag inserted after the source address (control word type data, port field bit N)
   * - uplink
     - tag of type data, port field naming rooms
     - each room named (bits 3:1), with the tag removed; bit 0 is ignored
   * - uplink
     - tag of type data, no enabled room named, or the uplink disabled
     - dropped and counted in ``RX_DROPS`` of port 0
   * - uplink
     - tag of type request
     - the configuration engine
   * - uplink
     - no tag, or a tag of another type
     - dropped and counted

The tag is four bytes after the source address: EtherType ``0x88B5`` and a
16-bit control word, most significant byte first.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:14
     - type: 0 data, 1 configuration request, 2 configuration answer, 3 reserved
   * - 13:4
     - zero
   * - 3:0
     - port field, bit N for port N

Frames from one ingress to one egress leave in the order they arrived. The
order at one egress of frames from different ingresses is free. A downstream
frame for several rooms is stored once on the shared list. Each room sends the
downstream frames that name it in the order they arrived from the uplink, its
own and shared ones alike. To keep that order, a frame for one room goes onto
the shared list (and counts against ``MCAST_LIMIT``) while that room still has
shared frames waiting.

Cut-through and latency
-----------------------

An egress port starts a frame before it is completely stored only by this
rule. When the words stored first reach the egress port's ``THRESHOLD``, the
egress holds its transmit rate (the smaller of its ``RATE`` and ``RX_RATE``)
and compares it with the ingress rate, which is the ingress port's current
measurement, or its ``RATE`` register before any frame was measured. When the
transmit rate is not above the ingress rate and the egress port already holds
that rate, the frame starts by cut-through and leaves at that rate or lower,
whatever ``RATE`` or ``RX_RATE`` do before it starts. The port holds a change
of its rate, ``GAP`` or enable bit about 8 ``clk_if`` cycles after the change,
and after an interface reset once its settings have been sent again, so a
frame that reaches its threshold within that time is stored whole. Otherwise
the frame starts once it is stored whole, at the rate that the port has at
that start. For a
cut-through frame without contention, a word that its egress waits for leaves
the packer and reaches the transmit queue within 9 core cycles. The frame's
first byte reaches a room's transmit queue in the eighth core cycle counted
from the one in which the packer holds the word that brings the stored words
up to ``THRESHOLD``, and the uplink's in the ninth (Specification, Data path
and latency). A stored frame starts within 12 core cycles of its end entry at
the packer when its egress is idle.

An egress passes each frame that was dropped at its end (Buffer and
admission) when it reaches it, one frame at a time, and starts nothing
meanwhile. Each such frame takes it at most 11 core cycles when the queue
manager has no other work.

Buffer and admission
--------------------

The buffer holds 512 cells of ``8 * NUM_BANKS`` bytes. A frame reserves
``RESERVE_CELLS`` cells, enough for the longest frame as stored, which is 24
at eight banks (Specification, Memories and cell format). A frame is admitted
at its first word when its queue's cells plus ``RESERVE_CELLS`` stay within
the queue's ``QLIMIT`` (``MCAST_LIMIT`` for a frame that joins the shared
list) and at least ``RESERVE_CELLS`` free cells are unreserved, not counting
the 8 spare cells of the packers, which ``STATUS`` includes. Otherwise the
frame is dropped and counted at its ingress. With no frame in reception, a
frame is therefore refused while ``STATUS`` shows fewer than
``RESERVE_CELLS`` + 8 free cells (32 at eight banks).

The unused part of the reservation returns at the frame's end. A frame
dropped at its end keeps its cells, in its queue's count and in ``STATUS``,
until its egress reaches it (on the shared list, until every room has passed
it).

A slow or disabled room holds shared frames, so the multicast limit caps what
it can block. A room passes shared frames only when its own list is empty, so
a room busy with its own frames holds the shared list like a slow one.
Unicast queues are not affected, but a frame for one room that joins the
shared list behind that room's shared frames can be refused at the multicast
limit.

Configuration
-------------

A request is a tagged frame of type request on the uplink. Requests are taken
whatever ``CONTROL`` bit 0 holds, so a write to ``CONTROL`` never cuts off the
configuration path. The bytes after
the tag are:

.. list-table::
   :header-rows: 1

   * - byte
     - field
   * - 16
     - sequence number
   * - 17
     - operation: 1 read, 2 write
   * - 18
     - register address
   * - 19
     - zero
   * - 20 to 23
     - write data, most significant byte first

The engine holds one request until its FCS and length are known good, then
executes it and puts the answer into the uplink's transmit stream at the next
frame boundary, ahead of queued frames. A request that arrives while another
is held or waiting to be answered is dropped and counted in ``CFG_DROPS``, as is
a request with a bad FCS or length. The answer has the request's source address
as destination and its destination address as source, the tag with type answer
and port field 0, then byte 16 the sequence number, byte 17 the operation,
byte 18 the address, byte 19 the status (0 done, 1 unknown address or
operation), bytes 20 to 23 the register's value after the operation, and zero
padding to 60 bytes.

Registers
---------

Registers are 32 bits. Fields not listed read as 0 and ignore writes. The
access codes are RO (read only), RW (read and write) and WC (read, cleared by
any write). The WC registers are the counters, which are 16 bits and wrap.
Reading a counter leaves it unchanged. A counter event in the cycle of a
clearing write counts after the clear, so the counter reads 1.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D530001
     - identification
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000000F
     - 3:0 port enable
   * - 0x02
     - ``STATUS``
     - RO
     -
     - 9:0 free cells, 16 ready
   * - 0x03
     - ``MCAST_LIMIT``
     - RW
     - 160
     - 9:0 cell limit of the multicast list
   * - 0x04
     - ``CFG_DROPS``
     - WC
     - 0
     - 15:0 requests dropped
   * - 0x10 + 0x10 N
     - ``RATE``
     - RW
     - 4 rooms, 16 uplink
     - 4:0 transmit rate in 25 Mb/s steps; writes are clamped to 4 to 16
   * - 0x11 + 0x10 N
     - ``GAP``
     - RW
     - 20
     - 7:0 minimum slots between transmitted frames; values below 8 are not allowed (at 400 Mb/s they leave fewer than the eight idle cycles that end a frame)
   * - 0x12 + 0x10 N
     - ``THRESHOLD``
     - RW
     - 8
     - 7:0 cut-through threshold in words; writes below 8 are raised to 8
   * - 0x13 + 0x10 N
     - ``QLIMIT``
     - RW
     - 160
     - 9:0 cell limit of port N's queue
   * - 0x14 + 0x10 N
     - ``RX_RATE``
     - RO
     - 0
     - 4:0 rate of the last measured frame (Frames on the pins), 0 before any
   * - 0x15 + 0x10 N
     - ``RX_FRAMES``
     - WC
     - 0
     - 15:0 frames received and stored
   * - 0x16 + 0x10 N
     - ``RX_DROPS``
     - WC
     - 0
     - 15:0 frames received and dropped
   * - 0x17 + 0x10 N
     - ``TX_FRAMES``
     - WC
     - 0
     - 15:0 frames sent with a good FCS
   * - 0x18 + 0x10 N
     - ``TX_ERRORS``
     - WC
     - 0
     - 15:0 frames sent with an inverted FCS

A write to ``RATE`` or ``CONTROL`` reaches a port at its next frame boundary
in each direction, except that a frame that started by cut-through keeps the
rate its egress compared (Cut-through and latency). A ``GAP`` written while a frame is sent applies to the gap
after it or from the following one.

Disabling a room stops it receiving at its next frame start. Frames already on
its own list are still sent. Frames on the shared list that it has not started
are skipped, including frames for it alone that joined that list to keep their
order: its pointer in the multicast list follows the list's tail once it is
between frames. A downstream frame counts a room as enabled when
``CONTROL`` enables it at the frame's tag and the room has taken that setting
at its last transmit frame boundary. After a room is enabled again while it
still sends a frame, no downstream frame reaches it before it takes the
setting at the end of that frame, although ``CONTROL`` already reads 1.

Bit 0 stops the uplink's data frames in both directions and never its
requests. While it is clear, requests on the uplink reach the configuration
engine and are answered as usual, and downstream data frames are dropped at
admission and counted in port 0's ``RX_DROPS`` (bit 0 is read at the frame's
tag). A room frame counts the uplink as enabled when the uplink had bit 0 set
at its last transmit frame boundary, and is otherwise dropped at admission and
counted in its room's ``RX_DROPS``. The uplink takes the bit only between
frames. A frame occupies it from the moment the uplink takes the frame from its
list, also while the frame is still arriving from its room, until the frame's end
has entered the uplink's transmit queue. After bit 0 is cleared while the
uplink sends a frame, room frames are therefore admitted until that frame ends
and are sent after it, although ``CONTROL`` already reads 0 in bit 0.

Resets
------

Both resets are asserted asynchronously and must be held for at least 8 cycles
of ``clk_if`` (160 ns). While ``rst_core_n`` is low or the free list is being
built, no port accepts a frame, and every ``pN_txv`` stays low once a frame
being sent has ended. The switch is ready at most 600 ``clk_core`` cycles plus
4 ``clk_if`` cycles after ``rst_core_n`` rises. Registers keep their values
over ``rst_if_n`` alone, and each port applies them again before it accepts a
frame.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_if_n`` alone
     - every port idles, frames being received or sent at the pins are lost; frames stored in the buffer stay and are sent after release, except frames that were being received, which are dropped (end with error), and frames whose transmission was cut, which leave with their remaining bytes discarded
   * - ``rst_core_n`` alone
     - the buffer, queues and registers return to reset values; a frame being sent is padded to 60 bytes if shorter and ended with an inverted FCS, unless the port had already taken its end (its padding or FCS is being sent), in which case it is completed as without the reset (a good frame with a good FCS); a frame being received is ignored to its end
   * - both
     - everything returns to reset values

After a release a port accepts a frame whose first strobe comes in the first
cycle after the port is ready (``STATUS`` bit 16 set for the core reset, and
the tenth rising edge of ``clk_if`` after ``rst_if_n`` rises for the interface
reset (the eleventh when the reset synchronizer resolves late), because the
receive side first waits for an 8-cycle gap).

After ``rst_if_n`` alone each port resumes the frames stored for it without
new input. It first discards the rest of a frame that the reset cut, or that
it had already begun to take from the buffer, at one byte per ``clk_if``
cycle. Its next stored frame then starts on the transmit pins no later than 32
``clk_if`` cycles after ``rst_if_n`` rises, plus one cycle for each byte of
every frame that the port lost to the reset (as it would have left, without
the FCS) and one more for each such frame. A frame that the port was still
discarding from an earlier reset counts as lost to this one, with the bytes it
still had to discard. The 32 cycles cover the reset synchronizer, the transmit
queue's crossing, the eight queue entries that a frame start needs and one
transmit slot at 100 Mb/s.
