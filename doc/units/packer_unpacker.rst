Packer and unpacker
===================

Each port has a packer (``g_path[p].u_pack``, ``packer``), which turns its
receive byte stream into 64-bit words and writes them through writer port
``p`` of the crossbar, and an unpacker (``g_path[p].u_unpack``, ``unpacker``),
which reads a frame's words through reader port ``p`` and sends them as the
transmit byte stream. Byte 0 of a word is in bits 7:0. Both follow the byte
stream and crossbar port rules of the microarchitecture note, take their cells
from the queue manager (Queue manager note) and run on the port's group clock
with the core reset.

Packer
------

A start entry opens a frame. The packer latches the destination mask, asks the
queue manager to admit the frame and goes on taking bytes into its fill
register. A full fill register moves to the word register, which requests the
crossbar in the next cycle with the cell from ``write_cell`` and the bank that
counts the word's place in its cell. While the admission is open the packer
holds up to 16 bytes (fill and word register) and then stalls its input. A
refused frame is discarded to its end, together with a word that the refusal
finds loaded or that is loaded in the refusal's own cycle.

After a grant the packer reports ``word_done`` in the next cycle and waits one
more cycle before it takes ``write_cell`` again, so that the queue manager has
seen the report. Words come at least eight cycles apart, so this never delays
a word in normal traffic. A word whose cell is not yet usable
(``write_cell_ok`` low at a cell boundary) waits in the word register.

An end entry writes the partial last word with the end report and its byte
count. When the frame ended on a word boundary, the end goes with the last
word still waiting, or alone when that word is already written. An end with
error (``kind`` 3) ends the frame with ``end_error``. Two more cases end the
frame with an error:

- a start entry inside an open frame closes it first and is taken in the next
  cycle as the start of a new frame;
- a byte beyond ``RESERVE_CELLS`` cells closes it, and the rest of the frame is
  discarded as bytes outside a frame.

Data and end entries outside a frame are discarded.

Unpacker
--------

A ``start`` from the queue manager opens a frame. The unpacker reads the
frame's words in order, one read in flight or buffered at a time, and sends
each word's bytes. The first byte goes out as the start entry with the
ingress port, one-hot, from ``start_ingress``. After the last byte it sends the
end entry, good or with error, and pulses ``done``, ``tx_good`` or
``tx_error``.

Two modes find the frame's end:

- follow (``start_follow``): the frame was still being written when its egress
  picked it. A word may be read once ``avail`` covers it, and the frame ends
  when ``avail_final`` is set and every counted word is read. ``final_bytes``
  gives the last word's bytes, and ``final_error`` ends the frame with an
  error. Frames started by cut-through and frames started at their end in
  this mode both use it.
- stored: the frame was complete when picked. The unpacker reads the link of
  each cell before reading the cell, and the link with the last flag gives the
  bytes in the last cell (``start_count_msb`` adds bit 6 at 9 and 10 banks).

The unpacker keeps the links of the cell that it reads and of the next one. It
asks for a cell's link when it enters the previous cell; in follow mode it
waits until the cell holds a written word, because only then is its link
written (Queue manager, Cells and reservation).

Interfaces
----------

The byte streams and crossbar ports are those of the microarchitecture note.
The queue manager signals are described in its note (Ports).

.. list-table::
   :header-rows: 1

   * - packer port
     - dir
     - width
     - meaning
   * - ``in_valid``, ``in_ready``, ``in_kind``, ``in_data``, ``in_port``
     - in, out, in, in, in
     - 1, 1, 2, 8, 4
     - receive stream; ``in_port`` is the destination mask on a start entry
   * - ``wr_req``, ``wr_bank``, ``wr_addr``, ``wr_data``, ``wr_gnt``
     - out, out, out, out, in
     - 1, 4, 9, 64, 1
     - crossbar writer port
   * - ``admit_req``, ``admit_mask``
     - out
     - 1, 4
     - admission request and the frame's mask
   * - ``admit_ack``, ``admit_ok``
     - in
     - 1, 1
     - admission answer
   * - ``write_cell``, ``write_cell_ok``
     - in
     - 9, 1
     - cell of the next word
   * - ``word_done``, ``frame_end``, ``end_error``, ``end_bytes``
     - out
     - 1, 1, 1, 3
     - reports, one cycle after the grant or the end

.. list-table::
   :header-rows: 1

   * - unpacker port
     - dir
     - width
     - meaning
   * - ``start``, ``start_cell``, ``start_ingress``, ``start_follow``, ``start_cut``, ``start_count_msb``
     - in
     - 1, 9, 4, 1, 1, 1
     - frame start
   * - ``avail``, ``avail_final``, ``final_error``, ``final_bytes``
     - in
     - 8, 1, 1, 3
     - progress of the followed frame
   * - ``link_req``, ``link_cell``
     - out
     - 1, 9
     - link request, held until ``link_ack``
   * - ``link_ack``, ``link_next``, ``link_last``, ``link_count``
     - in
     - 1, 9, 1, 6
     - link answer
   * - ``done``
     - out
     - 1
     - end entry sent
   * - ``rd_req``, ``rd_bank``, ``rd_addr``, ``rd_gnt``, ``rd_rvalid``, ``rd_rdata``
     - out, out, out, in, in, in
     - 1, 4, 9, 1, 1, 64
     - crossbar reader port
   * - ``out_valid``, ``out_ready``, ``out_kind``, ``out_data``, ``out_port``
     - out, in, out, out, out
     - 1, 1, 2, 8, 4
     - transmit stream; ``out_port`` is the ingress, one-hot, on a start entry
   * - ``tx_good``, ``tx_error``
     - out
     - 1, 1
     - events with the end entry, not used by the counters

A frame that the port interface ends early because its transmit queue ran dry
is not known here, and a frame that an interface reset cuts is still ended
here. ``TX_FRAMES`` and ``TX_ERRORS`` therefore count the port interface's
events, which come with the frame's last FCS byte at the pins, and
``madiun_core`` leaves the unpacker's ``tx_good`` and ``tx_error`` unused.

Cut-through latency
-------------------

A cut-through word takes this path, counted from the cycle of its crossbar
request, which is the first cycle in which the word register holds it unless
the packer waits for its cell:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - packer request, grant and write
   * - 1
     - ``word_done`` at the queue manager
   * - 2
     - ``avail`` covers the word, the unpacker registers its read request
   * - 3
     - read request, grant and SRAM read
   * - 5
     - ``rd_rvalid``, the word enters the unpacker's buffer and its first byte goes onto the transmit stream from the read bus

An immediate assertion in ``unpacker`` checks the bound of 9 cycles (cycles 0
to 8) for every word of a cut-through frame that becomes readable after the
frame's start. It keeps an age for each word: 2 when the word is first seen
readable, one more for each cycle after that, 2 for the return path after the
grant. The age stands still while the word waits for contention, which is:

- a lost crossbar arbitration (``rd_req`` without ``rd_gnt``);
- an older word of the frame still in flight or in the buffer, which covers the
  words written while the threshold's stored words are still being sent;
- the transmit stream not ready.

The queue manager's two cycles are fixed by its structure, since ``avail`` is
loaded from the packer's report register. The assertion fails when a word's
age exceeds 8 as its first byte is taken. By the table above a word that the
unpacker waits for is sent at age 5.

The ``wr_gnt`` and ``rd_gnt`` inputs arrive late in the cycle. In both units
they pass at most three gates before a flop (under 0.8 ns at the slow corner).

Size
----

Counts after ``synth -flatten`` and ``abc`` on the slow library, unit by unit
(estimates without scan and repair):

.. list-table::
   :header-rows: 1

   * - unit
     - 6 banks
     - 8 banks
     - 10 banks
     - flops at 8 banks
   * - ``queue_manager`` (without the two macros)
     - 5,320
     - 5,356
     - 5,397
     - 938
   * - ``packer``
     - 511
     - 498
     - 514
     - 183
   * - ``unpacker``
     - 778
     - 735
     - 770
     - 198

The queue manager is about a third over the plan's 4,000 cells, and packer plus
unpacker about 1,230 per port against 900. In the queue manager two thirds of
the flops hold per-port cell numbers and list ends, which the two-spare scheme
and the successor registers need. The packer's two 64-bit registers and the
unpacker's 64-bit buffer and byte select are most of theirs.
