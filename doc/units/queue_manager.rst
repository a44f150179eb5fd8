Queue manager
=============

``u_qm`` (``queue_manager``) owns the buffer's bookkeeping: the free list, the
egress lists, the frame descriptors, admission and the decision when each
egress starts a frame. It never touches frame data. The packers write words
into cells that it names, and the unpackers read the cells that it hands them.
It contains the link RAM ``u_link_ram`` and the descriptor RAM ``u_desc_ram``,
both ``sram_512x16``, and runs on one core clock with one asynchronous
active-low reset.

The unit has two parts. A fast path, one per packer and unpacker, follows every
word in the cycle after its write report. A single sequential engine does all
RAM work, one operation at a time, with a priority arbiter over the requests of
the four packers, the four unpackers and the shared-list walker. Words arrive
at most one per 18 cycles per port, and every operation takes 2 to 7 cycles,
so one engine is enough.

Memories
--------

.. list-table::
   :header-rows: 1

   * - RAM
     - entry
     - bits
   * - link, any cell
     - next cell
     - 8:0
   * - link, any cell
     - last cell of its frame
     - 9
   * - link, last cell
     - bytes in the cell minus one, bits 5:0
     - 15:10
   * - link, first cell of a frame of two or more cells
     - cells of the frame
     - 15:10
   * - descriptor, first cell
     - last cell
     - 8:0
   * - descriptor, first cell
     - field: rooms named (downstream lists), ingress room one-hot (uplink list)
     - 11:9
   * - descriptor, first cell
     - complete
     - 12
   * - descriptor, first cell
     - error
     - 13
   * - descriptor, first cell
     - bit 6 of the last cell's byte count (9 and 10 banks)
     - 14
   * - descriptor, first cell
     - spare, written 0
     - 15

A cell of 9 or 10 banks holds 72 or 80 bytes, so its byte count needs seven
bits. The link word is full, and bit 6 goes into the descriptor with the
complete flag. The next field of a frame's last cell chains the frame to the
next frame on its list.

Both RAMs are read through the wrapper's output register, so read data is
usable two cycles after the request. Each operation issues its read in one step
and uses the data two steps later.

Cells and reservation
---------------------

Every packer holds two spare cells, ``spare1`` and ``spare2``, and the link of
``spare1`` already points at ``spare2``. A frame starts in ``spare1``. When a
word goes into a new cell, that cell is ``spare1`` and becomes the current
cell, ``spare2`` moves up, and the engine pops a new ``spare2`` from the free
list and writes ``link[spare1] = spare2``. The link of every cell that a packer
writes is therefore written before its first word, and a reader that follows
the packer can fetch it as soon as it sees that word. A packer whose next word
needs a new cell waits until ``spare2`` is valid (``write_cell_ok`` low), which
takes at most about 60 cycles against at least 90 between cell boundaries.

After reset the engine writes ``link[i] = i + 1`` for all 512 cells (512
cycles), gives packer ``p`` cells ``2p`` and ``2p + 1`` and starts the free
list at cell 8. ``ready`` rises then. Until then every admission is refused.

A frame reserves ``RESERVE_CELLS`` cells at admission. The unreserved count
starts at 504, because the eight spares are held apart, and every pop of a
spare falls inside some frame's reservation or replaces a spare, so the free
list never runs empty. At the frame end the unused part of the reservation
returns. ``free_cells`` reports the free list plus the spares, which is 512
whenever no frame is stored.

Lists
-----

There are five frame lists: the uplink's list (upstream frames), one list per
room and the shared list. A list has a head and a tail frame (each named by its
first cell), the tail's last cell and byte count once it is closed, the packer
that writes the tail while it is open, and its cell count, which includes the
full reservation of an open frame. Frames join at the tail at admission, so an
egress can start a frame by cut-through.

Only the uplink list can have an open tail when another frame joins, because
three rooms write to it. The new frame's first cell is then kept in the tail
writer's successor register and written into the tail's last link when that
frame ends. Downstream lists have one writer, the uplink, whose previous frame
is always closed when the next one joins.

A downstream frame goes to:

- the shared list when its mask names two or three enabled rooms;
- the shared list when it names one room that still has shared frames it has
  not passed (``pending`` of that room non-zero);
- otherwise the named room's list.

The second rule keeps each room's frames in arrival order: every frame on a
room's own list arrived before every shared frame that the room has yet to
send. A room therefore sends its own list first and the shared list when its
own is empty. A frame is checked against the limit of the list it joins
(``QLIMIT`` of the room, or ``MCAST_LIMIT``).

Each room has a pointer into the shared list, or is at its end. A room sends
the frames that name it and steps over the others. The walker returns the
shared list's head frame to the free list once it is closed and no room
pointer is on it, so frames are freed in list order and no reference count
exists.

Operations
----------

.. list-table::
   :header-rows: 1

   * - operation
     - requested by
     - steps (RAM accesses)
   * - refill
     - a packer without ``spare2``
     - 0 read free head, 2 write ``link[spare1]``, pop
   * - frame end
     - a packer's end report
     - 0 write the last cell's link and the descriptor, 1 write the cell count into the first cell
   * - admission
     - a packer's request
     - 0 decide, 1 write descriptor, append (write the old tail's link or set a successor)
   * - link
     - an unpacker's link request
     - 0 read the link, 2 answer
   * - pick
     - an idle egress with a frame waiting
     - 0 read descriptor, 2 decide, 2 and 4 step over a shared frame not for this room
   * - finish
     - an unpacker's done, or a frame dropped before its start
     - unicast: 0 read descriptor, 2 and 3 read links, 5 append the frame to the free list; shared: as the step-over
   * - walk
     - shared head passed by every room
     - as the unicast finish

Priority runs from refill, frame end and admission (packers 0 to 3) through
link, finish and pick (unpackers 0 to 3) to the walker. The grant takes one
idle cycle, so that every registered limit flag has seen the previous
operation. The longest wait for an admission is about 30 cycles, which the
packer covers with its 16 bytes of buffer and the port's receive queue.

A pick reads the candidate's descriptor and then:

- steps over a shared frame that does not name the room;
- sends the frame to finish when it is complete with an error (dropped before
  its start);
- starts a complete frame in stored mode;
- otherwise follows the frame's writer and waits.

A waiting egress copies its writer's word count, end flag, error and last byte
count every cycle. It starts the frame when the end has come without an error,
or by cut-through when the words written reach ``max(THRESHOLD, 8)`` and the
rate rule holds. An error end before the start drops the frame. An error end
after a cut-through start reaches the unpacker, which ends the frame with an
error.

The rate rule is checked once per frame, when the words written first reach
the threshold (Transmit rates). It holds when the egress's port has the
egress's current transmit rate (``rate_settled``) and that rate is not above
the ingress's receive rate (``RX_RATE``, or ``RATE`` before any measurement).
When it fails, the frame waits for its end and starts stored.

An egress takes its enable bit only between frames, in an idle engine cycle that
grants no admission and no pick for it. An egress whose enable bit differs from
the one it holds gets no pick, so a change is taken at its next frame boundary
even while it has frames waiting. A room that turns disabled moves to the
end of the shared list and its pending count is cleared. Frames on its own list
are still sent; shared frames that it has not started are not.

Transmit rates
--------------

Each egress keeps its transmit rate in ``tx_rate``: the lower of ``RATE`` and
``RX_RATE``, or ``RATE`` alone before any measurement. This register is what
the port's settings handshake carries, and the port sends at that rate, or
lower when its own measurement of its last received frame is lower (Port
interface). ``tx_rate`` follows the two registers in every cycle except while
the egress decides on a cut-through start and while it sends a cut-through
frame, so a stored frame leaves at the rate that the port has at its start.

The decision takes one cycle. In the first cycle in which the words written
reach the threshold (``follow_hold``), ``tx_rate`` stops following, and the
egress compares the value that it holds with the ingress rate. The port holds
that value when ``rate_settled`` was high in the cycle before (``r_settled``)
and ``tx_rate`` has not changed since (``r_rate_seen``). If the port holds it
and it is not above the ingress rate, the egress starts the frame by
cut-through in that cycle. Otherwise it marks the frame to be stored
(``r_refused``) and lets ``tx_rate`` follow again. A value that changed in the
cycle of the threshold has not reached the port yet, so that frame is stored.
After a cut-through start the rate stays held until the reader leaves
``R_SEND``, so the rate on the pins never exceeds the rate that was compared,
whatever ``RATE`` or ``RX_RATE`` do in between.

The hold lasts long enough because the reader leaves ``R_SEND`` only after the
unpacker's end entry has gone into the transmit stream. Every frame has at
least 57 entries (56 bytes, the first in the start entry, and an end), and at
most 18 fit between the unpacker and the transmit pins (the transmit queue and
the uplink's tag buffer), so the port has popped the start entry and fixed its
slot rate before ``tx_rate`` can change again.

The handshake needs a few cycles to bring a new value into the interface clock,
and the port keeps the old one until then. Its source side gives
``rate_settled`` while the interface side has acknowledged the current
settings and they have not changed since. The interface side keeps an
acknowledged value until the next request, so the port then holds ``tx_rate``
exactly. After a change of ``RATE``, ``RX_RATE``, ``GAP`` or the enable bit the
flag is low for about 8 ``clk_if`` cycles (a round trip through two
synchronizers each way), and after an interface reset until the settings have
been sent again. A frame that reaches its threshold in that time is stored.

Ports
-----

Packed arrays are indexed ``[port]`` first. Pulses are one cycle wide and come
from flops.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - core clock, core reset, shift mode (to the RAM wrappers)
   * - ``threshold``, ``qlimit``, ``enable``, ``cfg_rate``, ``rx_rate``
     - in
     - 4 x 8, 4 x 10, 4, 4 x 5, 4 x 5
     - per-port registers, quasi-static
   * - ``tx_rate``
     - out
     - 4 x 5
     - transmit rate of each egress, to its port's settings handshake (Transmit rates)
   * - ``rate_settled``
     - in
     - 4
     - the port's interface side holds its current settings
   * - ``mcast_limit``
     - in
     - 10
     - shared list cell limit
   * - ``free_cells``
     - out
     - 10
     - cells in no frame, 0 before ``ready``
   * - ``ready``
     - out
     - 1
     - free list built
   * - ``admit_req``
     - in
     - 4
     - packer asks to admit its frame, held until ``admit_ack``
   * - ``admit_rooms``
     - in
     - 3
     - rooms named by the uplink packer's frame (its mask bits 3:1)
   * - ``admit_ack``, ``admit_ok``
     - out
     - 4, 4
     - answer pulse, and whether the frame was admitted
   * - ``write_cell``, ``write_cell_ok``
     - out
     - 4 x 9, 4
     - cell for the packer's next word, and whether it may be written
   * - ``word_done``
     - in
     - 4
     - a word was granted in the previous cycle
   * - ``frame_end``, ``end_error``, ``end_bytes``
     - in
     - 4, 4, 4 x 3
     - the frame ended; with error; bytes of its last word minus one (7 without ``word_done``)
   * - ``start``
     - out
     - 4
     - frame start pulse to the unpacker
   * - ``start_cell``, ``start_ingress``, ``start_follow``, ``start_cut``, ``start_count_msb``
     - out
     - 4 x 9, 4 x 4, 4, 4, 4
     - first cell, ingress one-hot, end from the word count (else from the links), cut-through start, byte count bit 6; valid with ``start``
   * - ``avail``, ``avail_final``, ``final_error``, ``final_bytes``
     - out
     - 4 x 8, 4, 4, 4 x 3
     - words of the followed frame written, all of them are, with error, bytes of the last word minus one
   * - ``link_req``, ``link_cell``
     - in
     - 4, 4 x 9
     - unpacker asks for a cell's link, held until ``link_ack``
   * - ``link_ack``
     - out
     - 4
     - answer pulse
   * - ``link_next``, ``link_last``, ``link_count``
     - out
     - 9, 1, 6
     - the link word, valid with ``link_ack``
   * - ``done``
     - in
     - 4
     - unpacker has sent the frame's end entry
   * - ``rx_stored``, ``rx_dropped``
     - out
     - 4, 4
     - counter events by ingress
   * - ``bist_*``
     - in
     - BIST bus
     - to both wrappers (Microarchitecture, BIST)
   * - ``bist_fail``
     - out
     - 2
     - fail flags of the link RAM (0) and the descriptor RAM (1)

``rx_stored`` pulses when a frame ends without an error. ``rx_dropped`` pulses
when an admission is refused (no enabled egress, queue or multicast limit,
reservation, or before ``ready``) and when a frame ends with an error, whether
or not an egress had started it. The port interfaces give the transmit events.

Timing
------

A word written in cycle 0 is reported in cycle 1, and the followers load the
new count at the end of cycle 1 from the report itself, so the unpacker sees it
in cycle 2. That is the queue manager's share of the data path (Specification,
Data path and latency).

The engine's decisions are taken from registers: the list and rooms of an
admission are decided in the grant cycle and held, the limit flags are
registered, and the admission writes one step after its decision. After
placement of the unit alone (ideal clock, 1 ns port budgets, slow corner, no
OCV) the worst path has 0.5 ns of slack. It runs from the operation registers
through the wide selects of the list tables. This margin is thin, and the
first full placement must be checked for it.

``rate_settled`` comes from a 14-bit compare in each port's handshake, at the
die's edge, and goes straight into ``r_settled``. That register exists so that
the path crosses the die in a cycle of its own, and the decision uses only
``tx_rate``, ``r_rate_seen`` and the ingress rate registers in its cycle.

Model checking
--------------

Two Murphi models check this unit: ``model/qm_messages.m`` and
``model/qm_pipeline.m``. ``make model`` builds them with ``rumur`` (C compiled
with ``-O2 -mcx16``, two threads) and runs six checks outside CI.

The message model keeps the queue manager's tables at frame level and updates
them atomically on each message. Packers, the queue manager and unpackers
exchange admission, cell, end, start and done messages over one-entry
channels, so every delay between them is explored. A message that its receiver
does not expect in its state is an error.

The pipeline model follows the engine cycle by cycle with the link and
descriptor RAMs, their two-cycle reads, the free list in the link RAM, the
packers' spares, the successor registers, the followers and the walker. It has
exactly the stalls of this design: a packer waits for ``spare2`` at a cell
boundary, an unpacker waits for a link, the engine runs one operation at a
time after an idle grant cycle.

Both check:

- ownership: every cell is free, a spare of one packer, or in one frame; the
  free list is one chain of exactly the free cells; reservations and cell counts
  add up; every frame is on exactly one list;
- data: an unpacker reads only words that its own frame wrote, in order;
- order: frames of one ingress leave each egress in arrival order;
- release: a frame is freed only after every egress it names has sent it (or it
  failed, or that room was disabled), and everything is free once the traffic
  ends;
- deadlock: a state with no move and traffic left is an error.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
     - result
   * - messages, downstream
     - 6 cells, reservation 2, limits 4, 3 uplink frames of 1 or 2 cells, one enable change
     - 8,380,370
     - 172 s
     - pass
   * - messages, upstream
     - as above, 3 frames from each room
     - 3,114,193
     - 51 s
     - pass
   * - pipeline, downstream
     - 8 cells, reservation 3, 2 uplink frames of 1 to 3 cells, one enable change
     - 2,132,357
     - 170 s
     - pass
   * - pipeline, upstream
     - 8 cells, reservation 2, frames of 1 or 2 cells, 2 from room 1 and 1 from room 2
     - 2,543,355
     - 180 s
     - pass
   * - messages, rooms alternate between lists
     - 2 uplink frames
     - 25,893
     - under 1 s
     - order error, as expected
   * - messages, disable moves the pointer at once
     - as downstream
     - 6,356
     - under 1 s
     - pointer moved under a frame in flight, as expected

What the models found and what we decided:

- The alternation between a room's own list and the shared list breaks the
  per-room order of review finding O1. The shortest case is two frames: A for
  room 2 alone, then B for rooms 1 and 2, with room 2 picking after both have
  arrived. We replaced the alternation by the arrival-order rule above.
- Moving a disabled room's pointer at once lets the walker free a frame that
  the room waits on or sends (second review, case 2). The pointer now moves only
  at the room's frame boundary.
- The first pipeline model decremented a room's pending count two steps before
  it moved the pointer. No other operation can run in between, but the counts
  disagreed with the list for two cycles, so both now change in the same step.
- A reader that follows a packer fetches a cell's link when it sees the cell's
  first word. That is only safe because the link is written before the packer
  enters the cell, which is why every packer keeps two spares.

Seeded faults confirmed that the checks fire: a walker that ignores the room
pointers, a step-over that always jumps to the list end, and a packer that
enters ``spare1`` before its link is written each give an error.

What the models leave out:

- the crossbar and the words inside a cell (the pipeline model has one word per
  cell, and its packers write at most every other cycle where the RTL writes at
  most every eighth);
- byte counts, so the 7-bit count of 9 and 10 banks (second review, case 4) and
  the ``RESERVE_CELLS`` formula are covered by the bench at 6, 8 and 10 banks
  only;
- rates and thresholds, which are reduced to a per-frame choice between
  cut-through and stored, with a threshold of one word;
- the free list build, ``ready`` and resets; runs start from the built list;
- over-long frames, which the packer ends with an error at ``RESERVE_CELLS``
  cells;
- the uplink's enable, the third room, changes of limit registers and more than
  one enable change;
- in the pipeline model, the link answers' shared bus and the order of grants
  among equal requests beyond the fixed priority.

Cases for the top-level bench
-----------------------------

Each counterexample and each review case above becomes a bench scenario:

- per-room order (O1): the uplink sends A for room 2, then B for rooms 1 and
  2, while room 2 is still busy; and E and F for rooms 1 and 2 followed by G for
  room 1 alone. Each room must send in arrival order.
- disable in mid-frame (case 2): clear room 2's enable while it waits on and
  while it sends a shared frame by cut-through; the frame completes, later
  shared frames skip room 2, and the free count returns to 512.
- broadcast longer than twice the buffer (O2), then a free count of 512.
- oversubscription (L3) with small ``QLIMIT`` and ``MCAST_LIMIT``, empty masks,
  over-long frames and runts, each followed by a free count of 512.
- two rooms that start frames in the same cycle when only one reservation fits:
  exactly one is admitted, either one.
- two rooms that send to the uplink at once, the first ending after the second
  starts (an open tail with a successor); both arrive whole and in order.
- error end after a cut-through start (error end at the unpacker, inverted
  FCS) and before it (dropped, counted, cells returned).
- at 9 or 10 banks (case 4), a stored frame whose last cell holds more than 64
  bytes (a 1,518-byte frame at 10 banks ends with 78 bytes).
