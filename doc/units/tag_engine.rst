Tag engine
==========

``u_tag`` (``tag_engine``) sits on the uplink between port 0 and its packer and
unpacker. On the way in it removes the port tag and turns the tag's port field
into the packer's destination mask. It also takes configuration requests off the
stream. On the way out it inserts the tag with the ingress port and places
configuration answers between frames. The register file and every event counter
of the switch live here as well. Everything runs on the core clock, with one
asynchronous active-low reset.

Frame formats, the register map, counter rules and request outcomes are those
of the interface specification (sections Forwarding, Configuration and
Registers). This note adds the inside of the unit and the points where the
specification leaves a choice.

Structure
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_rx_buffer``
     - ``tag_skid_buffer``
     - registers the receive stream from port 0 in both directions
   * - ``u_strip``
     - ``tag_strip``
     - address hold, tag check, mask, drops, request capture
   * - ``u_pack_buffer``
     - ``tag_skid_buffer``
     - registers the stream to packer 0 in both directions
   * - ``u_insert``
     - ``tag_insert``
     - tag insertion, answer frames
   * - ``u_tx_buffer``
     - ``tag_skid_buffer``
     - registers the stream to port 0's transmit queue in both directions
   * - ``u_config``
     - ``config_engine``
     - runs one request on the register file and keeps its answer
   * - ``u_regs``
     - ``reg_file``
     - registers, status, counters, registered read mux

``tag_skid_buffer`` is a two-entry stream register. Its valid, payload and ready
all come from flops. The stream on either side of the engine therefore meets a
flop, and a ready never passes through the engine to another unit. The one
exception is ``unpack_ready``, which depends on ``unpack_kind`` through two
gates because a start entry inside a frame is held back for one cycle.

Ports
-----

Streams follow the byte-stream rules of the microarchitecture note. The
receive input and the transmit output carry no ``port`` field because port 0
neither gives nor uses one there.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - core clock, reset
   * - ``rx_valid``, ``rx_ready``, ``rx_kind``, ``rx_data``
     - 1, 1, 2, 8
     - in, out, in, in
     - stream from port 0's receive queue
   * - ``pack_valid``, ``pack_ready``, ``pack_kind``, ``pack_data``, ``pack_port``
     - 1, 1, 2, 8, 4
     - out, in, out, out, out
     - stripped frames to packer 0, with the mask on the start entry
   * - ``unpack_valid``, ``unpack_ready``, ``unpack_kind``, ``unpack_data``, ``unpack_port``
     - 1, 1, 2, 8, 4
     - in, out, in, in, in
     - upstream frames from unpacker 0, with the one-hot ingress port on the start entry
   * - ``tx_valid``, ``tx_ready``, ``tx_kind``, ``tx_data``
     - 1, 1, 2, 8
     - out, in, out, out
     - tagged frames and answers to port 0's transmit queue
   * - ``rx_stored``, ``rx_dropped``, ``tx_good``, ``tx_error``
     - 4 each
     - in
     - one-cycle event pulses, bit p for port p
   * - ``rx_status_valid``, ``rx_status``
     - 4, 4 x 8
     - in
     - receive end status of rooms, raised by each packer with the status byte (bit 0 and ``rx_status[0]`` are not used)
   * - ``free_cells``, ``qm_ready``
     - 10, 1
     - in
     - queue manager status
   * - ``bist_done``, ``bist_pass``
     - 1, 1
     - in
     - BIST result
   * - ``cfg_rate``, ``cfg_gap``, ``threshold``, ``qlimit``
     - 4 x 5, 4 x 8, 4 x 8, 4 x 10
     - out
     - per-port registers ``RATE``, ``GAP``, ``THRESHOLD``, ``QLIMIT``
   * - ``enable``
     - 4
     - out
     - ``CONTROL`` bits 3:0
   * - ``rx_rate``
     - 4 x 5
     - out
     - per-port ``RX_RATE``
   * - ``mcast_limit``
     - 10
     - out
     - ``MCAST_LIMIT``

All register outputs come straight from flops.

Receive path
------------

``tag_strip`` counts the bytes of each frame. Bytes 0 to 11 go into a 12-byte
shift register, because the mask for the start entry is known only at byte 15.
Bytes 12 to 15 are checked against EtherType ``0x88B5`` and the type is taken
from control word bits 15:14. The reserved bits 13:4 are not checked. Then:

- Type data: the 12 held bytes are sent to the packer, the first as the start
  entry with ``port`` = ``{field[3:1], 0}``, then the rest of the frame follows
  without the tag. The end entry passes unchanged with its status byte.
- Type request: the request is captured if none is held (below), otherwise it
  is discarded to its end and counted in ``CFG_DROPS``.
- No tag, type answer or reserved: the frame is discarded to its end and counts
  once in ``RX_DROPS`` of port 0.
- A frame that ends, or is followed by a start, before byte 15 is discarded and
  counted the same way.

Sending the held bytes stalls the input for 12 cycles per data frame. At the
uplink's peak of one byte every 2.3 core cycles, about five bytes gather in
port 0's 16-entry receive queue during the stall, and the engine then drains
them at one entry per cycle. Frames with a bad end are passed on with their
error, and the unit that drops them counts them.

The mask is also ANDed with the room enable bits (``CONTROL`` bits 3:1) when
the tag is read, and it is cleared while the uplink's bit 0 is clear. A data
frame that names no enabled room, or that arrives on a disabled uplink,
therefore reaches the packer with an empty mask, and admission drops it and
counts it in ``RX_DROPS`` of port 0. A change of ``CONTROL`` does not affect a
frame whose tag has already been read.

Port 0 takes every frame whatever bit 0 holds, so requests reach this unit
and are answered while the uplink is disabled, and a write to ``CONTROL`` never
cuts off the configuration path. Bit 0 stops data frames in both directions
without the port: downstream ones here and at admission, room frames at
admission (Queue manager).

The end status byte of every uplink frame, discarded frames included, updates
``RX_RATE`` of port 0. Rooms update their ``RX_RATE`` from
``rx_status``. A rate field of 0 (frame too short to measure) leaves the
register as it was, so ``RX_RATE`` holds the rate of the last frame that could be
measured.

A start entry in the middle of a forwarded data frame closes that frame towards
the packer with an end-with-error entry (status ``0x80``) before the new frame
is taken.

Configuration requests
----------------------

The engine holds one request from the moment its tag is accepted until its
answer has been handed to the transmit stream. Bytes 16, 17, 18 and 20 to 23 are
captured, together with the 12 address bytes. Byte 19 is not checked. The
request executes only when its end entry is ``good``, status bits 7:5 are clear
and all of bytes 16 to 23 arrived. Any other end, or a start before the end,
releases the request and counts it in ``CFG_DROPS``. A request whose tag
arrives while another is held is discarded and counted. Configuration frames
count in neither ``RX_FRAMES`` nor ``RX_DROPS``.

``config_engine`` runs the request in fixed steps, counted from the cycle in
which ``tag_strip`` flags a good request:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - write strobe to the register file (operation 2 only)
   * - 2
     - read mux sees the register after the write
   * - 3
     - read data register holds it
   * - 4
     - answer status and value are registered and the answer is pending

The answer's value is therefore the register one cycle after its write. For a
counter that was cleared, an event in the clearing cycle shows as 1. Status is
1 when the address is not in the register map or the operation is neither 1 nor
2, and the value is then 0. A write to a read-only register (``ID``,
``STATUS``, ``RX_RATE``) is ignored with status 0, and the answer carries the
register's value.

Transmit path
-------------

``tag_insert`` forwards bytes 0 to 11 of each upstream frame, sends the four
tag bytes ``88 B5 00 0p`` (``p`` the one-hot ingress port from the start entry)
while the unpacker waits, and then forwards the rest. An upstream frame that
ends before byte 12 leaves with an end-with-error entry and no tag. A start
inside a frame closes it with an end-with-error entry first.

A pending answer is sent only while the transmit path is between frames, so a
frame in progress is never broken. At a boundary the answer goes before a start
entry offered in the same cycle. The answer is 24 bytes followed by a good end
entry:

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0 to 5
     - request bytes 6 to 11 (its source address)
   * - 6 to 11
     - request bytes 0 to 5 (its destination address)
   * - 12 to 15
     - ``88 B5 80 00`` (type answer, port field 0)
   * - 16 to 18
     - sequence number, operation and address of the request
   * - 19
     - status
   * - 20 to 23
     - value, most significant byte first

Port 0 pads the answer to 60 bytes and appends the FCS. An answer waits for at
most one upstream frame. When the unpacker stalls inside a frame, the answer
waits with it.

The transmit path adds one core cycle between unpacker 0 and port 0's transmit
queue, which is the main register of ``u_tx_buffer``. Each upstream frame stalls
the unpacker for four cycles at the tag, and an answer stalls it for 25 cycles.

Register file
-------------

A write takes the bits of the register's fields and ignores the bits above
them. ``RATE`` takes bits 4:0 and is then set to 4 below 4 and to 16 above
16, so a write of 0x108 gives 8. ``THRESHOLD`` takes bits 7:0 and is set to
8 below 8. Counters are 16 bits and wrap.
A write clears a counter, and an event in the same cycle is counted after the
clear. Events and clears only select the counter's next value, so the write
decode never enters the carry chain. ``RX_DROPS`` of port 0 has two sources
(``rx_dropped[0]`` and this unit's own drops) and adds 2 when both pulse in
one cycle.

Reads go through a registered mux, one cycle after the address, from the
request's address register. No combinational path leads from the address to
the answer stream.

Implementation figures
----------------------

We synthesized the engine on its own in Yosys and ABC against the slow-corner
library, flattened and before scan. It came to about 3,450 cells, 836 of them
flops, and the register file and counters hold about 460 of those flops. We
then placed it alone with the platform's wire RC and a 3 ns budget on the
outside of every input and output. It met the 115 MHz period at the slow
corner with 1.8 ns of slack, and the worst register-to-register path took
4.6 ns of the 8.4 ns. These figures are estimates made outside the project's
flow.
