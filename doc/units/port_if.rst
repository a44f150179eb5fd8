Port interface
==============

``g_port[p].u_port`` (``port_if``) connects one PHY interface to the core. The
pad registers, frame delimiting, FCS check and generation, length checks, rate
measurement and transmit pacing run on the port's interface group clock
(``gclk_if[p]``). The core sees two byte streams, one from the receive queue
and one into the transmit queue, on the port's core group clock
(``gclk_core[p]``). Both queues are 16 entries deep with Gray-coded pointers.
The parameter ``UPLINK`` is set on port 0 and raises the longest legal frame
from 1522 to 1526 bytes.

Structure
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - function
   * - ``u_rx``
     - ``port_rx``
     - interface
     - pad registers, delimiting, FCS hold-back and check, length, rate measurement, queue writes
   * - ``u_rx_queue``
     - ``elastic_queue``
     - both
     - receive queue, written on the interface clock
   * - ``u_tx_queue``
     - ``elastic_queue``
     - both
     - transmit queue, written on the core clock
   * - ``u_tx``
     - ``port_tx``
     - interface
     - start rule, slot pacing, gap, padding, FCS, pad registers
   * - ``u_config``
     - ``config_handshake``
     - both
     - ``RATE``, ``GAP`` and enable into the interface clock
   * - ``u_ready_sync``
     - ``sync_2ff``
     - interface
     - ``core_ready`` into the interface clock
   * - ``u_rx_drop_sync``, ``u_tx_good_sync``, ``u_tx_error_sync``
     - ``event_sync``
     - both
     - counter events into the core clock
   * - ``u_crc`` (in ``u_rx`` and ``u_tx``)
     - ``crc32_update``
     - interface
     - one-byte step of the reflected CRC-32

The core side of the receive queue and the frame-cut logic sit in ``port_if``
itself. Queue entries are 10 bits, the stream's ``kind`` and ``data``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core group clock of this port
   * - ``clk_if``
     - in
     - 1
     -
     - interface group clock of this port
   * - ``core_rst_n``
     - in
     - 1
     - core
     - core reset from ``u_crt``
   * - ``if_rst_n``
     - in
     - 1
     - interface
     - interface reset from ``u_crt``
   * - ``if_down_core``
     - in
     - 1
     - core
     - interface reset seen on the core clock, synchronous clear
   * - ``core_down_if``
     - in
     - 1
     - interface
     - core reset seen on the interface clock, synchronous clear
   * - ``rxd``, ``rxv``
     - in
     - 8, 1
     - interface
     - receive pins
   * - ``txd``, ``txv``
     - out
     - 8, 1
     - interface
     - transmit pins, from registers, ``txd`` is 0 while ``txv`` is low
   * - ``core_ready``
     - in
     - 1
     - core
     - free list built, switch not in ``bist``
   * - ``cfg_enable``, ``cfg_rate``, ``cfg_gap``
     - in
     - 1, 5, 8
     - core
     - port enable (not used on the uplink), transmit rate from the queue manager's ``tx_rate`` (``RATE``, or ``RX_RATE`` when measured and lower, held through a cut-through decision and frame) and ``GAP`` (quasi-static)
   * - ``cfg_settled``
     - out
     - 1
     - core
     - the interface side holds the current ``cfg_enable``, ``cfg_rate`` and ``cfg_gap``
   * - ``rx_valid``, ``rx_ready``, ``rx_kind``, ``rx_data``
     - out, in, out, out
     - 1, 1, 2, 8
     - core
     - receive stream
   * - ``tx_valid``, ``tx_ready``, ``tx_kind``, ``tx_data``
     - in, out, in, in
     - 1, 1, 2, 8
     - core
     - transmit stream
   * - ``rx_drop_event``
     - out
     - 1
     - core
     - one-cycle pulse per frame dropped before its start entry reached the queue
   * - ``tx_good_event``
     - out
     - 1
     - core
     - one-cycle pulse per frame sent with a good FCS
   * - ``tx_error_event``
     - out
     - 1
     - core
     - one-cycle pulse per frame sent with an inverted FCS

``rx_valid``, ``rx_kind``, ``rx_data`` and ``tx_ready`` come from the queue's
pointers and storage through a few gates, not from dedicated flops. The
receiving unit registers them. ``rx_kind`` reads 0 while ``rx_valid`` is low.

Receive
-------

``rxd`` and ``rxv`` are registered on every rising edge of the interface clock.
An idle counter counts cycles without a strobe and saturates at 8. A strobe
with the counter at 8 starts a frame, and the eighth cycle without a strobe
ends it. The counter is reset to 0, so after an interface reset the port waits
for a full gap and never takes the tail of a frame as a new one.

At its first strobe a frame is taken into the queue when the port is enabled
(the uplink takes frames whatever its enable, because configuration requests
come that way; the tag engine and admission drop its data frames while it is
disabled), ``core_ready`` has been seen, the settings have arrived since the last reset
and no end entry is still waiting. Otherwise it is discarded to its end and
``rx_drop_event`` pulses once.

The last four bytes are held back in a four-byte line, so a byte is written
only when the fifth byte after it arrives. The first byte written carries
``kind`` 1 (start). When the frame ends, the four held bytes are the FCS and
are dropped. The CRC runs over every byte of the frame including the FCS and
is checked against the residue ``0xDEBB20E3``. A frame of four bytes or fewer
writes nothing and counts as a drop.

The end entry carries the status byte of the microarchitecture note:

.. list-table::
   :header-rows: 1

   * - case
     - ``kind``
     - status
   * - good frame, 64 to 1522 bytes (1526 on the uplink)
     - 2
     - rate code
   * - FCS wrong
     - 3
     - bit 6, rate code
   * - fewer than 64 bytes
     - 3
     - bit 5, bit 6 if the FCS is also wrong, rate code
   * - byte 1523 (1527) arrives
     - 3
     - bit 5, rate code. Written at once in place of that byte, the rest is discarded
   * - queue full when a byte is due
     - 3
     - bit 7, rate code. The rest is discarded
   * - interface reset cuts the frame
     - 3
     - ``0x80``, written by the core side (Resets)

The rate code counts strobes in the first 64 cycles of the frame, starting
with the cycle of its first strobe, and divides by four. At 100, 200 and 400
Mb/s it is 4, 8 and 16. A frame that has fewer than 64 bytes gets code 0. The
last non-zero code sent in an end entry is kept and limits the transmit rate.

An end entry that meets a full queue is held in a register and written when
space appears. No new frame is taken while it waits. With the queue drained
at the core clock this needs a core-side stall of many cycles, so it is a
corner case and not a traffic state.

Transmit
--------

Between frames the transmit side drops every entry at the queue head that is
not a start entry, one per cycle, so the tail of a cut frame is skipped. A
frame starts in a slot when all of these hold:

- the head is a start entry and at least 8 entries are queued,
- at least ``GAP`` slots have passed since the last FCS byte,
- ``core_ready`` has been seen and the settings have arrived since the last
  reset, and the core is not in reset.

The 8-entry level gives the unpacker 8 slots of slack at the start, when the
first words of a cut-through frame are still being read. Every frame the
unpacker sends has at least 56 data bytes, so the level is always reached.
Note that a stream of fewer than 7 data bytes with nothing behind it waits for
the next frame's entries.

Slots come from a 4-bit phase accumulator. Each cycle the rate code is added,
and a slot falls in the cycle where the sum reaches 16. The rate used is the
smaller of ``cfg_rate`` and the port's own last measured code (when one
exists). It is taken over only between frames, so it holds for the whole
frame. The gap is counted in slots, and its counter starts at 255 after reset.

The queue manager gives ``cfg_rate`` as the smaller of ``RATE`` and
``RX_RATE`` (when one is measured), and holds it from its cut-through
decision until a cut-through frame has left the unpacker (Queue manager,
Transmit rates), so such a frame leaves at most at the rate that was
compared. An interface reset clears the port's own code, while ``RX_RATE``
keeps its value and reaches the port again with the settings. The port's own
code takes effect as soon as its frame ends, ahead of ``RX_RATE``, and can
only lower the rate.

Each slot in a frame sends the next data entry. When the slot finds an end
entry, a start entry or an empty queue, the frame is closed and that slot
already carries the first tail byte. The tail pads with zeros to 60 bytes and
then sends the four FCS bytes, least significant byte first. The FCS is
inverted when the end entry had ``kind`` 3, when a start entry arrived inside
the frame, or when the queue ran dry. Padding applies to every frame, so a
frame cut short by a core reset also leaves with at least 60 bytes before its
inverted FCS.

``tx_good_event`` or ``tx_error_event`` pulses with the last FCS byte. A frame
that was being sent when the core reset is not counted, because the counters
restart with the core.

Clock crossings
---------------

Every value that crosses goes through ``sync_2ff`` and then one more register
on the receiving clock, which the receiving side's synchronous clear also
clears:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - scheme
   * - queue pointers (5 bits each)
     - either
     - Gray code, synchronizer per bit, then converted to binary in the extra register
   * - queue entries
     - writer
     - read through the storage mux at the reader's pointer, qualified by the synchronized write pointer
   * - ``RATE``, ``GAP``, enable (14 bits)
     - core
     - held in ``hold``, request and acknowledge toggles, taken when the request toggle is seen
   * - ``core_ready``
     - core
     - level
   * - counter events
     - interface
     - toggle, pulse from the change one register after the synchronizer

The settings are sent again after either reset, and the interface side uses
none of them until the first transfer after its own or the core's reset has
arrived. The source side gives ``cfg_settled`` while the interface side has
acknowledged the current settings and none has changed since. The interface
side keeps an acknowledged value until the next request, so while the flag is
high it holds exactly the core's values. The flag is low for about 8
``clk_if`` cycles after a change and after either reset.

Resets
------

Each side of a queue, handshake and event crossing is cleared by its own reset
asynchronously. The side whose reset is not asserted is cleared synchronously
by the other reset as seen through a synchronizer (``if_down_core`` on the
core side, ``core_down_if`` on the interface side). While that clear is high
the side blocks every transfer: ``rx_valid`` shows only a cut end entry,
``tx_ready`` is low, the write side reports full and the read side empty.

A reset clears pointers and toggles in the reset domain at once, which can
change several pointer bits together. The surviving side sees the reset
through two flops and the pointer through three, so the clear is active no
later than the first cycle in which a mixed pointer could be used. The
blocking terms are combinational on the clear for this reason.

.. list-table::
   :header-rows: 1

   * - reset
     - interface side
     - core side
   * - ``rst_if_n`` alone
     - cleared at once, waits for an 8-cycle gap before the next frame
     - closes an open receive frame with an end entry (``kind`` 3, ``0x80``), then idles until ``if_down_core`` falls. The unpacker's remaining entries of a cut frame go into the queue afterwards and are dropped at the interface side
   * - ``rst_core_n`` alone
     - a frame being received is discarded to its end. A frame being sent runs dry at the next slot and leaves with padding and an inverted FCS, unless it was already closed on its end entry, in which case its tail is sent as without the reset (a good FCS after a good end). ``txv`` keeps sending that frame during the reset. No new frame starts until ``core_ready`` is seen again
     - cleared at once
   * - both
     - cleared at once
     - cleared at once

The core reset sets the minimum length. The interface side is clear on the
fourth ``clk_if`` edge after the pin falls, at most 80 ns later (the first
edge, a first synchronizer flop that resolves late, the second flop, the
clear register). The core leaves reset two core cycles after the pin rises
and samples the interface side one cycle after that, so the pin must stay
low for at least 63 ns. For the interface reset the same chain on the core
clock takes 35 ns. Both fit well inside the 8 ``clk_if`` cycles (160 ns) of
the interface specification, which also keeps the whole chain ahead of the
release.

After ``rst_if_n`` rises the port leaves reset on the second ``clk_if`` edge
and then needs an 8-cycle gap on ``rxv``. On an idle line the earliest
accepted first strobe is the one sampled on the 10th rising edge of
``clk_if`` after the pin rises (the 11th when the reset synchronizer resolves
late). The settings and ``core_ready`` arrive before that edge. The gap is
kept because without it a frame still arriving through the reset would be
taken as a new frame.

After ``rst_core_n`` rises, frames are accepted once ``core_ready`` has been
seen, up to four ``clk_if`` cycles after it rises in the core.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``verilator --lint-only -Wall``, ``UPLINK`` 0 and 1
     - clean
   * - ``read_slang`` in Yosys, synthesis with ``abc`` on the slow Liberty
     - 2,711 cells (663 flops) at ``UPLINK`` 0, 2,744 at 1
   * - longest path, simple gates
     - 21 (transmit start to FCS register, interface clock)

The cell count is above the planned 1,800. The two queues take 1,440 cells,
320 of them flops for the entries and about 320 the write-enable muxes that
the library's lack of an enable flop requires. The receive side takes 550 and
the transmit side 450.

A unit testbench covered, at 100, 200 and 400 Mb/s where it applies:

- frame delimiting, FCS strip and check, rate codes, runts, 3-byte frames,
  the longest frame and one byte over, a disabled port, queue overflow under
  core stalls,
- padding to 60 bytes and FCS generation on 20-byte and 100-byte frames, an
  error end, a slow start held by the 8-entry level, slot spacing and gap at
  each rate, the transmit rate limited by a measured 200 Mb/s frame,
- each reset alone in mid-frame in both directions at 8 ``clk_if`` cycles,
  both together, a push in the first core cycle after the core reset, and 48
  more resets swept across the phase between the clocks, each followed by a
  frame in each direction.

The same runs pass with 4 and 3 ``clk_if`` cycles of reset and fail with 2.
The simulation does not model a late-resolving synchronizer, so it does not
show the extra cycle in the derivation above.
